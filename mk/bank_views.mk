BANK_VIEWS_SAVED_GOAL := $(.DEFAULT_GOAL)

# PATHS AND TOOLS
# The views are written from the top that is handed off (BANK_TOP,
# mk/levels.mk, holding final.odb, final.v and final_CORNER.spef) and kept
# beside it. BANK_PARTITION_VIEWS holds the partition's views as the top's
# sign-off reads them (signoff/mar_bank.toml, [[macro]] mar_despreader).
# Both may name a saved run, for example /var/cache/mar/r17/mar_bank and
# /var/cache/mar/r17/mar_despreader/views.
BANK_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BANK_PARTITION_VIEWS ?= build/mar_despreader/views
BANK_VIEWS_OUT ?= $(BANK_TOP)/views
BANK_CHECK_OUT ?= build/bank_check
BANK_THREADS ?= 4
BANK_CORNERS := slow typ fast
BANK_MODES := func shift
BANK_CHECK_RUNS ?= slow_func slow_shift fast_func fast_shift
BANK_TOLERANCE ?= 0.005
BANK_OPENROAD = openroad -no_init -no_splash -threads $(BANK_THREADS) -exit
BANK_STA = sta -no_init -no_splash -threads $(BANK_THREADS) -exit
bank_stem = $(if $(filter func,$(1)),mar_bank,mar_bank_$(1))
bank_corner = $(firstword $(subst _, ,$(1)))
bank_mode = $(lastword $(subst _, ,$(1)))

# The sources are checked by the recipes rather than named as
# prerequisites, because make would otherwise rebuild the top through the
# flow's own rules.
define bank_sources
	@for file in $(1); do test -f $$file || { echo "FAIL: $(2) has no $$file"; exit 1; }; done
endef

# ABSTRACT
BANK_LEF_INPUTS = $(BANK_TOP)/final.odb $(BANK_PARTITION_VIEWS)/mar_despreader.lef \
  $(BANK_PROJECT)/flow/bank_views.tcl $(BANK_PROJECT)/flow/libraries.tcl $(BANK_PROJECT)/scripts/lef_antenna.tcl

