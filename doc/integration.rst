..
   ---------------------------------------------------------------------------
   integration.rst : notes for the chip integration of the decoder
   ---------------------------------------------------------------------------

============================
Styrax-TCD Integration Notes
============================

1 Design
========

Styrax-TCD is handed to the chip as one hard partition, ``tcd_top``. It
holds four copies of the hardened pair tile ``tcd_tile`` (``u_tile0`` to
``u_tile3``) and four ``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAMs of the kit.
The chip places ``tcd_top`` between the echo/NEXT canceller on its west side
and the PCS receive block on its east side. The tile's own views are handed
over as well, for timing of the whole hierarchy.

The design is not signed off. Until it is, the views are built from the best
routed databases of each level, and every figure that these notes leave open
is to be measured on the signed-off database. Section 10 says what has been
run.

These notes describe the views of release 1.0, the frozen design with its
four tiles in one row. The design in this repository has since been
redesigned for release 1.1: the tiles stand in two rows around a hub, each
tile is 1,104.96 x 438.48 um with its decisions, clock, reset and enable at
the corner of its pin block, and the top's clock, reset and scan pins enter
through the channel between tiles 2 and 3, on Metal2 and Metal4 in turn (the
specification, sections 6, 7 and 9.4). The redesign is placed, not routed,
so no views of it exist yet, and the outline, pin sides and supplies of the
top are unchanged. A chip tester must change the resets only with the
clocks stopped or at a falling clock edge in shift mode, since the removal
checks of the shift constraints rest on it (exceptions-1).

2 Outline and pins
==================

2.1 Outline
-----------

The outline is locked with the RTL (the specification, section 6.1). The
following table gives the outlines of both levels.

============  =============================  ==========  ========================================
Level         Size (um)                      Area (mm2)  Placement
============  =============================  ==========  ========================================
``tcd_top``   2,259.84 x 1,413.72 (1.60:1)   3.195       long side west to east
``tcd_tile``  537.60 x 861.84                0.463       four in a row along the north side,
                                                         29.76 um apart, ``u_tile2`` and
                                                         ``u_tile3`` mirrored (MY)
============  =============================  ==========  ========================================

The core of ``tcd_top`` is inset by 10.08 um on the west and east sides and
by 11.34 um on the south and north sides. The SRAMs stand along the south
edge, two at each end, flipped (MX) so that their pins face north. The strip
between the SRAMs and the tile row holds the top's own logic (the
specification, section 6).

2.2 Pins
--------

Every signal pin is 0.26 x 0.80 um and touches the die edge. Samples, valid
and the ring inputs enter on the west edge, decisions and ``ring_out`` leave
on the east edge, and the clock, reset and test pins enter at the middle of
the south edge. The west and east rows are centred on the middle of the
strip, halfway between the top of the SRAMs and the bottom of the tile row,
which is 335.16 um above the south edge with the tile of section 2.1. The
south row is centred on the middle of the die, 1,129.92 um from the west
edge.

The following table gives the pins of ``tcd_top`` in the order of their rows,
from south to north on the west and east edges and from west to east on the
south edge. The positions are pin centres, as the abstract gives them, which
is the authority should the two differ.

==================  ====  =====  =====  =========  ==================  ===================================
Port                Dir   Width  Edge   Layer      Position (um)       Timed by
==================  ====  =====  =====  =========  ==================  ===================================
``ring_clk``        in    1      west   Metal3     y 316.68            clock, section 3
``ring_rst_n``      in    1      west   Metal3     y 317.52            asynchronous reset, section 5
``ring_update``     in    1      west   Metal3     y 318.36            ``ring_clk``
``ring_in``         in    1      west   Metal3     y 319.20            ``ring_clk``
``sample_valid``    in    1      west   Metal3     y 320.04            ``clk``
``sample0``         in    10     west   Metal3     y 320.88 to 328.44  ``clk``, bit 0 lowest
``sample1``         in    10     west   Metal3     y 329.28 to 336.84  ``clk``
``sample2``         in    10     west   Metal3     y 337.68 to 345.24  ``clk``
``sample3``         in    10     west   Metal3     y 346.08 to 353.64  ``clk``
``decision0``       out   3      east   Metal3     y 329.70 to 331.38  ``clk``, bit 0 lowest
``decision1``       out   3      east   Metal3     y 332.22 to 333.90  ``clk``
``decision2``       out   3      east   Metal3     y 334.74 to 336.42  ``clk``
``decision3``       out   3      east   Metal3     y 337.26 to 338.94  ``clk``
``decision_valid``  out   1      east   Metal3     y 339.78            ``clk``
``ring_out``        out   1      east   Metal3     y 340.62            ``ring_clk``
``scan_in``         in    24     south  Metal2     x 1,105.44 to       ``clk``, bit 0 westmost
                                                   1,127.52
