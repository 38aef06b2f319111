..
   ---------------------------------------------------------------------------
   index.rst : table of the flow and sign-off runs
   ---------------------------------------------------------------------------

===============
Styrax-TCD Runs
===============

1 Runs
======

Every run that decided something has a record of its own in this folder.
Slack is setup slack at the slow corner (1.08 V, 125 C) in a session of that
corner alone, with placement parasitics, ideal clocks, 5% derates and 0.22 ns
of setup uncertainty, on the committed ``func`` constraints, up to tile-9
with placement parasitics; routed runs use the extracted SPEF. Overflow is
the placer's routing-congestion estimate before tile-9 and the global
router's overflow from then on. The DRC count is the detailed router's own.
The following table gives the runs in order.

=========  ========  ================================  ========  ========  ========  =====================  ================  =======================  ==============
Run        Level     Stage reached                     WNS (ns)  TNS (ns)  Hold      Overflow               DRC               Area (um2)               Record
=========  ========  ================================  ========  ========  ========  =====================  ================  =======================  ==============
tile-1     tcd_tile  detailed placement, 12 taps       -3.017    -514.7    +0.457    12% of tiles over      ..                354,804 (80%)            tile-1.rst
top-1      tcd_top   floorplan                         ..        ..        ..        ..                     ..                490,000 of own cells     top-1.rst
tile-3     tcd_tile  detailed placement                -2.376    -376.1    +0.305    3% of tiles over       ..                292,519 (65%)            tile-3.rst
tile-3r    tcd_tile  repair after placement            -1.479    -330.5    met       ..                     ..                +1.4%                    tile-3.rst
tile-5     tcd_tile  repair after placement            -2.391    -399.4    met       ..                     ..                63%                      tile-5-6.rst
tile-6     tcd_tile  repair after placement            -1.818    -218.4    +0.346    6% of tiles over       ..                74%                      tile-5-6.rst
top-2      tcd_top   detailed placement, tile-6 views  -4.708    -1077.8   +0.046    15 to 17% of tiles     ..                642,800 own (76%)        top-2.rst
top-2r     tcd_top   repair after placement            -4.420    -826.5    +0.037    ..                     ..                648,400 own (77%)        top-2.rst
tile-7     tcd_tile  detailed placement                -1.214    -129.9    +0.341    6.8% of tiles over     ..                276,594 (74%)            tile-7.rst
tile-7r    tcd_tile  repair after placement            -2.072    -91.2     +0.347    ..                     ..                281,651 (76%)            tile-7.rst
top-4r     tcd_top   repair after placement, fenced    -5.691    -2262.3   +0.041    ..                     ..                498,258 own (58%)        top-3-5.rst
top-5      tcd_top   detailed placement, tile-7 views  -1.889    -315.4    -0.339    9.1% of tiles over     ..                565,294 own (66%)        top-3-5.rst
top-5r     tcd_top   repair after placement            -1.494    -196.0    +0.032    ..                     ..                573,499 own (67%)        top-3-5.rst
tile-8     tcd_tile  placement, sizing-only repair     -0.42     -17.75    ..        ..                     ..                74%                      tile-8.rst
tile-9a    tcd_tile  global route, first outline       -1.12     ..        ..        > 4,000 cells          ..                291,812 (78%)            tile-9.rst
tile-9c    tcd_tile  global route, larger outline      -0.64     -42.7     ..        0                      ..                304,877 (67%)            tile-9.rst
top-9      tcd_top   placement, sizing-only repair     -1.95     -238.2    ..        ..                     ..                ..                       top-9-11.rst
top-10     tcd_top   placement, larger die             -2.65     -547.4    ..        ..                     ..                ..                       top-9-11.rst
top-11     tcd_top   placement, decision registers     -2.30     -416.4    ..        ..                     ..                ..                       top-9-11.rst
tile-10e   tcd_tile  GDS, 8 routing passes             -1.13     -114.4    ..        0                      847               304,877 (67%)            tile-10.rst
top-12     tcd_top   routed, report, GDS merged        -4.870    -1024.8   -0.071    0                      0                 2,715,548 with macros    top-12.rst
tile-11    tcd_tile  placement, tap 2 in the tails     -0.047    -0.12     +0.47     ..                     ..                277,578 (61%)            tile-11.rst
tile-11g   tcd_tile  global route                      -1.13     -142.3    +0.067    0                      ..                ..                       tile-11.rst
tile-12    tcd_tile  placement, far tail carry-save    -0.08     -0.28     ..        ..                     ..                62%                      tile-12.rst
tile-12g   tcd_tile  global route, Metal2 at 0.65      -1.168    -137.6    +0.037    0                      ..                ..                       tile-12.rst
top-13     tcd_top   placement, ACS loop in middle     -0.30     -23.12    ..        ..                     ..                55.8% of free area       top-13.rst
tile-12r   tcd_tile  routed, GDS, views (flow report)  -0.772    -40.7     +0.071    0                      0                 299,336 (65.9%)          tile-12.rst
top-14     tcd_top   placement, loop in the flow       -0.25     -7.63     ..        ..                     ..                53.5% of free area       top-14.rst
tile-13    tcd_tile  placement, RTL of 39e35f7         -0.51     -6.49     ..        545 edges (GRT-0116)   ..                60%                      tile-13.rst
top-15     tcd_top   tree on top-14, global route      -1.20     -224.8    +0.12     stopped, 180-233       ..                ..                       top-15.rst
top-15b    tcd_top   Metal3 at 0.1, detailed route     -3.32     -1221.0   -1.45     0                      15,990, stopped   ..                       top-15.rst
tile-14    tcd_tile  placement, timing weights         -0.23     -0.38     ..        0                      ..                59%                      tile-14.rst
tile-14r   tcd_tile  routed, GDS (flow report)         -1.62     -81.65    +0.05     0                      0                 285,331 (63%)            tile-14.rst
tile-15    tcd_tile  placement, slews held to 0.75 ns  -0.10     -0.28     ..        ..                     ..                269,994 (59%)            tile-15.rst
tile-15g   tcd_tile  global route with repair          -0.85     -55.2     +0.05     0                      ..                ..                       tile-15.rst
tile-15r   tcd_tile  routed, GDS (flow report)         -0.40     -8.23     +0.07     0                      0                 293,347 (65%)            tile-15.rst
top-16     tcd_top   placement, tile-15 placed views   -0.04     -0.18     ..        ..                     ..                84% with macros          top-16.rst
tile-16a   tcd_tile  58% start, Metal2-4, stopped      -0.02     -0.02     ..        3,642 gcells, growing  ..                ..                       tile-16.rst
tile-16    tcd_tile  placement, 58% start, Metal2-5    -0.14     -0.40     ..        ..                     ..                267,862 (64%)            tile-16.rst
tile-16g   tcd_tile  global route with repair          -0.82     -60.1     +0.10     0                      ..                ..                       tile-16.rst
tile-16r   tcd_tile  routed on Metal5, not kept        -0.59     -18.56    +0.07     0                      0                 290,810 (70%)            tile-16.rst
tile-16b   tcd_tile  58% start, Metal2-4, 5 more runs  -0.02     -0.02     ..        1,100-1,800, stopped   ..                ..                       tile-16.rst
top-17     tcd_top   placement, 793.80 um tiles        -1.19     -181.6    ..        ..                     ..                ..                       top-18.rst
top-18     tcd_top   placement, ring fix, new chains   -0.38     -39.67    ..        ..                     ..                ..                       top-18.rst
top-18g    tcd_top   balanced tree, global route       -1.77     -522.7    0.00      0                      ..                ..                       top-18.rst
eco-1      tcd_tile  ECO round on tile-15 (copy)       -0.396    -10.04    +0.061    ..                     0                 ..                       eco-1.rst
tile-15    tcd_tile  rebuilt from the repository       -0.40     -8.23     +0.07     0                      0                 293,347 (65%)            signoff-4.rst
top-18     tcd_top   rebuilt to global route, same     -1.77     -522.7    0.00      0                      4,624 at pass 3,  ..                       top-19.rst
                                                                                                            stopped
