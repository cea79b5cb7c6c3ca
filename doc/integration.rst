=================
Integration notes
=================

The bank is one top, ``mar_bank``, with four placed copies of one hardened
partition, ``mar_despreader``. The top is delivered as a hard block for the
terminal ASIC, and the partition as a hard macro with its own abstract, so
that the top can be rebuilt or timed around it. These notes give what chip
integration needs to place and time both without further questions. Each
figure names the run that made it. The runs are listed in the run table.

Both levels are signed off by the sign-off command on the layouts of the
release build of 1.3 (r23), one ``make signoff`` in a clean clone, with the
partition on the revised port budgets. Flat timing across both levels
passes in both modes at both corners on the same layouts. Tables below that
name r19 were measured on the layouts of release 1.1 and were not taken
again on those of 1.3; the hand-off views, resolved SDCs and the checks
named r23 are those of release 1.3.

Hand-off files
==============

``make handoff`` copies the final files of release 1.3 into
``build/handoff`` and writes ``build/handoff/manifest.txt``. Both levels
are built from the RTL: the top from ``build/mar_bank`` (its GDS, netlist,
SPEF, ``views`` and ``resolved``) and the partition from
``build/mar_despreader``, whose abstract is the one that
``signoff/mar_bank.toml`` reads. Each line of the manifest gives the
release that a file belongs to, its SHA-256 and its name, and the comment
lines at the top say where each level's files were copied from. The sums
are checked with ``grep -v '^#' manifest.txt | cut -d' ' -f2- | sha256sum
-c``. The target never runs a flow stage, and it stops if a file is
missing, if a file changes while it is copied, or if the bank's views were
written from another top than the one handed off. ``HANDOFF_SOURCE`` names
another folder of final files, for example a saved copy of a run, with the
partition in ``mar_despreader`` and the top in ``mar_bank``. ``make
signoff`` writes the hand-off once both levels have passed sign-off or
ended OPEN.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Copied from
   * - ``mar_despreader/mar_despreader.gds``, ``mar_bank/mar_bank.gds``
     - layout of each level, SRAM layouts merged; the top's GDS contains the
       partition's
     - ``build/LEVEL/final.gds``
   * - ``mar_despreader/mar_despreader.lef``
     - partition abstract: outline, signal pins, TopMetal1 supply pins,
       obstructions, and antenna figures where the views carry them
     - ``build/mar_despreader/views``
   * - ``mar_despreader/mar_despreader_{slow,typ,fast}.lib``
     - partition timing views, one a corner
     - ``build/mar_despreader/views``
   * - ``LEVEL/LEVEL.v``
     - final netlist of each level; the top's instantiates
       ``mar_despreader`` four times
     - ``build/LEVEL/final.v``
   * - ``LEVEL/LEVEL_{slow,typ,fast}.spef``
     - extracted parasitics of each level, one file a corner
     - ``build/LEVEL/final_CORNER.spef``
   * - ``LEVEL/LEVEL_{func,shift}.sdc``
     - the level's constraint set with its mode fixed
     - ``constraints/LEVEL.sdc``
   * - ``LEVEL/LEVEL_{func,shift}_{slow,typ,fast}.sdc``
     - the same set resolved on the final database, numbers and object
       names only (section Resolved constraints)
     - ``build/LEVEL/resolved``
   * - ``mar_bank/mar_bank.lef``
     - bank abstract: outline, signal pins, supply pins, obstructions by
       layer, antenna figures
     - ``build/mar_bank/views``
   * - ``mar_bank/mar_bank_{slow,typ,fast}.lib``,
       ``mar_bank/mar_bank_shift_{slow,typ,fast}.lib``
     - bank timing views in ``func`` and in ``shift``, one a corner
     - ``build/mar_bank/views``
   * - ``mar_bank/mar_bank_clocks_CORNER.txt``,
       ``mar_bank/mar_bank_shift_clocks_CORNER.txt``
     - the register that each clock's budgets count from and its early and
       late arrival after the bank's clock pin
     - ``build/mar_bank/views``

The abstract and views are the files that the top's sign-off reads
(``signoff/mar_bank.toml``, macro ``mar_despreader``). The top's SPEF holds
only the top's wires. A flat analysis reads the partition's SPEF once for
each instance (``read_spef -path u_desp_nw`` and so on), as ``make
flat-timing`` does.

The two source SDC files of a level are its constraint set from
``constraints/`` with one line ahead of it, ``set ::env(SIGNOFF_MODE) func``
or ``shift``. Every source set sources ``/opt/signoff/sdc.tcl``, the
sign-off command's helper, for ``at_mean_arrival``. That procedure returns
``-clock clk -reference_pin PIN`` for the register whose clock arrival is
nearest the level's mean, so every port budget counts from the mean register
clock, not from the clock port. The source sets can therefore be read only
where the helper and the layout are. Integration reads the resolved sets,
which carry the chosen reference pins as object names, and the source sets
serve to rebuild a level. ``SDC_FOR_VIEWS`` must stay unset, or the source
sets leave out their driving cells.

Releases 1.2 and 1.3
====================

Release 1.2 added ``LOCKED`` and ``STATUS.LOCK_LOST`` (interface
specification, section Lock status) to the top as an engineering change on
the routed 1.1 top. Release 1.3 is built from the RTL, with that change in
it, and recovers power at both levels (specification, sections Release 1.3
and Power). For chip integration, release 1.3 changes this against 1.2:

- The function at the ports is that of release 1.2, cycle for cycle. The
  ports, pin shapes and order, outlines, macro and partition places,
  channels, power grid and scan ports are those of release 1.2.
- Both levels have new clock trees: buf_2 leaves in the partition and buf_4
  leaves at the top, new clock gates in both, and a partition trunk of buf_8
  repeaters. Clock latencies, the partition's views, the bank's views and
  the resolved SDCs are therefore new, and must be read again.
