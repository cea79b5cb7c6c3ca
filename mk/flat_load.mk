# FLAT LOAD
# flat_load.tcl must count every partition wire once, whatever set it reads.
# The flat level is loaded at the slow corner in func on the source set,
# which times the design through at_mean_arrival while it is read, and on the
# set resolved for that corner and mode, which times nothing. port_shares.tcl
# measures each copy's mean clock arrival and every partition pin bit in both
# sessions, and the two tables must agree within 1 ps. scan_in is left out,
# because its paths start at the chip's scan_in ports, whose budgets count
# from the register that each set names (0.07 ns apart on r19).
FLAT_LOAD_OUT ?= build/flat_load
FLAT_LOAD_TOLERANCE ?= 0.001
FLAT_LOAD_SOURCE_SDC := constraints/mar_bank.sdc
FLAT_LOAD_RESOLVED_SDC = $(BANK_TOP)/resolved/mar_bank_func_slow.sdc
FLAT_LOAD_ARRIVAL_PROCS := /opt/signoff/sdc.tcl

.PHONY: flat-load-check flat-load-check-bad

# $(1) CSV, $(2) SDC, $(3) overlays
define flat_load_run
$(1): flat-always
	@cd $$(FLAT_PROJECT) && for file in $$(FLAT_TOP_NETLIST) $$(call flat_at,$$(FLAT_TOP_SPEF),slow) $$(FLAT_PARTITION_NETLIST) \
	  $$(call flat_at,$$(FLAT_PARTITION_SPEF),slow) $(2) $(3); do \
	  test -f $$$$file || { echo "FAIL: flat load has no $$$$file"; exit 1; }; done
	@rm -f $(1) $(1:.csv=.log) && mkdir -p $$(@D)
	@echo "flat load: slow func on $(strip $(2) $(3)), log in $(1:.csv=.log)"
	@cd $$(FLAT_PROJECT) && PLATFORM_DIR=$$(FLOW_HOME)/platforms/ihp-sg13g2 FLAT_SRAM=$$(FLAT_SRAM) \
	  FLAT_MACROS="$$(FLAT_MACROS)" FLAT_INSTANCES="$$(FLAT_INSTANCES)" \
	  FLAT_CORNER=slow SIGNOFF_MODE=func SHARES_LEVEL=flat \
	  FLAT_TOP_NETLIST=$$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$$(call flat_at,$$(FLAT_TOP_SPEF),slow) \
	  FLAT_PARTITION_NETLIST=$$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$$(call flat_at,$$(FLAT_PARTITION_SPEF),slow) \
	  FLAT_SDC=$(2) FLAT_SDC_OVERLAY="$(3)" SHARES_CSV=$(1) \
	  /usr/bin/time -f "flat load: $(1) took %e s, %M kB at most" $$(FLAT_STA) scripts/port_shares.tcl \
	  > $(1:.csv=.log) 2>&1; status=$$$$?; tail -1 $(1:.csv=.log); \
	  if [ $$$$status -ne 0 ]; then grep -m5 '^Error' $(1:.csv=.log); echo "FAIL: sta stopped on $(1)"; exit 1; fi
endef

$(eval $(call flat_load_run,$(FLAT_LOAD_OUT)/source.csv,$(FLAT_LOAD_SOURCE_SDC),))
$(eval $(call flat_load_run,$(FLAT_LOAD_OUT)/resolved.csv,$(FLAT_LOAD_RESOLVED_SDC),$(FLAT_LOAD_ARRIVAL_PROCS)))

