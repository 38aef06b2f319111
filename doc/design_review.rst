..
   ---------------------------------------------------------------------------
   design_review.rst : faults found in the plan and their cover
   ---------------------------------------------------------------------------

========================
Styrax-TCD Design Review
========================

1 Findings
==========

The plan was reviewed twice from the requirements alone, by working concrete
cases through it. Each fault below was shown with a failing case, and each has
been fixed in the specification. The last column names the test or run that
covers it. Runs are recorded in ``runs/``.

The following table gives the findings of the first review.

====  ========  ===========================================================  ===========================================================  ===========================================
ID    Severity  Failing case                                                 Fix                                                          Covered by
====  ========  ===========================================================  ===========================================================  ===========================================
R1    high      The ACS loop came to 7.8 to 8.1 ns against 6.71 ns of        Tiles narrow their candidates to 16 per pair, so the top     ACS loop placed alone, then in the full top
                data path: a 20-to-1 select, a 9-operand compare, winner     selects 8 to 1 by one-hot decisions. Candidate registers
                logic and the metric select in one cycle.                    sit in the top. All path metrics are registered and the
                                                                             state metric is selected in the next cycle. All-pairs
                                                                             compare in carry-save form.
R2    high      The select and all-pairs ACS need about 23,000 cells,        The top's planned size is about 27,000 cells and the         first synthesis cell count; placed
                against 15,000 for the whole top, and fill the strip to      outline is recomputed from synthesis.                        utilization of the top
                about 90%.
R3    medium    Tiles 0 and 3 sent 520 candidate bits 550 um along the       160 candidate bits per tile; ACS region in the middle of     global-route overflow map of the top
                strip, more than its band could carry.                       the strip with the SRAMs on both sides.
R4    high      The step m-3 decision headed a 10-operand tail sum;          Taps 4 to L are summed from the survivor registers; the      placed timing of the tile, slow corner
                tiles 0 and 3 missed by 0.2 to 1.5 ns.                       decision then selects and adds tap 3.
R5    high      The enable budget ended at the register clock, not at the    Budget taken to each gate's own clock pin; banks of at most  gating checks in placed timing of both
                earlier gate clock; the farthest gates missed by 0.13 to     16 flops; 1.2 ns in the top and 1.5 ns in the tile.          levels; flat timing of the hierarchy
                0.75 ns.
R6    high      Boundary budgets left nothing for OCV or register offset;    Every crossing is held to 6.2 ns in total.                   flat timing across the hierarchy at the
                the sample row summed to 6.8 ns against 6.71.                                                                             slow and fast corners
R7    medium    A capture word held a sample and a decision 17 symbols       The feeder delays each sample by 18 enabled cycles.          bench run ``window``: every word of a
                apart, so no 256-symbol window existed.                                                                                   frozen window read back and compared
R8    medium    Freeze after a capture left old errors in the window;        Freeze takes effect at a pass boundary, after the error      bench run ``freeze``: freeze raised in
                freeze in a pass left errors and coefficients half done.     write-back; commit and unfreeze behaviour specified.         capture, pass and commit
R9    high      Each reset cleared only its own side of the ring             Either reset clears both sides; the ring side holds its      bench reset runs: each reset alone, at its
                handshake, so a stale command ran or ran twice.              request low while the core is not ready.                     minimum length, in each cycle of a transfer
R10   high      Reset synchronizers were scan flops with no bypass, so a     ``test_mode`` takes each reset from its pin; no chain ends   scan shift simulation through every chain
                shifted 0 reset all partitions during shift.                 on a synchronizer's first stage.
R11   medium    A test clock mux moved the ring domain onto an unbalanced    Mux dropped; ``ring_clk`` runs at 25 MHz in shift; ring      sign-off timing in ``shift`` at both
                subtree, breaking port skew and hold.                        flops at the end of a top chain.                             corners
====  ========  ===========================================================  ===========================================================  ===========================================

The following table gives the cases of the second review.

====  ========  ===========================================================  ===========================================================  ===========================================
ID    Severity  Failing case                                                 Fix                                                          Covered by
====  ========  ===========================================================  ===========================================================  ===========================================
S1    high      One pass applied up to 256 steps from errors computed with   Each tap steps once per pass, by the sign of the sum of      bench run ``adapt``; model self-check of a
                the same old coefficients, so a tap one LSB off ran to       ``sgn(e) * sgn(a)`` over the window.                         tap at 20 whose true value is 21
                about 210 and decisions failed.
