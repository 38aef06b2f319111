# ----------------------------------------------------------------------------
# handoff_netlist.tcl : netlist and abstract of one level
# ----------------------------------------------------------------------------

# Run as: HANDOFF_ODB=6_final.odb HANDOFF_NETLIST=out.v HANDOFF_LEF=out.lef
#         HANDOFF_PORTS=ports.tsv openroad -no_init -exit scripts/handoff_netlist.tcl
# The abstract carries no antenna values; ports.tsv lists the cell pins on
# each signal port's net, from which scripts/handoff_antenna.py adds them.

read_db $::env(HANDOFF_ODB)

# Fill cells have no signal pin and are left out. The antenna diodes stay,
# unlike in the flow's own netlist, because the extracted parasitics name
# their pins.
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend fill [$master getName] }
  }
}
write_verilog -remove_cells $fill $::env(HANDOFF_NETLIST)

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Cell pins on each signal port's net, one row a port: the port's name, then
# MASTER/PIN for each, or - where the net reaches no cell
set rows {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins {}
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      lappend pins "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $pins] == 0} { set pins - }
  lappend rows [join [concat [list [$bterm getName]] $pins] "\t"]
}
set out [open $::env(HANDOFF_PORTS) w]
puts $out [join $rows "\n"]
close $out
puts "handoff_netlist: [llength $rows] signal ports listed in $::env(HANDOFF_PORTS)"
