# ----------------------------------------------------------------------------
# hierarchy.mk : flat timing and clock skew of top and tiles
# ----------------------------------------------------------------------------

# Read after flow.mk, whose result folders it uses. Each corner is timed in an
# sta session of its own, with the gates and parasitics of both levels.

STA          ?= sta
HIER_OUT     ?= $(TCD_ROOT)/build/hierarchy
HIER_STAGE   ?= 6_final
HIER_CORNERS  = slow fast
HIER_SDC      = $(TCD_ROOT)/constraints/tcd_top.func.sdc

# Drivers or loads allowed without parasitics, each listed in the log
HIER_UNANNOTATED_MAX ?= 5

.PHONY: flat-timing clock-skew flat-timing-case clock-skew-case

# ============================================================================
# Inputs
# ============================================================================

# The routed levels give their netlists, SPEF and DEF: the top's from its
# repair round (TOP_SIGNED), the tile's from its routed database. An earlier stage, such as
# HIER_STAGE=3_place, gives netlists written from its databases and no SPEF,
# and every figure is then marked as a placement estimate.
ifeq ($(HIER_STAGE),6_final)
  HIER_TOP_NETLIST  ?= $(TOP_SIGNED)/6_final.v
  HIER_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
  HIER_TOP_SPEF     ?= $(TOP_SIGNED)/6_final.spef
  HIER_TILE_SPEF    ?= $(TILE_RESULTS)/6_final.spef
  HIER_TOP_DEF      ?= $(TOP_SIGNED)/6_final.def
  HIER_TILE_DEF     ?= $(TILE_RESULTS)/6_final.def
  HIER_ESTIMATE      = 0
  HIER_NETLISTS      =
else
  HIER_TOP_NETLIST  ?= $(HIER_OUT)/$(HIER_STAGE)/tcd_top.v
  HIER_TILE_NETLIST ?= $(HIER_OUT)/$(HIER_STAGE)/tcd_tile.v
  HIER_ESTIMATE      = 1
  HIER_NETLISTS      = $(HIER_TOP_NETLIST) $(HIER_TILE_NETLIST)
endif

define write_netlist
	mkdir -p $(@D)
	echo 'read_db $<'     > $@.tcl
	echo 'write_verilog $@' >> $@.tcl
	$(OPENROAD) -threads 1 -no_init -exit $@.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
endef

$(HIER_OUT)/$(HIER_STAGE)/tcd_top.v: $(TOP_RESULTS)/$(HIER_STAGE).odb
	$(write_netlist)

$(HIER_OUT)/$(HIER_STAGE)/tcd_tile.v: $(TILE_RESULTS)/$(HIER_STAGE).odb
	$(write_netlist)

HIER_RUN = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) HIER_SDC=$(HIER_SDC) \
           HIER_TOP_NETLIST=$(HIER_TOP_NETLIST) HIER_TILE_NETLIST=$(HIER_TILE_NETLIST) \
           HIER_TOP_SPEF=$(HIER_TOP_SPEF) HIER_TILE_SPEF=$(HIER_TILE_SPEF) \
           HIER_TOP_DEF=$(HIER_TOP_DEF) HIER_TILE_DEF=$(HIER_TILE_DEF) \
           HIER_ESTIMATE=$(HIER_ESTIMATE) HIER_UNANNOTATED_MAX=$(HIER_UNANNOTATED_MAX)

# ============================================================================
# Flat timing
# ============================================================================

# Setup and hold must be met at both corners. The summary line of each corner
# is judged here, and a session that ends without one did not run.
flat-timing: $(HIER_NETLISTS)
	@mkdir -p $(HIER_OUT); missed=0; \
	for corner in $(HIER_CORNERS); do \
	  log=$(HIER_OUT)/flat_timing.$$corner.log; \
	  $(HIER_RUN) HIER_OUT=$(HIER_OUT) HIER_CORNER=$$corner \
	    $(STA) -no_init -no_splash -exit $(TCD_ROOT)/scripts/flat_timing.tcl > $$log 2>&1; \
	  status=$$?; grep -v '^Warning' $$log; echo "$$(grep -c '^Warning' $$log) warnings in $$log"; \
	  summary=$$(grep "^flat_timing $$corner " $$log); \
	  if [ $$status -ne 0 ] || [ -z "$$summary" ]; then echo "flat-timing: the $$corner corner did not run"; exit 1; fi; \
	  case "$$summary" in *" result=met "*) ;; *) missed=1 ;; esac; \
	done; \
	if [ $(HIER_ESTIMATE) = 1 ]; then \
	  echo "flat-timing: placement estimate from $(HIER_STAGE), no SPEF, slack $$([ $$missed = 0 ] && echo met || echo missed), not a sign-off figure"; \
	  exit $$missed; \
	fi; \
	if [ $$missed -ne 0 ]; then echo "flat-timing: FAIL, slack missed"; exit 1; fi; \
	echo "flat-timing: PASS"

