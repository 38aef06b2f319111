# ----------------------------------------------------------------------------
# pre_cts.tcl : south channel cleared, loop clock branch
# ----------------------------------------------------------------------------

source $::env(TCD_FLOW)/tcd_top/channel.tcl
source $::env(TCD_FLOW)/tcd_top/hub_clock.tcl