# The first file's rows are the reference, keyed by copy, port bit, side and
# pin. A row on one side only, an unreadable number or an empty table fails.
FLAT_LOAD_COMPARE = awk -F, -v tolerance=$(FLAT_LOAD_TOLERANCE) ' \
  function readable(text) { return text ~ /^-?[0-9]+\.[0-9]+$$/ } \
  FNR == 1 { if ($$0 != "level,mode,corner,context,port,direction,side,pin,time_ns,slack_ns") { print "FAIL: cannot parse " FILENAME; failed = 1 } next } \
  NF != 10 { print "FAIL: cannot parse " FILENAME " line " FNR ": " $$0; failed = 1; next } \
  $$5 ~ /^scan_in\[/ { next } \
  { key = $$4 " " $$5 " " $$7 " " $$8 } \
  NR == FNR { value[key, 9] = $$9; value[key, 10] = $$10; reference[key] = 1; next } \
  !(key in reference) { print "FAIL: " key " only in " FILENAME; failed = 1; next } \
  { compared[key] = 1; count++; \
    for (column = 9; column <= 10; column++) { \
      first = value[key, column]; second = $$column; \
      if (first == "" && second == "") continue; \
      if (!readable(first) || !readable(second)) { print "FAIL: cannot parse " key ": " first " and " second; failed = 1; continue } \
      difference = second - first; if (difference < 0) difference = -difference; \
      if (difference > largest) { largest = difference; where = key " " (column == 9 ? "time" : "slack") } \
      if (difference > tolerance) { over++; failed = 1; \
        if (over <= 5) print "FAIL: " key " " (column == 9 ? "time" : "slack") " " first " and " second " ns" } } } \
  END { for (key in reference) if (!(key in compared)) { print "FAIL: " key " missing in " FILENAME; failed = 1 } \
    if (!count) { print "FAIL: no rows compared"; failed = 1 } \
    printf "%d rows compared, largest difference %.4f ns%s, %d over %s ns\n", count, largest, (largest > 0 ? " (" where ")" : ""), over, tolerance; \
    exit failed }'

flat-load-check: $(FLAT_LOAD_OUT)/source.csv $(FLAT_LOAD_OUT)/resolved.csv
	@cd $(FLAT_PROJECT) && $(FLAT_LOAD_COMPARE) $^ || { echo "FAIL: the flat load differs between $(FLAT_LOAD_SOURCE_SDC) and $(FLAT_LOAD_RESOLVED_SDC)"; exit 1; }
	@echo "flat-load-check: the flat load is the same on $(FLAT_LOAD_SOURCE_SDC) and $(FLAT_LOAD_RESOLVED_SDC)"

# BAD FLAT LOAD
# The resolved set with an overlay that reads the SPEFs a second time, as the
# flat load did up to release 1.1, must fail the comparison with the source
# set's table of the last flat-load-check run. The source set with an
# overlay that gives a load after at_mean_arrival has timed the design must
# stop the load.
FLAT_LOAD_BAD := $(FLAT_LOAD_OUT)/bad

$(eval $(call flat_load_run,$(FLAT_LOAD_BAD)/second_read.csv,$(FLAT_LOAD_RESOLVED_SDC),$(FLAT_LOAD_ARRIVAL_PROCS) tests/cases/flat_load_second_read.sdc))

flat-load-check-bad: $(FLAT_LOAD_BAD)/second_read.csv
	@cd $(FLAT_PROJECT) && test -f $(FLAT_LOAD_OUT)/source.csv || { echo "FAIL: no $(FLAT_LOAD_OUT)/source.csv, run make flat-load-check first"; exit 1; }
	@cd $(FLAT_PROJECT) && $(FLAT_LOAD_COMPARE) $(FLAT_LOAD_OUT)/source.csv $< > $(FLAT_LOAD_BAD)/second_read.out 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL: u_desp_.* MEAN .* time ' $(FLAT_LOAD_BAD)/second_read.out; then \
	    echo "flat-load-check-bad: the second read failed as expected"; grep -m3 '^FAIL' $(FLAT_LOAD_BAD)/second_read.out; tail -1 $(FLAT_LOAD_BAD)/second_read.out; \
	  else \
	    cat $(FLAT_LOAD_BAD)/second_read.out; echo "FAIL: the flat load accepted a second read of the partition SPEFs"; exit 1; \
	  fi
	@cd $(FLAT_PROJECT) && $(MAKE) --no-print-directory $(FLAT_LOAD_BAD)/late_load.csv > $(FLAT_LOAD_BAD)/late_load.out 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^Error: .*set_load after the constraints have timed the design' $(FLAT_LOAD_BAD)/late_load.log; then \
	    echo "flat-load-check-bad: the late load stopped the flat load as expected"; grep -m1 '^Error' $(FLAT_LOAD_BAD)/late_load.log; \
	  else \
	    cat $(FLAT_LOAD_BAD)/late_load.out; echo "FAIL: the flat load accepted a load given after the design was timed"; exit 1; \
	  fi

$(eval $(call flat_load_run,$(FLAT_LOAD_BAD)/late_load.csv,$(FLAT_LOAD_SOURCE_SDC),tests/cases/flat_load_late_load.sdc))
