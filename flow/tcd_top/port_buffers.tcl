# ----------------------------------------------------------------------------
# port_buffers.tcl : bare scan inputs buffered, fanout repaired
# ----------------------------------------------------------------------------

# The flow buffers the ports ahead of global placement, and the scan chains
# are stitched after it, so a chain's first flop can take its scan input
# straight from the port (scan_in[15], [16], [20] and [21] in top-35 run a).
# Each input that meets anything but one buffer gets a buffer beside the
# port. Clock ports are left to the tree.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TCD_PORT_BUFFER)]
if {$master eq "NULL"} { error "port_buffers: no master $::env(TCD_PORT_BUFFER)" }

set count 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$port getName] in {clk ring_clk}} continue
  set loads [lsearch -all -inline -not -glob [lmap iterm [$net getITerms] {
    list [[[$iterm getInst] getMaster] getName] $iterm
  }] {sg13g2_antennanp *}]
  if {[llength $loads] == 1 && [string match sg13g2_buf* [lindex $loads 0 0]]} continue
  if {[llength $loads] == 1 && [string match sg13g2_dlygate* [lindex $loads 0 0]]} continue

  set box [$port getBBox]
  set name   "port_buffer_$count"
  set buffer [odb::dbInst_create $block $master $name]
  set out    [odb::dbNet_create $block "port_buffer_net_$count"]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "port_buffers: [$port getName] buffered by $name"
  incr count
}
global_connect
detailed_placement
check_placement -verbose
puts "port_buffers: $count ports buffered"

# Fanout to the Liberty's limit of 8, which the flow's constraints leave out.
# Nets held from repair, such as the reset and enable trees, keep theirs.
set_max_fanout $::env(TCD_MAX_FANOUT) [current_design]
estimate_parasitics -placement
repair_design_helper
global_connect
detailed_placement
check_placement -verbose
