# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = mar_despreader
export DESIGN_NICKNAME = mar_despreader
export VERILOG_FILES = $(RTL_DIR)/mar_pkg.sv \
  $(filter-out $(RTL_DIR)/mar_pkg.sv $(RTL_DIR)/mar_bank.sv, $(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/mar_despreader.sdc

# MACROS
MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

include $(PROJECT_DIR)/flow/synthesis.mk
