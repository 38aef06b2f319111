..
   ---------------------------------------------------------------------------
   release-1.0.rst : make signoff from an empty build folder, and the release
   bars on both levels
   ---------------------------------------------------------------------------

Release 1.0: commit 479ca2a
===========================

Release 1.0 names commit 479ca2a. It is not signed off: both levels have
open items, listed in ``signoff/pending`` and in the README.

How it was built
----------------

1. A clean clone of the repository at commit 918fe13, its ``build`` a link
   to an empty folder, ran ``make top-final`` (the tile to GDS and its
   views, then the top to GDS) from 09:09 to 12:48: 219 minutes. The flow's
   files (the levels' configurations and hook scripts, constraints, RTL,
   ``flow/flow.mk``'s build rules) are the same at 918fe13 and 479ca2a;
   the commits between change the repair round, the sign-off targets, the
   top's sign-off configuration, pending rows and records.
2. The same clone, moved to 479ca2a with ``git pull`` (a clean checkout, no
   local change), ran ``make signoff`` from 12:49 to 14:19 (89 minutes): the
   flow's stages were up to date and were not run again, but for the GDS
   merge of each level, which the flow's make repeats since it follows file
   dates; the top's repair round (48 minutes), the tile's sign-off run, then
   the top's run and the project's scripts side by side.
3. A second clean checkout of 479ca2a, in the project's own parent folder
   and with ``build`` linked to the same build folder, ran ``make -j 2
   release`` (``signoff run --release`` on each level) once ``make
   signoff`` had ended. It was placed there so that the lock check finds
   the locked limits to compare; in the first clone, outside that folder,
   ``make signoff``'s runs print lock N/A ("nothing was compared").

The rebuild repeats the build folder's databases exactly: the tile's final
netlist, DEF, SPEF, LEF and slow Liberty, the top's (top-20) final netlist,
DEF and SPEF, and the repair round's (eco-3) final netlist, DEF and SPEF
equal those of the runs recorded in ``runs/tile-15.rst``, ``runs/top-20.rst``
and ``runs/eco-3.rst`` line for line (compared without their date lines).
The top's detailed route gave the same violation count in every pass as
top-20 (23,991, 8,536, 7,929, 1,365, 519, ...). The synthesized netlists
differ only in the source paths of their attributes.

``make signoff``
----------------

::

    signoff-tile: SIGNOFF OPEN tcd_tile (not signed off): 25 passed; open: slack, goals, record; not applicable: lock, frozen, macros, rebuilt, levels, faults
    signoff-top: SIGNOFF OPEN tcd_top (not signed off): 27 passed; open: slack, levels, record; not applicable: lock, frozen, rebuilt, faults
    flat-timing: make[1]: *** [flow/hierarchy.mk:69: flat-timing] Error 1
    clock-skew: clock-skew: PASS
    scan-shift-tile: SCAN PASS 3 chains
    scan-shift-top: SCAN PASS 24 chains
    check-floorplan-final: make[1]: *** [flow/flow.mk:145: check-floorplan-final] Error 1
    failed: flat-timing check-floorplan-final
    real    89m13.560s

The figures equal signoff-6's (``runs/signoff-6.rst``): the top's setup
-2.2279 ns at slow, hold +0.029 ns at fast, power 70.68 mW, IR drop 0.234%,
DRC 0; the tile's as in signoff-4 (setup -0.70 ns, outline goal 463,325
um2). The flat timing misses setup at slow (-2.228 ns, -0.725 ns across a
tile boundary) and meets hold at both corners; the floorplan check fails on
the tile's utilization (51.4% against 58%) and passes every item of the
top's. Clock skew 0.450 ns and insertion 3.890 ns at slow (0.181 and 1.667
ns at fast) pass, and every chain of both levels shifts.

Release bars
------------

