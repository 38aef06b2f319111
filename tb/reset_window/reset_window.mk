# ----------------------------------------------------------------------------
# reset_window.mk : window capture across a core reset
# ----------------------------------------------------------------------------

RESET_WINDOW_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RESET_WINDOW_TREE        ?= $(RESET_WINDOW_ROOT)
RESET_WINDOW_CASE        := $(RESET_WINDOW_ROOT)/build/reset_window_case
RESET_WINDOW_PATCH       := $(RESET_WINDOW_ROOT)/tests/cases/held_reset_at_fall.patch
RESET_WINDOW_CASE_TRIALS ?= 3

.PHONY: reset-window reset-window-case

reset-window:
	$(RESET_WINDOW_ROOT)/tb/reset_window/run.sh $(RESET_WINDOW_TREE)

# A design whose core registers take the reset at the fall stops the
# capture at once, so the bench must fail on a window word. A patch that
# does not apply, or a run that fails for another reason, fails the target.
reset-window-case:
	rm -rf $(RESET_WINDOW_CASE)/tree
	mkdir -p $(RESET_WINDOW_CASE)/tree
	cp $(RESET_WINDOW_TREE)/design.json $(RESET_WINDOW_CASE)/tree/
	cp -r $(RESET_WINDOW_TREE)/rtl $(RESET_WINDOW_CASE)/tree/
	cd $(RESET_WINDOW_CASE)/tree && patch -p1 --forward --batch < $(RESET_WINDOW_PATCH)
	@RESET_WINDOW_WORK=$(RESET_WINDOW_CASE)/work RESET_WINDOW_TRIALS=$(RESET_WINDOW_CASE_TRIALS) \
	  $(RESET_WINDOW_ROOT)/tb/reset_window/run.sh $(RESET_WINDOW_CASE)/tree > $(RESET_WINDOW_CASE)/case.log 2>&1; \
	status=$$?; cat $(RESET_WINDOW_CASE)/case.log; \
	if [ $$status -eq 0 ]; then echo "reset-window-case: the bench passed the patched design"; exit 1; fi; \
	grep -q '^FAIL .*: pair [0-3], word [0-9]* (.*) reads ' $(RESET_WINDOW_CASE)/case.log \
	  || { echo "reset-window-case: the bench failed for another reason"; exit 1; }; \
	tail -n 1 $(RESET_WINDOW_CASE)/case.log | grep -q '^RESET-WINDOW FAIL ' \
	  || { echo "reset-window-case: the run ended without the bench's verdict"; exit 1; }; \
	echo "reset-window-case: the bench failed on the window words"
