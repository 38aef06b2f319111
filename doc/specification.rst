..
   ---------------------------------------------------------------------------
   specification.rst : Styrax-TCD decoder specification
   ---------------------------------------------------------------------------

==============================================
Styrax-TCD Trellis-Coded Decoder Specification
==============================================

1 Design
========

Styrax-TCD is the trellis-coded decoder partition of a single-port industrial
1000BASE-T PHY. It takes one equalized 4D sample per enabled cycle from the
echo/NEXT canceller and FFE on its west side and delivers one 4D PAM5 decision
per enabled cycle to the PCS receive block on its east side. It is a parallel
decision-feedback decoder for the eight-state Clause 40 code, with a sign-sign
LMS engine that adapts the decision-feedback tail and a serial control ring
for coefficient load, adaptation control and window read-back.

The design has two levels. ``tcd_tile`` is hardened once and placed four
times, as ``u_tile0`` to ``u_tile3``, one per wire pair. ``tcd_top`` holds the
four tiles, four SRAMs and the logic shared by the pairs. The core clock is
``clk`` at 137.5 MHz (7.27 ns). The ring runs on ``ring_clk`` at 20 MHz,
asynchronous to ``clk``. The two modes are ``func`` and ``shift``.

The ports and registers as seen from outside are given in the Styrax-TCD
Interface Specification. This document gives the arithmetic, the pipeline,
the adaptation engine, the floorplan, the clocking and the derived budgets.

2 Arithmetic
============

2.1 Symbols and samples
-----------------------

A PAM5 symbol takes the values -2, -1, 0, +1 and +2 and is coded as 3-bit two's
complement. A sample is 10-bit two's complement. A noiseless sample of symbol
``a`` with no intersymbol interference is ``128 * a``.

The two 1D subsets are:

* subset A = {-1, +1}
* subset B = {-2, 0, +2}

2.2 4D subsets
--------------

Each 4D subset is the union of two products of 1D subsets, called half 0 and
half 1, where half 1 is half 0 with A and B exchanged on every pair. The
following table gives half 0 for each subset. The pattern bit of a pair is 1
where half 0 uses subset B.

======  ========  =====================  ==========================
Subset  Half 0    Half 1                 Pattern bits, pairs 0 to 3
======  ========  =====================  ==========================
D0      AAAA      BBBB                   0 0 0 0
D1      AAAB      BBBA                   0 0 0 1
D2      AABB      BBAA                   0 0 1 1
D3      AABA      BBAB                   0 0 1 0
D4      ABBA      BAAB                   0 1 1 0
D5      ABBB      BAAA                   0 1 1 1
D6      ABAB      BABA                   0 1 0 1
D7      ABAA      BABB                   0 1 0 0
======  ========  =====================  ==========================

The subset used on pair ``p`` by half ``h`` of subset ``Dk`` is
``pattern(k, p) XOR h``, where 0 means A and 1 means B.

2.3 Trellis
-----------

The code has eight states, numbered 0 to 7. State ``s`` has four incoming
branches, numbered ``b`` = 0 to 3. Branch ``b`` into state ``s`` comes from
predecessor ``q = 2*b + (s >> 2)`` and carries subset
``k = 2*((s AND 3) XOR b) + (s >> 2)``. Seen from the encoder, state ``q`` with
two input bits ``j`` moves to state ``4*(q AND 1) + j`` and sends a point of
subset ``2*(j XOR (q >> 1)) + (q AND 1)``. Even states send even subsets and
odd states odd subsets. The following table gives the branches.

=====  ==========  ==========  ==========  ==========
State  Branch 0    Branch 1    Branch 2    Branch 3
=====  ==========  ==========  ==========  ==========
0      from 0, D0  from 2, D2  from 4, D4  from 6, D6
1      from 0, D2  from 2, D0  from 4, D6  from 6, D4
2      from 0, D4  from 2, D6  from 4, D0  from 6, D2
3      from 0, D6  from 2, D4  from 4, D2  from 6, D0
4      from 1, D1  from 3, D3  from 5, D5  from 7, D7
5      from 1, D3  from 3, D1  from 5, D7  from 7, D5
6      from 1, D5  from 3, D7  from 5, D1  from 7, D3
7      from 1, D7  from 3, D5  from 5, D3  from 7, D1
=====  ==========  ==========  ==========  ==========

2.4 Decision-feedback tail
--------------------------

Each pair ``p`` has ``TAPS`` tail coefficients ``c[1]`` to ``c[TAPS]``, 9-bit
two's complement, in sample LSBs per unit symbol. The tail of a survivor at
step ``n`` is ``sum over k of c[k] * a(n-k)``, where ``a(n-k)`` is the
survivor's symbol of step ``n-k``. Every product and sum is exact. With
``TAPS`` at most 14, the tail and every partial sum lie within +-7168 and are
held as 14-bit two's complement, so no tail arithmetic saturates.

2.5 Slicers and 1D metrics
--------------------------

