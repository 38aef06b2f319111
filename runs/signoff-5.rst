..
   ---------------------------------------------------------------------------
   signoff-5.rst : the routed top-20 through the sign-off command and the project's scripts
   ---------------------------------------------------------------------------

Signoff-5: the routed top-20
============================

Stage: the top's final database of top-20 (``runs/top-20.rst``) in the
build folder, with the tile-15 views as rebuilt (``runs/signoff-4.rst``).
The top's checks ran as four ``signoff run signoff/tcd_top.toml --only``
runs side by side, each with its own ``--out``: ``drc`` (-j 4), ``lvs``
(-j 3), ``bench,coverage,mutants,gatesim,equiv,rtl`` (-j 3) and every other
check (-j 4). After the change to the shift constraints below, the timing
checks ran again (``--only
slack,sdc,constrained,exceptions,corners,clocks,electrical,parasitics``,
-j 2). Then ``make flat-timing``, ``make clock-skew``, ``make
scan-shift-top``, ``make check-floorplan-final`` and ``make handoff-top``.
No single ``make signoff`` has run from a clean checkout on this top, so the
verdicts are the parts' verdicts, each PARTIAL or FAIL for the checks it
left out.

Names in the first final netlist
--------------------------------

The first final report (before commit 03d8212) printed STA-1652 for
``clock_balance*`` nodes of its own SPEF; the flat timing and the clock
skew script stopped with "330 drivers or loads lack parasitics", and the
scan shift simulation's compile failed with "'clock_balance49127' has
already been declared in this scope". insert_buffer numbers the names that
``clock_balance.tcl`` gives its buffers and nets from one counter, so 417
nets had the name of an instance. The final stage now renames each such net
before the final database, netlist, DEF and SPEF are written
(``flow/common/final_names.tcl``, ``PRE_FINAL_REPORT_TCL``); only names
change. The sign-off runs then started again on the renamed database; the
runs on the first one were stopped. The final report then gave no STA-1652
and setup -1.82 ns, TNS -576.9 ns (flow's extraction, slow).

Top verdicts
------------

::

    PASS  lock, design, size, placement, structure, antenna, grid, routing, macros, power, parasitics,
          ir, corners, constrained, sdc, exceptions
    PASS  coverage (3 of 3), bench (16 of 16), gatesim (24 of 24), equiv (6 of 6), rtl (6 of 6),
          mutants (2 of 2)
    FAIL  crossings    7 of 8 items passed
            fail pending/*: nothing fails under the pending row tcd_top:crossings: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row tcd_top:clocks: remove the row
    OPEN  slack        34 of 39 items passed (after the shift constraint change)
            fail setup/func/slow_1p08V_125C: -2.2323 ns, u_select.g_pair[3].u_candidate.q[81]$_DFF_PN0_/Q
                 to u_acs.g_tile_decision[0].u_tile_decision.q[12]$_DFF_PN0_/D; 828 of 7414 endpoints
                 miss, by 819.3 ns in all
            fail hold/func/typ_1p20V_25C: -0.013968 ns, scan_in[13] to u_window.g_read[0].u_read_data.q[20]$_DFF_PN0_/SCD
            fail hold/func/fast_1p32V_m40C: -0.032943 ns, same path; 5 of 7348 endpoints miss
            fail hold/shift/typ_1p20V_25C: -0.013968 ns, same path
            fail hold/shift/fast_1p32V_m40C: -0.032943 ns, same path; 5 of 7378 endpoints miss
    OPEN  electrical   10 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_sram2.u_macro/A_REN 0.6446 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_sram0.u_macro/A_DOUT[14] 99.3 fF (at most 64)
            fail capacitance at typ and fast: 2 pins over each; the same in shift
            fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[12], scan_in[13],
                 scan_in[22], scan_in[23], scan_out[16] and 5 more
    OPEN  lvs          error inside/tcd_tile: nothing shows that this macro is clean: give its SPICE as
                 netlist, or give its gds and sign that off first
    OPEN  levels       fail tcd_tile: no run of its own has judged this GDS
    ERROR goals        3 of 5 items passed; bench_symbols_per_enabled_cycle and
                 bench_max_latency_enabled_cycles measured by no check of this part (the bench ran in
                 another part)
    OPEN  record       runs/signoff.csv has no row for tcd_top

Figures (the part without the bench): 35,491 synthesized cells, 43,772
placed cells of the top's own, 624,838 um2 of cells, 2,831,500 um of wire,
85.9% utilization by the command's count, die 3,194,781 um2 at 1.5985,
power 70.60 mW at typical on the bench's sustained workload with 100% of
132,615 pins annotated (the tiles count only by their Liberty views, so
this is the top's own share), IR drop 0.235% on VDD and 0.132% on VSS.

So crossings (item R10: no chain ends on a synchronizer stage, and chain 23
ends on ``u_ring.segment[9]``) and clocks (clock pin slew 96 ps at typical
against 150 ps, port skew 0.109 ns at slow) now pass on the top, and their
rows are gone from ``signoff/pending``; the electrical misses of top-12 on
the loop's long nets are gone, and what is left is at the SRAMs and scan
ports.

The DRC part passed: see the section at the end.

The shift constraints
---------------------

The first timing run gave hold -1.8287 ns at slow in shift, from
``u_ring.request`` (ring_clk, clock arrival 1.29 ns) into
``u_ring.u_request_sync.stage1`` (clk, 3.69 ns). The shift constraints
timed that toggle's crossing as a path between two 40 ns clocks. In shift
every flop takes its scan input, so the path into the stage's data pin
carries no data, as for the held command's path, which the constraints
already bounded and freed of its hold check. The request path now gets the
same two lines (commit 19bb8f6). The acknowledge toggle runs from the
core's tree to the ring's earlier one and keeps its hold check. The second
timing run shows the shift hold at slow met; ``exceptions`` and ``sdc``
pass.

The loop's setup
----------------

The worst path (sign-off report, slow, ``func``): launch clock at the
candidate register 3.980 ns, clock-to-output 0.51 ns, 8.0 ns of loop logic
to the decision copy for tile 0, capture clock there 3.519 ns, uncertainty
0.22 ns, setup 0.35 ns. The capture clock comes 0.46 ns before the launch;
the two split at the root, so about 3.3 ns of tree on each side is
unshared and carries the 5% derates. The loop logic alone is longer than
the 6.70 ns that the period leaves, so the tree alone cannot close it.

Project scripts
---------------

``make flat-timing`` (both netlists with their SPEF, 0 pins without
parasitics):

::

    u_tile3  setup   -0.839  u_acs.g_tile_decision[3].u_tile_decision.q[9]$_DFF_PN0_/Q -> u_tile3/u_tail.u_partial_tail.q[108]$_DFF_PN0_/D
    flat_timing slow setup_wns=-2.232 setup_tns=-913.081 hold_wns=-0.008 hold_tns=-0.008 across_setup=-0.839 across_hold=0.620 unannotated=0 result=missed
    flat_timing fast setup_wns=2.238 setup_tns=0.000 hold_wns=-0.024 hold_tns=-0.034 across_setup=2.394 across_hold=0.141 unannotated=0 result=missed
    flat-timing: FAIL, slack missed

``make clock-skew``, over the top and all four tiles with SPEF:

::

    partition  registers  earliest    latest    spread      (slow)
    tcd_top         3287     3.574     3.893     0.319
    u_tile0          857     3.441     3.706     0.264
    u_tile1          857     3.488     3.752     0.264
    u_tile2          857     3.608     3.873     0.264
    u_tile3          857     3.455     3.720     0.264
    all             6715     3.441     3.893     0.451
    clock_skew slow registers=6715 insertion=3.893 skew=0.451 unannotated=0 result=PASS
    clock_skew fast registers=6715 insertion=1.664 skew=0.182 unannotated=0 result=PASS
    clock-skew: PASS

The SRAM clock pins arrive at 3.50 to 3.66 ns at slow, inside the
registers' spread. Flat-1 had 1.48 ns of skew on top-12.

``make scan-shift-top``: ``SCAN PASS 24 chains``, 6,828 flops, 276 to 286
long, 3.5% apart; chain 23 (276 flops) ends on the ring's flops.

``make check-floorplan-final``: fails on the tile's utilization alone
(51.4% of the core from synthesis against the 58% target), as listed under
``tcd_tile:goals``; every other item passes.

``make handoff-top`` wrote and read back GDS, LEF, netlist, Liberty and
SPEF at each corner and both modes' SDC (with the shift change):

::

    handoff_timing tcd_top slow func setup_wns=-2.232 setup_tns=-822.923 setup_violations=847 hold_wns=0.033
    handoff_timing tcd_top slow shift setup_wns=6.227 setup_tns=0.000 setup_violations=0 hold_wns=0.033
    handoff_timing tcd_top fast func setup_wns=2.264 hold_wns=-0.034 hold_violations=5
    handoff_timing tcd_top fast shift setup_wns=6.880 hold_wns=-0.034 hold_violations=5

Every read-back passed. The hand-off views' setup count (847) differs from
the sign-off run's (828), since the views' session times the whole netlist
in one corner and counts every failing endpoint, the sign-off run its own
endpoint set.

Not run
-------

- One ``make signoff`` from a clean checkout: the top's checks ran in parts
  on the build folder's database.
- A full sign-off run on an ECO round of the top: the round and a timing
  probe of it are in ``runs/eco-2.rst``; its database has had no DRC, LVS,
  equivalence or gate simulation run.
- ``signoff run --release`` on the top.

DRC
---

``signoff run signoff/tcd_top.toml -j 4 --only drc --out
build/signoff/tcd_top.drc`` on the renamed database's GDS, 3,307 s:

::

    FAIL  drc          3 of 4 items passed, 3307 s
            fail pending/*: nothing fails under the pending row tcd_top:drc: remove the row
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

So the kit's deck finds nothing in the top's merged GDS, the tiles
included; the SRAMs are the kit's black boxes, and density was not checked
by the command. The ``tcd_top:drc`` row is gone from ``signoff/pending``.
