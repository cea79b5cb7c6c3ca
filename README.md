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

The routed top: four partitions (grey) around the spine that holds the top's
own logic (blue), the two loop macros standing 30 um from the partitions in
the middle band and the symbol buffer at the south end (green), and the
TopMetal2 supply straps across the die (red). The routed partition is in
`runs/pictures/mar_despreader_final.png`.

## Status

The design is **not signed off**. The partition `mar_despreader` is signed
off: `signoff run signoff/mar_despreader.toml` ends in SIGNOFF PASS (r09).
The top `mar_bank` is routed to GDS with no router violation and has run
`signoff run signoff/mar_bank.toml` in full (r13): 22 checks pass, and
setup timing, design rules, two edge-pin shorts, gate-level simulation and
the logic comparisons of the scan-rewired partition pins are open, each in
`signoff/pending` with its figure. The RTL is frozen at commit 4bef5dd
(specification, section RTL freeze).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 135 MHz (7.407 ns), every mode and corner | setup +0.022 ns, hold +0.030 ns | `signoff run signoff/mar_despreader.toml`, r09 |
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks, DRC and LVS clean | r09 |
| Core clock, top | 135 MHz | setup -1.40 ns (98 of 10,443 endpoints), hold +0.005 ns; flat across the levels -1.28 ns inside the top, +0.022 ns inside the partitions, hold -0.008 ns at the top's inputs (fast) | `signoff run signoff/mar_bank.toml`, `make flat-timing`, r13 |
| Top sign-off | SIGNOFF PASS | FAIL: 22 checks pass; slack, electrical, routing, drc, lvs, equiv, rtl, gatesim open | r13 |
| Top routing | no overflow, no violation | global route 0 overflow, detailed route 0 violations, antenna clean; 2 shorts of VSS with north-edge pins | r10, r12, r13 |
| Top clock | clock-pin slew at most 150 ps (typical); port registers near the mean | clocks check passes; 0.185 ns at the slow corner on placement parasitics; partition pins within 3 ps of each other | r11, r13 |
| Static IR drop | at most 1.5% a level, 3% in all | partition 0.07%, top 0.41% fed at the ends of its TopMetal2 straps, 0.49% added | r09, r13, `make check-levels` |
| Clock across the levels | top port registers within 500 ps of the partitions' clock pin plus insertion | -0.37 to +0.39 ns at the slow corner, every copy | `make check-levels` (`runs/excerpts/check_levels.txt`) |
| Utilization | partition 52% at start | partition 51.9% at start, 59.4% final with macros; top 40.1% at start, 49.8% final with macros | `make check-levels` |
| Power | reported | partition 33.7 mW; top 146.8 mW on the workload run | r09, r13 |
| Cycles per sample | at most 40 | 40 | `make bench` |
| Users tracked | at least 16 | 16 | `make bench` |
| Bench runs | all pass | 12 of 12 on the RTL; every run fails on the top's netlists (gatesim) | `make bench`, r13 |
| Coverage | 90% of lines and branches | top bench 98.9% and 97.0%; partition 99.7% and 98.4% | `make bench`, r09 |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20; partition 26 of 30 and 19 of 20 | `make bench`, r09, r13 |
| Loop latency without contention | at most 16 cycles | 11 on the RTL and on the routed top's netlist | `make test-latency`, `make latency-netlist` |
| Scan chains | every flop on a chain, flushed | partition 940, 940, 940, 937 flops; top 5 chains flushed on the routed netlist | `make scan-shift-despreader`, `make scan-shift-bank` |
| Four-state reset | no control output unknown after reset | 18 of 18 known after each reset (routed netlist) | `make fourstate` |
| Partition cells | 32,000 planned | 28,610 synthesized | r09 |
| Top cells of its own | 24,000 planned | 24,389 synthesized | `make synth-bank` |
| Partition outline | 1.5:1, 52% utilization | 923.04 x 1379.70 um | `make check-levels` |
| Channels between partitions | at most 40 um | 37.80 um | `make floorplan-bank` |
| Top die | about 2.0 x 2.5 mm in the plan | 2372.64 x 2797.20 um | `make floorplan-bank` |
| DRC, LVS | clean | partition clean; top 1 Metal2 spacing error and 1 short, both at the north-edge pins | r09, r13 |

