#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

LEVELS = ("despreader", "bank")
GROUPS = ("elem", "upd", "dump")

rows = []
notes = []


def row(item, measured, target, result, detail=""):
    rows.append((item, measured, target, result, detail))


def judge(item, measured, target, passed, detail=""):
    row(item, measured, target, "pass" if passed else "FAIL", detail)


def fail(item, text):
    row(item, "", "", "FAIL", text)


# FIGURE FILES
def read_figures(path, log):
    if not os.path.exists(path):
        reason = "no figures"
        if os.path.exists(log):
            lines = open(log, errors="replace").read().splitlines()
            errors = [line for line in lines if line.startswith("[ERROR")] or [line for line in lines if line.startswith("Error")]
            if errors:
                reason = errors[-1].strip()
        raise RuntimeError(f"{reason} (see {log})")
    data = {"partition": {}, "macro": {}, "mean": {}, "clock_pin": {}, "register": []}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        key = fields[0]
        try:
            if key in ("core_area", "cell_area", "sram_area", "partition_area", "start_cell_area"):
                data[key] = float(fields[1])
            elif key == "parasitics":
                data[key] = fields[1]
            elif key == "die":
                data[key] = [float(value) for value in fields[1:5]]
            elif key in ("partition", "macro"):
                data[key][fields[1]] = [float(value) for value in fields[2:6]]
            elif key == "mean":
                data[key][fields[1]] = float(fields[2])
            elif key == "clock_pin":
                data[key].setdefault(fields[1], {})[fields[2]] = float(fields[3])
            elif key == "register":
                owner, group, corner, name, value = fields[1:6]
                data[key].append((owner, group, corner, name, float(value)))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise RuntimeError(f"{path}:{number}: unparsed line {line.strip()!r}")
    missing = [key for key in ("die", "core_area", "cell_area", "sram_area", "partition_area") if key not in data]
    if missing:
        raise RuntimeError(f"{path} gives no {', '.join(missing)}")
    return data


def load(args, level, stage):
    if not os.path.exists(getattr(args, f"{level}_{stage}_db")):
        return None
    path = getattr(args, f"{level}_{stage}")
    try:
        return read_figures(path, os.path.splitext(path)[0] + ".log")
    except RuntimeError as error:
        fail(f"{level} {stage} database", str(error))
        return None


def inputs_present(args):
    for level in LEVELS:
        for stage in ("placed", "final"):
            database = getattr(args, f"{level}_{stage}_db")
            if not os.path.exists(database):
                fail(f"{level} {stage} database", f"missing {database}")
        spef = getattr(args, f"{level}_spef")
        if spef:
            for corner in args.corners.split():
                name = spef.replace("%", corner)
                if not os.path.exists(name):
                    fail(f"{level} parasitics", f"missing {name}")


# UTILIZATION
# The floorplan stages size each level at 52% from the cells after scan, with
# the macros counted in. The top's 52% applies to the spine and channels, so
# the partitions are taken out of its core.
def utilization(level, placed, final, target):
    if final is None:
        fail(f"{level} utilization", "needs the final database")
        return
    free_core = final["core_area"] - final["partition_area"]
    if "start_cell_area" not in final:
        fail(f"{level} starting utilization", "the database has no floorplan cell area")
    else:
        start = 100.0 * (final["start_cell_area"] + final["sram_area"]) / free_core
        if level == "despreader":
            judge(f"{level} starting utilization, cells after scan and macros over core",
                  f"{start:.1f}%", f"{target:g}% within 2 points", abs(start - target) <= 2.0)
        else:
            judge(f"{level} starting utilization, over core less partitions",
                  f"{start:.1f}%", f"at most {target:g}%", start <= target + 0.05)
    bare = []
    with_macros = []
    for stage, data in (("placed", placed), ("final", final)):
        if data is None:
            continue
        free = data["core_area"] - data["partition_area"]
        bare.append(f"{100.0 * data['cell_area'] / (free - data['sram_area']):.1f}% {stage}")
        with_macros.append(f"{100.0 * (data['cell_area'] + data['sram_area']) / free:.1f}% {stage}")
    row(f"{level} cells over core less macros", ", ".join(bare), "", "report")
    row(f"{level} cells and macros over core", ", ".join(with_macros), "", "report")


# CHANNELS
def overlap(a, b, axis):
    low, high = (0, 2) if axis == "x" else (1, 3)
    return min(a[high], b[high]) - max(a[low], b[low])


def gap(a, b):
    across, along = overlap(a, b, "x"), overlap(a, b, "y")
    if across > 0 and along > 0:
        return "overlap", -min(across, along)
    if across > 0:
        return "north-south", -along
    if along > 0:
        return "east-west", -across
    return None, None


