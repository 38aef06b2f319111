..
   ---------------------------------------------------------------------------
   signoff-7.rst : the top's repair round with antenna repair at the tile's
   pins, through one whole sign-off run and the project's scripts
   ---------------------------------------------------------------------------

Signoff-7: the top after its repair round eco-6
===============================================

Stage: the ``eco`` variant of the top, written by ``make top-eco-round`` on
top-20's final database with the tile's inputs given a gate area
(``runs/antenna-1.rst``), in the build folder, with the tile-15 views as
rebuilt (``runs/signoff-4.rst``). Commands, from the project's root, each
target into its own log, side by side (the top's run on eight threads):

::

    make signoff-top                         # signoff run signoff/tcd_top.toml -j 8
    make antenna-strict-top                  # four threads
    make scan-shift-top
    make check-floorplan-final
    make flat-timing && make clock-skew
    make handoff-top                         # three jobs, after the above

The top's run is one whole run, every check, in 35 minutes (DRC the last
to end, 1,918 s). It is not ``make signoff`` from a clean checkout: the
databases are the build folder's, and the tile's sign-off run is that of
signoff-6 (its DRC and LVS on the same tile GDS file, which no step here
wrote again). The tile was not run again.

Top verdicts
------------

::

    PASS  lock, design, size, placement, antenna, structure, crossings, grid, parasitics,
          electrical (19 of 19), corners, equiv, constrained, clocks, rtl, sdc, exceptions,
          bench (16 of 16), coverage, routing, power, lvs, macros, ir, gatesim (24 of 24),
          mutants (2 of 2), drc, goals (5 of 5)
    OPEN  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -2.2277 ns (at least 0),
                 u_select.g_pair[3].u_candidate.q[81]$_DFF_PN0_/Q to
                 u_acs.g_tile_decision[0].u_tile_decision.q[12]$_DFF_PN0_/D; 809 of 7414
                 endpoints miss, by 796.9 ns in all
    OPEN  levels       0 of 1 items passed (the tile has no passing run of its own)
    OPEN  record       runs/signoff.csv has no row for tcd_top
    SIGNOFF OPEN tcd_top (not signed off): 28 passed; open: slack, levels, record;
          not applicable: frozen, rebuilt, faults

Against signoff-6 (eco-3):

==========================================  ======================  ======================
Figure                                      signoff-6 (eco-3)       signoff-7 (eco-6)
==========================================  ======================  ======================
Setup, func, slow (ns)                      -2.2279 (809 of 7,414   -2.2277 (809 of 7,414
                                            endpoints, -795.7)      endpoints, -796.9)
Setup, func, typical / fast (ns)            +1.159 / +2.262         +1.141 / +2.251
Hold, slow / typical / fast, both modes     +0.108 / +0.060 /       +0.108 / +0.060 /
(ns)                                        +0.029                  +0.026
Electrical: slew, capacitance, ports        0, 0, 0                 0, 0, 0
Cell area (um2)                             626,376                 626,382
Wire length (um)                            2,836,026               2,836,084
Power at typical, workload (mW)             70.68, 132,836 pins     70.68, 100% of
                                                                    132,837 pins
IR drop, VDD / VSS                          0.234% / 0.128%         0.234% / 0.128%
DRC (kit deck), LVS                         0, passes               0, passes
Strict antenna check                        FAIL (389.9 at tile     PASS (202.1 and 200.0
                                            2's ``enable``)         within 220)
==========================================  ======================  ======================

The project's scripts on eco-6
------------------------------

==============================  ===========================================================  ======
Script                          Result                                                       Verdict
==============================  ===========================================================  ======
``make flat-timing``            slow: setup -2.228 ns (TNS -888.4), across a tile boundary   FAIL
                                -0.697 ns (``u_acs.g_tile_decision[3]...q[9]`` into tile
                                3's partial tail), hold +0.108 ns; fast: setup met, hold
                                +0.026 ns; ``sample_valid`` to tile 1's farthest GATE pin
                                -0.458 ns
``make clock-skew``             slow: 6,715 registers, insertion 3.892 ns, skew 0.450 ns;    PASS
                                fast: 1.669 ns, 0.182 ns
``make scan-shift-top``         24 chains, 6,828 flops, 276 to 286 long, 3.5% apart          PASS
``make check-floorplan-final``  top passes; the tile fails its 58% start (51.4%)             FAIL
``make antenna-strict-top``     4 gate polygons over 200, none over 220                      PASS
==============================  ===========================================================  ======

The hand-off views of the top were written again from eco-6 (``make
handoff-top``); see the integration notes, section 10.

Repeat: ``make top-eco-round`` ran again on the same base database and
the same eight threads, after this record's runs. Its DEF, netlist and
fill-stage constraints are byte for byte those of the first round, and its
SPEF too apart from the ``*DATE`` line; its final slack line is the same.
The GDS file differs (the merge writes a new file each time; its layout
was not compared).

Not run here: ``make signoff`` from a clean checkout with an empty build
folder (last done for release 1.0 on eco-3, 219 minutes to the top's GDS
and 89 minutes of sign-off), the tile's sign-off run, and the release
bars.
