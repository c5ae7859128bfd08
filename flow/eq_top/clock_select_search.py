#!/usr/bin/env python3
"""Sizing search of the clock-select stage: candidates, paths and their verdicts."""

import argparse
import itertools
import os
import re
import subprocess
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CORE = 'u_clk_ctrl.u_core_mux.'
NAND = ['sg13g2_nand2_1', 'sg13g2_nand2_2']
INV_SMALL = ['sg13g2_inv_1', 'sg13g2_inv_2', 'sg13g2_inv_4', 'sg13g2_inv_8']
INV_LARGE = ['sg13g2_inv_2', 'sg13g2_inv_4', 'sg13g2_inv_8', 'sg13g2_inv_16']
INV_ROOT = ['sg13g2_inv_2', 'sg13g2_inv_4', 'sg13g2_inv_8', 'sg13g2_inv_16']
DELAY = ['sg13g2_buf_1', 'sg13g2_buf_2', 'sg13g2_buf_4', 'sg13g2_buf_8', 'sg13g2_buf_16',
         'sg13g2_dlygate4sd1_1', 'sg13g2_dlygate4sd2_1', 'sg13g2_dlygate4sd3_1']
DIVIDER = ['sg13g2_dfrbpq_1']
INV_ANY = ['sg13g2_inv_1', 'sg13g2_inv_2', 'sg13g2_inv_4', 'sg13g2_inv_8', 'sg13g2_inv_16']
SITE = 0.48

# Sizes tried per stage; each group is searched with the other at its built sizes
GROUPS = {
    'core': [
        (CORE + 'u_gate_h', NAND),
        (CORE + 'u_gate_n', NAND),
        (CORE + 'u_branch_merge', NAND),
        (CORE + 'u_delay_1', INV_SMALL),
        (CORE + 'u_delay_2', INV_SMALL),
        (CORE + 'u_test_gate', NAND),
        (CORE + 'u_test_select', NAND),
        (CORE + 'u_root_drive_1', INV_LARGE),
        (CORE + 'u_root_drive_2', INV_ROOT),
    ],
    'cfg': [
        ('u_clk_ctrl.divide_q$_DFF_P_', DIVIDER),
        ('u_clk_ctrl.u_cfg_gate', NAND),
        ('u_clk_ctrl.u_cfg_select', NAND),
        ('cfg_out_drive_1', INV_ANY),
        ('cfg_out_drive_2', INV_ANY),
    ],
}

# Paths: name, start, end
PATHS = [
    ('core_h', 'core_clk_h', CORE + 'u_root_drive_2/Y'),
    ('core_n', 'core_clk_n', CORE + 'u_root_drive_2/Y'),
    ('smp_h', 'smp_clk_h', 'u_clk_ctrl.u_smp_mux.u_root_drive_2/Y'),
    ('smp_n', 'smp_clk_n', 'u_clk_ctrl.u_smp_mux.u_root_drive_2/Y'),
    ('cfg_o', 'u_clk_ctrl.divide_q$_DFF_P_/CLK', 'cfg_clk_o'),
    ('cfg_tree', 'u_clk_ctrl.divide_q$_DFF_P_/CLK', None),
]


def instances(netlist):
    """Cell type and pin nets of every instance of the top."""
    found = {}
    text = open(netlist).read()
    for match in re.finditer(r'^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\((.*?)\);', text, re.M | re.S):
        pins = dict(re.findall(r'\.(\w+)\(\s*\\?([^\s)]+)\s*\)', match.group(3)))
        found[match.group(2)] = (match.group(1), pins)
    return found


def chain_of(netlist):
    """The cfg_clk delay cells behind the select gate in order, and the buffer that heads the tree behind them."""
    cells = instances(netlist)
    loads = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ('A', 'B', 'D', 'CLK', 'GATE_N', 'RESET_B'):
                loads.setdefault(net, []).append(name)
    chain = []
    net = cells['u_clk_ctrl.u_cfg_select'][1]['Y']
    while len(loads.get(net, [])) == 1 and loads[net][0].startswith('cfg_delay_'):
        chain.append(loads[net][0])
        net = cells[chain[-1]][1]['X']
    heads = [name for name in loads.get(net, []) if cells[name][0].startswith('sg13g2_buf_')]
    if len(heads) != 1:
        sys.exit('size_search: %d buffers behind the cfg_clk delay chain, one expected' % len(heads))
    return chain, heads[0]


