=========================================
r18 Partition views against flat timing
=========================================

Timing views of the r17 partition (``build/mar_despreader/final.odb`` and
its SPEF, commit dcdf805) written again by variants of
``flow/views.tcl``, each corner in an openroad session of its own, and the
r17 top timed on them as its sign-off times it. Each variant was set
against flat timing of the same r17 layouts at every partition pin bit of
the four copies (``make abstract-check``, tolerance 0.010 ns). The layouts
were not changed.

Cause
=====

On r17 the views read better than flat at 3,794 of 4,904 bit checks, by up
to 0.224 ns in setup and 0.208 ns in hold, and by 5.87 ns at ``rst_n`` in
``shift``. Four runs took the input offset apart:

- The view written again from the r17 database was byte for byte the r17
  view. With every ``set_timing_derate`` set to 1.0 before
  ``write_timing_model`` the file was again identical, so the model leaves
  the constraints' 5% derates out.
- The check at ``u_desp_ne/elem_beat[37]`` is -0.849 ns in the view. Flat
  timing of the same path gives 0.428 ns from the pin to the register's D
  pin, 0.414 ns of setup and 1.567 ns of early clock insertion, which is a
  check of -0.725 ns. The nominal data delay and insertion explain 0.102 ns
  of the 0.124 ns. The top derates the view's delay arcs, as it derates its
  own cells, but never a check, so every input lost the derate on the
  partition's insertion and on its first cells.
- The same view with 0.12 ns at the data pins and 0.113 ns at ``clk``
  (the slews that the top gives at the slow corner) moved that check by
  only 8 ps: the slower data edge costs about as much as the later clock
  gains. At ``upd_data``, driven at up to 0.34 ns, the data slew alone was
  0.18 ns.
- At the outputs the 0.06 ns is the clock slew at ``clk``: the
  clock-to-output arcs are 0.063 ns longer at 0.113 ns than at the ideal
  edge that the views were written with.

``rst_n`` in ``shift`` is of another kind. With ``test_mode`` at 1 the top
drives ``rst_n`` from its port through the reset bypass to every clear pin,
under a bound that ignores clock latency, and the views were written with
``test_mode`` at 0.

Fix
===

``flow/views.tcl`` now writes one model a clock slew at ``clk`` (0.02,
0.12, 0.25 and 0.40 ns) and measures every input check from the session's
slack, with the constraints' derates and without clock uncertainty, at
four data slews for each clock slew and at both values of ``test_mode``.
``scripts/view_tables.py`` merges them into one view: checks as tables over
clock and data slew, conditional on ``test_mode`` where the two differ
(``rst_n`` and ``scan_en``), and clock-to-output arcs as tables over clock
slew and load. Two details were found on the way:

- The top times its clock buffer into the view's pin as a lumped load of
  the whole internal net, which gives the arrival that flat timing has at
  the first buffer inside, and the partition session counts that wire
  again: 7 ps to ``delaybuf_30_clk`` and 14 ps to ``clkbuf_0_clk`` at the
  slow corner. The output arcs take the earliest arrival back and each
  setup check the latest.
- ``write_timing_model`` gave clock-to-output arcs 34 ps longer when it ran
  after a timing query in the same session, so the models are written
  first.

The scalar insertion delay that the top's clock trunk balances against is
taken at 0.12 ns, 1.797 ns at the slow corner against 1.740 ns before. The
top's flow SDC holds the partitions' ``test_mode`` pins at 0, so that its
repair works on the functional reset checks.

Results
=======

``make abstract-check`` on the r17 layouts, worst view slack over every bit
and copy in ``func``, views / flat, ns (the last variant of the views;
``shift`` reads the same except at ``rst_n``):

==============  =========================  =========================  =========================
Port            Setup slow                 Hold slow                  Hold fast
==============  =========================  =========================  =========================
``elem_beat``   r17 4.042 / 3.918          r17 1.079 / 0.979          r17 0.337 / 0.302
                now 3.915 / 3.918          now 0.969 / 0.979          now 0.295 / 0.302
``upd_data``    r17 3.983 / 3.826          r17 0.588 / 0.494          r17 0.170 / 0.138
                now 3.822 / 3.826          now 0.485 / 0.494          now 0.132 / 0.138
``scan_in``     r17 0.699 / 0.604          r17 0.593 / 0.411          r17 0.163 / 0.106
                now 0.602 / 0.604          now 0.474 / 0.485          now 0.120 / 0.127
``rst_n``       r17 2.491 / 2.364          not checked                not checked
                now 2.361 / 2.364          now 2.769 / 2.781          now 0.875 / 0.882
``dump_data``   r17 4.352 / 4.293          r17 0.597 / 0.644          r17 0.189 / 0.197
                now 4.293 / 4.293          now 0.648 / 0.644          now 0.198 / 0.197
``scan_out``    r17 1.869 / 1.816          r17 0.214 / 0.263          r17 0.053 / 0.062
                now 1.811 / 1.816          now 0.266 / 0.263          now 0.062 / 0.062
==============  =========================  =========================  =========================

The check passes at all 4,912 bit checks. The largest excess of a view over
flat at any bit is +0.007 ns (``u_desp_sw/dump_data[29]``, slow hold). The
8 checks of ``rst_n`` hold in ``shift`` are untimed on both sides.
``rst_n`` in ``shift`` read 36.578 / 30.717 ns on the r17 views, 32.301 ns
with the checks conditional on ``test_mode`` but the exceptions taken off in
both states, and 30.704 ns once the test-mode check kept the bound that
ignores latency.

Two faults of the check itself were found on the way and fixed in it:

- The top's port budgets count from the register nearest the mean clock
  arrival. In flat timing that mean includes the partitions' registers, so
  the chip's ``scan_in`` ports launched 0.073 ns earlier there than on the
  views, and ``u_desp_nw/scan_in`` failed by +0.063 ns. The flat side of the
  check now reads the constraints as the view session resolved them, which
  changes no other flat slack by more than 0.1 ps.
- In ``func`` the top drives ``rst_n`` from its reset synchroniser, so its
  removal check is timed, which the flat side had left out.

Not checked
===========

- The views were judged on the r17 top, whose clock trunk was balanced to
  the old insertion delay. The release build judges them on a top built
  against them.
- Flat timing reads the flow's fast SPEF, which gives up to 0.052 ns less
  hold at the partition inputs than the sign-off command's own extraction.
  Both sides of the check read the same file.
- The clock-to-output arcs are measured with ``test_mode`` at 0 only. In
  ``shift`` they read within 0.005 ns of flat timing.
- A data wire from a partition pin to its first cell is counted twice in
  the same way as the clock pin's, which is pessimistic for setup and
  optimistic for hold. It was 0.3 ps at ``elem_beat[37]`` and was not
  measured at every pin.
