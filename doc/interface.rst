=======================================
Despreader bank interface specification
=======================================

This is what the bank shows at its ports and registers, at both levels. The
functions behind it are in the design specification (``doc/spec.rst``).

Top ports
=========

Budgets are input and output delays from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 135 MHz
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - register port clock, 25 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     -
     - asynchronous
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     -
     - asynchronous
     - register port reset, active low
   * - ``fe_beat``
     - in
     - 64
     - ``clk``
     - 2.8 ns
     - element beat from the front end
   * - ``fe_valid``
     - in
     - 1
     - ``clk``
     - 2.8 ns
     - beat valid
   * - ``fe_first``
     - in
     - 1
     - ``clk``
     - 2.8 ns
     - beat 0 of a sample
   * - ``sym_data``
     - out
     - 32
     - ``clk``
     - 3.0 ns
     - symbol word
   * - ``sym_valid``
     - out
     - 1
     - ``clk``
     - 3.0 ns
     - symbol valid
   * - ``sym_ready``
     - in
     - 1
     - ``clk``
     - 3.0 ns
     - decoder ready
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - ``reg_clk``
     - 20 ns
     - request and write enable
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - 20 ns
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - 20 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 20 ns
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 20 ns
     - read data, valid while ``reg_ack`` is high
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - both
     - 20 ns in shift
     - chains 0 to 3 on ``clk``, chain 4 on ``reg_clk``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - 20 ns in shift
     - scan shift enable, test mode (reset bypass, clock gates open)

Partition ports
===============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset from the top's synchronizer, synchronized again
   * - ``elem_beat``, ``elem_valid``, ``elem_first``
     - in
     - 64, 1, 1
     - input 3.60 ns
     - element broadcast
   * - ``upd_data``, ``upd_valid``
     - in
     - 64, 1
     - input 2.90 ns
     - update bus from the top
   * - ``dump_data``, ``dump_valid``
     - out
     - 64, 1
     - output 1.90 ns
     - dump bus to the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - input 5.65 ns, output 4.90 ns; 22.25 and 21.20 ns in shift
     - four scan chains
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 20 ns in shift
     - scan shift enable, test mode

The budgets are the revised set, against the core clock at the partition's
pins. The integration notes (Port budgets) give the initial set beside it
and the rule of the revision.

Every partition input is registered at the pin zone and every output comes
from a register.

Element beats
=============

``fe_beat`` and ``elem_beat`` have one format. Beat b (0 to 3) holds elements
``8b`` to ``8b+7``. Element ``8b+i`` is in bits ``8i+7:8i``, with I in the
upper four bits and Q in the lower four, each 4-bit two's complement.

On ``elem_`` the top sends all four beats of the current sample in every slot,
at slot cycles 0, 2, 4 and 6 (U = 3 and 4) or 0 to 3 (U = 5 and 6).
``elem_valid`` is high with each beat, and ``elem_first`` with beat 0 of
slot 0. Between beats ``elem_beat`` holds the last beat sent. The beats of an
underrun frame are zero, with normal valid and first.

Dump bus
========

A dump is two beats in consecutive cycles with ``dump_valid`` high. A
register answer is one beat. Dump beats have priority, and an answer goes out
in the first cycle without one.

.. list-table::
   :header-rows: 1

   * - Beat
     - 63:61 kind
     - 60:58
     - 57:48
     - 47:32
     - 31:16
     - 15:0
   * - dump, first
     - 1
     - local user
     - 0
     - PI
     - PQ
     - EI
   * - dump, second
     - 2
     - local user
     - 0
     - EQ
     - LI
     - LQ
   * - register answer
     - 3
     - 0
     - 0
     - tag
     - read data 31:16
     - read data 15:0

Symbol link
===========

A symbol moves when ``sym_valid`` and ``sym_ready`` are both high.
``sym_valid`` and ``sym_data`` hold until the symbol moves, except at a core
reset. Symbols leave in the order the loop takes the dumps: oldest first,
and lowest partition first among dumps that arrived together.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - locked
   * - 30:29
     - 0
   * - 28:24
     - global user
   * - 23:12
     - PI12
   * - 11:0
     - PQ12

Update bus
==========

One beat a cycle with ``upd_valid`` high. The top sends a rate update and then
the weight-update command of a dump in consecutive cycles. Register accesses
use cycles without a loop beat. At most one register access is outstanding in
each partition, and every access, a write too, is answered on the dump bus
when it has been performed.

