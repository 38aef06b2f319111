..
   ---------------------------------------------------------------------------
   mutants.rst : mutant checks of the top and the tile
   ---------------------------------------------------------------------------

=============
Mutant check
=============

1 Top
=====

``signoff run signoff/tcd_top.toml --only mutants`` drew 30 mutants over all
modules and 20 in control logic, and ran the bench on each. It took ten
minutes on eight threads.

::

    FAIL  mutants      1 of 2 items passed, 597 s
            fail control: 35 % (at least 70), 7 of 20 caught (0 others proved equivalent)

Of all modules, 27 of 30 were caught (the bar is 26). Of the control mutants,
7 of 20 were caught (the bar is 14). Most survivors sit in the engine's sign
accumulators (a stuck or inverted term of one pair's and tap's increment or
decrement, a stuck carry bit, a stuck clear). The cases adapted only tap 1 of
pair 1 and read back few coefficients, so a wrong accumulator of another tap
or pair changed no result that the bench compared. One survivor is in the
ring's handling of a window read dropped by a reset, which no run produced.
The tests were then made stronger. The adapt case now loads start values into
all 32 taps against a channel with nonzero tails on all eight taps, steps them
with ``mu`` 6 and then 3, biases pairs 1 to 3 so that a one-sided accumulator
fault moves a tap, and reads back every active tap after each of two passes.
A new run (``+test=reset_window +case=drop``) drops window and coefficient
reads by each reset at ten points of their crossing and reads known words
afterwards. The ring master now shifts the next queued command in while it
reads a result, which shortened the window run from 238,000 to 163,000 clk
cycles. The second check, on the RTL of commit 1bc3afb:

::

    PASS  bench        15 of 15 items passed, 72 s
            note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
    all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Two mutants survive. One is a stuck bit in the window's read-request logic
(``u_window.u_read_state.q[1]`` stuck at 0 in ``~served``); no read timing
tried, around the pass slots, at the end of PRIME, waiting in CAPTURE or
dropped by a reset, showed it, and it may add only a repeated SRAM read that
no output uses, which was not proved. The other is one metric bit of tile 2's
candidate arithmetic, which no test targets yet. Section 3.4 shows that
neither is equivalent and gives a run that catches each. The eleven runs
took 50 s of CPU on a loaded machine, over the 40 s aim; this is a listed
weakness.

2 Tile
======

The tile's partial tail register (``PSUM``) now holds, per state and origin
slice, the tail plus the tap-2 product (the specification, section 3.2).
``signoff run signoff/tcd_tile.toml --only mutants`` on that RTL passed its
bars with three survivors:

::

    PASS  mutants      2 of 2 items passed, 221 s
            note: survivor 5 (all): rtl/tcd_bank.sv:46: u_tail.u_partial_tail.q is never reset
            note: survivor 9 (all): rtl/tcd_pkg.sv:98: bit 3 of the value after 'magnitude = {coef, 1'b0};'
                  inverted, in the logic of u_tail.g_merge[3].g_origin[0].origin_rows (Yosys's $mux, pin Y, bit 3 of 9)
            note: survivor 92 (control): rtl/tcd_coeff.sv:27: ... stuck at 1 in 'enable & coef_write', in the logic
                  of u_coeff.g_shadow[3].u_shadow.g_slice[0].u_clock_gate.enable

Survivor 92 writes a shadow tap in any clk cycle in which a coefficient
write waits in the core, not only in an enabled cycle. The write of the next
enabled cycle stores the same value, so the fault shows only when a ring
reset drops the write before any enabled cycle has carried it out (the
interface specification, sections 3.3 and 5.1). Every run drove
``sample_valid`` high or sparse through such a crossing, so the write was
always carried out or raced the reset. ``reset_transfer`` now ends with a
sweep of ring resets in every third clk cycle of a write's crossing, with
``sample_valid`` low from before the write until after the release, and
requires the old value. A copy of the RTL with the mutant written in fails
it two or three cycles into the crossing, on each of seven seeds.

The bench also held ``sample_valid`` high, or sparse, through every core
reset. A register that has lost its reset is then loaded, at an edge with
``sample_valid`` high, from registers held at zero, so a lost reset in the
datapath stayed hidden. ``reset_traffic``
now loads taps 2 to 4 with large values, runs random traffic and asserts a
core reset with ``sample_valid`` low until the core is out of reset, before
the case plays from its start. A copy of the RTL with no reset on the whole
partial tail register fails it after enabled cycle 16, on twelve seeds out
of twelve.

Survivor 5 is narrower. The mutated netlist removes the reset from one group
of 16 flops behind one clock gate (``g_slice[2]``), which holds bits 4 to 13
of ``PSUM`` of state 1 and slice A and bits 0 to 5 of ``PSUM`` of state 1
and slice B. The following reasoning, which is not a proof, finds that it
changes no output. A stale partial tail acts only in the first enabled cycle
after reset, because that cycle loads every flop of the register. In that
cycle ``DEC`` holds its reset value, branch 0 for every state, so only the
candidates of states 4 to 7 are formed from ``PSUM`` of state 1. The ACS of
the same cycle sees only reset metrics, so every candidate ties and ``DEC``
again takes branch 0 for every state. The next enabled cycle therefore
reads only the candidate registers and candidate slices of states 0 and 1,
and those of states 4 to 7 are overwritten unread. The mutated netlist
passes the new reset in ``reset_traffic``, as this reasoning expects.
Emulated in the reference model with random stale values, the same fault
in the group that holds ``PSUM`` of state 0 and slice A (``g_slice[0]``) was
caught by that reset in every trial. In the group of state 0 and slice B
(``g_slice[1]``) it showed only in some trials in which the decoder takes up
the line in mid-stream, with the encoder in a state other than 0, and no
case starts that way.

Survivor 9 inverts bit 3 of the nine-bit select ``symbol[1] ? coef : 0``,
which is bit 4 of the magnitude whenever bit 0 of the symbol is clear, in
the tap-2 product of state 3 and slice A. The following reasoning, which is
not a proof, finds this mutant equivalent too. Slice A is the A slicer's
output, +1 or -1, in every enabled cycle but the first after reset, when the
candidate slice registers still hold zero. In that cycle the product takes
16 in place of 0, and ``PSUM`` of state 3 would be read in the next cycle only
for a decision with branch 1, while ``DEC`` then takes branch 0 for every
state, as above. A test with a tap-2 coefficient and symbols of +-2 reaches
the product of slice B, not this one. A copy of the RTL with the mutant
written in passed all eleven runs, and probes in it found slice A at +1 or
-1 in every enabled cycle but the first after each reset, and branch 0 for
every state in the second.

The check on the new bench:

::

    PASS  mutants      2 of 2 items passed, 212 s
            note: survivor 5 (all): rtl/tcd_bank.sv:46: u_tail.u_partial_tail.q is never reset
            note: survivor 9 (all): rtl/tcd_pkg.sv:98: bit 3 of the value after 'magnitude = {coef, 1'b0};' ...

The following table gives the result before and after.

======  =============================  ==================  =============
Bench   All modules (bar 26 of 30)     Control (bar 14)    Survivors
======  =============================  ==================  =============
before  28 of 30, 1 proved equivalent  19 of 20            5, 9, 92
after   28 of 30, 1 proved equivalent  20 of 20            5, 9
======  =============================  ==================  =============

Survivors 5 and 9 stay, as equivalent by the reasoning above, which section
3.3 replaces with proofs. Both rest on the top's ACS taking branch 0 for
every state in the first two enabled cycles after reset. The tile's check
takes ``acs_decision`` as a free input, so it cannot prove them. The top's
mutant check was not repeated on the new bench.

3 Both levels in CI
===================

From RTL freeze on, ``make test`` runs the coverage and mutant checks of
both levels, next to the benches, the four-state run and the flow checks,
and proves the tile's equivalent survivors. Every prerequisite of ``test``
writes to a folder of its own, so CI starts them side by side
(``make -j 12 --output-sync=target test``).

3.1 Runs
--------

Each part was run on its own, on the RTL of commit 127580e, with two or
three cores (``-j``) on a machine that layout runs shared, at load averages
from 5 to 20. The following table gives the command, wall time and
processor time of each part. Every sign-off run is
``signoff run signoff/LEVEL.toml`` with the options shown.

