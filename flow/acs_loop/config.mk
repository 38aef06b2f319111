# ----------------------------------------------------------------------------
# config.mk : decision loop flow settings
# ----------------------------------------------------------------------------

# The decision loop is placed alone at the slow corner, ahead of the rest of
# the top, to measure the top's critical path from its real RTL.
export TCD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TCD_FLOW := $(TCD_ROOT)/flow

export DESIGN_NAME     = tcd_acs_loop
export DESIGN_NICKNAME = tcd_acs_loop
export PLATFORM        = ihp-sg13g2

# ============================================================================
# Sources and constraints
# ============================================================================

export VERILOG_FILES = $(addprefix $(TCD_ROOT)/rtl/,tcd_pkg.sv tcd_clock_gate.sv tcd_bank.sv \
                         tcd_select.sv tcd_bm4d.sv tcd_acs.sv) \
                       $(TCD_FLOW)/acs_loop/tcd_acs_loop.sv

# Up to the clock tree the loop is timed with the placement model, which adds
# the clock difference that sign-off measured on the loop's worst path
# (placement_model.sdc). PLACEMENT_MODEL = 0 leaves it out. The tree stage
# reads the plain constraints again (flow/common/cts.tcl).
PLACEMENT_MODEL     ?= 1
export SDC_FILE      = $(TCD_FLOW)/acs_loop/$(if $(filter 1,$(PLACEMENT_MODEL)),placement_model.sdc,tcd_acs_loop.sdc)
export TCD_SDC_FILE  = $(TCD_FLOW)/acs_loop/tcd_acs_loop.sdc

export ABC_CLOCK_PERIOD_IN_PS = 7270

# ============================================================================
# Libraries and corners
# ============================================================================

export PLATFORM_LIB   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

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

# The core is sized from synthesis without its buffers, which the floorplan
# removes: 263,020 um2 of cells fill 60% of a 662.40 x 665.28 um core.
export DIE_AREA  = 0 0 697.92 703.08
export CORE_AREA = 17.76 18.90 680.16 684.18

export MAKE_TRACKS       = $(TCD_FLOW)/common/tracks.tcl
export FASTROUTE_TCL     = $(TCD_FLOW)/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL        = $(TCD_FLOW)/common/connect.tcl

# ============================================================================
# Clock tree and repair
# ============================================================================

export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export HOLD_SLACK_MARGIN      = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TCD_FLOW)/common/cts.tcl
