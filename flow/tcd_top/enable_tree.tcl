# ----------------------------------------------------------------------------
# enable_tree.tcl : direct enable branches to the tiles
# ----------------------------------------------------------------------------

# The tiles' enable pins are the critical leaves of the enable, so they get a
# trunk of their own from the port's buffer, held from repair, and the top's
# own gates hang on one buffer beside it, which repair then fans out. The
# minimum delay of zero needs no balance between the two for hold.
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set ::enable_buffer  [[ord::get_db] findMaster $::env(TCD_ENABLE_BUFFER)]
set ::enable_spacing [expr {int($::env(TCD_ENABLE_SPACING) * $dbu)}]

proc stage {name master source x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $master $name]
  set net   [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Buffers spaced evenly on the L from one point to another, along x first
proc chain {prefix source from_x from_y to_x to_y} {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count  [expr {max(1, int(round(double($length) / $::enable_spacing)))}]
  set run_x  [expr {abs($to_x - $from_x)}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {double($index) / $count * $length}]
    if {$along <= $run_x} {
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * $along}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($along - $run_x)}]
    }
    set source [stage "${prefix}_$index" $::enable_buffer $source $x $y]
  }
  return $source
}

# ============================================================================
# Port buffer and its loads
# ============================================================================

set port_net [[$block findBTerm sample_valid] getNet]
set head ""
foreach iterm [$port_net getITerms] {
  if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
    set head [$iterm getInst]
  }
}
if {$head eq ""} { error "enable_tree: sample_valid has no port buffer" }
set enable_net [[$head findITerm X] getNet]
lassign [$head getLocation] head_x head_y

# Every load behind the port buffer, through any buffers that placement added
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend ::enable_old_buffers $inst
      set found [concat $found [loads_of [[$inst findITerm X] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set ::enable_old_buffers {}
set tile_pins {}
set gate_pins {}
foreach iterm [loads_of $enable_net] {
  if {[[[$iterm getInst] getMaster] getName] eq "tcd_tile"} {
    lappend tile_pins $iterm
  } else {
    lappend gate_pins $iterm
  }
}
if {[llength $tile_pins] != 4} { error "enable_tree: [llength $tile_pins] tile enable pins found" }

# ============================================================================
# Branches
# ============================================================================

# The trunk runs to the middle of the four pin blocks, and each tile's branch
# leaves it there.
set hub_x 0
set hub_y 0
foreach iterm $tile_pins {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "enable_tree: [[$iterm getInst] getName]/enable has no shape" }
  set hub_x [expr {$hub_x + $x / 4.0}]
  set hub_y [expr {$hub_y + $y / 4.0}]
}

foreach iterm [concat $tile_pins $gate_pins] { $iterm disconnect }

# Buffers that placement put on the old net are left without loads
foreach inst $::enable_old_buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

set trunk [chain enable_trunk $enable_net $head_x $head_y $hub_x $hub_y]
set held  [list $enable_net $trunk]
foreach iterm $tile_pins {
  lassign [$iterm getAvgXY] found x y
  set tip [chain "enable_[[$iterm getInst] getName]" $trunk $hub_x $hub_y $x $y]
  $iterm connect $tip
  lappend held $tip
}

# The top's own gates, fanned out by repair
set gates [stage enable_top $::enable_buffer $enable_net $head_x $head_y]
foreach iterm $gate_pins { $iterm connect $gates }

# The trunk and the branches are kept as built
set branch_insts {}
foreach net $held {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match enable_* [$inst getName]]} { lappend branch_insts [$inst getName] }
  }
}
set_dont_touch [get_nets [lmap net $held { $net getName }]]
global_connect
puts "enable_tree: [llength $tile_pins] tile pins on a trunk of [llength [lsort -unique $branch_insts]] buffers, [llength $gate_pins] other loads on enable_top"
estimate_parasitics -placement
