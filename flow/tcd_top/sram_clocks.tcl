# ----------------------------------------------------------------------------
# sram_clocks.tcl : clock buffer beside each SRAM's clock pin
# ----------------------------------------------------------------------------

# Each SRAM's clock gate is a sg13g2_slgcp_1, which placement may leave a few
# hundred um from the macro: in top-35 run a, 300 um of wire gave SRAM 1's
# A_CLK 0.63 ns of slew at slow against its 0.60 ns limit. A buffer beside
# the pin drives it instead. It goes in ahead of the balance, which then
# counts its delay.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TCD_SRAM_CLOCK_BUFFER)]
if {$master eq "NULL"} { error "sram_clocks: no master $::env(TCD_SRAM_CLOCK_BUFFER)" }
set offset [ord::microns_to_dbu $::env(TCD_SRAM_CLOCK_OFFSET)]

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TCD_SRAM)} continue
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} { error "sram_clocks: [$inst getName]/A_CLK is not connected" }
  lassign [$pin getAvgXY] found x y
  if {!$found} { error "sram_clocks: [$inst getName]/A_CLK has no shape" }

  # Just outside the macro's edge that holds the pin
  set box [$inst getBBox]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $offset}]
  } else {
    set y [expr {[$box yMax] + $offset}]
  }

  set name   "sram_clock_buffer_$count"
  set buffer [odb::dbInst_create $block $master $name]
  set out    [odb::dbNet_create $block "sram_clock_$count"]
  $out setSigType CLOCK
  $pin disconnect
  $pin connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "sram_clocks: [$inst getName]/A_CLK driven by $name"
  incr count
}
if {$count != 4} { error "sram_clocks: $count SRAMs found, 4 expected" }
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
