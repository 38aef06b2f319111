..
   ---------------------------------------------------------------------------
   interface.rst : ports, ring registers, resets and conflicts
   ---------------------------------------------------------------------------

===================================
Styrax-TCD Interface Specification
===================================

1 Ports
=======

The decoder takes one 4D sample per enabled cycle on its west edge and
returns one 4D decision per enabled cycle on its east edge, 19 enabled cycles
later. The following table gives the ports of ``tcd_top``.

==================  ====  =====  =====  =====================================================
Port                Dir   Width  Edge   Function
==================  ====  =====  =====  =====================================================
``sample0..3``      in    10     west   equalized sample of pair 0 to 3
``sample_valid``    in    1      west   sample valid and global enable
``decision0..3``    out   3      east   final PAM5 decision of pair 0 to 3
``decision_valid``  out   1      east   decision ports hold a new decision
``ring_clk``        in    1      west   ring clock, 20 MHz at most; it may run slower or stop, except as section 5.2 requires in a core reset
``ring_rst_n``      in    1      west   ring reset, active low, asynchronous
``ring_update``     in    1      west   ring frame strobe
``ring_in``         in    1      west   ring serial data in
``ring_out``        out   1      east   ring serial data out
``clk``             in    1      south  core clock, 137.5 MHz
``rst_n``           in    1      south  core reset, active low, asynchronous
``test_mode``       in    1      south  test mode, low in normal operation
``scan_en``         in    1      south  scan shift enable
``scan_in``         in    24     south  scan chain inputs
``scan_out``        out   24     south  scan chain outputs
==================  ====  =====  =====  =====================================================

Samples are 10-bit two's complement, with PAM5 levels at 0, +-128 and +-256.
Decisions are 3-bit two's complement symbols from -2 to +2. Inputs are
sampled on the rising edge of their clock and outputs change after it.

2 Sample and decision stream
============================

A ``clk`` cycle with ``sample_valid`` high is an enabled cycle. The samples
presented in an enabled cycle form one symbol. A cycle with ``sample_valid``
low changes no datapath, survivor, metric, coefficient, engine or window
register, and the samples in it are ignored. ``sample_valid`` may follow any
pattern, with gaps of any length.

The decision of the symbol presented in the ``m``-th enabled cycle after
reset (counted from zero) appears at the decision ports after the clock edge
that ends enabled cycle ``m + 18``. ``decision_valid`` is high for exactly one
cycle then. The decision ports hold their value until the edge that ends the
next enabled cycle. ``decision_valid`` stays low for the first 18 enabled
cycles after a core reset, and in every cycle that does not follow an
enabled cycle. The decisions follow the reference model bit for bit.

3 Control ring
==============

3.1 Frame
---------

The ring segment is a 40-bit shift register between ``ring_in`` and
``ring_out``, clocked by the rising edge of ``ring_clk``. At an edge with
``ring_update`` low the segment shifts by one bit toward ``ring_out``:
``ring_in`` enters at bit 39 and ``ring_out`` shows bit 0. At an edge with
``ring_update`` high the segment does not shift. It takes its contents as a
command and loads the response word in their place. The master therefore
shifts a command in bit 0 first and reads the previous response on
``ring_out``, bit 0 first, in the same 40 edges.

3.2 Command word
----------------

The following table gives the fields of the command word.

