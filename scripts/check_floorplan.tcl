# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed database against floorplan and scan targets
# ----------------------------------------------------------------------------

# Run as: CHECK_LEVEL=tile|top CHECK_ODB=placed.odb [CHECK_CASE=edit.tcl]
#         [CHECK_STITCHED=1] [CHECK_START_TARGET=percent]
#         openroad -no_init -exit scripts/check_floorplan.tcl

set level    $::env(CHECK_LEVEL)
set stitched [expr {[info exists ::env(CHECK_STITCHED)] && $::env(CHECK_STITCHED)}]
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# A test case edits the database before it is checked
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set failures 0
proc result {passed item detail} {
  global failures
  if {!$passed} { incr failures }
  puts [format "%-4s %-28s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# ============================================================================
# Utilization
# ============================================================================

# The starting figure counts the synthesized cells, scan flops included; the
# buffers that placement and repair add are reported apart. The target is the
# specification's 58% unless CHECK_START_TARGET names the outline's own.
if {$level eq "tile"} {
  set start_area 0.0
  set added_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst isPhysicalOnly]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^((place|rebuffer|split|fanout|wire|input|output|clone|hold|max_length|max_cap|load_slew|clkload)[0-9]+|clkbuf_.*)$} [$inst getName]]} {
      set added_area [expr {$added_area + $area}]
    } else {
      set start_area [expr {$start_area + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set start [expr {100.0 * $start_area / $core_area}]
  set placed [expr {100.0 * ($start_area + $added_area) / $core_area}]
  set target 58.0
  if {[info exists ::env(CHECK_START_TARGET)]} { set target $::env(CHECK_START_TARGET) }
  result [expr {abs($start - $target) <= 1.0}] utilization \
    [format "%.1f%% of the core from synthesis, target %.0f%%; %.1f%% with placement buffers" $start $target $placed]
}

# ============================================================================
# Pin sides
# ============================================================================

# Edge of each pin, and whether it lies on the named edge
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set misplaced {}
if {$level eq "tile"} {
  # Every pin on the south edge, in the eastern half
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[pin_edge $bterm] ne "south" || [[$bterm getBBox] xMin] < $middle} {
      lappend misplaced "[$bterm getName]:[pin_edge $bterm]"
    }
  }
} else {
  set sides {
    west  {sample* ring_clk ring_rst_n ring_update ring_in}
    east  {decision* ring_out}
    south {clk rst_n test_mode scan_en scan_in* scan_out*}
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected none
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set expected $side }
      }
    }
    if {[pin_edge $bterm] ne $expected} { lappend misplaced "$name:[pin_edge $bterm]" }
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] signal pins misplaced [lrange $misplaced 0 4]"

# ============================================================================
# Macros, orientation and keep-outs
# ============================================================================

# A keep-out that covers the box grown by the halo on every side, within the core
proc has_keep_out {box halo} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grown [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set x1 [expr {max([$box xMin] - $grown, [$core xMin])}]
  set y1 [expr {max([$box yMin] - $grown, [$core yMin])}]
  set x2 [expr {min([$box xMax] + $grown, [$core xMax])}]
  set y2 [expr {min([$box yMax] + $grown, [$core yMax])}]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      return 1
    }
  }
  return 0
}

if {$level eq "top"} {
  set srams [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
  set wrong {}
  set bare  {}
  # The north SRAMs as drawn, the south ones flipped, pins to the strip
  foreach inst $srams orient {R0 R0 MX MX} {
    if {[$inst getOrient] ne $orient} { lappend wrong "[$inst getName]:[$inst getOrient]" }
    if {![has_keep_out [$inst getBBox] 5.0]} { lappend bare [$inst getName] }
  }
  result [expr {[llength $srams] == 4 && [llength $wrong] == 0}] sram_orientation \
    "[llength $srams] SRAMs, misoriented: $wrong"
  result [expr {[llength $bare] == 0}] sram_keep_outs "without a 5 um keep-out: $bare"

  # Tiles 0 and 1 north, 2 and 3 south, each pin block toward the die's
  # middle, plain channels of at most 30 um within each row
  set tiles [instances_of tcd_tile]
  set wrong {}
  foreach inst $tiles orient {R0 MY MX R180} {
    if {[$inst getOrient] ne $orient} { lappend wrong "[$inst getName]:[$inst getOrient]" }
  }
  result [expr {[llength $tiles] == 4 && [llength $wrong] == 0}] tile_orientation \
    "[llength $tiles] tiles, misoriented: $wrong"

  set widest 0.0
  foreach left [lmap index {0 2} { lindex $tiles $index }] right [lmap index {1 3} { lindex $tiles $index }] {
    set widest [expr {max($widest, [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]])}]
  }
  set bare {}
  foreach inst $tiles {
    if {![has_keep_out [$inst getBBox] 2.0]} { lappend bare [$inst getName] }
  }
  result [expr {$widest <= 30.0}] tile_channels [format "widest %.2f um, limit 30" $widest]
  result [expr {[llength $bare] == 0}] tile_keep_outs "without a keep-out: $bare"
}

# ============================================================================
# Routing layers
# ============================================================================

set signal_limit [dict get {tile Metal4 top Metal5} $level]
set supply_layer [dict get {tile Metal5 top TopMetal1} $level]
set top_layer    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result [expr {$top_layer eq $signal_limit}] routing_layers "signals up to $top_layer, limit $signal_limit"

set limit_level [[$tech findLayer $signal_limit] getRoutingLevel]
set high {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$layer getName]
      } elseif {[$layer getRoutingLevel] > $limit_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
result [expr {[llength $high] == 0}] signal_pin_layers "pins above $signal_limit: [lrange $high 0 4]"
result [expr {$supply_pins eq [list $supply_layer]}] supply_pin_layers "on $supply_pins, planned $supply_layer"

set chip_layer {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} { lappend chip_layer [$net getName] }
    }
  }
}
result [expr {[llength $chip_layer] == 0}] topmetal2_free "grid on TopMetal2: [lsort -unique $chip_layer]"

# ============================================================================
# Scan
# ============================================================================

# Every flop a scan flop
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
  } elseif {![string match sg13g2_slgcp* $name]} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $plain] == 0}] scan_flops "$scan_flops scan flops, [llength $plain] plain [lrange $plain 0 2]"

# Follow each chain from its scan input through SCD and Q. Repair may have put
# buffers on the way, beside the functional loads of the same net.
proc next_flop {net depth} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD" &&
        [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set found [next_flop [$term getNet] [expr {$depth - 1}]]
        if {$found ne ""} { return $found }
      }
    }
  }
  return ""
}

set lengths {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set flop [next_flop [$bterm getNet] 4]
  set length 0
  while {$flop ne "" && $length < 100000} {
    incr length
    set flop [next_flop [[$flop findITerm Q] getNet] 4]
  }
  if {$length > 0} { lappend lengths $length }
}

if {[llength $lengths] == 0} {
  result [expr {!$stitched}] scan_chains "not stitched yet[expr {$stitched ? "" : ", stitching not expected at this stage"}]"
} else {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread   [expr {100.0 * ($longest - $shortest) / $longest}]
  result [expr {$longest <= 300}] chain_length "[llength $lengths] chains, longest $longest, limit 300"
  result [expr {$spread <= 10.0}] chain_balance [format "%d to %d flops, %.1f%% apart, limit 10%%" $shortest $longest $spread]
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: passed"
