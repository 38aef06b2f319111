..
   ---------------------------------------------------------------------------
   top-31.rst : the tiles at the corners of the die, one try
   ---------------------------------------------------------------------------

Top-31: the tiles at the four corners, the top's logic in a column
==================================================================

Stage: the top's flow from synthesis through placement on three threads, in
a scratch folder of the build, with the committed RTL, the views of the
square tile s3 of tile-23 (702.24 x 687.96 um, pins on its east edge, read
on its tree database) and a floorplan variant written for this try. Its
tree step was stopped before it ended, to free the threads for tile-23's
run k3. Timing figures are read at the slow corner in a session of their
own (the same script as for top-27), "placement" with placement
parasitics, "model" under the model of section 9.6 of the specification.
None is a sign-off figure. Nothing of this try is in the committed flow.

Why
---

Tile-23 shows that a square tile routes with less Metal3 demand than the
1,104.96 x 438.48 um tile, whose horizontal wire has one layer. Two such
tiles fit one above the other in the top's core (1,391 um), so the four
tiles can stand at the corners of the die, their pin blocks at the die's
middle row facing an 835 um column between the west and east pairs. The
question for the top is where the ACS loop's long wires go in that
floorplan.

Floorplan
---------

- Tiles at the corners, placed R0, MY, MX and R180 as before, each pin
  block on the tile's inner edge at the die's middle row; the north and
  south tiles 14.7 um apart, that gap blocked.
- The four SRAMs two to an end of the column, each end's pair facing each
  other (R0 above MX) so that both rows of SRAM pins open on one 44 um
  channel. Side by side they do not fit (2 x 416.64 um against the
  column's 827 um inside the tiles' halos). Staggered pairs left strips of
  Metal1 rails that the grid generator could not reach (PDN-0179).
- The data, ring, clock, reset and test pins on the north and south edges
  of the column, on Metal2 and Metal4 in turn.
- The loop's registers drawn to the die's centre by 0.6 in both axes
  (in x alone in the two-row floorplan); no channel between south tiles.

Results
-------

At placement, against top-29 (two tile rows, the tile of tile-21) read the
same way:

=====================  ===========  ===========  ===========  ===========
Class                  top-31       top-31       top-29       top-29
                       placement    model        placement    model
=====================  ===========  ===========  ===========  ===========
ACS loop               -0.906       -2.078       -0.183       -1.079
Tile decisions out     +1.471       +0.763       +1.128       +0.414
Candidates' return     +0.941       +0.389       +0.972       +0.441
Enable                 +0.833       +0.055       +0.578       -0.128
Coefficient read       +1.014       +0.292       +1.186       +0.469
=====================  ===========  ===========  ===========  ===========

The loop's registers lie closer together: 5% to 95% of them within
x = 872 to 1,376 um and y = 423 to 854 um (top-29: 726 to 1,468 um and 465
to 945 um). The worst loop path (pair 0's choice register to tile 3's
decision copy, 37 cells) runs 2,296 um from cell to cell: from the hub at
x = 821 um east to a branch-metric gate at x = 1,413 um, next to the east
tiles' pin blocks, down to y = 502 um and back to the hub. The branch
metrics that the candidates' return feeds are drawn to the pin blocks, and
those stand 835 um apart across the column, about as far as in the two-row
floorplan, so the loop still spans them.

What follows
------------

The corner floorplan is not taken up: its loop places 0.9 ns worse, and it
does not shorten the distance between the pin blocks that the loop spans.