top-19g    tcd_top   global route, Metal2 at 0.65      -1.78     -530.0    -0.01     0                      ..                ..                       top-19.rst
top-19     tcd_top   detailed route                    ..        ..        ..        ..                     179 after pass    ..                       top-19.rst
                                                                                                            12, unfinished
tile-17    tcd_tile  earlier active coefficient        -0.37     -4.50     +0.06     0                      0                 ..                       tile-17.rst
                     clock, not kept
top-20s    tcd_top   placement, loop scale 0.6,        -0.38     -48.61    ..        ..                     ..                ..                       top-20.rst
                     stopped
top-20b    tcd_top   buf_16 tree routed, 12 threads    ..        ..        ..        0                      176 after pass    ..                       top-20.rst
                                                                                                            13, stopped
top-20g    tcd_top   buf_4/buf_8 tree, global route    -1.67     -546.5    -0.02     0                      ..                ..                       top-20.rst
top-20     tcd_top   buf_4/buf_8 tree, routed, final   -1.82     -576.9    ..        0                      0                 624,838 of own cells     top-20.rst
signoff-5  tcd_top   sign-off parts on top-20          -2.23     -819.3    -0.033    0                      ..                624,838 (85.9%)          signoff-5.rst
eco-2      tcd_top   ECO round on top-20, no setup     -2.23     -797.6    +0.025    ..                     0                 ..                       eco-2.rst
                     repair (sign-off timing probe)
