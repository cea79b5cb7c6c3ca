SIGNOFF_SAVED_GOAL := $(.DEFAULT_GOAL)

# FULL SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each
# level and the project's own checks across the levels. The hand-off and
# the own checks take the top that is handed off (BANK_TOP, mk/levels.mk).
# Under make -j2 the top is built while the partition is signed off.
# A level whose misses all stand in signoff/pending ends OPEN and lets the
# run go on.
.PHONY: signoff signoff-despreader signoff-bank signoff-checks release

# A release build records its figures (SIGNOFF_FLAGS=--record).
SIGNOFF_FLAGS ?=

signoff: signoff-despreader signoff-bank .WAIT handoff signoff-checks

signoff-checks: signoff-despreader signoff-bank
	$(MAKE) check-levels
	$(MAKE) flat-timing
	$(MAKE) scan-shift-despreader scan-shift-bank fourstate latency-netlist
	$(MAKE) abstract-check bank-wrapper-check resolved-sdc-check

signoff-despreader: final-despreader abstract-despreader bench-sources
	$(SIGNOFF) signoff/mar_despreader.toml $(SIGNOFF_FLAGS) --out build/signoff/full_despreader

signoff-bank: final-bank signoff-despreader bench-sources
	$(SIGNOFF) signoff/mar_bank.toml $(SIGNOFF_FLAGS) --out build/signoff/full_bank

# RELEASE BARS
# The command compares a release run's figures with runs/signoff.csv and
# refuses to record in the same run, so the bars follow a recorded build on
# the same databases.
release: bench-sources
	$(SIGNOFF) signoff/mar_despreader.toml --release --out build/signoff/release_despreader
	$(SIGNOFF) signoff/mar_bank.toml --release --out build/signoff/release_bank

.DEFAULT_GOAL := $(SIGNOFF_SAVED_GOAL)
