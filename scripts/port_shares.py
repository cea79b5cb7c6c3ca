#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

INSTANCES = ("u_desp_nw", "u_desp_sw", "u_desp_ne", "u_desp_se")
PORTS = {
    "elem_beat": ("elem_*", "input"),
    "elem_valid": ("elem_*", "input"),
    "elem_first": ("elem_*", "input"),
    "upd_data": ("upd_*", "input"),
    "upd_valid": ("upd_*", "input"),
    "dump_data": ("dump_*", "output"),
    "dump_valid": ("dump_*", "output"),
    "rst_n": ("rst_n", "input"),
    "scan_in": ("scan_in*", "input"),
    "scan_out": ("scan_out*", "output"),
}
GROUPS = ("elem_*", "upd_*", "dump_*", "rst_n", "scan_in*", "scan_out*")
SETUP_MARGIN = 0.30
HOLD_MARGIN = 0.05
STEP = 0.05
HOLD_UNCERTAINTY = 0.05
SETUP_UNCERTAINTY = 0.22
PERIODS = {"func": 7.407, "shift": 40.0}


class Failure(Exception):
    pass


def budgets(sdc):
    text = sdc.read_text()
    values = {}
    for name in ("element_budget", "update_budget", "dump_budget"):
        found = re.search(rf"^set {name} (\S+)$", text, re.M)
        if not found:
            raise Failure(f"{sdc}: no 'set {name}'")
        values[name] = float(found.group(1))
    return values


def budget(values, group, mode, side):
    if side == "min" or group == "rst_n":
        return 0.0
    if group in ("scan_in*", "scan_out*"):
        return PERIODS[mode] / 2
    if mode == "shift":
        return 20.0
    return values[{"elem_*": "element_budget", "upd_*": "update_budget", "dump_*": "dump_budget"}[group]]


