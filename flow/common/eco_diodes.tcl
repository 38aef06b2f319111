# ----------------------------------------------------------------------------
# eco_diodes.tcl : antenna diodes beside the tiles' input pins in a repair round
# ----------------------------------------------------------------------------

# Not part of the top's round as committed: make top-eco-round
# TOP_ECO_DIODES=1 runs it (flow/eco.mk), and TCD_ECO_DIODE_REACH=20 as in
# eco-4. With a reach of 20 um it cleared the strict antenna check's miss
# but broke slew and capacitance on two rerouted nets; with 40 um (eco-5)
# it left out the very input that the check lists, tile 2's enable, whose
# diode lay 32.9 um off (runs/antenna-1.rst). The round now gives the
# tile's inputs a gate area instead, so that its own antenna repair sees
# them (TCD_ECO_BLOCK_GATE in eco.tcl).
#
# Sourced by eco.tcl in the top's round when TCD_ECO_DIODES is 1, with the
# fillers removed and before the round's legalization. The tile's abstract
# carries no antenna values, so the router's antenna check cannot see the
# gates behind a tile's input pin. The diodes that tile_antennas.tcl puts
# beside each input before global routing are placed 4 um below the tile
# row, inside the keep-out that holds the pin access clear, and
# legalization carried 86 of the 228 up to 112 um away, under tile 2's pin
# block where the rows are fullest.
#
# Each tile signal input whose nearest diode on its net lies over
# TCD_ECO_DIODE_REACH um (40 by default) from the pin gets one more, in the
# row just below the tile row. That row overlaps the keep-out by 0.22 um,
# so placement leaves it empty (see below); the diode takes the free site
# nearest under the pin and is held there (FIRM), out of the round's
# legalization, which would carry it back into the full rows. The round's
# detailed route connects it. Clock nets are left alone.

set eco_diode_reach [expr {[env_var_exists_and_non_empty TCD_ECO_DIODE_REACH] ? $::env(TCD_ECO_DIODE_REACH) : 40.0}]
set eco_diode_cell  sg13g2_antennanp

set eco_block  [ord::get_db_block]
set eco_master [[ord::get_db] findMaster $eco_diode_cell]
if {$eco_master eq "NULL"} { error "eco_diodes: no master $eco_diode_cell" }

# The row just below the tile row: the highest full-width row whose top
# lies at or below the tiles' bottom edge
set eco_tile_bottom {}
foreach inst [$eco_block getInsts] {
  if {[[$inst getMaster] getName] ne "tcd_tile"} continue
  set y [[$inst getBBox] yMin]
  if {$eco_tile_bottom eq {} || $y < $eco_tile_bottom} { set eco_tile_bottom $y }
}
if {$eco_tile_bottom eq {}} { error "eco_diodes: no tile in the block" }
set eco_core [$eco_block getCoreArea]
set ::eco_row {}
foreach row [$eco_block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $eco_tile_bottom} continue
  if {[$box xMax] - [$box xMin] < ([$eco_core xMax] - [$eco_core xMin]) / 2} continue
  if {$::eco_row eq {} || [$box yMin] > [[$::eco_row getBBox] yMin]} { set ::eco_row $row }
}
if {$::eco_row eq {}} { error "eco_diodes: no row below the tile row" }
set ::eco_row_box  [$::eco_row getBBox]
set eco_row_y    [$::eco_row_box yMin]
set ::eco_site     [[$::eco_row getSite] getWidth]
set eco_width    [$eco_master getWidth]
set ::eco_sites    [expr {($eco_width + $::eco_site - 1) / $::eco_site}]

# The keep-out under the tile row reaches 0.22 um into that row, which the
# detailed placer then counts as no row at all. It is made again from the
# row's top, still 3.78 um deep below the tiles.
foreach blockage [$eco_block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] <= $eco_row_y || [$box yMin] >= [$::eco_row_box yMax]} continue
  set keep [list [$box xMin] [$::eco_row_box yMax] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
  odb::dbBlockage_create $eco_block {*}$keep
  puts [format "eco_diodes: keep-out under the tiles made again from y = %.2f um" [ord::dbu_to_microns [$::eco_row_box yMax]]]
}

# Sites of that row already taken
set ::eco_taken [dict create]
proc eco_take {first count} {
  for {set site $first} {$site < $first + $count} {incr site} { dict set ::eco_taken $site 1 }
}
foreach inst [$eco_block getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] <= $eco_row_y || [$box yMin] >= [$::eco_row_box yMax]} continue
  set first [expr {([$box xMin] - [$::eco_row_box xMin]) / $::eco_site}]
  set last  [expr {([$box xMax] - [$::eco_row_box xMin] + $::eco_site - 1) / $::eco_site}]
  eco_take $first [expr {$last - $first}]
}

# The free run of sites nearest to a point, searched outward
proc eco_free_site {x} {
  set row_x0 [$::eco_row_box xMin]
  set count  [expr {([$::eco_row_box xMax] - $row_x0) / $::eco_site}]
  set centre [expr {($x - $row_x0) / $::eco_site - $::eco_sites / 2}]
  for {set step 0} {$step < $count} {incr step} {
    foreach first [list [expr {$centre + $step}] [expr {$centre - $step}]] {
      if {$first < 0 || $first + $::eco_sites > $count} continue
      set free 1
      for {set site $first} {$site < $first + $::eco_sites} {incr site} {
        if {[dict exists $::eco_taken $site]} { set free 0; break }
      }
      if {$free} { return $first }
    }
  }
  error "eco_diodes: no free site in [$::eco_row getName]"
}

# Nearest diode on a net to a point, in dbu; -1 if the net has none
proc eco_nearest_diode {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  return $best
}

set ::eco_diode_pins {}
set eco_reach_dbu [ord::microns_to_dbu $eco_diode_reach]
set eco_diode_index 0
foreach inst [$eco_block getInsts] {
  if {[[$inst getMaster] getName] ne "tcd_tile"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "eco_diodes: [$inst getName]/[[$iterm getMTerm] getName] has no shape" }
    set nearest [eco_nearest_diode $net $x $y]
    if {$nearest >= 0 && $nearest <= $eco_reach_dbu} continue

    while {[$eco_block findInst eco_diode_$eco_diode_index] ne "NULL"} { incr eco_diode_index }
    set diode [odb::dbInst_create $eco_block $eco_master eco_diode_$eco_diode_index]
    [$diode findITerm A] connect $net
    set site [eco_free_site $x]
    eco_take $site $::eco_sites
    $diode setOrient [$::eco_row getOrient]
    $diode setLocation [expr {[$::eco_row_box xMin] + $site * $::eco_site}] $eco_row_y
    $diode setPlacementStatus FIRM
    lappend ::eco_diode_pins [list $iterm $diode]
    puts [format "eco_diodes: %s/%s: nearest diode %s: one added" [$inst getName] [[$iterm getMTerm] getName] \
      [expr {$nearest < 0 ? "none" : [format "%.1f um away" [ord::dbu_to_microns $nearest]]}]]
  }
}
puts "eco_diodes: [llength $::eco_diode_pins] diodes added beside tile inputs"
