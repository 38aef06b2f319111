..
   ---------------------------------------------------------------------------
   exceptions-1.rst : proofs beside the top's hold exceptions
   ---------------------------------------------------------------------------

Exceptions-1: proofs beside the top's hold exceptions
=====================================================

Stage: the routed top of the repair round eco-6 (``6_final.odb`` of the
``eco`` variant) with the parasitics that signoff-7 extracted from it and
the tile-15 views, timed in OpenSTA inside ``openroad -threads 1``. Each
session held one mode and one corner, read the mode's SDC from the
project's root as ``signoff/tcd_top.toml`` names it, and then set the
clocks propagated, on-chip variation, and recovery, removal and gating
checks on, as the sign-off command's timing sessions do. The scripts of
these sessions are scratch work and are not in the repository. Each
session took 35 to 46 s and 0.8 GB.

Every figure below is from these sessions. Their worst slacks equal
signoff-7's, so they time what sign-off times.

======  ========  ===============  ===============
Mode    Corner    Setup WNS (ns)   Hold WNS (ns)
======  ========  ===============  ===============
shift   slow      +6.231           +0.108
shift   fast      +6.884           +0.026
func    slow      -2.228           +0.108
func    fast      +2.251           +0.026
======  ========  ===============  ===============

1 The exceptions
----------------

The tile's constraints hold no false path, multicycle path or disabled arc,
and neither do the flow files of either level, which only leave
``scan_en`` free. The top holds six hold exceptions, no multicycle path and
no ``set_disable_timing``. Each false path below keeps a
``set_max_delay`` bound for setup. The following table lists them, whether
a proof stood beside each before this run, and what stands there now.

==========================================  ======  ==============  =============  ========================================
Hold exception                              Mode    One clock       Proof before   Proof now
==========================================  ======  ==============  =============  ========================================
from ``rst_n``, ``ring_rst_n``              func    yes (port       reason only    the reset mux under ``test_mode`` 0 and
                                                    on its clock)                  the synchronizer's second stage
``ring_clk`` to ``clk``                     func    no              reason         crossing schemes, pins covered
``clk`` to ``ring_clk``                     func    no              reason         crossing schemes, pins covered
from ``rst_n``, ``ring_rst_n``              shift   yes             reason only    the tester's reset timing, and
                                                                                   ``scan_en`` 1 for its two D pins
``g_held_command`` to ``g_core_command``    shift   yes (one        reason only    ``scan_en`` 1, SCE 1 at all 27 flops,
                                                    domain)                        arc table and checks
``request`` to ``u_request_sync.stage1``    shift   yes (one        reason only    ``scan_en`` 1, SCE 1, arc table and
                                                    domain)                        checks
==========================================  ======  ==============  =============  ========================================

In ``shift`` both clocks come from the tester's one source and are timed
as one domain, so all three exceptions there count as inside one clock. In
``func`` each reset port is launched from its own clock, so its exception
counts as inside one clock too. No assertion in a testbench covers any of
them. The comments were added after each ``set_false_path``, and no
command of either SDC changed.

2 The case analysis
-------------------

``set_case_analysis 1`` on ``scan_en`` reaches the SCE pin of every flop
whose D pin a shift exception drops. For ``u_ring.u_request_sync.stage1``
the constant passes seven buffers:

::

    SCE of u_ring.u_request_sync.stage1$_DFF_PN0_: 1
       fanout47692/X(sg13g2_buf_1)=1 <- fanout47694/X(sg13g2_buf_1)=1 <- ...
       <- fanout47773/X(sg13g2_buf_2)=1 <- fanout48048/X(sg13g2_buf_8)=1 <- scan_en=1
    SCE of the 27 g_core_command flops: 1 27
    SCE of u_ring.u_ring_ready_sync.stage1$_DFF_PN0_: 1
    SCE of u_ring.u_core_ready_sync.stage1$_DFF_PN0_: 1

Every one of them is ``sg13g2_sdfrbpq_1`` or ``_2``, whose Liberty gives
``next_state : "(SCE*SCD)+(SCE'*D)"``, so with SCE at 1 the flop captures
SCD and D is never sampled. The clock gates of ``g_core_command`` take
``scan_en`` as their test enable, so those flops capture SCD every shift
cycle. The Liberty states the setup and hold checks of D without a
condition, so OpenSTA keeps them under the constant. What the constant
disables is the functional clock-to-Q arc, as the arc table of the
synchronizer's first stage shows (``report_edges -from`` its CLK, shift,
slow, abridged):

::

    CLK -> SCE hold
      Disabled by constant
    CLK -> SCD hold
      ^ -> ^ -0.29:-0.29
    CLK -> D hold
      ^ -> ^ -0.36:-0.36
    CLK -> Q Reg Clk to Q
      Disabled by constant
      Condition: !SCE
    CLK -> Q Reg Clk to Q
      Condition: SCE
      ^ -> ^ 0.41:0.41

``u_ring.g_core_command[1].held[17]`` gives the same table, with its
RESET_B checks also disabled, since that pin is tied high.

The fan-in of each target pin confirms that the exceptions reach no scan
path. Each D of ``g_core_command`` is driven by its own bit of
``g_held_command`` alone, and none of their SCD pins by any of them.
The request synchronizer's first stage takes D from ``u_ring.request``
alone and SCD from its own second stage. The GATE pins of the two
``g_core_command`` clock gates, which the ``-to`` list also names, are
driven by ``u_ring.request_delayed`` and the synchronizer's second stage,
so no path from ``g_held_command`` reaches them.

In ``func``, ``test_mode`` at 0 selects the second stage of each reset
synchronizer at its output mux (``sg13g2_mux2_2``), and disables the pin's
arc through it:

