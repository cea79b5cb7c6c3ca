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

![Placed top](runs/pictures/mar_bank_placed.png)

The top as placed: the four partitions (grey) around the spine, which holds
the port clusters, the sample assembly buffer, the loop with its two macros
standing against the spine's edges, and the symbol buffer at the south end,
under TopMetal2 straps (red). The placed partition is in
`runs/pictures/mar_despreader_placed.png`.

## Status

The design is **not signed off**. The RTL, the testbench, the constraints and
the flow through placement exist at full size for both levels. The partition
has been taken once through clock tree, routing and extraction; the top's
tree and routing, GDS of both levels and the full `signoff run` are the next
work.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 135 MHz (7.407 ns) | placed, slow corner, ideal clocks: partition WNS -0.01 ns, top -0.27 ns | `make place-despreader`, `make place-bank`, commit f5ec821 |
| Trial timing goal | WNS no worse than -0.37 ns at placement | met at both levels | as above |
| Cycles per sample | at most 40 | 40 | `signoff --only lock,design,bench`, commit 6b75de5 |
| Users tracked | at least 16 | 16 | as above |
| Bench runs | all pass | 12 of 12, 14.7 s | `signoff --only lock,design,bench`, commit c0e4a92 |
| Coverage | 90% of lines and branches | pass | `signoff --only coverage`, commit e3959bf |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20 caught | `signoff --only mutants`, commit c0e4a92 |
| Loop latency without contention | at most 16 cycles | 11 (U = 4) | `make test-latency`, commit f5ec821 |
| Loop latency behind three dumps | the specification's bound, 18 | 18 | as above |
| Legal U | 3 to 6 work | short runs pass at U = 3, 4, 5, 6 | `make test-users`, commit f5ec821 |
| Partition cells | 32,000 planned by the limits | 28,613 synthesized, 33,794 placed | as above |
| Top cells of its own | 24,000 planned by the limits | 24,396 synthesized, the four partitions and three macros included | commit f5ec821 |
| Partition outline | 1.5:1, 52% utilization | 923.04 x 1379.70 um, 51.5% at placement start | commit f5ec821 |
| Top die | about 2.0 x 2.5 mm in the plan | 2244.48 x 2800.98 um | as above |
| Setup and hold, routed | no negative slack | partition, flow's own extraction: setup +0.18 ns slow, hold +0.03 ns fast; top not run | `make final-despreader`, commit f5ec821 (r04) |
| Router violations | none | partition 0 after detailed route | as above |
| Sign-off timing, routed partition | no negative slack, every mode and corner | setup -0.222 ns in func at slow (2 endpoints), hold +0.026 ns; clocks, electrical, sdc, constrained, exceptions pass | `signoff --only timing`, commit f5ec821 (r05) |
| Sign-off layout groups, routed partition | pass | placement, macros, grid, routing, antenna pass | `signoff --only placement,macros,grid,routing,antenna` (r05) |
| Static IR drop | 1.5% per level | not run | |
| DRC, LVS | clean | not run | |

Figures come from the commits named in the table; the trial placement is an
estimate with ideal clocks and no routing.

Open items:
- The trial timing goal is met at placement with ideal clocks, but with less
  margin than the run-to-run spread of placement and repair (about 0.3 to
  0.4 ns); the worst top path is the code integrator into the loop macro's
  write register (r02), the worst partition path a lane product on a long
  wire.
- The die is larger than the plan's 2.0 x 2.5 mm, because both levels have
  about twice the planned cells. The outline becomes a limit at RTL freeze.
  The flow inserts one tie cell for every unused reset pin of a scan flop
  (about 3,600 in the partition and 5,200 in the top), which could be shared
  up to the fanout limit.
- The routed partition misses setup at sign-off's slow corner by 0.222 ns on
  two endpoints (weight port enable behind a weak cell on a long wire); the
  flow repairs at nominal RC, sign-off times at 1.12 times the capacitance
  (r05).
- The top's clock tree and routing, DRC and LVS of either GDS, the
  partition abstract from a routed database, flat timing and the full
  sign-off have not run.
- One mutant survives: a dump queue's second beat written into entry 0 when
  it is not due (`mar_bank_queue.sv`). That entry is empty then and is
  written again before it is read, so we see no port behaviour that it
  changes; signoff did not prove it. A second one, the snapshot's quadrant
  register loaded on the inverted condition (`mar_desp_snapshot.sv`), was
  not drawn in the last run and is not observable at U = 4 by the same
  reasoning. Both stay listed until a proof or a test settles them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mar_pkg.sv` holds the sizes |
| `tb/` | the self-checking top-level testbench (`mar_bank_tb`) |
| `model/` | the bit-accurate reference model and the generator of the test cases |
| `tests/` | own tests beside sign-off (loop latency, legal U) and the cases in `tests/cases/` |
| `constraints/` | SDCs of both levels, by mode |
| `flow/`, `mk/` | ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | floorplan check and layout pictures |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, floorplan notes, design review |
| `runs/` | run table, run records and layout pictures |

## Building and testing

Tools: the `signoff` command (1.6d), OpenROAD with OpenROAD-flow-scripts,
Yosys with `read_slang`, Verilator, KLayout, Python 3 with NumPy, and the IHP
SG13G2 kit in `$PDK_ROOT`. The test command, which CI runs through
`.ci/run`, is

    make ci

It runs the testbench and its mutants through `signoff run
signoff/mar_bank.toml --only lock,design,bench,mutants`, the model's self-checks and the check that the committed
cases are what the model generates, the own tests (`make tests`), the
partition through placement with its checks and the floorplan check
(`make ci-flow`), and `signoff run --early` on both levels. Other targets:
`make place-despreader`, `make place-bank`, `make pictures`.

The sign-off command `signoff` is the project's sign-off; only SIGNOFF PASS
counts as signed off.
