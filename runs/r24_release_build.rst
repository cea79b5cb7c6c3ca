r24: release build 1.4
======================

Release 1.4 repairs two defects of the top's RTL and is built again from
the RTL at both levels. The partition's RTL is unchanged, and its layout
came out bit for bit the same as in the development build beside it.

Sample assembly after a phase slip
----------------------------------

With two sample buffers, a front end whose phase slipped later against the
frame timing kept a complete sample waiting about 39 cycles while the other
buffer was broadcast, so the next ``fe_first`` found no free buffer. The
unit then alternated between a zero frame (``UNDERRUN``) and a dropped
sample (``OVERRUN``) for as long as the front end ran. A buffer is held from
the first beat of its sample to the end of the frame that shows it: up to
39 cycles of beats, 41 cycles of waiting (two of them the pipeline from the
last beat to the frame start) and 40 cycles of broadcast, 120 cycles in
all, while a new sample starts every 40 cycles. The assembly now holds
three samples, and completion order is kept by three order bits. The
sweep below and the reading of the edges (specification, Sample assembly)
show that no phase and no spread of the beats reaches a fourth.

The first version of the three-buffer RTL set the order bits the wrong way
round, so that of two waiting samples the newer went out first. A unit
bench written for the documents found it before any layout was judged; the
project's bench sends zero samples and cannot see the order, and the new
sweep (``make test-assembly``) checks it with distinct sample data.

.. list-table:: Front-end checks
   :header-rows: 1

   * - Check
     - Release 1.3 RTL
     - Release 1.4 RTL
   * - ``make test-assembly`` (62 beat patterns, slips of 1 to 39 cycles, 40 overrun runs)
     - 1,507 of 2,458 runs break the rule (``make test-assembly-bad``)
     - 2,458 pass
   * - bench run ``front_end``, slip cases (consecutive beats slipped by 5, 6 and 7 cycles, beats over 33 and 39 cycles slipped by 26 and 5)
     - 32 errors, 5 or 6 in every case
     - 0 errors in every case

The existing ``front_end`` case of one extra sample in a period expected
``OVERRUN``. The third buffer holds that sample, so the case now sends two
extra samples, the second of junk data that must never reach a broadcast.
The slip cases run inside ``front_end``: a first version as a run of its own
made 13 bench runs, and the sign-off command allows 12 (``design`` check,
``bench/runs: 13 runs (at most 12)``, in the first recorded partition run of
this build).

Core reset and the register port
--------------------------------

The core reset had a synchronized copy on ``reg_clk`` that cleared the
register port's acknowledge and busy synchronizers asynchronously. Their
outputs reach ``take`` and ``finish``, which drive ``request``, ``reg_ack``
and the enables of two clock gates, all of the ``reg_rst_n`` domain. A core
reset falling near a ``reg_clk`` edge during an acknowledge could leave
``request`` and ``reg_ack`` inconsistent, so that an access was performed
twice and the next one lost. The two synchronizers now have no reset and
the copy is gone. The core clears its acknowledge and busy flag at once,
and the front end sees them fall two ``reg_clk`` edges later.

``make reset-crossing`` checks the RTL, and ``make reset-crossing-netlist``
the top's final netlist, for any flop cleared by one domain's reset that
reaches a flop's data input, a clock gate enable or a macro input of the
other domain through logic alone, the first stage of a synchronizer
excepted.

.. list-table:: Reset crossing check
   :header-rows: 1

   * - Input
     - Result
   * - release 1.3 RTL
     - 6 violations: ``u_ack_sync`` and ``u_busy_sync`` at ``request`` and
       ``reg_ack`` and at the enables of ``u_hold_gate`` and ``u_read_gate``
   * - release 1.3 register port in a small top (``make reset-crossing-bad``)
     - the same 6
   * - release 1.4 RTL
     - 0 violations, 763 source bits, 5,988 endpoint bits
   * - release 1.4 final netlist of this build
     - 0 violations, 742 source bits, 6,047 endpoint bits

