FLAT_SAVED_GOAL := $(.DEFAULT_GOAL)

# PATHS AND TOOLS
FLAT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_THREADS ?= 4
FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit
FLAT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLAT_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
FLAT_INSTANCES := u_desp_nw u_desp_sw u_desp_ne u_desp_se

# INPUTS
# CORNER in a SPEF path is replaced by slow or fast. An empty top SPEF times
# the top's wires without parasitics, for development runs only.
FLAT_TOP_NETLIST ?= build/mar_bank/final.v
FLAT_TOP_SPEF ?= build/mar_bank/final_CORNER.spef
FLAT_PARTITION_NETLIST ?= build/mar_despreader/final.v
FLAT_PARTITION_SPEF ?= build/mar_despreader/final_CORNER.spef
FLAT_SDC ?= constraints/mar_bank.sdc
FLAT_SDC_OVERLAY ?=
FLAT_RUNS ?= slow_func slow_shift fast_func fast_shift
FLAT_LABEL ?=

# One sta session for each corner and mode, so that no other corner is loaded.
# Setup is timed at the slow corner only, hold at both.
flat_corner = $(firstword $(subst _, ,$(1)))
flat_mode = $(lastword $(subst _, ,$(1)))
flat_checks = $(if $(filter slow,$(call flat_corner,$(1))),setup hold,hold)
flat_at = $(subst CORNER,$(call flat_corner,$(2)),$(1))

# Every run starts afresh. The layout files are not prerequisites, because
# make would then rebuild them through the flow's own rules, so the recipe
# only checks that they exist.
.PHONY: flat-always
flat-always:

# $(1) output folder, $(2) run, $(3) top netlist, $(4) top SPEF,
# $(5) partition netlist, $(6) partition SPEF, $(7) SDC overlay
define flat_run
$(1)/$(2).rpt: flat-always
	@cd $(FLAT_PROJECT) && for file in $(3) $(call flat_at,$(4),$(2)) $(5) $(call flat_at,$(6),$(2)) $(FLAT_SDC) $(7); do \
	  test -f $$$$file || { echo "FAIL: flat timing $(2) has no $$$$file"; exit 1; }; done
	@mkdir -p $(1)
	@echo "flat timing: $(2), log in $(1)/$(2).log"
	@cd $(FLAT_PROJECT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FLAT_SRAM=$(FLAT_SRAM) \
	  FLAT_MACROS="$(FLAT_MACROS)" FLAT_INSTANCES="$(FLAT_INSTANCES)" \
	  FLAT_CORNER=$(call flat_corner,$(2)) SIGNOFF_MODE=$(call flat_mode,$(2)) FLAT_CHECKS="$(call flat_checks,$(2))" \
	  FLAT_TOP_NETLIST=$(3) FLAT_TOP_SPEF=$(call flat_at,$(4),$(2)) \
	  FLAT_PARTITION_NETLIST=$(5) FLAT_PARTITION_SPEF=$(call flat_at,$(6),$(2)) \
	  FLAT_SDC=$(FLAT_SDC) FLAT_SDC_OVERLAY="$(7)" \
	  FLAT_REPORT=$(1)/$(2).rpt.part FLAT_PATHS=$(1)/$(2)_paths.rpt \
	  /usr/bin/time -f "flat timing: $(2) took %e s, %M kB at most" $(FLAT_STA) scripts/flat_timing.tcl \
	  > $(1)/$(2).log 2>&1; status=$$$$?; tail -1 $(1)/$(2).log; \
	  if [ $$$$status -ne 0 ]; then grep -m5 '^Error' $(1)/$(2).log; echo "FAIL: sta stopped on $(2)"; exit 1; fi
	@mv $(1)/$(2).rpt.part $$@
endef

# $(1) target, $(2) output folder, $(3) runs, $(4) label, and the inputs of flat_run
define flat_target
$(foreach run,$(3),$(eval $(call flat_run,$(2),$(run),$(5),$(6),$(7),$(8),$(9))))
.PHONY: $(1)
$(1): $(foreach run,$(3),$(2)/$(run).rpt)
	@cd $(FLAT_PROJECT) && python3 scripts/flat_summary.py $(2) $(3) --label "$(4)"
endef

.PHONY: flat-timing flat-timing-dev flat-timing-bad

# SIGN-OFF INPUTS
$(eval $(call flat_target,flat-timing,build/flat,$(FLAT_RUNS),$(FLAT_LABEL),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_PARTITION_NETLIST),$(FLAT_PARTITION_SPEF),$(FLAT_SDC_OVERLAY)))