$(BANK_VIEWS_OUT)/lef.inputs: flow-always
	$(call bank_sources,$(BANK_LEF_INPUTS),the bank's abstract)
	$(call flow_inputs,$@,$(BANK_LEF_INPUTS),$(BANK_TOP) $(BANK_PARTITION_VIEWS))

$(BANK_VIEWS_OUT)/mar_bank.lef: $(BANK_VIEWS_OUT)/lef.inputs
	$(call flow_env,bank) FLOW_VIEWS=$(BANK_PARTITION_VIEWS) FLOW_CORNERS=slow \
	  FLOW_IN=$(BANK_TOP)/final.odb BANK_VIEWS_OUT=$(BANK_VIEWS_OUT) BANK_VIEWS_LEF=1 \
	  /usr/bin/time -f "bank views: abstract took %e s, %M kB at most" $(BANK_OPENROAD) $(BANK_PROJECT)/flow/bank_views.tcl \
	  > $(BANK_VIEWS_OUT)/lef.log 2>&1 || { grep -v ODB-0227 $(BANK_VIEWS_OUT)/lef.log | tail -20; exit 1; }
	@grep -v ODB-0227 $(BANK_VIEWS_OUT)/lef.log | tail -2

# TIMING VIEWS
# One openroad session for each corner and mode, with only that corner's
# libraries loaded. The session also writes the reference arrivals of both
# clocks beside the view (STEM_clocks_CORNER.txt).
# $(1) corner, $(2) mode
define bank_view
BANK_VIEW_INPUTS_$(1)_$(2) = $(BANK_TOP)/final.v $(BANK_TOP)/final_$(1).spef \
  $(BANK_PARTITION_VIEWS)/mar_despreader_$(1).lib $(BANK_PARTITION_VIEWS)/mar_despreader.lef \
  $(BANK_PROJECT)/flow/bank_views.tcl $(BANK_PROJECT)/flow/libraries.tcl $(BANK_PROJECT)/flow/checks.tcl \
  $(BANK_PROJECT)/constraints/mar_bank.sdc /opt/signoff/sdc.tcl

$(BANK_VIEWS_OUT)/views_$(1)_$(2).inputs: flow-always
	$$(call bank_sources,$$(BANK_VIEW_INPUTS_$(1)_$(2)),the bank's $(1) $(2) view)
	$$(call flow_inputs,$$@,$$(BANK_VIEW_INPUTS_$(1)_$(2)),$(1) $(2) $(BANK_TOP) $(BANK_PARTITION_VIEWS))

$(BANK_VIEWS_OUT)/$(call bank_stem,$(2))_$(1).lib: $(BANK_VIEWS_OUT)/views_$(1)_$(2).inputs
	$(call flow_env,bank) FLOW_VIEWS=$(BANK_PARTITION_VIEWS) FLOW_CORNERS=$(1) SIGNOFF_MODE=$(2) \
	  BANK_VIEWS_NETLIST=$(BANK_TOP)/final.v BANK_VIEWS_SPEF=$(BANK_TOP)/final_$(1).spef \
	  BANK_VIEWS_OUT=$(BANK_VIEWS_OUT) \
	  /usr/bin/time -f "bank views: $(1) $(2) took %e s, %M kB at most" $(BANK_OPENROAD) $(BANK_PROJECT)/flow/bank_views.tcl \
	  > $(BANK_VIEWS_OUT)/views_$(1)_$(2).log 2>&1 || { grep -v ODB-0227 $(BANK_VIEWS_OUT)/views_$(1)_$(2).log | tail -20; exit 1; }
	@grep "^bank view\|took" $(BANK_VIEWS_OUT)/views_$(1)_$(2).log

$(BANK_VIEWS_OUT)/$(call bank_stem,$(2))_clocks_$(1).txt: $(BANK_VIEWS_OUT)/$(call bank_stem,$(2))_$(1).lib
endef

$(foreach corner,$(BANK_CORNERS),$(foreach mode,$(BANK_MODES),$(eval $(call bank_view,$(corner),$(mode)))))

BANK_VIEW_FILES = $(BANK_VIEWS_OUT)/mar_bank.lef \
  $(foreach corner,$(BANK_CORNERS),$(foreach mode,$(BANK_MODES),$(BANK_VIEWS_OUT)/$(call bank_stem,$(mode))_$(corner).lib))

.PHONY: bank-views bank-wrapper-check bank-wrapper-check-bad
bank-views: $(BANK_VIEW_FILES)

# WRAPPER CHECK
# Every port's worst slack twice in each run: the top as its sign-off times
# it (sta, partitions by their views) and the wrapper with the bank as one
# macro (openroad, the bank's LEF and one view). The comparison fails on a
# port that one side times and the other not, and on any difference beyond
# BANK_TOLERANCE. Setup is compared at the slow corner, hold at both.
# $(1) output folder, $(2) run
define bank_signoff_run
$(1)/$(2).csv: flat-always
	$$(call bank_sources,$(BANK_TOP)/final.v $(BANK_TOP)/final_$(call bank_corner,$(2)).spef \
	  $(BANK_PARTITION_VIEWS)/mar_despreader_$(call bank_corner,$(2)).lib,the sign-off timing of $(2))
	@mkdir -p $(1)
	@cd $(BANK_PROJECT) && PLATFORM_DIR=$(FLOW_PLATFORM) BANK_CORNER=$(call bank_corner,$(2)) SIGNOFF_MODE=$(call bank_mode,$(2)) \
	  BANK_CHECK_DESIGN=mar_bank BANK_SRAMS="$(bank_MACROS)" BANK_SRAM_DIR=$(FLOW_SRAM) BANK_PARTITION_VIEWS=$(BANK_PARTITION_VIEWS) \
	  BANK_TOP_NETLIST=$(BANK_TOP)/final.v BANK_TOP_SPEF=$(BANK_TOP)/final_$(call bank_corner,$(2)).spef \
	  BANK_SDC=constraints/mar_bank.sdc BANK_CHECK_CSV=$$@.part \
	  /usr/bin/time -f "bank wrapper check: sign-off $(2) took %e s, %M kB at most" $(BANK_STA) scripts/bank_wrapper_check.tcl \
	  > $(1)/$(2).log 2>&1 || { grep -m5 '^Error' $(1)/$(2).log; echo "FAIL: sta stopped on the sign-off timing of $(2)"; exit 1; }
	@tail -1 $(1)/$(2).log
	@mv $$@.part $$@
endef

# $(1) output folder, $(2) run, $(3) view
define bank_model_run
$(1)/$(2).csv: $(3) $(BANK_VIEWS_OUT)/mar_bank.lef $(dir $(3))$(call bank_stem,$(call bank_mode,$(2)))_clocks_$(call bank_corner,$(2)).txt \
  $(BANK_PROJECT)/tests/cases/mar_bank_wrapper.v $(BANK_PROJECT)/tests/cases/mar_bank_wrapper.sdc flat-always
	@mkdir -p $(1)
	@cd $(BANK_PROJECT) && PROJECT_DIR=$(BANK_PROJECT) PLATFORM_DIR=$(FLOW_PLATFORM) BANK_CORNER=$(call bank_corner,$(2)) \
	  SIGNOFF_MODE=$(call bank_mode,$(2)) BANK_CHECK_DESIGN=mar_bank_wrapper BANK_LEF=$(BANK_VIEWS_OUT)/mar_bank.lef BANK_LIBERTY=$(3) \
	  BANK_CLOCKS=$(dir $(3))$(call bank_stem,$(call bank_mode,$(2)))_clocks_$(call bank_corner,$(2)).txt BANK_CHECK_CSV=$$@.part \
	  /usr/bin/time -f "bank wrapper check: wrapper $(2) took %e s, %M kB at most" $(BANK_OPENROAD) scripts/bank_wrapper_check.tcl \
	  > $(1)/$(2).log 2>&1 || { grep -v ODB-0227 $(1)/$(2).log | grep -m5 'Error'; echo "FAIL: openroad stopped on the wrapper in $(2)"; exit 1; }
	@tail -1 $(1)/$(2).log
	@mv $$@.part $$@
endef

bank_view_of = $(BANK_VIEWS_OUT)/$(call bank_stem,$(call bank_mode,$(1)))_$(call bank_corner,$(1)).lib
$(foreach run,$(BANK_CHECK_RUNS),$(eval $(call bank_signoff_run,$(BANK_CHECK_OUT)/signoff,$(run))))
$(foreach run,$(BANK_CHECK_RUNS),$(eval $(call bank_model_run,$(BANK_CHECK_OUT)/model,$(run),$(call bank_view_of,$(run)))))

BANK_COMPARE = cd $(BANK_PROJECT) && python3 scripts/bank_ports.py --tolerance $(BANK_TOLERANCE)

bank-wrapper-check: $(foreach run,$(BANK_CHECK_RUNS),$(BANK_CHECK_OUT)/signoff/$(run).csv $(BANK_CHECK_OUT)/model/$(run).csv)
	@$(BANK_COMPARE) --signoff $(BANK_CHECK_OUT)/signoff --model $(BANK_CHECK_OUT)/model --runs "$(BANK_CHECK_RUNS)" \
	  --csv $(BANK_CHECK_OUT)/bank_ports.csv --rst $(BANK_CHECK_OUT)/bank_ports.rst

# BAD VIEW
# A copy of the slow view in func without the setup arc of fe_valid must
# fail the comparison at that port. The sign-off table of the last
# bank-wrapper-check run is reused.
BANK_BAD := $(BANK_CHECK_OUT)/bad

$(BANK_BAD)/mar_bank_slow.lib: $(BANK_VIEWS_OUT)/mar_bank_slow.lib
	@mkdir -p $(@D)
	@awk '/pin\("fe_valid"\)/ { inside = 1 } \
	  inside && /^      timing\(\) \{/ { group = $$0; taking = 1; next } \
	  taking { group = group "\n" $$0; if ($$0 ~ /^      \}$$/) { taking = 0; \
	    if (group ~ /setup_rising/) { inside = 0; removed = 1 } else print group }; next } \
	  { print } END { exit !removed }' $< > $@.part || { echo "FAIL: no setup arc of fe_valid in $<"; exit 1; }
	@mv $@.part $@
	@cp $(BANK_VIEWS_OUT)/mar_bank_clocks_slow.txt $(BANK_BAD)/mar_bank_clocks_slow.txt

$(BANK_BAD)/mar_bank_clocks_slow.txt: $(BANK_BAD)/mar_bank_slow.lib

$(eval $(call bank_model_run,$(BANK_BAD)/model,slow_func,$(BANK_BAD)/mar_bank_slow.lib))

bank-wrapper-check-bad: $(BANK_BAD)/model/slow_func.csv
	@test -f $(BANK_CHECK_OUT)/signoff/slow_func.csv || { echo "FAIL: no $(BANK_CHECK_OUT)/signoff/slow_func.csv, run make bank-wrapper-check first"; exit 1; }
	@$(BANK_COMPARE) --signoff $(BANK_CHECK_OUT)/signoff --model $(BANK_BAD)/model --runs slow_func > $(BANK_BAD)/compare.out 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL: slow_func fe_valid setup: timed by sign-off' $(BANK_BAD)/compare.out; then \
	    echo "bank-wrapper-check-bad: failed as expected on the view without the setup arc of fe_valid"; \
	    grep '^FAIL' $(BANK_BAD)/compare.out; \
	  else \
	    cat $(BANK_BAD)/compare.out; echo "FAIL: the wrapper check accepted a view with an arc removed"; exit 1; \
	  fi

.DEFAULT_GOAL := $(BANK_VIEWS_SAVED_GOAL)