def widths():
    """Width in sites of every cell of the kit's library."""
    lef = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef')
    found = {}
    for match in re.finditer(r'^MACRO (sg13g2_\w+)\s.*?SIZE ([\d.]+) BY', open(lef).read(), re.M | re.S):
        found[match.group(1)] = round(float(match.group(2)) / SITE)
    return found


def rooms(layout):
    """Sites from each fixed cell's origin to the next fixed cell east of it in its row."""
    text = open(layout).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    rows = {}
    for match in re.finditer(r'^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)', text, re.M):
        if re.match(r'sg13g2_(fill|decap)', match.group(2)):
            continue
        # The delay chain's cells are firm, which a DEF writes as placed
        if match.group(3) == 'PLACED' and not match.group(1).startswith('cfg_delay_'):
            continue
        name = match.group(1).replace('\\', '')
        rows.setdefault(int(match.group(5)), []).append((int(match.group(4)), name))
    room = {}
    for cells in rows.values():
        cells.sort()
        for (x, name), (next_x, _) in zip(cells, cells[1:]):
            room[name] = round((next_x - x) / units / SITE)
    return room


def fitting(layout):
    """Keep each fixed cell's sizes to those that fit before its eastern neighbour."""
    width = widths()
    room = rooms(layout)
    for group in GROUPS.values():
        for index, (inst, sizes) in enumerate(group):
            if inst not in room:
                continue
            kept = [size for size in sizes if width[size] <= room[inst]]
            if len(kept) < len(sizes):
                print('size_search: %s has room for %d sites, sizes %s' % (inst, room[inst], ' '.join(kept)))
            group[index] = (inst, kept)


def cells_of(netlist):
    """Cell type of every instance of the top."""
    cells = {}
    for match in re.finditer(r'^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(', open(netlist).read(), re.M):
        cells[match.group(2)] = match.group(1)
    return cells


def read_candidates(folder):
    candidates = {}
    for line in open(os.path.join(folder, 'candidates.txt')):
        fields = line.split()
        candidates[fields[0]] = dict(zip(fields[1::2], fields[2::2]))
    return candidates