``clk``             in    1      south  Metal2     x 1,128.48          clock, section 3
``rst_n``           in    1      south  Metal2     x 1,129.44          asynchronous reset, section 5
``test_mode``       in    1      south  Metal2     x 1,130.40          static in each mode
``scan_en``         in    1      south  Metal2     x 1,131.36          static in each mode
``scan_out``        out   24     south  Metal2     x 1,132.32 to       ``clk``, chain 23 ``ring_clk``
                                                   1,154.40
==================  ====  =====  =====  =========  ==================  ===================================

The pitch is 0.84 um on the west and east edges and 0.96 um on the south
edge. The function of each port is given in the interface specification,
section 1.

3 Clocks
========

The following table gives the clocks at the partition's pins.

============ ========== =========== ===========================================
Clock        ``func``   ``shift``   Pin
============ ========== =========== ===========================================
``clk``      7.27 ns    40.0 ns     south edge, middle; 137.5 MHz in ``func``
``ring_clk`` 50.0 ns    40.0 ns     west edge; 20 MHz, asynchronous to ``clk``
============ ========== =========== ===========================================

The partition's own tree carries ``clk`` from its pin to the four tiles, the
SRAMs and the top's registers. Its insertion delay, from the pin to the
registers of the top and of every tile, is limited to 4.6 ns, and its skew
over the top and the four tiles to 0.6 ns (the specification, section 7). The
chip balances the canceller's and the PCS's trees to that insertion delay,
so that the port budgets of section 4 hold at both boundaries.

The following table gives the measured insertion delay, on the top's
repair round on the routed top-20 (eco-6), with its tiles (not signed off;
signoff-7). The round left the clock nets as routed.

====================================  ===========================================
Figure                                Value
====================================  ===========================================
insertion delay of ``clk``, pin to    latest register 3.892 ns at slow, 1.669 ns
registers of the top and the tiles    at fast (``make clock-skew``, both
                                      netlists with their SPEF)
register clock spread over the top    0.450 ns at slow, 0.182 ns at fast (same
and the tiles                         run); earliest register in ``u_tile0``
mean clock arrival at the top's       3.689 ns at slow, 2.293 ns at typical,
registers, ``clk``                    1.530 ns at fast (sign-off run,
                                      signoff-7)
mean clock arrival, ``ring_clk``      1.291 ns at slow, 0.786 ns at typical,
                                      0.502 ns at fast (same run)
SRAM clock pins                       3.50 to 3.66 ns at slow, inside the
                                      registers' spread (signoff-6, eco-3,
                                      whose clock nets eco-6 keeps)
====================================  ===========================================

