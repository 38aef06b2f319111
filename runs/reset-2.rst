..
   ---------------------------------------------------------------------------
   reset-2.rst : the ring update near the fall of the core reset
   ---------------------------------------------------------------------------

Reset-2: the ring update near the fall of the core reset
========================================================

Stage: RTL change 8 (rtl-changes.rst), its benches, and the top's flow
built again on it (top-35). The earlier RTL is that of commit a49660f
(RTL change 7, reset-1.rst).

1 Cause
-------

RTL change 7 cleared the ring side's ready synchronizer with the core reset
as it was asserted (``rst_async_n``), so that the ring refused every update
from the fall of ``rst_n``. The synchronizer's output ``core_ready`` is data
for the ring side's registers (``request``, ``in_flight``, ``done``,
``last_opcode``, ``segment`` and the held command's clock gates), which the
core reset does not clear. It then changed between ``ring_clk`` edges, and
along paths of different delays. With ``rst_n`` falling just before an
update edge, those registers took a mix of the update's two outcomes.

A gate-level simulation with delays of the ring side (``tb/ring_gate``,
section 3) shows it on RTL change 7. A STATUS_READ completes, then a
SET_STEP is updated at edge ``T`` with ``rst_n`` falling ``d`` before it.
At the slow corner 90 of 221 trials with the update at the first edge after
the fall gave a response that is neither outcome, for ``d`` from 1.18 to
2.94 ns (38 at fast, 0.48 to 1.22 ns)::

    mixed outcomes at d 1.180 to 2.940 ns (90)
        59 x ready 0 busy 0 refused 1 done 0 opcode 7 data 00000000
        11 x ready 0 busy 1 refused 0 done 0 opcode 4 data 00000000
         7 x ready 0 busy 1 refused 1 done 0 opcode 0 data 00000000
         5 x ready 0 busy 1 refused 1 done 0 opcode 3 data 00000000
         4 x ready 0 busy 0 refused 1 done 1 opcode 7 data 00000000

So the ring could report opcode 0 or 3 as the last command taken, although
neither was sent, lose the completed STATUS_READ's done flag and result, or
report it done with data 0.

2 Change
--------

- ``tcd_ring`` takes ``rst_async_n`` through its ready synchronizer, two
  ``ring_clk`` stages cleared by the ring reset alone. Every input of the
  ring side's registers then changes only just after a ``ring_clk`` edge,
  and each update is judged once. ``ready`` falls at the second or third
  ``ring_clk`` edge after the fall, so an update at the first or second
  edge is taken and then dropped, one at the third is either, and every
  later one is refused.
- ``tcd_core_reset`` asserts the held reset, which clears the core's
  registers, at the 24th ``clk`` edge after the fall, at least 167 ns after
  it, where the third ``ring_clk`` edge comes at most 150 ns after it. No
  update is thus taken once the core's registers are in reset, for
  ``ring_clk`` at 18 MHz or more. A chain of 23 registers without a reset
  counts the edges and is set again at the first edge after the release,
  so the release is unchanged. The memories' run flag falls one edge before
  the held reset asserts, as before.
- The interface specification, section 5.1, gives the outcome of an update
  by its ``ring_clk`` edge after the fall, and section 5.2 asks for
  ``ring_clk`` at 18 MHz or more from the fall to the 24th ``clk`` edge.

3 Benches
---------

``tb/ring_gate`` synthesizes ``tcd_core_reset`` and ``tcd_ring`` together
with the kit's slow library, writes an SDF of that netlist for the slow and
the fast corner without wires, and simulates it in Icarus behind the kit's
cell models. It sweeps ``d`` over 472 points (0.02 ns steps over the first
4 ns and about 100 ns, and points that put the update at the first to fifth
edge after the fall) and checks each outcome, the responses after it, the
table of section 5.1, and the ``clk`` edge of the held reset. The
following table gives the trials by update edge after the fall (taken,
refused, mixed).