def modelled(args, built):
    """Every size set of the cfg group, predicted from single changes as a sum, best first."""
    figures = read_timed(args.model)
    singles = read_candidates(args.model)
    stages = [(inst, sizes) for inst, sizes in GROUPS['cfg'] if inst in built]
    effect = {}
    for name, sizes in singles.items():
        changed = [(inst, size) for inst, size in sizes.items() if size != singles['built'][inst]]
        if len(changed) == 1 and name in figures:
            effect[changed[0]] = {key: (value[0] - figures['built'][key][0], value[1] - figures['built'][key][1],
                                        value[2] - figures['built'][key][2], value[3] - figures['built'][key][3])
                                  for key, value in figures[name].items()}
    base = figures['built']

    # Keep each stage's built size and the sizes that were timed alone
    options = []
    for inst, sizes in stages:
        options.append([size for size in sizes if size == built[inst] or (inst, size) in effect])

    # Sum each figure over the stages as arrays, one axis a stage
    # A set is a point of the grid, so a chain of seven cells is searched in
    # seconds where a loop over the sets took hours.
    def summed(figure):
        total = numpy.zeros([len(sizes) for sizes in options])
        for index, ((inst, _), sizes) in enumerate(zip(stages, options)):
            values = [0.0 if size == built[inst] else figure(effect[(inst, size)]) for size in sizes]
            shape = [1] * len(options)
            shape[index] = len(sizes)
            total = total + numpy.array(values).reshape(shape)
        return total

    score = numpy.zeros([len(sizes) for sizes in options])
    fits = numpy.ones(score.shape, dtype=bool)
    for corner in ('slow', 'fast'):
        rise = base[(corner, 'cfg_o')][2] + summed(lambda item: item[(corner, 'cfg_o')][2])
        fall = base[(corner, 'cfg_o')][3] + summed(lambda item: item[(corner, 'cfg_o')][3])
        score = score + numpy.abs(1000 * (fall - rise))
        for path_name, key in (('cfg_tree', 'cfg_n'), ('cfg_o', 'cfg_o_n'), ('cfg_tree', 'cfg_h')):
            shift = base[(corner, path_name)][0] - args.reference[(corner, path_name)][0] + summed(
                lambda item: item[(corner, path_name)][0])
            least, most = ROOM[corner][key]
            fits &= (least + args.margin <= shift) & (shift <= most - args.margin)

    # Rank the sets that fit the room
    points = numpy.flatnonzero(fits.ravel())
    order = points[numpy.argsort(score.ravel()[points], kind='stable')]
    print('size_search: %d modelled size sets within the room, best predicted fall-rise sum %.1f ps' % (
        len(order), score.ravel()[order[0]] if len(order) else float('nan')))
    chosen = []
    for point in order[:args.keep]:
        index = numpy.unravel_index(point, score.shape)
        chosen.append({inst: sizes[position] for (inst, _), sizes, position in zip(stages, options, index)})
    return chosen


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    cells = cells_of(args.netlist)

    # Add the delay chain of this layout to the cfg group
    chain, head = chain_of(args.netlist)
    GROUPS['cfg'][3:3] = [(name, DELAY) for name in chain]
    fitting(args.layout)
    with open(os.path.join(args.out, 'chain.txt'), 'w') as out:
        out.write('\n'.join(chain) + '\n')
    print('size_search: %d delay cells behind the cfg_clk select, tree head %s' % (len(chain), head))

    # Write each path's pins
    with open(os.path.join(args.out, 'paths.txt'), 'w') as paths:
        for name, start, end in PATHS:
            end = end or head + '/X'
            pins = subprocess.run([sys.executable, os.path.join(ROOT, 'tests/switch/stage_delays.py'), '--netlist',
                                   args.netlist, '--start', start, '--end', end, '--pins', '--name', name],
                                  capture_output=True, text=True)
            if pins.returncode != 0:
                sys.exit('size_search: path %s: %s' % (name, pins.stderr.strip()))
            paths.write(pins.stdout)
            print('size_search: path %s has %d pins' % (name, len(pins.stdout.split()) - 2))

    # Sizes as built
    built = {}
    for group in GROUPS.values():
        for inst, _ in group:
            if inst in cells:
                built[inst] = cells[inst]
    args.reference = read_timed(args.base)['built'] if args.base else None

    # Candidates: a whole group, its single changes, the modelled best, or pairs of two searches' best
    sets = []
    if args.singles:
        for inst, sizes in GROUPS[args.group]:
            if inst in built:
                sets += [('%s_single' % args.group, dict(built, **{inst: size})) for size in sizes]
    elif args.model:
        sets = [('cfg', dict(built, **sizes)) for sizes in modelled(args, built)]
    elif args.pairs:
        core_dir, cfg_dir = args.pairs
        chosen = {}
        for group, folder in (('core', core_dir), ('cfg', cfg_dir)):
            candidates = read_candidates(folder)
            names = [line.split()[1] for line in open(os.path.join(folder, 'best_%s.txt' % group))]
            chosen[group] = [{inst: size for inst, size in candidates[name].items()
                              if any(inst == stage for stage, _ in GROUPS[group])} for name in names]
        sets = [('pair', dict(built, **core, **cfg)) for core in chosen['core'] for cfg in chosen['cfg']]
    else:
        stages = [(inst, sizes) for inst, sizes in GROUPS[args.group] if inst in built]
        for choice in itertools.product(*[sizes for _, sizes in stages]):
            sets.append((args.group, dict(built, **{inst: size for (inst, _), size in zip(stages, choice)})))
    count = 0
    with open(os.path.join(args.out, 'candidates.txt'), 'w') as out:
        out.write('built %s\n' % ' '.join('%s %s' % item for item in sorted(built.items())))
        for group, sizes in sets:
            if sizes == built:
                continue
            count += 1
            out.write('%s%d %s\n' % (group, count, ' '.join('%s %s' % item for item in sorted(sizes.items()))))
    print('size_search: %d candidates besides the built sizes' % count)


# Room in ps of each arrival against the built sizes of the round's base, per
# corner. The route stage closed the top's timing with the built sizes, so a
# size set may move no insertion and no cfg_clk_o latency by more than 50 ps.
ARRIVALS = ['core_h', 'core_n', 'cfg_h', 'cfg_n', 'cfg_o_h', 'cfg_o_n', 'cfg_o_shift']
ROOM = {corner: {key: (-50, 50) for key in ARRIVALS} for corner in ('slow', 'fast')}


def read_timed(folder):
    figures = {}
    for corner in ('slow', 'fast'):
        path = os.path.join(folder, 'timed_%s.txt' % corner)
        if not os.path.exists(path):
            sys.exit('size_search: no %s' % path)
        for line in open(path):
            name, path_name, rise, fall, exact_rise, exact_fall = line.split()
            figures.setdefault(name, {})[(corner, path_name)] = (int(rise), int(fall), float(exact_rise),
                                                                  float(exact_fall))
    return figures


