..
   ---------------------------------------------------------------------------
   tile-18.rst : partial tails ahead of the decisions, sample terms
   ---------------------------------------------------------------------------

Tile-18: partial tails formed ahead of the decisions
=====================================================

Stage: synthesis and placement (``3_5_place_dp``) of the tile, on four
threads, in scratch build folders, with the committed flow settings and
``ABC_AREA`` given on the command line. The constraints are a scratch copy of
``constraints/tcd_tile.func.sdc`` and ``tcd_tile.flow.sdc`` with the crossing
budgets of the redesigned top: ``acs_decision`` at the pin by 1.0 ns (1.4
before) and ``cand_metric_a``/``cand_metric_b`` required at the pin 5.25 ns
after the clock (5.8 before). Every other port is as committed. The flow and
the placement figures below carry 0.30 ns more setup uncertainty, which
models the skew and derate of the tile's tree before the tree is built. The
synthesis figures are from ``sta`` on ``1_2_yosys.v`` with the scratch
constraints and 0.22 ns, ideal clock, slow Liberty. The committed
constraints are unchanged. Each run is named after its build folder. The
placed RTL of ``v7`` is that of commit dd37f78 but for the layout of one
port list and an unused package constant.

1 Cause
-------

Signoff-4 and tile-17 leave three groups of setup misses at sign-off:
-0.70 ns from the active coefficients through the partial tail, -0.50 ns
from the candidate slice registers to ``cand_metric_b``, and -0.45 ns from
``acs_decision``. Under the new budgets the committed RTL (run ``abc1``)
places as follows.

::

    coef_to_tail       -0.028  u_coeff.u_active.q[36] -> u_tail.u_partial_tail.q[178]
    slice_to_cand      -0.899  u_bm1d.u_candidate_slice.q[42] -> cand_metric_a[43]
    acs_decision_to_cand -0.049  acs_decision[18] -> cand_metric_a[64]
    worst slack max -0.90, tns max -40.27

The partial tail's path holds the coefficient's fanout tree (0.65 ns), the
tap product, five carry-save rows in a chain, the decision's select of the
far rows and of the newest symbol, the tap-3 and tap-2 products of the
selected symbols, two more rows and the prefix adder. ABC's area mapping
turns each prefix adder into a chain of about twenty two-input gates (2.1 ns
for 14 bits in isolation, against 1.3 ns for the same tree with its group
generates kept as nets). The decision passes a symbol select, a product, two
rows and that adder.

The candidate path starts at the candidate slice register, forms the tap-1
product of the slice (0.5 ns), adds it to the sample and the partial tail in
one carry-save row (0.3 ns), and only then starts the slicers and metrics.
The metrics then pass the decision's select, whose last gate drives the
long wire to the pin block.

2 ABC script
------------

The tile was synthesized with each ABC script and placed (runs ``abc1``,
``ABC_AREA=1``, and ``abc0``, ``ABC_AREA=0``). Cell area is the flow's design
area after the ABC buffers are removed, before scan replacement; cells are
counted in ``2_1_floorplan.odb``. Slack is in ns.

=====================================  ==============  ==============
Figure                                 ``abc1``        ``abc0``
=====================================  ==============  ==============
Synthesis, coefficients to tails       +1.853          -1.075
Synthesis, slices to ``cand_*``        +0.566          -1.338
Synthesis, ``acs_decision``            +1.390          -0.826
Placement, coefficients to tails       -0.028          -1.932
Placement, slices to ``cand_*``        -0.899          -1.745
Placement, ``acs_decision``            -0.049          -1.848
Placement WNS / TNS                    -0.90 / -40.27  -1.93 / -258.06
Synthesized cells, with ABC buffers    22,308          26,152
Cells without ABC buffers              20,063          18,350
Cell area without ABC buffers (um2)    216,529         242,489
=====================================  ==============  ==============

The speed script is worse in every group and 12% larger, so ``ABC_AREA = 1``
stays. On the redesigned RTL below it is again worse at placement (run
``v6abc0``: -1.04, -2.01 and -0.32 ns in the three groups, 302,509 um2
against 268,384 um2).

3 Fix
-----

