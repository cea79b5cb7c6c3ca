# POWER TABLES
# Where the power of a sign-off run goes: by unit, clock gating, SRAM macros
# and clock tree, written as reStructuredText for the specification, section
# Power. Each level is read from its sign-off run folder and the database
# whose clock tree is walked, by default the layout that the run measured.
# The label names the run and span in every table caption. The samples are
# those that the power run's bench prints, unless POWER_TABLES_SAMPLES is set.
POWER_TABLES_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POWER_TABLES_OUT ?= build/power_tables
POWER_TABLES_LABEL ?= frame window
POWER_TABLES_SAMPLES ?=
POWER_TABLES_CLOCKS := clk reg_clk
POWER_TABLES_DESPREADER_RUN ?= build/signoff/full_despreader
POWER_TABLES_DESPREADER_DB ?= $(POWER_TABLES_DESPREADER_RUN)/layout/final.odb
POWER_TABLES_BANK_RUN ?= $(patsubst %/report.json,%,$(BANK_TOP_REPORT))
POWER_TABLES_BANK_DB ?= $(POWER_TABLES_BANK_RUN)/layout/final.odb

# The macro counts are optional: power-macro-counts writes them from an RTL
# run of the workload, and the tables then split the accesses into reads and
# writes. The window, in ns of that run, is the power run's.
POWER_TABLES_MACRO_LOG ?=
POWER_TABLES_FROM_NS ?=
POWER_TABLES_TO_NS ?=

.PHONY: power-tables power-tables-bad power-macro-counts

# $(1) database, $(2) tree table
define power_tree
	@mkdir -p $(dir $(POWER_TABLES_PROJECT)/$(2))
	@cd $(POWER_TABLES_PROJECT) && TREE_DB=$(1) TREE_TSV=$(2) TREE_CLOCKS="$(POWER_TABLES_CLOCKS)" \
	  openroad -no_init -no_splash -threads 1 -exit scripts/power_clock_tree.tcl > $(2:.tsv=.log) 2>&1; \
	  status=$$?; if [ $$status -ne 0 ] || ! grep -q '^TREE WRITTEN' $(2:.tsv=.log); then \
	    tail -5 $(2:.tsv=.log); echo "FAIL: the clock tree of $(1) was not walked"; exit 1; fi
endef

# $(1) name, $(2) run folder, $(3) database, $(4) bench instance of the level
define power_tables_level
	@cd $(POWER_TABLES_PROJECT) && for file in $(2)/report.json $(2)/power/instances.tsv $(2)/activity/activity.tcl $(3); do \
	  test -f $$file || { echo "FAIL: power tables of $(1) have no $$file"; exit 1; }; done
	$(call power_tree,$(3),$(POWER_TABLES_OUT)/$(1)_tree.tsv)
	@cd $(POWER_TABLES_PROJECT) && python3 scripts/power_tables.py --run $(2) --tree $(POWER_TABLES_OUT)/$(1)_tree.tsv \
	  --label "$(POWER_TABLES_LABEL)" --out $(POWER_TABLES_OUT)/$(1).rst $(if $(POWER_TABLES_SAMPLES),--samples $(POWER_TABLES_SAMPLES)) \
	  $(if $(POWER_TABLES_MACRO_LOG),--macro-log $(POWER_TABLES_MACRO_LOG) --macro-scope $(4))
endef

power-tables:
	$(call power_tables_level,despreader,$(POWER_TABLES_DESPREADER_RUN),$(POWER_TABLES_DESPREADER_DB),mar_bank_tb.dut.u_desp_nw)
	$(call power_tables_level,bank,$(POWER_TABLES_BANK_RUN),$(POWER_TABLES_BANK_DB),mar_bank_tb.dut)

# BAD INPUTS
# The partition's run with the top's clock tree must stop on the first
# instance that the run does not hold, and the top's run with a power table
# that lost its clock buffers on the clock power that no longer adds up.
POWER_TABLES_BAD := $(POWER_TABLES_OUT)/bad

