..
   ---------------------------------------------------------------------------
   top-35.rst : the top on RTL change 8, to global routing
   ---------------------------------------------------------------------------

Top-35: the top on RTL change 8, to global routing
==================================================

Stage: the committed flow of both levels from an empty build folder on RTL
change 8 (reset-2.rst). The tile ran through its tree on four threads
(``make tile-place``, then the flow's ``cts``), and its views were written
in a session per corner (``make tile-views TILE_VIEW_STAGE=4_cts``). The
top ran from synthesis to global routing on four threads and three for the
tree (run a). Its tree and global route were then built again on run a's
placement with four changes to the flow (run b), which is what ``make``
builds now. A third build of the committed flow from an empty folder, in
a work tree of its own (run c), checks that ``make`` gives run b. No
detailed route was started.

1 Run a
-------

Synthesis to placement took 47 minutes, the tree 24 and global routing 10.
The second global placement reverted on a divergence to its step of least
wire, as in top-33 and top-34, and placement legalized to 2,059,722 um. The
placement by group is in ``top-35_place.png``. The new ``test_mode`` tree
put the port's seven loads (the four tiles and three gates of the top) on
one ``sg13g2_buf_4`` behind a ``sg13g2_buf_8`` at the port. Global routing
has no overflow, with 3,145,471 um of wire.

At global routing run a broke four limits that sign-off checks, read in
scratch sessions of one corner each from the database's route:

- ``u_sram1.u_macro/A_CLK`` had 0.63 ns of slew at slow against its 0.60 ns
  limit. SRAM 1's clock gate, a ``sg13g2_slgcp_1``, stood 300 um from the
  macro and drove 0.074 pF of wire (the others 0.010 to 0.057 pF).
- Two gates of the placement's repair drove nine loads each, over the
  Liberty's fanout limit of 8.
- ``scan_in[15]``, ``[16]``, ``[20]`` and ``[21]`` met a chain's first flop
  with no buffer: the flow buffers the ports ahead of global placement, and
  the chains are stitched after it.
- Hold missed by 0.004 ns at fast in both modes, on the scan path from
  ``u_lms.u_word.q[12]`` into ``u_reset_sync.run``. The repair after global
  routing had left 0.050 ns, and legalizing its buffers and routing their
  nets again took the rest.

2 Changes for run b
-------------------

- ``sram_clocks.tcl`` (after the tree is built, ahead of the balance) puts
  a ``sg13g2_buf_4`` 12 um outside each SRAM's edge at its ``A_CLK`` pin,
  which drives the pin alone.
- ``port_buffers.tcl`` gives every input port that meets anything but one
  buffer a ``sg13g2_buf_2`` at the port (seven scan inputs, ``scan_in[15]``
  to ``[21]``, at that stage), then repairs the design with a fanout limit
  of 8.
- ``hold_repair.tcl`` repairs hold twice after global routing, each round
  followed by legalization and an incremental route. The second found 4
  endpoints under the margin and added 4 buffers.

The placement is unchanged, so the changes act from the tree on.

3 Run b
-------

The tree took 27 minutes and global routing 10. The tree's hold repair
found 289 endpoints and added 336 delay buffers, the repair after global
routing 99 and 90 in its first round. Global routing has no overflow::

    Metal2           93871         56158           59.82%             0 /  0 /  0
    Metal3          303149        162360           53.56%             0 /  0 /  0
    Metal4          244132         54858           22.47%             0 /  0 /  0
    Metal5          296380         67755           22.86%             0 /  0 /  0
    Total           937532        341131           36.39%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3147422 um

4 Timing
--------

Figures come from scratch sessions of one corner each, with the top's
sign-off constraints of each mode, propagated clocks, the tile's views
from its tree database and the global route's parasitics from the
database. None is a sign-off figure. The following table gives the worst
setup slack of each class at slow in ``func`` (ns), the worst hold, and
the electrical misses, against top-34's run c.

==============================  =======  =======  =======
Class (endpoints)               top-34c  top-35a  top-35b
==============================  =======  =======  =======
ACS loop, pair choice copies    -0.914   -0.991   -0.974
ACS loop, path metrics          +0.347   +0.317   +0.334
Tiles' ``acs_decision`` pins    +0.239   +0.246   +0.264
Candidates                      -0.180   +0.218   +0.617
LMS engine (``u_step_value``)   -0.795   -0.801   -0.698
Clock gates (enable)            -0.073   +0.093   +0.024
SRAM pins                       +1.418   +0.675   +1.987
Decision ports                  +1.129   +1.625   +1.778
Hold, slow, both modes          +0.163   +0.132   +0.163
Hold, fast, both modes          +0.050   -0.004   +0.032
Slew or capacitance misses      8 pins   1 pin    none
Fanout misses                   ..       2 pins   none
Bare input ports                ..       4        none
==============================  =======  =======  =======

After the tree, on the placement estimate, run b reads -0.495 ns on the
loop at slow and +0.042 ns of hold at fast. At global routing it meets
recovery by +4.054 ns and removal by +0.952 ns at slow (+0.328 ns at
fast), and no pin breaks a pulse width or minimum period. ``test_mode``
meets the slew limit, and so does every SRAM clock pin. The loop's worst
path ends on ``u_acs.g_pair_choice[1].u_choice.q[18]`` in runs a and b.

5 Same flow from an empty folder
--------------------------------

Run c is ``make``'s flow at the commit of these changes from an empty build
folder, synthesis to global routing on four threads and three for the
tree, in 1 h 29 min, beside other runs. Its floorplan database is the same
to the byte as runs a and b, its placement legalizes to the same wire
(2,059,722.3 um), its tree's repair finds the same 289 endpoints and adds
336 buffers, and its global route has the same 3,147,422 um of wire with
no overflow. The hold repair after global routing found 99 and 3 endpoints
in its two rounds (run b: 99 and 4). The databases are not the same to the
byte, and the timing differs by up to 0.04 ns:

==============================  =======  =======
Figure at global routing        run b    run c
==============================  =======  =======
ACS loop, pair choice copies    -0.974   -0.974
LMS engine                      -0.698   -0.698
Candidates                      +0.617   +0.617
Tiles' ``acs_decision`` pins    +0.264   +0.274
Hold, slow                      +0.163   +0.126
Hold, fast                      +0.032   +0.039
Slew, capacitance, fanout       none     none
Bare input ports                none     none
==============================  =======  =======

The sign-off checks below ran on run b, which is the database in the
project's build folder.

6 Sign-off checks
-----------------

The sign-off command ran on run b's global route. ``--early`` passed lock,
sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3). Size (2 of
2), placement (3 of 3) and macros (11 of 11) passed on the database
itself. On a copy with the final stage's net renaming (728 nets) and supply
connections (``-D stage=grtcheck/5_1_grt``)::

    PASS  equiv        6 of 6 items passed, 16 s
    PASS  structure    6 of 6 items passed, 17 s
    PASS  crossings    9 of 9 items passed, 24 s
    PASS  grid         7 of 7 items passed, 27 s
    PASS  rtl          6 of 6 items passed, 53 s
    PASS  gatesim      24 of 24 items passed, 376 s

The same checks passed on run a. Routing, antennas, parasitics, slack,
clocks, electrical, power, IR drop, DRC and LVS need the detailed route and
were not run.

Every SRAM input keeps +0.830 ns of hold at slow and +0.345 ns at fast
there, with the sign-off constraints.

Flat timing of the tree databases with pin loads alone (``make
flat-timing HIER_STAGE=4_cts``, run b) reads setup +0.976 ns, and hold
-0.375 ns at slow and -0.166 ns at fast at SRAM 2's data pins, without
wires and ahead of the repair at global routing, and -0.135 ns at fast on
a scan path between window read registers. Across the tile boundary it
meets setup by +1.580 ns and hold by +0.069 ns at fast.

7 What is open
--------------

- Setup at slow at global routing: -0.974 ns (loop) and -0.698 ns (LMS
  step). The top's gate before routing is not met.
- No detailed route, extraction, repair round or sign-off run of this top,
  so hold, slew, capacitance and fanout are not checked on extracted
  parasitics.
- Run b was built on run a's placement in a folder of its own and copied
  into the project's build folder. Run c, from an empty folder, gives the
  same placement, buffers and route wire, and slack within 0.04 ns.