Partial tails (``tcd_tail``). For each predecessor ``x`` and subset bit, taps
4 to ``TAPS`` are summed from the survivor of ``x`` in three rows of a
balanced carry-save tree, and tap 3 from its origin slice joins in a fourth
row. The tap-2 product of each slice of each candidate of ``x`` is formed
beside them. The decision then selects one of eight row pairs and one of
eight tap-2 products, one-hot, and one carry-save row and a prefix adder end
the cycle. Each prefix adder keeps its group generates as nets
(``(* keep *)``) so that ABC keeps the tree. The decision passes one AND-OR
level, one row and the adder, and no product. ``PSUM`` holds the same values
as before.

Candidates (``tcd_bm1d``). The sample register ``YT`` and the four delayed
copies of tap 1 are replaced by ``YTERM``: the sample less the tap-1 product
for each of the five symbol values, formed from the sample pin and the
active tap 1 one enabled cycle ahead, in two copies of 55 bits. Each
candidate selects its entry by its slice, and the slicers start from that
entry and ``PSUM`` with no product and no carry-save row. The five sums and
the slicers' two seven-bit prefix trees keep their group generates as nets
for the same reason as the tail's adders. A commit reaches tap 1 one enabled
cycle after taps 2 and up, as before (the specification, section 4.4).

Coefficients (``tcd_coeff``). The active set keeps its form. Product-ready
negated copies of the active set, formed from the shadow set at the commit,
were built and placed (run ``v3b``) and gave the same slack as plain
products with the sign in a carry slot (run ``v3c``: +0.200 against +0.197 ns
to the tails) for 11,000 um2 more, so they are not kept.

Register and net names used by the flow and the scripts are unchanged:
``u_coeff.u_active``, ``u_tail.u_partial_tail``, ``u_bm1d.u_candidate_slice``,
``u_survivor.u_survivor``. The removed banks are ``u_sample`` (the tile's
sample copies) and ``u_coeff.g_delayed[*].u_delayed``; the new bank is
``u_bm1d.g_sample_term[0..1].u_sample_term``. The survivor unit no longer
has the ports ``next_origin_slice`` and ``newest``. The tile's ports are
unchanged.

4 Results
---------

The following table gives the worst slack of each group in ns, before
(``abc1``) and after (``v7``, the committed RTL). Placement figures are on
``3_5_place_dp.odb`` with placement parasitics; ``3_4`` is the placement
before the flow's sizing round, which stops at zero slack.

======================================  =======  =======  =======  =======  =======  =======
Group                                   Synthesis         Placement 3_4     Placement 3_5
--------------------------------------  ----------------  ----------------  ----------------
                                        before   after    before   after    before   after
======================================  =======  =======  =======  =======  =======  =======
Coefficients to partial tails           +1.853   +1.438   -0.057   +0.179   -0.028   +0.099
Candidate slices to ``cand_*``          +0.566   +0.187   -1.139   -0.855   -0.899   -0.452
``acs_decision`` to ``cand_*``          +1.615   +1.606   -0.133   +0.155   -0.049   +0.182
``acs_decision`` to registers           +1.390   +2.018   +0.016   +0.133   +0.009   +0.063
``sample`` to registers                 +5.235   +3.061   ..       +1.933   +3.848   +1.920
``coef_addr`` to ``coef_rdata``         +1.054   +0.943   -0.379   -0.362   -0.247   -0.244
======================================  =======  =======  =======  =======  =======  =======

The flow's report after placement gives -0.90 / -40.27 ns before and the
following after (``v7``).

::

    worst slack max -0.45
    tns max -10.98
    slice_to_cand  -0.452  u_bm1d.u_candidate_slice.q[78] -> cand_metric_b[60]

The coefficient and decision groups now meet with the model's 0.30 ns. The
candidate group gains 0.45 ns and still misses by 0.45 ns. Its path now
runs from the candidate slice register through the decode of the slice and
the select of the sample term (0.8 ns), the slicers (2.3 ns) and the
decision's select, whose last gate drives the long wire to the pin block
(1.3 ns). ``coef_rdata`` is as before, since its logic is unchanged.

The following table gives the tile's size before and after.

