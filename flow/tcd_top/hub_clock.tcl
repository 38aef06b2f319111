# ----------------------------------------------------------------------------
# hub_clock.tcl : clock branch of the ACS loop's own
# ----------------------------------------------------------------------------

# The loop's clock gates hang on one buffer at their centre, so the tree
# builder gives them a subtree of their own under it. Launch and capture of
# every loop path then share the tree down to that buffer, where the 5%
# derates cancel, instead of splitting at the root.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TCD_HUB_CLOCK_BUFFER)]

set clock_net [[$block findBTerm clk] getNet]

set gates {}
set sum_x 0
set sum_y 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_(acs|select)\.} $name]} continue
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  lappend gates $iterm
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
if {[llength $gates] < 20} { error "hub_clock: only [llength $gates] loop clock gates on clk" }

set hub [odb::dbInst_create $block $master hub_clock]
set net [odb::dbNet_create $block hub_clock_net]
$net setSigType CLOCK
[$hub findITerm A] connect $clock_net
[$hub findITerm X] connect $net
foreach iterm $gates {
  $iterm disconnect
  $iterm connect $net
}
$hub setLocation [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]
$hub setPlacementStatus PLACED
global_connect
detailed_placement
puts "hub_clock: [llength $gates] loop clock gates on hub_clock"
