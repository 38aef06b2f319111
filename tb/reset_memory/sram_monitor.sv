// ----------------------------------------------------------------------------
// sram_monitor.sv : setup, hold and width checks at one window macro
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Icarus does not evaluate timing checks, so the macro model's own
// $setuphold and $width lines never fire. This module applies them again to
// the pins as the annotated netlist drives them: the same signals, the same
// conditions on the reference edge and the same limits. Each bit of a bus is
// checked on its own.
module sram_monitor #(
  parameter int  INDEX    = 0,
  parameter real SETUP_NS = 1.0,
  parameter real HOLD_NS  = 1.0,
  parameter real WIDTH_NS = 1.0
) (
  input logic        armed,
  input logic        clk,
  input logic        men,
  input logic        wen,
  input logic        ren,
  input logic [7:0]  addr,
  input logic [31:0] din,
  input logic [31:0] bm
);

  localparam int PINS = 3 + 8 + 32 + 32;

  // Pin order: A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM
  logic [PINS-1:0] pins;
  logic [PINS-1:0] seen;
  realtime         changed [PINS];

  assign pins = {bm, din, addr, ren, wen, men};

  function automatic string pin_name(int pin);
    if (pin == 0) return "A_MEN";
    if (pin == 1) return "A_WEN";
    if (pin == 2) return "A_REN";
    if (pin < 11) return $sformatf("A_ADDR[%0d]", pin - 3);
    if (pin < 43) return $sformatf("A_DIN[%0d]", pin - 11);
    return $sformatf("A_BM[%0d]", pin - 43);
  endfunction

  // ==========================================================================
  // Conditions of the reference edge
  // ==========================================================================

  // As in the model: A_MEN for the controls, A_RW_ACCESS for the address and
  // A_W_ACCESS for data and mask. An unknown condition enables its check.
  logic rw_access;
  logic w_access;

  assign rw_access = (wen || ren) && men;
  assign w_access  = wen && men;

  function automatic bit enabled(logic condition);
    return condition !== 1'b0;
  endfunction

  function automatic bit pin_enabled(int pin, bit men_on, bit rw_on, bit w_on);
    if (pin < 3) return men_on;
    if (pin < 11) return rw_on;
    return w_on;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  realtime edge_time;
  bit      edge_seen;
  bit      edge_men;
  bit      edge_rw;
  bit      edge_w;
  realtime rise_time;
  bit      rise_seen;

  initial begin
    for (int pin = 0; pin < PINS; pin++) changed[pin] = -1.0e9;
    edge_seen = 1'b0;
    rise_seen = 1'b0;
  end

  // Setup at the clocked edge
  always @(posedge clk) begin
    edge_time = $realtime;
    edge_men  = enabled(men);
    edge_rw   = enabled(rw_access);
    edge_w    = enabled(w_access);
    edge_seen = armed;
    rise_time = $realtime;
    rise_seen = armed;
    if (armed) begin
      for (int pin = 0; pin < PINS; pin++) begin
        if (pin_enabled(pin, edge_men, edge_rw, edge_w) && edge_time - changed[pin] < SETUP_NS) begin
          reset_memory.note_violation(INDEX, pin_name(pin), "setup", edge_time - changed[pin] - SETUP_NS,
                                      edge_time, changed[pin]);
        end
      end
      if (edge_w) reset_memory.note_write(INDEX, edge_time, addr, din);
    end
  end

  // Hold after it
  always @(pins) begin
    for (int pin = 0; pin < PINS; pin++) begin
      if (pins[pin] !== seen[pin]) begin
        changed[pin] = $realtime;
        if (armed && edge_seen && pin_enabled(pin, edge_men, edge_rw, edge_w)
            && changed[pin] - edge_time < HOLD_NS) begin
          reset_memory.note_violation(INDEX, pin_name(pin), "hold", changed[pin] - edge_time - HOLD_NS,
                                      edge_time, changed[pin]);
        end
      end
    end
    seen = pins;
  end

  // Width of the clock's high phase
  always @(negedge clk) begin
    if (armed && rise_seen && $realtime - rise_time < WIDTH_NS) begin
      reset_memory.note_violation(INDEX, "A_CLK", "width", $realtime - rise_time - WIDTH_NS, rise_time, $realtime);
    end
  end

endmodule
