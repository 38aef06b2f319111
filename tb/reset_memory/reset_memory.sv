// ----------------------------------------------------------------------------
// reset_memory.sv : core reset during capture, gate-level with delays
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_memory;

  localparam real CLK_PERIOD_NS  = 7.27;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real RING_PHASE_NS  = 11.3;
  localparam int  RESET_CYCLES   = 34;
  localparam int  SETTLE_CYCLES  = 12;
  localparam int  NOISE_AFTER    = 4;
  localparam int  MACROS         = 4;
  localparam int  WORDS          = 256;
  localparam int  FRAME_LIMIT    = 10;
  localparam int  CAPTURE_LIMIT  = 64;

  localparam logic [3:0] OP_NOP        = 4'd0;
  localparam logic [3:0] OP_SET_FREEZE = 4'd5;

  // ==========================================================================
  // Netlist under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_update;
  logic        ring_in;
  logic        sample_valid;
  logic [9:0]  sample [4];
  logic [2:0]  decision [4];
  logic        decision_valid;
  logic        ring_out;
  logic [23:0] scan_out;

  tcd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample0        (sample[0]),
    .sample1        (sample[1]),
    .sample2        (sample[2]),
    .sample3        (sample[3]),
    .sample_valid   (sample_valid),
    .decision0      (decision[0]),
    .decision1      (decision[1]),
    .decision2      (decision[2]),
    .decision3      (decision[3]),
    .decision_valid (decision_valid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_update    (ring_update),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (24'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Failure and bookkeeping
  // ==========================================================================

  int      trial;
  bit      armed;
  realtime clk_rise;
  int      violations;
  int      trial_violations;
  int      content_faults;

  task automatic fail(input string message);
    $display("RESET-MEMORY FAIL %s (%0.3f ns)", message, $realtime);
    $fflush;
    $finish;
  endtask

  // Called by the monitors. The record of writes and of edges that failed a
  // check is kept from a cycle before each fall to the end of its trial.
  localparam int RECORD_LIMIT = 256;

  realtime     violated_edge  [MACROS][RECORD_LIMIT];
  int          violated_count [MACROS];
  realtime     write_edge     [MACROS][RECORD_LIMIT];
  logic [7:0]  write_address  [MACROS][RECORD_LIMIT];
  logic [31:0] write_data     [MACROS][RECORD_LIMIT];
  int          write_count    [MACROS];
  bit          recording;
  bit          trial_done;
  bit          capture_seen;
  realtime     capture_edge;

  task automatic clear_record();
    for (int macro = 0; macro < MACROS; macro++) begin
      violated_count[macro] = 0;
      write_count[macro]    = 0;
    end
  endtask

  function automatic void note_violation(input int macro, input string pin, input string check, input real margin,
                                         input realtime edge_time, input realtime change_time);
    int last;
    violations++;
    trial_violations++;
    $display("RESET-MEMORY VIOLATION trial=%0d macro=%0d pin=%0s check=%0s margin=%.3f edge=%.3f change=%.3f",
             trial, macro, pin, check, margin, edge_time, change_time);
    last = violated_count[macro] - 1;
    if (recording && (last < 0 || violated_edge[macro][last] != edge_time)) begin
      if (violated_count[macro] == RECORD_LIMIT) begin
        $display("RESET-MEMORY FAIL record of violated edges full (%0.3f ns)", $realtime);
        $finish;
      end
      violated_edge[macro][violated_count[macro]] = edge_time;
      violated_count[macro]++;
    end
  endfunction

  function automatic void note_write(input int macro, input realtime edge_time, input logic [7:0] address,
                                     input logic [31:0] data);
    if (recording) begin
      if (write_count[macro] == RECORD_LIMIT) begin
        $display("RESET-MEMORY FAIL record of writes full (%0.3f ns)", $realtime);
        $finish;
      end
      write_edge[macro][write_count[macro]]    = edge_time;
      write_address[macro][write_count[macro]] = address;
      write_data[macro][write_count[macro]]    = data;
      write_count[macro]++;
    end

    // A capture starts with word 0 of every window
    if (macro == 0 && address == 8'd0 && !capture_seen) begin
      capture_seen = 1'b1;
      capture_edge = clk_rise;
    end
  endfunction

  // ==========================================================================
  // Clocks and samples
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) clk_rise = $realtime;

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Random PAM5 levels with a little noise only while the words near the
  // fall are captured, zero otherwise, since random samples in every cycle
  // slow the simulation down about a hundredfold. The feeder's delay of 17
  // enabled cycles puts them into the captured words around the fall.
  int seed;
  bit noise;

  always @(negedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      sample[pair] = noise ? 10'(128 * int'($unsigned($random(seed)) % 5) - 256 + int'($unsigned($random(seed)) % 33) - 16)
                           : 10'd0;
    end
  end

  // ==========================================================================
  // Annotation
  // ==========================================================================

  // Time from the clk port edge to each macro's A_CLK, against the timer's
  // arrival. Without annotation every cell has no delay, so the clock edge
  // would reach A_CLK at once.
  real     expected_arrival [MACROS];
  int      path_cells       [MACROS];
  real     measured_arrival [MACROS];
  bit      measured         [MACROS];

  function automatic real latest_arrival();
    real latest;
    latest = 0.0;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (measured_arrival[macro] > latest) latest = measured_arrival[macro];
    end
    return latest;
  endfunction

  task automatic check_annotation();
    real tolerance;
    for (int macro = 0; macro < MACROS; macro++) begin
      if (!measured[macro]) fail($sformatf("annotation: no clock edge reached macro %0d", macro));
      tolerance = 0.01 + 0.005 * path_cells[macro];
      $display("RESET-MEMORY ANNOTATION macro=%0d clk_to_A_CLK measured=%.3f timer=%.3f cells=%0d tolerance=%.3f",
               macro, measured_arrival[macro], expected_arrival[macro], path_cells[macro], tolerance);
      if (measured_arrival[macro] < 0.001) fail($sformatf("annotation: macro %0d clocked with no delay", macro));
      if (measured_arrival[macro] - expected_arrival[macro] > tolerance
          || expected_arrival[macro] - measured_arrival[macro] > tolerance) begin
        fail($sformatf("annotation: macro %0d clock arrival %.3f ns, timer %.3f ns",
                       macro, measured_arrival[macro], expected_arrival[macro]));
      end
    end
  endtask

  // ==========================================================================
  // Macros
  // ==========================================================================

  // One monitor per macro, a clock arrival probe and the memory array, by
  // the instance names that the netlist script listed
  event        memory_load;
  event        memory_read;
  logic [31:0] memory_image [MACROS][WORDS];

  function automatic logic [31:0] preset_word(input int macro, input int word);
    return {4'hA, 4'(macro), 8'h5C, 8'(word), ~8'(word)};
  endfunction

`define RESET_MEMORY_MACRO(index, instance) \
  sram_monitor #(.INDEX(index)) u_monitor_``index ( \
    .armed (armed), \
    .clk   (dut.instance.A_CLK), \
    .men   (dut.instance.A_MEN), \
    .wen   (dut.instance.A_WEN), \
    .ren   (dut.instance.A_REN), \
    .addr  (dut.instance.A_ADDR), \
    .din   (dut.instance.A_DIN), \
    .bm    (dut.instance.A_BM) \
  ); \
  always @(posedge dut.instance.A_CLK) begin \
    if (armed && !measured[index]) begin \
      measured_arrival[index] = $realtime - clk_rise; \
      measured[index] = 1'b1; \
    end \
  end \
  always @(memory_load) begin \
    for (int word = 0; word < WORDS; word++) dut.instance.i_SRAM_1P_behavioral_bm_bist.memory[word] = preset_word(index, word); \
  end \
  always @(memory_read) begin \
    for (int word = 0; word < WORDS; word++) memory_image[index][word] = dut.instance.i_SRAM_1P_behavioral_bm_bist.memory[word]; \
  end

`include "macros.svh"

  logic [31:0] memory_before [MACROS][WORDS];
  logic [31:0] memory_after  [MACROS][WORDS];

  task automatic read_memories(input bit later);
    -> memory_read;
    #0;
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (later) memory_after[macro][word] = memory_image[macro][word];
        else memory_before[macro][word] = memory_image[macro][word];
      end
    end
  endtask

  // ==========================================================================
  // Ring master
  // ==========================================================================

  // A frame shifts the command in bit 0 first while the previous response
  // comes out, then pulses ring_update. Drives change at falling edges, and
  // a frame starts at the falling edge at which the one before it ended.
  bit trace;

  task automatic ring_shift(input logic [39:0] command, output logic [39:0] response);
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (bit_index > 0) @(negedge ring_clk);
      response[bit_index] = ring_out;
      ring_in             = command[bit_index];
      ring_update         = 1'b0;
    end
    if (trace) $display("RESET-MEMORY FRAME %0.3f command %h response %h", $realtime, command, response);
  endtask

  task automatic ring_update_edge();
    @(negedge ring_clk);
    ring_in     = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  function automatic logic [39:0] command_word(input logic [3:0] opcode, input logic [8:0] value);
    logic [39:0] word;
    word        = '0;
    word[3:0]   = opcode;
    word[26:18] = value;
    return word;
  endfunction

  task automatic wait_ready();
    logic [39:0] response;
    @(negedge ring_clk);
    for (int frame = 0; frame < FRAME_LIMIT; frame++) begin
      ring_shift(command_word(OP_NOP, 9'd0), response);
      ring_update_edge();
      if ($isunknown(response)) continue;
      if (response[0] && !response[1]) return;
    end
    fail("ring never reported the core ready and idle");
  endtask

  // The response to SET_FREEZE, read in the next frame, must show it taken
  task automatic check_taken(input logic [39:0] response, input int of_trial);
    if ($isunknown(response[7:0]) || !response[0] || response[2] || !(response[1] || response[3])
        || response[7:4] != OP_SET_FREEZE) begin
      fail($sformatf("trial %0d: SET_FREEZE not taken, response %h", of_trial, response));
    end
  endtask

  // ==========================================================================
  // One reset in capture
  // ==========================================================================

  function automatic bit edge_violated(input int macro, input realtime edge_time);
    for (int entry = 0; entry < violated_count[macro]; entry++) begin
      if (violated_edge[macro][entry] == edge_time) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic reset_in_capture(input real offset, input int target);
    realtime     fall;
    realtime     edge_time;
    realtime     snapshot;
    int          cycles;
    logic [31:0] expected [MACROS][WORDS];
    bit          undefined [MACROS][WORDS];
    int          word_due;
    int          address;
    int          changed;
    int          faults;
    string       words;

    // From FROZEN through PRIME to CAPTURE
    cycles = 0;
    while (!capture_seen && cycles < CAPTURE_LIMIT) begin
      @(posedge clk or posedge capture_seen);
      if (!capture_seen) cycles++;
    end
    if (!capture_seen) fail($sformatf("trial %0d: no capture after SET_FREEZE 0", trial));

    // The fall comes offset ns before the clk edge that writes the target
    // word. The memories are read and the record starts half a cycle away
    // from any macro edge, before the last one ahead of the fall.
    edge_time = capture_edge + target * CLK_PERIOD_NS;
    fall      = edge_time - offset;
    snapshot  = edge_time - 1.5 * CLK_PERIOD_NS + latest_arrival();
    while (snapshot >= fall - CLK_PERIOD_NS / 2.0) snapshot -= CLK_PERIOD_NS;
    if (snapshot <= $realtime) fail($sformatf("trial %0d: capture seen too late", trial));
    #(snapshot - $realtime);
    read_memories(1'b0);
    clear_record();
    recording = 1'b1;
    #(fall - $realtime);
    rst_n = 1'b0;
    repeat (NOISE_AFTER) @(posedge clk);
    noise = 1'b0;

    // Held past its minimum, released mid-cycle
    repeat (RESET_CYCLES - NOISE_AFTER) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    read_memories(1'b1);
    recording = 1'b0;

    // Every word must read as before, but for the capture's own writes, each
    // to the word due at its clk edge. A write at an edge that failed a check
    // leaves the word due undefined. Any other word that it hit has changed.
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int word = 0; word < WORDS; word++) begin
        expected[macro][word]  = memory_before[macro][word];
        undefined[macro][word] = 1'b0;
      end
      for (int entry = 0; entry < write_count[macro]; entry++) begin
        address  = write_address[macro][entry];
        word_due = $rtoi((write_edge[macro][entry] - measured_arrival[macro] - capture_edge) / CLK_PERIOD_NS + 0.5);
        if (edge_violated(macro, write_edge[macro][entry])) begin
          undefined[macro][word_due % WORDS] = 1'b1;
        end else if (address != word_due) begin
          $display("RESET-MEMORY CONTENT trial=%0d macro=%0d write at %.3f to word %0d, due word %0d",
                   trial, macro, write_edge[macro][entry], address, word_due);
          content_faults++;
        end else begin
          expected[macro][address] = write_data[macro][entry];
        end
      end
    end

    changed = 0;
    faults  = 0;
    words   = "";
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (memory_after[macro][word] !== memory_before[macro][word]) begin
          changed++;
          if (macro == 0 && words.len() > 0) words = {words, ","};
          if (macro == 0) words = {words, $sformatf("%0d", word)};
        end
        if (!undefined[macro][word] && memory_after[macro][word] !== expected[macro][word]) begin
          $display("RESET-MEMORY CONTENT trial=%0d macro=%0d word=%0d before=%h after=%h expected=%h",
                   trial, macro, word, memory_before[macro][word], memory_after[macro][word], expected[macro][word]);
          faults++;
        end
      end
    end
    content_faults += faults;

    $display("RESET-MEMORY TRIAL trial=%0d offset=%.3f word=%0d fall=%.3f edge=%.3f writes=%0d changed=%0d words=%0s violations=%0d content=%0s",
             trial, offset, target, fall, edge_time, write_count[0], changed, words,
             trial_violations, faults == 0 ? "kept" : "changed");
    $fflush;
    trial_done = 1'b1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  real   offset_first;
  real   offset_step;
  int    offset_count;
  int    trial_first;
  int    trial_step;
  string sdf;
  real   arrival;
  int    cells;
  real   trial_offset;
  int    trial_word;
  logic [39:0] response;

  initial begin
    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    ring_update    = 1'b0;
    ring_in        = 1'b0;
    sample_valid   = 1'b1;
    noise          = 1'b0;
    armed          = 1'b0;
    trial          = 0;
    violations     = 0;
    content_faults = 0;
    capture_seen   = 1'b0;
    recording      = 1'b0;
    clear_record();
    for (int pair = 0; pair < 4; pair++) sample[pair] = '0;

    if (!$value$plusargs("sdf=%s", sdf)) fail("no +sdf");
    if (!$value$plusargs("offset_first=%f", offset_first)) fail("no +offset_first");
    if (!$value$plusargs("offset_step=%f", offset_step)) fail("no +offset_step");
    if (!$value$plusargs("offset_count=%d", offset_count)) fail("no +offset_count");
    if (!$value$plusargs("trial_first=%d", trial_first)) trial_first = 1;
    if (!$value$plusargs("trial_step=%d", trial_step)) trial_step = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    for (int macro = 0; macro < MACROS; macro++) begin
      if (!$value$plusargs($sformatf("arrival%0d=%%f", macro), arrival)
          || !$value$plusargs($sformatf("cells%0d=%%d", macro), cells)) begin
        fail($sformatf("no timer arrival for macro %0d", macro));
      end
      expected_arrival[macro] = arrival;
      path_cells[macro]       = cells;
      measured[macro]         = 1'b0;
    end

    $display("RESET-MEMORY NOTE Icarus evaluates no timing check, so the monitors apply the macro model's setup, hold and width checks");
    $display("RESET-MEMORY NOTE the tiles run from their RTL without delays");
    $sdf_annotate(sdf, dut);
    $display("RESET-MEMORY SDF %s given to $sdf_annotate at %0.3f ns", sdf, $realtime);
    $fflush;
    -> memory_load;

    // Both domains reset, then released
    #(30 * CLK_PERIOD_NS + 0.3);
    ring_rst_n = 1'b1;
    #(10 * CLK_PERIOD_NS);
    rst_n = 1'b1;
    wait_ready();

    // From here on every edge of every macro is checked
    armed = 1'b1;
    repeat (4) @(posedge clk);
    check_annotation();

    // One frame a trial. Each frame sends the SET_FREEZE 0 that starts its
    // trial's capture and reads the response to the one before, which must
    // find the core ready again after that trial's reset.
    for (int index = 0; index <= offset_count; index++) begin
      ring_shift(command_word(index < offset_count ? OP_SET_FREEZE : OP_NOP, 9'd0), response);
      if (index > 0) begin
        if (!trial_done) fail($sformatf("trial %0d overran its frame", trial));
        check_taken(response, trial);
      end
      if (index == offset_count) break;

      trial            = trial_first + index * trial_step;
      trial_violations = 0;
      trial_done       = 1'b0;
      capture_seen     = 1'b0;
      noise            = 1'b1;
      trial_offset     = offset_first + index * offset_step;
      trial_word       = 3 + (7 * trial) % 24;
      ring_update_edge();
      fork
        reset_in_capture(trial_offset, trial_word);
      join_none
    end

    $display("RESET-MEMORY RUN trials=%0d violations=%0d content_faults=%0d end=%0.3f",
             offset_count, violations, content_faults, $realtime);
    $fflush;
    $finish;
  end

endmodule
