# ----------------------------------------------------------------------------
# tcd_top.func.sdc : decoder top constraints in functional mode
# ----------------------------------------------------------------------------

set period            7.27
set setup_uncertainty 0.22
set hold_uncertainty  0.05

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 7.27 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Test controls
# ============================================================================

# Functional mode holds scan and test low, so the scan muxes pass D, the
# clock gates follow their GATE pins and the resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Boundary
# ============================================================================

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {decision*}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk  [at_mean_arrival clk]
set at_ring [at_mean_arrival ring_clk]

# Samples and valid from the canceller
set_input_delay {*}$at_clk -max 2.9 [get_ports {sample*}]
set_input_delay {*}$at_clk -min 0.0 [get_ports {sample*}]

# Decisions to the PCS
set_output_delay {*}$at_clk -max 3.3 [get_ports {decision*}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {decision*}]

# Control ring
set_input_delay  {*}$at_ring -max 25.0 [get_ports {ring_in ring_update}]
set_input_delay  {*}$at_ring -min 0.0  [get_ports {ring_in ring_update}]
set_output_delay {*}$at_ring -max 25.0 [get_ports ring_out]
set_output_delay {*}$at_ring -min 0.0  [get_ports ring_out]

# Scan ports at 40% of the period. The last chain ends on the ring's flops,
# so its output is timed against ring_clk, the clock of the flop that
# drives it.
set scan_count    [llength [get_ports {scan_out[*]}]]
set ring_scan_out [get_ports "scan_out\[[expr {$scan_count - 1}]\]"]
set core_scan_out {}
for {set index 0} {$index < $scan_count - 1} {incr index} {
  lappend core_scan_out [get_ports "scan_out\[$index\]"]
}

set_input_delay  {*}$at_clk  -max [expr {0.4 * $period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$at_clk  -min 0.0                     [get_ports {scan_in[*]}]
set_output_delay {*}$at_clk  -max [expr {0.4 * $period}] $core_scan_out
set_output_delay {*}$at_clk  -min 0.0                     $core_scan_out
set_output_delay {*}$at_ring -max [expr {0.4 * $period}] $ring_scan_out
set_output_delay {*}$at_ring -min 0.0                     $ring_scan_out

# ============================================================================
# Asynchronous resets
# ============================================================================

# The resets assert asynchronously and are released through synchronizers.
# Their assertion must reach every synchronizer within one core cycle, and a
# hold check against an unrelated edge has no meaning.
set_max_delay 7.27 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# Proof of the hold exception. test_mode at 0 selects the registers at
# each reset mux and disables the pin's arc through it (A1 -> X, Disabled
# by constant), so the pins reach only the RESET_B pins of both stages of
# the two reset synchronizers. A release too close to the clock leaves the
# first stage late or metastable for one cycle, which the second stage
# absorbs, and the second stage's D is still the first stage's reset 0 at
# that edge. Without this line, at slow and fast
# (exceptions-1, on eco-6):
#   removal at RESET_B, 4 pins  +0.037  -0.057 ns  u_reset_sync.stage1

# Each reset is launched from its own clock's edge, so that the bound above
# counts the path alone.
set_input_delay {*}$at_clk  0.0 [get_ports rst_n]
set_input_delay {*}$at_ring 0.0 [get_ports ring_rst_n]

# ============================================================================
# Ring to core crossings
# ============================================================================

# ring_clk is asynchronous to clk. The toggle handshake passes two
# synchronizer stages of the receiving clock, so held data bounded to one core
# cycle has settled before it is sampled. Hold against the other clock's edges
# has no meaning.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# These two cross between unrelated clocks, so they drop no hold check
# inside one clock, and the crossing check holds each path to its scheme.
# From ring_clk they reach the 27 g_core_command flops and the request and
# ring-ready first stages. From clk they reach the 32 g_ring_result flops,
# the 32 segment flops behind the response mux that the synchronized
# acknowledge selects, the acknowledge and core-ready first stages, and
# chain 23's SCD pin at u_ring.u_acknowledge_sync.q, unused in func. Without
# them, at slow and fast (exceptions-1):
#   hold from ring_clk to clk, 29 D pins        -2.158  -0.945 ns
#   hold from clk to ring_clk, 66 D and 1 SCD   +2.622  +1.088 ns
