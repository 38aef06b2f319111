..
   ---------------------------------------------------------------------------
   top-34.rst : hold into the SRAMs, repaired again at global routing
   ---------------------------------------------------------------------------

Top-34: hold into the SRAMs, repaired again at global routing
=============================================================

Stage: the top's tree and global route built again on top-33's run b
placement (the committed RTL, ``3_place.odb`` unchanged), with two changes
to the flow, as run c. A second build of the same flow from an empty build
folder, through synthesis and placement, checks that ``make`` gives the
same result. No detailed route was started.

1 Cause
-------

Two things were measured against the SRAMs' inputs at global routing.

- The gate-level reset bench (reset-1.rst) found ``A_DIN[0]`` of SRAM 2
  changing 0.97 ns after the macro clock at ordinary capture edges, inside
  the SRAM model's 1.0 ns hold window. The SRAM's Liberty holds ``A_DIN``
  for 0.73 to 0.89 ns at slow, so the timer passed the path by +0.033 ns.
  A path that meets the Liberty alone can fail the model's check.
- top-33 gave the data pins' hold at global routing as -0.372 ns at slow
  and -0.169 ns at fast. Those figures came from scratch sessions that read
  the route guides file (``read_guides``), which the tool answers with
  ``GRT-0008 The read_guides command does not allow parasitics estimation
  from the guides file``. The database holds the global route itself
  (``grt::have_routes``, as the flow's own ``open.tcl`` uses it). Read that
  way, run b's hold is -0.062 ns at slow (``A_ADDR[4]`` of SRAM 1) and
  -0.035 ns at fast, and the flow's own report at global routing gives
  -0.06 ns at fast. Setup on the loop reads the same either way (-0.913
  against -0.915 ns). Every figure below reads the database's route.

The flow repaired hold only after the tree, on the placement estimate, so
nothing repaired the misses that the global route's wires showed.

2 Change
--------

- ``constraints/tcd_top.flow.sdc`` sets 0.35 ns of hold uncertainty at
  the four SRAMs' ``A_CLK`` pins, which is the specification's 0.05 ns plus
  0.30 ns for the model's window. The flow's repair after the tree and at
  global routing then keeps every SRAM input 0.30 ns beyond the Liberty's
  hold. The sign-off constraints keep 0.05 ns.
- ``flow/tcd_top/hold_repair.tcl``, run after global routing, repairs hold
  on the global route's parasitics with the flow's 0.05 ns margin, makes
  the cells legal, and routes again only the nets that the buffers
  touched. Setup is not repaired there, as before. The antenna repair's
  diodes leave nets waiting for new parasitics, which the global route's
  estimate does not clear, and ``repair_timing`` then stopped with
  ``[ERROR EST-0104] inconsistent parasitics state`` in the first two
  attempts. A placement estimate ahead of the global route's clears them.

3 Run
-----

The tree took 10 minutes on three threads and global routing 12 minutes on
four. The tree's hold repair found 205 endpoints (136 in run b) and added
288 delay buffers (139). Global routing has no overflow, and the repair
after it added 54::

    Total           937532        349635           37.29%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3221964 um
    [INFO RSZ-0046] Found 63 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.131 |  -1.195 | u_sram2.u_macro/A_DIN[11]
        final |       0 |      54 |            0 |    +0.0% |   0.050 |   0.000 | u_feeder.g_delay[16].u_stage.q[37]$_DFF_PN0_/SCD
    [INFO RSZ-0032] Inserted 54 hold buffers.

Legalizing them moved one cell by 146.6 um; the incremental route wrote no
congestion report, which it does only on overflow. The placement is run
b's, which ``top-33_place.png`` shows.

4 Timing
--------

Figures come from scratch sessions of one corner each, with the top's
sign-off constraints of each mode, propagated clocks, the tile's views
from its tree database and the global route's parasitics from the
database. None is a sign-off figure. The following table gives the worst
setup slack of each class at slow in ``func`` (ns) and the worst hold.

==============================  =======  =======
Class (endpoints)               run b    run c
==============================  =======  =======
ACS loop, pair choice copies    -0.915   -0.914
ACS loop, path metrics          +0.328   +0.347
Tiles' ``acs_decision`` pins    +0.278   +0.239
Candidates                      -0.035   -0.180
LMS engine (``u_step_value``)   -0.762   -0.795
Clock gates (enable)            -0.117   -0.073
Window registers                +0.047   +0.125
SRAM pins                       +2.282   +1.418
Decision ports                  +1.242   +1.129
Hold, slow, both modes          -0.062   +0.163
Hold, fast, both modes          -0.035   +0.050
Hold at SRAM pins, slow         -0.062   +0.848
Hold at SRAM pins, fast         -0.020   +0.356
==============================  =======  =======

Run c meets hold at both corners in both modes, every SRAM input with at
least 0.30 ns beyond the Liberty's hold. The delay buffers take 0.86 ns
from the SRAM pins' setup, which keeps +1.418 ns. The candidates lose
0.15 ns and the LMS step 0.03 ns. No delay buffer lies on either worst
path, and the difference was not traced further. Recovery is met by
+3.890 ns and removal by +0.981 ns at slow (+0.362 ns at fast).

At slow, eight pins of one net break the 2.51 ns slew limit. ``test_mode``
has no buffer between its port and its twelve loads (the four tiles,
their antenna diodes and four gates of the top). Its wire reads 0.727 pF
and 4.06 ns of slew in run c, against 0.425 pF and 1.49 ns in run b,
where the net met the limit. The net is held at 0 in both modes, and no
repair of the flow has buffered it. Run b broke the slew limit on two
other pins at slow (2.86 and 2.59 ns) and the capacitance limit on one hold
buffer at both corners, and run c does not. The same holds in ``shift``.
No pin breaks a pulse width or minimum period in ``func``.

5 Same flow from an empty folder
--------------------------------

Run d is ``make``'s flow with these changes from an empty build folder, in
a work tree of its own, synthesis to global routing on four threads and
three for the tree, in 1 h 16 min. Its floorplan database is the same to
the byte as run b's. Its placement legalizes to the same wire (2,076,045.9
um), its tree's and global route's repairs find the same 205 and 63
endpoints and add the same 288 and 54 buffers, and its global route has the
same 3,221,964 um of wire with no overflow. The databases are not the same
to the byte, and the timing differs by up to 0.12 ns:

