=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
and a second time by reading the plan against the requirements. Each finding
below has a failing case, a fix and the test or run that covers it. The first
table holds the findings of the first review (DR), the second those of the
second reading (R2). Where the second reading found a fault, the fix is built
into the specification and the RTL from the start. The power plan of release
1.3 had a review of its own before its RTL was written (PR, last table).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With ``{rate, phase}`` words for carrier and code, one loop update
       needed two masked NCO writes, and an update arriving at slot cycle 0
       took 17 cycles against 16.
     - high
     - Rate word ``{carrier rate, code rate}`` and phase word
       ``{carrier phase, code phase}``, one write per update. Worst case 12
       cycles without contention.
     - RTL assertions on each latency segment, and the loop latency test on
       the assembled top (``make test-latency``)
   * - DR-2
     - A sign snapshot of the raw elements is independent of the despread
       error, so the sign-LMS update has zero mean and the weights only
       random-walk.
     - high
     - The snapshot is despread by the prompt chip and derotated by the
       nearest carrier quadrant at the dump's last sample.
     - bench run ``adapt``: prompt power from perturbed weights reaches 80% of
       the model's optimum
   * - DR-3
     - At U = 6 the 6-cycle slot cannot take four beats at one every two
       cycles, six sets of six words need 288 rows, and the writer has no
       spare cycle.
     - high
     - One beat a cycle at U = 5 and 6, dense weight packing over three
       macros with lane rotation, writer in frame cycles 36 to 39 at U = 6,
       contention bound stated for each U.
     - synthesis at every legal U (sizing table), short simulation at each U
       (``make test-users``)
   * - DR-4
     - Six 24-bit values do not fit two 64-bit dump beats with user and kind,
       and two 32-bit rates leave no room in an update beat.
     - medium
     - Dump values scaled, rounded and saturated to 16 bits. Update beat
       ``{kind 3, user 3, carrier rate 29, code rate 29}``.
     - bench run ``saturation``, field tables of the interface specification
   * - DR-5
     - Four dumps in one slot with the state written 6 cycles after its read
       make a read and a write meet on both loop macros.
     - medium
     - State written 5 cycles after the read, an odd distance.
     - RTL assertion on every single-port macro, bench run ``workload``
       (all users start together, so four dumps contend)
   * - DR-6
     - A word read at cycle 8 is registered at cycle 9, so the writer's
       read-modify-write cannot close inside cycles 8 and 9.
     - medium
     - Writer pipelined across slots (read word j+1 at 8, write word j at 9)
       and register writes to a word in flight ordered by the specification.
     - RTL assertion on macro conflicts, bench run ``weight_race``
   * - DR-7
     - The spine band between the pin zones is about 855 um against the loop
       macros' 784.48 um, so a 40 um halo does not fit.
     - low
     - Halos of 30 um at most in that band, decided at the trial floorplan.
     - floorplan check script, global route of the top
   * - DR-8
     - SRAM input hold is 0.42 ns (fast) to 1.08 ns (slow), so flops driving
       macro pins directly fail hold.
     - low
     - Hold buffers on every macro input, room left beside each pin edge.
     - hold at both corners in sign-off timing

The model shows a weakness that the DR-2 fix leaves. Sign-sign updates with
a snapshot quantized to the nearest quadrant restore the prompt power (the
``adapt`` case reaches 0.90 to 1.16 of the optimum) mostly by letting the
weights grow until the prompt reaches ``REFERENCE``. The beam shape improves
little: the array efficiency rises from about 0.70 to 0.80, and about 0.81 is
the most such updates can reach even without noise. With the workload's 16
equal users the per-element signal is too weak and the weights only
random-walk. We list this as open rather than as covered.

