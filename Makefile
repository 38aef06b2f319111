# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off of the Styrax-TCD decoder
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
SIGNOFF ?= signoff

.PHONY: test bench bench-tile mutants early four-state floorplan-case signoff handoff clean

include flow/flow.mk
include flow/hierarchy.mk
include flow/handoff.mk
include flow/eco.mk
include model/model.mk
include tb/scan/scan.mk
include tb/ring_reset/ring_reset.mk
include tb/ring_gate/ring_gate.mk
include tb/reset_window/reset_window.mk
include tb/reset_memory/reset_memory.mk

# ============================================================================
# Test command of the README, run by CI
# ============================================================================

# Every prerequisite writes to a folder of its own, so CI runs them side by
# side (make -j). Each sign-off run then shares the machine with the others.
test: bench bench-tile ring-reset ring-gate ring-gate-case reset-window reset-window-case coverage mutants mutant-proofs mutant-proof-case four-state ci-flow early floorplan-case

# ============================================================================
# Function
# ============================================================================

bench:
	$(SIGNOFF) run signoff/tcd_top.toml --only lock,design,bench --out build/signoff/ci.bench.top

bench-tile:
	$(SIGNOFF) run signoff/tcd_tile.toml --only lock,design,bench --out build/signoff/ci.bench.tile

.PHONY: coverage coverage-top coverage-tile mutants-top mutants-tile mutant-proofs mutant-proof-case

coverage: coverage-top coverage-tile

coverage-top:
	$(SIGNOFF) run signoff/tcd_top.toml --only coverage --out build/signoff/ci.coverage.top

coverage-tile:
	$(SIGNOFF) run signoff/tcd_tile.toml --only coverage --out build/signoff/ci.coverage.tile

mutants: mutants-top mutants-tile

mutants-top:
	$(SIGNOFF) run signoff/tcd_top.toml --only mutants --out build/signoff/ci.mutants.top

mutants-tile:
	$(SIGNOFF) run signoff/tcd_tile.toml --only mutants --out build/signoff/ci.mutants.tile

# Tile mutants that survive the benches and are proved equivalent in the top
# (runs/mutants.rst; sample_term_slice_a in runs/acs-loop-4.rst). Each proof
# takes one thread and about 8 GB, so they run one after the other.
YOSYS         ?= yosys
MUTANT_PROOFS  = partial_tail_reset tap2_slice_a sample_term_slice_a
PROOF_OUT      = build/proof

mutant-proofs:
	mkdir -p $(PROOF_OUT)
	for mutant in $(MUTANT_PROOFS); do \
	  PROOF_MUTANT=$$mutant PROOF_OUT=$(PROOF_OUT)/$$mutant \
	    $(YOSYS) -q -l $(PROOF_OUT)/$$mutant.log -c scripts/mutant_proof.tcl > $(PROOF_OUT)/$$mutant.out 2>&1; \
	  status=$$?; cat $(PROOF_OUT)/$$mutant.out; \
	  if [ $$status -ne 0 ] || ! grep -q "^MUTANT PROOF PASS $$mutant$$" $(PROOF_OUT)/$$mutant.out; then exit 1; fi; \
	done

# Three mutants that change the outputs must each give a counterexample: the
# reset lost from the slice that holds state 0, the tap-2 bit inverted for
# slice B, whose symbols are even, and the sample term's bit cleared for
# slice B, whose symbols may be -2. Each entry names the proof step that
# must fail.
MUTANT_CASES = partial_tail_reset_0:outputs tap2_slice_b:tail sample_term_slice_b:bm1d

