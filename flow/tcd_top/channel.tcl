# ----------------------------------------------------------------------------
# channel.tcl : channel between tiles 2 and 3 kept for the pins' wires
# ----------------------------------------------------------------------------

# The 54 south pins' nets and the clock's trunk run up this channel to the
# strip. With hub cells placed up to its mouth they overflowed it in global
# routing, and spilled over the tiles beside it (top-27). Above its foot,
# which keeps the pins' buffers and the clock's root, the channel is
# blocked and its cells are legalized into the strip. A blockage in the
# floorplan instead changed the second global placement around the loop's
# anchors, which then spread the LMS engine over the strip (top-28).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tcd_tile"} { lappend tiles [$inst getBBox] }
}
set south [lsort -integer -index 0 [lmap box $tiles {
  if {[$box yMin] > [$core yMin] + $dbu} continue
  list [$box xMin] [$box xMax] [$box yMax]
}]]
if {[llength $south] != 2} { error "channel: [llength $south] tiles on the south row" }
lassign [lindex $south 0] -> west_edge row_top
lassign [lindex $south 1] east_edge
set foot [expr {[$core yMin] + round($::env(TCD_CHANNEL_CELLS) * $dbu)}]
set halo [expr {round(4.0 * $dbu)}]
odb::dbBlockage_create $block [expr {$west_edge - $halo}] $foot [expr {$east_edge + $halo}] [expr {$row_top + $halo}]

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $west_edge || [$box xMin] >= $east_edge} continue
  if {[$box yMax] <= $foot || [$box yMin] >= $row_top + $halo} continue
  $inst setLocation [$box xMin] [expr {$row_top + $halo}]
  incr moved
}
detailed_placement
check_placement -verbose
puts "channel: blocked from [expr {$foot / double($dbu)}] um up, $moved cells moved to the strip"