def judge(args):
    figures = read_timed(args.out)
    candidates = read_candidates(args.out)
    if 'built' not in figures:
        sys.exit('size_search: the built sizes were not timed')
    base = read_timed(args.base)['built'] if args.base else figures['built']
    paths = [path[0] for path in PATHS]

    # Pulse error, exact and in whole picoseconds, and arrival shift of each candidate
    rows = {}
    for name, timed in figures.items():
        if len(timed) != 2 * len(paths):
            sys.exit('size_search: %s was timed on %d paths, not %d' % (name, len(timed), 2 * len(paths)))
        row = {}
        for corner in ('slow', 'fast'):
            for path_name in paths:
                rise, fall, exact_rise, exact_fall = timed[(corner, path_name)]
                row[corner, path_name, 'skew'] = fall - rise
                row[corner, path_name, 'exact'] = 1000 * (exact_fall - exact_rise)
                row[corner, path_name, 'shift'] = rise - base[(corner, path_name)][0]
        rows[name] = row

    # A core_clk pulse keeps the bound where fall - rise is 0 or 1 ps, a cfg_clk_o pulse where it is within 1 ps
    def miss(row, path_name, field='skew'):
        total = 0
        for corner in ('slow', 'fast'):
            skew = row[corner, path_name, field]
            if path_name == 'cfg_o':
                total += max(0, abs(skew) - 1)
            else:
                total += max(0, -skew, skew - 1)
        return total

    # Arrival shifts of the core and cfg choices together, against the room
    def outside(core, cfg):
        worst = 0
        for corner in ('slow', 'fast'):
            shift = {
                'core_h': core[corner, 'core_h', 'shift'],
                'core_n': core[corner, 'core_n', 'shift'],
                'cfg_h': core[corner, 'core_h', 'shift'] + cfg[corner, 'cfg_tree', 'shift'],
                'cfg_n': core[corner, 'core_n', 'shift'] + cfg[corner, 'cfg_tree', 'shift'],
                'cfg_o_h': core[corner, 'core_h', 'shift'] + cfg[corner, 'cfg_o', 'shift'],
                'cfg_o_n': core[corner, 'core_n', 'shift'] + cfg[corner, 'cfg_o', 'shift'],
                'cfg_o_shift': cfg[corner, 'cfg_o', 'shift'],
            }
            if core is not cfg:
                # a core size change moves the divider's clock slew, so count both groups' cfg shifts
                for key, path_name in (('cfg_h', 'cfg_tree'), ('cfg_n', 'cfg_tree'), ('cfg_o_h', 'cfg_o'),
                                       ('cfg_o_n', 'cfg_o'), ('cfg_o_shift', 'cfg_o')):
                    shift[key] += core[corner, path_name, 'shift']
            for key, (least, most) in ROOM[corner].items():
                worst = max(worst, least - shift[key], shift[key] - most)
        return worst

    def describe(name, row):
        text = ' '.join('%s %+d/%+d (%+.1f/%+.1f)' % (path_name, row['slow', path_name, 'skew'],
                                                     row['fast', path_name, 'skew'], row['slow', path_name, 'exact'],
                                                     row['fast', path_name, 'exact'])
                        for path_name in ('core_h', 'core_n', 'smp_h', 'cfg_o'))
        shifts = ' '.join('%s %+d/%+d' % (path_name, row['slow', path_name, 'shift'], row['fast', path_name, 'shift'])
                          for path_name in ('core_h', 'core_n', 'cfg_tree', 'cfg_o'))
        changed = {inst: size for inst, size in candidates[name].items() if size != candidates['built'][inst]}
        sizes = ' '.join('%s=%s' % (inst.split('.')[-1], size.replace('sg13g2_', ''))
                         for inst, size in sorted(changed.items())) or 'as built'
        return '%s\n      fall-rise slow/fast: %s\n      shift slow/fast ps: %s\n      sizes: %s' % (
            name, text, shifts, sizes)

    # Best of each group: whole picoseconds first, then the exact sums
    best = {}
    for group, path_name in (('core', 'core_h'), ('cfg', 'cfg_o')):
        names = [name for name in rows if name == 'built' or name.startswith(group)]
        names.sort(key=lambda name: (miss(rows[name], path_name), miss(rows[name], path_name, 'exact')))
        best[group] = [name for name in names if name != 'built'][:args.top]
        print('size_search: %s group, %d candidates, %d with no miss in whole picoseconds' % (
            group, len(names), sum(1 for name in names if miss(rows[name], path_name) == 0)))
        with open(os.path.join(args.out, 'best_%s.txt' % group), 'w') as out:
            for name in best[group]:
                if name != 'built':
                    out.write('%s %s %d %.1f\n' % (group, name, miss(rows[name], path_name),
                                                   miss(rows[name], path_name, 'exact')))

    # Candidates that carry both groups' changes are judged as they are
    together = [name for name in rows if name.startswith('pair')]
    if together:
        together.sort(key=lambda name: (outside(rows[name], rows[name]) > 0,
                                        miss(rows[name], 'core_h') + miss(rows[name], 'cfg_o'),
                                        miss(rows[name], 'core_h', 'exact') + miss(rows[name], 'cfg_o', 'exact')))
        for name in together[:args.pairs]:
            row = rows[name]
            print('size_search: %s, whole miss %d ps, exact miss %.1f ps, room %+d ps' % (
                name, miss(row, 'core_h') + miss(row, 'cfg_o'), miss(row, 'core_h', 'exact') + miss(row, 'cfg_o', 'exact'),
                -outside(row, row)))
            print('  ' + describe(name, row))
        return

    # Pairs that keep the room, closest to the exact bound first
    pairs = []
    for core in best['core']:
        for cfg in best['cfg']:
            room = outside(rows[core], rows[cfg])
            exact = miss(rows[core], 'core_h', 'exact') + miss(rows[cfg], 'cfg_o', 'exact')
            whole = miss(rows[core], 'core_h') + miss(rows[cfg], 'cfg_o')
            pairs.append((room > 0, whole, exact, room, core, cfg))
    pairs.sort()
    print('size_search: built sizes')
    print('  ' + describe('built', rows['built']))
    for outside_room, whole, exact, room, core, cfg in pairs[:args.pairs]:
        print('size_search: pair, whole miss %d ps, exact miss %.1f ps, %s' % (
            whole, exact, 'outside the room by %d ps' % room if outside_room else 'within the room'))
        print('  core ' + describe(core, rows[core]))
        print('  cfg ' + describe(cfg, rows[cfg]))


