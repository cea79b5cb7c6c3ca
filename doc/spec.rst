=====================================
Despreader bank design specification
=====================================

The despreader bank despreads the multi-access return link of the ground
terminal. It takes 32 antenna elements from the array front end, forms one beam
per user, removes the carrier, correlates against each user's Gold code and
sends one soft symbol per user and dump to the decoder. Four copies of one
hardened partition, ``mar_despreader``, do the per-user signal processing. The
top, ``mar_bank``, assembles samples, closes the carrier and code tracking loops
of all users, adapts their weights, buffers symbols and holds the register port.

The design is built on IHP SG13G2 with OpenROAD-flow-scripts through synthesis
and our own Tcl stages after it. The ports, bus formats and register map are in
the interface specification (``doc/interface.rst``). The review findings and
their tests are in the design review table (``doc/design_review.rst``).

Levels and sizes
================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
   * - top
     - ``mar_bank``
     - one
     - 2 x 64x64 (loop filter, lock), 1 x 256x32 (symbols)
   * - partition
     - ``mar_despreader``
     - ``u_desp_nw``, ``u_desp_sw``, ``u_desp_ne``, ``u_desp_se``
     - 2 x 256x48 (weights), 1 x 64x64 (NCO state)

Partition p (0 = nw, 1 = sw, 2 = ne, 3 = se) serves global users ``p*U`` to
``p*U+U-1``. U is ``USERS_PER_PARTITION`` in ``mar_pkg``. It is 4, and 3 to 6
are legal. Above 4 a partition holds a third 256x48 weight macro and six
lanes. The top instantiates the partition with no parameter override.

All macros sit behind wrappers (``mar_sram_256x48``, ``mar_sram_64x64``,
``mar_sram_256x32``) with the BIST port tied off and ``A_DLY`` tied high. Clock
gates (``mar_clock_gate``, on ``sg13g2_slgcp_1``) and synchronizers
(``mar_sync``, ``mar_reset_sync``) also sit behind wrappers.

Sizing
------

We counted cells at the first synthesis of the partition for every legal U
(Yosys ``synth`` to generic cells, macros and clock gates included, on the
RTL of 2026-12-24).

.. list-table::
   :header-rows: 1

   * - U
     - Users in the bank
     - Generic cells
     - Flip-flops
   * - 3
     - 12
     - 19,554
     - 3,277
   * - 4
     - 16
     - 20,437
     - 3,607
   * - 5
     - 20
     - 26,631
     - 4,373
   * - 6
     - 24
     - 28,037
     - 4,773

Mapped to the kit's cells, U = 4 gave 27,862 cells at the first trial (r01)
and 28,610 standard cells and three macros after the timing changes of r03,
against the plan's 16,000. U = 3 comes nearest that estimate but serves only
12 users, below the 16 that the bank must track, so U stays at 4. The top
has 24,389 cells of its own (r13) against the plan's 12,000.

Cells by unit
-------------

The tables count the synthesized netlists that the sign-off runs judged,
the partition's in r09 and the top's in r13, module by module from their
synthesis statistics. Cells are the kit's standard cells, without the SRAM
macros and before scan insertion, buffering and repair. At the first trial
placement added 5,014 cells to the partition and 7,358 to the top (r01).
The plan gave one figure for each level, so the estimate stands against the
totals only.

.. list-table:: Partition ``mar_despreader``
   :header-rows: 1

   * - Instance
     - Function
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Share
   * - ``u_lanes``
     - four complex lanes (16 products of 12 by 4 bits) and their adder
       trees
     - 8,469
     - 485
     - 101,331
     - 29.6%
   * - ``u_correlators``
     - Gold code generators and the six 33-bit accumulators of four users
     - 5,188
     - 1,351
     - 103,277
     - 18.1%
   * - ``u_rotator``
     - carrier wipe-off (four products of 22 by 8 bits, quarter-wave table)
     - 4,091
     - 189
     - 46,043
     - 14.3%
   * - ``u_writer``
     - sign-LMS weight writer
     - 3,128
     - 262
     - 37,412
     - 10.9%
   * - ``u_dump``
     - dump scaling, rounding, saturation and the dump bus register
     - 2,263
     - 167
     - 26,685
     - 7.9%
   * - ``u_nco``
     - carrier and code phase advance, NCO macro port
     - 1,790
     - 346
     - 29,083
     - 6.3%
   * - ``u_snapshot``
     - regressor sign snapshots of four users
     - 1,199
     - 323
     - 24,200
     - 4.2%
   * - ``u_weights``
     - weight macro ports and their arbitration
     - 923
     - 224
     - 16,973
     - 3.2%
   * - ``u_update``
     - update bus decoder and register access
     - 770
     - 121
     - 11,043
     - 2.7%
   * - ``u_users``
     - user registers and slot context
     - 540
     - 142
     - 10,863
     - 1.9%
   * - ``mar_despreader``
     - ``elem_`` and ``upd_`` input registers
     - 140
     - 131
     - 6,489
     - 0.5%
   * - ``u_sequencer``, ``u_reset_sync``
     - frame and slot counters, reset synchronizer
     - 109
     - 16
     - 1,584
     - 0.4%
   * - total
     - plan: 16,000 cells
     - 28,610
     - 3,757
     - 414,983
     - 100%

