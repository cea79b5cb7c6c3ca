=======================================
r14 Partition on the revised budgets
=======================================

``make final-despreader abstract-despreader`` from synthesis on the revised
port budgets and the flow changes of this round (commits 843ab40 to
101e906, 21:46 to 22:14, 8 threads), then ``signoff run
signoff/mar_despreader.toml --record`` twice (22:15 to 22:50 and from
22:51).

What changed
============

- Port budgets revised once from the top's measured shares in flat timing
  on r13 (``make port-shares``, ``runs/excerpts/port_shares_r13.rst``), with
  0.30 ns of setup margin and 0.05 ns of hold margin. The rule and the table
  are in the integration notes, section Port budgets.
- Wire parasitics by corner (``flow/wire_rc.tcl``). The fit for the
  partition is close to the platform's values (the estimate read 359.6 pF
  against 359.2 pF extracted on nets over 20 fF in r09), so its placement
  and repair hardly moved. The top's fit differs by a fifth.
- Views written with ``test_mode`` held at 0. The setup at ``rst_n`` is now
  the synchroniser's own: -1.001 ns slow, -0.648 ns typical, -0.452 ns
  fast, against 2.799 ns in r13, where the test-mode bypass made the whole
  reset tree the pin's arc. Every input carries ``max_transition 0.40``,
  and the LEF carries antenna figures on all 208 signal pins.
- Ties shared: 3,412 tie cells to 552, at most 8 pins within 50 um each.
- Outline fixed at 923.04 x 1379.70 um. The cells fill 51.9% of the core,
  under the planned 52%.

Results
=======

==========================  ==============  ==========
Stage                       Setup (ns)      Hold (ns)
==========================  ==============  ==========
Placement (ideal clocks)    -0.01           not judged
After the tree              +0.17           +0.04
Global route, repaired      -0.00           +0.05
ECO, extracted, before      -0.05           +0.02
ECO, repaired estimate      +0.11           +0.04
Sign-off, slow / fast       +0.123          +0.053
==========================  ==============  ==========

View insertion delay, min to max: 1.284 to 1.740 ns slow, 0.812 to 1.085
ns typical, 0.538 to 0.714 ns fast.

The first sign-off run ended SIGNOFF FAIL with 28 checks passed and one
failed::

    FAIL  sdc  19 of 20 items passed
      fail input_delay/shift: elem_beat[0], elem_beat[10], elem_beat[11] and 63 more:
      [0.1, 20] ns against the mean clock arrival (min at most 0, max at least 20)

The revised minimum of 0.10 ns on ``elem_*`` holds in shift too, while the
configuration's shift entry still asked for a minimum of at most 0. The
configuration now lists ``elem_*`` in shift with that minimum, and the full
run was started again on the same layout (22:51 to 23:20)::

    PASS  sdc          20 of 20 items passed
    figures: synth_cells=28610 die_area_um2=1.2735e+06 cell_area_um2=5.2199e+05
      power_mw=33.752 period_ns=7.407 setup_slack_ns=0.1229 hold_slack_ns=0.053007
    SIGNOFF PASS mar_despreader: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC, LVS, antennas, equivalence, gate-level simulation (24 of 24),
coverage, mutants, power (33.8 mW) and IR drop passed in both runs. The
figures are recorded in ``runs/signoff.csv``. Against r09 the setup slack
rose from +0.022 to +0.123 ns, the cell area fell from 543,435 um2 to
521,987 um2 (the 2,860 ties that are no longer placed take about 16,000
um2 of it), and the wire from 1.79 m to 1.70 m.