::

    make -j 2 release    (signoff run --release -j 8 on each level; 12 min 47 s, side by side)

    tcd_tile: PASS lock, design, size, placement, structure, antenna, crossings, grid, parasitics,
              corners, electrical, equiv, bench (13 of 13), lvs, routing, coverage, power, rtl, drc,
              gatesim (20 of 20), ir, mutants, constrained, clocks, exceptions, sdc
    FAIL  slack        39 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.70084 ns, u_coeff.u_active.q[51]$_DFF_PN0_/Q to
                 u_tail.u_partial_tail.q[27]$_DFF_PN0_/D; 83 of 1772 endpoints miss, by 21.29 ns in all
            fail output_setup/func/slow_1p08V_125C: -0.49659 ns, u_bm1d.u_candidate_slice.q[42]$_DFF_PN0_/Q
                 to cand_metric_b[71]; 57 of 196 endpoints miss, by 9.616 ns in all
            fail output_setup/shift/slow_1p08V_125C: -0.49666 ns, the same path
    FAIL  goals        fail die_area_um2: 4.6333e+05 (at most 4.27e+05)
    ERROR record       runs/signoff.csv has no row for tcd_tile
    SIGNOFF FAIL tcd_tile (not signed off): 26 passed; failed: slack, goals, record;
          not applicable: frozen, macros, rebuilt, levels, faults

    tcd_top:  PASS lock, design, size, placement, antenna, structure, grid, crossings, parasitics,
              electrical, equiv, corners, macros, bench (16 of 16), lvs, routing, coverage, rtl,
              exceptions, constrained, clocks, sdc, drc, power, gatesim (24 of 24), ir, mutants, goals
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -2.2279 ns, u_select.g_pair[3].u_candidate.q[81]$_DFF_PN0_/Q
                 to u_acs.g_tile_decision[0].u_tile_decision.q[12]$_DFF_PN0_/D; 809 of 7414 endpoints
                 miss, by 795.7 ns in all
    FAIL  levels       fail tcd_tile: build/signoff/tcd_tile/report.json says OPEN
    ERROR record       runs/signoff.csv has no row for tcd_top
    SIGNOFF FAIL tcd_top (not signed off): 28 passed; failed: slack, levels, record;
          not applicable: frozen, rebuilt, faults

Under the release bars the lock check compares (PASS on both levels); a
pending row opens nothing, so each open item fails. The top's power under
the release bars counts each tile with the 29.43 mW of the tile's own run:
188.4 mW for the whole partition at typical on the bench's sustained
workload, 100% of 132,836 pins of the top annotated; the top's own share is
70.68 mW. Its DRC ran the kit's main rules (590), not the extra ones, which
a release of over 10,000 cells leaves out; the whole run of signoff-6 ran
all 862 and found nothing. IR drop 0.234% on VDD, 0.128% on VSS. Hold is
met everywhere (+0.029 ns at fast).

``make handoff-tile handoff-top``, run from the release checkout on the
same build folder after ``make signoff``, wrote and read back every view of
both levels in 6 minutes 26 s; its timing summaries equal those of the
views recorded in signoff-4 and signoff-6.

Open items of the release
-------------------------

Each is a row of ``signoff/pending``, after three attempts:

- tcd_top setup: -2.23 ns at slow on the ACS loop (8.0 ns of loop logic
  against 6.7 ns), runs/signoff-6.rst.
- tcd_tile setup: -0.70 ns inside (active coefficients to partial tails) and
  -0.50 ns at the ``cand_metric_b`` output budget, runs/signoff-4.rst.
- tcd_tile outline goal: 463,325 um2 against 427,000 um2; the tile starts
  at 51%, not the specification's 58%, runs/tile-16.rst.
- tcd_top levels: the tile has no passing run of its own.
- The record rows of both levels: ``runs/signoff.csv`` is written once a
  level passes.

The project's own scripts add: flat timing misses setup (-2.228 ns, -0.725
ns across a tile boundary), and the floorplan check fails on the tile's
utilization.
