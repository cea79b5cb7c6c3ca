FLOW_SAVED_GOAL := $(.DEFAULT_GOAL)

# PATHS
FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_THREADS ?= 8
FLOW_RTL ?= $(FLOW_PROJECT)/rtl
FLOW_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# LEVELS
despreader_DESIGN := mar_despreader
despreader_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
despreader_UTILIZATION := 52
despreader_SCAN_IN := scan_in[0] scan_in[1] scan_in[2] scan_in[3]
despreader_SCAN_OUT := scan_out[0] scan_out[1] scan_out[2] scan_out[3]
despreader_BLOCKS :=
despreader_TOP_LAYER := TopMetal1

bank_DESIGN := mar_bank
bank_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
bank_UTILIZATION := 42
bank_SCAN_IN := scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
bank_SCAN_OUT := scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
bank_BLOCKS := mar_despreader
bank_TOP_LAYER := TopMetal2

# Hardened partition views, written from the placed partition
FLOW_VIEWS := $(FLOW_PROJECT)/build/mar_despreader/views
FLOW_BLOCK_LEFS = $(foreach block,$($(1)_BLOCKS),$(FLOW_VIEWS)/$(block).lef)
FLOW_BLOCK_LIBS = $(foreach block,$($(1)_BLOCKS),$(FLOW_VIEWS)/$(block)_$(2).lib)

# STAGE ENVIRONMENT
flow_env = PROJECT_DIR=$(FLOW_PROJECT) PLATFORM_DIR=$(FLOW_PLATFORM) \
  FLOW_DESIGN=$($(1)_DESIGN) \
  FLOW_SDC=$(FLOW_PROJECT)/constraints/$($(1)_DESIGN).sdc \
  FLOW_UTILIZATION=$($(1)_UTILIZATION) \
  FLOW_SCAN_IN="$($(1)_SCAN_IN)" FLOW_SCAN_OUT="$($(1)_SCAN_OUT)" FLOW_SCAN_ENABLE=scan_en \
  FLOW_TOP_LAYER=$($(1)_TOP_LAYER) FLOW_STITCH=$(FLOW_PROJECT)/flow/$(1)_stitch.tcl \
  FLOW_NETLIST=$(FLOW_PROJECT)/build/$($(1)_DESIGN)/synth.v \
  FLOW_SRAM=$(FLOW_SRAM) FLOW_MACROS="$($(1)_MACROS)" \
  FLOW_VIEWS=$(FLOW_VIEWS) FLOW_BLOCKS="$($(1)_BLOCKS)"

# CONTENT HASHES
# A stage reruns when the hash of its inputs changes, never on dates alone:
# the .inputs file is rewritten only when its content differs.
define flow_inputs
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: flow-always
flow-always:

