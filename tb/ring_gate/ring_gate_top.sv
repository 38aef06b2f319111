// ----------------------------------------------------------------------------
// ring_gate_top.sv : core reset and ring segment for synthesis
// ----------------------------------------------------------------------------

module ring_gate_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_update,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        held_reset_n,
  output logic        memory_run,
  output logic        command_pending,
  output logic [3:0]  command_opcode,
  output logic [1:0]  command_pair,
  output logic [3:0]  command_tap,
  output logic [7:0]  command_address,
  output logic [8:0]  command_value,
  input  logic        command_done_toggle,
  input  logic [31:0] command_result
);

  logic port_rst_n;

  // Core reset, connected as in tcd_top
  tcd_core_reset u_reset_sync (
    .clk              (clk),
    .reset_in_n       (rst_n),
    .test_mode        (test_mode),
    .reset_out_n      (port_rst_n),
    .held_reset_out_n (held_reset_n),
    .run_out          (memory_run)
  );

  // Ring segment, connected as in tcd_top
  tcd_ring u_ring (
    .clk                 (clk),
    .rst_n               (held_reset_n),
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

endmodule
