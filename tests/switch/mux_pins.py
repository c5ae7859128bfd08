#!/usr/bin/env python3
"""Clock mux pins for the mode switch harness"""

import argparse
import re
import sys
from collections import deque


def read_liberty(paths):
    """Pin directions, functions and clock flags of every cell."""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)
                if match and cell is None:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    cell_depth = depth
                elif cell is not None and pin is None:
                    match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
                    # Pins of a cell's test_cell group repeat its own, without their flags.
                    if match and depth == cell_depth + 1:
                        pin = match.group(1)
                        cells[cell][pin] = {"direction": None, "function": None, "clock": False}
                        pin_depth = depth
                elif pin is not None:
                    match = re.match(r'(direction|function|clock)\s*:\s*"?([^";]*)"?\s*;', text)
                    if match and depth == pin_depth + 1:
                        key, value = match.groups()
                        cells[cell][pin][key] = value.strip() == "true" if key == "clock" else value.strip()
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def split_statements(text):
    """Statements of the first module body, comments removed."""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return text.split(";")


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def read_netlist(path, top):
    """Cell instances of a flat structural module: name -> (type, {pin: net})."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, flags=re.S)
    if not match:
        raise SystemExit(f"FAIL mux pins: no module {top} in {path}")
    instances = {}
    aliases = []
    for statement in split_statements(match.group(1)):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("assign "):
            left, _, right = statement[len("assign "):].partition("=")
            aliases.append((left.strip(), right.strip()))
            continue
        found = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement)
        if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "reg", "logic", "supply0",
                                          "supply1", "tri"):
            continue
        kind, name, body = found.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin] = [" ".join(part.split()).rstrip() for part in net_names(net)]
        instances[name] = (kind, pins)
    return instances, aliases


def clean(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


class Graph:
    """Drivers and loads of every net, with directions from Liberty."""

    def __init__(self, instances, aliases, cells):
        self.instances = instances
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            parent[find(clean(left))] = find(clean(right))
        self.find = find
        for name, (kind, pins) in instances.items():
            for pin, nets in pins.items():
                direction = self.direction(kind, pin)
                for net in nets:
                    if re.match(r"\d+'[bh]", net):
                        continue
                    net = find(clean(net))
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((name, pin))

    def direction(self, kind, pin):
        return self.cells.get(kind, {}).get(pin, {}).get("direction")

    def is_clock_pin(self, kind, pin):
        return bool(self.cells.get(kind, {}).get(pin, {}).get("clock"))

    def sequential(self, kind):
        return any(pin["clock"] for pin in self.cells.get(kind, {}).values())

    def passes(self, kind):
        """Buffers and inverters, through which a clock tree fans out."""
        outputs = [pin for pin in self.cells.get(kind, {}).values() if pin["direction"] == "output"]
        inputs = [name for name, pin in self.cells.get(kind, {}).items() if pin["direction"] == "input"]
        if len(outputs) != 1 or len(inputs) != 1 or not outputs[0]["function"]:
            return False
        function = outputs[0]["function"].replace(" ", "").replace("(", "").replace(")", "")
        return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")

    def net_of(self, cell, pin):
        nets = self.instances[cell][1].get(pin, [])
        return self.find(clean(nets[0])) if nets else None

    def reaches_clock(self, net, inside):
        """Whether a net reaches a clock pin outside the mux through buffers and inverters."""
        seen = {net}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            for cell, pin in self.loads.get(current, []):
                if inside(cell):
                    continue
                kind = self.instances[cell][0]
                if self.is_clock_pin(kind, pin):
                    return f"{cell}/{pin}"
                if self.passes(kind):
                    for output, info in self.cells[kind].items():
                        if info["direction"] == "output":
                            following = self.net_of(cell, output)
                            if following and following not in seen:
                                seen.add(following)
                                queue.append(following)
        return None

    def source_registers(self, cells_inside):
        """Registers outside the mux whose outputs reach the data inputs of its flops."""
        found = set()
        seen = set()
        queue = deque()
        for cell in cells_inside:
            kind = self.instances[cell][0]
            if self.sequential(kind) and "D" in self.instances[cell][1]:
                queue.append(self.net_of(cell, "D"))
        while queue:
            net = queue.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            for cell, pin in self.drivers.get(net, []):
                kind = self.instances[cell][0]
                if self.sequential(kind):
                    if cell not in cells_inside:
                        found.add((cell, pin))
                    continue
                for load_pin, info in self.cells[kind].items():
                    if info["direction"] == "input":
                        queue.append(self.net_of(cell, load_pin))
        return sorted(found)


def escaped(path):
    """A simulator path to a flat netlist's cell."""
    return path if re.match(r"^[A-Za-z_][\w$]*$", path) else "\\" + path + " "


