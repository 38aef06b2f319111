..
   ---------------------------------------------------------------------------
   model-1.rst : where the top's slack goes from placement to sign-off, and a placement model
   ---------------------------------------------------------------------------

Model-1: the clock tree and routed wires modelled at placement
==============================================================

Stage: timing sessions on top-20's databases (``3_place``, ``4_cts``,
``5_1_grt``, ``6_final`` of the ``base`` variant) and on the database and
parasitics of signoff-7 (eco-6). No flow step ran. Each session was
``openroad -threads 2`` with the slow Liberty views alone (cells, SRAM,
tile-15's ``tcd_tile_slow.lib``), the stage's database and its own written
constraints, ``estimate_parasitics -placement`` for ``3_place`` and
``4_cts``, ``-global_routing`` for ``5_1_grt``, the flow's own SPEF for
``6_final``, and for sign-off the ``func`` constraints read after
signoff-7's ``slow_1p08V_125C.spef`` with the clocks propagated. Each
session repeats its stage's figure: -0.377, -1.167, -1.671, -1.825 and
-2.2277 ns. The last is sign-off's own line:

::

    fail setup/func/slow_1p08V_125C: -2.2277 ns,
         u_select.g_pair[3].u_candidate.q[81]$_DFF_PN0_/Q to
         u_acs.g_tile_decision[0].u_tile_decision.q[12]$_DFF_PN0_/D

Four classes of path were timed in every session:

- **Loop.** From the candidate registers and the ``u_acs`` choice, path
  metric and tile decision registers to the ``u_acs`` registers.
- **Decision.** From the ``u_acs.g_tile_decision`` registers to the tiles'
  ``acs_decision`` pins.
- **Return.** From the tiles through their ``cand_metric_a`` and
  ``cand_metric_b`` pins to the candidate registers.
- **Enable.** From ``sample_valid`` to the tiles' ``enable`` pins and the
  GATE pins of the top's 246 clock gates.

Slack by stage
--------------

The following table gives each class's worst setup slack at each stage
(ns, slow corner).

==========  ==========  ==========  ==========  ==========  ==========
Class       3_place     4_cts       5_1_grt     6_final     Sign-off
==========  ==========  ==========  ==========  ==========  ==========
Loop        -0.377      -1.167      -1.671      -1.825      -2.228
Decision    +0.375      -0.144      -0.297      -0.309      -0.339
Return      +0.623      +0.323      +0.320      +0.316      +0.308
Enable      +0.198      -0.527      -0.513      -0.555      -0.827
==========  ==========  ==========  ==========  ==========  ==========

Each step's change was split into three parts. The clock part is the change
of the capture latency less the launch latency, with the 5% derates and the
common-path credit, taken from the worst path's report. For a tile pin the
tile's own clock tree path from its view (1.299 ns least, 1.558 ns most) is
counted with the clock, since the timer subtracts it at placement where
the clock is ideal. The wire part is the change of the parasitics alone:
the later database timed once with the earlier stage's parasitics
(``5_1_grt`` with placement estimates, ``6_final`` with the global-route
estimate, eco-6 with the flow's own extraction), so that the cells' delay
change caused by a changed load counts with the wires. The cell part is
the rest: sizing, hold buffers and legalization in the tree's step, and the
repair round of eco-6.

The following table gives the parts (ns) in the order clock, cells, wires.

==========  ====================  ====================  ====================  ====================  ====================
Class       Tree (3_place to      Global route          Detailed route        Sign-off (6_final     Whole
            4_cts)                (4_cts to 5_1_grt)    (to 6_final)          to sign-off)
==========  ====================  ====================  ====================  ====================  ====================
Loop        -0.41, -0.38, 0       -0.03, 0, -0.47       +0.04, 0, -0.19       -0.02, 0, -0.39       -0.42, -0.37, -1.05
Decision    -0.48, -0.03, 0       -0.12, 0, -0.03       +0.06, 0, -0.07       -0.03, +0.08, -0.08   -0.58, +0.05, -0.18
Return      -0.32, +0.01, 0       -0.10, -0.01, +0.11   -0.03, 0, +0.03       0, 0, -0.01           -0.45, +0.01, +0.12
Enable      -0.72, 0, 0           -0.01, 0, +0.03       -0.16, 0, +0.12       +0.01, -0.03, -0.25   -0.89, -0.03, -0.10
==========  ====================  ====================  ====================  ====================  ====================

The worst path of a class changes between stages, which moves figures
between the parts (the enable's worst path ends at tile 3's ``enable`` pin
at placement and at a clock gate from the tree on). Sign-off's own worst
path of the loop, traced through every stage, goes from -0.171 ns at
placement to -2.228 ns: -0.42 clock, -0.60 cells and -1.03 wires. Its
first four gates, none of them resized, drive twice their placed load
after the tree's step (6.3 to 12.5 fF, 5.1 to 12.8 fF, 13.4 to 27.0 fF),
because legalizing the tree's buffers and the repair's cells spread the
crowded select apart. The same trace for the enable (-1.80 ns) is -0.89
clock, -0.51 cells and -0.40 wires.

At sign-off the clock part of each class is skew and derate as follows:
loop -0.087 and -0.337 ns, decision -0.323 and -0.256, return -0.188 and
-0.337, enable -0.552 and -0.341. Every class path shares only the port
and the root buffer (0.37 ns, common-path credit 0.037 ns), so the derates
act on nearly the whole 3.7 ns of tree on both sides.

The last step is the slow corner's capacitance and nothing else. The flow's
``6_final.spef`` of eco-6 and sign-off's typical SPEF hold the same 554.9
pF, and sign-off's slow SPEF is the same file with ``*C_UNIT 1.12 PF``
(621.5 pF). Eco-6 with the flow's SPEF and the ``func`` constraints gives
-1.821 ns on the loop, against -1.825 ns on ``6_final``. The flow's final
report therefore reads about 0.4 ns better than sign-off on the loop.

Wires of the critical classes
-----------------------------

Routed lengths by layer came from eco-6's DEF, the extracted capacitance
and resistance from signoff-7's slow SPEF, and the estimated Steiner length
from ``estimate_parasitics -placement`` on the same database (wire
capacitance over 0.173072 fF/um). Of the nets on the 25 worst paths of each
class at sign-off, 58 are longer than 200 um. Their wire runs 4.8% on
Metal2, 30.2% on Metal3, 12.6% on Metal4 and 52.3% on Metal5, with 4.2
vias every 100 um. The return's nets are 85% Metal5, the decision's 54%
Metal3, and the enable's have 30% on the upright layers. Routed length is
1.036 times the estimate.

The following table compares the figures per um (slow corner).

==============================================  ============  ============
Figure                                          C (fF/um)     R (ohm/um)
==============================================  ============  ============
Placement estimate (``setRC.tcl``)              0.1731        2.073
Platform layer figures on the nets' layer mix   0.129         1.03
Extracted, per routed um                        0.236         1.28
Extracted, per estimated um                     0.244         1.33
Extracted, per estimated um, all 2,997 nets     0.231         1.38
over 200 um
==============================================  ============  ============

A fit over all 2,997 long nets gives the layers as follows. Every layer
extracts at 0.44 ohm/um with 20 ohm a via, so the vias give two thirds of a
long net's resistance. The platform's figures put Metal5 at a third of its
extracted capacitance and give the vias 2 ohm where the technology LEF and
the extraction give 20.

==========  =================  =================  =================  =================
Layer       C fit (fF/um)      C platform         R fit (ohm/um)     R platform
==========  =================  =================  =================  =================
Metal2      0.165              0.169              0.44               2.54
Metal3      0.239              0.183              0.44               1.54
Metal4      0.161              0.166              0.43               0.63
Metal5      0.233              0.086              0.44               0.68
==========  =================  =================  =================  =================

By direction, per estimated um, the same nets give horizontal 0.243 fF and
1.06 ohm, upright 0.170 fF and 2.17 ohm. The class nets sit 7 to 9% above
that fit, except the enable's, which it matches. Coupling is 61% of their
extracted capacitance, against 58% over all long nets. For placement, ``set_wire_rc -signal -resistance 1.33e-3
-capacitance 2.44e-4`` takes the critical classes' own figures. Timed on
eco-6's own placement with the sign-off constraints, this estimate gives
loop -2.054, decision -0.357, return +0.244 and enable -1.152 ns against
sign-off's -2.228, -0.339, +0.308 and -0.827 (the platform's figures give
-1.343, -0.097, +0.315, -0.528). The enable's high-fanout, high-slew buffer
nets run 10% below the class figure and read 0.33 ns pessimistic. The
horizontal and upright pair gives -1.768, -0.218, +0.252 and -0.852 ns
there, which fits the enable and misses the loop by 0.46 ns.

Clock model
-----------

Before the tree every clock pin is at zero. After it a path's setup slack
changes by the derated capture latency less the derated launch latency plus
the common-path credit, so the setup uncertainty to add at placement is

::

    U = (1 + d) L_launch - (1 - d) L_capture - 2 d L_shared + s

with d = 0.05, L the underated latencies of the launch and capture groups
(their means), L_shared the tree they share, and s the skew between a
critical path's two ends beyond the group means. For two registers of one
group it is U = 2 d (L - L_shared) + s. For a tile's pin the top's timing
counts the tile's clock tree path from its view (1.299 ns at a capture,
derated 1.558 ns at a launch) and derates only the top's part of the
capture.

