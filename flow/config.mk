export DESIGN_NAME = oliveira_dsp
export PLATFORM = ihp-sg13g2

REPOSITORY := $(abspath $(dir $(DESIGN_CONFIG))..)
export VERILOG_FILES = $(sort $(wildcard $(REPOSITORY)/rtl/*.sv))
export SDC_FILE = $(REPOSITORY)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8695

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# CORNERS
# Synthesis maps against the slow corner, where the partition is closed.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# Every module keeps its hierarchy, so the three TMR copies, their voters and their reset synchronizers
# can never be merged.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Adders are mapped as boxed Han-Carlson operators. Without the box, ABC rebuilt the 32-bit adders as ripple chains
# of about 30 gates (6 ns at the slow corner). The rest of the logic is then mapped by ABC's delay script.
export SYNTH_WRAPPED_OPERATORS = 1
export SYNTH_WRAPPED_ADDERS = HAN_CARLSON