.. list-table:: Top ``mar_bank``, without the partitions
   :header-rows: 1

   * - Instance
     - Function
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Share
   * - ``u_loop.u_discriminator``
     - Costas and power discriminators (one product and four squares of
       16-bit values)
     - 6,790
     - 314
     - 77,906
     - 27.8%
   * - ``g_partition[*].u_queue``
     - four dump queues of four entries
     - 5,285
     - 1,996
     - 127,844
     - 21.7%
   * - ``u_loop.u_carrier_filter``, ``u_loop.u_code_filter``
     - two second-order loop filters
     - 3,718
     - 265
     - 42,956
     - 15.2%
   * - ``u_loop``
     - queue selection, state macro ports, lock count, decision error and
       symbol
     - 2,862
     - 548
     - 46,387
     - 11.7%
   * - ``u_assembly``
     - sample assembly buffer, frame counter and broadcast register
     - 2,011
     - 673
     - 44,655
     - 8.2%
   * - ``g_partition[*].u_cluster``
     - four port clusters
     - 1,644
     - 520
     - 35,670
     - 6.7%
   * - ``u_registers``
     - core side of the register port
     - 1,070
     - 191
     - 16,793
     - 4.4%
   * - ``u_symbol_control``
     - symbol buffer control and output registers
     - 864
     - 211
     - 16,164
     - 3.5%
   * - ``u_register_port``
     - register port front end on ``reg_clk``
     - 97
     - 83
     - 4,227
     - 0.4%
   * - others
     - three reset synchronizers, SRAM wrapper ties, top-level glue
     - 48
     - 6
     - 667
     - 0.2%
   * - total
     - plan: 12,000 cells
     - 24,389
     - 4,807
     - 413,270
     - 100%

In the partition the datapath arithmetic takes most of the cells: the lanes,
the rotator, the writer and the dump scaling hold 17,951 cells (63%). The
correlators are the largest unit by area, because the accumulators of all
four users are flip-flops (792 of their 1,351). At the top, the
discriminator and the two loop filters hold 10,508 cells (43%), and the dump
queues hold 1,996 of the top's 4,807 flip-flops. Buffers left by synthesis
are 1,648 of the partition's cells and 1,628 of the top's. The floorplan
stage of each level removes them before it sizes the outline.

Number formats
==============

Every value is two's complement unless it is called unsigned. ``>>>`` is an
arithmetic right shift, ``sat_n`` clamps to the range of an n-bit signed value,
and ``sgn(v)`` is +1 for v >= 0 and -1 otherwise.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - element x_e (e = 0 to 31)
     - 4-bit I, 4-bit Q
   * - weight w_e
     - 12-bit I, 12-bit Q
   * - lane product w_e * x_e
     - 17-bit I and Q, exact
   * - beamformed sample y
     - 22-bit I and Q, exact
   * - sine table entry
     - 8-bit unsigned
   * - rotated sample r
     - 22-bit I and Q
   * - correlator accumulator
     - 33-bit, exact for 2046 samples
   * - dump value
     - 16-bit
   * - carrier phase, code phase
     - 32-bit unsigned, 29-bit unsigned fraction of a chip
   * - carrier rate, code rate
     - 29-bit signed, 29-bit unsigned
   * - loop integrators
     - 32-bit signed
   * - symbol part
     - 12-bit

Frame schedule
==============

The core clock is 40 times the sample rate, so one 40-cycle frame holds one
sample of all 32 elements. The partition splits the frame into U slots of
``floor(40/U)`` cycles (10 at U = 4) and processes its local user s in slot s.
All four partitions run the same slot at the same time, so one broadcast
serves them.

Broadcast
---------

The top sends the four beats of the current sample in every slot. At U = 3 and
4 a beat goes out every two cycles (slot cycles 0, 2, 4 and 6). At U = 5 and 6
a beat goes out every cycle (slot cycles 0 to 3). ``elem_valid`` marks each
beat and ``elem_first`` marks beat 0 of slot 0, once a frame. The partition's
frame cycle 0 is the cycle in which that beat stands in its input register.
The partition re-aligns its frame counter at every ``elem_first``. Without
one, the partition is idle after frame cycle 39: it reads and writes no NCO
word, accumulates nothing and sends no dump, an update in progress runs to its
end one access at a time, and register accesses use any cycle. Register
accesses and weight updates therefore complete while frame timing is stopped.

Beamforming
-----------

The beamformed sample of user s is

    y = sum over e of w_e * x_e

with plain complex products, I = wI*xI - wQ*xQ and Q = wI*xQ + wQ*xI. At
U = 3 and 4, word k (k = 0 to 7) of weight macro m holds elements ``4k+2m`` and
``4k+2m+1``, and the macro row is ``{s, set, k}`` (s*64 + set*8 + k). The
weight reads take slot cycles 0 to 7, one word from each macro a cycle, for
the four lanes. At U = 5 and 6 the store is packed densely: word w (0 to 15)
of set ``(s, set)`` holds elements 2w and 2w+1, its global number is
``g = (s*8 + set)*16 + w``, and it lies in row ``g div 3`` of macro
``g mod 3``. Six lanes then read three words a cycle and rotate by the set's
starting macro.

