# OLIVEIRA-DSP partition: simulation, flow, checks and sign-off
SHELL := /bin/bash
BUILD := build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/oliveira_dsp.toml

.PHONY: all ci signoff
all: ci

include mk/sim.mk
include mk/flow.mk
include mk/checks.mk

# CI: lock, design and bench on the RTL, mutants, the flow through placement, early sign-off, the floorplan and TMR checks
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function -j $(THREADS)
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/4_place.odb --out $(BUILD)/signoff/early -j $(THREADS)
	$(MAKE) check-floorplan check-floorplan-bad check-tmr check-tmr-bad

# Full rebuild to GDS and every check
signoff:
	$(MAKE) final
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
