// ----------------------------------------------------------------------------
// tcd_tile.sv : pair tile with survivors, DFE tails and 1D metrics
// ----------------------------------------------------------------------------

module tcd_tile
  import tcd_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    enable,
  input  logic [SAMPLE_WIDTH-1:0]                 sample,
  input  logic [STATES*SYMBOL_WIDTH-1:0]          acs_decision,
  input  logic [3:0]                              coef_addr,
  input  logic [COEF_WIDTH-1:0]                   coef_wdata,
  input  logic                                    coef_write,
  input  logic                                    coef_commit,
  output logic [COEF_WIDTH-1:0]                   coef_rdata,
  output logic [STATES*2*METRIC_WIDTH-1:0]        cand_metric_a,
  output logic [STATES*2*METRIC_WIDTH-1:0]        cand_metric_b,
  output logic [STATES*SYMBOL_WIDTH-1:0]          oldest_symbol,
  input  logic                                    test_mode,
  input  logic                                    scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]             scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]             scan_out
);

  logic [STATES-1:0][SYMBOL_WIDTH-1:0]            decision;
  logic [TAPS-1:0][COEF_WIDTH-1:0]                active;
  logic [STATES-1:0][1:0][1:0][SYMBOL_WIDTH-1:0]  candidate_slice;
  logic [STATES-1:0][1:0][SYMBOL_WIDTH-1:0]       origin_slice;
  logic [STATES-1:0][DEPTH-1:0][SYMBOL_WIDTH-1:0] survivor;
  logic [STATES-1:0][1:0][TAIL_WIDTH-1:0]         partial_tail;

  // Per state: subset bit of this pair, then the branch
  assign decision = acs_decision;

  // Scan chains are stitched by the flow after placement
  assign scan_out = '0;

  // Coefficients
  tcd_coeff u_coeff (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .scan_en         (scan_en),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .coef_write      (coef_write),
    .coef_commit     (coef_commit),
    .coef_rdata      (coef_rdata),
    .active          (active)
  );

  // Survivors
  tcd_survivor u_survivor (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (enable),
    .scan_en           (scan_en),
    .decision          (decision),
    .candidate_slice   (candidate_slice),
    .origin_slice      (origin_slice),
    .survivor          (survivor),
    .oldest_symbol     (oldest_symbol)
  );

  // Tails
  tcd_tail u_tail (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (enable),
    .scan_en           (scan_en),
    .decision          (decision),
    .survivor          (survivor),
    .origin_slice      (origin_slice),
    .candidate_slice   (candidate_slice),
    .active            (active),
    .partial_tail      (partial_tail)
  );

  // Candidates
  tcd_bm1d u_bm1d (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (enable),
    .scan_en         (scan_en),
    .sample          (sample),
    .decision        (decision),
    .partial_tail    (partial_tail),
    .first_coef      (active[0]),
    .cand_metric_a   (cand_metric_a),
    .cand_metric_b   (cand_metric_b),
    .candidate_slice (candidate_slice)
  );

endmodule
