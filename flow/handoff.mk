# ----------------------------------------------------------------------------
# handoff.mk : views of the tile and the top for chip integration
# ----------------------------------------------------------------------------

# Read after flow.mk, whose result folders it uses. Every view is written
# from a level's final database, each timing view and each extraction in a
# session of its own with one corner loaded.

HANDOFF              ?= $(TCD_ROOT)/build/handoff
HANDOFF_TILE_RESULTS ?= $(TILE_RESULTS)
HANDOFF_TOP_RESULTS  ?= $(TOP_SIGNED)
HANDOFF_CORNERS       = slow typ fast
HANDOFF_MODES         = func shift

STA     ?= sta
KLAYOUT ?= klayout

TILE_HANDOFF = $(HANDOFF)/tcd_tile
TOP_HANDOFF  = $(HANDOFF)/tcd_top

HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -threads 1 -exit
HANDOFF_STA      = $(STA) -no_init -no_splash -exit
HANDOFF_KLAYOUT  = $(KLAYOUT) -b -r

# ============================================================================
# Libraries and abstracts
# ============================================================================

HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_SRAM     = RM_IHPSG13_1P_256x32_c2_bm_bist

# The SRAM's fast view is characterized at -55 C, the cells' at -40 C.
HANDOFF_CELLS_slow = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_CELLS_typ  = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HANDOFF_CELLS_fast = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_SRAM_slow  = $(HANDOFF_SRAM_KIT)/lib/$(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_SRAM_typ   = $(HANDOFF_SRAM_KIT)/lib/$(HANDOFF_SRAM)_typ_1p20V_25C.lib
HANDOFF_SRAM_fast  = $(HANDOFF_SRAM_KIT)/lib/$(HANDOFF_SRAM)_fast_1p32V_m55C.lib

HANDOFF_CELL_LEFS = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef
HANDOFF_ANTENNA_LEFS = $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef

# ============================================================================
# Views of a level
# ============================================================================

# The names of a level's views, given its folder and name
handoff_views = $(1)/$(2).gds $(1)/$(2).lef $(1)/$(2).v \
                $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).spef $(1)/$(2)_$(corner).lib) \
                $(foreach mode,$(HANDOFF_MODES),$(1)/$(2).$(mode).sdc)

handoff_reports = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)/reports/$(2).$(mode).$(corner).rpt))

# Mode and corner of a report, from its stem MODE.CORNER
report_mode   = $(firstword $(subst ., ,$*))
report_corner = $(lastword $(subst ., ,$*))

# A tool session into its log. A failed session shows the log's end and
# leaves no target behind.
define handoff_session
	mkdir -p $(dir $(2))
	$(1) > $(2) 2>&1 || { tail -n 20 $(2); rm -f $@; exit 1; }
endef

# A timing session reads the netlist, the corner's libraries and model, its
# SPEF and the mode's SDC. Any warning of the timer, such as a name in the
# SPEF or the SDC that matches nothing, fails it as an error would. Only the
# note that clk and ring_clk share no period is expected, since in func they
# are asynchronous and their crossings are bounded by set_max_delay.
HANDOFF_EXPECTED = Warning 1010: No common period was found between clocks clk and ring_clk.

define handoff_timing
	mkdir -p $(@D) $(5)/work
	HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) HANDOFF_LIBS="$(4)" \
	HANDOFF_VIEW=$(5)/$(1)_$(2).lib HANDOFF_NETLIST=$(5)/$(1).v HANDOFF_SPEF=$(5)/$(1)_$(2).spef \
	HANDOFF_SDC=$(5)/$(1).$(3).sdc HANDOFF_REPORT=$@ \
	  $(HANDOFF_STA) $(TCD_ROOT)/scripts/handoff_timing.tcl > $(5)/work/timing.$(3).$(2).log 2>&1; \
	status=$$?; log=$(5)/work/timing.$(3).$(2).log; \
	if [ $$status -ne 0 ] || ! grep -q '^handoff_timing $(1) $(2) $(3) ' $$log; then \
	  tail -n 20 $$log; rm -f $@; echo "$(1) $(2) $(3): the timing session failed"; exit 1; \
	fi; \
	if grep -E '^(Warning|Error)' $$log | grep -vxF '$(HANDOFF_EXPECTED)'; then \
	  rm -f $@; echo "$(1) $(2) $(3): the views do not match, see $$log"; exit 1; \
	fi
endef

.PHONY: handoff handoff-tile handoff-top handoff-case handoff-case-lef handoff-case-timing handoff-case-gds

