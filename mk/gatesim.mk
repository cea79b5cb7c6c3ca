GATESIM_SAVED_GOAL := $(.DEFAULT_GOAL)

# PATHS AND TOOLS
GATESIM_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GATESIM_BUILD ?= $(GATESIM_PROJECT)/build/gatesim
GATESIM_THREADS ?= 4
GATESIM_COMMA := ,
GATESIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATESIM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATESIM_MACROS := $(GATESIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(GATESIM_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(GATESIM_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(GATESIM_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# Final netlists by default, the top's from the top that is handed off
# (BANK_TOP, mk/levels.mk). Until the top is routed, a stand-in written
# from its placed database can be given (make gatesim-bank-placed, then
# GATESIM_BANK=build/gatesim/bank_placed.v).
GATESIM_DESPREADER ?= $(GATESIM_PROJECT)/build/mar_despreader/final.v
GATESIM_BANK ?= $(BANK_TOP)/final.v
GATESIM_DESPREADER_FILE = $(abspath $(GATESIM_DESPREADER))
GATESIM_BANK_FILE = $(abspath $(GATESIM_BANK))
GATESIM_PACKAGE = $(GATESIM_PROJECT)/rtl/mar_pkg.sv

GATESIM_ICARUS = iverilog -g2012 -DFUNCTIONAL
GATESIM_VERILATOR = verilator --binary --timing --assert -DFUNCTIONAL --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -j $(GATESIM_THREADS) --threads 1 -CFLAGS -O1

# A netlist is read where it lies and never rebuilt from here, so that no
# flow stage runs behind a simulation. $(1) netlist files
gatesim_need = @for file in $(1); do test -s $$file || { echo "FAIL: netlist $$file does not exist"; exit 1; }; done

# Rewrite stamp $(1) with the hashes of files $(2) only when they change.
define gatesim_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new || { rm -f $(1).new; echo "FAIL: cannot read $(2)"; exit 1; }
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Run $(1) into log $(2) with a limit of $(4) seconds, and pass only on exit 0
# with a line that starts with $(3).
define gatesim_run
	@cd $(GATESIM_PROJECT) && start=$$(date +%s); timeout $(4) $(1) > $(2) 2>&1; status=$$?; \
	  grep -v '^\(- \|VCD\)' $(2) | grep -v '^$$'; echo "runtime $$(( $$(date +%s) - start )) s, log $(2)"; \
	  if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(2); then echo "FAIL: exit $$status, see $(2)"; exit 1; fi
endef

# Run $(1) into log $(2), which must fail with a line matching $(3).
define gatesim_reject
	@cd $(GATESIM_PROJECT) && timeout $(4) $(1) > $(2) 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q '$(3)' $(2); then \
	    tail -20 $(2); echo "FAIL: the check accepted the bad input (exit $$status), see $(2)"; exit 1; fi; \
	  grep -m 3 '$(3)' $(2)
endef

.PHONY: gatesim-always gatesim-bank-placed
.PHONY: scan-shift-despreader scan-shift-despreader-bad scan-shift-bank scan-shift-bank-bad
.PHONY: fourstate fourstate-bad latency-netlist latency-netlist-bad
gatesim-always:

# CELL MODELS
# kit: the kit's UDPs with a Q delay, four-state, for Icarus.
# nba: flops as nonblocking processes, for Verilator.
$(GATESIM_BUILD)/cells_%.v: $(GATESIM_PROJECT)/scripts/gatesim_cells.py $(GATESIM_KIT)/sg13g2_stdcell.v $(GATESIM_KIT)/sg13g2_udp.v
	@mkdir -p $(@D)
	python3 $< --style $* --cells $(GATESIM_KIT)/sg13g2_stdcell.v --udp $(GATESIM_KIT)/sg13g2_udp.v --output $@

# STAND-IN TOP NETLIST
gatesim-bank-placed:
	@mkdir -p $(GATESIM_BUILD)
	cd $(GATESIM_PROJECT) && GATESIM_DB=build/mar_bank/placed.odb GATESIM_NETLIST=$(GATESIM_BUILD)/bank_placed.v \
	  openroad -no_init -no_splash -threads $(GATESIM_THREADS) -exit scripts/gatesim_netlist.tcl \
	  > $(GATESIM_BUILD)/bank_placed.log 2>&1 || { tail -20 $(GATESIM_BUILD)/bank_placed.log; exit 1; }
	@echo "stand-in top netlist $(GATESIM_BUILD)/bank_placed.v written from build/mar_bank/placed.odb"

# SCAN SHIFT
# Chains are traced from the netlist first: the flops between scan_in[k]
# and scan_out[k], through buffers, lockup latches and partition blocks.
# Every scan flop must lie on exactly one chain. The bench then shifts a
# pseudo-random pattern through every chain with scan_en and test_mode high
# and compares what leaves after exactly the traced length.
GATESIM_PIN_MODELS = --cells $(GATESIM_BUILD)/cells_kit.v $(foreach model,$(GATESIM_MACROS),--cells $(model))

# $(1) folder, $(2) top module, $(3) chain count, $(4) netlists
gatesim_trace = python3 scripts/scan_chains.py --top $(2) --chains $(3) $(GATESIM_PIN_MODELS) \
  --plusargs $(1)/chains.plusargs --members $(1)/chains.members $(4)

GATESIM_SCAN_DESPREADER := $(GATESIM_BUILD)/scan_despreader

scan-shift-despreader: $(GATESIM_BUILD)/cells_kit.v
	$(call gatesim_need,$(GATESIM_DESPREADER_FILE))
	@mkdir -p $(GATESIM_SCAN_DESPREADER)
	$(call gatesim_run,$(call gatesim_trace,$(GATESIM_SCAN_DESPREADER),mar_despreader,4,$(GATESIM_DESPREADER_FILE)),$(GATESIM_SCAN_DESPREADER)/trace.log,SCAN TRACE PASS,120)
	@cd $(GATESIM_PROJECT) && $(GATESIM_ICARUS) -s mar_scan_tb -o $(GATESIM_SCAN_DESPREADER)/scan.vvp tests/scan/mar_scan_tb.sv \
	  $(GATESIM_BUILD)/cells_kit.v $(GATESIM_MACROS) $(GATESIM_DESPREADER_FILE) > $(GATESIM_SCAN_DESPREADER)/build.log 2>&1 \
	  || { tail -20 $(GATESIM_SCAN_DESPREADER)/build.log; echo "FAIL: scan bench does not build"; exit 1; }
	$(call gatesim_run,vvp -n $(GATESIM_SCAN_DESPREADER)/scan.vvp $$(cat $(GATESIM_SCAN_DESPREADER)/chains.plusargs),$(GATESIM_SCAN_DESPREADER)/run.log,SCAN PASS,600)

# The trace must reject a netlist with one chain cut, and the shift must
# reject one whose flop in the middle of chain 1 has its scan enable tied
# low, which the trace cannot see.
scan-shift-despreader-bad: scan-shift-despreader
	@cd $(GATESIM_PROJECT) && python3 scripts/scan_mutate.py --netlist $(GATESIM_DESPREADER_FILE) --members $(GATESIM_SCAN_DESPREADER)/chains.members \
	  --chain 2 --mode break --output $(GATESIM_SCAN_DESPREADER)/cut.v
	$(call gatesim_reject,$(call gatesim_trace,$(GATESIM_SCAN_DESPREADER)/cut,mar_despreader,4,$(GATESIM_SCAN_DESPREADER)/cut.v),$(GATESIM_SCAN_DESPREADER)/cut.log,SCAN TRACE FAIL,120)
	@cd $(GATESIM_PROJECT) && python3 scripts/scan_mutate.py --netlist $(GATESIM_DESPREADER_FILE) --members $(GATESIM_SCAN_DESPREADER)/chains.members \
	  --chain 1 --mode enable --output $(GATESIM_SCAN_DESPREADER)/enable.v
	@cd $(GATESIM_PROJECT) && $(GATESIM_ICARUS) -s mar_scan_tb -o $(GATESIM_SCAN_DESPREADER)/enable.vvp tests/scan/mar_scan_tb.sv \
	  $(GATESIM_BUILD)/cells_kit.v $(GATESIM_MACROS) $(GATESIM_SCAN_DESPREADER)/enable.v > $(GATESIM_SCAN_DESPREADER)/enable_build.log 2>&1 \
	  || { tail -20 $(GATESIM_SCAN_DESPREADER)/enable_build.log; echo "FAIL: scan bench does not build"; exit 1; }
	$(call gatesim_reject,vvp -n $(GATESIM_SCAN_DESPREADER)/enable.vvp $$(cat $(GATESIM_SCAN_DESPREADER)/chains.plusargs),$(GATESIM_SCAN_DESPREADER)/enable.log,^chain 1: .* [1-9][0-9]* mismatches,600)
	@echo "scan-shift-despreader-bad: the cut chain and the flop without scan enable are both rejected"

# The bank runs in Verilator with the nonblocking cell models: Icarus with
# the kit's models takes about 13 minutes for chains of 4,940 flops.
GATESIM_SCAN_BANK := $(GATESIM_BUILD)/scan_bank
GATESIM_BANK_NETLISTS = $(GATESIM_BANK_FILE) $(GATESIM_DESPREADER_FILE)

# Verilator build of the bank scan bench in folder $(1) from netlists $(2),
# redone only when a source changes.
define gatesim_scan_bank_build
	$(call gatesim_stamp,$(1)/sources,$(GATESIM_PROJECT)/tests/scan/mar_scan_tb.sv $(GATESIM_BUILD)/cells_nba.v $(GATESIM_MACROS) $(2))
	@if [ ! -x $(1)/obj/scan_tb ] || [ $(1)/sources -nt $(1)/obj/scan_tb ]; then \
	  echo "verilator: bank scan bench, log in $(1)/build.log"; \
	  cd $(GATESIM_PROJECT) && $(GATESIM_VERILATOR) -DSCAN_BANK --Mdir $(1)/obj --top-module mar_scan_tb -o scan_tb \
	    tests/scan/mar_scan_tb.sv $(GATESIM_BUILD)/cells_nba.v $(GATESIM_MACROS) $(2) > $(1)/build.log 2>&1 \
	    || { tail -30 $(1)/build.log; echo "FAIL: bank scan bench does not build"; exit 1; }; fi
endef

scan-shift-bank: $(GATESIM_BUILD)/cells_kit.v $(GATESIM_BUILD)/cells_nba.v
	$(call gatesim_need,$(GATESIM_BANK_NETLISTS))
	@mkdir -p $(GATESIM_SCAN_BANK)
	$(call gatesim_run,$(call gatesim_trace,$(GATESIM_SCAN_BANK),mar_bank,5,$(GATESIM_BANK_NETLISTS)),$(GATESIM_SCAN_BANK)/trace.log,SCAN TRACE PASS,120)
	$(call gatesim_scan_bank_build,$(GATESIM_SCAN_BANK),$(GATESIM_BANK_NETLISTS))
	$(call gatesim_run,$(GATESIM_SCAN_BANK)/obj/scan_tb $$(cat $(GATESIM_SCAN_BANK)/chains.plusargs),$(GATESIM_SCAN_BANK)/run.log,SCAN PASS,600)
	@echo "scan-shift-bank: chains of $$(grep -o 'length[0-9]*=[0-9]*' $(GATESIM_SCAN_BANK)/chains.plusargs | cut -d= -f2 | paste -sd ' ') flops in $(GATESIM_BANK_FILE)"

# The trace must reject a top netlist with core chain 0 cut in its top
# segment, and the shift must reject one whose top flop in the middle of
# the reg_clk chain has its scan enable tied low.
scan-shift-bank-bad: scan-shift-bank
	@mkdir -p $(GATESIM_SCAN_BANK)/cut $(GATESIM_SCAN_BANK)/enable
	@cd $(GATESIM_PROJECT) && python3 scripts/scan_mutate.py --netlist $(GATESIM_BANK_FILE) --members $(GATESIM_SCAN_BANK)/chains.members \
	  --chain 0 --mode break --output $(GATESIM_SCAN_BANK)/cut/bank.v
	$(call gatesim_reject,$(call gatesim_trace,$(GATESIM_SCAN_BANK)/cut,mar_bank,5,$(GATESIM_SCAN_BANK)/cut/bank.v $(GATESIM_DESPREADER_FILE)),$(GATESIM_SCAN_BANK)/cut/trace.log,SCAN TRACE FAIL,120)
	@cd $(GATESIM_PROJECT) && python3 scripts/scan_mutate.py --netlist $(GATESIM_BANK_FILE) --members $(GATESIM_SCAN_BANK)/chains.members \
	  --chain 4 --mode enable --output $(GATESIM_SCAN_BANK)/enable/bank.v
	$(call gatesim_scan_bank_build,$(GATESIM_SCAN_BANK)/enable,$(GATESIM_SCAN_BANK)/enable/bank.v $(GATESIM_DESPREADER_FILE))
	$(call gatesim_reject,$(GATESIM_SCAN_BANK)/enable/obj/scan_tb $$(cat $(GATESIM_SCAN_BANK)/chains.plusargs),$(GATESIM_SCAN_BANK)/enable/run.log,^chain 4: .* [1-9][0-9]* mismatches,600)
	@echo "scan-shift-bank-bad: the cut chain and the flop without scan enable are both rejected"

# FOUR-STATE RESET
# Icarus with the kit's models from an unknown start: both resets together
# at their minimum lengths, then each alone, with both clocks running. The
# control outputs and partition strobes must be known at every clock edge
# after each reset, and an ID read right after it must return the ID.
GATESIM_FOURSTATE := $(GATESIM_BUILD)/fourstate

$(GATESIM_FOURSTATE)/fourstate.vvp: gatesim-always $(GATESIM_BUILD)/cells_kit.v
	$(call gatesim_need,$(GATESIM_BANK_NETLISTS))
	@mkdir -p $(@D)
	@cd $(GATESIM_PROJECT) && $(GATESIM_ICARUS) -s mar_fourstate_tb -o $@ tests/fourstate/mar_fourstate_tb.sv \
	  $(GATESIM_BUILD)/cells_kit.v $(GATESIM_MACROS) $(GATESIM_BANK_NETLISTS) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; echo "FAIL: four-state bench does not build"; exit 1; }

fourstate: $(GATESIM_FOURSTATE)/fourstate.vvp
	$(call gatesim_run,vvp -n $<,$(GATESIM_FOURSTATE)/run.log,FOURSTATE PASS,600)

# With the core reset never asserted, the controls must be seen unknown.
fourstate-bad: $(GATESIM_FOURSTATE)/fourstate.vvp
	$(call gatesim_reject,vvp -n $< +skip_core_reset=1,$(GATESIM_FOURSTATE)/bad.log,is x after reset ended,600)
	@echo "fourstate-bad: unknown controls are found when rst_n is never asserted"

# NETLIST LOOP LATENCY
# The RTL latency bench runs on the assembled top netlist with the
# partition netlist in its four places. A copy of the bench and its harness
# watches the partition ports, the loop's take strobes and the NCO macro
# pins in the netlist instead of RTL signals.
GATESIM_LATENCY := $(GATESIM_BUILD)/latency
GATESIM_LATENCY_BENCH := $(GATESIM_PROJECT)/tests/mar_latency_tb.sv $(GATESIM_PROJECT)/tests/mar_harness.svh \
  $(GATESIM_PROJECT)/tests/netlist_latency/mar_netlist_probes.svh $(GATESIM_PROJECT)/scripts/gatesim_latency_bench.py

$(GATESIM_LATENCY)/sources: gatesim-always $(GATESIM_BUILD)/cells_nba.v
	$(call gatesim_need,$(GATESIM_BANK_NETLISTS) $(GATESIM_PACKAGE))
	$(call gatesim_stamp,$@,$(GATESIM_LATENCY_BENCH) $(GATESIM_PACKAGE) $(GATESIM_PROJECT)/tests/cases/workload/meta.hex \
	  $(GATESIM_BUILD)/cells_nba.v $(GATESIM_MACROS) $(GATESIM_BANK_NETLISTS))

$(GATESIM_LATENCY)/obj/mar_latency_tb: $(GATESIM_LATENCY)/sources
	@cd $(GATESIM_PROJECT) && python3 scripts/gatesim_latency_bench.py --bench tests/mar_latency_tb.sv --harness tests/mar_harness.svh \
	  --probes tests/netlist_latency/mar_netlist_probes.svh --output $(GATESIM_LATENCY)/bench
	@echo "verilator: netlist latency bench, log in $(GATESIM_LATENCY)/build.log"
	@cd $(GATESIM_PROJECT) && $(GATESIM_VERILATOR) -I$(GATESIM_LATENCY)/bench --Mdir $(GATESIM_LATENCY)/obj --top-module mar_latency_tb \
	  -o mar_latency_tb $(GATESIM_PACKAGE) $(GATESIM_LATENCY)/bench/mar_latency_tb.sv $(GATESIM_BUILD)/cells_nba.v $(GATESIM_MACROS) \
	  $(GATESIM_BANK_NETLISTS) > $(GATESIM_LATENCY)/build.log 2>&1 \
	  || { tail -30 $(GATESIM_LATENCY)/build.log; echo "FAIL: netlist latency bench does not build"; exit 1; }

latency-netlist: $(GATESIM_LATENCY)/obj/mar_latency_tb
	$(call gatesim_run,$<,$(GATESIM_LATENCY)/run.log,LATENCY PASS,900)

# As on the RTL, the run must fail with the bound without contention at 10.
latency-netlist-bad: $(GATESIM_LATENCY)/obj/mar_latency_tb
	$(call gatesim_reject,$< +quiet_limit=10,$(GATESIM_LATENCY)/bad.log,without contention$(GATESIM_COMMA) limit 10,900)
	@echo "latency-netlist-bad: the netlist run rejects a bound of 10 cycles"

.DEFAULT_GOAL := $(GATESIM_SAVED_GOAL)
