// ----------------------------------------------------------------------------
// reset_window_tb.sv : window capture across a core reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_window_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_PERIOD  = 7.27;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_START  = 10.0;
  localparam real CLEARANCE   = 0.2;
  localparam real SETUP_TIME  = 0.5;
  localparam real PORT_SAMPLE = 0.1;

  localparam int PAIRS         = tcd_pkg::PAIRS;
  localparam int WORDS         = tcd_pkg::WINDOW_WORDS;
  localparam int CAPTURE_START = tcd_pkg::TAPS + 2;
  localparam int WINDOW_DELAY  = 19;
  localparam int HELD_EDGE     = 24;
  localparam int RESET_MIN     = 32;
  localparam int SYNC_HOLD     = 8;
  localparam int POLL_LIMIT    = 4;
  localparam int READ_BEFORE   = 4;
  localparam int READ_AFTER    = 30;
  localparam int LOG_SIZE      = 1 << 18;
  localparam int NEVER         = 1 << 30;

  // Trials
  localparam int TRIALS      = 8;
  localparam int PHASE_EARLY = 0;
  localparam int PHASE_ANY   = 1;
  localparam int PHASE_LATE  = 2;
  localparam int PHASE_SETUP = 3;

  // Commands and responses
  localparam logic [3:0]  OP_SET_FREEZE  = 4'd5;
  localparam logic [3:0]  OP_WINDOW_READ = 4'd6;
  localparam logic [3:0]  OP_STATUS_READ = 4'd7;
  localparam logic [39:0] NOP_WORD       = 40'h00_0000_0000;
  localparam logic [39:0] UNFREEZE_WORD  = {36'd0, OP_SET_FREEZE};
  localparam logic [39:0] STATUS_WORD    = {36'd0, OP_STATUS_READ};
  localparam logic [31:0] RESET_STATUS   = 32'h0000_0058;

  // Window word fields
  localparam logic [31:0] ALL_FIELDS  = 32'hFFFF_FFFF;
  localparam logic [31:0] NO_DECISION = 32'hFFFF_E3FF;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                             clk;
  logic                             rst_n;
  logic                             ring_clk;
  logic                             ring_rst_n;
  logic [9:0]                       sample0;
  logic [9:0]                       sample1;
  logic [9:0]                       sample2;
  logic [9:0]                       sample3;
  logic                             sample_valid;
  logic [2:0]                       decision0;
  logic [2:0]                       decision1;
  logic [2:0]                       decision2;
  logic [2:0]                       decision3;
  logic                             decision_valid;
  logic                             ring_update;
  logic                             ring_in;
  logic                             ring_out;
  logic                             test_mode;
  logic                             scan_en;
  logic [tcd_pkg::SCAN_CHAINS-1:0]  scan_in;
  logic [tcd_pkg::SCAN_CHAINS-1:0]  scan_out;

  tcd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample0        (sample0),
    .sample1        (sample1),
    .sample2        (sample2),
    .sample3        (sample3),
    .sample_valid   (sample_valid),
    .decision0      (decision0),
    .decision1      (decision1),
    .decision2      (decision2),
    .decision3      (decision3),
    .decision_valid (decision_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_update    (ring_update),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Trial settings and stimulus apart
  int unsigned trial_state;
  int unsigned stream_state;

  function automatic int unsigned trial_random();
    trial_state = trial_state ^ (trial_state << 13);
    trial_state = trial_state ^ (trial_state >> 17);
    trial_state = trial_state ^ (trial_state << 5);
    return trial_state;
  endfunction

  function automatic int unsigned stream_random();
    stream_state = stream_state ^ (stream_state << 13);
    stream_state = stream_state ^ (stream_state >> 17);
    stream_state = stream_state ^ (stream_state << 5);
    return stream_state;
  endfunction

  function automatic int trial_below(input int limit);
    return int'(trial_random() % limit);
  endfunction

  function automatic real trial_real(input real low, input real high);
    return low + (high - low) * real'(trial_random() % 100000) / 100000.0;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    clk_start;
  longint clk_edges;

  initial begin
    clk = 1'b0;
    wait (clk_start > 0.0);
    #(clk_start);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_START);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  function automatic real wrap(input real value, input real period);
    real result;
    result = value;
    while (result >= period) result = result - period;
    while (result < 0.0) result = result + period;
    return result;
  endfunction

  function automatic bit clear_of_clk(input real moment);
    real phase;
    phase = wrap(moment - clk_start, CLK_PERIOD / 2.0);
    return phase > CLEARANCE && phase < CLK_PERIOD / 2.0 - CLEARANCE;
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string trial_label;
  int    trial_index;
  int    checks;
  int    failures;
  int    failed_trials;
  int    last_failed_trial;
  string first_failure;

  task automatic fail(input string message);
    string line;
    line = $sformatf("%s, clk edge %0d: %s", trial_label, clk_edges, message);
    $display("FAIL %s", line);
    failures++;
    if (last_failed_trial != trial_index) failed_trials++;
    last_failed_trial = trial_index;
    if (first_failure == "") first_failure = line;
  endtask

  function automatic string show_word(input logic [31:0] word, input logic [31:0] mask);
    string decision;
    if (mask[12:10] == 3'b111) decision = $sformatf("%0d", $signed(word[12:10]));
    else decision = "-";
    return $sformatf("%08h (sample %0d, decision %s, error %0d, top %0d)", word & mask, $signed(word[9:0]),
                     decision, $signed(word[26:13]), word[31:27]);
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Samples are PAM5 levels of subset A, fixed on each pair, so that the
  // trellis follows one path with zero metric, plus an offset of 1 to 3.
  // The offset is below the 1D metric's resolution and changes no slicer
  // output. Around a capture it changes on every pair after a run of 4 to
  // 11 symbols, which marks the words by position while the datapath stays
  // nearly still, and between captures it holds. A sample that changes in
  // every cycle makes the simulation some fifty times slower. The reference
  // capture and the trial capture use opposite levels.
  bit     stream_marking;
  int     stream_level  [PAIRS];
  int     stream_offset [PAIRS];
  int     stream_run;
  bit     valid_gaps;
  bit     valid_sparse;
  longint hold_until;

  task automatic next_offsets();
    if (!stream_marking) begin
      return;
    end else if (stream_run > 0) begin
      stream_run = stream_run - 1;
    end else begin
      stream_run = 3 + int'(stream_random() % 8);
      for (int pair = 0; pair < PAIRS; pair++) begin
        stream_offset[pair] = 1 + (stream_offset[pair] + int'(stream_random() % 2)) % 3;
      end
    end
  endtask

  function automatic logic [9:0] stream_sample(input int pair);
    return 10'(128 * stream_level[pair] + stream_offset[pair]);
  endfunction

  task automatic set_levels(input bit reference);
    for (int pair = 0; pair < PAIRS; pair++) begin
      stream_level[pair]  = (pair % 2 == 0) == reference ? 1 : -1;
      stream_offset[pair] = 2;
    end
  endtask

  always @(negedge clk) begin
    bit high;
    if (clk_edges < hold_until) high = 1'b0;
    else if (valid_gaps) high = stream_random() % 4 != 0;
    else if (valid_sparse) high = clk_edges % 4 == 0;
    else high = 1'b1;
    sample_valid = high;
    if (high) begin
      next_offsets();
      sample0 = stream_sample(0);
      sample1 = stream_sample(1);
      sample2 = stream_sample(2);
      sample3 = stream_sample(3);
    end else begin
      {sample3, sample2, sample1, sample0} = {stream_random(), stream_random()};
    end
  end

  // ==========================================================================
  // Enabled cycle log
  // ==========================================================================

  // Enabled cycles are counted from the third clk edge after rst_n rises.
  // Each entry holds the samples of the cycle, the clk edge that ends it
  // and the decision ports as they stood in it, which is the decision that
  // a capture in that cycle writes. A decision that changed at an enabled
  // edge after rst_n fell is not seen at the ports, so it is marked unknown.
  longint     rise_edge;
  int         enabled_count;
  logic [39:0] log_sample   [LOG_SIZE];
  logic [11:0] log_decision [LOG_SIZE];
  bit          log_known    [LOG_SIZE];
  longint      log_edge     [LOG_SIZE];
  logic [11:0] seen_decision;
  bit          seen_known;
  bit          log_full;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (clk_edges - rise_edge >= 3 && sample_valid === 1'b1) begin
      if (enabled_count < LOG_SIZE) begin
        log_sample[enabled_count]   = {sample3, sample2, sample1, sample0};
        log_decision[enabled_count] = seen_decision;
        log_known[enabled_count]    = seen_known;
        log_edge[enabled_count]     = clk_edges;
      end else begin
        log_full = 1'b1;
      end
      enabled_count = enabled_count + 1;
    end
  end

  // Decision ports after each edge, and zero while rst_n is low
  int port_checks;

  always @(posedge clk) begin
    bit enabled_edge;
    enabled_edge = sample_valid === 1'b1;
    #(PORT_SAMPLE);
    if (rst_n === 1'b1) begin
      seen_decision = {decision3, decision2, decision1, decision0};
      seen_known    = 1'b1;
    end else begin
      if (enabled_edge) seen_known = 1'b0;
      if (trial_index >= 0) begin
        port_checks++;
        if ({decision3, decision2, decision1, decision0, decision_valid} !== '0) begin
          fail($sformatf("decision ports %b %b %b %b valid %b with rst_n low", decision3, decision2, decision1,
                         decision0, decision_valid));
        end
      end
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  // Every step starts and ends at a falling ring_clk edge
  logic [39:0] last_command;

  task automatic shift(input logic [39:0] command, input int first, input int last, inout logic [39:0] response);
    for (int bit_index = first; bit_index <= last; bit_index++) begin
      response[bit_index] = ring_out;
      ring_in             = command[bit_index];
      ring_update         = 1'b0;
      @(negedge ring_clk);
    end
  endtask

  task automatic update();
    ring_in     = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  function automatic logic [7:0] taken_status(input logic [39:0] command);
    return {command[3:0], 4'b0011};
  endfunction

  function automatic logic [7:0] done_status(input logic [39:0] command);
    return {command[3:0], 4'b1001};
  endfunction

  // Command in, the previous command's result out. The status byte comes
  // first. While it shows the previous command busy the master updates at
  // once: the segment's low bits are then the zero data of that response,
  // so the update is a NOP.
  task automatic exchange(input logic [39:0] command, input string what, output logic [31:0] result,
                          output bit result_ok);
    logic [39:0] response;
    int          polls;

    response = '0;
    shift(command, 0, 7, response);
    if (last_command != NOP_WORD && response[7:0] !== taken_status(last_command)) begin
      fail($sformatf("%s: response after the update reads %02h, expected %02h (taken)", what, response[7:0],
                     taken_status(last_command)));
    end
    polls = 0;
    while (response[1] === 1'b1 && polls < POLL_LIMIT) begin
      update();
      polls++;
      shift(command, 0, 7, response);
    end
    shift(command, 8, 39, response);
    result    = response[39:8];
    result_ok = last_command != NOP_WORD && response[7:0] === done_status(last_command);
    if (last_command != NOP_WORD && !result_ok) begin
      fail($sformatf("%s: not done after %0d polls, status %02h, expected %02h", what, polls, response[7:0],
                     done_status(last_command)));
    end
    update();
    last_command = command;
  endtask

  // Ready after a release
  task automatic wait_ready(input string what);
    logic [39:0] response;
    int          polls;

    response = '0;
    for (polls = 0; polls < POLL_LIMIT; polls++) begin
      update();
      shift(NOP_WORD, 0, 39, response);
      if (response[0] === 1'b1) break;
    end
    if (response[2:0] !== 3'b001) begin
      fail($sformatf("%s: response reads %02h after %0d polls, expected ready, not busy, not refused", what,
                     response[7:0], polls + 1));
    end
    last_command = NOP_WORD;
  endtask

  // SET_FREEZE 0 with sample_valid held low from before its update to the
  // eighth clk edge after it. The command reaches the core by the fifth
  // edge, so it is carried out in the first enabled cycle after the hold,
  // whose number is returned at the update.
  task automatic unfreeze(output int carried_out);
    logic [39:0] response;

    response = '0;
    shift(UNFREEZE_WORD, 0, 35, response);
    stream_marking = 1'b1;
    shift(UNFREEZE_WORD, 36, 38, response);
    hold_until = NEVER;
    shift(UNFREEZE_WORD, 39, 39, response);
    ring_in     = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    hold_until  = clk_edges + SYNC_HOLD;
    carried_out = enabled_count;
    @(negedge ring_clk);
    ring_update  = 1'b0;
    last_command = NOP_WORD;
  endtask

  // SET_FREEZE taken
  task automatic check_unfreeze(input string what);
    logic [39:0] response;

    response = '0;
    shift(NOP_WORD, 0, 39, response);
    if (response !== {32'd0, taken_status(UNFREEZE_WORD)}) begin
      fail($sformatf("%s: SET_FREEZE response reads %010h, expected %010h", what, response,
                     {32'd0, taken_status(UNFREEZE_WORD)}));
    end
  endtask

  // Capture, then a core reset
  task automatic reset_after(input string what, input int carried_out, input int last_cycle, input real phase,
                             input int low_cycles, input real low_extra);
    wait (clk_edges >= hold_until);
    if (enabled_count != carried_out) fail($sformatf("%s: enabled cycle during the hold", what));
    wait (enabled_count > last_cycle);
    core_reset(phase, low_cycles, low_extra);
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // The rise is moved clear of clk edges, so that the enabled cycle count
  // after it is exact.
  longint  fall_edges;
  realtime fall_time;
  int      port_fall_checks;

  task automatic core_reset(input real phase, input int low_cycles, input real low_extra);
    real rise_at;

    #(phase);
    rst_n      = 1'b0;
    fall_edges = clk_edges;
    fall_time  = $realtime;
    #(0.01);
    port_fall_checks++;
    if ({decision3, decision2, decision1, decision0, decision_valid} !== '0) begin
      fail($sformatf("decision ports %b %b %b %b valid %b just after rst_n fell", decision3, decision2, decision1,
                     decision0, decision_valid));
    end
    rise_at = fall_time + CLK_PERIOD * low_cycles + low_extra;
    while (!clear_of_clk(rise_at)) rise_at = rise_at + 0.37;
    #(rise_at - $realtime);
  endtask

  task automatic core_release();
    rst_n         = 1'b1;
    rise_edge     = clk_edges;
    enabled_count = 0;
  endtask

  // ==========================================================================
  // Window expectations
  // ==========================================================================

  // Reference capture, every word in full
  logic [31:0] kept_word  [PAIRS][WORDS];
  bit          kept_known [PAIRS][WORDS];

  // Trial capture, with the clk edge after the fall that writes each word
  logic [31:0] trial_word [PAIRS][WORDS];
  logic [31:0] trial_mask [PAIRS][WORDS];
  longint      trial_edge [WORDS];

  function automatic logic [31:0] captured_word(input int pair, input int cycle);
    logic [9:0] sample;
    sample = cycle >= WINDOW_DELAY ? log_sample[cycle - WINDOW_DELAY][10 * pair +: 10] : 10'd0;
    return {5'd0, 14'd0, log_decision[cycle][3 * pair +: 3], sample};
  endfunction

  // Words of a capture that began in enabled cycle start, as far as the log
  // reaches. The capture in enabled cycle c writes the sample of cycle
  // c - 19 and the decision that the ports show in cycle c.
  task automatic expect_reference(input int start);
    for (int word = 0; word < WORDS; word++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        kept_word[pair][word]  = captured_word(pair, start + word);
        kept_known[pair][word] = start + word < enabled_count && log_known[start + word];
      end
    end

    // The pass writes back pair 0's first words before the held reset
    for (int word = 0; word < 3; word++) kept_known[0][word] = 1'b0;
  endtask

  task automatic expect_trial(input int start);
    int cycle;
    for (int word = 0; word < WORDS; word++) begin
      cycle = start + word;
      trial_edge[word] = cycle < enabled_count ? log_edge[cycle] - fall_edges : NEVER;
      for (int pair = 0; pair < PAIRS; pair++) begin
        trial_word[pair][word] = captured_word(pair, cycle);
        trial_mask[pair][word] = cycle < enabled_count && log_known[cycle] ? ALL_FIELDS : NO_DECISION;
      end
    end
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  int  trial_fall_word;
  int  trial_phase_kind;
  bit  trial_gaps;
  bit  trial_low_words;
  real trial_phase;
  int  trial_low_cycles;
  real trial_low_extra;

  int  written_checks;
  int  kept_checks;
  int  either_checks;
  int  either_written;
  int  status_checks;

  // Word against its class
  int last_written_edge;
  int first_kept_edge;

  task automatic check_word(input int pair, input int word, input logic [31:0] data);
    longint      edge_number;
    bit          written;
    bit          kept;
    string       where;

    edge_number = trial_edge[word];
    if (edge_number == NEVER) where = $sformatf("pair %0d, word %0d (not due before the release)", pair, word);
    else where = $sformatf("pair %0d, word %0d (edge %0d after the fall)", pair, word, edge_number);
    written = (data & trial_mask[pair][word]) === (trial_word[pair][word] & trial_mask[pair][word]);
    kept    = kept_known[pair][word] && data === kept_word[pair][word];
    if (written && edge_number > last_written_edge) last_written_edge = int'(edge_number);
    if (kept && edge_number < first_kept_edge) first_kept_edge = int'(edge_number);

    if (edge_number < HELD_EDGE) begin
      written_checks++;
      if (!written) begin
        fail($sformatf("%s reads %s, expected the trial capture's %s", where, show_word(data, ALL_FIELDS),
                       show_word(trial_word[pair][word], trial_mask[pair][word])));
      end
    end else if (edge_number == HELD_EDGE && trial_phase_kind == PHASE_SETUP) begin
      either_checks++;
      if (written) either_written++;
      if (!kept_known[pair][word]) begin
        fail($sformatf("%s: the reference word is not known", where));
      end else if (!written && !kept) begin
        fail($sformatf("%s reads %s, expected the trial capture's %s or the reference %s", where,
                       show_word(data, ALL_FIELDS), show_word(trial_word[pair][word], trial_mask[pair][word]),
                       show_word(kept_word[pair][word], ALL_FIELDS)));
      end
    end else begin
      kept_checks++;
      if (!kept_known[pair][word]) begin
        fail($sformatf("%s: the reference word is not known", where));
      end else if (!kept) begin
        fail($sformatf("%s reads %s, expected the reference %s", where, show_word(data, ALL_FIELDS),
                       show_word(kept_word[pair][word], ALL_FIELDS)));
      end
    end
  endtask

  // Status and window read-back
  int read_words [$];
  int read_pairs [$];

  task automatic read_back();
    logic [31:0] result;
    bit          result_ok;
    int          first_word;
    int          last_word;
    logic [39:0] command;

    read_words.delete();
    read_pairs.delete();
    first_word = trial_fall_word - READ_BEFORE < 0 ? 0 : trial_fall_word - READ_BEFORE;
    last_word  = trial_fall_word + READ_AFTER >= WORDS ? WORDS - 1 : trial_fall_word + READ_AFTER;
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (trial_low_words) begin
        for (int word = 0; word < READ_BEFORE; word++) begin
          read_pairs.push_back(pair);
          read_words.push_back(word);
        end
      end
      for (int word = first_word; word <= last_word; word++) begin
        read_pairs.push_back(pair);
        read_words.push_back(word);
      end
    end

    exchange(STATUS_WORD, "STATUS_READ after the release", result, result_ok);
    for (int index = 0; index <= read_words.size(); index++) begin
      command = NOP_WORD;
      if (index < read_words.size()) command = {22'd0, 8'(read_words[index]), 4'd0, 2'(read_pairs[index]), OP_WINDOW_READ};
      if (index == 0) begin
        exchange(command, "STATUS_READ after the release", result, result_ok);
        status_checks++;
        if (result_ok && result !== RESET_STATUS) begin
          fail($sformatf("STATUS_READ after the release reads %08h, expected %08h (FROZEN, freeze set)", result,
                         RESET_STATUS));
        end
      end else begin
        exchange(command, $sformatf("WINDOW_READ of pair %0d, word %0d", read_pairs[index - 1], read_words[index - 1]),
                 result, result_ok);
        if (result_ok) begin
          check_word(read_pairs[index - 1], read_words[index - 1], result);
        end else begin
          fail($sformatf("pair %0d, word %0d: no read result", read_pairs[index - 1], read_words[index - 1]));
        end
      end
    end
  endtask

  // Trial
  task automatic run_trial();
    int    carried_out;
    int    reference_start;
    int    trial_start;
    string pattern;

    if (trial_gaps) pattern = "with gaps";
    else pattern = "high";
    trial_label = $sformatf("trial %0d (fall %.2f ns after the edge of word %0d, sample_valid %s, low %0d cycles + %.2f ns)",
                            trial_index, trial_phase, trial_fall_word - 1, pattern, trial_low_cycles,
                            trial_low_extra);
    last_written_edge = -NEVER;
    first_kept_edge   = NEVER;

    // Reference capture
    valid_sparse = 1'b0;
    valid_gaps   = trial_gaps;
    set_levels(1'b1);
    unfreeze(carried_out);
    reference_start = carried_out + CAPTURE_START;
    fork
      check_unfreeze("reference capture");
      reset_after("reference capture", carried_out, reference_start + WORDS - 1,
                  trial_real(CLEARANCE, CLK_PERIOD / 2.0 - CLEARANCE), RESET_MIN + trial_below(9),
                  trial_real(0.0, CLK_PERIOD));
    join
    expect_reference(reference_start);
    core_release();
    stream_marking = 1'b0;
    set_levels(1'b0);
    repeat (6) @(negedge ring_clk);
    wait_ready("release after the reference capture");

    // Trial capture, cut before word trial_fall_word
    unfreeze(carried_out);
    trial_start = carried_out + CAPTURE_START;
    fork
      check_unfreeze("trial capture");
      reset_after("trial capture", carried_out, trial_start + trial_fall_word - 1, trial_phase, trial_low_cycles,
                  trial_low_extra);
    join
    expect_trial(trial_start);
    core_release();
    stream_marking = 1'b0;
    valid_gaps     = 1'b0;
    valid_sparse   = 1'b1;
    repeat (6) @(negedge ring_clk);
    wait_ready("release after the trial capture");

    // Read-back
    read_back();
    if (log_full) fail("enabled cycle log overflowed");
    if (last_failed_trial != trial_index && first_kept_edge == NEVER) begin
      $display("pass %s: trial words through edge %0d, no reference word in the range", trial_label,
               last_written_edge);
    end else if (last_failed_trial != trial_index) begin
      $display("pass %s: trial words through edge %0d, reference words from edge %0d", trial_label,
               last_written_edge, first_kept_edge);
    end
  endtask

  // A fall within SETUP_TIME before an edge may clear the core at the 25th
  // edge, so the word at the 24th may read either way.
  task automatic pick_trial(input int index);
    trial_low_words = 1'b0;
    case (index)
      0: begin trial_fall_word = 20;                    trial_phase_kind = PHASE_EARLY; trial_gaps = 1'b0; end
      1: begin trial_fall_word = 60;                    trial_phase_kind = PHASE_ANY;   trial_gaps = 1'b0; end
      2: begin trial_fall_word = 100;                   trial_phase_kind = PHASE_LATE;  trial_gaps = 1'b0; end
      3: begin trial_fall_word = 120 + trial_below(80); trial_phase_kind = PHASE_ANY;   trial_gaps = 1'b1; end
      4: begin trial_fall_word = 8 + trial_below(222);  trial_phase_kind = PHASE_SETUP; trial_gaps = 1'b0; end
      5: begin trial_fall_word = 8 + trial_below(222);  trial_phase_kind = PHASE_ANY;   trial_gaps = 1'b1; end
      6: begin trial_fall_word = 240;                   trial_phase_kind = PHASE_ANY;   trial_gaps = 1'b0;
                trial_low_words = 1'b1; end
      default: begin trial_fall_word = 8;               trial_phase_kind = PHASE_ANY;   trial_gaps = 1'b1; end
    endcase
    case (trial_phase_kind)
      PHASE_EARLY: trial_phase = trial_real(CLEARANCE, 1.2);
      PHASE_LATE:  trial_phase = trial_real(CLK_PERIOD - 1.5, CLK_PERIOD - SETUP_TIME);
      PHASE_SETUP: trial_phase = trial_real(CLK_PERIOD - SETUP_TIME, CLK_PERIOD - CLEARANCE);
      default:     trial_phase = trial_real(CLEARANCE, CLK_PERIOD - SETUP_TIME);
    endcase
    if (trial_phase > CLK_PERIOD / 2.0 - CLEARANCE && trial_phase < CLK_PERIOD / 2.0 + CLEARANCE) begin
      trial_phase = trial_phase + 2.0 * CLEARANCE;
    end
    trial_low_cycles = RESET_MIN + trial_below(9);
    trial_low_extra  = trial_real(0.0, CLK_PERIOD);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int unsigned seed;
    int          trial_count;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trial_state       = 32'h9E37_79B9 ^ seed;
    stream_state      = 32'h85EB_CA6B ^ (seed * 32'd2654435761);
    if (stream_state == 0) stream_state = 1;
    first_failure     = "";
    trial_index       = -1;
    trial_label       = "start";
    last_failed_trial = -2;
    clk_edges         = 0;
    rise_edge         = NEVER;
    enabled_count     = 0;
    hold_until        = 0;
    stream_marking    = 1'b0;
    valid_gaps        = 1'b0;
    valid_sparse      = 1'b0;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    ring_update       = 1'b0;
    ring_in           = 1'b0;
    last_command      = NOP_WORD;
    set_levels(1'b0);

    // Both resets high for some cycles of each clock first, so that the
    // first assertion reaches every register as an edge. The ring reset is
    // released first.
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    clk_start  = 1.0 + trial_real(0.0, CLK_PERIOD);
    $display("clk starts at %.3f ns, ring_clk at %.3f ns, seed %0d", clk_start, RING_START, seed);
    #(RING_START + 6.0 * RING_PERIOD + 12.5);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(4.5 * RING_PERIOD);
    ring_rst_n = 1'b1;
    #(RING_PERIOD);
    while (!clear_of_clk($realtime)) #(0.37);
    core_release();
    repeat (6) @(negedge ring_clk);
    wait_ready("release of both resets");

    if (!$value$plusargs("trials=%d", trial_count) || trial_count < 1 || trial_count > TRIALS) trial_count = TRIALS;
    for (int index = 0; index < trial_count; index++) begin
      trial_index = index;
      pick_trial(index);
      run_trial();
    end

    // Figures and verdict
    $display("checks: %0d trial words, %0d reference words, %0d words at edge %0d either way (%0d written), %0d status reads, %0d port checks",
             written_checks, kept_checks, either_checks, HELD_EDGE, either_written, status_checks,
             port_checks + port_fall_checks);
    checks = written_checks + kept_checks + either_checks + status_checks + port_checks + port_fall_checks;
    if (failures == 0 && written_checks > 0 && kept_checks > 0) begin
      $display("RESET-WINDOW PASS (%0d trials, %0d checks, seed %0d)", trial_count, checks, seed);
    end else if (failures == 0) begin
      $display("RESET-WINDOW FAIL no word was checked (seed %0d)", seed);
    end else begin
      $display("RESET-WINDOW FAIL %0d failed checks in %0d of %0d trials (seed %0d), first: %s", failures,
               failed_trials, trial_count, seed, first_failure);
    end
    $finish;
  end

endmodule
