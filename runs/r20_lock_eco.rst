r20: lock status ECO on the release 1.1 top
===========================================

Release 1.2 adds ``LOCKED`` at 0x00B and ``STATUS.LOCK_LOST``
(interface specification, sections Register map and Lock status) as a
functional engineering change on the routed top of release 1.1 (r19,
commit d9fc131). The partition is not touched. These are the development
runs of the ECO stage in the working checkout, each on a copy of the r19
top's ``final.odb`` at 8 threads; the release build that records the
figures is r21.

How the patch is made
---------------------

- ``eco/rtl.patch`` is applied to a copy of ``rtl/`` (``make eco-sources``)
  and synthesized with the top's own settings (``make synth-eco``), which
  keep every module boundary.
- ``scripts/eco_dump.tcl`` writes the connectivity of the routed database
  and of the patched netlist. ``scripts/eco_patch.py`` simulates both with
  16,384 random values of every register, port, macro and partition output,
  shared by name. A register, gate, macro or port input whose values differ,
  or whose cone reaches a new register, is changed. Its cone is copied from
  the new netlist until it meets a net whose values equal a routed net's and
  that depends on no new register; that net is reused, the one nearest the
  new cell and under the fanout limit where several are equal. A net that
  differs from a constant in fewer than 256 values is never reused, so
  sparse decodes are copied rather than matched by chance. Registers that
  synthesis merged or renamed are matched by their next state.
- ``flow/lock_eco.tcl`` then runs on the database: the new cells at their
  estimated places with every start cell locked, the clock gates moved to
  their flops and legalized again, clock pins on the nearest leaf whose
  arrival is near that of the registers feeding the new cell, the new flops
  as scan flops into the core chain that passes nearest, a sweep of dead
  gates, repair with every untouched net and every cell off the touched
  nets held (``setDoNotTouch``), incremental global routing of the touched
  nets, detailed routing, antenna repair, fill. Extracted timing before and
  after reads parasitics on every net and stops if a loaded net has none.
- ``make final-eco`` runs the unchanged final stage of release 1.1 on the
  result and streams the GDS.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Patch
     - Result
     - Cause and fix
   * - r20a
     - LOCKED as case 0xB of the register block's read multiplexer
     - 254 cells to add; the cone comparison found ``status[4]`` missing
     - ABC rebuilt the whole multiplexer, so every answer bit's cone was
       copied. The status register had not been widened. The change moved
       into two modules of its own (``mar_bank_lock_flags`` in the loop,
       ``mar_bank_lock_status`` in the register block), which hierarchical
       synthesis keeps apart from the unchanged logic.
   * - r20b
     - overlay ORed onto the answer register's D
     - 126 cells; all 16 answer inputs found changed only after the check
       was extended to cones reaching new registers; setup -0.36 ns at
       ``answer[4]`` (flow's extraction)
     - The random values left the 0x00B decode (one value in 16,384) unseen,
       so the first comparison missed the change. The answer's read path had
       +0.07 ns before the ECO, and the OR added 0.43 ns. The lock part of a
       read is now held in 16 flops loaded with the answer and ORed after it
       (specification, section Release 1.2).
   * - r20c
     - lock part held beside the answer
     - 143 cells, setup +0.08 ns, hold +0.03 ns in the stage; sign-off
       (``eco_a``) equiv PASS, frozen FAIL on three renamed clock gates,
       clocks FAIL, 285 ps at a LOCKED flop
     - Renaming the three cloned gates of ``u_loop`` annotated their nets but
       changed the clock tree. They now keep their names and go into module
       instances of their paths. The legalizer had spread new gates up to
       175 um from their flops, so each gate is moved to its flop and
       legalized again.
   * - r20d
     - as r20c
     - clocks PASS; slack FAIL, recovery -0.388 ns at
       ``locked_users[0]/RESET_B`` (``eco_c``)
     - The gate of user 0 sat on a leaf 1.4 ns early, one that clocks port
       registers balanced to the partitions. Clock pins now take the leaf
       nearest in place and in arrival to the registers that feed the cell
       (0.1 ns counts as 20 um).
   * - r20e
     - as r20c
     - sign-off ``eco_d``: every timing, layout and logic check passes (see
       below)
     -

Result of r20e
--------------

The ECO stage took 17 minutes at 8 threads (18:24 to 18:41), and its
clean-clone rerun in r21 wrote the same ``eco.odb`` (SHA-256 598e1f3b...).
Lines of its log:

.. code-block:: text

   ECO: 3 gates into module instances of their names: clone_1_u_loop/u_discriminator/u_product_gate/u_cell ...
   annotation: every loaded net carries parasitics
   ECO: 143 cells added by the patch, 35 clock pins to connect
   ECO: 0 cells swept:
   ECO: 35 flops into the chain ahead of u_registers/answer\[4\]$_DFF_P_: ...
   [INFO RSZ-0038] Inserted 24 buffers in 23 nets.
   [INFO RSZ-0098] No setup violations found
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   ECO: 282 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage's own counts (``mar_bank_eco.summary.txt``): 190 cells
added (143 from the patch, 24 fanout buffers on the reset, scan-enable and
tie nets that the new flops joined, 14 hold buffers, 9 antenna diodes), none
removed, resized or moved, 282 nets rerouted. The sweep found no dead gate,
because the patch reuses every routed net that it reads and rewires only
the 16 register-port inputs. The sign-off command counts 181 cells added and
574 nets rerouted (it also counts nets whose wires the router moved).

Sign-off of the ECO top (``build/signoff/eco_d``, 8 threads, 53 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 top (r19)
     - ECO top (r20e)
   * - setup, func, slow / typ / fast (ns)
     - +0.085 / +1.587 / +2.214
     - +0.085 / +1.585 / +2.213
   * - setup, shift, slow / typ / fast (ns)
     - +16.643 / +17.763 / +18.404
     - +16.637 / +17.759 / +18.402
   * - hold, func, slow / typ / fast (ns)
     - +0.136 / +0.081 / +0.039
     - +0.136 / +0.081 / +0.039
   * - hold, shift, slow / typ / fast (ns)
     - +0.136 / +0.081 / +0.039
     - +0.136 / +0.081 / +0.039
   * - clock slew (ps)
     - 121.3
     - 121.2
   * - cell area (um2)
     - 589,598
     - 593,608
   * - power (mW), IR drop
     - 147.5, 0.36%
     - 147.6, 0.36%
   * - timed endpoints
     - 21,927
     - 22,136

Every mode and corner's worst slack is within 6 ps of the 1.1 top's, and
the worst setup and hold endpoints of the flow's own report are the 1.1
ones. Shift setup at the slow corner is 6 ps lower; that path was not read.

The remaining check, ``record``, fails in a run without ``--record`` because
``runs/signoff.csv`` had no row for ``mar_bank_eco``; r21 records it.

Not run or open
---------------

- The patch's cone comparison rests on random values. It is backed by the
  sign-off command's ``equiv``, which proves the ECO layout equal to the
  patched netlist in full.
- ``mar_bank_lock_status`` gates ``status_read`` with ``!write``, which the
  answer's load enable already implies. A mutant there (``!write`` stuck at
  1, in the draw of ``--seed 2``, not the default one) survives, and no test
  through the ports can catch it. The default draw catches every mutant that
  lands in the new logic.
- Repair held every net that the patch did not touch, and the hold repair
  stopped short of its 0.05 ns margin on a few touched endpoints
  (RSZ-0064); sign-off's hold passes at +0.039 ns.
- Some new clock pins share leaf nets that then drive 9 loads; the
  electrical check passes.
