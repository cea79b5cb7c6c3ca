#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import traceback

# CELL CLASSES
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf",
           "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NOT_", "$_BUF_", "$_NAND_", "$_NOR_",
           "$_ANDNOT_", "$_ORNOT_"}
WHOLE = {"$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor",
         "$reduce_xnor", "$reduce_bool", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
         "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$neg",
         "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$bmux", "$demux", "$lut", "$sop",
         "$alu", "$lcu", "$macc", "$fa", "$bweqx", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_",
         "$_AOI4_", "$_OAI4_"}
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}
IGNORED = {"$scopeinfo"}

# Clock gates: clock pin, enable pins, gated clock
GATES = {
    "mar_clock_gate": ("clk", ("enable", "test_enable"), "gated_clk"),
    "sg13g2_lgcp_1": ("CLK", ("GATE",), "GCLK"),
    "sg13g2_slgcp_1": ("CLK", ("GATE", "SCE"), "GCLK"),
}

# Macros: clock pin and the pin whose reset clears the outputs. The SRAM
# macros have no reset, so their outputs clear with nothing. The partition is
# counted as cleared by its rst_n on every output, which can only add sources.
MACROS = {
    "RM_IHPSG13_": ("A_CLK", None),
    "mar_despreader": ("clk", "rst_n"),
}

STD_FLOP = re.compile(r"^sg13g2_(s?df|dl[hl])")

# The first stage of a two-stage synchronizer in a flat netlist, where the
# instance path is part of the net's name
SYNC_STAGE1 = re.compile(r"(^|[./])u_\w+_sync[./]stage1$")


class Undecided(Exception):
    pass


def base_type(name):
    return name.split("$", 1)[0] if not name.startswith("$") else name


def macro_of(kind):
    for prefix, pins in MACROS.items():
        if kind.startswith(prefix):
            return pins
    return None


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    return int(value, 2) if set(value) <= {"0", "1"} else default


