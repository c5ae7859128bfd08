#!/usr/bin/env python3
"""Rise and fall delay of each stage of a clock path, read from an SDF file."""

import argparse
import re
import sys

INVERTING = re.compile(r'^sg13g2_(inv|nand|nor|a21oi|a22oi|a221oi|o21ai|xnor)')
NON_INVERTING = re.compile(r'^sg13g2_(buf|and|or|dlygate|mux2|lgcp|slgcp|xor)')
SEQUENTIAL = re.compile(r'^sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp|dllrq|dlhq|dllr|dlhr|dlhrq)')


def whole_ps(delay):
    """A four-digit SDF delay in ns as the simulator applies it, in whole picoseconds, halves rounded up."""
    tenths = int(round(delay * 10000))
    return (tenths + 5) // 10


def unescape(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.replace('\\', '')


def read_netlist(path, module):
    """Cells and their pin connections of one flat module."""
    text = open(path).read()
    start = re.search(r'^module\s+%s\b' % re.escape(module), text, re.M)
    if not start:
        sys.exit('stage_delays: no module %s in %s' % (module, path))
    end = text.index('endmodule', start.end())
    body = text[start.end():end]
    cells = {}
    drivers = {}
    loads = {}
    for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+|eq_part)\s+(\\\S+|\w+)\s*\((.*?)\);', body, re.M | re.S):
        cell_type, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+)\s*\)', pins):
            connections[pin.group(1)] = unescape(pin.group(2))
        cells[name] = (cell_type, connections)
        for pin, net in connections.items():
            if pin in ('X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def read_sdf(path, corner_index, instances):
    """IOPATH and INTERCONNECT delays (rise, fall) in ns of the given instances."""
    paths = {}
    wires = {}
    divider = '/'
    instance = None
    number = r'(\([-0-9.:]*\))'

    def value(triple):
        parts = triple.strip('()').split(':')
        if len(parts) == 1:
            parts = parts * 3
        field = parts[corner_index] or parts[1] or parts[0]
        return float(field) if field else None

    with open(path) as sdf:
        for line in sdf:
            line = line.strip()
            if line.startswith('(DIVIDER'):
                divider = line.split()[1].rstrip(')')
            elif line.startswith('(INSTANCE'):
                instance = line[len('(INSTANCE'):].rstrip(')').strip().replace('\\', '')
            elif line.startswith('(IOPATH') and instance in instances:
                found = re.match(r'\(IOPATH\s+(\([^)]*\)|\S+)\s+(\S+)\s+' + number + r'\s*' + number + '?', line)
                if found:
                    start = found.group(1).strip('()').split()[-1]
                    rise = value(found.group(3))
                    fall = value(found.group(4) or found.group(3))
                    paths[(instance, start, found.group(2))] = (rise, fall)
            elif line.startswith('(INTERCONNECT'):
                found = re.match(r'\(INTERCONNECT\s+(\S+)\s+(\S+)\s+' + number + r'\s*' + number + '?', line)
                if found:
                    load = found.group(2).replace('\\', '')
                    if load.rsplit(divider, 1)[0] in instances or divider not in load:
                        rise = value(found.group(3))
                        fall = value(found.group(4) or found.group(3))
                        wires[(found.group(1).replace('\\', ''), load)] = (rise, fall)
    return paths, wires, divider


def find_path(cells, drivers, start, end_inst, end_pin, through):
    """Stages from a port or pin back to an output pin, shortest first."""
    # Breadth-first search backwards from the end pin
    queue = [(end_inst, end_pin, [])]
    seen = set()
    while queue:
        inst, out_pin, stages = queue.pop(0)
        cell_type, connections = cells[inst]
        for in_pin, net in connections.items():
            if in_pin == out_pin or in_pin in ('X', 'Y', 'Q', 'Q_N', 'GCLK'):
                continue
            if SEQUENTIAL.match(cell_type) and '%s/%s' % (inst, in_pin) != start:
                continue
            stage = (inst, in_pin, out_pin, cell_type)
            path = [stage] + stages
            if '%s/%s' % (inst, in_pin) == start or net == start:
                if all(any(s[0] == t for s in path) for t in through):
                    return path
                continue
            if net in drivers and (inst, in_pin) not in seen:
                seen.add((inst, in_pin))
                driver, driver_pin = drivers[net]
                if driver in cells:
                    queue.append((driver, driver_pin, path))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--module', default='eq_top')
    parser.add_argument('--sdf')
    parser.add_argument('--corner', choices=['min', 'typ', 'max'])
    parser.add_argument('--pins', action='store_true', help='print the path\'s pins on one line and stop')
    parser.add_argument('--start', required=True, help='input port, or INSTANCE/PIN of a clock pin')
    parser.add_argument('--end', required=True, help='INSTANCE/PIN of the output pin, or an output port')
    parser.add_argument('--through', action='append', default=[])
    parser.add_argument('--name', default='')
    args = parser.parse_args()

    cells, drivers, loads = read_netlist(args.netlist, args.module)

    # An output port ends at its driver
    end = args.end
    if '/' not in end:
        if end not in drivers:
            sys.exit('stage_delays: no driver of port %s' % end)
        end_inst, end_pin = drivers[end]
        port_out = end
    else:
        end_inst, end_pin = end.rsplit('/', 1)
        port_out = None
    if end_inst not in cells:
        sys.exit('stage_delays: no cell %s' % end_inst)
    path = find_path(cells, drivers, args.start, end_inst, end_pin, args.through)
    if not path:
        sys.exit('stage_delays: no path from %s to %s' % (args.start, args.end))

    # List the pins in order, for the sizing search
    if args.pins:
        pins = [] if '/' in args.start else [args.start]
        for inst, in_pin, out_pin, cell_type in path:
            pins += ['%s/%s' % (inst, in_pin), '%s/%s' % (inst, out_pin)]
        if port_out:
            pins.append(port_out)
        print('%s %d %s' % (args.name or 'path', int('/' in args.start), ' '.join(pins)))
        return
    if not args.sdf or not args.corner:
        sys.exit('stage_delays: --sdf and --corner are needed unless --pins is given')
    paths, wires, divider = read_sdf(args.sdf, ['min', 'typ', 'max'].index(args.corner), {stage[0] for stage in path})

    def sdf_pin(inst, pin):
        return '%s%s%s' % (inst, divider, pin)

    # Walk the path with a rising and a falling start edge
    sequential_start = '/' in args.start
    rows = []
    total = {'rise': 0.0, 'fall': 0.0}
    # the simulator keeps whole picoseconds of each annotated delay
    whole = {'rise': 0, 'fall': 0}
    edge = {'rise': 'rise', 'fall': 'fall'}
    previous = None if sequential_start else args.start
    for inst, in_pin, out_pin, cell_type in path:
        net = cells[inst][1][in_pin]
        row = {'stage': '%s %s->%s (%s)' % (inst, in_pin, out_pin, cell_type)}
        if previous is not None:
            key = (previous, sdf_pin(inst, in_pin))
            if key not in wires:
                sys.exit('stage_delays: no INTERCONNECT %s -> %s' % key)
            for start_edge in ('rise', 'fall'):
                delay = wires[key][0 if edge[start_edge] == 'rise' else 1]
                total[start_edge] += delay
                whole[start_edge] += whole_ps(delay)
                row['wire_' + start_edge] = delay
        key = (inst, in_pin, out_pin)
        if key not in paths:
            sys.exit('stage_delays: no IOPATH %s %s %s' % key)
        for start_edge in ('rise', 'fall'):
            if SEQUENTIAL.match(cell_type):
                # each start edge stands for the flop's output edge
                out_edge = start_edge
            elif INVERTING.match(cell_type):
                out_edge = 'fall' if edge[start_edge] == 'rise' else 'rise'
            elif NON_INVERTING.match(cell_type):
                out_edge = edge[start_edge]
            else:
                sys.exit('stage_delays: unknown sense of %s' % cell_type)
            delay = paths[key][0 if out_edge == 'rise' else 1]
            total[start_edge] += delay
            whole[start_edge] += whole_ps(delay)
            row['cell_' + start_edge] = delay
            row['out_' + start_edge] = out_edge
            edge[start_edge] = out_edge
        rows.append(row)
        previous = sdf_pin(inst, out_pin)
    if port_out:
        key = (previous, port_out)
        if key in wires:
            for start_edge in ('rise', 'fall'):
                delay = wires[key][0 if edge[start_edge] == 'rise' else 1]
                total[start_edge] += delay
                whole[start_edge] += whole_ps(delay)

    # Report each stage and the totals
    print('path %s: %s to %s, %s corner of %s' % (args.name, args.start, args.end, args.corner, args.sdf))
    print('  %-70s %8s %8s %8s %8s' % ('stage', 'wire_r', 'cell_r', 'wire_f', 'cell_f'))
    for row in rows:
        print('  %-70s %8.4f %8.4f %8.4f %8.4f' % (row['stage'][:70], row.get('wire_rise', 0), row['cell_rise'],
                                                  row.get('wire_fall', 0), row['cell_fall']))
    out_rise = 'rise' if edge['rise'] == 'rise' else 'fall'
    if sequential_start or edge['rise'] == 'rise':
        rise_total, fall_total = total['rise'], total['fall']
        rise_whole, fall_whole = whole['rise'], whole['fall']
    else:
        # the output's rising edge comes from the start edge that ends falling
        rise_total, fall_total = total['fall'], total['rise']
        rise_whole, fall_whole = whole['fall'], whole['rise']
    print('total %s: output rise %.4f ns, output fall %.4f ns, fall - rise %+.1f ps (%+d ps in whole picoseconds), %s' % (
        args.name, rise_total, fall_total, 1000 * (fall_total - rise_total), fall_whole - rise_whole,
        'non-inverting' if out_rise == 'rise' else 'inverting'))


if __name__ == '__main__':
    main()
