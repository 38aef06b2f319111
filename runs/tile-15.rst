..
   ---------------------------------------------------------------------------
   tile-15.rst : slews held to 0.75 ns, repair at global routing
   ---------------------------------------------------------------------------

Tile-15: slews held in the flow, and repair at global routing
=============================================================

Stage: synthesis to GDS (``build/flow/tcd_tile``, ``make tile-place``, then
``make tile-final tile-views``), slow corner alone (``func``). RTL of commit
39e35f7, flow of tile-14 with two changes, each tried first in a scratch run
on tile-14's netlist.

Cause. At tile-14's global routing (-1.83 ns on the router's parasitics) the
worst paths had weak gates on long wires: an active coefficient register
driving 189 fF (1.11 ns), a ``sg13g2_a221oi_1`` of the decision's select
driving 89 fF (1.45 ns) and a ``sg13g2_nor4_1`` driving 62 fF (1.41 ns).
The library's slew limit of 2.5 ns left them to timing repair, which sizes
only.

Changes: the flow's constraints hold data slews to 0.75 ns, so that repair
buffers those nets (``constraints/tcd_tile.flow.sdc``), and the flow repairs
setup at global routing by sizing and swaps (``SKIP_INCREMENTAL_REPAIR = 0``).

================================  ==============  ==============  ==============
Figure                            tile-14         slew limit      tile-15
================================  ==============  ==============  ==============
Placement WNS / TNS (ns)          -0.23 / -0.38   -0.10 / -0.28   -0.10 / -0.28
Global route WNS / TNS (ns)       -1.83 / -182.4  -1.09 / -130.9  -0.85 / -55.2
Router violations                 0               ..              0
Routed WNS / TNS (ns), flow       -1.62 / -81.7   ..              -0.40 / -8.23
Utilization, routed               63%             ..              65%
================================  ==============  ==============  ==============

The middle column is the scratch run with the slew limit alone, at global
routing without repair. The global-route figures were read with the
router's parasitics and the built tree, after the constraints were read
again on the tree. ``make tile-final tile-views`` took 39 minutes on eight
threads.

Tried and not kept, in scratch runs on the same placement:

- A maximum wire length of 250 um in repair after placement: -1.43 ns at
  global routing (the slew limit reached -1.09 ns).
- Buffers in front of the early clock gates, until each gate's registers
  were within one buffer delay of the latest gate's: the registers' spread
  fell from 0.26 to 0.16 ns, but the worst slack after the tree went from
  -0.11 to -0.40 ns, since the added latency took more in the 5% clock
  derate than the skew gave back.
- A clock buffer spacing of 250 um instead of 100 um: insertion delay fell
  from about 2.0 to 1.5 ns, global routing read -1.14 ns (against -1.09).
- ``-balance_levels`` in the tree builder: the same tree.

Tile-15 meets the placement target of -0.36 ns. Its routed database was not
yet run through ``signoff``; the flow's own report misses setup by 0.40 ns.