class Design:
    def __init__(self, module, domains, functions=None):
        self.module = module
        self.functions = functions or {}
        self.domains = domains                      # clock port -> reset port
        self.clock_of_reset = {reset: clock for clock, reset in domains.items()}
        self.cells = {name: cell for name, cell in module["cells"].items()
                      if cell["type"] not in IGNORED}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.port_of_bit = {}
        self.names = collections.defaultdict(list)
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input" and isinstance(bit, int):
                    self.port_of_bit[bit] = name
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, index, len(net["bits"])))
        for name, cell in self.cells.items():
            directions = self.directions(name, cell)
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        self.forward = {}
        self.backward = {}
        self.constants = {}
        self.fold_constants()
        for name, cell in self.cells.items():
            if self.kind(name) == "comb":
                self.dependencies(name, cell)
        self.reset_memo = {}
        self.clock_memo = {}

    # CLASSIFICATION
    def directions(self, name, cell):
        directions = cell.get("port_directions")
        if not directions or set(directions) != set(cell["connections"]):
            raise Undecided(f"cell {name} of type {cell['type']} has no pin directions")
        return directions

    def kind(self, name):
        kind = self.cells[name]["type"]
        if kind in FLOPS or STD_FLOP.match(kind):
            return "flop"
        if base_type(kind) in GATES:
            return "gate"
        if macro_of(kind):
            return "macro"
        if kind in BITWISE or kind in WHOLE or kind in ("$mux", "$pmux", "$bwmux") or kind.startswith("sg13g2_"):
            return "comb"
        raise Undecided(f"cell {name} has unknown type {kind}")

    def dependencies(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        directions = cell["port_directions"]
        pairs = []
        if kind in BITWISE:
            outputs = pins["Y"]
            inputs = [pin for pin in pins if directions[pin] == "input"]
            for index, bit in enumerate(outputs):
                sources = []
                for pin in inputs:
                    bits = pins[pin]
                    signed = parameter(cell, pin + "_SIGNED")
                    if index < len(bits):
                        sources.append(bits[index])
                    elif signed and bits:
                        sources.append(bits[-1])
                pairs.append((bit, sources))
        elif kind in ("$mux", "$bwmux"):
            select = pins["S"]
            for index, bit in enumerate(pins["Y"]):
                chosen = [select[index]] if kind == "$bwmux" else select
                pairs.append((bit, [pins["A"][index], pins["B"][index]] + chosen))
        elif kind == "$pmux":
            width = len(pins["Y"])
            for index, bit in enumerate(pins["Y"]):
                cases = pins["B"][index::width]
                pairs.append((bit, [pins["A"][index]] + cases + pins["S"]))
        elif self.cell_function(cell) is not None:
            for pin, (constant, matter) in self.cell_function(cell).items():
                if constant is None:
                    pairs.append((pins[pin][0], [pins[name][0] for name in matter]))
        else:
            inputs = [bit for pin, bits in pins.items() if directions[pin] == "input" for bit in bits]
            for pin, bits in pins.items():
                if directions[pin] == "output":
                    for bit in bits:
                        pairs.append((bit, inputs))
        for bit, sources in pairs:
            if not isinstance(bit, int):
                continue
            sources = [source for source in sources if isinstance(source, int)]
            self.backward[bit] = (name, sources)
            for source in sources:
                self.forward.setdefault(source, []).append((bit, name))

    def constant(self, bit):
        if not isinstance(bit, int):
            return bit
        return self.constants.get(bit)

    # LIBRARY CELLS
    # Yosys folds no constant through a library cell, so the tied test inputs
    # are carried through the gates here with the cells' Liberty functions,
    # and an input counts only where some value of the others lets it change
    # the output.
    def cell_function(self, cell):
        """Output values and the inputs that matter, or None without functions."""
        functions = self.functions.get(cell["type"])
        if not functions:
            return None
        pins = cell["connections"]
        result = {}
        for pin, (expression, inputs) in functions.items():
            if pin not in pins or any(name not in pins for name in inputs):
                return None
            fixed = {name: int(self.constant(pins[name][0])) for name in inputs
                     if self.constant(pins[name][0]) in ("0", "1")}
            live = [name for name in inputs if name not in fixed]
            values = {}
            for code in range(1 << len(live)):
                values_in = dict(fixed)
                values_in.update({name: (code >> i) & 1 for i, name in enumerate(live)})
                values[code] = int(bool(eval(expression, {}, values_in)))
            matter = [name for i, name in enumerate(live)
                      if any(values[code] != values[code ^ (1 << i)] for code in values)]
            constant = str(values[0]) if not matter else None
            result[pin] = (constant, matter)
        return result

    def fold_constants(self):
        changed = True
        while changed:
            changed = False
            for cell in self.cells.values():
                function = self.cell_function(cell) if cell["type"].startswith("sg13g2_") else None
                for pin, (constant, _) in (function or {}).items():
                    bit = cell["connections"][pin][0]
                    if constant is not None and isinstance(bit, int) and bit not in self.constants:
                        self.constants[bit] = constant
                        changed = True

    # FLOP PINS
    def flop_pins(self, name):
        """Clock pin, data pins and asynchronous pins (pin, active level) of a flop."""
        cell = self.cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        if kind.startswith("sg13g2_"):
            clock = next(pin for pin in ("CLK", "GATE", "GATE_N") if pin in pins)
            data = [pin for pin in pins if pin in ("D", "SCD", "SCE")]
            if "SCE" in pins and self.constant(pins["SCE"][0]) == "0":
                data = ["D"]
            asynchronous = [(pin, "0") for pin in ("RESET_B", "SET_B") if pin in pins]
            return clock, data, asynchronous
        clock = "EN" if "latch" in kind else "CLK"
        data = [pin for pin in ("D", "SRST", "CE") if pin in pins]
        if kind in ("$dffe", "$adffe", "$aldffe", "$dffsre", "$sdffe", "$sdffce"):
            data.append("EN")
        asynchronous = []
        if kind in ("$adff", "$adffe", "$adlatch"):
            asynchronous.append(("ARST", "1" if parameter(cell, "ARST_POLARITY", 1) else "0"))
        if kind in ("$aldff", "$aldffe"):
            asynchronous.append(("ALOAD", "1" if parameter(cell, "ALOAD_POLARITY", 1) else "0"))
            if any(isinstance(bit, int) for bit in pins["AD"]):
                raise Undecided(f"flop {name} loads data asynchronously")
        if kind in ("$dffsr", "$dffsre", "$dlatchsr"):
            asynchronous.append(("SET", "1" if parameter(cell, "SET_POLARITY", 1) else "0"))
            asynchronous.append(("CLR", "1" if parameter(cell, "CLR_POLARITY", 1) else "0"))
        return clock, data, asynchronous

    def flop_resets(self, name, index):
        """Reset roots that clear bit index of flop name asynchronously."""
        cell = self.cells[name]
        _, _, asynchronous = self.flop_pins(name)
        roots = set()
        for pin, active in asynchronous:
            bits = cell["connections"][pin]
            bit = bits[index] if len(bits) > 1 else bits[0]
            level = self.constant(bit)
            if level is not None:
                if level == active or level not in ("0", "1"):
                    raise Undecided(f"flop {self.flop_name(name, index)} has {pin} tied to {level}")
                continue
            roots |= self.reset_roots(bit, f"{pin} of {self.flop_name(name, index)}")
        return roots

    # NAMES
    def bit_name(self, bit, preferred=None):
        candidates = self.names.get(bit, [])
        if not candidates:
            return f"<net {bit}>"
        chosen = None
        if preferred:
            chosen = next((c for c in candidates if c[0] == preferred), None)
        if chosen is None:
            chosen = min(candidates, key=lambda c: (-c[0].count("."), len(c[0])))
        name, index, width = chosen
        return name if width == 1 else f"{name}[{index}]"

    def flop_name(self, name, index):
        cell = self.cells[name]
        if cell["type"].startswith("sg13g2_"):
            return re.sub(r"\$_\w+_$", "", name)
        cleaned = name.replace("$flatten", "").replace("\\", "").replace("$driver$", "")
        return self.bit_name(cell["connections"]["Q"][index], cleaned)

    def endpoint_name(self, endpoint):
        name, pin, index = endpoint
        kind = self.kind(name)
        width = len(self.cells[name]["connections"][pin])
        suffix = f"[{index}]" if width > 1 else ""
        if kind == "flop" and self.cells[name]["type"].startswith("sg13g2_"):
            return f"{self.flop_name(name, 0)} {pin}"
        if kind == "flop":
            q_width = len(self.cells[name]["connections"]["Q"])
            owner = self.flop_name(name, index if q_width > 1 and width > 1 else 0)
            if q_width > 1 and width == 1:
                owner = re.sub(r"\[\d+\]$", "", owner)
            return f"{owner} {pin}"
        return f"{name} {pin}{suffix}"

    # RESET TRACING
    def reset_roots(self, bit, what):
        if bit in self.reset_memo:
            return self.reset_memo[bit]
        self.reset_memo[bit] = set()
        if bit in self.port_of_bit:
            port = self.port_of_bit[bit]
            if port not in self.clock_of_reset:
                raise Undecided(f"{what} traces to input {port}, which is no domain reset")
            roots = {port}
        elif bit not in self.driver:
            raise Undecided(f"{what} traces to undriven net {self.bit_name(bit)}")
        else:
            name, pin, index = self.driver[bit]
            kind = self.kind(name)
            if kind == "comb":
                roots = set()
                for source in self.backward[bit][1]:
                    if self.constant(source) is None:
                        roots |= self.reset_roots(source, what)
            elif kind == "flop":
                roots = self.flop_resets(name, index)
                if not roots:
                    raise Undecided(f"{what} traces to flop {self.flop_name(name, index)}, "
                                    "which no reset pin clears")
            else:
                raise Undecided(f"{what} traces to {pin} of {name} ({self.cells[name]['type']})")
        if not roots:
            raise Undecided(f"{what} traces to no reset pin")
        self.reset_memo[bit] = roots
        return roots

    # CLOCK TRACING
    def clock_root(self, bit, what):
        if not isinstance(bit, int) or self.constant(bit) is not None:
            raise Undecided(f"{what} has a constant clock")
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        if bit in self.port_of_bit:
            port = self.port_of_bit[bit]
            if port not in self.domains:
                raise Undecided(f"{what} is clocked from input {port}, which is no domain clock")
            root = port
        elif bit not in self.driver:
            raise Undecided(f"{what} has an undriven clock")
        else:
            name, pin, index = self.driver[bit]
            kind = self.kind(name)
            cell = self.cells[name]
            if kind == "gate":
                clock_pin = GATES[base_type(cell["type"])][0]
                root = self.clock_root(cell["connections"][clock_pin][0], what)
            elif kind == "comb":
                sources = [s for s in self.backward[bit][1] if self.constant(s) is None]
                if len(sources) != 1:
                    raise Undecided(f"{what} is clocked through {name} with {len(sources)} live inputs")
                root = self.clock_root(sources[0], what)
            elif kind == "flop":
                raise Undecided(f"{what} is clocked from flop {self.flop_name(name, index)}")
            else:
                raise Undecided(f"{what} is clocked from {pin} of {name} ({cell['type']})")
        self.clock_memo[bit] = root
        return root

    # INVENTORY
    def inventory(self):
        """Sources (Q bit, flop name, roots) and endpoints by bit."""
        sources = []
        endpoints = {}
        owner_roots = {}
        stage1 = set()
        for name, cell in self.cells.items():
            kind = self.kind(name)
            pins = cell["connections"]
            if kind == "flop":
                clock, data, _ = self.flop_pins(name)
                domain = self.clock_root(pins[clock][0], f"flop {self.flop_name(name, 0)}")
                width = len(pins["Q"])
                outputs = [pin for pin, direction in cell["port_directions"].items() if direction == "output"]
                for index in range(width):
                    roots = self.flop_resets(name, index)
                    owner_roots[(name, index)] = roots
                    for pin in outputs:
                        if roots and isinstance(pins[pin][index], int):
                            sources.append((pins[pin][index], self.flop_name(name, index), roots))
                    if self.first_stage(name, index):
                        stage1.add((name, index))
                for pin in data:
                    for index, bit in enumerate(pins[pin]):
                        if isinstance(bit, int):
                            owner = index if len(pins[pin]) == width else None
                            endpoints.setdefault(bit, []).append(((name, pin, index), domain, owner))
            elif kind == "gate":
                clock, enables, _ = GATES[base_type(cell["type"])]
                domain = self.clock_root(pins[clock][0], f"clock gate {name}")
                for pin in enables:
                    for index, bit in enumerate(pins.get(pin, [])):
                        if isinstance(bit, int):
                            endpoints.setdefault(bit, []).append(((name, pin, index), domain, None))
            elif kind == "macro":
                clock, reset = macro_of(cell["type"])
                if clock not in pins:
                    raise Undecided(f"macro {name} has no clock pin {clock}")
                domain = self.clock_root(pins[clock][0], f"macro {name}")
                directions = cell["port_directions"]
                roots = set()
                if reset:
                    roots = self.reset_roots(pins[reset][0], f"{reset} of macro {name}")
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, int) or self.constant(bit) is not None:
                            continue
                        if directions[pin] == "output" and roots:
                            sources.append((bit, f"{name} {pin}" + (f"[{index}]" if len(bits) > 1 else ""), roots))
                        elif directions[pin] == "input" and pin != clock and pin != reset:
                            endpoints.setdefault(bit, []).append(((name, pin, index), domain, None))
        return sources, endpoints, owner_roots, stage1

    def first_stage(self, name, index):
        """A flop marked as the first stage of a mar_sync whose output goes only
        to the data input of one flop on the same clock."""
        cell = self.cells[name]
        q = cell["connections"]["Q"][index]
        q_n = cell["connections"].get("Q_N", [None])[0]
        marked = any(self.module["netnames"][net].get("attributes", {}).get("crossing_stage1")
                     or SYNC_STAGE1.search(net)
                     for net, _, _ in self.names.get(q, []))
        if not marked:
            return False
        loads = [(load, pin, index) for load, pin, index in self.loads.get(q, []) + self.loads.get(q_n, [])
                 if not self.shift_only(load, pin)]
        if len(loads) != 1:
            return False
        load, pin, _ = loads[0]
        if self.kind(load) != "flop" or pin != "D":
            return False
        clock = self.flop_pins(name)[0]
        load_clock = self.flop_pins(load)[0]
        return (self.clock_root(cell["connections"][clock][0], name)
                == self.clock_root(self.cells[load]["connections"][load_clock][0], load))

    def shift_only(self, name, pin):
        """A load that reaches nothing but scan data inputs whose scan enable is
        tied off, such as the next flop of a chain behind its hold buffers."""
        cell = self.cells[name]
        if self.kind(name) == "flop":
            return pin == "SCD" and self.constant(cell["connections"].get("SCE", [None])[0]) == "0"
        if not cell["type"].startswith("sg13g2_") or self.kind(name) != "comb":
            return False
        outputs = [bit for output, direction in cell["port_directions"].items() if direction == "output"
                   for bit in cell["connections"][output]]
        return all(self.shift_only(load, load_pin) for bit in outputs for load, load_pin, _ in self.loads.get(bit, []))

    # CROSSINGS
    def check(self):
        sources, endpoints, owner_roots, stage1 = self.inventory()
        if not sources or not endpoints:
            raise Undecided("the design has no reset-cleared flop or no endpoint")
        for reset in self.clock_of_reset:
            if not any(reset in roots for _, _, roots in sources):
                raise Undecided(f"reset {reset} clears no flop")

        violations = []
        for reset, domain in self.clock_of_reset.items():
            seeds = {bit: label for bit, label, roots in sources if reset in roots}
            reached = set(seeds)
            queue = collections.deque(seeds)
            while queue:
                bit = queue.popleft()
                for output, _ in self.forward.get(bit, []):
                    if output not in reached:
                        reached.add(output)
                        queue.append(output)
            for bit in sorted(reached):
                for endpoint, clock, owner in endpoints.get(bit, []):
                    name, pin, index = endpoint
                    if clock == domain:
                        continue
                    if self.kind(name) == "flop":
                        if pin == "D" and (name, index) in stage1:
                            continue
                        bits = [owner] if owner is not None else range(len(self.cells[name]["connections"]["Q"]))
                        if all(reset in owner_roots[(name, b)] for b in bits):
                            continue
                    label = self.endpoint_name(endpoint)
                    for source, path in self.cone(bit, seeds, reached):
                        violations.append((seeds[source], reset, label, clock, f"{path} -> {label}"))
        return sources, endpoints, sorted(violations)

    def cone(self, bit, seeds, reached):
        """Every seed in the combinational fan-in of bit, with one path each."""
        toward = {bit: None}
        queue = collections.deque([bit])
        found = []
        while queue:
            current = queue.popleft()
            if current in seeds:
                found.append(current)
                continue
            if current not in self.backward:
                continue
            cell, inputs = self.backward[current]
            for source in inputs:
                if source in reached and source not in toward:
                    toward[source] = (current, cell)
                    queue.append(source)
        result = []
        for source in found:
            steps = [seeds[source]]
            current = source
            while toward[current] is not None:
                current, cell = toward[current]
                step = f"[{self.cells[cell]['type']}]"
                if current in self.names and toward[current] is not None:
                    step += " " + self.bit_name(current)
                steps.append(step)
            result.append((source, " -> ".join(steps)))
        return result