# Partitions stacked north to south leave the plain channels. East to west
# they leave the spine, which holds the top's logic and is only reported. Each
# top macro stands against a spine edge, so its gap to the partition there is
# a plain channel too.
def channels(bank, limit):
    if bank is None:
        fail("top channels", "needs the final top database")
        return
    partitions = bank["partition"]
    if len(partitions) != 4:
        fail("top partitions", f"{len(partitions)} instances of the partition, expected 4")
        return
    names = sorted(partitions)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            direction, width = gap(partitions[first], partitions[second])
            if direction == "north-south":
                judge(f"channel {first} to {second}", f"{width:.2f} um", f"at most {limit:g} um",
                      0 <= width <= limit + 1e-6)
            elif direction == "east-west":
                row(f"spine {first} to {second}", f"{width:.2f} um", "", "report")
            elif direction == "overlap":
                fail(f"{first} and {second}", "overlap")

    die = bank["die"]
    widest = None
    for name, box in partitions.items():
        sides = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
        for side, width in sides.items():
            facing = False
            for other, other_box in partitions.items():
                if other == name:
                    continue
                axis = "y" if side in ("west", "east") else "x"
                beyond = {"west": other_box[2] <= box[0], "east": other_box[0] >= box[2],
                          "south": other_box[3] <= box[1], "north": other_box[1] >= box[3]}[side]
                facing = facing or (overlap(box, other_box, axis) > 0 and beyond)
            if not facing and (widest is None or width > widest[0]):
                widest = (width, f"{name} {side}")
    judge("partition to die edge, widest", f"{widest[0]:.2f} um", f"at most {limit:g} um",
          0 <= widest[0] <= limit + 1e-6, widest[1])

    for macro, box in sorted(bank["macro"].items()):
        nearest = None
        for name, partition_box in partitions.items():
            direction, width = gap(box, partition_box)
            if direction and (nearest is None or width < nearest[0]):
                nearest = (width, name)
        if nearest is None:
            row(f"macro {macro}", "faces no partition", "", "report")
            continue
        judge(f"macro {macro} to {nearest[1]}", f"{nearest[0]:.2f} um", f"at most {limit:g} um",
              0 <= nearest[0] <= limit + 1e-6, "overlap" if nearest[0] < 0 else "")


# CLOCK ARRIVALS ACROSS THE LEVELS
def period(limits_path):
    limits = tomllib.load(open(limits_path, "rb"))
    for clock in limits.get("timing", {}).get("clock", []):
        names = clock["name"] if isinstance(clock["name"], list) else [clock["name"]]
        if "clk" in names and "func" in clock.get("modes", ["func"]):
            return float(clock["period_ns"])
    raise RuntimeError(f"{limits_path} gives no func period for clk")


def view_insertion(views, corner):
    path = os.path.join(views, f"mar_despreader_{corner}.lib")
    if not os.path.exists(path):
        return "no view"
    text = open(path).read()
    start = text.find('pin("clk")')
    found = {}
    if start >= 0:
        for kind in ("min", "max"):
            match = re.search(kind + r"_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-0-9.eE]+)\"\)",
                              text[start:start + 2000])
            if match:
                found[kind] = float(match.group(1))
    if len(found) != 2:
        return "no clock tree arcs"
    return f"{found['min']:.3f} to {found['max']:.3f} ns rising"


def clocks(args, partition, bank, has_macros):
    if partition is None or bank is None:
        fail("clock arrivals", "needs the final databases of both levels")
        return
    for level, data in (("despreader", partition), ("bank", bank)):
        if data.get("parasitics") == "estimated":
            fail(f"{level} parasitics", "estimated from placement, the final SPEF is needed")
        elif data.get("parasitics") == "one file":
            notes.append(f"{level}: one SPEF for every corner")

    try:
        clock_period = period(args.bank_limits)
        if period(args.despreader_limits) != clock_period:
            fail("clk period", "the two levels' limits give different periods")
    except (RuntimeError, KeyError, ValueError) as error:
        fail("clk period", str(error))
        return
    percent, floor = (3.0, 0.5) if has_macros else (2.0, 0.3)
    bound = max(percent / 100.0 * clock_period, floor)
    target = f"within {bound:.3f} ns, the larger of {percent:g}% and {floor * 1000:.0f} ps"

    # The partition's own registers against its mean are judged by sign-off.
    for corner in args.corners.split():
        if corner not in partition["mean"]:
            fail(f"despreader {corner} mean register arrival", "not measured")
            continue
        mean = partition["mean"][corner]
        row(f"despreader {corner} mean register arrival", f"{mean:.3f} ns", "", "report",
            f"view clock tree path {view_insertion(args.views, corner)}")
        found = []
        counts = []
        for group in GROUPS:
            registers = [(value - mean, name) for owner, kind, where, name, value in partition["register"]
                         if kind == group and where == corner]
            if not registers:
                fail(f"despreader {corner} {group}_ registers", "none found")
            counts.append(f"{len(registers)} {group}_")
            found += registers
        if found:
            worst = max(found, key=lambda item: abs(item[0]))
            row(f"despreader {corner} port registers from mean", f"{worst[0]:+.3f} ns", "sign-off clocks", "report",
                f"{worst[1]}; {', '.join(counts)}")
        if corner in bank["mean"]:
            row(f"bank {corner} mean register arrival", f"{bank['mean'][corner]:.3f} ns", "", "report")

    for instance in sorted(bank["partition"]):
        for corner in args.corners.split():
            item = f"{instance} {corner} top port registers from clk pin + insertion"
            if instance not in bank["clock_pin"] or corner not in bank["clock_pin"][instance]:
                fail(item, "no clock arrival at the partition clk pin")
                continue
            if corner not in partition["mean"]:
                continue
            pin = bank["clock_pin"][instance][corner]
            reference = pin + partition["mean"][corner]
            worst = None
            pairs = []
            for group in GROUPS:
                top = [(value, name) for owner, kind, where, name, value in bank["register"]
                       if owner == instance and kind == group and where == corner]
                inside = [pin + value for owner, kind, where, name, value in partition["register"]
                          if kind == group and where == corner]
                if not top:
                    fail(f"{instance} {group}_ pins", "no top register drives or samples them")
                    continue
                for value, name in top:
                    if worst is None or abs(value - reference) > abs(worst[0]):
                        worst = (value - reference, name)
                if inside:
                    early, late = min(top)[0], max(top)[0]
                    pairs.append(max(max(inside) - early, late - min(inside)))
            if worst is None:
                continue
            detail = f"clk pin {pin:.3f} ns + insertion {partition['mean'][corner]:.3f} ns, worst {worst[1]}"
            if pairs:
                detail += f", worst register pair {max(pairs):.3f} ns"
            judge(item, f"{worst[0]:+.3f} ns", target, abs(worst[0]) <= bound, detail)


