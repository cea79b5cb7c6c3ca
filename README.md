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

Both levels are **signed off** by the sign-off command on their final
layouts: `signoff run signoff/mar_despreader.toml` ends in SIGNOFF PASS on
the partition re-implemented with the revised port budgets (r14), and
`signoff run signoff/mar_bank.toml` in SIGNOFF PASS on the top (r16, 30
checks). Flat timing across both levels (`make flat-timing`) and the
cross-level check (`make check-levels`) pass on the same layouts.
`signoff/pending` is empty. The RTL is frozen at commit 4bef5dd
(specification, section RTL freeze); the release has not been declared,
since `make signoff` has not yet run from a clean checkout of one commit
(see Open items).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS, 29 checks, DRC and LVS clean | r14 |
| Core clock, partition | 135 MHz (7.407 ns), every mode and corner | setup +0.123 ns, hold +0.053 ns | r14 |
| Top sign-off | SIGNOFF PASS | PASS, 30 checks, DRC and LVS clean | r16 |
| Core clock, top | 135 MHz | setup +0.094 ns, hold +0.035 ns, 21,927 endpoints | r16 |
| Flat timing across the levels | met in both modes at both corners | top inside +0.094 ns setup, partitions inside +0.129 ns, worst boundary +0.505 ns (into `u_desp_ne`); worst hold +0.014 ns (fast, top inputs) | `make flat-timing` on r14 and r16 (`runs/excerpts/flat_timing_summary.rst`) |
| Partition port budgets | revised once from flat timing | rule, revised set and flat slack of every port before and after in the integration notes, section Port budgets | r13, r14, r16 |
| Top routing | no overflow, no violation | global route 0 overflow, detailed route 0 violations, antenna clean | r15, r16 |
| Top clock | clock-pin slew at most 150 ps (typical); port registers near the mean | clocks check passes; register arrivals 3.47 to 3.91 ns at the slow corner (placement estimate), two at 4.10 ns; spread 0.97 ns in r11 | r15, r16 |
| Static IR drop | at most 1.5% a level, 3% in all | partition 0.07%, top 0.36%, 0.43% added | r14, r16, `make check-levels` |
| Clock across the levels | top port registers within 500 ps of the partitions' clock pin plus insertion | -0.29 to -0.07 ns, every copy and corner | `make check-levels` (`runs/excerpts/check_levels.txt`) |
| Utilization | partition 52% at start | partition 51.9% at start, 57.7% final with macros; top 40.1% at start, 48.0% final with macros | `make check-levels` |
| Power | reported | partition 33.8 mW; top 147.6 mW on the workload run | r14, r16 |
| Cycles per sample | at most 40 | 40 | `make bench` |
| Users tracked | at least 16 | 16 | `make bench` |
| Bench runs | all pass | 16 of 16 on the RTL; 24 of 24 on the top's synthesized and final netlists from all ones and three random starts, with the partition's final netlist in its four places | `make bench`, r16 |
| Resets from random starts | all pass | 32 of 32 (four reset runs, eight random starts each, RTL) | `make test-reset-random` |
| Coverage | 90% of lines and branches | top bench 99.4% and 97.7%; partition 99.7% and 98.4% | `make bench` |
| Mutants | 26 of 30, 14 of 20 in control | top 30 of 30 and 19 of 20; partition 28 of 30 and 19 of 20 | `make bench`, r14, r16 |
| Loop latency without contention | at most 16 cycles | 11 on the RTL and on the final netlist of r16 | `make test-latency`, `make latency-netlist` |
| Scan chains | every flop on a chain, flushed | partition 940, 940, 940, 937 flops; top 5 chains (4,940, 4,940, 4,940, 4,928, 87) flushed on the final netlists | `make scan-shift-despreader`, `make scan-shift-bank` on r14 and r16 |
| Four-state reset | no control output unknown after reset | 18 of 18 known after each reset (final netlist) | `make fourstate` on r16 |
| Partition cells | 32,000 planned | 28,610 synthesized | r14 |
| Top cells of its own | 24,000 planned | 24,389 synthesized | r16 |
| Outlines | fixed at RTL freeze | partition 923.04 x 1379.70 um, top 2372.64 x 2797.20 um | `make floorplan-bank` |
| Channels between partitions | at most 40 um | 37.80 um | `make check-levels` |

Partition figures are from r14 (layout of commit 101e906). Top figures are
from r16: the layout of commits 843ab40 to 6a7412f up to the route and of
commit 17fb381 for the ECO, final and GDS, and the sign-off run recorded in
`runs/signoff.csv`. The own checks ran on those layouts. Where the cells go,
unit by unit, is in the specification, section Sizing.

Open items:
- Release 1.0 is not declared: `make signoff` has not run from a clean
  checkout of one commit. The signed-off layouts were built in steps, and
  the ECO of r16 was run by hand on the route of r15 with the committed
  stage script; a clean build repeats every stage.
- The stricter antenna deck of the IHP closing notes (not part of
  sign-off) marks one net of the top at a cumulative ratio of 236.6, over
  the 220 that may stand, and five between 200.4 and 210.0 (r16). The net
  was not traced to its cells.
- Twenty of the 4,793 register points of the top's RTL comparison rest on
  random runs: 16 upper bits of the code discriminator's sums and the
  merged `code_low[19]` are beyond the command's conflict limit, and three
  registers hold a constant 0 with no reset (`u_loop.magnitude_i[16]`,
  `u_symbol_control.macro_write_data[29]` and `[30]`). The rtl check passes.
- Mutant survivors: the top's dump queue taking a not-due second beat into
  entry 0 and the partition's weight macro read enable held high are proved
  to change no output (`make test-proofs`). The partition snapshot clock
  gate with its clock inverted captures the same data half a cycle early,
  believed unobservable but not proved, and `element_valid` stuck at 1
  survives in the partition's run.
- Integration timing on the views reads 0.10 to 0.14 ns better than flat
  timing at the partition inputs (integration notes, Abstract against flat
  timing).
- Two of the top's registers arrive 0.2 ns after the rest, behind a
  repeated leaf clock net.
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
sta), `make scan-shift-despreader`, `make scan-shift-bank`, `make fourstate`
and `make latency-netlist`. Each own check has a `-bad` twin that must fail.
Other targets: `make final-despreader`, `make final-bank`, `make pictures`,
`make port-shares` (the top's share of every partition port budget from
flat timing) and `make abstract-ports` (the partition pins as the top's
sign-off times them). `make tests` also runs `make test-reset-random` (the
bench's reset runs on the RTL from random starts), `make test-proofs` (the
two unobservable mutants, by k-induction) and `make test-dump-limits-case`,
each with a `-bad` twin.

`make handoff` copies the hand-off views into `build/handoff`: GDS,
netlists and SPEF (slow, typ, fast) of both levels, the partition's LEF
and Liberty as the top's sign-off reads them, one SDC per level and mode,
and `manifest.txt` with SHA-256 sums. It never runs a flow stage;
`HANDOFF_SOURCE=FOLDER` takes the final files from a saved copy. `make
signoff` writes it after both levels' sign-off runs. The integration notes
(`doc/integration.rst`) describe what chip integration needs.

The sign-off command `signoff` is the project's sign-off; only SIGNOFF PASS
counts as signed off.
