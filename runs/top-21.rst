..
   ---------------------------------------------------------------------------
   top-21.rst : the top in two tile rows around the hub, placed
   ---------------------------------------------------------------------------

Top-21 to top-24: two tile rows around a hub, placed under the model
====================================================================

Stage: the top through placement, and for top-22 and top-23 through the
tree, on four threads, with tile views written from the tile's placed database
(``TILE_VIEW_STAGE=3_place``). These are placement estimates, not sign-off
figures.

Cause
-----

On the routed top of signoff-7 the ACS loop's worst path ran 1,060 um, from
pair 3's candidate select under tile 2 to tile 0's decision copy, and 1.1
ns of it were wire buffers: with four tiles in one row the pin blocks of
tiles 0 and 3 stood about 1,180 um apart, and the loop reached across them.
With the tiles in two rows, north and south of the strip, every pin block
ends 15 um from the die's middle in x and 257 to 310 um from it in y, so
every register of the ACS cycle can stand at one hub (the specification,
section 6).

Changes
-------

- ``flow/tcd_top/floorplan.tcl``: tiles 0 and 1 north (R0, MY), 2 and 3
  south (MX, R180), the channel of each row 29.76 um; the SRAMs at the
  strip's ends, the north ones as drawn and the south ones flipped; the 52
  clock, reset and scan pins in the channel between tiles 2 and 3, on
  Metal2 and Metal4 in turn.
- ``flow/tcd_top/keepouts.tcl``: each tile row blocked across the core but
  for the channel between tiles 2 and 3, where the legalizer puts the south
  pins' port buffers (top-21's first run stopped with DPL-0036 on 19 of
  them, 400 um across the tile from the nearest free row).
- ``flow/tcd_top/enable_tree.tcl``: the enable spine and the tiles'
  branches (the specification, section 7).
- ``flow/tcd_top/hub_clock.tcl``: the loop's 108 clock gates on one buffer
  before the tree.
- ``flow/common/place_model.tcl`` in the placement steps (model-1), and a
  placement density of 0.60, then 0.62 once the taller tile narrowed the
  strip, and 0.65 from top-25, below which the placer finds the strip's
  free area too small (GPL-0302).
- The tile's views from a provisional 1,104.96 um wide outline, the width
  that two tiles and their channel take in the core (top-21 and top-22:
  385.56 um tall with the frozen RTL; top-23 and top-24: 438.48 um tall,
  the redesigned tile of tile-18 at 58%).

Results by class
----------------

