# ----------------------------------------------------------------------------
# mutant_proof.tcl : equivalence proof of one tile mutant in the top
# ----------------------------------------------------------------------------

# Run as: PROOF_MUTANT=name PROOF_OUT=folder yosys -c scripts/mutant_proof.tcl

set root   [file normalize [file join [file dirname [info script]] ..]]
set mutant $::env(PROOF_MUTANT)
set out    [file normalize $::env(PROOF_OUT)]
file delete -force $out
file mkdir $out
cd $root

# RTL of the top, in the order of design.json
set stream [open design.json]
set design [read $stream]
close $stream
if {![regexp {"files":\s*\[([^\]]*)\]} $design -> listed]} {
  puts "MUTANT PROOF FAIL $mutant: no file list in design.json"
  exit 1
}
set files [regexp -all -inline {[^"\s,]+\.sv} $listed]

# ============================================================================
# Mutants
# ============================================================================

# Each mutant is written into every tile of the gate copy. The slice names
# follow read_slang, which names a bank slice's register after its bits.
proc lost_reset {high low} {
  foreach tile {0 1 2 3} {
    set cell "\$driver\$u_tile$tile.u_tail.u_partial_tail.q\[$high:$low\]"
    set inactive [expr {[rtlil::get_param -int tcd_top $cell ALOAD_POLARITY] ? 0 : 1}]
    yosys connect -port $cell ALOAD "1'$inactive"
  }
}

# Bit 4 of the tap-2 magnitude of predecessor 3, subset bit 0 and one slice
# (0 for A), inverted whenever bit 0 of the slice symbol is clear. Slice A
# symbols are even only in the first enabled cycle after reset, when every
# decision still takes branch 0 and so never chooses predecessor 3.
proc tap2 {origin} {
  global out
  set stream [open rtl/tcd_tail.sv]
  set text [read $stream]
  close $stream
  set original {biased_product(tap_product(active[1], tap2_symbol))}
  set mutated  {biased_product(tap_product(active[1], tap2_symbol) ^ ((state == 3 && subset == 0 && origin == ORIGIN && !tap2_symbol[0]) ? 10'd16 : 10'd0))}
  if {[string first $original $text] < 0} {
    error "rtl/tcd_tail.sv no longer holds the tap-2 product"
  }
  set stream [open $out/tcd_tail.sv w]
  puts -nonewline $stream [string map [list $original [string map [list ORIGIN $origin] $mutated]] $text]
  close $stream
  return [list rtl/tcd_tail.sv $out/tcd_tail.sv]
}

# Bit 7 of the sample term for the symbol value -2 (bit 40 of the term
# register) cleared in the equalized value of state 2, origin 0 and one
# subset (0 for slice A), survivor 22 of the top's check on the RTL of
# acs-loop-4. The term is chosen only for a symbol of -2, and slice A
# symbols are odd after the first enabled cycle and zero before it.
proc sample_term {subset} {
  global out
  set stream [open rtl/tcd_bm1d.sv]
  set text [read $stream]
  close $stream
  set original {term_of_symbol(sample_term[COPY], candidate_slice[state][origin][subset])}
  set mutated  {term_of_symbol(sample_term[COPY] & ~((state == 2 && origin == 0 && subset == SUBSET) ? (5*TERM_WIDTH)'(1) << (3*TERM_WIDTH + 7) : (5*TERM_WIDTH)'(0)), candidate_slice[state][origin][subset])}
  if {[string first $original $text] < 0} {
    error "rtl/tcd_bm1d.sv no longer holds the sample term's select"
  }
  set stream [open $out/tcd_bm1d.sv w]
  puts -nonewline $stream [string map [list $original [string map [list SUBSET $subset] $mutated]] $text]
  close $stream
  return [list rtl/tcd_bm1d.sv $out/tcd_bm1d.sv]
}

# Name, source edit, netlist edit, and whether the proof needs the odd slice
# A symbols, and for which module (tail, bm1d; 0 for none). The first two are
# survivors 5 and 9 of the tile's check and the third survivor 22 of the
# top's, and the last three are not equivalent, so that their proofs must
# fail.
set table {
  partial_tail_reset    {}               {lost_reset 47 32}  0
  tap2_slice_a          {tap2 0}         {}                  tail
  sample_term_slice_a   {sample_term 0}  {}                  bm1d
  partial_tail_reset_0  {}               {lost_reset 15 0}   0
  tap2_slice_b          {tap2 1}         {}                  tail
  sample_term_slice_b   {sample_term 1}  {}                  bm1d
}
set known {}
foreach {name source netlist invariant} $table {
  lappend known $name
  if {$name eq $mutant} break
}
if {$name ne $mutant} {
  puts "MUTANT PROOF FAIL $mutant: unknown mutant, known are [join $known {, }]"
  exit 1
}

# ============================================================================
# Original and mutated top
# ============================================================================

# Only the tiles, candidate registers, metrics and ACS are kept. The other
# modules are cut out, and their pins become ports that both copies share.
# Both copies then get equal inputs for as long as the kept outputs agree,
# which is what the proofs show.
set boxes {}
foreach module {tcd_reset_sync tcd_core_reset tcd_feeder tcd_output tcd_ring tcd_lms tcd_window tcd_sram} {
  lappend boxes --blackboxed-module $module
}

proc build {copy sources netlist registers} {
  global root boxes
  yosys design -reset
  yosys read_verilog $root/tests/cases/mutant_proof_cells.v
  yosys read_slang --top tcd_top --single-unit --ignore-assertions -Irtl {*}$boxes {*}$sources
  yosys hierarchy -top tcd_top
  yosys proc
  yosys flatten
  yosys opt_clean

  # Each gated register gets its clock enable, so that a cycle with the
  # gate closed holds it as the silicon does
  yosys formalff -declockgate
  yosys opt_clean
  yosys select -assert-none t:\$*dff* %ci1:+\[CLK\] t:\$*dff* %d w:clk %d
  if {$netlist ne ""} { {*}$netlist }

  # Registers become outputs before async2sync gives them private names
  if {$registers eq "expose"} {
    yosys expose -dff
    yosys select -assert-none t:\$*dff* %co1:+\[Q\] t:\$*dff* %d o:* %d
  }
  yosys async2sync
  yosys opt_clean
  yosys expose -evert t:tcd_*
  yosys rename tcd_top $copy
  yosys design -stash $copy
}

set sources $files
if {$source ne ""} {
  lassign [{*}$source] from to
  set sources [lmap file $files { expr {$file eq $from ? $to : $file} }]
}

# Outputs alone, and outputs with every register
foreach {miter registers} {ports none state expose} {
  build gold $files {} $registers
  build gate $sources $netlist $registers
  yosys design -reset
  yosys design -copy-from gold -as gold gold
  yosys design -copy-from gate -as gate gate
  yosys miter -equiv -flatten gold gate $miter
  yosys hierarchy -top $miter
  yosys opt_merge
  yosys opt_clean
  yosys design -stash $miter
}

# ============================================================================
# Proofs
# ============================================================================

set failed {}
proc prove {step miter arguments} {
  global out failed
  yosys design -reset
  yosys design -copy-from $miter -as $miter $miter
  yosys hierarchy -top $miter
  set log $out/$step.log
  catch { yosys tee -q -o $log sat {*}$arguments -dump_vcd $out/$step.vcd }
  set stream [open $log]
  set text [read $stream]
  close $stream
  if {[string first "no model found: SUCCESS" $text] >= 0} {
    puts "proof $step: pass"
  } elseif {[string first "model found: FAIL" $text] >= 0} {
    puts "proof $step: FAIL, counterexample in $out/$step.vcd"
    lappend failed $step
  } else {
    puts "proof $step: FAIL, the solver did not finish (see $log)"
    lappend failed $step
  }
}

# Core reset in step 1, released after it, and no scan
set reset {-set in_scan_en 0 -set in_test_mode 0}
foreach output {reset_out_n held_reset_out_n} {
  lappend reset -set-at 1 in_u_reset_sync.$output 0
  foreach at {2 3 4} { lappend reset -set-at $at in_u_reset_sync.$output 1 }
}

# Bit 0 of every first slice symbol of the tiles, held in bit 6k of each
# candidate slice register
proc odd {option wires} {
  set arguments {}
  foreach wire $wires {
    for {set entry 0} {$entry < 16} {incr entry} {
      lappend arguments {*}$option "$wire\[[expr {6 * $entry}]\]" 1
    }
  }
  return $arguments
}
set slices {}
foreach tile {0 1 2 3} { lappend slices gold.u_tile$tile.u_bm1d.candidate_slice }

# Outputs agree during the reset and in every cycle up to the second
# enabled one, whatever sample_valid does
prove outputs ports [list -seq 4 {*}$reset -prove trigger 0 -show-inputs]

# After two enabled cycles every register agrees, so the copies stay equal
# until the next reset
set arguments [list -seq 4 {*}$reset -set-at 2 in_sample_valid 1 -set-at 3 in_sample_valid 1 -prove-skip 3 -prove trigger 0]
if {$invariant ne "0"} { lappend arguments {*}[odd -prove $slices] }
prove registers state $arguments

# A mutant in logic that every cycle uses needs two more steps. First, the
# mutated tail equals the original whenever the slice A symbols that it
# reads are odd.
proc module_copy {copy top sources} {
  global root
  yosys design -reset
  yosys read_verilog $root/tests/cases/mutant_proof_cells.v
  yosys read_slang --top $top --single-unit --ignore-assertions -Irtl {*}$sources
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys formalff -declockgate
  yosys opt_clean
  if {$copy ne ""} {
    yosys async2sync
    yosys expose w:next_partial_tail
    yosys rename $top $copy
    yosys design -stash $copy
  }
}

# A mutant in the slice metrics: the mutated module gives the same outputs
# and the same next value of every register as the original whenever the
# slice A symbols in its candidate slice register are odd. Every register's
# loads are cut from it and read an input instead, so that both copies read
# one state; each register's own value becomes an output, compared in the
# second step, when it holds the next value that the first step gave.
proc bm1d_copy {copy sources} {
  module_copy "" tcd_bm1d $sources
  yosys expose -cut -dff
  yosys async2sync
  yosys opt_clean
  yosys rename tcd_bm1d $copy
  yosys design -stash $copy
}
if {$invariant eq "bm1d"} {
  bm1d_copy gold $files
  bm1d_copy gate $sources
  yosys design -reset
  yosys design -copy-from gold -as gold gold
  yosys design -copy-from gate -as gate gate
  yosys miter -equiv -flatten gold gate bm1d
  yosys hierarchy -top bm1d
  yosys opt_merge
  yosys opt_clean
  yosys design -stash bm1d
  set arguments {-seq 2 -set-init-zero}
  for {set entry 0} {$entry < 16} {incr entry} {
    lappend arguments -set "in_u_candidate_slice.q.i\[[expr {6 * $entry}]\]" 1
  }
  prove bm1d bm1d [list {*}$arguments -prove trigger 0]
}

if {$invariant eq "tail"} {
  module_copy gold tcd_tail $files
  module_copy gate tcd_tail $sources
  yosys design -reset
  yosys design -copy-from gold -as gold gold
  yosys design -copy-from gate -as gate gate
  yosys miter -equiv -flatten -make_outputs gold gate tail
  yosys hierarchy -top tail
  yosys opt_merge
  yosys opt_clean
  yosys design -stash tail
  set arguments {-seq 1}
  for {set entry 0} {$entry < 16} {incr entry} {
    lappend arguments -set "in_candidate_slice\[[expr {6 * $entry}]\]" 1
  }
  prove tail tail [list {*}$arguments -prove gold_next_partial_tail gate_next_partial_tail]
}

if {$invariant ne "0"} {
  # Second, in the original tile, odd first slice symbols in the candidate
  # slice register give odd slice A symbols to the tail and stay odd. The
  # register is read from an input, and may also hold its own odd value.
  module_copy "" tcd_tile $files
  yosys expose -cut -dff w:u_bm1d.u_candidate_slice.q
  yosys async2sync
  yosys opt_clean
  yosys rename tcd_tile slices
  yosys design -stash slices
  set arguments [list -seq 2 -set-at 1 rst_n 1 -set-at 2 rst_n 1 -set scan_en 0 -set test_mode 0 \
                 {*}[odd {-set-at 1} u_bm1d.u_candidate_slice.q.i] {*}[odd {-set-at 1} u_bm1d.u_candidate_slice.q] \
                 -prove-skip 1 {*}[odd -prove u_bm1d.u_candidate_slice.q]]
  prove slices slices $arguments
  if {$invariant eq "tail"} {
    set arguments [list -seq 1 -set scan_en 0 -set test_mode 0 {*}[odd -set u_bm1d.u_candidate_slice.q.i]]
    for {set entry 0} {$entry < 16} {incr entry} {
      lappend arguments -prove "u_tail.candidate_slice\[[expr {6 * $entry}]\]" 1
    }
    prove tail_inputs slices $arguments
  }
}

if {[llength $failed]} {
  puts "MUTANT PROOF FAIL $mutant: [join $failed {, }]"
  exit 1
}
puts "MUTANT PROOF PASS $mutant"
