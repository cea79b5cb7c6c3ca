====================================
r07 Top clock tree and its balancing
====================================

The first tree at the top (``make cts-bank`` with the partition views of the
placed partition, 07:10) was unusable. Those views give the partition's
``clk`` pin the whole ideal clock net (5.28 pF) and 2.6 ns of insertion, and
the tree builder balanced against both::

    macro clock u_desp_ne/clk    clk      5.669 ns
    clk registers 4736, insertion 8.223 to 9.025 ns, mean 8.631 ns, spread 0.803 ns
    clock slew, slow corner: sink pins 7.575 ns, tree buffers 4.220 ns

Views written from the routed partition give the pin 95 fF and an
insertion delay of 1.27 to 1.74 ns (slow). With them the stock tree put the
partition pins at 1.87 to 1.94 ns and the top's registers at 3.47 to 4.21 ns,
using 171 delay buffers spread over the gated branches, and repair then
strung 45 ``buf_1`` in series on one path of the dump queue (setup -1.17 ns).

The top's clock is now built in three parts (``flow/clock_trunk.tcl``):

- the tree builder sees only the top's own sinks, the partition pins being
  taken off the net before it runs;
- a ``buf_16`` at the port feeds the top's tree and a trunk of one
  ``buf_16`` in the middle of the spine and one ``buf_8`` for each pin pair;
- delay cells go ahead of whichever branch is early until the partitions'
  registers (pin arrival plus ``max_clock_tree_path``) and the top's own
  registers have the same mean arrival at the slow corner.

After setup repair, every repair buffer that drives a single other one is
removed with it, and the paths are repaired again without new buffers.
The resets' input delay was moved from the mean-arrival register (3.9 ns)
to the clock's source edge, which had charged the reset tree to the
partitions with the register's latency (-0.97 ns).

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement parasitics)
     - Stock tree, routed views
     - Trunk and root delay, 08:34
   * - partition pins
     - 1.87 to 1.94 ns
     - 2.30 to 2.39 ns (2 delay cells ahead of the trunk)
   * - partitions' registers minus the top's, mean
     - -0.25 ns
     - +0.02 ns
   * - top registers
     - 3.47 to 4.21 ns
     - 3.49 to 4.35 ns
   * - repair buffers in chains
     - 204 in place, 92 in chains
     - 98 removed
   * - setup after repair
     - -1.17 ns
     - -0.09 ns
   * - hold after repair
     - +0.04 ns
     - +0.04 ns (606 hold buffers, 67 SRAM input delay cells)

At the fast corner the same tree gives the partition pins 1.25 to 1.31 ns
and the top's registers a mean of 1.95 ns, against a partition insertion of
0.53 to 0.70 ns, so the balance holds within about 50 ps there too.

Open
====

- The top's own tree is deep (mean 3.9 ns) and its sinks reach 0.33 ns of
  slew at the slow corner. The clock gates' branches are built without sink
  clustering, so one leaf buffer can serve registers 1.3 mm apart (for
  example ``u_loop/first_values``). Sign-off's clock slew limit at the
  typical corner (150 ps) is likely missed.
- The tree builder still adds 117 delay buffers to balance the gated
  branches against the ungated ones.
