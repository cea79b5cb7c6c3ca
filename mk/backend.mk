BACKEND_SAVED_GOAL := $(.DEFAULT_GOAL)

# CLOCK TREE, ROUTING AND FINAL FILES
# The stages chain on the placed partition with the content hashes of
# mk/flow.mk. The route stage also leaves global.odb, saved after global
# routing and fill.
$(eval $(call flow_stage,despreader,cts,cts.tcl,build/mar_despreader/placed.odb,$(FLOW_PROJECT)/flow/routing.tcl))
$(eval $(call flow_stage,despreader,route,route.tcl,build/mar_despreader/cts.odb,$(FLOW_PROJECT)/flow/routing.tcl))
$(eval $(call flow_stage,despreader,final,final.tcl,build/mar_despreader/route.odb))

build/mar_despreader/final.def build/mar_despreader/final.v: build/mar_despreader/final.odb

# GDS
# KLayout reads the LEF paths of its technology file relative to the DEF's
# folder, so the file is generated for that folder. A wrong path only warns
# and drops cells and vias, so any warning other than the unmapped blockage
# layer fails the stream.
BACKEND_KLAYOUT_LEFS = $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(despreader_MACROS),$(FLOW_SRAM)/lef/$(macro).lef)
BACKEND_GDS_IN = $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(despreader_MACROS),$(FLOW_SRAM)/gds/$(macro).gds)

# The SRAM views contain placeholder cells without layout.
BACKEND_GDS_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

build/mar_despreader/klayout.lyt: $(FLOW_PLATFORM)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(BACKEND_KLAYOUT_LEFS) --reference-dir $(@D) \
	  --map-files $(FLOW_PLATFORM)/sg13g2.map

build/mar_despreader/final.gds: build/mar_despreader/final.odb build/mar_despreader/klayout.lyt
	GDS_ALLOW_EMPTY='$(BACKEND_GDS_EMPTY)' klayout -zz -rd design_name=mar_despreader \
	  -rd in_def=$(FLOW_PROJECT)/build/mar_despreader/final.def -rd in_files="$(BACKEND_GDS_IN)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(FLOW_PROJECT)/build/mar_despreader/final.tmp.gds \
	  -rd tech_file=$(FLOW_PROJECT)/build/mar_despreader/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > build/mar_despreader/gds.log 2>&1 \
	  || { tail -20 build/mar_despreader/gds.log; rm -f build/mar_despreader/final.tmp.gds; exit 1; }
	@if grep -v "No mapping for purpose 'BLOCKAGE'" build/mar_despreader/gds.log | grep -q "^Warning\|ERROR"; then \
	  grep -v "No mapping for purpose 'BLOCKAGE'" build/mar_despreader/gds.log | grep "^Warning\|ERROR" | head; \
	  rm -f build/mar_despreader/final.tmp.gds; exit 1; fi
	mv build/mar_despreader/final.tmp.gds $@

# TARGETS
.PHONY: cts-despreader route-despreader final-despreader
cts-despreader: build/mar_despreader/cts.odb
route-despreader: build/mar_despreader/route.odb
final-despreader: build/mar_despreader/final.odb build/mar_despreader/final.gds

.DEFAULT_GOAL := $(BACKEND_SAVED_GOAL)
