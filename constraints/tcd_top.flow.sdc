# ----------------------------------------------------------------------------
# tcd_top.flow.sdc : top functional constraints for the flow
# ----------------------------------------------------------------------------

source $::env(TCD_ROOT)/constraints/tcd_top.func.sdc

# The flow times the shift paths beside the functional ones, so that hold
# repair covers them. Sign-off holds scan_en in each mode instead. The enable
# itself is static in both modes, so it counts from the clock edge.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$at_clk 0.0 [get_ports scan_en]

# Data slews are held to 0.75 ns in the flow, so that repair buffers the weak
# gates that drove long wires at 0.9 to 1.8 ns of slew on the worst paths of
# both levels. Sign-off keeps the library's limit.
set_max_transition 0.75 [current_design]

# Hold into the SRAMs is repaired to 0.30 ns beyond the Liberty's times. The
# SRAM's simulation model checks every input against a window of 1.0 ns,
# where the Liberty holds A_DIN for 0.73 to 0.89 ns at slow, so a path that
# meets the Liberty alone can fail the model's check in a gate-level run.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"] -filter "direction == input && name == A_CLK"]
set_clock_uncertainty -hold [expr {$hold_uncertainty + 0.30}] $sram_clock_pins