power-tables-bad:
	@cd $(POWER_TABLES_PROJECT) && rm -rf $(POWER_TABLES_BAD) $(POWER_TABLES_BAD)_*
	$(call power_tree,$(POWER_TABLES_BANK_DB),$(POWER_TABLES_BAD)_bank_tree.tsv)
	@cd $(POWER_TABLES_PROJECT) && python3 scripts/power_tables.py --run $(POWER_TABLES_DESPREADER_RUN) \
	  --tree $(POWER_TABLES_BAD)_bank_tree.tsv --label bad --out $(POWER_TABLES_BAD)_tree.rst > $(POWER_TABLES_BAD)_tree.out 2>&1; \
	  status=$$?; if [ $$status -ne 0 ] && grep -q '^FAIL: .* clock-tree instances are not in the power run' $(POWER_TABLES_BAD)_tree.out; then \
	    echo "power-tables-bad: the wrong clock tree was refused"; cat $(POWER_TABLES_BAD)_tree.out; \
	  else cat $(POWER_TABLES_BAD)_tree.out; echo "FAIL: the tables accepted the top's clock tree for the partition's run"; exit 1; fi
	@cd $(POWER_TABLES_PROJECT) && mkdir -p $(POWER_TABLES_BAD)/power && \
	  for part in report.json activity layout; do ln -s $(abspath $(POWER_TABLES_BANK_RUN))/$$part $(POWER_TABLES_BAD)/$$part; done && \
	  grep -v '^clkbuf_leaf_' $(POWER_TABLES_BANK_RUN)/power/instances.tsv > $(POWER_TABLES_BAD)/power/instances.tsv && \
	  awk -F'\t' '$$2 !~ /^clkbuf_leaf_/' $(POWER_TABLES_BAD)_bank_tree.tsv > $(POWER_TABLES_BAD)/tree.tsv
	@cd $(POWER_TABLES_PROJECT) && python3 scripts/power_tables.py --run $(POWER_TABLES_BAD) --tree $(POWER_TABLES_BAD)/tree.tsv \
	  --label bad --out $(POWER_TABLES_BAD)_sum.rst > $(POWER_TABLES_BAD)_sum.out 2>&1; \
	  status=$$?; if [ $$status -ne 0 ] && grep -q '^FAIL: clock power adds up to' $(POWER_TABLES_BAD)_sum.out; then \
	    echo "power-tables-bad: the table without leaf buffers was refused"; cat $(POWER_TABLES_BAD)_sum.out; \
	  else cat $(POWER_TABLES_BAD)_sum.out; echo "FAIL: the tables accepted a power table without its leaf buffers"; exit 1; fi

