// ----------------------------------------------------------------------------
// ring_reset_tb.sv : ring port refusal and release around each reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ring_reset_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_PERIOD     = 7.27;
  localparam real RING_PERIOD    = 50.0;
  localparam real RING_START     = 10.0;
  localparam real CLEARANCE      = 0.2;
  localparam int  CORE_RESET_MIN = 32;
  localparam int  RING_RESET_MIN = 4;
  localparam int  CLEAR_EDGE     = 24;
  localparam real NEVER          = 1.0e15;

  // Case edges are counted from the update that ends each start, so that
  // the case frame's update is edge 41
  localparam int SETTLE_EDGE = 12;
  localparam int UPDATE_EDGE = 41;
  localparam int POLL_LIMIT  = 4;
  localparam int PHASES      = 3;
  localparam int FALLS       = 5;
  localparam int LATE_FALLS  = 3;
  localparam int LAST_EDGE   = 5;
  localparam int RING_CASES  = 6;
  localparam int LONG_CASES  = 3;
  localparam int LONG_RISE   = 127;

  // Commands
  localparam logic [3:0]  OP_SET_STEP = 4'd4;
  localparam logic [39:0] NOP_WORD    = 40'h00_0000_0000;
  localparam logic [39:0] STEP_WORD   = 40'h00_0014_0004;
  localparam logic [39:0] STATUS_WORD = 40'h00_0000_0007;

  // Responses with nothing taken since both resets
  localparam logic [39:0] IDLE_READY    = 40'h00_0000_0001;
  localparam logic [39:0] IDLE_IN_RESET = 40'h00_0000_0000;
  localparam logic [39:0] REFUSED       = 40'h00_0000_0004;
  localparam logic [39:0] STATUS_TAKEN  = 40'h00_0000_0073;
  localparam logic [39:0] STATUS_DONE   = 40'h00_0000_5879;

  // Responses after a SET_STEP taken and dropped
  localparam logic [39:0] STEP_TAKEN    = 40'h00_0000_0043;
  localparam logic [39:0] STEP_IN_RESET = 40'h00_0000_0040;
  localparam logic [39:0] STEP_DROPPED  = 40'h00_0000_0041;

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
  // Clocks
  // ==========================================================================

  // Both clocks are stopped and restarted for every run, so that each case
  // sets the phase of clk against ring_clk exactly. After a restart ring_clk
  // rises at RING_START and clk at clk_delay.
  bit      clocks_on;
  real     clk_delay;
  realtime restart_time;
  int      ring_edge;
  longint  clk_cycles;

  always begin
    wait (clocks_on);
    #(clk_delay);
    while (clocks_on) begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  always begin
    wait (clocks_on);
    #(RING_START);
    while (clocks_on) begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Edge counts since the restart
  always @(posedge ring_clk) ring_edge = ring_edge + 1;

  always @(posedge clk) clk_cycles = clk_cycles + 1;

  // Times from the restart
  function automatic real wrap(input real value, input real period);
    real result;
    result = value;
    while (result >= period) result = result - period;
    while (result < 0.0) result = result + period;
    return result;
  endfunction

  function automatic realtime edge_time(input int edge_number);
    return restart_time + RING_START + RING_PERIOD * (edge_number - 1);
  endfunction

  function automatic bit clear_of_clk(input real moment, input real delay);
    real phase;
    phase = wrap(moment - delay, CLK_PERIOD / 2.0);
    return phase > CLEARANCE && phase < CLK_PERIOD / 2.0 - CLEARANCE;
  endfunction

  function automatic bit clear_of_ring(input real moment);
    real phase;
    phase = wrap(moment - RING_START, RING_PERIOD / 2.0);
    return phase > CLEARANCE && phase < RING_PERIOD / 2.0 - CLEARANCE;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(next_random() % 100000) / 100000.0;
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string  case_label;
  bit     case_failed;
  int     case_count;
  int     failed_cases;
  int     last_failed_case;
  string  first_failure;

  function automatic string show(input logic [39:0] response);
    return $sformatf("ready %b busy %b refused %b done %b opcode %0d data %08h", response[0], response[1],
                     response[2], response[3], response[7:4], response[39:8]);
  endfunction

  function automatic int case_edge();
    return ring_edge - SETTLE_EDGE;
  endfunction

  // Failure at a case edge and clk cycle
  task automatic fail_at(input string message, input int edge_number, input longint cycle);
    string line;
    line = $sformatf("%s, ring edge %0d, clk cycle %0d: %s", case_label, edge_number, cycle, message);
    $display("FAIL %s", line);
    if (last_failed_case != case_count) failed_cases++;
    last_failed_case = case_count;
    if (first_failure == "") first_failure = line;
    case_failed = 1'b1;
  endtask

  task automatic fail(input string message);
    fail_at(message, case_edge(), clk_cycles);
  endtask

  // A response is reported at the update that loaded it
  int      update_edge;
  longint  update_cycle;
  realtime update_time;
  int      read_edge;
  longint  read_cycle;

  task automatic expect_response(input logic [39:0] response, input logic [39:0] expected, input string what);
    if (response !== expected) begin
      fail_at($sformatf("%s reads %s, expected %s", what, show(response), show(expected)), read_edge, read_cycle);
    end
  endtask

  // ==========================================================================
  // Ring master
  // ==========================================================================

  // Every step starts and ends at a falling ring_clk edge
  task automatic shift_zeros(input int edges);
    repeat (edges) begin
      ring_in     = 1'b0;
      ring_update = 1'b0;
      @(negedge ring_clk);
    end
  endtask

  task automatic update();
    ring_in     = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    update_cycle = clk_cycles;
    update_time  = $realtime;
    @(negedge ring_clk);
    update_edge = case_edge();
    ring_update = 1'b0;
  endtask

  // Command in, bit 0 first, previous response out
  task automatic frame(input logic [39:0] command, output logic [39:0] response);
    read_edge  = update_edge;
    read_cycle = update_cycle;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      response[bit_index] = ring_out;
      ring_in             = command[bit_index];
      ring_update         = 1'b0;
      @(negedge ring_clk);
    end
    update();
  endtask

  // STATUS_READ taken, then the reset state
  task automatic check_status_read(input string what);
    logic [39:0] response;
    frame(NOP_WORD, response);
    expect_response(response, STATUS_TAKEN, {what, ", its own response"});
    for (int poll = 0; poll < POLL_LIMIT && response === STATUS_TAKEN; poll++) begin
      frame(NOP_WORD, response);
    end
    expect_response(response, STATUS_DONE, {what, ", its result"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Start from both resets
  bit pulse_active;
  bit monitor_on;

  task automatic fresh_start(input real delay);
    real release_time;

    while (pulse_active) #(RING_PERIOD);
    clocks_on = 1'b0;
    #(RING_PERIOD + 10.0);

    // Resets asserted with both clocks stopped
    rst_n       = 1'b0;
    ring_rst_n  = 1'b0;
    ring_update = 1'b0;
    ring_in     = 1'b0;
    case_failed = 1'b0;

    clk_delay    = delay;
    restart_time = $realtime;
    ring_edge    = 0;
    clk_cycles   = 0;
    clocks_on    = 1'b1;
    monitor_on   = 1'b1;

    // Release, ring reset first
    #(RING_START + 4.0 * RING_PERIOD + 20.0);
    ring_rst_n   = 1'b1;
    release_time = RING_START + 5.0 * RING_PERIOD + 20.0;
    while (!clear_of_clk(release_time, delay)) release_time = release_time + 0.5;
    #(restart_time + release_time - $realtime);
    rst_n = 1'b1;

    // NOP update, which must report ready
    while (ring_edge < SETTLE_EDGE - 1) @(negedge ring_clk);
    update();
    if (ring_out !== 1'b1) fail($sformatf("not ready after the fresh reset, ring_out %b", ring_out));
  endtask

  // Reset pulses, forked beside the ring master. The counts are of ring_clk
  // edges before the fall and before the rise. The core is out of reset from
  // the second clk edge after the rise, and the ring side sees that through
  // two ring_clk stages, so it must report ready at the third ring_clk edge
  // after that clk edge.
  int      fall_count;
  int      rise_count;
  bit      rise_seen;
  int      expected_release;
  realtime fall_time;
  longint  fall_cycle;
  realtime clear_time;

  // The bench keeps the fall at least 0.2 ns from every clk edge, so the
  // core's registers must clear at the 24th clk edge after it. The fall of
  // their reset inside the design, dut.core_rst_n, is recorded beside that
  // count, because no port shows it.
  realtime core_clear_time;
  longint  core_clear_cycle;

  always @(negedge dut.core_rst_n) begin
    core_clear_time  = $realtime;
    core_clear_cycle = clk_cycles;
  end

  function automatic realtime in_reset_time();
    return core_clear_time < clear_time ? core_clear_time : clear_time;
  endfunction

  task automatic pulse_core_reset(input realtime fall_at, input realtime low_time);
    pulse_active    = 1'b1;
    rise_seen       = 1'b0;
    clear_time      = NEVER;
    #(fall_at - $realtime);
    core_clear_time = NEVER;
    rst_n           = 1'b0;
    fall_count      = ring_edge;
    fall_cycle      = clk_cycles;
    fall_time       = $realtime;
    repeat (CLEAR_EDGE) @(posedge clk);
    clear_time = $realtime;
    #(fall_time + low_time - $realtime);
    rst_n      = 1'b1;
    rise_count = ring_edge;
    rise_seen  = 1'b1;
    repeat (2) @(posedge clk);
    expected_release = ring_edge - rise_count + 3;
    pulse_active     = 1'b0;
  endtask

  task automatic pulse_ring_reset(input realtime fall_at, input realtime low_time);
    pulse_active = 1'b1;
    rise_seen    = 1'b0;
    #(fall_at - $realtime);
    ring_rst_n = 1'b0;
    fall_count = ring_edge;
    #(low_time);
    ring_rst_n   = 1'b1;
    rise_count   = ring_edge;
    rise_seen    = 1'b1;
    pulse_active = 1'b0;
  endtask

  // ring_out known, and low in ring reset
  always @(negedge ring_clk) begin
    if (monitor_on && ring_out !== 1'b0 && ring_out !== 1'b1) fail($sformatf("ring_out is %b", ring_out));
    if (monitor_on && !ring_rst_n && ring_out !== 1'b0) fail("ring_out high in ring reset");
  end

  // ==========================================================================
  // Core reset cases
  // ==========================================================================

  // Case settings
  int          edge_after_fall;
  real         fall_offset;
  real         clk_phase;
  int          low_cycles;
  real         low_extra;
  real         fall_rel;
  real         case_delay;
  int          release_edge;
  int          release_update;
  int          release_runs;
  int          release_count [0:9];
  bit          step_taken;
  int          update_count [1:LAST_EDGE];
  int          taken_count [1:LAST_EDGE];

  function automatic realtime low_time();
    return CLK_PERIOD * low_cycles + low_extra;
  endfunction

  // The clk start puts the fall clk_phase after a rising clk edge. The
  // reset is lengthened until the rise is clear of both clocks' edges and
  // the core's release, at the second clk edge after it, is clear of
  // ring_clk edges, so that no result rests on the order of simultaneous
  // events.
  task automatic place_core_case(input string kind);
    real rise_rel;
    real core_rel;
    real rise_phase;

    fall_rel   = RING_START + RING_PERIOD * (SETTLE_EDGE + UPDATE_EDGE - edge_after_fall - 1) + fall_offset;
    case_delay = wrap(fall_rel - clk_phase, CLK_PERIOD);
    forever begin
      rise_rel   = fall_rel + low_time();
      rise_phase = wrap(rise_rel - case_delay, CLK_PERIOD);
      core_rel   = rise_rel + (CLK_PERIOD - rise_phase) + CLK_PERIOD;
      if (clear_of_clk(rise_rel, case_delay) && clear_of_ring(rise_rel) && clear_of_ring(core_rel)) break;
      low_extra = low_extra + 0.37;
    end
    case_label = $sformatf("%s %0d (update at edge %0d after the fall, fall %.2f ns after a ring_clk edge, clk phase %.2f ns, low %0d cycles + %.2f ns)",
                           kind, case_count, edge_after_fall, fall_offset, clk_phase, low_cycles, low_extra);
  endtask

  // Outcome by the update edge, as the table of the interface
  // specification, section 5.1, gives it
  task automatic judge_update(input logic [39:0] response);
    logic [39:0] expected;

    step_taken = response[2] !== 1'b1;
    if (edge_after_fall <= 2)      expected = STEP_TAKEN;
    else if (edge_after_fall == 3) expected = step_taken ? STEP_TAKEN : REFUSED;
    else                           expected = REFUSED;
    expect_response(response, expected, $sformatf("update at edge %0d after rst_n fell", edge_after_fall));
    update_count[edge_after_fall]++;
    if (step_taken) taken_count[edge_after_fall]++;
  endtask

  // Core clear at the 24th clk edge, and no update taken from the earlier
  // of that edge and the fall of the core's reset on
  task automatic check_clear(input realtime step_time);
    if (step_taken && step_time >= in_reset_time()) begin
      fail_at($sformatf("update taken %.2f ns after rst_n fell, with the core's registers in reset from %.2f ns",
                        step_time - fall_time, in_reset_time() - fall_time), read_edge, read_cycle);
    end
    if (core_clear_time == NEVER) begin
      fail_at("the core's registers did not clear in the reset", read_edge, read_cycle);
    end else if (core_clear_cycle - fall_cycle != CLEAR_EDGE) begin
      fail_at($sformatf("the core's registers cleared at clk edge %0d after rst_n fell, expected %0d",
                        core_clear_cycle - fall_cycle, CLEAR_EDGE), read_edge, read_cycle);
    end
  endtask

  // Later response, which must agree with the outcome
  task automatic expect_later(input logic [39:0] response, input bit ready, input string what);
    logic [39:0] expected;

    if (step_taken) expected = ready ? STEP_DROPPED : STEP_IN_RESET;
    else            expected = ready ? IDLE_READY : IDLE_IN_RESET;
    if (response[3] === 1'b1 && response[7:4] === OP_SET_STEP) begin
      fail_at({"SET_STEP reported done: ", show(response)}, read_edge, read_cycle);
    end
    expect_response(response, expected, {what, step_taken ? " after the taken SET_STEP" : " after the refused SET_STEP"});
  endtask

  function automatic string outcome();
    return step_taken ? "taken and dropped" : "refused";
  endfunction

  // Update run. The SET_STEP updated at edge 41 is judged once: its own
  // response and that of the NOP update at edge 82, about 30 edges after
  // the release, must agree with one outcome, and the STATUS_READ sent
  // with the NOP must find mu still zero.
  task automatic update_run();
    logic [39:0] response;
    realtime     step_time;

    fresh_start(case_delay);
    fork
      pulse_core_reset(restart_time + fall_rel, low_time());
    join_none

    // SET_STEP across the fall
    frame(STEP_WORD, response);
    expect_response(response, IDLE_READY, "response after the fresh reset");
    step_time = update_time;
    frame(NOP_WORD, response);
    judge_update(response);
    check_clear(step_time);

    // After the release, then a STATUS_READ
    frame(STATUS_WORD, response);
    expect_later(response, 1'b1, "response after the release");
    check_status_read({"STATUS_READ after the ", outcome(), " SET_STEP"});
  endtask

  // Long run. The reset lasts until about edge 127, so that the NOP
  // updates at edges 82 and 123 come in it and the one at edge 164 after
  // the release.
  task automatic long_run();
    logic [39:0] response;
    realtime     step_time;

    fresh_start(case_delay);
    fork
      pulse_core_reset(restart_time + fall_rel, low_time());
    join_none

    // SET_STEP across the fall
    frame(STEP_WORD, response);
    expect_response(response, IDLE_READY, "response after the fresh reset");
    step_time = update_time;
    frame(NOP_WORD, response);
    judge_update(response);
    check_clear(step_time);

    // In the reset, then after the release
    repeat (2) begin
      frame(NOP_WORD, response);
      expect_later(response, 1'b0, "NOP update in the reset");
    end
    if (!rise_seen || rise_count - SETTLE_EDGE < 123) fail("rst_n did not stay low over edge 123");
    frame(STATUS_WORD, response);
    expect_later(response, 1'b1, "response after the release");
    check_status_read({"STATUS_READ after the ", outcome(), " SET_STEP"});
  endtask

  // Release run, with a NOP update at every edge from the case's edge
  // after the fall on. The response of a NOP is zero while the ring side is
  // not ready, so the segment keeps a NOP and ring_out shows the ready bit
  // after each edge. Edges 1 and 2 must read ready and edge 3 may. One
  // shift then moves the ready bit out, so that the next update does not
  // take the response as a command, and skips an edge. Starting at the
  // case's edge lets each of edges 1 to 4 be read in some case.
  task automatic release_run();
    logic [39:0] response;
    bit          low;
    int          after_fall;
    int          ready_edge;
    int          ready_update;
    longint      ready_cycle;
    realtime     ready_time;

    release_edge   = 0;
    release_update = 0;
    ready_edge     = 0;
    fresh_start(case_delay);
    fork
      pulse_core_reset(restart_time + fall_rel, low_time());
    join_none
    shift_zeros(UPDATE_EDGE - 1);

    // Ready bit at every edge
    while (release_edge == 0 && !(rise_seen && ring_edge - rise_count >= 8)) begin
      update();
      after_fall = ring_edge - fall_count;
      low        = !rise_seen || ring_edge <= rise_count;
      if (low && ring_out === 1'b1) begin
        if (after_fall > 3) fail($sformatf("ready at edge %0d after rst_n fell, with rst_n low", after_fall));
        ready_edge   = after_fall;
        ready_update = update_edge;
        ready_cycle  = update_cycle;
        ready_time   = update_time;
        shift_zeros(1);
      end else if (low && after_fall <= 2) begin
        fail($sformatf("not ready at edge %0d after rst_n fell", after_fall));
      end else if (!low && ring_out === 1'b1) begin
        release_edge   = ring_edge - rise_count;
        release_update = case_edge();
      end
    end

    // Last ready edge in the reset against the core's clear
    if (ready_edge > 0 && ready_time >= in_reset_time()) begin
      fail_at($sformatf("ready at edge %0d after rst_n fell, %.2f ns after it, with the core's registers in reset from %.2f ns",
                        ready_edge, ready_time - fall_time, in_reset_time() - fall_time), ready_update, ready_cycle);
    end
    if (release_edge == 0) begin
      fail($sformatf("not ready by edge %0d after rst_n rose", ring_edge - rise_count));
      return;
    end

    // Release edge
    if (release_edge != expected_release) begin
      fail($sformatf("ready from edge %0d after rst_n rose, expected %0d", release_edge, expected_release));
    end
    if (release_edge < 3 || release_edge > 4) begin
      fail($sformatf("ready from edge %0d after rst_n rose, outside edges 3 to 4", release_edge));
    end
    frame(NOP_WORD, response);
    expect_response(response, IDLE_READY, "response at the release edge");
  endtask

  // First access run, with a STATUS_READ updated at the release run's
  // release edge
  task automatic access_run();
    logic [39:0] response;

    fresh_start(case_delay);
    fork
      pulse_core_reset(restart_time + fall_rel, low_time());
    join_none
    shift_zeros(release_update - UPDATE_EDGE);
    frame(STATUS_WORD, response);
    check_status_read($sformatf("STATUS_READ at edge %0d after rst_n rose", release_edge));
  endtask

  // Core reset case. With the update at edge 4 or 5 it makes the update run
  // alone, because its release and first access runs would repeat those of
  // the cases with the update at edges 1 to 3.
  task automatic core_case();
    bit failed;

    place_core_case("core case");
    update_run();
    failed = case_failed;
    if (edge_after_fall <= 3) begin
      release_run();
      failed = failed | case_failed;
      release_runs++;
      if (release_edge > 0 && release_edge <= 9) release_count[release_edge]++;
      if (release_edge > 0) begin
        access_run();
        failed = failed | case_failed;
      end
    end
    case_failed = failed;
    if (!failed && edge_after_fall <= 3) begin
      $display("pass %s: %s, ready from edge %0d after the rise", case_label, outcome(), release_edge);
    end else if (!failed) begin
      $display("pass %s: %s", case_label, outcome());
    end
    case_count++;
  endtask

  // Long core reset case, one run
  task automatic long_case();
    place_core_case("long core case");
    long_run();
    if (!case_failed) $display("pass %s: %s", case_label, outcome());
    case_count++;
  endtask

  // ==========================================================================
  // Ring reset cases
  // ==========================================================================

  // Ring reset case settings
  real ring_offset;
  real ring_extra;
  int  ring_release_count;

  task automatic ring_case();
    logic [39:0] response;
    realtime     fall_at;
    int          release_edges;

    case_delay = wrap(random_real(0.0, CLK_PERIOD), CLK_PERIOD);
    while (!clear_of_ring(RING_START + ring_offset + RING_RESET_MIN * RING_PERIOD + ring_extra))
      ring_extra = ring_extra + 0.37;
    case_label = $sformatf("ring case %0d (fall %.2f ns after a ring_clk edge, low %0d cycles + %.2f ns, clk start %.2f ns)",
                           case_count, ring_offset, RING_RESET_MIN, ring_extra, case_delay);

    // ring_rst_n alone, NOP update at every edge from the fall
    fresh_start(case_delay);
    fall_at = edge_time(SETTLE_EDGE + 2) + ring_offset;
    fork
      pulse_ring_reset(fall_at, RING_RESET_MIN * RING_PERIOD + ring_extra);
    join_none
    shift_zeros(2);

    release_edges = 0;
    while (release_edges == 0 && !(rise_seen && ring_edge - rise_count >= 8)) begin
      update();
      if (ring_out === 1'b1) begin
        if (!rise_seen || ring_edge <= rise_count) begin
          fail($sformatf("ready at edge %0d after ring_rst_n fell, with ring_rst_n low", ring_edge - fall_count));
        end else begin
          release_edges = ring_edge - rise_count;
        end
      end
    end
    // Release edge, then a STATUS_READ
    if (release_edges == 0) begin
      fail($sformatf("not ready by edge %0d after ring_rst_n rose", ring_edge - rise_count));
    end else begin
      if (release_edges != 5) fail($sformatf("ready from edge %0d after ring_rst_n rose, expected 5", release_edges));
      else ring_release_count++;
      frame(STATUS_WORD, response);
      expect_response(response, IDLE_READY, "response at the release edge");
      check_status_read("STATUS_READ after the ring reset");
    end
    if (!case_failed) $display("pass %s: ready from edge %0d after the rise", case_label, release_edges);
    case_count++;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int unsigned seed;
    string       taken_line;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state     = 32'h9E37_79B9 ^ seed;
    first_failure    = "";
    last_failed_case = -1;
    clocks_on        = 1'b0;
    clk_delay        = 1.0;
    clk              = 1'b0;
    ring_clk         = 1'b0;
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    ring_update      = 1'b0;
    ring_in          = 1'b0;
    sample_valid     = 1'b1;
    sample0          = '0;
    sample1          = '0;
    sample2          = '0;
    sample3          = '0;

    // Both resets high for some cycles of each clock first, so that the
    // first assertion reaches every register as an edge
    rst_n        = 1'b1;
    ring_rst_n   = 1'b1;
    restart_time = $realtime;
    clocks_on    = 1'b1;
    #(6.0 * RING_PERIOD);

    // Core reset cases. The fall 0.8 ns after an edge puts edge 3 149.2 ns
    // after it, the latest edge that may take an update, and edge 4 after
    // the core's registers clear. The fall 0.8 ns before the next edge puts
    // the assertion just ahead of an update at edge 1, and edge 4 ahead of
    // the clear. Updates at edges 4 and 5 are made with the first three
    // falls alone.
    for (int phase = 0; phase < PHASES; phase++) begin
      clk_phase = 0.4 + 2.4 * phase;
      for (int fall = 0; fall < FALLS; fall++) begin
        for (int edge_index = 1; edge_index <= (fall < LATE_FALLS ? LAST_EDGE : 3); edge_index++) begin
          edge_after_fall = edge_index;
          if (fall == 0) begin
            fall_offset = 0.8;
            low_cycles  = 33;
            low_extra   = 0.0;
          end else begin
            fall_offset = fall == 1 ? RING_PERIOD - 0.8 : random_real(0.5, RING_PERIOD - 0.5);
            if (!clear_of_ring(RING_START + fall_offset)) fall_offset = fall_offset + 0.5;
            low_cycles  = CORE_RESET_MIN + int'(next_random() % 9);
            low_extra   = random_real(0.0, CLK_PERIOD);
          end
          core_case();
        end
      end
    end

    // Long core reset cases, one for each edge that may take the update
    for (int index = 0; index < LONG_CASES; index++) begin
      edge_after_fall = index + 1;
      clk_phase       = 0.4 + 2.4 * index;
      fall_offset     = random_real(0.5, RING_PERIOD - 0.5);
      if (!clear_of_ring(RING_START + fall_offset)) fall_offset = fall_offset + 0.5;
      low_cycles      = int'($ceil(RING_PERIOD * (LONG_RISE - UPDATE_EDGE + edge_after_fall) / CLK_PERIOD));
      low_cycles      = low_cycles + int'(next_random() % 9);
      low_extra       = random_real(0.0, CLK_PERIOD);
      long_case();
    end

    // Ring reset cases
    for (int index = 0; index < RING_CASES; index++) begin
      ring_offset = index == 0 ? 0.8 : random_real(0.5, RING_PERIOD - 0.5);
      if (!clear_of_ring(RING_START + ring_offset)) ring_offset = ring_offset + 0.5;
      ring_extra = index == 0 ? 0.0 : random_real(0.0, 2.0 * RING_PERIOD);
      ring_case();
    end

    // Figures and verdict
    taken_line = "updates taken after the fall:";
    for (int edge_index = 1; edge_index <= LAST_EDGE; edge_index++) begin
      if (edge_index > 1) taken_line = {taken_line, ","};
      taken_line = {taken_line, $sformatf(" edge %0d in %0d of %0d", edge_index, taken_count[edge_index],
                                          update_count[edge_index])};
    end
    $display("%s cases", taken_line);
    $display("release after rst_n: edge 3 in %0d cases, edge 4 in %0d cases, another edge in %0d cases",
             release_count[3], release_count[4], release_runs - release_count[3] - release_count[4]);
    $display("release after ring_rst_n: edge 5 in %0d of %0d cases", ring_release_count, RING_CASES);
    if (failed_cases == 0) begin
      $display("RING-RESET PASS (%0d cases, seed %0d)", case_count, seed);
    end else begin
      $display("RING-RESET FAIL %0d of %0d cases (seed %0d), first: %s", failed_cases, case_count, seed, first_failure);
    end
    $finish;
  end

endmodule