Carrier NCO and rotator
-----------------------

The NCO macro (64x64) holds two words a user: the rate word in row 2s and the
phase word in row 2s+1.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63:32
     - Bits 31:0
   * - rate
     - carrier rate, 29-bit signed in bits 60:32
     - code rate, 29-bit unsigned in bits 28:0
   * - phase
     - carrier phase, 32-bit unsigned
     - code phase fraction in bits 28:0, bits 31:29 zero

In user s's slot the partition reads the rate word at slot cycle 0 and the
phase word at cycle 1, advances both phases by one sample, and writes the
phase word back whole at cycle 4. The macro output is registered at its pins,
so the phase read at cycle 1 is available for the advance in cycle 3, and the
write-back is three cycles after the read. The sample of this slot uses the phases as
read:

    carrier' = carrier + sext32(carrier rate), modulo 2^32

    code sum = code fraction + code rate (30 bits), carry = bit 29,
    code fraction' = bits 28:0

A rate update from the loop is one whole-word write in a free NCO cycle (2, 3
and 5 to 9 at U = 4). The phase advance of the slot in which a rate is written uses
the old rate. The partition delivers every dump early enough that the updated
rate is used from the user's next sample on (see Loop latency).

The rotator multiplies y by exp(-j*theta), where theta = 2*pi*(q+0.5)/256 and
q is bits 31:24 of the carrier phase. The quarter-wave table holds
``T[i] = round(255*sin(2*pi*(i+0.5)/256))`` for i = 0 to 63. With quadrant
``a = q[7:6]`` and index ``i = q[5:0]``:

.. list-table::
   :header-rows: 1

   * - a
     - cos
     - sin
   * - 0
     - T[63-i]
     - T[i]
   * - 1
     - -T[i]
     - T[63-i]
   * - 2
     - -T[63-i]
     - -T[i]
   * - 3
     - T[i]
     - -T[63-i]

The rotated sample is::

    rI = (yI*cos + yQ*sin + 128) >>> 8
    rQ = (yQ*cos - yI*sin + 128) >>> 8

Both fit 22 bits because ``|yI|`` and ``|yQ|`` are at most 2^20 and the table at most
255.

Code generator and correlators
------------------------------

Each user has the standard preferred pair of 10-stage LFSRs. As vectors
``g1[9:0]`` and ``g2[9:0]`` (bit 9 is stage 10) the chip bit is
``g1[9] ^ g2[9]``, and one step is

    g1 = {g1[8:0], g1[2] ^ g1[9]}

    g2 = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]}

A chip bit of 0 is +1 and 1 is -1. The next chip is ``g1[8] ^ g2[8]``. When a
user is enabled, g1 is loaded with all ones, g2 with the user's code seed, the
previous chip with +1, the chip count and the accumulators with zero.

The prompt chip c_P is the current chip. With the code fraction f as read,
the early chip c_E is the next chip if f >= 2^28 and the current one
otherwise, and the late chip c_L is the current chip if f >= 2^28 and the
previous one otherwise. The six accumulators of the user add
``c_E*r``, ``c_P*r`` and ``c_L*r`` in I and Q. They wrap at 33 bits,
which no legal dump reaches. When the advance carries, the
previous chip takes the current chip and both registers step once.

Dump
----

A dump ends with the sample of the first carry at which the chips counted
since the last dump reach N or more, with N the user's ``DUMP_CHIPS`` (16 to
1023; smaller values act as 16). The accumulators, including that sample,
are scaled by the user's ``DUMP_SHIFT`` d (0 to 31) as

    v = sat16((acc + 2^(d-1)) >>> d) for d >= 1, and v = sat16(acc) for d = 0

and sent as two beats on ``dump_data``. The accumulators and chip count are
then cleared. The first beat leaves the partition at a fixed cycle D after the
start of the slot that processed the dump's last sample. D is at most 20 at
every U (D = 19 at U = 3 and 4, 18 at U = 5 and 17 at U = 6). A partition
sends at most one dump a slot.

Regressor snapshot
------------------

At the dump's last sample, the partition stores a sign snapshot of every
element, despread and derotated there. For element e with sign bits of xI and
xQ giving (a, b) = (sgn(xI), sgn(xQ)), the snapshot is first multiplied by
c_P, then by j^-k, where k = (phase[31:30] + phase[29]) mod 4 is the nearest
quadrant of the carrier phase as read:

.. list-table::
   :header-rows: 1

   * - k
     - r_e
   * - 0
     - (a, b)
   * - 1
     - (b, -a)
   * - 2
     - (-a, -b)
   * - 3
     - (-b, a)

The snapshot of a user is held until that user's next dump.

Weight writer
-------------

A weight-update command carries the signs of the decision error
``e = (eI, eQ)`` and the step exponent mu. For each element the writer applies

    w_e = sat12(w_e + 2^mu * (sgn(e) * conj(r_e)) / 2)

in I and Q, where the product of the two sign pairs has parts in {-2, 0, 2}.
This is the sign-sign LMS step for ``y = sum(w*x)``: the gradient of
``|d - y|^2`` with respect to ``conj(w_e)`` is ``-e*conj(z_e)``, with z_e the
despread, derotated element. The command is applied only if the user's
``ADAPT`` bit is set.

