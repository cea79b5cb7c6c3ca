r25: release build 1.4 from an empty build folder
=================================================

Release 1.4 (r24) was signed off at both levels, but its build had been
stopped and restarted, its top's recorded run and own checks were started
by hand, and the release bars, the power tables and ``make frame-window``
had not ended. This build repeats it from an empty build folder with
one make for the levels and their sign-off, followed by the release bars.

Build
-----

A clone of main at commit 2b99f1e was placed beside the checkout (so that
``lock`` is judged), with an empty build folder. Against r24's commit
c362d6c it differs in scripts and documents only: the reset crossing check
on a final netlist, the hand-off labels, the power comparison label and a
release target for each level. No flow stage input changed.

::

    make -j3 signoff SIGNOFF_FLAGS=--record THREADS=6
    make -j2 release THREADS=7
    make pictures

The flow ran at its 8 threads and each sign-off run at 6. The make started
at 20:41, built both levels by 22:14, and signed off the partition (PASS
at 22:10) while the top was routed. It stopped at 23:29 on the top's
recorded run, which failed one check (below), so the hand-off and the own
checks of ``signoff-checks`` did not start in it. They ran as one make
right after, on the same databases, with the sign-off targets held as
made::

    make -o signoff-despreader -o signoff-bank -o signoff-whole \
      -o signoff-despreader-whole -o signoff-bank-whole handoff signoff-checks

The release bars started at 23:29, beside those checks, and ended at
00:47 with status 0 (partition at 00:28).

Both layouts came out bit for bit as in r24 (SHA-256 of the GDS with its
header dates zeroed, ``scripts/gds_digest.py``):

.. list-table::
   :header-rows: 1

   * - Level
     - GDS digest
     - Final netlist
   * - partition
     - 9181c161, as r24
     - d9f8a78f, as r24
   * - top
     - beb5af75, as r24
     - 31c5acbe, as r24

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
   * - partition, ``signoff/mar_despreader.toml --record``
     - SIGNOFF PASS, 29 checks with ``lock``
     - +0.118
     - +0.047
     - 30.907 over the frames
   * - partition, ``signoff/mar_despreader_whole.toml --only power,lvs,placement,goals``
     - PARTIAL by design, 4 checks passed
     -
     -
     - 23.136 over the whole run
   * - top, ``signoff/mar_bank_whole.toml --only power,placement,bench,goals``
     - PARTIAL by design, 4 checks passed
     -
     -
     - 104.144 over the whole run
   * - top, ``signoff/mar_bank.toml --record``
     - SIGNOFF FAIL: 29 passed, ``rtl`` failed (below)
     - +0.056
     - +0.046
     - 136.686 over the frames
   * - top, ``signoff/mar_bank.toml --only rtl`` (4 threads, alone)
     - PARTIAL, ``rtl`` passed in 79 s
     -
     -
     -
   * - partition, ``signoff/mar_despreader.toml --release``
     - SIGNOFF PASS, 30 checks (``runs/excerpts/signoff_mar_despreader.txt``)
     - +0.118
     - +0.047
     - 30.907
   * - top, ``signoff/mar_bank.toml --release``
     - SIGNOFF PASS, 31 checks, ``rtl`` among them (``runs/excerpts/signoff_mar_bank.txt``)
     - +0.056
     - +0.046
     - 136.686

Every figure of every run equals r24's. The partition's recorded run wrote
the figures that ``runs/signoff.csv`` already held, and the top's failed
run recorded nothing, so the file is unchanged and its top rows are r24's.
The release bars compared this build's figures with them (``record``, 17
of 17 at the top).

The top's recorded run failed ``rtl`` on the same netlist and RTL that
passed it in r24::

    FAIL  rtl          6 of 7 items passed, 3732 s
            fail random: 2 differences from the RTL in 64 random runs of 20000 cycles:
            u_symbols.u_macro/A_DIN[29] in cycle 0, u_symbols.u_macro/A_DIN[30] in cycle 0

Bits 30 and 29 of the symbol word are constant zeros (interface
specification, Symbol link), so the symbol buffer's write data registers
``macro_write_data[30:29]`` load 0 on every write. They have no reset, as
none of the write data has, so their value before the first write is
undefined. Synthesis keeps both flops, with a tie cell on D, because the
constant comes from another module. In this run the check read the RTL a
second time with full optimization (folder ``rtl/read_slang-optimised``,
written 43 minutes into the check), which folds a register with a constant
D into that constant. The netlist's flops start from random values, so the
macro's data pins differ in cycle 0 and never after. The command states
that power-up state is not judged and that an X of the RTL matches either
value. In r24's recorded run, and alone (``signoff run -j 4
signoff/mar_bank.toml --only rtl``, 79 s, on this build's databases), the
check read the RTL without that step and passed, with 10 of 16,555 points
on random runs as in r24. Every figure of the failed run equals r24's
(90 figures in ``report.json``; only the rtl simulation time differs).

