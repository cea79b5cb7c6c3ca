RESOLVED_SAVED_GOAL := $(.DEFAULT_GOAL)

# PATHS AND TOOLS
RESOLVED_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
# One thread a session. With four, one endpoint of the top in shift at the
# typical corner read 38.663462 ns in some sessions and 38.663437 ns in
# others (r17), which an exact comparison cannot tell from a changed
# constraint. A session took as long with one thread as with four.
RESOLVED_THREADS ?= 1
RESOLVED_OPENROAD = openroad -no_init -no_splash -threads $(RESOLVED_THREADS) -exit

# INPUTS
# RESOLVED_SOURCE holds mar_despreader/final.odb and final_CORNER.spef, for
# example a saved run, and the top is the one handed off (BANK_TOP,
# mk/levels.mk). The top also reads the partition's views from
# RESOLVED_VIEWS, as its sign-off does. The resolved files go to
# RESOLVED_OUT/LEVEL/resolved, except that the top's go beside the top when
# RESOLVED_OUT is build.
RESOLVED_SOURCE ?= build
RESOLVED_VIEWS ?= $(RESOLVED_SOURCE)/mar_despreader/views
RESOLVED_OUT ?= build
RESOLVED_LEVELS := mar_despreader mar_bank
RESOLVED_MODES := func shift
RESOLVED_CORNERS := slow typ fast
RESOLVED_CHECK_CORNERS ?= slow typ fast

mar_despreader_RESOLVED_MACROS := $(despreader_MACROS)
mar_despreader_RESOLVED_BLOCKS :=
mar_despreader_RESOLVED_FROM = $(RESOLVED_SOURCE)/mar_despreader
mar_despreader_RESOLVED_TO = $(RESOLVED_OUT)/mar_despreader
mar_bank_RESOLVED_MACROS := $(bank_MACROS)
mar_bank_RESOLVED_BLOCKS := $(bank_BLOCKS)
mar_bank_RESOLVED_FROM = $(BANK_TOP)
mar_bank_RESOLVED_TO = $(if $(filter build,$(RESOLVED_OUT)),$(BANK_TOP),$(RESOLVED_OUT)/mar_bank)

resolved_file = $($(1)_RESOLVED_TO)/resolved/$(1)_$(2)_$(3).sdc
resolved_db = $($(1)_RESOLVED_FROM)/final.odb
resolved_spef = $($(1)_RESOLVED_FROM)/final_$(2).spef
resolved_views = $(foreach block,$($(1)_RESOLVED_BLOCKS),$(RESOLVED_VIEWS)/$(block).lef $(RESOLVED_VIEWS)/$(block)_$(2).lib)

# $(1) level, $(2) mode, $(3) corner
resolved_env = PROJECT_DIR=$(RESOLVED_PROJECT) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  FLOW_SRAM=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram FLOW_MACROS="$($(1)_RESOLVED_MACROS)" \
  FLOW_VIEWS=$(abspath $(RESOLVED_VIEWS)) FLOW_BLOCKS="$($(1)_RESOLVED_BLOCKS)" FLOW_CORNERS=$(3) \
  RESOLVED_LEVEL=$(1) RESOLVED_MODE=$(2) SIGNOFF_MODE=$(2)

# The layout files are not prerequisites, because make would then rebuild
# them through the flow's own rules, so each recipe only checks that they
# exist.
.PHONY: resolved-always
resolved-always:

resolved_need = for file in $(1); do test -s $$$$file || { echo "FAIL: resolved SDC has no $$$$file"; exit 1; }; done

