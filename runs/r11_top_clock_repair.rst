==================================
r11 Top clock: trunk and long nets
==================================

The top's tree after ``make cts-bank`` on the placed top of r10 (15:16,
slow corner, placement parasitics) had clock-pin slews of up to 0.51 ns and
tree-buffer slews of 0.65 ns::

    macro clock u_desp_nw/clk    clk      1.486 ns
    macro clock u_desp_ne/clk    clk      1.607 ns
    clk registers 4736, insertion 2.959 to 3.643 ns, mean 3.230 ns, spread 0.684 ns
    clock slew, slow corner: sink pins 0.510 ns, tree buffers 0.649 ns

Read net by net: the tree builder had left a leaf net of ``u_loop`` whose
four sinks lay 1,000 um north of their ``sg13g2_buf_16``, because the
registers behind one clock gate are spread along the spine; the reg_clk port
was 1,000 um from its root; the port buffer drove 1,400 um of wire to the
trunk; and the trunk's pin-pair buffers stood at the port's x, 63 um from the
west pins and 463 um from the east ones (0.12 ns between the partitions).

Changes (``flow/clock_trunk.tcl``):

- The trunk has a ``sg13g2_buf_16`` at least every 300 um from the port to
  the middle of the spine, both branches alike, and one ``sg13g2_buf_8``
  beside each partition pin.
- Every clock net of the top's tree whose load slew exceeds 0.18 ns gets a
  ``sg13g2_buf_8`` 250 um from its driver towards the loads beyond that,
  round after round.
- Delay cells stand beside the cell that they drive.

The first two trials of the repair ran away (123 and 215 buffers, registers
up to 5.9 ns): it read slews from a timing graph that the new buffers had left
stale, so every round saw the same slews. It now updates the delays before
each round.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, after the tree)
     - 15:16
     - 15:43
   * - partition pins
     - 1.486 to 1.609 ns
     - 1.766 ns (within 3 ps)
   * - top clk registers
     - 2.959 to 3.643 ns, mean 3.230 ns
     - 3.159 to 4.127 ns, mean 3.546 ns
   * - reg_clk registers
     - 1.648 to 1.868 ns
     - 1.532 to 2.011 ns
   * - clock-pin slew, tree-buffer slew
     - 0.510 ns, 0.649 ns
     - 0.185 ns, 0.221 ns
   * - repeaters added
     - none
     - 24
   * - setup, hold
     - +0.18 ns, +0.04 ns
     - +0.17 ns, +0.04 ns

One net stays at 0.185 ns, a leaf of ``u_loop/u_discriminator`` whose loads
the repair could not approach; it is named in the tree report. The spread
of the top's register arrivals grew from 0.68 to 0.97 ns, as the repeaters
delay the far branches; the tree's gated branches are still not balanced
against each other, which is open.