==============================  ============================  =====  =====  =======
Part                            Options                       Cores  Wall   CPU
==============================  ============================  =====  =====  =======
Bench, top                      ``--only lock,design,bench``  2      1:17   115 s
Bench, tile                     ``--only lock,design,bench``  2      1:21   124 s
Coverage, top                   ``--only coverage``           2      1:27   139 s
Coverage, tile                  ``--only coverage``           2      1:26   142 s
Mutants, top                    ``--only mutants``            2      14:18  1,666 s
Mutants, top                    ``--only mutants``            3      10:53  1,826 s
Mutants, tile                   ``--only mutants``            2      7:02   809 s
Mutants, tile                   ``--only mutants``            3      5:37   928 s
Proof, ``partial_tail_reset``   ``make mutant-proofs``        1      3:48   247 s
Proof, ``tap2_slice_a``         ``make mutant-proofs``        1      4:49   ..
==============================  ============================  =====  =====  =======

Each proof holds about 8 GB. The time of ``tap2_slice_a`` comes from the
make run, which gives no processor time. The flow part (``ci-flow``,
``early`` and ``floorplan-case``) was not run again; its last record is 4:03
on four threads. The four-state run was not timed.

3.2 Figures
-----------

Coverage passes at both levels. The top reaches 184 of 188 lines (97.9 %)
and 90 of 93 branches (96.8 %). What is not reached is the branch of
``rtl/tcd_lms.sv`` lines 491 to 494 and the ``cond_then`` arm of
``rtl/tcd_reset_sync.sv`` line 28. The tile's own RTL reaches 15 of 15
lines and 6 of 6 branches.

Both mutant checks pass. The following table gives their figures.

=====  ==============================  ==================  ==========
Level  All modules (bar 26 of 30)      Control (bar 14)    Survivors
=====  ==============================  ==================  ==========
Top    28 of 30, 2 proved equivalent   20 of 20            0, 22
Tile   27 of 30, 1 proved equivalent   20 of 20            5, 6, 9
=====  ==============================  ==================  ==========

The following table gives each survivor and what answers it.

=====  ======  ==========================================================  ==================
Level  Number  Change                                                      Answer
=====  ======  ==========================================================  ==================
Top    0       ``~served`` taken as 1 in ``u_window.read_request``         test, section 4
Top    22      bit 0 of ``below_next`` stuck at 1 in tile 2, origin        test, section 4
               state 6, slice 0, subset A
Tile   5       ``u_tail.u_partial_tail`` slice 2 never reset               proof, section 3.3
Tile   6       bit 11 of ``far_carry[from_state]`` stuck at 0 in the       test, section 4
               merge of state 1
Tile   9       bit 4 of the tap-2 magnitude inverted for state 3,          proof, section 3.3
               slice A, when the symbol is even
=====  ======  ==========================================================  ==================

3.3 Equivalence proofs
----------------------

``scripts/mutant_proof.tcl`` proves one mutant against the original RTL in
Yosys, and ``make mutant-proofs`` runs it on survivors 5 and 9. Each copy is
the top with the tiles, the candidate registers, the metrics and the ACS.
The reset synchronizer, feeder, output, ring, engine, window and SRAMs
become ports that both copies share, which holds as long as the kept
outputs agree. ``formalff -declockgate`` gives every register the clock
enable of its gate, and the mutant is written into all four tiles of one
copy. Survivor 5 loses the reset of its register slice; survivor 9 is a
copy of ``rtl/tcd_tail.sv`` in which the product takes ``^ 16`` when bit 0
of the slice symbol is clear. The SAT solver then shows the following.

* outputs: from a core reset, with every register not reset free, the
  outputs agree during the reset and in the three cycles after it, for any
  inputs and any pattern of ``sample_valid``.
* registers: after two enabled cycles every register of both copies agrees,
  and every first slice symbol of the candidate slice registers is odd.
* For survivor 5 this ends the proof, because the copies then differ only
  in a reset. Every kept register sits behind a gate whose enable includes
  ``sample_valid``, so cycles with it low change nothing.
* tail (survivor 9): ``tcd_tail`` with the mutant gives the same next
  partial tails as the original whenever the slice A symbols that it reads
  are odd.