mutant-proof-case:
	mkdir -p $(PROOF_OUT)
	for entry in $(MUTANT_CASES); do \
	  mutant=$${entry%%:*}; step=$${entry#*:}; \
	  PROOF_MUTANT=$$mutant PROOF_OUT=$(PROOF_OUT)/$$mutant \
	    $(YOSYS) -q -l $(PROOF_OUT)/$$mutant.log -c scripts/mutant_proof.tcl > $(PROOF_OUT)/$$mutant.out 2>&1; \
	  status=$$?; cat $(PROOF_OUT)/$$mutant.out; \
	  if [ $$status -eq 0 ]; then echo "mutant-proof-case: $$mutant was proved equivalent"; exit 1; fi; \
	  grep -q "^proof $$step: FAIL, counterexample" $(PROOF_OUT)/$$mutant.out \
	    || { echo "mutant-proof-case: no counterexample in step $$step of $$mutant"; exit 1; }; \
	done; \
	echo "mutant-proof-case: every mutant was caught"

four-state:
	scripts/four_state.sh

# ============================================================================
# Constraints of every level before routing
# ============================================================================

# The top is judged on its synthesized netlist, made with the tile as a black
# box, so that it never waits for the tile's views or follows their changes.
early: ci-flow
	$(MAKE) top-synth TILE_RESULTS=
	$(SIGNOFF) run signoff/tcd_tile.toml --early $(CI_RESULTS)/3_3_place_gp.odb --out build/signoff/ci.early.tile
	$(SIGNOFF) run signoff/tcd_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci.early.top

floorplan-case: ci-flow
	$(MAKE) check-floorplan-case TILE_RESULTS=$(CI_RESULTS) TILE_WORK=$(CI_WORK)

# ============================================================================
# Sign-off of every level from a clean checkout
# ============================================================================

# Both levels go to GDS, the top through its repair round (flow/eco.mk), then
# the sign-off command runs on each and the project's own scripts run on the
# final databases. The tile's sign-off run comes first, since the top's LVS
# takes the tile as clean only from a run in which DRC and LVS passed on the
# same GDS; the top's run and the scripts then run side by side, but the
# flat timing and the clock skew one after the other (joined by +), since
# both write the corner's scaled SPEF in build/hierarchy. Every step runs
# even when an earlier verdict fails, and the summary lists each verdict;
# the target fails if any of them did.
SIGNOFF_FIRST  = signoff-tile
SIGNOFF_GROUPS = signoff-top flat-timing+clock-skew scan-shift-tile scan-shift-top check-floorplan-final \
                 antenna-strict-tile+antenna-strict-top
SIGNOFF_CORES ?= 8

signoff: tile-final tile-views top-eco
	@failed=""; \
	for step in $$(echo $(SIGNOFF_GROUPS) | tr + ' '); do rm -f build/$$step.rc; done; \
	$(MAKE) --no-print-directory $(SIGNOFF_FIRST) > build/$(SIGNOFF_FIRST).log 2>&1 || failed=" $(SIGNOFF_FIRST)"; \
	echo "$(SIGNOFF_FIRST): $$(tail -n 1 build/$(SIGNOFF_FIRST).log)"; \
	for group in $(SIGNOFF_GROUPS); do \
	  ( for step in $$(echo $$group | tr + ' '); do \
	      $(MAKE) --no-print-directory $$step > build/$$step.log 2>&1; echo $$? > build/$$step.rc; \
	    done ) & \
	done; \
	wait; \
	for step in $$(echo $(SIGNOFF_GROUPS) | tr + ' '); do \
	  [ "$$(cat build/$$step.rc 2>/dev/null)" = 0 ] || failed="$$failed $$step"; \
	  echo "$$step: $$(tail -n 1 build/$$step.log)"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

signoff-tile:
	$(SIGNOFF) run signoff/tcd_tile.toml -j $(SIGNOFF_CORES) --out build/signoff/tcd_tile

signoff-top:
	$(SIGNOFF) run signoff/tcd_top.toml -j $(SIGNOFF_CORES) --out build/signoff/tcd_top

# The kit's antenna deck with diffusion credited only from the layer that
# joins it (scripts/antenna_strict.sh), on each level's GDS: the gates
# behind the tile's and the SRAM's pins, which the abstracts hide from the
# router and which the kit's own deck takes as protected by any diffusion
# on the net. Four threads each; the top's run takes 13 to 25 minutes.
ANTENNA_OUT     = build/antenna
ANTENNA_THREADS = 4

.PHONY: antenna-strict antenna-strict-tile antenna-strict-top
antenna-strict: antenna-strict-tile antenna-strict-top

antenna-strict-tile:
	scripts/antenna_strict.sh $(TILE_RESULTS)/6_final.gds tcd_tile $(ANTENNA_OUT)/tcd_tile $(ANTENNA_THREADS)

antenna-strict-top:
	scripts/antenna_strict.sh $(TOP_SIGNED)/6_final.gds tcd_top $(ANTENNA_OUT)/tcd_top $(ANTENNA_THREADS)

# The release bars on each level, after make signoff on the same checkout
.PHONY: release release-tile release-top
release: release-tile release-top

release-tile:
	$(SIGNOFF) run signoff/tcd_tile.toml --release -j $(SIGNOFF_CORES) --out build/signoff/tcd_tile.release

release-top:
	$(SIGNOFF) run signoff/tcd_top.toml --release -j $(SIGNOFF_CORES) --out build/signoff/tcd_top.release

clean:
	rm -rf build/*
