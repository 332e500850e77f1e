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

# CI: lock, design, bench and coverage on the RTL, mutants, the upset checks, the flow through placement, early sign-off,
# the floorplan and TMR checks
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(THREADS)
	$(MAKE) check-upset-apb check-upset-apb-bad check-upset-ram check-upset-ram-bad check-upset-residual check-upset-residual-bad
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/4_place.odb --out $(BUILD)/signoff/early -j $(THREADS)
	$(MAKE) check-place-bad check-floorplan check-floorplan-bad check-tmr check-tmr-bad

# HAND-OFF VIEWS
# GDS, LEF, Liberty and SPEF per corner, two netlists, SDC per mode and the TMR spacing report, each read back.
# The flow has no fill stage, so the GDS is the routed layout without metal fill.
HANDOFF_CORNERS := slow typ fast
HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_CHECKS := build/checks/handoff
export TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# The timing model's arcs are nominal, while the partition's own figures carry the 5% OCV derate on every delay inside
# it. A core_clk port path that meets its budget spends at most the period less the port's external budget inside the
# partition, 5.195 ns for the sample streams (8.695 - 3.5 ns), the largest share, so the two may differ by 5% of it.
MODEL_TOLERANCE_NS := 0.26

# Runs every read-back on a folder of views and shows their verdicts; $(1) views folder, $(2) report folder
define HANDOFF_READBACK
mkdir -p $(2)
timeout 300 $(PYTHON_EXE) scripts/handoff_pins.py --netlist $(1)/oliveira_dsp.v --lef $(1)/oliveira_dsp.lef \
  --gds $(1)/oliveira_dsp.gds --map $(PLATFORM_DIR)/sg13g2.map > $(2)/pins.rpt 2>&1; tail -12 $(2)/pins.rpt
for corner in $(HANDOFF_CORNERS); do \
  timeout 300 env MODEL_LIB=$(1)/oliveira_dsp_$$corner.lib PORT_TIMING=$(HANDOFF_CHECKS)/ports_$$corner.tsv \
    TOLERANCE_NS=$(MODEL_TOLERANCE_NS) sta -no_init -exit scripts/handoff_timing.tcl > $(2)/timing_$$corner.rpt 2>&1; \
  grep -h '^model:\|^HANDOFF\|^FAIL\|rror' $(2)/timing_$$corner.rpt | head -8; \
done
for mode in func shift; do \
  timeout 600 env HANDOFF_DIR=$(1) MODE=$$mode sta -no_init -exit scripts/handoff_netlist.tcl > $(2)/netlist_$$mode.rpt 2>&1; \
  grep -h '^HANDOFF\|^FAIL\|rror' $(2)/netlist_$$mode.rpt | head -8; \
done
timeout 300 env HANDOFF_DIR=$(1) openroad -no_init -exit scripts/handoff_lvs.tcl > $(2)/lvs_netlist.rpt 2>&1; \
  grep -h '^cells\|^HANDOFF\|^FAIL\|rror' $(2)/lvs_netlist.rpt | head -8
endef

HANDOFF_VIEWS = oliveira_dsp.gds oliveira_dsp.lef oliveira_dsp.v oliveira_dsp_lvs.v oliveira_dsp_func.sdc \
  oliveira_dsp_shift.sdc tmr_spacing.rpt $(foreach corner,$(HANDOFF_CORNERS),oliveira_dsp_$(corner).lib oliveira_dsp_$(corner).spef)
HANDOFF_REPORTS = pins.rpt netlist_func.rpt netlist_shift.rpt lvs_netlist.rpt \
  $(foreach corner,$(HANDOFF_CORNERS),timing_$(corner).rpt)

.PHONY: handoff handoff-bad
handoff: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds
	$(call REQUIRE,$(FLOW_DIR)/6_final.def $(FLOW_DIR)/1_synth.odb)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_CHECKS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_CHECKS) $(FLOW_LOGS)
	start=$$(date +%s); \
	for corner in $(HANDOFF_CORNERS); do \
	  CORNER=$$corner openroad -no_init -threads $(FLOW_THREADS) -exit flow/scripts/handoff.tcl \
	    > $(FLOW_LOGS)/handoff_$$corner.log 2>&1 || { tail -20 $(FLOW_LOGS)/handoff_$$corner.log; exit 1; }; \
	  CORNER=$$corner MODE=func PORT_TIMING=$(HANDOFF_CHECKS)/ports_$$corner.tsv \
	    openroad -no_init -threads $(FLOW_THREADS) -exit flow/scripts/port_timing.tcl \
	    > $(FLOW_LOGS)/handoff_ports_$$corner.log 2>&1 || { tail -20 $(FLOW_LOGS)/handoff_ports_$$corner.log; exit 1; }; \
	done; \
	CORNER=slow MODE=shift openroad -no_init -threads $(FLOW_THREADS) -exit flow/scripts/port_timing.tcl \
	  > $(FLOW_LOGS)/handoff_shift.log 2>&1 || { tail -20 $(FLOW_LOGS)/handoff_shift.log; exit 1; }; \
	echo "views written in $$(($$(date +%s) - start)) s"
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/oliveira_dsp.gds

