import re
import sys

COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_driving_cell",
    "set_input_transition", "set_load", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_sense", "set_logic_zero", "set_logic_one", "set_operating_conditions",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "list", "all_inputs", "all_outputs", "all_clocks", "all_registers",
}
# Words that can only come from Tcl rather than from the timer.
FORBIDDEN = [
    (re.compile(r"\bsource\b"), "source"),
    (re.compile(r"\bproc\b"), "proc"),
    (re.compile(r"::env|\benv\("), "an environment lookup"),
    (re.compile(r"\$"), "a variable"),
    (re.compile(r"\[\s*expr\b"), "an expression"),
]
PATH = re.compile(r"(?:^|[\s{\[\"'])(?:/|~/|\./|\.\./)[\w.\-]|\.(?:tcl|sdc|lib|lef|def|odb|spef|json|toml|gz)\b")


# Braced words hold object names, which may contain '$' (for example
# 'beat_store[27]$_DFF_P_'), so they are looked at only for file paths.
def outside_braces(text):
    kept = []
    depth = 0
    for character in text:
        if character == "{":
            depth += 1
            kept.append(" ")
        elif character == "}":
            depth -= 1
            kept.append(" ")
        elif depth == 0:
            kept.append(character)
    return "".join(kept), depth


def check(path):
    faults = []
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        return [f"cannot read: {error}"], {}
    commands = {}
    logical = []
    start = None
    pending = ""
    for number, physical in enumerate(text.split("\n"), 1):
        start = start or number
        if physical.endswith("\\"):
            pending += physical[:-1] + " "
            continue
        logical.append((start, pending + physical))
        start = None
        pending = ""
    for number, line in logical:
        if not line.strip():
            continue
        bare, depth = outside_braces(line)
        if depth != 0:
            faults.append(f"line {number}: unbalanced braces")
        for pattern, name in FORBIDDEN:
            if pattern.search(bare):
                faults.append(f"line {number}: {name}: {line.strip()[:100]}")
        if PATH.search(line):
            faults.append(f"line {number}: a file path: {line.strip()[:100]}")
        if line.lstrip().startswith("#"):
            continue
        command = line.split()[0]
        if command not in COMMANDS:
            faults.append(f"line {number}: {command} is not a constraint command")
        commands[command] = commands.get(command, 0) + 1
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in QUERIES:
                faults.append(f"line {number}: [{query} is not an object query")
    for needed in ("set_units", "current_design", "create_clock"):
        if needed not in commands:
            faults.append(f"no {needed}")
    return faults, commands


status = 0
if len(sys.argv) < 2:
    print("FAIL: no SDC named")
    sys.exit(1)
for path in sys.argv[1:]:
    faults, commands = check(path)
    if faults:
        status = 1
        print(f"FAIL: {path}")
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
    else:
        print(f"resolved sdc text: {path}, {sum(commands.values())} commands, plain")
sys.exit(status)
