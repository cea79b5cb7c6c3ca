FLAT_SAVED_GOAL := $(.DEFAULT_GOAL)

# PATHS AND TOOLS
FLAT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_THREADS ?= 4
FLAT_STA = sta -no_init -no_splash -threads $(FLAT_THREADS) -exit
FLAT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLAT_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
FLAT_INSTANCES := u_desp_nw u_desp_sw u_desp_ne u_desp_se

# INPUTS
# The top is the one handed off (BANK_TOP, mk/levels.mk). CORNER in a SPEF
# path is replaced by slow or fast. An empty top SPEF times the top's wires
# without parasitics, for development runs only.
FLAT_TOP_NETLIST ?= $(BANK_TOP)/final.v
FLAT_TOP_SPEF ?= $(BANK_TOP)/final_CORNER.spef
FLAT_PARTITION_NETLIST ?= build/mar_despreader/final.v
FLAT_PARTITION_SPEF ?= build/mar_despreader/final_CORNER.spef
FLAT_SDC ?= constraints/mar_bank.sdc
FLAT_SDC_OVERLAY ?=
FLAT_RUNS ?= slow_func slow_shift fast_func fast_shift
FLAT_LABEL ?=
FLAT_OUT ?= build/flat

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
$(eval $(call flat_target,flat-timing,$(FLAT_OUT),$(FLAT_RUNS),$(FLAT_LABEL),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_PARTITION_NETLIST),$(FLAT_PARTITION_SPEF),$(FLAT_SDC_OVERLAY)))

# DEVELOPMENT INPUTS
# The top's netlist comes from its placed database, with parasitics
# estimated from placement and no clock tree, and the partition's from its
# nominal SPEF. Its slacks say nothing about sign-off.
FLAT_DEV := $(FLAT_OUT)/dev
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
FLAT_BAD := $(FLAT_OUT)/bad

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
SHARES ?= build/flat_shares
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
# The top timed as its sign-off times it, partitions by their views, one
# sta session for each corner and mode: the worst slack of every partition
# pin bit in each copy. abstract-check sets each bit against the flat slack
# at the same bit from port_shares.tcl, which is read at the pins on the
# partition's side of the port: the loads of an input and the output buffer
# of an output. Every path through the port passes one of them and every
# path through them passes the port, so the two slacks are the same.
ABSTRACT_OUT ?= build/abstract
ABSTRACT_VIEWS ?= build/mar_despreader/views
ABSTRACT_RUNS ?= $(FLAT_RUNS)
ABSTRACT_TOLERANCE ?= 0.010

# $(1) output folder, $(2) run, $(3) table folder, $(4) SDC, $(5) prerequisite,
# $(6) resolved SDC to write or empty
define abstract_run
$(1)/$(3)/$(2).csv: $(5)
	@cd $(FLAT_PROJECT) && for file in $(FLAT_TOP_NETLIST) $(call flat_at,$(FLAT_TOP_SPEF),$(2)) \
	  $(ABSTRACT_VIEWS)/mar_despreader_$(call flat_corner,$(2)).lib $(4); do \
	  test -f $$$$file || { echo "FAIL: abstract ports $(2) has no $$$$file"; exit 1; }; done
	@mkdir -p $(1)/$(3)
	@echo "abstract ports: $(2) on $(4), log in $(1)/$(3)/$(2).log"
	@cd $(FLAT_PROJECT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FLAT_SRAM=$(FLAT_SRAM) \
	  FLAT_MACROS="$(FLAT_MACROS)" FLAT_INSTANCES="$(FLAT_INSTANCES)" \
	  ABSTRACT_CORNER=$(call flat_corner,$(2)) SIGNOFF_MODE=$(call flat_mode,$(2)) ABSTRACT_CHECKS="$(call flat_checks,$(2))" \
	  ABSTRACT_VIEWS=$(ABSTRACT_VIEWS) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_at,$(FLAT_TOP_SPEF),$(2)) \
	  FLAT_SDC=$(4) ABSTRACT_CSV=$$@ $(if $(6),ABSTRACT_RESOLVED_SDC=$(6)) \
	  /usr/bin/time -f "abstract ports: $(2) on $(4) took %e s, %M kB at most" $(FLAT_STA) scripts/abstract_ports.tcl \
	  > $(1)/$(3)/$(2).log 2>&1; status=$$$$?; tail -1 $(1)/$(3)/$(2).log; \
	  if [ $$$$status -ne 0 ]; then grep -m5 '^Error' $(1)/$(3)/$(2).log; echo "FAIL: sta stopped on $(2)"; exit 1; fi
endef

