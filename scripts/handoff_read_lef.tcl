# ----------------------------------------------------------------------------
# handoff_read_lef.tcl : hand-off abstract and netlist read back
# ----------------------------------------------------------------------------

# Run as: HANDOFF_LEVEL=tcd_tile HANDOFF_LEFS="technology and macro LEFs"
#         HANDOFF_LEF=tcd_tile.lef HANDOFF_NETLIST=tcd_tile.v
#         openroad -no_init -exit scripts/handoff_read_lef.tcl
# Ends with status 2 and a line "HANDOFF READ FAILED" on the first mismatch.

proc refuse {message} {
  puts "HANDOFF READ FAILED: $message"
  exit 2
}

set level $::env(HANDOFF_LEVEL)

# The read needs no timing, so masters without a Liberty cell are expected
suppress_message ORD 2011

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_lef $::env(HANDOFF_LEF)

set abstract [[ord::get_db] findMaster $level]
if {$abstract eq "NULL"} { refuse "$::env(HANDOFF_LEF) holds no macro $level" }
if {[$abstract getType] ne "BLOCK"} { refuse "$level is a [$abstract getType], not a BLOCK" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "abstract: %s, %.2f x %.2f um, %d pins" $level \
  [expr {double([$abstract getWidth]) / $dbu}] [expr {double([$abstract getHeight]) / $dbu}] \
  [llength [$abstract getMTerms]]]

# ============================================================================
# Netlist
# ============================================================================

# Every cell of the netlist must be a master of the LEFs read
read_verilog $::env(HANDOFF_NETLIST)
if {[catch { link_design $level } message]} { refuse "$level does not link: $message" }
set block [ord::get_db_block]
puts "netlist: [llength [$block getInsts]] instances of [llength [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]]] masters, [llength [$block getBTerms]] ports"

# ============================================================================
# Abstract against the netlist
# ============================================================================

# Signal pins match the ports by name and direction, and each supply has a
# pin of its own.
set pins [dict create]
foreach term [$abstract getMTerms] {
  dict set pins [$term getName] [list [$term getSigType] [$term getIoType] [llength [$term getMPins]]]
}

set mismatches {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![dict exists $pins $name]} {
    lappend mismatches "port $name has no pin in the abstract"
    continue
  }
  lassign [dict get $pins $name] type direction shapes
  if {$direction ne [$port getIoType]} { lappend mismatches "pin $name is $direction, in the netlist [$port getIoType]" }
  if {$shapes == 0} { lappend mismatches "pin $name has no shape" }
  # An input that reaches a gate inside carries that gate's area, so that
  # the next level's antenna check sees it
  set net [$port getNet]
  if {$direction eq "INPUT" && $net ne "NULL" && [llength [$net getITerms]] > 0
      && ![[$abstract findMTerm $name] hasDefaultAntennaModel]} {
    lappend mismatches "pin $name has no antenna gate area"
  }
  dict unset pins $name
}
foreach supply {POWER GROUND} {
  set found [dict filter $pins script {name entry} { expr {[lindex $entry 0] eq $supply && [lindex $entry 2] > 0} }]
  if {![dict size $found]} { lappend mismatches "the abstract has no $supply pin" }
  set pins [dict remove $pins {*}[dict keys $found]]
}
dict for {name entry} $pins {
  lappend mismatches "abstract pin $name is no port of the netlist"
}
if {[llength $mismatches]} {
  refuse "[llength $mismatches] differences between $::env(HANDOFF_LEF) and $::env(HANDOFF_NETLIST), first: [lindex $mismatches 0]"
}
puts "handoff_read_lef $level: every port has its pin, supplies present"
