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
  logic delay1;
  logic delay2;
  logic held;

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

  // The second stage's fall passes three more stages, so the held reset,
  // stage2 or held, asserts at the third edge after reset_in_n falls and is
  // released with stage2. run_out falls at the second edge, so that a clock
  // gate enabled by it passes no edge from the one at which the held reset
  // asserts, and rises two edges after the release. None of these three
  // registers has a reset.
  always_ff @(posedge clk) begin
    delay1 <= stage2;
    delay2 <= delay1;
    held   <= delay2;
  end

  // In test mode each reset comes straight from the pin, so that a value
  // shifting through the scan chain can never reset the design.
  assign reset_out_n      = test_mode ? reset_in_n : stage2;
  assign held_reset_out_n = test_mode ? reset_in_n : stage2 | held;
  assign run_out          = test_mode | delay2;

endmodule