At U = 3 and 4 the writer owns slot cycles 8 and 9. It is pipelined across
slots: cycle 8 reads word j+1 and cycle 9 writes word j, read one slot
earlier. The update of user s starts in slot s (word 0 read at cycle 8) of the
first frame in which the command stood in the partition's input register by
cycle 7 of that slot, the writer is idle and no register access to the
weights waits. Words 0 to 7 of both macros are then written in the
following eight slots, so the writer is busy from slot S to
S+8 and the next update can start at slot S+9. An idle writer serves the
pending user whose slot comes first. ``ADAPT`` and ``SET`` are read when an
update starts, whatever ``ENABLE`` is, and a command for a user without
``ADAPT`` is dropped then. Each word uses the snapshot as it stands when the
word is read. With the update starting in frame m,
the user's sample of frame ``m + floor((j+1)/U) + 1`` is the first to see word
j. A new command for a user whose previous command has not started replaces
it. A command that waits keeps waiting while frame timing is stopped and
starts by the same rule once frames run again.

At U = 5 the writer owns slot cycles 6 and 7, and a command counts for the
window of its slot if it stood in the input register by slot cycle 5. The
first-frame rule above then counts groups of three words, not single words.
At U = 6 the writer owns the four idle cycles at the end of the frame. It
reads group g+1 at frame cycle 36 and writes group g, read one frame earlier,
at cycle 37, and cycles 38 and 39 are left to register accesses. Group g holds
words 3g to 3g+2 of the set (elements 6g to 6g+5). An idle writer serves the
lowest pending local user, and a command counts for the window of a frame if
it stood in the input register by frame cycle 34. With the update starting in
frame m, the user's sample of frame m+g+2 is the first to see group g.
Register accesses to the weights use any cycle without a lane read while the
writer is idle.

Top pipeline
============

Sample assembly
---------------

The front end delivers four 64-bit beats a sample on ``fe_beat`` with
``fe_valid``, and ``fe_first`` on beat 0. The assembly buffer holds three
samples: one broadcast through its frame, one complete sample waiting for the
next frame start, and one in assembly. At each frame start the top takes the
oldest complete sample for broadcast and frees the buffer of the last frame.

Frame timing starts with the first sample completed while ``CONTROL.RUN`` is
set and no frame runs. With edge 0 the ``clk`` edge that samples its last
beat, frame k starts at edge 5 + 40k. Frame k takes a sample whose last beat
was sampled by edge 3 + 40k, and it frees the buffer of frame k-1 for an
``fe_first`` sampled at edge 5 + 40k or later. The frame phase is not
re-aligned later. A front end that sends one sample every 40 cycles, at any
phase against the frame timing and with its four beats anywhere within its
40 cycles, therefore never overruns. A front end whose phase slips later, so
that a sample misses its frame, costs exactly one zero sample and then runs
one frame later, with no further status bit.

- Underrun: no complete sample at a frame start. The frame shows no buffer
  and broadcasts an all-zero sample with normal frame timing, so every NCO
  and code advances once, and ``STATUS.UNDERRUN`` is set. A sample still
  being assembled is kept and goes out in the next frame once complete. A
  sample that lost a beat is dropped by the framing rule when the next
  ``fe_first`` arrives.
- Overrun: a beat with ``fe_first`` while all three buffers are held, that is
  when the front end is more than one sample ahead of the frames. The new
  sample is dropped whole and ``STATUS.OVERRUN`` is set.
- Framing: ``fe_first`` before four beats, or a beat without ``fe_first`` when
  none is expected. The partial sample is dropped, the new ``fe_first`` starts
  a sample, and ``STATUS.FRAMING`` is set. After a reset and after ``RUN`` is
  set, beats are skipped without a status bit until the first ``fe_first``.

Beats are taken only while ``RUN`` is set, and no status bit is raised
while it is clear. The remaining beats of a sample dropped by overrun or
framing are skipped without a further status bit. Clearing ``RUN`` drops the
partial sample at once and lets the frame in progress finish. If ``RUN`` is
still clear when that frame ends (at once if no frame runs), no new frame
starts and a waiting complete sample is dropped. If ``RUN`` has been set
again by then, frames go on and the waiting sample is kept. Neither an
underrun nor clearing ``RUN`` sets ``FRAMING``.

Tracking loop
-------------

One loop pipeline serves all 4U users. A dump enters a per-partition queue of
U entries. The loop takes one dump every two cycles, the oldest first and,
among dumps that arrived in the same cycle, the lowest partition first. Age
order keeps the contention bound below at U = 6, where a frame can bring more
dumps than the loop takes in a slot. The loop reads the user's loop word and
lock word from the two 64x64 macros, and computes

    carrier discriminator Dc = PI * PQ (Costas)

    code discriminator Dk = (EI^2 + EQ^2) - (LI^2 + LQ^2)

From the gains in ``LOOP_GAINS`` (shift counts) and the integrators Ic and Ik
of the loop word:

    Ic' = sat32(Ic + (Dc >>> KI_CARRIER)),  carrier rate = sat29(Ic' + (Dc >>> KP_CARRIER))

    Ik' = sat32(Ik + (Dk >>> KI_CODE)),  code rate = clamp(Ik' + (Dk >>> KP_CODE), 0, 2^29-1)

