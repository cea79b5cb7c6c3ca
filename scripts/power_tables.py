import argparse
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

# UNITS
# The rows of the sizing tables in the specification, in their order. An
# instance takes the first row whose pattern matches the start of its name.
# Cells of the level itself fall into the row without a pattern.
UNITS = {
    "mar_despreader": [
        ("``u_lanes``", r"u_lanes/"),
        ("``u_correlators``", r"u_correlators/"),
        ("``u_rotator``", r"u_rotator/"),
        ("``u_writer``", r"u_writer/"),
        ("``u_dump``", r"u_dump/"),
        ("``u_nco``", r"u_nco/"),
        ("``u_snapshot``", r"u_snapshot/"),
        ("``u_weights``", r"u_weights/"),
        ("``u_update``", r"u_update/"),
        ("``u_users``", r"u_users/"),
        ("``mar_despreader`` (input registers)", None),
        ("``u_sequencer``, ``u_reset_sync``", r"u_(sequencer|reset_sync)/"),
    ],
    "mar_bank": [
        ("``u_loop.u_discriminator``", r"u_loop/u_discriminator/"),
        ("``g_partition[*].u_queue``", r"g_partition\[\d+\]\.u_queue/"),
        ("``u_loop.u_carrier_filter``, ``u_loop.u_code_filter``", r"u_loop/u_(carrier|code)_filter/"),
        ("``u_loop``, ``u_loop_state``, ``u_lock_state``", r"u_(loop|loop_state|lock_state)/"),
        ("``u_assembly``", r"u_assembly/"),
        ("``g_partition[*].u_cluster``", r"g_partition\[\d+\]\.u_cluster/"),
        ("``u_registers``", r"u_registers/"),
        ("``u_symbol_control``, ``u_symbols``", r"u_symbol(_control|s)/"),
        ("``u_register_port``", r"u_register_port/"),
        ("others (reset synchronizers, glue)", None),
    ],
}

# FLOW ROWS
# Cells that the flow added get rows of their own, whatever hierarchy they
# were placed in. Clock-tree cells are found by the tree walk, not by name.
CLOCK_TREE = "clock tree (buffers, inverters, dummy loads)"
HOLD = "hold buffers added by repair"
SRAM_HOLD = "SRAM input delay cells"
REPAIR = "repair and port buffers"
PHYSICAL = "fill, decap, tap and diodes"
ECO = "cells of the 1.2 ECO"
PARTITIONS = "partitions"
FLOW_ROWS = [CLOCK_TREE, HOLD, SRAM_HOLD, REPAIR, ECO, PHYSICAL, PARTITIONS]
REPAIR_NAMES = re.compile(r"^(fanout|rebuffer|wire|max_cap|max_length|load_slew|split|input|output|"
                          r"clock_balance|eco_lock_repair_|eco_repeater_|eco_driver|eco_lockup)\d+")

PARTS = ["clock", "sequential", "combinational", "macro"]
SEQUENTIAL = re.compile(r"_(s?df[a-z]*|dl(?!ygate)[a-z]*)_\d")
PHYSICAL_CELLS = re.compile(r"_(fill|decap|tap|antenna)")
SAMPLES_LINE = re.compile(r"(\d+) samples taken in (\d+) cycles")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_report(run):
    path = run / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {path}: {error}")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "registers"]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return figures


def read_instances(run):
    path = run / "power" / "instances.tsv"
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} does not start with the header {' '.join(header)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError("not six fields")
            rows[fields[0]] = {"cell": fields[1], "internal": float(fields[2]), "switching": float(fields[3]),
                               "leakage": float(fields[4]), "total": float(fields[5])}
        except ValueError as error:
            fail(f"{path} line {number} cannot be read ({error}): {line}")
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_activity(run):
    path = run / "activity" / "activity.tcl"
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.startswith("set "):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path} line {number} cannot be read: {line}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_tree(path):
    header = ["kind", "instance", "master", "pin", "level", "driver", "gate", "clock", "fanout"]
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != header:
        fail(f"{path} does not start with the header {' '.join(header)}")
    cells = {}
    sinks = []
    for number, line in enumerate(lines[1:], 2):
        values = line.split("\t")
        fields = dict(zip(header, values))
        if len(values) != len(header) or not fields["level"].isdigit():
            fail(f"{path} line {number} cannot be read: {line}")
        fields["level"] = int(fields["level"])
        if fields["kind"] in ("buffer", "gate"):
            fields["fanout"] = int(fields["fanout"])
            cells[fields["instance"]] = fields
        else:
            sinks.append(fields)
    if not cells:
        fail(f"{path} holds no clock cell")
    return cells, sinks


