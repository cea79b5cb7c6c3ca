PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

THREADS ?= 8
SIGNOFF = signoff run -j $(THREADS)

.PHONY: all ci bench model-check early early-despreader early-bank

all: signoff

# CI
# The README's test command: bench, coverage and mutants, model, own tests,
# flow to placement and early sign-off. CI stops at placement, so the
# partition's views come from the placed partition.
ci:
	$(MAKE) model-check tests ci-flow FLOW_ABSTRACT_SOURCE=placed
	$(MAKE) bench early PARTITION_MODEL=build/mar_despreader/synth.v FLOW_ABSTRACT_SOURCE=placed

# FUNCTION
# The top names the partition's final netlist as its model; PARTITION_MODEL
# gives another one where the partition is not routed yet.
PARTITION_MODEL ?=
bench:
	$(SIGNOFF) signoff/mar_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench \
	  $(if $(PARTITION_MODEL),-D partition_model=$(PARTITION_MODEL))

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