* slices and tail_inputs (survivor 9): in the original tile, odd first
  slice symbols in the candidate slice register give the tail odd slice A
  symbols, and the register's next value is odd again.

Both proofs pass (``make mutant-proofs`` took 10:04 for the two, and a
later run of ``partial_tail_reset`` alone 3:48):

::

    partial_tail_reset/outputs:   8453004 variables and 22371375 clauses  no model found: SUCCESS!
    partial_tail_reset/registers: 8518177 variables and 22587718 clauses  no model found: SUCCESS!
    tap2_slice_a/outputs:         8457884 variables and 22384351 clauses  no model found: SUCCESS!
    tap2_slice_a/registers:       8523186 variables and 22601144 clauses  no model found: SUCCESS!
    tap2_slice_a/tail:            81615 variables and 214970 clauses      no model found: SUCCESS!
    tap2_slice_a/slices:          513857 variables and 1349782 clauses    no model found: SUCCESS!
    tap2_slice_a/tail_inputs:     255543 variables and 670269 clauses     no model found: SUCCESS!
    MUTANT PROOF PASS partial_tail_reset
    MUTANT PROOF PASS tap2_slice_a

The miter first took ``-ignore_gold_x``. With it the slice B mutant below
passed the registers step, so the option hid differences from the solver.
It was removed, and every figure here is from runs without it.

``make mutant-proof-case`` runs the same script on two mutants that are not
equivalent, and requires a counterexample from each. One takes the reset
from slice 0 of the same register, which holds the partial tail of state 0
and slice A. The other inverts the same tap-2 bit for slice B, whose
symbols are even. Both fail where they should (``make mutant-proof-case``,
7:34 for the two):

::

    partial_tail_reset_0/outputs:   model found: FAIL!  (reset in step 1, sample_valid high in steps 2 to 4)
    partial_tail_reset_0/registers: model found: FAIL!
    MUTANT PROOF FAIL partial_tail_reset_0: outputs, registers
    tap2_slice_b/registers:         model found: FAIL!
    tap2_slice_b/tail:              model found: FAIL!
    MUTANT PROOF FAIL tap2_slice_b: registers, tail
    mutant-proof-case: both mutants were caught

3.4 Survivors that are not equivalent
-------------------------------------

Three survivors change the outputs, so each needs a run that catches it.
Each run below was first tried on the benches that the mutant checks built,
with ``+signoff_mutant`` set, and passes without the mutant. The cases were
written with the classes of ``model/gen_cases.py`` into a scratch folder and
read through ``+cases``, and the window run was added to a scratch copy of
the bench. Section 4 gives how each was then folded into the bench.

Top survivor 0 keeps ``loaded`` set after a window read. Without
``~served`` the read is granted again in its second enabled cycle, so
``served`` is set in the enabled cycle that completes it and ``loaded``
stays set. The next enabled cycle clears it, which is why no run with
random or sparse gaps showed it. The catching run is as follows.

1. Freeze the engine with a captured window (the ``drop`` case, played
   whole) and pause the ring, with ``sample_valid`` low.
2. Send a WINDOW_READ of one known word. Once it has reached the core
   (16 clk cycles after its update edge), give exactly three enabled
   cycles, one clk cycle each, then hold ``sample_valid`` low.
3. With ``sample_valid`` still low, send a WINDOW_READ of another known
   word of the same pair, whose value differs.
4. Once it has reached the core, let ``sample_valid`` run (sparse) and
   require the second word.

The mutant answers the second read in its first enabled cycle with the
first word (``+test=window_idle +case=drop +seed=11``):

::

    first read 0000005006 -> 0007c4be, second read 0000018406 -> 07f79f3c
    BENCH FAIL command 0000018406: result 0007c4be, expected 07f79f3c (159687.530 ns, clk cycle 21965)

Top survivor 22 changes by one the subset A metric of tile 2's candidates
from origin state 6 and slice 0 when their equalized value lies more than
one level below the nearest A point (``is_below_next``, from -384 to
-257). That changes a decision only where two paths come within
one of each other, so it needs a long run with pair 2 pushed there. A case
with the mild tails, noise sigma 24 and a constant offset of -150 on pair 2
for 20,000 symbols after the commit catches it:

