#!/usr/bin/env python3
"""Liberty view arcs against the level's own timing"""

import argparse
import bisect
import csv
import json
import re
import sys

SETUP_TYPES = {"setup_rising": "rise", "recovery_rising": "rise", "setup_falling": "fall", "recovery_falling": "fall"}
HOLD_TYPES = {"hold_rising": "rise", "removal_rising": "rise", "hold_falling": "fall", "removal_falling": "fall"}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_group(items, start):
    # Read one group body from the token after its brace: {attributes, groups}
    group = {"attributes": {}, "groups": []}
    i = start
    while items[i] != "}":
        name = items[i]
        if items[i + 1] == ":":
            end = items.index(";", i)
            group["attributes"][name] = " ".join(items[i + 2:end]).strip('"')
            i = end + 1
            continue
        if items[i + 1] != "(":
            raise ValueError(f"unexpected token {name!r} {items[i + 1]!r}")
        close = items.index(")", i)
        args = [item.strip('"') for item in items[i + 2:close] if item != ","]
        if items[close + 1] == "{":
            child, i = parse_group(items, close + 2)
            child.update(kind=name, args=args)
            group["groups"].append(child)
        else:
            group["attributes"][name] = args
            i = close + 1
            if items[i] == ";":
                i += 1
    return group, i + 1


def numbers(values):
    return [float(value) for value in values.replace('"', "").split(",") if value.strip()]


def table(group, templates):
    # Return the axes, values and variables of a table, its own axes before the template's
    template = templates.get(group["args"][0], {}) if group["args"] else {}
    index_1 = group["attributes"].get("index_1") or template.get("index_1")
    index_2 = group["attributes"].get("index_2") or template.get("index_2")
    values = group["attributes"]["values"]
    first = numbers(index_1[0]) if index_1 else [0.0]
    second = numbers(index_2[0]) if index_2 else None
    rows = [numbers(row) for row in values]
    variables = (template.get("variable_1"), template.get("variable_2"))
    return first, second, rows, variables


def between(axis, x):
    # Return the two points around x on an axis, held to its last interval
    if len(axis) == 1:
        return 0, 0, 0.0
    k = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    return k, k + 1, (x - axis[k]) / (axis[k + 1] - axis[k])


def lookup(group, templates, point):
    first, second, rows, variables = table(group, templates)
    x = point[variables[0]] if variables[0] else 0.0
    if second is None:
        row = rows[0] if len(rows) == 1 else [r[0] for r in rows]
        a, b, t = between(first, x)
        return row[a] + t * (row[b] - row[a])
    y = point[variables[1]] if variables[1] else 0.0
    a, b, t = between(first, x)
    c, d, u = between(second, y)
    low = rows[a][c] + u * (rows[a][d] - rows[a][c])
    high = rows[b][c] + u * (rows[b][d] - rows[b][c])
    return low + t * (high - low)


def view_arcs(path, loads, derates):
    with open(path) as file:
        items = tokens(file.read())
    start = items.index("{") + 1
    library, _ = parse_group(items, start)
    templates = {}
    for group in library["groups"]:
        if group["kind"] == "lu_table_template":
            templates[group["args"][0]] = group["attributes"]
    arcs = {}

    def pins(group):
        for child in group["groups"]:
            if child["kind"] == "pin":
                yield child
            yield from pins(child)

    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    for pin in pins(cells[0]):
        name = pin["args"][0]
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            clock = timing["attributes"].get("related_pin", "")
            for tab in timing["groups"]:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}.get(tab["kind"])
                if not edge:
                    continue

                # Time the setup and hold arcs at ideal slews
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}
                if kind in SETUP_TYPES or kind in HOLD_TYPES:
                    value = lookup(tab, templates, point)
                    check = "setup" if kind in SETUP_TYPES else "hold"
                    key = (name, check, edge, clock, (SETUP_TYPES | HOLD_TYPES)[kind])
                    arcs[key] = max(arcs.get(key, value), value)
                    continue
                if kind not in EDGE_TYPES:
                    continue

                # Time the output arcs at the SDC's load
                # The timer adds the output pin's own capacitance to the load on
                # its net. The view keeps early delays in the groups with an
                # sdf_cond, and writes delays without derate, because the level
                # above derates them as cell delays.
                if name not in loads:
                    raise ValueError(f"the SDC sets no load on {name}")
                own = float(pin["attributes"].get(f"{edge}_capacitance", pin["attributes"].get("capacitance", 0.0)))
                point["total_output_net_capacitance"] = loads[name] + own
                early = "sdf_cond" in timing["attributes"]
                value = lookup(tab, templates, point) * derates["early" if early else "late"]
                check = "clock_to_output_min" if early else "clock_to_output_max"
                key = (name, check, edge, clock, EDGE_TYPES[kind])
                keep = min if early else max
                arcs[key] = keep(arcs.get(key, value), value)
    return arcs


