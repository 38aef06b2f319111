..
   ---------------------------------------------------------------------------
   rtl-changes.rst : RTL changes after the freeze, with their reasons
   ---------------------------------------------------------------------------

RTL changes after the freeze
============================

The RTL was frozen at commit 9757f1e (the specification, section 6.1). The
following table gives each later change, the report or test that called for
it, and what it changed.

=====  =======================================================  ==============================================================
Order  Reason                                                   Change
=====  =======================================================  ==============================================================
1      The four-state Icarus run (``scripts/four_state.sh``,    ``tcd_tail`` keeps the far tail's sum and carry rows in two
       part of the test command) failed to elaborate            arrays, so that the decision's select takes one variable
       ``tcd_tail``: 160 errors, "Array index expressions       index per row. The logic is the same: both benches and the
       must be constant here", at the select of one row of      four-state run pass. Synthesis maps it to 22,308 cells and
       ``far_rows[from_state]``. The run had last passed on     238,593 um2, against 22,701 and 242,497 for the frozen text,
       the RTL before the far tail became carry-save.           so the tile is built again from it (tile-13).
2      The bench run ``+test=reset_coef_read +sweep=12          A COEF_READ dropped by a ring reset now sets the ring's
       +seed=12`` failed on the frozen RTL: "read of pair 3     ``flush``, as a dropped WINDOW_READ already did
       tap 0 cut by a ring reset 0 clk cycles after its         (``tcd_ring``). The next command waits until an enabled
       enabled cycle: next read of pair 1 tap 3 returns         cycle without a command has cleared the engine's waiting
       0000006c, expected ffffffe1". The engine's               read. All twelve top runs pass, the new one included
       ``read_waiting`` outlives the ring reset, so the next    (signoff bench, 16 of 16 items). The change is in the top
       COEF_READ completes at its first enabled cycle with      alone, so the tile is not built again for it.
       the dropped read's value.
3      Signoff-4 missed setup in the tile by -0.70 ns from      ``tcd_tail`` forms, for each predecessor and subset bit, taps
       the active coefficients through the partial tail, by     3 to ``TAPS`` in a balanced carry-save tree and every tap-2
       -0.50 ns to ``cand_metric_b`` and by -0.45 ns from       product ahead of the decision, which then selects one-hot
       ``acs_decision``. Tile-17 showed that an earlier         ahead of one carry-save row and a prefix adder whose group
       coefficient clock does not close them. Under the         generates are kept as nets. ``tcd_bm1d`` replaces the sample
       redesigned top's budgets (``acs_decision`` at 1.0 ns,    copies and the delayed tap 1 with ``YTERM``, the sample less
       candidates required at 5.25 ns) the tile of the frozen   the tap-1 product of each symbol value, so the candidates
       RTL placed at -0.90 ns on the candidates (tile-18).      start from registers with no product. The ports and ``PSUM``
                                                                are unchanged and every port value is bit-exact. At
                                                                placement with the new budgets the tails reach +0.10 ns, the
                                                                decisions +0.06 ns and the candidates -0.45 ns, and the cell
                                                                area grows by 20% (tile-18).
4      The top misses setup by 2.23 ns at sign-off on the ACS   ``tcd_bm4d`` gives the 2D metrics alone. ``tcd_acs`` forms
       loop (signoff-7). The loop alone spends its logic on     each path metric as the state metric plus its two 2D metrics
       three carry chains in series, the 2D sum, the 4D sum     in one sum and compares the path metrics pairwise
       and the three-operand difference of each compare,        (``path_less``), with no 4D sum and no spread. ``tcd_top`` and
       beside a spread subtraction into every compare           the loop's wrapper connect ``front_metric`` and
       (acs-loop-2). At synthesis it arrives at 5.607 ns.       ``back_metric`` in place of ``branch_metric``. Every register
                                                                and its name is unchanged, proved register by register
                                                                (``flow/acs_loop/equiv.sh``). The loop arrives at 4.531 ns on
                                                                263,021 against 313,204 um2 without ABC's buffers. Bench 16 of
                                                                16, coverage and mutants pass (acs-loop-3). The top is to be
                                                                built again, the tile is not.