# FLAT SIDE
# The flat session reads the set that the view session resolved, rather
# than the source set. at_mean_arrival there would pick the register nearest
# the mean of every register on the chip, partitions included, and start the
# paths from the chip's own ports 0.07 to 0.08 ns earlier than sign-off does
# at the slow corner.
# The arrival procs of sdc.tcl are read after the set, because port_shares.tcl
# still reports each copy's mean. rst_n's min is measured as well, because
# the views check its removal in func.
ABSTRACT_ARRIVAL_PROCS := /opt/signoff/sdc.tcl

# $(1) output folder, $(2) run
define abstract_flat_run
$(1)/flat/$(2).csv: $(1)/views/$(2).csv
	@cd $(FLAT_PROJECT) && for file in $(FLAT_TOP_NETLIST) $(call flat_at,$(FLAT_TOP_SPEF),$(2)) $(FLAT_PARTITION_NETLIST) \
	  $(call flat_at,$(FLAT_PARTITION_SPEF),$(2)) $(1)/views/$(2).sdc $(ABSTRACT_ARRIVAL_PROCS); do \
	  test -f $$$$file || { echo "FAIL: abstract flat side $(2) has no $$$$file"; exit 1; }; done
	@mkdir -p $(1)/flat
	@echo "port shares: flat $(2) on $(1)/views/$(2).sdc, log in $(1)/flat/$(2).log"
	@cd $(FLAT_PROJECT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FLAT_SRAM=$(FLAT_SRAM) \
	  FLAT_MACROS="$(FLAT_MACROS)" FLAT_INSTANCES="$(FLAT_INSTANCES)" \
	  FLAT_CORNER=$(call flat_corner,$(2)) SIGNOFF_MODE=$(call flat_mode,$(2)) SHARES_LEVEL=flat SHARES_RESET_HOLD=1 \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_at,$(FLAT_TOP_SPEF),$(2)) \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(call flat_at,$(FLAT_PARTITION_SPEF),$(2)) \
	  FLAT_SDC=$(1)/views/$(2).sdc FLAT_SDC_OVERLAY=$(ABSTRACT_ARRIVAL_PROCS) SHARES_CSV=$$@ \
	  /usr/bin/time -f "port shares: flat $(2) on the resolved set took %e s, %M kB at most" $(FLAT_STA) scripts/port_shares.tcl \
	  > $(1)/flat/$(2).log 2>&1; status=$$$$?; tail -1 $(1)/flat/$(2).log; \
	  if [ $$$$status -ne 0 ]; then grep -m5 '^Error' $(1)/flat/$(2).log; echo "FAIL: sta stopped on flat $(2)"; exit 1; fi
endef

# The views are timed twice, on the source set and on the set that the
# first session wrote back, so that a constraint lost in writing shows.
$(foreach run,$(ABSTRACT_RUNS),$(eval $(call abstract_run,$(ABSTRACT_OUT),$(run),views,$(FLAT_SDC),flat-always,$(ABSTRACT_OUT)/views/$(run).sdc)))
$(foreach run,$(ABSTRACT_RUNS),$(eval $(call abstract_run,$(ABSTRACT_OUT),$(run),resolved,$(ABSTRACT_OUT)/views/$(run).sdc,$(ABSTRACT_OUT)/views/$(run).csv,)))
$(foreach run,$(ABSTRACT_RUNS),$(eval $(call abstract_flat_run,$(ABSTRACT_OUT),$(run))))

ABSTRACT_COMPARE = python3 scripts/abstract_check.py --runs "$(ABSTRACT_RUNS)" --instances "$(FLAT_INSTANCES)" \
  --tolerance $(ABSTRACT_TOLERANCE)
ABSTRACT_TABLES = $(foreach run,$(ABSTRACT_RUNS),$(ABSTRACT_OUT)/views/$(run).csv $(ABSTRACT_OUT)/resolved/$(run).csv \
  $(ABSTRACT_OUT)/flat/$(run).csv)

.PHONY: abstract-ports abstract-check abstract-check-bad
abstract-ports: $(foreach run,$(ABSTRACT_RUNS),$(ABSTRACT_OUT)/views/$(run).csv)

abstract-check: $(ABSTRACT_TABLES)
	@cd $(FLAT_PROJECT) && test -f $(FLAT_PARTITION_NETLIST) || { echo "FAIL: abstract check has no $(FLAT_PARTITION_NETLIST)"; exit 1; }
	@cd $(FLAT_PROJECT) && $(ABSTRACT_COMPARE) --partition-netlist $(FLAT_PARTITION_NETLIST) --views $(ABSTRACT_OUT)/views \
	  --resolved $(ABSTRACT_OUT)/resolved --flat $(ABSTRACT_OUT)/flat --summary $(ABSTRACT_OUT)/summary.txt

