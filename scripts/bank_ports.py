import argparse
import csv
import re
import sys
from pathlib import Path

CHECKS = {"slow": ["setup", "hold"], "typ": ["setup", "hold"], "fast": ["hold"]}


def read_slacks(path, faults):
    slacks = {}
    if not path.is_file():
        faults.append(f"{path} does not exist")
        return slacks
    with path.open() as file:
        lines = file.read().splitlines()
    if not lines or lines[0] != "port,check,slack_ns":
        faults.append(f"{path} has no header 'port,check,slack_ns'")
        return slacks
    for number, line in enumerate(lines[1:], start=2):
        match = re.fullmatch(r"([A-Za-z_][\w\[\]]*),(setup|hold),(-?\d+\.\d+)", line)
        if not match:
            faults.append(f"{path} line {number} cannot be read: {line}")
            continue
        port, check, slack = match.groups()
        if (port, check) in slacks:
            faults.append(f"{path} line {number} repeats {port} {check}")
        slacks[(port, check)] = float(slack)
    if len(lines) < 2:
        faults.append(f"{path} holds no port")
    return slacks


# The register chain's ports are on reg_clk, the core chains' on clk.
def port_group(port):
    if port in ("scan_in[4]", "scan_out[4]"):
        return port
    if port.startswith("scan_in") or port.startswith("scan_out"):
        return re.sub(r"\[\d+\]$", "[3:0]", port)
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--model", required=True, type=Path)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--csv", type=Path)
    parser.add_argument("--rst", type=Path)
    arguments = parser.parse_args()

    faults = []
    rows = []
    compared = 0
    largest = 0.0
    for run in arguments.runs.split():
        corner, mode = run.split("_")
        if corner not in CHECKS or mode not in ("func", "shift"):
            faults.append(f"unknown run {run}")
            continue
        signoff = read_slacks(arguments.signoff / f"{run}.csv", faults)
        model = read_slacks(arguments.model / f"{run}.csv", faults)
        if not signoff or not model:
            continue
        groups = {}
        for check in CHECKS[corner]:
            ports = sorted({port for port, kind in signoff if kind == check} | {port for port, kind in model if kind == check})
            for port in ports:
                key = (port, check)
                if key not in model:
                    faults.append(f"{run} {port} {check}: timed by sign-off ({signoff[key]:.4f} ns), not by the model")
                    continue
                if key not in signoff:
                    faults.append(f"{run} {port} {check}: timed by the model ({model[key]:.4f} ns), not by sign-off")
                    continue
                difference = model[key] - signoff[key]
                compared += 1
                largest = max(largest, abs(difference))
                if abs(difference) > arguments.tolerance:
                    faults.append(f"{run} {port} {check}: model {model[key]:.4f} ns against sign-off {signoff[key]:.4f} ns, "
                                  f"{difference * 1000:+.1f} ps beyond {arguments.tolerance * 1000:.1f} ps")
                group = groups.setdefault((port_group(port), check), [None, None, 0.0])
                group[0] = signoff[key] if group[0] is None else min(group[0], signoff[key])
                group[1] = model[key] if group[1] is None else min(group[1], model[key])
                group[2] = max(group[2], difference, key=abs)
        for (name, check), (worst_signoff, worst_model, port_difference) in sorted(groups.items()):
            rows.append([name, corner, mode, check, f"{worst_signoff:.4f}", f"{worst_model:.4f}",
                         f"{worst_model - worst_signoff:+.4f}", f"{port_difference:+.4f}"])

    header = ["ports", "corner", "mode", "check", "signoff_ns", "model_ns", "difference_ns", "largest_port_difference_ns"]
    if arguments.csv:
        with arguments.csv.open("w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(header)
            writer.writerows(rows)
    if arguments.rst:
        titles = ["Ports", "Corner", "Mode", "Check", "Sign-off (ns)", "Model (ns)", "Difference (ns)", "Largest at one port (ns)"]
        lines = [".. list-table:: Bank ports, worst slack by sign-off and by the bank's views (r17)", "   :header-rows: 1", ""]
        for row in [titles] + rows:
            lines.append(f"   * - {row[0] if row is titles else '``' + row[0] + '``'}")
            lines.extend(f"     - {cell}" for cell in row[1:])
        arguments.rst.write_text("\n".join(lines) + "\n")

    for fault in faults:
        print(f"FAIL: {fault}")
    if not compared and not faults:
        print("FAIL: no port compared")
        return 1
    print(f"bank ports: {compared} port checks compared over {arguments.runs}, largest difference "
          f"{largest * 1000:.1f} ps against a tolerance of {arguments.tolerance * 1000:.1f} ps")
    return 1 if faults or not compared else 0


if __name__ == "__main__":
    sys.exit(main())
