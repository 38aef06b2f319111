# ----------------------------------------------------------------------------
# config.mk : pair tile flow settings
# ----------------------------------------------------------------------------

export TCD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TCD_FLOW := $(TCD_ROOT)/flow

export DESIGN_NAME     = tcd_tile
export DESIGN_NICKNAME = tcd_tile
export PLATFORM        = ihp-sg13g2

# ============================================================================
# Sources and constraints
# ============================================================================

# The tile's file list is the one in its design description.
export VERILOG_FILES ?= $(addprefix $(TCD_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TCD_ROOT)/designs/tcd_tile.json))
export SDC_FILE       = $(TCD_ROOT)/constraints/tcd_tile.flow.sdc
export TCD_SDC_FILE   = $(SDC_FILE)

# The flow's constraints source the functional ones, so the clock for ABC is
# given here.
export ABC_CLOCK_PERIOD_IN_PS = 7270

# ============================================================================
# Libraries and corners
# ============================================================================

export PLATFORM_LIB    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib
export LIB_FILES       = $(SLOW_LIB_FILES)

# The clock gates are instantiated in the RTL, so the platform's ban on
# sg13g2_slgcp_1 is lifted.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ============================================================================
# Floorplan
# ============================================================================

# Outline from routing: the cells from synthesis start at 50% of a
# 531.84 x 854.28 um core and reach 67% once placement buffers and the tree
# are in. At the specification's 58% start (537.60 x 793.80 um) global
# routing on Metal2 to Metal4 overflowed 1,100 to 3,600 gcells in five
# placements and layer settings, most of them in the survivor and
# coefficient cells of the south-west quarter, and never converged
# (tile-16). The tile therefore keeps this outline.
export DIE_AREA  ?= 0 0 1104.96 438.48
export CORE_AREA ?= 2.88 3.78 1102.08 434.70

export MAKE_TRACKS        = $(TCD_FLOW)/common/tracks.tcl
export FASTROUTE_TCL      = $(TCD_FLOW)/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TCD_FLOW)/tcd_tile/floorplan.tcl
export PDN_TCL            = $(TCD_FLOW)/tcd_tile/pdn.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal4

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Timing weights up to 8 on the worst 30% of nets. With the placer's own
# weights the candidate paths ran from the tile's north end to the pin block
# and back; the tile then placed at -0.51 ns and overflowed global routing
# (tile-13), and with these at -0.23 ns with no overflow (tile-14).
export GLOBAL_PLACEMENT_ARGS  = -timing_driven_net_weight_max 8 -timing_driven_nets_percentage 30

# Scan chains by place after global placement, supplies of added buffers,
# setup repair by sizing once the cells are legal
export POST_GLOBAL_PLACE_TCL             = $(TCD_FLOW)/common/stitch.tcl
export POST_RESIZE_TCL                   = $(TCD_FLOW)/common/connect.tcl
export POST_DETAIL_PLACE_TCL             = $(TCD_FLOW)/common/place_repair.tcl
export TCD_REPAIR_BUFFERING              = 0

# ============================================================================
# Clock tree and repair
# ============================================================================

export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export HOLD_SLACK_MARGIN      = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_MOVE_SEQUENCE    = unbuffer,sizedown,sizeup,swap
export POST_CTS_TCL           = $(TCD_FLOW)/common/cts.tcl

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(TCD_FLOW)/common/global_route.tcl

# Repair at global routing, by sizing and swaps as after the tree. In tile-9
# its resized cells sent the incremental route over capacity (GRT-0232); the
# placement of tile-15 leaves Metal3 at 46% and the repair routes, gaining
# about 0.25 ns on the router's parasitics.
export SKIP_INCREMENTAL_REPAIR = 0

# Fill without decap cells, which break the Metal1 rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export OR_SEED              = 7