Run on the development build's final netlist, the netlist form first
crashed on a delay cell (``sg13g2_dlygate*`` taken for a latch) and then
reported the three synchronizer inputs, since in a flat netlist the first
stage is known by its instance path only and its output also feeds the
scan chain through a hold buffer. Both were fixed in the script.

Layout
------

The third buffer adds 256 data flops and their select: the top's cells
after scan are 491,436 um2, 41.6% of the spine and channels, over the 40%
that the floorplan script planned. The outline is fixed, so the plan is now
42% (floorplan notes).

In the first top of the development build, one net kept its antenna
violation through the three rounds of repair after detailed routing:
``dump_beat[91]``, a 950 um Metal4 run from partition 1's cluster register
to a fanout buffer beside the queues, at a ratio of 726 against 200. Each
round placed one diode and the ratio did not change. The route stage now
allows five rounds, and the net was clean after the fifth, in the
development build and in the release build alike. Why the diodes of the
second to fourth rounds left the ratio unchanged was not traced.

Build
-----

The build ran in a clone of main placed beside the checkout (so that
``lock`` is judged), with an empty build folder, at 8 flow threads.

- At commit 664833c, ``make signoff-despreader signoff-despreader-whole
  SIGNOFF_FLAGS=--record`` built the partition from its RTL. Its recorded
  sign-off run failed ``design`` on the thirteenth bench run and was
  stopped. The development build in the checkout had built the same
  partition stages from the same inputs, with the same final database and
  netlist (SHA-256 9f520358 and d9f8a78f).
- At commit c362d6c (bench of 12 runs) ``make -j2 signoff
  SIGNOFF_FLAGS=--record THREADS=8`` found every partition stage up to date
  by content and started both partition sign-off runs, which took both job
  slots, so the top waited. It was stopped after the top's synthesis and
  started again as ``make -j3 signoff SIGNOFF_FLAGS=--record THREADS=4
  FLOW_THREADS=8``, which built the top while the partition was signed off.
  Commit 9a4ca03 (the reset crossing script only, no flow stage input) was
  pulled into the clone before the own checks.
- Once the partition's recorded run had passed, the make was stopped and the
  top's recorded run was started by hand with ``signoff run -j 10
  signoff/mar_bank.toml --record``, beside the partition's release bars
  (``--release``, 4 threads). The own checks ran by hand on the clone's
  databases, each as its make target.

The top's placement and clock tree came out byte-identical to the
development build's, but its database after global routing did not. Both
builds then needed the same five antenna rounds on the same net.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
   * - partition, first ``--record`` run (commit 664833c)
     - stopped after ``design`` failed: 13 bench runs, at most 12
     -
     -
     -
   * - partition, ``signoff/mar_despreader.toml --record``
     - SIGNOFF PASS, 29 checks with ``lock`` (``runs/excerpts/signoff_mar_despreader.txt``)
     - +0.118
     - +0.047
     - 30.907 over the frames
   * - partition, ``signoff/mar_despreader_whole.toml --only power,lvs,placement,goals``
     - PARTIAL by design, 4 checks passed
     -
     -
     - 23.136 over the whole run
   * - top, ``signoff/mar_bank_whole.toml --only power,placement,bench,goals``
     - PARTIAL by design, 4 checks passed (goals: power, die area, cycles per sample 40, users 16)
     -
     -
     - 104.144 over the whole run (1.3: 103.080)
   * - top, ``signoff/mar_bank.toml --record``
     - SIGNOFF PASS, 30 checks with ``lock`` (``runs/excerpts/signoff_mar_bank.txt``)
     - +0.056
     - +0.046
     - 136.686 over the frames (1.3: 135.506)

Every figure that the partition's recorded run wrote into
``runs/signoff.csv`` equals release 1.3's, so the file did not change. Its
mutants (28 of 30, 20 of 20 in control) and coverage (99.7% of lines,
93.0% of branches) are release 1.3's as well, since the partition's bench
runs the top's RTL beside the partition's netlist and the new slip cases
reach no new partition code.