The rate word that an update writes has bits 63:61 and 31:29 zero. The
rounding add, the magnitudes, the error and Dk are computed at full width.
If the user's ``TRACK_ENABLE`` bit is set, the loop word is written back and a
rate update is sent. Otherwise neither happens, and the rates that software
wrote stand. The weight-update command is sent for every dump, whatever
``TRACK_ENABLE``.

The lock word holds a 4-bit count L. If ``|PI| >= 2*|PQ|`` and
``|PI| >= LOCK_THRESHOLD``, L' = min(L+1, 15), otherwise L' = max(L-2, 0).
The user is locked while L >= 8, and the ``locked`` bit of a symbol tests
the L' that its dump writes back. The lock word is always written back.

Release 1.2 keeps the lock state visible to software without reading every
lock word (interface specification, section Lock status). Beside the lock
macro the loop holds one ``LOCKED`` bit per user, which takes bit 3 of every
lock word written to that user's row, by the loop or by a register write,
at the edge that writes the macro. At the result stage, where L' is formed,
the loop also notes whether a failed lock test found L at 8 or 9; the
write-back of that dump then raises ``STATUS.LOCK_LOST`` at the same edge.
Both are cleared by the core reset. Release 1.2 is made as an engineering
change on the routed release 1.1 top (section Release 1.2 below).

The decision is ``A*sgn(PI)`` in I and 0 in Q, with A from ``REFERENCE``. The
error is ``eI = A*sgn(PI) - PI`` and ``eQ = -PQ``, and its signs go to the
partition as a weight-update command with the exponent from ``ADAPT_STEP``.

The symbol ``{locked, global user, PI12, PQ12}`` goes into the 256-entry
symbol buffer, with ``P12 = sat12((P16 + 8) >>> 4)``. When the buffer is full
the new symbol is dropped, ``SYMBOLS_DROPPED`` counts it and
``STATUS.SYMBOL_OVERFLOW`` is set.

The state is written 5 cycles after it is read, an odd distance, so that with
one dump every two cycles a read and a write never meet in one cycle of a
single-port macro.

Loop latency
------------

Latency is counted from the clock edge at which a partition's output register
launches the dump's first beat (edge 0) to the edge at which the new rates are
written into that partition's NCO macro. The table also gives the edges of
the dump's symbol.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - first dump beat captured at the top's port cluster
   * - 2
     - dump in the loop input register
   * - 3
     - state macros read (address sampled)
   * - 4
     - state words registered at the macro pins
   * - 4 to 6
     - discriminators, started on the beats at edge 3
   * - 7
     - loop filter results registered, symbol enters the symbol buffer
       (counted in ``SYMBOL_LEVEL``) or is dropped when the buffer is full
   * - 8
     - state written back, rate update registered at the port cluster, a
       dropped symbol counted in ``SYMBOLS_DROPPED`` and
       ``STATUS.SYMBOL_OVERFLOW``
   * - 9
     - rate update in the partition input register
   * - 10
     - rate word at the NCO macro pins
   * - 11
     - symbol on ``sym_data`` with ``sym_valid``, if the buffer was empty and
       ``sym_ready`` is high
   * - 11, 13 at most
     - rate word written, after at most two busy NCO cycles

The weight-update command follows the rate update one cycle later on the same
bus.

.. list-table:: Worst loop latency by U
   :header-rows: 1

   * - U
     - Slot cycles
     - D
     - Without contention
     - With contention
   * - 3
     - 13
     - 19
     - 13
     - 19 (four dumps in one slot, the last waits 6 cycles)
   * - 4
     - 10
     - 19
     - 11 (the update always arrives at the free slot cycle 8)
     - 18 (measured: ranks 0 to 3 take 11, 15, 15 and 18)
   * - 5
     - 8
     - 18
     - 13
     - 18 (D chosen so that the fourth update misses the NCO reads)
   * - 6
     - 6
     - 17
     - 13
     - 28 (the queue grows by 2 cycles a slot over six slots; 27 measured)

Every bound is within the 16 cycles required without contention. At U = 3 to
5, D plus the bound with contention is below 40, so the new rate is always
used from the user's next sample. At U = 6, when more than four dumps arrive
within two slots, a rate can be used one sample later.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (func)
     - Period (shift)
     - Domain
   * - core
     - ``clk``
     - 7.407 ns (135 MHz)
     - 40 ns
     - everything but the register port front end
   * - register port
     - ``reg_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - register port front end, asynchronous to ``clk``

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns in both modes, with
5% OCV derates. The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0)
and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1), both timed at the slow
corner (setup and hold) and the fast corner (hold).

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port front end. Both
are active low, asserted asynchronously and released through a two-stage
synchronizer in their own domain. Each partition synchronizes its ``rst_n``
again, so a partition leaves reset up to two cycles after the top. This is
harmless because a partition takes its frame timing from the first broadcast
beat. With ``test_mode`` = 1 every asynchronous reset is driven straight from
its pin.

A core reset alone:

- clears every register of the top's core and of the partitions, so frame
  timing stops, every user is disabled, the queues, status and symbol buffer
  pointers are empty and ``sym_valid`` falls;
