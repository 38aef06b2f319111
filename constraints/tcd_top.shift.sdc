# ----------------------------------------------------------------------------
# tcd_top.shift.sdc : decoder top constraints in scan shift
# ----------------------------------------------------------------------------

set period            40.0
set setup_uncertainty 0.22
set hold_uncertainty  0.05

# ============================================================================
# Clocks
# ============================================================================

# The tester runs both clocks together, so they are timed as one domain.
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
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

# Shift holds scan and test high, so the scan muxes pass SCD, every clock gate
# is open and each reset comes straight from its pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains at 40% of the shift period each way
# The last chain ends on the ring's flops, so its output is timed against
# ring_clk, the clock of the flop that drives it.
set scan_count    [llength [get_ports {scan_out[*]}]]
set ring_scan_out [get_ports "scan_out\[[expr {$scan_count - 1}]\]"]
set core_scan_out {}
for {set index 0} {$index < $scan_count - 1} {incr index} {
  lappend core_scan_out [get_ports "scan_out\[$index\]"]
}

set_input_delay  {*}$at_clk  -max 16.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$at_clk  -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$at_clk  -max 16.0 $core_scan_out
set_output_delay {*}$at_clk  -min 0.0  $core_scan_out
set_output_delay {*}$at_ring -max 16.0 $ring_scan_out
set_output_delay {*}$at_ring -min 0.0  $ring_scan_out

# ============================================================================
# Asynchronous resets
# ============================================================================

# In shift each reset reaches every register from its pin past the
# synchronizers. The tester holds it still while the clocks run, so its
# assertion is bounded to half a shift cycle and its hold check is dropped.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# Proof of the hold exception. test_mode at 1 selects each pin at its reset
# mux, so the pins reach the RESET_B pins of the top's registers, the tiles'
# rst_n and the D pins of the two ready synchronizers' first stages. The tester changes a reset
# only with the clocks stopped or at a falling edge, as the scan shift
# simulation does, so each change lands at least half a shift cycle from a
# rising edge, while the dropped checks count from the rising edge. The two
# D pins carry no data either, since scan_en at 1 holds their SCE at 1, as
# at the ring's flops below. Without this line, at slow and fast
# (exceptions-1, on eco-6):
#   removal at RESET_B, 3282 pins  +0.037  -0.057 ns  u_reset_sync.stage1
#   hold at the tiles' rst_n       +1.449  +0.428 ns
#   hold at D, 2 pins              -1.491  -0.764 ns  u_ring.u_ring_ready_sync.stage1

# Each reset is launched from its own clock's edge, so that the bound above
# counts the path alone.
set_input_delay {*}$at_clk  0.0 [get_ports rst_n]
set_input_delay {*}$at_ring 0.0 [get_ports ring_rst_n]

# ============================================================================
# Ring to core crossings
# ============================================================================

# The tester runs both clocks together in shift, and every flop then takes
# its scan input, so the held command's functional path from the ring to the
# core carries no data. It keeps func's bound of one core cycle and drops its
# hold check, which its launch on the early ring_clk tree would miss. No
# chain steps from the ring's flops to the core's, so no scan path is
# touched.
set_max_delay 7.27 -ignore_clock_latency -from [get_cells {u_ring.g_held_command*}] -to [get_cells {u_ring.g_core_command*}]
set_false_path -hold -from [get_cells {u_ring.g_held_command*}] -to [get_cells {u_ring.g_core_command*}]
# Proof of the hold exception. Case analysis holds scan_en at 1, and the
# constant reaches SCE of all 27 g_core_command flops (sg13g2_sdfrbpq, next
# state SCE*SCD + !SCE*D), whose clock gates scan_en also holds open. Each
# flop therefore captures SCD every shift cycle, and its D is never sampled.
# Each D is driven by its own bit of g_held_command alone and each SCD by a
# core flop, so the line drops the 27 D checks and no scan check. OpenSTA
# keeps the D checks, which the Liberty gives no condition, and disables the
# functional clock-to-Q arc (report_edges on held[17], slow and fast):
#   CLK -> Q Reg Clk to Q   Condition: !SCE   Disabled by constant
#   CLK -> Q Reg Clk to Q   Condition: SCE    timed
#   hold at SCD, worst      +0.375  +0.128 ns (MET)
#   hold at D               No paths found, -2.158  -0.945 ns without it

# The request toggle's path into its first synchronizer stage carries no data
# in shift either, for the same reason: that stage takes its scan input. Its
# launch on the ring_clk tree, about 2 ns ahead of the core's registers,
# missed hold by 1.83 ns at slow (top-20). It keeps func's bound and drops its
# hold check. The acknowledge toggle runs from the core's later tree to the
# ring's earlier one, so its hold is met and stays checked.
set_max_delay 7.27 -ignore_clock_latency -from [get_cells {u_ring.request$*}] -to [get_cells {u_ring.u_request_sync.stage1$*}]
set_false_path -hold -from [get_cells {u_ring.request$*}] -to [get_cells {u_ring.u_request_sync.stage1$*}]
# Proof of the hold exception. Case analysis holds scan_en at 1, and the
# constant reaches SCE of u_ring.u_request_sync.stage1 through seven
# buffers, so that flop captures SCD, driven by the synchronizer's second
# stage, and its D, driven by u_ring.request alone, is never sampled. The
# arc table and checks of that flop, at slow and fast:
#   CLK -> Q Reg Clk to Q   Condition: !SCE   Disabled by constant
#   CLK -> Q Reg Clk to Q   Condition: SCE    timed
#   hold at SCD             +0.518  +0.165 ns (MET)
#   hold at D               No paths found, -1.835  -0.895 ns without it