# IR DROP
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def ir_drop(args, total_limit):
    drops = {}
    limits = {}
    for level in LEVELS:
        limits[level] = tomllib.load(open(getattr(args, f"{level}_limits"), "rb")).get("limits", {}).get("ir_drop_pct")
        path = getattr(args, f"{level}_report")
        item = f"{level} static IR drop"
        if not os.path.exists(path):
            fail(item, f"missing report {path}")
            continue
        try:
            report = json.load(open(path))
        except json.JSONDecodeError as error:
            fail(item, f"{path} is not JSON: {error}")
            continue
        check = report.get("checks", {}).get("ir")
        if check is None:
            fail(item, f"{path} has no ir check")
            continue
        database = getattr(args, f"{level}_final_db")
        made_from = None
        # A stand-in folder may link to the database, so links are followed.
        for name, digest in report.get("inputs", {}).items():
            if os.path.realpath(os.path.join(args.root, name)) == os.path.realpath(database):
                made_from = digest
        if made_from is None:
            fail(item, f"{path} was not made from {database}")
            continue
        if not os.path.exists(database) or made_from != sha256(database):
            fail(item, f"{path} was made from another {database}")
            continue
        value = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
        if not isinstance(value, (int, float)):
            fail(item, f"{path} gives no ir_drop_pct")
            continue
        drops[level] = float(value)
        row(item, f"{value:.2f}%", f"{limits[level]}% (sign-off)", "report",
            f"checks.ir.figures.ir_drop_pct, sign-off ir {check.get('status')}")
    if len(drops) == len(LEVELS):
        total = sum(drops.values())
        judge("static IR drop, both levels added", f"{total:.2f}%", f"at most {total_limit:g}% per rail",
              total <= total_limit)
    if all(isinstance(value, (int, float)) for value in limits.values()):
        total = sum(limits.values())
        judge("ir_drop_pct limits, both levels added", f"{total:g}%", f"at most {total_limit:g}%", total <= total_limit)
    else:
        fail("ir_drop_pct limits", "a level's limits give no ir_drop_pct")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    for level in LEVELS:
        for stage in ("placed", "final"):
            parser.add_argument(f"--{level}-{stage}", required=True)
            parser.add_argument(f"--{level}-{stage}-db", required=True)
        parser.add_argument(f"--{level}-spef", default="")
        parser.add_argument(f"--{level}-report", required=True)
        parser.add_argument(f"--{level}-limits", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    args = parser.parse_args()

    inputs_present(args)
    figures = {(level, stage): load(args, level, stage) for level in LEVELS for stage in ("placed", "final")}

    for level in LEVELS:
        utilization(level, figures[level, "placed"], figures[level, "final"], args.utilization)
    # the specification's channel width and per-rail IR-drop total
    channels(figures["bank", "final"], 40.0)
    has_macros = all(data is not None and data["sram_area"] > 0
                     for data in (figures["despreader", "final"], figures["bank", "final"]))
    clocks(args, figures["despreader", "final"], figures["bank", "final"], has_macros)
    ir_drop(args, 3.0)

    heading = ("Item", "Measured", "Target", "Result", "Detail")
    widths = [max(len(entry[column]) for entry in rows + [heading]) for column in range(5)]
    for entry in [heading] + rows:
        print("  ".join(text.ljust(width) for text, width in zip(entry, widths)).rstrip())
    for note in notes:
        print(f"note: {note}")
    missed = sum(1 for entry in rows if entry[3] == "FAIL")
    if missed:
        print(f"check_levels: {missed} targets missed")
        return 1
    print("check_levels: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