# The levels' flows run first unless other result folders are named
HANDOFF_FLOW = $(if $(filter $(TILE_RESULTS),$(HANDOFF_TILE_RESULTS)),tile-final) \
               $(if $(filter $(TOP_SIGNED),$(HANDOFF_TOP_RESULTS)),top-eco)

handoff: $(HANDOFF_FLOW)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-tile handoff-top

# ============================================================================
# Tile
# ============================================================================

handoff-tile: $(call handoff_views,$(TILE_HANDOFF),tcd_tile) $(TILE_HANDOFF)/reports/summary.txt \
              $(TILE_HANDOFF)/work/read_lef.log $(TILE_HANDOFF)/work/read_gds.log
	cat $(TILE_HANDOFF)/reports/summary.txt

$(TILE_HANDOFF)/tcd_tile.gds: $(HANDOFF_TILE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(TILE_HANDOFF)/tcd_tile.%.sdc: $(TCD_ROOT)/constraints/tcd_tile.%.sdc
	mkdir -p $(@D)
	cp $< $@

# The abstract gets the antenna values of its pins (scripts/handoff_antenna.py)
$(TILE_HANDOFF)/tcd_tile.v $(TILE_HANDOFF)/tcd_tile.lef &: $(HANDOFF_TILE_RESULTS)/6_final.odb
	$(call handoff_session,HANDOFF_ODB=$< HANDOFF_NETLIST=$(@D)/tcd_tile.v HANDOFF_LEF=$(@D)/work/tcd_tile.abstract.lef \
	  HANDOFF_PORTS=$(@D)/work/tcd_tile.ports.tsv \
	  $(HANDOFF_OPENROAD) $(TCD_ROOT)/scripts/handoff_netlist.tcl,$(@D)/work/netlist.log)
	$(call handoff_session,python3 $(TCD_ROOT)/scripts/handoff_antenna.py $(@D)/work/tcd_tile.abstract.lef \
	  $(@D)/work/tcd_tile.ports.tsv $(@D)/tcd_tile.lef $(HANDOFF_ANTENNA_LEFS),$(@D)/work/antenna.log)

$(TILE_HANDOFF)/tcd_tile_%.spef: $(HANDOFF_TILE_RESULTS)/6_final.odb
	$(call handoff_session,HANDOFF_ODB=$< HANDOFF_CORNER=$* HANDOFF_SPEF=$@ \
	  $(HANDOFF_OPENROAD) $(TCD_ROOT)/scripts/handoff_spef.tcl,$(@D)/work/spef.$*.log)

# The timing models are written from the database's own constraints,
# without the clock port's driving cell.
$(TILE_HANDOFF)/work/tcd_tile.views.sdc: $(HANDOFF_TILE_RESULTS)/6_final.sdc
	mkdir -p $(@D)
	sed -E '/set_driving_cell.*get_ports \{clk\}/d' $< > $@

$(TILE_HANDOFF)/tcd_tile_%.lib: $(HANDOFF_TILE_RESULTS)/6_final.odb $(TILE_HANDOFF)/tcd_tile_%.spef $(TILE_HANDOFF)/work/tcd_tile.views.sdc
	$(call handoff_session,HANDOFF_LEVEL=tcd_tile HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_CELLS_$*)" \
	  HANDOFF_ODB=$< HANDOFF_SDC=$(@D)/work/tcd_tile.views.sdc HANDOFF_SPEF=$(@D)/tcd_tile_$*.spef HANDOFF_LIB=$@ \
	  $(HANDOFF_OPENROAD) $(TCD_ROOT)/scripts/handoff_liberty.tcl,$(@D)/work/liberty.$*.log)

# Timing at each corner and mode, on the views as read back
$(TILE_HANDOFF)/reports/tcd_tile.%.rpt: $(call handoff_views,$(TILE_HANDOFF),tcd_tile)
	$(call handoff_timing,tcd_tile,$(report_corner),$(report_mode),$(HANDOFF_CELLS_$(report_corner)),$(TILE_HANDOFF))

$(TILE_HANDOFF)/reports/summary.txt: $(call handoff_reports,$(TILE_HANDOFF),tcd_tile)
	cat $(TILE_HANDOFF)/work/timing.*.log | grep '^handoff_timing ' | sort > $@

# The abstract and the netlist read back in OpenROAD
$(TILE_HANDOFF)/work/read_lef.log: $(TILE_HANDOFF)/tcd_tile.lef $(TILE_HANDOFF)/tcd_tile.v
	$(call handoff_session,HANDOFF_LEVEL=tcd_tile HANDOFF_LEFS="$(HANDOFF_CELL_LEFS)" \
	  HANDOFF_LEF=$(TILE_HANDOFF)/tcd_tile.lef HANDOFF_NETLIST=$(TILE_HANDOFF)/tcd_tile.v \
	  $(HANDOFF_OPENROAD) $(TCD_ROOT)/scripts/handoff_read_lef.tcl,$@.partial)
	mv $@.partial $@
	tail -n 1 $@

# The layout read back in KLayout
$(TILE_HANDOFF)/work/read_gds.log: $(TILE_HANDOFF)/tcd_tile.gds $(TILE_HANDOFF)/tcd_tile.lef
	$(call handoff_session,$(HANDOFF_KLAYOUT) $(TCD_ROOT)/scripts/handoff_read_gds.py \
	  -rd gds=$(TILE_HANDOFF)/tcd_tile.gds -rd top=tcd_tile -rd lef=$(TILE_HANDOFF)/tcd_tile.lef,$@.partial)
	mv $@.partial $@
	tail -n 1 $@

# ============================================================================
# Top
# ============================================================================

# The top is timed and modelled with the tile's hand-off models and the
# SRAM's views of the same corner.
handoff_top_libs = $(HANDOFF_CELLS_$(1)) $(HANDOFF_SRAM_$(1)) $(TILE_HANDOFF)/tcd_tile_$(1).lib

handoff-top: $(call handoff_views,$(TOP_HANDOFF),tcd_top) $(TOP_HANDOFF)/reports/summary.txt \
             $(TOP_HANDOFF)/work/read_lef.log $(TOP_HANDOFF)/work/read_gds.log
	cat $(TOP_HANDOFF)/reports/summary.txt

$(TOP_HANDOFF)/tcd_top.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/tcd_top.%.sdc: $(TCD_ROOT)/constraints/tcd_top.%.sdc
	mkdir -p $(@D)
	cp $< $@

$(TOP_HANDOFF)/tcd_top.v $(TOP_HANDOFF)/tcd_top.lef &: $(HANDOFF_TOP_RESULTS)/6_final.odb $(TILE_HANDOFF)/tcd_tile.lef
	$(call handoff_session,HANDOFF_ODB=$< HANDOFF_NETLIST=$(@D)/tcd_top.v HANDOFF_LEF=$(@D)/work/tcd_top.abstract.lef \
	  HANDOFF_PORTS=$(@D)/work/tcd_top.ports.tsv \
	  $(HANDOFF_OPENROAD) $(TCD_ROOT)/scripts/handoff_netlist.tcl,$(@D)/work/netlist.log)
	$(call handoff_session,python3 $(TCD_ROOT)/scripts/handoff_antenna.py $(@D)/work/tcd_top.abstract.lef \
	  $(@D)/work/tcd_top.ports.tsv $(@D)/tcd_top.lef $(HANDOFF_ANTENNA_LEFS) \
	  $(HANDOFF_SRAM_KIT)/lef/$(HANDOFF_SRAM).lef $(TILE_HANDOFF)/tcd_tile.lef,$(@D)/work/antenna.log)

$(TOP_HANDOFF)/tcd_top_%.spef: $(HANDOFF_TOP_RESULTS)/6_final.odb
	$(call handoff_session,HANDOFF_ODB=$< HANDOFF_CORNER=$* HANDOFF_SPEF=$@ \
	  $(HANDOFF_OPENROAD) $(TCD_ROOT)/scripts/handoff_spef.tcl,$(@D)/work/spef.$*.log)

$(TOP_HANDOFF)/work/tcd_top.views.sdc: $(HANDOFF_TOP_RESULTS)/6_final.sdc
	mkdir -p $(@D)
	sed -E '/set_driving_cell.*get_ports \{(clk|ring_clk)\}/d' $< > $@

$(TOP_HANDOFF)/tcd_top_%.lib: $(HANDOFF_TOP_RESULTS)/6_final.odb $(TOP_HANDOFF)/tcd_top_%.spef \
                              $(TOP_HANDOFF)/work/tcd_top.views.sdc $(TILE_HANDOFF)/tcd_tile_%.lib
	$(call handoff_session,HANDOFF_LEVEL=tcd_top HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_top_libs,$*)" \
	  HANDOFF_ODB=$< HANDOFF_SDC=$(@D)/work/tcd_top.views.sdc HANDOFF_SPEF=$(@D)/tcd_top_$*.spef HANDOFF_LIB=$@ \
	  $(HANDOFF_OPENROAD) $(TCD_ROOT)/scripts/handoff_liberty.tcl,$(@D)/work/liberty.$*.log)

$(TOP_HANDOFF)/reports/tcd_top.%.rpt: $(call handoff_views,$(TOP_HANDOFF),tcd_top) \
                                      $(foreach corner,$(HANDOFF_CORNERS),$(TILE_HANDOFF)/tcd_tile_$(corner).lib)
	$(call handoff_timing,tcd_top,$(report_corner),$(report_mode),$(call handoff_top_libs,$(report_corner)),$(TOP_HANDOFF))

$(TOP_HANDOFF)/reports/summary.txt: $(call handoff_reports,$(TOP_HANDOFF),tcd_top)
	cat $(TOP_HANDOFF)/work/timing.*.log | grep '^handoff_timing ' | sort > $@

$(TOP_HANDOFF)/work/read_lef.log: $(TOP_HANDOFF)/tcd_top.lef $(TOP_HANDOFF)/tcd_top.v $(TILE_HANDOFF)/tcd_tile.lef
	$(call handoff_session,HANDOFF_LEVEL=tcd_top \
	  HANDOFF_LEFS="$(HANDOFF_CELL_LEFS) $(HANDOFF_SRAM_KIT)/lef/$(HANDOFF_SRAM).lef $(TILE_HANDOFF)/tcd_tile.lef" \
	  HANDOFF_LEF=$(TOP_HANDOFF)/tcd_top.lef HANDOFF_NETLIST=$(TOP_HANDOFF)/tcd_top.v \
	  $(HANDOFF_OPENROAD) $(TCD_ROOT)/scripts/handoff_read_lef.tcl,$@.partial)
	mv $@.partial $@
	tail -n 1 $@

# The top's layout holds the tile's and the SRAM's
comma := ,

$(TOP_HANDOFF)/work/read_gds.log: $(TOP_HANDOFF)/tcd_top.gds $(TOP_HANDOFF)/tcd_top.lef
	$(call handoff_session,$(HANDOFF_KLAYOUT) $(TCD_ROOT)/scripts/handoff_read_gds.py \
	  -rd gds=$(TOP_HANDOFF)/tcd_top.gds -rd top=tcd_top -rd lef=$(TOP_HANDOFF)/tcd_top.lef \
	  -rd cells=tcd_tile$(comma)$(HANDOFF_SRAM),$@.partial)
	mv $@.partial $@
	tail -n 1 $@

# ============================================================================
# Read-backs on broken copies
# ============================================================================

# Each read-back must fail on a broken copy of a tile view, and for the
# reason that the copy was broken for.
HANDOFF_CASE = $(TILE_HANDOFF)/work/case

handoff-case: handoff-case-lef handoff-case-antenna handoff-case-timing handoff-case-gds

# The abstract without its enable pin
handoff-case-lef: $(TILE_HANDOFF)/tcd_tile.lef $(TILE_HANDOFF)/tcd_tile.v
	mkdir -p $(HANDOFF_CASE)
	sed '/^  PIN enable$$/,/^  END enable$$/d' $(TILE_HANDOFF)/tcd_tile.lef > $(HANDOFF_CASE)/tcd_tile.lef
	HANDOFF_LEVEL=tcd_tile HANDOFF_LEFS="$(HANDOFF_CELL_LEFS)" \
	HANDOFF_LEF=$(HANDOFF_CASE)/tcd_tile.lef HANDOFF_NETLIST=$(TILE_HANDOFF)/tcd_tile.v \
	  $(HANDOFF_OPENROAD) $(TCD_ROOT)/scripts/handoff_read_lef.tcl > $(HANDOFF_CASE)/read_lef.log 2>&1; \
	status=$$?; tail -n 1 $(HANDOFF_CASE)/read_lef.log; \
	if [ $$status -eq 0 ]; then echo "handoff-case-lef: the abstract without a pin passed"; exit 1; fi; \
	grep -q '^HANDOFF READ FAILED: .*port enable has no pin' $(HANDOFF_CASE)/read_lef.log || \
	  { echo "handoff-case-lef: failed for another reason"; exit 1; }; \
	echo "handoff-case-lef: the missing pin was caught"

# The abstract without its antenna values
handoff-case-antenna: $(TILE_HANDOFF)/tcd_tile.lef $(TILE_HANDOFF)/tcd_tile.v
	mkdir -p $(HANDOFF_CASE)
	sed '/ANTENNA/d' $(TILE_HANDOFF)/tcd_tile.lef > $(HANDOFF_CASE)/tcd_tile.lef
	HANDOFF_LEVEL=tcd_tile HANDOFF_LEFS="$(HANDOFF_CELL_LEFS)" \
	HANDOFF_LEF=$(HANDOFF_CASE)/tcd_tile.lef HANDOFF_NETLIST=$(TILE_HANDOFF)/tcd_tile.v \
	  $(HANDOFF_OPENROAD) $(TCD_ROOT)/scripts/handoff_read_lef.tcl > $(HANDOFF_CASE)/read_lef_antenna.log 2>&1; \
	status=$$?; tail -n 1 $(HANDOFF_CASE)/read_lef_antenna.log; \
	if [ $$status -eq 0 ]; then echo "handoff-case-antenna: the abstract without antenna values passed"; exit 1; fi; \
	grep -q '^HANDOFF READ FAILED: .*no antenna gate area' $(HANDOFF_CASE)/read_lef_antenna.log || \
	  { echo "handoff-case-antenna: failed for another reason"; exit 1; }; \
	echo "handoff-case-antenna: the missing antenna values were caught"

# The slow SPEF with the enable net renamed
handoff-case-timing: $(call handoff_views,$(TILE_HANDOFF),tcd_tile)
	mkdir -p $(HANDOFF_CASE)
	cp $(TILE_HANDOFF)/tcd_tile.v $(TILE_HANDOFF)/tcd_tile_slow.lib $(TILE_HANDOFF)/tcd_tile.func.sdc $(HANDOFF_CASE)/
	sed 's/^\(\*[0-9]*\) enable$$/\1 enable_renamed/' $(TILE_HANDOFF)/tcd_tile_slow.spef > $(HANDOFF_CASE)/tcd_tile_slow.spef
	HANDOFF_LEVEL=tcd_tile HANDOFF_CORNER=slow HANDOFF_MODE=func HANDOFF_LIBS="$(HANDOFF_CELLS_slow)" \
	HANDOFF_VIEW=$(HANDOFF_CASE)/tcd_tile_slow.lib HANDOFF_NETLIST=$(HANDOFF_CASE)/tcd_tile.v \
	HANDOFF_SPEF=$(HANDOFF_CASE)/tcd_tile_slow.spef HANDOFF_SDC=$(HANDOFF_CASE)/tcd_tile.func.sdc \
	HANDOFF_REPORT=$(HANDOFF_CASE)/tcd_tile.func.slow.rpt \
	  $(HANDOFF_STA) $(TCD_ROOT)/scripts/handoff_timing.tcl > $(HANDOFF_CASE)/timing.log 2>&1; \
	status=$$?; grep '^Warning' $(HANDOFF_CASE)/timing.log | head -n 2; grep '^HANDOFF READ FAILED' $(HANDOFF_CASE)/timing.log; \
	if [ $$status -eq 0 ]; then echo "handoff-case-timing: the renamed net passed"; exit 1; fi; \
	grep -q '^HANDOFF READ FAILED: .* lack parasitics' $(HANDOFF_CASE)/timing.log || \
	  { echo "handoff-case-timing: failed for another reason"; exit 1; }; \
	grep -q '^Warning.*enable_renamed' $(HANDOFF_CASE)/timing.log || \
	  { echo "handoff-case-timing: the timer did not name the unmatched net"; exit 1; }; \
	echo "handoff-case-timing: the unmatched net was caught"

# The layout cut short
handoff-case-gds: $(TILE_HANDOFF)/tcd_tile.gds $(TILE_HANDOFF)/tcd_tile.lef
	mkdir -p $(HANDOFF_CASE)
	head -c $$(( $$(stat -c %s $(TILE_HANDOFF)/tcd_tile.gds) / 2 )) $(TILE_HANDOFF)/tcd_tile.gds > $(HANDOFF_CASE)/tcd_tile.gds
	$(HANDOFF_KLAYOUT) $(TCD_ROOT)/scripts/handoff_read_gds.py -rd gds=$(HANDOFF_CASE)/tcd_tile.gds \
	  -rd top=tcd_tile -rd lef=$(TILE_HANDOFF)/tcd_tile.lef > $(HANDOFF_CASE)/read_gds.log 2>&1; \
	status=$$?; tail -n 1 $(HANDOFF_CASE)/read_gds.log; \
	if [ $$status -eq 0 ]; then echo "handoff-case-gds: the cut layout passed"; exit 1; fi; \
	grep -q '^HANDOFF READ FAILED: KLayout cannot read' $(HANDOFF_CASE)/read_gds.log || \
	  { echo "handoff-case-gds: failed for another reason"; exit 1; }; \
	echo "handoff-case-gds: the cut layout was caught"