def sdc_facts(path):
    loads, derates, masters, ports = {}, {"early": 1.0, "late": 1.0}, {}, {}
    with open(path) as file:
        for line in file:
            match = re.match(r"create_clock -name (\S+) .*\[get_ports \{?([^}\]]+)\}?\]\s*$", line)
            if match:
                ports[match.group(1)] = match.group(2)
            match = re.match(r"create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{?([^}\]]+)\}?\]", line) \
                or re.match(r"create_generated_clock -name (\S+) .*-master_clock (\S+)", line)
            if match:
                masters[match.group(1)] = match.group(2)
            match = re.match(r"set_load -pin_load (\S+) \[get_ports (?:\{([^}]+)\}|([^\]\s]+))\]", line)
            if match:
                loads[match.group(2) or match.group(3)] = float(match.group(1))
            match = re.match(r"set_timing_derate (?:.*\s)?-(early|late)(?:\s.*)?\s(\S+)\s*$", line)
            if match and ("-cell_delay" in line or "-net_delay" not in line):
                derates[match.group(1)] = float(match.group(2))
    # Name each clock by the port that it starts from, as the view does
    sources = {}
    for clock in set(ports) | set(masters):
        root, seen = clock, set()
        while root in masters and root not in seen:
            seen.add(root)
            root = masters[root]
        if root in ports:
            sources[clock] = ports[root]
    return loads, derates, sources


def ns(seconds):
    return seconds * 1e9


def level_arcs(path, sources):
    # Read the reports of the port paths: one JSON document after each marker line
    arcs = {}
    decoder = json.JSONDecoder()
    with open(path) as file:
        text = file.read()
    parts = re.split(r"^#(from|to) (\S+) (rise|fall) (max|min)\n", text, flags=re.M)
    if len(parts) < 5:
        raise ValueError(f"no port reports in {path}")
    for direction, port, edge, delay, body in zip(parts[1::5], parts[2::5], parts[3::5], parts[4::5], parts[5::5]):
        report, _ = decoder.raw_decode(body.strip())
        for path_end in report["checks"]:
            if direction == "from":
                # Keep the paths that end at a register or a macro pin
                target = path_end.get("target_clock_path")
                if path_end["type"] == "output_delay" or "/" not in path_end["endpoint"] or not target:
                    continue
                # Clock paths count from the clock's edge and hold the source latency of a generated clock
                data = ns(path_end["data_arrival_time"] - path_end["source_path"][0]["arrival"])
                latency = ns(target[-1]["arrival"])
                margin = ns(path_end["margin"])
                value = data - latency + margin if delay == "max" else latency - data + margin
                clock = sources.get(path_end["target_clock"], path_end["target_clock"])
                key = (port, "setup" if delay == "max" else "hold", edge, clock, path_end["target_clock_edge"])
                arcs[key] = max(arcs.get(key, value), value)
            else:
                launch = path_end.get("source_clock_path")
                if not launch:
                    continue
                value = ns(path_end["data_arrival_time"])
                clock = sources.get(path_end["source_clock"], path_end["source_clock"])
                key = (port, "clock_to_output_" + delay, edge, clock, path_end["source_clock_edge"])
                keep = max if delay == "max" else min
                arcs[key] = keep(arcs.get(key, value), value)
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--optimism", type=float, required=True, help="ns that a view may promise beyond the level")
    parser.add_argument("--pessimism", type=float, required=True, help="ns that a view may lose against the level")
    parser.add_argument("--label", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    loads, derates, sources = sdc_facts(args.sdc)
    view = view_arcs(args.view, loads, derates)
    level = level_arcs(args.paths, sources)
    if not view or not level:
        print(f"FAIL {args.label}: {len(view)} arcs in the view, {len(level)} in the level's timing")
        return 1

    # Compare every arc that either side gives
    # An arc is optimistic where it asks less setup or hold than the level
    # needs, or gives an earlier latest or a later earliest output.
    misses, rows, worst = [], [], {"optimistic": None, "pessimistic": None}
    for key in sorted(set(view) | set(level)):
        port, check, edge, clock, clock_edge = key
        ours, theirs = view.get(key), level.get(key)
        if ours is None or theirs is None:
            misses.append(f"{port} {check} {edge} ({'not in the view' if ours is None else 'not timed in the level'})")
            rows.append([port, check, edge, clock, clock_edge, ours, theirs, "", ""])
            continue
        optimism = ours - theirs if check == "clock_to_output_min" else theirs - ours
        rows.append([port, check, edge, clock, clock_edge, f"{ours:.4f}", f"{theirs:.4f}", f"{ours - theirs:+.4f}", f"{optimism:+.4f}"])
        side = "optimistic" if optimism > 0 else "pessimistic"
        if worst[side] is None or abs(optimism) > abs(worst[side][0]):
            worst[side] = (optimism, port, check, edge)
        if optimism > args.optimism or -optimism > args.pessimism:
            misses.append(f"{port} {check} {edge} {side} by {abs(optimism):.4f} ns")

    with open(args.table, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["port", "arc", "edge", "clock", "clock_edge", "view_ns", "level_ns", "difference_ns", "optimism_ns"])
        writer.writerows(rows)

    compared = sum(1 for row in rows if row[7])
    summary = f"{compared} arcs"
    for side, found in worst.items():
        if found:
            summary += f", most {side} {abs(found[0]):.4f} ns at {found[1]} {found[2]} {found[3]}"
    if misses:
        absent = sum(1 for row in rows if not row[7])
        print(f"FAIL {args.label}: {len(misses) - absent} outside the bounds and {absent} on one side only, "
              f"of {summary}; first: {misses[0]}")
        return 1
    print(f"PASS {args.label}: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {sys.argv[sys.argv.index('--label') + 1] if '--label' in sys.argv else 'arc check'}: {error}")
        sys.exit(1)
