# ----------------------------------------------------------------------------
# hold_repair.tcl : hold repair on the global route's wires
# ----------------------------------------------------------------------------

# The global route's wires load the SRAMs' data drivers less than the
# placement estimate on which the tree's repair ran, so those paths arrive
# up to 0.4 ns earlier and miss hold at the macros. Delay buffers are added
# there and only the nets that they touch are routed again. Setup is not
# repaired here, since a resized cell can take the route over capacity.
#
# The antenna repair's diodes leave nets waiting for new parasitics, which an
# estimate from the global route does not clear, and repair_timing then stops
# on EST-0104. A placement estimate first clears them.
#
# Legalizing the buffers and routing their nets again moves other wires, and
# in top-35 run a left one scan path 0.004 ns short at fast, so a second
# round repairs what the first left under the margin.
estimate_parasitics -placement
estimate_parasitics -global_routing
for {set round 1} {$round <= 2} {incr round} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_repair_$round.rpt
  global_connect
  estimate_parasitics -global_routing
  puts "hold_repair: round $round done"
  report_worst_slack -min -digits 3
}

# Guides and parasitics of the repaired route
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