def netlist_pins(args, cells):
    instances, aliases = read_netlist(args.netlist, args.top)
    graph = Graph(instances, aliases, cells)
    print(f"mux_pins.py: {len(instances)} cells in {args.top} of {args.netlist}")
    pins = {}
    faults = []
    for label, scope in args.mux:
        prefix = scope + "."
        inside = lambda cell, prefix=prefix: cell.startswith(prefix)
        members = [cell for cell in instances if inside(cell)]
        roots = []
        for cell in members:
            kind = instances[cell][0]
            for pin, info in cells.get(kind, {}).items():
                if info["direction"] != "output":
                    continue
                net = graph.net_of(cell, pin)
                sink = graph.reaches_clock(net, inside) if net else None
                if sink:
                    roots.append((cell, pin, kind, sink))
        if len(roots) != 1:
            listed = ", ".join(f"{cell}/{pin}" for cell, pin, _, _ in roots) or "none"
            faults.append(f"FAIL mux pins {scope}: {len(roots)} output pins of its {len(members)} cells reach a clock pin "
                          f"outside it ({listed}), expected exactly one")
            continue
        cell, pin, kind, sink = roots[0]
        print(f"mux_pins.py: {scope}: root pin {cell}/{pin} ({kind}), reaching {sink}")
        registers = graph.source_registers(set(members))
        if len(registers) != 1:
            listed = ", ".join(f"{cell}/{pin}" for cell, pin in registers) or "none"
            faults.append(f"FAIL mux pins {scope}: {len(registers)} registers outside it feed its flops ({listed}), "
                          f"expected the select register alone")
            continue
        select_cell, select_pin = registers[0]
        print(f"mux_pins.py: {scope}: select from {select_cell}/{select_pin}")
        pins[label] = (f"{args.prefix}.{escaped(cell)}.{pin}", f"{args.prefix}.{escaped(select_cell)}.{select_pin}")
    return pins, faults


def source_pins(args, cells):
    """The cell output on the mux module's clock output port, from its source."""
    with open(args.source) as stream:
        text = stream.read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(args.module), text, flags=re.S)
    if not match:
        raise SystemExit(f"FAIL mux pins: no module {args.module} in {args.source}")
    roots = []
    for statement in split_statements(match.group(1)):
        statement = " ".join(statement.split())
        found = re.match(r"([\w$]+)\s+([\w$]+)\s*\((.*)\)$", statement)
        if not found or found.group(1) not in cells:
            continue
        kind, name, body = found.groups()
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([\w$]+)\s*\)", body):
            if net == args.port and cells[kind].get(pin, {}).get("direction") == "output":
                roots.append((name, pin, kind))
    pins = {}
    faults = []
    if len(roots) != 1:
        listed = ", ".join(f"{name}/{pin}" for name, pin, _ in roots) or "none"
        faults.append(f"FAIL mux pins {args.module}: {len(roots)} cell outputs drive {args.port} ({listed}), expected "
                      f"exactly one")
        return pins, faults
    name, pin, kind = roots[0]
    print(f"mux_pins.py: {args.module} in {args.source}: root pin {name}/{pin} ({kind}) on {args.port}")
    for label, scope in args.mux:
        pins[label] = (f"{args.prefix}.{scope}.{name}.{pin}", f"{args.prefix}.{scope}.{args.select}")
    return pins, faults


def mux_argument(text):
    label, _, scope = text.partition("=")
    if not scope:
        raise argparse.ArgumentTypeError("give LABEL=SCOPE")
    return label, scope


parser = argparse.ArgumentParser()
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--mux", action="append", type=mux_argument, required=True, help="LABEL=instance path of a mux")
parser.add_argument("--prefix", default="bench.dut", help="simulator path of the top")
parser.add_argument("--out", required=True, help="include file for the harness")
parser.add_argument("--netlist", help="flat netlist of the top")
parser.add_argument("--top", default="eq_top")
parser.add_argument("--source", help="the mux module's source, for a run of the RTL")
parser.add_argument("--module", default="clock_mux")
parser.add_argument("--port", default="clk_out", help="the mux module's clock output")
parser.add_argument("--select", default="select_h", help="the mux module's select input")
args = parser.parse_args()
if bool(args.netlist) == bool(args.source):
    parser.error("give either --netlist or --source")

cells = read_liberty(args.liberty)
if not cells:
    raise SystemExit("FAIL mux pins: no cell in the Liberty files")
pins, faults = netlist_pins(args, cells) if args.netlist else source_pins(args, cells)
for fault in faults:
    print(fault)
if faults:
    sys.exit(1)
with open(args.out, "w") as stream:
    for label, (pin, select) in pins.items():
        stream.write(f"`define {label.upper()}_MUX_PIN {pin}\n`define {label.upper()}_MUX_SELECT {select}\n")
print(f"mux_pins.py: wrote {args.out}")
