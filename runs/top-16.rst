..
   ---------------------------------------------------------------------------
   top-16.rst : top placement on the tile-15 views, slews held to 0.75 ns
   ---------------------------------------------------------------------------

Top-16: the top placed with slews held in the flow
==================================================

Stage: synthesis to repair after placement (``build/flow/tcd_top``, ``make
top-place TILE_VIEW_STAGE=3_place``), slow corner alone (``func``),
placement parasitics, ideal clocks. RTL of commit 39e35f7. Tile views from
tile-15's placement (``runs/tile-15.rst``), written one corner a session.

Change against top-14: the flow's constraints hold data slews to 0.75 ns
(``constraints/tcd_top.flow.sdc``). On top-14's second placement in a
scratch run, the worst loop path had two ``sg13g2_nand4_1`` gates driving
101 fF and 50 fF of wire at 1.8 and 0.9 ns of slew (1.61 and 0.79 ns of
delay), which the library's limit of 2.5 ns left alone.

====================================  ===============  ===============
Figure                                top-14           top-16
====================================  ===============  ===============
Tile views                            tile-12 routed   tile-15 placed
Second placement, reverted at         0.205            0.208
After sizing (ns)                     -0.349           -0.304
After buffering, WNS / TNS (ns)       -0.25 / -7.63    -0.04 / -0.18
====================================  ===============  ===============

The worst endpoints are still the tile decision registers of the ACS loop.
Top-16 meets the placement target of -0.36 ns. The second global placement
again stops by reverting near an overflow of 0.2, so the loop sits in a
dense oval and the strip's corners stay nearly empty
(``top-16_place.png``); its routing is judged in the next run.

Second placement run to convergence. In scratch runs on top-14's first
placement, the divergence follows the placer's second timing round, at an
overflow of 0.194, whose buffers add 5% of area. Moving that round to an
overflow of 0.35 let the placer converge to 0.10, but the loop then placed
at -1.81 ns, and at -1.05 ns with the slew limit; drawing the registers
less far (scale 0.65 and 0.8) still diverged, at -0.44 and -0.60 ns. The
flow keeps the reverted placement.