For an equalized value ``z`` (14-bit two's complement) the slicers give:

* ``slice_A(z)`` = +1 if ``z >= 0``, else -1
* ``slice_B(z)`` = +2 if ``z >= 128``, 0 if ``-128 <= z < 128``, else -2

The 1D metric against subset U is
``m_U(z) = min(|z - 128 * slice_U(z)| >> 3, 31)``, a 5-bit unsigned value. The
shift truncates toward zero.

2.6 Path metrics and decisions
------------------------------

State metrics are 10-bit unsigned and wrap modulo 1024. Value ``x`` is less
than value ``y`` when ``(x - y) mod 1024 >= 512``. Because a 4D branch metric
is at most 124 and the spread between state metrics is at most 248, this order
is the order of the unwrapped metrics.

At step ``n`` every state ``s`` has eight candidates, numbered
``c = 2*b + h`` for branch ``b`` and half ``h``. The value of candidate ``c``
is ``(SM(q) + M(q, k, h)) mod 1024``, where ``SM(q)`` is the state metric of
the predecessor after step ``n-1`` and ``M(q, k, h)`` is the sum over the four
pairs of the 1D metric of that pair's subset in half ``h`` of ``Dk``, computed
on the predecessor's own equalized value. The candidate with the least value
wins, and a tie goes to the lowest ``c``. The winner gives the new state
metric and the decision (branch ``b`` and half ``h``) of state ``s``.

The newest symbol of state ``s`` on pair ``p`` is the slicer output, in the
subset that the decision's half gives on pair ``p``, of the predecessor's
equalized value on that pair.

2.7 Survivors and final decisions
---------------------------------

Each state keeps its survivor to depth 14 by register exchange:
``surv(s, n) = [a_s(n), surv(q, n-1)[0 .. 12]]``, where ``q`` is the winning
predecessor. Element 13 is the oldest symbol. The best state after step ``n``
is the state with the least metric, a tie going to the lowest state number.
The final decision of symbol ``m`` is element 13 of the best state's survivor
after step ``m + 13``.

2.8 Equalized values
--------------------

The equalized value of predecessor ``q`` on pair ``p`` at step ``n`` is
``z = y(n) - sum over k of c[k] * a_q(n-k)``, where ``y(n)`` is the pair's
sample of symbol ``n`` and ``a_q`` is the survivor of ``q`` after step ``n-1``.
The coefficients used for one symbol come from one snapshot of the active set
(section 4.4).

3 Pipeline
==========

3.1 Registers
-------------

Every register in the datapath changes only in an enabled cycle, which is a
``clk`` cycle with ``sample_valid`` high at the ports. All registers reset to
zero. A decision register of zero means branch 0, half 0. The following table
gives the contents of each architectural register at the start of enabled
cycle ``t``, counted from zero after reset. ``d(j)`` is the decision vector of
step ``j``. Each tile holds its own pair's copy of the tile registers.

==========  =====  ====================================================  ==========================
Register    Level  Contents at the start of enabled cycle t              Width
==========  =====  ====================================================  ==========================
Y           top    sample of symbol t-1, per pair                        10 x 4
YTERM       tile   sample of symbol t-2 less c[1] times each symbol      5 x 11, in two copies
                   value a from -2 to +2, YTERM(a)
DEC         top    d(t-4): branch and half of each state                 3 x 8
SM          top    state metrics after step t-4                          10 x 8
CAND        top    1D metrics of the candidates of step t-3              8 x 2 x 2 x 5 per pair
SURV        tile   survivors after step t-5                              8 x 14 x 3
PSUM        tile   R of each state after step t-5 plus c[2] times each   8 x 2 x 14
                   slice of its OSLICE
CSLICE      tile   slicer outputs of the candidates of step t-3          8 x 2 x (3 + 3)
OSLICE      tile   slicer outputs of each origin state at step t-4       8 x (3 + 3)
BEST        top    best state after step t-5                             3
DOUT        top    final decision of symbol t-19, per pair               3 x 4
==========  =====  ====================================================  ==========================

``DEC`` and ``SM`` are the architectural values. The hub holds them as the
64 path metrics of step ``t-4`` (10 bits each) and a one-hot choice of each
state (8 x 8, with one copy per pair), and ``SM`` is the path metric that
the choice selects. Each tile's ``DEC``, in the decisions' own code, is
formed from its pair's copy of the choice after the register (acs-loop-4).

3.2 One enabled cycle
---------------------

In enabled cycle ``t`` the registers take the following values at the clock
edge that ends it. The tile receives ``DEC`` as its ``acs_decision`` pins,
re-coded for its own pair (section 3.3).

1. Origin slices. For each state ``w`` with decision ``(b, h)`` in ``DEC``,
   the origin of ``w`` is candidate ``(x, u)`` of ``CSLICE``, with predecessor
   ``x = 2*b + (w >> 2)`` and subset ``u`` the pair's subset of half ``h``.
   ``OSLICE`` takes the slices of that candidate.
2. Newest symbols. For each state ``s``, ``new(s)`` is the A or B slice in
   ``OSLICE`` (the old value) of the predecessor that ``DEC`` chooses, by the
   subset that ``DEC`` gives on this pair.
3. Survivors. ``SURV(s)`` takes ``[new(s), SURV(pred(s))[0 .. 12]]``.
4. Partial tails. For each state ``x``,
   ``S(x) = sum over k from 4 to TAPS of c[k] * SURV(x)[k-4]``. Then
   ``R(w) = c[3] * new(w) + S(pred(w))``, and ``PSUM(w, o)`` takes
   ``R(w) + c[2] * v'(w, o)`` for each slice ``o`` (A or B) of the new
   origin slices ``v'`` of ``w`` from step 1.
5. Candidates. For each state ``q`` and subset ``u``:
   ``P(q) = PSUM(pred(q), o)`` with the old ``PSUM``, where ``o`` is the
   slice that gave ``new(q)`` in step 2, so that ``P(q)`` equals
   ``c[2] * new(q)`` plus the partial tail of ``pred(q)``;
   ``v(q, u)`` is the slice in subset ``u`` of the new origin slices of ``q``
   from step 1; and ``z = YTERM(v(q, u)) - P(q)``. ``CAND(q, u)`` takes
   ``m_A(z)`` and ``m_B(z)``, and ``CSLICE(q, u)`` takes ``slice_A(z)`` and
   ``slice_B(z)``.
6. ACS. For each origin state ``r``, the 1D metrics of the pair are the entry
   of ``CAND`` that ``DEC`` chooses for ``r``, as in step 1. The ACS of
   section 2.6 then runs with ``SM``, and ``DEC`` and ``SM`` take its
   decisions and new metrics.
7. Output. ``BEST`` takes the best state by ``SM``. ``DOUT`` takes element 13
   of ``SURV(BEST)`` of each tile (the tile's ``oldest_symbol``).
8. ``YTERM(a)`` takes ``Y - c[1] * a`` for each value ``a``, with ``c[1]``
   from the active set, and ``Y`` takes the sample ports.

In this notation symbol ``m`` is registered in the feeder at the end of
enabled cycle ``m`` and in the tile at the end of cycle ``m + 1``. Its tail
terms of taps 2 to ``TAPS`` are formed in cycle ``m + 1``, its candidates in
cycle ``m + 2``, its ACS step in cycle ``m + 3`` and its survivor update in
cycle ``m + 4``. Its final decision is registered at the end of cycle
``m + 18`` and stands at the decision ports after that edge, 19 enabled cycles
after it was presented, against the limit of 20.

The tile registers the sample again because the sample reaches all 32
candidate sums of the pair. Driven from a pin, that fanout tree took 1.5 ns
of the candidate cycle at placement, and the cycle missed by 1.2 ns. The
register holds the sample less the tap-1 product of each of the five symbol
values, so that each candidate selects its term by its slice and the
candidate cycle forms no product. Each of its two copies serves the
candidates of four predecessor states. The extra stage adds one enabled cycle of
latency and one step of the reset sample 0 at the start of the trellis. A
commit now reaches one symbol earlier than before (section 4.4).

The tap-2 product joins the partial tail one enabled cycle ahead of the
candidates, once for each of the two slices of every state's new origin. The
candidate cycle then takes the selected ``YTERM`` entry and ``PSUM``
straight into the slicers. ``PSUM`` holds 224 bits per tile in place of the
112 of the single partial tail, and the delayed copies of ``c[2]`` are gone.

The partial tails are formed ahead of the decisions. For each predecessor
``x`` and subset bit, the tile sums taps 3 to ``TAPS`` in carry-save form,
and it forms the tap-2 product of each slice of each candidate of ``x``.
The decision then selects one of eight such sums and products, and one
carry-save row and one prefix adder end the cycle, so the decision no longer
passes a product or the far tail's rows. The candidate values are unchanged
bit for bit.

3.3 Decision broadcast
----------------------

Each tile receives, for each state ``s``, the winning branch (2 bits) and the
subset bit of its own pair (0 for A, 1 for B) on
``acs_decision[3*s +: 3]`` as ``{subset, branch}``. The top forms the subset
bit separately for each tile from the one-hot decision, so that the four
identical tiles never need to know which pair they serve.

3.4 Candidate and tile output layout
------------------------------------

``cand_metric_a[5*(2*q + u) +: 5]`` is ``m_A(z)`` of candidate ``(q, u)`` and
``cand_metric_b`` holds ``m_B(z)`` alike, with ``u`` = 0 for the A slice of
the origin and 1 for the B slice. ``oldest_symbol[3*s +: 3]`` is element 13 of
``SURV(s)``.

3.5 Decision valid
------------------

``decision_valid`` is high in the ``clk`` cycle after enabled cycle ``t``
when ``t >= 18``, and low in every other cycle. It then marks the final
decision of symbol ``t - 18``. Its register runs on the free clock.

3.6 ACS loop
------------

The ACS cycle is a loop of one enabled cycle: the hub's decision registers
select each origin's candidate metrics (step 6), and the compare of those
metrics gives the next decisions. It cannot be pipelined without changing
the decisions' timing at the ports, so its logic must fit one cycle. At the
slow corner the cycle leaves 7.27 - 0.22 - 0.38 = 6.67 ns of data path,
with the setup of the scan flop that ends it (section 9.4).

The following table gives the loop's budget from the loss that the loop of
the freeze showed between synthesis and sign-off on top-20, term by term
(acs-loop-2, model-1).

=======================================================  ===========  ===========
Term                                                     Frozen (ns)  Hub (ns)
=======================================================  ===========  ===========
Data path left by the cycle                              6.67         6.67
Wire buffers across the strip (1,060 um)                 -1.10        0
Derated clock difference (root shared only, or the hub   -0.46        -0.22
branch of section 7)
Legalization of the tree's repair, load and the slow     -1.76        -1.76
corner's capacitance (the rest of the 3.32 ns lost)
Left for the loop at synthesis                           3.35         4.69
=======================================================  ===========  ===========

The loop of the freeze arrived at 5.61 ns at synthesis and missed by 2.23
ns at sign-off. The redesigned loop must arrive by about 4.69 ns at
synthesis. The rest term, 1.76 ns, assumes the crowding of top-20, which
the loop's held density is meant to cut.

The loop of the freeze ran three carry chains in series on the branch side
(the 2D sum, the 4D sum, then the three-operand difference against the
spread of the state metrics) and a subtraction for the spread on the state
side. The loop now computes each candidate's path metric directly, as the
state metric of its origin plus its two 2D metrics in one three-operand sum
(a carry-save row and one adder), so no 4D metric and no spread is formed.
All 28 pairs of each state's eight path metrics are then compared in the
modulo order of section 2.6 by a comparator that forms only the carry into
the top bit, by a parallel prefix, and the top bits' sum. The loop arrives
at 4.53 ns at synthesis against 5.61 ns, on 16% less area, 0.16 ns inside
the budget above, and is proved equal register by register to the loop of
the freeze (acs-loop-3). Its last step coded each state's one-hot winner
into each tile's branch and subset bit ahead of four banks of tile decision
registers. The code is now formed after each pair's copy of the choice, in
the decisions' crossing to the tiles, so the loop ends at the winner: it
arrives at 4.43 ns at synthesis, and is proved equal at its outputs and its
remaining registers to the loop before (acs-loop-4). The path metric registers take the same sums as
before. In the two-row top the loop still misses at placement under the
model of section 9.6 (top-21), so the margin is not yet shown.

4 Coefficients and adaptation
=============================

4.1 Coefficient sets
--------------------

Each tile holds a shadow set and an active set of ``TAPS`` coefficients. Tap
``k`` has index ``k - 1`` on ``coef_addr``. In an enabled cycle,
``coef_write`` writes ``coef_wdata`` into the shadow coefficient at
``coef_addr`` and ``coef_commit`` copies the whole shadow set into the active
set. With both in one cycle the commit copies the shadow set as it stood
before the write. An index of ``TAPS`` or more writes nothing and reads 0.
``coef_rdata`` shows the active coefficient at ``coef_addr``. All coefficients
reset to zero.

4.2 Window capture
------------------

Each pair has one 256 x 32 SRAM. A window word holds:

======  =========================================  ===========================
Bits    Field                                      Coding
======  =========================================  ===========================
9:0     sample of the symbol                       two's complement
12:10   final decision of the same symbol          two's complement
26:13   error of the symbol, 0 until the pass      two's complement, exact
31:27   zero
======  =========================================  ===========================

The feeder delays each sample by 18 enabled cycles after ``Y``, so that in
enabled cycle ``t`` the delayed sample and ``DOUT`` belong to symbol
``t - 19``. Each pair also keeps a history of its last ``TAPS`` final
decisions, shifted in every enabled cycle outside the capture and pass
phases. ``hist[1]`` is the most recent.

A core reset keeps the window. Each SRAM's select, write, address and data
inputs are formed without a register from the engine's and the window's
registers, so a reset that cleared those registers between two edges could
change them inside the SRAM's setup and hold window (1.0 ns each way). The
core's registers therefore take the held reset of the core's synchronizer,
which asserts at the 24th ``clk`` edge after ``rst_n`` falls, and each
SRAM's clock gate takes ``sample_valid`` and the synchronizer's run flag,
which falls one edge before the held reset asserts and rises at the second
edge after its release, so that no edge from the one at which the held reset
asserts clocks an SRAM. No edge that clocks an SRAM then meets an input changed
by the reset.

4.3 Engine schedule
-------------------

The adaptation engine runs only in enabled cycles. A core reset leaves it in
FROZEN with the freeze flag set, so that the coefficients can be loaded before
adaptation starts. Its phases follow in this order:

=======  ===================  ===================================================
Phase    Enabled cycles       Work
=======  ===================  ===================================================
PRIME    TAPS                 the decision histories refill
CAPTURE  256                  word ``i`` of every SRAM is written in cycle ``i``
PASS     4 x 256 x (TAPS+3)   pair by pair, word by word, the error is written back
UPDATE   4 x TAPS             shadow coefficients are stepped, pair by pair, tap by tap
COMMIT   1                    shadow copied to active in all four tiles
FROZEN   until unfrozen       nothing; the window holds still
=======  ===================  ===================================================

For word ``n`` of pair ``p`` the pass uses ``TAPS + 3`` enabled cycles, called
slots. In slot 0 the word is read. In slot 1 the read data is registered
beside the SRAM. In slot 2 the engine forms
``e = y - 128 * a(n) - c[1] * a(n-1)``, and in each slot ``k + 1``, for ``k``
from 2 to ``TAPS``, it subtracts ``c[k] * a(n-k)``. ``c[k]`` is the tile's
active coefficient, read through ``coef_rdata`` one slot ahead and held in
the engine. ``a(n-k)`` is the
decision of word ``n-k``, or ``hist[k-n]`` of the pair where ``n-k`` is
negative. In slot ``TAPS + 2`` the word is written back with ``e`` in its
error field, and each of the pair's tap accumulators takes
``acc[p][k] + sgn(e) * sgn(a(n-k))``. The accumulators are 10-bit two's
complement and clear at the start of every pass.

In the last enabled cycle of the pass the engine reads the freeze flag as it
stands at the start of that cycle. If it is set, the
engine enters FROZEN and neither steps nor commits. Otherwise UPDATE writes,
for each pair and tap in turn, ``sat9(c_active[k] + mu * sgn(acc[p][k]))``
into the shadow coefficient, where ``sat9`` limits to -256 and +255. With
``mu`` zero UPDATE writes nothing. COMMIT then copies the shadow sets to the
active sets, and the engine starts again with PRIME. In FROZEN, an enabled
cycle that finds the freeze flag clear moves the engine to PRIME, so that a
new window is captured. A SET_FREEZE that clears the flag in enabled cycle
``u`` therefore starts PRIME in cycle ``u + 2``. ``mu`` is read in the cycle
of each tap's step.

Applying one step per tap and pass, by the sign of the window's sum, keeps
the taps from running away. Every error of a window is computed with the same
active coefficients, so 256 steps of one sign would move a tap far past its
true value.

4.4 Coefficient snapshot
------------------------

``PSUM`` and ``YTERM`` are both formed in enabled cycle ``m + 1`` from the
active set of that cycle, and the candidates use them in cycle ``m + 2``. A
commit in enabled cycle ``t`` therefore reaches the terms of every tap from
cycle ``t + 1`` on. Every symbol is thus decoded with one coefficient set:
the old one up to symbol ``t - 1``, the new one from symbol ``t``.

5 Size
======

The tail length is set by the package parameter ``TAPS``. It changes area
only, since each tap adds one product to every state's partial tail in each
tile. The first synthesis at the planned 12 taps gave 22,772 cells per tile,
34% over the planned 17,000. At 8 taps the tile came to 19,386 cells, the
nearest to its plan that the allowed range of 8 to 14 reaches, so ``TAPS`` is
8. Channel tails beyond tap 8 are left to the canceller and FFE ahead of the
decoder. Both counts are from Yosys with the slow Liberty, the flow's area
mapping and its buffers removed, before scan replacement.

The top's own datapath (feeder, select, subset metrics, ACS and output) came
to 29,627 cells before the ring, engine and window were added, against the
plan's 27,000 for the whole of the top's own logic. The all-pairs compare of
the ACS and the registered path metrics take most of it.

The redesign of sections 3.2 and 3.6 moves both figures. The tile, whose
partial tails are now formed for every decision ahead of it, comes to 24,312
cells and 260,399 um2 without ABC's buffers, against 20,063 cells and
216,529 um2 (tile-18). The ACS loop, which no longer forms 4D metrics or
spreads, comes to 263,021 um2 against 313,204 um2 (acs-loop-3), and to
260,586 um2 once the tiles' decisions are formed after the pair choice
copies (acs-loop-4).

6 Floorplan
===========

The outline is the 2,259.84 x 1,413.72 um rectangle (1.60:1, 3.195 mm2)
fixed at the RTL freeze. Inside it the four tiles stand in two rows, tiles 0
and 1 along the north edge and tiles 2 and 3 along the south edge, with the
strip of the top's own logic and the SRAMs between the rows. The tiles are
placed R0, MY, MX and R180, so that the pin block of each, at the east end
of its south edge as drawn, faces the strip at the middle of the die.

The rows are chosen by the distances of section 9.4. The ACS loop's
registers sit at one hub in the middle of the strip, and every crossing to
a tile then runs between the hub and a pin block. With the first floorplan,
one row of 537.60 um wide tiles along the north edge, the pin blocks of
tiles 0 and 3 stood about 1,180 um apart, and the loop's worst path ran
1,060 um from pair 3's candidate select to tile 0's decision copy
(signoff-7). With two rows, each pin edge lies 257 um from the die's centre
line, and the corner end of each pin block 15 um from the centre in x.

The tile is as wide as the two tiles of a row and their channel allow in
the core, (2,239.68 - 29.76) / 2 = 1,104.96 um, and as tall as its
synthesized cells at the 58% starting figure need: 438.48 um, where the
floorplan check reads 57.9% (tile-20). That is 484,502 um2, over the tile's
limit of 427,000 um2, which was set from the frozen tile's cells. The strip
between the rows is then 514 um tall, and the top's own cells start at
about 60% of its rows beside the SRAMs, so the placement density is 0.65,
below which the placer finds the strip's free area too small. The tile routes its signals on Metal1 to Metal4, with Metal1
opened to the router (tile-19). The channel between the
tiles of a row is 29.76 um. The clock, reset and scan pins of the south edge
enter through the channel between tiles 2 and 3, where their 52 pins take
Metal2 and Metal4 in turn, 0.96 um apart on each layer, within 25 um. Once
placed, and before the tree, only the channel's lowest 120 um keeps cells,
the pins' buffers and the clock's root, and the rest is kept for the pins'
wires to the strip. With the whole channel open, hub cells filled it up to
its mouth, and global routing overflowed there and over the tiles beside it
(top-27).

The following table gives the regions of the strip.

=====================  ======================================================
Region                 Contents
=====================  ======================================================
west end               SRAMs of pairs 0 and 2, the north one as drawn and
                       the south one flipped (MX), so that their pins face
                       the strip's middle row
east end               SRAMs of pairs 1 and 3, likewise
middle (hub)           candidate registers, select, subset metrics and ACS,
                       between the four pin blocks. The loop's registers are
                       drawn there after the first global placement and held
                       while it runs again
west of the hub        feeders, sample delay, LMS engine and window control
east of the hub        output selection, decision registers, ring segment
=====================  ======================================================

Each pair's sample register is placed near its tile's pin block, so that
the sample reaches the tile early in the cycle (section 9). Samples, valid
and the ring inputs enter on the west edge, decisions and ``ring_out`` leave
on the east edge, both at the height of the strip's middle.

Tiles route signals on Metal1 to Metal4 and carry their grid on Metal1,
Metal4 and Metal5, with their supply pins on the Metal5 straps. The top
routes signals on Metal2 to Metal5 and carries its grid on Metal5 and
TopMetal1. TopMetal2 is left to the chip.

6.1 RTL freeze and outline
--------------------------

The RTL was frozen at commit 9757f1e. Coverage and mutants passed on it,
and both levels met the placement target on it (tile-12, top-14). Any later
RTL change needs a reason from a report, a review or a failing test,
recorded in ``runs/rtl-changes.rst``. Two changes followed for failing
tests, neither of which changes the decisions. The freeze was then reopened
for the redesign of the ACS loop (section 3.6), the tile's partial tails
and sample terms (sections 3.2 and 4.4) and the floorplan (section 6), each
with its reason in that record. A new freeze is declared once both levels
pass the placement gates of the redesign: the loop alone at synthesis and
placed, the tile at 58% with no global-route overflow and every cycle met
under the model of section 9.6, and the whole top placed with the tiles'
views and with flat timing met across the tile boundary. The tile's are
met at placement (tile-21); the loop's in the top are not, and flat timing
was not run on the redesigned hierarchy since top-25 (top-21, top-27).

The die outline is locked. The die is 2,259.84 x 1,413.72 um (3.195 mm2),
within the limit of 3,195,000 um2 and between 1.59:1 and 1.61:1. The tile's
limit of 427,000 um2 is the frozen tile's 242,497 um2 of synthesized cells
at the 58% starting figure. The redesigned tile is 1,104.96 x 438.48 um
(0.485 mm2) at that figure and misses the limit (section 6 above).

7 Clocks, enable and power
==========================

The clock enters at the middle of the south edge. The top's tree drives the
four tile clock pins, the SRAMs and the top's own gates and registers, and
is balanced to the insertion delay that the tiles' timing views give. The
tree builder clocks a tile pin like one of the top's gates, so after the
tree each tile pin is moved onto a branch of its own from the root buffer,
a buffer every 250 um, which reaches it one tile tree ahead of the top's
leaves. The
limits are 0.6 ns of skew over all five partitions and 4.6 ns of insertion
delay.

The ACS loop's 108 clock gates hang on one buffer at the hub before the
tree is built (``flow/tcd_top/hub_clock.tcl``), so the tree builder gives
them a subtree of their own, and every loop path shares the tree down to
that buffer, where the 5% derates cancel. The tree builder hangs the hub
buffer on a leaf of the main tree, which put the loop's registers a whole
subtree after the others and made the balance pad 1,171 branches (top-22).
After the tree the hub buffer is therefore fed from the root buffer by a
chain of its own and padded at its input alone up to the other registers
(``flow/tcd_top/hub_trunk.tcl``): 15 pads, then 468 in the balance (top-23).

As built, the tree is made of ``sg13g2_buf_4`` and ``sg13g2_buf_8``
(``CTS_BUF_LIST``). Left to choose, the tree builder took ``sg13g2_buf_16``
for every clock and delay buffer, which filled the strip's top edge below
tile 2's pin block to 97% of its rows and left the detailed router with
faults there that it did not clear in 14 passes; with the smaller buffers
that patch holds 88% and the top routes clean (top-20). The tile's tree
uses the same list: left to choose, the tree builder took ``sg13g2_buf_16``
for all 314 of the tile's clock buffers, two or three beside each clock
gate's 16 flip-flops, in the bins where the tile's detailed route kept its
faults (tile-21, tile-22). A balance after the
tree (``flow/tcd_top/clock_balance.tcl``) delays each early gated branch of
the top to the latest one and each tile pin to the top registers' mean
arrival less the tile's own insertion, with ``sg13g2_buf_2`` pads of about
0.10 ns: 424 pads, which bring the top's 238 gated branches to within 0.17
ns of each other and the four tile pins to 2.06 to 2.15 ns at slow, by the
placement estimate of the tree's step (top-20). On the routed top with the
tiles' and the top's SPEF, the registers of the top and the four tiles are
clocked between 3.442 and 3.892 ns at slow, a spread of 0.450 ns and an
insertion of 3.892 ns; at fast 0.182 ns and 1.669 ns (``make clock-skew``
on the top's repair round, signoff-7). Both are within the limits. The ACS
loop's worst path still sees its capture clock 0.46 ns before its launch,
most of it the 5% derate on the unshared tree (signoff-5 to signoff-7).

``sample_valid`` arrives 2.9 ns after the mean register clock and is the
enable of every clock gate. The four tile ``enable`` pins are its critical
leaves, so they are driven first. A spine of ``sg13g2_buf_8`` runs from the
port's buffer on the west edge along the strip's middle, a buffer at most
every 250 um, with one stop at the hub between the four pin blocks. Each
tile's branch leaves that stop and runs straight to its pin, about 310 um,
and the spine and branches are held from repair. The top's own gates hang on
local drivers beside the nearest spine buffer, which repair fans out. No
branch is padded to another, since the minimum delay of zero needs no
balance for hold (``flow/tcd_top/enable_tree.tcl``). The budget is 1.4 ns
in the top, to the tile's pin by 4.3 ns, and the rest inside the tile, to
the farthest GATE pin, checked against that gate's own clock (section 9.4).

The 3% static IR-drop limit is shared as 1.5% in the tile and 1.5% in the top.
TopMetal1 straps of the top cross the tiles and join their Metal5 grid, and
Metal5 straps cross the SRAMs' Metal4 supply pins. On the top's repair round
the static drop is 0.234% on VDD and 0.128% on VSS (signoff-7).

The top's final database is a repair round on its routed database
(``make top-eco``, eco-6): a buffer beside each SRAM data output whose net
exceeds 40 fF and each SRAM input whose slew exceeds 0.45 ns in the flow's
extraction, about 10% inside the SRAM model's 64 fF and 0.5952 ns, since
the sign-off extraction reads those nets heavier; a buffer at each port that
meets logic directly; then the resizer's slew, capacitance and hold repair
with 0.05 ns of hold margin, and the changed nets routed again. Setup is
left alone there, since the remaining misses are the ACS loop's depth. The
round gives each of the tile's 56 signal inputs a gate area of 0.1807 um2
(``sg13g2_buf_1``, the smallest gate that a tile input meets), which the
tile's abstract lacks, so that its antenna check and repair after the
detailed route read the gates behind the tile's pins layer by layer; on
the routed top this put a diode on tile 2's ``enable`` branch, which the
strict antenna check had read at a Metal4 ratio of 389.9 against 200
(antenna-1).

8 Test
======

Every flip-flop is a scan flip-flop with an asynchronous reset
(``sg13g2_sdfrbpq_1``). Each tile stitches its 889 flops into three chains of
295 to 297 flops by placement (tile-18). The top's own 3,400 flops take
twelve chains of 276 to 284 flops, within 10% of the tiles' chains and under
the limit of 300, so the design has 24 chains: three per tile and twelve of the top's own, declared in the
RTL as ``TILE_SCAN_CHAINS`` and ``TOP_SCAN_CHAINS``. The ring segment's
flops lie at the end of a top chain, after its ``clk`` flops, and no chain
ends on a synchronizer's first stage.

9 Boundary budgets and constraint figures
=========================================

This section derives every figure in the mode constraints of the tile and
the top. All port delays count from the mean clock arrival at the
registers, as the sign-off timer measures it. Before the clock tree is built
the mean arrival is zero and the delays count from the ideal edge.

9.1 Clocks and margins
----------------------

The following table gives the clocks in each mode.

============ ========== =========== ==============================
Clock        ``func``   ``shift``   Source
============ ========== =========== ==============================
``clk``      7.27 ns    40.0 ns     137.5 MHz core, 25 MHz tester
``ring_clk`` 50.0 ns    40.0 ns     20 MHz ring, 25 MHz tester
============ ========== =========== ==============================

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns on every clock in
both modes. On-chip variation is applied as a derate of 0.95 early and 1.05
late, on cell and net delays alike. In ``shift`` the tester runs both clocks
from one source, so they are timed as one domain. The only exceptions
between them are the two hold checks of section 9.5 that the scan enable
makes void.

Every input, the clock ports too, is driven by ``sg13g2_buf_2``. The tile's
timing views are written from a copy of its constraints without the clock
port's driving cell, which would otherwise enter every arc of the view.
Outputs carry 20 fF, and the decision outputs of the top 40 fF.

9.2 Test controls
-----------------

``test_mode`` and ``scan_en`` are held by case analysis, low in ``func`` and
high in ``shift``. In the RTL ``scan_en`` also drives the test enable of
every clock gate, so in ``shift`` every gate is open. The flow reads a third
file per level that sources the ``func`` constraints and leaves ``scan_en``
free, with an input delay of zero since it is static in each mode. The scan
paths are then timed in the flow beside the functional ones, and hold repair
covers them.

9.3 Top ports
-------------

The top's budgets are the locked figures of the specification. The following
table gives the delays written in both modes.

================================================== ======== ======== ========================
Ports                                              max (ns) min (ns) Reference
================================================== ======== ======== ========================
``sample0`` to ``sample3``, ``sample_valid``       2.9      0.0      ``clk``
``decision0`` to ``decision3``, ``decision_valid`` 3.3      0.0      ``clk``
``ring_in``, ``ring_update``                       25.0     0.0      ``ring_clk``
``ring_out``                                       25.0     0.0      ``ring_clk``
``scan_in``, ``scan_out`` in ``shift``             16.0     0.0      ``clk``, 40% of 40 ns
``scan_in``, ``scan_out`` in ``func``              2.908    0.0      ``clk``, 40% of 7.27 ns
``rst_n``, ``ring_rst_n``                          0.0      0.0      own clock, see section 5
================================================== ======== ======== ========================

The scan ports carry no data in ``func``, but a stitched ``scan_out`` is the
last flop's output, so it keeps a delay there at the same share of the
period.

9.4 Tile ports
--------------

Each crossing between a register of the top and a register of a tile is one
clock cycle. Its data path runs from the launching register's clock pin to
the capturing register's D pin, and its budget, the crossing total, is what
the period leaves after the terms in the following table, at the slow
corner.

======================================================================  =========
Term                                                                    ns
======================================================================  =========
Period                                                                  7.27
Setup uncertainty                                                       -0.22
Setup of the capturing scan flop (``sg13g2_sdfrbpq_1``)                 -0.38
Offset of either register's clock from the mean arrival                 -0.30
5% derate on the clock branches that the two registers do not share     -0.33
Left for the data path with its own 5% derate                           6.04
Crossing total, before the data path's derate (6.04 / 1.05)             5.75
======================================================================  =========

The unshared branches are the hub's branch below the root, about 3.5 ns at
the slow corner, and the tile pin's branch with the tile's own tree, about
3.2 ns. Their late and early derates together take 0.33 ns. The setup is
that of the worst path of signoff-7 (0.349 ns) with room for a slower input
slew.

Each crossing is shared between the top and the tile as follows.

=====================================  ==========================================  ======  ======
Crossing                               Top's share                                 Top     Tile
=====================================  ==========================================  ======  ======
Hub's pair choice copy to the tile     clock to output, the decisions' code (two   0.80    4.95
                                       gates) and wire to the ``acs_decision``
                                       pin
Tile's candidate to the hub            up to 400 um of wire from the               0.35    5.40
                                       ``cand_metric`` pin to the candidate
                                       register
=====================================  ==========================================  ======  ======

The tile's own timer adds its own setup, uncertainty, derates and register
offsets to the tile's share. Its constraints therefore carry the top's share
with its derate, plus the offset and the unshared derate that only the top
sees. For the decisions that is 1.05 x 0.80 + 0.30 + 0.33 = 1.47 ns of
input delay. For the candidates the output delay is the period less the
uncertainty less the tile's derated share, 7.27 - 0.22 - 1.05 x 5.40 = 1.38
ns, so the candidates are required at the pin 5.67 ns after the clock. The
two figures replace the 1.4 ns and 5.8 ns of the first budget, which
counted neither the setup nor the unshared derate.

An input budget is the time by which the top delivers the signal to the
tile's pin, and it is written as the input delay. An output budget is the
time by which the tile must deliver the signal to its pin, and the output
delay is the period less the uncertainty less the budget:

   output delay = 7.27 ns - 0.22 ns - budget

The following table gives the tile's budgets and the delays written for
them.

============================================================== ==== ============================== ============= ========
Ports                                                          Dir  Budget                         max (ns)      min (ns)
============================================================== ==== ============================== ============= ========
``acs_decision``                                               in   at the pin by 1.47 ns          1.47          0.0
``cand_metric_a``, ``cand_metric_b``                           out  required at the pin by 5.67 ns 1.38          0.0
``sample``                                                     in   at the pin by 1.6 ns           1.6           0.0
``enable``                                                     in   at the pin by 4.3 ns           4.3           0.0
``oldest_symbol``                                              out  at the pin by 2.0 ns           5.05          0.0
``coef_addr``, ``coef_wdata``, ``coef_write``, ``coef_commit`` in   at the pin by 2.5 ns           2.5           0.0
``coef_rdata``                                                 out  at the pin by 5.25 ns          1.80          0.0
``rst_n``                                                      in   at the pin by 3.0 ns           3.0           0.0
``scan_in``, ``scan_out``                                      both 40% of the period              2.908 or 16.0 0.0
============================================================== ==== ============================== ============= ========

The top's shares hold only if the hub's registers lie within 400 um of the
tiles' ``acs_decision`` and ``cand_metric`` pins, which the floorplan of
section 6 gives.

The ``enable`` budget is checked at each clock gate's GATE pin against that
gate's own clock, which leads its registers. The timer does this unaided,
since the gate's setup arc is a check against its own CLK pin. The path
from the port's 2.9 ns to a tile pin runs about 1,120 um along the spine and
310 um down a branch, which the placed top of section 6 reaches by 4.22 ns
with the wire model of section 9.6 and the 5% derate (top-22), so the pin
budget is 4.3 ns. Inside the tile that leaves 7.27 - 0.22 - 4.3 - 0.4 - 0.27
= 2.08 ns to the farthest GATE pin, for a gate whose clock leads the mean by
up to 0.4 ns and whose GATE setup is up to 0.27 ns (``sg13g2_slgcp_1`` at
the slow corner). The earlier split of 1.2 ns and 1.5 ns left 0.6 ns of
the cycle unassigned.

The coefficient port carries the LMS engine's writes into the shadow
registers, and its read passes through the tile from the address pins to
``coef_rdata`` with no register. One crossing of 6.2 ns therefore runs from
the engine's registers through the tile and back. It is shared as 2.5 ns to
the tile's pins, 2.75 ns inside and 0.95 ns back. The placed top of section
6 uses 2.50 ns to the pins and 0.97 ns back under the placement model
(top-27), and the tile's read, from the address pins through the 16-way
select to the pins, takes 2.43 ns at placement plus the tile's 0.30 ns of
model. The earlier split of 2.0, 2.2 and 2.0 ns left the tile 0.53 ns short
and the top's return 1.0 ns unused (tile-20). The write, address and commit
pins also reach the clock gates of the coefficient banks, where 2.5 ns
leaves more room than the ``enable`` budget does.

The tile's ``rst_n`` is the core reset after the top's synchronizer, asserted
and released on ``clk``. Its recovery and removal are timed as those of any input. The top
reaches the four tiles within 3.0 ns, which leaves the tile 3.2 ns for its
own reset tree.

Each synchronized reset of the top leaves its last register through the test
bypass mux to a buffer tree of its own, built after global placement
(``flow/tcd_top/reset_tree.tcl``): the loads are split in halves along the
longer side of their box until a group holds at most eight, the fanout limit
of the cells' Liberty, each group gets a buffer at its centre
(``sg13g2_buf_4`` for the registers, ``sg13g2_buf_8`` above), and a
``sg13g2_buf_16`` beside the mux drives the last group. The core reset's
3,231 loads take three levels and the root, 463 buffers, and reach the
farthest register 2.72 ns after the clock under the placement model
(top-27). The placement's own repair had built eleven levels of
``sg13g2_buf_1`` there, 6.2 ns of data path, which missed recovery by
1.8 ns after the tree (top-23).

The minimum delays are zero. A tile input may then change as early as the
mean clock arrival, which covers a top register clocked up to 0.3 ns later
than the tile's registers only with the hold margin that repair adds.

9.5 Resets and crossings
------------------------

The following table gives the exceptions of the top and their bounds.

============================== ======= =================================================
Paths                          Mode    Bound
============================== ======= =================================================
from ``rst_n``, ``ring_rst_n`` func    7.27 ns, no hold check
from ``rst_n``, ``ring_rst_n`` shift   20.0 ns, no hold check
``ring_clk`` to ``clk``        func    7.27 ns, no hold check
``clk`` to ``ring_clk``        func    7.27 ns, no hold check
held command to its core copy  shift   7.27 ns, no hold check
request toggle to its first    shift   7.27 ns, no hold check
synchronizer stage
============================== ======= =================================================

Each bound is written with ``set_max_delay -ignore_clock_latency``, so that
it counts the data path alone. Each reset port is given an input delay of
zero against its own clock, so that the bound starts at the pin.

Each reset pin reaches only the two stages of its synchronizer, which it
clears asynchronously. In ``func`` the pin's assertion must reach them
within one core cycle. The core synchronizer's second stage clears the
decision ports at once and is the input of the ring side's ``ready``
synchronizer, and the core's registers take the held reset, which is
launched from ``clk`` for assertion and release alike (section 4.2).
In ``shift`` each reset comes straight from its pin to every register, past
the synchronizers, and the tester holds it still while the clocks run, so
half a shift cycle bounds it.

``ring_clk`` and ``clk`` are asynchronous in ``func``. The ring's toggle
handshake passes two synchronizer stages of the receiving clock before the
held command or result is loaded, which takes at least one full cycle of
that clock after the toggle is launched. A bound of one core cycle on the
held data therefore lets it settle before it is loaded, on both sides. A hold
check against the edges of an unrelated clock has no meaning, so it is
dropped on these paths alone.

In ``shift`` both clocks come from the tester's one source, so the two
ring paths above lie inside one clock. Their hold checks are dropped all the
same, because ``scan_en`` is held at 1 and reaches the scan enable of every
flop at their ends, which then loads its scan input. The functional D input
of a ``sg13g2_sdfrbpq_1`` is never sampled while its scan enable is high,
so a hold check at D guards nothing. The timer keeps the D check, since the
cell's Liberty puts no condition on it, while case analysis disables the
functional clock-to-output arc. The proof beside each exception in the
``shift`` constraints gives the arc table and the checks at D and at the
scan input (exceptions-1).

The sample budget is the specification's 1.6 ns. The sample now ends in the
tile's own ``YTERM`` register (section 3.2), through one 11-bit adder. Each pair's feeder register still sits beside its tile's pin block,
so the top's part of the sample row is the path from the west edge to that
register, 2.9 ns plus up to 1.8 mm of buffered wire, within one cycle. An
earlier budget of 0.8 ns, with the sample driving the candidate sums from the
pin, is given up with the tile's sample registers.

The engine's coefficient reads cross the strip twice in one cycle if the
read value feeds the shadow write directly. The engine therefore registers
every coefficient it reads, one enabled cycle after it presents the address,
which leaves the schedule of section 4.3 as it is.

9.6 Placement model
-------------------

Placement is judged under a model of what the clock tree and routing will
add, so that its slack predicts the sign-off figure. On top-20 the ACS loop
went from -0.38 ns at placement to -2.23 ns at sign-off, and the model's
terms were measured on that run by class of path (model-1). The model is
applied in the placement steps alone (``flow/common/place_model.tcl``), and
the constraints and wire figures of the later steps are those of the flow.

Wires are estimated at 1.33 ohm and 0.244 fF per um of Steiner length, the
extraction's figures at the slow corner for the top's nets over 200 um,
against the platform's mean of 2.07 ohm and 0.173 fF. The routed long nets
take Metal5 for about half their length and reach 0.233 fF per um there.

The tree's skew and the 5% derate on its unshared branches are added as
setup uncertainty on top of the constraints' 0.22 ns, by the kind of the
capturing pin:

   U = 1.05 x L(launch) - 0.95 x L(capture) - 0.10 x L(shared) + s

with the latencies without derate and s = 0.10 ns, the balance step. The
following table gives the figures used.

==========================================================  ============  ====================================
Paths captured at                                           Added (ns)    Reason
==========================================================  ============  ====================================
any register, by default                                    0.43          branches shared at the root only
the loop's registers behind the hub buffer                  0.22          0.94 to 1.56 ns of unshared tree
a candidate register, from a tile                           0.46          tile and top share the root only
a tile's clock pin (decisions into the tile)                0.60          as measured at sign-off, 0.579
a clock gate's clock pin (the enable)                       0.92          the gate's clock leads its
                                                                          registers by 0.47 ns
==========================================================  ============  ====================================

On top-20's placement the model gives -1.681, -0.478, +0.088 and -0.821 ns
for the loop, the decisions, the candidates' return and the enable, against
-2.228, -0.339, +0.308 and -0.827 ns at sign-off (model-1). The loop is
still 0.55 ns optimistic there, the cost of legalizing the tree's repair in
the crowded select, which the loop's density limit of section 6 is there to
remove. The gap is measured again at each stage of the redesigned top.
