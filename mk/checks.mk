# OWN CHECKS
# Each check runs on the final database and GDS once they exist, and on the placed database before.
# The flow's outputs are not prerequisites, so a check never starts a flow run and fails if they are missing.
FLOW_DIR ?= build/flow
CHECK_DIR := build/checks
CHECK_DB ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.odb) $(FLOW_DIR)/4_place.odb)
CHECK_GDS ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.gds) $(CHECK_DIR)/tm2/tm2_clean.gds)
PYTHON_EXE ?= python3

KIT := $(PDK_ROOT)/ihp-sg13g2
KLAYOUT_TECH := $(KIT)/libs.tech/klayout/tech
STDCELL_LIBERTY := $(KIT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_MODELS := \
	$(KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(KIT)/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	tb/models/sg13g2_slgcp_1.v
CHECK_RTL = $(shell python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))))')

.PHONY: checks checks-bad check-tmr check-tmr-bad check-scan check-scan-bad check-reset-x check-reset-x-bad \
	check-tm2 check-tm2-bad check-final-floorplan

checks: check-tmr check-scan check-reset-x check-tm2 $(if $(wildcard $(FLOW_DIR)/6_final.odb),check-final-floorplan)
checks-bad: check-tmr-bad check-scan-bad check-reset-x-bad check-tm2-bad

# Fails with the name of every missing input
REQUIRE = @for file in $(1); do [ -f $$file ] || { echo "missing $$file"; exit 1; }; done

# Runs a tool with a time limit and keeps its log, which is shown when the tool fails.
# $(1) log file, $(2) seconds, $(3) environment and command
define LOGGED
timeout $(2) env $(3) > $(1) 2>&1 || { status=$$?; tail -20 $(1); [ $$status = 124 ] && echo "timed out after $(2) s: $(1)"; exit 1; }
endef

# TMR SPACING
TMR_DIR := $(CHECK_DIR)/tmr

check-tmr:
	$(call REQUIRE,$(CHECK_DB) $(FLOW_DIR)/1_synth.odb)
	mkdir -p $(TMR_DIR)
	$(call LOGGED,$(TMR_DIR)/dump.log,300,TMR_DB=$(CHECK_DB) TMR_CELLS=$(TMR_DIR)/cells.tsv \
	  openroad -no_init -exit scripts/tmr_dump.tcl)
	$(call LOGGED,$(TMR_DIR)/synth_dump.log,300,TMR_DB=$(FLOW_DIR)/1_synth.odb TMR_CELLS=$(TMR_DIR)/synth_cells.tsv \
	  openroad -no_init -exit scripts/tmr_dump.tcl)
	python3 scripts/tmr_spacing.py $(TMR_DIR)/cells.tsv --reference $(TMR_DIR)/synth_cells.tsv --database $(CHECK_DB) \
	  > $(CHECK_DIR)/tmr_spacing.rpt 2>&1; \
	status=$$?; \
	cat $(CHECK_DIR)/tmr_spacing.rpt; \
	exit $$status

# The report must fail on copies too close, on a missing copy, on a cell outside the copies that is too close,
# and end to end on a database with a buffer of copy A placed on a copy B flip-flop, which must count one more
# cell serving copy A than the report of check-tmr on the same database.
check-tmr-bad:
	mkdir -p $(TMR_DIR)/bad
	python3 scripts/tmr_spacing.py tests/cases/tmr_cells_good.tsv > $(TMR_DIR)/bad/good.rpt
	! python3 scripts/tmr_spacing.py tests/cases/tmr_cells_close.tsv > $(TMR_DIR)/bad/close.rpt
	grep '^FAIL copies A and B 3.50 um apart' $(TMR_DIR)/bad/close.rpt
	! python3 scripts/tmr_spacing.py tests/cases/tmr_cells_missing.tsv > $(TMR_DIR)/bad/missing.rpt
	grep '^FAIL copies ab only' $(TMR_DIR)/bad/missing.rpt
	! python3 scripts/tmr_spacing.py tests/cases/tmr_cells_traced.tsv > $(TMR_DIR)/bad/traced.rpt
	grep '^FAIL copies A and B 0.50 um apart: u_ctrl/gain90' $(TMR_DIR)/bad/traced.rpt
	$(call REQUIRE,$(CHECK_DB))
	$(call LOGGED,$(TMR_DIR)/bad/damage.log,300,DAMAGE_SOURCE=$(CHECK_DB) DAMAGE_TARGET=$(TMR_DIR)/bad/damaged.odb \
	  openroad -no_init -exit tests/cases/tmr_buffer_near_copy_b.tcl)
	$(call LOGGED,$(TMR_DIR)/bad/dump.log,300,TMR_DB=$(TMR_DIR)/bad/damaged.odb TMR_CELLS=$(TMR_DIR)/bad/cells.tsv \
	  openroad -no_init -exit scripts/tmr_dump.tcl)
	! python3 scripts/tmr_spacing.py $(TMR_DIR)/bad/cells.tsv > $(TMR_DIR)/bad/damaged.rpt
	$(call REQUIRE,$(CHECK_DIR)/tmr_spacing.rpt)
	served=$$(sed -n 's/^cells outside the copies that serve one copy: [0-9]* (A \([0-9]*\),.*/\1/p' $(CHECK_DIR)/tmr_spacing.rpt); \
	  [ -n "$$served" ] && grep "^cells outside the copies that serve one copy: [0-9]* (A $$((served + 1))," $(TMR_DIR)/bad/damaged.rpt
	grep '^FAIL copies A and B 0.00 um apart: tmr_damage_buffer' $(TMR_DIR)/bad/damaged.rpt

