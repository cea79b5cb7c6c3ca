TESTS_SAVED_GOAL := $(.DEFAULT_GOAL)

# PATHS AND TOOLS
TEST_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TEST_BUILD := $(TEST_PROJECT)/build
TEST_THREADS ?= 3
TEST_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TEST_MODELS := $(TEST_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TEST_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(TEST_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(TEST_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
TEST_RTL_FILES := $(wildcard $(TEST_PROJECT)/rtl/*.sv)
TEST_HARNESS := $(TEST_PROJECT)/tests/mar_harness.svh

# The RTL files placed in folder $(1), package first. The names come from
# rtl/, because a copy does not exist yet when the recipe is expanded.
test_rtl = $(1)/mar_pkg.sv $(filter-out $(1)/mar_pkg.sv,$(patsubst $(TEST_PROJECT)/rtl/%,$(1)/%,$(sort $(TEST_RTL_FILES))))

# The kit's SRAM models need FUNCTIONAL, and their timescale differs from the RTL's.
TEST_VERILATOR = verilator --binary --timing --assert -DFUNCTIONAL --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -Itests -j $(TEST_THREADS) --threads 1 -CFLAGS -O1

# Run a bench binary, keep its log, and pass only on exit 0 with the pass line.
# $(1) binary, $(2) log, $(3) pass line, $(4) wall-clock limit in seconds
define test_run
	@cd $(TEST_PROJECT) && timeout $(4) $(1) > $(2) 2>&1; status=$$?; cat $(2); \
	  if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(2); then echo "FAIL: $(notdir $(1)) exit $$status, see $(2)"; exit 1; fi
endef

.PHONY: tests test-latency test-latency-bad test-users test-users-bad

tests: test-latency test-latency-bad test-users test-users-bad test-reset-random test-reset-random-bad \
  test-proofs test-proofs-bad test-proofs-partition test-proofs-partition-bad \
  test-dump-limits-case test-dump-limits-case-bad reset-crossing reset-crossing-bad reset-crossing-netlist-bad \
  test-assembly test-assembly-bad

# LOOP LATENCY
TEST_LATENCY := $(TEST_BUILD)/test_latency

$(TEST_LATENCY)/obj/mar_latency_tb: $(TEST_RTL_FILES) $(TEST_HARNESS) $(TEST_PROJECT)/tests/mar_latency_tb.sv
	@mkdir -p $(TEST_LATENCY)
	@echo "verilator: latency bench, log in $(TEST_LATENCY)/build.log"
	@cd $(TEST_PROJECT) && $(TEST_VERILATOR) --Mdir $(TEST_LATENCY)/obj --top-module mar_latency_tb -o mar_latency_tb \
	  $(TEST_MODELS) $(call test_rtl,$(TEST_PROJECT)/rtl) tests/mar_latency_tb.sv > $(TEST_LATENCY)/build.log 2>&1 \
	  || { tail -40 $(TEST_LATENCY)/build.log; echo "FAIL: latency bench does not build"; exit 1; }

test-latency: $(TEST_LATENCY)/obj/mar_latency_tb
	$(call test_run,$<,$(TEST_LATENCY)/run.log,LATENCY PASS,120)

# The same run must fail with the bound without contention tightened to 10
# cycles, one below the 11 that the design takes in its uncontended phase.
test-latency-bad: $(TEST_LATENCY)/obj/mar_latency_tb
	@cd $(TEST_PROJECT) && timeout 120 $< +quiet_limit=10 > $(TEST_LATENCY)/bad.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^LATENCY FAIL' $(TEST_LATENCY)/bad.log \
	     && grep -q 'without contention, limit 10' $(TEST_LATENCY)/bad.log; then \
	    echo "test-latency-bad: failed as expected with the bound at 10"; \
	  else \
	    cat $(TEST_LATENCY)/bad.log; echo "FAIL: the latency bench did not reject a bound of 10 cycles"; exit 1; \
	  fi

# USERS PER PARTITION
# Each legal U is built from a copy of the RTL with the package constant
# changed, so rtl/ itself is never touched.
TEST_USERS := $(TEST_BUILD)/test_users
TEST_USER_COUNTS := 3 4 5 6

# Every U runs, and the target fails afterwards if any of them failed.
test-users:
	@failed=""; for count in $(TEST_USER_COUNTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-users-u$$count || failed="$$failed $$count"; done; \
	  if [ -n "$$failed" ]; then echo "FAIL: test-users at U =$$failed"; exit 1; fi; echo "test-users: U = $(TEST_USER_COUNTS) pass"

# With every expected data bit inverted, the U = 4 run must fail on the symbol signs.
test-users-bad: $(TEST_USERS)/u4/obj/mar_users_tb
	@cd $(TEST_PROJECT) && timeout 60 $< +invert_expected > $(TEST_USERS)/bad.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^USERS FAIL' $(TEST_USERS)/bad.log && grep -q 'expected sign' $(TEST_USERS)/bad.log; then \
	    echo "test-users-bad: failed as expected with inverted data bits"; \
	  else \
	    cat $(TEST_USERS)/bad.log; echo "FAIL: the users bench accepted inverted data bits"; exit 1; \
	  fi

$(TEST_USERS)/u%/obj/mar_users_tb: $(TEST_RTL_FILES) $(TEST_HARNESS) $(TEST_PROJECT)/tests/mar_users_tb.sv
	@rm -rf $(TEST_USERS)/u$*/rtl
	@mkdir -p $(TEST_USERS)/u$*/rtl
	@cp $(TEST_RTL_FILES) $(TEST_USERS)/u$*/rtl/
	@sed -i 's/\(localparam int USERS_PER_PARTITION = \)[0-9][0-9]*;/\1$*;/' $(TEST_USERS)/u$*/rtl/mar_pkg.sv
	@grep -q 'localparam int USERS_PER_PARTITION = $*;' $(TEST_USERS)/u$*/rtl/mar_pkg.sv \
	  || { echo "FAIL: USERS_PER_PARTITION not found in the copy of mar_pkg.sv"; exit 1; }
	@echo "verilator: users bench at U = $*, log in $(TEST_USERS)/u$*/build.log"
	@cd $(TEST_PROJECT) && $(TEST_VERILATOR) --Mdir $(TEST_USERS)/u$*/obj --top-module mar_users_tb -o mar_users_tb \
	  $(TEST_MODELS) $(call test_rtl,$(TEST_USERS)/u$*/rtl) tests/mar_users_tb.sv > $(TEST_USERS)/u$*/build.log 2>&1 \
	  || { tail -40 $(TEST_USERS)/u$*/build.log; echo "FAIL: users bench does not build at U = $*"; exit 1; }

test-users-u%: $(TEST_USERS)/u%/obj/mar_users_tb
	$(call test_run,$<,$(TEST_USERS)/u$*/run.log,USERS PASS,60)

# RESETS FROM A RANDOM START
# The bench's reset runs on the RTL with every register, memory word and
# bench variable drawn at random (Verilator's unique X values), from several
# starts. The bench's own signoff runs start from zeros, which equal most
# reset values and hide a register that a reset does not clear. The bench is
# the patched copy that the designs name (make bench-sources).
TEST_RESET := $(TEST_BUILD)/test_reset_random
TEST_RESET_RUNS := test=core_reset,seed=1 test=port_reset,seed=2 test=both_resets,seed=3 test=registers
TEST_RESET_STARTS := 1 2 3 4 5 6 7 8
TEST_RESET_BENCH := $(BENCH_COPY)/patched

.PHONY: test-reset-random test-reset-random-bad

# Verilator build of the bank bench in folder $(1) from the RTL copy in $(2)
define test_reset_build
	@mkdir -p $(1)
	@echo "verilator: bank bench with random starts, log in $(1)/build.log"
	@cd $(TEST_PROJECT) && $(TEST_VERILATOR) --x-initial unique --x-assign unique -I$(BENCH_COPY)/tb --Mdir $(1)/obj \
	  --top-module mar_bank_tb -o mar_bank_tb $(TEST_MODELS) $(call test_rtl,$(2)) $(BENCH_COPY)/tb/mar_bank_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -40 $(1)/build.log; echo "FAIL: bank bench does not build"; exit 1; }
endef

# Every run of TEST_RESET_RUNS from every start with binary $(1), logs in
# folder $(2). The summary line counts the runs that end in BENCH PASS with
# no failed assertion.
define test_reset_runs
	@cd $(TEST_PROJECT) && passed=0; failed=""; \
	  for run in $(TEST_RESET_RUNS); do for start in $(TEST_RESET_STARTS); do \
	    log=$(2)/$$run.start$$start.log; \
	    timeout 120 $(1) $$(echo "$$run" | sed 's/^/+/; s/,/ +/g') +verilator+rand+reset+2 +verilator+seed+$$start > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'Assertion failed' $$log; then \
	      passed=$$((passed + 1)); else failed="$$failed $$run/start$$start"; fi; \
	  done; done; \
	  echo "random-start reset runs: $$passed passed, failed:$${failed:- none}"; \
	  for name in $$failed; do grep -h -m 1 'error:\|Assertion failed\|BENCH FAIL' $(2)/$$(echo $$name | sed 's|/|.|').log; done; \
	  test -z "$$failed"
endef

$(TEST_RESET)/good/obj/mar_bank_tb: $(TEST_RTL_FILES) $(TEST_RESET_BENCH)
	$(call test_reset_build,$(TEST_RESET)/good,$(TEST_PROJECT)/rtl)

test-reset-random: $(TEST_RESET)/good/obj/mar_bank_tb
	@mkdir -p $(TEST_RESET)/good/runs
	$(call test_reset_runs,$<,$(TEST_RESET)/good/runs)

# A copy of the RTL in which the code seed registers of the partitions' users
# keep their value through a reset. From zeros it reads as reset, so only a
# random start shows it, and the registers run must fail on the seed reads.
$(TEST_RESET)/bad/obj/mar_bank_tb: $(TEST_RTL_FILES) $(TEST_RESET_BENCH)
	@rm -rf $(TEST_RESET)/bad/rtl
	@mkdir -p $(TEST_RESET)/bad/rtl
	@cp $(TEST_RTL_FILES) $(TEST_RESET)/bad/rtl/
	@sed -i "s/^\(        seed_bits <= \)'0;/\1seed_bits;/" $(TEST_RESET)/bad/rtl/mar_desp_users.sv
	@grep -q '^        seed_bits <= seed_bits;' $(TEST_RESET)/bad/rtl/mar_desp_users.sv \
	  || { echo "FAIL: the seed reset was not found in the copy of mar_desp_users.sv"; exit 1; }
	$(call test_reset_build,$(TEST_RESET)/bad,$(TEST_RESET)/bad/rtl)

test-reset-random-bad: $(TEST_RESET)/bad/obj/mar_bank_tb
	@mkdir -p $(TEST_RESET)/bad/runs
	@cd $(TEST_PROJECT) && timeout 120 $< +test=registers +verilator+rand+reset+2 +verilator+seed+1 > $(TEST_RESET)/bad/runs/registers.log 2>&1; \
	  if grep -q '^BENCH FAIL' $(TEST_RESET)/bad/runs/registers.log \
	     && grep -q 'a core reset clears every register' $(TEST_RESET)/bad/runs/registers.log; then \
	    grep -m 1 'a core reset clears every register' $(TEST_RESET)/bad/runs/registers.log; \
	    echo "test-reset-random-bad: the seed register without reset is found from a random start"; \
	  else \
	    tail -20 $(TEST_RESET)/bad/runs/registers.log; echo "FAIL: the random-start bench accepted a seed register without reset"; exit 1; \
	  fi

# DUMP LIMITS CASE
# The case is written by its own generator from the reference model, which
# also checks that the first dumps reach the values next to the limits.
TEST_LIMITS := $(TEST_BUILD)/test_dump_limits

.PHONY: test-dump-limits-case test-dump-limits-case-bad

test-dump-limits-case:
	@cd $(TEST_PROJECT) && python3 tests/gen_dump_limits.py --check

# A copy of the case with one symbol changed must be found to differ.
test-dump-limits-case-bad:
	@rm -rf $(TEST_LIMITS)
	@mkdir -p $(TEST_LIMITS)
	@cp -r $(TEST_PROJECT)/tests/cases/dump_limits $(TEST_LIMITS)/
	@sed -i '1s/^\(.\)/f/' $(TEST_LIMITS)/dump_limits/symbols.hex
	@cd $(TEST_PROJECT) && if python3 tests/gen_dump_limits.py --check --against $(TEST_LIMITS)/dump_limits > $(TEST_LIMITS)/bad.log 2>&1; then \
	    cat $(TEST_LIMITS)/bad.log; echo "FAIL: the changed case was accepted"; exit 1; fi; \
	  grep -q 'symbols.hex differs' $(TEST_LIMITS)/bad.log || { cat $(TEST_LIMITS)/bad.log; echo "FAIL: the changed symbol was not named"; exit 1; }; \
	  echo "test-dump-limits-case-bad: the changed symbol is found"

# PROOFS OF UNOBSERVABLE MUTANTS
# A mutant that no bench run can reach is shown harmless by a proof in
# tests/formal, run with SymbiYosys on copies of the RTL. Each proof has a
# bad twin with a change that the outputs do show, which must fail.
TEST_PROOF := $(TEST_BUILD)/test_proofs
TEST_FORMAL := $(TEST_PROJECT)/tests/formal
TEST_PROOF_PASS := successful proof by k-induction
TEST_QUEUE_DUE := s/second_arrival \&\& second_due \&\& second_target == POINTER_BITS'(k)/second_arrival \&\& (k == 0 || second_due) \&\& second_target == POINTER_BITS'(k)/
TEST_QUEUE_TARGET := s/second_arrival \&\& second_due \&\& second_target == POINTER_BITS'(k)/second_arrival \&\& second_due \&\& (k == 0 || second_target == POINTER_BITS'(k))/

.PHONY: test-proofs test-proofs-bad test-proofs-partition test-proofs-partition-bad

# Folder $(1) with proof $(2), its RTL files $(3), and the queue copy made
# with sed expression $(4) when one is given.
define test_proof_folder
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp $(TEST_FORMAL)/$(2).sby $(TEST_FORMAL)/$(2).sv $(TEST_FORMAL)/sg13g2_slgcp_1.v $(TEST_FORMAL)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(addprefix $(TEST_PROJECT)/rtl/,$(3)) $(1)/
	$(if $(4),@sed -e 's/^module mar_bank_queue$$/module mar_bank_queue_changed/' -e "$(4)" $(1)/mar_bank_queue.sv > $(1)/mar_bank_queue_changed.sv; \
	  if cmp -s $(1)/mar_bank_queue.sv $(1)/mar_bank_queue_changed.sv || [ $$(diff $(1)/mar_bank_queue.sv $(1)/mar_bank_queue_changed.sv | grep -c '^>') -ne 2 ]; then \
	    echo "FAIL: the change was not made in the copy of mar_bank_queue.sv"; exit 1; fi)
endef

# Run proof $(2) in folder $(1), which must end in $(3).
define test_proof_run
	@cd $(1) && timeout 600 sby -f $(2).sby > sby.log 2>&1; grep 'summary: ' sby.log | sed 's/.*summary: /$(2): /'; \
	  grep -q '$(3)' sby.log || { echo "FAIL: $(2) in $(1) did not end in '$(3)', see $(1)/sby.log"; exit 1; }
endef

TEST_QUEUE_RTL := mar_pkg.sv mar_clock_gate.sv mar_bank_queue.sv
TEST_WEIGHTS_RTL := mar_pkg.sv mar_clock_gate.sv mar_sram_256x48.sv mar_desp_weights.sv

# The partition proofs run the whole partition from reset against the top's
# broadcast, with changed copies of the modules that the mutant reaches. Their
# bad twins are bounded searches from reset, since the failures lie deeper
# than the induction.
TEST_PARTITION_RTL := mar_pkg.sv mar_clock_gate.sv mar_reset_sync.sv mar_sram_256x48.sv mar_sram_64x64.sv \
  mar_desp_adder_tree.sv mar_desp_correlators.sv mar_desp_dump.sv mar_desp_lanes.sv mar_desp_nco.sv \
  mar_desp_rotator.sv mar_desp_sequencer.sv mar_desp_snapshot.sv mar_desp_update.sv mar_desp_users.sv \
  mar_desp_weights.sv mar_desp_writer.sv mar_despreader.sv
TEST_PARTITION_FORMAL := $(addprefix $(TEST_FORMAL)/,mar_clock_steps.v mar_proof_broadcast.sv RM_IHPSG13_1P_64x64_c2_bm_bist.v)
TEST_SNAPSHOT_GATE := /u_snapshot_gate (/{n;s/^      \.clk(clk),$$/      .clk((u == 3) ? ~clk : clk),/;}
TEST_WRITER_AT_COMMIT := s/^    if (token\[0\]) begin$$/    if (slot_cycle == 4'd7) begin/
TEST_WRITER_GATE_AT_COMMIT := s/^    \.enable(token\[0\]),$$/    .enable(token[0] | (slot_cycle == 4'd7)),/
TEST_COMMIT_AT_START := s/^    assign commit = record_late \& record_dump;$$/    assign commit = record_dump \& (slot_cycle == 3'd0);/

# Folder $(1) with proof $(2) on the whole partition.
define test_partition_folder
	$(call test_proof_folder,$(1),$(2),$(TEST_PARTITION_RTL))
	@cp $(TEST_PARTITION_FORMAL) $(1)/
endef

# The copy of the snapshot in folder $(1) whose clock gate of user 3 runs on
# the inverted clock, as in the mutant that sign-off left alive.
define test_snapshot_changed
	@sed -e 's/^module mar_desp_snapshot$$/module mar_desp_snapshot_changed/' -e '$(TEST_SNAPSHOT_GATE)' \
	  $(1)/mar_desp_snapshot.sv > $(1)/mar_desp_snapshot_changed.sv
	@if [ $$(diff $(1)/mar_desp_snapshot.sv $(1)/mar_desp_snapshot_changed.sv | grep -c '^>') -ne 2 ]; then \
	  echo "FAIL: the gate clock of user 3 was not changed in the copy of mar_desp_snapshot.sv"; exit 1; fi
endef

# Run the bounded search of proof $(2) in folder $(1), which must end in $(3).
define test_proof_search
	@cd $(1) && timeout 600 sby -f $(2).sby bmc > sby.log 2>&1; grep 'summary: ' sby.log | sed 's/.*summary: /$(2): /'; \
	  grep -q '$(3)' sby.log || { echo "FAIL: the search of $(2) in $(1) did not end in '$(3)', see $(1)/sby.log"; exit 1; }
endef

# The top's dump queue with entry 0 taking a second beat that is not due,
# and the partition's weight macros with their read enables held high.
test-proofs:
	$(call test_proof_folder,$(TEST_PROOF)/queue,mar_queue_proof,$(TEST_QUEUE_RTL),$(TEST_QUEUE_DUE))
	$(call test_proof_run,$(TEST_PROOF)/queue,mar_queue_proof,$(TEST_PROOF_PASS))
	$(call test_proof_folder,$(TEST_PROOF)/weights,mar_weights_proof,$(TEST_WEIGHTS_RTL))
	$(call test_proof_run,$(TEST_PROOF)/weights,mar_weights_proof,$(TEST_PROOF_PASS))
	@echo "test-proofs: both proofs pass"

# The partition's snapshot clock gate of user 3 on the inverted clock, and
# its input register of elem_valid stuck at 1, the two survivors of release
# 1.2. The element proof holds both copies of that register at 1, and the
# first copy alone in a second set of readers. Both proofs close by
# induction at depth 4 in under a minute.
test-proofs-partition:
	$(call test_partition_folder,$(TEST_PROOF)/snapshot,mar_snapshot_proof)
	$(call test_snapshot_changed,$(TEST_PROOF)/snapshot)
	$(call test_proof_run,$(TEST_PROOF)/snapshot,mar_snapshot_proof,$(TEST_PROOF_PASS))
	$(call test_partition_folder,$(TEST_PROOF)/element,mar_element_proof)
	$(call test_proof_run,$(TEST_PROOF)/element,mar_element_proof,$(TEST_PROOF_PASS))
	@echo "test-proofs-partition: both proofs pass"

# The queue with entry 0 taking every due second beat must differ at its
# outputs, and pin registers that take the macro output a cycle early must
# be found taking a word that no read put there.
test-proofs-bad:
	$(call test_proof_folder,$(TEST_PROOF)/queue_bad,mar_queue_proof,$(TEST_QUEUE_RTL),$(TEST_QUEUE_TARGET))
	$(call test_proof_run,$(TEST_PROOF)/queue_bad,mar_queue_proof,returned FAIL for basecase)
	$(call test_proof_folder,$(TEST_PROOF)/weights_bad,mar_weights_proof,$(TEST_WEIGHTS_RTL))
	@sed -i 's/\.enable(read_token\[m\]\[1\]),/.enable(read_token[m][0]),/' $(TEST_PROOF)/weights_bad/mar_desp_weights.sv
	@grep -q 'enable(read_token\[m\]\[0\])' $(TEST_PROOF)/weights_bad/mar_desp_weights.sv \
	  || { echo "FAIL: the pin register enable was not found in the copy of mar_desp_weights.sv"; exit 1; }
	$(call test_proof_run,$(TEST_PROOF)/weights_bad,mar_weights_proof,returned FAIL for basecase)
	@echo "test-proofs-bad: both changed designs fail their proofs"

# A writer that takes its regressor at slot cycle 7, the cycle of the
# commit, must see the snapshot taken half a cycle early. Its operand gate
# opens at cycle 7 too, since the gate alone would hold the regressor and
# hide the change. A snapshot committed at slot cycle 0, when the stuck
# register has written beat 3's signs over beat 0, must differ.
test-proofs-partition-bad:
	$(call test_partition_folder,$(TEST_PROOF)/snapshot_bad,mar_snapshot_proof)
	$(call test_snapshot_changed,$(TEST_PROOF)/snapshot_bad)
	@sed -i -e "$(TEST_WRITER_GATE_AT_COMMIT)" -e "$(TEST_WRITER_AT_COMMIT)" $(TEST_PROOF)/snapshot_bad/mar_desp_writer.sv
	@grep -q "^    if (slot_cycle == 4'd7) begin$$" $(TEST_PROOF)/snapshot_bad/mar_desp_writer.sv \
	  || { echo "FAIL: the regressor load was not found in the copy of mar_desp_writer.sv"; exit 1; }
	@grep -q "^    \.enable(token\[0\] | (slot_cycle == 4'd7)),$$" $(TEST_PROOF)/snapshot_bad/mar_desp_writer.sv \
	  || { echo "FAIL: the operand gate was not found in the copy of mar_desp_writer.sv"; exit 1; }
	$(call test_proof_search,$(TEST_PROOF)/snapshot_bad,mar_snapshot_proof,returned FAIL)
	$(call test_partition_folder,$(TEST_PROOF)/element_bad,mar_element_proof)
	@sed -i "$(TEST_COMMIT_AT_START)" $(TEST_PROOF)/element_bad/mar_desp_snapshot.sv
	@grep -q "^    assign commit = record_dump & (slot_cycle == 3'd0);$$" $(TEST_PROOF)/element_bad/mar_desp_snapshot.sv \
	  || { echo "FAIL: the snapshot commit was not found in the copy of mar_desp_snapshot.sv"; exit 1; }
	$(call test_proof_search,$(TEST_PROOF)/element_bad,mar_element_proof,returned FAIL)
	@echo "test-proofs-partition-bad: both changed designs fail their proofs"

# SAMPLE ASSEMBLY
# Phase slips of 1 to 39 cycles with many beat patterns, and two extra
# samples in one period, on the assembly unit alone. The two-buffer unit of
# release 1.3 is the bad input, and the sweep must fail on it.
TEST_ASSEMBLY ?= $(TEST_BUILD)/test_assembly
TEST_ASSEMBLY_BENCH := $(TEST_PROJECT)/tests/mar_assembly_tb.sv
TEST_ASSEMBLY_TWO_BUFFERS := $(TEST_PROJECT)/tests/cases/assembly_two_buffers/mar_bank_assembly.sv
TEST_ASSEMBLY_SHARED := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v $(TEST_PROJECT)/rtl/mar_pkg.sv \
  $(TEST_PROJECT)/rtl/mar_clock_gate.sv

.PHONY: test-assembly test-assembly-bad

# Verilator build of the sweep in folder $(1) with assembly unit $(2)
define test_assembly_build
	@mkdir -p $(1)
	@echo "verilator: assembly sweep, log in $(1)/build.log"
	@cd $(TEST_PROJECT) && $(TEST_VERILATOR) --Mdir $(1)/obj --top-module mar_assembly_tb -o mar_assembly_tb \
	  $(TEST_ASSEMBLY_SHARED) $(2) $(TEST_ASSEMBLY_BENCH) > $(1)/build.log 2>&1 \
	  || { tail -40 $(1)/build.log; echo "FAIL: assembly sweep does not build"; exit 1; }
endef

$(TEST_ASSEMBLY)/good/obj/mar_assembly_tb: $(TEST_PROJECT)/rtl/mar_bank_assembly.sv $(TEST_ASSEMBLY_SHARED) $(TEST_ASSEMBLY_BENCH)
	$(call test_assembly_build,$(TEST_ASSEMBLY)/good,$(TEST_PROJECT)/rtl/mar_bank_assembly.sv)

$(TEST_ASSEMBLY)/bad/obj/mar_assembly_tb: $(TEST_ASSEMBLY_TWO_BUFFERS) $(TEST_ASSEMBLY_SHARED) $(TEST_ASSEMBLY_BENCH)
	$(call test_assembly_build,$(TEST_ASSEMBLY)/bad,$(TEST_ASSEMBLY_TWO_BUFFERS))

test-assembly: $(TEST_ASSEMBLY)/good/obj/mar_assembly_tb
	$(call test_run,$<,$(TEST_ASSEMBLY)/good/run.log,ASSEMBLY PASS,120)

# The two-buffer unit must lose samples to overrun after a slip.
test-assembly-bad: $(TEST_ASSEMBLY)/bad/obj/mar_assembly_tb
	@cd $(TEST_PROJECT) && timeout 120 $< > $(TEST_ASSEMBLY)/bad/run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^ASSEMBLY FAIL' $(TEST_ASSEMBLY)/bad/run.log \
	     && grep -q 'slip of .* overrun cycles, expected 0' $(TEST_ASSEMBLY)/bad/run.log; then \
	    grep '^assembly sweep: ' $(TEST_ASSEMBLY)/bad/run.log; \
	    echo "test-assembly-bad: the two-buffer unit fails the sweep"; \
	  else \
	    tail -20 $(TEST_ASSEMBLY)/bad/run.log; echo "FAIL: the sweep accepted the two-buffer unit"; exit 1; \
	  fi

.DEFAULT_GOAL := $(TESTS_SAVED_GOAL)
