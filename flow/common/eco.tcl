# ----------------------------------------------------------------------------
# eco.tcl : timing repair round on a routed level
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# ============================================================================
# Routed database, constraints and parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TCD_ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]

# The port delays count from the mean clock arrival of the built tree. The
# constraints are read ahead of the parasitics, since OpenSTA times a load
# set after read_spef wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(TCD_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# A hardened block's abstract carries no antenna values, so the antenna
# check sees no gate behind its input pins and repairs nothing there. With
# TCD_ECO_BLOCK_GATE = "MASTER AREA", each signal input of that block gets
# a gate area of AREA um2 on Metal1. The tile's inputs meet sg13g2_buf_1
# to sg13g2_buf_16 and some of the tile's own diodes; the smallest gate,
# 0.1807 um2 of sg13g2_buf_1, reads no ratio low (runs/antenna-1.rst).
if {[env_var_exists_and_non_empty TCD_ECO_BLOCK_GATE]} {
  lassign $::env(TCD_ECO_BLOCK_GATE) eco_gate_master eco_gate_area
  set eco_master_block [[ord::get_db] findMaster $eco_gate_master]
  if {$eco_master_block eq "NULL"} { error "eco: no master $eco_gate_master" }
  set eco_metal1 [[[ord::get_db] getTech] findLayer Metal1]
  set eco_gated 0
  foreach mterm [$eco_master_block getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm hasDefaultAntennaModel]} { error "eco: $eco_gate_master/[$mterm getName] has antenna values already" }
    [$mterm createDefaultAntennaModel] addGateAreaEntry $eco_gate_area $eco_metal1
    incr eco_gated
  }
  puts "eco: $eco_gated inputs of $eco_gate_master given a gate area of $eco_gate_area um2"
}

proc report_eco_timing {stage} {
  puts [format "eco %-6s setup %7.3f ns (tns %8.3f)  hold %7.3f ns (tns %8.3f)  slew %d  cap %d" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Cells and net pins as routed
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  return [lsort [concat [lmap iterm [$net getITerms] { $iterm getName }] [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

set routed_pins [dict create]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} continue
  dict set routed_pins [$net getName] [net_pins $net]
}

# The resizer estimates each net that it changes from global routing. The
# estimate comes first, so that it sets the resizer's source, and the
# parasitics that the flow's final report extracted then replace it on
# every net. Fillers go before the estimate, since the resizer refuses to
# start on parasitics estimated before a netlist edit (EST-0104). Extraction
# in this session would rewrite every wire, which the detailed router then
# reads back as thousands of shorts, so it waits until the results are
# written.
remove_fillers
estimate_parasitics -global_routing
read_spef $::env(TCD_ECO_SOURCE)/6_final.spef
report_eco_timing before

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental

# Buffers at named pins and ports that the resizer leaves alone, chosen on
# the extracted parasitics. They are made in the database, which leaves the
# edited nets' parasitics invalid; the resizer refuses to start so
# (EST-0104), and an estimate from global routing does not clear it, since
# the new nets have no route yet. The round's resizer then estimates from
# placement, and the extracted parasitics are read again over it; on the
# nets that lost loads to a buffer they still describe the old wires, which
# overstates them until the round's own extraction.
# Antenna diodes beside the tiles' inputs (eco_diodes.tcl) come with them.
set eco_edits 0
if {[env_var_equals TCD_ECO_BUFFERS 1]} {
  source $::env(TCD_ECO_BUFFERS_SCRIPT)
  set eco_edits 1
}
if {[env_var_equals TCD_ECO_DIODES 1]} {
  source $::env(TCD_ECO_DIODES_SCRIPT)
  set eco_edits 1
}
if {$eco_edits} {
  estimate_parasitics -placement
  read_spef $::env(TCD_ECO_SOURCE)/6_final.spef
  report_eco_timing buffer
}

repair_design_helper

set before_setup [dict create]
foreach inst [$block getInsts] { dict set before_setup [$inst getName] 1 }

set footprint {}
append_env_var footprint MATCH_CELL_FOOTPRINT -match_cell_footprint 0

# Setup is repaired with 50 ps to spare, for the sign-off parasitics at the
# slow corner, which run above the flow's nominal extraction.
set setup_margin 0.05
# A round may leave setup alone (TCD_ECO_SKIP_SETUP = 1) where its misses
# are the logic's depth, which resizing cannot mend, and the round is for
# hold, slew and capacitance.
if {![env_var_equals TCD_ECO_SKIP_SETUP 1]} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$footprint -verbose
}

set setup_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before_setup [$inst getName]]} { dict set setup_cells [$inst getName] 1 }
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$footprint -verbose
global_connect

