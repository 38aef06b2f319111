..
   ---------------------------------------------------------------------------
   eco-3.rst : the top's repair round with buffers at the SRAM pins and bare
   ports, made the database of the sign-off chain
   ---------------------------------------------------------------------------

ECO-3: the top's repair round in the sign-off chain
===================================================

Stage: ``make top-eco-round`` (commit 9d933cf) on top-20's final database
(base variant) in the build folder, eight threads, written as the ``eco``
variant; then the flow's final report and GDS of that variant, as the
target does. The round took 48 minutes. ``make signoff`` now builds this
round (``top-eco``), the sign-off configuration of the top names its
database and GDS, and the flat timing, clock skew, scan shift, floorplan
check and hand-off read it (``TOP_SIGNED`` in ``flow/flow.mk``).

Cause of the misses that ECO-2 left
-----------------------------------

ECO-2 (``runs/eco-2.rst``) cleared every hold miss but left two SRAM input
slews, five SRAM output capacitances and seven ports that meet a flop with
no buffer. The routed database shows why:

- ``u_sram0.u_macro/A_DOUT[14]`` drives one load, the window register
  ``u_window.g_read[0].u_read_data.q[14]`` at (501, 157) um, from the SRAM
  pin at (178, 130) um: 320 um of wire, 88.9 fF in the flow's extraction
  (99.3 fF at sign-off) against the model's 64 fF. The resizer does not put
  a buffer between a macro's output and its first load, so the pin sees the
  whole wire.
- ``u_sram2.u_macro/A_REN`` is reached by a long wire from its driver; the
  resizer sizes the driver but adds no buffer beside the pin, so the slew
  there stays at 0.590 ns in the flow (0.645 ns at sign-off) against the
  model's 0.5952 ns.
- The scan ports: the flow buffers its ports before the scan chains are
  stitched, and stitching then connects some ports straight to the chain's
  first scan input or last output (``scan_in[12]`` to a scan flop's SCD,
  ``scan_out[16]`` from a flop's Q).

The flow's extraction reads these nets about 10% lighter than the sign-off
command, so the thresholds stand inside the model's limits.

Fix
---

``flow/common/eco_buffers.tcl``, sourced by the round when
``TCD_ECO_BUFFERS`` is 1 (the top's round, ``flow/eco.mk``), places one
buffer beside:

- each SRAM data output whose net exceeds 40 fF at either loaded corner:
  13, from 46.3 to 88.9 fF (``sg13g2_buf_4``, taking every load);
- each SRAM input whose slew exceeds 0.45 ns: 14, from 0.455 to 0.590 ns
  (``sg13g2_buf_4``, driving that pin alone);
- each port that meets logic with no buffer, delay cell, antenna diode or
  block pin between: 11 (``scan_in[12]``, ``[13]``, ``[22]``, ``[23]``,
  ``scan_out[15]`` to ``[17]``, ``[19]``, ``[20]``, ``[22]``, ``[23]`` and
  ``test_mode``; ``sg13g2_buf_2``).

The buffers are made in the database (instance, new net, loads moved). The
resizer's ``insert_buffer`` with a place stopped the round with signal 8 in
``dpl::Opendp::pointOffMacro``, called from its legalization of the new
cell, in a session whose fillers had been removed. Edits made so leave the
estimator's parasitics invalid, and the resizer then refuses to start
(EST-0104); an estimate from global routing did not clear that, so the
round estimates from placement after the buffers and reads the extracted
SPEF over it. The round's legalization places the buffers with the rest
(largest move 107 um, of a resized cell that was then restored).

The first run of the round stopped after a clean detailed route: its
antenna repair put 5 diodes on 5 nets, the global router rerouted them
against the detailed wires, marked the guides congested, and the detailed
router refused them (``[ERROR DRT-0352] Input route guides are
congested``). The round's antenna repair now allows congestion
(``repair_antennas -allow_congestion``), as its global route already does.

Lines from the round (``6_0_eco.log``):

::

    eco before setup  -1.825 ns (tns -579.074)  hold  -0.017 ns (tns   -0.030)  slew 108  cap 2
    eco_buffers: 38 buffers placed at named pins and ports
    [INFO RSZ-0038] Inserted 22 buffers in 32 nets.
    [INFO RSZ-0039] Resized 10 instances.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 0 buffers removed and 5 cells restored after legalization
    eco: 121 cells new or resized
    eco: 232 nets touched, 124 wires removed, 232 nets to route
    [INFO DRT-0199]   Number of violations = 0.        (ninth pass)
    [INFO GRT-0015] Inserted 5 diodes.
    [INFO DRT-0199]   Number of violations = 0.        (sixth pass after the diodes)
    eco: 0 router violations
    eco after  setup  -1.821 ns (tns -562.430)  hold   0.045 ns (tns    0.000)  slew 44  cap 0

The flow's final report of the variant: setup -1.82 ns, TNS -562.43 ns, no
hold violation, no capacitance violation, 44 slew violations against the
flow's 0.75 ns (the largest on the ``test_mode`` net, which every mode
holds constant; the base variant read 1.66 ns there).

Sign-off of the variant
-----------------------

See ``runs/signoff-6.rst``.
