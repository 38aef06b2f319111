# ----------------------------------------------------------------------------
# tcd_tile.func.sdc : pair tile constraints in functional mode
# ----------------------------------------------------------------------------

set period            7.27
set setup_uncertainty 0.22
set hold_uncertainty  0.05

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 7.27 [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Test controls
# ============================================================================

# Functional mode holds scan and test low, so the scan muxes pass D and the
# clock gates follow their GATE pins.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Boundary
# ============================================================================

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# Decisions from the hub's copies
set_input_delay {*}$at_clk -max 1.47 [get_ports {acs_decision[*]}]
set_input_delay {*}$at_clk -min 0.0 [get_ports {acs_decision[*]}]

# Candidates to the hub's registers, required at the pin 5.67 ns after the clock
set_output_delay {*}$at_clk -max [expr {$period - $setup_uncertainty - 5.67}] [get_ports {cand_metric_a[*] cand_metric_b[*]}]
set_output_delay {*}$at_clk -min 0.0                                          [get_ports {cand_metric_a[*] cand_metric_b[*]}]

# Sample from the pair's feeder register into the tile's sample copies
set_input_delay {*}$at_clk -max 1.6 [get_ports {sample[*]}]
set_input_delay {*}$at_clk -min 0.0 [get_ports {sample[*]}]

# Global enable, checked at each clock gate's GATE pin against its own clock
set_input_delay {*}$at_clk -max 4.3 [get_ports enable]
set_input_delay {*}$at_clk -min 0.0 [get_ports enable]

# Oldest survivor symbols, at the pin 2.0 ns after the clock
set_output_delay {*}$at_clk -max [expr {$period - $setup_uncertainty - 2.0}] [get_ports {oldest_symbol[*]}]
set_output_delay {*}$at_clk -min 0.0                                          [get_ports {oldest_symbol[*]}]

# Coefficient port from the LMS engine. The read passes through the tile from
# the address pins, so one cycle from the top's registers back to them is
# shared: 2.5 ns out, 2.75 ns in the tile, 0.95 ns back (specification,
# section 9.4).
set coef_inputs [get_ports {coef_addr[*] coef_wdata[*] coef_write coef_commit}]
set_input_delay  {*}$at_clk -max 2.5 $coef_inputs
set_input_delay  {*}$at_clk -min 0.0 $coef_inputs
set_output_delay {*}$at_clk -max [expr {$period - $setup_uncertainty - 5.25}] [get_ports {coef_rdata[*]}]
set_output_delay {*}$at_clk -min 0.0                                          [get_ports {coef_rdata[*]}]

# Synchronized core reset from the top, released on clk
set_input_delay {*}$at_clk -max 3.0 [get_ports rst_n]
set_input_delay {*}$at_clk -min 0.0 [get_ports rst_n]

# Scan ports at 40% of the period
set_input_delay  {*}$at_clk -max [expr {0.4 * $period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$at_clk -min 0.0                     [get_ports {scan_in[*]}]
set_output_delay {*}$at_clk -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0.0                     [get_ports {scan_out[*]}]
