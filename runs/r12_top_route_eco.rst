=================================
r12 Top detailed route and ECO
=================================

``make final-bank`` on the tree of r11 (commit 9642623 for the route, 16:36
to 17:16; ECO and GDS on commit 851f36e, 17:16 to 17:41; 8 threads).

Route
=====

Global routing closed with no overflow after 14 extra iterations; 34,938
nets, 4.21 m of wire, 34.8% of the tracks used. Setup at global route read
-0.72 ns (TNS -10.7 ns) and -0.09 ns after repair, hold +0.05 ns. Detailed
routing ended with no violation; ten nets broke the antenna rules and took
diodes in one more round. Timing on the routed database, before
extraction: setup -0.12 ns, hold +0.01 ns.

A first route of the same tree (16:23) was not kept: the trunk's nets bore
the names of their buffers (``clock_trunk_south_1`` and 14 more), so that a
node ``clock_trunk_south_1:24`` in SPEF was read as a pin of that instance,
with STA-1652 warnings, and the trunk's parasitics were dropped. The trunk
stage now stops on a net named like an instance.

ECO
===

Against the extracted wires (slow corner, capacitance x 1.12) the routed top
read -0.96 ns of setup (TNS -32.1 ns, 129 endpoints) and -0.04 ns of hold.
The worst paths were the partitions' ``rst_n`` pins: the top's reset
synchroniser ends in a ``nand2_2`` that drove 0.33 pF across the spine
(1.2 ns), and the resizer's rebuffering gave up on it (RSZ-0075). The ECO
stage gained, for the top only (``flow/bank_eco.tcl``): a ``buf_16`` beside
every weak gate that drives more than 0.15 pF on a failing path (28), the
three clock nets above the fanout limit split into groups of eight, and a
second design-rule repair after setup repair, because the resizer's
unbuffering had left nets with up to 20 loads.

Setup repair reached -0.43 ns (TNS -7.5 ns) on its estimate, but the final
database read -1.40 ns (TNS -37.5 ns), hold +0.02 ns, with 19 design-rule
misses. Read path by path: the second design-rule repair had split the
overloaded nets with ``sg13g2_buf_1`` cells that drive 0.35 pF at 2.2 ns of
slew, for instance on the reset net::

    eco_driver10315/X (sg13g2_buf_16)    0.167   4.137
    fanout10340/X (sg13g2_buf_1)         1.537   5.674   slew 2.188 ns
    fanout6176/X (sg13g2_buf_4)          1.191   6.865
    u_desp_nw/rst_n                              7.354   slack -1.402

and on the dump paths from the port clusters into the loop (-1.28 ns). This
final database is the one that ``signoff run signoff/mar_bank.toml`` judged
in full (r13). The design-rule repair now may not use the two smallest
buffers and is followed by another setup repair; a trial of that ECO on the
same routed database is in r13.