# BAD ABSTRACT
# Built from the tables of the last abstract-check run. The control takes
# every flat slack from the views, so it must pass. One flat slack lowered
# by 0.05 ns, one bit left out of each side, a foreign line, a partition
# netlist whose dump_valid buffer is disconnected, rst_n hold of one copy
# untimed flat while the views time it, and one slack of the views on the
# resolved set 2 ps off must each fail for their own reason. The reference
# case times the views once more, on the first run's resolved set with
# every -reference_pin taken out, and must fail where the chip's ports
# launch or capture.
ABSTRACT_BAD := $(ABSTRACT_OUT)/bad
ABSTRACT_BAD_BIT := u_desp_se,dump_data[17]
ABSTRACT_BAD_FLAT_BIT := u_desp_nw,elem_beat[5]
ABSTRACT_BAD_RESET := u_desp_sw,rst_n
ABSTRACT_BAD_RESOLVED_BIT := u_desp_ne,upd_data[9]
ABSTRACT_BAD_CASES := control lowered removed dropped garbled netlist reset resolved reference
ABSTRACT_REFERENCE := $(ABSTRACT_OUT)/bad_reference
ABSTRACT_REFERENCE_RUN := $(firstword $(ABSTRACT_RUNS))

$(ABSTRACT_REFERENCE)/$(ABSTRACT_REFERENCE_RUN).sdc: flat-always
	@cd $(FLAT_PROJECT) && test -f $(ABSTRACT_OUT)/views/$(ABSTRACT_REFERENCE_RUN).sdc || \
	  { echo "FAIL: no $(ABSTRACT_OUT)/views/$(ABSTRACT_REFERENCE_RUN).sdc, run make abstract-check first"; exit 1; }
	@mkdir -p $(@D)
	@cd $(FLAT_PROJECT) && sed -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $(ABSTRACT_OUT)/views/$(ABSTRACT_REFERENCE_RUN).sdc > $@ && \
	  test $$(grep -c -- '-reference_pin' $@) -eq 0 && \
	  test $$(diff $(ABSTRACT_OUT)/views/$(ABSTRACT_REFERENCE_RUN).sdc $@ | grep -c '^>') -gt 0 || \
	  { echo "FAIL: no -reference_pin taken out of $@"; exit 1; }

$(eval $(call abstract_run,$(ABSTRACT_REFERENCE),$(ABSTRACT_REFERENCE_RUN),resolved,$(ABSTRACT_REFERENCE)/$(ABSTRACT_REFERENCE_RUN).sdc,$(ABSTRACT_REFERENCE)/$(ABSTRACT_REFERENCE_RUN).sdc,))

