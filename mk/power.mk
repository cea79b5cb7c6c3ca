POWER_SAVED_GOAL := $(.DEFAULT_GOAL)

# FRAME WINDOW
# Power is compared over the running frames of the workload run: from the
# falling edge that presents the first sample after CONTROL.RUN is set to
# the edge at which STATUS.RUNNING clears, at the end of the frame that
# broadcasts the last sample. The times were taken on the release 1.2 run
# (+verilator+seed+1, +period_ns=7.407) and stay fixed for later releases.
POWER_FROM_NS := 241034.096
POWER_TO_NS := 823565.880
POWER_CLOCK_NS := 7.408
POWER_OUT := build/power

.PHONY: frame-window frame-window-bad top-power top-power-bad

frame-window:
	python3 scripts/frame_window.py --out $(POWER_OUT)/frame_window --expect $(POWER_FROM_NS) $(POWER_TO_NS)

# A window one clock cycle later must be refused.
frame-window-bad:
	@mkdir -p $(POWER_OUT)
	@if python3 scripts/frame_window.py --out $(POWER_OUT)/frame_window \
	      --expect $$(python3 -c "print($(POWER_FROM_NS) + $(POWER_CLOCK_NS), $(POWER_TO_NS) + $(POWER_CLOCK_NS))") \
	      > $(POWER_OUT)/frame_window_bad.log 2>&1; then \
	    cat $(POWER_OUT)/frame_window_bad.log; echo "FAIL: a window one cycle late was accepted"; exit 1; fi; \
	  grep -q "^FAIL: frame window: the window is .*, not " $(POWER_OUT)/frame_window_bad.log \
	    || { cat $(POWER_OUT)/frame_window_bad.log; echo "FAIL: frame-window-bad failed for another reason"; exit 1; }; \
	  echo "frame-window-bad: a window one cycle late is refused"

# TOP'S OWN POWER
# The bank's power less four partition copies, over the frame window, may
# not rise above release 1.2's. TOP_POWER_SPAN=whole checks a pair of whole
# run reports against the whole-run figure instead.
TOP_POWER_BANK ?= build/signoff/full_bank/report.json
TOP_POWER_PARTITION ?= build/signoff/full_despreader/report.json
TOP_POWER_SPAN ?= frames
TOP_POWER_FRAMES_MW := 14.214
TOP_POWER_WHOLE_MW := 12.656
top_power_limits = $(if $(filter whole,$(1)),--bound $(TOP_POWER_WHOLE_MW),--bound $(TOP_POWER_FRAMES_MW) --window $(POWER_FROM_NS) $(POWER_TO_NS))

top-power:
	python3 scripts/top_power.py $(TOP_POWER_BANK) $(TOP_POWER_PARTITION) $(call top_power_limits,$(TOP_POWER_SPAN))

# Two committed pairs of reports must be refused: one whose top takes
# 0.1 mW more than release 1.2 over the frames, and one whose partition
# was counted over the whole run while the top was counted over the frames.
TOP_POWER_CASES := tests/cases/top_power

# $(1) case, $(2) message that the failure must give
define top_power_bad
	@if python3 scripts/top_power.py $(TOP_POWER_CASES)/$(1)/bank.json $(TOP_POWER_CASES)/$(1)/despreader.json \
	    $(call top_power_limits,frames) > $(POWER_OUT)/top_power_$(1).log 2>&1; then \
	  cat $(POWER_OUT)/top_power_$(1).log; echo "FAIL: top_power.py passed the case $(1)"; exit 1; fi
	@grep -q '$(2)' $(POWER_OUT)/top_power_$(1).log \
	  || { cat $(POWER_OUT)/top_power_$(1).log; echo "FAIL: top_power.py failed the case $(1) for another reason"; exit 1; }
	@echo "top-power-bad: $(1): $$(grep -m1 '^FAIL' $(POWER_OUT)/top_power_$(1).log)"
endef

top-power-bad:
	@mkdir -p $(POWER_OUT)
	$(call top_power_bad,over,is above the bound)
	$(call top_power_bad,span,the partition run counts the whole run)

.DEFAULT_GOAL := $(POWER_SAVED_GOAL)
