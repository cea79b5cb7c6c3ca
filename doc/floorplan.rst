=====================
Floorplan and scan
=====================

The bank is four placed copies of the hardened partition ``mar_despreader``
around a vertical spine that holds the top's own logic. Every figure below is
computed by the flow's floorplan stages from the synthesised netlist, so it
moves with the RTL. The partition's numbers are those of its run of
2026-12-24 03:38. The top's are those of its run on the views of that
partition run.

Partition outline
=================

We size the partition from its cells after scan, not from the synthesised
netlist. The floorplan stage removes the buffers that ABC left, counts every
flip-flop at the area of its scan twin (``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1``) and adds the three macros. Utilization is that area over
the core area, and the specification's target is 52%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after scan
     - 450,040 um2
   * - two 256x48 and one 64x64 macros
     - 192,189 um2
   * - core area at 52%
     - 1,235,000 um2
   * - core, 1 wide by 1.5 high
     - 907.68 um by 1364.58 um
   * - margin to the die, each side
     - 7.68 um across, 7.56 um along
   * - partition outline
     - 923.04 um by 1379.70 um

The core width is rounded up to the 0.48 um site and its height to the
3.78 um row. The long side lies north to south, on the spine, which is east
in the partition's own frame. The planned outline of about 810 um by 1215 um
assumed 16,000 cells of 20 um2. Synthesis gave 28,613 cells, of which 3,757
are flip-flops, so the outline is about 14% wider and taller.

Macros
------

Pins of all three SRAMs lie on one long edge (the south edge as drawn), on
Metal2 to Metal4.

- Weight macro 0 (``u_weights``, first by name) sits in the north-west corner
  in R0, so that its pins face south toward the middle.
- Weight macro 1 sits in the south-west corner in MX, pins facing north.
- The NCO macro (``u_nco``) stands in R90 against the west edge, centred
  between them. Turned, it is 64.36 um wide and 784.48 um tall, and its pins
  face east toward the rotator and correlators.

The gap between each weight macro's pin edge and the end of the NCO macro is
about 162 um, which holds the lanes and the weight writer. The flow finds the
macros by their master names, so the hierarchy above them can change freely.

