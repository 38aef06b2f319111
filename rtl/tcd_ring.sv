// ----------------------------------------------------------------------------
// tcd_ring.sv : control ring segment and command handshake
// ----------------------------------------------------------------------------

module tcd_ring
  import tcd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        enable,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_update,
  input  logic        ring_in,
  output logic        ring_out,
  output logic        command_pending,
  output logic [3:0]  command_opcode,
  output logic [1:0]  command_pair,
  output logic [3:0]  command_tap,
  output logic [7:0]  command_address,
  output logic [8:0]  command_value,
  input  logic        command_done_toggle,
  input  logic [31:0] command_result
);

  localparam int COMMAND_WIDTH  = 27;
  localparam int RESULT_WIDTH   = 32;
  localparam int SLICE          = 16;
  localparam int COMMAND_SLICES = (COMMAND_WIDTH + SLICE - 1) / SLICE;
  localparam int RESULT_SLICES  = (RESULT_WIDTH + SLICE - 1) / SLICE;

  // Ring side
  logic                     ring_reset_n;
  logic                     core_ready;
  logic                     acknowledge_synced;
  logic                     acknowledge_delayed;
  logic [RING_WIDTH-1:0]    segment;
  logic                     request;
  logic                     in_flight;
  logic                     done;
  logic [3:0]               last_opcode;
  logic [COMMAND_WIDTH-1:0] held_command;
  logic [RESULT_WIDTH-1:0]  ring_result;

  // Core side
  logic                     request_synced;
  logic                     request_delayed;
  logic                     ring_ready;
  logic                     acknowledge;
  logic                     done_toggle_delayed;
  logic                     flush;
  logic [COMMAND_WIDTH-1:0] core_command;
  logic [RESULT_WIDTH-1:0]  core_result;

  // ==========================================================================
  // Ring clock domain
  // ==========================================================================

  tcd_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  // Core reset and acknowledge. rst_async_n is the core reset asserted at
  // once, 23 to 24 clk cycles ahead of the held reset that clears the core's
  // registers (rst_n here), and released with it. The ring side learns of it
  // through a synchronizer of its own clock, cleared by the ring reset alone,
  // so that core_ready changes only just after a ring_clk edge, like every
  // other input of the ring side's registers. It falls at the second or
  // third ring_clk edge after the fall, so an update at one of the first
  // three edges may still be taken, and is then dropped; every later update
  // is refused, and the held reset asserts after the third edge.
  tcd_sync u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (rst_async_n),
    .q     (core_ready)
  );

  tcd_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // Frame decode
  logic [3:0]              frame_opcode;
  logic                    frame_command;
  logic                    take;
  logic                    refused;
  logic                    acknowledged;
  logic                    request_next;
  logic                    in_flight_next;
  logic                    done_next;
  logic [3:0]              opcode_next;
  logic [RESULT_WIDTH-1:0] result_next;
  logic [RING_WIDTH-1:0]   response;

  assign frame_opcode  = segment[3:0];
  assign frame_command = (frame_opcode != OP_NOP) & ~frame_opcode[3];
  assign take          = ring_update & core_ready & ~in_flight & frame_command;
  assign refused       = (frame_opcode != OP_NOP) & ~take;

  // The acknowledge passes one stage more than the core reset. A core reset
  // clears the acknowledge, and the ring must see the reset first, or it
  // would report a dropped command as done.
  assign acknowledged = core_ready & in_flight & (acknowledge_delayed == request);

  // Next state, also reported in the response
  assign request_next   = core_ready & (request ^ take);
  assign in_flight_next = core_ready & (take | (in_flight & ~acknowledged));
  assign done_next      = acknowledged | (done & ~take);
  assign opcode_next    = take ? frame_opcode : last_opcode;
  assign result_next    = acknowledged ? core_result : ring_result;

  assign response = {
    result_next & {RESULT_WIDTH{done_next}},
    opcode_next,
    done_next,
    refused,
    in_flight_next,
    core_ready
  };

  // Segment and status
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      acknowledge_delayed <= 1'b0;
      request             <= 1'b0;
      in_flight           <= 1'b0;
      done                <= 1'b0;
      last_opcode         <= '0;
      segment             <= '0;
    end else begin
      acknowledge_delayed <= acknowledge_synced;
      request             <= request_next;
      in_flight           <= in_flight_next;
      done                <= done_next;
      last_opcode         <= opcode_next;
      if (ring_update) begin
        segment <= response;
      end else begin
        segment <= {ring_in, segment[RING_WIDTH-1:1]};
      end
    end
  end

  assign ring_out = segment[0];

  // Held command, stable while in flight
  for (genvar slice = 0; slice < COMMAND_SLICES; slice++) begin : g_held_command
    localparam int LOW  = slice * SLICE;
    localparam int HIGH = (LOW + SLICE < COMMAND_WIDTH) ? LOW + SLICE - 1 : COMMAND_WIDTH - 1;

    logic gated_clk;

    tcd_clock_gate u_clock_gate (
      .clk         (ring_clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [HIGH:LOW] held;

    always_ff @(posedge gated_clk) begin
      held <= segment[HIGH:LOW];
    end

    assign held_command[HIGH:LOW] = held;
  end

  // Result of the last command
  for (genvar slice = 0; slice < RESULT_SLICES; slice++) begin : g_ring_result
    localparam int LOW  = slice * SLICE;
    localparam int HIGH = (LOW + SLICE < RESULT_WIDTH) ? LOW + SLICE - 1 : RESULT_WIDTH - 1;

    logic gated_clk;

    tcd_clock_gate u_clock_gate (
      .clk         (ring_clk),
      .enable      (acknowledged),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [HIGH:LOW] held;

    always_ff @(posedge gated_clk) begin
      held <= core_result[HIGH:LOW];
    end

    assign ring_result[HIGH:LOW] = held;
  end

  // ==========================================================================
  // Core clock domain, free-running
  // ==========================================================================

  // Request and ring reset
  tcd_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  tcd_sync u_ring_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_reset_n),
    .q     (ring_ready)
  );

  // The request passes one stage more than the ring reset, for the same
  // reason as the acknowledge: a ring reset clears the request, and the core
  // must see the reset first, or it would run the held command again.
  logic load;
  logic pending;
  logic completed;
  logic drop_read;

  // The engine and the window register each completion as a toggle in its
  // enabled cycle. The acknowledge follows one clk cycle later, so that no
  // path runs from the enable to this side, and the command is masked in
  // that cycle to keep it from running twice.
  assign load            = request_synced ^ request_delayed;
  assign pending         = request_delayed ^ acknowledge;
  assign completed       = command_done_toggle ^ done_toggle_delayed;
  assign command_pending = pending & ring_ready & ~completed & ~flush;

  // A window read or coefficient read dropped by a ring reset may have left
  // the window's read-back state or the engine's waiting read set. The next
  // command is held back until an enabled cycle without a command has
  // cleared it, or it would complete with the dropped read's value.
  assign drop_read = pending & ~ring_ready
                   & ((command_opcode == OP_WINDOW_READ) | (command_opcode == OP_COEF_READ));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delayed     <= 1'b0;
      acknowledge         <= 1'b0;
      done_toggle_delayed <= 1'b0;
      flush               <= 1'b0;
    end else begin
      request_delayed     <= request_synced;
      done_toggle_delayed <= command_done_toggle;
      if (!ring_ready || completed) begin
        acknowledge <= request_delayed;
      end
      if (enable) begin
        flush <= 1'b0;
      end else if (drop_read) begin
        flush <= 1'b1;
      end
    end
  end

  // Command fields
  for (genvar slice = 0; slice < COMMAND_SLICES; slice++) begin : g_core_command
    localparam int LOW  = slice * SLICE;
    localparam int HIGH = (LOW + SLICE < COMMAND_WIDTH) ? LOW + SLICE - 1 : COMMAND_WIDTH - 1;

    logic gated_clk;

    tcd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [HIGH:LOW] held;

    always_ff @(posedge gated_clk) begin
      held <= held_command[HIGH:LOW];
    end

    assign core_command[HIGH:LOW] = held;
  end

  assign command_opcode  = core_command[3:0];
  assign command_pair    = core_command[5:4];
  assign command_tap     = core_command[9:6];
  assign command_address = core_command[17:10];
  assign command_value   = core_command[26:18];

  // Result, held for the ring
  for (genvar slice = 0; slice < RESULT_SLICES; slice++) begin : g_core_result
    localparam int LOW  = slice * SLICE;
    localparam int HIGH = (LOW + SLICE < RESULT_WIDTH) ? LOW + SLICE - 1 : RESULT_WIDTH - 1;

    logic gated_clk;

    tcd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (completed),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [HIGH:LOW] held;

    always_ff @(posedge gated_clk) begin
      held <= command_result[HIGH:LOW];
    end

    assign core_result[HIGH:LOW] = held;
  end

endmodule
