# ----------------------------------------------------------------------------
# timing.tcl : SDF and reference delays of one corner
# ----------------------------------------------------------------------------

# Run by run.sh with sta -no_init -exit

proc cannot_run {message} {
  puts "RING-GATE FAIL timing: $message"
  exit 1
}

foreach name {RING_GATE_LIBERTY RING_GATE_NETLIST RING_GATE_SDF RING_GATE_DELAYS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
}

read_liberty $::env(RING_GATE_LIBERTY)
read_verilog $::env(RING_GATE_NETLIST)
if {![link_design ring_gate_top]} { cannot_run "ring_gate_top does not link" }

# The clocks are ideal and there are no wires, so every delay is a cell's
# own, with the load of the pins that it drives. The timer leaves the
# asynchronous clear arcs out unless told, which would give each RESET_B to
# Q path no delay in the SDF.
set sta_preset_clear_arcs_enabled 1

# The SDF takes the clocks as ideal, which holds only if each clock and
# gated clock reaches clock pins alone
foreach net [concat [get_nets clk] [get_nets ring_clk] [get_nets -of_objects [get_pins -hierarchical */GCLK]]] {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} { cannot_run "clock net [get_full_name $net] reaches [get_full_name $pin]" }
  }
}
create_clock -name clk -period 7.27 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
write_sdf -divider / -include_typ -digits 4 -no_timestamp $::env(RING_GATE_SDF)

# ============================================================================
# Reference delays
# ============================================================================

# The bench measures the same paths, which shows that the SDF was annotated
proc arrival {args} {
  set paths [find_timing_paths -unconstrained -path_delay max {*}$args]
  if {[llength $paths] != 1} { cannot_run "no single path for $args" }
  set points [get_property [lindex $paths 0] points]
  return [get_property [lindex $points end] arrival]
}

proc driver {net_name} {
  set net [get_nets $net_name]
  if {[llength $net] != 1} { cannot_run "no net $net_name" }
  set pin [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $pin] != 1} { cannot_run "no single driver of $net_name" }
  return $pin
}

# From the clock pin of the register that drives ring_out, since the clear
# of the ring reset reaches the same output
set ring_out_clock [get_pins [get_full_name [get_cells -of_objects [driver ring_out]]]/CLK]
set held_pin       [driver u_reset_sync_held]

set ring_out_rise [arrival -from $ring_out_clock -rise_to [get_ports ring_out]]
set ring_out_fall [arrival -from $ring_out_clock -fall_to [get_ports ring_out]]
set held_delay    [arrival -through $held_pin -fall_to [get_ports held_reset_n]]
report_checks -unconstrained -path_delay max -through $held_pin -fall_to [get_ports held_reset_n] -format full -digits 4

set channel [open $::env(RING_GATE_DELAYS) w]
puts $channel [format "+ring_out_rise=%.4f +ring_out_fall=%.4f +held_delay=%.4f" $ring_out_rise $ring_out_fall $held_delay]
close $channel
puts [format "timing: ring_clk to ring_out %.4f/%.4f ns, clk to held reset %.4f ns" $ring_out_rise $ring_out_fall $held_delay]
