..
   ---------------------------------------------------------------------------
   tile-22.rst : the 58% tile's placement density, clock buffers and slews
   ---------------------------------------------------------------------------

Tile-22: placement density, clock buffers, slews and repair at global route
===========================================================================

Stage: the tile's flow from synthesis through global routing, on four
threads (two for runs d and f's global route), in scratch folders of the
build, with the committed RTL, outline (1,104.96 x 438.48 um) and
floorplan, then the detailed route of the kept run on eight threads. Timing
figures are read at the slow corner in a session of their own on each
database: "global route" with the global router's parasitics and the built
tree, "model" at placement under the tile's model (0.52 ns of setup
uncertainty, coefficient inputs at 2.5 ns and the read-back output at 1.80
ns, section 9.4). None is a sign-off figure.

Cause
-----

Tile-21's detailed route had not converged after 22 passes (321 faults,
mostly Metal2 shorts and spacing). Read on its databases:

- The faults lay in four patches of about 100 x 100 um at the west and
  middle-east ends of the tile's north half (x = 0 to 100 and 750 to 900 um,
  y = 300 to 400 um), on the survivor exchange's and the sample terms'
  registers and their gated clocks.
- Those 50 um bins stood at 95 to 111% of their area after the tree (the
  cell area counted at each cell's origin): flip-flops alone filled 1,500 to
  1,700 um2 of each 2,500 um2 bin. Over the tile, 40 bins were above 85%
  (90th percentile 94%).
- The global placer found the target density of 0.66 too low for the free
  area and took 0.69; its routability mode then raised the target to 0.83
  and 0.92, and its timing mode left 0.87. The placement was as dense in
  those bins before the tree as after it.
- The tree builder, left to choose, used ``sg13g2_buf_16`` for all 314
  clock buffers (14,243 um2), two or three beside each clock gate's 16
  flip-flops.
- The global router's parasitics read the tile 0.55 to 0.70 ns worse than
  the placement model. On the worst candidate output an ``sg13g2_buf_1``
  drove 0.098 pF in 0.61 ns; on the worst decision input four
  ``sg13g2_buf_2`` of the placer's fanout tree ran in series at 0.33 to
  0.60 ns each, at slews up to 0.49 ns, below the flow's limit of 0.75 ns.

Runs
----

- a: ``PLACE_DENSITY`` 0.70 and ``-routability_max_density 0.76``. The
  routability mode stopped at 0.76 and went back to its least congested
  step (0.84), and the timing mode left 0.80.
- b: ``PLACE_DENSITY`` 0.72 without the routability mode (timing mode left
  0.81).
- c: a, with ``CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8``: the tree builder
  took ``sg13g2_buf_8`` for its 310 buffers.
- d: c's tree, global route with Metal3 at 0.15: the router relaxed the
  clock nets' spacing rules and had not ended after 24 extra iterations;
  stopped.
- e: c, with one site of padding on each side of every flip-flop and clock
  gate in detailed placement and the tree's legalization.
- f: c, with repair at global routing (``SKIP_INCREMENTAL_REPAIR = 0``,
  sizing and swaps): 684 cells resized, 18 buffers removed, the incremental
  route after it with no overflow.
- g: f, with the flow's data slew limit at 0.35 ns in place of 0.75
  (``constraints/tcd_tile.flow.sdc``), from synthesis. Kept.
- i: g's tree, global route with Metal3 at 0.05: 47 overflowing gcell
  edges (4 on Metal1, 43 on Metal3) after the router relaxed three clock
  nets' spacing rules; stopped with GRT-0116. Metal3 stays in full.

A repair of the same kind run in a timing session on f's database, with
the slew limit at 0.35 ns (1,036 buffers, 831 cells resized, then sizing),
read every class within 0.004 ns of meeting; g builds the limit into every
step instead.

Results
-------

Global routing: no overflow on Metal1 to Metal4 in a, b, c, e, f and g.
Total demand in gcell tracks, and density after the tree in 50 um bins:

=======  ========  ========  ========  ========  ==============  ========
Run      Metal1    Metal2    Metal3    Metal4    total demand    bins >85%
=======  ========  ========  ========  ========  ==============  ========
tile-21  59.0%     79.6%     69.1%     39.6%     187,463         40
a        44.0%     76.2%     65.6%     36.2%     176,508         32
b        29.5%     75.9%     64.5%     37.5%     175,392         34
c        43.8%     75.6%     65.2%     35.5%     174,881         21
e        43.5%     75.7%     65.4%     35.6%     175,275         23
g        41.4%     76.9%     64.8%     35.7%     174,493         25
=======  ========  ========  ========  ========  ==============  ========

Worst slack by class at global routing (ns):

===========================  =======  =======  =======  =======  =======  =======  =======
Class                        tile-21  a        b        c        e        f        g
===========================  =======  =======  =======  =======  =======  =======  =======
Coefficients to tails        -0.676   -0.476   -0.686   -0.334   -0.388   -0.033   +0.001
Candidate outputs            -0.547   -0.609   -0.686   -0.595   -0.537   -0.290   -0.212
Decisions in                 -0.630   -0.412   -0.605   -0.291   -0.441   -0.283   +0.074
Enable to the farthest gate  -0.184   -0.093   -0.063   +0.030   -0.205   +0.024   +0.092
Coefficient read-back        ..       +0.181   +0.055   +0.141   +0.100   +0.141   -0.008
===========================  =======  =======  =======  =======  =======  =======  =======

Tile-21's read-back figure was read against the old budget (-0.394 ns) and
is left out.

Under the placement model, g meets every class: tails +0.023, candidates
+0.003, decisions +0.203, enable +0.954, read-back +0.040 ns (c: +0.058,
-0.252, +0.036, +0.472, +0.015). The flow's own repair at global routing
ended g at -0.053 ns (TNS -0.2 ns, four endpoints at the candidate
outputs).

The first pass of the detailed route left 23,985 faults on c (tile-21:
24,557), 9,343 of them Metal3 shorts, where global routing gives Metal3 in
full (tile-21).

Detailed routing
----------------

The detailed route of g started at 12:54 on eight threads, beside the top's
detailed route on seven. Faults after each pass, against tile-21's::

    g        23531 16101 15243  6784  4537  3705
    tile-21  24557 17313 15369  6748  4520  3613

The first pass took 33 minutes (tile-21: 18 minutes on an unshared
machine). After it, Metal3 held 8,663 shorts and 460 spacing faults, Metal2
5,418 shorts and 3,891 spacing faults, as in tile-21: the route follows
tile-21's course pass by pass, within 8%, so the lower density and the
smaller clock buffers did not change what limits it. The run goes on in the build's scratch
folder; no routed database of it exists at this record.

Run h (g with the padding of run e in detailed placement and the tree's
legalization) stopped in global routing: the incremental route after the
repair ended with GRT-0116 (congestion), the padded rows having pushed their
neighbours together. With padding also in the global-route step, the
placement check after antenna repair failed on three padded cells
(DPL-0033). Padding is not kept.

What is open
------------

- The tile's gate before routing is met at placement: no global-route
  overflow on Metal1 to Metal4 at 58%, and every class meets under the
  model (g). At global routing the candidate outputs miss by 0.212 ns and
  the read-back by 0.008 ns; the flow's own repair there ends at -0.053 ns.
- The detailed route at 58% had not converged at this record, and whether
  it converges at all is not settled: the first passes follow tile-21's,
  whose 22 passes ended at 321 faults. The faults of tile-21's late passes
  lay where the placement was densest; the lower density of g has not yet
  been seen in the late passes.
- g ran its placement, tree and global route on four threads; ``make``
  runs the tree and global route on eight. That the committed flow repeats
  g exactly is not checked.
- The die's area goal stays listed (484,502 um2 against 427,000).