Own checks
----------

All ran in the same make (``signoff-checks``), on this build's databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-levels``
     - pass: utilization 51.9% and 41.6%, channels 37.80 um, the top's
       registers at partition ports within 0.296 ns of each partition's
       clock pin and insertion delay, IR drop 0.66% with both levels added
   * - ``make reset-crossing-netlist`` on the top's final netlist
     - 0 violations, 742 source bits, 6,047 endpoint bits
   * - ``make flat-timing``
     - PASS in both modes at both corners: top inside +0.056 ns,
       partitions +0.118 ns, worst hold +0.015 ns (fast, at the top's
       inputs)
   * - ``make flat-load-check``
     - the same load on the source and the resolved SDC
   * - ``make scan-shift-despreader``, ``make scan-shift-bank``
     - chains of 940, 940, 940 and 939 flops in the partition and of
       5,014, 5,014, 5,014, 5,009 and 85 at the top, each flushed
   * - ``make fourstate``, ``make latency-netlist``
     - 18 of 18 control outputs known after each reset; LATENCY PASS
   * - ``make abstract-check``
     - 4,912 bit checks within 0.010 ns
   * - ``make bank-wrapper-check``
     - 1,138 port checks within 2.9 ps (tolerance 5.0 ps)
   * - ``make resolved-sdc-check``
     - every endpoint equal in the 12 runs
   * - ``make frame-window``
     - the window found again on the 1.4 RTL: 1,965 samples, from 241,034.096
       to 823,565.880 ns, as expected
   * - ``make top-power`` (frames, whole run)
     - 13.060 mW over the frames (bound 14.214), 11.601 mW over the whole run
       (bound 12.656)
   * - ``make power-tables``, ``make power-compare``
     - written and compared with release 1.2; the tables of this build are
       ``doc/power/r25_*.rst`` (below)
   * - ``make handoff``
     - 43 files in the manifest

Power tables
------------

The tables in ``doc/power/r25_frames_despreader.rst`` and
``doc/power/r25_frames_bank.rst`` were written again from the same runs
with the label of the release and the SRAM reads and writes of ``make
power-macro-counts``, and compared with release 1.2 in
``doc/power/r25_compare_*.rst``. The units add up to 30.907 mW in the
partition and 136.682 mW at the top (the run's 136.686 mW less rounding).
The make of the own checks had labelled them "whole run", the default of
``make power-tables``, though its runs cover the frame window. The default
is now "frame window".

Reviews beside the build
------------------------

These ran on the r24 databases and RTL, which the digests above show to be
this build's.

- ``--seed 2`` mutant draw. The partition catches 27 of 30 and 17 of 20 in
  control (passes the bar), the top 20 of 30 and 16 of 20, which fails the
  bar of 85% over all modules. Both are release 1.3's counts in that draw.
  The top's ten survivors are in the data path of the loop and queues and in
  partition logic that the top's bench reaches only through its ports (for
  example ``u_loop.queue_take[0]`` stuck at 1, a queue entry's write pointer
  compare stuck at 0, ``u_desp_sw.u_sequencer.frame_active`` stuck at 1). No
  test was written for them in this release.
- Stricter antenna deck (the kit's ``antenna.drc`` with diodes not counted
  as protection where only a higher metal joins them), on the top's GDS in
  24 minutes: one net is over the limit, at a cumulative Metal2 ratio of
  201.0 against 200, on the inputs of a scan flop of partition 2's queue
  (``g_entry[1].stamp_entry[5]``, at 990, 2443 um). Up to 220 may stand,
  so nothing was changed.
- ``duplicates --change --base 22de47a`` lists 44 pairs. The largest are
  the bad inputs in ``tests/cases/``, which are copies of release 1.3's
  assembly and register port by design, and the unit bench's port lists.
  Within the project's own code it lists the bench's two beat drivers
  (``send_period`` and ``send_beats``, 9 lines) and the RTL and netlist
  readers of ``scripts/reset_crossing.py`` (7 lines). Neither was merged.

Open
----

- The top's recorded run of this build failed ``rtl`` on a difference in
  cycle 0 only, which the same check on the same databases passed three
  times (r24's recorded run, alone, and in the release bars). It was not
  listed as pending, since the release bars passed, and the check was not
  run again under the recorded run's load to learn how often it takes the
  optimized read.
- The top's rows of ``runs/signoff.csv`` are r24's recorded run, whose
  figures this build repeats exactly.
- The hand-off and the own checks ran in a make of their own after the
  recorded runs, because the top's failed run stopped the first make.
- The ``--seed 2`` draw fails the bar at the top (20 of 30), as in release
  1.3. No test was written for its ten survivors.
- Hold at the ``fe_first`` input is +0.015 ns flat at the fast corner.
- One net needs the route stage's fifth antenna round, cause not traced.
