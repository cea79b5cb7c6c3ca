#!/usr/bin/env python3
"""Side-by-side power by unit of two releases, from the tables of make power-tables."""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_table(path, caption):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = next((i for i, line in enumerate(lines) if line.startswith(".. list-table::") and caption in line), None)
    if start is None:
        fail(f"{path} has no table '{caption}'")
    rows = []
    for line in lines[start + 1:]:
        if line and not line.startswith(" "):
            break
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - "):
            if not rows:
                fail(f"{path}: a cell before the first row of '{caption}'")
            rows[-1].append(line[7:].strip())
    if len(rows) < 2:
        fail(f"{path}: table '{caption}' is empty")
    header, body = rows[0], rows[1:]
    return header, {row[0]: dict(zip(header, row)) for row in body}


def number(text, where):
    try:
        return float(text.replace(",", ""))
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--label-before", required=True)
    parser.add_argument("--label-after", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    _, parts_before = read_table(args.before, "Power of ")
    _, parts_after = read_table(args.after, "Power of ")
    _, units_before = read_table(args.before, "Power by unit of ")
    _, units_after = read_table(args.after, "Power by unit of ")
    if "power" not in parts_before or "power" not in parts_after:
        fail("a run's table has no power row")
    if "total" not in units_before or "total" not in units_after:
        fail("a unit table has no total row")

    out = [f".. list-table:: {args.title}, parts (mW)", "   :header-rows: 1", "",
           "   * - Part", f"     - {args.label_before}", f"     - {args.label_after}", "     - Change"]
    for part in [part for part in parts_before if part in parts_after]:
        before = number(parts_before[part]["mW"], args.before)
        after = number(parts_after[part]["mW"], args.after)
        change = f"{100.0 * (after - before) / before:+.1f}%" if before else "-"
        out += [f"   * - {part}", f"     - {before:.3f}", f"     - {after:.3f}", f"     - {change}"]

    out += ["", f".. list-table:: {args.title}, by unit (mW)", "   :header-rows: 1", "",
            "   * - Unit", f"     - {args.label_before}", f"     - {args.label_after}", "     - Change"]
    names = list(units_before) + [name for name in units_after if name not in units_before]
    for name in names:
        before = number(units_before[name]["Total"], args.before) if name in units_before else 0.0
        after = number(units_after[name]["Total"], args.after) if name in units_after else 0.0
        out += [f"   * - {name}", f"     - {before:.3f}", f"     - {after:.3f}", f"     - {after - before:+.3f}"]
    total_before = sum(number(row["Total"], args.before) for name, row in units_before.items() if name != "total")
    total_after = sum(number(row["Total"], args.after) for name, row in units_after.items() if name != "total")
    if abs(total_before - number(parts_before["power"]["mW"], args.before)) > 0.01:
        fail(f"{args.before}: the units add up to {total_before} mW, not the run's power")
    if abs(total_after - number(parts_after["power"]["mW"], args.after)) > 0.01:
        fail(f"{args.after}: the units add up to {total_after} mW, not the run's power")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"power compare: {len(names)} units, {total_before:.3f} to {total_after:.3f} mW, written to {args.out}")


if __name__ == "__main__":
    main()