# GENERATION
# $(1) level, $(2) mode, $(3) corner, $(4) output, $(5) constraint files
define resolved_generate
	@cd $(RESOLVED_PROJECT) && $(call resolved_need,$(call resolved_db,$(1)) $(call resolved_spef,$(1),$(3)) $(5) $(call resolved_views,$(1),$(3)))
	@mkdir -p $(dir $(4))
	@cd $(RESOLVED_PROJECT) && $(call resolved_env,$(1),$(2),$(3)) \
	  RESOLVED_DB=$(call resolved_db,$(1)) RESOLVED_SPEF=$(call resolved_spef,$(1),$(3)) RESOLVED_CONSTRAINTS="$(5)" \
	  RESOLVED_DB_SHA256=$$$$(sha256sum < $(call resolved_db,$(1)) | cut -d' ' -f1) \
	  RESOLVED_SPEF_SHA256=$$$$(sha256sum < $(call resolved_spef,$(1),$(3)) | cut -d' ' -f1) \
	  RESOLVED_OUT=$(4).part RESOLVED_KINDS=$(basename $(4)).kinds \
	  /usr/bin/time -f "resolved sdc: $(1) $(2) $(3) took %e s, %M kB at most" $(RESOLVED_OPENROAD) flow/resolved_sdc.tcl \
	  > $(basename $(4)).log 2>&1; status=$$$$?; tail -1 $(basename $(4)).log; \
	  if [ $$$$status -ne 0 ]; then grep -m5 '^Error\|ERROR' $(basename $(4)).log; rm -f $(4).part; \
	    echo "FAIL: openroad stopped on $(1) $(2) $(3)"; exit 1; fi
	@cd $(RESOLVED_PROJECT) && python3 scripts/resolved_sdc_text.py $(4).part || { rm -f $(4).part; exit 1; }
	@cd $(RESOLVED_PROJECT) && unread=$$$$(grep -c 'STA-16[0-9][0-9]' $(basename $(4)).log); \
	  if [ $$$$unread -ne 0 ]; then echo "resolved sdc: note, $$$$unread lines of $(call resolved_spef,$(1),$(3)) name objects not in the database"; fi
	@mv $(4).part $(4)
endef

define resolved_rule
$(call resolved_file,$(1),$(2),$(3)): resolved-always
	$(call resolved_generate,$(1),$(2),$(3),$(call resolved_file,$(1),$(2),$(3)),constraints/$(1).sdc)
endef

$(foreach level,$(RESOLVED_LEVELS),$(foreach mode,$(RESOLVED_MODES),$(foreach corner,$(RESOLVED_CORNERS),\
  $(eval $(call resolved_rule,$(level),$(mode),$(corner))))))

RESOLVED_FILES := $(foreach level,$(RESOLVED_LEVELS),$(foreach mode,$(RESOLVED_MODES),$(foreach corner,$(RESOLVED_CORNERS),\
  $(call resolved_file,$(level),$(mode),$(corner)))))

.PHONY: resolved-sdc resolved-sdc-bad resolved-sdc-check resolved-sdc-check-bad
resolved-sdc: $(RESOLVED_FILES)
	@echo "resolved sdc: $(words $(RESOLVED_FILES)) files under $(foreach level,$(RESOLVED_LEVELS),$($(level)_RESOLVED_TO)/resolved)"

# TIMING CHECK
# Each level, mode and corner is timed twice on the final database, once
# with the source set as sign-off reads it and once with the resolved file
# alone, each in an openroad session of its own.
RESOLVED_CHECK := $(RESOLVED_OUT)/resolved_check

# $(1) level, $(2) mode, $(3) corner, $(4) kind, $(5) SDC, $(6) report
define resolved_time
	@cd $(RESOLVED_PROJECT) && $(call resolved_need,$(call resolved_db,$(1)) $(call resolved_spef,$(1),$(3)) $(5) $(call resolved_views,$(1),$(3)))
	@mkdir -p $(dir $(6))
	@cd $(RESOLVED_PROJECT) && $(call resolved_env,$(1),$(2),$(3)) \
	  CHECK_DB=$(call resolved_db,$(1)) CHECK_SPEF=$(call resolved_spef,$(1),$(3)) CHECK_KIND=$(4) CHECK_SDC=$(5) \
	  CHECK_REPORT=$(6) /usr/bin/time -f "resolved check: $(1) $(2) $(3) $(4) took %e s, %M kB at most" \
	  $(RESOLVED_OPENROAD) scripts/resolved_sdc_check.tcl > $(basename $(6)).log 2>&1; status=$$$$?; \
	  tail -1 $(basename $(6)).log; \
	  if [ $$$$status -ne 0 ]; then grep -m5 -A3 '^Error' $(basename $(6)).log; rm -f $(6); \
	    echo "FAIL: openroad stopped on $(1) $(2) $(3) $(4)"; exit 1; fi