# SCAN SHIFT
# The netlist is written from the database and simulated in Verilator with cells built from the kit's Liberty.
# read_liberty leaves out the clock gate, whose model comes from tb/models.
SCAN_DIR := $(CHECK_DIR)/scan

$(SCAN_DIR)/cells.v: $(STDCELL_LIBERTY)
	mkdir -p $(SCAN_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(SCAN_DIR)/cells.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/cells.log; exit 1; }

# $(1) database, $(2) folder
define SCAN_BUILD
mkdir -p $(2)
$(call LOGGED,$(2)/chains.log,300,SCAN_DB=$(1) SCAN_CHAINS=$(2)/chains.txt SCAN_NETLIST=$(2)/oliveira_dsp.v \
  openroad -no_init -exit scripts/scan_chains.tcl)
grep '^chain' $(2)/chains.log
$(call LOGGED,$(2)/build.log,600,verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module scan_shift_tb -Mdir $(2)/obj -o Vscan_shift_tb \
  tb/scan_shift_tb.sv $(2)/oliveira_dsp.v $(SCAN_DIR)/cells.v $(CHECK_MODELS))
endef

# Chain lengths from the database, and flip-flops starting at random values
SCAN_ARGUMENTS = $$(awk '{ printf "+chain%d=%d ", $$1, $$2 }' $(1)/chains.txt) +verilator+rand+reset+2 +verilator+seed+1

