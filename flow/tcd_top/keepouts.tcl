# ----------------------------------------------------------------------------
# keepouts.tcl : placement keep-outs around the tiles and SRAMs
# ----------------------------------------------------------------------------

# The keep-outs are added after the macro placer's step, which would count
# them twice with the macros under them and find no room for the logic.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc keep_out {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

proc boxes_of {master} {
  set boxes {}
  foreach cell [get_cells -filter "ref_name == $master" *] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  }
  return $boxes
}

# Each tile row across the whole core, but for the channel between tiles 2
# and 3, where the clock, reset and scan pins enter. Their port buffers and
# the clock's root buffer stand there beside the pins, since the legalizer
# finds no room for them within its reach across the tile.
set tile_halo 4.0
set rows {}
foreach box [boxes_of tcd_tile] {
  set row [list [lindex $box 1] [lindex $box 3]]
  if {$row ni $rows} { lappend rows $row }
}
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
foreach row $rows {
  lassign $row y1 y2
  set spans [list [list $core_x1 $core_x2]]
  if {$y1 <= $core_y1 + 1.0} {
    set west [tcl::mathfunc::min {*}[lmap box [boxes_of tcd_tile] { lindex $box 2 }]]
    set east [tcl::mathfunc::max {*}[lmap box [boxes_of tcd_tile] { lindex $box 0 }]]
    set spans [list [list $core_x1 [expr {$west + $tile_halo}]] [list [expr {$east - $tile_halo}] $core_x2]]
  }
  foreach span $spans {
    keep_out [lindex $span 0] [expr {$y1 - $tile_halo}] [lindex $span 1] [expr {$y2 + $tile_halo}]
  }
}

# SRAM halos, deeper on the pin side, which faces the strip's middle
set sram_halo     10.0
set sram_pin_halo 15.0
foreach cell [get_cells -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist" *] {
  set inst [sta::sta_to_db_inst $cell]
  set box  [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }] x1 y1 x2 y2
  set south [expr {[$inst getOrient] eq "R0" ? $sram_pin_halo : $sram_halo}]
  set north [expr {[$inst getOrient] eq "R0" ? $sram_halo : $sram_pin_halo}]
  keep_out [expr {$x1 - $sram_halo}] [expr {$y1 - $south}] [expr {$x2 + $sram_halo}] [expr {$y2 + $north}]
}