The measured figures (signoff-7, slow, derates off) are these: top
registers 3.690 ns on average (3.495 to 3.892, the insertion of ``make
clock-skew``), the loop's 3.710, the tile clock pins 2.111 to 2.281 (2.168
on average), shared path 0.37 ns, clock gates 0.471 ns ahead of their
registers (0.409 to 0.598), loop registers behind one gate within 0.037 ns,
and the branch balance in steps of 0.10 ns (``TCD_BALANCE_STEP``), which is
taken as s. Sign-off's skew across the hierarchy is 0.450 ns.

The following table gives the figures for the planned hub (its registers on
a clock branch of their own) and for the tree of top-20.

===================================================  ==========================================  ========  ==============
Paths                                                Terms                                        U (ns)    Sign-off, top-20
===================================================  ==========================================  ========  ==============
(i) Hub registers on their own branch                2d x D + s, D = 0.94 to 1.56 below the      0.22      ..
                                                     branch point (0.19 to 0.26)
(ii) Hub to tile (decision)                          1.05 x 3.71 - (0.95 x 2.168 + 1.299)        0.60      0.579
                                                     - 0.037 + 0.10
(ii) Tile to hub (return)                            1.05 x (2.168 + 1.558) - 0.95 x 3.71        0.45      0.525
                                                     - 0.037 + 0.10
