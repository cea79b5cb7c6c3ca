SIGNOFF_SAVED_GOAL := $(.DEFAULT_GOAL)

# FULL SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each
# level and the project's own checks across the levels. The hand-off and
# the own checks take the top that is handed off (BANK_TOP, mk/levels.mk).
# Under make -j2 the top is built while the partition is signed off.
# A level whose misses all stand in signoff/pending ends OPEN and lets the
# run go on.
.PHONY: signoff signoff-despreader signoff-bank signoff-checks release
.PHONY: signoff-whole signoff-despreader-whole signoff-bank-whole

# A release build records its figures (SIGNOFF_FLAGS=--record).
SIGNOFF_FLAGS ?=

signoff: signoff-despreader signoff-bank signoff-whole .WAIT handoff signoff-checks

signoff-checks: signoff-despreader signoff-bank signoff-whole
	$(MAKE) check-levels
	$(MAKE) reset-crossing-netlist CROSSING_NETLIST=build/mar_bank/final.v
	$(MAKE) flat-timing flat-load-check
	$(MAKE) scan-shift-despreader scan-shift-bank fourstate latency-netlist
	$(MAKE) abstract-check bank-wrapper-check resolved-sdc-check
	$(MAKE) frame-window top-power
	$(MAKE) top-power TOP_POWER_SPAN=whole TOP_POWER_BANK=build/signoff/whole_bank/report.json \
	  TOP_POWER_PARTITION=build/signoff/whole_despreader/report.json
	$(MAKE) power-tables
	$(MAKE) power-compare

signoff-despreader: final-despreader abstract-despreader bench-sources
	$(SIGNOFF) signoff/mar_despreader.toml $(SIGNOFF_FLAGS) --out build/signoff/full_despreader

signoff-bank: final-bank signoff-despreader bench-sources
	$(SIGNOFF) signoff/mar_bank.toml $(SIGNOFF_FLAGS) --out build/signoff/full_bank

# WHOLE-RUN POWER
# The signed-off configurations judge power over the running frames. The
# same layouts are measured over the whole workload run as well, with goals
# of their own. The top counts each partition copy with the run named in
# its [[macro]] report, which must hold the partition's GDS digest, so the
# partition's run includes lvs. The goals include the die area, which the
# placement check measures, and at the top the bench's cycles per sample and
# users tracked, which the bench measures.
signoff-whole: signoff-despreader-whole signoff-bank-whole

signoff-despreader-whole: final-despreader abstract-despreader bench-sources
	$(SIGNOFF) signoff/mar_despreader_whole.toml --only power,lvs,placement,goals --out build/signoff/whole_despreader

signoff-bank-whole: final-bank signoff-despreader-whole bench-sources
	$(SIGNOFF) signoff/mar_bank_whole.toml --only power,placement,bench,goals --out build/signoff/whole_bank \
	  -D partition_report=build/signoff/whole_despreader/report.json

# RELEASE BARS
# The command compares a release run's figures with runs/signoff.csv and
# refuses to record in the same run, so the bars follow a recorded build on
# the same databases. The two levels' bars are independent runs, side by
# side under make -j2.
.PHONY: release-despreader release-bank
release: release-despreader release-bank

release-despreader: bench-sources
	$(SIGNOFF) signoff/mar_despreader.toml --release --out build/signoff/release_despreader

release-bank: bench-sources
	$(SIGNOFF) signoff/mar_bank.toml --release --out build/signoff/release_bank

.DEFAULT_GOAL := $(SIGNOFF_SAVED_GOAL)
