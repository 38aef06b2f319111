# ----------------------------------------------------------------------------
# netlist_sdf.tcl : top netlist and SDF for one corner
# ----------------------------------------------------------------------------

# Run by reset_memory.sh, with openroad for a database and sta for a netlist

proc cannot_run {message} {
  puts "RESET-MEMORY FAIL netlist: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} { cannot_run "no file $path" }
  return $path
}

set source     [require_file [setting RESET_MEMORY_DB]]
set corner     [setting RESET_MEMORY_CORNER]
set out        [setting RESET_MEMORY_OUT]
set tile_views [setting RESET_MEMORY_TILE_VIEWS]
set kit        [setting PDK_ROOT]/ihp-sg13g2/libs.ref
set sram       RM_IHPSG13_1P_256x32_c2_bm_bist
file mkdir $out

# ============================================================================
# Libraries
# ============================================================================

switch -- $corner {
  slow { set cells slow_1p08V_125C; set memory slow_1p08V_125C }
  typ  { set cells typ_1p20V_25C;   set memory typ_1p20V_25C }
  fast { set cells fast_1p32V_m40C; set memory fast_1p32V_m55C }
  default { cannot_run "corner $corner is not slow, typ or fast" }
}

read_liberty [require_file $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib]
read_liberty [require_file $kit/sg13g2_sram/lib/${sram}_$memory.lib]

# Without its abstract the tile has no pin loads, which is reported
set tile_lib $tile_views/tcd_tile_$corner.lib
if {[file readable $tile_lib]} {
  read_liberty $tile_lib
  puts "netlist: tile pins loaded from $tile_lib"
} else {
  puts "netlist: no $tile_lib, tile pins carry no load"
}

# ============================================================================
# Design and wires
# ============================================================================

set database [string match *.odb $source]
if {$database} {
  read_db $source

  # Before the final stage some nets share a name with a balance buffer,
  # which Icarus refuses. They are renamed in this session only, as the
  # flow does for its final netlist.
  set block [ord::get_db_block]
  set instance_names [dict create]
  foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $instance_names $name]} continue
    set index 0
    set new "${name}_net"
    while {[$block findNet $new] ne "NULL" || [dict exists $instance_names $new]} {
      incr index
      set new "${name}_net$index"
    }
    if {![$net rename $new]} { cannot_run "net $name could not be renamed to $new" }
    incr renamed
  }
  puts "netlist: $renamed nets renamed that shared a name with an instance"

  # Wires from the global route where the database holds one
  source [require_file [setting FLOW_HOME]/platforms/ihp-sg13g2/setRC.tcl]
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set wires "global route estimate"
  } else {
    estimate_parasitics -placement
    set wires "placement estimate"
  }
} else {
  read_verilog $source
  if {![link_design tcd_top]} { cannot_run "tcd_top does not link" }
  set wires "none"
}

set black_boxes {}
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set instance [$instances next]
  if {[$instance liberty_cell] eq "NULL"} { lappend black_boxes [get_full_name $instance] }
}
$instances finish
puts "netlist: [llength $black_boxes] cells without timing model [lrange $black_boxes 0 4]"

# ============================================================================
# Netlist and SDF
# ============================================================================

# No clock is defined, so every arc is timed with the slews that its own
# drivers give, the clock tree's included. The timer leaves the asynchronous
# clear and set arcs out unless told, which would give each RESET_B to Q path
# no delay in the SDF.
set sta_preset_clear_arcs_enabled 1

if {$database} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
      }
      if {!$signal} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $out/tcd_top.v
} else {
  write_verilog $out/tcd_top.v
}
write_sdf -divider / -include_typ -digits 4 -no_timestamp $out/tcd_top.sdf

# ============================================================================
# Clock arrival at each macro
# ============================================================================

# The bench measures the same edge at every A_CLK pin, which shows that the
# SDF was annotated.
set rows {}
foreach macro [get_cells -hierarchical -filter "ref_name == $sram"] {
  set name [get_full_name $macro]
  set pin [get_pins $name/A_CLK]
  set path [lindex [find_timing_paths -unconstrained -rise_from [get_ports clk] -rise_to $pin -path_delay max] 0]
  if {$path eq ""} { cannot_run "no path from clk to $name/A_CLK" }
  set gate [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
  set points [get_property $path points]
  lappend rows [format "%s\t%.4f\t%d\t%s" $name [get_property [lindex $points end] arrival] [llength $points] $gate]
  report_checks -unconstrained -rise_from [get_ports clk] -rise_to $pin -path_delay max -format full -digits 4
}
if {[llength $rows] != 4} { cannot_run "[llength $rows] window macros found, expected 4" }

set channel [open $out/clock_arrival.tsv w]
puts $channel [join $rows "\n"]
close $channel

puts "netlist: $source, corner $corner, wires $wires, written to $out"