- The register port takes into ``reg_clk`` the OR of
  ``u_registers.answer`` and ``u_registers.u_lock_status.held``. Both are
  loaded at one edge from the answer's gated clock and held until the
  synchronized acknowledge takes them, and the top's crossing entry names
  both.
- Scan chains are stitched from the RTL build, so their lengths differ from
  release 1.2 (section Scan gives them).

Flat load
=========

``scripts/flat_load.tcl`` loads the flat level for ``make flat-timing`` and
for the flat side of ``make abstract-check``. It reads every SPEF once,
ahead of the constraints, the top first and then each copy with ``-path``,
so that ``at_mean_arrival`` measures the mean clock arrival on extracted
wires. Two properties of OpenSTA set that order:

- ``read_spef -path`` adds to the wires that a net already holds. A second
  read of a partition SPEF with nothing timed in between doubles the
  partition's wire capacitance. Up to release 1.1 the flat load read every
  SPEF again after the constraints. On a resolved set, which times nothing
  while it is read, the four copies' mean clock arrival then moved by
  0.30 ns and the worst setup slack inside them fell from 0.135 to
  -3.428 ns at the slow corner in ``func`` (r19 layouts).
- A ``set_load`` on a net that has already been timed drops the net's wire
  capacitance from its delay, and nothing reports it. The source sets give
  their loads ahead of their first ``at_mean_arrival``, and a load given
  after the constraints have timed the design stops the flat load.

``make flat-load-check`` loads the flat level at the slow corner in
``func`` on ``constraints/mar_bank.sdc`` and on the resolved set of that
corner and mode, measures each copy's mean clock arrival and every
partition pin bit with ``scripts/port_shares.tcl``, and requires both
tables to agree within 1 ps. ``scan_in`` is left out, because its paths
start at the chip's ``scan_in`` ports, whose budgets count from the
register that each set names. On the r19 layouts the 1,609 compared values
are equal. ``make flat-load-check-bad`` reads the SPEFs a second time after
the resolved set, as the flat load did up to release 1.1, and must fail
(3,213 values over 1 ps, up to 1.458 ns). It also gives a load after
``at_mean_arrival`` has timed the design, which must stop the load.

With the single read, ``make flat-timing`` on the source sets gives reports
identical to those of r19 in all four runs, and the flat side of ``make
abstract-check`` on the view session's resolved sets gives tables
identical to those of r19, so the check passes at all 4,912 bit checks as
before.

Resolved constraints
====================

