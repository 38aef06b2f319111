# ----------------------------------------------------------------------------
# global_route.tcl : tile layer capacity for global routing
# ----------------------------------------------------------------------------

if {[info exists ::env(TCD_GRT_ADJUST)]} {
  # A trial set of adjustments, as layer and figure pairs, for a scratch run
  foreach {layers figure} $::env(TCD_GRT_ADJUST) {
    set_global_routing_layer_adjustment $layers $figure
  }
  # and trial regions, as x1 y1 x2 y2 (um), layer and figure
  if {[info exists ::env(TCD_GRT_REGIONS)]} {
    foreach {x1 y1 x2 y2 layer figure} $::env(TCD_GRT_REGIONS) {
      set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment $figure
    }
  }
} else {
  # The cells' own shapes leave the router about 3% of the horizontal
  # capacity on Metal1, so Metal3 carries nearly all horizontal wire. Metal2
  # keeps room for pin access, as before. At 0.15 on Metal3 the 58% tile
  # kept 18 to 46 horizontal overflows above the candidate pins. At 0.10 the
  # route cleared them only after it dropped the spacing rule of two clock
  # nets, at 0.05 in 18 extra iterations (tile-19). In the wide tile at 58%
  # the last 10 overflows at 0.05 (tile-20) all lay in the gcell columns of
  # Metal4 straps near the pin block, whose via stacks take three of Metal3's
  # eighteen tracks there; Metal3 is therefore given in full (tile-21).
  # Metal2 at 0.65 left most of the detailed router's faults on Metal2, the
  # vertical layer next to the cells' pins, while global routing used 36%
  # of Metal4. At 0.80, with Metal4 at 0.10, global routing moves half of
  # Metal2's demand to Metal4, still with no overflow, and the detailed
  # route has about a fifth fewer faults after each of its first passes
  # (tile-23). At 0.90 two Metal3 edges overflow.
  set_global_routing_layer_adjustment Metal1 0.5
  set_global_routing_layer_adjustment Metal2 0.80
  set_global_routing_layer_adjustment Metal3 0.0
  set_global_routing_layer_adjustment Metal4 0.10
}
