# ----------------------------------------------------------------------------
# floorplan.tcl : tile pin block and scan flops
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# Pin block
# ============================================================================

# All pins sit on the south edge in one block at the east end, which faces the
# die's middle once the tile is placed. From west to east: the slow
# coefficient and sample inputs, test, the candidates, clock, reset and
# enable, and the decisions at the corner, nearest the hub.
set pin_order {
  coef_addr* coef_wdata* coef_write coef_commit coef_rdata*
  sample*
  test_mode scan_en scan_in* scan_out*
  oldest_symbol*
  cand_metric_a*
  cand_metric_b*
  clk rst_n enable
  acs_decision*
}

set pin_names {}
foreach pattern $pin_order {
  set group {}
  foreach port [get_ports $pattern] { lappend group [get_full_name $port] }
  foreach name [lsort -dictionary $group] {
    if {$name ni $pin_names} { lappend pin_names $name }
  }
}
if {[llength $pin_names] != [llength [get_ports *]]} {
  error "pin block holds [llength $pin_names] of [llength [get_ports *]] ports"
}

# Two Metal2 tracks per pin, ending 5 um short of the east corner
set pin_pitch  0.96
set east_end   [expr {[$die xMax] / double($dbu) - 5.0}]
set pin_x      [expr {floor(($east_end - $pin_pitch * [llength $pin_names]) / 0.48) * 0.48}]
set pin_y      [expr {[$die yMin] / double($dbu)}]
foreach name $pin_names {
  place_pin -pin_name $name -layer Metal2 -location [list $pin_x $pin_y] \
    -pin_size {0.26 0.80} -force_to_die_boundary
  set pin_x [expr {$pin_x + $pin_pitch}]
}

# ============================================================================
# Scan flops
# ============================================================================

source $::env(TCD_FLOW)/common/scan.tcl
