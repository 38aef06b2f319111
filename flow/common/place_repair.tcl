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

  # That round also strings chains of rebuffer* cells on side paths, which
  # legalization pulls apart: in top-26 taking its 355 out moved the loop
  # from -0.62 to -0.22 ns. With TCD_REPAIR_STRIP_REBUFFERS they are removed
  # by name (an empty list would strip every buffer) and the sizing round
  # runs again on what is left.
  if {[info exists ::env(TCD_REPAIR_STRIP_REBUFFERS)] && $::env(TCD_REPAIR_STRIP_REBUFFERS)} {
    set rebuffers {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match rebuffer* [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend rebuffers [$inst getName]
      }
    }
    estimate_parasitics -placement
    puts "place_repair: worst slack [format %.3f [sta::worst_slack -max]] ns with [llength $rebuffers] rebuffer cells"
    if {[llength $rebuffers]} {
      remove_buffers {*}$rebuffers
      estimate_parasitics -placement
      puts "place_repair: worst slack [format %.3f [sta::worst_slack -max]] ns without them"
      repair_timing -setup -skip_buffering -repair_tns 100 -verbose
    }
  }
  detailed_placement
}

optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
