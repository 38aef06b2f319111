..
   ---------------------------------------------------------------------------
   top-33.rst : the top with the held core reset, to global routing
   ---------------------------------------------------------------------------

Top-33: the top with the held core reset, to global routing
===========================================================

Stage: the committed flow of both levels from an empty build folder. The
tile ran through its tree on four threads (``make tile-place``, then the
flow's ``cts``), and its views were written from that database in a
session per corner (``make tile-views TILE_VIEW_STAGE=4_cts``). The top ran
from synthesis to global routing on four threads and three for the tree,
as ``make top-final`` does, twice: run a on the first form of RTL change 7
(commit e8b9250, whose held reset had a first stage of its own as a kit
cell), and run b on its final form (commit c87e78c, the held reset the OR
of the second stage and its delayed copy, reset-1.rst), which is what
``make`` builds. Neither detailed route was started. A third top, run
"before", was built the same way to its tree from the RTL before the
change (b9b73d8), for the comparison below and for the gate-level runs of
reset-1. Timing figures come from scratch sessions of
one corner each with the top's sign-off constraints of each mode,
propagated clocks and the tile's views: "tree" with placement parasitics
on the tree database, "global route" with the global router's parasitics.
None is a sign-off figure.

Run
---

Run a took one hour from synthesis to global routing, run b one hour and
43 minutes, of which the placement's repair and legalization took 31 and 60
minutes. In both the second global placement reverted on a divergence to
its step of least wire (overflow 0.221 and 0.193, 1.79e6 and 1.89e6 um of
wire), the mode in which the top placed well in top-32. Global routing has
no overflow in either; run b:

::

    Metal2           93871         56213           59.88%             0 /  0 /  0
    Metal3          303149        163856           54.05%             0 /  0 /  0
    Metal4          244132         58750           24.06%             0 /  0 /  0
    Metal5          296380         71050           23.97%             0 /  0 /  0
    Total           937532        349869           37.32%             0 /  0 /  0

Run b holds 39,458 cells besides the tiles and SRAMs at global routing.
Its placement by group is in top-33_place.png.

Timing
------

The following table gives the worst setup slack of each class at slow in
``func`` (ns), and the worst hold slack.

==============================  ======  ======  ======  ======  ======
Class (endpoints)               before  a       a       b       b
                                tree    tree    global  tree    global
                                                route           route
==============================  ======  ======  ======  ======  ======
ACS loop, pair choice copies    -0.639  -0.164  -0.584  -0.484  -0.913
ACS loop, path metrics          +0.749  +0.863  +0.530  +0.858  +0.310
Tiles' ``acs_decision`` pins    +0.224  +0.411  +0.202  +0.515  +0.485
Candidates                      +0.611  +0.564  +0.617  +0.207  -0.040
LMS engine (``u_step_value``)   -0.307  -0.226  -0.676  -0.611  -0.623
Clock gates (enable)            +0.079  -0.278  -0.134  -0.016  +0.338
Decision ports                  +2.135  +1.683  +1.718  +0.966  +1.341
SRAM pins                       +2.124  +2.217  +2.645  +2.463  +2.231
Hold, slow                      +0.064  +0.066  -0.313  +0.056  -0.372
Hold, fast                      +0.048  +0.046  -0.116  +0.049  -0.169
==============================  ======  ======  ======  ======  ======

The decision ports lose 0.45 to 1.2 ns to the gate that clears them at
once (reset-1.rst), with at least 0.97 ns left. The other classes differ
by the placement, which differs in every run (top-32): run b placed the
loop and the candidates worse than run a. In both the LMS engine's step,
from the sequence register through the accumulator select, the step and
its saturation, misses by about 0.6 ns at global routing. In run b the
core reset's recovery is met by +4.338 ns at slow, and its removal by
+0.861 ns at slow and +0.323 ns at fast.

At global routing no pin breaks a slew or capacitance limit at either
corner in either mode, nor a minimum pulse width or period in ``func``
(``report_check_types -violators``), in either run.

Hold misses at global routing at the window SRAMs' data pins, from the
decision registers: in run b -0.372 ns at slow and -0.169 ns at fast, in
both modes (``u_sram0.u_macro/A_DIN[15]``). The SRAM's library hold there
is 0.89 ns at slow. The flow repairs hold after the tree, where the
placement estimate read +0.056 ns, and not at global routing
(``SKIP_INCREMENTAL_REPAIR``). Flat timing of run a's tree database and
the tile's, with pin loads alone (``make flat-timing HIER_STAGE=4_cts``),
finds the same class, -0.425 ns at slow and -0.186 ns at fast, and meets
setup (+0.988 ns) and, across the tile boundary, setup by +1.703 ns and
hold by +0.049 ns at fast. On run b's tree database it reads -0.256 ns at
slow and -0.155 ns at fast there, setup +1.014 ns, and across the tile
boundary setup +1.624 ns and hold +0.087 ns at fast.

Sign-off checks
---------------

The sign-off command ran the checks that a globally routed database can
serve, on both runs with the same results; the figures below are run b's.
``signoff run --early`` on the global route's database passed lock, sdc
(21 of 21 items), constrained (19 of 19) and exceptions (3 of 3). On the
database itself (``-D stage=base/5_1_grt``) size, placement and macros
passed, structure and crossings could not read the netlist, in which 635
nets share a name with an instance until the flow's final stage renames
them (362 in run b), and in run a grid failed on 64 supply pins of the
antenna cells that global routing added, which the final stage connects. On a copy of the database
with those two steps of the final stage applied (``-D
stage=grtcheck/5_1_grt``) structure, crossings and grid passed:

::

    PASS  equiv        6 of 6 items passed, 38 s
    PASS  structure    6 of 6 items passed, 47 s
    PASS  crossings    9 of 9 items passed, 49 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  rtl          6 of 6 items passed, 89 s

Equiv compares the netlist with the synthesized one and rtl with the RTL,
both with ``scan_en`` at 0 and the scan outputs left out, as [[inserted]]
states. Gatesim passed 24 of 24 items: every bench run on the synthesized
netlist and on that of global routing, from three random starts and from
all ones::

    PASS  gatesim      24 of 24 items passed, 472 s

Routing, antennas, parasitics, slack, clocks, electrical, power, IR drop,
DRC and LVS need the detailed route and were not run.

What is open
------------

- Setup at slow in run b: -0.913 ns (loop), -0.623 ns (LMS step) and
  -0.040 ns (candidates) at global routing. The top's gate before routing
  is not met.
- Hold at the SRAMs' data pins in run b: -0.372 ns at slow and -0.169 ns at
  fast at global routing, with no repair at that stage.
- No detailed route, extraction, repair round or sign-off run of this top.

Correction
----------

The global routing figures above come from sessions that read the route
guides file (``read_guides``, answered by ``GRT-0008``), not the route that
the database holds. Read from the database, run b's hold at global routing
is -0.062 ns at slow and -0.035 ns at fast, its LMS step -0.762 ns and its
candidates -0.035 ns, and its loop -0.915 ns (top-34.rst). Run b's flat
timing misses of -0.256 and -0.155 ns lie at ``scan_in[14]`` into the core
reset synchronizer's scan data pin, and not at the SRAMs' data pins, as
top-34's flat timing shows with the same figures; run a's were not traced
again.
