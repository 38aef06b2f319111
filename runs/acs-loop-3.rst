..
   ---------------------------------------------------------------------------
   acs-loop-3.rst : the ACS loop compared on its path metrics
   ---------------------------------------------------------------------------

ACS loop compared on its path metrics
=====================================

The top misses setup by 2.23 ns at sign-off on the ACS loop
(``runs/signoff-7.rst``). On the branch metric side the loop ran three carry
chains in series (the 2D sum, the 4D sum and the three-operand difference
of each compare), and on the state metric side a spread subtraction fed
every compare (``runs/acs-loop-2.rst``). The loop now forms each
candidate's path metric once, as the state metric of its origin plus its
two 2D metrics in one sum, and compares the path metrics of each pair of
candidates by a two-operand prefix comparator. No 4D sum and no spread is
carried out on its own. The path metric registers take the same sums as
before, so the compare reads what they store. At synthesis the loop arrives
at 4.531 ns against 5.607 ns, on 16% less cell area.

All runs below are the loop alone (``flow/acs_loop``), four threads each,
at most two at a time. Synthesis figures come from a session of OpenSTA on
the synthesized netlist with ABC's buffers, the slow Liberty alone
(1.08 V, 125 C), ideal clocks and no wires, as in ``runs/acs-loop-2.rst``.
Placement and tree figures come from a session of the slow corner alone on
the stage's database and constraints with placement parasitics, propagated
clocks after the tree. WNS and TNS are taken over the D pins of the
registers, which leaves out the reset's recovery checks on the unbuffered
reset net of the synthesized netlist.

1 ABC script
------------

Every flow maps with ``ABC_AREA = 1`` (the platform's area script:
``strash``, ``dch``, ``map -B 0.9``, then buffering and sizing). The speed
script (``ABC_AREA = 0``: ``&syn2``, ``&if -g``, ``&nf`` rounds) was run on
the loop as it stood at df3d26b, with the loop flow's settings otherwise
unchanged, its core then 705.60 x 703.08 um (runs abc-area and abc-speed).
The following table gives both.

=====================================================  ==================  ==================
Figure                                                 ``ABC_AREA = 1``    ``ABC_AREA = 0``
=====================================================  ==================  ==================
Synthesis: loop arrival (ns)                           5.607               6.450
Synthesis: cells / cell area with ABC's buffers (um2)  33,740 / 435,578    32,308 / 424,842
ABC buffers removed at the floorplan                   7,058               9,887
Cells / cell area without ABC's buffers (um2)          26,682 / 313,204    22,421 / 303,513
Placement: loop WNS / TNS (ns)                         -0.095 / -1.38      -1.881 / -272.67
Placement: cell area (utilization)                     349,960 (71%)       396,229 (80%)
=====================================================  ==================  ==================

The speed script saves 3.1% of the cell area without buffers, but the loop
arrives 0.84 ns later at synthesis and 1.79 ns later at placement, where
the cells it leaves need 13% more area after repair. The area script is
kept, so its cost is those 9,691 um2 before placement.

2 Forms tried
-------------

Each form was synthesized in the loop flow with the area script and
measured as above. Placement used a core sized so that the cells without
ABC's buffers start at 60%, with the plain constraints. The last column is a
probe, not a flow step: ``repair_timing -setup -setup_margin 2.0`` on the
placed database, not legalized, and the slack it reaches. The following
table gives the forms in the order they were tried.

=====  ==============================================================  =========  ==========  =========  ========
Form   Branch metric and compare                                       Synthesis  Cell area   Placement  Probe
                                                                       (ns)       (um2)       WNS (ns)   (ns)
=====  ==============================================================  =========  ==========  =========  ========
main   2D and 4D sums, spread, three-operand difference                5.607      435,578     -0.168     +0.720
v1     same sums, spread less a bias of 127, 8-bit carry-save compare  5.179      474,935     -0.375     +0.821
       with the spread's upper two bits taken apart
v2a    4D sums as sum and carry rows from a 4-to-2 reduction, spread   8.278      1,099,155   ..         ..
       as a fifth row, 10-bit prefix sign
v2b    as v2a, both state metrics as rows in place of the spread       8.716      814,701     ..         ..
v3     v1 with each 4D sum from a 4-to-2 reduction and a prefix adder  5.301      451,664     -0.085     +0.844
v4     v1 with the 2D sums formed before the select                    5.237      592,472     -0.190     +0.759
v6     v2a with the bias and 8-bit compare of v1                       4.970      608,958     -0.699     +0.373
v7     v6 with 4-to-2 compressors of depth three                       8.252      868,617     ..         ..
v10    main's sums, then path metrics compared by a prefix comparator  4.714      322,637     -0.432     +0.618
v11    path metric from the state metric and both 2D metrics in one    4.531      296,947     -0.261     +0.696
       sum, then compared as in v10 (kept)
