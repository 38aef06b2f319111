# ----------------------------------------------------------------------------
# place.sdc : placement model of the clock tree's uncertainty
# ----------------------------------------------------------------------------

# Read only in the placement steps, on top of the tile's functional
# constraints. The clock is ideal until the tree is built, so 0.30 ns on top
# of the specification's 0.22 ns stands for the skew and derated latency
# that the tree will add. The later steps load the floorplan's constraints,
# which do not hold it.
set_clock_uncertainty -setup 0.52 [get_clocks clk]
