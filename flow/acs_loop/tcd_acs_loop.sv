// ----------------------------------------------------------------------------
// tcd_acs_loop.sv : decision loop of the top, placed alone
// ----------------------------------------------------------------------------

// The select, the subset metrics and the ACS are wired exactly as in the top,
// so that the decision loop can be synthesized and placed on its own before
// the rest of the top. The tiles' candidate outputs become ports.
module tcd_acs_loop
  import tcd_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                enable,
  input  logic                                                scan_en,
  input  logic [PAIRS-1:0][STATES-1:0][1:0][METRIC_WIDTH-1:0] cand_metric_a,
  input  logic [PAIRS-1:0][STATES-1:0][1:0][METRIC_WIDTH-1:0] cand_metric_b,
  output logic [STATES-1:0][PATH_WIDTH-1:0]                   state_metric,
  output logic [PAIRS-1:0][STATES-1:0][SYMBOL_WIDTH-1:0]      acs_decision
);

  logic [PAIRS-1:0][STATES-1:0][STATES-1:0]            choice;
  logic [STATES-1:0][PAIRS-1:0][1:0][METRIC_WIDTH-1:0] origin_metric;
  logic [STATES-1:0][1:0][1:0][METRIC_WIDTH:0]         front_metric;
  logic [STATES-1:0][1:0][1:0][METRIC_WIDTH:0]         back_metric;

  // Candidate select
  tcd_select u_select (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .rst_n         (rst_n),
    .enable        (enable),
    .scan_en       (scan_en),
    .front_metric  (front_metric),
    .back_metric   (back_metric),
    .choice        (choice),
    .state_metric  (state_metric),
    .acs_decision  (acs_decision)
  );

endmodule
