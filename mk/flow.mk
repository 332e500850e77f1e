# FLOW SETTINGS
# Thread counts are pinned so that every stage repeats exactly. Detailed routing and the ECO take twice as many.
FLOW_DIR ?= build/flow
FLOW_THREADS := 4
ROUTE_THREADS := 8
FLOW_LOGS = $(FLOW_DIR)/logs
FLOW_STAMPS = $(FLOW_DIR)/stamps
ORFS_WORK = $(FLOW_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/oliveira_dsp/base
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

export FLOW_DIR
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export MACRO_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

.PHONY: synth floorplan scan pdn place cts grt route eco final gds timing place-timing FORCE
.PHONY: check-floorplan check-floorplan-bad check-place-bad

synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
scan: $(FLOW_DIR)/2_2_scan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
grt: $(FLOW_DIR)/6_1_grt.odb
route: $(FLOW_DIR)/6_2_route.odb
eco: $(FLOW_DIR)/6_3_eco.odb
final: $(FLOW_DIR)/6_final.gds timing
gds: $(FLOW_DIR)/6_final.gds

TIMED_STAGES = 4_place 5_cts 6_1_grt 6_final
TIMING_REPORTS = $(foreach stage,$(TIMED_STAGES),$(foreach corner,slow fast,$(FLOW_DIR)/reports/$(stage)_$(corner)_timing.rpt))
timing: $(TIMING_REPORTS)
place-timing: $(filter $(FLOW_DIR)/reports/4_place_%,$(TIMING_REPORTS))

# CONTENT STAMPS
# A target depends on the stamp of its inputs, which is rewritten only when the hash of their content changes.
# A fresh checkout with new file dates therefore redoes nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo threads $(FLOW_THREADS) $(ROUTE_THREADS); cd $(CURDIR) && sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

define inputs
$(FLOW_STAMPS)/$(1): $(2) FORCE
	$$(stamp)
$(FLOW_DIR)/$(1): $(FLOW_STAMPS)/$(1)
endef

COMMON = flow/scripts/common.tcl flow/scripts/rc.tcl constraints/func.sdc
ROUTE_STEP_INPUTS = $(FLOW_DIR)/6_1_grt.odb flow/route_steps flow/scripts/route_step.tcl
$(eval $(call inputs,1_synth.odb,$(wildcard rtl/*.sv) flow/config.mk flow/scripts/synth.tcl constraints/func.sdc))
$(eval $(call inputs,2_1_floorplan.odb,$(FLOW_DIR)/1_synth.odb flow/scripts/floorplan.tcl))
$(eval $(call inputs,2_2_scan.odb,$(FLOW_DIR)/2_1_floorplan.odb flow/scripts/scan.tcl))
$(eval $(call inputs,3_pdn.odb,$(FLOW_DIR)/2_2_scan.odb flow/scripts/pdn.tcl))
$(eval $(call inputs,4_place.odb,$(FLOW_DIR)/3_pdn.odb flow/scripts/place.tcl flow/scripts/macro_ports.tcl $(COMMON)))
$(eval $(call inputs,5_cts.odb,$(FLOW_DIR)/4_place.odb flow/scripts/cts.tcl $(COMMON)))
$(eval $(call inputs,6_1_grt.odb,$(FLOW_DIR)/5_cts.odb flow/scripts/grt.tcl $(COMMON)))
$(eval $(call inputs,6_2_route.odb,$(ROUTE_STEP_INPUTS) flow/scripts/route.tcl))
$(eval $(call inputs,6_3_eco.odb,$(FLOW_DIR)/6_2_route.odb flow/scripts/extract.tcl flow/scripts/eco.tcl $(COMMON)))
$(eval $(call inputs,6_final.odb,$(FLOW_DIR)/6_3_eco.odb flow/scripts/final.tcl $(COMMON)))
$(eval $(call inputs,6_final.gds,$(FLOW_DIR)/6_final.odb))
$(foreach stage,$(TIMED_STAGES),$(foreach corner,slow fast,$(eval $(call inputs,reports/$(stage)_$(corner)_timing.rpt,\
  $(FLOW_DIR)/$(stage).odb flow/scripts/timing.tcl $(COMMON)))))

# SYNTHESIS
# The ORFS work folder is emptied first, since ORFS judges its own inputs by date.
$(FLOW_DIR)/1_synth.odb:
	rm -rf $(ORFS_WORK)
	mkdir -p $(FLOW_LOGS)
	start=$$(date +%s); \
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
	  NUM_CORES=$(FLOW_THREADS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v > $(FLOW_LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/1_synth.log; exit 1; }; \
	NETLIST=$(ORFS_RESULTS)/1_2_yosys.v openroad -no_init -threads $(FLOW_THREADS) -exit flow/scripts/synth.tcl \
	  >> $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/1_synth.log; exit 1; }; \
	echo "$$(($$(date +%s) - start)) s elapsed" | tee -a $(FLOW_LOGS)/1_synth.log
	grep '^synthesis:' $(FLOW_LOGS)/1_synth.log

# LAYOUT STAGES
# Each stage runs flow/scripts/NAME.tcl, NAME being the last word of the database's name, with the stage in STAGE.
$(FLOW_DIR)/%.odb:
	mkdir -p $(FLOW_LOGS) $(FLOW_DIR)/reports
	start=$$(date +%s); \
	STAGE=$* openroad -no_init -threads $(FLOW_THREADS) \
	  -exit flow/scripts/$(lastword $(subst _, ,$*)).tcl > $(FLOW_LOGS)/$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/$*.log; exit 1; }; \
	echo "$$(($$(date +%s) - start)) s elapsed" | tee -a $(FLOW_LOGS)/$*.log

# DETAILED ROUTING
# The router runs in steps, each a session of its own that ends at the iteration given in flow/route_steps and
# writes its database into a folder named by the hash of the steps' inputs. A stopped run therefore resumes at the
# last step it wrote, with the result of a run that went straight through, and a change to route.tcl alone keeps
# the steps. A step counts as written once its violation count is, which route_step.tcl writes after the database.
# The steps end early once no violation is left, and route.tcl then repairs antennas.
$(FLOW_DIR)/6_2_route.odb:
	mkdir -p $(FLOW_LOGS) $(FLOW_DIR)/reports
	start=$$(date +%s); \
	steps=$(FLOW_DIR)/route_steps/$$({ echo threads $(ROUTE_THREADS); cat $(ROUTE_STEP_INPUTS); } | sha256sum | cut -c1-16); \
	mkdir -p $$steps; \
	input=$(FLOW_DIR)/6_1_grt.odb; \
	step=0; \
	for last in $$(cat flow/route_steps); do \
	  step=$$((step + 1)); \
	  if [ ! -f $$steps/$$step.odb.violations ]; then \
	    ROUTE_INPUT=$$input ROUTE_OUTPUT=$$steps/$$step.odb ROUTE_LAST_ITERATION=$$last \
	      openroad -no_init -threads $(ROUTE_THREADS) -exit flow/scripts/route_step.tcl \
	      > $(FLOW_LOGS)/6_2_route_step$$step.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_2_route_step$$step.log; exit 1; }; \
	  fi; \
	  violations=$$(cat $$steps/$$step.odb.violations) || exit 1; \
	  echo "route step $$step: $$violations violations"; \
	  input=$$steps/$$step.odb; \
	  [ "$$violations" != 0 ] || break; \
	done; \
	ROUTE_INPUT=$$input STAGE=6_2_route openroad -no_init -threads $(ROUTE_THREADS) -exit flow/scripts/route.tcl \
	  > $(FLOW_LOGS)/6_2_route.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_2_route.log; exit 1; }; \
	echo "$$(($$(date +%s) - start)) s elapsed" | tee -a $(FLOW_LOGS)/6_2_route.log

# ECO
# The routed database is extracted in a session of its own, whose reordered wires are not kept.
$(FLOW_DIR)/6_3_eco.odb:
	mkdir -p $(FLOW_LOGS) $(FLOW_DIR)/reports
	start=$$(date +%s); \
	EXTRACT_INPUT=$(FLOW_DIR)/6_2_route.odb EXTRACT_OUTPUT=$(FLOW_DIR)/reports/6_3_eco_routed.spef \
	  openroad -no_init -threads $(FLOW_THREADS) -exit flow/scripts/extract.tcl > $(FLOW_LOGS)/6_3_eco_extract.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/6_3_eco_extract.log; exit 1; }; \
	STAGE=6_3_eco openroad -no_init -threads $(ROUTE_THREADS) -exit flow/scripts/eco.tcl > $(FLOW_LOGS)/6_3_eco.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/6_3_eco.log; exit 1; }; \
	echo "$$(($$(date +%s) - start)) s elapsed" | tee -a $(FLOW_LOGS)/6_3_eco.log

# STAGE TIMING
# One corner a session, so that no corner's clock latency leaks into the other.
$(FLOW_DIR)/reports/%_timing.rpt:
	mkdir -p $(FLOW_LOGS) $(FLOW_DIR)/reports
	STAGE=$(patsubst %_slow,%,$(patsubst %_fast,%,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  openroad -no_init -threads $(FLOW_THREADS) -exit flow/scripts/timing.tcl > $(FLOW_LOGS)/$*_timing.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/$*_timing.log; exit 1; }
	tail -1 $(FLOW_LOGS)/$*_timing.log

# GDS
# KLayout finds the LEF files relative to the DEF, so the technology file is written beside it.
SRAM_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
$(FLOW_DIR)/6_final.gds:
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --reference-dir $(FLOW_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)
	start=$$(date +%s); \
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=oliveira_dsp -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/6_final_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_final_gds.log; exit 1; }; \
	echo "$$(($$(date +%s) - start)) s elapsed" | tee -a $(FLOW_LOGS)/6_final_gds.log
	! grep -E '^\[ERROR\]|WARNING.*(not found|no such)' $(FLOW_LOGS)/6_final_gds.log

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/4_place.odb
	FLOORPLAN_ODB=$(FLOW_DIR)/2_1_floorplan.odb PLACED_ODB=$(FLOW_DIR)/4_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a copy with YRAM's 512x32 macro unmirrored, one passing-bus output moved and the core
# one site wider than the frozen outline.
define FLOORPLAN_DAMAGE
read_db $::env(FLOW_DIR)/4_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^g_ram\\?\[2\\?\]} [$inst getName]] && [[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
set box [lindex [[lindex [[$block findBTerm {pass_out_data[5]}] getBPins] 0] getBoxes] 0]
place_pin -pin_name {pass_out_data[5]} -layer Metal3 -pin_size {1.0 0.2} \
  -location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0 + 0.84}]]
file mkdir $::env(FLOW_DIR)/damaged
write_db $::env(FLOW_DIR)/damaged/4_place.odb

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOW_DIR)/2_1_floorplan.odb
set block [[$floorplan getChip] getBlock]
set core [$block getCoreArea]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [expr {[$core xMax] + 480}] [$core yMax]]
odb::write_db $floorplan $::env(FLOW_DIR)/damaged/2_1_floorplan.odb
endef

check-floorplan-bad: $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/4_place.odb
	$(file > $(FLOW_DIR)/damage.tcl,$(value FLOORPLAN_DAMAGE))
	openroad -no_init -exit $(FLOW_DIR)/damage.tcl > $(FLOW_DIR)/damage.log 2>&1
	! FLOORPLAN_ODB=$(FLOW_DIR)/damaged/2_1_floorplan.odb PLACED_ODB=$(FLOW_DIR)/damaged/4_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/damaged/check.log 2>&1
	grep '^FAIL' $(FLOW_DIR)/damaged/check.log
	grep -q '^FAIL YRAM 512x32 orientation' $(FLOW_DIR)/damaged/check.log
	grep -q '^FAIL passing bus' $(FLOW_DIR)/damaged/check.log
	grep -q '^FAIL outline frozen' $(FLOW_DIR)/damaged/check.log

# PLACEMENT CHECKS
# Each damage of the placed database or the SDC must stop the checks that end the placement stage.
PLACE_DAMAGES = constraint endpoint macro supply
check-place-bad: $(FLOW_DIR)/4_place.odb
	mkdir -p $(FLOW_DIR)/damaged
	for damage in $(PLACE_DAMAGES); do \
	  DAMAGE=$$damage openroad -no_init -exit flow/scripts/damage.tcl > $(FLOW_DIR)/damaged/place_$$damage.log 2>&1 \
	    || { echo "the $$damage damage was not stopped as expected"; tail -5 $(FLOW_DIR)/damaged/place_$$damage.log; exit 1; }; \
	  echo "$$damage: $$(grep -m1 '^Error' $(FLOW_DIR)/damaged/place_$$damage.log)"; \
	done

# WIRE ESTIMATES
# Per-layer resistance and capacitance fitted to the kit's extraction of the routed database; rc.tcl holds the values.
.PHONY: layer-rc
layer-rc: $(FLOW_DIR)/6_3_eco.odb
	openroad -python -no_init scripts/fit_layer_rc.py $(FLOW_DIR)/6_2_route.odb $(FLOW_DIR)/reports/6_3_eco_routed.spef