=======  ==========  ===================================================
Bits     Field       Use
=======  ==========  ===================================================
3:0      opcode      see section 3.3
5:4      pair        pair 0 to 3
9:6      tap         tap index, 0 for tap 1, up to ``TAPS - 1``
17:10    address     window word 0 to 255
26:18    value       coefficient (two's complement), step or freeze
39:27    reserved    ignored
=======  ==========  ===================================================

3.3 Commands
------------

The following table gives the commands and their results.

======  =============  ========================================  ===================================
Opcode  Name           Action                                    Result data
======  =============  ========================================  ===================================
0       NOP            none; not sent to the core                none
1       COEF_WRITE     shadow tap of the pair takes ``value``    0
2       COEF_COMMIT    shadow sets copied to active, all pairs   0
3       COEF_READ      reads the active tap of the pair          tap value, sign-extended to 32 bits
4       SET_STEP       ``mu`` takes ``value[2:0]``               0
5       SET_FREEZE     freeze flag takes ``value[0]``            0
6       WINDOW_READ    reads the pair's window word              the 32-bit word
7       STATUS_READ    reads the engine status                   see section 3.5
8-15    (undefined)    refused                                   none
======  =============  ========================================  ===================================

3.4 Response word
-----------------

The response loaded at an update edge reports the state after that edge has
taken its command. The following table gives its fields.

=======  ==========  ==============================================================
Bits     Field       Meaning
=======  ==========  ==============================================================
0        ready       the core is out of reset and can take commands
1        busy        a command is in flight
2        refused     the command of this update was not taken; never set for a NOP
3        done        the last command taken has completed; data is its result
7:4      opcode      opcode of the last command taken
39:8     data        result of the last command taken, 0 while it is not done
=======  ==========  ==============================================================

A command other than NOP is taken when the core is ready and no command is in
flight. Otherwise it is refused and has no effect. A taken command stays in
flight until its result has crossed back to the ring clock. The master polls
with NOP frames until ``done`` is set. A command can stay in flight for a
whole adaptation pass (section 4), and for as long as ``sample_valid`` stays
low, because commands are only carried out in enabled cycles.

The result reaches the ring side at the fourth or fifth ``ring_clk`` edge
after the ``clk`` edge that ends the enabled cycle in which the command
completes. The response of an update at or after that edge shows busy clear
and done set. An update at that very edge still finds the command in flight,
so it refuses a new command.

3.5 Status word
---------------

The result of STATUS_READ is given in the following table.

=======  ===========================================================
Bits     Field
=======  ===========================================================
2:0      ``mu``
3        freeze flag
6:4      engine phase: 0 PRIME, 1 CAPTURE, 2 PASS, 3 UPDATE, 4 COMMIT, 5 FROZEN
8:7      pair of the current pass or UPDATE step, 0 in other phases
31:9     zero
=======  ===========================================================

3.6 Command timing
------------------

A taken command reaches the core no earlier than the second and no later
than the fifth ``clk`` edge after the ``ring_clk`` edge that took it. The
core carries it out in the first enabled cycle that begins at or after that
edge and in which its resource is free (section 4). A command carried out in
enabled cycle ``t`` acts at the edge that ends ``t``. A read returns the
value as it stands at the start of ``t``. A COEF_READ completes in the
enabled cycle after the one that carries it out, a WINDOW_READ in the second
enabled cycle after it, and every other command in the cycle that carries it
out.

4 Conflicts
===========

Where two requests meet on one SRAM or coefficient, the outcome is as given in
the following table.

=============================================  ==============================================================
Case                                           Outcome
=============================================  ==============================================================
capture and WINDOW_READ, same SRAM             capture goes first; the read waits until the capture ends
engine and WINDOW_READ, same SRAM              the engine goes first in its read and write slots; the read
                                               is served in the first other enabled cycle
WINDOW_READ of a window that is not frozen     returns the word as it stands when served
COEF_WRITE, COEF_COMMIT or COEF_READ during    the command waits until the engine is in PRIME, CAPTURE or
PASS, UPDATE or COMMIT                         FROZEN; the engine owns the coefficient ports until then
COEF_WRITE, then UPDATE with ``mu`` not zero   UPDATE overwrites every shadow tap, so the write is lost;
                                               load coefficients with the engine frozen or ``mu`` zero
COEF_WRITE without COEF_COMMIT                 becomes active at the next COMMIT phase, unless overwritten
SET_STEP, SET_FREEZE, STATUS_READ              carried out in any phase
freeze set in PRIME or CAPTURE                 the capture and the pass finish; the engine then freezes
                                               without stepping or committing
freeze set in PASS                             the pass finishes its write-back; the engine then freezes
freeze set in UPDATE or COMMIT                 this pass steps and commits; the next window is captured and
                                               passed, and the engine freezes after that pass
freeze cleared in FROZEN                       the engine starts again with PRIME and captures a new window
=============================================  ==============================================================

5 Resets
========

5.1 Effect
----------

Each clock domain has its own reset, released through a two-stage
synchronizer. The ring reset is asserted asynchronously. The core reset
clears the decision ports as soon as ``rst_n`` falls, and the core's
registers at the 24th ``clk`` edge after it (the 25th where the fall comes
less than 1 ns before an edge, the 23rd where it comes within a hold time
after one), so that they clear just after an edge. The window SRAMs are not
clocked from that edge to the second edge after the release, so the reset
changes none of their inputs near an edge that clocks them. ``clk`` must run
while ``rst_n`` is low. In ``test_mode`` each reset comes straight from its
port. The following table gives the effect of each reset.

=======================  ====================================================================
Reset                    Effect
=======================  ====================================================================
``rst_n`` alone          clears the datapath, the metrics, the survivors, both coefficient
                         sets and ``mu``, sets the freeze flag and leaves the engine in
                         FROZEN. The SRAM contents are kept. The ring segment reports
                         ``ready`` low and refuses commands. A command whose result has not
                         reached the ring side by the last ``ring_clk`` edge whose response
                         reads ``ready`` 1 is dropped: it is never reported done. A command
                         whose result has reached it by then is reported done with that
                         result. Either way the reset clears whatever the command set.
``ring_rst_n`` alone     clears the ring segment and its response word; ``mu``, the freeze
                         flag and the engine are kept. A command in flight that has not been
                         carried out is dropped. Decoding continues.
both                     both of the above
=======================  ====================================================================

The ring side learns of the core reset through a two-stage synchronizer
of ``ring_clk``, so that its registers take the reset's assertion only just
after a ``ring_clk`` edge. Its ``ready`` falls at the second or third
``ring_clk`` edge after the fall of ``rst_n``, so the response of an update
at the third edge reads ``ready`` 0 or 1, and every response from the fourth
edge on reads 0. An update near the fall is judged once, by the ``ready``
that the ring side holds at its edge, and every later response agrees with
that outcome. The following table gives
the outcome of an update by its ``ring_clk`` edge, counted from the fall.

==================  ========================================================
Update edge         Outcome
==================  ========================================================
first or second     taken and then dropped, as it would be without the reset
                    when its command can be taken
third               refused, or taken and then dropped
fourth and later    refused
==================  ========================================================

A refused update reads ready 0, busy 0 and refused 1, and ``done``,
opcode and data of the last command taken stay as they were. A taken
update reads ready 1, busy 1, refused 0 and its opcode, and every later
response reads ``done`` 0 with that opcode until a new command is taken, and
``busy`` 0 once ``ready`` reads 0.

The third ``ring_clk`` edge after the fall comes at most 150 ns after it,
and the core's registers clear at least 167 ns after it, so no update is
taken once they are in reset. That holds for ``ring_clk`` at 18 MHz or more
(section 5.2). At a lower rate an update at one of the first three edges
can come after the core's registers have cleared, and is then dropped as
well. Each reset's assertion and release reach the other clock's side of
the ring handshake through a two-stage synchronizer, which clears that side
synchronously. A command is thus either carried out whole or not at all,
and no coefficient strobe is cut short.

A WINDOW_READ or COEF_READ that a ring reset drops after it has begun in the
core leaves read-back state behind. The core then holds the next command back
until an enabled cycle without a command has cleared that state, so the next
read returns its own word or tap.

5.2 Minimum length and release
------------------------------

``rst_n`` must stay low for at least 32 ``clk`` cycles and at least four
``ring_clk`` cycles, so that the ring side clears the command that it holds.
From the fall of ``rst_n`` to the 24th ``clk`` edge after it, ``ring_clk``
must run at 18 MHz or more, so that the ring side has taken ``ready`` low
before the core's registers clear.
``ring_rst_n`` must stay low for at least four ``ring_clk`` cycles (200 ns),
which covers the core's synchronizer.

After ``rst_n`` rises, the first two ``clk`` edges still find the core in
reset. The first enabled cycle that counts is the one that ends at the third
edge. Samples before it are ignored. After ``ring_rst_n`` rises, the first
two ``ring_clk`` edges still find the segment in reset, and neither shift
nor update it. The ring side reports ready from the third or fourth
``ring_clk`` edge after ``rst_n`` rises, and from the fifth after
``ring_rst_n`` rises.

6 Free-running registers
========================

The following registers run on the free clock. Every other ``clk`` register
changes only in enabled cycles.

* the reset synchronizers and the clock-domain synchronizers
* the core side of the ring handshake and its result register
* the ``decision_valid`` flag

7 Test
======

In ``shift`` mode ``test_mode`` and ``scan_en`` are high and ``clk`` and
``ring_clk`` run together at 25 MHz. Every clock gate is then held open by
its test pin. Each of the 24 chains holds at most 300 flops. Chains 0 to 11
belong to the tiles, three each (tile ``t`` drives chains ``3t`` to
``3t + 2``), and chains 12 to 23 to the top. The ring segment's flops lie at
the end of chain 23. In ``func`` mode both ``test_mode`` and ``scan_en`` are
low.