.. list-table::
   :header-rows: 1

   * - Beat
     - 63:61 kind
     - 60:58
     - 57:0
   * - rate update
     - 1
     - local user
     - carrier rate (57:29, signed), code rate (28:0, unsigned)
   * - weight-update command
     - 2
     - local user
     - mu (7:4), eQ negative (1), eI negative (0), rest 0
   * - register write
     - 3
     - 0
     - local address (47:32), data (31:0), rest 0
   * - register read
     - 4
     - 0
     - local address (47:32), tag (15:0), rest 0

In the local address of a partition, bit 15 selects the weights. A weight has
bit 15 set, the set in bits 10:8, the local user in bits 7:5 and the element
in bits 4:0. A user register has bit 15 clear, the local user in bits 6:4 and
r in bits 3:0. Other bits are zero.

Register port protocol
======================

The port uses a four-phase handshake on ``reg_clk``. The master drives
``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises ``reg_req``, and holds
all of them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack``
is high after a read, and holds the last read's data after a write. The master then lowers ``reg_req``, the bank lowers ``reg_ack``, and
the next request may start once ``reg_ack`` is low. An acknowledged write has
been performed, and a read returns the value at the time of its access.
``reg_clk`` may stop while no access is in flight (``reg_req`` and
``reg_ack`` low).

.. list-table:: Register map (word addresses, 32-bit data)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D41_5242
   * - 0x001
     - ``CONTROL``
     - RW
     - [0] RUN
   * - 0x002
     - ``STATUS``
     - RW1C
     - [0] UNDERRUN, [1] OVERRUN, [2] FRAMING, [3] SYMBOL_OVERFLOW, [4]
       LOCK_LOST (release 1.2; reads 0 in 1.1), [8] RUNNING (read only,
       frame timing active)
   * - 0x003
     - ``LOOP_GAINS``
     - RW
     - [4:0] KP_CARRIER, [12:8] KI_CARRIER, [20:16] KP_CODE, [28:24] KI_CODE
   * - 0x004
     - ``REFERENCE``
     - RW
     - [15:0] decision amplitude A, unsigned
   * - 0x005
     - ``LOCK_THRESHOLD``
     - RW
     - [15:0] unsigned
   * - 0x006
     - ``ADAPT_STEP``
     - RW
     - [3:0] mu, 0 to 11 (larger values act as 11 and read back as written)
   * - 0x007
     - ``TRACK_ENABLE``
     - RW
     - one bit per global user, [4U-1:0]
   * - 0x008
     - ``WEIGHT_SET``
     - RW
     - [2:0] set used by the weight window
   * - 0x009
     - ``SYMBOL_LEVEL``
     - RO
     - [8:0] symbols held, the output register included (at most 256)
   * - 0x00A
     - ``SYMBOLS_DROPPED``
     - RO, a write clears
     - [15:0] saturating count
   * - 0x00B
     - ``LOCKED`` (release 1.2; unlisted in 1.1, reads zero)
     - RO
     - one bit per global user, [4U-1:0]: 1 while the lock count L last
       written for that user is 8 or more; bits 4U and up read 0
   * - 0x100 + 8u + r
     - loop state of global user u
     - RW
     - r = 0 carrier integrator Ic, 1 code integrator Ik, 2 lock count L in
       [3:0]
   * - 0x200 + 128p + 16s + r
     - user registers of partition p, local user s
     - RW
     - see below
   * - 0x800 + 256p + 32s + e
     - weight e of local user s in partition p, set ``WEIGHT_SET``
     - RW
     - [27:16] I, [11:0] Q; reads return each part sign-extended to 16 bits

Unlisted addresses, user numbers s >= U and bits outside the listed fields
read as zero (but for the sign extension of a weight read) and ignore writes.

Release 1.2 adds ``LOCKED`` and ``STATUS.LOCK_LOST`` and changes nothing else
in the map, so software written for release 1.1 runs unchanged on 1.2; on a
1.1 bank ``LOCKED`` and ``LOCK_LOST`` read zero.

Lock status (release 1.2)
-------------------------

``LOCKED`` bit u is bit 3 of the lock count L last written to the lock word
of global user u, whether the loop wrote it back after a dump or software
wrote it at 0x100 + 8u + 2. It therefore reads 1 while that L is at least 8.
The ``locked`` bit of a symbol makes the same test on the lock count that its
dump writes back. A core reset clears every bit, since the lock macro holds
no defined value after a reset and software reloads the lock words; a
register port reset alone leaves it. Writes to ``LOCKED`` are ignored.

