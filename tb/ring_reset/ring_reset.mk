# ----------------------------------------------------------------------------
# ring_reset.mk : ring port refusal and release around each reset
# ----------------------------------------------------------------------------

RING_RESET_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RING_RESET_TREE ?= $(RING_RESET_ROOT)

.PHONY: ring-reset

ring-reset:
	$(RING_RESET_ROOT)/tb/ring_reset/run.sh $(RING_RESET_TREE)