# The tile's SPEF read in place of the top's must be refused. Most of the
# top's drivers then have no parasitics, although read_spef only warns. The
# case reads SPEF at any HIER_STAGE, so it needs the routed tile.
flat-timing-case: $(HIER_NETLISTS)
	@mkdir -p $(HIER_OUT)/case; log=$(HIER_OUT)/case/flat_timing.slow.log; \
	$(HIER_RUN) HIER_OUT=$(HIER_OUT)/case HIER_CORNER=slow HIER_ESTIMATE=0 HIER_TOP_SPEF=$(HIER_TILE_SPEF) \
	  $(STA) -no_init -no_splash -exit $(TCD_ROOT)/scripts/flat_timing.tcl > $$log 2>&1; \
	status=$$?; grep -v '^Warning' $$log; echo "$$(grep -c '^Warning' $$log) warnings in $$log"; \
	if [ $$status -eq 0 ] || grep -q '^flat_timing slow ' $$log; then echo "flat-timing-case: the wrong SPEF was timed"; exit 1; fi; \
	grep -q '^CANNOT RUN flat_timing: .* lack parasitics' $$log || { echo "flat-timing-case: failed for another reason"; exit 1; }; \
	echo "flat-timing-case: the wrong SPEF was refused"

# ============================================================================
# Clock skew and insertion delay
# ============================================================================

clock-skew: $(HIER_NETLISTS)
	@mkdir -p $(HIER_OUT); failed=0; \
	for corner in $(HIER_CORNERS); do \
	  log=$(HIER_OUT)/clock_skew.$$corner.log; \
	  $(HIER_RUN) HIER_OUT=$(HIER_OUT) HIER_CORNER=$$corner \
	    $(STA) -no_init -no_splash -exit $(TCD_ROOT)/scripts/clock_skew.tcl > $$log 2>&1; \
	  status=$$?; grep -v '^Warning' $$log; echo "$$(grep -c '^Warning' $$log) warnings in $$log"; \
	  summary=$$(grep "^clock_skew $$corner " $$log); \
	  if [ -z "$$summary" ] || { [ $$status -ne 0 ] && [ $$status -ne 1 ]; }; then echo "clock-skew: the $$corner corner did not run"; exit 1; fi; \
	  case "$$summary" in *" result=PASS "*) ;; *) failed=1 ;; esac; \
	done; \
	if [ $(HIER_ESTIMATE) = 1 ]; then \
	  echo "clock-skew: placement estimate from $(HIER_STAGE), no SPEF, limits $$([ $$failed = 0 ] && echo met || echo missed), not a sign-off figure"; \
	  exit $$failed; \
	fi; \
	if [ $$failed -ne 0 ]; then echo "clock-skew: FAIL"; exit 1; fi; \
	echo "clock-skew: PASS"

# One register of u_tile3 clocked late must fail the skew, and must be the
# latest register reported.
clock-skew-case: $(HIER_NETLISTS)
	@mkdir -p $(HIER_OUT)/case; log=$(HIER_OUT)/case/clock_skew.slow.log; \
	$(HIER_RUN) HIER_OUT=$(HIER_OUT)/case HIER_CORNER=slow \
	  HIER_CASE=$(TCD_ROOT)/tests/cases/clock_skew_late_register.tcl \
	  $(STA) -no_init -no_splash -exit $(TCD_ROOT)/scripts/clock_skew.tcl > $$log 2>&1; \
	status=$$?; grep -v '^Warning' $$log; \
	late=$$(sed -n 's/^late register: \([^ ]*\) .*/\1/p' $$log); \
	if [ -z "$$late" ] || ! grep -q '^clock_skew slow ' $$log; then echo "clock-skew-case: the case did not run"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q '^clock_skew slow .* result=FAIL ' $$log; then echo "clock-skew-case: the late register passed"; exit 1; fi; \
	grep -q '^FAIL skew' $$log || { echo "clock-skew-case: skew did not fail"; exit 1; }; \
	grep -qxF "latest register:   $$late" $$log || { echo "clock-skew-case: $$late is not the latest register"; exit 1; }; \
	echo "clock-skew-case: the late register was caught"