``STATUS.LOCK_LOST`` is set when a loop write-back takes a user's L from 8 or
more to below 8, that is when a dump that fails the lock test finds L at 8
or 9. A register write of a lock word never sets it, whatever the old and
new values. Writing 1 to bit 4 of ``STATUS`` clears it; a loss in the cycle
of the clearing write is kept, as for the other status bits. A core reset
clears it. Software that polls ``STATUS`` learns of every loss between two
polls and reads ``LOCKED`` once for the state of all users.

While ``RUN`` is clear the bank takes no new samples. The frame in progress
when ``RUN`` cleared still ends, and its dumps and those already sent pass
the loop: their write-backs update ``LOCKED`` and can set ``LOCK_LOST`` as at
any other time. After them neither bit changes but by software: a write of a
lock word updates that user's ``LOCKED`` bit, and a write of 1 clears
``LOCK_LOST``.

``LOCK_LOST`` follows the lock count that the loop reads, and ``LOCKED`` the
last word written. Until software reloads the lock words after a core reset,
a failed test on a word that the reset left at 8 or 9 can therefore set
``LOCK_LOST`` while the user's ``LOCKED`` bit reads 0.

.. list-table:: User registers (r)
   :header-rows: 1

   * - r
     - Name
     - Fields
   * - 0
     - ``CONFIG``
     - [0] ENABLE, [1] ADAPT, [6:4] SET, [12:8] DUMP_SHIFT, [25:16] DUMP_CHIPS
   * - 1
     - ``CODE_SEED``
     - [9:0] g2 start state
   * - 2
     - ``CARRIER_RATE``
     - rate word bits 63:32
   * - 3
     - ``CODE_RATE``
     - rate word bits 31:0
   * - 4
     - ``CARRIER_PHASE``
     - phase word bits 63:32
   * - 5
     - ``CODE_PHASE``
     - phase word bits 31:0

Setting ``ENABLE`` from 0 loads the code generators from ``CODE_SEED`` as
it stands when the write is performed and starts the user at the first slot
that begins at least two cycles later. Other ``CONFIG`` changes take effect
at the same point. Clearing it stops the user: its slot then reads and
writes no NCO word, accumulates nothing and sends no dump. ``SET`` and the
dump fields take effect at the user's next slot.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - rate update and NCO phase write-back
     - different words, no conflict. The advance of the slot in which a rate
       is written uses the old rate.
   * - rate update and register write of the same rate word
     - both wait for a free NCO cycle. The rate update goes first, so a
       register write that waited with it stands until the next update.
       Otherwise the later write stands.
   * - register write of a phase word and the user's read-advance-write
     - register accesses to the NCO macro use slot cycles 5 to 9 only (or
       any cycle of an empty frame), after the write-back of cycle 4, so an
       acknowledged phase write is never
       overwritten by a write-back that was in flight.
   * - register access to the weights and the weight writer
     - a register access waits until the writer's update in progress has
       finished and then goes before the next queued update. A write to a
       word that an update will change is applied first and then stepped.
   * - register access to the loop macros and the loop
     - loop reads and writes go first. A register access uses a cycle in
       which neither macro is read or written, and a register write to user
       u waits while u's update is between its state read and write-back.
   * - read of ``LOCKED`` or ``STATUS`` and a lock word write (release 1.2)
     - the lock word reaches the macro, ``LOCKED`` and ``LOCK_LOST`` at one
       clock edge. A read whose value is taken at that edge (the edge that
       ends the cycle in which the read is decoded) returns the bits from
       before the write; a read taken at a later edge returns the new bits.
   * - clearing write of ``LOCK_LOST`` and a loss
     - the loss is kept, as for the other status bits.
   * - register access to the symbol buffer
     - none. ``SYMBOL_LEVEL`` reads the pointers.
   * - symbol buffer full, ``sym_ready`` low
     - new symbols are dropped and counted, symbols in the buffer are kept
       in order.
   * - front-end underrun, overrun, framing
     - as in the design specification, with sticky bits in ``STATUS``.
   * - register request while the core is in reset
     - no acknowledge until the core leaves reset, then the access is
       performed. An access that the core acknowledged just before the
       reset can still be acknowledged in the first two ``reg_clk`` edges
       of the reset, and a read then returns the value read before the
       reset.
   * - register request during or after a register port reset
     - no request is taken until the core's access in flight has finished,
       and its answer is discarded.
