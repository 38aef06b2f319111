# ----------------------------------------------------------------------------
# test_mode_tree.tcl : buffer tree of the test_mode port
# ----------------------------------------------------------------------------

# Case analysis holds test_mode in both sign-off modes, so neither the
# flow's port buffering nor its repair sees the net, which reached the four
# tiles and the top's gates from the port alone at 4.06 ns of slew (top-34).
# A root buffer beside the port drives one leaf buffer for each group of at
# most TCD_RESET_FANOUT loads, at the group's centre. Uses the procedures
# of reset_tree.tcl.
set block   [ord::get_db_block]
set port    [$block findBTerm test_mode]
if {$port eq "NULL"} { error "test_mode_tree: no port test_mode" }
set port_net [$port getNet]
set leaf_master [[ord::get_db] findMaster $::env(TCD_TEST_MODE_LEAF_BUFFER)]
set root_master [[ord::get_db] findMaster $::env(TCD_TEST_MODE_ROOT_BUFFER)]
if {$leaf_master eq "NULL" || $root_master eq "NULL"} { error "test_mode_tree: no master for its buffers" }

# Loads with their places
set ::reset_old_buffers {}
set items {}
foreach iterm [reset_loads $port_net] {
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
if {[llength $items] == 0} { error "test_mode_tree: test_mode has no loads" }

# Root beside the port
set box [$port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
set root [reset_buffer test_mode_root $root_master $port_x $port_y]
[$root findITerm A] connect $port_net
set root_net [[$root findITerm X] getNet]
set held [list [$port_net getName] [$root_net getName]]

# One leaf for each group
set index 0
foreach group [reset_groups $items] {
  set x [expr {round([::tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
  set y [expr {round([::tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
  set leaf [reset_buffer "test_mode_leaf_$index" $leaf_master $x $y]
  [$leaf findITerm A] connect $root_net
  set leaf_net [[$leaf findITerm X] getNet]
  foreach item $group { [lindex $item 2] connect $leaf_net }
  lappend held [$leaf_net getName]
  incr index
}
if {$index > $::reset_fanout} { error "test_mode_tree: $index leaves for one root" }

set_dont_touch [get_nets $held]
global_connect
puts "test_mode_tree: [llength $items] loads on $index [$leaf_master getName] behind one [$root_master getName]"
estimate_parasitics -placement
