=================================
r13 Top: first full sign-off run
=================================

``signoff run signoff/mar_bank.toml`` in full, both modes, every corner, on
the final database and GDS of r12 (17:40), with the partition's own run of
r09. The first run (17:49 to 18:15) failed ``structure`` on the 16 lockup
latches, which are now listed under ``[[allow]]``; the run recorded in
``runs/signoff.csv`` is the second, on the same layout. Its verdict and
items are in ``runs/excerpts/signoff_mar_bank.txt``.

Passed: lock, design, size, structure, antenna, placement, grid, crossings,
parasitics, corners, macros, coverage, bench, clocks, constrained,
exceptions, sdc, power (146.8 mW), ir, mutants, levels, goals.

Failed, each with a row in ``signoff/pending``:

- slack: setup -1.40 ns at the slow corner, 98 of 10,443 endpoints, from the
  top's reset synchroniser to the partitions' ``rst_n`` and on the dump
  paths from the port clusters into the loop; hold +0.005 ns. The
  partitions' ``rst_n`` goes to their own reset synchronisers, whose
  recovery the view turns into a 2.8 ns setup at the pin: flat timing
  (``runs/excerpts/flat_timing_summary.rst``) finds that port at +2.20 ns,
  and the top's own worst at -1.28 ns (``u_loop/values[43]``, fed from a
  port cluster's dump register across the spine).
- electrical: five pins over the slew limit (2.62 ns against 2.51) and 13
  over the capacitance limit (346 fF against 300) at the slow corner, all on
  nets that the ECO's second design-rule repair split with ``sg13g2_buf_1``
  (r12).
- routing, lvs, drc: one short of VSS with the north-edge pins ``reg_rst_n``
  (Metal2) and ``reg_rdata[11]`` (Metal4), and one Metal2 spacing error at
  (1222.26, 2797.10) um: the north-edge pins sit on the via stacks that join
  the TopMetal1 straps to the top row's Metal1 rail.
- equiv and rtl, item macros: the 12 ``scan_in`` pins of the three later
  partitions come from lockup latches, not from the previous partition's
  ``scan_out``. ``[[inserted]]`` takes ports only (an instance pin there is
  an error: "matches no port of the final netlist"), so the command cannot
  be told that these pins are rewired by scan. The partitions read
  ``scan_in`` only in shift; ``make scan-shift-bank`` flushes all five
  chains through them on the final netlist (PASS) and stands in.
- rtl, item registers: 42 registers of the loop's discriminator are
  undecided, with differences elsewhere.
- gatesim: every run of the bench fails on the synthesised and the final
  netlist. Each passes with every register starting at 1 (the workload run:
  BENCH PASS, 40 cycles a sample, 16 users), and fails at 4 ns with random
  starting states (seeds 1 to 3), at an assertion inside a partition
  (``mar_desp_correlators.sv``, ``mar_desp_update.sv``). Those assertions
  are guarded by a register that the reset clears; starting at 1, it
  enables them before the reset has reached the partition through the
  top's netlist. Read from the run logs only; not yet resolved.

ECO trial
=========

The ECO with its design-rule repair kept off the two smallest buffers and a
second setup repair (run at 6 threads on the routed database of r12, final
stage at 8) reached -0.29 ns on the resizer's estimate, but the final
extraction read -1.61 ns (TNS -62.1 ns) with 18 design-rule misses, worse
than the database signed off. It was not committed. At the top, the ECO's
estimate of the 1,300 to 1,650 rerouted nets is far from what they route
to, so the top's setup has to be won before routing: the dump paths from
the port clusters into the loop are the ones to place and pipeline-balance
first.
