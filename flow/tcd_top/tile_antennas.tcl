# ----------------------------------------------------------------------------
# tile_antennas.tcl : diodes at the tiles' pins before global routing
# ----------------------------------------------------------------------------

# The tile's abstract carries no antenna values, so a net across its edge can
# break the antenna rule in the merged GDS while the router's own check
# passes. A diode goes beside each signal input pin of every tile, and
# beside each gate input that a tile output drives. Detailed placement then
# makes them legal.
set block [ord::get_db_block]

# The hook is sourced inside a procedure, so the procedure finds the block
# and the diode's master itself.
# A net held from repair (the enable's branches, the reset trees) takes its
# diode with the hold lifted for the connection alone.
proc add_diode {net x y} {
  set name  "tile_antenna_[incr ::tile_antenna_count]"
  set inst  [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
  set held  [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  [$inst findITerm A] connect $net
  if {$held} { $net setDoNotTouch 1 }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set ::tile_antenna_count 0
set inputs  0
set loads   0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tcd_tile"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

    # Beside the tile's input pin, just south of the tile
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "tile_antennas: [$inst getName]/[[$iterm getMTerm] getName] has no shape" }
      add_diode $net $x [expr {$y - 4000}]
      incr inputs
      continue
    }

    # Beside each gate input the output drives
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
      if {[[[$load getInst] getMaster] isBlock]} continue
      lassign [[$load getInst] getLocation] x y
      add_diode $net $x $y
      incr loads
    }
  }
}
puts "tile_antennas: $inputs diodes at tile inputs, $loads at gates driven by tile outputs"
global_connect
detailed_placement
