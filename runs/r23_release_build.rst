r23: release build 1.3
======================

Release 1.3 was built from the RTL at both levels in a clone of main placed
beside the checkout (so that ``lock`` is judged in every run), with an empty
build folder, at 8 threads. The clone started at commit 2535cc2 (the RTL of
release 1.3). Commits that landed while it ran were pulled into it, and make
reran only the stages whose inputs changed by content: the partition from
its clock tree on (1975726, the tree's buf_8 branches and the split of wide
clock nets), and the top from its clock tree on (4602529, the long clock net
repair) and again from its ECO stage (22de47a, buffers on heavy SRAM
outputs). No later commit changes an input of a flow stage.

``make -j2 signoff SIGNOFF_FLAGS=--record`` built the partition and signed
it off, then stopped on the partition's whole-run power run, whose goals
bound the die area that only the placement check measures (fixed in
``mk/signoff.mk``). The rest of the recipe then ran target by target:
``make final-bank``, the sign-off runs of ``mk/signoff.mk`` with the same
arguments, the hand-off and each own check of ``signoff-checks``, and the
release bars of ``make release`` (the top's beside the end of its recording
run, compared with the figures that run recorded). The partition's final
stage and its slow view were rerun once more on the same ECO database,
after file dates in the clone had been set back by hand: its netlist, LEF
and Liberty came out byte-identical and its SPEFs differed only in their
date lines, so the SPEFs were restored from the hand-off copies and the GDS
was not rewritten.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power over the frames (mW)
   * - partition, ``signoff/mar_despreader.toml --record``
     - SIGNOFF PASS, 29 checks
     - +0.118
     - +0.047
     - 30.907
   * - partition, release bars
     - SIGNOFF PASS, 30 checks
     - +0.118
     - +0.047
     - 30.907
   * - top, first run (before the SRAM output buffers)
     - SIGNOFF FAIL: electrical, ``u_loop_state/u_macro/A_DOUT[52]`` at 76.3 fF against 64 fF
     - +0.008
     - +0.047
     - 135.506
   * - top, ``signoff/mar_bank.toml --record``
     - SIGNOFF PASS, 30 checks
     - +0.014
     - +0.047
     - 135.506
   * - top, release bars
     - SIGNOFF PASS, 31 checks
     -
     -
     -

The first top run failed only on one SRAM output pin. The router had taken
the net from the loop state macro's ``A_DOUT[52]`` to the repeater 23 um
away on a detour (72.7 fF in the flow's own extraction), and no repair
buffers a macro's output. The top's ECO stage now puts a buf_4 beside every
SRAM output whose net is above 0.055 pF: four outputs of the loop state
macro (56.1 to 76.4 fF).

Power
-----

.. list-table:: Power against release 1.2 (mW)
   :header-rows: 1

   * - Figure
     - 1.2 (r22)
     - 1.3
     - Change
   * - bank over the frames
     - 176.356
     - 135.506
     - -23.2%
   * - bank over the whole run
     - 147.578
     - 103.080
     - -30.2%
   * - partition over the frames
     - 40.536
     - 30.907
     - -23.8%
   * - partition over the whole run
     - 33.731
     - 23.136
     - -31.4%
   * - top's own power over the frames
     - 14.214
     - 11.879
     - -16.4%
   * - top's own power over the whole run
     - 12.656
     - 10.538
     - -16.7%

The target was a bank power over the frames of at most 149.903 mW.

Saving by change
----------------

The partition's power by unit over the frames against release 1.2 (``make
power-compare``, ``doc/power/r23_frames_despreader.rst``). A unit's figure
holds its flops and logic; the clock buffers of every unit are in the clock
tree row, which also holds the tree built for power. The estimates of the
plan (r22) include a tree share of 3.0 uW a gated sink, so a unit's
measured change is to be set against the flop part of its estimate.

.. list-table:: Partition over the frames (mW)
   :header-rows: 1

   * - Unit (plan changes)
     - Estimate, flops and tree share
     - 1.2
     - 1.3
     - Measured change
   * - writer (1, 11)
     - 1.71
     - 1.787
     - 0.653
     - -1.134
   * - rotator (2)
     - 1.11
     - 2.030
     - 1.415
     - -0.615
   * - NCO rate buffer (3)
     - 0.90
     - 3.293
     - 2.724
     - -0.569
   * - dump scaler (4)
     - 0.73
     - 0.784
     - 0.346
     - -0.438
   * - weight port data (5)
     - 0.82
     - 9.879
     - 9.365
     - -0.514
   * - lanes (6, 9)
     - 1.01
     - 7.090
     - 6.706
     - -0.384
   * - register request (7)
     - 0.56
     - 0.712
     - 0.309
     - -0.403
   * - sign snapshot (8)
     - 0.43
     - 0.486
     - 0.241
     - -0.245
   * - correlator records (10)
     - 0.20
     - 1.387
     - 1.252
     - -0.135
   * - clock tree (every gate, and the tree for power)
     - 2.78 in the rows above, and 4.1 at the tree stage (r22)
     - 9.596
     - 4.430
     - -5.166
   * - hold buffers added by repair
     -
     - 0.084
     - 0.118
     - +0.034
   * - all units
     - 7.46 and 4.1
     - 40.536
     - 30.907
     - -9.629

The lanes saved least against their estimate: their stage gates are open
in 8 of 10 frame cycles, as the plan said, and their products still toggle.
The writer and the register request path, idle in the workload, came out
at their flop estimates.

