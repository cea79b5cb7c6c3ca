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

**Release 1.2** is release 1.1 with the lock status registers of the
interface specification (`LOCKED` at 0x00B and `STATUS.LOCK_LOST`, section
Lock status), made as a functional ECO on the routed release 1.1 top. The
RTL, model and bench changes are patches under `eco/`, which make applies
to a copy of the sources; `rtl/`, `model/`, `tb/` and every flow stage of
release 1.1 are unchanged, so `make signoff` still rebuilds the 1.1
databases bit for bit and signs them off, and then builds the ECO top
(`make final-eco`, stage `flow/lock_eco.tcl`) and signs it off with
`signoff/mar_bank_eco.toml`. The ECO run record is
`runs/r20_lock_eco.rst`; the release build is r21
(`runs/r21_release_build.rst`).

The ECO top, as the development run r20e signed it off (`eco_d`, the same
`eco.odb` as the clean-clone build r21 wrote, SHA-256 598e1f3b...):

| ECO target | Specification | Measured | Run |
|---|---|---|---|
| ECO top sign-off | SIGNOFF PASS with its `[frozen]` table and goals | 31 checks pass, `record` waits for the recorded build | r20e |
| Frozen layout | pins, pin order, outline, placement and clock tree of the 1.1 top | kept; 51 clock-tree changes, all new sinks under `except` | r20e |
| Cells added | at most 250 | 181 (143 from the patch: 35 scan flops, 16 clock gates, 92 gates; 24 fanout and 14 hold buffers, 9 diodes, as the ECO stage counts them) | r20e |
| Cells removed, resized, moved | recorded | 0, 0, 0 | r20e |
| Nets rerouted | recorded | 574 (282 destroyed and rerouted by the stage) | r20e |
| Core clock, ECO top | 135 MHz, both modes, both corners | setup +0.085 ns, hold +0.039 ns (1.1 top: +0.085, +0.039) | r20e |
| Equivalence | ECO layout equal to the patched RTL's netlist | equiv PASS, rtl PASS | r20e |
| Bench on the patched sources | all runs pass | 16 of 16 on the RTL, 24 of 24 gate-level | r20e |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | r20e |
| Power, IR drop | reported, 1.5% | 147.6 mW, 0.36% | r20e |
| Every net annotated in the ECO stage | none left without parasitics | 0 partially annotated drivers before and after | r20e, `make eco-annotation-bad` |

