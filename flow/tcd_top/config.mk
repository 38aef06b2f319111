# ----------------------------------------------------------------------------
# config.mk : decoder top flow settings
# ----------------------------------------------------------------------------

export TCD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TCD_FLOW := $(TCD_ROOT)/flow

export DESIGN_NAME     = tcd_top
export DESIGN_NICKNAME = tcd_top
export PLATFORM        = ihp-sg13g2

# ============================================================================
# Sources and constraints
# ============================================================================

# The top's file list is the one in the design description. The tile and the
# SRAM are read as black boxes from their Liberty views.
export VERILOG_FILES ?= $(addprefix $(TCD_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TCD_ROOT)/design.json))
export SDC_FILE       = $(TCD_ROOT)/constraints/tcd_top.flow.sdc
export TCD_SDC_FILE   = $(SDC_FILE)

# The flow's constraints source the functional ones, so the clock for ABC is
# given here.
export ABC_CLOCK_PERIOD_IN_PS = 7270

# ============================================================================
# Libraries, macros and corners
# ============================================================================

# The tile's abstract and timing views come from its own placed build. Before
# they exist the top can still be synthesized, with the tile a black box.
TILE_VIEWS ?= $(TCD_ROOT)/build/flow/tcd_tile/results/ihp-sg13g2/tcd_tile/base
SRAM_VIEWS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM        = RM_IHPSG13_1P_256x32_c2_bm_bist

ifneq ($(wildcard $(TILE_VIEWS)/tcd_tile_slow.lib),)
  TILE_LEF  = $(TILE_VIEWS)/tcd_tile.lef
  TILE_SLOW = $(TILE_VIEWS)/tcd_tile_slow.lib
  TILE_FAST = $(TILE_VIEWS)/tcd_tile_fast.lib
  TILE_GDS  = $(wildcard $(TILE_VIEWS)/6_final.gds)
else
  export SYNTH_BLACKBOXES = tcd_tile
endif

export PLATFORM_LIB    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef $(TILE_LEF)
export ADDITIONAL_GDS  = $(SRAM_VIEWS)/gds/$(SRAM).gds $(TILE_GDS)
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE_SLOW)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE_SLOW)
export FAST_LIB_FILES  = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE_FAST)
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

# Outline at 1.6:1 from four 537.60 um tiles with 29.76 um channels. The
# strip's core below them is 529.20 um tall, where 490,000 um2 of the top's
# own cells with scan flops fill 58% of the area left by the SRAMs and their
# halos.
export DIE_AREA  ?= 0 0 2259.84 1413.72
export CORE_AREA ?= 10.08 11.34 2249.76 1402.38

export MAKE_TRACKS        = $(TCD_FLOW)/common/tracks.tcl
export FASTROUTE_TCL      = $(TCD_FLOW)/common/fastroute.tcl
export POST_FLOORPLAN_TCL   = $(TCD_FLOW)/tcd_top/floorplan.tcl
export MACRO_PLACE_HALO     = 10 10
export POST_MACRO_PLACE_TCL = $(TCD_FLOW)/tcd_top/keepouts.tcl
export PDN_TCL            = $(TCD_FLOW)/tcd_top/pdn.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.65

# Placement and its repair see the tree and the routed wires through a
# model (runs/model-1.rst): the long nets' extracted resistance and
# capacitance per estimated um, and extra setup uncertainty for the derates
# and skew of the tree, by the capture pins' kind.
export PRE_GLOBAL_PLACE_TCL        = $(TCD_FLOW)/common/place_model.tcl
export PRE_RESIZE_TCL              = $(TCD_FLOW)/common/place_model.tcl
export TCD_MODEL_WIRE_RC           = 1.33e-3 2.44e-4
export TCD_MODEL_SETUP_UNCERTAINTY = 0.43
export TCD_MODEL_PIN_UNCERTAINTY   = *u_gate/CLK 0.92 u_select.g_pair*.u_candidate.q*/CLK 0.46 u_tile*/clk 0.60 u_acs.*_DFF_*/CLK 0.22
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# After global placement the ACS loop's registers are drawn toward the hub
# and placement runs again around them, cells left over a tile are set on
# the strip's edge, the enable's spine is built and the scan chains are
# stitched by place. Then supplies of added buffers, and setup repair by
# sizing once the cells are legal. Without the drawing the loop's registers
# spread over 1,230 um of the strip and the loop placed 0.8 ns worse (top-25);
# at 0.5 they held 560 um (top-23).
export POST_GLOBAL_PLACE_TCL             = $(TCD_FLOW)/tcd_top/post_global_place.tcl
export TCD_LOOP_SCALE                    = 0.6
export TCD_LOOP_THREADS                  = 3
export POST_RESIZE_TCL                   = $(TCD_FLOW)/common/connect.tcl
export POST_DETAIL_PLACE_TCL             = $(TCD_FLOW)/common/place_repair.tcl