The following table gives the worst slack of each class of path at the slow
corner, read in a session of its own on each database: raw is the flow's
placement estimate, model adds the model of the specification's section 9.6
(the hub's figure of 0.22 ns for the loop in top-22 on, 0.43 ns before).

==========================================  ========  ========  ========  ========
Run (tile views, RTL, placement flow)       Loop      Decision  Return    Enable
==========================================  ========  ========  ========  ========
top-20, one tile row (model-1), raw         -0.377    +0.375    +0.623    +0.198
top-20, model                               -1.681    -0.478    +0.088    -0.821
top-21, 385.56 um tile, frozen RTL, raw     -0.167    +0.421    +1.002    +0.182
top-21, model                               -1.350    -0.443    +0.468    -1.273
top-22, model in the placement steps, raw   -0.142    +0.682    +0.980    +0.955
top-22, model                               -0.789    +0.016    +0.438    +0.085
top-23, 438.48 um tile of tile-18, raw      -0.026    +0.758    +1.172    +1.129
top-23, model                               -0.795    +0.033    +0.647    +0.116
top-25, redesigned loop, no anchors, raw    -0.801    +0.877    +1.246    +1.229
top-25, model                               -1.616    +0.137    +0.720    +0.126
top-26, redesigned loop, anchors at 0.6     -0.622    +0.995    +1.369    +1.113
top-26, model                               -1.458    +0.264    +0.845    +0.042
top-26, rebuffer chains taken out, raw      -0.222    +0.995    +1.369    +1.113
top-26, same, model                         -1.069    +0.264    +0.845    +0.042
==========================================  ========  ========  ========  ========

Two rows alone (top-21) gained 0.21 to 0.38 ns on the loop and the
candidates' return over top-20 before any other change. Placing and
repairing under the model (top-22) brought the decisions and the enable
within it. The enable of top-21 ran from a ``sg13g2_buf_1`` port buffer
through the repair's tree of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells
across the strip to the output stage's gates at the east end; the spine of
top-22 reaches the four tile pins at 4.21 to 4.22 ns with the model's wires
and the derate, against 4.3 ns. The loop is the one class left, at -0.79 ns
under the model, with the frozen loop logic.

The tree (top-22, top-23)
-------------------------

In top-22 the hub buffer hung on a leaf of the main tree, so the loop's
registers came a whole subtree after the others, and the balance padded 1,171
branches by up to 1.0 ns. ``flow/tcd_top/hub_trunk.tcl`` now feeds the hub
buffer from the root buffer by a chain of its own and pads it at its input
alone (top-23)::

    hub_trunk: 1 buffers from the root, loop registers at 2.385 ns against 3.945 ns for the latest other, 15 pads
    clock_balance: branch arrivals 3.197 to 4.041 ns before, 3.912 to 4.153 ns after

The balance then added 468 pads. The loop's worst path after the tree sees
0.253 ns of reconvergence credit, against 0.21 ns with the hub on a leaf and
the root's 0.37 ns shared alone in signoff-7. After the tree's repair (its
own estimate, propagated clocks) top-23 reads:

=========  ========  ========  ========  ========
Run        Loop      Decision  Return    Enable
=========  ========  ========  ========  ========
top-22     -0.909    +0.248    +0.453    -0.069
top-23     -0.973    +0.557    -0.154    -0.041
=========  ========  ========  ========  ========

Both trees end at the recovery check of the core reset: -1.84 and -1.80 ns,
from ``u_reset_sync.stage2`` through its mux and eleven levels of
``sg13g2_buf_1`` placement buffers, 6.2 ns of data path to the loop's reset
pins, launched 3.66 ns late behind the tree builder's delay chain for its
eleven free registers. The reset needs a distribution of its own, as the
enable has; none was built here.

The redesigned loop (top-24, top-25)
------------------------------------

Top-24 placed the loop of acs-loop-3 with the anchors drawn at 0.5, as in
top-23. The second placement around them reverted to an early snapshot,
left 81 cells over the tiles and spread the LMS engine over the strip; its
resizing step read -13.35 ns (a 16.2 ns path inside the engine), and the
legalizer then stopped on three flops 400 um inside the north tile row
(DPL-0036). ``flow/tcd_top/loop.tcl`` now sets any cell left over a tile on
the strip's nearer edge, and the legalizer's reach is 600 x 400 um.

Top-25 placed the same loop without anchors. The loop's registers then
spread over 1,230 um of the strip in x (5% to 95% of them), against 563 um
in top-23, and the loop placed at -0.80 ns raw and -1.62 ns under the model,
0.8 ns worse than the frozen loop anchored in top-23. The anchors are drawn
again, at 0.6 (top-26).

Flat timing of top-25's placed hierarchy with the tile of tile-20 (``make
flat-timing HIER_STAGE=3_place``, pin loads only, no wires, ideal clocks)
meets setup across the tile boundary at both corners and misses hold, which
is repaired only after the tree::

    flat_timing slow setup_wns=-0.356 ... hold_wns=-0.789 ... across_setup=0.173 across_hold=-0.401 ... result=missed parasitics=none (placement estimate, no SPEF)
    flat_timing fast setup_wns=2.412 ... hold_wns=-0.353 ... across_setup=2.617 across_hold=-0.210 ... result=missed parasitics=none (placement estimate, no SPEF)

Top-26 placed the redesigned loop with its anchors at 0.6 and the tile
views of tile-20's 58% outline. Its loop registers span 743 um of the strip
in x. The worst loop path carries a chain of more than ten ``rebuffer``
``sg13g2_buf_1`` cells from the repair's buffering round after the sizing
round (``TCD_REPAIR_BUFFERING``), a known fault of that repair. Taking the
355 ``rebuffer`` cells out in a timing session (``remove_buffers``, no new
legalization) gives the loop back 0.40 ns: -0.22 ns raw and -1.07 ns under
the model. Picture: ``top-26_place.png`` (loop registers red, other
registers green, logic blue, buffers orange).

What is open
------------

The gate before routing is not met. Under the model of the specification,
section 9.6, the decisions, the candidates' return and the enable meet in
the two-row top, and the placed hierarchy's flat timing meets setup across
the tile boundary; the ACS loop misses by about 1.07 ns (top-26 with the
rebuffer chains out), and by 0.22 ns in the flow's own placement estimate.
Not run: the flow with the rebuffer chains removed after the buffering
round, the tree and its repair of the redesigned top, a reset distribution
of its own (the core reset misses recovery by 1.8 ns after the tree in
top-22 and top-23), global or detailed routing of the redesigned top, and
any sign-off run. The model's loop figure of 0.22 ns assumes the hub's
branch, which top-23 built; its gap to sign-off is not yet measured on the
redesign.