# DEVELOPMENT INPUTS
# The top's netlist comes from its placed database, with parasitics
# estimated from placement and no clock tree, and the partition's from its
# nominal SPEF. Its slacks say nothing about sign-off.
FLAT_DEV := build/flat/dev
FLAT_DEV_LABEL := Development run: top netlist and estimated parasitics from build/mar_bank/placed.odb (no clock tree), partition with its nominal SPEF.

$(FLAT_DEV)/mar_bank.v: flat-always
	@test -f build/mar_bank/placed.odb || { echo "FAIL: no build/mar_bank/placed.odb"; exit 1; }
	@mkdir -p $(FLAT_DEV)
	cd $(FLAT_PROJECT) && PROJECT_DIR=$(FLAT_PROJECT) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  FLOW_SRAM=$(FLAT_SRAM) FLOW_MACROS="$(bank_MACROS)" FLOW_VIEWS=$(FLOW_VIEWS) FLOW_BLOCKS=mar_despreader \
	  FLOW_CORNERS=slow SIGNOFF_MODE=func FLAT_DEV_DB=build/mar_bank/placed.odb \
	  FLAT_DEV_NETLIST=$(FLAT_DEV)/mar_bank.v FLAT_DEV_SPEF=$(FLAT_DEV)/mar_bank_estimated.spef \
	  openroad -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_dev_top.tcl \
	  > $(FLAT_DEV)/mar_bank.log 2>&1 || { tail -20 $(FLAT_DEV)/mar_bank.log; exit 1; }

$(FLAT_DEV)/mar_bank_estimated.spef: $(FLAT_DEV)/mar_bank.v

$(foreach run,$(FLAT_RUNS),$(FLAT_DEV)/$(run).rpt): $(FLAT_DEV)/mar_bank.v

$(eval $(call flat_target,flat-timing-dev,$(FLAT_DEV),$(FLAT_RUNS),$(FLAT_DEV_LABEL),$(FLAT_DEV)/mar_bank.v,$(FLAT_DEV)/mar_bank_estimated.spef,build/mar_despreader/final.v,build/mar_despreader/final.spef,))

# BAD INPUTS
# The sign-off inputs at the slow corner in func, with 1 ns more setup
# uncertainty, must fail on a negative setup slack. A copy of that report
# with one section removed and a foreign line added must fail on both.
FLAT_BAD := build/flat/bad

$(foreach run,slow_func,$(eval $(call flat_run,$(FLAT_BAD),$(run),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_PARTITION_NETLIST),$(FLAT_PARTITION_SPEF),tests/cases/flat_tight_clock.sdc)))