Second reading
==============

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - The lanes form ``y = sum(w*x)`` but the plan's update
       ``w += mu*sgn(r)*conj(sgn(e))`` suits ``y = sum(conj(w)*x)``. With one
       element, r = 1+j, w = 1 and wanted output 2, the plan's step moves y
       away from 2.
     - high
     - ``w += mu*sgn(e)*conj(sgn(r))`` with e = decision minus prompt, stated
       in the specification and the model.
     - model self-check on the one-element case, bench run ``adapt`` with
       elements of different phases
   * - R2-2
     - 24-bit accumulators wrap after 256 samples of a half-scale beam, within
       the legal 2046-sample dumps, and the prompt changes sign.
     - high
     - 33-bit accumulators, exact for every legal dump length, with scaling
       only at the dump.
     - bench run ``saturation`` (long dump at full scale)
   * - R2-3
     - A register write to a phase word at slot cycle 2 of its own user is
       overwritten by the user's phase write-back, and a register write to a
       loop word between its read and write-back is lost.
     - high
     - Register accesses to the NCO macro only after the user's write-back (slot cycles 5 to 9), and
       register writes to a loop word held while that user's update is in
       flight.
     - bench run ``register_race`` (phase and loop words written at every slot offset while their users run)
   * - R2-4
     - After an underrun the top and the partitions could disagree on whether
       a sample period passed, leaving codes half a chip behind.
     - medium
     - On underrun an all-zero sample is broadcast with normal frame timing,
       so every NCO and code advances once. The assembly buffer holds three
       samples (one broadcast, one waiting for the next frame start, one in
       assembly), and a sample still in assembly is kept for the next frame.
       A front end that sends one sample a frame period, at any phase and
       with its beats anywhere in the period, never overruns, so a later
       phase slip costs one zero sample and the samples then go out one frame
       later.
     - bench run ``front_end`` (with its slip cases), ``make test-assembly``
   * - R2-5
     - An asynchronous core reset in mid-traffic changes macro pins inside
       their setup and hold window, so stored words can be corrupted while
       simulation keeps them.
     - medium
     - A core reset disables every user and leaves macro contents undefined;
       software reloads them.
     - bench run ``core_reset`` (users disabled after reset, reload before
       enable)
   * - R2-6
     - A register port reset during a read can make the next read return the
       previous read's answer.
     - medium
     - After a register port reset no request is taken until the core's
       access in flight has finished and its answer is discarded. Minimum
       reset lengths are specified.
     - bench run ``port_reset`` (a reset in each cycle of a transfer)

Power plan review
=================

The power plan of release 1.3 (specification, section Power) gates registers
that load rarely and clears the write pins of the loop state macros while
they are idle. It was read against the statement of work, the specification
and the RTL, with the r21 timing, power and mutant reports of both levels.
The review found no failing case in the other first-round changes. Its
concerns without a failing case (the 15% target resting on estimates, the
cost of gates that are open most of the time, the enable of the weight port
data, a mutant of the macro pin clear at the top) are answered in the run
record of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 8 30 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - The plan's second round gated the queue control of the top with the
       occupancy flag in the enable. ``u_queue/occupied`` starts the top's
       worst path in r21 (``g_partition[1].u_queue/occupied`` to
       ``u_loop/first_values[11]``, +0.085 ns), so its launch clock would
       move onto a gated branch and its net would carry another load.
     - medium
     - The queue control is left on the free clock. Any later enable that
       needs the occupancy takes it from a copy of the flop.
     - top timing at placement and sign-off, the paths from
       ``u_queue/occupied`` against their r21 slack
   * - PR-2
     - The same change gated ``taken_bypass`` and ``taken_slot``, one-cycle
       pulses, on arrivals, takes and occupancy only. A dump that arrives
       at an empty queue and is taken at once leaves ``taken_bypass`` high
       a cycle later with the gate closed, and ``second_fields`` passes the
       dump beat again. This is the workload's common case.
     - medium
     - Not built: the change is left out with PR-1. A later gate must
       include ``taken_bypass | (|taken_slot)`` in its enable.
     - bench run ``workload`` (assertion ``second_beat_follows``)
   * - PR-3
     - The enables of the sign snapshot and of the lane beat register took
       ``element_valid``, whose flop starts the partition's worst logic path
       in r21 (through the sequencer and the writer to the port enable of
       weight macro 0, +0.135 ns). Five enable pins would land on that net.
     - low
     - ``elem_valid`` and ``elem_first`` are registered a second time for
       the new enables, so the worst path's nets keep their loads.
     - partition timing at placement and sign-off, the path from
       ``element_valid`` against its r21 slack
