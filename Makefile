PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

THREADS ?= 8
SIGNOFF = signoff run -j $(THREADS)

.PHONY: all ci bench bench-eco model-check early early-despreader early-bank

all: signoff

# CI
# The README's test command: the bench with coverage and mutants on the
# release 1.1 sources and the bench on the patched sources of release 1.2,
# model, own tests, flow to placement and early sign-off. CI stops at
# placement, so the partition's views come from the placed partition, and
# the benches take its synthesized netlist as their model.
# Both benches need that netlist and the patched sources, so these are made
# first. The rest runs three targets at a time, each target's lines kept
# together: the 1.1 bench alone lasts about as long as the own tests, or as
# the flow and the 1.2 bench one after the other. A failing target lets the
# others finish.
CI_SETTINGS := PARTITION_MODEL=build/mar_despreader/synth.v FLOW_ABSTRACT_SOURCE=placed
CI_JOBS ?= 3

ci:
	$(MAKE) synth-despreader eco-sources $(CI_SETTINGS)
	$(MAKE) -j$(CI_JOBS) --output-sync=target --keep-going --no-print-directory \
	  bench bench-eco model-check tests ci-flow early $(CI_SETTINGS)

# The tests and the flow's checks run one at a time: a test and its bad
# twin share one bench build, test-users builds through a make of its own,
# and the tie checks read the placed partition without naming it.
.NOTPARALLEL: tests ci-flow

# FUNCTION
# The top names the partition's final netlist as its model; PARTITION_MODEL
# gives another one where the partition is not routed yet. The bench of
# release 1.2 runs on the patched sources (make eco-sources).
PARTITION_MODEL ?=
BENCH_MODEL = $(if $(PARTITION_MODEL),-D partition_model=$(PARTITION_MODEL))

bench:
	$(SIGNOFF) signoff/mar_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench $(BENCH_MODEL)

bench-eco: eco-sources
	$(SIGNOFF) signoff/mar_bank_eco.toml --only lock,design,bench --out build/signoff/bench_eco $(BENCH_MODEL)

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# EARLY SIGN-OFF
early: early-despreader early-bank

early-despreader: place-despreader
	$(SIGNOFF) signoff/mar_despreader.toml --early build/mar_despreader/placed.odb --out build/signoff/early_despreader

early-bank: synth-bank abstract-despreader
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
include mk/eco.mk
include mk/flat_load.mk

# LAYOUT PICTURES
# Committed under runs/pictures, drawn from the placed and final databases.
.PHONY: pictures
pictures: runs/pictures/mar_despreader_placed.png runs/pictures/mar_bank_placed.png runs/pictures/mar_bank_final.png \
  runs/pictures/mar_despreader_final.png runs/pictures/mar_bank_eco_final.png

define draw_layout
	mkdir -p build/pictures $(@D)
	PICTURE_DB=$< PICTURE_BOXES=build/pictures/$(@F).boxes openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > build/pictures/$(@F).log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd boxes=build/pictures/$(@F).boxes -rd out=$@ -rd width=460 -rd height=600
endef

runs/pictures/%_placed.png: build/%/placed.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	$(draw_layout)

runs/pictures/%_final.png: build/%/final.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	$(draw_layout)

# The ECO top with the cells that the ECO added marked.
runs/pictures/mar_bank_eco_final.png: build/mar_bank_eco/final.odb build/mar_bank_eco/reports/mar_bank_eco.cells.txt \
  scripts/layout_boxes.tcl scripts/layout_picture.py
	mkdir -p build/pictures $(@D)
	PICTURE_DB=$< PICTURE_MARK=build/mar_bank_eco/reports/mar_bank_eco.cells.txt PICTURE_BOXES=build/pictures/$(@F).boxes \
	  openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > build/pictures/$(@F).log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd boxes=build/pictures/$(@F).boxes -rd out=$@ -rd width=460 -rd height=600
