#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

PARTITION = "mar_despreader"
COPIES = 4
WINDOW_NOTE = re.compile(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)")
COUNTED_NOTE = re.compile(rf"each {PARTITION} counts with the ([\d.]+) mW of its own run")


def fail(message):
    print(f"FAIL: top power: {message}")
    sys.exit(1)


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)


def power_run(path, level):
    """Power figures, notes and window of one level's sign-off report."""
    try:
        with open(path) as file:
            report = json.load(file)
        check = report["checks"]["power"]
        figures = report["figures"]
    except (OSError, ValueError) as error:
        fail(f"the {level} report {path} cannot be read: {error}")
    except (KeyError, TypeError):
        fail(f"the {level} report {path} has no power check")
    if check.get("status") != "pass":
        fail(f"the {level} report {path} has a power check that did not pass ({check.get('status')})")
    for name in ("power_mw", "workload_ns"):
        if not number(figures.get(name)) or figures[name] <= 0:
            fail(f"the {level} report {path} has no figure {name}")
    notes = [note for note in check.get("notes", []) if isinstance(note, str)]
    window = next((match.groups()[:2] for note in notes if (match := WINDOW_NOTE.search(note))), None)
    return figures, notes, window


def span(window):
    return "the whole run" if window is None else f"{window[0]} to {window[1]} ns"


def main():
    parser = argparse.ArgumentParser(description="the top's own power: the bank's power less its partition copies")
    parser.add_argument("bank", help="report.json of the top's power run")
    parser.add_argument("partition", help="report.json of the partition's power run")
    parser.add_argument("--bound", type=float, required=True, help="highest allowed own power of the top, in mW")
    parser.add_argument("--window", type=float, nargs=2, metavar=("FROM_NS", "TO_NS"),
                        help="the window that both runs must have counted; without it both are whole runs")
    arguments = parser.parse_args()

    bank, bank_notes, bank_window = power_run(arguments.bank, "top")
    partition, _, partition_window = power_run(arguments.partition, "partition")

    # SAME SPAN
    # The command's note gives the window to six digits, and workload_ns
    # gives its exact length.
    expected = tuple(f"{time:g}" for time in arguments.window) if arguments.window else None
    for level, window in (("top", bank_window), ("partition", partition_window)):
        if window != expected:
            fail(f"the {level} run counts {span(window)}, and the check asks for {span(expected)}")
    if abs(bank["workload_ns"] - partition["workload_ns"]) > 0.001:
        fail(f"the top's workload is {bank['workload_ns']:.3f} ns and the partition's {partition['workload_ns']:.3f} ns")
    if arguments.window and abs(bank["workload_ns"] - (arguments.window[1] - arguments.window[0])) > 0.001:
        fail(f"the runs count {bank['workload_ns']:.3f} ns, and the window asked for is "
             f"{arguments.window[1] - arguments.window[0]:.3f} ns long")

    # PARTITION COUNTED BY THE TOP
    # The top rounds the partition figure to four digits in its note.
    counted = [float(match[1]) for note in bank_notes if (match := COUNTED_NOTE.search(note))]
    if not counted:
        fail(f"the top report does not say which power each {PARTITION} counts with")
    if f"{partition['power_mw']:.4g}" != f"{counted[0]:.4g}":
        fail(f"the top counts each {PARTITION} with {counted[0]:.4g} mW, and the partition run gives {partition['power_mw']:.4g} mW")

    # OWN POWER
    own = bank["power_mw"] - COPIES * partition["power_mw"]
    print(f"top power over {span(bank_window)}: bank {bank['power_mw']:.3f} mW, partition {partition['power_mw']:.3f} mW "
          f"({COPIES} copies), own {own:.3f} mW, bound {arguments.bound:.3f} mW")
    if own > arguments.bound:
        fail(f"the top's own power, {own:.3f} mW, is above the bound of {arguments.bound:.3f} mW")


if __name__ == "__main__":
    main()
