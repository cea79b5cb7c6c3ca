import argparse
import sys

SIDES = {"max": "setup", "min": "hold"}


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("RESOLVED CHECK "):
        raise ValueError(f"{path}: no RESOLVED CHECK header")
    if lines[-1] != "END":
        raise ValueError(f"{path}: ends before END")
    report = {"header": lines[0].split()[2:], "endpoints": {}, "ports": {}, "timer": []}
    for line in lines[1:-1]:
        words = line.split()
        if words[:1] == ["endpoint"] and len(words) == 6:
            side, group, role, slack, pin = words[1:]
            report["endpoints"][(side, group, role, pin)] = float(slack), slack
        elif words[:1] == ["port"] and len(words) == 5:
            report["ports"][words[4]] = " ".join(words[1:4])
        elif words[:1] == ["timer"] and len(words) >= 3:
            report["timer"].append(" ".join(words[1:]))
        else:
            raise ValueError(f"{path}: cannot parse line: {line}")
    for side in SIDES:
        if not any(key[0] == side for key in report["endpoints"]):
            raise ValueError(f"{path}: no {SIDES[side]} endpoint")
    if len(report["timer"]) != 4:
        raise ValueError(f"{path}: {len(report['timer'])} timer lines, expected 4")
    if not report["ports"]:
        raise ValueError(f"{path}: no port")
    return report


# Figures as printed, so that equal text means equal to the printed precision.
def figures(report):
    found = {}
    for side, check in SIDES.items():
        slacks = [value for key, value in report["endpoints"].items() if key[0] == side]
        numbers = [number for number, _ in slacks]
        found[f"{check} worst"] = min(slacks)[1]
        found[f"{check} tns"] = f"{sum(number for number in numbers if number < 0):.6f}"
        found[f"{check} failing"] = str(sum(1 for number in numbers if number < 0))
        found[f"{check} endpoints"] = str(len(slacks))
        groups = sorted({key[1] for key in report["endpoints"] if key[0] == side})
        for group in groups:
            found[f"{check} worst {group}"] = min(value for key, value in report["endpoints"].items()
                                                  if key[0] == side and key[1] == group)[1]
    for line in report["timer"]:
        words = line.split()
        found[f"timer {' '.join(words[:-1])}"] = words[-1]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("resolved")
    parser.add_argument("--summary", help="append one line of figures to this file")
    arguments = parser.parse_args()
    try:
        source = read_report(arguments.source)
        resolved = read_report(arguments.resolved)
    except ValueError as error:
        print(f"FAIL: {error}")
        return 1
    run = " ".join(source["header"][:3])
    if source["header"][:3] != resolved["header"][:3]:
        print(f"FAIL: {arguments.source} is {run}, {arguments.resolved} is {' '.join(resolved['header'][:3])}")
        return 1

    source_figures = figures(source)
    resolved_figures = figures(resolved)
    names = sorted(set(source_figures) | set(resolved_figures))
    differences = []
    print(f"{run}: {'figure':<34} {'source':>12} {'resolved':>12}")
    for name in names:
        left = source_figures.get(name, "missing")
        right = resolved_figures.get(name, "missing")
        mark = "" if left == right else "  DIFFERS"
        print(f"{run}: {name:<34} {left:>12} {right:>12}{mark}")
        if mark:
            differences.append(f"{name}: {left} against {right}")

    for label, left, right in (("endpoint", source["endpoints"], resolved["endpoints"]),
                               ("port", source["ports"], resolved["ports"])):
        changed = []
        for key in sorted(set(left) | set(right)):
            first = left.get(key, ("", "missing"))[1] if label == "endpoint" else left.get(key, "missing")
            second = right.get(key, ("", "missing"))[1] if label == "endpoint" else right.get(key, "missing")
            if first != second:
                name = " ".join(key) if label == "endpoint" else key
                changed.append(f"{label} {name}: {first} against {second}")
        print(f"{run}: {label}s compared {len(set(left) | set(right))}, differing {len(changed)}")
        for line in changed[:10]:
            print(f"{run}:   {line}")
        if len(changed) > 10:
            print(f"{run}:   and {len(changed) - 10} more")
        differences.extend(changed)

    if arguments.summary:
        with open(arguments.summary, "a") as handle:
            handle.write(",".join([*source["header"][:3],
                                   source_figures["setup worst"], source_figures["setup tns"],
                                   source_figures["setup failing"], source_figures["setup endpoints"],
                                   source_figures["hold worst"], source_figures["hold tns"],
                                   source_figures["hold failing"], source_figures["hold endpoints"],
                                   str(len(differences))]) + "\n")
    if differences:
        print(f"FAIL: {run}: the resolved SDC times the database differently in {len(differences)} places")
        return 1
    print(f"{run}: resolved SDC times the database exactly as the source set")
    return 0


sys.exit(main())
