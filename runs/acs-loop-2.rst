..
   ---------------------------------------------------------------------------
   acs-loop-2.rst : the ACS loop alone with its compare in carry-save form
   ---------------------------------------------------------------------------

ACS loop alone: compare in carry-save form (not kept)
=====================================================

The top's setup miss at sign-off is the ACS loop (-2.2279 ns at the slow
corner, ``runs/signoff-6.rst``). This run asks whether the compare's form
limits it, before any change to the RTL.

Where the loop's time goes on the routed top
--------------------------------------------

The worst path of signoff-6 (``timing/func/slow_1p08V_125C/setup.rpt``),
from ``u_select.g_pair[3].u_candidate.q[81]`` to
``u_acs.g_tile_decision[0].u_tile_decision.q[12]``, split by the cells'
places in the routed database:

=========================================================  ==========  ===================
Part                                                       Time (ns)   Cells at x (um)
=========================================================  ==========  ===================
Clock to output of the candidate register                  0.508       ..
One-hot select, AND-OR (``nand3_1`` into 37 fF last)       1.612       1,467 to 1,521
Buffers carrying the select's output west                  0.794       1,445, 909, 564
2D and 4D sums                                             1.588       520 to 560
Buffers on the branch metric's fanout                      0.350       528, 588
Three-operand difference to its sign                       2.997       463 to 592
Winner AND and the decision's fanout, with wire            0.656       512 to 954
Data path in all                                           8.505       ..
=========================================================  ==========  ===================

The capture clock reaches the endpoint 0.46 ns before the launch clock
reaches the start (3.516 against 3.978 ns with the 5% derates), and the
setup time is 0.349 ns. The select of pair 3 sits under tile 2, the sums
and the compare under tile 0's east end: the loop spans 1,060 um of the
strip.

The flow's own figures for the same loop, by stage (``runs/top-20.rst``):
-0.38 ns at placement, -1.15 ns after the tree and its repair, -1.67 ns at
global route, -1.82 ns after detailed route, -2.23 ns at sign-off.

The variant
-----------

``flow/acs_loop/csa/tcd_acs.sv`` is the design's ``tcd_acs`` with each of
the 224 comparisons taken as one carry-save row of the spread, the later
branch metric and the inverted earlier one, and a parallel prefix carry
into the top bit, whose sum bit is the sign. ``flow/acs_loop/csa/equiv.sh``
proves it equal to ``rtl/tcd_acs.sv`` register by register: 6,260 of 6,260
equivalence cells proven (44 s). The same script on a copy whose carry-save
row loses its carry-in of one leaves 448 cells unproven and fails.

Runs
----

The loop's own flow (``flow/acs_loop/config.mk``, which reads the variant
with ``ACS_VARIANT=csa``), three threads each, side by side, in a scratch
folder; slack from a session of the slow corner alone on the stage's
database and constraints, with placement parasitics:

::

    make -C /opt/orfs/flow NUM_CORES=3 DESIGN_CONFIG=flow/acs_loop/config.mk WORK_HOME=WORK [ACS_VARIANT=csa] synth place cts

=====================================================  ===================  ===================
Figure                                                 ``tcd_acs``          carry-save compare
=====================================================  ===================  ===================
Synthesis: loop arrival, no wires, ideal clock (ns)    5.607                5.226
Synthesis: cell area with ABC's buffers (um2)          435,578              454,070 (+4.2%)
Placement: loop WNS / TNS (ns)                         -0.095 / -1.38       -0.003 / -0.00
Placement: area (utilization)                          349,960 (71%)        360,002 (73%)
After the tree: repair's last line, WNS (ns)           -0.016               -0.079
After the tree and legalization: WNS / TNS (ns)        -1.739 / -450.0      -2.372 / -572.8
After the tree: area (utilization)                     389,731 (79%)        402,118 (81%)
Hold buffers of the tree's repair                      640                  640
=====================================================  ===================  ===================

Reading
-------

The carry-save compare takes 0.38 ns off the loop's logic at synthesis and
closes the loop alone at placement, but after the tree both lose well over
a nanosecond when the repair's 640 hold buffers and resized cells are made
legal at 79 to 81% utilization, and the variant, 2.6% larger, loses more
(-2.37 against -1.74 ns). On the routed top the three-operand difference
is 3.0 ns of the 8.5 ns path, while 1.1 ns are buffers on wires across
1,060 um and 0.46 ns the clock's derated skew. The compare's form is
therefore not what limits the loop; the loop's spread over the strip, the
crowding around it when the tree's repair is legalized, and the unshared
clock tree are. The variant is not taken into the RTL.

What remains for the loop: holding its region below the density at which
legalization moves the repaired cells (padding or a density limit on the
loop's instances; the runs of top-13 to top-20 drew the loop's registers together but set no such limit), drawing the candidate
selects of the outer pairs to the sums, and a clock branch shared by the
loop's registers so that the derates cancel on more of the tree. None of
these was run here.