def read_samples(run, given):
    if given:
        return given
    path = run / "activity" / "run.log"
    try:
        match = SAMPLES_LINE.search(path.read_text())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not match:
        fail(f"{path} does not say how many samples the run took")
    return int(match.group(1))


def read_macro_log(path, scope):
    # Counts of the bench's macro monitor, keyed by wrapper path below the scope
    counts = {}
    unused = defaultdict(int)
    if not path:
        return counts
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    prefix = scope + "."
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "POWER_MACRO":
            if len(fields) != 5 or not all(field.isdigit() for field in fields[2:]):
                fail(f"{path} line {number} cannot be read: {line}")
            wrapper = fields[1].removesuffix(".u_power_count")
            if wrapper.startswith(prefix):
                counts[wrapper[len(prefix):]] = [int(field) for field in fields[2:]]
        elif fields[0] == "POWER_UNUSED":
            if len(fields) != 4 or not fields[3].isdigit():
                fail(f"{path} line {number} cannot be read: {line}")
            wrapper = fields[1].rsplit(".", 2)[0] + "." + fields[2]
            if wrapper.startswith(prefix):
                unused[wrapper[len(prefix):]] += int(fields[3])
    if not counts:
        fail(f"{path} counts no macro below {scope}")
    for wrapper, count in unused.items():
        if wrapper not in counts:
            fail(f"{path} marks reads of {wrapper}, which it does not count")
        counts[wrapper].append(count)
    for values in counts.values():
        if len(values) == 3:
            values.append(0)
    return counts


def pin(name, pin_name):
    return name.replace("/", ".") + "." + pin_name


def unit_of(name, units):
    plain = re.sub(r"^clone_\d+_", "", name)
    for label, pattern in units:
        if pattern and re.match(pattern, plain):
            return label
    return next(label for label, pattern in units if pattern is None)


def row_of(name, cell, tree_cells, units):
    leaf = name.rsplit("/", 1)[-1]
    if cell == "mar_despreader":
        return PARTITIONS
    if name in tree_cells and tree_cells[name]["kind"] == "buffer":
        return CLOCK_TREE
    if PHYSICAL_CELLS.search(cell):
        return PHYSICAL
    if leaf.startswith("sram_hold_"):
        return SRAM_HOLD
    if "dlygate" in cell:
        return HOLD
    if REPAIR_NAMES.match(leaf):
        return REPAIR
    if leaf.startswith("eco_lock_cell_"):
        return ECO
    return unit_of(name, units)


