..
   ---------------------------------------------------------------------------
   top-21.rst : the top in two tile rows around the hub, placed
   ---------------------------------------------------------------------------

Top-21 to top-24: two tile rows around a hub, placed under the model
====================================================================

Stage: the top through placement, and for top-22 through the tree, on four
threads, with tile views written from the tile's placed database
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
  strip.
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