def verdict(row_timed, base, margin):
    """Whole-picosecond pulse errors, exact ones, and the room left, of one timed size set."""
    whole = {}
    exact = {}
    for corner in ('slow', 'fast'):
        for path_name in ('core_h', 'cfg_o'):
            rise, fall, exact_rise, exact_fall = row_timed[(corner, path_name)]
            whole[corner, path_name] = fall - rise
            exact[corner, path_name] = 1000 * (exact_fall - exact_rise)
    passes = all(0 <= whole[corner, 'core_h'] <= 1 and abs(whole[corner, 'cfg_o']) <= 1 for corner in ('slow', 'fast'))
    room = None
    for corner in ('slow', 'fast'):
        shift = {path_name: row_timed[(corner, path_name)][0] - base[(corner, path_name)][0]
                 for path_name in ('core_h', 'core_n', 'cfg_tree', 'cfg_o')}
        arrival = {'core_h': shift['core_h'], 'core_n': shift['core_n'],
                   'cfg_h': shift['core_h'] + shift['cfg_tree'], 'cfg_n': shift['core_n'] + shift['cfg_tree'],
                   'cfg_o_h': shift['core_h'] + shift['cfg_o'], 'cfg_o_n': shift['core_n'] + shift['cfg_o'],
                   'cfg_o_shift': shift['cfg_o']}
        for key, (least, most) in ROOM[corner].items():
            left = min(arrival[key] - least, most - arrival[key])
            room = left if room is None else min(room, left)
    # distance of the exact sums from the middle of what the bound allows
    spread = sum(max(0, abs(exact[corner, 'core_h'] - 0.5) - 0.3) + max(0, abs(exact[corner, 'cfg_o']) - 0.3)
                 for corner in ('slow', 'fast'))
    return passes and room >= margin, whole, exact, room, spread


