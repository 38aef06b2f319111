..
   ---------------------------------------------------------------------------
   antenna-1.rst : the strict antenna check, and the gates behind the tile's pins
   ---------------------------------------------------------------------------

Strict antenna check and the top's repair rounds eco-4 to eco-6
===============================================================

Why a check of its own
----------------------

The tile's abstract and the SRAM's carry no antenna values. The router's
antenna check therefore sees no gate behind their input pins, and the
sign-off command's antenna item says so ("not checked, for want of
ANTENNAGATEAREA in the LEF: the inputs of tcd_tile"). The sign-off
command's DRC runs the kit's antenna deck on the merged GDS, but that deck
decides once, over the whole net, whether a diffusion of more than
0.16 um2 (an antenna diode, or a driver's source and drain) protects a
gate, and then holds every layer to the protected limit, even where only a
higher metal joins that diffusion to the gate.

``scripts/antenna_strict.sh`` (``make antenna-strict``, part of ``make
signoff``) runs a copy of the kit's deck, written at run time, in which
each layer's ratio counts only the diffusion joined to the gate through
that layer and those below it. It lists every gate polygon over the kit's
unprotected ratio of 200 and fails on any over 220, the margin that the
sign-off command's notes on this kit allow for this reading of the deck
(``signoff help closing``, section ihp-sg13g2).

The check on the current databases
----------------------------------

==========================  ============  ================================================
GDS                         Time          Result
==========================  ============  ================================================
tile-15 (the tile)          3 min 44 s    PASS: no gate polygon over 200
eco-3 (the top, signoff-6)  12 min 44 s   FAIL: 6 gate polygons over 200, 2 over 220
==========================  ============  ================================================

The six polygons are three gates, two polygons each (tile 2 is mirrored,
so its local x is 537.60 um less the top's x less 1,144.80 um):

====================================================  ===================  =============
Gate                                                  Worst cumulative     Verdict
====================================================  ===================  =============
tile 2's input buffer on ``enable`` (``input49``),    389.9 at Metal4      over 220
at (1,375.0, 548.7) um
a gate inside ``u_sram2``'s macro, (1,664.3,          202.1 at Metal3      within 220
122.2) um
an input of ``u_acs.g_tile_decision[1].``             200.0 at Metal4      within 220
``u_tile_decision.q[4]``, (1,124.8, 507.2) um
====================================================  ===================  =============

The failing net (``net47388``) is the enable spine's branch from
``place47389`` at (849, 215) um to tile 2's ``enable``, to a feeder clock
gate and to ``place47388``. Its diode for tile 2 (``tile_antenna_728``)
lies 32.9 um from the pin. OpenROAD's own antenna check agrees once the
tile's inputs carry a gate area (0.1807 um2, see below): on eco-3 it finds
exactly this net, with a Metal4 partial ratio of 359.21 (the strict check:
389.9 cumulative, of which 30.7 below Metal4).

The same runs show the check failing on a bad input: the eco-3 GDS fails
it, and a report that is missing or cut short fails the summary ("report
unreadable"). The first run of the committed script failed so, since
KLayout wrote a relative report path into the GDS's folder; the script
now makes every path absolute.

Attempts 1 and 2: diodes in the row just below the tile row (not kept)
----------------------------------------------------------------------

Of the 228 tile input pins on eco-3, 86 had their nearest diode more than
20 um off: ``tile_antennas.tcl`` puts each 4 um below the tile row,
inside the keep-out that holds the pins' access clear, and legalization
carried them up to 112 um away under tile 2's pin block, where the rows
are fullest. ``flow/common/eco_diodes.tcl`` (in the round with ``make
top-eco-round TOP_ECO_DIODES=1``) adds a diode beside each tile input
whose nearest one lies beyond a reach, in the row just below the tile row,
which the keep-out overlaps by 0.22 um and placement therefore left empty.
The keep-out is made again from that row's top (3.78 um deep) and the
diode is held FIRM, out of the round's legalization.

eco-4: reach 20 um
    90 diodes (86 signal inputs and the four clock pins), with the round's
    38 buffers as in eco-3; routed clean. The strict check passed: 4
    polygons over 200, none over 220. But the decision copies' nets into
    tile 2, whose diodes lay 30 to 34 um off, detoured when rerouted
    through that row: the sign-off run failed ``electrical``
    (``u_acs.g_tile_decision[2].u_tile_decision.q[1]/Q`` drove 397.5 fF and
    ``q[9]`` 309.9 fF against 300 fF; slew 2.63 ns at ``eco_diode_46``
    against 2.507 ns), and the flat timing's worst path across a tile
    boundary fell from -0.725 to -1.611 ns. DRC passed with the diodes in
    that row; hold at fast +0.0148 ns.

eco-5: reach 40 um, signal inputs only
    31 diodes, all at tile 2 (``coef_*``, ``rst_n``, ``sample``,
    ``scan_en``, ``scan_in[0..2]``, ``test_mode``). Electrical passed,
    setup -2.2559 ns (816 endpoints, -806.8 ns), hold +0.0145 ns at fast,
    flat timing -2.256 ns with -0.829 ns across a tile boundary. The strict
    check failed as on eco-3 (389.9): the reach left out tile 2's
    ``enable``, whose diode lay 32.9 um off.

Both rounds add diodes by distance, not by what the antenna rule reads.

Attempt 3: the tile's inputs given a gate area in the round (eco-6)
-------------------------------------------------------------------

The round (``flow/common/eco.tcl``, ``TCD_ECO_BLOCK_GATE="tcd_tile
0.1807"`` in ``flow/eco.mk``) gives each of the tile's 56 signal inputs a
gate area on Metal1 before anything else, so that the round's own
``check_antennas`` and ``repair_antennas`` after its detailed route read
the gates behind the pins, layer by layer, with the drivers' and diodes'
diffusion where the router joins them. The tile's inputs meet
``sg13g2_buf_1`` to ``sg13g2_buf_16`` (and some of the tile's own diodes);
the smallest of those gates, 0.1807 um2 of ``sg13g2_buf_1``, reads no
ratio low.

The round (8 threads, ``make top-eco-round`` at the commit that records
this run) repeated eco-3 up to its first detailed route: the same 38
buffers, resizing and hold buffer, 232 nets rerouted clean. Its antenna
check then found 6 nets over the limit where eco-3's found 5; the sixth
is tile 2's ``enable``, and ``repair_antennas`` put ``ANTENNA_56`` on it at
(1,297.9, 521.6) um, about 60 um from the pin. After the second detailed
route the round's check, now reading the tile's inputs, finds no net over
the limit, and the router none.

::

    eco: 56 inputs of tcd_tile given a gate area of 0.1807 um2
    [INFO ANT-0002] Found 6 net violations.
    [INFO GRT-0015] Inserted 6 diodes.
    [INFO ANT-0002] Found 0 net violations.
    eco: 0 router violations
    eco after  setup  -1.821 ns (tns -563.097)  hold   0.045 ns (tns    0.000)  slew 44  cap 0

=====================================  ===================  ===================  ===================
Figure                                 eco-3                eco-6                (run)
=====================================  ===================  ===================  ===================
Strict antenna check                   FAIL: 2 polygons     PASS: 4 polygons     ``make
                                       over 220 (389.9)     over 200, none       antenna-strict-top``
                                                            over 220
Flow: setup / TNS (ns)                 -1.821 / -562.4      -1.821 / -563.1      round's log
Flow: hold (ns), slews, capacitance    +0.045, 44, 0        +0.045, 44, 0        round's log
Sign-off setup, func, slow (ns)        -2.2279 (809,        -2.2277 (809,        signoff-6, signoff-7
                                       -795.7)              -796.9)
Flat timing, slow: setup, across,      -2.228, -0.725,      -2.228, -0.697,      ``make flat-timing``
hold (ns)                              +0.108               +0.108
Flat timing, fast: hold (ns)           +0.029               +0.026               same
Clock skew / insertion, slow (ns)      0.450 / 3.890        0.450 / 3.892        ``make clock-skew``
Clock skew / insertion, fast (ns)      0.181 / 1.667        0.182 / 1.669        same
=====================================  ===================  ===================  ===================

The two gates left between 200 and 220 are the SRAM's inner gate (202.1)
and an input of a decision copy (200.0), both within the tolerance; the
kit's own deck and the router's check pass them. eco-6 is kept: ``make
signoff`` builds it, and ``runs/signoff-7.rst`` gives its sign-off run.

Still open
----------

- The tile's abstract carries no antenna values, so the top's own flow
  (placement to its detailed route) still does not see the gates behind
  the tile's pins; only the repair round does. Writing ANTENNAGATEAREA
  into the tile's abstract would give the whole flow and the sign-off
  command's antenna item those gates, but changes the top's inputs and
  needs the top built again; it was not done.
- The gate area given to every tile input is the smallest that one meets
  (0.1807 um2), not each pin's own, so the round may protect a net that
  did not need it.
- The strict check takes 13 to 25 minutes on the top; it runs in ``make
  signoff`` beside the top's sign-off run.
- The hand-off abstracts of both levels now carry each signal pin's gate
  and diffusion area (``scripts/handoff_antenna.py``; 56 of the tile's
  pins and 77 of the top's have a gate area), read back by ``make
  handoff`` and shown failing on the tile's abstract with the values taken
  out (``make handoff-case-antenna``). They give no partial metal area for
  the level's own wire. The tile's abstract that the top's flow reads is
  the flow's own, without these values.