eco-3      tcd_top   ECO round with buffers at SRAM    -1.82     -562.4    +0.045    ..                     0                 ..                       eco-3.rst
                     pins and bare ports (flow)
signoff-6  tcd_top   whole sign-off run on eco-3       -2.23     -795.7    +0.029    0                      ..                626,376 (85.9%)          signoff-6.rst
rel-1.0    both      make signoff from an empty        -2.23     -795.7    +0.029    0                      0                 626,376 (85.9%)          release-1.0.rst
                     build folder, release bars
acs-loop2  loop      ACS loop alone, compare in        -0.003    -0.00     ..        ..                     ..                360,002 (73%)            acs-loop-2.rst
                     carry-save form, placement
acs-loop2  loop      same, after the tree and its      -2.372    -572.8    ..        ..                     ..                402,118 (81%)            acs-loop-2.rst
                     repair, not kept (tcd_acs:
                     -1.739, -450.0)
eco-4      tcd_top   ECO round with diodes below the   -2.258    -805.8    +0.015    ..                     0                 ..                       antenna-1.rst
                     tile row, reach 20 um (sign-off;
                     electrical fails), not kept
eco-5      tcd_top   same, reach 40 um (sign-off;      -2.256    -806.8    +0.015    ..                     0                 ..                       antenna-1.rst
                     antenna miss stays), not kept
eco-6      tcd_top   ECO round with the tile's inputs  -1.82     -563.1    +0.045    ..                     0                 ..                       antenna-1.rst
                     given a gate area (flow)
signoff-7  tcd_top   whole sign-off run on eco-6       -2.23     -796.9    +0.026    0                      ..                626,382 (85.9%)          signoff-7.rst
model-1    tcd_top   placement model on top-20's       -1.68     -721.3    ..        ..                     ..                ..                       model-1.rst
                     3_place (timing sessions only)
tile-18a   tcd_tile  placement, new budgets and        -0.90     -40.27    ..        ..                     ..                216,529 of cells         tile-18.rst
                     0.30 ns model, frozen RTL
tile-18b   tcd_tile  same, ABC speed script, not kept  -1.93     -258.06   ..        ..                     ..                242,489 of cells         tile-18.rst
tile-18c   tcd_tile  same, sample terms per candidate  -0.18     -0.57     ..        ..                     ..                268,384 of cells         tile-18.rst
                     (1,133 flops), not kept
tile-18    tcd_tile  same, partial tails ahead of the  -0.45     -10.98    ..        ..                     ..                260,399 of cells         tile-18.rst
                     decisions, sample terms
tile-19a   tcd_tile  58% start, Metal1-4, no region,   ..        ..        ..        1,380 after the tree   ..                ..                       tile-19.rst
                     routed after the tree
tile-19b   tcd_tile  wide outline, 58%, after the      ..        ..        ..        2,239                  ..                ..                       tile-19.rst
                     tree, not kept
tile-19p   tcd_tile  placement, 58%, exchange region   -0.023    -0.02     ..        ..                     ..                58.4% at start           tile-19.rst
tile-19    tcd_tile  global route, Metal1-4, no        -2.02     -226.3    +0.068    0                      ..                402,361 die (75.7%)      tile-19.rst
                     repair
acs-loop3  loop      ACS loop alone, path metrics      -0.261    -8.23     +0.102    ..                     ..                296,573 (67%)            acs-loop-3.rst
                     compared, placement
acs-loop3  loop      same, after the tree and its      -0.222    -5.90     +0.275    ..                     ..                334,668 (76%)            acs-loop-3.rst
                     repair (main: -0.877, -84.00)