endef

resolved_report = $(RESOLVED_CHECK)/$(1)_$(2)_$(3)_$(4).rpt

define resolved_check_rule
$(call resolved_report,$(1),$(2),$(3),source): resolved-always
	$(call resolved_time,$(1),$(2),$(3),source,constraints/$(1).sdc,$(call resolved_report,$(1),$(2),$(3),source))

$(call resolved_report,$(1),$(2),$(3),resolved): $(call resolved_file,$(1),$(2),$(3))
	$(call resolved_time,$(1),$(2),$(3),resolved,$(call resolved_file,$(1),$(2),$(3)),$(call resolved_report,$(1),$(2),$(3),resolved))
endef

RESOLVED_RUNS := $(foreach level,$(RESOLVED_LEVELS),$(foreach mode,$(RESOLVED_MODES),$(foreach corner,$(RESOLVED_CHECK_CORNERS),\
  $(level):$(mode):$(corner))))
resolved_run_words = $(subst :, ,$(1))

$(foreach run,$(RESOLVED_RUNS),$(eval $(call resolved_check_rule,$(word 1,$(call resolved_run_words,$(run))),$(word 2,$(call resolved_run_words,$(run))),$(word 3,$(call resolved_run_words,$(run))))))

resolved_run_report = $(call resolved_report,$(word 1,$(call resolved_run_words,$(1))),$(word 2,$(call resolved_run_words,$(1))),$(word 3,$(call resolved_run_words,$(1))),$(2))

resolved-sdc-check: $(foreach run,$(RESOLVED_RUNS),$(call resolved_run_report,$(run),source) $(call resolved_run_report,$(run),resolved))
	@cd $(RESOLVED_PROJECT) && status=0; \
	  echo "level,mode,corner,setup_worst_ns,setup_tns_ns,setup_failing,setup_endpoints,hold_worst_ns,hold_tns_ns,hold_failing,hold_endpoints,differences" \
	    > $(RESOLVED_CHECK)/summary.csv; \
	  for run in $(RESOLVED_RUNS); do stem=$(RESOLVED_CHECK)/$$(echo $$run | tr : _); \
	    python3 scripts/resolved_sdc_compare.py $${stem}_source.rpt $${stem}_resolved.rpt --summary $(RESOLVED_CHECK)/summary.csv \
	      > $${stem}.compare 2>&1 || { status=1; grep 'DIFFERS\|differing [1-9]\|^FAIL\|:   ' $${stem}.compare; }; \
	    tail -1 $${stem}.compare; done; \
	  cat $(RESOLVED_CHECK)/summary.csv; exit $$status

# BAD INPUTS
# The partition's functional set at the slow corner is the base. The text
# check must name every unresolved line added to a copy, and the generator
# must refuse a set holding constraints that write_sdc does not write back.
RESOLVED_BAD := $(RESOLVED_OUT)/resolved_bad
RESOLVED_BAD_BASE := $(call resolved_file,mar_despreader,func,slow)

