==================================
r19 Release build 1.1, both levels
==================================

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of the
repository placed beside the checkout, so that the locked limits are found
and ``lock`` is judged in every run, with ``make -j2`` and 8 threads a stage,
then ``make release`` on the same databases. The build folder was empty at
the start.

Starts that stopped
===================

- The clone of commit 9219e44 built the partition and stopped in the
  top's route stage, whose guard stops a run below -0.3 ns of setup at
  global route. The worst path there was new: -0.382 ns from the lockup
  latch ``scan_lockup_10`` to ``u_desp_se/scan_in[2]``, the latch still
  driving 0.206 pF at 1.29 ns of slew, which the ECO stage buffers (r16).
  The views now charge the derates to the partition's scan inputs, so the
  path shows worse before the ECO than on r17. The guard was set to
  -0.45 ns (commit 874611e), and the build was started again from an empty
  folder in a new clone.
- That clone built both levels to GDS, and the top's sign-off missed setup
  in ``func`` at the slow corner at one endpoint::

      fail setup/func/slow_1p08V_125C: -0.013874 ns, u_loop/stage_partition[3]$_DFF_PN0_/Q
        to g_partition[3].u_cluster/u_update_gate/u_cell/GATE

  The path had 0.220 ns at the start of the ECO. The ECO's halfway
  repeaters put a ``sg13g2_buf_4`` into the 0.106 pF net behind
  ``u_loop/rebuffer10281``, a ``sg13g2_buf_16``, which added 0.221 ns::

      ECO start   u_loop/rebuffer10281/X   4.266   u_loop/wire8525/X   4.490
      ECO end     u_loop/rebuffer10281/X   4.256   eco_repeater/X      4.474
                                                   u_loop/wire8525/X   4.711

  A driver of strength 8 or more now keeps its net whole (commit d9fc131).
  The clone was brought to that commit and ``make signoff`` was started
  again in the same clone and build folder. Every stage whose inputs were
  unchanged was skipped on its content hash. The partition's ECO ran again
  and wrote a database identical to the first one (same SHA-256), so the
  partition's later stages and views, and the top up to its ECO, stood.

Results
=======

The clone ended ``make signoff`` with exit 0 at 12:36. Both sign-off runs
passed with ``lock`` judged, and every own check passed, the three new ones
included: ``make abstract-check`` (4,912 bit checks, largest excess of a
view over flat +0.007 ns), ``make bank-wrapper-check`` (1,138 port checks,
within 3.3 ps) and ``make resolved-sdc-check`` (every endpoint equal in 12
runs). Their bad twins (``abstract-check-bad``, ``bank-wrapper-check-bad``,
``resolved-sdc-bad``, ``resolved-sdc-check-bad``) each failed as expected on
these databases. The two runs of ``make release`` then ran side by side,
from 12:36 to 12:57 and to 13:06, and both passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (release 1.0)
     - r19 (release 1.1)
   * - Partition sign-off
     - PASS, 28 (``lock`` not applicable); release PASS
     - PASS, 29 (``lock`` passed); release PASS, 30
   * - Partition setup slow, hold fast
     - +0.122 ns, +0.043 ns
     - +0.122 ns, +0.043 ns
   * - Top sign-off
     - PASS, 30; release PASS
     - PASS, 30; release PASS, 31
   * - Top setup slow, hold fast
     - +0.096 ns, +0.031 ns
     - +0.085 ns, +0.039 ns
   * - Top cell area, power
     - 589,502 um2, 147.6 mW
     - 589,598 um2, 147.5 mW
   * - Top clock slew, IR drop
     - 127 ps, 0.37%
     - 121 ps, 0.36%
   * - Flat: top inside, partitions inside (setup slow)
     - +0.096 ns, +0.135 ns
     - +0.085 ns, +0.135 ns
   * - Flat: worst boundary setup, worst hold
     - +0.604 ns, +0.022 ns
     - +0.494 ns, +0.038 ns
   * - Top port registers from partition pin plus insertion (slow)
     - -0.305 to +0.258 ns
     - -0.377 to -0.251 ns
   * - View insertion at the slow corner, partition register mean
     - 1.740 ns, 1.795 ns
     - 1.797 ns, 1.795 ns
   * - Partition views against flat, largest excess
     - +0.224 ns
     - +0.007 ns

The partition's layout is the r17 layout bit for bit (same SHA-256 of
``final.odb`` and ``final.v``), and only its views are new. The top's clock
trunk now needs no delay cell at its root (the partitions' registers are
0.005 ns from the top's mean at placement, where r17 needed two delay
cells), and the top's mean register arrival fell from 3.510 ns to 3.264 ns
at the slow corner. ``make handoff`` wrote 43 files.

Not run or unchecked
====================

- The stricter antenna deck of the closing notes is not part of the build.
  Run by hand on the top's GDS after it, it marks four gates between
  cumulative ratios of 200.6 and 206.2, under the 220 that may stand (eight
  up to 209.5 in r17).
- The typical-corner bank views are written but not compared with sign-off,
  which judges the slow and fast corners only.
- The resolved SDCs are resolved on the flow's SPEF, and their reference
  register can differ from the one sign-off picks on its own extraction.
