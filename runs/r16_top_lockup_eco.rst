==================================
r16 Top ECO at the lockup latches
==================================

The ECO stage again on the r15 route (``flow/eco.tcl`` with commit 17fb381,
23:51 to 00:18, 8 threads), then final and GDS (00:19 to 00:21), and on
that layout ``signoff run -j 10 signoff/mar_bank.toml --record`` (from
00:28), ``make flat-timing``, ``make abstract-ports`` and ``make
check-levels``.

Cause and fix
=============

The sign-off of r15 missed setup by 0.088 ns at ``u_desp_ne/scan_in[0]``
in ``func``, and flat timing by 0.185 ns there. The lockup latch
``scan_lockup_4`` (``sg13g2_dllrq_1``, the kit's only size) drove the wire
to the partition pin itself::

    scan_lockup_4/GATE_N                          7.590
    scan_lockup_4/Q (sg13g2_dllrq_1)  159.6 fF     8.649   slew 1.007 ns
    wire8681/X (sg13g2_buf_16)                    9.099
    u_desp_ne/scan_in[0]                          9.395   slack -0.088

The ECO now puts a ``sg13g2_buf_8`` beside every lockup latch output (19).
The rest of the ECO is as in r15: seven capture registers of the loop's
code filter and write path clocked later by their own delay cell, 28 hold
buffers, 146 nets routed again, detailed routing clean after four passes,
no antenna violation.

Results
=======

================================  ===========  ===========
Check                             r15          r16
================================  ===========  ===========
Sign-off setup, func, slow        -0.088 ns    see below
Flat, top inside, setup slow      +0.089 ns    +0.094 ns
Flat, into u_desp_ne, setup slow  -0.185 ns    +0.505 ns
Flat, into u_desp_sw, setup slow  -0.006 ns    +0.869 ns
Flat, partitions inside           +0.129 ns    +0.129 ns
Flat, worst hold, fast            +0.016 ns    +0.014 ns
================================  ===========  ===========

``make flat-timing`` passes in both modes at both corners (summary in
``runs/excerpts/flat_timing_summary.rst``).

The stricter antenna deck of the closing notes (``antenna.drc`` with a
driver counted only through its diode, run in KLayout on the top's GDS,
00:21 to 00:36) marks 72 shapes on six nets, the worst at a cumulative
ratio of 236.6 near (1200, 2200) um, the next five between 200.4 and
210.0. The allowance there is 220, so one net stands over it; sign-off's
own antenna check passes. The net was not yet traced to its cells.