The top's recorded run: clock slew 93 ps (1.3: 141), port registers within
0.37 ns of the mean (1.3: 0.43), IR drop 0.58%, DRC and LVS clean, bench
16 of 16, gate-level 24 of 24, mutants 30 of 30 and 18 of 20 in control,
coverage 99.4% of lines and 94.8% of branches, 25,089 synthesized cells
(1.3: 24,575). Its figures replace release 1.3's top rows in
``runs/signoff.csv``. The bank's power over the frames is 136.686 mW, 0.9%
above release 1.3 and 8.8% under the target of 149.903 mW. The bank less its four partitions draws
11.602 mW over the whole run, against 10.538 mW in release 1.3: the third
buffer's flops, clock gates and select.

Own checks
----------

Run by hand in the clone on the final databases of the build, each as its
make target:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make reset-crossing-netlist`` on the top's final netlist
     - 0 violations, 742 source bits, 6,047 endpoint bits
   * - ``make flat-timing``
     - PASS in both modes at both corners: top inside +0.056 ns, partitions
       +0.118 ns, worst hold +0.015 ns (fast, ``fe_first`` into
       ``u_assembly/beat_first``; 1.3: +0.018 ns at the top's inputs)
   * - ``make flat-load-check``
     - PASS: the same load on the source and the resolved SDC
   * - ``make scan-shift-despreader``, ``make scan-shift-bank``
     - PASS: chains of 940, 940, 940 and 939 flops in the partition, and of
       5,014, 5,014, 5,014, 5,009 and 85 at the top (1.3: 4,949, 4,949,
       4,949, 4,944 and 87), each flushed
   * - ``make fourstate``
     - PASS, 18 of 18 control outputs known after each reset
   * - ``make latency-netlist``
     - PASS
   * - ``make handoff``
     - 43 files in the manifest
   * - ``make abstract-check``, ``make resolved-sdc-check``, ``make frame-window``
     - PASS: 4,912 bit checks within 0.010 ns; every endpoint equal in the 12 runs; ``frame-window`` had not ended

``top-power``, ``check-levels`` and ``bank-wrapper-check`` were started
after the top's recorded run and passed: the top's own power over the frames is 13.060 mW against the bound of 14.214 mW (1.3: 11.879), IR drop 0.66% with both levels added, top port registers within 0.436 ns of a pair, and the bank's views within 2.9 ps of sign-off at all 1,138 port checks. ``power-tables`` and
``power-compare`` were not run, and neither were the release bars of ``make
release`` on the top; the partition's release bars were still running.

Open
----

- The release bars of both levels, the power tables and ``make
  frame-window`` had not ended, so release 1.4 is not declared. The build
  was not one uninterrupted make (Build above).
- The route stage needed its fifth antenna round for one net in both
  builds. The cause of the four rounds without effect was not traced, and a
  layout change that lengthens that net again can exhaust the rounds.
- Hold at the ``fe_first`` input is +0.015 ns flat at the fast corner, the
  thinnest margin of the top.
- The project's bench sends zero samples in ``front_end`` and cannot see the
  order of the samples; only ``make test-assembly`` checks it. The bench
  clears STATUS two or three frames after a slip's zero frame, so a second
  zero frame right after the first would be hidden there, and the sweep
  counts every one.
- The netlist form of the reset crossing check has no committed bad input.
  It was seen to report the six violations on release 1.3's synthesized
  netlist, run once by hand.
- The specification does not parse cleanly as reStructuredText: the rotator
  table's list-table, three subsection underlines of the Release 1.3
  section and four ``|`` formulas (docutils, run once by hand).
- Not run on 1.4: the ``--seed 2`` mutant draw, the stricter antenna deck,
  ``make test-proofs-partition`` (the partition's RTL is unchanged, so it
  still fails as listed for 1.3).
