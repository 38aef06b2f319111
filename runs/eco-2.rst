..
   ---------------------------------------------------------------------------
   eco-2.rst : a repair round on the routed top-20, setup left alone
   ---------------------------------------------------------------------------

ECO-2: a repair round on the routed top
=======================================

Stage: the ECO round of ``flow/common/eco.tcl`` on top-20's final database
(base variant), written as the ``eco`` variant in the build folder, eight
threads, with ``TCD_ECO_SKIP_SETUP=1`` (commit 7158bee), then the flow's
final report and GDS of that variant. The commands are those of ``make
top-eco`` with that setting; the target itself was not used, since its
prerequisite ``top-final`` remakes the top's GDS while the base variant's
sign-off DRC was still reading it. The round took 39 minutes.

Setup was left out because the top's setup misses are the ACS loop's logic
depth (``runs/signoff-5.rst``), which resizing cannot mend, and the
resizer's setup repair on the top took 1,607 s in the tree's step alone.
The round is for the hold, slew and capacitance misses.

==========================================  ==================  ==================
Figure (flow's parasitics, slow)            Before              After
==========================================  ==================  ==================
Setup WNS / TNS (ns)                        -1.825 / -579.07    -1.827 / -564.59
Hold WNS / TNS (ns)                         -0.017 / -0.030     +0.046 / 0
Slew / capacitance violations (flow)        108 / 2             29 / 1
Cells new or resized                        ..                  82 (16 buffers
                                                                for 32 nets, 10
                                                                resized, 1 hold
                                                                buffer)
Router violations                           ..                  0 after 8 passes;
                                                                antenna repair: 6
                                                                violations, 7
                                                                diodes, 0 again
==========================================  ==================  ==================

The flow's final report of the variant: setup -1.83 ns, TNS -564.59 ns, 29
slew and 1 capacitance violation, no hold violation.

A probe of the variant by the sign-off command's timing checks: a scratch
copy of ``signoff/tcd_top.toml`` naming the ``eco`` variant's database and
GDS, ``--only slack,electrical`` (the copy was not kept; its name differs,
so the pending rows did not apply and the verdict reads FAIL):

::

    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -2.2344 ns, the same loop path; 816 of 7414 endpoints
                 miss, by 797.6 ns in all
    FAIL  electrical   10 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_sram2.u_macro/A_REN 0.6572 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_sram3.u_macro/A_DOUT[28] 87.32 fF (at most 64)
            fail capacitance at typ and fast: 1 pin over each; the same in shift
            fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[12],
                 scan_out[16], scan_out[17], scan_out[19], scan_out[20] and 2 more
    figures: setup_slack_ns=-2.2344 hold_slack_ns=0.024814

So the round clears every hold miss in both modes at every corner (worst
+0.025 ns), three of the ten unbuffered scan ports and one SRAM output's
capacitance; the SRAM input slews and four SRAM outputs stay over, since the
resizer does not buffer an SRAM's output net before its first load nor an
SRAM's input beyond its driver, and seven scan ports still meet a flop
directly. Those need buffers placed by hand (``insert_buffer``) in the
round.

Not done: the ECO variant is not the database that ``make signoff`` judges
(``signoff/tcd_top.toml`` names the base variant), and its DRC, LVS,
equivalence and gate simulation have not run. A round in the sign-off
chain, with its own sign-off run, remains to be done (issue item 10 of the
closure work: ``signoff/pending`` lists the misses of the base variant).
