# ----------------------------------------------------------------------------
# hub_trunk.tcl : hub clock buffer fed from the root
# ----------------------------------------------------------------------------

# The tree builder hangs the hub buffer on a leaf of the main tree, so the
# loop's subtree comes a whole subtree after every other register, and the
# balance would pad more than a thousand branches up to it. The hub buffer
# is therefore fed from the root buffer's output by a chain of its own, and
# padded at its input alone up to the other registers.
set block   [ord::get_db_block]
set buffer  [[ord::get_db] findMaster sg13g2_buf_16]
set pad     [[ord::get_db] findMaster $::env(TCD_BALANCE_BUFFER)]
set spacing [expr {int($::env(TCD_TILE_CLOCK_SPACING) * [$block getDefUnits])}]
set step    $::env(TCD_BALANCE_STEP)

set hub [$block findInst hub_clock]
if {$hub eq "NULL"} { error "hub_trunk: no hub_clock buffer" }

# Root buffer, the one the clock port drives
set root_net ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
    set root     [$iterm getInst]
    set root_net [[$root findITerm X] getNet]
  }
}
if {$root_net eq ""} { error "hub_trunk: no root buffer on the clock port" }
lassign [$root getLocation] root_x root_y

# The leaf net that fed the hub buffer, and the buffers left without loads
set input [$hub findITerm A]
set leaf  [$input getNet]
$input disconnect
while {$leaf ne "NULL" && $leaf ne $root_net && [llength [$leaf getITerms]] == 1} {
  set driver [[lindex [$leaf getITerms] 0] getInst]
  if {![string match sg13g2_buf* [[$driver getMaster] getName]]} break
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $leaf
  set leaf $upstream
}

# Chain from the root, north first, as the tiles' branches
lassign [$hub getLocation] hub_x hub_y
set length [expr {abs($hub_x - $root_x) + abs($hub_y - $root_y)}]
set count  [expr {max(1, int(round(double($length) / $spacing)))}]
set source $root_net
for {set index 1} {$index <= $count} {incr index} {
  set along [expr {double($index) / $count * $length}]
  set run_y [expr {abs($hub_y - $root_y)}]
  if {$along <= $run_y} {
    set x $root_x
    set y [expr {$root_y + ($hub_y > $root_y ? 1 : -1) * $along}]
  } else {
    set x [expr {$root_x + ($hub_x > $root_x ? 1 : -1) * ($along - $run_y)}]
    set y $hub_y
  }
  set stage [odb::dbInst_create $block $buffer "hub_trunk_$index"]
  set net   [odb::dbNet_create $block "hub_trunk_${index}_net"]
  $net setSigType CLOCK
  [$stage findITerm A] connect $source
  [$stage findITerm X] connect $net
  $stage setLocation [expr {int($x)}] [expr {int($y)}]
  $stage setPlacementStatus PLACED
  set source $net
}
$input connect $source
global_connect
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Pads at the hub's input
# ============================================================================

# Arrivals without the derates, as the balance takes them
unset_timing_derate
set_propagated_clock [all_clocks]

proc hub_register {pin} {
  return [regexp {^u_(acs|select)\.} [get_full_name [get_cells -of_objects $pin]]]
}

set hub_sum 0.0
set hub_count 0
set other_max 0.0
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock clk] {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[hub_register $pin]} {
    set hub_sum [expr {$hub_sum + $arrival}]
    incr hub_count
  } else {
    set other_max [expr {max($other_max, $arrival)}]
  }
}
if {$hub_count == 0} { error "hub_trunk: no loop registers behind the hub" }
set hub_mean [expr {$hub_sum / $hub_count}]
set pads [expr {max(0, int(($other_max - $hub_mean) / $step))}]
if {$pads > 0} {
  lassign [$hub getLocation] x y
  for {set index 0} {$index < $pads} {incr index} {
    insert_buffer -buffer_cell $::env(TCD_BALANCE_BUFFER) -load_pins [get_pins hub_clock/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name hub_pad -net_name hub_pad
  }
  detailed_placement
  estimate_parasitics -placement
}
puts [format "hub_trunk: %d buffers from the root, loop registers at %.3f ns against %.3f ns for the latest other, %d pads" \
  $count $hub_mean $other_max $pads]
