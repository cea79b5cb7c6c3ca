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
ECO_SYNTH_INPUTS = eco/rtl.patch $(sort $(wildcard rtl/*.sv)) $(FLOW_PROJECT)/flow/mar_bank.mk \
  $(FLOW_PROJECT)/flow/synthesis.mk $(FLOW_PROJECT)/constraints/mar_bank.sdc $(call FLOW_BLOCK_LIBS,bank,slow)

$(ECO_DIR)/synth.inputs: flow-always | $(call FLOW_BLOCK_LIBS,bank,slow) $(call FLOW_BLOCK_LEFS,bank)
	$(call flow_inputs,$@,$(ECO_SYNTH_INPUTS),eco)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.inputs | $(ECO_SRC)/patched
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

# PATCH
# Both designs are dumped as connectivity, and scripts/eco_patch.py copies
# the cones of the changed and new registers from the new netlist, reusing
# every routed net of equal function.
ECO_START ?= build/mar_bank/final.odb
ECO_LIBERTY = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_ENV = $(call flow_env,bank) FLOW_CORNERS=slow

$(ECO_DIR)/new.tsv: $(ECO_DIR)/synth.v scripts/eco_dump.tcl
	$(ECO_ENV) ECO_NETLIST=$< ECO_DUMP=$@.tmp $(FLOW_OPENROAD) scripts/eco_dump.tcl > $(ECO_DIR)/new_dump.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/new_dump.log; exit 1; }
	mv $@.tmp $@

$(ECO_DIR)/old.tsv: $(ECO_START) scripts/eco_dump.tcl
	mkdir -p $(@D)
	$(ECO_ENV) ECO_DB=$< ECO_DUMP=$@.tmp $(FLOW_OPENROAD) scripts/eco_dump.tcl > $(ECO_DIR)/old_dump.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/old_dump.log; exit 1; }
	mv $@.tmp $@

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/old.tsv $(ECO_DIR)/new.tsv scripts/eco_patch.py
	python3 scripts/eco_patch.py --liberty $(ECO_LIBERTY) --old $(ECO_DIR)/old.tsv --new $(ECO_DIR)/new.tsv \
	  --tcl $@.tmp --summary $(ECO_DIR)/patch.json
	mv $@.tmp $@

# ECO STAGE
# Restartable on its own from the release 1.1 top's final database.
$(ECO_DIR)/eco.inputs: flow-always | $(ECO_START) $(ECO_DIR)/patch.tcl
	$(call flow_inputs,$@,$(FLOW_PROJECT)/flow/lock_eco.tcl $(FLOW_PROJECT)/flow/lock_eco_annotation.tcl \
	  $(FLOW_PROJECT)/flow/libraries.tcl \
	  $(FLOW_PROJECT)/flow/wire_rc.tcl $(FLOW_PROJECT)/flow/checks.tcl $(FLOW_PROJECT)/flow/routing.tcl \
	  $(FLOW_PROJECT)/flow/extract.tcl $(FLOW_PROJECT)/constraints/mar_bank.sdc $(ECO_START) $(ECO_DIR)/patch.tcl \
	  $(call FLOW_BLOCK_LEFS,bank) $(call FLOW_BLOCK_LIBS,bank,slow) $(call FLOW_BLOCK_LIBS,bank,fast),$(call flow_env,bank))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.inputs
	$(call flow_env,bank) FLOW_IN=$(ECO_START) FLOW_OUT=$@.tmp FLOW_REPORTS=$(ECO_DIR)/reports \
	  ECO_PATCH=$(ECO_DIR)/patch.tcl $(FLOW_OPENROAD) $(FLOW_PROJECT)/flow/lock_eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { grep -v ODB-0227 $(ECO_DIR)/eco.log | tail -30; rm -f $@.tmp; exit 1; }
	@test -f $@.tmp || { echo "ECO: no database written"; tail -30 $(ECO_DIR)/eco.log; exit 1; }
	mv $@.tmp $@

# FINAL FILES
# The release 1.1 final stage, unchanged, on the ECO database.
$(ECO_DIR)/final.inputs: flow-always | $(ECO_DIR)/eco.odb
	$(call flow_inputs,$@,$(FLOW_PROJECT)/flow/final.tcl $(FLOW_PROJECT)/flow/extract.tcl $(FLOW_PROJECT)/flow/libraries.tcl \
	  $(FLOW_PROJECT)/flow/checks.tcl $(FLOW_PROJECT)/constraints/mar_bank.sdc $(ECO_DIR)/eco.odb,$(call flow_env,bank))

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.inputs
	$(call flow_env,bank) FLOW_IN=$(ECO_DIR)/eco.odb FLOW_OUT=$@.tmp FLOW_REPORTS=$(ECO_DIR)/reports \
	  $(FLOW_OPENROAD) $(FLOW_PROJECT)/flow/final.tcl > $(ECO_DIR)/final.log 2>&1 \
	  || { grep -v ODB-0227 $(ECO_DIR)/final.log | tail -30; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb
$(foreach corner,slow typ fast,$(ECO_DIR)/final_$(corner).spef): $(ECO_DIR)/final.odb

$(ECO_DIR)/klayout.lyt: $(FLOW_PLATFORM)/sg13g2.lyt
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(call backend_lefs,bank) --reference-dir $(@D) \
	  --map-files $(FLOW_PLATFORM)/sg13g2.map

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(ECO_DIR)/klayout.lyt build/mar_despreader/final.gds
	GDS_ALLOW_EMPTY='$(BACKEND_GDS_EMPTY)' klayout -zz -rd design_name=mar_bank \
	  -rd in_def=$(FLOW_PROJECT)/$(ECO_DIR)/final.def \
	  -rd in_files="$(foreach file,$(call backend_gds_in,bank),$(abspath $(file)))" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(FLOW_PROJECT)/$(ECO_DIR)/final.tmp.gds \
	  -rd tech_file=$(FLOW_PROJECT)/$(ECO_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/gds.log; rm -f $(ECO_DIR)/final.tmp.gds; exit 1; }
	@if grep -v "No mapping for purpose 'BLOCKAGE'" $(ECO_DIR)/gds.log | grep -q "^Warning\|ERROR"; then \
	  grep -v "No mapping for purpose 'BLOCKAGE'" $(ECO_DIR)/gds.log | grep "^Warning\|ERROR" | head; \
	  rm -f $(ECO_DIR)/final.tmp.gds; exit 1; fi
	mv $(ECO_DIR)/final.tmp.gds $@

.PHONY: patch-eco eco-eco final-eco
patch-eco: $(ECO_DIR)/patch.tcl
eco-eco: $(ECO_DIR)/eco.odb
final-eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds

# ANNOTATION CHECK, BAD INPUT
# The release 1.1 top with its flow SPEF leaves the three cloned clock gates
# of u_loop unannotated, so the ECO stage's check must stop on it.
.PHONY: eco-annotation-bad
eco-annotation-bad:
	@mkdir -p $(ECO_DIR)/annotation_bad
	@$(call flow_env,bank) ECO_START=$(ECO_START) ECO_REPORT=$(ECO_DIR)/annotation_bad/annotation.rpt \
	  $(FLOW_OPENROAD) tests/cases/eco_annotation_release11.tcl > $(ECO_DIR)/annotation_bad/check.log 2>&1; \
	  status=$$?; grep "pins without parasitics" $(ECO_DIR)/annotation_bad/check.log; \
	  if [ $$status -eq 0 ] || ! grep -q "pins without parasitics" $(ECO_DIR)/annotation_bad/check.log; then \
	    echo "FAIL: the annotation check passed the release 1.1 SPEF"; exit 1; fi; \
	  echo "eco-annotation-bad: the check stopped on the release 1.1 SPEF, as it must"

.DEFAULT_GOAL := $(ECO_SAVED_GOAL)
