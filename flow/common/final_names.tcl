# ----------------------------------------------------------------------------
# final_names.tcl : nets renamed where an instance has the same name
# ----------------------------------------------------------------------------

# insert_buffer numbers the buffers that it names and the nets that it names
# from one counter, so the tree's balance buffers (clock_balance.tcl) and some
# nets came out with the same names, such as clock_balance49127 for a buffer
# and for another buffer's output net. Verilog does not allow a wire and an
# instance of one name in a module, so the simulator refused the final
# netlist, and the timer read the SPEF's nodes of such a net as pins of the
# instance (STA-1652) and left 330 pins without parasitics (top-20). Each
# such net is renamed here, before the final database, netlist, DEF and SPEF
# are written. Names alone change: no wire, cell or connection moves.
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
  if {![$net rename $new]} {
    error "final_names: net $name could not be renamed to $new"
  }
  incr renamed
}
puts "final_names: $renamed nets renamed that shared a name with an instance"

# None may be left
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    error "final_names: net [$net getName] still shares its name with an instance"
  }
}
