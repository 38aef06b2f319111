# ----------------------------------------------------------------------------
# reset_memory.mk : core reset during capture, gate-level with delays
# ----------------------------------------------------------------------------

RESET_MEMORY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RESET_MEMORY_WORK ?= $(RESET_MEMORY_ROOT)/build/tb/reset_memory

RESET_MEMORY_DB     ?= $(RESET_MEMORY_ROOT)/build/flow/tcd_top/results/ihp-sg13g2/tcd_top/base/5_1_grt.odb
RESET_MEMORY_CORNER ?= slow
RESET_MEMORY_JOBS   ?= 4

.PHONY: reset-memory reset-memory-case

reset-memory:
	RESET_MEMORY_WORK=$(RESET_MEMORY_WORK)/design RESET_MEMORY_CORNER=$(RESET_MEMORY_CORNER) \
	RESET_MEMORY_JOBS=$(RESET_MEMORY_JOBS) \
	  $(RESET_MEMORY_ROOT)/tb/reset_memory/reset_memory.sh $(RESET_MEMORY_DB)

# A database of the design before the held reset, whose core reset reaches
# the window registers between edges, must make the monitor fire. A run
# that is cut short or not annotated does not count.
reset-memory-case:
	@test -n "$(RESET_MEMORY_CASE_DB)" || { echo "reset-memory-case: RESET_MEMORY_CASE_DB is not set"; exit 1; }
	mkdir -p $(RESET_MEMORY_WORK)
	RESET_MEMORY_WORK=$(RESET_MEMORY_WORK)/case RESET_MEMORY_CORNER=$(RESET_MEMORY_CORNER) \
	RESET_MEMORY_JOBS=$(RESET_MEMORY_JOBS) \
	  $(RESET_MEMORY_ROOT)/tb/reset_memory/reset_memory.sh $(RESET_MEMORY_CASE_DB) > $(RESET_MEMORY_WORK)/case.log 2>&1; \
	status=$$?; cat $(RESET_MEMORY_WORK)/case.log; \
	if [ $$status -eq 0 ]; then echo "reset-memory-case: the monitor stayed quiet"; exit 1; fi; \
	tail -n 1 $(RESET_MEMORY_WORK)/case.log | grep -q '^RESET-MEMORY FAIL monitor fired' \
	  || { echo "reset-memory-case: the run failed for another reason"; exit 1; }; \
	echo "reset-memory-case: the monitor fired"
