TIES_SAVED_GOAL := $(.DEFAULT_GOAL)

# TIE SHARING CHECK
# flow/ties.tcl on a copy of the placed partition in the session: ties
# shared, legalized and timed, then twice on bad input, which must fail.
TIES_DB ?= build/mar_despreader/placed.odb
TIES_LOGS := build/mar_despreader
TIES_RUN = $(call flow_env,despreader) FLOW_IN=$(TIES_DB) FLOW_CORNERS=slow \
  $(FLOW_OPENROAD) $(FLOW_PROJECT)/scripts/check_ties.tcl

.PHONY: check-ties check-ties-bad
check-ties:
	@mkdir -p $(TIES_LOGS)
	$(TIES_RUN) > $(TIES_LOGS)/check_ties.log 2>&1 || { grep -v ODB-0227 $(TIES_LOGS)/check_ties.log | tail -20; exit 1; }
	@grep "^ties\|^setup" $(TIES_LOGS)/check_ties.log

# $(1) case, $(2) message that the failure must give
define ties_bad
	@if TIES_CASE=$(FLOW_PROJECT)/tests/cases/$(1).tcl $(TIES_RUN) > $(TIES_LOGS)/check_ties_$(1).log 2>&1; then \
	  echo "check_ties passed the bad case $(1)"; exit 1; fi
	@grep -q '$(2)' $(TIES_LOGS)/check_ties_$(1).log \
	  || { grep -v ODB-0227 $(TIES_LOGS)/check_ties_$(1).log | tail -5; echo "check_ties failed $(1) for another reason"; exit 1; }
	@echo "check_ties fails $(1) as it must: $$(grep -m1 'Error' $(TIES_LOGS)/check_ties_$(1).log)"
endef

check-ties-bad:
	@mkdir -p $(TIES_LOGS)
	$(call ties_bad,ties_fanout_zero,fanout limit .0. must be)
	$(call ties_bad,ties_none,has no tie cells to share)

.DEFAULT_GOAL := $(TIES_SAVED_GOAL)