def port_of(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Failure(f"no timed path: {where}")
    return value


def read_csv(path):
    if not path.exists():
        raise Failure(f"{path} missing")
    rows = list(csv.DictReader(path.open()))
    if not rows:
        raise Failure(f"{path} is empty")
    return rows


def read_run(directory, run):
    corner, mode = run.split("_", 1)
    sides = ("max", "min") if corner == "slow" else ("min",)
    flat = read_csv(directory / f"{run}.csv")
    alone = read_csv(directory / f"partition_{run}.csv")
    for rows, path in ((flat, f"{run}.csv"), (alone, f"partition_{run}.csv")):
        if {(row["mode"], row["corner"]) for row in rows} != {(mode, corner)}:
            raise Failure(f"{path}: not mode {mode}, corner {corner}")

    means = {row["context"]: number(row["time_ns"], f"{run} mean {row['context']}")
             for row in flat + alone if row["port"] == "MEAN"}
    for context in INSTANCES + ("partition",):
        if context not in means:
            raise Failure(f"{run}: no mean clock arrival for {context}")

    reference = {}
    for row in alone:
        if row["port"] == "MEAN":
            continue
        where = f"partition {run} {row['port']} {row['side']} at {row['pin']}"
        reference[(row["port"], row["side"], row["pin"])] = (number(row["time_ns"], where), number(row["slack_ns"], where))

    measured = {}
    for row in flat:
        if row["port"] == "MEAN":
            continue
        where = f"{row['context']} {run} {row['port']} {row['side']} at {row['pin']}"
        time = number(row["time_ns"], where)
        slack = number(row["slack_ns"], where)
        key = (row["port"], row["side"], row["pin"])
        if key not in reference:
            raise Failure(f"{where}: not timed in the partition alone")
        measured.setdefault((row["context"], row["side"]), {}).setdefault(row["port"], []).append(
            (row["pin"], time, slack) + reference[key])

    # Every copy must carry every port, bit for bit, as the partition alone does.
    expected = {}
    for (port, side, pin) in reference:
        expected.setdefault(side, set()).add(port)
    for side in sides:
        for name, (group, direction) in PORTS.items():
            if side == "min" and name == "rst_n":
                continue
            bits = {bit for bit in expected.get(side, ()) if port_of(bit) == name}
            if not bits:
                raise Failure(f"{run}: section partition {name} {side} missing")
            for instance in INSTANCES:
                have = {bit for bit in measured.get((instance, side), {}) if port_of(bit) == name}
                if not have:
                    raise Failure(f"{run}: section {instance} {name} {side} missing")
                if have != bits:
                    raise Failure(f"{run}: {instance} {name} {side} lacks {sorted(bits - have)[:4]}")
    return mode, corner, sides, means, measured


def share(group, direction, side, value_budget, flat_time, alone_time):
    # Alone, the SDC's delay sits where the flat run has the top's share, so
    # the difference of the two times at the same inner pin is the share
    # minus the budget.
    if direction == "input":
        return value_budget + flat_time - alone_time
    return value_budget + alone_time - flat_time


# The share that makes the flat slack exactly the partition's slack moved by
# the budget. It also holds what an arrival cannot show, such as a slow slew
# from a long top wire at the partition's first cell, so the revision takes
# the larger of the two.
def slack_share(side, value_budget, flat_slack, alone_slack):
    if side == "max":
        return value_budget + alone_slack - flat_slack
    return value_budget - alone_slack + flat_slack


def measure(directory, runs, values):
    results = {}
    examples = {}
    for run in runs:
        mode, corner, sides, means, measured = read_run(directory, run)
        for (instance, side), ports in measured.items():
            for bit, pins in ports.items():
                name = port_of(bit)
                group, direction = PORTS[name]
                value_budget = budget(values, group, mode, side)
                for pin, flat_time, flat_slack, alone_time, alone_slack in pins:
                    if name == "rst_n":
                        value = flat_time
                        effective = flat_time + means[instance]
                    else:
                        value = share(group, direction, side, value_budget, flat_time, alone_time)
                        effective = slack_share(side, value_budget, flat_slack, alone_slack)
                    key = (name, mode, corner, side)
                    entry = (value, instance, bit, pin, flat_slack, alone_slack, value_budget, effective)
                    results.setdefault(key, {}).setdefault(instance, []).append(entry)
    return results


def worst(entries, side):
    if side == "max":
        return max(entries, key=lambda entry: entry[0])
    return min(entries, key=lambda entry: entry[0])


def rounded(value, side):
    steps = value / STEP
    steps = math.ceil(steps - 1e-9) if side == "max" else math.floor(steps + 1e-9)
    return round(steps * STEP, 2) + 0.0


def partition_slack(results, name, mode, side):
    found = []
    for (port, run_mode, corner, run_side), copies in results.items():
        if port == name and run_mode == mode and run_side == side:
            found += [entry[5] for entries in copies.values() for entry in entries]
    return min(found) if found else None


def table(headings, rows):
    widths = [max(len(cell) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(headings), rule] + [line(row) for row in rows] + [rule, ""]


def short(instance):
    return instance.removeprefix("u_desp_")


def write(directory, runs, results, values):
    lines = ["Port shares", "===========", ""]
    lines += [
        "Top share of each partition port budget, measured flat across both levels on the r13 databases",
        "with extracted parasitics, from the mean clock arrival at each copy's own registers. An input",
        "share is what its set_input_delay stands for, an output share what its set_output_delay stands",
        "for (the top's need after the pin less the setup uncertainty of 0.22 ns for max, and the hold",
        "uncertainty of 0.05 ns less the top's hold need for min). rst_n is given as its arrival at the",
        "partition pin from the copy's mean. Values in ns.", ""]

    # PER PORT
    rows = []
    for name in PORTS:
        for key in sorted(k for k in results if k[0] == name):
            _, mode, corner, side = key
            copies = results[key]
            per_copy = {instance: worst(entries, side) for instance, entries in copies.items()}
            overall = worst(list(per_copy.values()), side)
            entries = [entry for copy in copies.values() for entry in copy]
            effective = worst([(entry[7],) + entry[1:] for entry in entries], side)
            slack = min(entry[5] for entry in entries)
            if name == "rst_n":
                rows.append([name, f"{side} {corner} {mode}", "0.000"] +
                            [f"{per_copy[instance][0]:.3f}" for instance in INSTANCES] +
                            [f"{overall[0]:.3f} ({short(overall[1])})", f"{effective[0]:.3f} at pin", f"{slack:.3f}"])
                continue
            rows.append([name, f"{side} {corner} {mode}", f"{overall[6]:.3f}"] +
                        [f"{per_copy[instance][0]:.3f}" for instance in INSTANCES] +
                        [f"{overall[0]:.3f} ({short(overall[1])})", f"{effective[0]:.3f} ({short(effective[1])})",
                         f"{slack:.3f}"])
    lines += ["Share per port, worst bit of each copy, the share that the flat slacks give, and the partition's",
              "own worst slack at today's budget. For rst_n the slack column is the partition's margin under its",
              "set_max_delay, and the share from slacks column is its arrival from the clock's source edge.", ""]
    lines += table(["Port", "Check", "Budget"] + [short(i) for i in INSTANCES] +
                   ["Worst", "From slacks", "Partition slack"], rows)

    # PROPOSAL
    rows = []
    proposal = {}
    for group in GROUPS:
        names = [name for name, (port_group, _) in PORTS.items() if port_group == group]
        modes = ("shift", "func") if group.startswith("scan") else ("func",)
        for mode in modes:
            for side in ("max", "min"):
                # Hold budgets are set at the fast corner; the slow corner's hold shares
                # are larger and listed above only.
                corner = "slow" if side == "max" else "fast"
                keys = [k for k in results if k[0] in names and k[1] == mode and k[2] == corner and k[3] == side]
                if not keys:
                    continue
                entries = [entry for k in keys for copy in results[k].values() for entry in copy]
                if group == "rst_n":
                    measured = worst(entries, side)
                else:
                    measured = worst(entries + [(entry[7],) + entry[1:] for entry in entries], side)
                current = measured[6]
                slack = min(entry[5] for entry in entries)
                if group == "rst_n":
                    rows.append([group, mode, side, "max_delay 7.407 from pin", f"{measured[0]:.3f} ({short(measured[1])})",
                                 "unchanged", f"{slack:.3f}", "-"])
                    continue
                margin = SETUP_MARGIN if side == "max" else HOLD_MARGIN
                target = rounded(measured[0] + margin if side == "max" else measured[0] - margin, side)
                changed = abs(target - current) > margin + 1e-9
                revised = target if changed else current
                step = revised - current
                after = slack - step if side == "max" else slack + step
                proposal[(group, mode, side)] = revised
                rows.append([group, mode, side, f"{current:.3f}", f"{measured[0]:.3f} ({short(measured[1])})",
                             f"{revised:.2f}" + ("" if changed else " unchanged"), f"{slack:.3f}", f"{after:.3f}"])
    lines += ["Proposed revision, from the larger of the two shares, max at the slow corner and min at the fast",
              "corner. Max: share of the worst copy plus 0.30 ns, rounded up to 0.05 ns. Min:",
              "share of the worst copy less 0.05 ns, rounded down to 0.05 ns. A group whose revision would lie",
              "within that margin of today's budget keeps it. Partition slack after is today's slack moved by",
              "the change of budget, at the worst bit of the group.", ""]
    lines += table(["Group", "Mode", "Side", "Budget now", "Share (worst copy)", "Revised", "Partition slack now",
                    "Partition slack after"], rows)

    # CROSS-CHECK
    lines += ["Cross-check on the worst bit of each port: the flat slack against the budget less the share plus",
              "the partition's own slack. The residual is what the arrival leaves out. Most of it is the slew",
              "at the partition's first cell, where the top drives the pin with another cell than the buf_4",
              "that the partition's SDC assumes. The rest is clock pessimism and derate at the capture register.",
              "The share from slacks closes the same sum exactly.", ""]
    rows = []
    for name in PORTS:
        if name == "rst_n":
            continue
        for key in sorted(k for k in results if k[0] == name):
            _, mode, corner, side = key
            entries = [entry for copy in results[key].values() for entry in copy]
            value, instance, bit, pin, flat_slack, alone_slack, value_budget, _ = worst(entries, side)
            if side == "max":
                predicted = value_budget - value + alone_slack
            else:
                predicted = value - value_budget + alone_slack
            rows.append([f"{instance}/{bit}", f"{side} {corner} {mode}", pin, f"{value_budget:.3f}", f"{value:.3f}",
                         f"{alone_slack:.3f}", f"{predicted:.3f}", f"{flat_slack:.3f}", f"{flat_slack - predicted:+.3f}"])
    lines += table(["Pin", "Check", "Inner pin", "Budget", "Share", "Partition slack", "Predicted", "Flat slack",
                    "Residual"], rows)
    (directory / "shares.rst").write_text("\n".join(lines).rstrip() + "\n")
    return proposal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", type=Path)
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--sdc", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        values = budgets(arguments.sdc)
        results = measure(arguments.directory, arguments.runs, values)
        write(arguments.directory, arguments.runs, results, values)
    except Failure as failure:
        print(f"FAIL: port shares: {failure}")
        return 1
    print((arguments.directory / "shares.rst").read_text(), end="")
    print("port shares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
