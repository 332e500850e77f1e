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

# CI: lock, design, bench and coverage on the RTL, mutants, the flow through placement, early sign-off, the floorplan and TMR checks
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/4_place.odb --out $(BUILD)/signoff/early -j $(THREADS)
	$(MAKE) check-place-bad check-floorplan check-floorplan-bad check-tmr check-tmr-bad

# Hand-off views: LEF, Liberty and SPEF per corner, netlist and SDC, beside the GDS
HANDOFF_CORNERS := slow typ fast
export TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
.PHONY: handoff
handoff: $(FLOW_DIR)/6_final.odb
	mkdir -p $(FLOW_DIR)/handoff
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner openroad -no_init -threads $(FLOW_THREADS) -exit flow/scripts/handoff.tcl \
	    > $(FLOW_DIR)/handoff/$$corner.log 2>&1 || { tail -20 $(FLOW_DIR)/handoff/$$corner.log; exit 1; }; \
	done
	cp $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/handoff/oliveira_dsp.gds

# IR-drop feed points for the sign-off configuration, from the power grid
FEED_PITCH := 75.6
.PHONY: power-sources
power-sources: $(FLOW_DIR)/3_pdn.odb
	SOURCES_DB=$< FEED_PITCH=$(FEED_PITCH) SOURCES_TOML=signoff/power_sources.toml \
	  openroad -no_init -exit scripts/power_sources.tcl

# Full rebuild to GDS, the hand-off views, every sign-off check and the own checks
signoff:
	$(MAKE) final handoff power-sources
	$(MAKE) checks checks-bad
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