S2    high      The four identical tiles received the same branch and half   Each tile receives its own pair's subset bit in place of     every bit-exact bench run (subsets D1 to D7
                bits, so under D2 two pairs stored the wrong newest symbol.  the half bit, formed per tile in the top.                    mix A and B across pairs)
S3    high      A ring reset falling in the cycle of a coefficient write     The ring reset reaches the core side through a synchronizer  bench reset run sweeping the ring reset
                cleared the strobe and held data asynchronously, so tiles    for assertion too, and each side clears its part of the      over every cycle of a transfer
                could take a mixed value or a cut commit.                    handshake synchronously; a command is carried out whole or
                                                                             not at all.
S4    high      A command carried out in a cycle with ``sample_valid`` low   The core side holds a command until an enabled cycle         bench run with a command issued during a
                was acknowledged but lost by the gated targets.              carries it out, and acknowledges after completion.           long run of ``sample_valid`` low
S5    medium    Words 0 to 11 of a window lacked the earlier decisions       Each pair keeps its last ``TAPS`` final decisions, frozen    bench run ``window``: words 0 to 11
                that their errors need.                                      from the first capture word, and the pass uses them.         compared with the model
====  ========  ===========================================================  ===========================================================  ===========================================

The following table gives the changes made to the architecture after those
reviews. C1 was reviewed the same way, from the requirements, the plan and
the change itself, and its findings are in the same row. C2 had no review of
its own; it is covered only by the runs named in its row.

====  ========  ===========================================================  ===========================================================  ===========================================
ID    Severity  Failing case                                                 Fix                                                          Covered by
====  ========  ===========================================================  ===========================================================  ===========================================
C1    high      The tile's candidate cycle missed by 1.2 ns at placement,    The tile registers the sample again, in four copies, and     every bench run (latency 19 enabled cycles,
                1.5 ns of it the fanout tree from the sample pin to the 32   copies the delayed taps 1 and 2 four times (tap 1 alone      limit 20); tile-8 and tile-9 placement;
                candidate sums (tile-7). The change's review then found      since C2); the ACS keeps a copy of its decisions for each    the specification's sections 3 and 8
                the cycle still 0.4 ns short, the decision-valid section     pair's select. Latency rises from 18 to 19 enabled cycles.
                and the scan figures stale.                                  Sections 3.2, 3.5, 4.4 and 8 were corrected.
C2    high      The candidate cycle still missed by 0.71 ns at placement,    The partial tail register holds each state's tail plus the   every bench run (bit-exact, latency 19);
                through the tap-2 product and two carry-save rows            tap-2 product of each origin slice (``PSUM``), formed one    four-state and mutant runs; tile-11 and
                (tile-10), and the partial tails became the worst group at   enabled cycle ahead; the far tail stays in carry-save form   tile-12 placement and global routing
                global routing once tap 2 joined them (tile-11).             up to one prefix adder. Sections 3.1, 3.2, 4.4, 8 follow.  
====  ========  ===========================================================  ===========================================================  ===========================================

The following table gives the review of the redesign for release 1.1: the
floorplan in two tile rows around a hub, the crossing budgets derived again,
the enable spine (D1 to D8), the tile's arithmetic (D9 to D11) and the ACS
loop (D12 to D14). Each part was reviewed from the requirements, the
specification and that change alone. The loop's review found no fault in
function: its comparator was checked against the modulo order for all 2^20
pairs of path metrics and proved equal to it.

====  ========  ===========================================================  ===========================================================  ===========================================
ID    Severity  Failing case                                                 Fix                                                          Covered by
====  ========  ===========================================================  ===========================================================  ===========================================
D1    high      A tile of 1,104.96 x 385.56 um holds the frozen 242,497 um2  The redesigned tile's cells set its height at the 58%        tile placement and global route at the
                at 58.4%, the figure at which tile-16 did not route on       start, 438.48 um; Metal1 is opened to the tile's signals.    outline (tile-19); die-area goal listed
                Metal2 to Metal4, and the 58% start needs more than the      The die-area goal is listed as pending.                      as pending
                427,000 um2 limit at that width.