# SYNTHESIS
# ORFS runs only its Yosys steps; its results stay under build/LEVEL/orfs.
# The second step reads the first one's file, so they run in sequence under
# a parallel make.
define flow_synthesis
FLOW_$(1)_RTL = $$(sort $$(wildcard $(FLOW_RTL)/*.sv))
FLOW_$(1)_SYNTH_INPUTS = $$(FLOW_$(1)_RTL) $(FLOW_PROJECT)/flow/$($(1)_DESIGN).mk \
  $(FLOW_PROJECT)/flow/synthesis.mk $(FLOW_PROJECT)/constraints/$($(1)_DESIGN).sdc \
  $(call FLOW_BLOCK_LIBS,$(1),slow)

build/$($(1)_DESIGN)/synth.inputs: flow-always | $(call FLOW_BLOCK_LIBS,$(1),slow) $(call FLOW_BLOCK_LEFS,$(1))
	$$(call flow_inputs,$$@,$$(FLOW_$(1)_SYNTH_INPUTS),$(FLOW_RTL))

build/$($(1)_DESIGN)/synth.v: build/$($(1)_DESIGN)/synth.inputs
	rm -rf build/$($(1)_DESIGN)/orfs
	$(MAKE) -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_PROJECT)/flow/$($(1)_DESIGN).mk \
	  PROJECT_DIR=$(FLOW_PROJECT) RTL_DIR=$(FLOW_RTL) SRAM_DIR=$(FLOW_SRAM) \
	  BLOCK_VIEWS=$(FLOW_VIEWS) WORK_HOME=$(FLOW_PROJECT)/build/$($(1)_DESIGN)/orfs \
	  NUM_CORES=$(FLOW_THREADS) do-yosys-canonicalize do-yosys \
	  > build/$($(1)_DESIGN)/synth.log 2>&1 || { tail -20 build/$($(1)_DESIGN)/synth.log; exit 1; }
	cp build/$($(1)_DESIGN)/orfs/results/ihp-sg13g2/$($(1)_DESIGN)/base/1_2_yosys.v $$@
	cp build/$($(1)_DESIGN)/orfs/reports/ihp-sg13g2/$($(1)_DESIGN)/base/synth_stat.txt build/$($(1)_DESIGN)/synth_stat.txt
	tail -4 build/$($(1)_DESIGN)/synth_stat.txt
endef

# OPENROAD STAGES
# $(1) level, $(2) stage, $(3) script, $(4) database read, $(5) further inputs
define flow_stage
build/$($(1)_DESIGN)/$(2).inputs: flow-always | $(4) $(call FLOW_BLOCK_LIBS,$(1),slow) $(call FLOW_BLOCK_LIBS,$(1),fast) $(call FLOW_BLOCK_LEFS,$(1))
	$$(call flow_inputs,$$@,$(FLOW_PROJECT)/flow/$(3) $(FLOW_PROJECT)/flow/libraries.tcl $(FLOW_PROJECT)/flow/wire_rc.tcl \
	  $(FLOW_PROJECT)/flow/checks.tcl $(FLOW_PROJECT)/constraints/$($(1)_DESIGN).sdc \
	  $(4) $(5) $(call FLOW_BLOCK_LEFS,$(1)) $(call FLOW_BLOCK_LIBS,$(1),slow) $(call FLOW_BLOCK_LIBS,$(1),fast),$(call flow_env,$(1)))

build/$($(1)_DESIGN)/$(2).odb: build/$($(1)_DESIGN)/$(2).inputs
	$(call flow_env,$(1)) FLOW_IN=$(4) FLOW_OUT=$$@.tmp FLOW_REPORTS=build/$($(1)_DESIGN)/reports \
	  $(FLOW_OPENROAD) $(FLOW_PROJECT)/flow/$(3) > build/$($(1)_DESIGN)/$(2).log 2>&1 \
	  || { grep -v ODB-0227 build/$($(1)_DESIGN)/$(2).log | tail -30; rm -f $$@.tmp; exit 1; }
	@test -f $$@.tmp || { echo "$(2): no database written"; tail -30 build/$($(1)_DESIGN)/$(2).log; exit 1; }
	mv $$@.tmp $$@
endef

$(eval $(call flow_synthesis,despreader))
$(eval $(call flow_stage,despreader,floorplan,despreader_floorplan.tcl,build/mar_despreader/synth.v))
$(eval $(call flow_stage,despreader,scan,scan.tcl,build/mar_despreader/floorplan.odb))
$(eval $(call flow_stage,despreader,grid,despreader_grid.tcl,build/mar_despreader/scan.odb))
$(eval $(call flow_stage,despreader,placed,place.tcl,build/mar_despreader/grid.odb,$(FLOW_PROJECT)/flow/stitch.tcl $(FLOW_PROJECT)/flow/despreader_stitch.tcl $(FLOW_PROJECT)/flow/routing.tcl $(FLOW_PROJECT)/flow/ties.tcl))

# $(1) level, $(2) mode
define flow_timing
build/$($(1)_DESIGN)/reports/$($(1)_DESIGN)_$(2).rpt: build/$($(1)_DESIGN)/placed.odb
	mkdir -p $$(@D)
	$(call flow_env,$(1)) FLOW_IN=$$< FLOW_REPORTS=$$(@D) FLOW_CORNERS=slow SIGNOFF_MODE=$(2) \
	  $(FLOW_OPENROAD) $(FLOW_PROJECT)/flow/timing.tcl > build/$($(1)_DESIGN)/timing_$(2).log 2>&1 \
	  || { tail -30 build/$($(1)_DESIGN)/timing_$(2).log; exit 1; }
	head -4 $$@
endef

# VIEWS
# LEF and one Liberty file a corner, each corner in a session of its own.
# They are written from the routed partition with its extracted parasitics
# and built tree. CI, which stops at placement, takes them from the placed
# partition with ideal clocks (FLOW_ABSTRACT_SOURCE = placed).
FLOW_ABSTRACT_SOURCE ?= final
FLOW_ABSTRACT_DB = build/mar_despreader/$(FLOW_ABSTRACT_SOURCE).odb
FLOW_ABSTRACT_PARASITICS = $(if $(filter final,$(FLOW_ABSTRACT_SOURCE)),build/mar_despreader/final_$*.spef)

.PRECIOUS: build/mar_despreader/views_%.inputs
build/mar_despreader/views_%.inputs: flow-always | $(FLOW_ABSTRACT_DB)
	$(call flow_inputs,$@,$(FLOW_ABSTRACT_DB) $(FLOW_ABSTRACT_PARASITICS) $(FLOW_PROJECT)/flow/views.tcl \
	  $(FLOW_PROJECT)/flow/libraries.tcl $(FLOW_PROJECT)/flow/wire_rc.tcl $(FLOW_PROJECT)/flow/checks.tcl \
	  $(FLOW_PROJECT)/scripts/lef_antenna.tcl $(FLOW_PROJECT)/scripts/view_tables.py \
	  $(FLOW_PROJECT)/constraints/mar_despreader.sdc,$* $(FLOW_ABSTRACT_SOURCE))

$(FLOW_VIEWS)/mar_despreader_%.lib: build/mar_despreader/views_%.inputs
	mkdir -p $(@D)
	$(call flow_env,despreader) FLOW_IN=$(FLOW_ABSTRACT_DB) FLOW_CORNERS=$* SDC_FOR_VIEWS=1 \
	  FLOW_VIEW_SOURCE=$(FLOW_ABSTRACT_SOURCE) \
	  $(FLOW_OPENROAD) $(FLOW_PROJECT)/flow/views.tcl > build/mar_despreader/views_$*.log 2>&1 \
	  || { tail -30 build/mar_despreader/views_$*.log; exit 1; }

$(FLOW_VIEWS)/mar_despreader.lef: $(FLOW_VIEWS)/mar_despreader_slow.lib

$(eval $(call flow_timing,despreader,func))
$(eval $(call flow_timing,despreader,shift))

$(eval $(call flow_synthesis,bank))
$(eval $(call flow_stage,bank,floorplan,bank_floorplan.tcl,build/mar_bank/synth.v))
$(eval $(call flow_stage,bank,scan,scan.tcl,build/mar_bank/floorplan.odb))
$(eval $(call flow_stage,bank,grid,bank_grid.tcl,build/mar_bank/scan.odb))
$(eval $(call flow_stage,bank,placed,place.tcl,build/mar_bank/grid.odb,$(FLOW_PROJECT)/flow/stitch.tcl $(FLOW_PROJECT)/flow/bank_stitch.tcl $(FLOW_PROJECT)/flow/routing.tcl $(FLOW_PROJECT)/flow/ties.tcl))
$(eval $(call flow_timing,bank,func))
$(eval $(call flow_timing,bank,shift))

# TARGETS
.PHONY: synth-despreader floorplan-despreader place-despreader abstract-despreader
.PHONY: synth-bank floorplan-bank place-bank abstract-bank ci-flow
synth-despreader: build/mar_despreader/synth.v
floorplan-despreader: build/mar_despreader/floorplan.odb
place-despreader: build/mar_despreader/placed.odb build/mar_despreader/reports/mar_despreader_func.rpt
abstract-despreader: $(foreach corner,slow typ fast,$(FLOW_VIEWS)/mar_despreader_$(corner).lib) \
  $(FLOW_VIEWS)/mar_despreader.lef
synth-bank: build/mar_bank/synth.v
floorplan-bank: build/mar_bank/floorplan.odb
place-bank: build/mar_bank/placed.odb build/mar_bank/reports/mar_bank_func.rpt

# FLOORPLAN CHECK
# The placed partition against its floorplan and scan targets, and once
# against a deliberately broken copy, which must fail.
FLOW_CHECK = $(call flow_env,despreader) FLOW_IN=build/mar_despreader/placed.odb FLOW_CORNERS=slow \
  $(FLOW_OPENROAD) $(FLOW_PROJECT)/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: build/mar_despreader/placed.odb
	$(FLOW_CHECK) > build/mar_despreader/check_floorplan.log 2>&1 \
	  || { grep -v ODB-0227 build/mar_despreader/check_floorplan.log; exit 1; }
	grep -v ODB-0227 build/mar_despreader/check_floorplan.log | tail -12

check-floorplan-bad: build/mar_despreader/placed.odb
	if FLOORPLAN_CASE=$(FLOW_PROJECT)/tests/cases/floorplan_bad.tcl $(FLOW_CHECK) \
	  > build/mar_despreader/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a broken floorplan"; exit 1; fi
	@echo "check_floorplan fails the broken floorplan as it must: $$(grep -c '^FAIL' build/mar_despreader/check_floorplan_bad.log) faults"
	@grep -q "^FAIL" build/mar_despreader/check_floorplan_bad.log

# PINS CLEAR OF THE GRID
# Both levels' pins against their supply shapes once the grid is built, and
# the partition's once more with a supply shape laid over a pin, which must
# fail.
# $(1) level
define pins_check
.PHONY: check-pins-$(1)
check-pins-$(1): build/$($(1)_DESIGN)/grid.odb
	$(call flow_env,$(1)) FLOW_IN=build/$($(1)_DESIGN)/grid.odb FLOW_CORNERS=slow \
	  $(FLOW_OPENROAD) $(FLOW_PROJECT)/scripts/check_pins.tcl > build/$($(1)_DESIGN)/check_pins.log 2>&1 \
	  || { grep -v ODB-0227 build/$($(1)_DESIGN)/check_pins.log | tail -12; exit 1; }
	tail -1 build/$($(1)_DESIGN)/check_pins.log
endef
$(eval $(call pins_check,despreader))
$(eval $(call pins_check,bank))

.PHONY: check-pins-bad
check-pins-bad: build/mar_despreader/grid.odb
	@if PINS_CASE=$(FLOW_PROJECT)/tests/cases/pins_bad.tcl $(call flow_env,despreader) \
	  FLOW_IN=build/mar_despreader/grid.odb FLOW_CORNERS=slow $(FLOW_OPENROAD) $(FLOW_PROJECT)/scripts/check_pins.tcl \
	  > build/mar_despreader/check_pins_bad.log 2>&1; then \
	  echo "check_pins passed a pin under a supply shape"; exit 1; fi
	@grep -q "^FAIL .* is within" build/mar_despreader/check_pins_bad.log \
	  || { tail -5 build/mar_despreader/check_pins_bad.log; echo "check_pins failed for another reason"; exit 1; }
	@echo "check_pins fails the bad case as it must: $$(grep -m1 '^FAIL' build/mar_despreader/check_pins_bad.log)"

# The partition through placement and the top through its grid, with their
# checks: constraints that match nothing, unconstrained endpoints, macro
# legality, supply connections, tie sharing and pins clear of the grid.
ci-flow: place-despreader check-floorplan check-floorplan-bad check-ties check-ties-bad \
  check-pins-despreader check-pins-bank check-pins-bad

.DEFAULT_GOAL := $(FLOW_SAVED_GOAL)
