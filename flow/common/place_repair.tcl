# ----------------------------------------------------------------------------
# place_repair.tcl : setup repair by sizing after detailed placement
# ----------------------------------------------------------------------------

# The resizer's own buffering strings rebuffer chains that legalization then
# pulls apart, which made the tile 0.85 ns worse than placement alone. This
# round sizes and swaps cells only, so the legalized result keeps its gain.
if {[info exists ::env(PRE_RESIZE_TCL)] && $::env(PRE_RESIZE_TCL) ne ""} {
  source $::env(PRE_RESIZE_TCL)
}
estimate_parasitics -placement
repair_timing -setup -skip_buffering -repair_tns 100 -verbose

detailed_placement

# Where long wires remain, as between the top's ACS and the tiles, a second
# round with buffering gains on the sized result (top: -2.10 ns after sizing,
# -1.68 ns after both rounds, -1.78 ns with buffering alone).
if {$::env(TCD_REPAIR_BUFFERING)} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -verbose
  detailed_placement
}

optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