==================  ==========  =========  ==========  ========  ========  ========
Tree                Corner      Edge 1     Edge 2      Edge 3    Edge 4    Edge 5
==================  ==========  =========  ==========  ========  ========  ========
a49660f             slow        58/73/90   0/31/0      0/171/0   0/33/0    0/16/0
a49660f             fast        23/160/38  0/31/0      0/171/0   0/33/0    0/16/0
RTL change 8        slow        221/0/0    31/0/0      41/130/0  0/33/0    0/16/0
RTL change 8        fast        221/0/0    31/0/0      17/154/0  0/33/0    0/16/0
==================  ==========  =========  ==========  ========  ========  ========

On RTL change 8 the bench passes at both corners: no mixed outcome, the
third edge taken for ``d`` up to 100.82 ns and refused from 100.84 ns at
slow (100.34 and 100.36 ns at fast), the held reset 167.5 to 175.0 ns after
the fall, at the 24th ``clk`` edge or the 25th where the fall comes just
before an edge, and every taken update at least 67 ns before it. On
a49660f every trial fails, on the held reset's edge (the third or fourth)
in all 472, and 90 (slow) and 38 (fast) on a mixed outcome.
``make ring-gate-case`` applies the old ring segment alone to a copy of the
tree and requires a mixed outcome (180 failed trials at slow, 222 at
fast). The bench zeroes the clock gates' own delays, as a balanced tree
does, since with them the gated held-command registers of this unbuffered
netlist clock 0.3 ns after the segment.

``tb/ring_reset`` (RTL, at the top's ports) now checks the outcome table
and the responses after each update, with updates at the first to fifth
edge after the fall, three long resets that read the responses in the
reset, and the edge at which the core's registers clear (``dut.core_rst_n``,
against the 24th ``clk`` edge counted from the ports):

=============  =====================================================================
Tree           Result
=============  =====================================================================
b9b73d8        66 of 72 cases fail: updates taken 49.2 ns after the fall with the
               core's registers in reset from the fall
a49660f        66 of 72 cases fail: updates at the first edge refused, and the core's
               registers cleared at the third ``clk`` edge
RTL change 8   72 of 72 pass; edges 1 and 2 taken in 16 of 16 cases each, edge 3 in 0
               of 16, edges 4 and 5 refused in 9 of 9 each
=============  =====================================================================

The held reset stuck at the fall (``held`` of ``tcd_core_reset`` held at
0) survives the sign-off command's bench (mutants.rst, section 7).
``tb/reset_window`` (RTL, at the top's ports) catches it: it cuts a window
capture with a core reset in eight trials and reads the words back after
the release. Every word due at the 23 edges after the fall must hold the
trial capture's sample, and every word from the 24th edge on the reference
capture's word. It passes on RTL change 8 with seeds 1 to 3, and ``make
reset-window-case`` requires it to fail with that mutant applied (276
failed checks in 3 of 3 trials, every word at edges 1 to 23).

The bench of the sign-off command passes 16 of 16 items on RTL change 8,
coverage passes, the four-state run passes (1,028 decisions), and the
mutant check passes (mutants.rst, section 7).

4 Layout
--------

The top was built again from synthesis to global routing (top-35). The
sign-off command's early run, size, placement, macros, structure,
crossings (9 of 9, the second stage now listed as a synchronizer into the
ring side), grid, equivalence and RTL checks pass on its global route.
The gate-level reset bench (``make reset-memory``, reset-1.rst) passes on
the global route of run b, and passed on run a's::

    RESET-MEMORY PASS 36 offsets, no setup, hold or width violation, window contents kept

Each SRAM's clock now arrives 3.49 to 3.65 ns after the ``clk`` port at
slow, through the clock buffer beside its pin, and the simulation agrees
with the timer within the bench's tolerance. The held reset now comes at
the 24th edge after the fall, so the capture goes on writing at the edges
in between; the bench checks those writes as it checks any capture's.

5 What is open
--------------

- The bound between the ring side's three edges and the held reset rests on
  the clock rates, not on a handshake. Below 18 MHz of ``ring_clk``, an
  update at one of the first three edges after the fall can come after the
  core's registers have cleared; it is dropped as well, and no bench runs
  the ring that slowly.
- A low pulse of ``rst_n`` shorter than 24 ``clk`` cycles, below the minimum
  of 32, asserts no held reset, while the ring side may see it and drop its
  request; no bench applies one.
- ``tb/ring_gate`` has no wires and no clock tree, and ``tb/ring_reset``
  has no delays.