::

    BENCH FAIL decision mismatch after enabled cycle 20672: got -1 -2 0 0 (pairs 0 to 3, hex 037),
               expected -2 -2 0 0 (pairs 0 to 3, hex 036)

Twelve such runs with offsets from -140 to -230 and sigma 8 or 24 caught it
in seven: both runs at -150, -160 and -230, and one at -170. The runs at
-140 and -200 did not, nor did runs with offsets of -330 to +250, sigma 20
to 100 and 4,000 or 20,000 symbols. The 25,600-line case takes 2.2 s.

Tile survivor 6 clears bit 11 of the far carry row that state 1 selects.
That bit is set only when several of taps 4 to 8 carry large products. The
cases keep those taps small, except that the coefficient case holds one of
them per pair at 255 or -256 for a while, and one large tap alone never sets
the bit. A reference calculation of the carry-save rows over
100,000 random draws never set it with coefficients up to 96 in
magnitude, and set it in 0.03 % of draws up to 128 and 2.5 % up to 192. A
case that loads taps 4 to 8 of every pair with magnitudes from 130 to 170,
of mixed signs, taps 1 to 3 with 20, -10 and 5, and then runs 3,000
symbols, catches it 32 enabled cycles after the commit:

::

    BENCH FAIL decision mismatch after enabled cycle 12832: got 1 1 2 -2 (pairs 0 to 3, hex c89),
               expected -1 1 2 -2 (pairs 0 to 3, hex c8f)

3.5 Time of CI
--------------

CI was not run whole here. The following estimate rests on the runs of
section 3.1. All parts together take about 4,900 s of processor time, 5.4
minutes on 15 cores. Fitted to the runs on two and three cores, the top's
mutant check has about 240 s that does not shrink with cores, so it takes
about 6 minutes with 12 cores and 8 with fewer. The two proofs run one after
the other on one thread and took 10:04, and the two cases 7:34 beside them,
so the proofs are the longest part. The flow part takes about 4 minutes. CI
should therefore take 11 to 13 minutes, against 12.5 minutes for the
earlier, serial test command, within the 20-minute aim. The proofs and cases
hold two copies of about 8 GB at a time.

4 Tests for the surviving mutants
=================================

The stimuli of section 3.4 were folded into three of the twelve bench runs,
so the run list is unchanged. The cases are written by
``model/gen_cases.py``, and each new stream is appended after the last
command of its case, so every earlier line of the case, and every check on
it, stays as it was.

The following table gives what was added to each run.

======================================================  =======================================================
Run                                                     Addition
======================================================  =======================================================
``+case=window +gaps=random +seed=4``                   20,000 symbols with pair 2 offset by -150, sigma 24
``+case=adapt +gaps=random +seed=6``                    taps 4 to 8 of every pair loaded at 130 to 170, then
                                                        3,000 symbols after the commit
``+test=reset_window +case=drop +sweep=60 +seed=11``    two window reads of one pair with ``sample_valid`` low,
                                                        the first given exactly three enabled cycles
======================================================  =======================================================

The ``window`` case keeps the full tails that it loaded and reads back
first. Its new stream starts at S line 147,730, and survivor 22 changes a
decision 5,030 symbols into it. The ``adapt`` case loads only taps 4 to 8
(20 writes) against a channel whose taps 1 to 3 are those of the full tails
and whose taps 4 to 8 are the loaded values. Survivor 6 changes a decision
25 enabled cycles after the commit. The window reads of survivor 0 run in
``reset_window`` after the sweep of cut reads and before the core reset in
CAPTURE, on the known words of the ``drop`` case. Each catch was first seen
on a bench built with the mutated netlist of the mutant checks:

::

    window, +signoff_mutant=22 (top):
      BENCH FAIL decision mismatch after enabled cycle 152760: got 0 -1 -2 -1 (pairs 0 to 3, hex fb8),
                 expected 0 -1 -2 0 (pairs 0 to 3, hex 1b8)
    adapt, +signoff_mutant=6 (tile):
      BENCH FAIL decision mismatch after enabled cycle 94808: got 1 2 1 -2 (pairs 0 to 3, hex c51),
                 expected 1 2 2 -1 (pairs 0 to 3, hex e91)
    reset_window, +signoff_mutant=0 (top):
      BENCH FAIL command 0000018406: result 0007c4be, expected 07f79f3c (503437.530 ns, clk cycle 69249)

