# ----------------------------------------------------------------------------
# eco_buffers.tcl : buffers placed at named pins in a repair round
# ----------------------------------------------------------------------------

# Sourced by eco.tcl once the routed parasitics are read, before the
# resizer's own repair. The resizer leaves three kinds of miss alone, which
# the sign-off command reads on the routed top (runs/signoff-5.rst,
# runs/eco-2.rst):
#
# - an SRAM data output whose net runs far to its one load: the resizer does
#   not buffer a macro's output ahead of its first load, so the pin sees the
#   whole wire (up to 99 fF against the model's 64 fF);
# - an SRAM input reached by a long wire: the resizer sizes the driver but
#   does not put a buffer beside the pin, so the slew there stays over the
#   model's 0.5952 ns at the slow corner;
# - a port that meets a flop with no buffer between: the flow buffers its
#   ports ahead of scan stitching, which then connects some scan ports
#   straight to the chain's first or last flop.
#
# Each gets one buffer, placed beside the pin or port; the round's
# legalization then moves it into a row. The limits below stand a margin
# inside the model's, since the flow's extraction reads the SRAM pins'
# nets lighter than the sign-off command (A_REN of u_sram2: 0.590 ns here,
# 0.645 ns at sign-off).

set eco_sram_cap_limit  [expr {[env_var_exists_and_non_empty TCD_ECO_SRAM_CAP]  ? $::env(TCD_ECO_SRAM_CAP)  : 0.040}]
set eco_sram_slew_limit [expr {[env_var_exists_and_non_empty TCD_ECO_SRAM_SLEW] ? $::env(TCD_ECO_SRAM_SLEW) : 0.45}]
set eco_buffer_cell     sg13g2_buf_4
set eco_port_cell       sg13g2_buf_2

proc eco_microns {x y} {
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Centre of an instance pin's shapes, in microns
proc eco_iterm_location {iterm} {
  set box [$iterm getBBox]
  return [eco_microns [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of a port's pin shapes, in microns
proc eco_bterm_location {bterm} {
  set box [$bterm getBBox]
  return [eco_microns [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}


# The largest capacitance of a net over the loaded corners, in pF
proc eco_net_cap {net} {
  set sta_net [get_nets [$net getName]]
  set cap 0.0
  foreach scene [sta::scenes] {
    set value [$sta_net capacitance [sta::find_scene $scene] max]
    if {$value > $cap} { set cap $value }
  }
  return [expr {$cap * 1e12}]
}

set eco_added {}

# ============================================================================
# SRAM pins
# ============================================================================

# Found first and buffered after, since each buffer changes the netlist
set eco_sram_outputs {}
set eco_sram_inputs  {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} continue
      set cap [eco_net_cap $net]
      if {$cap > $eco_sram_cap_limit} {
        lappend eco_sram_outputs [list $iterm $cap]
      }
    } elseif {[$mterm getIoType] eq "INPUT"} {
      set pin  [get_pins [$inst getName]/[$mterm getName]]
      set slew [get_property $pin slew_max]
      if {$slew > $eco_sram_slew_limit} {
        lappend eco_sram_inputs [list $iterm $slew]
      }
    }
  }
}

# Each buffer is made in the database: its input joins the old net, and the
# loads that it takes over move to a new net that its output drives. The
# resizer's insert_buffer, given a place, legalizes the new cell at once,
# and in this session, with the fillers removed, that stopped on a division
# by zero in the detailed placer (signal 8 in Opendp::pointOffMacro); the
# round's own legalization places these buffers with the rest.
set ::eco_index 0
proc eco_buffer {net loads location cell} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  while {[$block findInst eco_buffer_$::eco_index] ne "NULL" || [$block findNet eco_net_$::eco_index] ne "NULL"} {
    incr ::eco_index
  }
  set inst [odb::dbInst_create $block $master eco_buffer_$::eco_index]
  set out  [odb::dbNet_create $block eco_net_$::eco_index]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  incr ::eco_index
  return $inst
}

# An output's buffer takes over every load of its net
foreach entry $eco_sram_outputs {
  lassign $entry iterm cap
  set net   [$iterm getNet]
  set name  [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set loads [concat [lsearch -all -inline -not -exact [$net getITerms] $iterm] [$net getBTerms]]
  eco_buffer $net $loads [eco_iterm_location $iterm] $eco_buffer_cell
  puts [format "eco_buffers: %s drove %.1f fF: buffered at the pin" $name [expr {$cap * 1000}]]
  lappend eco_added $name
}

# An input's buffer drives that pin alone
foreach entry $eco_sram_inputs {
  lassign $entry iterm slew
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  eco_buffer [$iterm getNet] [list $iterm] [eco_iterm_location $iterm] $eco_buffer_cell
  puts [format "eco_buffers: %s had a slew of %.3f ns: buffered at the pin" $name $slew]
  lappend eco_added $name
}

# ============================================================================
# Ports
# ============================================================================

# An input port whose net reaches logic, or an output port that logic
# drives: a buffer, a delay cell, an antenna diode or a block's pin is no
# logic here. An input port's buffer takes over every load of its net, and
# an output port moves to the buffer's output.
proc eco_is_logic {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} { return 0 }
  return [expr {![string match sg13g2_buf_* [$master getName]]
                && ![string match sg13g2_dlygate* [$master getName]]
                && ![string match sg13g2_antenna* [$master getName]]}]
}

set eco_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[llength [$net getBTerms]] != 1} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set output [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
    if {[$bterm getIoType] eq "INPUT" && !$output && [eco_is_logic $iterm]} { set bare 1 }
    if {[$bterm getIoType] eq "OUTPUT" && $output && [eco_is_logic $iterm]} { set bare 1 }
  }
  if {$bare} { lappend eco_ports $bterm }
}

foreach bterm $eco_ports {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
  } else {
    set loads [list $bterm]
  }
  eco_buffer $net $loads [eco_bterm_location $bterm] $eco_port_cell
  puts "eco_buffers: port [$bterm getName] met logic with no buffer: buffered"
  lappend eco_added [$bterm getName]
}

puts "eco_buffers: [llength $eco_added] buffers placed at named pins and ports"