======================================  ===========  ===========
Figure                                  before       after
======================================  ===========  ===========
Synthesized cells, with ABC buffers     22,308       35,206
Synthesized area, with ABC buffers      238,593      393,247
Cells without ABC buffers               20,063       24,312
Cell area without ABC buffers (um2)     216,529      260,399
Flip-flops                              857          889
Scan chains by placement                286/286/285  297/297/295
Placed design area (um2, utilization)   290,841 64%  329,894 73%
======================================  ===========  ===========

The cell area without ABC buffers grows by 20%. The die of the committed
outline was used for every placement here, so the utilization rises.

5 Tried and not kept
--------------------

Each variant was placed as above. Slack in ns at ``3_5``.

- The partial tail summed in full for each predecessor, subset bit and
  slice, then selected (runs ``v1``, ``v2``): the decision passes the select
  alone, but the tail needs 32 adders, and with ABC's adder chains the tail
  group placed at -0.39 ns (``v2``).
- Tap 3 selected after the decision with two rows after the select
  (``v3c``): the decision group at +0.005, not kept for the row it saves.
- ``YTERM`` per candidate, 352 flops holding the entry that each slice
  selects, formed after the decision (run ``v6``): every group meets
  (coefficients +0.113, candidates +0.011, decision +0.133, flow WNS -0.18
  from ``coef_rdata``), but the tile then has 1,133 flops, three chains of
  378 against the limit of 300. A fourth chain changes the tile's ports.
- ``YTERM`` in one copy (``v7c1``, 835 flops): candidates -0.520.
- The slice A entry selected by the sign bit alone, relying on the zero
  terms after reset (``v8``): candidates -0.709.
- Repair with buffering after placement (``TCD_REPAIR_BUFFERING=1``) on
  ``v3c``: candidates from -0.166 to +0.005, other groups unchanged. The
  committed flow does not buffer there.

6 Checks
--------

The committed RTL passed the following, on this branch:

===============================================  ===========================================
Check                                            Result
===============================================  ===========================================
``make bench`` (top, locked bench)               PASS, 16 of 16 runs
``make bench-tile``                              PASS, 13 of 13 runs
``make coverage``                                PASS, top 186 of 190 lines, 94 of 97
                                                 branches; tile 17 of 17 lines, 10 of 10
``make mutants``                                 PASS, top 30 of 30 and 20 of 20; tile 29
                                                 of 30 (2 proved equivalent) and 20 of 20
``make mutant-proofs``                           PASS, ``partial_tail_reset`` and
                                                 ``tap2_slice_a``
``make mutant-proof-case``                       PASS, both cases give a counterexample
``make four-state``                              PASS, 1028 decisions
===============================================  ===========================================

The tile's one survivor is the lost reset of ``u_tail.u_partial_tail``
slice 2 (``rtl/tcd_bank.sv:46``), the same slice that the proof
``partial_tail_reset`` covers. The proof ``tap2_slice_a`` mutated the tap-2
product of the old merge, which no longer exists. Its case in
``scripts/mutant_proof.tcl`` now mutates the same bit of the tap-2 product
of predecessor 3, subset bit 0 and slice A, which the decisions after reset
never choose while the slice A symbols are zero. Its ``tail`` step assumes
odd slice A symbols at all sixteen candidate slice inputs of ``tcd_tail``,
and its ``tail_inputs`` step proves them from the candidate slice register.
The counter case ``tap2_slice_b`` mutates the slice B product the same way
and now fails in its ``tail`` step alone, where it failed in ``registers``
too: the first decisions after reset do not choose predecessor 3 within the
four steps of that proof. The steps of ``tap2_slice_a`` all pass.

::

    proof outputs: pass
    proof registers: pass
    proof tail: pass
    proof slices: pass
    proof tail_inputs: pass
    MUTANT PROOF PASS tap2_slice_a
    MUTANT PROOF FAIL partial_tail_reset_0: outputs, registers
    MUTANT PROOF FAIL tap2_slice_b: tail
    mutant-proof-case: both mutants were caught

7 Not run
---------

The clock tree, routing, the sign-off command on a routed tile and the
hand-off views were not run. No figure here includes a built tree; the
0.30 ns stands in for it. The die was not resized for the larger tile. The
top was not synthesized or placed with the new tile.
