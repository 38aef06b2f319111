# ----------------------------------------------------------------------------
# tcd_tile.flow.sdc : tile functional constraints for the flow
# ----------------------------------------------------------------------------

source $::env(TCD_ROOT)/constraints/tcd_tile.func.sdc

# The flow times the shift paths beside the functional ones, so that hold
# repair covers them. Sign-off holds scan_en in each mode instead. The enable
# itself is static in both modes, so it counts from the clock edge.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$at_clk 0.0 [get_ports scan_en]

# Data slews are held to 0.35 ns in the tile's flow, so that repair buffers
# or sizes the weak gates that drive long wires. At 0.75 ns the decisions'
# fanout trees in the tile ran through four sg13g2_buf_2 in series at 0.33
# to 0.60 ns each, and the worst candidate output through an sg13g2_buf_1
# driving 0.098 pF in 0.61 ns; the global router's parasitics read the tile
# -0.29 ns after its repair at 0.75 and -0.21 at 0.35, decisions -0.28
# against +0.07 (tile-22). Sign-off keeps the library's limit.
set_max_transition 0.35 [current_design]