The catch of survivor 22 rests on one near-tie in a fixed stream. It is
repeatable, because the decisions depend only on the case and not on the
gaps, but a change of the window case or of its channel can lose it.

Both mutant checks were then run on the new bench, on the RTL of commit
d03b755 with only the bench and cases changed, with three cores each
(``signoff run signoff/LEVEL.toml --only mutants -j 3``). The bench check
(``--only lock,design,bench -j 2``) passes all twelve runs first:

::

    PASS  bench        16 of 16 items passed, 74 s
    tcd_top:  PASS  mutants  2 of 2 items passed, 546 s
              all pass 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
              control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    tcd_tile: PASS  mutants  2 of 2 items passed, 360 s
              all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
              control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
              note: survivor 5 (all): rtl/tcd_bank.sv:46: u_tail.u_partial_tail.q is never reset
              note: survivor 9 (all): rtl/tcd_pkg.sv:98: bit 3 of the value after 'magnitude = {coef, 1'b0};' ...

Top mutant 0 is caught by ``test=reset_window,case=drop,sweep=60,seed=11``,
top mutant 22 by ``case=window,gaps=random,seed=4`` and tile mutant 6 by
``case=adapt,gaps=random,seed=6``. The following table gives the figures
before and after.

=====  ======  ==============================  ==================  ==========
Level  Bench   All modules (bar 26 of 30)      Control (bar 14)    Survivors
=====  ======  ==============================  ==================  ==========
Top    before  28 of 30, 2 proved equivalent   20 of 20            0, 22
Top    after   30 of 30, 2 proved equivalent   20 of 20            none
Tile   before  27 of 30, 1 proved equivalent   20 of 20            5, 6, 9
Tile   after   28 of 30, 1 proved equivalent   20 of 20            5, 9
=====  ======  ==============================  ==================  ==========

Tile survivors 5 and 9 stay, proved equivalent by section 3.3. The top's
check took 9:07 and 1,486 s of processor time, and the tile's 6:01 and
985 s, at a load average of about 9 on 15 cores.

The new streams add 35,700 clk cycles to the runs, 4.5 % of their cycles.
The bench check gave 36.9 s of simulation in all, against 29.1 s in a
bench check of the earlier bench, but the machine was more loaded. The old and
new ``window`` and ``adapt`` cases, run side by side on the same build,
took 12.3 s and 11.5 s, and 8.0 s and 8.3 s, so the added time lies within
the spread between runs here. The bench stays under the 40 s aim, but the
margin is small on a loaded machine.

5 The top's draw on the RTL of acs-loop-4
=========================================

