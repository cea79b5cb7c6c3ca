ECO_SAVED_GOAL := $(.DEFAULT_GOAL)

# RELEASE 1.2: FUNCTIONAL ECO ON THE RELEASE 1.1 TOP
# The lock status change (specification, section Release 1.2) is kept as
# patches under eco/. The sources of release 1.1 are never edited: the
# patches are applied to a copy under build/mar_bank_eco/src, which the
# ECO's synthesis, its bench and its sign-off configuration read.
ECO_DIR := build/mar_bank_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.svh))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

$(ECO_DIR)/src.inputs: flow-always
	$(call flow_inputs,$@,$(ECO_PATCHES) $(ECO_SOURCES),)

$(ECO_SRC)/patched: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch \
	  || { echo "eco-sources: $$patch does not apply"; exit 1; }; done
	touch $@

# SYNTHESIS
# The patched RTL goes through the top's own synthesis settings
# (flow/mar_bank.mk, flow/synthesis.mk) with the same partition views.
ECO_SYNTH_INPUTS = $(ECO_PATCHES) $(ECO_SOURCES) $(FLOW_PROJECT)/flow/mar_bank.mk \
  $(FLOW_PROJECT)/flow/synthesis.mk $(FLOW_PROJECT)/constraints/mar_bank.sdc $(call FLOW_BLOCK_LIBS,bank,slow)

$(ECO_DIR)/synth.inputs: flow-always | $(call FLOW_BLOCK_LIBS,bank,slow) $(call FLOW_BLOCK_LEFS,bank)
	$(call flow_inputs,$@,$(ECO_SYNTH_INPUTS),eco)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.inputs $(ECO_SRC)/patched
	rm -rf $(ECO_DIR)/orfs
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_PROJECT)/flow/mar_bank.mk \
	  PROJECT_DIR=$(FLOW_PROJECT) RTL_DIR=$(FLOW_PROJECT)/$(ECO_SRC)/rtl SRAM_DIR=$(FLOW_SRAM) \
	  BLOCK_VIEWS=$(FLOW_VIEWS) WORK_HOME=$(FLOW_PROJECT)/$(ECO_DIR)/orfs \
	  NUM_CORES=$(FLOW_THREADS) do-yosys-canonicalize do-yosys \
	  > $(ECO_DIR)/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	cp $(ECO_DIR)/orfs/results/ihp-sg13g2/mar_bank/base/1_2_yosys.v $@
	cp $(ECO_DIR)/orfs/reports/ihp-sg13g2/mar_bank/base/synth_stat.txt $(ECO_DIR)/synth_stat.txt
	tail -4 $(ECO_DIR)/synth_stat.txt

.PHONY: synth-eco
synth-eco: $(ECO_DIR)/synth.v

.DEFAULT_GOAL := $(ECO_SAVED_GOAL)