acs-loop3  loop      same with the placement model,    -0.574    -33.67    +0.238    ..                     ..                348,499 (79%)            acs-loop-3.rst
                     after the tree (main: -1.754)
tile-20b   tcd_tile  redesigned tile, 1104.96 x        -0.23     ..        ..        0                      ..                56.0% at start           tile-20.rst
                     453.60, global route (model)
tile-20    tcd_tile  same at 438.48, 58.0% at start,   -0.53     ..        ..        10, GRT-0116           ..                58.0% at start           tile-20.rst
                     global route (model)
top-21     tcd_top   two tile rows, placement, model   -1.35     ..        ..        ..                     ..                ..                       top-21.rst
top-22     tcd_top   model in placement, enable        -0.79     ..        ..        ..                     ..                ..                       top-21.rst
                     spine, hub clock (model)
top-23     tcd_top   tile-18 views, after the tree,    -0.97     -232.0    ..        ..                     ..                ..                       top-21.rst
                     hub trunk
top-25     tcd_top   redesigned loop, no anchors       -1.62     ..        ..        ..                     ..                ..                       top-21.rst
                     (model)
top-26     tcd_top   redesigned loop, anchors at 0.6   -1.46     -47.63    ..        ..                     ..                ..                       top-21.rst
                     (model; flow's own -0.46)
tile-21    tcd_tile  58% tile, Metal3 in full,         -0.676    ..        ..        0                      336 after 22      58.0% at start           tile-21.rst
                     rebuffers stripped; global                                                             passes, running
                     route
top-27     tcd_top   reset trees, rebuffers stripped   -1.08     -169.66   ..        ..                     ..                ..                       top-27.rst
                     (model)
top-27     tcd_top   same, after the tree              -0.53     -29.96    ..        not converged, 12      ..                ..                       top-27.rst
                                                                                     clock rules relaxed
top-28     tcd_top   channel blocked in the floor-     -8.18     ..        ..        ..                     ..                ..                       top-27.rst
                     plan, stopped in repair (model)
top-29     tcd_top   channel cleared before the tree   -0.46     -37.44    ..        ..                     ..                ..                       top-27.rst
top-29     tcd_top   same, global route                -0.96     -229.63   ..        0                      ..                ..                       top-27.rst
top-29     tcd_top   same, detailed route, 14 passes   ..        ..        ..        ..                     254, not          ..                       top-27.rst
                                                                                                            converged
tile-22a   tcd_tile  58% tile, density 0.70, routab-   -0.609    ..        ..        0                      ..                58.0% at start           tile-22.rst
                     ility cap 0.76, global route
tile-22b   tcd_tile  0.72 without the routability      -0.686    ..        ..        0                      ..                58.0% at start           tile-22.rst
                     mode, global route
tile-22c   tcd_tile  a, tree of buf_4/buf_8, global    -0.595    ..        ..        0                      ..                58.0% at start           tile-22.rst
                     route
tile-22e   tcd_tile  c, flip-flops padded one site,    -0.537    ..        ..        0                      ..                58.0% at start           tile-22.rst
                     global route, not kept
tile-22f   tcd_tile  c, repair at global route         -0.290    ..        ..        0                      ..                58.0% at start           tile-22.rst
tile-22    tcd_tile  f, flow slew limit 0.35 ns,       -0.212    ..        ..        0                      3,705 after 6,    58.0% at start           tile-22.rst
                     global route                                                                           passes
top-30     tcd_top   loop cone in a region, stopped    ..        ..        ..        ..                     ..                ..                       top-30.rst
                     in global placement (GPL-0305)
top-30b    tcd_top   loop cone drawn to the hub,       ..        ..        ..        ..                     ..                ..                       top-30.rst
                     stopped in legalization
tile-23k1  tcd_tile  g's tree, Metal2 0.80 and Metal4  -0.086    ..        ..        0                      108 after 24,     58.0% at start           tile-23.rst
                     0.10 in global route                                                                   passes, running
tile-23s1  tcd_tile  square tile, 690.24 x 699.30 um,  -0.258    ..        ..        0                      ..                core area as k1          tile-23.rst
                     global route
tile-23s3  tcd_tile  square tile, 702.24 x 687.96 um,  -0.495    ..        ..        0                      531 after 11,     core area as k1          tile-23.rst
                     pins on the east edge                                                                  passes, running
top-31     tcd_top   tiles at the corners, column      -2.08     -521.76   ..        ..                     ..                ..                       top-31.rst
                     between them (model)
tile-24    tcd_tile  k1's detailed route again on      ..        ..        ..        ..                     1,882 after 8,    58.0% at start           tile-24.rst
                     eleven threads                                                                         passes, stopped
tile-24k5  tcd_tile  k1 with x = 690 to 810 um held    ..        ..        ..        14 (Metal3)            ..                58.0% at start           tile-24.rst
                     at 65% in placement, global
                     route, not kept
tile-24k6  tcd_tile  south pins at 1.92 um pitch,      -0.157    ..        ..        0                      10,675 after      58.0% at start           tile-24.rst
                     global route, first passes                                                             2 passes
top-32q1   tcd_top   tiles of 426,029 um2, taller      -1.67     -433.14   ..        ..                     ..                ..                       top-32.rst
                     strip (model)
top-32q0   tcd_top   committed top, tile-23 k1's       -7.09     -1876.98  ..        ..                     ..                ..                       top-32.rst
                     views (model; LMS engine)
top-32q2   tcd_top   loop drawn to the strip's middle  -0.49     -59.27    ..        ..                     ..                ..                       top-32.rst
                     in y, after the tree
acs-loop4  loop      ACS loop alone, decisions after   -0.062    -0.82     ..        ..                     ..                299,058 (69%)            acs-loop-4.rst
                     the pair choice copies, placed
top-32q5   tcd_top   decisions after the pair choice   -0.64     -41.30    ..        ..                     ..                ..                       top-32.rst
                     copies, after the tree
top-32q5   tcd_top   same, global route                -1.24     -270.38   ..        0                      ..                ..                       top-32.rst
top-32q6   tcd_top   acs-loop-4 RTL, top-29's views,   -10.05    -3180.81  ..        ..                     ..                ..                       top-32.rst
                     after resizing, stopped
top-32q7   tcd_top   q6 with the second placement      -0.97     -50.71    ..        ..                     ..                ..                       top-32.rst
                     stopped at overflow 0.20
top-32q8   tcd_top   same, stopped at 0.23             -1.14     -31.59    ..        ..                     ..                ..                       top-32.rst
top-33a    tcd_top   tree, held reset, kit cell stage  -0.28     ..        +0.046    ..                     ..                ..                       top-33.rst
top-33a    tcd_top   same, global route                -0.68     ..        -0.313    0                      ..                ..                       top-33.rst
top-33b    tcd_top   tree, held reset as committed     -0.61     ..        +0.049    ..                     ..                ..                       top-33.rst
top-33b    tcd_top   same, global route                -0.91     ..        -0.372    0                      ..                ..                       top-33.rst
top-33b    tcd_top   same, read from the database      -0.92     ..        -0.062    0                      ..                ..                       top-34.rst
top-34c    tcd_top   tree and global route again,      -0.91     ..        +0.163    0                      ..                ..                       top-34.rst
                     hold repaired on its wires
top-34d    tcd_top   same flow from an empty folder    -0.91     ..        +0.163    0                      ..                ..                       top-34.rst
top-35a    tcd_top   RTL change 8, global route        -0.99     ..        -0.004    0                      ..                ..                       top-35.rst
top-35b    tcd_top   tree and global route again,      -0.97     ..        +0.032    0                      ..                ..                       top-35.rst
                     SRAM clock and port buffers
top-35c    tcd_top   same flow from an empty folder    -0.97     ..        +0.039    0                      ..                ..                       top-35.rst
=========  ========  ================================  ========  ========  ========  =====================  ================  =======================  ==============

Placed pictures: ``tile-6_place.png``, ``tile-7_place.png``, ``top-2_place.png``,
``top-4_place.png`` (fenced) and ``top-5_place.png``. ``top-26_place.png`` shows the two-row top with the redesigned loop placed
(top-21.rst), and ``top-29_cts.png`` the same placement after the tree, with
the channel between tiles 2 and 3 cleared above its foot (top-27.rst). ``tile-19_place.png``
shows the tile at its 58% start by register bank (``make tile-place-picture``), and
``tile-22_place.png`` the kept placement of tile-22 the same way, and
``tile-23_place.png`` the square tile s3 of tile-23 (the same script on its
scratch database). ``top-33_place.png`` shows top-33's run b placed by group (``make
place-picture RUN=top-33``), and ``top-35_place.png`` top-35's placement the same way. Routed pictures:
``tile-10_final.png``, ``tile-15_final.png`` (the rebuilt tile of signoff-4, its pin block at the east end of the south edge), ``top-12_final.png`` and ``top-20_final.png`` (the first clean route of the current top; ``make pictures``). The
sign-off runs are in ``signoff-1.rst``, and the flat timing and clock skew
of their levels in ``flat-1.rst``. ``top-13_place.png`` and ``top-14_place.png``
show the ACS loop's registers drawn to the middle. The second full sign-off
runs are in ``signoff-2.rst``, and the tile runs on both outlines in
``signoff-3.rst``. The routed top-20's sign-off parts, flat timing, clock
skew, scan shift and hand-off views are in ``signoff-5.rst``. The top's
repair round (``eco-3.rst``, picture ``eco-3_final.png``) is the database
that ``make signoff`` judges; its whole sign-off run, flat timing, clock
skew, scan shift and hand-off views are in ``signoff-6.rst``. Release 1.0
(``release-1.0.rst``) rebuilt both levels from an empty build folder, ran
``make signoff`` and the release bars; both levels fail them on their open
items. The strict antenna check and the repair rounds that answer it are in
``antenna-1.rst``; the current repair round (eco-6, picture
``eco-6_final.png``) and its whole sign-off run are in ``signoff-7.rst``.
The ACS loop alone with its compare in carry-save form is in
``acs-loop-2.rst``. Where the top's slack goes from placement to sign-off,
by class of path, and the placement model of the tree and the routed
wires (``flow/common/place_model.tcl``) are in ``model-1.rst``.
The proofs beside the top's hold exceptions, with the timing lines behind
them on eco-6, are in ``exceptions-1.rst``.
``acs-loop-2.rst``, and the ACS that compares its path metrics directly, with
the ABC script chosen for it, in ``acs-loop-3.rst``.