- leaves the contents of every SRAM macro undefined. A macro may be accessed
  in the cycle in which the reset asserts, so a word can be corrupted.
  Software must reload weights, NCO words and loop words before enabling a
  user again;
- clears the core's register acknowledge and busy flag at once. The core
  reset clears no flop of the ``reg_clk`` domain, and the front end's
  synchronizers of these two flags have no reset, so the handshake changes
  only at ``reg_clk`` edges. The front end sees the flags fall two
  ``reg_clk`` edges later. An access that the core acknowledged just before
  the reset can still be acknowledged in those edges, since it was
  performed. A register request pending at the port is performed after the
  core leaves reset, and a write is then applied.

A register port reset alone:

- clears the front end's request, acknowledge and read data, so ``reg_ack``
  falls;
- takes no new request until the core reports that the access in flight has
  finished and its acknowledge is low. That answer is discarded, so the next
  read never returns the previous read's data.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 8 ``clk`` cycles and 3 ``reg_clk`` cycles (120 ns)
     - release of both synchronizer levels, and the register front end must
       see the core's acknowledge and busy flag fall
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (160 ns)
     - a request raised just before the reset must reach the core and its busy
       flag return through two synchronizer stages

Floorplan and clocking
======================

The floorplan, power grid, clock trees and scan chains are derived in the
floorplan notes (``doc/floorplan.rst``).

RTL freeze
==========

The RTL is frozen at commit 4bef5dd. From there on, a change to ``rtl/``
needs a reason from a report, a review or a failing test, and the commit
message names it. At freeze the top's die is 2372.64 um by 2797.20 um: two
partition outlines of 923.04 um by 1379.70 um on each side of a 526.56 um
spine, with a 37.80 um channel between the north and south partitions, as
derived in the floorplan notes.

Release 1.2
===========

Release 1.2 added the lock status of the interface specification
(``LOCKED`` at 0x00B and ``STATUS.LOCK_LOST``) to the top; the partition did
not change. It was made as a functional engineering change on the routed 1.1
top, and its RTL change is now part of ``rtl/``, from which release 1.3 is
built. The change sits in two modules of its own:

- ``mar_bank_lock_flags`` in the loop holds the 16 ``LOCKED`` flops, each
  behind a clock gate enabled by a lock word write to its row, the flop at
  the result stage that notes a failed test at L of 8 or 9, and the flop that
  marks the write-back of such a dump.
- ``mar_bank_lock_status`` in the register block holds ``LOCK_LOST`` and 16
  flops that take the lock part of a read (``LOCKED``, or bit 4 of
  ``STATUS``) at the edge that loads the answer register, from the answer's
  own gated clock. Their bits are ORed onto the answer on its way to the
  register port, where both fields read zero in release 1.1. The answer's
  read multiplexer, the slowest path of the register block, is not touched.

In release 1.2 the new flops were stitched into the top's core chain that
passed nearest. Built from RTL, they are scan flops like the rest and the flow
stitches them with the others.

Release 1.3
===========

Release 1.3 adds clock gates to registers that load rarely but were clocked
in every cycle in release 1.2, and clears the write pins of the two loop
state macros while they are idle. The function at the ports is that of
release 1.2, cycle for cycle. Every new gate is a ``mar_clock_gate`` with the
unit's ``test_enable`` (``scan_en | test_mode``), as the gates of release 1.2
are, so that every gate is open in shift.

Each gated register keeps its load condition inside its ``always_ff`` block.
The gate's enable is either that same condition or a wider one, so the
register loads in exactly the cycles in which it loaded in release 1.2, and
an enable stuck at 1 leaves its next state unchanged.

Gates of the partition
----------------------

.. list-table:: Gates of the partition (U = 4)
   :header-rows: 1

   * - Registers
     - Flops
     - Gates
     - Enable
   * - ``u_writer``: ``regressor``, ``word``
     - 72
     - ``u_operand_gate``
     - ``token[0]``
   * - ``u_writer``: ``addend``
     - 104
     - ``u_addend_gate``
     - ``token[1]``
   * - ``u_writer``: ``pending_step``, ``pending_error``
     - 24
     - ``u_command_gate``
     - ``command_valid``
   * - ``u_rotator``: ``cosine``, ``sine`` and their signs
     - 18
     - ``u_table_gate``
     - ``phase_ready``
   * - ``u_rotator``: partial products and their signs
     - 106
     - ``u_product_gate``
     - ``first_pair | second_pair``
   * - ``u_rotator``: ``rotated_i``
     - 22
     - ``u_in_phase_gate``
     - ``second_pair``
   * - ``u_rotator``: ``rotated_q``
     - 22
     - ``u_quadrature_gate``
     - ``second_sum``
   * - ``u_nco``: ``rate_entry[0]``, ``rate_entry[1]``
     - 122
     - ``gen_entry[e].u_entry_gate``
     - ``rate_valid`` and ``rate_write_index == e``
   * - ``u_dump``: ``shifted``
     - 99
     - ``u_shift_gate``
     - ``dump_start | shift_valid``
   * - ``u_weights``: ``port_data`` of each macro
     - 96
     - ``gen_macro[m].u_data_gate``
     - ``writer_data_load``, or a waiting register write to either macro
   * - ``u_lanes``: ``lane_staged``, ``lane_element``, products, lane sums,
       ``sample_i`` and ``sample_q``
     - 404
     - ``gen_stage_gate[k].u_gate``
     - ``token[k]``, k = 0 to 4
   * - ``u_lanes``: ``beat``
     - 64
     - ``u_beat_gate``
     - ``element_valid_copy``
   * - ``u_update``: ``request_write``, ``address``, ``request_data``
     - 49
     - ``u_beat_gate``
     - ``register_beat``
   * - ``u_update``: decoded target, user, rows and halves
     - 20
     - ``u_decode_gate``
     - ``captured``
   * - ``u_snapshot``: ``signs``, one group of 16 a beat
     - 64
     - ``gen_group[b].u_group_gate``
     - ``element_valid_copy`` and the beat number b
   * - ``u_correlators``: ``record_*`` but ``record_valid``
     - 16
     - ``u_record_gate``
     - ``phase_ready``
   * - ``u_correlators``: ``correlate_*``
     - 12
     - ``u_working_gate`` (release 1.2)
     - ``sample_ready``

