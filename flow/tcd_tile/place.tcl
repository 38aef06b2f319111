# ----------------------------------------------------------------------------
# place.tcl : register bank regions ahead of global placement
# ----------------------------------------------------------------------------

source $::env(TCD_FLOW)/tcd_tile/place.sdc

# ============================================================================
# Bank cells
# ============================================================================

# A cell that drives only cells of the set, and no port
proc drives_only {inst members} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} { return 0 }
    foreach load [$net getITerms] {
      if {$load eq $iterm || [$load isOutputSignal]} continue
      if {![dict exists $members [[$load getInst] getName]]} { return 0 }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

# The registers whose names match the patterns, their clock gates, and every
# cell whose loads all lie in the set, found backward from the registers
proc bank_cells {patterns} {
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { dict set members [$inst getName] $inst }
    }
  }
  set frontier [dict values $members]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          set name   [$source getName]
          if {[dict exists $members $name] || [[$source getMaster] isSequential]} continue
          if {[drives_only $source $members]} {
            dict set members $name $source
            lappend next $source
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $members]
}

# ============================================================================
# Regions
# ============================================================================

# A region holds a bank at a given density. Global placement keeps every
# other cell out of a region, so the bank cannot pack tighter than that.
# The centre is given as fractions of the core, the aspect as width over
# height. resize.tcl releases the region after global placement.
proc bank_region {name patterns centre_x centre_y density aspect} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set cells [bank_cells $patterns]

  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set width  [expr {sqrt($area / $density * $aspect)}]
  set height [expr {$area / $density / $width}]

  # On the site and row grid, inside the core
  set core_x1 [expr {[$core xMin] / double($dbu)}]
  set core_y1 [expr {[$core yMin] / double($dbu)}]
  set core_x2 [expr {[$core xMax] / double($dbu)}]
  set core_y2 [expr {[$core yMax] / double($dbu)}]
  set x1 [expr {$core_x1 + $centre_x * ($core_x2 - $core_x1) - $width / 2}]
  set y1 [expr {$core_y1 + $centre_y * ($core_y2 - $core_y1) - $height / 2}]
  set x1 [expr {min(max($x1, $core_x1), $core_x2 - $width)}]
  set y1 [expr {min(max($y1, $core_y1), $core_y2 - $height)}]
  set x1 [expr {$core_x1 + round(($x1 - $core_x1) / 0.48) * 0.48}]
  set y1 [expr {$core_y1 + round(($y1 - $core_y1) / 3.78) * 3.78}]
  set x2 [expr {min($x1 + ceil($width / 0.48) * 0.48, $core_x2)}]
  set y2 [expr {min($y1 + ceil($height / 3.78) * 3.78, $core_y2)}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells { $group addInst $inst }

  puts [format "region %s: %d cells, %.0f um2, at %.2f %.2f %.2f %.2f um, %.0f%%" $name [llength $cells] \
    $area $x1 $y1 $x2 $y2 [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]]
}

# The placer builds the survivor exchange as one column of registers and
# multiplexers for each depth, and left alone packs it to 90% or more.
if {[info exists ::env(TCD_SURVIVOR_REGION)]} {
  bank_region survivor_exchange {u_survivor.u_survivor.*} {*}$::env(TCD_SURVIVOR_REGION)
}

# The coefficient banks settle in the south-west corner, below the
# coefficient pins' west end, where their wires can leave only northward and
# eastward. A partial blockage there holds the corner to a lower density. A
# region for the banks instead stopped timing-driven placement while it
# buffered the reset port (RSZ-2008).
if {[info exists ::env(TCD_CORNER_BLOCKAGE)]} {
  lassign $::env(TCD_CORNER_BLOCKAGE) width height density
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] \
    [expr {[$core xMin] + round($width * $dbu)}] [expr {[$core yMin] + round($height * $dbu)}]]
  $blockage setMaxDensity [expr {100.0 * $density}]
  puts [format "corner blockage: %.0f x %.0f um at %.0f%%" $width $height [expr {100.0 * $density}]]
}