.. list-table:: Top's own power over the frames (mW)
   :header-rows: 1

   * - Unit (plan changes)
     - Estimate
     - 1.2
     - 1.3
     - Measured change
   * - loop with its state macros (13, write pins cleared while idle)
     - 0.46
     - 1.646
     - 0.988
     - -0.658
   * - symbol control and buffer (12, output entries)
     - 0.80
     - 0.991
     - 0.448
     - -0.543
   * - clock tree (buf_4 leaves, no dummy loads, buf_8 trunk)
     - 0.55 at the tree stage (r22)
     - 6.460
     - 5.377
     - -1.083
   * - repair and port buffers
     -
     - 2.105
     - 2.012
     - -0.093
   * - top's own power
     - 1.81
     - 14.214
     - 11.879
     - -2.335

Worst paths that moved
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2 (r21)
     - Release 1.3 (r23)
   * - partition, setup, slow
     - +0.122 ns, ``scan_in[0]`` to ``u_correlators/accumulator[168]``
     - +0.118 ns, ``u_rotator/rotated_i[0]`` to
       ``u_correlators/dump_value[131]``: ``rotated_i`` now launches from its
       own gated clock (change 2), later than the free clock
   * - partition, hold, fast
     - +0.043 ns, ``scan_in[3]`` to ``u_rotator/quadrature_product[38]``
     - +0.047 ns, ``upd_data[5]`` to ``update_data[5]``
   * - top, setup, slow
     - +0.085 ns, ``g_partition[1].u_queue/occupied`` to ``u_loop/first_values[11]``
     - +0.014 ns, ``u_registers/target[1]`` to ``u_registers/answer[12]``:
       the register block's read multiplexer, whose logic 1.3 does not
       change, under the new clock tree (the launch and capture clock
       arrivals were not compared with 1.2's)
   * - top, hold, fast
     - +0.039 ns
     - +0.047 ns, ``g_partition[1].u_queue/head_fields[14]`` to
       ``g_entry[3].second_entry[2]`` (scan data)

The top's worst setup path lost 71 ps and its clock slew and port register
spread came closer to their limits (141 ps of 150, 0.43 ns of 0.5). Both
still pass, and flat timing across both levels gives +0.014 ns inside the
top and +0.118 ns inside the partitions, with hold +0.018 ns at the top's
inputs.

Own checks on the release layouts
---------------------------------

All pass: ``make check-levels`` (IR drop 0.08% and 0.50%, 0.58% added),
``make flat-timing``, ``make flat-load-check`` (1,609 values equal),
``make scan-shift-despreader`` and ``scan-shift-bank`` (chains 940, 940,
940, 939 and 4,949, 4,949, 4,949, 4,944, 87), ``make fourstate`` (18 of 18),
``make latency-netlist`` (11 cycles), ``make abstract-check`` (4,912 bit
checks), ``make bank-wrapper-check`` (1,138 port checks within 2.8 ps),
``make resolved-sdc-check`` (12 runs, every endpoint equal), ``make
frame-window`` (the same window on the 1.3 RTL), ``make top-power`` over
the frames and over the whole run, ``make power-tables`` and ``make
power-compare``. CI was rehearsed on a clean clone with an empty HOME at 4
threads and two targets at a time: 33 minutes, exit 0.

Mutants
-------

With the default draw the partition catches 28 of 30 and 20 of 20 in
control, and the top 30 of 30 and 18 of 20. With ``--seed 2`` (on the RTL in
the working checkout, before the release build) the partition catches 27 of
30 and 17 of 20, and the top 20 of 30 and 16 of 20; the 1.2 RTL catches 22
of 30 in that draw, so it fails the bar on both releases.

.. list-table:: Survivors of the default draw
   :header-rows: 1

   * - Level
     - Mutant
     - Answer
   * - partition
     - ``rtl/mar_sram_256x48.sv:14``, the weight wrapper's ``read`` stuck at 1
     - also a survivor of 1.2; proved to change no output by ``make
       test-proofs`` (weights proof)
   * - partition
     - ``rtl/mar_desp_writer.sv:159``, ``pending_error[6]`` stuck at 0
     - the draw moved here because the writer's block was split; the bench
       never drives that error bit of local user 3, so no run observes it
   * - top
     - ``rtl/mar_bank_queue.sv:133``, ``second_due`` stuck at 1
     - also a survivor of 1.2; proved by ``make test-proofs`` (queue proof)
   * - top
     - ``rtl/mar_desp_update.sv:117``, ``u_desp_sw.u_update.request_write``
       never reset
     - the flop sits in a gated block that is read only after a register
       beat has loaded it, so its reset value is never seen

The seed-2 survivors that come from the 1.3 changes are hold values of
gated registers (``correlate_chips[2]``, ``request_data``) whose hold arm
never runs, ``group_load[1]`` stuck at 1, which the gate masks but the
proof did not decide on the top, and ``element_first_copy`` stuck at 0,
which matters only when a frame starts with the counters away from 0. The
two partition proofs of release 1.2's survivors fail their induction on the
1.3 RTL and stand apart as ``make test-proofs-partition``.

Not run
-------

- The stricter antenna deck of the IHP closing notes was not run on the 1.3
  layouts; sign-off's antenna check passes.
- No second-round change of the power plan was built.
- ``duplicates`` on the change since release 1.2 lists the new SRAM output
  buffering of ``flow/bank_eco.tcl`` against its lockup latch buffering (one
  loop shape), the clock gate instances and assertion blocks of the RTL, and
  repeats inside the power scripts. The tree stage's split of wide clock
  nets does the same work as the top ECO stage's ``split_clock_fanout``,
  which now finds nothing to split. None was merged.