# Legalization may move a cell up to 600 um across and 400 um up, since a
# few of the south pairs' feeder flops land in the channel between tiles 2
# and 3, where the rows are full, and the default reach of 100 rows stopped
# the step (DPL-0036, top-24).
export DETAIL_PLACEMENT_ARGS = -max_displacement {600 400}
export TCD_REPAIR_BUFFERING              = 1

# The buffering round's rebuffer chains are taken out again and the sizing
# round repeated (place_repair.tcl): in top-26 they cost the loop 0.4 ns.
export TCD_REPAIR_STRIP_REBUFFERS        = 1

# Each synchronized reset gets a buffer tree of its own after global
# placement (reset_tree.tcl), eight loads a buffer as the Liberty's fanout
# limit allows; repair's own tree for the core reset was eleven levels of
# sg13g2_buf_1 and missed recovery by 1.8 ns after the tree (top-23).
export TCD_RESET_STAGES       = reset_core u_reset_sync.held$$_DFF_P_ reset_ring u_ring.u_ring_reset_sync.stage2$$_DFF_PN0_
export TCD_RESET_FANOUT       = 8
export TCD_RESET_LEAF_BUFFER  = sg13g2_buf_4
export TCD_RESET_TRUNK_BUFFER = sg13g2_buf_8
export TCD_RESET_ROOT_BUFFER  = sg13g2_buf_16

# test_mode's loads hang on a buffer at the port and one leaf buffer for
# each eight loads (test_mode_tree.tcl).
export TCD_TEST_MODE_ROOT_BUFFER = sg13g2_buf_8
export TCD_TEST_MODE_LEAF_BUFFER = sg13g2_buf_4

# The tiles' enable pins hang on a trunk of their own from the port buffer,
# a buffer every 250 um, and the top's own gates on one buffer beside it.
export TCD_ENABLE_BUFFER  = sg13g2_buf_8
export TCD_ENABLE_SPACING = 250

# ============================================================================
# Clock tree and repair
# ============================================================================

export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export HOLD_SLACK_MARGIN      = 0.05

# Left to choose, the tree builder took sg13g2_buf_16 for every clock buffer
# and delay buffer. Below tile 2's pin block, where the loop's gated branches
# meet, they filled 12% of the rows and took the strip's top edge from 77% at
# placement to 97% with the tree, where the detailed router's last faults
# lay. With the tree built from sg13g2_buf_4 and sg13g2_buf_8 that patch
# holds 88%, and the router starts from 23,991 violations instead of 25,710
# (top-20).
export CTS_BUF_LIST           = sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TCD_FLOW)/tcd_top/pre_cts.tcl
# Height of the channel between tiles 2 and 3, from the core's south edge,
# left open to cells before the tree (channel.tcl)
export TCD_CHANNEL_CELLS      = 120
export TCD_HUB_CLOCK_BUFFER   = sg13g2_buf_8
export POST_CTS_TCL           = $(TCD_FLOW)/tcd_top/cts.tcl

# Each tile's clock pin gets its own branch from the root, a buffer every
# 250 um, which reaches the pins at 0.76 to 1.05 ns at the slow corner. The
# balance after the tree then delays each early gated branch to the latest
# one (3.23 ns), and each tile pin to the top registers' mean less the
# tile's insertion delay, about 1.8 ns. Its pads are sg13g2_buf_2, which add
# 0.100 ns each beside their load and 0.106 ns once legalized.
export TCD_TILE_CLOCK_SPACING = 250

# Each SRAM's clock pin gets a buffer of its own 12 um outside the macro's
# edge, past its 10 um halo (sram_clocks.tcl).
export TCD_SRAM              = $(SRAM)
export TCD_SRAM_CLOCK_BUFFER = sg13g2_buf_4
export TCD_SRAM_CLOCK_OFFSET = 12

# After the tree, every bare input port gets a buffer and fanout is repaired
# to the Liberty's limit (port_buffers.tcl).
export TCD_PORT_BUFFER = sg13g2_buf_2
export TCD_MAX_FANOUT  = 8
export TCD_BALANCE_BUFFER     = sg13g2_buf_2
export TCD_BALANCE_STEP       = 0.10
export TCD_BALANCE_ROUNDS     = 3

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(TCD_FLOW)/tcd_top/global_route.tcl

# No setup repair at global routing: its resized cells sent the tile's
# incremental global route over capacity (GRT-0232, tile-9), where the full
# route had no overflow. Setup is repaired after the tree, and hold again on
# the routed wires (hold_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TCD_FLOW)/tcd_top/hold_repair.tcl

# Nets that share a name with an instance are renamed before the final
# netlist and parasitics are written (final_names.tcl).
export PRE_FINAL_REPORT_TCL = $(TCD_FLOW)/common/final_names.tcl

# Fill without decap cells, which break the Metal1 rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export OR_SEED              = 7
