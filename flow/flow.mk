# ----------------------------------------------------------------------------
# flow.mk : synthesis and placement of the tile and the top
# ----------------------------------------------------------------------------

TCD_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
SIGNOFF   ?= signoff

TCD_BUILD = $(TCD_ROOT)/build/flow
# The flow's own makefile is not safe to run in parallel, so each call of it
# runs alone even when CI runs the checks side by side.
ORFS      = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) NUM_CORES=4
RESULTS   = results/ihp-sg13g2
CHECK_RUN = $(OPENROAD) -no_init -exit

STDCELL_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ============================================================================
# Tile
# ============================================================================

TILE_WORK    = $(TCD_BUILD)/tcd_tile
TILE_RESULTS = $(TILE_WORK)/$(RESULTS)/tcd_tile/base
TILE_ORFS    = $(ORFS) DESIGN_CONFIG=$(TCD_ROOT)/flow/tcd_tile/config.mk WORK_HOME=$(TILE_WORK)

.PHONY: tile-synth tile-place tile-final tile-views

tile-synth:
	$(TILE_ORFS) synth

# Placement ends with a round of setup repair by sizing (place_repair.tcl).
tile-place:
	$(TILE_ORFS) place

# Clock tree, routing, fill and GDS. Detailed routing is most of the run, so
# this target takes eight threads.
tile-final: tile-place
	$(TILE_ORFS) NUM_CORES=8 cts route finish

# The top reads the tile through its abstract, from the routed tile unless
# TILE_VIEW_STAGE names an earlier database. Each timing view is written in a
# session of its own, since a session with several corners gives the fast
# view the slow clock-to-output. The views' constraints leave out the clock
# port's driving cell, which would otherwise enter every arc. Each library is
# renamed after its corner, so that all can be loaded together. The routed
# tile's extracted parasitics go with its database, since without them the
# abstract step estimates wires from placement (arcs up to 0.24 ns fast at
# typical against the extracted ones).
TILE_VIEW_STAGE ?= 6_final
TILE_VIEW_NAME   = $(firstword $(subst _, ,$(TILE_VIEW_STAGE)))_9_views

tile-views: $(if $(filter 6_final,$(TILE_VIEW_STAGE)),tile-final,tile-place)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TILE_RESULTS)/tcd_tile_slow.lib

# The views are written again only when the tile's database is newer, since
# the top's flow counts the tile's LEF and Liberty among the inputs of its
# synthesis and floorplan, and would start again from there. The slow view
# comes last, so that it stands only once every view was written.
$(TILE_RESULTS)/tcd_tile_slow.lib: $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb
	cp $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb $(TILE_RESULTS)/$(TILE_VIEW_NAME).odb
	if [ -f $(TILE_RESULTS)/$(TILE_VIEW_STAGE).spef ]; then \
	  cp $(TILE_RESULTS)/$(TILE_VIEW_STAGE).spef $(TILE_RESULTS)/$(TILE_VIEW_NAME).spef; \
	else rm -f $(TILE_RESULTS)/$(TILE_VIEW_NAME).spef; fi
	sed '/set_driving_cell.*get_ports {clk}/d' $(TILE_RESULTS)/$(TILE_VIEW_STAGE).sdc > $(TILE_RESULTS)/$(TILE_VIEW_NAME).sdc
	rm -f $@
	for corner in typ fast slow; do \
	  $(TILE_ORFS) ABSTRACT_SOURCE=$(TILE_VIEW_NAME) CORNERS=$$corner do-generate_abstract || { rm -f $@; exit 1; }; \
	  sed -i "1s/^library (tcd_tile)/library (tcd_tile_$$corner)/" $(TILE_RESULTS)/tcd_tile_$$corner.lib; \
	done

# ============================================================================
# Top
# ============================================================================

