# ----------------------------------------------------------------------------
# floorplan.tcl : tile row, SRAMs, pins and scan flops
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Instances of a master, in name order
proc instances_of {master} {
  set found {}
  foreach cell [get_cells -filter "ref_name == $master" *] {
    lappend found [list [get_full_name $cell] [sta::sta_to_db_inst $cell]]
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]
set site_width 0.48
set row_height 3.78

# ============================================================================
# Tile rows north and south of the strip
# ============================================================================

# Tiles 0 and 1 form the north row, tiles 2 and 3 the south row, placed R0,
# MY, MX and R180, so that every pin block, at the east end of the tile's
# south edge as drawn, faces the strip at the die's middle. The channels
# between the tiles of a row are plain and under 30 um.
set tiles [instances_of tcd_tile]
if {[llength $tiles] != 4} { error "expected four tiles, found [llength $tiles]" }

set tile_master  [[lindex $tiles 0] getMaster]
set tile_width   [microns [$tile_master getWidth]]
set tile_height  [microns [$tile_master getHeight]]
set channel      [snap 30.0 $site_width]
set row_width    [expr {2 * $tile_width + $channel}]
if {$row_width > $core_x2 - $core_x1} { error "tile rows of $row_width um exceed the core" }

set west_x  [snap [expr {$core_x1 + ($core_x2 - $core_x1 - $row_width) / 2}] $site_width]
set east_x  [expr {$west_x + $tile_width + $channel}]
set south_y $core_y1
set north_y [expr {$core_y1 + [snap [expr {$core_y2 - $tile_height - $core_y1}] $row_height]}]

foreach inst $tiles x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] \
        orient {R0 MY MX R180} {
  place_fixed $inst $x $y $orient
}

# ============================================================================
# SRAMs at the ends of the strip
# ============================================================================

# Each pair's SRAM sits at the end of the strip next to its tile, the north
# ones as drawn and the south ones flipped (MX), so that every SRAM's pins
# face the strip's middle row.
set srams [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $srams] != 4} { error "expected four SRAMs, found [llength $srams]" }

set sram_master [[lindex $srams 0] getMaster]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set tile_halo   [snap 10.0 $row_height]
set strip_y1    [expr {$south_y + $tile_height + $tile_halo}]
set strip_y2    [expr {$north_y - $tile_halo}]
set sram_north  [expr {$core_y1 + [snap [expr {$strip_y2 - $sram_height - $core_y1}] $row_height]}]
set sram_south  [expr {$core_y1 + [snap [expr {$strip_y1 - $core_y1}] $row_height] + $row_height}]
set sram_east   [snap [expr {$core_x2 - $sram_width}] $site_width]

foreach inst $srams x [list $core_x1 $sram_east $core_x1 $sram_east] y [list $sram_north $sram_north $sram_south $sram_south] \
        orient {R0 R0 MX MX} {
  place_fixed $inst $x $y $orient
}

# ============================================================================
# Pins
# ============================================================================

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] { lappend group [get_full_name $port] }
    foreach name [lsort -dictionary $group] {
      if {$name ni $names} { lappend names $name }
    }
  }
  return $names
}

# A row of pins along one edge, centred on a point of that edge, taking the
# layers in turn
proc place_edge {names edge layers pitch centre} {
  set die [[ord::get_db_block] getDieArea]
  set start [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  set index 0
  foreach name $names {
    switch $edge {
      west  { set location [list [microns [$die xMin]] [snap $start 0.42]] }
      east  { set location [list [microns [$die xMax]] [snap $start 0.42]] }
      south { set location [list [snap $start 0.48] [microns [$die yMin]]] }
    }
    set size  [expr {$edge eq "south" ? {0.26 0.80} : {0.80 0.26}}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set start [expr {$start + $pitch}]
    incr index
  }
}

# West and east pins sit in the strip between the SRAMs, where the feeders
# and the output registers are placed.
set strip_middle [expr {($strip_y1 + $strip_y2) / 2}]
set west_pins  [port_names {ring_clk ring_rst_n ring_update ring_in sample_valid sample0* sample1* sample2* sample3*}]
set east_pins  [port_names {decision0* decision1* decision2* decision3* decision_valid ring_out}]
set south_pins [port_names {scan_in* clk rst_n test_mode scan_en scan_out*}]

place_edge $west_pins  west  Metal3 0.84 $strip_middle
place_edge $east_pins  east  Metal3 0.84 $strip_middle

# The clock, reset and test pins enter at the middle of the south edge, in
# the channel between tiles 2 and 3. Metal2 and Metal4 take them in turn,
# 0.96 um apart on each layer, so that the 52 pins span 25 um of the channel.
set die_middle [expr {($west_x + $tile_width + $east_x) / 2}]
place_edge $south_pins south {Metal2 Metal4} 0.48 $die_middle

set placed [expr {[llength $west_pins] + [llength $east_pins] + [llength $south_pins]}]
if {$placed != [llength [get_ports *]]} {
  error "placed $placed of [llength [get_ports *]] ports"
}

# ============================================================================
# Scan flops
# ============================================================================

source $::env(TCD_FLOW)/common/scan.tcl
