// ----------------------------------------------------------------------------
// tcd_coeff.sv : shadow and active tail coefficients
// ----------------------------------------------------------------------------

module tcd_coeff
  import tcd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             enable,
  input  logic                             scan_en,
  input  logic [3:0]                       coef_addr,
  input  logic [COEF_WIDTH-1:0]            coef_wdata,
  input  logic                             coef_write,
  input  logic                             coef_commit,
  output logic [COEF_WIDTH-1:0]            coef_rdata,
  output logic [TAPS-1:0][COEF_WIDTH-1:0]  active
);

  logic [TAPS-1:0][COEF_WIDTH-1:0] shadow;

  // Shadow set, one bank per tap
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_shadow
    logic write_tap;

    assign write_tap = enable & coef_write & (coef_addr == 4'(tap));

    tcd_bank #(
      .WIDTH (COEF_WIDTH)
    ) u_shadow (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_tap),
      .test_enable (scan_en),
      .d           (coef_wdata),
      .q           (shadow[tap])
    );
  end

  // Active set
  tcd_bank #(
    .WIDTH (TAPS * COEF_WIDTH)
  ) u_active (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable & coef_commit),
    .test_enable (scan_en),
    .d           (shadow),
    .q           (active)
  );

  // Read port
  always_comb begin
    coef_rdata = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (coef_addr == 4'(tap)) begin
        coef_rdata = active[tap];
      end
    end
  end

endmodule