``make resolved-sdc`` writes each level's constraint set in each mode and
corner as the timer holds it on the final database. Each file is written in
an openroad session of its own with that corner's libraries, the level's
``final.odb`` and its SPEF (the top also reads the partition's views). The
source set is read as sign-off reads it, every clock is propagated, and
``write_sdc -no_timestamp -digits 6`` writes it back. A ``set_units`` line
goes ahead of the timer's text, because ``write_sdc`` gives values in the
session's units without naming them. The first lines give the SHA-256 of the
database and SPEF that a set was resolved on. After any change to the
layout the sets are written again from the source, which also keeps the
written reason of every exception.

.. list-table::
   :header-rows: 1

   * - Purpose
     - Set
   * - Timing a level alone, in a tool without the sign-off helper
     - ``LEVEL_MODE_CORNER.sdc``
   * - The register that each port budget counts from
     - ``LEVEL_MODE_CORNER.sdc`` (``-reference_pin``)
   * - Rebuilding a level, or timing a changed layout
     - ``LEVEL_MODE.sdc``, the source set with its mode fixed

The corners of a mode differ only in the register that each clock's budgets
count from, because the register nearest the mean arrival is not the same
at every corner. The generator counts every constraint command that the
source set runs and stops if a kind is missing from what the timer wrote.
``write_sdc`` keeps clocks, both uncertainties, case analysis,
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` as
given. It merges the four derates into one early and one late line for cells
and nets, and writes driving cells, loads and budgets one port at a time,
each budget as ``-min`` and ``-max`` lines with its ``-reference_pin``. It
drops clock gating checks, ideal networks and derates of exactly 1 on an
object, which the source sets do not use and which the generator refuses.
``make resolved-sdc-bad`` shows both refusals and a text check that fails on
``source``, ``proc``, variables, expressions and file paths.

``make resolved-sdc-check`` times each level's final database in both modes
at the slow, typical and fast corners, once on the source set and once on
the resolved set alone, in a session without the helper, and compares every
endpoint's setup and hold slack, every port's slack, the worst slack of each
path group, TNS and the counts of failing and timed endpoints to 1 fs. Each
session runs on one thread, because with four one endpoint of the top read
38.663462 ns in some sessions and 38.663437 ns in others (r17). On r17 all
12 runs were equal in every figure. With one input delay 50 ps longer, every
summary figure stays the same and the check fails at the one endpoint that
moved, so ``make resolved-sdc-check-bad`` has that copy and one without the
case analysis on ``test_mode``.

The sets are resolved on the flow's SPEF, while sign-off extracts the layout
again. The reference register can then differ from the one sign-off picks
(on r17 in 8 of 12 sets, 1.5 ps apart in clock arrival at the top's slow
corner and 4.7 ps at the partition's fast corner). Note that the
``effective.sdc`` of a sign-off run is written after the command has set its
units to fF, so its loads read ``20.000000`` with no unit line, and it must
not be given to another tool.

Bank abstract
=============

``make bank-views`` writes the bank's own abstract and timing views from the
top's final database into ``build/mar_bank/views``, so that the terminal
ASIC can place and time ``mar_bank`` as one hard block. The LEF gives the
outline, the 195 signal pins on their layers and edges as in the section Top
boundary, the supply pins, obstructions on Metal1 to TopMetal2 and the
antenna figures of the top's own wires at each pin (``scripts/lef_antenna.tcl``,
as for the partition). The obstructions that ``write_abstract_lef`` bloats
past the north and south edges are cut back to the outline.

Each Liberty file is written in an openroad session of its own with only
that corner's libraries, from the top's ``final.v`` and SPEF, with
``constraints/mar_bank.sdc`` in the view's mode. ``func`` holds ``scan_en``
and ``test_mode`` at 0 and ``shift`` at 1 with ``clk`` at 40 ns, so the two
modes get views of their own. The partitions enter by their views, the
files that the top's sign-off reads, so that the bank's view times what the
sign-off times, and the partition views are never better than flat timing
(section Abstract against flat timing). ``write_timing_model`` gives the
arcs, with three corrections:

- The model leaves the constraints' derates out, and a parent never derates
  a check. Every setup and hold check at an input is therefore measured in
  the same session with the derates, the worst over every endpoint.
- The constraints are read with their ``sg13g2_buf_4`` drivers, so that the
  first cells see the slew that sign-off gives them. The clock figures count
  from the first cell behind each clock pin, because a parent times its own
  driver into the pin.
- The constraints' 20 fF is taken off the outputs before the model is
  written, or the model counts the load twice (27 ps at ``sym_valid``, slow
  corner, r17).

The clock-to-output arcs are nominal, and a parent derates them as it
derates its own cells, 5% early and late on cells and nets. The checks
already carry the bank's derates and must not be derated again. The views
are taken from ``final.v``, because the flow's SPEF read onto ``final.odb``
leaves the three cloned clock gates of ``u_loop`` unannotated (section
Resolved constraints).

The bank's budgets count from a reference register of each clock, while the
views count from the bank's clock pins. Integration sets each budget against
the bank's clock pin and adds that register's arrival from the clocks file of
the same corner and mode: the late arrival to a maximum delay and the early
one to a minimum delay, added for an input and subtracted for an output.
``tests/cases/mar_bank_wrapper.sdc`` does this with ``-reference_pin`` on the
macro's clock pin. ``rst_n`` and ``reg_rst_n`` keep the bank's bound of one
core period from the pin, with the clock latency ignored and no hold check,
and their checks in the views hold only under that exception.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` early / late (ns)
     - ``reg_clk`` early / late (ns)
   * - slow
     - 3.0796 / 3.4038
     - 1.8158 / 2.0070
   * - typ
     - 1.9239 / 2.1264
     - 1.1256 / 1.2441
   * - fast
     - 1.2644 / 1.3975
     - 0.7280 / 0.8047

The figures are the same in both modes (r19). For example, ``fe_*`` at
the slow corner in ``func`` takes a maximum input delay of 2.8 + 3.4038 ns
and a minimum of 0.0 + 3.0796 ns from the bank's ``clk`` pin.

``make bank-wrapper-check`` reads ``mar_bank.lef`` and one view as a single
macro in ``tests/cases/mar_bank_wrapper.v``, times it with the bank's
budgets (element input 2.8 ns, symbol output and ``sym_ready`` 3.0 ns,
register port and scan ports half their clock's period) and sets the worst
slack of every port against the top timed as its sign-off times it. It runs
at the slow corner for setup and hold and at the fast corner for hold, in
both modes, and fails on a port that one side times and the other not, or on
a difference over 5 ps. ``make bank-wrapper-check-bad`` removes the setup arc
of ``fe_valid`` from a copy of the slow view and must fail at that port.

The table gives the worst slack over each group of ports and both modes,
in ns, and the largest excess of the views over sign-off at any port (r19).

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup slow, sign-off / views
     - Hold slow, sign-off / views
     - Hold fast, sign-off / views
     - Largest excess of the views
   * - ``fe_*``
     - 1.991 / 1.991
     - 0.288 / 0.289
     - 0.054 / 0.053
     - +2.1 ps
   * - ``sym_*``
     - 1.051 / 1.051
     - 0.881 / 0.882
     - 0.390 / 0.390
     - +3.3 ps
   * - ``reg_*``
     - 17.234 / 17.234
     - 0.482 / 0.483
     - 0.120 / 0.120
     - +1.2 ps
   * - ``scan_in``
     - 1.475 / 1.474
     - 0.467 / 0.468
     - 0.111 / 0.112
     - +1.5 ps
   * - ``scan_out``
     - 1.811 / 1.813
     - 1.095 / 1.093
     - 0.362 / 0.360
     - +2.4 ps
   * - ``rst_n``
     - 6.316 / 6.317
     - not timed
     - not timed
     - +0.2 ps
   * - ``reg_rst_n``
     - 6.425 / 6.425
     - not timed
     - not timed
     - +0.0 ps

On r19 the check compared 1,138 port checks. The largest difference was
3.3 ps (``sym_data`` setup at the slow corner, the views better), and no
input read better than sign-off by more than 2.1 ps. These differences come
from the tables' interpolation in load and slew, and they lie inside the
check's 5 ps. The typical views are written but not compared, because
sign-off judges the slow and fast corners only.

Partition
=========

Outline and placement
---------------------

The partition is 923.04 um by 1379.70 um (r03). The long side runs north to
south along the spine, which is east in the partition's own frame. The top
places it four times (r08 floorplan, r13 layout):

.. list-table::
   :header-rows: 1

   * - Instance
     - Users
     - Orientation
     - Origin (um)
     - Pin zone faces
   * - ``u_desp_sw``
     - 4 to 7
     - R0
     - (0, 0)
     - east, at x = 923.04
   * - ``u_desp_nw``
     - 0 to 3
     - R0
     - (0, 1417.50)
     - east, at x = 923.04
   * - ``u_desp_se``
     - 12 to 15
     - MY
     - (1449.60, 0)
     - west, at x = 1449.60
   * - ``u_desp_ne``
     - 8 to 11
     - MY
     - (1449.60, 1417.50)
     - west, at x = 1449.60

The channels between the north and south partitions are 37.80 um, against a
limit of 40 um, and the spine between the west and east partitions is
526.56 um (r08). The die is 2372.64 um by 2797.20 um. The west and east
partitions reach the die edge. The loop state macros stand 30.24 um and
30.20 um from the partitions beside them, and the symbol buffer 10.08 um
(``make check-levels`` on the r13 layout).

The abstract's obstruction covers Metal1 to TopMetal1 over the whole
partition except a strip 7.68 um wide along its west edge (in its own
frame). The top may cross a partition only on TopMetal2.

Pin zone
--------

All 208 signal pins lie on the spine side, on Metal3 and Metal5 in turn, at
a pitch of 1.68 um. The zone runs from y = 516.18 um to 863.94 um in the
partition's frame, centred on its mid-height (r09 abstract). Mirroring keeps
the order along y for the east copies.

.. list-table::
   :header-rows: 1

   * - Order, south to north
     - Pins
     - First pin at y (um)
   * - 1
     - ``scan_in[3:0]``, ``scan_en``, ``test_mode``, ``rst_n``
     - 516.18
   * - 2
     - ``upd_valid``, ``upd_data[63:0]``
     - 527.94
   * - 3
     - ``elem_first``, ``elem_valid``, ``elem_beat[31:0]``, ``clk``,
       ``elem_beat[63:32]``
     - 637.14 (``clk`` at 694.26)
   * - 4
     - ``dump_valid``, ``dump_data[63:0]``
     - 749.70
   * - 5
     - ``scan_out[3:0]``
     - 858.90

Every input is registered at the pin zone and every output comes from a
register. The constraint set assumes that the top drives every input through
a ``sg13g2_buf_4`` and loads every output with 20 fF, as the top's port
clusters do.

Top boundary
============

The top's pins, as placed in the r13 layout:

- ``fe_beat``, ``fe_valid`` and ``fe_first`` on the west edge inside the west
  channel (y = 1381.80 um to 1415.40 um), on Metal3 and Metal5.
- ``sym_data``, ``sym_valid`` and ``sym_ready`` on the east edge inside the
  east channel (y = 1382.22 um to 1414.98 um), on Metal3 and Metal5.
- The register port, both clocks, both resets and the scan ports on the north
  edge over the spine (x = 945.60 um to 1427.04 um), on Metal2 and Metal4.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` max / min (ns)
     - ``shift`` max / min (ns)
   * - ``fe_*`` in
     - ``clk``
     - 2.8 / 0.0
     - 20.0 / 0.0
   * - ``sym_data``, ``sym_valid`` out, ``sym_ready`` in
     - ``clk``
     - 3.0 / 0.0
     - 20.0 / 0.0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``,
       ``reg_rdata`` out
     - ``reg_clk``
     - 20.0 / 0.0
     - 20.0 / 0.0
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk``
     - 3.704 / 0.0
     - 20.0 / 0.0
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``reg_clk``
     - 20.0 / 0.0
     - 20.0 / 0.0

The set assumes a ``sg13g2_buf_4`` driving every input and 20 fF on every
output.
``rst_n`` and ``reg_rst_n`` are timed from their clock's source edge with a
maximum delay of one core period and no hold check. ``clk`` to ``reg_clk``
paths are bounded by one core period and have no hold check, because every
crossing goes through a synchronizer or is held until the far side takes it.

Port budgets
============

The partition has one constraint set for all four placed contexts. Its
budgets count from the mean clock arrival at the partition's registers.
The set is revised once, after the first flat timing with extracted
parasitics across both levels. Each port that changes is then recorded
below with its flat slack before and after, and no constraint for one
instance is ever added.

Initial set
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - ``func`` max / min (ns)
     - ``shift`` max / min (ns)
   * - ``elem_beat``, ``elem_valid``, ``elem_first``
     - in
     - 4.81 / 0.0
     - 20.0 / 0.0
   * - ``upd_data``, ``upd_valid``
     - in
     - 3.3 / 0.0
     - 20.0 / 0.0
   * - ``dump_data``, ``dump_valid``
     - out
     - 3.3 / 0.0
     - 20.0 / 0.0
   * - ``scan_in``
     - in
     - 3.704 / 0.0
     - 20.0 / 0.0
   * - ``scan_out``
     - out
     - 3.704 / 0.0
     - 20.0 / 0.0
   * - ``scan_en``, ``test_mode``
     - in
     - held at 0 by case analysis
     - held at 1 by case analysis
   * - ``rst_n``
     - in
     - at most 7.407 from the pin, no hold check
     - at most 40.0 from the pin, no hold check

The scan budgets are half the core period in each mode. The element budget
leaves the partition 2.38 ns after setup uncertainty, and the top 4.81 ns
from its broadcast register to every pin zone.

Revised set
-----------

The set was revised once, from flat timing across both levels with
extracted parasitics on the r13 layouts. ``make port-shares`` measures the
top's share at every partition pin in each of the four placed contexts,
counted from the mean clock arrival at that copy's own registers:

- For an input, the share is the latest arrival at the pin (setup, slow
  corner) or the earliest (hold, fast corner). For an output, it is what
  the top needs after the pin up to its capture register, less the setup or
  hold uncertainty that the partition's own check already holds.
- Each share is also derived from the slacks, as budget plus the
  partition's own slack less the flat slack. Where a slow input edge from
  the top makes the partition's first cell slower in flat timing than the
  view assumes, this reading is the larger one, and the larger of the two is
  taken.
- Revised maximum = worst share over the four copies + 0.30 ns, rounded up
  to 0.05 ns. The 0.30 ns covers the top's own variation between the
  placement estimate and extraction.
- Revised minimum = smallest share over the four copies - 0.05 ns, one hold
  uncertainty, rounded down to 0.05 ns.
- A port whose revision would fall within that margin of its initial budget
  keeps the initial one. So do the data ports in ``shift``, whose shares
  (3.3 ns at most) leave more than 16 ns of the 40 ns period.
- The scan inputs in ``func`` keep only 0.04 ns of setup margin (5.65 ns
  against a share of 5.61 ns), because the top's lockup latches open at half
  the period and the partition's first scan flops leave no more.

``rst_n`` keeps its bound of one period from the pin. Its arrival at the
partition pins is 3.66 to 4.11 ns after the copies' mean, and the partition
closes inside that bound with 6.75 ns to spare. The measured shares are in
``runs/excerpts/port_shares_r13.rst``.

.. list-table:: Revised set
   :header-rows: 1

   * - Ports
     - ``func`` max / min (ns)
     - ``shift`` max / min (ns)
     - Worst share, max / min (ns)
   * - ``elem_beat``, ``elem_valid``, ``elem_first``
     - 3.60 / 0.10
     - 20.0 / 0.10
     - 3.255 (ne) / 0.165 (se)
   * - ``upd_data``, ``upd_valid``
     - 2.90 / 0.0
     - 20.0 / 0.0
     - 2.582 (nw) / 0.021 (sw)
   * - ``dump_data``, ``dump_valid``
     - 1.90 / -0.25
     - 20.0 / -0.25
     - 1.583 (se) / -0.175 (sw)
   * - ``scan_in``
     - 5.65 / 0.0
     - 22.25 / 0.0
     - 5.612 (sw) / 0.052 (nw)
   * - ``scan_out``
     - 4.90 / -0.15
     - 21.20 / -0.15
     - 4.579 (sw) / -0.077 (ne)

The partition was implemented again on this set and signed off alone
(r14), and again in the release builds (r17, r19). The tables below give,
for every port, the worst flat slack over the four copies before the
revision (r13) and after it in the release build (r19), in ns, from ``make
flat-timing``.

.. list-table:: Mode ``func``, worst slack over the four copies (ns)
   :header-rows: 1

   * - Port
     - Initial max / min
     - Revised max / min
     - Setup slow, r13
     - Hold slow, r13
     - Hold fast, r13
     - Setup slow, r19
     - Hold slow, r19
     - Hold fast, r19
   * - ``elem_beat``
     - 4.81 / 0.0
     - 3.60 / 0.10
     - 2.998 (ne)
     - 1.006 (se)
     - 0.308 (se)
     - 4.031 (ne)
     - 0.942 (sw)
     - 0.287 (sw)
   * - ``elem_valid``
     - 4.81 / 0.0
     - 3.60 / 0.10
     - 4.733 (ne)
     - 0.822 (se)
     - 0.243 (se)
     - 4.243 (ne)
     - 1.318 (sw)
     - 0.442 (sw)
   * - ``elem_first``
     - 4.81 / 0.0
     - 3.60 / 0.10
     - 4.087 (ne)
     - 1.399 (se)
     - 0.476 (se)
     - 4.378 (ne)
     - 1.189 (sw)
     - 0.394 (sw)
   * - ``upd_data``
     - 3.3 / 0.0
     - 2.90 / 0.0
     - 3.751 (nw)
     - 0.511 (ne)
     - 0.141 (ne)
     - 3.674 (ne)
     - 0.468 (nw)
     - 0.118 (sw)
   * - ``upd_valid``
     - 3.3 / 0.0
     - 2.90 / 0.0
     - 5.632 (se)
     - 0.347 (sw)
     - 0.066 (sw)
     - 5.107 (se)
     - 0.592 (sw)
     - 0.161 (ne)
   * - ``dump_data``
     - 3.3 / 0.0
     - 1.90 / -0.25
     - 4.391 (se)
     - 0.460 (sw)
     - 0.143 (sw)
     - 4.195 (se)
     - 0.681 (ne)
     - 0.238 (sw)
   * - ``dump_valid``
     - 3.3 / 0.0
     - 1.90 / -0.25
     - 4.029 (se)
     - 0.932 (sw)
     - 0.267 (sw)
     - 3.773 (se)
     - 0.984 (se)
     - 0.273 (se)
   * - ``scan_in``
     - 3.704 / 0.0
     - 5.65 / 0.0
     - 0.279 (sw)
     - 0.381 (nw)
     - 0.088 (nw)
     - 0.494 (se)
     - 0.439 (nw)
     - 0.113 (nw)
   * - ``scan_out``
     - 3.704 / 0.0
     - 4.90 / -0.15
     - 1.640 (nw)
     - 0.454 (nw)
     - 0.156 (nw)
     - 1.826 (se)
     - 0.312 (sw)
     - 0.084 (sw)

.. list-table:: Mode ``shift``, worst slack over the four copies (ns)
   :header-rows: 1

   * - Port
     - Initial max / min
     - Revised max / min
     - Setup slow, r13
     - Hold slow, r13
     - Hold fast, r13
     - Setup slow, r19
     - Hold slow, r19
     - Hold fast, r19
   * - ``elem_beat``
     - 20.0 / 0.0
     - 20.0 / 0.10
     - 35.591 (ne)
     - 1.006 (se)
     - 0.308 (se)
     - 36.624 (ne)
     - 0.942 (sw)
     - 0.287 (sw)
   * - ``elem_valid``
     - 20.0 / 0.0
     - 20.0 / 0.10
     - 37.326 (ne)
     - 0.822 (se)
     - 0.243 (se)
     - 36.836 (ne)
     - 1.318 (sw)
     - 0.442 (sw)
   * - ``elem_first``
     - 20.0 / 0.0
     - 20.0 / 0.10
     - 36.680 (ne)
     - 1.399 (se)
     - 0.476 (se)
     - 36.971 (ne)
     - 1.189 (sw)
     - 0.394 (sw)
   * - ``upd_data``
     - 20.0 / 0.0
     - 20.0 / 0.0
     - 36.344 (nw)
     - 0.512 (ne)
     - 0.141 (ne)
     - 36.268 (ne)
     - 0.468 (nw)
     - 0.118 (sw)
   * - ``upd_valid``
     - 20.0 / 0.0
     - 20.0 / 0.0
     - 38.225 (se)
     - 0.347 (sw)
     - 0.066 (sw)
     - 37.700 (se)
     - 0.592 (sw)
     - 0.161 (ne)
   * - ``dump_data``
     - 20.0 / 0.0
     - 20.0 / -0.25
     - 36.984 (se)
     - 0.460 (sw)
     - 0.143 (sw)
     - 36.788 (se)
     - 0.681 (ne)
     - 0.238 (sw)
   * - ``dump_valid``
     - 20.0 / 0.0
     - 20.0 / -0.25
     - 36.622 (se)
     - 0.932 (sw)
     - 0.267 (sw)
     - 36.366 (se)
     - 0.984 (se)
     - 0.273 (se)
   * - ``scan_in``
     - 20.0 / 0.0
     - 22.25 / 0.0
     - 16.575 (sw)
     - 0.381 (nw)
     - 0.088 (nw)
     - 16.791 (se)
     - 0.439 (nw)
     - 0.113 (nw)
   * - ``scan_out``
     - 20.0 / 0.0
     - 21.20 / -0.15
     - 17.937 (nw)
     - 0.454 (nw)
     - 0.156 (nw)
     - 18.123 (se)
     - 0.312 (sw)
     - 0.084 (sw)

Clocks
======

The partition's tree starts at its ``clk`` pin in the middle of the pin zone.
Its registers are clocked an insertion delay after that pin. The views carry
it as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``, and
``make check-levels`` measures the mean over the partition's registers on
its own extracted layout.

.. list-table::
   :header-rows: 1

   * - Corner
     - View insertion, min to max (ns)
     - Partition register mean (ns)
     - Top ``clk`` at the partition pins (ns)
     - Top register mean (ns)
   * - slow
     - 1.337 to 1.797
     - 1.795
     - 1.596 to 1.603
     - 3.264
   * - typ
     - 0.856 to 1.131
     - 1.112
     - 1.012 to 1.016
     - 2.040
   * - fast
     - 0.573 to 0.750
     - 0.716
     - 0.675 to 0.678
     - 1.341

Each view is written from the partition's final database in a session of
its own, with only that corner loaded, at 0.12 ns of slew at ``clk``. The
figures are from the layouts of r19 (``make check-levels``). The r17 views
gave the insertion at an ideal clock edge, 1.740 ns at the slow corner
against the registers' 1.795 ns, so the top then clocked the partitions'
registers about 0.06 ns later than it planned.

At the top, ``clk`` enters on the north edge of the spine. A
``sg13g2_buf_16`` at the port feeds the top's own tree and a trunk of
``sg13g2_buf_16`` repeaters, at least one every 300 um, down the spine to
its middle. There the trunk splits north and south into two equal branches.
Each ends at the height of its pin pair in a ``sg13g2_buf_16`` that drives
one ``sg13g2_buf_8`` 15 um from each partition pin, so that all four pins
see the same wire (r11). The clock tree builder never sees the partition
pins.

The top balances its own registers against the partitions' registers, taken
as the pin arrival plus the slow view's ``max_clock_tree_path``. Delay cells
go in at the root of the early branch until both means agree within 50 ps at
the slow corner on placement parasitics. Before that, the top's own
branches are balanced against each other: every register is grouped by the
cell that drives its clock pin, a leaf buffer or a clock gate, and each
group more than 80 ps earlier than the level's mean gets a delay cell at
that cell's clock input (292 in r15). The registers then arrive between
3.47 and 3.91 ns at the slow corner on placement parasitics, but for two at
4.10 ns behind a repeated leaf net; the spread was 0.97 ns before (r11).

A top that uses this partition must bring ``clk`` to every partition pin at
the same time, and at about the top's register mean less the insertion
delay. The levels check allows 500 ps between the top's port registers and
the partition pin plus insertion. On the routed bank the worst port
register of each copy lies between -0.377 ns and -0.251 ns from that sum at
the slow corner, between -0.235 ns and -0.158 ns at the typical corner and
between -0.145 ns and -0.097 ns at the fast corner (r19). In r17 one
register of ``u_desp_se``'s dump cluster arrived 0.258 ns late.

Resets
======

Both resets are active low and asserted asynchronously. Each is released
through a two-stage synchronizer on its own clock. With ``test_mode`` = 1
every synchronizer is bypassed and each reset is driven straight from its
pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Driven by
     - Release
     - Minimum low time
   * - ``rst_n`` at the top
     - chip
     - two ``clk`` edges after the pin rises (``u_core_reset``). The core
       reset clears no flop of the ``reg_clk`` domain.
     - 8 ``clk`` cycles and 3 ``reg_clk`` cycles (120 ns)
   * - ``reg_rst_n`` at the top
     - chip
     - two ``reg_clk`` edges after the pin rises (``u_register_reset``)
     - 4 ``reg_clk`` cycles (160 ns)
   * - ``rst_n`` at a partition
     - the top's ``u_core_reset``
     - two more ``clk`` edges (``u_reset_sync``), so a partition leaves reset
       up to two cycles after the top
     - none of its own, because the pin stays low for the top's low time
       plus two ``clk`` cycles

The partition takes its frame timing from the first element beat, never from
its reset, so the two cycles between the levels are harmless. The minimum
lengths are those of the specification (Clocks, resets and modes).

Scan
====

Every flip-flop is a scan flop, and the clock gates are open while
``scan_en`` or ``test_mode`` is 1. The shift mode has ``scan_en`` = 1 and
``test_mode`` = 1, with both clocks at 40 ns (25 MHz).

- Partition: four chains on ``clk`` of 940, 940, 940 and 939 flops, from
  ``scan_in[k]`` to ``scan_out[k]`` (r23; 937 in the last chain up to
  release 1.2).
- Top: core chain k enters at ``scan_in[k]``, passes chain k of
  ``u_desp_nw``, ``u_desp_sw``, ``u_desp_ne`` and ``u_desp_se`` in that
  order, then band k of the top's own ``clk`` flops, and leaves at
  ``scan_out[k]``. The ``reg_clk`` flops form chain 4 from ``scan_in[4]`` to
  ``scan_out[4]``.
- Where a chain leaves one clock tree for another, a lockup latch
  (``sg13g2_dllrq_1``, transparent while the launching clock is low) holds the
  data for half a cycle. The top has 19, named ``scan_lockup_*``, each with a
  ``sg13g2_buf_8`` beside its output, because the latch alone drove the
  wire to the next partition's ``scan_in`` too slowly (r16).
- ``make scan-shift-bank`` shifts through all five chains of the final
  netlists of both levels and passes (r13, r17, r19, r21, r23). On the
  release 1.3 top chains 0 to 3 hold 4,949, 4,949, 4,949 and 4,944 flops
  (each partition copy 940, 940, 940 and 939, the top's own bands 1,189,
  1,189, 1,189 and 1,188), and chain 4 holds 87 (r23).
- ``make scan-shift-despreader`` passes on the partition's final netlist
  (r17, r19, r23).

The chains are stitched by the flow after placement, so the final netlists
differ from the synthesized ones at every scan pin. In particular the
``scan_in`` pins of ``u_desp_sw``, ``u_desp_ne`` and ``u_desp_se`` are fed
by lockup latches.

Power
=====

The partition's supply pins are its TopMetal1 straps, 2.2 um wide, running
its full height: 13 for VDD and 12 for VSS (r09 abstract). VDD and VSS form
pairs 16 um apart, repeated every 75.6 um, and one more VDD strap lies over
the west part of the NCO macro. Metal1 followpins and the macro grids below
them are the partition's own.

The top has TopMetal2 straps 4 um wide across the whole die, in VDD and VSS
pairs every 75.6 um, with one more pair along the middle of each channel
(r13 layout). They are joined to the partitions' TopMetal1 pins where they
cross. The top has its own Metal1 and TopMetal1 grid in the spine and
channels. The straps are the bank's supply pins. The terminal ASIC's grid
feeds them at both ends, on the west and east die edges, at 76 points for
each net. The points are listed in ``signoff/mar_bank.toml`` and generated
from the grid stage by ``scripts/power_sources.tcl``.

The static IR-drop limit of 3% per rail is shared as 1.5% for each level,
because the drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Static IR drop
     - Limit
     - Run
   * - partition
     - 0.08%
     - 1.5%
     - r23
   * - top, fed at the strap ends
     - 0.50%
     - 1.5%
     - r23
   * - both added
     - 0.58%
     - 3%
     - ``make check-levels`` on the r23 layouts

Power is taken over the running frames of the workload run (specification,
section Power). Over the frames the bank takes 135.506 mW, of which
each partition 30.907 mW and the top's own logic 11.879 mW; over the
whole run the bank takes 103.080 mW and a partition 23.136 mW (r23).
Release 1.2 took 176.356 and 147.578 mW (r22).

Abstract against flat timing
============================

The top's sign-off times the four partition copies through the partition's
views, and ``make flat-timing`` times the same layouts with the partition
netlist and SPEF in place. The views are written so that no partition pin
reads better on them than flat.

How the views are written
-------------------------

``flow/views.tcl`` writes each corner in an openroad session of its own,
from the routed partition with its extracted SPEF, with ``test_mode`` held
and the constraints read without driving cells. ``write_timing_model`` gives
the clock-to-output arcs, one model for each of four clock slews at ``clk``
(0.02, 0.12, 0.25 and 0.40 ns). These arcs are nominal, and the top derates
them as it derates its own cells. The model also leaves the constraints'
derates out of its checks, and the top never derates a check, so the checks
at the inputs are measured in the same session instead: for each pair of
clock slew and data slew (0.02, 0.10, 0.20 and 0.40 ns at the pin), the
check is the constraint that gives the session's derated slack from an
arrival at the pin, without clock uncertainty. ``scripts/view_tables.py``
merges both into one view:

- checks as tables over the slew at ``clk`` and at the pin, up to the
  ``max_transition`` of 0.40 ns that every input declares;
- clock-to-output arcs as tables over the slew at ``clk`` and the load;
- checks that differ with ``test_mode`` as two arcs with ``when`` conditions,
  which the top's case analysis selects. ``rst_n`` and ``scan_en`` are the
  only such pins. With ``test_mode`` at 1 the top drives ``rst_n`` from its
  port through the reset bypass under a bound that ignores clock latency, so
  that check is the reset tree's delay and recovery from the pin. With
  ``test_mode`` at 0 the top drives ``rst_n`` from its reset synchroniser,
  and the check is a clocked recovery and removal check;
- the wire from ``clk`` to the first clock buffers counted once. The top
  times its clock buffer into the pin as a lumped load of the whole internal
  net, which gives about the arrival that flat timing has at the first buffer
  inside (7 to 14 ps at the slow corner, r18);
- one scalar insertion delay at 0.12 ns of clock slew, which the top's clock
  trunk balances against (1.797 ns at the slow corner, r18).

The top's flow reads the same views. Its SDC holds the partitions'
``test_mode`` pins at 0 in the flow's own mode, so that repair works on the
functional reset checks.

The r17 views came from ``write_timing_model`` alone, with scalar checks
at ideal edges. They read 0.10 to 0.16 ns better than flat at every input
and 0.06 ns better at the outputs, which this section once put down to the
input slew. A run that wrote the view again with every derate at 1.0 gave
the identical file, and at ``u_desp_ne/elem_beat[37]`` the missing derates
explained 0.102 ns of the 0.124 ns (r18). At the outputs the offset was the
clock slew at ``clk``. ``rst_n`` in ``shift`` read 5.9 ns better than flat,
because those views knew only the functional reset.

The check
---------

``make abstract-check`` sets the top timed on the views, as its sign-off
times it, against flat timing at every partition pin bit of every copy, in
``func`` and ``shift``, for setup and hold at the slow corner and hold at
the fast corner. It fails when a view slack is more than 0.010 ns better
than the flat slack of the same bit, when a bit is timed on one side only or
missing, or when a line cannot be read.

- The view side is ``scripts/abstract_ports.tcl``, one sta session for each
  corner and mode, with the analysis switches of the sign-off command. Its
  slack at every partition input equals the sign-off command's own within
  1.6 ps at the slow corner (r17).
- The flat side is ``scripts/port_shares.tcl``, which reads the slack at the
  pins on the partition's side of each port: the loads of an input and the
  output buffer of an output. Every path through the port passes one of
  them, and every path through them passes the port. For an output this
  holds only while the buffer drives nothing but the port, and the check
  reads the partition netlist to make sure of it.
- Both sides read the same top netlist and SPEF.
- The top's budgets count from the register nearest the mean clock arrival.
  In a flat session that mean includes the partitions' registers, so paths
  from the chip's own ports start earlier there (0.073 ns at the chip's
  ``scan_in`` at the slow corner, r18). The flat side therefore reads the
  constraints as the view session resolved them (section Resolved
  constraints), which changes no other flat slack by more than 0.1 ps. The
  check times the views a second time on those resolved constraints and
  requires every slack to be equal. ``make flat-timing`` keeps the flat mean.

``make abstract-check-bad`` builds its cases from the tables of the last
run. A control whose flat slacks are copied from the views must pass. One
flat slack lowered by 0.05 ns, one bit left out of each side, a foreign
line, a partition netlist with ``dump_valid`` disconnected, ``rst_n`` hold of
one copy untimed flat, a view slack 2 ps off on the resolved constraints,
and resolved constraints without their reference pins must each fail.

Result
------

The r17 views failed the check at 3,794 of 4,904 bit checks, by up to
0.224 ns. The same partition layout with the rebuilt views passed at all
4,912 bit checks on the r17 top (r18) and on the release top built against
them (r19). On r19 the largest excess of a view over flat at any bit is
+0.007 ns (``u_desp_nw/dump_data[29]``, slow hold), and 8 checks of
``rst_n`` hold in ``shift`` are untimed on both sides. The table gives the
worst slack over bits and copies in ``func``, in ns, views / flat (r19).
``shift`` reads the same except at ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Setup slow
     - Hold slow
     - Hold fast
   * - ``elem_beat``
     - 4.027 / 4.031
     - 0.932 / 0.942
     - 0.281 / 0.287
   * - ``elem_valid``
     - 4.239 / 4.243
     - 1.308 / 1.318
     - 0.436 / 0.442
   * - ``elem_first``
     - 4.375 / 4.378
     - 1.179 / 1.189
     - 0.388 / 0.394
   * - ``upd_data``
     - 3.669 / 3.675
     - 0.459 / 0.468
     - 0.112 / 0.118
   * - ``upd_valid``
     - 5.103 / 5.107
     - 0.584 / 0.593
     - 0.155 / 0.161
   * - ``rst_n`` (``func``)
     - 2.442 / 2.445
     - 2.743 / 2.754
     - 0.866 / 0.873
   * - ``rst_n`` (``shift``)
     - 30.909 / 30.922
     - untimed on both sides
     - untimed on both sides
   * - ``scan_in``
     - 0.492 / 0.494
     - 0.467 / 0.477
     - 0.111 / 0.118
   * - ``dump_data``
     - 4.197 / 4.195
     - 0.685 / 0.681
     - 0.239 / 0.238
   * - ``dump_valid``
     - 3.776 / 3.772
     - 0.982 / 0.984
     - 0.270 / 0.273
   * - ``scan_out``
     - 1.822 / 1.827
     - 0.315 / 0.312
     - 0.085 / 0.084

Integration needs no margin of its own on the views beyond the 10 ps of
the check.

Not run or estimated
====================

- Every timing figure of the top's own sign-off rests on the partition's
  views, so on paths through a partition pin it is an estimate. Flat timing
  times the partitions from their netlists, at the slow and fast corners
  only, and ``make abstract-check`` holds the views to it within 10 ps at
  every partition pin.
- The partition views' checks hold for slews up to the ``max_transition`` of
  0.40 ns that each input declares, the last point of their tables. Their
  clock-to-output arcs are measured with ``test_mode`` at 0 only, and read
  within 0.005 ns of flat timing in ``shift`` (r18).
- The bank's views carry scalar checks, measured with the ``sg13g2_buf_4``
  drive that the bank's constraints assume, so a slower edge at a bank input
  costs time that they cannot show.
- Flat timing, the abstract check and the views read the flow's SPEF. At the
  fast corner it gives up to 0.052 ns less hold at the partition inputs and
  10 to 22 ps less at the bank's ports than the sign-off command's own
  extraction (r17).
- IR drop is static only, and no dynamic IR-drop analysis has been run.
  The power figures come from the bench's workload activity.
- The stricter antenna deck of the IHP closing notes, which sign-off does
  not run, marks four gates of the top between cumulative ratios of 200.6
  and 206.2, under the 220 that may stand (r19, release 1.1 layouts).
  Sign-off's own antenna check passes.
- The top's flow SPEF, read onto ``final.odb``, cannot place the cloned
  clock gates of ``u_loop`` and their gated clock nets, whose flat names
  hold the hierarchy divider (152 lines a corner were dropped in r17). On
  the 1.3 top the resolved-SDC stage notes 59 SPEF lines that name objects
  not in the database, which were not traced. The flow's ECO and final stages
  read it so and time those nets without wires. The 1.2 ECO stage, which
  mended this, is not part of the 1.3 flow. Sign-off extracts the layout
  itself, and flat timing, the bank's views and the abstract check read
  ``final.v``.
- The stricter antenna deck was not run on the 1.3 layouts.