# YOSYS READING
def run_yosys(lines, folder):
    script = os.path.join(folder, "crossing.ys")
    log = os.path.join(folder, "yosys.log")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        raise Undecided(f"yosys failed, see {log}")


def tie_lines(top, ties):
    # Flattening leaves the tied port wired to the ports of the instances below
    # it, and opt_clean merges those first so that the constant reaches them.
    lines = ["opt_clean", f"cd {top}"]
    for port, level in ties:
        lines += [f"delete -port w:{port}", f"connect -set {port} 1'b{level}"]
    return lines + ["cd", "opt_expr", "opt_clean"]


def read_description(args):
    """Top, RTL files and macros from the design description and the options."""
    files = [os.path.abspath(path) for path in args.files]
    top = args.top
    macros = []
    if args.design:
        with open(args.design) as handle:
            design = json.load(handle)
        top = top or design["top"]
        for path in design["files"]:
            if args.rtl and path.startswith("rtl/"):
                path = os.path.join(args.rtl, path[len("rtl/"):])
            files.append(os.path.abspath(path))
        macros = design.get("macros", [])
    return top, files, macros


def read_rtl(args, folder):
    top, files, macros = read_description(args)
    if not files or not top:
        raise Undecided("no RTL files or no top")
    lines = [f"read_liberty -lib {library}" for library in libraries(args, macros)]
    blackboxes = " ".join(f"--blackboxed-module {macro}" for macro in macros if not macro.startswith("RM_"))
    lines += [
        f"read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top {top} {blackboxes} "
        + " ".join(files),
        "setattr -unset init",
        f"hierarchy -top {top}",
        "setattr -set crossing_stage1 1 mar_sync*/w:stage1",
        "setattr -mod -set keep_hierarchy 1 mar_clock_gate*",
        "proc",
        "memory",
        "flatten",
    ]
    lines += tie_lines(top, args.tie)
    lines.append(f"write_json {folder}/crossing.json")
    run_yosys(lines, folder)
    return top


