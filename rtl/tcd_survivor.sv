// ----------------------------------------------------------------------------
// tcd_survivor.sv : register-exchange survivors and newest symbols
// ----------------------------------------------------------------------------

module tcd_survivor
  import tcd_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                enable,
  input  logic                                                scan_en,
  input  logic [STATES-1:0][SYMBOL_WIDTH-1:0]                 decision,
  input  logic [STATES-1:0][1:0][1:0][SYMBOL_WIDTH-1:0]       candidate_slice,
  output logic [STATES-1:0][1:0][SYMBOL_WIDTH-1:0]            origin_slice,
  output logic [STATES-1:0][DEPTH-1:0][SYMBOL_WIDTH-1:0]      survivor,
  output logic [STATES-1:0][SYMBOL_WIDTH-1:0]                 oldest_symbol
);

  logic [STATES-1:0][1:0][SYMBOL_WIDTH-1:0]       next_origin_slice;
  logic [STATES-1:0][SYMBOL_WIDTH-1:0]            newest;
  logic [STATES-1:0][DEPTH-1:0][SYMBOL_WIDTH-1:0] next_survivor;

  // Steering by the decisions
  for (genvar state = 0; state < STATES; state++) begin : g_state
    logic [2:0]                         from_state;
    logic                               subset;
    logic [1:0][1:0][SYMBOL_WIDTH-1:0]  from_candidate;
    logic [1:0][SYMBOL_WIDTH-1:0]       from_origin;
    logic [DEPTH-2:0][SYMBOL_WIDTH-1:0] from_survivor;

    assign from_state = {decision[state][1:0], 1'(state >> 2)};
    assign subset      = decision[state][2];

    // Each row is taken out before an entry or part of it is selected,
    // because Icarus accepts only one variable index in a select. The cast
    // keeps the newer survivor entries.
    assign from_candidate = candidate_slice[from_state];
    assign from_origin    = origin_slice[from_state];
    assign from_survivor  = $bits(from_survivor)'(survivor[from_state]);

    assign next_origin_slice[state] = from_candidate[subset];
    assign newest[state]            = from_origin[subset];
    assign next_survivor[state]     = {from_survivor, newest[state]};
    assign oldest_symbol[state]     = survivor[state][DEPTH-1];
  end

  // Origin slices
  tcd_bank #(
    .WIDTH (STATES * 2 * SYMBOL_WIDTH)
  ) u_origin (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .test_enable (scan_en),
    .d           (next_origin_slice),
    .q           (origin_slice)
  );

  // Survivors
  tcd_bank #(
    .WIDTH (STATES * DEPTH * SYMBOL_WIDTH)
  ) u_survivor (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .test_enable (scan_en),
    .d           (next_survivor),
    .q           (survivor)
  );

endmodule
