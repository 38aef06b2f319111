# ----------------------------------------------------------------------------
# cts.tcl : tile and hub branches, balance, then the common repair
# ----------------------------------------------------------------------------

source $::env(TCD_FLOW)/tcd_top/tile_clocks.tcl
source $::env(TCD_FLOW)/tcd_top/hub_trunk.tcl
source $::env(TCD_FLOW)/tcd_top/clock_balance.tcl
source $::env(TCD_FLOW)/common/cts.tcl
