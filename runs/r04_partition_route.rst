======================================================
r04 Partition clock tree, routing and final extraction
======================================================

The first pass of the partition through the new back-end stages
(``flow/cts.tcl``, ``flow/route.tcl``, ``flow/final.tcl``), run on a copy of
the placed partition of 03:07 (the RTL before the last timing changes of
r03), at 4 threads. The scripts were run directly with the settings of
``mk/backend.mk``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Runtime
   * - clock tree, slow corner
     - 3,622 registers, insertion 1.607 to 1.887 ns (mean 1.770), largest
       clock fanout 8; register, clock-gate and SRAM clock pins at most
       0.118 ns of slew
     - 0:52
   * - after the tree, before repair
     - setup -1.47 ns, hold -0.77 ns
     -
   * - after repair (placement estimate)
     - setup +0.20 ns, hold +0.03 ns; 29 setup buffers, 305 hold buffers,
       202 delay cells on SRAM inputs
     -
   * - global route
     - overflow 0 on every layer; setup -0.45 ns, +0.05 ns after repair
     -
   * - detailed route
     - violations 8,032, 1,503, 1,139, 13, 0 over five iterations; 13 antenna
       nets cleared by one round of diodes and rerouting
     - 31:11, 2.66 GB
   * - final, extracted
     - setup +0.18 ns slow, TNS 0; hold +0.04 ns fast; SRAM input hold at
       least 0.17 ns slow; area 728,221 um2 (59%)
     - 0:51

Peak layer usage was Metal2 58.7%, Metal3 47.6%, Metal4 33.2% and Metal5
8.3%. The worst 60 um tile reached 90% of its derated capacity on Metal2, in
the lane area between the weight macros.

What failed on the way
======================

- Global route planned jumpers for antennas that detailed routing mostly lost:
  135 antenna nets remained, 74 on NCO macro pins. Antenna repair at global
  route now inserts diodes only.
- Timing read from the database's own estimate after routing gave setup
  +0.75 ns and hold -0.36 ns, both wrong. ``final.tcl`` writes a SPEF and
  reads it back.
- ``report_clock_skew -clocks`` crashes in this OpenROAD; the script calls it
  without the option.

Open
====

- Buffer inputs in the clock-gate and SRAM branch reach 0.273 ns of slew at
  the slow corner. Sink pins meet the 150 ps rule; ``repair_clock_nets``
  widened the spread to 0.5 ns, so it was left out.
- Hold at the fast corner has +0.04 ns on scan inputs with the flow's own RC;
  sign-off's minimum-RC corner was not reproduced.
- Not run: the make targets on the placed partition of r03, sign-off, KLayout
  DRC and LVS, shift-mode timing, and timing views from the routed database.

Second pass with the make targets
=================================

``make final-despreader`` (12 threads, 04:55 to 05:10) then ran the same
stages on the placed partition of r03 (RTL of commit f5ec821) in the
project's own build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - registers on the tree
     - 3,757, insertion 1.572 to 1.928 ns (mean 1.846 ns)
   * - SRAM clock pins
     - 2.012 ns (NCO), 1.943 and 1.897 ns (weights)
   * - clock slew, slow corner
     - sink pins 0.112 ns, tree buffers 0.211 ns, fanout at most 8
   * - global route
     - overflow 0 on every layer, Metal2 at 60% of its resource
   * - detailed route
     - 0 violations
   * - final, extracted by the flow
     - setup +0.18 ns (slow), hold +0.03 ns (fast), TNS 0
   * - GDS
     - written, with the SRAM layouts merged

Sign-off's timing and layout groups were started on this database at 05:17;
their result is in ``r05_partition_signoff_groups.rst`` if it finished in
time, and otherwise they were not run to the end.
