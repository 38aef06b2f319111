# ----------------------------------------------------------------------------
# scan.mk : scan shift simulation of each level's netlist
# ----------------------------------------------------------------------------

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_WORK ?= $(SCAN_ROOT)/build/tb/scan

SCAN_TILE_NETLIST ?= $(SCAN_ROOT)/build/flow/tcd_tile/results/ihp-sg13g2/tcd_tile/base/6_final.v
SCAN_TOP_NETLIST  ?= $(SCAN_ROOT)/build/flow/tcd_top/results/ihp-sg13g2/tcd_top/eco/6_final.v
SCAN_CASE_NETLIST ?= $(SCAN_TILE_NETLIST)

.PHONY: scan-shift-tile scan-shift-top scan-shift-case

scan-shift-tile:
	SCAN_WORK=$(SCAN_WORK) $(SCAN_ROOT)/scripts/scan_shift.sh tile $(SCAN_TILE_NETLIST)

# The tile's own netlist is read too, so that its chains are gates here
scan-shift-top:
	SCAN_WORK=$(SCAN_WORK) $(SCAN_ROOT)/scripts/scan_shift.sh top $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)

# A copy of the tile whose first SCD pin in the file is moved to scan_en must
# fail on that one chain and pass on the others.
scan-shift-case:
	mkdir -p $(SCAN_WORK)/case
	sed '0,/\.SCD([^)]*)/s//.SCD(scan_en)/' $(SCAN_CASE_NETLIST) > $(SCAN_WORK)/case/tcd_tile.v
	if cmp -s $(SCAN_CASE_NETLIST) $(SCAN_WORK)/case/tcd_tile.v; then echo "scan-shift-case: no SCD pin rewired"; exit 1; fi
	if SCAN_WORK=$(SCAN_WORK)/case $(SCAN_ROOT)/scripts/scan_shift.sh tile $(SCAN_WORK)/case/tcd_tile.v > $(SCAN_WORK)/case/run.log 2>&1; then \
	  cat $(SCAN_WORK)/case/run.log; echo "scan-shift-case: the rewired chain passed"; exit 1; \
	fi
	cat $(SCAN_WORK)/case/run.log
	test $$(grep -c '^ *[0-9]\+ .* broken' $(SCAN_WORK)/case/run.log) -eq 1 \
	  || { echo "scan-shift-case: expected one broken chain"; exit 1; }
	test $$(grep -c '^ *[0-9]\+ .*  pass$$' $(SCAN_WORK)/case/run.log) -eq 2 \
	  || { echo "scan-shift-case: expected the other two chains to pass"; exit 1; }
	echo "scan-shift-case: the rewired chain was caught"