# ============================================================================
# Placement of new and resized cells
# ============================================================================

# Cells that repair left alone are locked, so that only the new and resized
# ones move and the rest of the routing stays valid.
set locked {}
set repaired [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    dict set repaired $name [$inst getLocation]
  }
}

# Where the logic packs the rows, legalization beside locked cells can carry
# a repaired cell far off (140 um in the tile's west end, at 95% local
# utilization), which costs more than the repair gained. A setup buffer that
# moved so far is removed again, and a resized cell gets its old master and
# place back and is locked there, until legalization moves no repaired cell
# so far. The buffers for slew, capacitance and hold stay, since they still
# serve where they land.
set limit    [ord::microns_to_dbu 10]
set removed  0
set restored 0
set far      1
while {$far} {
  detailed_placement
  set far 0
  dict for {name location} $repaired {
    set inst [$block findInst $name]
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) <= $limit} continue

    if {[dict exists $placed $name]} {
      lassign [dict get $placed $name] master old_location orient
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setOrient $orient
      $inst setLocation {*}$old_location
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      dict unset repaired $name
      incr restored
      set far 1
      continue
    }

    # The resizer's remove_buffers stops in the incremental global route
    # here (GRT-0703), so the buffer is taken out in the database.
    if {![dict exists $setup_cells $name] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    foreach bterm [$output getBTerms] { $bterm connect $input }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict unset repaired $name
    incr removed
    set far 1
  }
}
puts "eco: $removed buffers removed and $restored cells restored after legalization"

foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "eco: [expr {[llength [$block getInsts]] - [llength $locked]}] cells new or resized"

# ============================================================================
# Routing of the touched nets
# ============================================================================

# Wires of nets whose pins changed, moved or were resized
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}

foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco: [dict size $touched] nets touched, $destroyed wires removed, $unrouted nets to route"

# On a routed database the global router counts the detailed wires as
# blockages and leaves little room for the changed nets, so it may report
# overflow where the detailed router still finds tracks. Congestion is
# allowed here, and its report kept.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Router settings as in the flow's detailed routing step
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
foreach {variable option has_value} {
  dbProcessNode                 -db_process_node           1
  OR_SEED                       -or_seed                   1
  OR_K                          -or_k                      1
  VIA_IN_PIN_MIN_LAYER          -via_in_pin_bottom_layer   1
  VIA_IN_PIN_MAX_LAYER          -via_in_pin_top_layer      1
  DISABLE_VIA_GEN               -disable_via_gen           0
  REPAIR_PDN_VIA_LAYER          -repair_pdn_vias           1
  DETAILED_ROUTE_END_ITERATION  -droute_end_iter           1
} {
  append_env_var route_args $variable $option $has_value
}

detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again. The diodes' nets are
# routed again globally, where the detailed wires count as blockages as
# above, so congestion is allowed here too; without it the global router
# marked the guides congested and the detailed router refused them
# (DRT-0352, 5 diodes on 5 nets).
if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set round 0
  while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
    incr round
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

set violations [drt::detailed_route_num_drvs]
puts "eco: $violations router violations"
if {$violations > 0 || ![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/6_1_eco-failed.odb
  error "eco: routing left $violations violations or unrouted nets, see $::env(REPORTS_DIR)/6_eco_drc.rpt"
}

# ============================================================================
# Fill and results
# ============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Extraction as in the flow's final report, one SPEF for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
read_spef $::env(OBJECTS_DIR)/6_eco.spef
report_eco_timing after
