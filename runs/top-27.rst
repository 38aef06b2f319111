..
   ---------------------------------------------------------------------------
   top-27.rst : reset trees, the south channel, through global routing
   ---------------------------------------------------------------------------

Top-27 to top-29: reset trees and the south channel, to global routing
=======================================================================

Stage: the top's flow from top-26's floorplan and pin placement (the
redesigned loop, anchors at 0.6, the tile's views of tile-20 c at placement)
through global placement, resizing, detailed placement and its repair on
four threads, then the tree and its repair on three threads with the
tile's views written from tile-21's tree database, then global routing on
four threads, in a scratch folder of the build. Figures are estimates at the
slow corner, read in a session of their own on each database
(placement: the flow's placement estimate; model: that estimate under the
model of the specification, section 9.6; tree: propagated clocks, placement
estimate), not sign-off figures.

Cause
-----

- After the tree, top-22 and top-23 missed recovery at the core reset by
  1.84 and 1.80 ns: the placement's repair had built the reset's 3,231 loads
  a tree of eleven levels of ``sg13g2_buf_1``, 6.2 ns of data path
  (top-21.rst).
- In top-26, the 355 rebuffer cells that the second repair round strings on
  side paths cost the loop 0.4 ns under the model (-1.46 ns with them,
  -1.07 ns with them taken out in a timing session).

Changes
-------

- ``flow/tcd_top/reset_tree.tcl``, after global placement: each
  synchronized reset's loads split in halves along the longer side of their
  box down to groups of at most eight, a buffer at each group's centre
  (``sg13g2_buf_4`` at the registers, ``sg13g2_buf_8`` above), and a
  ``sg13g2_buf_16`` beside the bypass mux; the nets held from repair. The
  core reset: 3,231 loads on 404, 51 and 7 buffers and the root (463, and
  524 placement buffers removed); the ring reset: 53 loads on 7 and the
  root.
- ``flow/common/place_repair.tcl`` with ``TCD_REPAIR_STRIP_REBUFFERS = 1``:
  the 230 rebuffer cells of the buffering round removed by name, then the
  sizing round again, before legalization.
- ``flow/tcd_top/tile_antennas.tcl``: a net held from repair takes its
  diode with the hold lifted for the connection alone; the first global
  route stopped with ODB-0373 on the enable's branch to tile 0.

Results by class
----------------

===========================  ==========  ==========  ==========  ==========
Class                        top-26      top-27      top-27      top-27
                             model       placement   model       tree
===========================  ==========  ==========  ==========  ==========
ACS loop                     -1.458      -0.183      -1.079      -0.528
Decisions to the tiles       +0.264      +0.929      +0.215      +0.789
Candidates' return           +0.845      +1.369      +0.845      +0.180
Enable                       +0.042      +1.182      +0.135      -0.005
Coefficient read, through    ..          +1.169      +0.457      +0.786
Core reset recovery          ..          ..          +3.634      +3.662
===========================  ==========  ==========  ==========  ==========

In the flow itself, the repair's worst slack under the model read -0.726 ns
with the rebuffer cells and -1.103 ns once they were removed, before
legalization; the sizing round that followed and legalization ended at
-1.08 ns (TNS -169.7 ns). Taken out before legalization rather than after
it, the strip gains nothing over top-26's own figure with them taken out
(-1.07 ns).

The tree (``hub_trunk``: the loop's registers at 2.358 ns against 4.079 ns
for the latest other, 17 pads; ``clock_balance``: branches 4.102 to 4.238
ns after three rounds, 556 buffers; the tile pins toward 2.804 ns, from
the tile's insertion of about 1.3 ns in the views of its tree database)
and its repair ended at -0.525 ns, TNS -29.96 ns, on the loop. The loop
reads 0.55 ns better after the tree than under the model at placement: the
reconvergence credit on its worst path is 0.299 ns, against the 0.22 ns
that the model's figure for the hub takes as skew and derate.

The core reset meets recovery after the tree by 3.66 ns: launched at 4.42
ns, it reaches the farthest register at 7.00 ns, 2.58 ns of data path
against 6.2 ns in top-23, which missed by 1.80 ns.

Global route
------------

The global route of top-27's tree database (Metal2 0.65, Metal3 0.1,
Metal4 and Metal5 0.1) did not converge: after each round of 30 extra
iterations the router relaxed the spacing rule of one more clock net
(GRT-0273, 12 nets in 28 minutes), and the run was stopped. A route of the
same database with congestion allowed left 459 congested gcells, all
between x = 1,030 and 1,224 um and y = 245 and 440 um: the channel between
tiles 2 and 3 (x = 1,115.04 to 1,144.80 um) and the tiles beside it, where
the gcells have no capacity. The channel's four gcell columns read up to 16
wires against 11 tracks, and the spill over the tiles falls off over
100 um on either side::

    ('Vertical', 1116.0, capacity > 0) 10    ('Vertical', 1108.8, none) 16
    ('Vertical', 1123.2, capacity > 0) 10    ('Vertical', 1144.8, none)  9
    ('Vertical', 1130.4, capacity > 0) 10    ('Horizontal', 1101.6, none) 12
    ('Vertical', 1137.6, capacity > 0)  9    ('Horizontal', 1144.8, none) 14

The channel carries the 54 south pins' nets (clock, reset, test controls and
24 scan chains each way) and the clock's trunk to the strip, and
placement had filled it up to its mouth with about 150 cells: the pins'
buffers, the tree's balance pads and delay chain, tile decision copies and
the candidate banks' clock buffers. Its TopMetal1 supply strap (x =
1,119.88 um) takes a column of Metal1 to TopMetal1 via stacks as well.
Lowering the Metal2 adjustment inside the channel alone made it worse (631
congested gcells), since a region adjustment only reduces capacity
further.

