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

# Outline at the specification's 58% start, as wide as the top's two tile
# rows allow, (2,239.68 - 29.76) / 2 um, and as tall as whole rows at that
# start need: the floorplan check reads 57.9% of the core for the cells of
# the synthesized netlist, scan flops included (tile-20).
export DIE_AREA  ?= 0 0 1104.96 438.48
export CORE_AREA ?= 2.88 3.78 1102.08 434.70

export MAKE_TRACKS        = $(TCD_FLOW)/common/tracks.tcl
export FASTROUTE_TCL      = $(TCD_FLOW)/tcd_tile/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TCD_FLOW)/tcd_tile/floorplan.tcl
export PDN_TCL            = $(TCD_FLOW)/tcd_tile/pdn.tcl
export MIN_ROUTING_LAYER  = Metal1
export MAX_ROUTING_LAYER  = Metal4

# ============================================================================
# Placement
# ============================================================================

# The placement steps time setup with 0.30 ns more uncertainty, for the
# tree that is not yet built (place.sdc).
export PRE_GLOBAL_PLACE_TCL = $(TCD_FLOW)/tcd_tile/place.tcl
export PRE_RESIZE_TCL       = $(TCD_FLOW)/tcd_tile/resize.tcl
export PRE_DETAIL_PLACE_TCL = $(TCD_FLOW)/tcd_tile/place.sdc

# Global placement only: the south-west corner held to 40% over 150 x 150
# um, where the coefficient banks packed and overflowed in global routing
# after the tree (tile-19). In the 537.60 um wide tile a region at 55% for
# the survivor exchange at the west edge cured its packing, but in the wide
# tile the same region made the route worse (21,524 against 1,404 gcells,
# tile-19), so TCD_SURVIVOR_REGION (centre x and y as fractions of the
# core, density, width over height) is left unset.
export TCD_CORNER_BLOCKAGE = 150 150 0.4

# The placer finds 0.66 too low for the free area and takes 0.69. Its
# routability mode then raised the target to 0.92 and its timing mode kept
# 0.87, so that flip-flop clusters at the survivor exchange and the sample
# terms packed 95 to 107% of their 50 um bins, and the detailed router left
# 321 faults there after 22 passes (tile-21). With -routability_max_density
# 0.76 (below) the routability mode stops raising the target there and
# keeps its least congested step (0.84), and the timing mode leaves 0.80;
# the same tile then routes globally with 7% less demand (tile-22).
export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Timing weights up to 8 on the worst 30% of nets. With the placer's own
# weights the candidate paths ran from the tile's north end to the pin block
# and back; the tile then placed at -0.51 ns and overflowed global routing
# (tile-13), and with these at -0.23 ns with no overflow (tile-14).
export GLOBAL_PLACEMENT_ARGS  = -timing_driven_net_weight_max 8 -timing_driven_nets_percentage 30 \
                               -routability_max_density 0.76

# Scan chains by place after global placement, supplies of added buffers,
# setup repair by sizing once the cells are legal
export POST_GLOBAL_PLACE_TCL             = $(TCD_FLOW)/common/stitch.tcl
export POST_RESIZE_TCL                   = $(TCD_FLOW)/common/connect.tcl
export POST_DETAIL_PLACE_TCL             = $(TCD_FLOW)/common/place_repair.tcl
# A second round with buffering after the sizing round gains about 0.1 ns
# on the candidate outputs, whose last select drives the wire to the pin
# block (tile-18, tile-20).
export TCD_REPAIR_BUFFERING              = 1
# That round's rebuffer chains are taken out again (place_repair.tcl): in
# tile-20's outline c the worst candidate output ran through fourteen
# sg13g2_buf_1 rebuffer cells in series, 1.46 ns.
export TCD_REPAIR_STRIP_REBUFFERS        = 1

# ============================================================================
# Clock tree and repair
# ============================================================================

export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
# Left to choose, the tree builder took sg13g2_buf_16 for all 314 clock
# buffers, 14,243 um2 beside the flip-flop clusters of 16 that each clock
# gate drives (tile-21); with this list it takes sg13g2_buf_8, as in the top
# (section 7 of the specification).
export CTS_BUF_LIST           = sg13g2_buf_4 sg13g2_buf_8
export HOLD_SLACK_MARGIN      = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_MOVE_SEQUENCE    = unbuffer,sizedown,sizeup,swap
export POST_CTS_TCL           = $(TCD_FLOW)/common/cts.tcl

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(TCD_FLOW)/tcd_tile/global_route.tcl

# Repair at global routing, by sizing and swaps (SETUP_MOVE_SEQUENCE), with
# the global router's parasitics. Those read the tile 0.3 to 0.6 ns worse than
# the tree's placement estimate; the repair resized 684 cells and took the
# coefficient tails from -0.334 to -0.033 ns and the candidate outputs from
# -0.595 to -0.290 ns, and the incremental route after it ended with no
# overflow (tile-22). In the denser placement of tile-19 the incremental
# route stopped with GRT-0232 in three tries.
export SKIP_INCREMENTAL_REPAIR = 0

# Fill without decap cells, which break the Metal1 rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export OR_SEED              = 7
