HANDOFF_SAVED_GOAL := $(.DEFAULT_GOAL)

# HAND-OFF VIEWS
# The final files of the top and of the partition, the partition's abstract
# exactly as the top's sign-off reads it (signoff/mar_bank.toml, [[macro]]
# mar_despreader), the bank's own abstract (mk/bank_views.mk), and for each
# level and mode the source SDC and the resolved SDC of each corner
# (mk/resolved_sdc.mk). The manifest gives the release of each file.
# The target only copies. The layout files are checked by the recipe rather
# than named as prerequisites, because make would otherwise rebuild a level
# through the flow's own rules. The bank's views and the resolved SDCs are
# written from build/ first.
HANDOFF_SOURCE ?= build
HANDOFF_TOP ?= $(if $(filter build,$(HANDOFF_SOURCE)),$(BANK_TOP),$(HANDOFF_SOURCE)/$(notdir $(BANK_TOP)))
HANDOFF_VIEWS ?= $(HANDOFF_SOURCE)/mar_despreader/views
HANDOFF_OUT ?= build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := mar_despreader mar_bank
mar_despreader_HANDOFF_FROM = $(HANDOFF_SOURCE)/mar_despreader
mar_despreader_HANDOFF_RELEASE := 1.3
mar_bank_HANDOFF_FROM = $(HANDOFF_TOP)
mar_bank_HANDOFF_RELEASE := 1.4

# Each word is a source and its name in the hand-off, joined by a colon.
handoff_level = $($(1)_HANDOFF_FROM)/final.gds:$(1)/$(1).gds \
  $($(1)_HANDOFF_FROM)/final.v:$(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$($(1)_HANDOFF_FROM)/final_$(corner).spef:$(1)/$(1)_$(corner).spef)

HANDOFF_BANK_VIEWS ?= $(HANDOFF_TOP)/views
handoff_bank_view = $(HANDOFF_BANK_VIEWS)/$(1):mar_bank/$(1)
handoff_resolved = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $($(1)_HANDOFF_FROM)/resolved/$(1)_$(mode)_$(corner).sdc:$(1)/$(1)_$(mode)_$(corner).sdc))

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level)) $(call handoff_resolved,$(level))) \
  $(HANDOFF_VIEWS)/mar_despreader.lef:mar_despreader/mar_despreader.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/mar_despreader_$(corner).lib:mar_despreader/mar_despreader_$(corner).lib) \
  $(call handoff_bank_view,mar_bank.lef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach stem,mar_bank mar_bank_shift,\
    $(call handoff_bank_view,$(stem)_$(corner).lib) $(call handoff_bank_view,$(stem)_clocks_$(corner).txt)))
HANDOFF_NAMES = $(foreach pair,$(HANDOFF_FILES),$(lastword $(subst :, ,$(pair)))) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level)/$(level)_$(mode).sdc))

# Each word is a file's release and its name, joined by a colon.
HANDOFF_RELEASES = $(foreach name,$(HANDOFF_NAMES),$($(firstword $(subst /, ,$(name)))_HANDOFF_RELEASE):$(name))

.PHONY: handoff
handoff: $(if $(filter build,$(HANDOFF_SOURCE)),bank-views resolved-sdc)
	@missing=0; for pair in $(HANDOFF_FILES); do source=$${pair%%:*}; \
	  test -s $$source || { echo "FAIL: hand-off source $$source does not exist"; missing=1; }; done; \
	  for level in $(HANDOFF_LEVELS); do \
	    grep -q 'env(SIGNOFF_MODE)' constraints/$$level.sdc \
	      || { echo "FAIL: constraints/$$level.sdc no longer takes its mode from SIGNOFF_MODE"; missing=1; }; done; \
	  exit $$missing
	@mkdir -p $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/$(level))

