=====================================================
r10 Top global route: layer share and macro corridors
=====================================================

Trials of global routing alone on the placed top (10 and 30 extra
iterations, 4 threads), judged by overflow binned in 100 um tiles, on gcells
with capacity and on gcells over the partitions, which have none below
TopMetal2.

.. list-table::
   :header-rows: 1

   * - Placed database
     - Adjustments Metal1, Metal2, Metal3, above
     - Iterations
     - Overflow
     - Where
   * - 40% band blockage (14:52)
     - 0.8, 0.65, 0.5, 0.15 (the partition's)
     - 10
     - 910
     - vertical at the band's south edge (y = 1,000 to 1,100 um) and at the
       east channel's mouth
   * - same
     - 0.6, 0.4, 0.3, 0.1
     - 10
     - 135
     - east channel's mouth only (x = 1,375 to 1,447 um, y = 1,346 to 1,432 um)
   * - same
     - 0.6, 0.4, 0.3, 0.1
     - 30
     - 180
     - same
   * - same
     - 0.8, 0.4, 0.3, 0.1
     - 30
     - 182
     - same
   * - loop macros 30 um from the partitions (15:05)
     - 0.8, 0.4, 0.3, 0.1
     - 10
     - 0
     - none

With the partition's adjustments, Metal2 kept 35% and Metal3 50% of their
tracks, and the spine, which carries every bus of the top, ran out of
vertical room where the south partitions' buses enter the loop band. The
top's cells are few for its area (32% of the tracks were used at the end),
so the top now holds back 40% of Metal2, 30% of Metal3 and 10% of the
layers above (``flow/routing.tcl``). Metal1 at 0.6 or 0.8 made no
difference, and stays at 0.8 for pin access.

The remaining hotspot was over the east loop macro, where the east
channel's buses (``sym_`` and its buffers) enter the spine. Over the macro
a gcell had a horizontal capacity of 10 against 12 wanted: the macro's
Metal4 supply pins get via stacks to the TopMetal1 stripes of its grid,
whose Metal5 pads take about 40% of the Metal5 tracks, and TopMetal2 there
is the channel's supply pair. The 10 um strip between the macro and the
partition, the only vertical path on that side of the band, was full too
(23 of 23 tracks, the north-east port cluster's update bus). The loop
macros now stand 30 um from the partitions (``flow/bank_floorplan.tcl``),
which gives the channel's buses and the edge's vertical wires a corridor
beside the macro; global routing then had no overflow.