def read_netlist(args, folder):
    top, _, macros = read_description(args)
    if not top:
        raise Undecided("a netlist needs a top")
    lines = [f"read_liberty -lib {library}" for library in libraries(args, macros)]
    lines += [
        f"read_verilog -defer {os.path.abspath(args.netlist)}",
        f"hierarchy -top {top}",
        "setattr -set crossing_stage1 1 mar_sync*/w:stage1",
        "setattr -mod -unset keep_hierarchy",
        "flatten",
    ]
    lines += tie_lines(top, args.tie)
    lines.append(f"write_json {folder}/crossing.json")
    run_yosys(lines, folder)
    return top


def liberty_functions(path):
    """Output functions of the library's cells as Python expressions with their inputs."""
    functions = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1)
                if not re.fullmatch(r"[\w\s!*+^()]+", text):
                    raise Undecided(f"function {text} of {cell}/{pin} is not understood")
                inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
                expression = (text.replace("!", " not ").replace("*", " and ")
                              .replace("+", " or ").replace("^", " != ")).strip()
                functions.setdefault(cell, {})[pin] = (compile(expression, text, "eval"), inputs)
    return functions


def libraries(args, macros):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    found = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    for macro in macros:
        if macro.startswith("RM_"):
            found.append(os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib"))
    found += args.liberty
    for library in found:
        if not os.path.isfile(library):
            raise Undecided(f"no Liberty file {library}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Reset-domain crossing check of one top, from RTL or gate netlist")
    parser.add_argument("--design", help="design description whose files are read")
    parser.add_argument("--rtl", help="folder that replaces rtl/ in the design's file list")
    parser.add_argument("--files", nargs="*", default=[], help="RTL files read in this order")
    parser.add_argument("--netlist", help="gate netlist, read instead of RTL")
    parser.add_argument("--liberty", action="append", default=[], help="further Liberty file for pin directions")
    parser.add_argument("--top")
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK=RESET", required=True)
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=LEVEL")
    parser.add_argument("--out", required=True, help="folder for the Yosys script, log and JSON")
    args = parser.parse_args()
    domains = dict(item.split("=", 1) for item in args.domain)
    args.tie = [tuple(item.split("=", 1)) for item in args.tie]

    try:
        os.makedirs(args.out, exist_ok=True)
        top = read_netlist(args, args.out) if args.netlist else read_rtl(args, args.out)
        with open(os.path.join(args.out, "crossing.json")) as handle:
            netlist = json.load(handle)
        module = netlist["modules"].get(top)
        if module is None or not module["cells"]:
            raise Undecided(f"top {top} is empty or missing")
        for port, level in args.tie:
            net = module["netnames"].get(port)
            if net is None or net["bits"] != [level] * len(net["bits"]) or port in module["ports"]:
                raise Undecided(f"input {port} is not tied to {level}")
        for clock, reset in domains.items():
            for port in (clock, reset):
                if module["ports"].get(port, {}).get("direction") != "input":
                    raise Undecided(f"top {top} has no input {port}")
        design = Design(module, domains, liberty_functions(libraries(args, [])[0]))
        sources, endpoints, violations = design.check()
    except Undecided as error:
        print(f"reset-crossing: UNDECIDED: {error}")
        return 2

    for source, reset, endpoint, clock, path in violations:
        print(f"VIOLATION source {source} reset {reset} endpoint {endpoint} clock {clock}")
        print(f"  path {path}")
    endpoint_count = sum(len(entries) for entries in endpoints.values())
    print(f"reset-crossing: {top}: {len(sources)} source bits, {endpoint_count} endpoint bits examined, "
          f"{len(violations)} violations")
    return 1 if violations else 0


if __name__ == "__main__":
    # A crash must not read as a list of violations.
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("reset-crossing: UNDECIDED: the check crashed")
        sys.exit(2)