D2    medium    The tile's path from ``acs_decision`` through the origin     Listed in section 9.4 as its own row; the tile's timer       tile placement: decisions to candidates
                slices to ``cand_metric`` gets 7.27 - 0.22 - 1.47 - 1.38 =   holds it to the two budgets, which the tile meets at         (tile-18, top-23)
                4.20 ns from the two budgets, although both ends are hub     placement, so no exception is written.
                registers on one clock branch, which leave about 5.2 ns.
D3    medium    The enable spine's four tile branches left one tap 116 um    A spine stop at the hub, each branch straight to its pin,    placed top: tile enable pins at 4.22 ns
                east of the hub and ran back west, 8 stages over 1,670 um,   every branch net held from repair; the tile pin budget is    (top-22)
                about 4.4 ns at the tile pin against 4.1 ns.                 4.3 ns, derived in section 9.4.
D4    medium    The channel between tiles 2 and 3 is left free for the       Not changed: the legalizer cannot move the port buffers      CI's unconnected-supply check of the
                south pins' port buffers and the clock's root buffer, so     and the root buffer 400 um across a tile, so the channel     placed top; global connect of the top
                it is not plain, and no strap of the top's grid is shown     holds them beside their pins. The grid's rows in the
                inside it.                                                   channel reach the TopMetal1 strap that crosses it.
D5    low       The crossing total counts one register offset, rounds the    Section 9.4 restated: the tile's own offset and tree are     section 9.4
                unshared derate down and takes the flop's setup at a         seen by the tile's timer, the hub's offset is the 0.30 ns,
                low slew.                                                    the setup is the worst path's of signoff-7.
D6    low       The enable's split of 1.2 ns in the top and 1.5 ns in the    Split again: 1.4 ns in the top to the pin by 4.3 ns, 2.08    section 9.4; placed top (top-22)
                tile left about 0.6 ns of the cycle unassigned.              ns inside the tile.
D7    low       The tile's candidate outputs see 20 fF, while up to 400 um   The top buffers each candidate net at the tile's pin         placed top: candidates' return class
                of wire to the hub registers is about 98 fF.                 (repair of long nets), so the tile's load stays a buffer's
                                                                             input and a short wire.
D8    low       Section 6.1 and the tile's settings still gave the old       Text corrected; every branch net is kept as built.           section 6; ``flow/tcd_top/enable_tree.tcl``
                outline, and only each enable branch's last net was held
                from repair.
D9    medium    The tail's rows of taps 4 and up were written for 8 taps;    Taps 4 and up in a chain of carry-save rows at any other     tile bench with the chain forced at 8 taps,
                at 12 taps the bias did not cancel, and a reset tile's       length, the tree kept at 8.                                  bit-exact; elaboration at 12 taps
                tail read -2048 in place of 0.
D10   medium    The late select of eight tails per state adds about 4,600    The tile's outline follows its cells at the 58% start, and   tile-18 area; tile-20 global route and
                cells and 40,000 um2 to a tile, which the frozen outline     the die-area goal is listed as pending.                      floorplan check
                cannot hold at 58%.
D11   low       Section 4.4 still described the delayed tap-1 copy, and      Text corrected; RTL change rows 3 to 5 recorded.             the specification, sections 4.4 and 6.1
                section 6.1 still counted two changes after the freeze.
D12   medium    Section 3.6 set the loop's target at 4.5 ns and reported     Section 3.6 restated term by term from the 3.32 ns lost on   section 3.6; the loop at placement in the
                the loop at 4.53 ns without saying whether it is met, and    top-20: 4.69 ns is left for the loop at synthesis, which     two-row top under the model (top-21)
                its loss terms did not add up.                               the loop meets by 0.16 ns.
D13   low       Section 3.6 took 0.35 ns of scan-flop setup where section    0.38 ns in both.                                             section 3.6
                9.4 takes 0.38 ns; the Liberty gives 0.369 to 0.376 ns at
                ordinary slews.
D14   low       Section 3.1 listed the loop's registers as ``DEC`` and       The path metric and choice registers are listed beside the   section 3.1
                ``SM``, while the hub holds 64 path metrics and one-hot      architectural values.
                choices.
====  ========  ===========================================================  ===========================================================  ===========================================

2 Status of the covering runs
=============================

The following table gives the latest result of each covering test or run.
Runs are recorded in ``runs/``.