The tree is built from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` (the
specification, section 7). Earlier figures of top-19 were placement
estimates without wires (3.03 ns, 0.39 ns at slow).

Inside a tile the tree takes the following delays from the tile's ``clk`` pin
to its registers, as the tile's timing model gives them (routed run tile-15,
not signed off). The top's tree is built to reach each tile pin earlier than
its own registers by about that much (the specification, section 7).

========  =========  =========
Corner    min (ns)   max (ns)
========  =========  =========
slow      1.317      1.599
typical   0.865      1.049
fast      0.608      0.723
========  =========  =========

4 Port budgets
==============

4.1 Delays by mode
------------------

Every budget counts from the mean arrival of its clock at the registers, not
from the clock pin. The timing models of section 8 carry the tree in their
arcs, so at the chip the budgets are seen against the clock pin. The
following table gives the delays outside the partition, as the mode
constraints write them (the specification, section 9.3).

==================================================  ===========  ===========  ========  ============
Ports                                               ``func``     ``shift``    min (ns)  Reference
                                                    max (ns)     max (ns)
==================================================  ===========  ===========  ========  ============
``sample0`` to ``sample3``, ``sample_valid``        2.9          2.9          0.0       ``clk``
``decision0`` to ``decision3``, ``decision_valid``  3.3          3.3          0.0       ``clk``
``ring_in``, ``ring_update``                        25.0         25.0         0.0       ``ring_clk``
``ring_out``                                        25.0         25.0         0.0       ``ring_clk``
``scan_in``                                         2.908        16.0         0.0       ``clk``
``scan_out[0]`` to ``scan_out[22]``                 2.908        16.0         0.0       ``clk``
``scan_out[23]``                                    2.908        16.0         0.0       ``ring_clk``
``rst_n``, ``ring_rst_n``                           0.0          0.0          0.0       own clock
==================================================  ===========  ===========  ========  ============

Every input is driven by ``sg13g2_buf_2``. The outputs carry 20 fF, the
decision outputs 40 fF. Setup uncertainty is 0.22 ns and hold uncertainty
0.05 ns on both clocks, and on-chip variation is a derate of 0.95 early and
1.05 late on cells and nets.

``sample_valid`` is the global enable of all five partitions. It arrives with
2.9 ns of the period spent, and the rest is needed inside (the specification,
section 7), so the canceller must not be given more of the cycle.

4.2 Exceptions
--------------

The following table gives the exceptions of the partition's constraints
(the specification, section 9.5).

================================================  =======  ==================================
Paths                                             Mode     Bound
================================================  =======  ==================================
from ``rst_n``, ``ring_rst_n``                    func     7.27 ns, no hold check
from ``rst_n``, ``ring_rst_n``                    shift    20.0 ns, no hold check
``ring_clk`` to ``clk`` and back                  func     7.27 ns each way, no hold check
held ring command to the core's copy              shift    7.27 ns, no hold check
request toggle to its first synchronizer stage    shift    7.27 ns, no hold check
================================================  =======  ==================================

Each bound is a ``set_max_delay -ignore_clock_latency``. In ``shift`` both
clocks come from one source and are timed as one domain.

5 Resets
========

Each clock domain has its own active-low reset, released through a
two-stage synchronizer inside the partition. The ring reset and the core
reset's effect at the decision ports assert asynchronously, and the core's
registers clear at the 24th ``clk`` edge after ``rst_n`` falls, so ``clk`` must run
while ``rst_n`` is low. The following table gives the minimum lengths (the
interface specification, section 5.2).

==============  =====================================  ==========================================
Reset           Minimum low time                       After release
==============  =====================================  ==========================================
``rst_n``       32 ``clk`` and 4 ``ring_clk`` cycles   the first enabled cycle that counts ends
                                                       at the third ``clk`` edge
``ring_rst_n``  4 ``ring_clk`` cycles (200 ns)         the first two ``ring_clk`` edges neither
                                                       shift nor update the ring segment
==============  =====================================  ==========================================

Either reset may be applied alone. A core reset keeps the SRAM contents. The
ring side reports the core ready only once it has seen the core reset end
through its synchronizer. In ``test_mode`` each reset reaches its registers
straight from its pin.

6 Test
======

Every flip-flop is a scan flip-flop. The following table gives the scan
chains (the specification, section 8, and the interface specification,
section 7).

===========  =========================  ====================================  ==============
Chains       Ports                      Contents                              Length (flops)
===========  =========================  ====================================  ==============
0 to 11      ``scan_in[11:0]``,         three per tile, tile ``t``            285 to 286
             ``scan_out[11:0]``         drives chains ``3t`` to ``3t + 2``
12 to 22     ``scan_in[22:12]``,        the top's own ``clk`` flops           276 to 284
             ``scan_out[22:12]``
23           ``scan_in[23]``,           the top's ``clk`` flops, then the     276 to 284
             ``scan_out[23]``           ring segment's flops
===========  =========================  ====================================  ==============

In ``shift`` both ``test_mode`` and ``scan_en`` are high, every clock gate is
held open, and the tester runs ``clk`` and ``ring_clk`` together at 25 MHz
from one source. ``ring_clk`` must then be the same waveform as ``clk``,
because chain 23 passes from ``clk`` flops to ``ring_clk`` flops. That step
goes from the later ``clk`` tree to the earlier ``ring_clk`` tree, which is
safe for hold. ``scan_out[23]`` is driven by a ``ring_clk`` flop. In ``func``
both ``test_mode`` and ``scan_en`` must be held low.

The chain lengths above are those of the top's repair round (eco-6) and its
tiles: ``make scan-shift-top`` traced and shifted all 24 chains in
simulation of the final netlists, 6,828 flops, 276 to 286 long (signoff-7);
the round put a buffer at eleven of the scan ports. Chain 23
holds 276 flops and ends on ``u_ring.segment[9]``.

7 Power
=======

The partition has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
SRAMs' array supply is joined to ``VDD`` inside. The following table gives
the grid by layer.

=============  ==========================================================
Layer          Use
=============  ==========================================================
Metal1         standard-cell rails
Metal1 to      signals (the tiles to Metal4)
Metal5
Metal5         the tiles' grids, and straps of 2.2 um at 20 um over the SRAMs
TopMetal1      the top's grid and its supply pins: straps of 3.0 um at a
               75.6 um pitch, north to south over the whole die, crossing
               the tiles
TopMetal2      left to the chip
=============  ==========================================================

The chip joins the partition from TopMetal2 straps that run west to east
across the TopMetal1 supply pins, with TopVia2 at each crossing. Nothing of
the chip may be routed over the partition below TopMetal2. The exact strap
positions are those of the abstract.

The static IR-drop limit of 3% per rail is shared as 1.5% in the tile and
1.5% in the top, counted from the TopMetal1 pins. The drop in the chip's own
network comes on top of it. The following table gives the figures measured
so far.

==================================  ===========================================
Figure                              Value
==================================  ===========================================
static IR drop                      tile 0.34% on VDD (signoff-4); top 0.234%
                                    on VDD and 0.128% on VSS (signoff-7)
power at the workload of sign-off   tile 29.43 mW at typical, every pin's
                                    activity from the bench's sustained
                                    workload (signoff-4); top 70.68 mW of its
                                    own, 100% of 132,837 pins annotated, with
                                    each tile counted only by its Liberty
                                    view (signoff-7); the whole partition
                                    188.4 mW under the release bars, which
                                    count each tile at its own run's
                                    29.43 mW, from the tile's bench, not the
                                    top's workload (release-1.0)
==================================  ===========================================

8 Hand-off views
================

8.1 Files
---------

``make handoff`` writes the views of each level from its final database into
``build/handoff/tcd_top`` and ``build/handoff/tcd_tile``. The following table
gives the files of one level.

=========================  ================================================================
File                       Contents
=========================  ================================================================
``LEVEL.gds``              layout; the top's holds the tiles and the SRAMs
``LEVEL.lef``              abstract: outline, pins, supply pins and the obstruction of
                           every layer in use; each signal pin carries the gate area
                           (ANTENNAGATEAREA) and the diffusion area (ANTENNADIFFAREA)
                           of the cell pins on its net inside the level, on Metal1,
                           without the level's own wire (no partial metal area)
``LEVEL.v``                netlist without supplies and fill, antenna diodes included
``LEVEL_CORNER.lib``       timing model at the slow, typical and fast corner
``LEVEL_CORNER.spef``      parasitics at each corner
``LEVEL.func.sdc``,        the mode constraints
``LEVEL.shift.sdc``
``reports/``               setup and hold summary, port timing, clock latency and worst
                           paths, in each mode at each corner
=========================  ================================================================

Each timing model and each extraction is written in a session with only its
corner loaded. The models are written from the database's own constraints
without the clock ports' driving cell, which would otherwise enter every
arc. They carry no derate and no clock uncertainty, so the chip applies its
own. They list ``VDD`` and ``VSS`` as pins without arcs.

The mode constraints measure the mean clock arrival with the procedures of
the sign-off installation, which they source from ``/opt/signoff/sdc.tcl``.
They are read after the netlist and the parasitics, with the variable
``clock_tree_built`` set to 1.

8.2 Corners
-----------

The following table gives the corners of the views.

========  ======================  ===========================  ======================
Corner    Cells                   SRAM                         Parasitics
========  ======================  ===========================  ======================
slow      1.08 V, 125 C           1.08 V, 125 C                capacitance x 1.12
typical   1.20 V, 25 C            1.20 V, 25 C                 nominal
fast      1.32 V, -40 C           1.32 V, -55 C                capacitance x 0.88
========  ======================  ===========================  ======================

The platform gives a single set of extraction rules, at nominal RC. The slow
and fast parasitics are that extraction with every capacitance scaled by
1.12 and 0.88 and the resistance kept, which is also how sign-off forms its
RC corners. The kit's own minimum, nominal and maximum rule sets for the
extractor are not used, because on the tile they give about 2.9 times the
platform's total capacitance.

8.3 Checks of the views
-----------------------

Every view is read back before it is handed over, and each read-back has a
make target that feeds it a broken copy and must fail. The following table
gives them.

=================================  =============================================  =======================================
Read-back                          Passes when                                    Broken copy
=================================  =============================================  =======================================
abstract and netlist, in OpenROAD  the netlist links against the LEFs, and each   the tile's abstract without its
                                   port has a pin of the same direction, with     ``enable`` pin; the tile's abstract
                                   both supply pins present; each input that      without its antenna values
                                   reaches a cell carries a gate area
netlist, model, parasitics and     nothing is unmatched, every loaded driver is   the tile's slow SPEF with the
constraints, in sta, each corner   annotated, the model's pins match the ports    ``enable`` net renamed
and mode
layout, in KLayout                 the GDS reads, has one top cell, spans the     the tile's GDS cut to half its
                                   abstract's outline and has no empty cell       length
=================================  =============================================  =======================================

The targets are ``make handoff-case-lef``, ``make handoff-case-antenna``,
``make handoff-case-timing`` and ``make handoff-case-gds``, or ``make
handoff-case`` for all four.

9 Models and estimates
======================

The following figures rest on abstract or estimated models.

* The top's own timing reports see each tile through its timing model, so
  paths across a tile's pins are estimates. The reference for them is the
  flat timing of the whole hierarchy, from both netlists and both SPEF files.
* The slow and fast parasitics are scaled from the nominal extraction
  (section 8.2).
* The tile's views that the top's own flow reads are now written with the
  routed tile's extracted parasitics. Before, that step found no SPEF beside
  its copy of the routed database and estimated wires from placement; on
  tile-15 the two differed by up to 0.24 ns at the typical corner. The
  hand-off models are also scaled to the slow and fast RC corners, and come
  out up to 0.63 ns slower at slow than the flow's views.
* The SRAMs have the kit's views at all three corners, so no figure rests on
  a typical-only SRAM model. The SRAM's fast view is at -55 C, the cells'
  at -40 C.

10 Runs
=======

10.1 Run
--------

The hand-off rules were run on the routed tile of tile-15, rebuilt from the
repository (signoff-4). Every view of the tile was written and read back
without a mismatch, and each of the three broken copies failed as it
should. The top's views were written from the top's repair round on the
routed top-20 (eco-6, the database that ``make signoff`` judges; not signed
off, signoff-7) and read back without a mismatch; its worst slack in ns:

=========  ======  ===========  ==========
Corner     Mode    Setup        Hold
=========  ======  ===========  ==========
slow       func    -2.228       +0.108
slow       shift   +6.231       +0.108
typical    func    +1.143       +0.060
typical    shift   +6.663       +0.060
fast       func    +2.252       +0.026
fast       shift   +6.884       +0.026
=========  ======  ===========  ==========

The top's slow ``func`` miss is the ACS loop, from the candidate select
registers to the tile decision copies (828 endpoints, -800.6 ns in all).
The hold misses that the views of top-20 showed (from ``scan_in[13]``,
``scan_in[22]`` and ``scan_in[23]``, and from ``u_lms`` into ``u_sram1``)
were mended by the repair round.

The following table gives the tile's timing from its hand-off views (worst
slack in ns).

=========  ======  ===========  ==========
Corner     Mode    Setup        Hold
=========  ======  ===========  ==========
slow       func    -0.701       +0.242
slow       shift   -0.497       +0.242
typical    func    +0.729       +0.123
typical    shift   +0.729       +0.123
fast       func    +1.301       +0.051
fast       shift   +1.301       +0.051
=========  ======  ===========  ==========

The worst slow ``func`` path runs from an active coefficient register to a
partial tail register inside the tile (``u_coeff.u_active`` to
``u_tail.u_partial_tail``). The worst in ``shift`` are the candidate
outputs, whose budget is fixed against the pin in both modes.

The release (release-1.0, commit 479ca2a) rebuilt both levels from an
empty build folder, with the top's repair round of that commit (eco-3);
the rebuild equals those databases line for line, and ``make handoff-tile
handoff-top`` wrote and read back every view of both levels from it. The
release's top views differ from the figures above by at most 0.03 ns
(slow func -2.228 ns, fast hold +0.029 ns).

Antennas: the top's repair round gives the tile's inputs the gate area
that its abstract lacks, so that its antenna repair sees the gates behind
them. The project's strict antenna check (``make antenna-strict``, the
kit's deck with a diode or driver credited only from the layer that joins
it) passes on both levels' GDS: no gate over 220 on the top, two between
the kit's 200 and 220 (an SRAM's inner gate at 202.1, a decision copy's
input at 200.0), none over 200 on the tile (antenna-1). Chip integration
should run its own antenna check on the whole chip, since the top's pins
meet the chip's wires in the same way.

10.2 Not run
------------

* Sign-off of either level: the tile's run is OPEN on setup, its outline
  goal and the record (signoff-4, release-1.0); the top's run is OPEN on
  setup, on the level check, which waits for the tile's own sign-off, and
  on the record (signoff-7, release-1.0). Both fail the release bars.
* The sign-off command's density check: its DRC run on the top's GDS
  passes but notes that density was not checked (signoff-5 to signoff-7).
* Antenna partial metal areas in the hand-off abstracts: each pin carries
  the gate and diffusion areas behind it, but not the level's own wire to
  them (ANTENNAPARTIALMETALAREA).
* DRC and LVS of the hand-off layouts apart from sign-off's runs on the
  same GDS.