That is 25 new gates on 1,314 flops. The correlator copies take the
existing gate of the working accumulators, whose enable is the same.

Enables and the worst path
--------------------------

The worst logic path of the release 1.2 partition starts at
``element_valid``. The lane beat and the sign snapshot gates therefore take
a second registered copy of ``elem_valid`` and ``elem_first``
(``element_valid_copy``, ``element_first_copy``), and the snapshot forms
the beat number from the sequencer's ``cycle_count`` with a frame start as
slot cycle 0. The nets of ``element_valid``, ``element_first``,
``slot_cycle`` and ``slot_active`` keep the loads that they had. Both input
register blocks carry a ``keep`` attribute, since synthesis would otherwise
merge the copies with the originals. An assertion in ``mar_desp_snapshot``
checks that each group's gate enable equals its load condition.

The weight port data gate opens for any waiting register write
(``request_valid & request_write``), whatever its macro and the writer's
state. Its enable then stays off the request address decode, which the load
condition goes through.

Changes of the top
------------------

.. list-table:: Changes of the top
   :header-rows: 1

   * - Registers
     - Flops
     - Gate
     - Enable
   * - ``u_symbol_control``: ``entry[0]`` to ``entry[2]``
     - 96
     - ``u_entry_gate``
     - ``sym_valid || push``
   * - ``u_loop``: ``loop_write``, ``lock_write``
     - 2
     - none
     - cleared in every cycle without an access

The output entries change only with a push or a delivery, and a delivery
needs ``sym_valid``, so the late ``sym_ready`` stays off the enable. The
loop and lock macros take their write pins only with ``A_MEN``, and an idle
cycle with ``A_WEN`` high costs about ten times the idle energy.

Power
=====

Power is the sign-off figure of each level: the final netlist with its
extracted parasitics at the typical corner in mode ``func``, with the
activity of the bench's workload run (``+test=workload``, seed 1, at the
core period). Glitches are not counted. The top counts each partition copy
with the ``power_mw`` of the partition's own run, which its ``[[macro]]``
entry names. The command takes that report only when the run read the
partition's GDS, so the partition's run includes ``lvs``. The copies enter
the top's ``power_mw`` and ``macro_power_mw``, while its internal,
switching and leakage parts count only the top's own cells. The top's own
power is its ``power_mw`` less four times the partition's.

Frame window
------------

About 29% of the workload run is the register setup before ``CONTROL.RUN``
is set, when the front end sends nothing. A gate that closes only while
``RUN`` is clear saves nothing in service, so power is judged over the
running frames. The window starts at the clock edge at which the front end
presents the first beat of the first sample after ``RUN`` is set, and ends
at the edge at which ``STATUS.RUNNING`` clears. That is the end of the frame
that broadcasts the last sample, which comes 75.5 cycles after its first
beat, since clearing ``RUN`` lets the frame in progress finish. What follows
is the loop's handling of dumps already sent and the bench's wait for the
last symbols.

The times were taken once on the release 1.2 RTL and stay fixed, since the
function at the ports is the same cycle for cycle. ``make frame-window``
measures them again on the current RTL and fails when they differ.

.. list-table:: Frame window of the workload run
   :header-rows: 1

   * - Event
     - Time (ns)
   * - ``CONTROL.RUN`` set
     - 240,815.560
   * - first beat of the first sample (``from_ns``)
     - 241,034.096
   * - first beat of the last sample (1,965th)
     - 823,006.576
   * - ``STATUS.RUNNING`` clears (``to_ns``)
     - 823,565.880
   * - end of the run
     - 843,313.300

The window is 582,531.784 ns long, 78,635.5 cycles of the bench's 7.408 ns
clock: 1,965 frames and the 35.5 cycles in which the first sample is
assembled.

Targets of release 1.3
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r22)
     - Bound for release 1.3
   * - bank, frame window
     - 176.356 mW
     - 149.903 mW (15% less)
   * - bank, whole run
     - 147.578 mW
     - 147.578 mW
   * - partition, frame window
     - 40.536 mW
     - 40.536 mW
   * - partition, whole run
     - 33.731 mW
     - 33.731 mW
   * - top's own power, frame window
     - 14.214 mW
     - 14.214 mW (``make top-power``)
   * - top's own power, whole run
     - 12.656 mW
     - 12.656 mW

