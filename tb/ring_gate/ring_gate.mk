# ----------------------------------------------------------------------------
# ring_gate.mk : ring update across a core reset, gate-level
# ----------------------------------------------------------------------------

RING_GATE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RING_GATE_TREE ?= $(RING_GATE_ROOT)
RING_GATE_CASE ?= $(RING_GATE_ROOT)/build/ring_gate_case

.PHONY: ring-gate ring-gate-case

ring-gate:
	$(RING_GATE_ROOT)/tb/ring_gate/run.sh $(RING_GATE_TREE)

# The ring segment whose ready synchronizer the core reset clears at once,
# with the tree's core reset, must give responses that mix the two outcomes.
# A run that fails for another reason does not count.
ring-gate-case:
	rm -rf $(RING_GATE_CASE)
	mkdir -p $(RING_GATE_CASE)/tree
	cp $(RING_GATE_TREE)/design.json $(RING_GATE_CASE)/tree/
	cp -r $(RING_GATE_TREE)/rtl $(RING_GATE_CASE)/tree/
	patch --batch --forward -p1 -d $(RING_GATE_CASE)/tree < $(RING_GATE_ROOT)/tests/cases/ring_gate_premend.patch \
	  || { echo "ring-gate-case: the patch does not apply"; exit 1; }
	RING_GATE_WORK=$(RING_GATE_CASE)/work $(RING_GATE_ROOT)/tb/ring_gate/run.sh $(RING_GATE_CASE)/tree \
	  > $(RING_GATE_CASE)/case.log 2>&1; \
	status=$$?; cat $(RING_GATE_CASE)/case.log; \
	if [ $$status -eq 0 ]; then echo "ring-gate-case: the bench passed"; exit 1; fi; \
	grep -Eq '^RING-GATE MIXED .*=[1-9][0-9]* .*problems=0$$' $(RING_GATE_CASE)/case.log \
	  || { echo "ring-gate-case: the bench failed without a mixed outcome, or for another reason"; exit 1; }; \
	echo "ring-gate-case: the bench found mixed outcomes"
