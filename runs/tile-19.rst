..
   ---------------------------------------------------------------------------
   tile-19.rst : the tile at 58% on Metal1 to Metal4
   ---------------------------------------------------------------------------

Tile-19: the tile at its 58% start on Metal1 to Metal4
======================================================

Stage: synthesis to global routing (``5_1_grt``), no detailed routing, slow
corner alone (``func``), four threads. RTL of commit df3d26b, which
synthesizes to the netlist of tile-13 to tile-16 (22,308 cells, 238,593 um2
with ABC's buffers and without scan flops). The committed settings ran in
``build/flow/tcd_tile`` (variant ``base``). The trials ran on the same
netlist in variants of that folder, named in the tables below, and were
routed globally either by the flow's own step or by a plain
``global_route`` with the flow's layers and adjustments on the database
after the tree (``4_cts.odb``), with 30 extra iterations unless a table
says 5.

Outline at 58%
--------------

The floorplan removes ABC's buffers and turns every flop into a scan flop,
after which the netlist holds 228,968 um2 of cells. The earlier figure of
242,497 um2 was the synthesis report's area of the tile-12 netlist, buffers
included and scan flops not, so the 537.60 x 793.80 um outline of tile-16
starts at 54.8% by the floorplan check (variant ``a1``), not at 58%. At the
kept width of 537.60 um the 58% start is a tile of 537.60 x 748.44 um (196
rows, 402,361 um2), within the limit of 427,000 um2.

``flow/tcd_tile/outline.py`` now derives the outline in the flow. It counts
the cells of the synthesis report as the floorplan will see them (228,917
um2, 0.02% below the floorplan's own sum) and sets the die and core from
``TILE_UTILIZATION`` and ``TILE_WIDTH`` in ``config.mk``, with a margin of
six sites and one row and a height of whole rows, which are also whole
Metal1 and Metal3 tracks. The floorplan check reads 58.2% after global
placement, 58.4% after placement repair, 58.5% after the tree and 58.6% at
global routing, all within one point of the target.

Metal1
------

``MIN_ROUTING_LAYER`` is now Metal1, with the tracks of
``flow/common/tracks.tcl`` (0.42 um upward, on the cells' rows) and a tile
copy of the placer's and the router's adjustments. Metal1 adds little
capacity, since the router takes the cells' Metal1 shapes as blockages
(``a2``):

::

    [INFO GRT-0053] Routing resources analysis:
    Layer     Direction    Resources     Resources    Reduction (%)
    Metal1     Horizontal       7372          3479          52.81%
    Metal2     Vertical       111034         36198          67.40%
    Metal3     Horizontal     128613        105910          17.65%
    Metal4     Vertical       109875         88550          19.41%

At an adjustment of 0.5 it gives the router about 3% of the horizontal
capacity. On the finished placement that was enough to clear the last 3
overflows that Metal2 to Metal4 alone left (``a7``), but Metal3 still
carries nearly all horizontal wire.

Congestion cause and fix
------------------------

At 58% the placed tile routed without overflow before the tree, but after
the tree the route did not converge. The flow's step cycled through its
extra iterations and was stopped, and the plain route of the same
database (``a2``, 16.6 minutes) ended as follows:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal1            3479          1924           55.30%             4 /  1 / 66
    Metal2           36198         34185           94.44%             1 / 10 / 272
    Metal3          105910         79077           74.66%            14 /  1 / 682
    Metal4           88550         65187           73.62%             1 /  8 / 360
    Total           234137        180373           77.04%            20 / 20 / 1380

The overflowed gcells lay in two places at the west edge. The congestion
report names the survivor nets, the exchange's selected survivors
(``from_survivor``) and the active coefficients there:

- The survivor exchange, x below 180 um and y from 374 to 560 um. The
  placer builds it as one column of registers and multiplexers for each
  depth, depth 2 at the west edge and depth 13 toward the candidates, each
  column 5 to 20 um wide. It packed those columns to 80 to 98% of their 50
  um bins, against the placer's target density of 66%.
- The south-west corner below the coefficient pins' west end, x below
  270 um and y below 190 um, where the active and shadow coefficient banks
  filled the corner's bins to 80 to 94%. The 72 active coefficients fan out to
  every tail, and from a corner their wires can leave only northward and
  eastward.

The placer already slices the exchange by depth, so the fix limits its
density. Ahead of global placement ``flow/tcd_tile/place.tcl`` puts the
survivor registers, their clock gates and the 912 cells whose loads all lie
in the exchange into a region at 55% density at the west edge, centred at
55% of the height (2.88 291.06 240.00 529.20 um). Global placement keeps
every other cell out of a region. It also puts a partial blockage at 40%
over the 150 x 150 um corner. ``flow/tcd_tile/resize.tcl`` releases both
after global placement, so that the repair buffers and the tree can use
their free sites. In the placed tile the exchange keeps its depth columns
inside the region, whose 50 um bins hold 46 to 71% in cells, and the
corner holds 28 to 43% (``tile-19_place.png``: the exchange red, the
tails blue, the candidates green, the coefficients violet).

Three more changes were needed to reach no overflow in the flow's own
step:

- The candidate pins go state by state, each state's ``cand_metric_b`` and
  ``cand_metric_a`` bits alternating, since one select drives both. Grouped
  by metric, the select of a state lay between its two groups, 51 um from
  the ``cand_metric_b`` pin on average, and 18 to 46 horizontal overflows
  stood in a column above those pins.
- Metal3 takes an adjustment of 0.05, not 0.15. At 0.10 the route cleared
  only after it dropped the spacing rule of two clock nets of the partial
  tails (GRT-0273), at 0.05 after 18 extra iterations with the rules kept.
- The flow no longer repairs at global routing (``SKIP_INCREMENTAL_REPAIR =
  1``). The repair resized about 1,130 cells, and in all three tries (both
  pin orders, Metal3 at 0.10 and 0.05) the incremental route after it
  stopped with GRT-0232, as in tile-9.

The flow's step on the committed settings (``base``, 33 s):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal1            3274          1499           45.78%             0 /  0 /  0
    Metal2           36198         30741           84.92%             0 /  0 /  0
    Metal3          121021         67037           55.39%             0 /  0 /  0
    Metal4           88550         53997           60.98%             0 /  0 /  0
    Total           249043        153274           61.55%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1532340 um

Tried and not kept:

- The survivor region kept through the tree (``a3``): the exchange cleared,
  the corner stayed (1,374 overflows in 5 iterations). In the wide outline
  the tree's legalization then failed beside the region (DPL-0036,
  ``b3``).
- A region for the coefficient banks, in the corner or at the coefficient
  pins (``a4``, ``a5``): timing-driven placement stopped while it buffered
  the reset port (``[CRITICAL RSZ-2008] buffering pin input50/X: wire step
  options empty``).
- A corner blockage of 200 x 200 um at 50% (``a8``): the congestion moved
  to the north-east candidates, 2,972 overflows in 5 iterations.

Outline B
---------

The wide outline, 1,105.92 x 366.66 um at 58% (405,497 um2, 95 rows), had
its pin block at the east end of the long south edge, with the decisions at
the corner end, then the candidates, then clock, reset and enable, and the
coefficient, sample and test pins further west, the same order as in A at
the time. Its tails sit west of the candidates, as in A, but here every tail
and decision wire crosses from west to east on Metal3, the only real
horizontal layer. The overflow filled a band from x = 550 to 920 um over the
whole height, 90 to 95% of it on Metal3, before and after the tree, and the
survivor region made it far worse (``b4``). None of the settings tried
cleared it.

Results
-------

The following table gives the global route of each outline and setting.
Overflow is given for Metal1, Metal2, Metal3 and Metal4, then in total.
Every run but ``base`` had its candidate pins grouped by metric.

========  =======  ===========================================  ===========================================
Run       Outline  Setting                                      Overflow after the tree (M1 / M2 / M3 / M4)
========  =======  ===========================================  ===========================================
``a2``    A        no region, Metal3 at 0.15                    66 / 272 / 682 / 360 = 1,380
``a2``    A        no region, Metal3 at 0.05                    4 / 44 / 42 / 75 = 165
``a6``    A        survivor region, Metal3 at 0.15, 5 it.       9 / 73 / 276 / 181 = 539
``a7``    A        and corner blockage, Metal3 at 0.15          4 / 0 / 29 / 0 = 33 (flow: 3 / 0 / 43 / 0)
``a7``    A        same, Metal2 to Metal4 only, Metal3 at 0.10  0 / 0 / 3 / 0 = 3
``base``  A        committed: and pins by state, Metal3 0.05    0 / 0 / 0 / 0 (flow's step)
``b2``    B        no region, Metal3 at 0.10                    205 / 3 / 2,016 / 15 = 2,239
``b2``    B        no region, Metal3 at 0.05                    36 / 14 / 1,336 / 18 = 1,404
``b4``    B        survivor region, Metal3 at 0.15, 5 it.       2,549 / 1,939 / 14,105 / 2,931 = 21,524
========  =======  ===========================================  ===========================================

The placed tiles were timed at the slow corner with placement parasitics,
ideal clocks and the placement model of ``flow/tcd_tile/place.sdc``, which
adds 0.30 ns of setup uncertainty to the specification's 0.22 ns in the
placement steps only. The classes are the active coefficients to the
partial tails, the candidate slice registers to ``cand_metric_a`` and
``cand_metric_b``, and ``acs_decision`` to every load. The reach is the
longest Manhattan distance from an ``acs_decision`` pin to a cell that its
net reaches through buffers and inverters. Slack in ns:

========  =======  ======  ======  ==============  ====================  ============  ==========
Run       Outline  WNS     TNS     Coef. to tails  Slices to cand a / b  Decisions in  Reach (um)
========  =======  ======  ======  ==============  ====================  ============  ==========
``a2``    A        -0.303  -5.77   -0.036          -0.035 / -0.089       -0.266        859
``a7``    A        -0.233  -1.35   -0.082          -0.011 / -0.173       -0.189        816
``base``  A        -0.323  -4.03   -0.005          -0.024 / -0.196       -0.323        803
``b2``    B        -0.527  -16.91  -0.193          -0.130 / -0.265       -0.504        948
``b4``    B        -1.291  -90.84  -1.100          -0.995 / -0.655       -0.954        844
========  =======  ======  ======  ==============  ====================  ============  ==========

On the specification's 0.22 ns alone ``base`` places at -0.023 ns (TNS
-0.02), with the decisions to the partial tail merges worst. The wide
outline is worse in every class, by 0.10 to 0.24 ns without the region,
and its decisions reach 88 um further. Outline A is kept.

Timing after the tree and at global routing, from the flow's reports on
``base``:

=====================================  ===============
Figure                                 ``base``
=====================================  ===============
Setup WNS after the tree's repair      -0.014 ns
Global route WNS / TNS, no repair      -2.02 / -226.3
Hold WNS at global routing             +0.068
Utilization at global routing          75.7%
Die area                               402,361 um2
=====================================  ===============

At global routing the worst endpoints are the ``cand_metric`` outputs
(-1.80 ns on ``cand_metric_b[32]`` in a session of its own that routed
``base``'s tree database with the same settings), a class whose worst
path placed at +0.10 ns on the specification's uncertainty. The 0.30 ns placement model did
not foresee that loss, and the repair at global routing, which recovered
about 0.25 ns in tile-15, is off. The tile-15 outline read -1.09 ns at
this stage without repair.

Pin block
---------

The pin block of the kept outline runs from x = 289.44 to 531.36 um at one
pin each 0.96 um (pin centres, 0.26 x 0.80 um on Metal2 at the south edge,
from the tile's origin). The candidates take x = 355.68 to 508.32 um:
``cand_metric_b[k]`` at 355.68 + 1.92 k um and ``cand_metric_a[k]`` at
356.64 + 1.92 k um, for k = 0 to 79, state 0 at the west end. The decisions
take the corner end, ``acs_decision[i]`` at 509.28 + 0.96 i um for i = 0 to
23, up to 531.36 um, 6.24 um from the east edge.

Not run
-------

Detailed routing, the final report and ``signoff`` were not run on any of
these databases, so neither the Metal1 shapes that the router placed nor the
Metal1 density rule (at most 60%) has been checked. The lower Metal3
adjustment leaves the detailed router less room than the 0.15 of earlier
runs, and its run time is unknown. Outline B was not tried with the corner
blockage or the candidate pins by state. ``make ci-flow``, ``early`` and the
benches were not run. The floorplan check was run by hand on ``base``'s
databases and passes. The top's floorplan, which still places 861.84 um
tiles, was not rebuilt for the 748.44 um tile, and the specification,
section 6, still gives the 861.84 um outline.
