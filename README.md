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

The routed top of release 1.4 (r25): the four partitions (light grey, outlined and named) around
the spine, whose own cells are coloured by module (loop blue, port clusters
and queues orange, assembly and symbol control green, registers purple,
buffers and clock grey), the SRAM macros in dark grey labelled by kind
(loop state and lock state in the middle band, symbol buffer at the south
end) and the TopMetal2 supply straps as dotted red lines. The routed
partition is in `runs/pictures/mar_despreader_final.png`.

## Status

**Release 1.4** is the commit 2b99f1e. It repairs two defects of the top's
RTL (commits b436ca2 and 1093e99) and is built from the RTL at both levels.
In a clean clone placed beside the checkout, with an empty build folder,
`make -j3 signoff SIGNOFF_FLAGS=--record` built both levels and signed the
partition off (SIGNOFF PASS, 29 checks with `lock`). The top's recorded run
failed one check, `rtl`, on a difference in cycle 0 of two registers whose
power-up value is undefined, which the command does not judge; the same
check passed on the same databases alone and in the release bars (run
record). The own checks and the hand-off then ran as one make on the same
databases, and `make -j2 release` passed the release bars on both levels:
partition SIGNOFF PASS with 30 checks, top SIGNOFF PASS with 31 (r25, run
record `runs/r25_release_build.rst`). Both layouts are bit for bit those of
the earlier build r24, whose recorded top figures `runs/signoff.csv` holds
and this build repeats exactly. `signoff/pending` is empty.

- Sample assembly holds three samples: one broadcast through its frame,
  one complete sample waiting for the next frame start, one in assembly. A
  front end that sends one sample every 40 cycles, at any phase and with its
  beats anywhere in its period, never overruns, so a later phase slip costs
  one zero sample and the samples then go out one frame later
  (specification, Sample assembly). The bench run `front_end`
  includes slip cases, and `make test-assembly` sweeps the unit over beat
  patterns and slips of 1 to 39 cycles (2,458 runs; its bad twin runs the
  two-buffer unit of release 1.3, where 1,507 break the rule).
- The register port's acknowledge and busy synchronizers have no reset, and
  the core reset clears no flop of the `reg_clk` domain, so the handshake
  changes only at `reg_clk` edges (specification, Resets). `make
  reset-crossing` checks the RTL and `make reset-crossing-netlist` the top's
  final netlist: no flop cleared by one domain's reset reaches a data input,
  clock gate enable or macro input of the other through logic alone
  (release 1.3's register port gives 6 violations in RTL and in a
  synthesized netlist, 1.4 none).
- The top's cells fill 41.6% of its fixed spine and channels (42% planned,
  floorplan notes). The route stage allows five rounds of antenna repair.
- The specification and interface state thirteen further rules that the
  design already followed (weight writer windows, symbol edges, register
  bits, `reg_clk` stopping, lock bit).
- The proofs that release 1.2's two partition survivors change no output
  (`make test-proofs-partition`) pass again on the current RTL and run in
  `make tests`. Their harnesses had left the ports added in release 1.3
  unconnected. `make reset-crossing-netlist-bad` gives the netlist form of
  the crossing check its bad input.

