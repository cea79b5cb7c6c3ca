r26: bench checks for the survivors of the second mutant draw
==============================================================

With ``--seed 2`` the sign-off command's mutant check draws another set of
mutants. On release 1.4 the top caught 20 of 30 (bar 26) and 16 of 20 in
control, the partition 27 of 30 and 17 of 20. Twenty survivors of both
draws, and the two survivors of the default draw that the README listed,
were read against the RTL, and a check was written wherever a user of the
block can see the change at the ports. No run was added (the command allows
twelve), and the RTL and the layouts are unchanged.

Checks added
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Survivors now caught
   * - ``weight_race``
     - reads of partition 3's user registers whose register beat falls in,
       just before and just after a rate update of a tracked user; every
       read is answered with its value and the rates follow the integrators
     - top: rate update term of ``loop_beat``
   * - ``core_reset``
     - three core resets with a ``REFERENCE`` write held through each; the
       core leaves reset at the second ``clk`` edge after ``rst_n`` rises
       and the acknowledge comes at the matching ``reg_clk`` edge
     - top: first stage of ``u_core_reset`` stuck at 1
   * - ``saturation``
     - eight users on a constant sample with dumps beyond the negative
       limit, at the positive limit, positive and just below zero; every
       symbol bit and one sign-sign weight step from each error sign
     - partition: negative limit compare of the dump, ``pending_error[6]``
       (default draw), the code load select
   * - ``front_end``
     - 266 random samples with every dump value zero; symbol count and
       spacing, a 260-chip dump, a user enabled at frame 100, weight steps
       of adapting users from the sample of each dump, NCO phases, nothing
       moves outside frames
     - top: correlator chip count bit 7, ``record_valid`` stuck at 1;
       partition: the code load select

The weight steps are worked out in the bench from the specification
(section Weight writer) and the symbol values from sections Dump and
Tracking loop. Each new check failed on the mutant that it was written
for, in the command's own mutant runs below, and passes on the RTL.

Survivors without a check
-------------------------

These were read in the RTL, and several were run against the new checks
with a probe of internal signals that was not committed. None was proved
formally, and none is claimed equivalent.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no check at the ports sees it
   * - top: ``queue_take[0]`` stuck at 1, two ``first_write`` compares of
       the partition queues
     - with four users a partition, every partition dumps at slot cycle 19
       and the loop takes the four dumps of a slot in 8 of its 10 cycles,
       so no queue ever holds two dumps. In all twelve runs no queue
       refilled, and coverage never reaches the refill branch.
   * - top: ``!write`` stuck at 1 in ``status_read``
     - ``held`` loads only on ``answer_clk``, whose every term already
       requires a read
   * - top: hold arm of ``request_data`` stuck at 1, ``group_load[1]`` of
       the snapshot; partition: ``correlate_chips[2]``
     - the clock gate of each register opens on the same condition as its
       load, so the hold arm runs only with ``test_mode`` at 1, which is
       not a functional mode
   * - top: the writer's ``access`` term stuck at 1
     - it adds a weight macro read at slot cycle 8 of the register
       request's row; no lane, writer or register answer reads the pin
       register in the two cycles that word stays there
   * - top: ``read_issue`` inverted in ``token_exists``
     - with two weight macros a partition, ``token_exists`` is all ones in
       both versions after the first read
   * - top: ``frame_active`` stuck at 1 for ``frame_count``
     - the count is reloaded at every frame start, and with four users a
       partition nothing reads it outside a frame
   * - top: ``element_first_copy`` stuck at 0; partition:
       ``element_first`` without reset
     - the copy selects the snapshot gate's beat only while ``cycle_count``
       is 0, which it is at every ``elem_first`` the top sends; the
       register is read only with ``element_valid``, which is reset
   * - partition: the ``TARGET_USERS`` case match of ``read_data`` stuck
       at 1
     - it changes only reads whose target decodes to none, and the top
       forwards no such address to a partition
   * - partition: ``phase_ready`` inverted for the snapshot's quadrant
     - the NCO pin register holds the phase word until the snapshot takes
       it two cycles after ``phase_ready``, and a register read lands
       after that
   * - top (default draw): ``request_write`` of the update without reset
     - every use is gated by ``pending``, which is reset, and a register
       beat loads it one edge before ``pending`` can rise
   * - top (default draw): ``second_due`` stuck at 1; partition (default
       draw): weight wrapper ``read`` stuck at 1
     - ``make test-proofs`` proves that neither changes an output

Results
-------

The sign-off command ran on sources and, for the gate-level runs, on the
netlists of r25 (the RTL is that of release 1.4), from the checkout at
commit 16c3f27, each run with ``--only`` and its own ``--out``. The top's
default draw is from a CI rehearsal of the same commit in a clean clone
with an empty HOME (``.ci/run``, status 0 in 72 min, beside the runs
below).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4 (r25, r24 for the second draw)
     - Commit 16c3f27
   * - top, ``mutants --seed 2``
     - 20 of 30, 16 of 20 (FAIL)
     - 23 of 30, 17 of 20 (FAIL, bar 26 of 30)
   * - partition, ``mutants --seed 2``
     - 27 of 30, 17 of 20
     - 28 of 30, 18 of 20 (PASS)
   * - top, ``mutants``
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (PASS)
   * - partition, ``mutants``
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20 (PASS)
   * - top, ``bench``
     - 16 of 16
     - 16 of 16 (PASS)
   * - top, ``gatesim``
     - 24 of 24
     - 24 of 24 on the synthesized and final netlists (PASS)
   * - top, ``coverage``
     - 99.4% lines, 94.8% branches
     - 99.431% lines, 94.803% branches (PASS)
   * - partition, ``bench``
     - 15 of 15
     - 15 of 15 (PASS)
   * - partition, ``gatesim``
     - 24 of 24
     - 24 of 24 on the synthesized and final netlists (PASS)
   * - partition, ``coverage``
     - 99.7% lines, 93.0% branches
     - 99.739% lines, 93.041% branches (PASS)
   * - twelve RTL runs together
     - 22.7 s
     - 25.1 s at the top, 25.4 s in the partition (limit 40 s)

The extra 2.4 s come from ``front_end`` (simulated time 339 us to 512 us),
``saturation`` (788 us to 922 us) and ``weight_race``.
