r22: where the power of release 1.2 goes, and the power plan
============================================================

Release 1.3 recovers power at both levels with the function, outlines and
targets of release 1.2. Before any change we measured release 1.2 as built
from a clean clone (the r21 databases) over the whole workload run and over
the running frames, planned the changes, had the plan reviewed, and judged
the flow changes on the r21 databases. The release build of 1.3 is r23.

Measurements of release 1.2
---------------------------

- The frame window was found on the 1.2 RTL with the bench's own run
  (``make frame-window``): from 241,034.096 ns, the first beat of the first
  sample after ``CONTROL.RUN`` is set, to 823,565.880 ns, where
  ``STATUS.RUNNING`` clears (specification, section Power).
- Both levels were measured with ``signoff run --only power`` on the r21
  databases, with the 1.2 bench (``tb/`` with ``eco/tb.patch``). The r21
  partition run had used the 1.1 bench, whose workload is 840 ns shorter,
  so the partition was measured again and the top counted that run. Our
  first top runs gave 12.656 mW, without the partitions, because a
  partition run made with ``--only power`` reads no GDS and the top then
  counts no partition power, with only a note. The partition runs that a
  top counts now include ``lvs``.
- ``make power-tables`` wrote the tables by unit, clock gating, SRAM
  accesses and clock tree (``doc/power/r22_*.rst``).

.. list-table:: Release 1.2 (mW)
   :header-rows: 1

   * - Figure
     - Partition, whole run
     - Partition, frames
     - Bank, whole run
     - Bank, frames
   * - ``power_mw``
     - 33.731
     - 40.536
     - 147.578
     - 176.356
   * - clock
     - 9.433
     - 9.664
     - 6.525
     - 6.663
   * - sequential
     - 12.168
     - 13.405
     - 3.583
     - 3.951
   * - combinational
     - 5.182
     - 7.493
     - 1.759
     - 2.471
   * - macro
     - 6.947
     - 9.974
     - 135.711
     - 163.271
   * - top's own power
     -
     -
     - 12.656
     - 14.214

What the tables show over the frames:

- The partition's clock tree takes 9.6 mW, 24% of the partition. Its 1,073
  buffers are all ``sg13g2_buf_8``. The 475 on the free clock take 8.2 mW,
  4.8 uW for each of the 1,846 sinks they serve, and the 598 behind gates
  0.5 mW.
- 1,843 of the partition's 3,757 flops are on the free clock, and their D
  equals their Q in 92% of their clocked cycles. A flop clocked in every
  cycle draws 5.2 uW at its clock pin (fitted over all flops from their
  internal power against clocked cycles and toggles). The writer, the dump
  scaler and the register request path hold in more than 99.5% of their
  cycles.
- The weight macros take 8.25 mW. Each reads 32 words a sample and every
  read is used by a lane, so no chip select can be dropped in the workload.
  The NCO macro's 3.87 rate reads a sample that follow no rate update are
  used by the phase advance.
- At the top, 452 of 4,842 flops are free-running, and the loop and lock
  state macros draw three times what their accesses explain, since their
  write pins stay high while they are disabled (2.59 pJ a clock against
  0.25 pJ in the Liberty).

The power plan
--------------

The plan gates registers that load rarely, in 13 changes of a first round,
each on registers that keep their load condition, so that an enable covers
the load and the port function cannot change. Its estimates are the flop's
measured clock cost plus a tree share of 3.0 uW a sink, times the share of
cycles the gate is closed, less 2.0 uW a new gate. A review of the plan
before the RTL found three faults (design review, section Power plan
review): two in a second-round gate of the top's queue control, which was
left out, and enables on the partition's worst-path net, which now take a
second copy of the input valid flop.

.. list-table:: First round, estimated over the frames (mW a partition, top where marked)
   :header-rows: 1

   * - Change
     - Flops
     - Estimate
   * - writer datapath
     - 176
     - 1.51
   * - rotator products, outputs and table
     - 168
     - 1.11
   * - NCO rate buffer
     - 122
     - 0.90
   * - dump scaler
     - 99
     - 0.73
   * - weight port data
     - 96
     - 0.82
   * - lane pipeline
     - 404
     - 0.68
   * - register request
     - 68
     - 0.56
   * - sign snapshot
     - 64
     - 0.43
   * - lane beat
     - 64
     - 0.33
   * - correlator records
     - 28
     - 0.20
   * - writer commands
     - 24
     - 0.20
   * - symbol output entries (top)
     - 96
     - 0.80
   * - loop and lock macro write pins cleared while idle (top)
     - 2
     - 0.46

The plan's partition total is 7.46 mW, of which 2.78 mW is the tree share
of the 1.2 tree. A tree built for power shrinks that share, so the two are
not added.

Flow changes judged on the r21 databases
----------------------------------------

Power here is ``report_power`` at the typical corner with the r21
workload's activity read in by pin name; new buffers take theirs from the
timer.

.. list-table:: Partition clock tree at the tree stage, placed partition of r21
   :header-rows: 1

   * - Figure
     - Release 1.2 tree
     - buf_2 leaves, buf_4 branches
     - buf_2 leaves, buf_8 branches
   * - clock power
     - 9.25 mW
     - 5.16 mW
     - 5.32 mW
   * - buffers
     - 1,073 buf_8
     - 456 buf_8, 116 buf_4, 346 buf_2
     - 574 buf_8, 346 buf_2
   * - sink slew, slow corner
     - 0.112 ns
     - 0.160 ns
     - 0.160 ns
   * - register arrival spread, slow corner
     - 0.360 ns
     - 0.435 ns
     - 0.459 ns
   * - setup and hold after repair
     - +0.17, +0.04 ns
     - +0.20, +0.05 ns
     - +0.18, +0.05 ns
   * - hold buffers and SRAM delay cells
     - 307 and 188
     - 370 and 165
     - 343 and 200

- Dropping the tree builder's dummy loads and its buf_8 delay buffers gives
  about 0.5 mW of the saving. Moving each clock gate to the median of its
  registers changed the clock power by 0.005 mW and was dropped.
- On the 1.3 RTL the buf_4 branches left registers hung on branch nets at
  0.22 ns of slew at the slow corner (the sign-off limit is 150 ps at the
  typical corner), so the branches are buf_8. The tree builder also hung
  16 leaf buffers on the gated roots of the writer's operands and of the
  dump scaler, twice the kit's fanout limit; the tree stage now splits any
  clock net over eight loads by position behind buf_4 cells.
- The top keeps a buffer every 100 um, with buf_4 leaves and no dummy loads,
  and its trunk repeaters are buf_8 instead of buf_16: its own clock fell
  from 6.25 to 5.70 mW at the tree stage and the spread of its registers
  from 0.665 to 0.521 ns. The partition's settings broke the slew limit on
  27 of the top's leaf nets along its 2.8 mm spine.
- The repairs do not oversize drivers: setup repair sized up 35 cells in
  all stages of the 1.2 partition. The 561 hold and delay cells take
  0.087 mW. About 140 would leave more than 0.1 ns of hold if removed, for
  0.02 mW, so the hold margins stay.
- A power recovery stage after routing (``repair_timing -recover_power`` on
  paths with more than 0.15 ns of setup slack, registers and port buffers
  held, resized nets routed again) took the r21 partition from 33.455 to
  33.423 mW, 510 cells resized and 1,438 nets rerouted, since nearly every
  data cell is already the smallest size. On the r21 top it took the worst
  setup slack from +0.060 to -0.011 ns. The 0.03 mW does not pay for an
  incremental route and its risk, so the stage is not in the flow.