(ii) Hub and tile registers balanced, upper bound    2d x (3.71 - 0.37) + 0.10 + 0.13, and       0.56,     ..
                                                     with the hierarchy's 0.450 as s             0.78
Top registers sharing only the root (today's loop)   2d x (3.71 - 0.37) + 0.10                   0.43      0.424
``sample_valid`` to a clock gate                     1.05 x 3.69 - 0.95 x (3.69 - 0.471) + 0.10  0.92      0.893
===================================================  ==========================================  ========  ==============

D for the hub is the depth of the branch below its branch point. It is
0.94 ns from the leaf buffers down (the loop registers' mean today) and
1.56 ns from today's fourth-level buffers, which carry the balance delay
buffers. A branch of
its own would so give the loop back about 0.2 ns of its 0.43 ns. The input
delay of ``sample_valid`` counts from the mean register's late latency,
with no common-path credit, and the gates run ahead of their registers, so
the enable carries the largest term.

The hook
--------

``flow/common/place_model.tcl`` applies the model where it is sourced. Its
variables:

- ``TCD_MODEL_WIRE_RC``: signal wire resistance and capacitance per um
  (kohm, pF), as one pair or as horizontal then upright pairs.
- ``TCD_MODEL_SETUP_UNCERTAINTY``: ns added to each clock's own setup
  uncertainty, which it reads back from the loaded constraints.
- ``TCD_MODEL_PIN_UNCERTAINTY``: pattern and ns pairs for paths captured at
  those clock pins. Each register's clock pin first gets the common
  figure, so that a clock gate's figure stays with the gate's own check.

It stops with an error on a propagated clock, on a pattern that matches no
pin and on a wrong count of wire figures (each seen on a bad input). Sourced
twice in one session, the second call gives the same slack (-1.6806 ns).
The placement steps read ``2_floorplan.sdc`` and ``3_place.sdc`` is a copy
of it, so nothing that the hook sets is written into a constraint file,
and every later step reads the constraints and ``setRC.tcl`` afresh. In
the detailed placement step the flow sources ``setRC.tcl`` after
``PRE_DETAIL_PLACE_TCL``, so there the model belongs at the head of
``place_repair.tcl``. For top-20's tree the figures are:

::

    TCD_MODEL_WIRE_RC           = 1.33e-3 2.44e-4
    TCD_MODEL_SETUP_UNCERTAINTY = 0.43
    TCD_MODEL_PIN_UNCERTAINTY   = *u_gate/CLK 0.92 u_select.g_pair*.u_candidate.q*/CLK 0.46 u_tile*/clk 0.60
    PRE_GLOBAL_PLACE_TCL, PRE_RESIZE_TCL, head of place_repair.tcl: place_model.tcl

With the hub on its own branch the ``u_acs`` registers would take 0.22
(``u_acs.*_DFF_*/CLK 0.22``) and the rest stays.

Model against sign-off
----------------------

The model on top-20's ``3_place.odb`` (hook sourced from inside a
procedure, as the flow does, after ``3_place.sdc``):

::

    place_model: signal wires at 1.33e-3 2.44e-4 (kohm, pF per um)
    place_model: clk setup uncertainty 0.650 ns
    place_model: 246 pins of *u_gate/CLK at 1.140 ns
    place_model: 640 pins of u_select.g_pair*.u_candidate.q*/CLK at 0.680 ns
    place_model: 4 pins of u_tile*/clk at 0.820 ns
    worst slack max -1.6806
    tns max -721.33

The following table compares the model with sign-off (ns).

==========  ============  ============  ============  ==========
Class       3_place       Model on      Sign-off      Model less
            (flow)        3_place                     sign-off
==========  ============  ============  ============  ==========
Loop        -0.377        -1.681        -2.228        +0.547
Decision    +0.375        -0.478        -0.339        -0.139
Return      +0.623        +0.088        +0.308        -0.220
Enable      +0.198        -0.821        -0.827        +0.006
All (TNS)   -39.67        -721.33       -796.9        ..
==========  ============  ============  ============  ==========

The decision lands within 0.14 ns. The enable lands within 0.01 ns, but only
because two errors cancel. The tree's step costs its buffer chain 0.47 ns
of cell delay that placement cannot see, and the wire figure reads its
nets 0.33 ns pessimistic. Two classes miss:

- **Loop, 0.55 ns optimistic.** Legalizing the tree's buffers and the
  repair's cells around the loop costs it 0.38 ns (worst path) to 0.60 ns
  (sign-off's path), and its short nets in the crowded select extract about
  0.17 ns above the long-net figure. Neither is a wire or clock figure. The
  first goes only with a lower density where the loop lies (padding or a
  density limit on the loop's cells) or a tree step that adds fewer cells
  there.
- **Return, 0.22 ns pessimistic.** The model gives every tile the latest
  tile's clock. Tile 0's pin came 0.17 ns ahead of tile 2's, so placement's
  worst return path (from tile 0) is 0.34 ns at sign-off, and the worst
  there is tile 2's at 0.31 ns.

With the horizontal and upright pair the model gives -1.380, -0.337,
+0.097 and -0.611 ns, so the decision is exact, and the enable is 0.22 ns
and the loop 0.85 ns optimistic.

Not run
-------

No placement, tree or route ran with the model. Its effect on what
placement and its repair build is not known, and sign-off has not confirmed
a database placed with it. The hub's figures rest on today's tree, since no
hub branch exists yet. Hold and the fast corner were not modelled. The
tile's own trees were taken from its views, not from flat timing.
