# ----------------------------------------------------------------------------
# post_global_place.tcl : ACS loop, enable, reset and test trees, scan chains
# ----------------------------------------------------------------------------

source $::env(TCD_FLOW)/tcd_top/loop.tcl
source $::env(TCD_FLOW)/tcd_top/enable_tree.tcl
source $::env(TCD_FLOW)/tcd_top/reset_tree.tcl
source $::env(TCD_FLOW)/tcd_top/test_mode_tree.tcl
source $::env(TCD_FLOW)/tcd_top/stitch.tcl