# Databases are rebuilt while people work, so a source that changes while it
# is copied stops the hand-off instead of leaving a torn file.
	@for pair in $(HANDOFF_FILES); do source=$${pair%%:*}; copy=$(HANDOFF_OUT)/$${pair#*:}; \
	  cp --preserve=timestamps $$source $$copy.tmp && cmp -s $$source $$copy.tmp && mv $$copy.tmp $$copy \
	    || { rm -f $$copy.tmp; echo "FAIL: $$source changed or could not be read while it was copied"; exit 1; }; \
	  echo "handoff: $$copy from $$source"; done

# The mode is fixed by setting the variable that the SDC reads first, so
# the constraint text itself, budgets included, is copied unchanged.
	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
	  copy=$(HANDOFF_OUT)/$$level/$${level}_$$mode.sdc; \
	  { echo "# constraints/$$level.sdc in mode $$mode"; echo "set ::env(SIGNOFF_MODE) $$mode"; echo; \
	    cat constraints/$$level.sdc; } > $$copy; \
	  echo "handoff: $$copy from constraints/$$level.sdc"; done; done

# The views' input records name the database that each view was written
# from. A partition view from an older database than the final one is
# noted, because the top was timed against it. A bank view written from
# another top than the one handed off stops the hand-off.
	@database=$$(sha256sum < $(HANDOFF_SOURCE)/mar_despreader/final.odb 2>/dev/null | cut -d' ' -f1); \
	  top=$$(sha256sum < $(HANDOFF_TOP)/final.odb | cut -d' ' -f1); netlist=$$(sha256sum < $(HANDOFF_TOP)/final.v | cut -d' ' -f1); ( \
	  echo "# hand-off of commit $$(git -C $(FLOW_PROJECT) rev-parse --short HEAD)$$(git -C $(FLOW_PROJECT) diff --quiet HEAD -- constraints \
	    || echo ' with uncommitted changes to constraints/'), release $(mar_bank_HANDOFF_RELEASE)"; \
	  echo "# mar_bank: release $(mar_bank_HANDOFF_RELEASE), layout files from $(HANDOFF_TOP)"; \
	  echo "# mar_despreader: release $(mar_despreader_HANDOFF_RELEASE), layout files from $(HANDOFF_SOURCE)/mar_despreader"; \
	  for corner in $(HANDOFF_CORNERS); do record=$(HANDOFF_SOURCE)/mar_despreader/views_$$corner.inputs; \
	    if [ ! -f $$record ]; then echo "# view $$corner: no record of the database it was written from"; \
	    elif [ -n "$$database" ] && grep -q "^$$database " $$record; then echo "# view $$corner: written from this final.odb"; \
	    else echo "# view $$corner: written from a database other than this final.odb"; fi; done; \
	  records=$$(ls $(HANDOFF_BANK_VIEWS)/lef.inputs $(HANDOFF_BANK_VIEWS)/views_*_*.inputs 2>/dev/null | wc -l); \
	  matching=$$( { grep -ls "^$$top " $(HANDOFF_BANK_VIEWS)/lef.inputs; grep -ls "^$$netlist " $(HANDOFF_BANK_VIEWS)/views_*_*.inputs; } | wc -l); \
	  if [ $$records -eq 0 ]; then echo "# bank views: no record of the top they were written from"; \
	  elif [ $$records -eq 7 ] && [ $$matching -eq 7 ]; then echo "# bank views: written from this top's final.odb and final.v"; \
	  else echo "FAIL: $$((records - matching)) of the $$records records in $(HANDOFF_BANK_VIEWS) name another top than $(HANDOFF_TOP)" >&2; exit 1; fi; \
	  echo "# columns: release, SHA-256, file"; \
	  echo "# check with: grep -v '^#' manifest.txt | cut -d' ' -f2- | sha256sum -c"; \
	  for entry in $(HANDOFF_RELEASES); do sum=$$(cd $(HANDOFF_OUT) && sha256sum $${entry#*:}) || exit 1; \
	    echo "$${entry%%:*} $$sum"; done ) > $(HANDOFF_OUT)/manifest.txt.tmp \
	  && mv $(HANDOFF_OUT)/manifest.txt.tmp $(HANDOFF_OUT)/manifest.txt || { rm -f $(HANDOFF_OUT)/manifest.txt.tmp; exit 1; }
	@echo "handoff: $(HANDOFF_OUT)/manifest.txt, $$(grep -vc '^#' $(HANDOFF_OUT)/manifest.txt) files"

.DEFAULT_GOAL := $(HANDOFF_SAVED_GOAL)
