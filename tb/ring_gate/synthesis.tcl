# ----------------------------------------------------------------------------
# synthesis.tcl : core reset and ring segment mapped to the kit
# ----------------------------------------------------------------------------

# Run by run.sh with yosys -c

proc cannot_run {message} {
  puts "RING-GATE FAIL synthesis: $message"
  exit 1
}

foreach name {RING_GATE_LIBERTY RING_GATE_SOURCES RING_GATE_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
}
set liberty $::env(RING_GATE_LIBERTY)
set sources $::env(RING_GATE_SOURCES)
set netlist $::env(RING_GATE_NETLIST)

# ============================================================================
# Elaboration
# ============================================================================

# The kit's cells are read as black boxes, so that the clock gate wrapper
# keeps its sg13g2_slgcp_1
yosys read_liberty -lib $liberty
yosys read_slang --top ring_gate_top {*}$sources
yosys hierarchy -check -top ring_gate_top

# ============================================================================
# Mapping
# ============================================================================

yosys synth -top ring_gate_top -flatten
yosys dfflibmap -liberty $liberty
yosys abc -liberty $liberty
yosys opt_clean -purge
yosys hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys opt_clean

# Every cell must be a kit cell
yosys select -assert-none t:\$*
yosys select -assert-count 8 t:sg13g2_slgcp_1
yosys check -assert

# Registers named after their outputs, and no name that needs escaping,
# since Icarus splits an SDF path at every dot
yosys rename -wire -suffix _reg t:sg13g2_dfrbpq_1
yosys rename -unescape
yosys stat -liberty $liberty
yosys write_verilog -noattr -noexpr -nohex -nodec $netlist
