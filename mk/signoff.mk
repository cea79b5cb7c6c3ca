SIGNOFF_SAVED_GOAL := $(.DEFAULT_GOAL)

# FULL SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each
# level and the project's own checks across the levels. Release 1.1 is
# built and signed off first, then the ECO of release 1.2 is made on its
# routed top and signed off, and the hand-off and the own checks take the
# ECO top (BANK_TOP, mk/levels.mk). Under make -j2 the ECO is built while
# the partition is signed off, and both tops are signed off side by side.
# A level whose misses all stand in signoff/pending ends OPEN and lets the
# run go on.
.PHONY: signoff signoff-despreader signoff-bank signoff-eco signoff-checks release

# A release build records its figures (SIGNOFF_FLAGS=--record).
SIGNOFF_FLAGS ?=

signoff: signoff-despreader signoff-bank signoff-eco .WAIT handoff signoff-checks

signoff-checks: signoff-despreader signoff-eco
	$(MAKE) check-levels
	$(MAKE) flat-timing
	$(MAKE) scan-shift-despreader scan-shift-bank fourstate latency-netlist
	$(MAKE) abstract-check bank-wrapper-check resolved-sdc-check

signoff-despreader: final-despreader abstract-despreader
	$(SIGNOFF) signoff/mar_despreader.toml $(SIGNOFF_FLAGS) --out build/signoff/full_despreader

signoff-bank: final-bank signoff-despreader
	$(SIGNOFF) signoff/mar_bank.toml $(SIGNOFF_FLAGS) --out build/signoff/full_bank

# The ECO configuration reads the patched sources and their synthesis
# beside the ECO top, and the partition's own full run.
signoff-eco: final-eco eco-sources synth-eco signoff-despreader
	$(SIGNOFF) signoff/mar_bank_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/full_bank_eco

# RELEASE BARS
# The command compares a release run's figures with runs/signoff.csv and
# refuses to record in the same run, so the bars follow a recorded build on
# the same databases.
release:
	$(SIGNOFF) signoff/mar_despreader.toml --release --out build/signoff/release_despreader
	$(SIGNOFF) signoff/mar_bank.toml --release --out build/signoff/release_bank
	$(SIGNOFF) signoff/mar_bank_eco.toml --release --out build/signoff/release_bank_eco

.DEFAULT_GOAL := $(SIGNOFF_SAVED_GOAL)