check-scan: $(SCAN_DIR)/cells.v
	$(call REQUIRE,$(CHECK_DB))
	@echo "database: $(CHECK_DB)"
	$(call SCAN_BUILD,$(CHECK_DB),$(SCAN_DIR)/netlist)
	timeout 300 $(SCAN_DIR)/netlist/obj/Vscan_shift_tb $(call SCAN_ARGUMENTS,$(SCAN_DIR)/netlist) > $(SCAN_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -v '^- ' $(SCAN_DIR)/run.log; \
	[ $$status = 0 ] && grep -q '^SCAN SHIFT PASS$$' $(SCAN_DIR)/run.log

# The shift must fail on a netlist in which one flip-flop has its scan enable tied low.
check-scan-bad: $(SCAN_DIR)/cells.v
	$(call REQUIRE,$(CHECK_DB))
	mkdir -p $(SCAN_DIR)/bad
	$(call LOGGED,$(SCAN_DIR)/bad/damage.log,300,DAMAGE_SOURCE=$(CHECK_DB) DAMAGE_TARGET=$(SCAN_DIR)/bad/damaged.odb \
	  openroad -no_init -exit tests/cases/scan_enable_tied_low.tcl)
	grep 'tied low' $(SCAN_DIR)/bad/damage.log
	$(call SCAN_BUILD,$(SCAN_DIR)/bad/damaged.odb,$(SCAN_DIR)/bad)
	! timeout 300 $(SCAN_DIR)/bad/obj/Vscan_shift_tb $(call SCAN_ARGUMENTS,$(SCAN_DIR)/bad) > $(SCAN_DIR)/bad/run.log 2>&1
	grep -v '^- ' $(SCAN_DIR)/bad/run.log
	grep -q '^SCAN SHIFT FAIL$$' $(SCAN_DIR)/bad/run.log

# RESET TO KNOWN OUTPUTS
# Four-state RTL simulation in Icarus with the kit's SRAM models, whose contents start unknown.
RESET_DIR := $(CHECK_DIR)/reset_x

$(RESET_DIR)/reset_x_tb.vvp: tb/reset_x_tb.sv design.json $(CHECK_RTL)
	mkdir -p $(RESET_DIR)
	iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o $@ tb/reset_x_tb.sv $(CHECK_RTL) $(CHECK_MODELS) \
	  > $(RESET_DIR)/build.log 2>&1 || { grep -v 'sorry: constant selects' $(RESET_DIR)/build.log | head -30; exit 1; }

check-reset-x: $(RESET_DIR)/reset_x_tb.vvp
	timeout 300 vvp -n $< > $(RESET_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -v '^ERROR\|^ *Time:' $(RESET_DIR)/run.log; \
	grep -A1 '^ERROR' $(RESET_DIR)/run.log | head -10; \
	[ $$status = 0 ] && grep -q '^RESET X PASS$$' $(RESET_DIR)/run.log && ! grep -q '^ERROR' $(RESET_DIR)/run.log

# With both resets left released the outputs must be found unknown.
check-reset-x-bad: $(RESET_DIR)/reset_x_tb.vvp
	! timeout 300 vvp -n $< +skip_reset > $(RESET_DIR)/bad.log 2>&1
	grep '^FAIL .* unknown in' $(RESET_DIR)/bad.log
	grep -q '^RESET X FAIL$$' $(RESET_DIR)/bad.log

# TOPMETAL2
TM2_DIR := $(CHECK_DIR)/tm2
TM2_OPTIONS := --top oliveira_dsp --layers $(KLAYOUT_TECH)/sg13g2.lyp --rules $(KLAYOUT_TECH)/drc/rule_decks/sg13g2_tech_default.json

$(TM2_DIR)/tm2_clean.gds $(TM2_DIR)/tm2_bad.gds &: tests/cases/tm2_layouts.py
	$(PYTHON_EXE) tests/cases/tm2_layouts.py $(TM2_DIR)

check-tm2: $(TM2_DIR)/tm2_clean.gds
	timeout 900 $(PYTHON_EXE) scripts/tm2_check.py $(CHECK_GDS) $(TM2_OPTIONS) > $(TM2_DIR)/tm2.rpt 2>&1; \
	status=$$?; \
	cat $(TM2_DIR)/tm2.rpt; \
	exit $$status

# A layout with TopMetal2 lines, one pair of which breaks TM2.bR, must fail both ways.
check-tm2-bad: $(TM2_DIR)/tm2_bad.gds
	! $(PYTHON_EXE) scripts/tm2_check.py $< $(TM2_OPTIONS) > $(TM2_DIR)/bad.rpt 2>&1
	cat $(TM2_DIR)/bad.rpt
	grep -q '^FAIL 9 TopMetal2 shapes$$' $(TM2_DIR)/bad.rpt
	grep -q '^FAIL 1 TM2.bR violations$$' $(TM2_DIR)/bad.rpt

# FLOORPLAN AND SCAN TARGETS ON THE FINAL DATABASE
check-final-floorplan:
	$(call REQUIRE,$(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/6_final.odb)
	FLOORPLAN_ODB=$(FLOW_DIR)/2_1_floorplan.odb PLACED_ODB=$(FLOW_DIR)/6_final.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/final_floorplan.log 2>&1; \
	status=$$?; \
	grep -v '^PASS' $(CHECK_DIR)/final_floorplan.log | tail -30; \
	exit $$status

# DOCUMENT FIGURES
# Tables and pictures of the integration notes, the specification and the README, from the final database.
# RUN names the run in the picture's file and caption; SIGNOFF_OUT is the sign-off folder of the same layout.
DOC_DIR := build/doc
RUN ?= r21
SIGNOFF_OUT ?= build/signoff/oliveira_dsp
LATENCY_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: cell-kinds unit-cells wrapper-sides picture pin-table clock-latency

cell-kinds:
	$(call REQUIRE,$(FLOW_DIR)/6_final.odb)
	mkdir -p $(DOC_DIR)
	$(call LOGGED,$(DOC_DIR)/cell_kinds.log,300,CELLS_DB=$(FLOW_DIR)/6_final.odb CELLS_TSV=$(DOC_DIR)/cells.tsv \
	  openroad -no_init -threads $(FLOW_THREADS) -exit scripts/cell_kinds.tcl)
	sed -n '/^logic /,/^placed /p' $(DOC_DIR)/cell_kinds.log

unit-cells:
	$(call REQUIRE,$(ORFS_WORK)/reports/ihp-sg13g2/oliveira_dsp/base/synth_stat.txt)
	python3 scripts/unit_cells.py $(ORFS_WORK)/reports/ihp-sg13g2/oliveira_dsp/base/synth_stat.txt --depth 2

# RAM wrapper cells that stand across a macro row from the band their macros face, on CHECK_DB
wrapper-sides:
	$(call REQUIRE,$(CHECK_DB))
	mkdir -p $(DOC_DIR)
	$(call LOGGED,$(DOC_DIR)/wrapper_sides.log,300,SIDES_DB=$(CHECK_DB) openroad -no_init -exit scripts/wrapper_sides.tcl)
	sed -n '/^database/,$$p' $(DOC_DIR)/wrapper_sides.log

picture: cell-kinds
	$(PYTHON_EXE) scripts/unit_picture.py $(DOC_DIR)/cells.tsv runs/$(RUN)_units.png --title "run $(RUN), final database"

pin-table:
	$(call REQUIRE,$(FLOW_DIR)/6_final.odb)
	mkdir -p $(DOC_DIR)
	$(call LOGGED,$(DOC_DIR)/pin_table.log,300,PINS_DB=$(FLOW_DIR)/6_final.odb PINS_TABLE=doc/pins.inc \
	  openroad -no_init -threads $(FLOW_THREADS) -exit scripts/pin_table.tcl)
	tail -1 $(DOC_DIR)/pin_table.log

# One corner a session, on the layout and parasitics that sign-off timed.
clock-latency:
	mkdir -p $(DOC_DIR)
	for pair in $(LATENCY_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair#*:}; \
	  for file in $(SIGNOFF_OUT)/layout/final.odb $(SIGNOFF_OUT)/parasitics/$$name.spef; do \
	    [ -f $$file ] || { echo "missing $$file"; exit 1; }; \
	  done; \
	  timeout 900 env CORNER=$$corner LATENCY_DB=$(SIGNOFF_OUT)/layout/final.odb LATENCY_SPEF=$(SIGNOFF_OUT)/parasitics/$$name.spef \
	    openroad -no_init -threads $(FLOW_THREADS) -exit scripts/clock_latency.tcl > $(DOC_DIR)/latency_$$corner.log 2>&1 \
	    || { tail -5 $(DOC_DIR)/latency_$$corner.log; exit 1; }; \
	  grep -E "^$$corner (core_clk|apb_clk|sram) " $(DOC_DIR)/latency_$$corner.log; \
	done

# Failing setup endpoints of a sign-off run, grouped by start and end unit; BEFORE may name an earlier run's table.
.PHONY: path-groups
path-groups:
	$(call REQUIRE,$(SIGNOFF_OUT)/layout/final.odb $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef)
	mkdir -p $(DOC_DIR)/path_groups
	$(call LOGGED,$(DOC_DIR)/path_groups/paths.log,1200,ODB=$(SIGNOFF_OUT)/layout/final.odb \
	  SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef SDC=constraints/func.sdc OUT=$(DOC_DIR)/path_groups \
	  openroad -no_init -threads $(FLOW_THREADS) -exit scripts/path_groups.tcl)
	python3 scripts/path_groups.py $(DOC_DIR)/path_groups rtl/ctrl_copy.sv $(BEFORE) | tee $(DOC_DIR)/path_groups/table.txt

# Global-route estimate against the sign-off extraction on the worst setup paths of the final layout.
.PHONY: estimate-vs-routed
ESTIMATE_DIR = $(DOC_DIR)/estimate
estimate-vs-routed:
	$(call REQUIRE,$(FLOW_DIR)/6_1_grt.odb $(FLOW_DIR)/6_1_grt_slow.spef $(SIGNOFF_OUT)/layout/final.odb \
	  $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef)
	mkdir -p $(ESTIMATE_DIR)
	$(call LOGGED,$(ESTIMATE_DIR)/routed.log,1800,SIDE=routed ODB=$(SIGNOFF_OUT)/layout/final.odb \
	  SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef ESTIMATE_SPEF=$(FLOW_DIR)/6_1_grt_slow.spef \
	  SDC=constraints/func.sdc OUT=$(ESTIMATE_DIR) openroad -no_init -threads $(FLOW_THREADS) -exit scripts/estimate_vs_routed.tcl)
	$(call LOGGED,$(ESTIMATE_DIR)/estimate.log,1800,SIDE=estimate ODB=$(FLOW_DIR)/6_1_grt.odb \
	  SPEF=$(FLOW_DIR)/6_1_grt_slow.spef SDC=constraints/func.sdc OUT=$(ESTIMATE_DIR) \
	  openroad -no_init -threads $(FLOW_THREADS) -exit scripts/estimate_vs_routed.tcl)
	$(call LOGGED,$(ESTIMATE_DIR)/geometry.log,1800,openroad -no_init -python scripts/estimate_vs_routed.py geometry \
	  $(FLOW_DIR)/6_1_grt.odb $(SIGNOFF_OUT)/layout/final.odb $(ESTIMATE_DIR))
	python3 scripts/estimate_vs_routed.py report $(ESTIMATE_DIR)