TOP_WORK    = $(TCD_BUILD)/tcd_top
TOP_RESULTS = $(TOP_WORK)/$(RESULTS)/tcd_top/base
# The database that sign-off judges, the project's scripts read and the
# hand-off writes from: the top's repair round on its routed database
# (flow/eco.mk), written as a variant of its own.
TOP_SIGNED  = $(TOP_WORK)/$(RESULTS)/tcd_top/eco
TOP_ORFS    = $(ORFS) DESIGN_CONFIG=$(TCD_ROOT)/flow/tcd_top/config.mk WORK_HOME=$(TOP_WORK) \
              TILE_VIEWS=$(TILE_RESULTS)

.PHONY: top-synth top-place top-final flow-place

# The synthesized netlist needs no tile views; the tile is then a black box.
top-synth:
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v

top-place: tile-views
	$(TOP_ORFS) place

# The top's detailed route is most of its run, so routing takes twelve
# threads; its passes came out the same on six, eight and twelve threads
# (top-19, top-20). The tree's step keeps the three threads on which its
# result was built and measured (top-20).
top-final: top-place
	$(TOP_ORFS) NUM_CORES=3 cts
	$(TOP_ORFS) NUM_CORES=12 route finish

flow-place: tile-place top-place

# ============================================================================
# Checks
# ============================================================================

.PHONY: ci-flow check-floorplan check-floorplan-final check-floorplan-case early-tile early-top

# The tile through global placement, in a build folder of its own. The timer
# reports names that match nothing as STA warnings, which are counted here.
CI_WORK    = $(TCD_BUILD)/ci/tcd_tile
CI_RESULTS = $(CI_WORK)/$(RESULTS)/tcd_tile/base

# The tile's outline is derived at the specification's 58% start
# (flow/tcd_tile/config.mk), which the checks in CI hold it to.
TILE_START_TARGET = 58

ci-flow:
	$(TILE_ORFS) WORK_HOME=$(CI_WORK) 3_3_place_gp
	for mode in func shift; do \
	  CHECK_ODB=$(CI_RESULTS)/3_3_place_gp.odb CHECK_LIBS="$(STDCELL_SLOW)" TCD_ROOT=$(TCD_ROOT) \
	  CHECK_SDC=$(TCD_ROOT)/constraints/tcd_tile.$$mode.sdc \
	    $(CHECK_RUN) $(TCD_ROOT)/scripts/check_flow.tcl > $(CI_RESULTS)/check_flow.$$mode.log 2>&1; \
	  status=$$?; cat $(CI_RESULTS)/check_flow.$$mode.log; \
	  if [ $$status -ne 0 ]; then exit 1; fi; \
	  if grep -E 'STA-[0-9]+\].*(not found|no valid objects)' $(CI_RESULTS)/check_flow.$$mode.log; then \
	    echo "ci-flow: tcd_tile.$$mode.sdc names objects that do not exist"; exit 1; \
	  fi; \
	done
	CHECK_LEVEL=tile CHECK_STITCHED=1 CHECK_ODB=$(CI_RESULTS)/3_3_place_gp.odb CHECK_START_TARGET=$(TILE_START_TARGET) \
	  $(CHECK_RUN) $(TCD_ROOT)/scripts/check_floorplan.tcl

# Floorplan and scan targets on the placed levels
check-floorplan:
	CHECK_LEVEL=tile CHECK_STITCHED=1 CHECK_ODB=$(TILE_RESULTS)/3_place.odb \
	  $(CHECK_RUN) $(TCD_ROOT)/scripts/check_floorplan.tcl
	CHECK_LEVEL=top CHECK_ODB=$(TOP_RESULTS)/3_place.odb \
	  $(CHECK_RUN) $(TCD_ROOT)/scripts/check_floorplan.tcl

# The same targets on the final databases. Both levels are checked even when
# the first fails, and the target fails if either did.
check-floorplan-final:
	@failed=""; \
	CHECK_LEVEL=tile CHECK_STITCHED=1 CHECK_ODB=$(TILE_RESULTS)/6_final.odb \
	  $(CHECK_RUN) $(TCD_ROOT)/scripts/check_floorplan.tcl || failed="$$failed tile"; \
	CHECK_LEVEL=top CHECK_ODB=$(TOP_SIGNED)/6_final.odb \
	  $(CHECK_RUN) $(TCD_ROOT)/scripts/check_floorplan.tcl || failed="$$failed top"; \
	if [ -n "$$failed" ]; then echo "check-floorplan-final: failed on$$failed"; exit 1; fi; \
	echo "check-floorplan-final: PASS"

