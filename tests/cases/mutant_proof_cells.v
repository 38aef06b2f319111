// ----------------------------------------------------------------------------
// mutant_proof_cells.v : kit cells as the mutant proofs read them
// ----------------------------------------------------------------------------

// Latch and gate, so that formalff -declockgate turns every gated register
// into a register with a clock enable
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  reg open;

  always @*
    if (!CLK) open = GATE | SCE;

  assign GCLK = CLK & open;

endmodule

// Ports only, since the window and its SRAMs lie outside the proof
(* blackbox *)
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);
endmodule