resolved-sdc-bad: $(RESOLVED_BAD_BASE)
	@mkdir -p $(RESOLVED_BAD)
	@cd $(RESOLVED_PROJECT) && cat $(RESOLVED_BAD_BASE) tests/cases/resolved_sdc_unresolved.sdc > $(RESOLVED_BAD)/unresolved.sdc
	@cd $(RESOLVED_PROJECT) && python3 scripts/resolved_sdc_text.py $(RESOLVED_BAD)/unresolved.sdc > $(RESOLVED_BAD)/unresolved.out 2>&1; \
	  status=$$?; found=0; for fault in ': source:' ': a variable:' ': an expression:' ': an environment lookup:' ': proc:' \
	    ': a file path:' 'set is not a constraint command' '\[at_mean_arrival is not an object query'; do \
	    grep -q -- "$$fault" $(RESOLVED_BAD)/unresolved.out && found=$$((found + 1)); done; \
	  if [ $$status -ne 0 ] && [ $$found -eq 8 ]; then \
	    echo "resolved-sdc-bad: the text check failed as expected on every unresolved line"; grep '^  line' $(RESOLVED_BAD)/unresolved.out; \
	  else \
	    cat $(RESOLVED_BAD)/unresolved.out; echo "FAIL: the text check named $$found of 8 faults"; exit 1; \
	  fi
	@rm -f $(RESOLVED_BAD)/dropped.sdc
	@cd $(RESOLVED_PROJECT) && $(call resolved_env,mar_despreader,func,slow) \
	  RESOLVED_DB=$(call resolved_db,mar_despreader) RESOLVED_SPEF=$(call resolved_spef,mar_despreader,slow) \
	  RESOLVED_CONSTRAINTS="constraints/mar_despreader.sdc tests/cases/resolved_sdc_dropped.sdc" \
	  RESOLVED_DB_SHA256=none RESOLVED_SPEF_SHA256=none RESOLVED_OUT=$(RESOLVED_BAD)/dropped.sdc \
	  RESOLVED_KINDS=$(RESOLVED_BAD)/dropped.kinds $(RESOLVED_OPENROAD) flow/resolved_sdc.tcl > $(RESOLVED_BAD)/dropped.log 2>&1; \
	  status=$$?; if [ $$status -ne 0 ] && grep -q 'left out set_clock_gating_check -setup, set_timing_derate -cell_delay -late -objects_at_one' \
	    $(RESOLVED_BAD)/dropped.log && [ ! -f $(RESOLVED_BAD)/dropped.sdc ]; then \
	    echo "resolved-sdc-bad: the generator refused the set as expected"; grep -m1 'left out' $(RESOLVED_BAD)/dropped.log; \
	  else \
	    tail -5 $(RESOLVED_BAD)/dropped.log; echo "FAIL: the generator wrote a set without what write_sdc drops"; exit 1; \
	  fi

# A copy of the base with one input delay 50 ps longer, and one without the
# case analysis on test_mode, must each time the database differently.
$(RESOLVED_BAD)/input_delay.sdc: $(RESOLVED_BAD_BASE)
	@mkdir -p $(@D)
	@sed -e '/-max .*\[get_ports {upd_data\[7\]}\]$$/s/^set_input_delay 2\.900000 /set_input_delay 2.950000 /' $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 1 || { echo "FAIL: no input delay of upd_data[7] changed in $@"; exit 1; }

$(RESOLVED_BAD)/case_analysis.sdc: $(RESOLVED_BAD_BASE)
	@mkdir -p $(@D)
	@sed -e '/^set_case_analysis 0 \[get_ports {test_mode}\]$$/d' $< > $@
	@test $$(diff $< $@ | grep -c '^<') -eq 1 || { echo "FAIL: no case analysis removed in $@"; exit 1; }

define resolved_bad_rule
$(RESOLVED_BAD)/$(1).rpt: $(RESOLVED_BAD)/$(1).sdc
	$(call resolved_time,mar_despreader,func,slow,resolved,$(RESOLVED_BAD)/$(1).sdc,$(RESOLVED_BAD)/$(1).rpt)
endef

$(foreach case,input_delay case_analysis,$(eval $(call resolved_bad_rule,$(case))))

resolved-sdc-check-bad: $(call resolved_report,mar_despreader,func,slow,source) $(RESOLVED_BAD)/input_delay.rpt $(RESOLVED_BAD)/case_analysis.rpt
	@cd $(RESOLVED_PROJECT) && for case in input_delay case_analysis; do \
	  python3 scripts/resolved_sdc_compare.py $(call resolved_report,mar_despreader,func,slow,source) $(RESOLVED_BAD)/$$case.rpt \
	    > $(RESOLVED_BAD)/$$case.compare 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL: .* differently in' $(RESOLVED_BAD)/$$case.compare; then \
	    echo "resolved-sdc-check-bad: $$case failed as expected"; grep 'DIFFERS\|differing\|:   \|^FAIL' $(RESOLVED_BAD)/$$case.compare | head -16; \
	  else \
	    tail -5 $(RESOLVED_BAD)/$$case.compare; echo "FAIL: the check accepted the $$case copy"; exit 1; \
	  fi; done

.DEFAULT_GOAL := $(RESOLVED_SAVED_GOAL)