abstract-check-bad: $(ABSTRACT_REFERENCE)/resolved/$(ABSTRACT_REFERENCE_RUN).csv
	@cd $(FLAT_PROJECT) && for run in $(ABSTRACT_RUNS); do for table in views resolved flat; do \
	  test -f $(ABSTRACT_OUT)/$$table/$$run.csv || { echo "FAIL: no $(ABSTRACT_OUT)/$$table/$$run.csv, run make abstract-check first"; exit 1; }; \
	  done; done
	@cd $(FLAT_PROJECT) && test -f $(FLAT_PARTITION_NETLIST) || { echo "FAIL: abstract check has no $(FLAT_PARTITION_NETLIST)"; exit 1; }
	@cd $(FLAT_PROJECT) && rm -rf $(ABSTRACT_BAD) && for case in $(ABSTRACT_BAD_CASES); do \
	  mkdir -p $(ABSTRACT_BAD)/$$case/views $(ABSTRACT_BAD)/$$case/resolved $(ABSTRACT_BAD)/$$case/flat; done
	@cd $(FLAT_PROJECT) && for run in $(ABSTRACT_RUNS); do \
	  awk -F, 'NR == 1 { print "level,mode,corner,context,port,direction,side,pin,time_ns,slack_ns"; next } \
	    { side = $$3 == "setup" ? "max" : "min"; \
	      if ($$7 == "untimed") print "flat," $$1 "," $$2 "," $$4 "," $$5 "," $$6 "," side ",none,untimed,untimed"; \
	      else print "flat," $$1 "," $$2 "," $$4 "," $$5 "," $$6 "," side ",copied,0," $$7 }' \
	    $(ABSTRACT_OUT)/views/$$run.csv > $(ABSTRACT_BAD)/control/flat/$$run.csv; \
	  for case in $(ABSTRACT_BAD_CASES); do \
	    cp $(ABSTRACT_OUT)/views/$$run.csv $(ABSTRACT_BAD)/$$case/views/; cp $(ABSTRACT_OUT)/resolved/$$run.csv $(ABSTRACT_BAD)/$$case/resolved/; \
	    [ $$case = control ] || cp $(ABSTRACT_BAD)/control/flat/$$run.csv $(ABSTRACT_BAD)/$$case/flat/; done; \
	  awk -F, -v OFS=, '($$4 "," $$5) == "$(ABSTRACT_BAD_BIT)" && $$7 == "max" { $$10 = sprintf("%.4f", $$10 - 0.05) } { print }' \
	    $(ABSTRACT_BAD)/control/flat/$$run.csv > $(ABSTRACT_BAD)/lowered/flat/$$run.csv; \
	  for table in views resolved; do \
	    grep -vF '$(ABSTRACT_BAD_BIT),' $(ABSTRACT_OUT)/$$table/$$run.csv > $(ABSTRACT_BAD)/removed/$$table/$$run.csv; done; \
	  grep -vF '$(ABSTRACT_BAD_FLAT_BIT),' $(ABSTRACT_BAD)/control/flat/$$run.csv > $(ABSTRACT_BAD)/dropped/flat/$$run.csv; \
	  awk -F, -v OFS=, '($$4 "," $$5) == "$(ABSTRACT_BAD_RESET)" && $$2 == "func" && $$7 == "min" { $$8 = "none"; $$9 = "untimed"; $$10 = "untimed" } { print }' \
	    $(ABSTRACT_BAD)/control/flat/$$run.csv > $(ABSTRACT_BAD)/reset/flat/$$run.csv; \
	  awk -F, -v OFS=, '($$4 "," $$5) == "$(ABSTRACT_BAD_RESOLVED_BIT)" && $$3 == "hold" { $$7 = sprintf("%.4f", $$7 + 0.002) } { print }' \
	    $(ABSTRACT_OUT)/resolved/$$run.csv > $(ABSTRACT_BAD)/resolved/resolved/$$run.csv; done
	@cd $(FLAT_PROJECT) && run=$(firstword $(ABSTRACT_RUNS)) && echo "report truncated here" >> $(ABSTRACT_BAD)/garbled/flat/$$run.csv
	@cd $(FLAT_PROJECT) && sed -e 's/\.X(dump_valid)/.X(dump_valid_open)/' $(FLAT_PARTITION_NETLIST) > $(ABSTRACT_BAD)/netlist/mar_despreader.v
	@cd $(FLAT_PROJECT) && cp $(ABSTRACT_REFERENCE)/resolved/$(ABSTRACT_REFERENCE_RUN).csv $(ABSTRACT_BAD)/reference/resolved/
	@cd $(FLAT_PROJECT) && for case in $(ABSTRACT_BAD_CASES); do \
	  netlist=$(FLAT_PARTITION_NETLIST); [ $$case = netlist ] && netlist=$(ABSTRACT_BAD)/netlist/mar_despreader.v; \
	  $(ABSTRACT_COMPARE) --partition-netlist $$netlist --views $(ABSTRACT_BAD)/$$case/views \
	    --resolved $(ABSTRACT_BAD)/$$case/resolved --flat $(ABSTRACT_BAD)/$$case/flat \
	    > $(ABSTRACT_BAD)/$$case/out.txt 2>&1; echo $$? > $(ABSTRACT_BAD)/$$case/status; done
	@cd $(FLAT_PROJECT) && if [ "$$(cat $(ABSTRACT_BAD)/control/status)" = 0 ]; then \
	    echo "abstract-check-bad: the control with flat slacks equal to the views passes"; \
	  else \
	    tail -5 $(ABSTRACT_BAD)/control/out.txt; echo "FAIL: abstract check rejected equal slacks"; exit 1; \
	  fi
	@cd $(FLAT_PROJECT) && for case in lowered:'view slack exceeds flat' removed:'missing in the views' \
	  dropped:'missing in flat timing' garbled:'cannot parse' netlist:'not driven by one cell alone' \
	  reset:'rst_n .* untimed in flat timing, timed in the views' resolved:'upd_data.* differs on the resolved constraints' \
	  reference:'scan_in.* differs on the resolved constraints'; do \
	  name=$${case%%:*}; text=$${case#*:}; \
	  if [ "$$(cat $(ABSTRACT_BAD)/$$name/status)" != 0 ] && grep -q "^FAIL: .*$$text" $(ABSTRACT_BAD)/$$name/out.txt; then \
	    echo "abstract-check-bad: $$name failed as expected"; grep -m2 "^FAIL: .*$$text" $(ABSTRACT_BAD)/$$name/out.txt; \
	  else \
	    tail -5 $(ABSTRACT_BAD)/$$name/out.txt; echo "FAIL: abstract check accepted the $$name case"; exit 1; \
	  fi; done

.DEFAULT_GOAL := $(FLAT_SAVED_GOAL)