Top-28 blocked the channel above its lowest 120 um in the floorplan
(``keepouts.tcl``). The second global placement around the loop's anchors
then converged to an overflow of 0.10 where top-27's had stopped at 0.20,
spread the LMS engine over the strip, and the placement repair started at
-8.18 ns under the model (-1.35 ns in top-27); legalization also failed
once (DPL-0036) on a feeder flop left in the channel between tiles 0 and
1, 402 um from the strip. Top-28 was stopped before its repair ended, and
the floorplan blockage was taken out again.

The channel is now cleared after placement (``flow/tcd_top/channel.tcl``,
before the tree): a blockage from 120 um above the core's south edge to
the strip, and its cells legalized into the strip. Applied in a session to
top-27's tree database (129 cells moved), the global route ended with no
overflow::

    Metal2           93871         56721           60.42%             0 /  0 /  0
    Metal3          303149        158840           52.40%             0 /  0 /  0
    Metal4          244132         62573           25.63%             0 /  0 /  0
    Metal5          296380         70818           23.89%             0 /  0 /  0
    Total           937532        348952           37.22%             0 /  0 /  0

Top-29 took top-27's placement through the tree again with the channel
cleared first (62 cells moved), on three threads, then global routing on
three. The tree: the tile clock pins on one buffer each over 282 to 325 um,
the loop's registers at 2.454 ns against 4.272 ns before 18 pads, the
branches at 4.307 to 4.444 ns after the balance (661 pads), the tile pins
toward 3.010 ns. Global routing ended with no overflow after relaxing one
clock net's spacing rule::

    Metal2           93871         56988           60.71%             0 /  0 /  0
    Metal3          303149        160496           52.94%             0 /  0 /  0
    Metal4          244132         61092           25.02%             0 /  0 /  0
    Metal5          296380         69165           23.34%             0 /  0 /  0

The following table gives top-29's classes after the tree (placement
estimate, propagated clocks) and at global routing (the router's
parasitics), beside the frozen design's loop in top-20.

===========================  ==========  ==========  ==========
Class                        top-29      top-29      top-20
                             tree        global      global
                                         route       route
===========================  ==========  ==========  ==========
ACS loop                     -0.464      -0.960      -1.67
Decisions to the tiles       +0.801      +0.444      ..
Candidates' return           +0.217      +0.021      ..
Enable                       -0.005      -0.178      ..
Coefficient read, through    +0.747      +0.747      ..
Core reset recovery          +4.090      +4.088      ..
Worst, TNS (ns)              -0.46,      -0.96,      ..
                             -37.4       -229.6
===========================  ==========  ==========  ==========

The loop went from -1.08 ns under the model at placement to -0.46 ns after
the tree and -0.96 ns at global routing. In the frozen design the same
path went from -0.38 ns at placement to -1.15 ns after the tree, -1.67 ns
at global routing and -2.23 ns at sign-off (model-1).

The detailed route of top-29 was started from its global route on seven
threads, with the loop still missing, as the run that measures the
redesign's loss from global routing to extraction (the specification,
section 9.6) and as the routed database of a release that is not signed
off. The first start ended with its session after three passes; started
again from the same global route at 10:50 the next session, beside the
tile's runs, it gave after each pass::

    21544 8583 8104 2729 2016 1604 1330 1054  957  893
      493  394  329  254

Its 14 passes took 4 h 35 min; the frozen top (top-20) converged in 1 h 45
min on eight threads. After pass 10 the 493 faults were Metal2 (358),
Metal3 (86), Metal4 (30) and Metal5 (19), shorts (278) and spacing (211),
in two patches: 249 in the 100 um square at x = 1,200, y = 800 um, below
the north tiles' pin blocks at the hub, and 183 between x = 1,000 and
1,200 um at y = 500 um, above the south tiles' pin blocks. These are the
ends of the crossings between the hub and the four pin blocks. The run had
not converged at this record, so no extraction of it exists, and the loss
from global routing to extraction is still not measured on the redesign.

What is open
------------

- The loop misses: -1.08 ns at placement under the model, -0.46 ns after
  the tree, -0.96 ns at global routing. The top's gate before routing is
  not met, and the new RTL freeze is not declared.
- The model reads the loop 0.6 ns worse at placement than the tree then
  gives, where in the frozen design it read it about right; its hub figure
  rests on top-20's tree, not on the hub trunk built since.
- The enable misses by 0.18 ns at global routing, to a clock gate of the
  LMS engine's accumulators.
- Flat timing (``make flat-timing HIER_STAGE=4_cts``) on top-29's and
  tile-21's tree databases times pin loads only, no wires: across the tile
  boundary +1.594 ns setup and +0.104 ns hold at slow, +0.001 ns hold at
  fast, and inside the top -0.452 ns hold at slow and -0.197 ns at fast.
  Flat timing with the routers' or extracted parasitics was not run.
- No detailed route, extraction, ECO round or sign-off run of the top was
  finished: top-29's detailed route had 254 faults after 14 passes, at
  the hub's ends of the crossings to the pin blocks.
