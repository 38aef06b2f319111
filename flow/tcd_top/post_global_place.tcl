# ----------------------------------------------------------------------------
# post_global_place.tcl : ACS loop, enable branches, reset trees, scan chains
# ----------------------------------------------------------------------------

source $::env(TCD_FLOW)/tcd_top/loop.tcl
source $::env(TCD_FLOW)/tcd_top/enable_tree.tcl
source $::env(TCD_FLOW)/tcd_top/reset_tree.tcl
source $::env(TCD_FLOW)/tcd_top/stitch.tcl
