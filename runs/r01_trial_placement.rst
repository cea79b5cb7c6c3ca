======================================
r01 First trial placement, both levels
======================================

The first full-size synthesis and placement of both levels, on the RTL of
commit 12c05f7, with scan flops, clock gates, 5% OCV and 0.22 ns uncertainty
in, at the slow corner with ideal clocks.

Results
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Cells synthesized
     - Cells placed
     - Outline (um)
     - WNS (ns)
     - TNS (ns)
   * - partition
     - 27,862
     - 32,876
     - 910.08 x 1360.80
     - -0.50
     - -42.4
   * - top
     - 23,530 of its own
     - 30,888 of its own
     - 2214.72 x 2763.18
     - -1.22
     - -94.3

The shift mode has +17.9 ns (partition) and +14.8 ns (top) of setup slack.
Hold before the clock tree is -0.61 ns on the SRAM ``A_DIN`` pins, as
expected for the macros' input hold (DR-8); it is repaired after the tree.

Worst paths
===========

- Partition, all ten worst: ``u_rotator/rotated_i[0]`` and ``rotated_q[*]``
  to ``u_correlators/accumulator[*]`` (-0.50 to -0.38 ns), and
  ``rotated_q[0]`` to ``u_correlators/dump_value[30]`` (-0.41 ns). The
  rotator output feeds the chip negation and the 33-bit add in one cycle.
- Top: ``g_partition[1].u_queue/taken_slot[1]`` to
  ``u_loop/first_values[*]`` (-1.22 to -0.85 ns), the oldest-first head
  select feeding the loop input register; and
  ``u_loop/u_discriminator/square[2][3]`` to the code filter's proportional
  and integral terms (-0.82 to -0.78 ns).
- The broadcast from the top's register to the partitions' ``elem_beat`` pins
  has +4.55 ns of slack.

Diagnosis and next step
=======================

Both levels have about twice the cells of the plan's estimate, so the
partition outline grew by about 11% in each direction and the top die to
2.21 by 2.76 mm. The misses are in the RTL: the correlator add and the loop
input select need their own pipeline stages, which the dump offset (one spare
cycle at U = 4) and the loop's edge table leave room for. These changes are
the next runs.

Not run: clock tree, hold repair, routing, IR drop and DRC.