**Release 1.1** is the RTL and flow of commit d9fc131. One `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of the repository placed beside
the checkout (r19, run record `runs/r19_release_build.rst`) rebuilt both
levels from synthesis to GDS, ECOs included, and ended in SIGNOFF PASS on
the partition and on the top, with `lock` judged in both runs and every own
check passing. The two runs of `make release`, started side by side, then
passed on both levels against the figures that run recorded in
`runs/signoff.csv`. The commits after d9fc131 add records and documents
only. `signoff/pending` is empty.
The RTL is frozen at commit 4bef5dd (specification, section RTL freeze).

Changes since release 1.0 (commit dcdf805, r17):
- The partition's timing views carry the derates. `write_timing_model`
  leaves them out of its checks, so the 1.0 views read 0.10 to 0.16 ns
  better than flat timing at every partition input (r18). The checks are now
  measured from the derated slack, as tables over clock and data slew and
  conditional on `test_mode`, and `make abstract-check` holds every
  partition pin of every copy to flat timing within 10 ps. The partition's
  layout is the 1.0 layout bit for bit.
- The top was rebuilt against those views. Its clock trunk balances to the
  views' insertion delay at the real clock slew (1.797 ns, was 1.740 ns), and
  the ECO no longer puts a repeater behind a driver of strength 8 or more.
- `make handoff` also writes the bank's own LEF and Liberty in `func` and
  `shift` at each corner (`make bank-views`, checked as one macro by `make
  bank-wrapper-check`) and a resolved SDC for each level, mode and corner
  that reads without the sign-off command's helper (`make resolved-sdc`,
  checked by `make resolved-sdc-check`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks with `lock`, DRC and LVS clean; release bars PASS, 30 checks ([excerpt](runs/excerpts/signoff_mar_despreader.txt)) | r19 |
| Core clock, partition | 135 MHz (7.407 ns), every mode and corner | setup +0.122 ns, hold +0.043 ns | r19 |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks, DRC and LVS clean; release bars PASS, 31 checks ([excerpt](runs/excerpts/signoff_mar_bank.txt)) | r19 |
| Core clock, top | 135 MHz | setup +0.085 ns, hold +0.039 ns, 21,927 endpoints | r19 |
| Flat timing across the levels | met in both modes at both corners | top inside +0.085 ns setup, partitions inside +0.135 ns, worst boundary +0.494 ns (into `u_desp_se`); worst hold +0.038 ns (fast, inside the top) | `make flat-timing` in r19 ([summary](runs/excerpts/flat_timing_summary.rst)) |
| Partition views against flat timing | no better at any partition pin (10 ps) | 4,912 bit checks in both modes at both corners, largest excess +0.007 ns; the 1.0 views read up to 0.224 ns better | `make abstract-check` in r19, r18 |
| Bank views against sign-off | no arc better, over 20 ps explained | 1,138 port checks, within 3.3 ps | `make bank-wrapper-check` in r19 |
| Resolved SDCs | time the layout as the source SDCs | every endpoint equal in 12 runs (2 levels, 2 modes, 3 corners) | `make resolved-sdc-check` in r19 |
| Partition port budgets | revised once from flat timing | rule, revised set and flat slack of every port before (r13) and after (r19) in the integration notes, section Port budgets | r13, r14, r19 |
| Top routing | no overflow, no violation | detailed route 0 violations after the ECO, antenna clean | r19 |
| Top clock | clock-pin slew at most 150 ps (typical); port registers near the mean | clocks check passes, clock slew 121 ps; top port registers -0.377 to -0.097 ns from partition pin plus insertion | r19, `make check-levels` |
| Static IR drop | at most 1.5% a level, 3% in all | partition 0.07%, top 0.36%, 0.43% added | r19, `make check-levels` ([excerpt](runs/excerpts/check_levels.txt)) |
| Utilization | partition 52% at start | partition 51.9% at start, 57.7% final with macros; top 40.1% at start, 48.0% final with macros | `make check-levels` in r19 |
| Power | reported | partition 33.7 mW; top 147.5 mW on the workload run | r19 |
| Cycles per sample | at most 40 | 40 | r19 bench |
| Users tracked | at least 16 | 16 | r19 bench |
| Bench runs | all pass | 16 of 16 on the RTL; 24 of 24 on the top's synthesized and final netlists from all ones and three random starts, with the partition's final netlist in its four places | r19 |
| Resets from random starts | all pass | 32 of 32 (four reset runs, eight random starts each, RTL) | `make test-reset-random` |
| Coverage | 90% of lines and branches | top bench 99.4% and 97.7%; partition 99.7% and 98.4% | r19 |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20; partition 28 of 30 and 19 of 20; each of the four survivors proved to change no output | r19, `make test-proofs` |
| Loop latency without contention | at most 16 cycles | 11 on the RTL and on the final netlist | `make test-latency`, `make latency-netlist` in r19 |
| Scan chains | every flop on a chain, flushed | partition 940, 940, 940, 937 flops; top 5 chains (4,940, 4,940, 4,940, 4,928, 87) flushed on the final netlists | `make scan-shift-despreader`, `make scan-shift-bank` in r19 |
| Four-state reset | no control output unknown after reset | 18 of 18 known after each reset (final netlist) | `make fourstate` in r19 |
| Partition cells | 32,000 planned | 28,610 synthesized | r19 |
| Top cells of its own | 24,000 planned | 24,389 synthesized | r19 |
| Outlines | fixed at RTL freeze | partition 923.04 x 1379.70 um, top 2372.64 x 2797.20 um | r19 |
| Channels between partitions | at most 40 um | 37.80 um | `make check-levels` in r19 |

Every figure in the table is from the release build r19 (commit d9fc131),
its sign-off runs recorded in `runs/signoff.csv` and its own checks, except
what the `make test-*` targets give, which run in CI on every commit. Where the cells
go, unit by unit, is in the specification, section Sizing.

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
- The flow's top SPEF, read onto `final.odb`, leaves the three cloned
  clock gates of `u_loop` unannotated (their flat names hold the hierarchy
  divider), so the ECO and final stages time those nets without wires.
  Sign-off extracts the layout itself, and flat timing, the bank's views and
  the abstract check read `final.v`.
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

It runs the model's self-checks and the check that the committed cases
are what the model generates, the own tests (`make tests`), the partition
through placement and the top through its grid with their checks (`make
ci-flow`: floorplan, tie sharing, pins clear of the grid), then the
testbench with coverage and mutants through `signoff run
signoff/mar_bank.toml --only lock,design,bench,coverage,mutants` with the
synthesized partition netlist as its model, and `signoff run --early` on
both levels.

`make signoff` (also the default goal of `make`) rebuilds both levels to
GDS, writes the partition's timing views one corner a session, runs the
sign-off command on each level and then the project's own checks:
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
sign-off command with its release bars on both levels; it compares every
figure with `runs/signoff.csv`, so it follows a `make signoff
SIGNOFF_FLAGS=--record` on the same databases.

`make handoff` copies the hand-off views into `build/handoff`: GDS,
netlists and SPEF (slow, typ, fast) of both levels, the partition's LEF
and Liberty as the top's sign-off reads them, the bank's own LEF and
Liberty in `func` and `shift` at each corner with the reference arrivals of
its clocks (`make bank-views`), for each level and mode the source SDC and
one resolved SDC a corner (`make resolved-sdc`), and `manifest.txt` with
SHA-256 sums. It writes the bank's views and the resolved SDCs from
`build/` and runs no other flow stage; `HANDOFF_SOURCE=FOLDER` takes the
final files from a saved copy. `make signoff` writes it after both levels'
sign-off runs. The integration notes (`doc/integration.rst`) describe what
chip integration needs, and which SDC it reads.

The sign-off command `signoff` is the project's sign-off; only SIGNOFF PASS
counts as signed off.
