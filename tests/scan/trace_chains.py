#!/usr/bin/env python3
"""Scan chain trace through a placed or routed netlist"""

import argparse
import re
import sys

CHAINS = 8

# Cells that a chain may pass through, with their input and output pins
PASS_CELLS = {
    "sg13g2_buf_": ("A", "X", False),
    "sg13g2_dlygate": ("A", "X", False),
    "sg13g2_inv_": ("A", "Y", True),
}

instance_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.([\w\[\]]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)


def clean(name):
    return name.strip()


def read_module(text, module):
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"trace: module {module} not found")
    end = text.index("endmodule", start.end())
    return text[start.end():end]


def pass_kind(master):
    for prefix, pins in PASS_CELLS.items():
        if master.startswith(prefix):
            return pins
    return None


def trace(body, part_lengths, part_nets):
    sinks = {}
    drivers = {}
    aliases = {}

    # Index every pin by net
    for master, name, pins in instance_pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        for pin, net in pin_pattern.findall(pins):
            net = clean(net)
            sinks.setdefault(net, []).append((master, clean(name), pin))
            drivers.setdefault((clean(name), pin), net)
    for left, right in assign_pattern.findall(body):
        aliases.setdefault(clean(right), []).append(clean(left))

    results = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        flops = 0
        latches = 0
        inversions = 0
        steps = 0
        error = ""
        while True:
            steps += 1
            if steps > 100000:
                error = "loop"
                break

            # Collect the nets that this one reaches through buffers
            reached = [(net, 0)]
            index = 0
            while index < len(reached):
                current, flips = reached[index]
                index += 1
                for alias in aliases.get(current, []):
                    reached.append((alias, flips))
                for master, name, pin in sinks.get(current, []):
                    kind = pass_kind(master)
                    if kind and pin == kind[0] and (name, kind[1]) in drivers:
                        reached.append((drivers[(name, kind[1])], flips + int(kind[2])))
            if any(current == end for current, _ in reached):
                inversions += [flips for current, flips in reached if current == end][0]
                break

            # Find the next chain element
            found = []
            for current, flips in reached:
                for master, name, pin in sinks.get(current, []):
                    if pin == "SCD" and master.startswith("sg13g2_sdf"):
                        found.append((name, 1, drivers.get((name, "Q")), flips))
                    elif pin == "D" and re.match(r"sg13g2_dl[hl]", master):
                        found.append((name, 0, drivers.get((name, "Q")), flips))
                    elif master in part_lengths and pin == f"scan_in[{chain}]":
                        found.append((name, part_lengths[master][chain], part_nets.get((name, chain)), flips))
            if len(found) != 1:
                error = f"{len(found)} successors of net {net}"
                break
            name, length, net, flips = found[0]
            inversions += flips
            flops += length
            latches += int(length == 0)
            if net is None:
                error = f"{name} drives nothing"
                break
        results.append((chain, flops, latches, inversions % 2, error))
    return results


def box_output_nets(body):
    """Nets on the bus pins scan_out of each partition instance"""
    nets = {}
    for master, name, pins in instance_pattern.findall(body):
        if master != "eq_part":
            continue
        match = re.search(r"\.scan_out\s*\(\s*\{(.*?)\}\s*\)", pins, re.S)
        if match:
            bits = [clean(bit) for bit in match.group(1).split(",")]
            for offset, bit in enumerate(bits):
                nets[(clean(name), len(bits) - 1 - offset)] = bit
    return nets


def box_input_pins(body):
    """Expand the bus pin scan_in of each partition instance into bit pins"""
    def expand(match):
        bits = [clean(bit) for bit in match.group(1).split(",")]
        return " ".join(f".scan_in[{len(bits) - 1 - offset}]({bit} )" for offset, bit in enumerate(bits))
    return re.sub(r"\.scan_in\s*\(\s*\{(.*?)\}\s*\)", expand, body, flags=re.S)


def logged_lengths(log):
    lines = [line for line in open(log) if line.startswith("scan_stitch.tcl: ")]
    if not lines:
        sys.exit(f"trace: no chain report in {log}")
    numbers = re.findall(r"\d+", lines[-1].split("chains of", 1)[1])
    return [int(number) for number in numbers]


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--log", required=True, help="placement log with the stitching report")
parser.add_argument("--part-log", help="the partition's placement log, at the top")
parser.add_argument("--part-netlist", help="the partition's netlist, at the top")
parser.add_argument("--plusargs", help="file for the simulator's chain lengths")
args = parser.parse_args()

# Expected lengths from the layout logs
expected = logged_lengths(args.log)
part_lengths = {}
if args.part_log:
    part_expected = logged_lengths(args.part_log)
    part_lengths["eq_part"] = part_expected
    expected = [top + 4 * part for top, part in zip(expected, part_expected)]

# Trace the netlist, the partition first
failures = 0
text = open(args.netlist).read()
if args.part_netlist:
    part_body = read_module(open(args.part_netlist).read(), "eq_part")
    for chain, flops, latches, inversion, error in trace(part_body, {}, {}):
        if error or flops != part_lengths["eq_part"][chain]:
            print(f"FAIL partition chain {chain}: traced {flops} flops, logged {part_lengths['eq_part'][chain]} {error}")
            failures += 1
body = read_module(text, args.top)
part_nets = box_output_nets(body)
body = box_input_pins(body)
results = trace(body, part_lengths, part_nets)

plusargs = []
for chain, flops, latches, inversion, error in results:
    line = f"chain {chain}: {flops} flops, {latches} lockup latches, logged {expected[chain]}"
    if error:
        print(f"FAIL trace {line}: {error}")
        failures += 1
    elif flops != expected[chain]:
        print(f"FAIL trace {line}")
        failures += 1
    else:
        print(f"PASS trace {line}{', inverted' if inversion else ''}")
    plusargs.append(f"+length{chain}={expected[chain]}")
    plusargs.append(f"+invert{chain}={inversion}")

if args.plusargs:
    with open(args.plusargs, "w") as file:
        file.write("\n".join(plusargs) + "\n")
sys.exit(1 if failures else 0)