5      Review of the tile's arithmetic: the far tail's          ``tcd_tail`` sums taps 4 and up in a chain of carry-save rows
       rows were written for 8 taps, so at 12 taps the          at any length other than 8, the tree being kept at 8. The
       bias did not cancel and the tail of a reset tile read    chain, forced at 8 taps, passes the tile bench bit-exact (13
       -2048 in place of 0, while the specification allows 8    of 13), and the tile elaborates at 12 taps with no warning.
       to 14 taps.
6      After the tree, the loop's worst paths end on the tile   ``tcd_acs`` drops the four tile decision banks (96
       decision copies (-0.492 ns), 0.137 ns behind the pair    registers) and forms each pair's ``acs_decision`` from that
       choice copies, which take the same winner uncoded        pair's choice copy by the same code, after the register. The
       (top-32, run q2): the winner is coded into each          ports' values in every cycle are unchanged, proved at the
       tile's branch and subset bit ahead of those registers.   outputs and the remaining registers (``equiv.sh`` with
       At synthesis the winner's AND and that code take 0.332   ``REMOVED=g_tile_decision``). The loop arrives at 4.425 ns at
       ns of the loop's 4.531 (acs-loop-3).                     synthesis against 4.531 on 260,586 against 263,020 um2
                                                                without ABC's buffers. Bench 16 of 16, coverage and mutants
                                                                pass, the new draw's survivor proved equivalent
                                                                (acs-loop-4). The top is to be built again, the tile is not.
7      An update at the first or second ring_clk edge after     ``tcd_ring`` clears its ready synchronizer with the core reset
       rst_n falls was taken (response ready 1, busy 1,         asserted at once (``rst_async_n``) as well as with its own. A
       refused 0) and then dropped, against sections 3.4 and    new synchronizer, ``tcd_core_reset``, gives that reset to the
       5.1 of the interface specification: the ring side saw    ring and to gates on the decision ports, a held reset that
       the core reset only through its two-stage ready          asserts at the third clk edge after rst_n falls to every other
       synchronizer (``tb/ring_reset`` fails 45 of 51 cases on  register of the core and to the tiles, and a run flag that
       the earlier RTL). A core reset cleared the engine's and  stops the SRAMs' clocks from that edge to the second edge
       the window's registers between clk edges while the       after the release. Both resets are released at the second edge
       window SRAMs stayed clocked, so their select, write,     after rst_n rises, as before. Bench 16 of 16, the four-state
       address and data inputs could change inside the SRAMs'   run, coverage and mutants pass, and ``tb/ring_reset`` passes
       setup and hold window, against section 5.1 (reset-1).    51 of 51 (reset-1). The top is built again (top-33), the tile
                                                                is not.
8      With the ready synchronizer cleared by the core reset    ``tcd_ring`` takes ``rst_async_n`` through its ready
       as it is asserted (RTL change 7), its output changed     synchronizer of ``ring_clk``, cleared by the ring reset alone,
       between ``ring_clk`` edges at inputs of the ring side's  so every input of the ring side's registers changes only just
       registers, which the core reset keeps: a fall of         after a ``ring_clk`` edge. An update at one of the first three
       ``rst_n`` 0.24 to 2.08 ns before an update edge gave     edges after the fall may be taken, and is then dropped, and
       responses that mixed the update's two outcomes (opcode   every later one is refused. ``tcd_core_reset`` asserts the held
       0 or 3 as the last command taken, a completed            reset at the 24th ``clk`` edge after the fall, after the third
       command's done and data lost), against sections 3.4      ``ring_clk`` edge at 18 MHz or more, so no update is taken once
       and 5.1 of the interface specification (reset-2).        the core's registers are in reset; the run flag follows it. The
                                                                bench 16 of 16, the four-state run, coverage, ``tb/ring_reset``
                                                                72 of 72 and ``tb/ring_gate`` pass (reset-2). The top is built
                                                                again (top-35), the tile is not.
=====  =======================================================  ==============================================================
