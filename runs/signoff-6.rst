..
   ---------------------------------------------------------------------------
   signoff-6.rst : the top's repair round through one whole sign-off run and
   the project's scripts
   ---------------------------------------------------------------------------

Signoff-6: the top after its repair round
=========================================

Stage: the ``eco`` variant of the top, written by ``make top-eco-round`` on
top-20's final database (``runs/eco-3.rst``), in the build folder, with the
tile-15 views as rebuilt (``runs/signoff-4.rst``). Commands, from the
project's root at commit 9d933cf:

::

    signoff run signoff/tcd_tile.toml --only drc,lvs -j 2 --out build/signoff/tcd_tile.decks
    signoff run signoff/tcd_top.toml -j 4 --out build/signoff/tcd_top.full6
    make flat-timing clock-skew scan-shift-top check-floorplan-final handoff-top

The top's run is one whole run, every check, in 45 minutes (DRC the last
to end). It is not ``make signoff`` from a clean checkout: the databases are
the build folder's, and the pending list was that of commit 9d933cf, with
rows for electrical and LVS under which nothing failed any more.

The tile's DRC and LVS first
----------------------------

The top's LVS takes the tile as clean only from a run in which DRC and LVS
passed on the same GDS file. The tile's GDS had been written again since
its sign-off run of signoff-4 (same layout, new file; its SHA-256 differs),
so signoff-5 stopped at ``inside/tcd_tile``. The tile's DRC and LVS ran
again on the current file: both pass (DRC 14 minutes, LVS 298 s). ``make
signoff`` now runs the tile's sign-off before the top's (commit 9f323a3).

Top verdicts
------------

::

    PASS  lock, design, size, placement, antenna, structure, equiv, crossings, grid, parasitics,
          corners, rtl, routing, power, macros, bench (16 of 16), constrained, clocks, sdc,
          exceptions, ir, coverage (3 of 3), gatesim (24 of 24), mutants (2 of 2), drc, goals (5 of 5)
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row tcd_top:electrical: remove the row
    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -2.2279 ns (at least 0),
                 u_select.g_pair[3].u_candidate.q[81]$_DFF_PN0_/Q to
                 u_acs.g_tile_decision[0].u_tile_decision.q[12]$_DFF_PN0_/D; 809 of 7414 endpoints
                 miss, by 795.7 ns in all
    FAIL  lvs          11 of 12 items passed
            fail pending/*: nothing fails under the pending row tcd_top:lvs: remove the row
            note: black boxes, not checked inside: tcd_tile (passed in build/signoff/tcd_tile.decks/report.json)
    OPEN  levels       0 of 1 items passed (the tile has no passing run of its own)
    OPEN  record       runs/signoff.csv has no row for tcd_top
    SIGNOFF FAIL tcd_top (not signed off): 26 passed; failed: lvs, electrical; open: slack, levels, record

The two FAIL lines are pending rows under which nothing fails: the rows
``tcd_top:electrical`` and ``tcd_top:lvs`` are removed from
``signoff/pending``, and with that list the verdict is OPEN on slack,
levels and record.

Against signoff-5 (top-20, base variant):

==========================================  ======================  ======================
Figure                                      signoff-5               signoff-6 (eco-3)
==========================================  ======================  ======================
Setup, func, slow (ns)                      -2.2323 (828 of 7,414   -2.2279 (809 of 7,414
                                            endpoints, -819.3)      endpoints, -795.7)
Hold, worst over modes and corners (ns)     -0.033 (fast)           +0.029 (fast)
Hold at slow / typical (ns)                 +0.034 / -0.014         +0.108 / +0.060
Electrical: slew, capacitance, ports        2, 6, 10 over           0, 0, 0
LVS                                         inside/tcd_tile error   passes
Placed cells, cell area                     43,772; 624,838 um2     43,885; 626,376 um2
Power at typical, workload (mW)             70.60, 132,615 pins     70.68, 100% of
                                                                    132,836 pins
IR drop, VDD / VSS                          0.235% / 0.132%         0.234% / 0.128%
DRC (kit deck, 862 rules)                   0                       0
==========================================  ======================  ======================

The remaining setup miss is the ACS loop's depth (0.51 ns of clock to
output and 8.0 ns of loop logic against the 6.7 ns that the period leaves),
which the repair round leaves alone. The worst hold now runs from a ring
command register into ``u_sram2``'s address at fast (+0.029 ns).

Project scripts on the repair round
-----------------------------------

::

    flat_timing slow setup_wns=-2.228 setup_tns=-887.190 hold_wns=0.108 hold_tns=0.000 across_setup=-0.725 across_hold=0.622 unannotated=0 result=missed parasitics=spef
    flat_timing fast setup_wns=2.236 setup_tns=0.000 hold_wns=0.029 hold_tns=0.000 across_setup=2.392 across_hold=0.142 unannotated=0 result=met parasitics=spef
    clock_skew slow registers=6715 insertion=3.890 skew=0.450 unannotated=0 result=PASS parasitics=spef
    clock_skew fast registers=6715 insertion=1.667 skew=0.181 unannotated=0 result=PASS parasitics=spef
    scan: 24 chains, 6828 flops, 276 to 286 long, 3.5% apart, limit 10%
    SCAN PASS 24 chains
    check_floorplan (top): passed; (tile): FAIL utilization 51.4% of the core from synthesis, target 58%

So flat timing misses on setup only: -2.228 ns at slow (the ACS loop) and
-0.725 ns across a tile boundary (``u_acs.g_tile_decision[3]`` into tile 3's
partial tail; -0.839 ns on top-20), with ``sample_valid`` to tile 1's
farthest clock gate at -0.457 ns. Hold is met at both corners (+0.108 ns
slow, +0.029 ns fast; -0.024 ns fast on top-20). The clock tree is as
routed in top-20 (the round leaves clock nets alone). The floorplan check
of the final databases now checks both levels before failing (commit
9f323a3); the top's items all pass.

``make handoff-top`` wrote every view of the top from the repair round and
read each back without a mismatch; its timing reports agree with the
sign-off run (slow func setup -2.228 ns, hold +0.108 ns slow, +0.029 ns
fast).

Not run
-------

* ``make signoff`` from a clean checkout with an empty build folder, and
  the release bars: see the run table for the release run.
* The tile's own whole run on this GDS: it stays as in signoff-4 (OPEN on
  setup, the outline goal and the record).