flat-timing-bad: $(FLAT_BAD)/slow_func.rpt
	@cd $(FLAT_PROJECT) && python3 scripts/flat_summary.py $(FLAT_BAD) slow_func > $(FLAT_BAD)/summary.out 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'negative setup slack' $(FLAT_BAD)/summary.out; then \
	    echo "flat-timing-bad: failed as expected with the tighter clock"; grep -m3 'negative setup slack' $(FLAT_BAD)/summary.out; \
	  else \
	    cat $(FLAT_BAD)/summary.out; echo "FAIL: flat timing accepted 1 ns more setup uncertainty"; exit 1; \
	  fi
	@mkdir -p $(FLAT_BAD)/garbled
	@cd $(FLAT_PROJECT) && cp $(FLAT_BAD)/slow_func.log $(FLAT_BAD)/garbled/ && \
	  sed -e '/^FLAT SECTION u_desp_sw in setup$$/,/^FLAT END u_desp_sw in setup$$/d' \
	    -e '/^FLAT END top inside setup$$/i report truncated here' \
	    $(FLAT_BAD)/slow_func.rpt > $(FLAT_BAD)/garbled/slow_func.rpt
	@cd $(FLAT_PROJECT) && python3 scripts/flat_summary.py $(FLAT_BAD)/garbled slow_func > $(FLAT_BAD)/garbled/summary.out 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "section 'u_desp_sw in setup' missing" $(FLAT_BAD)/garbled/summary.out \
	     && grep -q 'cannot parse path line: report truncated here' $(FLAT_BAD)/garbled/summary.out; then \
	    echo "flat-timing-bad: failed as expected on a missing section and a foreign line"; \
	  else \
	    cat $(FLAT_BAD)/garbled/summary.out; echo "FAIL: flat timing accepted a damaged report"; exit 1; \
	  fi

# PORT SHARES
# The top's share of each partition port budget, from flat timing against
# the mean clock arrival of each copy's own registers, beside the slack that
# the partition alone has at its SDC. One sta session for each level, mode
# and corner.
SHARES := build/flat_shares
SHARES_SDC ?= constraints/mar_despreader.sdc

.PHONY: port-shares port-shares-bad

# $(1) output folder, $(2) level, $(3) run, $(4) CSV
define shares_run
$(4): flat-always
	@cd $(FLAT_PROJECT) && for file in $(FLAT_TOP_NETLIST) $(call flat_at,$(FLAT_TOP_SPEF),$(3)) $(FLAT_PARTITION_NETLIST) \
	  $(call flat_at,$(FLAT_PARTITION_SPEF),$(3)) $(FLAT_SDC) $(SHARES_SDC); do \
	  test -f $$$$file || { echo "FAIL: port shares $(3) has no $$$$file"; exit 1; }; done
	@mkdir -p $(1)
	@echo "port shares: $(2) $(3), log in $(4:.csv=.log)"
	@cd $(FLAT_PROJECT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FLAT_SRAM=$(FLAT_SRAM) \
	  FLAT_MACROS="$(FLAT_MACROS)" FLAT_INSTANCES="$(FLAT_INSTANCES)" \
	  FLAT_CORNER=$(call flat_corner,$(3)) SIGNOFF_MODE=$(call flat_mode,$(3)) SHARES_LEVEL=$(2) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_at,$(FLAT_TOP_SPEF),$(3)) \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(call flat_at,$(FLAT_PARTITION_SPEF),$(3)) \
	  FLAT_SDC=$(FLAT_SDC) FLAT_SDC_OVERLAY="" SHARES_PARTITION_SDC=$(SHARES_SDC) SHARES_CSV=$(4) \
	  /usr/bin/time -f "port shares: $(2) $(3) took %e s, %M kB at most" $(FLAT_STA) scripts/port_shares.tcl \
	  > $(4:.csv=.log) 2>&1; status=$$$$?; tail -1 $(4:.csv=.log); \
	  if [ $$$$status -ne 0 ]; then grep -m5 '^Error' $(4:.csv=.log); echo "FAIL: sta stopped on $(2) $(3)"; exit 1; fi
endef

$(foreach run,$(FLAT_RUNS),$(eval $(call shares_run,$(SHARES),flat,$(run),$(SHARES)/$(run).csv)))
$(foreach run,$(FLAT_RUNS),$(eval $(call shares_run,$(SHARES),partition,$(run),$(SHARES)/partition_$(run).csv)))

port-shares: $(foreach run,$(FLAT_RUNS),$(SHARES)/$(run).csv $(SHARES)/partition_$(run).csv)
	@cd $(FLAT_PROJECT) && python3 scripts/port_shares.py $(SHARES) $(FLAT_RUNS) --sdc $(SHARES_SDC)

