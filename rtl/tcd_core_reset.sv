// ----------------------------------------------------------------------------
// tcd_core_reset.sv : core reset synchronizer with held reset
// ----------------------------------------------------------------------------

module tcd_core_reset (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic held_reset_out_n,
  output logic run_out
);

  logic stage1;
  logic stage2;
  logic held_stage1;
  logic held;
  logic delay1;
  logic delay2;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The held reset's first stage equals stage1, so it is a kit cell, which
  // synthesis does not merge into stage1. Each first stage then feeds its
  // second stage alone.
  sg13g2_dfrbpq_1 u_held_stage1 (
    .CLK     (clk),
    .D       (1'b1),
    .RESET_B (reset_in_n),
    .Q       (held_stage1)
  );

  // The held reset is released with reset_out_n, as the second stage behind
  // its own first stage, but asserts only at the third edge after
  // reset_in_n falls, once stage2's fall has passed two more stages.
  // run_out falls at the second edge after reset_in_n falls, so that a clock
  // gate enabled by it passes no edge from the one at which the held reset
  // asserts, and rises two edges after the release. None of these three
  // registers has a reset.
  always_ff @(posedge clk) begin
    delay1 <= stage2;
    delay2 <= delay1;
    held   <= held_stage1 | delay2;
  end

  // In test mode each reset comes straight from the pin, so that a value
  // shifting through the scan chain can never reset the design. The bypass
  // muxes are kit cells, so that each reset leaves its register through one
  // mux, where the flow roots the reset's buffer tree.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

  sg13g2_mux2_1 u_held_bypass (
    .A0 (held),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (held_reset_out_n)
  );

  assign run_out = test_mode | delay2;

endmodule
