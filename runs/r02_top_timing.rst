=====================================
r02 Top timing at placement
=====================================

The first trial placement of the top (r01) missed the trial goal of
-0.37 ns by 0.85 ns. The misses were in the RTL, so we reworked the paths and
placed again after each change (``make place-bank``, 8 threads, about 4
minutes a run).

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
   * - 02:41
     - first trial (r01)
     - -1.22
     - -94.3
   * - 02:57
     - queue head fields in their own register, head age order registered a
       cycle ahead, discriminator terms in parts
     - -0.98
     - -94.3
   * - 03:07
     - ``sym_ready`` selects between outcomes formed from flops, carry-select
       sum in the discriminator
     - -0.07
     - -0.75
   * - 03:12
     - three-block carry-select (reverted)
     - -2.78
     - -156.9
   * - 03:19
     - RTL of 03:07 again
     - -0.48
     - -17.2
   * - 03:25
     - squares and products cut at bit 16, lower and upper sums registered
       apart at edge 5, carry added at edge 6
     - -0.16
     - -0.31
   * - 03:33
     - same logic, layout edits
     - -0.32
     - -0.75
   * - 03:39
     - integrator add split at bit 16 with overflow flags for both carries
       (committed, 6b75de5)
     - -0.27
     - -0.69

The same RTL gave -0.07 and -0.48 ns in two runs (03:07 and 03:19), so the
placement and repair noise is about 0.4 ns. The final margin of 0.1 ns to
the trial goal is inside that noise.

Remaining paths (03:39)
=======================

- ``u_code_filter/integral_term`` to ``u_loop/loop_write_data``: -0.27 ns over
  32 endpoints. The 16-bit lower add takes 3.4 ns, ``buf_1`` fanout trees
  1.5 ns, and a weak gate drives the long wire to the macro's input register
  (0.96 ns).
- Register target to answer, cluster ``dump_beat_valid`` to the loop's lock
  address, head age and first values: 0.00 to +0.02 ns.
- Hold before the clock tree: -0.38 ns, on the macro inputs.

No externally visible cycle changed: the loop's edge table, the oldest-first
order and every assertion hold. ``make test-latency``, ``make test-users``
(U = 3 to 6) and the bench pass on the committed RTL.