The top's check draws its mutants from the RTL it reads, so the change of
acs-loop-4 (the tiles' decisions formed after the pair choice copies) gave
a new draw. ``make mutants-top`` on that RTL passed, 29 of 30 caught and 1
proved equivalent by the check itself (96.7%), control 20 of 20, with one
survivor::

    PASS  mutants      2 of 2 items passed, 308 s
            note: survivor 22 (all): rtl/tcd_pkg.sv:141: u_tile1.u_bm1d.g_sample_term[0].u_sample_term.q[40] stuck at 0 in '{TERM_WIDTH{double & symbol[2]}} & terms[3]', in the logic of u_tile1.u_bm1d.g_state[2].g_origin[0].g_subset[0].g_part[0].part_left ...

Bit 40 of the sample term register is bit 7 of the term for the symbol
value -2, and the mutant clears it where the equalized value of state 2,
origin 0 and subset 0 takes that term. Subset 0 reads the slice A symbol
of the candidate slice register, which is +1 or -1 in every enabled cycle
but the first after reset, when it is 0, so the term for -2 is never
chosen there. ``scripts/mutant_proof.tcl`` proves it as
``sample_term_slice_a``: a copy of ``rtl/tcd_bm1d.sv`` clears the bit in the
select of state 2, origin 0 and subset 0 of every tile, and after the
outputs and registers steps of section 3.3 a step ``bm1d`` shows that
``tcd_bm1d`` with the mutant gives the same outputs and the same next value
of every register as the original whenever the slice A symbols in its
candidate slice register are odd (each register's loads cut to an input
that both copies share, two steps from zero). The ``slices`` step of
section 3.3 then carries the odd symbols on. The same mutant for subset 1
(``sample_term_slice_b``), whose slice B symbols may be -2, passes the
outputs and registers steps and fails ``bm1d`` with a counterexample, as it
must; ``make mutant-proof-case`` requires that::

    sample_term_slice_a: outputs, registers, bm1d, slices  no model found: SUCCESS!
    MUTANT PROOF PASS sample_term_slice_a                   (5:29)
    sample_term_slice_b/bm1d:                              model found: FAIL!
    MUTANT PROOF FAIL sample_term_slice_b: bm1d             (5:29)

Both were run on their own, one thread each, beside the layout runs.
``make mutant-proofs`` and ``make mutant-proof-case`` now take one more proof
each. The survivor of the earlier draw with the same number (a bit of
``below_next``, section 4) is not in this draw; its test stays in the bench.

6 The top's draw on the RTL of reset-1
======================================

The held core reset, the memories' run flag and the gates on the decision
ports (reset-1.rst) gave a new draw again. ``signoff run --only mutants``
on that RTL passed: 29 of 30 caught, 2 of them by a hang, 1 replaced by the
check's own proof of equivalence, and control 20 of 20 (2 by a hang), with
one survivor::

    PASS  mutants      2 of 2 items passed, 458 s
            note: survivor 24 (all): rtl/tcd_pkg.sv:141: u_tile1.u_bm1d.g_sample_term[0].u_sample_term.q[40] stuck at 0 in '{TERM_WIDTH{double & symbol[2]}} & terms[3]', in the logic of u_tile1.u_bm1d.g_state[2].g_origin[0].g_subset[0].g_part[0].part_left ...

It is the mutant of section 5 under a new number, and ``make
mutant-proofs`` proves it equivalent as ``sample_term_slice_a``; ``make
mutant-proof-case`` failed its three cases at their steps, as it must.
Three mutants of the draw lie in the new logic, and each was caught: the
memories' run flag inverted (17) by ``test=reset_window,case=drop``, and the
decision port gate of pair 1 stuck at 1 (12) and ``decision_valid``'s gate
stuck at 0 (103) by ``test=reset_coef_read``. The ring reset bench
(``tb/ring_reset``) is not one of the sign-off command's benches and does
not count here.

7 The top's draw on the RTL of reset-2
======================================

The held reset's chain of 23 registers and the ring side's synchronizer
(reset-2.rst) gave a new draw. ``signoff run --only mutants`` on that RTL
passed: 28 of 30 caught, 1 replaced by the check's own proof of
equivalence, and control 20 of 20, with two survivors::

    PASS  mutants      2 of 2 items passed, 308 s
            note: survivor 11 (all): rtl/tcd_core_reset.sv:48: 'waiting[HELD_EDGE-1] | stage2' stuck at 0, in the logic of u_reset_sync.held
            note: survivor 24 (all): rtl/tcd_pkg.sv:141: u_tile1.u_bm1d.g_sample_term[0].u_sample_term.q[40] stuck at 0 ...

Survivor 24 is the mutant of section 5, proved equivalent by ``make
mutant-proofs`` as ``sample_term_slice_a``. Survivor 11 holds the register
``held`` at 0, so the held reset asserts at the fall of ``rst_n`` with the
second stage, as the immediate reset does. It is not equivalent: the core's
registers then clear at the fall, and a window capture cut by the reset
loses the words due at the 23 edges after it. No test of the sign-off
command's bench cuts a capture and reads those words back. The project's
window bench (``tb/reset_window``, in ``make test``) does, and ``make
reset-window-case`` applies the mutant as ``tests/cases/held_reset_at_fall.patch``
and requires the bench to fail on the words (276 failed checks in 3 of 3
trials, reset-2.rst). That bench is not one of the sign-off command's
benches and does not count in its figure.
