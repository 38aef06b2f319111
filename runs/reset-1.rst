..
   ---------------------------------------------------------------------------
   reset-1.rst : the core reset at the ring and at the window SRAMs
   ---------------------------------------------------------------------------

Reset-1: the core reset at the ring and at the window SRAMs
===========================================================

Stage: RTL change 7 (rtl-changes.rst), its benches, and the top's flow
built again on it (top-33, and top-34 with hold repaired again at global
routing). The earlier RTL is that of commit b9b73d8.

1 The ring took an update after rst_n fell
------------------------------------------

The interface specification (sections 3.4 and 5.1) has the ring report
``ready`` low and refuse every command while the core is in reset. The ring
side learned of the core reset only through its ready synchronizer, two
``ring_clk`` stages cleared by the ring reset alone, so ``core_ready`` and
the ring's ``take`` stayed high for up to two edges after ``rst_n`` fell.
With SET_STEP 5 shifted in on edges 1 to 40 and ``rst_n`` falling 0.8 ns
after edge 40, the update at edge 41 was taken and the command then dropped.

The ready synchronizer is now cleared by the core reset as it is asserted
(the core synchronizer's second stage, ``rst_async_n``), as well as by the
ring reset, and its release still passes both stages. The ring reset bench
(``tb/ring_reset``, Icarus, RTL without delays) sends SET_STEP at the first,
second and third edge after the fall, for five falls against ``ring_clk``
and three phases of ``clk``, and checks each response whole, the release
edge and a command in the first cycle after the release:

=======================  =================================================  ==========================
Tree                     Result                                             Release edge after rst_n
=======================  =================================================  ==========================
b9b73d8                  45 of 51 cases fail; every update at edge 1 or 2   edge 1 (ready read 1 at
                         taken and then dropped                             the first edge after the
                                                                            fall in every case)
RTL change 7             51 of 51 pass                                      edge 3 in 29 cases, edge 4
                                                                            in 16
=======================  =================================================  ==========================

The first failure on b9b73d8::

    FAIL core case 0 (update at edge 1 after the fall, fall 0.80 ns after a ring_clk edge, clk phase 0.40 ns,
         low 33 cycles + 0.00 ns), ring edge 41, clk cycle 359: update at edge 1 after rst_n fell reads ready 1
         busy 1 refused 0 done 0 opcode 4 data 00000000, expected ready 0 busy 0 refused 1 done 0 opcode 0

In the RTL simulation the update at the third edge was already refused on
b9b73d8, since the synchronizer's output had fallen at the second. After a
ring reset alone the ring reports ready at the fifth edge after its release
on both trees (6 of 6 cases). The bench runs in ``make test``, in about two
and a half minutes.

2 A core reset could write the window SRAMs
-------------------------------------------

The interface specification keeps the SRAM contents through a core reset
(section 5.1). Each SRAM's select, write, address and data inputs are
formed without a register from the engine's sequence, error and word
registers, the window's read state, the ring's core side, the decision
registers and the feeder (``tcd_window``), and its clock gate opened on
``sample_valid`` alone (``tcd_sram``). The core reset asserted those
registers' clears as soon as ``rst_n`` fell, so in the capture phase, where
every SRAM is written in every enabled cycle, the inputs could change
between two edges, inside the SRAM's setup and hold window at an edge that
still clocked it.

The core reset now comes from ``tcd_core_reset``:

=====================  ==========================================================  ===================================
Output                 Asserted                                                    Released
=====================  ==========================================================  ===================================
``reset_out_n``        at once, by the pin's clear of its two stages               second ``clk`` edge after the rise
``held_reset_out_n``   at the third edge after the fall, once the second stage's   second edge after the rise, with
                       fall has passed three registers of ``clk``                  the second stage
``run_out``            low from the second edge after the fall                     high from the fourth edge after
                                                                                   the rise
=====================  ==========================================================  ===================================

The first gates the decision ports, so that they clear at once as before,
and clears the ring's ready synchronizer. The held reset clears every other
register of the core and the tiles, just after a ``clk`` edge. The run flag
joins ``sample_valid`` at each SRAM's clock gate, so that no edge reaches an
SRAM from the one at which the held reset asserts until the second edge
after its release. The held reset is the OR of the second stage and its
copy three registers later, so that it is released with the second stage
while each first stage feeds its second stage alone, as the reset scheme of
the crossing check wants. Synthesis maps its test bypass to AND-OR gates,
so the flow roots the reset's buffer tree at the net of most loads within
three gates of the register (``reset_tree.tcl``).

The gate-level bench (``tb/reset_memory``, ``make reset-memory``) writes a
netlist and an SDF from a database of the top's flow at slow, simulates it
in Icarus with the tiles from RTL, starts the engine's capture through the
ring, and drops ``rst_n`` 0.1 to 7.1 ns before an enabled edge in 36
trials. Icarus evaluates no timing check, so a monitor at each SRAM applies
the model's setup, hold and width checks (1.0 ns) to the pins as the
netlist drives them, and the words near each fall are read back after the
release. The following table gives the runs.

==========================  =======================================  ================================================  ==========================
Database                    Wires                                    Monitor                                           Contents
==========================  =======================================  ================================================  ==========================
"before" tree (b9b73d8)     placement estimate                       fired at 12 of 36 offsets (0.1 to 1.1 ns and      7 faults, words that no
                                                                     5.9 to 7.1 ns), on ``A_MEN``, ``A_WEN``,          clean write explains
                                                                     ``A_REN``, ``A_ADDR`` and ``A_DIN``, all from
                                                                     the fall on, worst hold margin -1.000 ns on
                                                                     ``A_DIN[4]`` of SRAM 0
top-33 run b tree           placement estimate                       fired at 35 of 36 offsets, only on ``A_DIN[0]``   kept in all 36 trials
(c87e78c)                                                            of SRAM 2, by -0.030 ns, at 125 capture edges
                                                                     before the fall as well
top-34 run c global route   global route estimate from the database  quiet at all 36 offsets: ``RESET-MEMORY PASS``    kept in all 36 trials
(committed flow)
==========================  =======================================  ================================================  ==========================

The first run shows the fault, and ``make reset-memory-case`` checks that
it still fires there. In the second every firing was the same -0.030 ns
hold margin at the data pins at ordinary capture edges, whatever the
offset, against the model's 1.0 ns where the SRAM's Liberty has 0.73 to
0.89 ns at slow and the timer read +0.033 ns. No pin that the reset drives
fired. The flow now keeps every SRAM input 0.30 ns beyond the Liberty's
hold and repairs hold again on the global route's wires (top-34.rst), and
on that database the bench passes::

    RESET-MEMORY PASS 36 offsets, no setup, hold or width violation, window contents kept

Each simulation annotates the SDF without an ``SDF ERROR`` or ``SDF
WARNING``, and each SRAM's clock arrives within the bench's tolerance of
the timer's (3.59 to 3.71 ns from the ``clk`` port). Wires into the
antenna diodes are left out of the SDF, since a diode has no arc and
Icarus could not insert a wire from a top port to one (``VPI error: Could
not insert intermodpath``, eight a simulation in a first try); the bench
now fails on any such line. The "before" database has no global route, so
the runs before and after the mend differ in their wire estimate as well
as in the design.

3 Checks
--------

On RTL change 7: the bench, 16 of 16 items; the four-state run (1,028
decisions); coverage; mutants, 29 of 30 and 20 of 20 (mutants.rst, section
6); the mutant proofs and their failing cases. On the globally routed
databases of top-33 and top-34, the sign-off command's structure,
crossings, equiv, rtl, size, placement, macros, grid, gatesim and early
checks (top-33.rst, top-34.rst). The crossing check
traces no path from ``rst_n`` to an SRAM, since the clears stop it, so the
configuration states the core reset's way into the SRAMs in the reason of
its reset entry, and lists the second stage's crossing into the ring's
ready synchronizer as a reset of its own.

4 What is open
--------------

- No path of the sign-off timer covers the held reset's clear of the
  registers that form the SRAMs' inputs, because it does not time through a
  register's clear. The run flag does not depend on that timing. The
  gate-level run of section 2 shows no SRAM check failing with the delays of
  one database at one corner (slow), with the global route's estimate, not
  a routed layout's extraction.
- A pulse of ``rst_n`` shorter than about two ``clk`` cycles can let the
  second stage rise at the edge at which its delayed copy falls, and the
  held reset, their OR, can then glitch. The interface specification's
  minimum of 32 cycles excludes such a pulse, and no bench applies one.
