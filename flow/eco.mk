# ----------------------------------------------------------------------------
# eco.mk : timing repair rounds on the routed levels
# ----------------------------------------------------------------------------

# Read after flow.mk. Each level's round reads the base variant's final
# database and writes the fill stage of its own variant, whose final report
# and GDS then come from the flow as usual. That report reads only the fill
# stage's database and constraints, so no earlier result is copied over.

ECO_VARIANT = eco
ECO_SCRIPT  = $(TCD_ROOT)/flow/common/eco.tcl

# The thread count is fixed, so that each rebuild repeats the round exactly.
ECO_CORES = 8

# The top's round also places buffers at its SRAM pins and bare ports
# (flow/common/eco_buffers.tcl), and gives the tile's inputs the gate area
# that its abstract lacks, so that the round's antenna repair sees the
# gates behind them (flow/common/eco.tcl). Diodes beside the tiles' inputs
# (flow/common/eco_diodes.tcl, make top-eco-round TOP_ECO_DIODES=1) are
# not part of it: one round cleared the strict antenna check's miss but
# broke slew and capacitance on two rerouted nets, and the other left the
# miss as it was (eco-4, eco-5 in runs/antenna-1.rst).
TOP_ECO_ARGS = TCD_ECO_SKIP_SETUP=1 TCD_ECO_BUFFERS=1 \
               TCD_ECO_BUFFERS_SCRIPT=$(TCD_ROOT)/flow/common/eco_buffers.tcl \
               TCD_ECO_BLOCK_GATE="tcd_tile 0.1807"
TOP_ECO_DIODES ?= 0
ifeq ($(TOP_ECO_DIODES),1)
  TOP_ECO_ARGS += TCD_ECO_DIODES=1 TCD_ECO_DIODES_SCRIPT=$(TCD_ROOT)/flow/common/eco_diodes.tcl
endif

TILE_ECO_RESULTS = $(TILE_WORK)/$(RESULTS)/tcd_tile/$(ECO_VARIANT)
TOP_ECO_RESULTS  = $(TOP_WORK)/$(RESULTS)/tcd_top/$(ECO_VARIANT)

.PHONY: tile-eco top-eco tile-eco-round top-eco-round

# The round, then the final report and GDS. The flow copies its final
# constraints from the routing stage, which this variant lacks, so they are
# copied from the fill stage. $(1) is the level's flow command, $(2) the base
# results and $(3) the round's results.
define eco_round
	$(1) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(ECO_VARIANT) TCD_ECO_SOURCE=$(2) $(4) \
	  RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(3)/6_1_fill.odb -a -f $(3)/6_1_fill.sdc
	$(1) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	cp $(3)/6_1_fill.sdc $(3)/6_final.sdc
endef

# The round alone, on the routed database as it stands
tile-eco: tile-final
	$(MAKE) --no-print-directory tile-eco-round

tile-eco-round:
	rm -f $(TILE_ECO_RESULTS)/6_1_fill.odb $(TILE_ECO_RESULTS)/6_1_fill.sdc
	$(call eco_round,$(TILE_ORFS),$(TILE_RESULTS),$(TILE_ECO_RESULTS))

top-eco: top-final
	$(MAKE) --no-print-directory top-eco-round

top-eco-round:
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(call eco_round,$(TOP_ORFS),$(TOP_RESULTS),$(TOP_ECO_RESULTS),$(TOP_ECO_ARGS))