# TMR spacing report, with the verdict of check-tmr
	$(call LOGGED,$(HANDOFF_CHECKS)/tmr_dump.log,300,TMR_DB=$(FLOW_DIR)/6_final.odb TMR_CELLS=$(HANDOFF_CHECKS)/tmr_cells.tsv \
	  TMR_VOTERS=$(HANDOFF_CHECKS)/tmr_voters.tsv openroad -no_init -exit scripts/tmr_dump.tcl)
	$(call LOGGED,$(HANDOFF_CHECKS)/tmr_synth_dump.log,300,TMR_DB=$(FLOW_DIR)/1_synth.odb \
	  TMR_CELLS=$(HANDOFF_CHECKS)/tmr_synth_cells.tsv openroad -no_init -exit scripts/tmr_dump.tcl)
	python3 scripts/tmr_spacing.py $(HANDOFF_CHECKS)/tmr_cells.tsv --reference $(HANDOFF_CHECKS)/tmr_synth_cells.tsv \
	  --database $(FLOW_DIR)/6_final.odb --voters $(HANDOFF_CHECKS)/tmr_voters.tsv > $(HANDOFF_DIR)/tmr_spacing.rpt 2>&1; \
	status=$$?; sed '/^voted bits:/,/^$$/d; /^closest ten/,/^$$/d' $(HANDOFF_DIR)/tmr_spacing.rpt; exit $$status

# Read-backs
	$(call HANDOFF_READBACK,$(HANDOFF_DIR),$(HANDOFF_CHECKS))
	$(call REQUIRE,$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(addprefix $(HANDOFF_CHECKS)/,$(HANDOFF_REPORTS)))
	for report in $(addprefix $(HANDOFF_CHECKS)/,$(HANDOFF_REPORTS)); do \
	  grep -q '^HANDOFF [A-Z ]* PASS$$' $$report || { echo "read-back failed: $$report"; exit 1; }; \
	done
	@echo "hand-off views read back: $(words $(HANDOFF_VIEWS)) views, $(words $(HANDOFF_REPORTS)) reports"

# Each read-back must fail on a damaged copy of its view: a LEF pin moved, a Liberty setup arc removed, an SDC
# budget on no port, a net's parasitics left out of the slow SPEF and a filler cell left out of the LVS netlist.
HANDOFF_BAD := $(HANDOFF_CHECKS)/bad
handoff-bad:
	$(call REQUIRE,$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/ports_$(corner).tsv))
	rm -rf $(HANDOFF_BAD)
	python3 tests/cases/handoff_damage.py $(HANDOFF_DIR) $(HANDOFF_BAD)/views
	$(call HANDOFF_READBACK,$(HANDOFF_BAD)/views,$(HANDOFF_BAD))
	grep -q '^FAIL LEF and GDS differ at pass_out_data\[5\]' $(HANDOFF_BAD)/pins.rpt
	grep -q '^FAIL LEF: pass_in_data\[5\] and its pass_out twin at different heights' $(HANDOFF_BAD)/pins.rpt
	grep -q '^FAIL LEF: TopMetal1 open outside the supply straps' $(HANDOFF_BAD)/pins.rpt
	grep -q '^FAIL west_pass_in_data\[5\] max: no path in the model' $(HANDOFF_BAD)/timing_slow.rpt
	grep -q '^HANDOFF TIMING PASS' $(HANDOFF_BAD)/timing_typ.rpt
	grep -q '^FAIL oliveira_dsp_func.sdc: .*pass_in_spare' $(HANDOFF_BAD)/netlist_func.rpt
	grep -q '^FAIL oliveira_dsp_slow.spef: 1 drivers of loaded nets without parasitics' $(HANDOFF_BAD)/netlist_func.rpt
	grep -q '^FAIL [0-9]* cells, the final database has' $(HANDOFF_BAD)/lvs_netlist.rpt
	@echo "every hand-off read-back rejected its damaged view"

# IR-drop feed points for the sign-off configuration, from the power grid
FEED_PITCH := 75.6
.PHONY: power-sources
power-sources: $(FLOW_DIR)/3_pdn.odb
	SOURCES_DB=$< FEED_PITCH=$(FEED_PITCH) SOURCES_TOML=signoff/power_sources.toml \
	  openroad -no_init -exit scripts/power_sources.tcl

# Full rebuild to GDS, the hand-off views, every sign-off check and the own checks
signoff:
	$(MAKE) final handoff power-sources
	$(MAKE) checks checks-bad handoff-bad
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
