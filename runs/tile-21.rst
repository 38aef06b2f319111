..
   ---------------------------------------------------------------------------
   tile-21.rst : the redesigned tile at 58%, routed
   ---------------------------------------------------------------------------

Tile-21: the redesigned tile at its 58% start, through detailed routing
=======================================================================

Stage: the tile's flow from the resized placement of tile-20's outline c
(1,104.96 x 438.48 um, 58.0% at the floorplan check) through detailed
placement, the tree, global and detailed routing and the GDS, on four
threads to global routing and eight for detailed routing, in a scratch
folder of the build. The RTL, floorplan and placement up to resizing are
those of tile-20 c. Figures are the flow's own estimates at the slow corner,
not sign-off figures.

Cause
-----

Tile-20 left the 58% tile with two gaps before routing:

- Global routing after the tree stopped with GRT-0116 at 10 overflowing
  gcell edges (1 on Metal1, 8 on Metal3, 1 on Metal4). Each of the ten lay
  in a gcell column of a Metal4 supply strap near the pin block, at x =
  699.3, 737.1 and 850.5 um (straps every 37.8 um from 18.9 um), where the
  Metal1 to Metal4 via stacks leave Metal3 15 of its 18 tracks, and the
  demand there was 16. At an adjustment of 0.05 the router had 15.
- Under the tile's placement model (0.52 ns of setup uncertainty) the
  candidate outputs missed by 0.153 ns. The worst ran through fourteen
  ``sg13g2_buf_1`` rebuffer cells in series, 1.46 ns, left by the second
  repair round's buffering on a net that legalization then spread. The
  coefficient read-back missed by 0.53 ns against a budget of 2.2 ns inside
  the tile.

Changes
-------

- ``flow/tcd_tile/global_route.tcl``: Metal3 at an adjustment of 0.0 in
  global routing (0.05 before); Metal1 0.5, Metal2 0.65 and Metal4 0.15 as
  before. A global route alone on tile-20 c's tree database with this
  figure ended with no overflow (Metal3 at 69.1%).
- ``flow/common/place_repair.tcl`` with ``TCD_REPAIR_STRIP_REBUFFERS = 1``:
  after the buffering round every ``rebuffer*`` cell is removed by name and
  the sizing round runs again before legalization.
- Coefficient read budget (constraints and ``signoff/tcd_tile.toml``):
  2.5 ns to the tile's pins, 2.75 ns inside, 0.95 ns back, from the top's
  measured 2.50 and 0.97 ns under the model (top-27; the specification,
  section 9.4). The routing below ran with the old budget; the figures for
  the read-back are given against both.

Results
-------

The following table gives the worst slack by class at the slow corner:
at placement with the tile's model (0.52 ns of uncertainty, the placement
estimate), and after the tree with the global router's parasitics and the
built tree (0.22 ns). The placement figures of tile-20 c are given beside.

===========================  ==========  ==========  ==========
Class                        tile-20 c   tile-21     tile-21
                             placement   placement   global route
===========================  ==========  ==========  ==========
Coefficients to tails        +0.012      +0.012      -0.676
Candidate outputs            -0.153      +0.006      -0.547
Decisions in                 +0.023      +0.023      -0.630
Enable to the farthest gate  +0.757      +0.757      -0.184
Coefficient read-back, 2.2   -0.530      -0.528      -0.394
===========================  ==========  ==========  ==========

With the new read budget (2.75 ns inside from an input at 2.5 ns), set on
the placed database in a session of its own, the read-back reads +0.022 ns
under the model, and the other classes as in the table.
The placement repair removed 31 rebuffer cells; its own worst slack went
from -0.527 to -0.542 ns and the next sizing round ended at the flow's
figure above.

Global routing after the tree: no overflow on Metal1 to Metal4 (Metal1
59.0%, Metal2 79.6%, Metal3 69.1%, Metal4 39.6% of their capacity)::

    Metal3          156855        108424           69.12%             0 /  0 /  0
    Total           310391        187463           60.40%             0 /  0 /  0

The global router's parasitics read the classes 0.55 to 0.70 ns worse than
placement under the model, more than the 0.30 ns that the model adds.

Detailed routing
----------------

The detailed route started at 06:45 on eight threads from the global route
above. It had not converged when this record was written, after 22 passes
and 3 h 35 min. Violations after each pass::

    24557 17313 15369 6748 4520 3613 2754 2414 2269 2010
     1347  1046   868  685  576  515  486 1029  687  469
      370   336

After pass 16 the 486 were Metal2 shorts (245) and spacing (180), with 61 on
Metal3 and Metal4. The frozen tile at 51% on Metal2 to Metal4 (tile-15)
started at 7,155 and had none after ten passes; here the first pass left
9,534 shorts on Metal3 and 5,377 on Metal2, where global routing had left
Metal3 at 69% of its full capacity and Metal2 at 80% of a third of its
tracks. The run goes on in the build's scratch folder; no database of it
was finished, so no final report, GDS, sign-off run or views of it exist
here.

What is open
------------

- The tile's gate before routing is met at placement: no global-route
  overflow on Metal1 to Metal4 at 58%, and every class meets under the
  model with the new read budget (the read-back at +0.022 ns, from the
  table's -0.528 ns against the old budget). It is not met
  at global routing, where the model's 0.30 ns falls 0.25 to 0.40 ns short
  of what the global router reads.
- The detailed route of the 58% tile had not converged after 22 passes.
  Whether Metal3 given in full only moved the congestion from the global
  route to the detailed route is not settled by this run.
- The read budget was re-split after the tree was built; the tile's flow
  from there on still ran with the old one.
- The die's area goal stays listed (484,502 um2 against 427,000).