# A tile whose clock pin was moved to the north edge must fail the check. Any
# placed tile serves, the one of ci-flow too.
CASE_ODB ?= $(firstword $(wildcard $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_3_place_gp.odb))

check-floorplan-case:
	CHECK_LEVEL=tile CHECK_STITCHED=1 CHECK_ODB=$(CASE_ODB) CHECK_START_TARGET=$(TILE_START_TARGET) \
	CHECK_CASE=$(TCD_ROOT)/tests/cases/floorplan_clock_pin_north.tcl \
	  $(CHECK_RUN) $(TCD_ROOT)/scripts/check_floorplan.tcl > $(TILE_WORK)/check_floorplan_case.log 2>&1; \
	status=$$?; cat $(TILE_WORK)/check_floorplan_case.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-case: the moved pin passed"; exit 1; fi; \
	grep -q '^FAIL pin_sides' $(TILE_WORK)/check_floorplan_case.log || { echo "check-floorplan-case: pin_sides did not fail"; exit 1; }; \
	echo "check-floorplan-case: the moved pin was caught"

# Constraints and taps of each placed level
early-tile:
	cd $(TCD_ROOT) && $(SIGNOFF) run signoff/tcd_tile.toml --early $(TILE_RESULTS)/3_place.odb \
	  --out $(TCD_ROOT)/build/signoff/tcd_tile.early

early-top:
	cd $(TCD_ROOT) && $(SIGNOFF) run signoff/tcd_top.toml --early $(TOP_RESULTS)/3_place.odb \
	  --out $(TCD_ROOT)/build/signoff/tcd_top.early

# ============================================================================
# Pictures for the run records
# ============================================================================

# The flow's final image of each level, scaled down for runs/. RUN and
# TILE_RUN name the top's and the tile's records, for example RUN=top-12
# TILE_RUN=tile-10.
TILE_REPORTS = $(TILE_WORK)/reports/ihp-sg13g2/tcd_tile/base
TOP_REPORTS  = $(TOP_WORK)/reports/ihp-sg13g2/tcd_top/eco

.PHONY: pictures

pictures:
	test -n "$(RUN)" -a -n "$(TILE_RUN)"
	if [ -f $(TILE_REPORTS)/final_all.webp.png ]; then \
	  convert $(TILE_REPORTS)/final_all.webp.png -resize 400x -colors 32 $(TCD_ROOT)/runs/$(TILE_RUN)_final.png; fi
	if [ -f $(TOP_REPORTS)/final_all.webp.png ]; then \
	  convert $(TOP_REPORTS)/final_all.webp.png -resize 700x -colors 64 $(TCD_ROOT)/runs/$(RUN)_final.png; fi

# The top's placement by group, for the run records: make place-picture RUN=top-14
.PHONY: place-picture tile-place-picture

place-picture:
	test -n "$(RUN)"
	$(OPENROAD) -python -exit $(TCD_ROOT)/scripts/placement_dump.py $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placement.tsv
	klayout -zz -r $(TCD_ROOT)/scripts/placement_picture.py -rd tsv=$(TOP_WORK)/placement.tsv \
	  -rd png=$(TCD_ROOT)/runs/$(RUN)_place.png -rd width=700

# The tile's placement by register bank: make tile-place-picture RUN=tile-19
tile-place-picture:
	test -n "$(RUN)"
	$(OPENROAD) -python -exit $(TCD_ROOT)/scripts/placement_dump.py $(TILE_RESULTS)/3_place.odb $(TILE_WORK)/placement.tsv
	klayout -zz -r $(TCD_ROOT)/scripts/placement_picture.py -rd tsv=$(TILE_WORK)/placement.tsv \
	  -rd png=$(TCD_ROOT)/runs/$(RUN)_place.png -rd width=400
