// ----------------------------------------------------------------------------
// tcd_core_reset.sv : core reset synchronizer with held reset
// ----------------------------------------------------------------------------

module tcd_core_reset #(
  // clk edge after the fall of reset_in_n at which the held reset asserts.
  // It comes after the last ring_clk edge at which the ring side can still
  // take an update, the third after the fall (interface specification,
  // section 5.1): 23 clk cycles at 137.5 MHz are 167.3 ns, against three
  // ring_clk cycles of 150 ns at 20 MHz.
  parameter int HELD_EDGE = 24
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n,
  output logic held_reset_out_n,
  output logic run_out
);

  logic                 stage1;
  logic                 stage2;
  logic [HELD_EDGE-1:1] waiting;
  logic                 held;
  logic                 run;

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

  // waiting[k] falls at the k-th edge after stage2 falls, and every stage
  // rises again at the first edge after stage2 rises. The held reset,
  // stage2 or held, thus asserts at edge HELD_EDGE after reset_in_n falls
  // and is released with stage2; a low pulse of stage2 shorter than that
  // asserts it not at all. run_out falls one edge before the held reset
  // asserts, so that a clock gate enabled by it passes no edge from the one
  // at which the held reset asserts, and rises at the second edge after the
  // release. None of these registers has a reset.
  always_ff @(posedge clk) begin
    waiting <= {waiting[HELD_EDGE-2:1], 1'b0} | {(HELD_EDGE-1){stage2}};
    held    <= waiting[HELD_EDGE-1] | stage2;
    run     <= waiting[HELD_EDGE-2];
  end

  // In test mode each reset comes straight from the pin, so that a value
  // shifting through the scan chain can never reset the design.
  assign reset_out_n      = test_mode ? reset_in_n : stage2;
  assign held_reset_out_n = test_mode ? reset_in_n : stage2 | held;
  assign run_out          = test_mode | run;

endmodule
