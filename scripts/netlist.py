"""Kit Liberty and gate-level netlists for the project's own checks."""

import glob
import gzip
import json
import os
import re
import shutil
import subprocess
from dataclasses import dataclass, field
from itertools import product


class CheckError(Exception):
    """A check that cannot run or finds a fault."""


# Kit Liberty

def kit_libraries(flow_home=None):
    """Typical-corner Liberty of every standard-cell flavour, and the kit's macros."""
    flow_home = flow_home or os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    cells = sorted(path for path in glob.glob(os.path.join(folder, "asap7sc7p5t_*_TT_nldm_*"))
                   if "FAKE" not in path)
    macros = sorted(glob.glob(os.path.join(folder, "fake*.lib")))
    if len(cells) < 20 or not macros:
        raise CheckError(f"kit Liberty not found under {folder}")
    return cells + macros


@dataclass
class Pin:
    direction: str
    function: str = ""
    clock: bool = False
    attributes: dict = field(default_factory=dict)


@dataclass
class Cell:
    name: str
    pins: dict = field(default_factory=dict)
    groups: dict = field(default_factory=dict)
    attributes: dict = field(default_factory=dict)

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "output"]

    def sequential(self):
        return any(kind in self.groups for kind in ("ff", "latch", "statetable"))


TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*)')

# Only lines that open or close a group or hold an attribute that the checks read.
# The timing tables are most of the text and are dropped before the groups are walked.
KEPT_LINES = re.compile(r"^[^\n]*(?:[{}]|\b(?:direction|function|clock\w*|next_state|clear|preset|enable|data_in)\s*:)[^\n]*$",
                        re.M)