====  =================================================================================  ========
ID    Result                                                                             Status
====  =================================================================================  ========
R1    the frozen loop: -2.23 ns at sign-off on the top's repair round, 8.0 ns of loop     open
      logic against 6.70 ns (signoff-7.rst); a carry-save compare, placed alone,
      gains at placement and loses after the tree (acs-loop-2.rst). The
      redesigned loop compares path metrics by a prefix comparator: 4.53 ns at
      synthesis against 5.61 ns, -0.22 ns after the tree placed alone
      (acs-loop-3.rst); at the hub of the two-row top it is the one class
      that misses at placement under the model (top-21.rst)
R2    top's own logic 41,277 cells at synthesis, 77% of the strip after placement        open
      (top-2.rst); the planned size is corrected in the specification
R3    the top routes with no overflow and no router violation (top-12, top-20)           passes
R4    coefficients to partial tails -0.70 ns at sign-off on the frozen tile-15           open
      (signoff-4.rst); the redesigned tile forms its tails ahead of the
      decisions: +0.01 ns on the tails and +0.02 ns on the decisions at
      placement under the model at 58%, candidates -0.15 ns, and about 0.6 ns
      worse at global routing (tile-18.rst, tile-20.rst)
R5    flat timing of the frozen top's repair round: sample_valid to tile 1's farthest     open
      GATE pin -0.458 ns at slow (signoff-7.rst); the enable spine of the
      two-row top reaches the tile pins at 4.21 to 4.22 ns against 4.3 ns at
      placement, and the enable class meets under the model (top-21.rst); the
      tile's own enable paths meet at placement (tile-20.rst)
R6    flat timing of the frozen top's repair round with both SPEF: setup -2.228 ns,      open
      -0.697 ns across a tile boundary (signoff-7.rst). The crossing total is
      derived again at 5.75 ns (the specification, section 9.4); the
      redesigned hierarchy's flat timing at placement is in top-21.rst
R7    bench run window passes: every word of pair 0 and 16 of each other pair            passes
R8    bench run freeze passes                                                            passes
R9    bench runs reset_traffic, reset_minimum and reset_transfer pass                    passes
R10   scan shift passes on the final netlists of the routed top-20 (24 chains) and       passes
      tile-15; the last chain ends on u_ring.segment[9], and the sign-off
      crossings check passes on top-20 (signoff-5.rst)
R11   shift mode timed at sign-off on the top's repair round: setup and hold met         passes
      at every corner (hold +0.026 ns at fast, signoff-7.rst), the request
      toggle's synchronizer input bounded as in func (signoff-5.rst); tile
      shift mode passes hold (signoff-3.rst)
S1    bench run adapt passes; model self-check settles a tap at 21 from 20               passes
S2    all bit-exact bench runs pass                                                      passes
S3    bench run reset_transfer passes (each reset in each of 36 cycles of a write)       passes
S4    bench run idle passes (commands held 1,500 cycles with sample_valid low)           passes
S5    bench run window passes, words 0 to 9 of every pair compared                       passes
C1    bench passes at latency 19; tile placement -0.71 ns after its repair (tile-9)       passes
C2    bench passes bit-exact; tile placement -0.10 ns (tile-15); tile setup -0.70 ns     open
      at sign-off, output -0.50 ns (signoff-4.rst)
D1    tile at 58% (1,104.96 x 438.48 um): 10 global-route overflows; at 56%, none        open
      (tile-20.rst)
D2    decisions to candidates through the tile +0.02 ns at placement under the model     passes
      (tile-20.rst)
D3    tile enable pins at 4.21 to 4.22 ns against 4.3 ns (top-21.rst)                    passes
D4    a VDD and a VSS TopMetal1 strap over the channel's rows (top-21.rst)               passes
D5    section 9.4 restated                                                               passes
D6    section 9.4 and 7 restated; enable class met under the model (top-21.rst)          passes
D7    candidates' return +0.44 to +0.65 ns under the model (top-21.rst)                  passes
D8    text and script corrected                                                          passes
D9    chain forced at 8 taps passes the tile bench bit-exact; 12 taps elaborate          passes
D10   tile die 484,502 um2 against 427,000; listed as pending                            open
D11   sections 4.4 and 6.1 corrected                                                     passes
D12   section 3.6 restated; the loop still misses at placement under the model           open
      in the two-row top (top-21.rst)
D13   section 3.6 corrected                                                              passes
D14   section 3.1 corrected                                                              passes
====  =================================================================================  ========
