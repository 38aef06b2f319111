..
   ---------------------------------------------------------------------------
   top-20.rst : the top's clock tree from smaller buffers, and its first clean route
   ---------------------------------------------------------------------------

Top-20: the clock tree from smaller buffers, and the top routed clean
=====================================================================

Stage: the top from its placement to GDS. Two routes ran side by side on
the same placement (``3_place.odb`` of top-19, built from the repository's
files; only the global-route script changed since, and the global route was
run again):

- the committed flow of top-19 (trees of ``sg13g2_buf_16``, Metal2 reduced
  by 0.65 in global routing) in the build folder, ``make top-final``, twelve
  threads;
- the same flow with the clock tree built from ``sg13g2_buf_4`` and
  ``sg13g2_buf_8`` (``CTS_BUF_LIST``), in a scratch folder: the tree's step
  on three threads, global route on three, detailed route on eight.

The second route ended clean first; the first was then stopped, the second
route's folder became the build folder, and ``make top-final`` ran the
final report and GDS there. The buffer list is now in the committed flow
(``flow/tcd_top/config.mk``), and ``make top-final`` runs the tree's step on
three threads and routing on twelve (``flow/flow.mk``).

Cause of the slow route
-----------------------

Top-19's route was still at 179 violations after its thirteenth pass, 290
of 468 of them (after pass 10) in one patch, x = 1,276 to 1,488 um, y = 400
to 496 um, at the top of the strip below the pin block of tile 2. Its late
passes took 20 to 27 minutes each at about 1.7 threads busy, so more
threads did not help them. The rows' fill in that patch was read from the
databases (placed cell area over row area, fill cells left out):

==================================  ===========  ==========  ===========
Window (um)                         Placement    Tree        Tree from
                                    (3_place)    (4_cts)     buf_4/buf_8
==================================  ===========  ==========  ===========
Patch, 1276-1488 x 400-496          77.1%        96.9%       88.1%
Middle of the strip, 900-1600 x     74.4%        87.8%       81.8%
300-545
Whole strip, y 11-545               59.1%        67.0%       63.5%
West end, x 10-700                  51.8%        58.8%       55.8%
East end, x 1700-2250               46.5%        50.1%       48.4%
==================================  ===========  ==========  ===========

So the tree's step, not placement, filled the patch: of what it added there,
53 clock buffers took 2,404 um2 and 20 delay buffers 907 um2, every one an
``sg13g2_buf_16`` (45 um2), chosen by the tree builder when left to choose;
with 145 um2 of balance buffers and 142 um2 of load cells, the clock cells
took 17.7% of the patch's 20,352 um2 of rows. 35 cells upsized by the
tree's repair added 1,112 um2. The router's faults in the patch were
between signal nets (18 of 527 references named a clock net), so the patch
was short of room for the signal wires' pin access on Metal2, not of clock
tracks.

A looser loop (``TCD_LOOP_SCALE`` 0.6 for 0.5) was placed as a check of the
other lever: the patch came to 74.4% at placement instead of 77.1%, with
the same WNS (-0.38 ns) and a worse TNS (-48.6 against -39.7 ns). It was
stopped before its tree, since the tree's cells were the larger share.

Change
------

``CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8``: the tree builder then takes
``sg13g2_buf_8`` as root, sink and characterization buffer. Figures of the
tree's step (slow corner, placement parasitics, the flow's log):

==========================================  =================  =================
Figure                                      buf_16 tree        buf_4/buf_8 tree
==========================================  =================  =================
Branch arrivals after balance (ns)          3.326 to 3.494     3.481 to 3.646
Top registers' mean arrival (ns)            3.379              3.542
Balance buffers (gates / free / tiles)      321 (265/16/40)    424 (352/26/46)
Tile clock pins (ns)                        1.898 to 1.969     2.057 to 2.154
Setup after the tree's repair, WNS / TNS    -1.156 / -436.4    -1.151 / -413.3
Cells resized by that repair                942                207
Hold buffers                                138                150
==========================================  =================  =================

Global route (router's parasitics, slow corner, ``func`` constraints on the
built tree, ``estimate_parasitics -global_routing``):