Partition figures are from r09 (commit 07e48ed). Top figures are from the
layout of commits 9642623 (route) and 851f36e (ECO, final, GDS) and the
sign-off run recorded in `runs/signoff.csv`; the own checks ran on that
layout. The flat timing summary of each instance is in
`runs/excerpts/flat_timing_summary.rst`.

Open items:
- Top setup (-1.40 ns): the view turns the partitions' reset synchroniser
  recovery into a 2.8 ns setup at `rst_n` (flat timing finds +2.20 ns
  there), and the dump paths from the port clusters into the loop miss by
  up to 1.28 ns flat. The ECO on the routed top makes them worse (r13): the
  fix belongs in placement.
- Design rules at the top: 5 slews and 13 capacitances over the limits, on
  nets that the ECO's design-rule repair split with the smallest buffer.
- North-edge pins: `reg_rst_n` and `reg_rdata[11]` overlap the via stacks
  of the TopMetal1 straps (a short in routing and LVS, one Metal2 spacing
  error in DRC); pin placement must keep off the straps.
- Gate-level simulation of the top: every run passes with all registers
  starting at 1 and fails at 4 ns with random starting states, at a
  partition's assertion whose guard register starts set before the reset
  arrives through the top's netlist (r13); not yet resolved.
- Logic comparison (equiv, rtl): the three later partitions' `scan_in`
  pins come from lockup latches, and `[[inserted]]` takes ports only
  (pending row 'tool:'); `make scan-shift-bank` stands in. 42 registers of
  the loop's discriminator are undecided in the RTL comparison.
- The top's register arrivals spread by 0.97 ns after the tree (r11): the
  gated branches are not balanced against each other.
- The die is larger than the plan's 2.0 x 2.5 mm, because both levels have
  about twice the planned cells and the spine needs 40% utilization to
  route.
- The flow inserts one tie cell for every unused reset pin of a scan flop
  (about 3,600 in the partition and 5,200 in the top).
- Mutant survivors: in the top bench a dump queue's second beat written
  into entry 0 when it is not due (`mar_bank_queue.sv`), believed
  unobservable but not proved; in the partition's run the weight macro's
  read enable stuck at 1, one constant bit of the dump saturation compare
  and a clock gate's clock inverted (r09).
- The sign-sign LMS update restores power but shapes the beam weakly
  (design review).
- Antennas across the partition edge: the partitions' abstract has no
  antenna values, so nets into them are not checked at the top (the
  sign-off note says so); the stricter antenna deck has not been run on the
  top's GDS.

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
| `doc/` | specification, interface, floorplan notes, design review |
| `runs/` | run table, run records and layout pictures |

## Building and testing

Tools: the `signoff` command (1.6d), OpenROAD with OpenROAD-flow-scripts,
Yosys with `read_slang`, Verilator, KLayout, Python 3 with NumPy, and the IHP
SG13G2 kit in `$PDK_ROOT`. The test command, which CI runs through
`.ci/run`, is

    make ci

It runs the testbench with coverage and mutants through `signoff run
signoff/mar_bank.toml --only lock,design,bench,coverage,mutants`, the
model's self-checks and the check that the committed cases are what the
model generates, the own tests (`make tests`), the partition through
placement with its checks and the floorplan check (`make ci-flow`), and
`signoff run --early` on both levels.

`make signoff` (also the default goal of `make`) rebuilds both levels to
GDS, writes the partition's timing views one corner a session, runs the
sign-off command on each level and then the project's own checks:
`make check-levels` (utilization, channels, clock arrival across the
levels, IR-drop share), `make flat-timing` (both final netlists and SPEF in
sta), `make scan-shift-despreader`, `make scan-shift-bank`, `make fourstate`
and `make latency-netlist`. Each own check has a `-bad` twin that must fail.
Other targets: `make final-despreader`, `make final-bank`, `make pictures`.

The sign-off command `signoff` is the project's sign-off; only SIGNOFF PASS
counts as signed off.
