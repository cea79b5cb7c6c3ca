#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

VIEW_HEADER = "mode,corner,check,instance,bit,direction,slack_ns"
FLAT_HEADER = "level,mode,corner,context,port,direction,side,pin,time_ns,slack_ns"
SIDES = {"max": "setup", "min": "hold"}
BIT = re.compile(r"^([A-Za-z_]\w*)(\[(\d+)\])?$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)


def run_checks(run):
    corner = run.split("_")[0]
    return ("setup", "hold") if corner == "slow" else ("hold",)


def read_lines(path, header, check):
    if not path.is_file():
        check.fail(f"no {path}")
        return []
    lines = path.read_text().splitlines()
    if not lines or lines[0] != header:
        check.fail(f"{path}:1: cannot parse header: {lines[0] if lines else 'empty file'}")
        return []
    return list(enumerate(lines[1:], 2))


def read_views(path, run, instances, check):
    mode_corner = run.split("_")
    slacks = {}
    directions = {}
    for number, line in read_lines(path, VIEW_HEADER, check):
        fields = line.split(",")
        if (len(fields) != 7 or [fields[1], fields[0]] != mode_corner or fields[2] not in run_checks(run)
                or fields[3] not in instances or not BIT.match(fields[4]) or fields[5] not in ("input", "output")
                or not (NUMBER.match(fields[6]) or fields[6] == "untimed")):
            check.fail(f"{path}:{number}: cannot parse: {line}")
            continue
        _, _, name, instance, bit, direction, slack = fields
        key = (name, instance, bit)
        if key in slacks:
            check.fail(f"{path}:{number}: {instance} {bit} {name} given twice")
            continue
        slacks[key] = None if slack == "untimed" else float(slack)
        directions[(instance, bit)] = direction
    return slacks, directions


# Several pins on the partition's side of one port give several rows, of
# which the worst is the port's slack. A bit without a timed path has one
# row, untimed.
def read_flat(path, run, instances, check):
    mode_corner = run.split("_")
    slacks = {}
    directions = {}
    for number, line in read_lines(path, FLAT_HEADER, check):
        fields = line.split(",")
        if len(fields) != 10 or fields[0] != "flat" or [fields[2], fields[1]] != mode_corner:
            check.fail(f"{path}:{number}: cannot parse: {line}")
            continue
        _, _, _, context, bit, direction, side, pin, time, slack = fields
        if bit == "MEAN":
            if context not in instances + ["chip"] or not NUMBER.match(time) or slack:
                check.fail(f"{path}:{number}: cannot parse: {line}")
            continue
        untimed = pin == "none" and time == slack == "untimed"
        if (context not in instances or not BIT.match(bit) or direction not in ("input", "output")
                or side not in SIDES or SIDES[side] not in run_checks(run) or not pin
                or not (NUMBER.match(slack) or untimed)):
            check.fail(f"{path}:{number}: cannot parse: {line}")
            continue
        key = (SIDES[side], context, bit)
        if untimed:
            if key in slacks:
                check.fail(f"{path}:{number}: {context} {bit} {SIDES[side]} untimed beside a timed row")
            slacks[key] = None
        elif slacks.get(key, 0.0) is None:
            check.fail(f"{path}:{number}: {context} {bit} {SIDES[side]} timed beside an untimed row")
        else:
            slacks[key] = min(slacks.get(key, float(slack)), float(slack))
        directions[(context, bit)] = direction
    return slacks, directions


# The flat slack of an output is read at its buffer inside the partition,
# which is the port's slack only while that buffer drives the port alone.
def check_outputs(path, check):
    text = Path(path).read_text() if Path(path).is_file() else ""
    module = re.search(r"^module mar_despreader\b.*?^endmodule", text, re.M | re.S)
    if not module:
        check.fail(f"no module mar_despreader in {path}")
        return
    body = module.group(0)
    bits = []
    for width, name in re.findall(r"^\s*output\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M):
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            bits += [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits.append(name)
    if not bits:
        check.fail(f"no output declared in mar_despreader in {path}")
        return
    connections = {}
    for net in re.findall(r"\.\w+\(\s*([^()]*?)\s*\)", body):
        connections[net] = connections.get(net, 0) + 1
    assigned = set(re.findall(r"^\s*assign\s+(\S+)", body, re.M))
    for bit in bits:
        if connections.get(bit, 0) != 1 or bit in assigned:
            check.fail(f"output {bit} of mar_despreader in {path} is not driven by one cell alone "
                       f"({connections.get(bit, 0)} connections), so its flat slack is not the port's")


def bus_of(bit):
    return BIT.match(bit).group(1)


def bit_order(bit):
    match = BIT.match(bit)
    return (match.group(1), int(match.group(3) or -1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--resolved", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--summary")
    parser.add_argument("--offenders", type=int, default=20)
    arguments = parser.parse_args()
    runs = arguments.runs.split()
    instances = arguments.instances.split()
    check = Check()
    if not runs or not instances:
        check.fail("no runs or no instances given")

    # READING
    views = {}
    resolved = {}
    flat = {}
    directions = {}
    for run in runs:
        views[run], view_directions = read_views(Path(arguments.views) / f"{run}.csv", run, instances, check)
        resolved[run], resolved_directions = read_views(Path(arguments.resolved) / f"{run}.csv", run, instances, check)
        flat[run], flat_directions = read_flat(Path(arguments.flat) / f"{run}.csv", run, instances, check)
        for source in (view_directions, resolved_directions, flat_directions):
            for key, direction in source.items():
                if directions.setdefault(key, direction) != direction:
                    check.fail(f"{key[0]} {key[1]} is an {direction} in one table and an {directions[key]} in another")
    if arguments.partition_netlist:
        check_outputs(arguments.partition_netlist, check)

    # RESOLVED CONSTRAINTS
    # The flat side reads the set that the view session wrote back. The
    # views timed again on that set must give every slack of the source set,
    # or the written set has lost a constraint.
    same = 0
    for run in runs:
        for key in sorted(set(views[run]) | set(resolved[run])):
            name, instance, bit = key
            source, written = views[run].get(key, "absent"), resolved[run].get(key, "absent")
            if source == written or (isinstance(source, float) and isinstance(written, float)
                                     and abs(source - written) < 5e-5):
                same += 1
            else:
                check.fail(f"{instance} {bit} {run} {name} differs on the resolved constraints: "
                           f"{source} on the source set, {written} on the resolved one")

    # COMPLETENESS
    # Every bit seen anywhere must be in both tables, in every copy, run and
    # check, and timed on both sides or on neither.
    bits = sorted({bit for _, bit in directions}, key=bit_order)
    compared = []
    untimed = {}
    for run in runs:
        for name in run_checks(run):
            for instance in instances:
                for bit in bits:
                    key = (name, instance, bit)
                    view = views[run].get(key, "absent")
                    measured = flat[run].get(key, "absent")
                    if view == "absent":
                        check.fail(f"{instance} {bit} {run} {name} missing in the views")
                    if measured == "absent":
                        check.fail(f"{instance} {bit} {run} {name} missing in flat timing")
                    if view is None and measured is None:
                        label = f"{bus_of(bit)} {name} in {run}"
                        untimed[label] = untimed.get(label, 0) + 1
                    elif view is None:
                        check.fail(f"{instance} {bit} {run} {name} untimed in the views, timed in flat timing")
                    elif measured is None:
                        check.fail(f"{instance} {bit} {run} {name} untimed in flat timing, timed in the views")
                    if isinstance(view, float) and isinstance(measured, float):
                        compared.append((run, name, instance, bit, view, measured, view - measured))

    if not compared:
        check.fail("no bit compared")

    # SUMMARY BY BUS
    lines = [f"Partition pins on the views against flat timing, worst over bits and copies (ns), "
             f"tolerance {arguments.tolerance:.3f}", ""]
    header = (f"{'run':<11} {'check':<6} {'port':<11} {'dir':<4} {'bits':>4} {'views':>8} {'flat':>8} "
              f"{'difference':>10} {'largest per bit (copy, bit)':<36} {'smallest':>8}")
    lines += [header, "-" * len(header)]
    for run in runs:
        for name in run_checks(run):
            groups = {}
            for entry in compared:
                if entry[0] == run and entry[1] == name:
                    groups.setdefault(bus_of(entry[3]), []).append(entry)
            ordered = sorted(groups, key=lambda bus: (directions[(instances[0], groups[bus][0][3])] != "input", bus))
            for bus in ordered:
                entries = groups[bus]
                worst_view = min(entry[4] for entry in entries)
                worst_flat = min(entry[5] for entry in entries)
                largest = max(entries, key=lambda entry: entry[6])
                smallest = min(entry[6] for entry in entries)
                where = f"{largest[6]:+.3f} ({largest[2][7:]} {largest[3]})"
                direction = directions[(largest[2], largest[3])][:3]
                lines.append(f"{run:<11} {name:<6} {bus:<11} {direction:<4} {len(entries) // len(instances):>4} "
                             f"{worst_view:>8.3f} {worst_flat:>8.3f} {worst_view - worst_flat:>+10.3f} "
                             f"{where:<36} {smallest:>+8.3f}")
    lines.append("")
    lines.append(f"{len(compared)} bit checks compared, {sum(untimed.values())} untimed on both sides"
                 + (f" ({', '.join(untimed)})" if untimed else ""))
    lines.append(f"{same} bit checks of the views read the same on the resolved constraints as on the source set")

    # VERDICT
    # The tables carry four decimals, so a difference of exactly the
    # tolerance is not counted against the views.
    over = sorted((entry for entry in compared if entry[6] > arguments.tolerance + 5e-5), key=lambda entry: -entry[6])
    if over:
        check.fail(f"view slack exceeds flat slack by more than {arguments.tolerance:.3f} ns at {len(over)} of "
                   f"{len(compared)} bit checks, by up to {over[0][6]:.3f} ns")
        lines += ["", f"Worst offenders ({min(len(over), arguments.offenders)} of {len(over)})",
                  f"{'run':<11} {'check':<6} {'copy':<10} {'bit':<14} {'views':>8} {'flat':>8} {'view-flat':>9}"]
        for run, name, instance, bit, view, measured, difference in over[:arguments.offenders]:
            lines.append(f"{run:<11} {name:<6} {instance:<10} {bit:<14} {view:>8.3f} {measured:>8.3f} {difference:>+9.3f}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.summary:
        Path(arguments.summary).write_text(text + "".join(f"FAIL: {message}\n" for message in check.failures))
    for message in check.failures[:40]:
        print(f"FAIL: {message}")
    if len(check.failures) > 40:
        print(f"FAIL: {len(check.failures) - 40} more failures")
    if check.failures:
        sys.exit(1)
    print(f"PASS: every partition pin of every copy is at most {arguments.tolerance:.3f} ns better on the views "
          f"than flat, {len(compared)} bit checks")


if __name__ == "__main__":
    main()