==============================  ==================  ==================
Figure                          buf_16 tree         buf_4/buf_8 tree
==============================  ==================  ==================
Overflow                        0                   0
Metal2 demand / use             58,962 / 59.4%      57,155 / 57.6%
Metal3 demand / use             175,647 / 54.0%     173,478 / 53.3%
Metal4 demand / use             63,192 / 24.5%      54,896 / 21.3%
Metal5 demand / use             109,442 / 34.4%     103,084 / 32.4%
Wirelength (um)                 3,694,960           3,537,676
Setup WNS / TNS (ns)            -1.78 / -530.0      -1.67 / -546.5
Hold WNS (ns)                   -0.013              -0.019
==============================  ==================  ==================

Detailed route
--------------

Violations after each pass, and each pass's time (both routes side by
side on the machine):

=====  ========================  ========================
Pass   buf_16 tree, 12 threads   buf_4/buf_8, 8 threads
=====  ========================  ========================
0      25,710 (9 min)            23,991 (8 min)
1      10,632 (11 min)           8,536 (9 min)
2      10,480 (10 min)           7,929 (7 min)
3      3,616 (14 min)            1,365 (7 min)
4      2,015 (11 min)            519 (4 min)
5      1,429 (9 min)             384 (6 min)
6      970 (10 min)              312 (4 min)
7      670 (9 min)               232 (4 min)
8      642 (10 min)              207 (5 min)
9      525 (14 min)              182 (7 min)
10     468 (22 min)              89 (6 min)
11     270 (21 min)              89 (1 min)
12     179 (20 min)              1 (18 min)
13     176 (27 min)              1
14     stopped                   0 (1 min)
=====  ========================  ========================

The buf_16 route's counts equal top-19's on six threads pass for pass, so
the router's passes do not depend on the thread count (six, eight, twelve).
After pass 5 the buf_4/buf_8 route's faults were no longer in the patch
below tile 2 (33 of 384 in the 100 um square at x = 1,300, y = 400, against
190 of 468 for the buf_16 route after pass 10) but spread along the same
band under tiles 0 and 1 (93 at x = 1,000, 83 at x = 600); 341 of the 384
were Metal2 spacing and shorts.

The first detailed route took 1 h 29 min. The antenna repair then found 15
violations, placed 30 diodes and routed again: 1,132, 114, 95, 8, 8 and 0
violations, 12 minutes. ``check_antennas`` then reports no net or pin
violation. The routing stage took 1 h 45 min in all.

Final stage
-----------

``make top-final`` in the build folder, on the route above, with the final
stage's renaming of nets that shared an instance's name (417 nets; see
``runs/signoff-5.rst``). The flow's final report (its own extraction, slow
corner): setup -1.82 ns, TNS -576.9 ns, 108 slew, 2 capacitance and 3
fanout violations by the flow's count (the worst on ``test_mode``'s net,
1.66 ns against 0.75 ns, which the sign-off run's electrical check does
not list: it gives two slew misses, both at an SRAM). The top holds 134,220 instances with fill, 2,984,676
um2 with the tiles and SRAMs.

The picture of the routed top is ``runs/top-20_final.png`` (``make pictures
RUN=top-20 TILE_RUN=tile-15``). Sign-off: ``runs/signoff-5.rst``.

Outcome
-------

The clock tree from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` is kept: the top
routes clean in 1 h 29 min on eight threads where the ``sg13g2_buf_16`` tree
was still at 176 violations after 14 passes and 3 h 17 min on twelve, at
0.11 ns better WNS at global route and 0.16 ns more insertion. The loop's setup is no better for
it (-2.23 ns at sign-off, ``runs/signoff-5.rst``).

Not yet shown: that ``make top-final`` from an empty build folder repeats
this database exactly. The tree's step ran here on three threads, as the
committed flow now pins it; global routing on three and detailed routing
on eight, where the committed flow takes twelve. The buf_16 tree's router
passes were the same on six, eight and twelve threads, but the buf_4/buf_8
tree's route has run on eight alone.