::

    A0 -> X combinational
      ^ -> ^ 0.58:0.58
    A1 -> X combinational
      Disabled by constant
      ^ -> ^ 0.45:0.45 disabled

In ``shift`` the same mux has A0 disabled and A1 timed, so each reset pin
reaches every register. Its mux for ``rst_n`` drives 3,235 endpoints and
that for ``ring_rst_n`` 53.

3 Report lines
--------------

With the constraints as committed, the scan input of each target flop is
timed and its D has no hold path (``report_checks -path_delay min -format
end``, shift, slow):

::

    u_ring.u_request_sync.stage1$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    3.327    3.845    0.518 (MET)
    u_ring.g_core_command[1].held[17]$_DFF_P_/SCD (sg13g2_sdfrbpq_2) 3.468    3.843    0.375 (MET)
    u_ring.u_ring_ready_sync.stage1$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1) 3.632    4.447    0.815 (MET)
    u_ring.u_core_ready_sync.stage1$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1) 1.036    1.617    0.580 (MET)
    -to .../stage1/D, -to the 27 g_core_command D pins:  No paths found.

The D paths keep their setup bound of one core cycle (``-path_delay max``):

::

    u_ring.u_request_sync.stage1$_DFF_PN0_/D (sg13g2_sdfrbpq_1)      6.835    0.595    6.240 (MET)
    u_ring.g_core_command[1].held[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)   6.829    0.598    6.231 (MET)

To measure what each exception drops, the same session then removed it
with ``unset_path_exceptions -hold`` on the same objects and listed the
hold endpoints that the exception's filter reaches. The request path, shift,
slow, without its exception:

::

    Startpoint: u_ring.request$_DFF_PN0_ (... clocked by ring_clk)
    Endpoint: u_ring.u_request_sync.stage1$_DFF_PN0_ (... clocked by clk)
       1.201    1.201   clock network delay (propagated)
       0.512    1.713 v u_ring.request$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       0.003    1.717 v u_ring.u_request_sync.stage1$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
       3.821    3.821   clock network delay (propagated)
      -0.320    3.551   library hold time
                -1.835   slack (VIOLATED)

4 What each exception covers
----------------------------

The following table gives the hold and removal endpoints that each
exception reaches, and their worst slack without it. Sign-off's own record
of signoff-7 (its exceptions audit at slow) counts the same pins: 27 and
1 for the two ring lines of ``shift``, and 6 for the resets in ``func``,
which are the four removal checks and the two mux inputs that the setup
bound reaches.

========================================  =====================================  ==============  ==============
Exception                                 Endpoints reached                      Slow (ns)       Fast (ns)
========================================  =====================================  ==============  ==============
shift, held command                       27 D (``g_core_command``)              -2.158          -0.945
shift, request toggle                     1 D (``u_request_sync.stage1``)        -1.835          -0.895
shift, resets                             3,282 RESET_B (removal)                +0.037          -0.057
                                          4 tile ``rst_n``                       +1.449          +0.428
                                          2 D (ready synchronizers' first        -1.491          -0.764
                                          stages)
func, resets                              4 RESET_B of the reset synchronizers   +0.037          -0.057
func, ``ring_clk`` to ``clk``             29 D                                   -2.158          -0.945
func, ``clk`` to ``ring_clk``             66 D and 1 SCD                         +2.622          +1.088
========================================  =====================================  ==============  ==============

The worst removal miss at fast is ``u_reset_sync.stage1``, in both modes.
In ``func`` the proof beside the exception covers it, since that stage's D
is tied high and its second stage absorbs a late release. In ``shift`` the
3,282 removal checks rest on the tester, which holds each reset still
while the clocks run (the specification, section 9.5). The scan shift
simulation changes the resets only at a falling edge. The dropped checks
count from the rising edge, so a change at the falling edge has 20 ns to
spare. No check of the project holds the tester to this. The two D pins of
the ready synchronizers need no such condition, since their SCE is at 1.

The ``clk`` to ``ring_clk`` exception reaches one SCD pin, chain 23's step
into ``u_ring.u_acknowledge_sync.q``. In ``func`` SCE is at 0 there, and in
``shift`` no exception covers that step, so it stays timed.

5 What was run and what was not
-------------------------------

Run: the four OpenSTA sessions above, each once on the committed SDC and
once again after the comments were added, with identical output. ``signoff
run signoff/tcd_top.toml --only lock,design --out build/signoff/exc.check``
gave ``design`` PASS (14 of 14 items) and ``lock`` N/A, since the worktree
had no ``../shared/lock``. Those two checks read ``design.json``, the RTL and
the testbench, not the SDC files. So the commented SDC files were also read
by ``signoff run signoff/tcd_top.toml --only sdc,exceptions --out
build/signoff/exc.timing``, on the same database (2 min 13 s, its six
timing sessions side by side, one thread each):

::

    PASS  sdc          21 of 21 items passed, 133 s
    PASS  exceptions   3 of 3 items passed, 133 s
    figures: exceptions=16 excepted_endpoints=6844 max_delays_ns=27.27

Its figures and items equal signoff-7's, and so does the worst setup and
hold slack of each of its six sessions (both modes at the slow, typical and
fast corners). Its exceptions audit finds the same pins as signoff-7's,
under the new line numbers.

Not run: the typical corner in sessions of this run's own (sign-off's run
above read it), and the tile, whose constraints hold no exception. No sign-off figure can change, since only comment lines were
added. The ACS loop study's own constraints (``flow/acs_loop``) hold the
same reset exception as the top's ``func`` and were left as they are.
