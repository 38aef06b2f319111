# ----------------------------------------------------------------------------
# reset_tree.tcl : buffer trees of the synchronized resets
# ----------------------------------------------------------------------------

# Each synchronized reset leaves its registers through the test bypass and
# reaches every register of its domain. Left to the placement's repair,
# the core reset's 3,232 loads got eleven levels of sg13g2_buf_1, 6.2 ns of
# data path, and missed recovery by 1.8 ns after the tree (top-22, top-23).
# Here each reset gets a tree of its own after global placement: its loads
# are split in halves along the longer side of their box until at most
# TCD_RESET_FANOUT remain in a group, each group gets a buffer at its
# centre, and the buffers are grouped again the same way, up to one root
# buffer beside the root net's driver. The nets are then held from repair.
set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set ::reset_fanout [expr {int($::env(TCD_RESET_FANOUT))}]
set ::reset_leaf   [[ord::get_db] findMaster $::env(TCD_RESET_LEAF_BUFFER)]
set ::reset_trunk  [[ord::get_db] findMaster $::env(TCD_RESET_TRUNK_BUFFER)]
set ::reset_root   [[ord::get_db] findMaster $::env(TCD_RESET_ROOT_BUFFER)]
foreach {name master} [list leaf $::reset_leaf trunk $::reset_trunk root $::reset_root] {
  if {$master eq "NULL"} { error "reset_tree: no master for the $name buffer" }
}
if {$::reset_fanout < 2} { error "reset_tree: TCD_RESET_FANOUT is $::reset_fanout" }

# Every load behind a net, through buffers that synthesis or placement added,
# which are listed in ::reset_old_buffers
proc reset_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend ::reset_old_buffers $inst
      set found [concat $found [reset_loads [[$inst findITerm X] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Halves along the longer side of the box until each group holds at most the
# fanout; the first half takes a whole number of full groups where it can.
proc reset_groups {items} {
  set count [llength $items]
  if {$count <= $::reset_fanout} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set first  [expr {$::reset_fanout * int(ceil($count / (2.0 * $::reset_fanout)))}]
  if {$first >= $count} { set first [expr {$count / 2}] }
  return [concat [reset_groups [lrange $sorted 0 [expr {$first - 1}]]] \
                 [reset_groups [lrange $sorted $first end]]]
}

proc reset_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $master $name]
  set net   [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Loads behind a net, counted through buffers
proc reset_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      incr count [reset_count [[$inst findITerm X] getNet]]
    } else {
      incr count
    }
  }
  return $count
}

# The reset's root is the net of most loads within three gates of its
# register, through the test bypass and whatever synthesis made of it
proc reset_root {stage} {
  set best  "NULL"
  set most  0
  set nets  [list [[$stage findITerm Q] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[$inst findITerm CLK] ne "NULL" || [string match sg13g2_buf* $name]} continue
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          set count [reset_count [$output getNet]]
          if {$count > $most} {
            set best [$output getNet]
            set most $count
          }
          lappend next [$output getNet]
        }
      }
    }
    set nets $next
  }
  return $best
}

proc reset_tree {prefix stage_name} {
  set block [ord::get_db_block]
  set stage [$block findInst $stage_name]
  if {$stage eq "NULL"} { error "reset_tree: no register $stage_name" }
  set root_net [reset_root $stage]
  if {$root_net eq "NULL"} { error "reset_tree: $stage_name drives no gate" }
  set driver [[$root_net getFirstOutput] getInst]

  set ::reset_old_buffers {}
  set loads [reset_loads $root_net]
  if {[llength $loads] <= $::reset_fanout} {
    puts "reset_tree: [$root_net getName] has [llength $loads] loads, left as it is"
    return {}
  }

  # Loads with their places; a tile's pin by its shape
  set items {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend items [list $x $y $iterm]
    $iterm disconnect
  }
  foreach inst [lsort -unique $::reset_old_buffers] {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }

  # Levels from the loads up, until one group is left for the root
  set held  [list $root_net]
  set level 0
  set total 0
  while {[llength $items] > $::reset_fanout} {
    set master [expr {$level == 0 ? $::reset_leaf : $::reset_trunk}]
    set next {}
    set index 0
    foreach group [reset_groups $items] {
      set sum_x [::tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]]
      set sum_y [::tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]]
      set x [expr {round($sum_x / double([llength $group]))}]
      set y [expr {round($sum_y / double([llength $group]))}]
      set inst [reset_buffer "${prefix}_${level}_$index" $master $x $y]
      set net  [[$inst findITerm X] getNet]
      foreach item $group { [lindex $item 2] connect $net }
      lappend held $net
      lappend next [list $x $y [$inst findITerm A]]
      incr index
    }
    puts "reset_tree: [$root_net getName] level $level, [llength $items] loads on $index [$master getName]"
    incr total $index
    set items $next
    incr level
  }

  # The root buffer beside the driver drives the last group
  lassign [$driver getLocation] driver_x driver_y
  set root [reset_buffer "${prefix}_root" $::reset_root $driver_x $driver_y]
  [$root findITerm A] connect $root_net
  set root_out [[$root findITerm X] getNet]
  foreach item $items { [lindex $item 2] connect $root_out }
  lappend held $root_out
  incr total
  puts "reset_tree: [$root_net getName], [llength $loads] loads, $level levels and a root, $total buffers, [llength [lsort -unique $::reset_old_buffers]] old buffers removed"
  return [lmap net $held { $net getName }]
}

set reset_held {}
foreach {prefix stage_name} $::env(TCD_RESET_STAGES) {
  set reset_held [concat $reset_held [reset_tree $prefix $stage_name]]
}
if {[llength $reset_held]} {
  set_dont_touch [get_nets $reset_held]
}
global_connect
estimate_parasitics -placement
