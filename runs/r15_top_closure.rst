===============================
r15 Top on the revised views
===============================

``make final-bank`` from synthesis on the r14 partition views (commits
843ab40 to 6a7412f for synthesis to the route, 22:15 to 22:58; ECO and GDS
on commits 02cfbb9 to 4a7393e, three attempts, the last 23:31 to 23:40;
8 threads), then ``signoff run -j 8 signoff/mar_bank.toml --record`` from
23:47 and ``make flat-timing`` and ``make abstract-ports`` on its layout.

What changed since r13
======================

- Views with the functional reset arc and ``max_transition 0.40`` on
  every input, and antenna figures in the LEF (r14).
- Wire capacitance fitted per layer to the extraction of r13
  (``flow/wire_rc.tcl``): Metal5 0.229 fF/um against the platform's 0.086.
- Gated branches and leaves balanced after the trunk: 292 delay cells,
  clock-pin arrivals 3.47 to 3.91 ns at the slow corner on the placement
  estimate, but for two registers at 4.10 ns behind a repeated leaf net
  (spread 0.97 ns in r11).
- Ties shared (5,223 to 802), north-edge pins moved clear of the grid (5 of
  95), the outline fixed at 2372.64 x 2797.20 um (40.1% of the spine and
  channels).
- ECO: setup repair without buffer removal and no design-rule repair after
  it, hold margin 0.05 ns, useful skew at failing captures.

Stages
======

===========================================  ==============  ==========
Stage                                        Setup (ns)      Hold (ns)
===========================================  ==============  ==========
Placement, ideal clocks                      -0.30           not judged
After the tree, before / after repair        -4.00 / -0.26   +0.05
Global route, before / after repair          -0.82 / -0.28   +0.05
Routed, extracted (before the ECO)           -0.13           +0.02
Sign-off of the ECO's result                 -0.088          positive
===========================================  ==============  ==========

Global routing closed with no overflow; detailed routing ended with no
violation and 131 diodes; 3.21 m of wire. Against extracted wires the
routed top read -0.13 ns (TNS -0.22 ns, 3 endpoints), where r12 read -0.96
ns (TNS -32.1 ns): the estimate now carries the extracted capacitance.

ECO attempts
============

1. Stopped in the incremental global route with GRT-0232 (congestion too
   high), no report written. The flow's plain detailed placement had moved
   unchanged cells up to 65 um in the loop band, and about 300 nets were
   routed again.
2. With ``-allow_congestion`` on that route, detailed routing ended clean
   but had three antenna violations, and the second detailed route of the
   antenna round stopped on DRT-0352 (input route guides are congested).
   Moving the diodes ahead of the first detailed route made that one stop
   the same way.
3. Unchanged cells locked during legalization (425 um of displacement in
   all, 108 nets routed again) and one antenna repair a round: the route
   ended clean with no antenna violation. Seven capture registers of the
   loop's code filter and write path were clocked later by their own delay
   cell; two integrator registers were left, since their own paths had no
   slack to give.

Sign-off and flat timing
========================

The full run found one setup miss, in ``func``::

    fail setup/func/slow_1p08V_125C: -0.087856 ns, scan_lockup_4/Q to u_desp_ne/scan_in[0];
      1 of 10444 endpoints miss

The lockup latch (``sg13g2_dllrq_1``) drives 0.16 pF to the partition pin
at 1.0 ns of slew. Electrical limits, clocks, crossings, equivalence and
antennas passed, and LVS and routing found no short: the pending rows for
the design rules and for the north-edge shorts no longer match anything.
The run was left to finish for its other checks while the next ECO was
made (r16).

``make flat-timing`` on this layout: the top inside +0.089 ns setup (r13:
-1.283 ns, the dump paths into the loop), inputs +0.016 ns hold at the fast
corner (r13: -0.008 ns), the partitions inside +0.129 ns. It failed on the
same scan inputs, -0.185 ns at ``u_desp_ne`` and -0.006 ns at ``u_desp_sw``.