The bounds on ``power_mw`` are goals of the sign-off configurations
(``signoff/mar_bank.toml`` and ``signoff/mar_despreader.toml`` over the
frames, the ``_whole`` configurations over the whole run), which also
record every part as a goal without a bound. ``scripts/top_power.py``
checks the top's own power.

Release 1.2 and 1.3
-------------------

Both releases are measured on the same workload run and window, 1.2 on the
r21 layouts (r22) and 1.3 on its release layouts (r23). The bank's power
over the frames fell from 176.356 to 135.506 mW (23.2%), and over the whole
run from 147.578 to 103.080 mW (30.2%). Most of it is in the partition's
clock: its tree, rebuilt for power and with 1,314 more flops behind gates,
fell from 9.6 to 4.4 mW over the frames, and its sequential power from 13.4
to 8.8 mW. The weight macros, whose every read is used, stay at 8.2 mW.

.. list-table:: Partition ``mar_despreader``, release 1.2 (r22) and 1.3 (r23), mW
   :header-rows: 1

   * - Part
     - 1.2 frames
     - 1.3 frames
     - 1.2 whole run
     - 1.3 whole run
   * - ``power_mw``
     - 40.536
     - 30.907
     - 33.731
     - 23.136
   * - clock
     - 9.664
     - 4.587
     - 9.433
     - 3.961
   * - sequential
     - 13.405
     - 8.842
     - 12.168
     - 7.038
   * - combinational
     - 7.493
     - 7.494
     - 5.182
     - 5.183
   * - macro
     - 9.974
     - 9.984
     - 6.947
     - 6.954
   * - internal
     - 30.814
     - 22.753
     - 25.876
     - 17.102
   * - switching
     - 9.715
     - 8.146
     - 7.847
     - 6.026
   * - leakage
     - 0.0074
     - 0.0072
     - 0.0073
     - 0.0072

.. list-table:: Top ``mar_bank`` (power_mw and macro count the four partition copies), release 1.2 (r22) and 1.3 (r23), mW
   :header-rows: 1

   * - Part
     - 1.2 frames
     - 1.3 frames
     - 1.2 whole run
     - 1.3 whole run
   * - ``power_mw``
     - 176.356
     - 135.506
     - 147.578
     - 103.080
   * - clock
     - 6.663
     - 5.580
     - 6.525
     - 5.417
   * - sequential
     - 3.951
     - 3.438
     - 3.583
     - 3.056
   * - combinational
     - 2.471
     - 2.391
     - 1.759
     - 1.699
   * - macro
     - 163.271
     - 124.097
     - 135.711
     - 92.907
   * - internal
     - 9.105
     - 7.124
     - 8.280
     - 6.512
   * - switching
     - 5.100
     - 4.747
     - 4.367
     - 4.017
   * - leakage
     - 0.0088
     - 0.0090
     - 0.0087
     - 0.0089

.. list-table:: Top's own power (bank less four partitions), mW
   :header-rows: 1

   * - Span
     - 1.2 (r22)
     - 1.3 (r23)
   * - frames
     - 14.214
     - 11.879
   * - whole run
     - 12.656
     - 10.538

Power by unit, side by side, is in ``doc/power/r23_compare_despreader.rst``
and ``doc/power/r23_compare_bank.rst``, and the full tables of each release
(by unit, clock gating, SRAM accesses, clock tree) in ``doc/power/``. Each
change with its estimate and its measured saving is in the run record r23.

Release 1.4
-----------

The partition's layout is release 1.3's, bit for bit. The top was laid
out again with the third sample buffer, whose 256 flops sit behind clock
gates of their own. Its own power rises by 1.18 mW over the frames and
1.06 mW over the whole run: 0.12 mW in the sample assembly, 0.64 mW in the
clock tree and 0.43 mW in repair and port buffers of the new layout. The
bank stays 8.8% under its bound.

.. list-table:: Top ``mar_bank``, release 1.3 (r23) and 1.4 (r25), mW
   :header-rows: 1

   * - Part
     - 1.3 frames
     - 1.4 frames
     - 1.3 whole run
     - 1.4 whole run
   * - ``power_mw``
     - 135.506
     - 136.686
     - 103.080
     - 104.144
   * - clock
     - 5.580
     - 6.232
     - 5.417
     - 6.112
   * - sequential
     - 3.438
     - 3.493
     - 3.056
     - 3.101
   * - combinational
     - 2.391
     - 2.863
     - 1.699
     - 2.023
   * - macro
     - 124.097
     - 124.097
     - 92.907
     - 92.908
   * - top's own power
     - 11.879
     - 13.060
     - 10.538
     - 11.601

The tables of release 1.4 by unit, clock gating, SRAM accesses and clock
tree are in ``doc/power/r25_frames_bank.rst`` and
``doc/power/r25_frames_despreader.rst``, and against release 1.2 in
``doc/power/r25_compare_bank.rst`` and ``doc/power/r25_compare_despreader.rst``.
