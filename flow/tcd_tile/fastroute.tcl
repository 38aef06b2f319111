# ----------------------------------------------------------------------------
# fastroute.tcl : tile routing layers and placement-time capacity
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The placer reads these figures for its congestion model. Metal1 keeps the
# cells' own wiring and pins, so the placer counts less of it.
set metal1_adjustment 0.5
if {[info exists ::env(TCD_PLACE_METAL1_ADJUST)]} {
  # A trial figure, for a scratch run
  set metal1_adjustment $::env(TCD_PLACE_METAL1_ADJUST)
}
set_global_routing_layer_adjustment Metal1 $metal1_adjustment
set_global_routing_layer_adjustment Metal2-$::env(MAX_ROUTING_LAYER) 0.3