def read_liberty(paths):
    """Cells with their signal pins, directions, functions and state groups."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = "\n".join(KEPT_LINES.findall(source.read()))
        stack = []
        for match in TOKEN.finditer(text):
            group, argument, closing, key, value = match.groups()
            if group:
                stack.append((group, argument.strip().strip('"'), {}))
                continue
            if closing:
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                kind, name, attributes = stack.pop()
                parent = stack[-1] if stack else None
                if kind == "cell":
                    cells[name] = Cell(name, attributes.pop("_pins", {}), attributes.pop("_groups", {}), attributes)
                elif kind in ("pin", "bus") and parent and parent[0] == "cell":
                    direction = attributes.get("direction", "")
                    if direction in ("input", "output", "inout"):
                        parent[2].setdefault("_pins", {})[name] = Pin(
                            direction, attributes.get("function", "").strip('"'),
                            attributes.get("clock", "") == "true", attributes)
                elif kind in ("ff", "latch", "statetable") and parent and parent[0] == "cell":
                    attributes["_variables"] = [part.strip().strip('"') for part in name.split(",")]
                    parent[2].setdefault("_groups", {})[kind] = attributes
                continue
            if stack:
                stack[-1][2][key] = value.strip().rstrip(";").strip()
    return cells


# Liberty boolean functions

def parse_function(text):
    """Liberty function to a nested tuple: ('or'|'and'|'xor', a, b), ('not', a), ('var', name), ('const', v)."""
    tokens = re.findall(r"\w+|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def conjunction():
        node = unary()
        while peek() in ("*", "&") or (peek() is not None and (peek() == "!" or peek() == "(" or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise CheckError(f"cannot read the function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token and re.match(r"\w+$", token):
            return ("var", token)
        raise CheckError(f"cannot read the function {text!r}")

    node = disjunction()
    if position != len(tokens):
        raise CheckError(f"cannot read the function {text!r}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values[node[1]]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


def verilog(node):
    kind = node[0]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "var":
        return node[1]
    if kind == "not":
        return f"!({verilog(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(node[1])} {operator} {verilog(node[2])})"


def single_input_kind(cell):
    """'buffer' or 'inverter' for a one-input, one-output combinational cell, else None."""
    if cell.sequential() or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    function = cell.pins[cell.outputs()[0]].function
    if not function:
        return None
    node = parse_function(function)
    source = cell.inputs()[0]
    table = [evaluate(node, {source: value}) for value in (0, 1)]
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table))


def truth_table(cell, output):
    node = parse_function(cell.pins[output].function)
    names = sorted(variables(node))
    return names, {bits: evaluate(node, dict(zip(names, bits))) for bits in product((0, 1), repeat=len(names))}


# Cell models from Liberty

def write_models(cells, names, path, physical=()):
    """Zero-delay Verilog models of the named kit cells, derived from their Liberty."""
    lines = ["// Zero-delay models derived from the kit's Liberty", "`timescale 1ns / 1ps", ""]

    # Taps, fill and decap have no signal pins
    for name in sorted(physical):
        lines += [f"module {name};", "endmodule", ""]
    for name in sorted(names):
        cell = cells[name]
        ports = cell.inputs() + cell.outputs()
        lines.append(f"module {name} ({', '.join(ports)});")
        for pin in cell.inputs():
            lines.append(f"  input {pin};")
        for pin in cell.outputs():
            lines.append(f"  output {pin};")

        if cell.attributes.get("clock_gating_integrated_cell") == "latch_posedge_precontrol":
            clock = [p for p, pin in cell.pins.items() if pin.attributes.get("clock_gate_clock_pin") == "true"]
            enable = [p for p, pin in cell.pins.items() if pin.attributes.get("clock_gate_enable_pin") == "true"]
            test = [p for p, pin in cell.pins.items() if pin.attributes.get("clock_gate_test_pin") == "true"]
            gated = [p for p, pin in cell.pins.items() if pin.attributes.get("clock_gate_out_pin") == "true"]
            if len(clock) != 1 or len(enable) != 1 or len(gated) != 1 or len(test) > 1:
                raise CheckError(f"{name}: clock gate pins not understood")
            open_term = f"{enable[0]} | {test[0]}" if test else enable[0]
            lines += ["  reg open;", f"  always @* if (!{clock[0]}) open <= {open_term};",
                      f"  assign {gated[0]} = {clock[0]} & open;"]
        elif "ff" in cell.groups:
            group = cell.groups["ff"]
            state, inverse = (group["_variables"] + [""])[:2]
            clocked = parse_function(group["clocked_on"].strip('"'))
            if clocked[0] == "var":
                edge, clock = "posedge", clocked[1]
            elif clocked[0] == "not" and clocked[1][0] == "var":
                edge, clock = "negedge", clocked[1][1]
            else:
                raise CheckError(f"{name}: clocked_on {group['clocked_on']} not understood")
            lines += [f"  reg {state};", f"  wire {inverse or state + '_n'} = !{state};"]
            sensitivity = [f"{edge} {clock}"]
            body = f"{state} <= {verilog(parse_function(group['next_state'].strip(chr(34))))};"
            for kind, value in (("preset", "1'b1"), ("clear", "1'b0")):
                if kind in group:
                    lines.append(f"  wire {kind}_active = {verilog(parse_function(group[kind].strip(chr(34))))};")
                    sensitivity.append(f"posedge {kind}_active")
                    body = f"if ({kind}_active) {state} <= {value}; else {body}"
            lines.append(f"  always @({' or '.join(sensitivity)}) {body}")
            for pin in cell.outputs():
                lines.append(f"  assign {pin} = {verilog(parse_function(cell.pins[pin].function))};")
        elif "latch" in cell.groups:
            group = cell.groups["latch"]
            state, inverse = (group["_variables"] + [""])[:2]
            enable = verilog(parse_function(group["enable"].strip('"')))
            data = verilog(parse_function(group["data_in"].strip('"')))
            lines += [f"  reg {state};", f"  wire {inverse or state + '_n'} = !{state};",
                      f"  always @* if ({enable}) {state} <= {data};"]
            for pin in cell.outputs():
                lines.append(f"  assign {pin} = {verilog(parse_function(cell.pins[pin].function))};")
        elif cell.sequential():
            raise CheckError(f"{name}: no model for its state table")
        else:
            for pin in cell.outputs():
                if not cell.pins[pin].function:
                    raise CheckError(f"{name}: output {pin} has no function")
                lines.append(f"  assign {pin} = {verilog(parse_function(cell.pins[pin].function))};")
        lines += ["endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


# Netlists

@dataclass
class Instance:
    path: str
    type: str
    pins: dict
    directions: dict
    ancestors: list


class Design:
    """A netlist flattened to leaf cells, with drivers and loads of every bit."""

    def __init__(self, data, top):
        self.modules = data["modules"]
        if top not in self.modules:
            raise CheckError(f"no module {top} in the netlist")
        self.top = top
        self.instances = []
        self.blocks = {}
        self.physical = set()
        self.ports = {}
        self.next_bit = 0
        top_module = self.modules[top]
        mapping = {}
        for name, port in top_module["ports"].items():
            self.ports[name] = (port["direction"], [self.bit(mapping, bit) for bit in port["bits"]])
        self.expand(top, "", mapping, [])

        self.drivers = {}
        self.loads = {}
        for name, (direction, bits) in self.ports.items():
            for index, bit in enumerate(bits):
                if direction == "input":
                    self.drive(bit, ("port", name, index))
                else:
                    self.loads.setdefault(bit, []).append(("port", name, index))
        for number, instance in enumerate(self.instances):
            for pin, bits in instance.pins.items():
                direction = instance.directions.get(pin)
                for index, bit in enumerate(bits):
                    if direction == "output":
                        self.drive(bit, ("cell", number, pin, index))
                    elif direction == "input":
                        self.loads.setdefault(bit, []).append(("cell", number, pin, index))
                    else:
                        raise CheckError(f"{instance.path}: pin {pin} has no direction")

    def bit(self, mapping, bit):
        if isinstance(bit, str):
            return bit
        if bit not in mapping:
            mapping[bit] = self.next_bit
            self.next_bit += 1
        return mapping[bit]

    def drive(self, bit, driver):
        if isinstance(bit, str):
            return
        if bit in self.drivers:
            raise CheckError(f"two drivers on one net: {self.describe(self.drivers[bit])} and {self.describe(driver)}")
        self.drivers[bit] = driver

    def expand(self, module_name, prefix, mapping, ancestors):
        module = self.modules[module_name]
        for name, cell in module["cells"].items():
            path = prefix + name
            child = self.modules.get(cell["type"])
            if child is not None and not child.get("attributes", {}).get("blackbox"):
                child_mapping = {}
                pins = {}
                for port, bits in cell["connections"].items():
                    pins[port] = [self.bit(mapping, bit) for bit in bits]
                    for child_bit, parent_bit in zip(child["ports"][port]["bits"], pins[port]):
                        child_mapping[child_bit] = parent_bit
                self.blocks[path] = (cell["type"], pins)
                self.expand(cell["type"], path + ".", child_mapping, ancestors + [(path, cell["type"])])
                continue
            if not cell["connections"]:
                self.physical.add(cell["type"])
                continue
            pins = {pin: [self.bit(mapping, bit) for bit in bits] for pin, bits in cell["connections"].items()}
            self.instances.append(Instance(path, cell["type"], pins, cell.get("port_directions", {}), ancestors))

    def describe(self, endpoint):
        if endpoint[0] == "port":
            return f"{endpoint[1]}[{endpoint[2]}]"
        instance = self.instances[endpoint[1]]
        return f"{instance.path}/{endpoint[2]}"


def load_netlist(netlist, top, libraries, work):
    """Reads gate-level netlists through Yosys, with the kit cells as black boxes.

    netlist is one file or a list of files, the top's first and then the
    netlists of the blocks that it instantiates, which are flattened into it.
    """
    if shutil.which("yosys") is None:
        raise CheckError("yosys is not on PATH")
    netlists = [netlist] if isinstance(netlist, str) else list(netlist)
    for path in netlists:
        if not os.path.isfile(path):
            raise CheckError(f"missing netlist {path}")
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "read_netlist.ys")
    output = os.path.join(work, "netlist.json")
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty -lib {library}\n")
        for path in netlists:
            out.write(f"read_verilog {path}\n")
        out.write(f"hierarchy -top {top}\nwrite_json {output}\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "read_netlist.log"), "-s", script],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        raise CheckError(f"yosys could not read {', '.join(netlists)}: {(result.stdout + result.stderr).strip()[-2000:]}")
    with open(output) as data:
        return Design(json.load(data), top)


def write_verilog_from_database(database, output, work):
    """Netlist written by OpenROAD from a placed or routed database."""
    if shutil.which("openroad") is None:
        raise CheckError("openroad is not on PATH")
    if not os.path.isfile(database):
        raise CheckError(f"missing database {database}")
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {database}\nwrite_verilog {output}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not os.path.isfile(output):
        raise CheckError(f"openroad could not write a netlist from {database}: {result.stdout[-2000:]}{result.stderr[-2000:]}")
