r21: release build 1.2
======================

We built release 1.2 from a clean clone of commit 24b0f1d placed beside the
checkout, so that ``lock`` was judged in every sign-off run, with an empty
build folder of its own and the default 8 threads.

- ``make final-despreader final-bank`` rebuilt both levels of release 1.1
  from synthesis (17:48 to 18:44).
- ``make -j2 signoff SIGNOFF_FLAGS=--record`` then signed off the partition
  while it made the ECO top, signed off both tops side by side, and wrote the
  hand-off and the own checks on the ECO top (18:58 to 20:37).
- The three runs of ``make release``'s recipe were started as their
  recorded runs ended, each in a folder of its own.

Release 1.1 still builds
------------------------

The release 1.1 databases came out bit for bit those of r19:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits), r19 and r21
   * - ``mar_despreader/final.odb``
     - 0811480cb6069ac7
   * - ``mar_despreader/final.v``
     - 0b52e9de2d813332
   * - ``mar_despreader/views/mar_despreader.lef``, ``_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - f15a724bbf2c7553, f8d22a3e0fa968d0, b1e16d60df04fb3e, eb893e10944df0a5
   * - ``mar_bank/final.odb`` (the ECO's start)
     - 1b42b60961c06315
   * - ``mar_bank/final.v``
     - afad30920bf98c5f

The GDS files and SPEF of both levels differ only in the dates that their
writers stamp: ``scripts/gds_digest.py``, which zeroes the dates of the
library and structure headers, gives equal digests for both GDS files
(58878773c29f0afc for the partition, ae675974a3cf57de for the 1.1 top), and
the SPEF differ only in their ``*DATE`` line. The ECO stage wrote the same
``eco.odb`` as the development run r20e (598e1f3ba83c8b49).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Recorded run
     - Release bars
     - Setup, hold (ns)
     - Power (mW)
   * - partition
     - SIGNOFF PASS, 29 checks
     - PASS, 30 checks
     - +0.122, +0.043
     - 33.7
   * - top, release 1.1
     - SIGNOFF PASS, 30 checks
     - PASS, 31 checks
     - +0.085, +0.039
     - 147.5
   * - ECO top, release 1.2
     - SIGNOFF PASS, 31 checks (``frozen`` and ``goals`` among them)
     - PASS, 32 checks
     - +0.085, +0.039
     - 147.6

The ECO top's figures in ``runs/signoff.csv`` are those of this run: 181
cells added, none removed, resized or moved, 574 nets rerouted, cell area
593,608 um2, 22,136 timed endpoints.

Own checks on the ECO top
-------------------------

``make signoff``'s own checks ran on the ECO top (``BANK_TOP`` =
``build/mar_bank_eco``) and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-levels``
     - pass: starting utilization 51.9% and 40.1%, channels 37.80 um, top
       port registers -0.368 to -0.095 ns from partition pin plus insertion,
       IR drop 0.07% and 0.36%, 0.43% added
   * - ``make flat-timing``
     - pass: top inside +0.085 ns setup, partitions +0.135 ns, worst hold
       +0.038 ns (fast, inside the top)
   * - ``make scan-shift-despreader``, ``make scan-shift-bank``
     - pass: partition chains of 940, 940, 940, 937 flops; top chains of
       4,940, 4,975, 4,940, 4,928 and 87 flops (19,870 scan flops, all on a
       chain), each flushed with 257 bits and no mismatch
   * - ``make fourstate``
     - pass: 18 of 18 control outputs known after each reset
   * - ``make latency-netlist``
     - pass: 11 cycles without contention, 18 at most
   * - ``make abstract-check``
     - pass: 4,912 bit checks, no partition pin more than 0.010 ns better on
       the views than flat
   * - ``make bank-wrapper-check``
     - pass: 1,138 port checks within 3.3 ps (tolerance 5.0 ps)
   * - ``make resolved-sdc-check``
     - pass: all 12 runs time every endpoint as the source sets
   * - ``make handoff``
     - 43 files, 26 of release 1.2 (the ECO top) and 17 of release 1.1 (the
       partition, unchanged)

Chain 1 holds the 35 new flops, inserted ahead of
``u_registers/answer[4]``.

Not run
-------

- The stricter antenna deck of the IHP closing notes was not run on the ECO
  top; sign-off's antenna check passes.
- CI was rehearsed on a clean clone of commit 24b0f1d with an empty HOME
  (``.ci/run``, 19 min 53 s, exit 0) while this build ran beside it.