| Target | Specification | Release 1.4 (r25) |
|---|---|---|
| Top sign-off | SIGNOFF PASS | release bars PASS, 31 checks with `lock`, DRC and LVS clean ([excerpt](runs/excerpts/signoff_mar_bank.txt)); recorded run FAIL on `rtl` alone (cycle 0, above) |
| Partition sign-off | SIGNOFF PASS | recorded run PASS, 29 checks with `lock`, DRC and LVS clean; release bars PASS, 30 checks ([excerpt](runs/excerpts/signoff_mar_despreader.txt)) |
| Core clock, top | 135 MHz (7.407 ns), every mode and corner | setup +0.056 ns, hold +0.046 ns (1.3: +0.014, +0.047) |
| Core clock, partition | 135 MHz | setup +0.118 ns, hold +0.047 ns |
| Flat timing across the levels | met in both modes at both corners | top inside +0.056 ns, partitions +0.118 ns, worst hold +0.015 ns (fast, at the `fe_first` input) |
| Bank power over the frames | at most 149.903 mW (15% under 1.2) | 136.686 mW (1.3: 135.506) |
| Bank power over the whole run | at most 147.578 mW | 104.144 mW (1.3: 103.080) |
| Partition power | at most 40.536 mW frames, 33.731 mW whole | 30.907 mW frames, 23.136 mW whole |
| Top's own power | at most 14.214 mW frames, 12.656 mW whole | 13.060 mW frames, 11.601 mW whole (`make top-power`; 1.3: 11.879 and 10.538) |
| Clocks | clock-pin slew at most 150 ps (typical), port registers within 0.5 ns of the mean | top 93 ps and 0.37 ns; partition 108 ps and 0.17 ns |
| Static IR drop | at most 1.5% a level, 3% in all | top 0.58%, partition 0.08%, 0.66% with both levels added (`make check-levels`) |
| Cycles per sample, users tracked | at most 40, at least 16 | 40, 16 |
| Bench runs | all pass | top 16 of 16, partition 15 of 15 on the RTL; 24 of 24 gate-level at each level |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 18 of 20; partition 28 of 30 and 20 of 20 |
| Coverage | 90% of lines and branches | top 99.4% and 94.8%; partition 99.7% and 93.0% |
| Loop latency without contention | at most 16 cycles | 11 on the RTL and on the final netlists (`make test-latency`, `make latency-netlist`) |
| Scan chains | every flop on a chain, flushed | partition 940, 940, 940, 939; top 5,014, 5,014, 5,014, 5,009, 85 |
| Own checks | pass | reset crossing on the final netlist (0 violations), flat timing, flat load, abstract check (4,912 bits within 10 ps), bank views against sign-off (1,138 port checks within 2.9 ps), resolved SDCs (12 runs), scan chains flushed, four-state 18 of 18, netlist latency, `check-levels`, top power, frame window, power tables, hand-off (43 files) |
| Cells | partition 32,000, top 24,000 planned | partition 28,572, top 25,089 synthesized |
| Outlines | fixed at RTL freeze | partition 923.04 x 1379.70 um, top 2372.64 x 2797.20 um |

Every figure in the table is from the release build r25, its sign-off and
release runs and its own checks, except what the `make test-*` targets give, which run in CI on every
commit. Power by unit, clock gating, SRAM accesses and clock tree is in
`doc/power/` (r25 tables) and the specification, section Power.

After release 1.4, main adds bench checks to four runs (`weight_race`,
`core_reset`, `saturation`, `front_end`) for survivors of the mutant
check's second draw, with the RTL and the layouts unchanged (commit
16c3f27, run record `runs/r26_bench_survivors.rst`). On that commit the
top's bench passes 16 of 16 runs on the RTL and 24 of 24 on its netlists,
the twelve RTL runs take 25.1 s together, coverage is 99.4% of lines and
94.8% of branches, and the default draw stays at 30 of 30 and 18 of 20.
The partition passes 15 of 15 runs on the RTL and 24 of 24 on its
netlists, with coverage of 99.7% and 93.0%, and its default draw rises to
29 of 30 and 20 of 20.

**Release 1.3** is the commit 22de47a (r23): release 1.2's function, ports,
outlines and targets, built from the RTL at both levels, with the bank's
power over the running frames of the workload 135.506 mW against 176.356 mW
in release 1.2 (-23.2%). Against release 1.2 (commit 24b0f1d, r21) it
brought:
- The lock status change of 1.2 in `rtl/` and `model/`. The ECO stages,
  their configuration and patches are gone from main, and 1.2 rebuilds from
  its own commit (below).
