=================================
r03 Partition timing at placement
=================================

The first trial placement of the partition (r01) missed the trial goal of
-0.37 ns by 0.13 ns, on the rotator output into the 33-bit correlator adds.
We changed the RTL and placed again after each change
(``make place-despreader``, 6 threads, about 1.5 minutes a run, 14 runs).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
   * - 02:41
     - first trial (r01)
     - -0.50
     - -42.4
   * - 02:54
     - correlator: ``acc - r`` formed as ``~(~acc + r)``, so the chip sign no
       longer puts a negation chain in series with the add; clear select
       registered a cycle ahead; user bank selected one-hot
     - -0.06
     - -0.77
   * - 03:38
     - rotator operands held per multiplier with the 8-bit factors registered
       ahead; writer, NCO, weight port, update, dump and lane selects
       registered or moved after the adders (committed, f5ec821)
     - -0.01
     - -0.01

One run between them gave -0.32 ns on RTL close to the final one, so the
spread from placement and repair is about 0.3 ns. The flow's repair builds
chains of small buffers on high-fanout nets and leaves weak cells on long
wires; that is the flow's next work rather than the RTL's.

The one failing endpoint of the final run is ``u_lanes/product_qi[2][14]``
(-0.01 ns), behind a ``nand3_1`` driving a 0.09 pF wire. The next worst are
the weight port data (+0.07 ns), the writer's addend (+0.08 ns) and the dump
shift (+0.08 ns).

Synthesis grew from 27,862 to 28,613 cells (3,757 flip-flops), so the outline
grew to 923.04 by 1379.70 um and the top die to 2244.48 by 2800.98 um. D
stays 19 at U = 4. ``make test-latency``, ``make test-users`` and the bench
pass on the committed RTL. Not run: shift-mode timing after the change and
the clock tree.
