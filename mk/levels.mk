# TOP OF THE RELEASE
# The own checks of the top run on the top that is handed off, with its
# sign-off report. Another top can be given, for example a saved run.
BANK_TOP ?= build/mar_bank
BANK_TOP_REPORT ?= build/signoff/full_bank/report.json

# LEVELS CHECK
# Both levels against the floorplan, channel, clock and IR-drop targets that
# span them. Final databases by default, each overridable.
LEVELS_DESPREADER_DB ?= build/mar_despreader/final.odb
LEVELS_DESPREADER_PLACED ?= build/mar_despreader/placed.odb
LEVELS_DESPREADER_SPEF ?= build/mar_despreader/final_%.spef
LEVELS_DESPREADER_REPORT ?= build/signoff/full_despreader/report.json
LEVELS_BANK_DB ?= $(BANK_TOP)/final.odb
LEVELS_BANK_PLACED ?= build/mar_bank/placed.odb
LEVELS_BANK_SPEF ?= $(BANK_TOP)/final_%.spef
LEVELS_BANK_REPORT ?= $(BANK_TOP_REPORT)
LEVELS_CORNERS ?= slow typ fast
LEVELS_THREADS ?= 2
LEVELS_OUT ?= build/levels

# $(1) level, $(2) database, $(3) mode to time in or empty, $(4) SPEF, $(5) output stem, $(6) extra environment
levels_session = $(call flow_env,$(1)) FLOW_CORNERS="$(if $(3),$(LEVELS_CORNERS),slow)" SIGNOFF_MODE=$(3) \
  LEVELS_DB=$(2) LEVELS_TIMING=$(3) LEVELS_SPEF=$(4) LEVELS_FIGURES=$(5).figures $(6) \
  openroad -no_init -no_splash -threads $(LEVELS_THREADS) -exit $(FLOW_PROJECT)/scripts/check_levels.tcl \
  > $(5).log 2>&1 || echo "check_levels: session on $(2) failed, see $(5).log"

# $(1) output folder, $(2) extra environment, $(3) partition report, $(4) top report
define levels_check
	mkdir -p $(1) && rm -f $(1)/*.figures $(1)/*.log $(1)/table.txt $(1)/status
	$(call levels_session,despreader,$(LEVELS_DESPREADER_PLACED),,,$(1)/despreader_placed,$(2))
	$(call levels_session,despreader,$(LEVELS_DESPREADER_DB),func,$(LEVELS_DESPREADER_SPEF),$(1)/despreader_final,$(2))
	$(call levels_session,bank,$(LEVELS_BANK_PLACED),,,$(1)/bank_placed,$(2))
	$(call levels_session,bank,$(LEVELS_BANK_DB),func,$(LEVELS_BANK_SPEF),$(1)/bank_final,$(2))
	python3 $(FLOW_PROJECT)/scripts/check_levels.py --root $(FLOW_PROJECT) \
	  --despreader-placed $(1)/despreader_placed.figures --despreader-placed-db $(LEVELS_DESPREADER_PLACED) \
	  --despreader-final $(1)/despreader_final.figures --despreader-final-db $(LEVELS_DESPREADER_DB) \
	  --despreader-spef "$(LEVELS_DESPREADER_SPEF)" --despreader-report $(3) \
	  --despreader-limits signoff/mar_despreader.limits.toml \
	  --bank-placed $(1)/bank_placed.figures --bank-placed-db $(LEVELS_BANK_PLACED) \
	  --bank-final $(1)/bank_final.figures --bank-final-db $(LEVELS_BANK_DB) \
	  --bank-spef "$(LEVELS_BANK_SPEF)" --bank-report $(4) \
	  --bank-limits signoff/mar_bank.limits.toml \
	  --corners "$(LEVELS_CORNERS)" --views $(FLOW_VIEWS) --utilization $(despreader_UTILIZATION) \
	  > $(1)/table.txt; echo $$? > $(1)/status
endef

.PHONY: check-levels check-levels-bad
check-levels:
	$(call levels_check,$(LEVELS_OUT),,$(LEVELS_DESPREADER_REPORT),$(LEVELS_BANK_REPORT))
	@cat $(LEVELS_OUT)/table.txt; exit $$(cat $(LEVELS_OUT)/status)

# PLANTED FAULTS
# The check must fail on them with each one named. The IR reports are
# stamped with the databases' own hashes, so that they are read as current.
LEVELS_BAD = $(FLOW_PROJECT)/tests/cases/levels_bad
LEVELS_BAD_OUT = $(LEVELS_OUT)/bad
levels_stamp = sed -e "s|DATABASE_PATH|$(2)|" -e "s|DATABASE_SHA256|$$(sha256sum $(2) | cut -d' ' -f1)|" \
  $(LEVELS_BAD)_$(1).json > $(LEVELS_OUT)/bad_$(1).json

check-levels-bad:
	mkdir -p $(LEVELS_OUT)
	$(call levels_stamp,despreader,$(LEVELS_DESPREADER_DB))
	$(call levels_stamp,bank,$(LEVELS_BANK_DB))
	$(call levels_check,$(LEVELS_BAD_OUT),LEVELS_CASE=$(LEVELS_BAD).tcl,$(LEVELS_OUT)/bad_despreader.json,$(LEVELS_OUT)/bad_bank.json)
	@cat $(LEVELS_BAD_OUT)/table.txt
	@test $$(cat $(LEVELS_BAD_OUT)/status) -ne 0 || { echo "check_levels passed the planted faults"; exit 1; }
	@for fault in "partition to die edge" "macro u_lock_state" "despreader starting utilization" \
	  "bank starting utilization" "u_desp_nw slow" "IR drop, both levels"; do \
	  grep FAIL $(LEVELS_BAD_OUT)/table.txt | grep -q "$$fault" \
	    || { echo "check_levels missed the planted fault: $$fault"; exit 1; }; done
	@echo "check_levels fails the planted faults as it must"