2 Function runs
===============

The bench and the mutant check ran with ``signoff run`` on the RTL. The
following table gives their results.

===========================================  ==========================================================  ============
Run                                          Result                                                      Record
===========================================  ==========================================================  ============
``--only lock,design,bench`` on tcd_top      11 of 11 runs pass; latency 18 enabled cycles; 1 symbol     bench.rst
                                             per enabled cycle
``--only lock,design,bench`` on tcd_tile     11 of 11 runs pass, all four copies tested in place         bench.rst
``--only mutants`` on tcd_top, first         27 of 30 caught (bar 26); 7 of 20 control mutants caught    mutants.rst
                                             (bar 14)
``--only mutants`` on tcd_top, better tests  28 of 30 caught, 1 proved equivalent; 20 of 20 control      mutants.rst
four-state Icarus run                        no unknown control output after reset (1,029 decisions)     bench.rst
``tb/ring_reset`` on the RTL before and      45 of 51 cases fail before (updates taken after rst_n       reset-1.rst
after RTL change 7                           fell); 51 of 51 pass after
``make reset-memory`` on tree databases      monitor fires at 12 of 36 offsets before; after, only the   reset-1.rst
before and after RTL change 7                data pins' hold (-0.030 ns) at every offset, 4 trials
                                             missing: FAIL
``make reset-memory`` on top-34's global     quiet at all 36 offsets, contents kept: PASS; the "before"  reset-1.rst
route, ``make reset-memory-case`` on the     tree fires at 12 of 36 with 7 content faults
"before" tree
``tb/ring_gate`` on a49660f and RTL          472 trials a corner: 90 (slow) and 38 (fast) mixed          reset-2.rst
change 8, slow and fast                      outcomes before; none after, PASS
``tb/ring_reset`` on b9b73d8, a49660f and    66 of 72 cases fail on each earlier tree; 72 of 72 pass     reset-2.rst
RTL change 8                                 after
``tb/reset_window`` on RTL change 8 and      PASS with seeds 1 to 3; 276 failed checks with the held     reset-2.rst
the held reset at the fall                   reset at the fall
``--only mutants`` on tcd_top, RTL change 8  28 of 30 caught, 1 proved equivalent; 20 of 20 control      mutants.rst
``make reset-memory`` on top-35's global     quiet at all 36 offsets, contents kept: PASS, on runs a     reset-2.rst
route                                        and b
===========================================  ==========================================================  ============
