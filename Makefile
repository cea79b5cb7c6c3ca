PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

THREADS ?= 8
SIGNOFF = signoff run -j $(THREADS)

.PHONY: all ci bench bench-sources model-check early early-despreader early-bank

all: signoff

# CI
# The README's test command: the bench with coverage and mutants, model,
# own tests, flow to placement and early sign-off. CI stops at placement, so
# the partition's views come from the placed partition, and the bench takes
# its synthesized netlist as its model.
# The bench needs that netlist and its copy of the testbench, so these are
# made first. The rest runs three targets at a time, each target's lines
# kept together, and the bench with its mutants is the longest of them. A
# failing target lets the others finish.
CI_SETTINGS := PARTITION_MODEL=build/mar_despreader/synth.v FLOW_ABSTRACT_SOURCE=placed
CI_JOBS ?= 3

ci:
	$(MAKE) synth-despreader bench-sources $(CI_SETTINGS)
	$(MAKE) -j$(CI_JOBS) --output-sync=target --keep-going --no-print-directory \
	  bench model-check tests ci-flow early $(CI_SETTINGS)

# The tests and the flow's checks run one at a time: a test and its bad
# twin share one bench build, test-users builds through a make of its own,
# and the tie checks read the placed partition without naming it.
.NOTPARALLEL: tests ci-flow

# TESTBENCH COPY
# The testbench is tb/ with eco/tb.patch applied, and neither is edited, so
# the patch goes onto a copy that both designs name (designs/*.json). The
# copy is remade when the hash of tb/ or the patch changes.
BENCH_COPY := build/bench
BENCH_INPUTS := $(sort $(wildcard tb/*.sv tb/*.svh)) eco/tb.patch

$(BENCH_COPY)/tb.inputs: flow-always
	$(call flow_inputs,$@,$(BENCH_INPUTS),)

$(BENCH_COPY)/patched: $(BENCH_COPY)/tb.inputs
	rm -rf $(BENCH_COPY)/tb $@
	mkdir -p $(BENCH_COPY)
	cp -r tb $(BENCH_COPY)/
	patch -p1 -s -d $(BENCH_COPY) --no-backup-if-mismatch < eco/tb.patch \
	  || { rm -rf $(BENCH_COPY)/tb; echo "bench-sources: eco/tb.patch does not apply to tb/"; exit 1; }
	touch $@

bench-sources: $(BENCH_COPY)/patched

# FUNCTION
# The top names the partition's final netlist as its model; PARTITION_MODEL
# gives another one where the partition is not routed yet.
PARTITION_MODEL ?=
BENCH_MODEL = $(if $(PARTITION_MODEL),-D partition_model=$(PARTITION_MODEL))

bench: bench-sources
	$(SIGNOFF) signoff/mar_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench $(BENCH_MODEL)

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# EARLY SIGN-OFF
early: early-despreader early-bank

early-despreader: place-despreader bench-sources
	$(SIGNOFF) signoff/mar_despreader.toml --early build/mar_despreader/placed.odb --out build/signoff/early_despreader

early-bank: synth-bank abstract-despreader bench-sources
	$(SIGNOFF) signoff/mar_bank.toml --early build/mar_bank/synth.v --out build/signoff/early_bank \
	  $(if $(PARTITION_MODEL),-D partition_model=$(PARTITION_MODEL))

include mk/flow.mk
include mk/ties.mk
include mk/tests.mk
include mk/backend.mk
include mk/levels.mk
include mk/flat.mk
include mk/gatesim.mk
include mk/signoff.mk
include mk/handoff.mk
include mk/resolved_sdc.mk
include mk/bank_views.mk
include mk/flat_load.mk
include mk/power_tables.mk
include mk/power.mk
include mk/crossing.mk

# LAYOUT PICTURES
# Committed under runs/pictures, drawn from the placed and final databases.
.PHONY: pictures
pictures: runs/pictures/mar_despreader_placed.png runs/pictures/mar_bank_placed.png runs/pictures/mar_bank_final.png \
  runs/pictures/mar_despreader_final.png

define draw_layout
	mkdir -p build/pictures $(@D)
	PICTURE_DB=$< PICTURE_BOXES=build/pictures/$(@F).boxes openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > build/pictures/$(@F).log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd boxes=build/pictures/$(@F).boxes -rd out=$@ -rd width=460 -rd height=600
endef

runs/pictures/%_placed.png: build/%/placed.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	$(draw_layout)

runs/pictures/%_final.png: build/%/final.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	$(draw_layout)
