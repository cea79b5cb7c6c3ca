# Sakaraha-MAR despreader bank

The despreader bank despreads the multi-access return link of a data-relay
ground terminal. It takes 32 antenna elements (4-bit I and Q) from the array
front end at 3.375 Msps, forms one beam per user with 12-bit weights, removes
the carrier, correlates against each user's Gold code with early, prompt and
late correlators, closes the carrier and code tracking loops of 16 users,
adapts their weights by sign-sign LMS, and sends one soft symbol per user and
dump to the decoder over a valid/ready link. It is built for IHP SG13G2 at
135 MHz as a top, `mar_bank`, with four placed copies of one hardened
partition, `mar_despreader`, and 15 SRAM macros.

![Routed top](runs/pictures/mar_bank_final.png)

The routed top: the four partitions (light grey, outlined and named) around
the spine, whose own cells are coloured by module (loop blue, port clusters
and queues orange, assembly and symbol control green, registers purple,
buffers and clock grey), the SRAM macros in dark grey labelled by kind
(loop state and lock state in the middle band, symbol buffer at the south
end) and the TopMetal2 supply straps as dotted red lines. The routed
partition is in `runs/pictures/mar_despreader_final.png`.

## Status

**Release 1.2** is the commit 24b0f1d: release 1.1 with the lock status
registers of the interface specification (`LOCKED` at 0x00B and
`STATUS.LOCK_LOST`, section Lock status), made as a functional ECO on the
routed release 1.1 top. The partition is not changed. One `make -j2 signoff
SIGNOFF_FLAGS=--record` from a clean clone placed beside the checkout, with
an empty build folder (r21, run record `runs/r21_release_build.rst`),
rebuilt both levels of release 1.1 bit for bit (same SHA-256 of both
`final.odb`, of the partition's netlist and views), signed them off, made
the ECO top and signed it off with its own configuration,
`signoff/mar_bank_eco.toml`, with `lock` judged in every run and every own
check passing on the ECO top. The runs of `make release`'s recipe then
passed on all three against the figures that the build recorded in
`runs/signoff.csv`: partition PASS (30 checks), release 1.1 top PASS (31) and ECO top PASS (32). `signoff/pending` is empty, and
the commits after 24b0f1d add records and documents only.

The RTL, model and bench changes of release 1.2 are patches under `eco/`,
which make applies to a copy of the sources (`make eco-sources`); `rtl/`,
`model/`, `tb/` and every flow stage of release 1.1 are unchanged. The ECO
is the stage `flow/lock_eco.tcl` on a copy of the 1.1 top's `final.odb`
(`make final-eco`): `scripts/eco_patch.py` copies the cones of the changed
and new registers from the patched netlist, synthesized with the top's
settings, and reuses every routed net of equal function. Its development
runs are in `runs/r20_lock_eco.rst`. The RTL of release 1.1 is frozen at
commit 4bef5dd (specification, section RTL freeze); release 1.2 is
described in the specification, section Release 1.2.

| ECO target | Specification | Measured | Run |
|---|---|---|---|
| ECO top sign-off | SIGNOFF PASS with its `[frozen]` table and goals | PASS, 31 checks with `lock`, DRC and LVS clean; release bars PASS, 32 checks ([excerpt](runs/excerpts/signoff_mar_bank_eco.txt)) | r21 |
| Frozen layout | pins, pin order, outline, placement and clock tree of the 1.1 top | kept; the 51 clock-tree changes are new sinks, listed under `except` | r21 |
| Cells added | at most 250 | 181 (143 from the patch: 35 scan flops, 16 clock gates, 92 gates; the rest fanout and hold buffers and diodes of the ECO's repair) | r21 |
| Cells removed, resized, moved | recorded | 0, 0, 0 | r21 |
| Nets rerouted | recorded | 574 | r21 |
| Equivalence | ECO layout against the patched RTL's netlist and RTL | equiv and rtl PASS | r21 |
| Bench on the patched sources | all runs pass, lock status tested | 16 of 16 on the RTL, 24 of 24 gate-level; the checks of the new registers fail on the 1.1 RTL | r21, r20 |
| Every net annotated in the ECO stage | the stage stops on a net without parasitics | 0 unannotated loaded nets before and after; `make eco-annotation-bad` stops on the 1.1 SPEF | r21 |
| Partition untouched | same SHA-256 as release 1.1 | `final.odb`, `final.v`, LEF and Liberty equal; GDS and SPEF equal but for their write dates | r21 |

Changes since release 1.1 (commit d9fc131, r19):
- `LOCKED` and `STATUS.LOCK_LOST`, in two new modules beside the loop and
  the register block. The lock part of a read is held beside the answer
  register and joined after it, so the answer's read path keeps its 1.1
  slack.
- The ECO stage annotates every net: the three clock gates that the 1.1
  flow cloned under hierarchical names go into module instances of those
  names.
- `make signoff` builds the ECO top after release 1.1, and the own checks,
  the bank's views and the resolved SDCs take the ECO top. `make handoff`
  hands off release 1.2, and its manifest gives each file's release.
- `scripts/flat_load.tcl` reads each SPEF once, before the constraints, so
  no constraint set counts the partitions' wires twice (`make
  flat-load-check`), and the abstract check no longer works around it.
- CI runs the 1.2 bench beside the 1.1 bench, three targets at a time.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks with `lock`, DRC and LVS clean; release bars PASS, 30 checks ([excerpt](runs/excerpts/signoff_mar_despreader.txt)) | r21 |
| Core clock, partition | 135 MHz (7.407 ns), every mode and corner | setup +0.122 ns, hold +0.043 ns | r21 |
| Top sign-off, release 1.1 | SIGNOFF PASS | PASS, 30 checks, DRC and LVS clean; release bars PASS, 31 checks ([excerpt](runs/excerpts/signoff_mar_bank.txt)) | r21 |
| Top sign-off, release 1.2 (ECO top) | SIGNOFF PASS | PASS, 31 checks, DRC and LVS clean ([excerpt](runs/excerpts/signoff_mar_bank_eco.txt)) | r21 |
| Core clock, ECO top | 135 MHz | setup +0.085 ns, hold +0.039 ns, 22,136 endpoints (1.1 top: +0.085, +0.039, 21,927) | r21 |
| Flat timing across the levels | met in both modes at both corners | top inside +0.085 ns setup, partitions inside +0.135 ns; worst hold +0.038 ns (fast, inside the top) | `make flat-timing` in r21 |
| Partition views against flat timing | no better at any partition pin (10 ps) | 4,912 bit checks in both modes at both corners pass | `make abstract-check` in r21 |
| Bank views against sign-off | no arc better, over 20 ps explained | 1,138 port checks, within 3.3 ps | `make bank-wrapper-check` in r21 |
| Resolved SDCs | time the layout as the source SDCs | every endpoint equal in 12 runs (2 levels, 2 modes, 3 corners) | `make resolved-sdc-check` in r21 |
| Flat load | every partition wire counted once, whatever SDC | source and resolved sets equal at 1,609 values | `make flat-load-check` on the r19 layouts |
| Partition port budgets | revised once from flat timing | rule, revised set and flat slack of every port before (r13) and after (r19) in the integration notes, section Port budgets | r13, r14, r19 |
| Top routing | no overflow, no violation | detailed route 0 violations after the ECO, antenna clean | r21 |
| Top clock | clock-pin slew at most 150 ps (typical); port registers near the mean | clocks check passes, clock slew 121 ps; top port registers -0.368 to -0.095 ns from partition pin plus insertion | r21, `make check-levels` |
| Static IR drop | at most 1.5% a level, 3% in all | partition 0.07%, ECO top 0.36%, 0.43% added | r21, `make check-levels` |
| Utilization | partition 52% at start | partition 51.9% at start, 57.7% final with macros; top 40.1% at start, 48.2% final with macros (ECO top) | `make check-levels` in r21 |
| Power | reported | partition 33.7 mW; ECO top 147.6 mW on the workload run (1.1 top 147.5 mW) | r21 |
| Cycles per sample | at most 40 | 40 | r21 bench |
| Users tracked | at least 16 | 16 | r21 bench |
| Bench runs | all pass | 16 of 16 on the RTL of each release; 24 of 24 on the ECO top's patched synthesized and final netlists from all ones and three random starts, with the partition's final netlist in its four places | r21 |
| Resets from random starts | all pass | 32 of 32 (four reset runs, eight random starts each, 1.1 RTL) | `make test-reset-random` |
| Coverage | 90% of lines and branches | ECO top bench 99.4% and 97.7% (1.1 top bench 99.4% and 97.7%); partition 99.7% and 98.4% | r21 |
| Mutants | 26 of 30, 14 of 20 in control | ECO top 30 of 30 and 19 of 20; 1.1 top 30 of 30 and 19 of 20; partition 28 of 30 and 19 of 20 | r21, `make test-proofs` |
| Loop latency without contention | at most 16 cycles | 11 on the RTL and on the ECO top's final netlist | `make test-latency`, `make latency-netlist` in r21 |
| Scan chains | every flop on a chain, flushed | partition 940, 940, 940, 937 flops; ECO top 5 chains (4,940, 4,975, 4,940, 4,928, 87) flushed on the final netlists | `make scan-shift-despreader`, `make scan-shift-bank` in r21 |
| Four-state reset | no control output unknown after reset | 18 of 18 known after each reset (ECO top's final netlist) | `make fourstate` in r21 |
| Partition cells | 32,000 planned | 28,610 synthesized | r21 |
| Top cells of its own | 24,000 planned | 24,389 synthesized (1.1), 24,526 (1.2) | r21 |
| Outlines | fixed at RTL freeze | partition 923.04 x 1379.70 um, top 2372.64 x 2797.20 um | r21 |
| Channels between partitions | at most 40 um | 37.80 um | `make check-levels` in r21 |

Every figure in the table is from the release build r21 (commit 24b0f1d),
its sign-off runs recorded in `runs/signoff.csv` and its own checks, except
what the `make test-*` targets give, which run in CI on every commit, and
the rows that name another run. Where the cells go, unit by unit, is in the
specification, section Sizing. Release 1.1 (commit d9fc131, r19, tag v1.1)
stays buildable from this checkout and signs off as before.

Open items:
- The stricter antenna deck of the IHP closing notes (not part of
  sign-off) marks four gates of the release top between cumulative ratios
  of 200.6 and 206.2, under the 220 that may stand (r19; eight up to 209.5
  on the 1.0 top, r17).
- Twenty of the 4,793 register points of the top's RTL comparison rest on
  random runs: 16 upper bits of the code discriminator's sums and the
  merged `code_low[19]` are beyond the command's conflict limit, and three
  registers hold a constant 0 with no reset (`u_loop.magnitude_i[16]`,
  `u_symbol_control.macro_write_data[29]` and `[30]`). The rtl check passes.
- The proofs of the partition's two mutant survivors (the snapshot clock
  gate of user 3 on the inverted clock, `element_valid` stuck at 1) run from
  reset in `func` mode at U = 4, with the correlator sums, code generators
  and macro outputs cut to free values. The snapshot proof rests on the
  update bus rule that a user's command follows a dump of that user, and
  the lane arithmetic behind `element_valid` rests on an argument, since the
  solver did not finish comparing the multipliers.
- The release 1.1 flow's top SPEF, read onto `final.odb`, leaves the three
  cloned clock gates of `u_loop` unannotated (their flat names hold the
  hierarchy divider), so the 1.1 ECO and final stages time those nets
  without wires. The 1.2 ECO stage annotates them and stops on any loaded
  net without parasitics. Sign-off extracts the layout itself.
- In the ECO configuration's mutants, `!write` in the new `status_read` is
  redundant (the answer loads only on reads), so a mutant there, drawn with
  `--seed 2` but not in the default draw, survives and no test through the
  ports can catch it (r20).
- The 16 flops that hold the lock part of a read have no reset; the port
  takes the answer only after a read has loaded them.
- The stricter antenna deck was not run on the ECO top; sign-off's antenna
  check passes. Some new clock pins share leaf nets that then drive 9 loads;
  the electrical check passes.
- The bank's views carry scalar checks at the `sg13g2_buf_4` drive that the
  bank's constraints assume, and read up to 3.3 ps better than sign-off at a
  port, inside the wrapper check's 5 ps.
- Two of the top's registers sit behind a repeated leaf clock net.
- Ties are shared at most eight pins within 50 um when they are placed;
  legalization leaves some up to 96 um from a pin.
- The die is larger than the plan's 2.0 x 2.5 mm, because both levels have
  about twice the planned cells.
- The sign-sign LMS update restores power but shapes the beam weakly
  (design review).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mar_pkg.sv` holds the sizes |
| `tb/` | the self-checking top-level testbench (`mar_bank_tb`) |
| `model/` | the bit-accurate reference model and the generator of the test cases |
| `tests/` | own tests beside sign-off (loop latency, legal U) and the cases in `tests/cases/` |
| `constraints/` | SDCs of both levels, by mode |
| `flow/`, `mk/` | ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | floorplan and cross-level checks, flat timing, gate-level simulation helpers, layout pictures |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, floorplan notes, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Building and testing

Tools: the `signoff` command (1.6d), OpenROAD with OpenROAD-flow-scripts,
Yosys with `read_slang`, Verilator, KLayout, Python 3 with NumPy, and the IHP
SG13G2 kit in `$PDK_ROOT`. The test command, which CI runs through
`.ci/run`, is

    make ci

It first synthesizes the partition and writes the patched sources of
release 1.2 (`make eco-sources`), since both benches need them. Then it
runs, three targets at a time, the model's self-checks and the check that
the committed cases are what the model generates, the own tests (`make
tests`), the partition through placement and the top through its grid with
their checks (`make ci-flow`: floorplan, tie sharing, pins clear of the
grid), the testbench with coverage and mutants on the release 1.1 sources
(`make bench`, `signoff run signoff/mar_bank.toml --only
lock,design,bench,coverage,mutants`), the testbench on the patched sources
(`make bench-eco`, `signoff run signoff/mar_bank_eco.toml --only
lock,design,bench`), both with the synthesized partition netlist as their
model, and `signoff run --early` on both levels. Each target's lines are
printed together when it ends, and a failing target lets the others
finish.

`make signoff` (also the default goal of `make`) rebuilds both levels of
release 1.1 to GDS, writes the partition's timing views one corner a
session and runs the sign-off command on each level. It then makes the ECO
of release 1.2 on the routed top (`make final-eco`), signs it off with
`signoff/mar_bank_eco.toml` into `build/signoff/full_bank_eco`, writes the
hand-off and runs the project's own checks on the partition and the ECO
top (`make -j2 signoff` builds the ECO while the partition is signed off):
`make check-levels` (utilization, channels, clock arrival across the
levels, IR-drop share), `make flat-timing` (both final netlists and SPEF in
sta), `make scan-shift-despreader`, `make scan-shift-bank`, `make fourstate`,
`make latency-netlist`, `make abstract-check` (every partition pin on the
views against flat timing, within 10 ps), `make bank-wrapper-check` (the
bank's own LEF and Liberty as one macro against the top's sign-off timing of
every port) and `make resolved-sdc-check` (the resolved SDCs against the
source SDCs at every endpoint). Each own check has a `-bad` twin that must
fail.
Other targets: `make final-despreader`, `make final-bank`, `make pictures`,
`make port-shares` (the top's share of every partition port budget from
flat timing) and `make abstract-ports` (the partition pins as the top's
sign-off times them). `make tests` also runs `make test-reset-random` (the
bench's reset runs on the RTL from random starts), `make test-proofs` (the
four mutant survivors that change no output, by k-induction) and `make
test-dump-limits-case`, each with a `-bad` twin. `make release` runs the
sign-off command with its release bars on both levels of release 1.1 and on
the ECO top; it compares every
figure with `runs/signoff.csv`, so it follows a `make signoff
SIGNOFF_FLAGS=--record` on the same databases.

`make handoff` copies the hand-off views of release 1.2 into
`build/handoff`: the ECO top's GDS, netlist and SPEF (slow, typ, fast)
under the `mar_bank` names, with the bank's own LEF and Liberty in `func`
and `shift` at each corner and the reference arrivals of its clocks (`make
bank-views`), the partition's GDS, netlist, SPEF, LEF and Liberty, which are
those of release 1.1, for each level and mode the source SDC and one
resolved SDC a corner (`make resolved-sdc`), and `manifest.txt` with the
release and SHA-256 of each file. `HANDOFF_SOURCE=FOLDER` takes the final
files from a saved copy. The own checks of the top read the top that is
handed off, `BANK_TOP` (`build/mar_bank_eco`), its sign-off report
`BANK_TOP_REPORT` and its patched sources `BANK_TOP_SOURCES`; `make
check-levels BANK_TOP=build/mar_bank
BANK_TOP_REPORT=build/signoff/full_bank/report.json` runs a check on the
release 1.1 top instead. Other targets of release 1.2: `make synth-eco`,
`make patch-eco`, `make eco-annotation-bad` (the ECO stage's annotation
check stopping on the 1.1 SPEF) and `make flat-load-check` with its bad
twin. The integration notes (`doc/integration.rst`) describe what chip
integration needs, and which SDC it reads.

The sign-off command `signoff` is the project's sign-off; only SIGNOFF PASS
counts as signed off.
