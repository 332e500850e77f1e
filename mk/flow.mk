# FLOW SETTINGS
# The thread count is pinned so that placement repeats exactly.
FLOW_DIR ?= build/flow
FLOW_THREADS := 8
FLOW_LOGS = $(FLOW_DIR)/logs
ORFS_WORK = $(FLOW_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/oliveira_dsp/base
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

export FLOW_DIR
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(macro)_slow_1p08V_125C.lib)
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(macro)_fast_1p32V_m55C.lib)

.PHONY: synth floorplan scan pdn place place-timing check-floorplan check-floorplan-bad

synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
scan: $(FLOW_DIR)/2_2_scan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
place-timing: $(FLOW_DIR)/reports/4_place_timing.rpt

# SYNTHESIS
$(FLOW_DIR)/1_synth.odb: $(wildcard rtl/*.sv) flow/config.mk constraints/func.sdc
	mkdir -p $(FLOW_LOGS)
	start=$$(date +%s); \
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
	  NUM_CORES=$(FLOW_THREADS) synth > $(FLOW_LOGS)/1_synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/1_synth.log; exit 1; }; \
	echo "$$(($$(date +%s) - start)) s elapsed" | tee -a $(FLOW_LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

# FLOORPLAN, SCAN, POWER GRID AND PLACEMENT
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.odb flow/scripts/floorplan.tcl
$(FLOW_DIR)/2_2_scan.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/scripts/scan.tcl
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_2_scan.odb flow/scripts/pdn.tcl
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb flow/scripts/place.tcl constraints/func.sdc

$(FLOW_DIR)/%.odb:
	mkdir -p $(FLOW_LOGS)
	start=$$(date +%s); \
	openroad -no_init -threads $(FLOW_THREADS) -exit flow/scripts/$(lastword $(subst _, ,$*)).tcl \
	  > $(FLOW_LOGS)/$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/$*.log; exit 1; }; \
	echo "$$(($$(date +%s) - start)) s elapsed" | tee -a $(FLOW_LOGS)/$*.log

$(FLOW_DIR)/reports/4_place_timing.rpt: $(FLOW_DIR)/4_place.odb flow/scripts/timing.tcl constraints/func.sdc
	mkdir -p $(FLOW_LOGS)
	openroad -no_init -threads $(FLOW_THREADS) -exit flow/scripts/timing.tcl > $(FLOW_LOGS)/4_place_timing.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/4_place_timing.log; exit 1; }
	tail -1 $(FLOW_LOGS)/4_place_timing.log

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/4_place.odb
	FLOORPLAN_ODB=$(FLOW_DIR)/2_1_floorplan.odb PLACED_ODB=$(FLOW_DIR)/4_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a copy with YRAM's 512x32 macro unmirrored and one passing-bus output moved.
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
endef

check-floorplan-bad: $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/4_place.odb
	$(file > $(FLOW_DIR)/damage.tcl,$(value FLOORPLAN_DAMAGE))
	openroad -no_init -exit $(FLOW_DIR)/damage.tcl > $(FLOW_DIR)/damage.log 2>&1
	! FLOORPLAN_ODB=$(FLOW_DIR)/2_1_floorplan.odb PLACED_ODB=$(FLOW_DIR)/damaged/4_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/damaged/check.log 2>&1
	grep '^FAIL' $(FLOW_DIR)/damaged/check.log
	grep -q '^FAIL YRAM 512x32 orientation' $(FLOW_DIR)/damaged/check.log
	grep -q '^FAIL passing bus' $(FLOW_DIR)/damaged/check.log
