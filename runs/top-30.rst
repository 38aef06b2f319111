..
   ---------------------------------------------------------------------------
   top-30.rst : the ACS loop's cone held at the hub, two tries
   ---------------------------------------------------------------------------

Top-30: the ACS loop's gates held at the hub
============================================

Stage: the top's flow from top-27's floorplan and pin placement through
global placement and detailed placement, on four threads, in a scratch
folder of the build, with the tile's views of tile-21's tree database.
Neither try reached a legal placement, so no timing figure exists for them.
Nothing of either is in the committed flow.

Cause
-----

On top-29's tree database the worst loop path (pair 1's candidate register
to tile 3's decision copy, -0.464 ns) runs through gates at
x = 1,338, 1,145, 419, 431, 869, 883 and 1,131 um: 920 um of the strip out
and back. Its last two gates drive 0.049 and 0.054 pF, each to one or two
loads, in 0.35 and 0.40 ns, and a chain of three placement buffers on the
way west takes 0.42 ns. The loop's registers are drawn to the hub after
the first global placement (``flow/tcd_top/loop.tcl``), but its gates
follow their other loads. Read on top-29's placed database, the loop's
registers (1,804 candidate registers, path metrics, choice and tile
decision copies and their clock gates) and the gates of their fan-in cones
back to the next register or port (24,156 gates, nets of more than 64
loads not followed) lie between x = 300 and 1,700 um.

Tries
-----

1. A region for the cone. The registers and their cones at top-27's pin
   placement (1,804 registers and 15,557 gates, 251,777 um2) were put in
   one group with an inclusive region of 858 x 476 um at the hub (62% of
   its area). Global placement stopped with GPL-0305 (diverged) after
   2,430 iterations, with the region's overflow held at 1.218 from the
   start. The placer's report gives the region a fixed area of
   2,224,051 um2 and a utilization of -15%: it counts every fixed block of
   the die, the tiles and SRAMs outside the region included, into the
   region's own area, so the region never has room. The tool's support of
   regions in global placement is a known weakness of this placer
   (OpenROAD issue 5197).
2. The cone drawn with the registers. After the first global placement,
   the 23,673 gates of the cone (the placer's timing-driven buffers now
   included) were moved toward the middle in x by the registers' factor of
   0.6 and held with them while global placement ran again around them.
   In 100 um bins the hub then stood at 100 to 152% of its area, and
   detailed placement stopped with DPL-0036 on one register of the ring
   segment.

What limits it
--------------

The strip has 482,670 um2 of free area (the core's 3,115,484 um2 less
2,632,814 um2 of tiles and SRAMs), and the top's movable cells take
419,079 um2 of it in the placer's count (35,908 um2 of that the placer's
allowance for pin density), about 87%. The loop and its cones take
252,000 um2 of that, so at the strip's density the hub is about as wide as
the spread that the loop already has. A compact loop needs free area in
the strip: with the tile at its limit of 427,000 um2 (386 um tall at
1,104.96 um) in place of 484,502 um2, the strip would be 104 um taller and
hold about 230,000 um2 more.

What is open
------------

The loop misses by 0.46 ns after the tree and 0.96 ns at global routing
(top-29, top-27.rst). The tile's area goal, which would give the strip its
room, is listed in signoff/pending.