==============================  =======  =======
Figure at global routing        run c    run d
==============================  =======  =======
ACS loop, pair choice copies    -0.914   -0.914
Candidates                      -0.180   -0.060
LMS engine                      -0.795   -0.795
Path metrics                    +0.347   +0.355
Hold, slow                      +0.163   +0.163
Hold, fast                      +0.050   +0.050
Slew violators, slow            8        10
==============================  =======  =======

Run d's two further slew violators are a diode and an input buffer at
2.53 ns. The sign-off checks below ran on run c, which is the database in
the project's build folder.

6 Sign-off checks
-----------------

The sign-off command ran on run c's global route. ``--early`` passed lock,
sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3). Size (2 of
2), placement (3 of 3) and macros (11 of 11) passed on the database
itself. On a copy with the final stage's net renaming (362 nets) and supply
connections (``-D stage=grtcheck/5_1_grt``)::

    PASS  equiv        6 of 6 items passed, 27 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  crossings    9 of 9 items passed, 38 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  rtl          6 of 6 items passed, 73 s
    PASS  gatesim      24 of 24 items passed, 423 s

Routing, antennas, parasitics, slack, clocks, electrical, power, IR drop,
DRC and LVS need the detailed route and were not run. The gate-level reset
bench on this database is in reset-1.rst.

Flat timing of the tree databases with pin loads alone (``make
flat-timing HIER_STAGE=4_cts``) reads setup +1.014 ns, and hold -0.256 ns
at slow and -0.155 ns at fast from ``scan_in[14]`` into the core reset
synchronizer's first stage (its scan data pin), whose budget counts from
the mean clock arrival of the whole hierarchy, and -0.169 ns at slow at
SRAM 2's data pins without wires. Across the tile boundary it meets setup
by +1.624 ns and hold by +0.087 ns at fast. top-33 named the SRAM data pins
as the site of the first figure, which was wrong for run b as well.

7 What is open
--------------

- Setup at slow at global routing: -0.914 ns (loop), -0.795 ns (LMS step)
  and -0.180 ns (candidates). The top's gate before routing is not met.
- ``test_mode`` is not buffered and breaks the slew limit by 1.55 ns at
  slow at global routing.
- No detailed route, extraction, repair round or sign-off run of this top,
  so hold is not checked on extracted parasitics.
