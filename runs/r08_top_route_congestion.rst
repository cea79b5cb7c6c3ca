======================================
r08 Top global route: spine congestion
======================================

The first global route of the top (``make final-bank``, 08:45 to 09:00,
spine of 398.88 um at 52% utilization) failed after 30 extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal1           12300         27377          222.58%             5 /  2 / 21290
    Metal2           94449        109551          115.99%             2 /  7 / 35743
    Metal3          163356        129977           79.57%             6 /  1 / 7995
    Total           852532        575001           67.45%            22 / 30 / 79513
    [ERROR GRT-0116] Global routing finished with congestion.

Binned in 100 um tiles, the overflow on gcells with capacity left lies in
one block of the spine, from y = 900 um to 1,750 um, between the two loop
macros that stand against the spine's edges there. Every other overflow
(about 95% of the total) is on gcells with no capacity over the partitions,
which leave the top nothing below TopMetal2: nets such as ``elem_beat``,
``dump_data`` and ``upd_data`` that could not pass the middle band detoured
across the partitions. The middle band holds the loop, the dump queues and
the north-south buses of all four partitions, in a spine whose free width
there is the 399 um less both macros, halos and hold bands.

The fix widens the spine. The top's starting utilization goes from 52% to
40% (``bank_UTILIZATION``), which gives a 526.56 um spine and a die of
2372.64 um by 2797.20 um. The partitions and the 37.80 um channels are
unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Spine 398.88 um
     - Spine 526.56 um
   * - after the tree: setup, hold (slow, fast)
     - -0.09 ns, +0.04 ns
     - +0.19 ns, +0.05 ns
   * - top registers, insertion (slow)
     - 3.49 to 4.35 ns
     - 3.13 to 3.67 ns
   * - global route overflow
     - 79,513
     - 15,798 (09:29)

The wider spine cut the overflow across the partitions from 76,000 to
12,800 but left the overflow on gcells with capacity (3,035) where it was,
between the loop macros. There the placer had filled the band to its
density target of 0.62 of the free width, while both ends of the spine held
under 0.2. A partial placement blockage over the band (``create_blockage
-max_density``) was tried next, judged by global routing of the placed
database before the tree:

.. list-table::
   :header-rows: 1

   * - Band blockage
     - Band density, spine basis
     - Overflow with capacity
     - Overflow over partitions
   * - none (09:29, after the tree)
     - 0.44 to 0.46
     - 3,035
     - 12,763
   * - 40% (10:03)
     - 0.17 to 0.19
     - 443
     - 2,463
   * - 60% (10:38)
     - 0.25 to 0.26
     - 634
     - 3,193

The detailed placer takes a partial blockage as hard (DPL-0036 on loop
cells inside it), so ``flow/bank_stitch.tcl`` removes it after the first
global placement. With the band emptied, the overflow moved to its south
edge (y = 1,000 to 1,100 um), all of it vertical: the south partitions'
``dump_data`` running north to port clusters and queues that the placer
had put in the north half (``g_partition[3].u_cluster`` at y = 1,706 um for
the south-east partition), and the loop's macro buses. Keeping each
partition's cluster and queue beside its own pin zone is the next step.
