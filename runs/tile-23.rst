..
   ---------------------------------------------------------------------------
   tile-23.rst : the tile's routing layers and its outline
   ---------------------------------------------------------------------------

Tile-23: Metal2 against Metal4 in global routing, and a square tile
===================================================================

Stage: the tile's flow from the tree (k1, k2, jk, jk2, k4) or from the
floorplan (s1, s3, k3) through global routing, on four threads (three for
k3 and k4), in scratch folders of the build, with the committed RTL and
tile-22's flow (run g), then the detailed route of k1 on eight threads, of
s3 on four and of k3 on three. Timing
figures are read at the slow corner in a session of their own on each
database: "global route" with the global router's parasitics and the built
tree, "model" at placement under the tile's model (section 9.4 of the
specification). None is a sign-off figure.

Cause
-----

Tile-22's detailed route (run g) followed tile-21's pass by pass. Read on
its first pass and its fault reports:

- Of the 3,705 faults after its sixth pass, 2,521 were on Metal2 (1,625
  shorts, 896 spacing), 841 on Metal3 and 335 on Metal4.
- Global routing had put 76.9% of Metal2's derated capacity to use and
  35.7% of Metal4's. Metal2, the vertical layer next to the cells' Metal1
  pins, carried 314,000 um of wire after the first pass and Metal4 275,000
  um. The likely cause: global routing's Metal2 capacity (adjustment 0.65)
  leaves too little of Metal2 for the detailed router's pin access. Run k1
  tests it.
- The horizontal wire has one layer: Metal1 gives the global router about
  3% of the horizontal capacity, so Metal3 carries nearly all of it. In the
  1,104.96 x 438.48 um tile the horizontal wire (731,000 um on Metal1 and
  Metal3 after the first pass) exceeds the vertical wire (589,000 um on
  Metal2 and Metal4), while the vertical direction has two layers.
- The late faults of tile-21 (after 21 passes) lay in two patches, x = 0
  to 100 um and x = 800 to 900 um at y = 300 to 400 um. On g after global
  routing the eastern window was not denser than one without faults: 72%
  of its area in cells and 23.7 signal pins per 100 um2, against 77% and
  22.8 at x = 200 to 300 um; 145 of its 733 cells were placement buffers
  of long nets.

Runs
----

- k1: g's tree, global routing with Metal2 at 0.80 and Metal4 at 0.10 (g:
  0.65 and 0.15); Metal1 0.5 and Metal3 0.0 as before.
- k2: Metal2 at 0.90 and Metal4 at 0.05: two overflowing gcell edges on
  Metal3 (GRT-0116); stopped.
- jk: k1 with the tree built without its non-default clock rules
  (``-apply_ndr none``; g has them on 134 clock nets): two overflows (one on
  Metal1, one on Metal3); jk2, the same tree with Metal2 at 0.75, routed
  globally with no overflow; its detailed route was stopped in its first
  pass to free the threads for s1.
- k4: k1's tree, with Metal2 at 0.86 in a region over x = 650 to 1,000 um
  and the tile's height, where k1's faults stayed
  (``TCD_GRT_REGIONS``): two Metal3 edges overflow (GRT-0116), as at 0.92;
  stopped. Metal3, the one horizontal layer, is then the layer that
  overflows, as in k2.