def part_of(name, cell, tree_cells):
    if cell.startswith("RM_") or cell == "mar_despreader":
        return "macro"
    if name in tree_cells:
        return "clock"
    if SEQUENTIAL.search(cell):
        return "sequential"
    return "combinational"


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(rows[i][column]))
        if abs(rows[pivot][column]) < 1e-300:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for i in range(size):
            if i != column:
                factor = rows[i][column] / rows[column][column]
                rows[i] = [a - factor * b for a, b in zip(rows[i], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fit(points):
    # internal power = a * clocked cycles + b * Q toggles + c * other input toggles, all per second
    matrix = [[sum(p[0][i] * p[0][j] for p in points) for j in range(3)] for i in range(3)]
    vector = [sum(p[0][i] * p[1] for p in points) for i in range(3)]
    return solve(matrix, vector)


def mw(value):
    return f"{value * 1e3:.3f}"


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--tree", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--samples", type=int)
    parser.add_argument("--macro-log")
    parser.add_argument("--macro-scope", default="mar_bank_tb.dut")
    args = parser.parse_args()

    figures = read_report(args.run)
    instances = read_instances(args.run)
    activity = read_activity(args.run)
    tree_cells, tree_sinks = read_tree(args.tree)
    samples = read_samples(args.run, args.samples)
    macro_counts = read_macro_log(args.macro_log, args.macro_scope)
    report_top = json.loads((args.run / "report.json").read_text()).get("top")
    if report_top not in UNITS:
        fail(f"no units are defined for the top {report_top}")
    units = UNITS[report_top]

    # SAME DESIGN
    # The tree must come from the layout that the power run measured.
    unknown = [name for name in list(tree_cells) + [sink["instance"] for sink in tree_sinks] if name not in instances]
    if unknown:
        fail(f"{len(unknown)} clock-tree instances are not in the power run, the first {unknown[0]}")
    flops = [sink for sink in tree_sinks if sink["kind"] == "flop"]
    if len(flops) != figures["registers"]:
        fail(f"the tree reaches {len(flops)} flip-flops and the run counts {figures['registers']} registers")

    # SPAN
    seconds = figures["workload_ns"] * 1e-9
    clock_port = tree_sinks[0]["clock"] if tree_sinks else "clk"
    if clock_port not in activity:
        fail(f"the activity has no clock port {clock_port}")
    cycles = activity[clock_port][0] * seconds / 2
    if figures.get("period_ns") and abs(cycles * figures["period_ns"] * 1e-9 - seconds) > 0.01 * seconds:
        fail(f"{cycles:.0f} cycles of {clock_port} do not fill the span of {figures['workload_ns']} ns")

    # POWER BY ROW AND PART
    partitions_w = figures["power_mw"] * 1e-3 - sum(row["total"] for row in instances.values())
    copies = sum(1 for row in instances.values() if row["cell"] == "mar_despreader")
    power = defaultdict(lambda: defaultdict(float))
    cells = defaultdict(int)
    registers = defaultdict(int)
    part_total = defaultdict(float)
    for name, row in instances.items():
        label = row_of(name, row["cell"], tree_cells, units)
        part = part_of(name, row["cell"], tree_cells)
        total = partitions_w / copies if row["cell"] == "mar_despreader" else row["total"]
        power[label][part] += total
        part_total[part] += total
        cells[label] += 1
        if SEQUENTIAL.search(row["cell"]) and name not in tree_cells:
            registers[label] += 1
    for part in PARTS:
        reported = figures[f"{part}_power_mw"] * 1e-3
        if abs(part_total[part] - reported) > 1e-3 * reported + 1e-7:
            fail(f"{part} power adds up to {mw(part_total[part])} mW against {mw(reported)} mW in the report")

    heading = f"Power of ``{report_top}`` ({args.label})"
    out = [heading, "-" * len(heading), ""]

    level_rows = [[key.replace("_", " "), mw(figures[f"{key}_mw"] * 1e-3)] for key in
                  ["power", "internal_power", "switching_power", "leakage_power", "clock_power", "sequential_power",
                   "combinational_power", "macro_power"]]
    if partitions_w > 0:
        level_rows.append([f"partitions ({copies} copies)", mw(partitions_w)])
        level_rows.append(["own power (power less the partitions)", mw(figures["power_mw"] * 1e-3 - partitions_w)])
    out.append(table(f"Power of ``{report_top}`` ({args.label})", ["Figure", "mW"], level_rows))
    out.append(f"The span is {figures['workload_ns']:.1f} ns, {cycles:,.0f} cycles of ``{clock_port}`` "
               f"with {samples:,} samples.\n")

    labels = [label for label, _ in units] + FLOW_ROWS
    # Shares are of the level's own power, without the partitions.
    unit_rows = []
    level_total = sum(part_total.values())
    own_total = level_total - max(partitions_w, 0.0)
    for label in labels:
        if not cells[label]:
            continue
        total = sum(power[label].values())
        unit_rows.append([label, f"{cells[label]:,}", f"{registers[label]:,}"] + [mw(power[label][part]) for part in PARTS]
                         + [mw(total), "" if label == PARTITIONS else f"{100 * total / own_total:.1f}%"])
    unit_rows.append(["total", f"{sum(cells.values()):,}", f"{sum(registers.values()):,}"]
                     + [mw(part_total[part]) for part in PARTS] + [mw(level_total), ""])
    out.append(table(f"Power by unit of ``{report_top}`` in mW ({args.label})",
                     ["Unit", "Cells", "Registers", "Clock", "Sequential", "Combinational", "Macro", "Total",
                      "Share of own power"], unit_rows))

    # FLOPS
    # Q changes at most once a cycle, so a flop's clocked cycles less its Q
    # toggles are the cycles in which D equalled Q.
    missing = [f for f in flops if pin(f["instance"], "CLK") not in activity or pin(f["instance"], "Q") not in activity]
    if missing:
        fail(f"{len(missing)} flip-flops have no activity at CLK or Q, the first {missing[0]['instance']}")
    points = defaultdict(list)
    for flop in flops:
        name = flop["instance"]
        key = name.replace("/", ".") + "."
        clocked = activity[key + "CLK"][0] / 2
        toggles = activity[key + "Q"][0]
        inputs = 0.0
        for pin_name in ("D", "SCD", "SCE", "RESET_B", "SET_B"):
            if key + pin_name in activity:
                inputs += activity[key + pin_name][0]
        flop["clocked"] = clocked
        flop["idle"] = max(0.0, clocked - toggles)
        flop["unit"] = unit_of(name, units)
        points[instances[name]["cell"]].append(((clocked, toggles, inputs), instances[name]["internal"]))
    pooled = fit([point for group in points.values() for point in group])
    coefficients = {}
    for cell, group in points.items():
        coefficients[cell] = (fit(group) if len(group) >= 30 else None) or pooled
        if not coefficients[cell] or coefficients[cell][0] <= 0:
            fail(f"the clock-pin energy of {cell} cannot be fitted from {len(group)} flip-flops")
    for flop in flops:
        flop["saving"] = coefficients[instances[flop["instance"]]["cell"]][0] * flop["idle"]

    gating_rows = []
    summary = defaultdict(lambda: defaultdict(float))
    for flop in flops:
        group = summary[flop["unit"]]
        gated = flop["gate"] != "-"
        group["flops"] += 1
        group["gated"] += gated
        group["clocked_gated" if gated else "clocked_free"] += flop["clocked"]
        group["idle_gated" if gated else "idle_free"] += flop["idle"]
        group["mostly_idle"] += flop["clocked"] > 0 and flop["idle"] >= 0.9 * flop["clocked"]
        group["saving"] += flop["saving"]
    gates = [cell for cell in tree_cells.values() if cell["kind"] == "gate"]
    for cell in gates:
        summary[unit_of(cell["instance"], units)]["gates"] += 1

    def share(idle, clocked, count):
        if not count:
            return "no flip-flops"
        return f"{100 * idle / clocked:.0f}%" if clocked else "never clocked"

    totals = defaultdict(float)
    for label, _ in units:
        group = summary.get(label)
        if not group or not group["flops"]:
            continue
        for key, value in group.items():
            totals[key] += value
        gating_rows.append([label, f"{group['flops']:,.0f}", f"{group['gated']:,.0f}", f"{group['flops'] - group['gated']:,.0f}",
                            f"{group['gates']:.0f}", share(group["idle_free"], group["clocked_free"], group["flops"] - group["gated"]),
                            share(group["idle_gated"], group["clocked_gated"], group["gated"]), f"{group['mostly_idle']:,.0f}",
                            mw(group["saving"])])
    gating_rows.append(["total", f"{totals['flops']:,.0f}", f"{totals['gated']:,.0f}",
                        f"{totals['flops'] - totals['gated']:,.0f}", f"{totals['gates']:.0f}",
                        share(totals["idle_free"], totals["clocked_free"], totals["flops"] - totals["gated"]),
                        share(totals["idle_gated"], totals["clocked_gated"], totals["gated"]),
                        f"{totals['mostly_idle']:,.0f}", mw(totals["saving"])])
    out.append(table(f"Clock gating of ``{report_top}`` by unit ({args.label})",
                     ["Unit", "Flip-flops", "Behind a gate", "Free clock", "Gates",
                      "Clocked cycles with D = Q, free", "Clocked cycles with D = Q, gated",
                      "Flip-flops with D = Q in 90% of clocked cycles", "Clock-pin power of those cycles (mW)"],
                     gating_rows))
    main_cell = max(points, key=lambda cell: len(points[cell]))
    a, b, c = coefficients[main_cell]
    residual = statistics.pstdev([power_w - (a * x[0] + b * x[1] + c * x[2]) for x, power_w in points[main_cell]])
    out.append(f"The clock-pin energy of a flip-flop is fitted from the internal power of each flip-flop in "
               f"``power/instances.tsv`` against its clocked cycles, Q toggles and other input toggles in the "
               f"activity, gated and free flip-flops together. For ``{main_cell}`` ({len(points[main_cell]):,} "
               f"flip-flops) it is {a * 1e12:.4f} pJ a clocked cycle ({a * 135e6 * 1e6:.2f} uW at 135 MHz), "
               f"with a residual of {residual * 1e6:.2f} uW. The last column is that energy times the cycles "
               f"with D = Q. It is the most a gate could save at the flip-flops, before the gate's own power "
               f"and without the leaf wires, and an enable that follows the load condition of the RTL saves "
               f"less.\n")

    gate_rows = []
    for cell in sorted(gates, key=lambda cell: (labels.index(unit_of(cell["instance"], units)), cell["instance"])):
        name = cell["instance"]
        output = pin(name, "GCLK")
        enable = pin(name, "GATE")
        if output not in activity or enable not in activity:
            fail(f"the clock gate {name} has no activity at GCLK or GATE")
        behind = sum(1 for flop in flops if flop["gate"] == name)
        below = [other for other in tree_cells.values() if other["gate"] == name and other["kind"] == "buffer"]
        gate_rows.append([f"``{name.removesuffix('/u_cell')}``", unit_of(name, units), f"{behind}",
                          f"{100 * activity[output][0] / activity[clock_port][0]:.1f}%",
                          f"{100 * activity[enable][1]:.1f}%", f"{len(below)}",
                          f"{(instances[name]['total'] + sum(instances[o['instance']]['total'] for o in below)) * 1e6:.1f}"])
    out.append(table(f"Clock gates of ``{report_top}`` ({args.label})",
                     ["Gate", "Unit", "Flip-flops", "Enabled cycles (GCLK)", "GATE high", "Buffers after it",
                      "Gate and buffers (uW)"], gate_rows))

    # MACROS
    macro_rows = []
    for name, row in sorted(instances.items()):
        if not row["cell"].startswith("RM_"):
            continue
        select = pin(name, "A_MEN")
        if select not in activity:
            fail(f"the macro {name} has no activity at A_MEN")
        accesses = activity[select][1] * cycles
        counted = ["not simulated"] * 4
        wrapper = name.rsplit("/", 1)[0]
        if macro_counts:
            key = wrapper.replace("/", ".")
            if key not in macro_counts:
                fail(f"the macro counts have no {wrapper}")
            reads, writes, repeats, unused = macro_counts[key]
            if abs(reads + writes - accesses) > 0.01 * accesses + 2:
                fail(f"{wrapper}: the simulation counts {reads + writes} accesses and the activity {accesses:.0f}")
            counted = [f"{value / samples:.2f}" for value in (reads, writes, repeats, unused)]
        macro_rows.append([f"``{wrapper}``", row["cell"].removeprefix("RM_IHPSG13_1P_").removesuffix("_c2_bm_bist"),
                           f"{accesses / samples:.2f}"] + counted + [mw(row["total"])])
    if macro_rows:
        out.append(table(f"SRAM macros of ``{report_top}``, accesses per sample ({args.label})",
                         ["Macro", "Size", "Accesses (A_MEN)", "Reads", "Writes", "Reads of an unchanged word",
                          "Reads not used", "Power (mW)"],
                         macro_rows))
        source = (f"the RTL run of the workload with the macro monitor ({Path(args.macro_log).name} of "
                  f"``make power-macro-counts``), which must agree with the accesses within 1%" if macro_counts
                  else "an RTL run with the macro monitor, which was not given")
        out.append(f"Accesses are the cycles with ``A_MEN`` high in the power run's activity, over "
                   f"{samples:,} samples. Reads and writes come from {source}. A read of an unchanged word "
                   f"returns the word that the previous read of its row returned.\n")

    # CLOCK TREE
    by_level = defaultdict(lambda: {"buffers": 0, "loads": 0, "gates": 0, "masters": defaultdict(int), "sinks": 0, "power": 0.0})
    for cell in tree_cells.values():
        level = by_level[(cell["clock"], cell["level"])]
        if cell["kind"] == "gate":
            level["gates"] += 1
        elif cell["fanout"] == 0:
            level["loads"] += 1
        else:
            level["buffers"] += 1
        level["masters"][cell["master"].removeprefix("sg13g2_")] += 1
        level["power"] += instances[cell["instance"]]["total"]
    for sink in tree_sinks:
        if sink["kind"] in ("flop", "latch", "macro") and sink["level"] > 0:
            by_level[(sink["clock"], sink["level"])]["sinks"] += 1
    tree_rows = []
    for (clock, number), level in sorted(by_level.items()):
        masters = ", ".join(f"{count} {master}" for master, count in sorted(level["masters"].items(), key=lambda item: -item[1]))
        tree_rows.append([f"``{clock}``", f"{number}", f"{level['buffers']}", f"{level['loads']}", f"{level['gates']}",
                          masters, f"{level['sinks']}", mw(level["power"])])
    tree_rows.append(["total", "", f"{sum(level['buffers'] for level in by_level.values())}",
                      f"{sum(level['loads'] for level in by_level.values())}",
                      f"{sum(level['gates'] for level in by_level.values())}", "",
                      f"{sum(level['sinks'] for level in by_level.values())}",
                      mw(sum(level["power"] for level in by_level.values()))])
    out.append(table(f"Clock tree of ``{report_top}`` by level from the clock port ({args.label})",
                     ["Clock", "Level", "Buffers", "Dummy loads", "Gates", "Cells", "Sinks driven", "Power (mW)"],
                     tree_rows))

    drivers = defaultdict(int)
    for sink in tree_sinks:
        if sink["kind"] in ("flop", "latch", "macro") and sink["driver"] in tree_cells:
            drivers[sink["driver"]] += 1
    leaf_rows = []
    for kind, title in (("buffer", "leaf buffers"), ("gate", "gates driving sinks directly")):
        fanouts = [tree_cells[name]["fanout"] for name in drivers if tree_cells[name]["kind"] == kind]
        if fanouts:
            leaf_rows.append([title, f"{len(fanouts)}", f"{sum(drivers[name] for name in drivers if tree_cells[name]['kind'] == kind)}",
                              f"{min(fanouts)}", f"{statistics.mean(fanouts):.1f}", f"{max(fanouts)}"])
    out.append(table(f"Leaf fanout of the clock tree of ``{report_top}`` ({args.label})",
                     ["Drivers", "Count", "Sinks", "Fanout, least", "mean", "most"], leaf_rows))

    # Sinks count under the nearest gate above them, or under the free clock.
    split_rows = []
    for title, free in (("free clock", True), ("behind clock gates", False)):
        buffers = [cell for cell in tree_cells.values() if cell["kind"] == "buffer" and (cell["gate"] == "-") == free]
        sinks = [sink for sink in tree_sinks if sink["kind"] in ("flop", "latch", "macro") and sink["level"] > 0
                 and (sink["gate"] == "-") == free]
        buffer_w = sum(instances[cell["instance"]]["total"] for cell in buffers)
        split_rows.append([title, f"{len(buffers)}", f"{len(sinks)}", mw(buffer_w),
                           f"{buffer_w / len(sinks) * 1e6:.2f}" if sinks else "none"])
    out.append(table(f"Clock-tree buffers of ``{report_top}`` on the free clock and behind gates ({args.label})",
                     ["Part", "Buffers and dummy loads", "Sinks", "Power (mW)", "Per sink (uW)"], split_rows))

    delay_rows = []
    for title, chosen in ((HOLD, lambda name, row: row_of(name, row["cell"], tree_cells, units) == HOLD),
                          (SRAM_HOLD, lambda name, row: row_of(name, row["cell"], tree_cells, units) == SRAM_HOLD),
                          ("delay cells in the clock tree", lambda name, row: name in tree_cells and "dlygate" in row["cell"])):
        members = [(name, row) for name, row in instances.items() if chosen(name, row)]
        masters = defaultdict(int)
        for _, row in members:
            masters[row["cell"].removeprefix("sg13g2_")] += 1
        delay_rows.append([title, f"{len(members)}", ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) or "none",
                           mw(sum(row["total"] for _, row in members))])
    out.append(table(f"Delay cells of ``{report_top}`` ({args.label})", ["Group", "Cells", "Masters", "Power (mW)"], delay_rows))

    Path(args.out).write_text("\n".join(out))
    print(f"power tables of {report_top} ({args.label}) written to {args.out}: {len(flops)} flip-flops, "
          f"{len(gates)} clock gates, {len(macro_rows)} macros, {figures['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
