===================================================
r05 Sign-off timing and layout groups, partition
===================================================

``signoff run signoff/mar_despreader.toml --only timing`` and ``--only
placement,macros,grid,routing,antenna`` on the routed partition of r04
(``make final-despreader``, commit f5ec821), 05:17 to 05:25.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - parasitics, corners, electrical, clocks, sdc, constrained, exceptions
     - pass
   * - slack
     - 38 of 39 items; setup in ``func`` at the slow corner -0.222 ns, 2 of
       7,892 endpoints, 0.396 ns in all; hold +0.026 ns
   * - placement, grid, macros, antenna, routing
     - pass (router checker: no marker; no open or short)

From the tool::

    fail setup/func/slow_1p08V_125C: -0.22175 ns (at least 0),
      element_valid$_DFF_PN0_/Q to u_weights/gen_macro[0].port_enable$_DFF_PN0_/D;
      2 of 7892 endpoints miss, by 0.3959 ns in all
    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
      capacitance times 1.12 and 0.88

Diagnosis
=========

The flow's own extraction gave +0.18 ns on the same database, because it
times at nominal RC while sign-off's slow corner takes 1.12 times the
capacitance. The failing path runs from the registered ``elem_valid`` through
the sequencer's slot decode and the writer's claim into the weight port's
enable. Its last cell, ``u_weights/_0928_`` (``nand3b_1``), drives 121 fF of
wire with a 1.64 ns slew and takes 1.40 ns alone. The reset tree into the NCO
rate buffer also runs through six ``buf_1`` stages (recovery still met by
2.5 ns).

Next
====

Repair in the flow with the maximum-RC scaling and a setup margin, and with
slew and capacitance margins, so that weak cells on long wires are sized up
before routing; the control decode into the port enables can also move a
cycle earlier in the RTL. Not run on this database: the bench on the
netlist, equivalence, crossings, power, IR drop, DRC and LVS.