- s1: a tile of 690.24 x 699.30 um (core 684.48 x 691.74 um, 473,482 um2
  against the wide tile's 473,667 um2), pins as before on the south edge,
  k1's adjustments, from the floorplan; its detailed route was stopped in
  its first pass to free the threads for s3.
- s3: a tile of 702.24 x 687.96 um (core 696.48 x 680.40 um, 473,885 um2),
  its pins on the east edge from its south end (``TCD_PIN_EDGE = east``, two
  Metal3 tracks per pin, the decisions at the corner end), k1's
  adjustments, from the floorplan. Two such tiles stand one above the
  other in the top's core height (1,391 um) and leave an 835 um column
  between the west and east pairs.
- k3: k1's outline and adjustments with the pins on Metal2 and Metal4 in
  turn (``TCD_PIN_LAYERS = Metal2 Metal4``, same places), from the
  floorplan. The faults of k1's fifth pass lay mostly on Metal2 at x = 700
  to 1,000 um, around and north of the pin block, on partial-tail and
  sample-term nets and on nets of placement buffers. Along the pin block's
  245 um, 255 Metal2 pins 0.96 um apart take every other Metal2 track; k3
  tests how much of the faults that adds.

Results
-------

Global routing, share of each layer's derated capacity in use, and total
demand in gcell tracks:

=======  ========  ========  ========  ========  ==============
Run      Metal1    Metal2    Metal3    Metal4    total demand
=======  ========  ========  ========  ========  ==============
g        41.4%     76.9%     64.8%     35.7%     174,493
k1       39.3%     89.1%     66.2%     47.9%     175,989
jk2      40.2%     84.4%     65.1%     41.8%     174,193
s1       31.4%     90.5%     56.7%     59.1%     173,387
s3       35.4%     89.8%     60.1%     56.5%     175,975
=======  ========  ========  ========  ========  ==============

Worst slack by class (ns):

===========================  =======  =======  =======  =======  =======  =======
Class                        g        k1       jk2      s1       s3       s3 model
===========================  =======  =======  =======  =======  =======  =======
Coefficients to tails        +0.001   -0.084   +0.004   +0.001   +0.005   +0.140
Candidate outputs            -0.212   -0.086   -0.118   -0.258   -0.495   +0.006
Decisions in                 +0.074   +0.057   +0.010   +0.003   +0.100   +0.288
Enable to the farthest gate  +0.092   +0.111   +0.086   +0.111   +0.248   +0.836
Coefficient read-back        -0.008   +0.052   -0.045   +0.518   +0.122   +0.025
===========================  =======  =======  =======  =======  =======  =======

The first five columns are at global routing after the flow's repair there
(sizing and swaps only); the last is s3 at placement under the model (s1
there: +0.200, +0.015, +0.261, +0.627, +0.381).

A repair probe in a timing session on the global-routed databases of k1
and s3, with the global router's parasitics: ``repair_design`` at a slew
limit of 0.35 ns, then ``repair_timing -setup`` with all its moves
(buffering included) and a margin of 0.05 ns, 30 s each. After it every
class meets: k1 +0.059, +0.049, +0.059, +0.059, +0.086 ns; s3 +0.051,
+0.035, +0.100, +0.248, +0.122 ns. In s3 the worst candidate path before
it ran through an ``sg13g2_buf_8`` driving 0.335 pF of a candidate slice
register's fanout. The probe wrote no database; the flow's repair at global
routing stays sizing only, and buffering is left to the repair round on the
routed database.

Detailed routing
----------------

Faults after each pass (k1 on eight threads, s3 on four, k3 on three, all
still running at this record; tile-21 and g from their records)::

    tile-21  24557 17313 15369  6748  4520  3613  2754   ...  1347 (11)   515 (16)   370 (21)   321 (22)
    g        23531 16101 15243  6784  4537  3705  2944
    k1       22085 12999 12428  5229  3773  2934  2288  1882  1575  1380   994
               762   562   467   421   389   326   377   238   166   154   135
               110   108
    s3       17170  9277  8068  3500  2460  1754  1313  1102   958   746   531
               411   386   363   281   258   250   841
    k3       21820

k1 has a quarter to three fifths fewer faults than tile-21 after the same
number of passes (994 against 1,347 after 11, 389 against 515 after 16,
135 against 321 after 22). Over its first 17 passes s3 had a fifth to a
half fewer than k1 (17,170 against 22,085 after 1, 1,754 against 2,934
after 6, 531 against 994 after 11, 250 against 326 after 17); its 18th
pass rose to 841. k3's first pass is within 1.2% of k1's: putting every
other pin on Metal4 does not change the first pass.
After k1's eleventh pass 932 of its 994 faults lay at x = 500 to 1,000 um
and y = 0 to 400 um, north and west of the pin block, 741 of those on
Metal2; after s3's sixth pass 522 of its 1,754 faults lay in one 100 um
window at x = 500 to 600 um, y = 300 to 400 um.

Faults after the first pass by layer:

=======  ==============  ==============  ==============  ==============
Run      Metal2 shorts   Metal2 spacing  Metal3 shorts   Metal4 shorts
=======  ==============  ==============  ==============  ==============
g        5,418           3,891           8,663           660
k1       2,991           3,309           9,679           986
s3       2,091           2,782           6,688           861
=======  ==============  ==============  ==============  ==============

Wire after the first pass (um): g Metal2 313,953, Metal3 720,132, Metal4
275,167; k1 241,144, 728,187, 348,865; s3 229,256, 649,715, 421,072.

What is open
------------

- The tile's detailed route at 58% has not converged at this record. k1,
  the committed flow's setting, had 108 faults after 24 passes against
  tile-21's 321 after 22, and its passes now take about five minutes each.
  Whether it ends clean is not settled; the runs go on in the build's
  scratch folders.
- Metal3 is the tile's one horizontal routing layer. Every try to move
  more wire off Metal2 in the wide tile (k2, k4) overflows Metal3.
- The square tile s3 routes best, but the top's corner floorplan that it
  needs placed the ACS loop 0.9 ns worse (runs/top-31.rst), so the tile
  keeps its 1,104.96 x 438.48 um outline. The pin edge and pin layers of
  s3 and k3 stay in the floorplan script as options (``TCD_PIN_EDGE``,
  ``TCD_PIN_LAYERS``), off by default.
- At global routing the flow's repair (sizing and swaps) leaves the
  candidate outputs at -0.086 ns and the coefficients' cycle into the
  tails at -0.084 ns; the probe shows that buffering meets every class
  there, which the repair round on the routed database (flow/eco.mk) has
  still to show on extracted parasitics.
- The runs' placement, tree and global route used four threads (three for
  k3), ``make`` runs the tree and global route on eight: that the committed
  flow repeats k1 exactly is not checked.
- The die's area goal stays listed (484,502 um2 against 427,000).
