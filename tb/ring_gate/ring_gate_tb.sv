// ----------------------------------------------------------------------------
// ring_gate_tb.sv : update across a core reset, gate-level
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ring_gate_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_PERIOD     = 7.27;
  localparam real RING_PERIOD    = 50.0;
  localparam real RING_START     = 10.0;
  localparam real RELEASE_DELAY  = 30.0;
  localparam real FALL_CLEARANCE = 0.01;
  localparam real SETUP_WINDOW   = 1.0;
  localparam real DELAY_LIMIT    = 0.02;
  localparam int  HELD_EDGE      = 24;
  localparam int  POLL_LIMIT     = 3;

  // The first frame starts after edge 10, and each frame takes 41 edges, so
  // that the SET_STEP update is edge 174 when the first poll finds the
  // STATUS_READ done
  localparam int FIRST_FRAME_EDGE = 10;
  localparam int PLANNED_UPDATE   = FIRST_FRAME_EDGE + 4 * 41;

  // Core model
  localparam real         CORE_DELAY   = 0.3;
  localparam logic [2:0]  PHASE_FROZEN = 3'd5;
  localparam logic [3:0]  OP_SET_STEP  = 4'd4;
  localparam logic [3:0]  OP_STATUS    = 4'd7;
  localparam logic [31:0] RESET_STATUS = 32'h0000_0058;

  // Commands
  localparam logic [39:0] NOP_WORD    = 40'h00_0000_0000;
  localparam logic [39:0] STEP_WORD   = 40'h00_000C_0004;
  localparam logic [39:0] STATUS_WORD = 40'h00_0000_0007;

  // Responses of the STATUS_READ and of a taken SET_STEP
  localparam logic [39:0] STATUS_TAKEN  = 40'h00_0000_0073;
  localparam logic [39:0] STEP_TAKEN    = 40'h00_0000_0043;
  localparam logic [39:0] STEP_IN_RESET = 40'h00_0000_0040;
  localparam logic [39:0] STEP_RELEASED = 40'h00_0000_0041;

  // Low bytes of responses that keep the STATUS_READ done, below its result
  localparam logic [7:0] KEPT_READY    = 8'h79;
  localparam logic [7:0] KEPT_REFUSED  = 8'h7C;
  localparam logic [7:0] KEPT_IN_RESET = 8'h78;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        enable;
  logic        test_mode;
  logic        scan_en;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_update;
  logic        ring_in;
  logic        ring_out;
  logic        held_reset_n;
  logic        memory_run;
  logic        command_pending;
  logic [3:0]  command_opcode;
  logic [1:0]  command_pair;
  logic [3:0]  command_tap;
  logic [7:0]  command_address;
  logic [8:0]  command_value;
  logic        command_done_toggle;
  logic [31:0] command_result;

  ring_gate_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .enable              (enable),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_update         (ring_update),
    .ring_in             (ring_in),
    .ring_out            (ring_out),
    .held_reset_n        (held_reset_n),
    .memory_run          (memory_run),
    .command_pending     (command_pending),
    .command_opcode      (command_opcode),
    .command_pair        (command_pair),
    .command_tap         (command_tap),
    .command_address     (command_address),
    .command_value       (command_value),
    .command_done_toggle (command_done_toggle),
    .command_result      (command_result)
  );

  // ==========================================================================
  // Core model
  // ==========================================================================

  // Every command completes in the enabled cycle that carries it out, and
  // the engine stays FROZEN. The outputs change CORE_DELAY after the clk
  // edge, as a register's would, so that no netlist register samples them
  // at the edge that changes them.
  logic [2:0]  mu;
  logic        done_toggle;
  logic [31:0] result;
  int          steps_carried;
  realtime     last_step_time;

  always @(posedge clk or negedge held_reset_n) begin
    if (held_reset_n === 1'b0) begin
      mu          <= 3'd0;
      done_toggle <= 1'b0;
      result      <= '0;
    end else if (enable === 1'b1 && command_pending === 1'b1) begin
      done_toggle <= ~done_toggle;
      result      <= '0;
      if (command_opcode == OP_STATUS) begin
        result <= {23'd0, 2'd0, PHASE_FROZEN, 1'b1, mu};
      end
      if (command_opcode == OP_SET_STEP) begin
        mu             <= command_value[2:0];
        steps_carried  = steps_carried + 1;
        last_step_time = $realtime;
      end
    end
  end

  assign #(CORE_DELAY) command_done_toggle = done_toggle;
  assign #(CORE_DELAY) command_result      = result;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks are stopped and restarted for every trial. After a restart
  // ring_clk rises at RING_START and clk at clk_delay, which sets the trial's
  // clk phase at the planned update edge. The counts and times of the last
  // rising edges are kept by the generators, ahead of the edge.
  bit      clocks_on;
  real     clk_delay;
  realtime restart_time;
  int      ring_edges;
  int      clk_edges;
  realtime last_ring_rise;
  realtime last_clk_rise;

  always begin
    wait (clocks_on);
    #(clk_delay);
    while (clocks_on) begin
      clk_edges     = clk_edges + 1;
      last_clk_rise = $realtime;
      clk           = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  always begin
    wait (clocks_on);
    #(RING_START);
    while (clocks_on) begin
      ring_edges     = ring_edges + 1;
      last_ring_rise = $realtime;
      ring_clk       = 1'b1;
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

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string corner;
  string trial_label;
  int    trial_failures;
  int    failed_trials;
  int    trial_count;
  string first_failure;

  function automatic string show(input logic [39:0] response);
    return $sformatf("ready %b busy %b refused %b done %b opcode %0d data %08h", response[0], response[1],
                     response[2], response[3], response[7:4], response[39:8]);
  endfunction

  task automatic fail(input string check, input string message);
    string line;
    line = $sformatf("%s %s, %s: %s", corner, trial_label, check, message);
    $display("FAIL %s", line);
    if (trial_failures == 0) failed_trials++;
    trial_failures++;
    if (first_failure == "") first_failure = line;
  endtask

  task automatic expect_response(input string check, input logic [39:0] response, input logic [39:0] expected);
    if (response !== expected) fail(check, $sformatf("read %s, expected %s", show(response), show(expected)));
  endtask

  // ==========================================================================
  // Annotation
  // ==========================================================================

  // The timer's delays from the ring_clk edge to ring_out and from the clk
  // edge to the held reset's fall must be seen in the simulation, which
  // shows that the SDF was annotated. A cell model keeps 10 ps, hence the
  // limit.
  real ring_out_rise;
  real ring_out_fall;
  real held_delay;
  int  ring_out_rises;
  int  ring_out_falls;
  int  held_falls;
  real worst_delay_error;

  task automatic check_delay(input string what, input real measured, input real expected);
    real error;
    error = measured > expected ? measured - expected : expected - measured;
    if (error > worst_delay_error) worst_delay_error = error;
    if (error > DELAY_LIMIT) fail("annotation", $sformatf("%s %.4f ns, the timer gives %.4f ns", what, measured, expected));
  endtask

  // ring_out changes only after a ring_clk edge outside the ring reset
  realtime ring_out_change;

  always @(ring_out) begin
    if (clocks_on && ring_rst_n === 1'b1 && (ring_out === 1'b0 || ring_out === 1'b1)
        && $realtime - last_ring_rise < RING_PERIOD / 2.0) begin
      if (ring_out === 1'b1) begin
        check_delay("ring_clk to ring_out rising", $realtime - last_ring_rise, ring_out_rise);
        ring_out_rises++;
      end else begin
        check_delay("ring_clk to ring_out falling", $realtime - last_ring_rise, ring_out_fall);
        ring_out_falls++;
      end
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================

  // The master drives ring_in and ring_update at falling ring_clk edges and
  // reads ring_out there. A frame reads the previous response while it
  // shifts its command in, bit 0 first, and then updates.
  int      update_edge;
  realtime update_time;

  task automatic shift(input logic [39:0] command, output logic [39:0] response);
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      @(negedge ring_clk);
      response[bit_index] = ring_out;
      if (ring_out !== 1'b0 && ring_out !== 1'b1) fail("ring_out", $sformatf("%b at a falling edge", ring_out));
      ring_in     = command[bit_index];
      ring_update = 1'b0;
    end
  endtask

  task automatic frame(input logic [39:0] command, output logic [39:0] response);
    shift(command, response);
    @(negedge ring_clk);
    ring_in     = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    update_edge = ring_edges;
    update_time = last_ring_rise;
  endtask

  // ==========================================================================
  // Trial
  // ==========================================================================

  // Fall of the trial and its held reset
  realtime fall_time;
  int      fall_ring_edges;
  int      fall_clk_edges;
  bit      held_seen;
  int      held_edge;
  realtime held_edge_time;

  // Held reset after the trial's fall
  task automatic watch_held_reset();
    held_seen = 1'b0;
    wait (held_reset_n === 1'b0 || rst_n === 1'b1);
    if (held_reset_n !== 1'b0) return;
    held_seen      = 1'b1;
    held_edge      = clk_edges - fall_clk_edges;
    held_edge_time = last_clk_rise;
    check_delay("clk to held reset falling", $realtime - last_clk_rise, held_delay);
    held_falls++;
  endtask

  task automatic run_trial(input string group, input real ahead, input real phase);
    logic [39:0] response;
    logic [39:0] start_response;
    logic [39:0] step_response;
    logic [39:0] reset_response;
    logic [39:0] release_response;
    logic [39:0] status_response;
    logic [39:0] status_result;
    logic [31:0] read_result;
    logic [39:0] refused_response;
    realtime     step_update;
    realtime     step_time;
    realtime     first_rise;
    real         measured;
    real         fall_phase;
    int          step_edge;
    int          edge_after_fall;
    int          polls;
    int          steps_before;
    real         update_phase;
    string       outcome;

    trial_failures = 0;
    trial_label    = $sformatf("trial %0d (%s) d %.3f ns, clk phase %.3f ns", trial_count, group, ahead, phase);

    // Both resets, with the clocks stopped
    clocks_on = 1'b0;
    #(RING_PERIOD + 10.0);
    rst_n       = 1'b0;
    ring_rst_n  = 1'b0;
    ring_update = 1'b0;
    ring_in     = 1'b0;
    #(5.0);

    clk_delay    = wrap(RING_START + RING_PERIOD * (PLANNED_UPDATE - 1) - phase, CLK_PERIOD);
    restart_time = $realtime;
    ring_edges   = 0;
    clk_edges    = 0;
    clocks_on    = 1'b1;

    // Release, ring reset first
    #(RING_START + 4.0 * RING_PERIOD + RING_PERIOD / 2.0);
    ring_rst_n = 1'b1;
    #(2.0 * RING_PERIOD);
    rst_n = 1'b1;
    while (ring_edges < FIRST_FRAME_EDGE) @(posedge ring_clk);

    // STATUS_READ, polled until done
    frame(STATUS_WORD, response);
    frame(NOP_WORD, response);
    expect_response("STATUS_READ before the trial", response, STATUS_TAKEN);
    polls = 0;
    do begin
      frame(NOP_WORD, response);
      polls++;
    end while (response[3] !== 1'b1 && polls < POLL_LIMIT);
    read_result = response[39:8];
    expect_response("STATUS_READ result before the trial", response, {RESET_STATUS, KEPT_READY});
    start_response   = {read_result, KEPT_READY};
    refused_response = {read_result, KEPT_REFUSED};

    // SET_STEP, with rst_n falling d before its update edge
    step_update = last_ring_rise + 41.0 * RING_PERIOD;
    fork
      begin
        #(step_update - ahead - $realtime);
        rst_n           = 1'b0;
        fall_time       = $realtime;
        fall_ring_edges = ring_edges;
        fall_clk_edges  = clk_edges;
        watch_held_reset();
      end
    join_none
    steps_before = steps_carried;
    frame(STEP_WORD, response);
    expect_response("response before the SET_STEP", response, start_response);
    step_edge       = update_edge;
    step_time       = update_time;
    edge_after_fall = ring_edges - fall_ring_edges;
    measured        = step_time - fall_time;
    update_phase    = step_time - last_clk_rise;
    fall_phase      = wrap(fall_time - last_clk_rise, CLK_PERIOD);
    trial_label = $sformatf("trial %0d (%s) d %.3f ns, clk phase %.3f ns", trial_count, group, measured, update_phase);

    // Two NOP frames in the reset, which is released after the first
    // update
    frame(NOP_WORD, step_response);
    fork
      begin
        #(RELEASE_DELAY);
        rst_n = 1'b1;
      end
    join_none
    frame(NOP_WORD, reset_response);

    // STATUS_READ after the release
    frame(STATUS_WORD, release_response);
    frame(NOP_WORD, status_response);
    shift(NOP_WORD, status_result);

    // Outcome of the update at the SET_STEP edge
    if (step_response === refused_response) outcome = "refused";
    else if (step_response === STEP_TAKEN) outcome = "taken";
    else outcome = "mixed";

    if (outcome == "refused") begin
      expect_response("response of the first NOP in the reset, after a refusal", reset_response, {read_result, KEPT_IN_RESET});
      expect_response("response of the second NOP, after the release", release_response, start_response);
      if (steps_carried != steps_before) begin
        fail("effect", $sformatf("the refused SET_STEP reached the core, mu %0d", mu));
      end
    end else if (outcome == "taken") begin
      expect_response("response of the first NOP in the reset, after a taken update", reset_response, STEP_IN_RESET);
      expect_response("response of the second NOP, after the release", release_response, STEP_RELEASED);
    end else begin
      fail("outcome", $sformatf("update at edge %0d after the fall read %s, expected refused (%s) or taken (%s); later responses %s, then %s",
                                edge_after_fall, show(step_response), show(refused_response), show(STEP_TAKEN),
                                show(reset_response), show(release_response)));
    end
    expect_response("STATUS_READ after the release", status_response, STATUS_TAKEN);
    expect_response("STATUS_READ result after the release", status_result, {RESET_STATUS, KEPT_READY});
    if (held_seen && steps_carried != steps_before && last_step_time >= held_edge_time) begin
      fail("effect", "a SET_STEP was carried out at or after the clk edge at which the held reset asserted");
    end

    // Outcome by update edge
    if (edge_after_fall <= 2 && outcome != "taken") begin
      fail("table", $sformatf("update at edge %0d after the fall %s, expected taken", edge_after_fall, outcome));
    end
    if (edge_after_fall == 3 && outcome == "mixed") begin
      fail("table", "update at edge 3 after the fall neither refused nor taken");
    end
    if (edge_after_fall >= 4 && outcome != "refused") begin
      fail("table", $sformatf("update at edge %0d after the fall %s, expected refused", edge_after_fall, outcome));
    end

    // Held reset
    if (!held_seen) begin
      fail("held reset", "did not assert while rst_n was low");
    end else begin
      first_rise = fall_time + CLK_PERIOD - fall_phase;
      if (held_edge != HELD_EDGE && !(held_edge == HELD_EDGE + 1 && first_rise - fall_time < SETUP_WINDOW)) begin
        fail("held reset", $sformatf("asserted at clk edge %0d after the fall, %.3f ns before the first edge, expected %0d",
                                     held_edge, first_rise - fall_time, HELD_EDGE));
      end
      if (outcome == "taken" && step_time >= held_edge_time) begin
        fail("held reset", $sformatf("update taken %.3f ns after the clk edge at which the held reset asserted",
                                     step_time - held_edge_time));
      end
    end

    $display("RING-GATE TRIAL corner=%s trial=%0d group=%s d=%.3f phase=%.3f fall_phase=%.3f edge=%0d outcome=%s held_edge=%0d held_after=%.3f step_edge=%0d polls=%0d steps=%0d failures=%0d response=%010h later=%010h,%010h",
             corner, trial_count, group, measured, update_phase, fall_phase, edge_after_fall, outcome,
             held_seen ? held_edge : -1, held_seen ? held_edge_time - fall_time : -1.0, step_edge, polls,
             steps_carried - steps_before, trial_failures, step_response, reset_response, release_response);
    trial_count++;
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  // The clk phase of each trial is drawn from the seed in 1 ps steps, and
  // drawn again while the fall would come within FALL_CLEARANCE of a clk
  // edge. No point lies on a ring_clk edge.
  string only_group;

  function automatic real draw_phase(input real ahead);
    real phase;
    real fall_phase;
    do begin
      phase      = real'(next_random() % 7270) / 1000.0;
      fall_phase = wrap(phase - ahead, CLK_PERIOD);
    end while (fall_phase < FALL_CLEARANCE || fall_phase > CLK_PERIOD - FALL_CLEARANCE);
    return phase;
  endfunction

  int planned;
  bit counting;

  task automatic sweep(input string group, input int first, input int last, input int step);
    real ahead;
    real phase;
    bit  selected;
    for (int hundredths = first; hundredths <= last; hundredths += step) begin
      if (hundredths % 5000 == 0) continue;
      selected = only_group == "" || only_group == group;
      if (counting) begin
        if (selected) planned++;
        continue;
      end
      ahead = real'(hundredths) / 100.0;
      phase = draw_phase(ahead);
      if (selected) run_trial(group, ahead, phase);
    end
  endtask

  // Points in hundredths of a ns before the update edge: the fall just
  // before it, every edge from the first to the fifth, where the third
  // edge's outcome changes, and either side of the other edges
  task automatic sweep_all();
    sweep("near", 2, 400, 2);
    sweep("edges", 250, 21000, 250);
    sweep("third", 10002, 10300, 2);
    sweep("boundary", 4990, 5060, 5);
    sweep("boundary", 14990, 15060, 5);
    sweep("boundary", 19990, 20060, 5);
  endtask

  initial begin
    int unsigned seed;
    string       sdf;

    if (!$value$plusargs("corner=%s", corner)) corner = "unknown";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("group=%s", only_group)) only_group = "";
    if (!$value$plusargs("sdf=%s", sdf)) begin
      $display("RING-GATE FAIL %s: no +sdf", corner);
      $finish;
    end
    if (!$value$plusargs("ring_out_rise=%f", ring_out_rise) || !$value$plusargs("ring_out_fall=%f", ring_out_fall)
        || !$value$plusargs("held_delay=%f", held_delay)) begin
      $display("RING-GATE FAIL %s: the timer's delays are not given", corner);
      $finish;
    end
    $sdf_annotate(sdf, dut);
    $display("RING-GATE SDF %s given to $sdf_annotate", sdf);

    random_state  = 32'h9E37_79B9 ^ seed;
    first_failure = "";
    clocks_on     = 1'b0;
    clk_delay     = 1.0;
    clk           = 1'b0;
    ring_clk      = 1'b0;
    enable        = 1'b1;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    ring_update   = 1'b0;
    ring_in       = 1'b0;
    steps_carried = 0;

    // Both resets high for some cycles of each clock first, so that the
    // first assertion reaches every register as an edge
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    clocks_on  = 1'b1;
    #(6.0 * RING_PERIOD);

    // Trials counted first, so that a run cut short shows
    counting = 1'b1;
    sweep_all();
    $display("RING-GATE PLAN corner=%s trials=%0d", corner, planned);
    counting = 1'b0;
    sweep_all();

    trial_label = "all trials";
    if (ring_out_rises == 0 || ring_out_falls == 0 || held_falls == 0) begin
      fail("annotation", $sformatf("%0d ring_out rises, %0d falls and %0d held reset falls measured",
                                   ring_out_rises, ring_out_falls, held_falls));
    end
    $display("RING-GATE ANNOTATION corner=%s ring_out_rises=%0d ring_out_falls=%0d held_falls=%0d worst_error=%.4f",
             corner, ring_out_rises, ring_out_falls, held_falls, worst_delay_error);
    if (failed_trials == 0 && trial_count > 0) begin
      $display("RING-GATE RUN corner=%s trials=%0d failed=0 seed=%0d", corner, trial_count, seed);
    end else begin
      $display("RING-GATE RUN corner=%s trials=%0d failed=%0d seed=%0d first: %s", corner, trial_count, failed_trials,
               seed, first_failure);
    end
    $finish;
  end

endmodule