- 26 clock gates through `mar_clock_gate` on registers that load rarely
  (25 in the partition, one on the top's symbol output entries), each on
  registers that keep their load condition, so the ports see the function
  of 1.2 cycle for cycle. The loop and lock state macros' write pins clear
  while idle (specification, section Release 1.3).
- Clock trees built for power: buf_2 leaves and buf_8 branches in the
  partition, buf_4 leaves at the top, no dummy loads, buf_8 trunk
  repeaters; clock nets over eight loads split by position.
- The top's ECO stage buffers SRAM outputs whose nets exceed 0.055 pF.
- Power judged over the frame window (specification, section Power), with
  `power_mw` goals in both configurations, whole-run configurations beside
  them, and own checks of the top's own power, the window and the tables.
- A post-route power recovery stage was tried and left out: 0.03 mW on the
  1.2 partition, and it cost setup slack at the top (r22).

Open items:
- The sign-off command's `rtl` check failed once in four runs on the same
  top netlist and RTL: in the recorded run of r25 it read the RTL a second
  time with full optimization, which folds the symbol buffer's write data
  bits 30 and 29 (constant zeros, no reset) into constants, and reported
  their random power-up values as differences in cycle 0. The release bars
  passed it, so no item is pending; a later recorded run can meet it again.
- Mutants: the top's survivors of the default draw are `second_due` stuck
  at 1 (proved by `make test-proofs`) and `u_desp_sw.u_update.request_write`
  without its reset, whose value is used only after a register beat has
  loaded it; the partition's one survivor, its weight wrapper's `read`
  stuck at 1, is proved by `make test-proofs`. With `--seed 2` the top
  catches 23 of 30 and 17 of 20, so that draw fails its bar of 26; the
  partition catches 28 of 30 and 18 of 20. Run record r26 gives each
  survivor and why no check at the ports sees it (queues that never hold
  two dumps with four users a partition, hold arms that only a clock
  gate's test pin reaches, reads that no output uses). None of these was
  proved.
- Hold at the `fe_first` input is +0.015 ns flat at the fast corner, the
  thinnest margin of the top.
- One net of the top needs the route stage's fifth antenna round (in r24
  and r25 alike). Read on r25's routed database: the gate that violates is
  the buffer `fanout8471` on `dump_beat[91]`, in the spine above the loop
  macros, where cells fill 83% of the 40 um square around it. The repairs
  of rounds 2, 3 and 4 each place a diode 68 to 76 um above it, and its
  cumulative Metal4 ratio stays at 726.68 against 200 in rounds 3 to 5. The
  fifth diode lands 79 um below it and clears it. No fix was tried. The
  stricter antenna deck of the kit's closing notes finds one net at a
  ratio of 201.0 against 200 (220 may stand).
- The slip cases of the bench run `front_end` send zero samples. Its
  random-sample checks were not tried against a fault of sample order, so
  only `make test-assembly` is known to check the order.
- Branch coverage is 93.0% in the partition and 94.8% at the top: a gated
  register keeps its load condition, whose hold arm never runs.
- Older items stand: 20 points of the top's RTL comparison rest on random
  runs, ties up to 96 um from a pin, the die larger than the plan, weak beam
  shaping.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mar_pkg.sv` holds the sizes |
| `tb/` | the self-checking top-level testbench (`mar_bank_tb`) |
| `eco/` | `tb.patch`, the testbench additions of release 1.2, applied to a copy of `tb/` |
| `model/` | the bit-accurate reference model and the generator of the test cases |
| `tests/` | own tests beside sign-off (loop latency, legal U, sample assembly sweep) and the cases in `tests/cases/` |
| `constraints/` | SDCs of both levels, by mode |
| `flow/`, `mk/` | ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | floorplan and cross-level checks, reset crossing check, flat timing, gate-level simulation helpers, layout pictures |
| `signoff/` | sign-off configurations (`*_setup.toml` shared, the frame-window and whole-run configurations on them) and the locked limits |
| `doc/` | specification, interface, floorplan notes, integration notes, design review; `doc/power/` the generated power tables of each release |
| `runs/` | run table, run records and layout pictures |


## Building and testing

Tools: the `signoff` command (1.6d), OpenROAD with OpenROAD-flow-scripts,
Yosys with `read_slang`, Verilator, Icarus Verilog, SymbiYosys with Yices,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`. The
test command, which CI runs through `.ci/run`, is

    make ci

It first synthesizes the partition and writes the testbench copy (`make
bench-sources`): `tb/` with `eco/tb.patch` applied, under `build/bench/tb`,
remade when either changes by content. Both designs name that copy. Then CI
runs, three targets at a time, the model's self-checks and the check that
the committed cases are what the model generates, the own tests (`make
tests`), the partition through placement and the top through its grid with
their checks (`make ci-flow`: floorplan, tie sharing, pins clear of the
grid), the testbench with coverage and mutants (`make bench`, `signoff run
signoff/mar_bank.toml --only lock,design,bench,coverage,mutants`) with the
synthesized partition netlist as its model, and `signoff run --early` on
both levels. Each target's lines are printed together when it ends, and a
failing target lets the others finish.

`make signoff` (also the default goal of `make`) rebuilds both levels from
the RTL to GDS, writes the partition's timing views one corner a session,
runs the sign-off command on each level over the frame window
(`signoff/mar_despreader.toml`, `signoff/mar_bank.toml`) and over the whole
workload run (`make signoff-whole`, the `_whole` configurations, power
only), writes the hand-off and runs the project's own checks: `make
check-levels` (utilization, channels, clock arrival across the levels,
IR-drop share), `make flat-timing` and `make flat-load-check` (both final
netlists and SPEF in sta), `make scan-shift-despreader`, `make
scan-shift-bank`, `make fourstate`, `make latency-netlist`, `make
abstract-check` (every partition pin on the views against flat timing,
within 10 ps), `make bank-wrapper-check` (the bank's own LEF and Liberty
against the top's sign-off timing of every port), `make resolved-sdc-check`
(the resolved SDCs against the source SDCs at every endpoint), `make
frame-window` (the window found again on the current RTL), `make top-power`
(the top's own power against release 1.2, over the frames and over the whole
run) and `make power-tables` (power by unit, clock gating, SRAM accesses and
clock tree). Each own check has a `-bad` twin that must fail. `make -j2
signoff` builds the top while the partition is signed off.

`make -j2 release` runs the sign-off command with its release bars on both
levels side by side. It compares every figure with `runs/signoff.csv`, so it
follows a `make signoff SIGNOFF_FLAGS=--record` on the same databases. `make
handoff` copies the hand-off views into `build/handoff` (the top's files of
release 1.4, the partition's of release 1.3, whose layout 1.4 keeps): each level's
GDS, netlist and SPEF (slow, typ, fast), the partition's LEF and Liberty,
the bank's own LEF and Liberty in `func` and `shift` at each corner with the
reference arrivals of its clocks (`make bank-views`), for each level and mode
the source SDC and one resolved SDC a corner (`make resolved-sdc`), and
`manifest.txt` with the release and SHA-256 of each file. Other targets:
`make final-despreader`, `make final-bank`, `make pictures`, `make
port-shares`, `make abstract-ports`, `make power-macro-counts` (SRAM reads
and writes of the workload from a monitor bound into the wrappers). The integration
notes (`doc/integration.rst`) describe what chip integration needs, and
which SDC it reads.

Release 1.2 builds from its own commit 24b0f1d, which main no longer
builds. Its `runs/signoff.csv` has no rows of its ECO top, so its build
records the figures before the release bars, from a clean clone placed
beside the checkout that holds the locked files:

    git clone REPOSITORY mar-1.2 && cd mar-1.2 && git checkout 24b0f1d
    make -j2 signoff SIGNOFF_FLAGS=--record
    make release

This rebuilds the 1.1 databases bit for bit and makes and signs off the ECO
top, as in r21. Release 1.1's own commit lacks `eco/tb.patch`, which the
locked files now hold, and no longer passes `lock`.

The sign-off command `signoff` is the project's sign-off; only SIGNOFF PASS
counts as signed off.
