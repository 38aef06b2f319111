# ----------------------------------------------------------------------------
# place_model.tcl : clock tree and routed wires modelled at placement
# ----------------------------------------------------------------------------

# Before the tree the clocks are ideal and wires are estimated with the
# platform's mean figures, so placement and its repair see neither the
# tree's skew and derates nor the routed layers' capacitance. This adds
# both, for the placement steps alone. The later steps read the constraints
# and the platform's wire figures afresh, so nothing here outlasts the step
# that sources it.

if {[llength [all_clocks]] == 0} {
  error "place_model: no clocks, source this after the constraints"
}
foreach clock [all_clocks] {
  if {[$clock is_propagated]} {
    error "place_model: [get_name $clock] is propagated, the model is for placement before the tree"
  }
}

# ============================================================================
# Wires
# ============================================================================

# Resistance and capacitance per um of the estimated Steiner length, in
# kohm and pF: one pair, or horizontal then vertical pairs
if {[info exists ::env(TCD_MODEL_WIRE_RC)] && $::env(TCD_MODEL_WIRE_RC) ne ""} {
  set figures $::env(TCD_MODEL_WIRE_RC)
  if {[llength $figures] == 2} {
    lassign $figures resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  } elseif {[llength $figures] == 4} {
    lassign $figures h_resistance h_capacitance v_resistance v_capacitance
    set_wire_rc -signal -h_resistance $h_resistance -h_capacitance $h_capacitance \
                        -v_resistance $v_resistance -v_capacitance $v_capacitance
  } else {
    error "place_model: TCD_MODEL_WIRE_RC takes two or four figures, not '$figures'"
  }
  puts "place_model: signal wires at $figures (kohm, pF per um)"
}

# ============================================================================
# Clock tree
# ============================================================================

# The constraints' own setup uncertainty of each clock, read back from them
# since the timer has no query for it. It is kept for a second call in the
# same session, which would otherwise add the model twice.
if {![info exists ::place_model_base]} {
  set sdc_file [file tempfile sdc_path place_model.sdc]
  close $sdc_file
  write_sdc -no_timestamp $sdc_path
  set ::place_model_base [dict create]
  set stream [open $sdc_path]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^set_clock_uncertainty -setup ([-\d.eE]+) (\S+)$} $line -> value clock]} {
      dict set ::place_model_base $clock $value
    }
  }
  close $stream
  file delete $sdc_path
}
set base $::place_model_base

set largest [tcl::mathfunc::max 0.0 {*}[dict values $base]]
set common  0.0
if {[info exists ::env(TCD_MODEL_SETUP_UNCERTAINTY)] && $::env(TCD_MODEL_SETUP_UNCERTAINTY) ne ""} {
  set common $::env(TCD_MODEL_SETUP_UNCERTAINTY)
}

# Every path
foreach clock [all_clocks] {
  set name [get_name $clock]
  set own  [expr {[dict exists $base $name] ? [dict get $base $name] : 0.0}]
  set_clock_uncertainty -setup [expr {$own + $common}] $clock
  puts "place_model: $name setup uncertainty [format %.3f [expr {$own + $common}]] ns"
}

# Paths captured at the named clock pins, as pattern and extra pairs. A
# pin's uncertainty takes the place of its clock's, so the clocks' own
# figure is added again here. A figure on a pin inside the clock network,
# such as a clock gate's, would also reach every register behind it, so
# each register's clock pin first gets the common figure.
if {[info exists ::env(TCD_MODEL_PIN_UNCERTAINTY)] && $::env(TCD_MODEL_PIN_UNCERTAINTY) ne ""} {
  set_clock_uncertainty -setup [expr {$largest + $common}] [all_registers -clock_pins]
  foreach {pattern extra} $::env(TCD_MODEL_PIN_UNCERTAINTY) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      error "place_model: no pin matches $pattern"
    }
    set_clock_uncertainty -setup [expr {$largest + $extra}] $pins
    puts "place_model: [llength $pins] pins of $pattern at [format %.3f [expr {$largest + $extra}]] ns"
  }
}