Every row stops 10 um short of a macro. Along each pin edge, past that halo,
a band 24 um deep is held at half density by a partial placement blockage.
That leaves room for the hold buffers that every SRAM input needs (the
macros' input hold is up to 1.08 ns at the slow corner).

Pin zone
--------

All 208 signal ports lie in one zone on the east edge, centred on its
midpoint and about 400 um long (347.8 um between the first and last pin
centres). Pins alternate between Metal3 and Metal5 on the 0.42 um track grid.

.. list-table::
   :header-rows: 1

   * - Order, south to north
     - Ports
   * - 1
     - ``scan_in[3:0]``, ``scan_en``, ``test_mode``, ``rst_n``
   * - 2
     - ``upd_valid``, ``upd_data[63:0]``
   * - 3
     - ``elem_first``, ``elem_valid``, ``elem_beat[31:0]``, ``clk``,
       ``elem_beat[63:32]``
   * - 4
     - ``dump_valid``, ``dump_data[63:0]``
   * - 5
     - ``scan_out[3:0]``

Because the east copies are mirrored about the vertical axis, every copy keeps
this order along y and presents it to the spine.

Partition power grid
--------------------

- Metal1 followpins under every row, 0.44 um wide.
- TopMetal1 straps 2.2 um wide in VDD and VSS pairs 16 um apart, repeated
  every 75.6 um. They run the full height of the die and are the partition's
  supply pins.
- The pairs are offset so that one pair lies over the eastern 38.8 um of the
  turned NCO macro, where its VDD! pins run east to west on Metal4. One more
  VDD strap runs over the western 18.9 um of the macro, where its VDDARRAY!
  pins lie. Both reach Metal4 through a Metal5 via stack in the macro's own
  grid.
- The weight macros have a macro grid of Metal5 stripes 1.8 um wide at a
  7.2 um pitch over the whole macro. They cross the upright Metal4 VDD!,
  VDDARRAY! and VSS! pins and rise to the TopMetal1 pairs.

The static IR-drop limit of 3% is shared as 1.5% for the partition and 1.5%
for the top.

Top outline
===========

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - partition outline
     - 923.04 um by 1379.70 um
   * - channel between north and south partitions
     - at most 40 um, rounded down to the row grid (37.80 um)
   * - top cells after scan
     - 467,763 um2
   * - two 64x64 and one 256x32 macros
     - 150,467 um2
   * - spine width
     - 526.56 um
   * - die
     - 2372.64 um by 2797.20 um

The die height is two partitions plus the channel. The spine width is the
larger of 330 um and the width at which the spine and the two channels hold
the top's cells and macros at 40%:

  spine = ((467,763 + 150,467) / 0.40 - 2 x 923.04 x 40) / 2797.20 = 526.2 um

At 52% (a 398.88 um spine) global routing failed with 79,513 overflows. The
two loop macros take both edges of the spine's middle band, where the loop,
the dump queues and the north-south buses of all four partitions meet, and
the router detoured across the partitions, which leave it no capacity below
TopMetal2 (run record r08).

The spine is then rounded up to the 0.48 um site. The top also came out at
twice its planned cell count, so the die is about 2.37 mm by 2.80 mm against
the planned 2.0 mm by 2.5 mm. This is the outline reported at RTL freeze
(``make floorplan-bank``, floorplan log of the freeze build).

The outline stays fixed after the freeze, so a later RTL change shows as
utilization. The third sample buffer of the assembly (specification, section
Sample assembly) adds 256 data flops and their select, and the top's cells
after scan are then 491,436 um2, 41.6% of the spine and channels. The
floorplan script plans 42% and stops above 42.5%.

West instances (``u_desp_nw``, ``u_desp_sw``) are R0, east instances
(``u_desp_ne``, ``u_desp_se``) MY. The loop state macros stand R90 at the
spine's west edge and R270 at its east edge, centred on the die, so that
their pins face the centre line. Their 784.48 um lie inside the band of about
1,050 um between the pin zones. Each stands 30 um from the partitions beside
it: over a macro, its supply via stacks take about 40% of Metal5 and its grid
takes TopMetal1, so the channel buses that cross it and the vertical wires
along the spine's edge need that corridor (run record r10). The symbol buffer stands R90 at the spine's south end,
against its west edge. Each SRAM has the same 10 um halo and half-density band
as in the partition.

Top pins
--------

- ``fe_`` on the west edge inside the west channel.
- ``sym_`` on the east edge inside the east channel.
- The register port, both clocks, both resets and the scan ports on the north
  edge over the spine, on Metal2 and Metal4.

Top power grid
--------------

- Metal1 followpins in the spine and channels, TopMetal1 straps over the
  spine, as in the partition.
- TopMetal2 straps 4 um wide in pairs across the whole die, every 75.6 um,
  joined to the partitions' TopMetal1 pins by a macro grid that has only
  connections. They are the bank's supply pins.
- One extra TopMetal2 pair runs along the middle of each channel, so that the
  channel rows' TopMetal1 stubs have a strap to rise to.
- The SRAMs are all turned, so their Metal4 supply pins run east to west.
  A macro grid of TopMetal1 stripes at 9 um crosses each macro, reaches the
  pins through a Metal5 via stack and rises to TopMetal2.

Clock plan
==========

The partition tree starts at its ``clk`` pin, which lies in the middle of the
pin zone among the element pins. It is built by the tree builder with leaf
clusters of at most eight sinks (the kit's fanout limit applies to clock nets
too), driven by ``sg13g2_buf_2``, and ``sg13g2_buf_8`` branches at a wire unit
of 40 um, without dummy loads. A clock net left with more than eight loads is
split by position behind ``sg13g2_buf_4`` cells. The routed partition of
release 1.3 has 3,759 registers, and its clock takes 4.6 mW over the frames
against 9.7 mW with the ``sg13g2_buf_8`` tree of release 1.2 (r22, r23).

At the top, ``clk`` enters on the north edge of the spine. The tree builder
sees only the top's own sinks, because the four partition pins are taken off
the net before it runs. A ``sg13g2_buf_16`` at the port then feeds two
branches:

- The partition trunk: ``sg13g2_buf_8`` repeaters at least every 300 um from
  the port to the middle of the spine, where it splits north and south (each
  repeater drives one or two buffers, so ``sg13g2_buf_16`` served no purpose
  after release 1.2). Each branch has the same repeaters and ends at the
  height of its pin pair in a repeater that drives one ``sg13g2_buf_8``
  beside each partition pin, so all four pins see the same wire.
- The top's own tree.

The tree builder leaves some leaf nets whose sinks lie far from their buffer,
because the registers behind one clock gate are spread along the spine. Every
clock net of the top's tree whose load slew at the slow corner exceeds 0.18 ns
then gets a ``sg13g2_buf_8`` 250 um from its driver towards the farthest load
and the far loads on its side, until no such net is left (run records r11,
r23). The top's leaf clusters are driven by ``sg13g2_buf_4``.

Delay cells are added at the root of whichever branch is early until the
partitions' registers (pin arrival plus the view's insertion delay) and the
top's registers have the same mean arrival at the slow corner within 50 ps.
Each stands beside the cell that it drives, so that the long wire from the
port stays on the port buffer.

Scan plan
=========

Every flip-flop is replaced by its scan twin before the power grid is built.
Chains are stitched by location after global placement.

- Partition: four chains of the one core clock, of 940, 940, 940 and 937
  flops. Each chain takes a band of the core by height. It runs west in the
  southern half of its band and back east in the northern half, so that both
  ends lie near the pin zone.
- Top: core chain k enters at ``scan_in[k]`` and passes through chain k of
  ``u_desp_nw``, ``u_desp_sw``, ``u_desp_ne`` and ``u_desp_se`` in that order,
  then through band k of the top's own clk flops to ``scan_out[k]``. The
  reg_clk flops form a fifth chain from ``scan_in[4]`` to ``scan_out[4]``.
- Where a chain leaves one clock tree for another (partition to partition,
  partition to top), a lockup latch (``sg13g2_dllrq_1``, reset tied high,
  transparent while the launching clock is low) holds the data for half a
  cycle. That is 16 latches at the top.
- A synchronizer's first stage is always followed in its chain by its own
  second stage, so it feeds no other flop and never ends a chain.

Routing layers
==============

Signals may use Metal1 up to TopMetal1 in the partition and up to TopMetal2 at
the top, as the specification's limits allow. Metal1 carries the rails and
cell pins, so its global routing capacity is derated by 80% at both levels. In
the partition Metal2 is derated by 65%, Metal3 by 50% and the layers above by
15%, which keeps its detailed routing fast. The top's spine carries every bus
between the partitions, the loop and the ports, and the partitions leave it
nothing below TopMetal2, so the top derates Metal2 by 40%, Metal3 by 30% and
the layers above by 10% (run record r10).
