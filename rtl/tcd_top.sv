// ----------------------------------------------------------------------------
// tcd_top.sv : trellis-coded decoder with four pair tiles
// ----------------------------------------------------------------------------

module tcd_top
  import tcd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [SAMPLE_WIDTH-1:0]     sample0,
  input  logic [SAMPLE_WIDTH-1:0]     sample1,
  input  logic [SAMPLE_WIDTH-1:0]     sample2,
  input  logic [SAMPLE_WIDTH-1:0]     sample3,
  input  logic                        sample_valid,
  output logic [SYMBOL_WIDTH-1:0]     decision0,
  output logic [SYMBOL_WIDTH-1:0]     decision1,
  output logic [SYMBOL_WIDTH-1:0]     decision2,
  output logic [SYMBOL_WIDTH-1:0]     decision3,
  output logic                        decision_valid,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        ring_update,
  input  logic                        ring_in,
  output logic                        ring_out,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  logic                                                   core_rst_n;
  logic                                                   port_rst_n;
  logic                                                   memory_run;
  logic                                                   enable;
  logic                                                   memory_enable;
  logic                                                   output_valid;
  logic [PAIRS-1:0][SAMPLE_WIDTH-1:0]                     sample;
  logic [PAIRS-1:0][SAMPLE_WIDTH-1:0]                     delayed_sample;
  logic [PAIRS-1:0][STATES-1:0][1:0][METRIC_WIDTH-1:0]    cand_metric_a;
  logic [PAIRS-1:0][STATES-1:0][1:0][METRIC_WIDTH-1:0]    cand_metric_b;
  logic [PAIRS-1:0][STATES-1:0][SYMBOL_WIDTH-1:0]         oldest_symbol;
  logic [PAIRS-1:0][STATES-1:0][SYMBOL_WIDTH-1:0]         acs_decision;
  logic [PAIRS-1:0][STATES-1:0][STATES-1:0]               choice;
  logic [STATES-1:0][PAIRS-1:0][1:0][METRIC_WIDTH-1:0]    origin_metric;
  logic [STATES-1:0][1:0][1:0][METRIC_WIDTH:0]            front_metric;
  logic [STATES-1:0][1:0][1:0][METRIC_WIDTH:0]            back_metric;
  logic [STATES-1:0][PATH_WIDTH-1:0]                      state_metric;
  logic [PAIRS-1:0][SYMBOL_WIDTH-1:0]                     final_decision;
  logic [PAIRS-1:0][3:0]                                  coef_addr;
  logic [PAIRS-1:0][COEF_WIDTH-1:0]                       coef_wdata;
  logic [PAIRS-1:0]                                       coef_write;
  logic [PAIRS-1:0]                                       coef_commit;
  logic [PAIRS-1:0][COEF_WIDTH-1:0]                       coef_rdata;
  logic [PAIRS-1:0][TILE_SCAN_CHAINS-1:0]                 tile_scan_out;

  logic                                                   command_pending;
  logic [3:0]                                             command_opcode;
  logic [1:0]                                             command_pair;
  logic [3:0]                                             command_tap;
  logic [7:0]                                             command_address;
  logic [8:0]                                             command_value;
  logic                                                   command_done_toggle;
  logic [31:0]                                            command_result;
  logic                                                   lms_done;
  logic [31:0]                                            lms_result;

  logic                                                   capture;
  logic [7:0]                                             capture_address;
  logic                                                   engine_read;
  logic                                                   engine_write;
  logic [1:0]                                             engine_pair;
  logic [7:0]                                             engine_address;
  logic [31:0]                                            engine_write_data;
  logic [31:0]                                            engine_read_data;
  logic [PAIRS-1:0]                                       sram_select;
  logic [PAIRS-1:0]                                       sram_write;
  logic [PAIRS-1:0][7:0]                                  sram_address;
  logic [PAIRS-1:0][31:0]                                 sram_write_data;
  logic [PAIRS-1:0][31:0]                                 sram_read_data;

  // Global enable
  assign enable = sample_valid;

  // Core reset. The registers take the held reset, which asserts at the
  // 24th clk edge after rst_n falls, so that the reset clears them just
  // after an edge, never between edges, and only once the ring side can
  // take no more updates. The window memories are clocked only while
  // memory_run is high, and it is low from the edge at which the held reset
  // asserts to the second edge after its release, so that the reset changes
  // no memory input near an edge that clocks the memory. The decision ports
  // take the reset asserted at once, and the ring side's ready takes it
  // through a synchronizer of ring_clk. Both resets are released at the
  // second edge after rst_n rises.
  tcd_core_reset u_reset_sync (
    .clk              (clk),
    .reset_in_n       (rst_n),
    .test_mode        (test_mode),
    .reset_out_n      (port_rst_n),
    .held_reset_out_n (core_rst_n),
    .run_out          (memory_run)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  // Feeders
  tcd_feeder u_feeder (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enable         (enable),
    .scan_en        (scan_en),
    .sample_in      ({sample3, sample2, sample1, sample0}),
    .sample         (sample),
    .delayed_sample (delayed_sample)
  );

  // Pair tiles
  tcd_tile u_tile0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .sample        (sample[0]),
    .acs_decision  (acs_decision[0]),
    .coef_addr     (coef_addr[0]),
    .coef_wdata    (coef_wdata[0]),
    .coef_write    (coef_write[0]),
    .coef_commit   (coef_commit[0]),
    .coef_rdata    (coef_rdata[0]),
    .cand_metric_a (cand_metric_a[0]),
    .cand_metric_b (cand_metric_b[0]),
    .oldest_symbol (oldest_symbol[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2:0]),
    .scan_out      (tile_scan_out[0])
  );

  tcd_tile u_tile1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .sample        (sample[1]),
    .acs_decision  (acs_decision[1]),
    .coef_addr     (coef_addr[1]),
    .coef_wdata    (coef_wdata[1]),
    .coef_write    (coef_write[1]),
    .coef_commit   (coef_commit[1]),
    .coef_rdata    (coef_rdata[1]),
    .cand_metric_a (cand_metric_a[1]),
    .cand_metric_b (cand_metric_b[1]),
    .oldest_symbol (oldest_symbol[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:3]),
    .scan_out      (tile_scan_out[1])
  );

  tcd_tile u_tile2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .sample        (sample[2]),
    .acs_decision  (acs_decision[2]),
    .coef_addr     (coef_addr[2]),
    .coef_wdata    (coef_wdata[2]),
    .coef_write    (coef_write[2]),
    .coef_commit   (coef_commit[2]),
    .coef_rdata    (coef_rdata[2]),
    .cand_metric_a (cand_metric_a[2]),
    .cand_metric_b (cand_metric_b[2]),
    .oldest_symbol (oldest_symbol[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8:6]),
    .scan_out      (tile_scan_out[2])
  );

  tcd_tile u_tile3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .sample        (sample[3]),
    .acs_decision  (acs_decision[3]),
    .coef_addr     (coef_addr[3]),
    .coef_wdata    (coef_wdata[3]),
    .coef_write    (coef_write[3]),
    .coef_commit   (coef_commit[3]),
    .coef_rdata    (coef_rdata[3]),
    .cand_metric_a (cand_metric_a[3]),
    .cand_metric_b (cand_metric_b[3]),
    .oldest_symbol (oldest_symbol[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:9]),
    .scan_out      (tile_scan_out[3])
  );

  // Candidate select
  tcd_select u_select (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .scan_en       (scan_en),
    .cand_metric_a (cand_metric_a),
    .cand_metric_b (cand_metric_b),
    .choice        (choice),
    .origin_metric (origin_metric)
  );

  // Subset metrics
  tcd_bm4d u_bm4d (
    .origin_metric (origin_metric),
    .front_metric  (front_metric),
    .back_metric   (back_metric)
  );

  // Add-compare-select
  tcd_acs u_acs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .scan_en       (scan_en),
    .front_metric  (front_metric),
    .back_metric   (back_metric),
    .choice        (choice),
    .state_metric  (state_metric),
    .acs_decision  (acs_decision)
  );

  // Final decisions
  tcd_output u_output (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enable         (enable),
    .scan_en        (scan_en),
    .state_metric   (state_metric),
    .oldest_symbol  (oldest_symbol),
    .final_decision (final_decision),
    .decision_valid (output_valid)
  );

  // The decision ports clear as soon as the core reset is asserted
  assign decision0      = final_decision[0] & {SYMBOL_WIDTH{port_rst_n}};
  assign decision1      = final_decision[1] & {SYMBOL_WIDTH{port_rst_n}};
  assign decision2      = final_decision[2] & {SYMBOL_WIDTH{port_rst_n}};
  assign decision3      = final_decision[3] & {SYMBOL_WIDTH{port_rst_n}};
  assign decision_valid = output_valid & port_rst_n;

  // ==========================================================================
  // Control ring, adaptation and window
  // ==========================================================================

  // Ring segment
  tcd_ring u_ring (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .rst_async_n         (port_rst_n),
    .enable              (enable),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .ring_update         (ring_update),
    .ring_in             (ring_in),
    .ring_out            (ring_out),
    .command_pending     (command_pending),
    .command_opcode      (command_opcode),
    .command_pair        (command_pair),
    .command_tap         (command_tap),
    .command_address     (command_address),
    .command_value       (command_value),
    .command_done_toggle (command_done_toggle),
    .command_result      (command_result)
  );

  // Adaptation engine
  tcd_lms u_lms (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enable            (enable),
    .scan_en           (scan_en),
    .command_pending   (command_pending),
    .command_opcode    (command_opcode),
    .command_pair      (command_pair),
    .command_tap       (command_tap),
    .command_value     (command_value),
    .command_done      (lms_done),
    .command_result    (lms_result),
    .final_decision    (final_decision),
    .coef_addr         (coef_addr),
    .coef_wdata        (coef_wdata),
    .coef_write        (coef_write),
    .coef_commit       (coef_commit),
    .coef_rdata        (coef_rdata),
    .capture           (capture),
    .capture_address   (capture_address),
    .engine_read       (engine_read),
    .engine_write      (engine_write),
    .engine_pair       (engine_pair),
    .engine_address    (engine_address),
    .engine_write_data (engine_write_data),
    .engine_read_data  (engine_read_data)
  );

  // Window capture and read-back
  tcd_window u_window (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .enable              (enable),
    .scan_en             (scan_en),
    .delayed_sample      (delayed_sample),
    .final_decision      (final_decision),
    .capture             (capture),
    .capture_address     (capture_address),
    .engine_read         (engine_read),
    .engine_write        (engine_write),
    .engine_pair         (engine_pair),
    .engine_address      (engine_address),
    .engine_write_data   (engine_write_data),
    .engine_read_data    (engine_read_data),
    .command_pending     (command_pending),
    .command_opcode      (command_opcode),
    .command_pair        (command_pair),
    .command_address     (command_address),
    .engine_done         (lms_done),
    .engine_result       (lms_result),
    .command_done_toggle (command_done_toggle),
    .command_result      (command_result),
    .sram_select         (sram_select),
    .sram_write          (sram_write),
    .sram_address        (sram_address),
    .sram_write_data     (sram_write_data),
    .sram_read_data      (sram_read_data)
  );

  // Window memories, clocked in enabled cycles while the core reset lets them
  assign memory_enable = enable & memory_run;

  tcd_sram u_sram0 (
    .clk         (clk),
    .enable      (memory_enable),
    .test_enable (scan_en),
    .select      (sram_select[0]),
    .write       (sram_write[0]),
    .address     (sram_address[0]),
    .write_data  (sram_write_data[0]),
    .read_data   (sram_read_data[0])
  );

  tcd_sram u_sram1 (
    .clk         (clk),
    .enable      (memory_enable),
    .test_enable (scan_en),
    .select      (sram_select[1]),
    .write       (sram_write[1]),
    .address     (sram_address[1]),
    .write_data  (sram_write_data[1]),
    .read_data   (sram_read_data[1])
  );

  tcd_sram u_sram2 (
    .clk         (clk),
    .enable      (memory_enable),
    .test_enable (scan_en),
    .select      (sram_select[2]),
    .write       (sram_write[2]),
    .address     (sram_address[2]),
    .write_data  (sram_write_data[2]),
    .read_data   (sram_read_data[2])
  );

  tcd_sram u_sram3 (
    .clk         (clk),
    .enable      (memory_enable),
    .test_enable (scan_en),
    .select      (sram_select[3]),
    .write       (sram_write[3]),
    .address     (sram_address[3]),
    .write_data  (sram_write_data[3]),
    .read_data   (sram_read_data[3])
  );

  // Scan chains: the tiles' first, the top's are stitched by the flow
  assign scan_out = {{(SCAN_CHAINS - PAIRS * TILE_SCAN_CHAINS){1'b0}}, tile_scan_out};

endmodule
