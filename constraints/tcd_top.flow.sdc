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
