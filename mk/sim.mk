# BENCH CASES AND QUICK SIMULATION

SIM_DIR := build/tb
SIM_BIN := $(SIM_DIR)/obj/Voliveira_dsp_tb
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_LIBRARY := \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	tb/models/sg13g2_slgcp_1.v
BENCH_SOURCES := tb/oliveira_dsp_tb.sv
RTL_SOURCES = $(shell python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))))')
SIM_RUNS = $(shell python3 -c 'import json; print(" ".join(p.replace(" ", "@") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_PERIOD_NS := 8.695

# Builds a testbench with the RTL in Verilator; $(1) top module, $(2) build folder, $(3) testbench sources,
# $(4) further options
define VERILATE
mkdir -p $(2)
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 $(4) \
	--timescale 1ns/1ps -DFUNCTIONAL --top-module $(1) -Mdir $(2)/obj -o V$(1) \
	$(3) $(RTL_SOURCES) $(SIM_LIBRARY) > $(2)/build.log 2>&1 \
	|| { tail -30 $(2)/build.log; exit 1; }
endef

.PHONY: cases sim

cases:
	python3 model/make_cases.py tests/cases

$(SIM_BIN): $(BENCH_SOURCES) design.json $(RTL_SOURCES)
	$(call VERILATE,oliveira_dsp_tb,$(SIM_DIR),$(BENCH_SOURCES))

sim: $(SIM_BIN)
	@status=0; \
	for run in $(SIM_RUNS); do \
		args=$$(echo $$run | tr '@' ' '); \
		name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
		start=$$(date +%s.%N); \
		$(SIM_BIN) $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
		last=$$(grep -v '^- ' $(SIM_DIR)/$$name.log | tail -1); \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		printf '%-28s %6.1f s  %s\n' "$$name" "$$seconds" "$$last"; \
		if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(SIM_DIR)/$$name.log; then status=1; fi; \
	done; \
	exit $$status

# APB UPSET CHECK
# Single upsets in one copy of the APB bridge and dispatch state, struck in a simulation of the whole partition.
.PHONY: check-upset-apb check-upset-apb-bad

UPSET_DIR := build/upset_apb
UPSET_BIN := $(UPSET_DIR)/obj/Vapb_upset_tb

$(UPSET_BIN): tb/apb_upset_tb.sv design.json $(RTL_SOURCES)
	$(call VERILATE,apb_upset_tb,$(UPSET_DIR),tb/apb_upset_tb.sv)

check-upset-apb: $(UPSET_BIN)
	timeout 600 $(UPSET_BIN) +period_ns=$(SIM_PERIOD_NS) > $(UPSET_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -v '^- ' $(UPSET_DIR)/run.log; \
	[ $$status = 0 ] && [ "$$(grep -v '^- ' $(UPSET_DIR)/run.log | tail -1)" = "UPSET APB PASS" ]

# Two copies struck at once outvote the third, so every case must show its fault.
UPSET_CASES := apb_state core_state_idle core_state_busy abandoned ram_req csr_q clear_wait_q error_q pready \
  core_ready apb_reset_sync

check-upset-apb-bad: $(UPSET_BIN)
	timeout 600 $(UPSET_BIN) +period_ns=$(SIM_PERIOD_NS) +copies=2 > $(UPSET_DIR)/bad.log 2>&1; \
	grep -v '^- ' $(UPSET_DIR)/bad.log
	grep -qx 'cases failed: $(UPSET_CASES)' $(UPSET_DIR)/bad.log
	grep -qx 'UPSET APB FAIL' $(UPSET_DIR)/bad.log

# UPSET CHECK OF THE RAM WRITE CHOICE
# Sets one register of a RAM unit's write choice, the core's store request or the APB request for a moment, as a
# particle strike does, and fails on any write that the upset makes.
RAM_UPSET_DIR := build/upset_ram

.PHONY: check-upset-ram check-upset-ram-bad
check-upset-ram: $(RTL_SOURCES) tb/ram_upset_tb.sv
	$(call VERILATE,ram_upset_tb,$(RAM_UPSET_DIR),tb/ram_upset_tb.sv)
	$(RAM_UPSET_DIR)/obj/Vram_upset_tb > $(RAM_UPSET_DIR)/run.log 2>&1; \
	grep '^- \|^UPSET\|%Error\|Assertion failed' $(RAM_UPSET_DIR)/run.log; \
	grep -q '^UPSET PASS' $(RAM_UPSET_DIR)/run.log && ! grep -q 'UPSET FAIL\|%Error\|Assertion failed' $(RAM_UPSET_DIR)/run.log

# Two copies struck at once outvote the third, so every case must write.
check-upset-ram-bad: check-upset-ram
	$(RAM_UPSET_DIR)/obj/Vram_upset_tb +copies=2 > $(RAM_UPSET_DIR)/bad.log 2>&1; \
	grep '^UPSET' $(RAM_UPSET_DIR)/bad.log
	for name in core_store core_writeback subword_merge apb_request deferred_writeback; do \
	  grep -q "^UPSET FAIL $$name.*wrote\|^UPSET FAIL $$name.*read" $(RAM_UPSET_DIR)/bad.log || { echo "no failure in $$name"; exit 1; }; \
	done
	grep -q '^UPSET FAIL [0-9]* failures in 5 cases' $(RAM_UPSET_DIR)/bad.log

# RESIDUAL UPSET CHECK
# Strikes one copy of the APB bridge's holding direction, the APB dispatch's direction and word, the X RAM's APB
# tracking, the program RAM's queue valid, head and fetched-word bits and the core's replay bit. Every case must
# pass without its strike first, so that a failure comes from the strike.
RESIDUAL_DIR := build/upset_residual
RESIDUAL_BIN := $(RESIDUAL_DIR)/obj/Vresidual_upset_tb

.PHONY: check-upset-residual check-upset-residual-bad

# Verilator splits the bench's long initial block into several functions and then loses the join of a fork that
# crosses the split, which the C++ compiler rejects, so this bench is built with the split off.
$(RESIDUAL_BIN): tb/residual_upset_tb.sv design.json $(RTL_SOURCES)
	$(call VERILATE,residual_upset_tb,$(RESIDUAL_DIR),tb/residual_upset_tb.sv,--output-split-cfuncs 0)

check-upset-residual: $(RESIDUAL_BIN)
	timeout 600 $(RESIDUAL_BIN) +period_ns=$(SIM_PERIOD_NS) +no_strike > $(RESIDUAL_DIR)/unstruck.log 2>&1; \
	status=$$?; \
	grep '^FAIL \|%Error\|Assertion failed' $(RESIDUAL_DIR)/unstruck.log | sed 's/^/without its strike: /'; \
	if [ $$status != 0 ] || ! grep -q '^RESIDUAL UPSET PASS' $(RESIDUAL_DIR)/unstruck.log \
	  || grep -q '%Error\|Assertion failed' $(RESIDUAL_DIR)/unstruck.log; then \
	  echo "a case fails without its strike"; exit 1; \
	fi; \
	echo "without strikes: $$(grep -c '^PASS ' $(RESIDUAL_DIR)/unstruck.log) cases pass"
	timeout 600 $(RESIDUAL_BIN) +period_ns=$(SIM_PERIOD_NS) > $(RESIDUAL_DIR)/run.log 2>&1; \
	status=$$?; \
	grep '^PASS \|^FAIL \|^RESIDUAL\|%Error\|Assertion failed' $(RESIDUAL_DIR)/run.log; \
	[ $$status = 0 ] && grep -q '^RESIDUAL UPSET PASS' $(RESIDUAL_DIR)/run.log \
	  && ! grep -q '%Error\|Assertion failed' $(RESIDUAL_DIR)/run.log

# Two copies struck at once outvote the third, so every case whose strike harms an access must fail. The other
# five strike in a direction that does no harm even unvoted, and the three read cases among them must show their
# repeated macro read.
RESIDUAL_CASES := hold_write_set write_q_set write_q_clear word_q_flip slot_apb_read_set slot_apb_write_clear slot_apb_write_set \
  pins_apb_set fresh_apb_set side_apb_clear_error entry_valid_set entry_valid_clear head_at_set head_at_clear \
  replay_set replay_clear pins_core_set

check-upset-residual-bad: $(RESIDUAL_BIN)
	timeout 600 $(RESIDUAL_BIN) +period_ns=$(SIM_PERIOD_NS) +copies=2 > $(RESIDUAL_DIR)/bad.log 2>&1; \
	grep '^PASS \|^FAIL \|^RESIDUAL\|%Error\|Assertion failed' $(RESIDUAL_DIR)/bad.log
	grep -qx 'RESIDUAL UPSET FAIL $(words $(RESIDUAL_CASES)) of 22 cases: $(RESIDUAL_CASES)' $(RESIDUAL_DIR)/bad.log
	for name in slot_apb_read_clear pins_apb_clear fresh_apb_clear; do \
	  grep -q "^PASS $$name: .* after 2 macro reads" $(RESIDUAL_DIR)/bad.log || { echo "no repeated read in $$name"; exit 1; }; \
	done
	! grep -q '%Error\|Assertion failed' $(RESIDUAL_DIR)/bad.log
