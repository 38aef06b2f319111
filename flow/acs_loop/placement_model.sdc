# ----------------------------------------------------------------------------
# placement_model.sdc : loop constraints with the tree's clock difference
# ----------------------------------------------------------------------------

source $::env(TCD_FLOW)/acs_loop/tcd_acs_loop.sdc

# Before the tree the loop's clocks are ideal, so its worst path is timed
# with the extra setup uncertainty of the derated clock difference that
# sign-off measured on it (capture clock 0.46 ns ahead of launch).
set tree_difference 0.46
set_clock_uncertainty -setup [expr {$setup_uncertainty + $tree_difference}] [get_clocks clk]