# MACRO COUNTS
# The bench of the release (tb/ with eco/tb.patch) runs the workload on the
# RTL with a monitor bound into the SRAM wrappers and the loop. The bench
# itself is copied, never edited. Its accesses must match the power run's
# activity, which power-tables checks.
POWER_COUNTS := $(POWER_TABLES_OUT)/macro_counts
POWER_COUNTS_SOURCES := $(wildcard $(POWER_TABLES_PROJECT)/rtl/*.sv) $(wildcard $(POWER_TABLES_PROJECT)/tb/*) \
  $(POWER_TABLES_PROJECT)/eco/tb.patch $(POWER_TABLES_PROJECT)/scripts/power_macro_counts.sv

$(POWER_COUNTS)/obj/bench: $(POWER_COUNTS_SOURCES)
	@rm -rf $(POWER_COUNTS) && mkdir -p $(POWER_COUNTS)/src
	@cd $(POWER_TABLES_PROJECT) && cp -r tb $(POWER_COUNTS)/src/ && \
	  patch -p1 -s -d $(POWER_COUNTS)/src --no-backup-if-mismatch < eco/tb.patch || { echo "FAIL: eco/tb.patch does not apply"; exit 1; }
	@echo "verilator: workload bench with the macro monitor, log in $(POWER_COUNTS)/build.log"
	@cd $(POWER_TABLES_PROJECT) && $(TEST_VERILATOR) --Mdir $(POWER_COUNTS)/obj --top-module mar_bank_tb -o bench \
	  -I$(POWER_COUNTS)/src/tb $(TEST_MODELS) $(call test_rtl,$(POWER_TABLES_PROJECT)/rtl) $(POWER_COUNTS)/src/tb/mar_bank_tb.sv \
	  scripts/power_macro_counts.sv > $(POWER_COUNTS)/build.log 2>&1 \
	  || { tail -40 $(POWER_COUNTS)/build.log; echo "FAIL: the workload bench with the macro monitor does not build"; exit 1; }

power-macro-counts: $(POWER_COUNTS)/obj/bench
	@cd $(POWER_TABLES_PROJECT) && timeout 300 $< +test=workload +period_ns=7.407 \
	  $(if $(POWER_TABLES_FROM_NS),+power_from_ns=$(POWER_TABLES_FROM_NS)) $(if $(POWER_TABLES_TO_NS),+power_to_ns=$(POWER_TABLES_TO_NS)) \
	  > $(POWER_COUNTS)/run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(POWER_COUNTS)/run.log || ! grep -q '^POWER_MACRO' $(POWER_COUNTS)/run.log; then \
	    tail -20 $(POWER_COUNTS)/run.log; echo "FAIL: the workload run with the macro monitor, exit $$status"; exit 1; fi
	@grep '^POWER_' $(POWER_COUNTS)/run.log
	@echo "power-macro-counts: $(POWER_COUNTS)/run.log, for make power-tables POWER_TABLES_MACRO_LOG=$(POWER_COUNTS)/run.log"

# COMPARISON WITH RELEASE 1.2
# Parts and units of a level side by side, release 1.2 over the frame window
# (doc/power) against the tables that power-tables wrote. A table whose units
# do not add up to the run's power is refused.
POWER_COMPARE_BEFORE ?= doc/power/r22_frames
POWER_COMPARE_LABEL ?= release 1.4

.PHONY: power-compare power-compare-bad
power-compare:
	@cd $(POWER_TABLES_PROJECT) && for level in despreader bank; do \
	  python3 scripts/power_compare.py --before $(POWER_COMPARE_BEFORE)_$$level.rst --after $(POWER_TABLES_OUT)/$$level.rst \
	    --label-before "release 1.2" --label-after "$(POWER_COMPARE_LABEL)" --title "Power of $$level" \
	    --out $(POWER_TABLES_OUT)/compare_$$level.rst || exit 1; done

power-compare-bad:
	@cd $(POWER_TABLES_PROJECT) && mkdir -p $(POWER_TABLES_BAD) && \
	  awk '/^   \* - ``u_lanes``/ {skip = 9} skip > 0 {skip--; next} {print}' $(POWER_COMPARE_BEFORE)_despreader.rst > $(POWER_TABLES_BAD)/lost_unit.rst && \
	  if python3 scripts/power_compare.py --before $(POWER_TABLES_BAD)/lost_unit.rst --after $(POWER_COMPARE_BEFORE)_despreader.rst \
	    --label-before bad --label-after bad --title bad --out $(POWER_TABLES_BAD)/compare.rst > $(POWER_TABLES_BAD)/compare.out 2>&1; then \
	    cat $(POWER_TABLES_BAD)/compare.out; echo "FAIL: a unit table without the lanes was accepted"; exit 1; fi; \
	  grep -q 'units add up to' $(POWER_TABLES_BAD)/compare.out \
	    || { cat $(POWER_TABLES_BAD)/compare.out; echo "FAIL: power-compare-bad failed for another reason"; exit 1; }; \
	  echo "power-compare-bad: $$(cat $(POWER_TABLES_BAD)/compare.out)"
