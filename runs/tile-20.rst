..
   ---------------------------------------------------------------------------
   tile-20.rst : the redesigned tile at 58% in the wide outline
   ---------------------------------------------------------------------------

Tile-20: the redesigned tile at its 58% start, 1,104.96 um wide
===============================================================

Stage: the tile's flow to global routing (``5_1_grt``) on four threads, with
the RTL of tile-18 and the settings of tile-19 (Metal1 open to signals,
Metal3 reduced to 0.05 in global routing, the coefficient corner held to
40%, the placement model's 0.30 ns), in scratch folders of the build. The
top's two tile rows fix the width at (2,239.68 - 29.76) / 2 = 1,104.96 um,
and the height is whole rows.

Cause
-----

Tile-19 placed the frozen tile at 58% in two outlines. The 537.60 um wide
one routed globally with no overflow; the wide one, 1,104.96 um, overflowed
1,404 to 21,524 gcells, nearly all on Metal3, since every tail and
candidate wire runs east to the pin block on the tile's two horizontal
layers. The two-row top needs the wide tile, and tile-18 changed the
tile's cells by 20%, so the wide tile is placed again with the new RTL.

The survivor region of tile-19, which cured the narrow tile's packing, made
the wide tile's route worse there, so it is left out (``flow/tcd_tile/
config.mk``). The flow's placement repair now buffers after its sizing
round (``TCD_REPAIR_BUFFERING = 1``).

Results
-------

The following table gives the floorplan check's start, the global route's
overflow by layer after the tree, and the worst slack by class at
placement, slow corner, with the model's 0.52 ns of setup uncertainty and
the placement estimate.

===========================  ==========  ==========  ==========  ==========
Figure                       b1          b2          c           d
===========================  ==========  ==========  ==========  ==========
Height (um), rows            453.60      453.60      438.48      442.26
Start (floorplan check)      56.0%       56.0%       58.0%       57.4%
Repair buffering             no          yes         yes         yes
Overflow, Metal1 to Metal4   0/0/0/0     0/0/0/0     1/0/8/1     see text
Coefficients to tails        +0.017      +0.017      +0.012      not read
Candidate outputs            -0.322      -0.231      -0.153      not read
Decisions in                 -0.119      -0.020      +0.023      not read
Coefficient read-back        -0.537      -0.479      -0.530      not read
Enable to the farthest gate  +0.602      +0.603      +0.757      not read
===========================  ==========  ==========  ==========  ==========

At 56% the wide tile routes globally with no overflow. At its 58% start it
stops with GRT-0116 after 30 extra iterations, at 10 overflowing edges, 8
of them on Metal3::

    Metal3          147583        108433           73.47%             1 /  0 /  8
    [ERROR GRT-0116] Global routing finished with congestion.

One row taller than c, at 57.4% (d), the same flow ended with 6,850
overflowing edges (105, 1,735, 2,108 and 2,902 on Metal1 to Metal4) and
GRT-0116 after its extra iterations, so near 58% the wide tile's route
turns on its placement, not on a row of height. The class figures of d
were not read.

At global routing, with the router's parasitics and the built tree, b2
reads -0.59 ns on the tails, -0.76 ns on the candidates, -0.55 ns on the
decisions and -0.23 ns on the enable: the 0.6 ns that routing costs over
placement here, as at the top (model-1), is more than the tile's model of
0.30 ns allows.

What is open
------------

The tile's gate before routing is not met: at 58% the global route leaves
10 overflows, and under the model the candidate outputs (-0.15 ns) and the
coefficient read-back (-0.53 ns, a path through the tile from the address
pins, whose budget is unchanged) miss at placement. The die is 484,502 um2
at 58%, against the 427,000 um2 of the frozen tile's limit. No detailed
route, tree repair record or sign-off run was made of any of these tiles.