def choose(args):
    figures = read_timed(args.out)
    candidates = read_candidates(args.out)
    base = read_timed(args.base)['built']
    built = candidates['built']
    ranked = []
    for name, timed in figures.items():
        passes, whole, exact, room, spread = verdict(timed, base, args.margin)
        changes = sum(1 for inst, size in candidates[name].items() if size != built[inst])
        if passes:
            ranked.append((spread + args.change_weight * changes, name, whole, exact, room, changes))
    passes, whole, exact, room, spread = verdict(figures['built'], base, args.margin)
    print('size_search: built sizes %s: whole %s, exact %s, room %d ps' % (
        'pass' if passes else 'miss', ' '.join('%+d' % whole[key] for key in sorted(whole)),
        ' '.join('%+.1f' % exact[key] for key in sorted(exact)), room))
    if not ranked:
        sys.exit('size_search: no size set passes')
    ranked.sort()
    score, name, whole, exact, room, changes = ranked[0]
    print('size_search: chose %s of %d that pass, %d changes, room %d ps, exact %s' % (
        name, len(ranked), changes, room, ' '.join('%s %+.1f' % ('/'.join(key), exact[key]) for key in sorted(exact))))

    print('\n'.join(table_rows(args.out, candidates[name])))

    # Tables of the best sets in rank order, for measuring each on its own layout
    if args.tables:
        os.makedirs(args.tables, exist_ok=True)
        for rank, (score, name, whole, exact, room, changes) in enumerate(ranked[:args.list], 1):
            with open(os.path.join(args.tables, 'rank%02d.tsv' % rank), 'w') as out:
                out.write('# %s: %d changes, room %d ps, predicted exact %s\n' % (
                    name, changes, room, ' '.join('%s %+.1f' % ('/'.join(key), exact[key]) for key in sorted(exact))))
                out.write('\n'.join(table_rows(args.out, candidates[name])) + '\n')
        print('size_search: wrote the %d best sets to %s' % (min(args.list, len(ranked)), args.tables))


def table_rows(folder, sizes):
    """Rows of the size table for one size set."""
    chain = [line.strip() for line in open(os.path.join(folder, 'chain.txt')) if line.strip()]
    rows = []
    for group in GROUPS.values():
        for inst, _ in group:
            if inst in sizes:
                rows.append('%s\t%s' % (inst, sizes[inst]))
    rows += ['cfg_delay.%d\t%s' % (position, sizes[inst]) for position, inst in enumerate(chain, 1) if inst in sizes]
    return rows


def measure(args):
    """Verdict on the sizes as built, timed on the layout's own extraction."""
    timed = read_timed(args.out)['built']
    base = read_timed(args.base)['built']
    passes, whole, exact, room, spread = verdict(timed, base, 0)
    print('size_measure: %s: whole %s, exact %s, room %d ps' % (
        'pass' if passes else 'miss', ' '.join('%s %+d' % ('/'.join(key), whole[key]) for key in sorted(whole)),
        ' '.join('%s %+.1f' % ('/'.join(key), exact[key]) for key in sorted(exact)), room))
    sys.exit(0 if passes else 1)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='command', required=True)
    step = sub.add_parser('prepare')
    step.add_argument('--netlist', required=True)
    step.add_argument('--layout', required=True, help='DEF of the sized top, for the room beside each fixed cell')
    step.add_argument('--out', required=True)
    step.add_argument('--group', choices=sorted(GROUPS), default='core')
    step.add_argument('--singles', action='store_true', help='each stage of the group changed alone')
    step.add_argument('--model', help='folder of a singles search; writes the modelled best size sets of cfg')
    step.add_argument('--pairs', nargs=2, help='folders of a core and a cfg search; writes their best together')
    step.add_argument('--base', help='folder of the round\'s first search, whose built sizes the room counts from')
    step.add_argument('--margin', type=int, default=5, help='ps kept inside the room by the model')
    step.add_argument('--keep', type=int, default=3000)
    step = sub.add_parser('judge')
    step.add_argument('--out', required=True)
    step.add_argument('--top', type=int, default=300)
    step.add_argument('--pairs', type=int, default=6)
    step.add_argument('--base', help='folder of an earlier search whose built sizes the shifts count from')
    step = sub.add_parser('choose')
    step.add_argument('--out', required=True)
    step.add_argument('--base', required=True)
    step.add_argument('--margin', type=int, default=8)
    step.add_argument('--change-weight', type=float, default=0.1)
    step.add_argument('--list', type=int, default=12, help='how many of the best sets --tables receives')
    step.add_argument('--tables', help='folder for the size tables of the best sets, in rank order')
    step = sub.add_parser('measure')
    step.add_argument('--out', required=True)
    step.add_argument('--base', required=True)
    args = parser.parse_args()
    if args.command == 'prepare':
        prepare(args)
    elif args.command == 'choose':
        choose(args)
    elif args.command == 'measure':
        measure(args)
    else:
        judge(args)


if __name__ == '__main__':
    main()
