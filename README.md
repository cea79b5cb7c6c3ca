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
the flow through placement exist at full size for both levels. Clock trees,
routing, GDS and the full `signoff run` are the next work.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 135 MHz (7.407 ns) | placed, slow corner: partition WNS -0.50 ns, top -1.22 ns | flow trial placement, commit 12c05f7 (02:41) |
| Trial timing goal | WNS no worse than -0.37 ns at placement | not met yet at either level | as above |
| Cycles per sample | at most 40 | 40 | `signoff --only lock,design,bench`, commit e3959bf |
| Users tracked | at least 16 | 16 | as above |
| Bench runs | all pass | 11 of 11 (15 of 15 items) | as above |
| Coverage | 90% of lines and branches | pass | `signoff --only coverage`, commit e3959bf |
| Loop latency without contention | at most 16 cycles | 11 (U = 4) | `make test-latency`, commit e3959bf |
| Loop latency with four dumps | bound of the specification, 18 | 18 | as above |
| Partition cells | 32,000 planned by the limits | 27,862 synthesized, 32,876 placed | flow trial, commit 12c05f7 |
| Top cells of its own | 24,000 planned by the limits | 23,530 synthesized | as above |
| Partition outline | 1.5:1, 52% utilization | 910.08 x 1360.80 um, 51.8% at floorplan | as above |
| Top die | about 2.0 x 2.5 mm in the plan | 2214.72 x 2763.18 um | as above |
| Setup and hold at both corners, routed | no negative slack | not run | |
| Static IR drop | 1.5% per level | not run | |
| DRC, LVS | clean | not run | |

Figures come from the commits named in the table; the trial placement is an
estimate with ideal clocks and no routing.

Open items:
- Trial timing at placement misses the -0.37 ns goal at both levels. The
  worst partition paths run from the rotator into the 33-bit correlator adds,
  and the worst top paths from the dump queue heads into the loop input and
  from the code discriminator's squares into the loop filter.
- The die is larger than the plan's 2.0 x 2.5 mm, because both levels have
  about twice the planned cells. The outline becomes a limit at RTL freeze.
- Clock trees, routing, GDS, the partition abstract from a routed database,
  flat timing and the full sign-off have not run.
- Mutant survivors are listed in `runs/` and wait for better tests.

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
