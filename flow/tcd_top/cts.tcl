# ----------------------------------------------------------------------------
# cts.tcl : clock branches, port buffers, balance, then repair
# ----------------------------------------------------------------------------

source $::env(TCD_FLOW)/tcd_top/tile_clocks.tcl
source $::env(TCD_FLOW)/tcd_top/hub_trunk.tcl
source $::env(TCD_FLOW)/tcd_top/sram_clocks.tcl
source $::env(TCD_FLOW)/tcd_top/port_buffers.tcl
source $::env(TCD_FLOW)/tcd_top/clock_balance.tcl
source $::env(TCD_FLOW)/common/cts.tcl
