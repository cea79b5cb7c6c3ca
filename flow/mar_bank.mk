# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = mar_bank
export DESIGN_NICKNAME = mar_bank
export VERILOG_FILES = $(RTL_DIR)/mar_pkg.sv \
  $(filter-out $(RTL_DIR)/mar_pkg.sv $(RTL_DIR)/mar_desp% $(RTL_DIR)/mar_sram_256x48.sv, \
  $(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/mar_bank.sdc

# MACROS AND THE HARDENED PARTITION
# The partition's placed views make it a black box here, so its RTL and the
# 256x48 wrapper are left out.
MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef) \
  $(BLOCK_VIEWS)/mar_despreader.lef
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
  $(BLOCK_VIEWS)/mar_despreader_slow.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

include $(PROJECT_DIR)/flow/synthesis.mk
