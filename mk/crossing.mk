CROSSING_SAVED_GOAL := $(.DEFAULT_GOAL)

# RESET CROSSING CHECK
# The top's RTL read as synthesis reads it, in functional mode, so that the
# reset bypass of the synchronizers resolves. A flop cleared by one domain's
# reset must not reach logic of the other domain combinationally.
CROSSING_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CROSSING_BUILD ?= $(CROSSING_PROJECT)/build/crossing
CROSSING_CASE := $(CROSSING_PROJECT)/tests/cases/reset_crossing
CROSSING_CHECK = python3 $(CROSSING_PROJECT)/scripts/reset_crossing.py \
  --domain clk=rst_n --domain reg_clk=reg_rst_n --tie test_mode=0 --tie scan_en=0

.PHONY: reset-crossing reset-crossing-bad

reset-crossing:
	@cd $(CROSSING_PROJECT) && $(CROSSING_CHECK) --design designs/mar_bank.json --out $(CROSSING_BUILD)/rtl

# The register port whose status synchronizers the core reset clears, in a
# small top of its own. The check must end in violations, not undecided, at
# both handshake flops and both clock gate enables.
CROSSING_BAD_FILES := rtl/mar_sync.sv rtl/mar_reset_sync.sv rtl/mar_clock_gate.sv \
  $(CROSSING_CASE)/mar_bad_register_port.sv $(CROSSING_CASE)/mar_bad_bank.sv
CROSSING_BAD_ENDPOINTS := u_register_port.request D,u_register_port.reg_ack D,u_register_port.u_hold_gate enable,u_register_port.u_read_gate enable

reset-crossing-bad:
	@mkdir -p $(CROSSING_BUILD)/bad
	@cd $(CROSSING_PROJECT) && $(CROSSING_CHECK) --files $(CROSSING_BAD_FILES) --top mar_bad_bank \
	  --out $(CROSSING_BUILD)/bad > $(CROSSING_BUILD)/bad/check.log; status=$$?; \
	  cat $(CROSSING_BUILD)/bad/check.log; \
	  if [ $$status -ne 1 ]; then echo "FAIL: the check of the bad case ended with status $$status, not in violations"; exit 1; fi; \
	  endpoints='$(CROSSING_BAD_ENDPOINTS)'; IFS=,; for endpoint in $$endpoints; do \
	    grep -q "^VIOLATION source .* reset rst_n endpoint $$endpoint clock reg_clk$$" $(CROSSING_BUILD)/bad/check.log \
	      || { echo "FAIL: no violation at $$endpoint"; exit 1; }; \
	  done; \
	  echo "reset-crossing-bad: the core reset is found reaching both handshake flops and both clock gates"

# The same check on the top's synthesized netlist, which the flow builds. It
# stays out of make tests, because the tests do not synthesize.
CROSSING_NETLIST ?= $(CROSSING_PROJECT)/build/mar_bank/synth.v
CROSSING_PARTITION_LIB ?= $(FLOW_VIEWS)/mar_despreader_typ.lib

.PHONY: reset-crossing-netlist
reset-crossing-netlist:
	@test -f $(CROSSING_NETLIST) || { echo "FAIL: no netlist $(CROSSING_NETLIST)"; exit 1; }
	@cd $(CROSSING_PROJECT) && $(CROSSING_CHECK) --design designs/mar_bank.json --netlist $(CROSSING_NETLIST) \
	  --liberty $(CROSSING_PARTITION_LIB) --out $(CROSSING_BUILD)/netlist

# The netlist form on the bad case: the small top above, synthesized flat
# to the kit's cells here, with each flop named after the register that it
# holds. The check must find the same four endpoints in the netlist.
CROSSING_KIT_LIB := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CROSSING_BAD_NETLIST := $(CROSSING_BUILD)/bad_netlist
CROSSING_BAD_NETLIST_ENDPOINTS := u_register_port.request_reg D,u_register_port.reg_ack_reg D,u_register_port.u_hold_gate.u_cell GATE,u_register_port.u_read_gate.u_cell GATE

.PHONY: reset-crossing-netlist-bad
reset-crossing-netlist-bad:
	@rm -rf $(CROSSING_BAD_NETLIST) && mkdir -p $(CROSSING_BAD_NETLIST)
	@cd $(CROSSING_PROJECT) && yosys -q -l $(CROSSING_BAD_NETLIST)/synth.log -p "read_liberty -lib $(CROSSING_KIT_LIB); \
	  read_slang -D SYNTHESIS --top mar_bad_bank $(CROSSING_BAD_FILES); hierarchy -top mar_bad_bank; synth -top mar_bad_bank; \
	  dfflibmap -liberty $(CROSSING_KIT_LIB); abc -liberty $(CROSSING_KIT_LIB); opt_clean; \
	  rename -wire -suffix _reg t:sg13g2_*df*; write_verilog -noattr $(CROSSING_BAD_NETLIST)/synth.v" \
	  || { tail -20 $(CROSSING_BAD_NETLIST)/synth.log; echo "FAIL: the bad case does not synthesize"; exit 1; }
	@cd $(CROSSING_PROJECT) && $(CROSSING_CHECK) --netlist $(CROSSING_BAD_NETLIST)/synth.v --top mar_bad_bank \
	  --out $(CROSSING_BAD_NETLIST) > $(CROSSING_BAD_NETLIST)/check.log; status=$$?; \
	  cat $(CROSSING_BAD_NETLIST)/check.log; \
	  if [ $$status -ne 1 ]; then echo "FAIL: the check of the bad netlist ended with status $$status, not in violations"; exit 1; fi; \
	  endpoints='$(CROSSING_BAD_NETLIST_ENDPOINTS)'; IFS=,; for endpoint in $$endpoints; do \
	    grep -q "^VIOLATION source .* reset rst_n endpoint $$endpoint clock reg_clk$$" $(CROSSING_BAD_NETLIST)/check.log \
	      || { echo "FAIL: no violation at $$endpoint in the netlist"; exit 1; }; \
	  done; \
	  echo "reset-crossing-netlist-bad: in the synthesized bad case the core reset is found reaching both handshake flops and both clock gates"

.DEFAULT_GOAL := $(CROSSING_SAVED_GOAL)
