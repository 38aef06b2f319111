# ----------------------------------------------------------------------------
# enable_tree.tcl : direct enable branches to the tiles
# ----------------------------------------------------------------------------

# The tiles' enable pins are the critical leaves of the enable, so they get
# direct branches from a spine of buffers held from repair, and the top's own
# gates hang on local drivers along it, which repair then fans out. The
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

# Buffers spaced evenly on the L from one point to another, along x first,
# their nets listed in ::enable_branch_nets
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
    lappend ::enable_branch_nets $source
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
# Spine and branches
# ============================================================================

# The spine runs east from the port along the strip's middle, a buffer every
# spacing at most, to the farthest load. Every load other than a tile pin hangs on a
# local driver beside the spine buffer nearest to it in x, which repair then
# fans out.
set hub_x 0
set hub_y 0
set far_x 0
foreach iterm $tile_pins {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "enable_tree: [[$iterm getInst] getName]/enable has no shape" }
  set hub_x [expr {$hub_x + $x / 4.0}]
  set hub_y [expr {$hub_y + $y / 4.0}]
  set far_x [expr {max($far_x, $x)}]
}
foreach iterm $gate_pins {
  lassign [[$iterm getInst] getLocation] x y
  set far_x [expr {max($far_x, $x)}]
}

foreach iterm [concat $tile_pins $gate_pins] { $iterm disconnect }

# Buffers that placement put on the old net are left without loads
foreach inst $::enable_old_buffers {
  set net [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

# The port buffer drives the spine alone
$head swapMaster $::enable_buffer

# One spine buffer stands at the hub, in the middle of the four pin blocks,
# so that each tile's branch leaves there and runs straight to its pin.
set stops {}
set west_count [expr {max(1, int(ceil(double($hub_x - $head_x) / $::enable_spacing)))}]
for {set index 1} {$index <= $west_count} {incr index} {
  lappend stops [expr {$head_x + double($index) / $west_count * ($hub_x - $head_x)}]
}
set east_count [expr {int(ceil(double($far_x - $hub_x) / $::enable_spacing))}]
for {set index 1} {$index <= $east_count} {incr index} {
  lappend stops [expr {$hub_x + double($index) / $east_count * ($far_x - $hub_x)}]
}
set count  [llength $stops]
set source $enable_net
set held   [list $enable_net]
set taps   {}
set index  0
foreach x $stops {
  incr index
  set source [stage "enable_spine_$index" $::enable_buffer $source $x $hub_y]
  lappend held $source
  lappend taps [list $x $source]
  if {$index == $west_count} { set hub_net $source }
}

foreach iterm $tile_pins {
  lassign [$iterm getAvgXY] found x y
  set ::enable_branch_nets {}
  set tip [chain "enable_[[$iterm getInst] getName]" $hub_net $hub_x $hub_y $x $y]
  $iterm connect $tip
  set held [concat $held $::enable_branch_nets]
}

# Every other load on the local driver of its nearest spine buffer
set locals [dict create]
foreach iterm $gate_pins {
  lassign [[$iterm getInst] getLocation] x y
  set best [lindex [lsort -real -index 0 [lmap tap $taps { list [expr {abs([lindex $tap 0] - $x)}] [lindex $tap 0] [lindex $tap 1] }]] 0]
  lassign $best -> tap_x tap_net
  set key [$tap_net getName]
  if {![dict exists $locals $key]} {
    dict set locals $key [stage "enable_local_[dict size $locals]" $::enable_buffer $tap_net $tap_x $hub_y]
  }
  $iterm connect [dict get $locals $key]
}

# The spine and the tile branches are kept as built
set_dont_touch [get_nets [lmap net $held { $net getName }]]
global_connect
puts "enable_tree: spine of $count buffers to x = [expr {$far_x / 1000.0}] um, 4 tile branches, [llength $gate_pins] other loads on [dict size $locals] local drivers"
estimate_parasitics -placement