# BAD SHARES
# Copies of the measured tables with the dump bus of one copy removed and
# one elem_beat bit left without a timed path must both fail. The tables of
# the last port-shares run are reused rather than timed again.
SHARES_BAD := $(SHARES)/bad

port-shares-bad:
	@cd $(FLAT_PROJECT) && for run in $(FLAT_RUNS); do for file in $(SHARES)/$$run.csv $(SHARES)/partition_$$run.csv; do \
	  test -f $$file || { echo "FAIL: no $$file, run make port-shares first"; exit 1; }; done; done
	@rm -rf $(SHARES_BAD) && mkdir -p $(SHARES_BAD)/section $(SHARES_BAD)/untimed
	@cd $(FLAT_PROJECT) && for run in $(FLAT_RUNS); do \
	  cp $(SHARES)/partition_$$run.csv $(SHARES_BAD)/section/; cp $(SHARES)/partition_$$run.csv $(SHARES_BAD)/untimed/; \
	  grep -v ',u_desp_sw,dump_data\[' $(SHARES)/$$run.csv > $(SHARES_BAD)/section/$$run.csv; \
	  sed -e '/,u_desp_ne,elem_beat\[7\],/s/,[^,]*$$/,inf/' $(SHARES)/$$run.csv > $(SHARES_BAD)/untimed/$$run.csv; done
	@cd $(FLAT_PROJECT) && for case in section untimed; do \
	  python3 scripts/port_shares.py $(SHARES_BAD)/$$case $(FLAT_RUNS) --sdc $(SHARES_SDC) > $(SHARES_BAD)/$$case/out.txt 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL' $(SHARES_BAD)/$$case/out.txt; then \
	    echo "port-shares-bad: $$case failed as expected"; grep -m2 '^FAIL' $(SHARES_BAD)/$$case/out.txt; \
	  else \
	    tail -5 $(SHARES_BAD)/$$case/out.txt; echo "FAIL: port shares accepted the $$case case"; exit 1; \
	  fi; done

# PARTITION PORTS ON THE ABSTRACT
# The top timed as its sign-off times it, partitions by their views: worst
# setup at the slow corner and worst hold at the fast one at each partition
# pin, for the comparison with flat timing in the integration notes.
ABSTRACT_OUT := build/abstract
ABSTRACT_VIEWS ?= build/mar_despreader/views

.PHONY: abstract-ports
abstract-ports: flat-always
	@mkdir -p $(FLAT_PROJECT)/$(ABSTRACT_OUT)
	@cd $(FLAT_PROJECT) && for run in slow:setup fast:hold; do corner=$${run%%:*}; check=$${run##*:}; \
	  spef=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)); \
	  for file in $(FLAT_TOP_NETLIST) $$spef $(ABSTRACT_VIEWS)/mar_despreader_$$corner.lib; do \
	    test -f $$file || { echo "FAIL: abstract ports has no $$file"; exit 1; }; done; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FLAT_SRAM=$(FLAT_SRAM) FLAT_MACROS="$(FLAT_MACROS)" \
	    FLAT_INSTANCES="$(FLAT_INSTANCES)" ABSTRACT_CORNER=$$corner ABSTRACT_CHECK=$$check \
	    ABSTRACT_VIEWS=$(ABSTRACT_VIEWS) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$$spef \
	    FLAT_SDC=$(FLAT_SDC) SIGNOFF_MODE=func ABSTRACT_OUT=$(ABSTRACT_OUT)/$${corner}_func.csv \
	    $(FLAT_STA) scripts/abstract_ports.tcl > $(ABSTRACT_OUT)/$${corner}_func.log 2>&1 \
	    || { tail -5 $(ABSTRACT_OUT)/$${corner}_func.log; echo "FAIL: sta stopped on $$corner"; exit 1; }; \
	  tail -1 $(ABSTRACT_OUT)/$${corner}_func.log; done

.DEFAULT_GOAL := $(FLAT_SAVED_GOAL)
