..
   ---------------------------------------------------------------------------
   tile-14.rst : stronger timing weights in the tile's global placement
   ---------------------------------------------------------------------------

Tile-14: stronger timing weights in global placement
====================================================

Stage: synthesis to global routing (``build/flow/tcd_tile``, ``make
tile-final``), slow corner alone (``func``). RTL of commit 39e35f7, the same
netlist as tile-13 (22,308 cells, 238,593 um2 at synthesis). Placement
figures with placement parasitics and ideal clocks.

Cause. In tile-13 the worst candidate path ran from a candidate slice
register at y = 556 um up to cells at y = 830 to 847 um, at the tile's north
end, and back down to the ``cand_metric_*`` pin block at the south edge,
about 1,100 um of wire, with a ``sg13g2_nand4_1`` of the decision's AND-OR
driving 32 fF at 0.60 ns of slew. The placer's timing weights (at most 1.9,
on the worst 10% of nets) did not hold those nets short.

Change: ``-timing_driven_net_weight_max 8 -timing_driven_nets_percentage
30`` in the tile's global placement (``GLOBAL_PLACEMENT_ARGS``). A weight of 5
on 20% of the nets gave a placement identical to tile-13's.

==============================  ===============  ===============
Figure                          tile-13          tile-14
==============================  ===============  ===============
Routability inflation           +33.4%           +15.6%
Placement WNS / TNS (ns)        -0.51 / -6.49    -0.23 / -0.38
Utilization after placement     60%              59%
Global route overflow           545 edges        0
Metal2 / Metal3 / Metal4 usage  83.5 / 52.4 /    81.4 / 45.2 /
                                63.2%            60.6%
==============================  ===============  ===============

The shorter nets also took a third of the congestion: the placer inflated
the cells by 15.6% for routability rather than 33.4%, and the global route
has no overflow. Tile-14 meets the placement target of -0.36 ns on the
current RTL.

Tree, route and views (``make tile-final tile-views``, eight threads): the
detailed router reached 0 violations in 23 minutes, and the whole target
took 35 minutes. The flow's final report on the routed database:

=================================  ============================
Figure (``6_report``, flow's own)  tile-14
=================================  ============================
Router violations                  0
Setup WNS / TNS (ns), slow         -1.62 / -81.7
Hold WNS (ns)                      +0.05
Utilization                        63%
=================================  ============================

The routed worst path runs from an active coefficient register through the
far tail into a partial tail. Tile-12's routed figure was -0.77 ns. Setup at
the routed stage is the subject of tile-15; tile-14 was not signed off.