v12    path metric from the state metric and all four 1D metrics       5.149      309,538     ..         ..
=====  ==============================================================  =========  ==========  =========  ========

Cell areas are with ABC's buffers. Forms v1, v10 and v11 were proved equal
to main register by register with ``flow/acs_loop/equiv.sh``, v3 in all its
registers (its internal spread differs from main's by the bias). The proofs
of v6 and v2b were stopped unfinished after 20 and 48 minutes, and the
other forms were not proved.

The carry-save forms shorten the logic but multiply it. Each of the 224
compares then reduces five or six rows, against one row per candidate in
v11. ABC sizes and buffers against the Liberty's wire-load model, which it
picks by the mapped area (``50k`` from 190,512 um2, ``100k`` from 317,520
um2). In a session of yosys and ABC outside the flow, main maps to 210,046
um2 and v6 to 313,085 um2 before buffering, both on ``50k``. The larger
forms get more and larger buffers, and v7 spent 456,813 um2 on them and
arrived at 8.252 ns. The same forms lose again at placement, where v6's 41%
more cell area gives the worst slack of all after the probe's repair.

v11 takes the opposite way. Each candidate's path metric is formed once,
as the path metric register needs it anyway, and each compare is a
two-operand comparator with no sum bits. The compares no longer carry the
branch metrics, so the 4D sums and the spread go away. On the placed loop
the forms differ by little more than their noise. The probe's slack spans
+0.62 to +0.84 ns for every form but v6, because the clock to output, the
select with its wires and the winner's fanout into the decision copies
take about 2 ns in each of them.

The following table splits the synthesized path of v11, from
``u_acs.g_pair_choice[0].u_choice.q[48]`` to
``u_acs.g_tile_decision[0].u_tile_decision.q[1]``, by part.

=================================================================  =========
Part                                                               Time (ns)
=================================================================  =========
Clock to output and the choice's fanout (``buf_8``, ``inv_16``)    0.469
One-hot select and its fanout (``buf_4``, 6 loads)                 0.453
2D sum, then the path metric from it and the state metric          2.500
Path metric fanout to seven compares (``buf_8``)                   0.168
Compare, prefix comparator of two path metrics                     0.609
Winner AND (``nor2_2``, 8 loads) and the tile decision OR          0.332
Arrival at D                                                       4.531
=================================================================  =========

3 Change
--------

``tcd_bm4d`` gives the 2D metrics of each origin (``front_metric`` for pairs
0-1 and ``back_metric`` for pairs 2-3) in place of the 4D branch metrics.
``tcd_acs`` takes them, forms ``next_path_metric`` as the state metric plus
the two 2D metrics of the candidate's branch and half, and sets each
``beats`` from ``path_less``, the modulo order of ``tcd_pkg::less`` with a
prefix tree for the one carry it needs. ``tcd_top`` and the loop's wrapper
connect the two buses in place of ``branch_metric``. ``tcd_select`` and every
register name are unchanged. The compare variant of ``runs/acs-loop-2.rst``
(``flow/acs_loop/csa``) read the removed ``branch_metric`` and is dropped
with the flow's ``ACS_VARIANT`` switch.

The loop flow's core is sized from the new synthesis: 263,021 um2 of cells
without ABC's 2,494 buffers fill 60% of a 662.40 x 665.28 um core.
``PLACE_DENSITY`` stays at 0.70.

4 Proof and benches
-------------------

``flow/acs_loop/equiv.sh`` reads the loop at df3d26b and in the working
tree, checks that both hold the same 14 register banks by name and proves
every register, output and same-named signal equal (yosys ``equiv_make``,
``equiv_simple``).

::

    flow/acs_loop/equiv.sh
    registers matched by name: 14 banks
      Of those cells 13932 are proven and 0 are unproven.
    LOOP EQUIVALENT                                             (89 s, exit 0)

    flow/acs_loop/equiv.sh df3d26b build/acs_loop/mutant build/acs_loop/equiv_mutant
    registers matched by name: 14 banks
      Of those cells 13484 are proven and 448 are unproven.
    LOOP NOT PROVEN                                             (196 s, exit 1)

The mutated copy held ``group_generate[0] = group_generate[0]`` in place of
``group_propagate[0]``, which turns every tie into a win for the later
candidate. It was made in the build folder and is not kept.

The following table gives the function checks on the new RTL.

=======================  ===========================================================
Command                  Result
=======================  ===========================================================
``make bench``           PASS, 16 of 16 items; latency 19 enabled cycles, 1 symbol
                         per enabled cycle, 23,852 cycles (55 s)
``make coverage-top``    PASS, lines 98.01% (197 of 201), branches 96.774%
                         (90 of 93); the misses are in ``tcd_lms`` and
                         ``tcd_reset_sync``, outside the loop (78 s)
``make mutants-top``     PASS, 30 of 30 caught (2 others proved equivalent), 20 of
                         20 control mutants caught; none survives (221 s)
``make bench-tile``      PASS, 13 of 13 items, with the four tiles tested in the top
                         (51 s)
``make four-state``      FOUR-STATE PASS, no unknown control output after reset
                         (1,028 decisions, Icarus, 116 s)
``make mutant-proofs``   MUTANT PROOF PASS for both tile mutants kept as proved
                         equivalent in the top (7 min)
=======================  ===========================================================

The lock check was not applicable in the working tree (no ``../shared/lock``
beside it).

5 The loop placed alone, with and without the placement model
---------------------------------------------------------------

Before the tree the loop's clock is ideal, while at sign-off its capture
clock reached the worst endpoint 0.46 ns before the launch clock reached
its start, derates included. ``flow/acs_loop/placement_model.sdc`` adds
those 0.46 ns to the setup uncertainty (0.68 ns in all) and is the loop
flow's ``SDC_FILE`` unless ``PLACEMENT_MODEL = 0``. The tree stage reads the
plain constraints again (``flow/common/cts.tcl``), so ``4_cts.sdc`` holds
0.22 ns. Both forms went through synthesis, floorplan, placement and the
tree with its repair, four threads each:

::

    make -C /opt/orfs/flow DESIGN_CONFIG=flow/acs_loop/config.mk WORK_HOME=WORK NUM_CORES=4 PLACEMENT_MODEL=1|0 synth floorplan place cts

main at df3d26b ran the same way with its core sized at 60% (758.40 x
763.56 um die). The following table gives the loop's WNS and TNS in ns,
each on its own constraints, with the utilization after the stage.

=========================================  ====================  ====================  ====================  ====================
Stage                                      main, plain           main, model           v11, plain            v11, model
=========================================  ====================  ====================  ====================  ====================
Synthesis (ideal clock, no wires)          +1.233 / 0            +0.773 / 0            +2.314 / 0            +1.854 / 0
Placement (3_5)                            -0.168 / -1.21 (67%)  -0.513 / -58.18       -0.261 / -8.23 (67%)  -1.387 / -99.72
                                                                 (70%)                                       (70%)
Placement, timed on the plain constraints  ..                    -0.053 / -0.21        ..                    -0.927 / -10.71
After the tree and its repair (4_cts)      -0.877 / -84.00       -1.754 / -377.08      -0.222 / -5.90 (76%)  -0.574 / -33.67
                                           (75%)                 (77%)                                       (79%)
=========================================  ====================  ====================  ====================  ====================

After the tree v11 misses by 0.22 ns with the plain constraints, against
0.88 ns for main, and TNS drops from -84.0 to -5.9 ns. The worst path runs
from ``u_acs.g_pair_choice[0].u_choice.q[20]`` to
``u_acs.g_pair_choice[3].u_choice.q[10]``: 6.886 ns of data path, launch
latency 1.720 ns, capture 1.556 ns, 0.069 ns of pessimism removed.

The model makes both forms worse after the tree, v11 by 0.35 ns and main
by 0.88 ns. With its 0.46 ns the timing-driven placement keeps more of its
repairs (70% against 67% after placement), and the tree's repair is then
legalized among more cells (77 to 79% against 75 to 76%). Timed on the
plain constraints, v11's placement with the model is 0.67 ns worse than the
placement without it. The model is kept in the loop flow as the default,
and this one pair of runs is all that was measured with it.

6 Not run
---------

The top was not built or signed off on the new RTL, so the 2.23 ns miss at
sign-off is not yet measured again. The tile's own logic is unchanged and
was not built again. Neither was routing of the loop alone, its fast
corner or hold at the fast corner. The placement probe's repair is not
legalized, and each form's placement is one run, so differences of about
0.2 ns between forms are within the placer's spread.
