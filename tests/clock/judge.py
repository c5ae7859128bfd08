#!/usr/bin/env python3
"""Clock and timing figures held to their targets"""

import argparse
import sys

# Insertion limits in ns, and skew limits across the block and inside a partition
INSERTION = {"core_clk": 5.1, "cfg_clk": 5.1, "smp_clk": 2.8}
SKEW = {"core_clk": 0.8, "cfg_clk": 0.5, "smp_clk": 0.5, "scan_clk": 0.5}
PARTITION_SKEW = 0.5
MODE_SPREAD = 0.2
MODES = ("func_h", "func_n", "shift")
CORNERS = ("slow", "fast")


def expected_clocks(level, mode):
    if mode == "shift":
        return ["scan_clk"]
    return ["core_clk"] if level == "eq_part" else ["core_clk", "cfg_clk", "smp_clk"]


parser = argparse.ArgumentParser()
parser.add_argument("figures")
parser.add_argument("--kind", choices=("clock", "timing"), required=True)
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--table", help="write the insertion table as reStructuredText to this file")
parser.add_argument("--source", default="the latest databases", help="the layouts that the figures come from, for the table")
parser.add_argument("--reference", help="figures of an earlier release that the top's figures must keep")
args = parser.parse_args()
top = next((level for level in args.levels if level != "eq_part"), None)

rows = {}
groups = {}
pins = {}
ports = {}
try:
    lines = open(args.figures).read().splitlines()
except OSError:
    lines = []
for line in lines:
    words = line.split()
    # Sink groups and partition clock pins, for the table
    if args.kind == "clock" and words and words[0] in ("group", "pin", "port"):
        level, mode, corner, clock, scope, kind = words[1:7]
        figures = dict(zip(words[7::2], words[8::2]))
        table = {"group": groups, "pin": pins, "port": ports}[words[0]]
        table[(level, mode, corner, clock, scope, kind)] = figures
        continue
    if not words or words[0] != args.kind:
        continue
    if args.kind == "clock":
        level, mode, corner, clock, scope = words[1:6]
        figures = dict(zip(words[6::2], words[7::2]))
        figures["clocks"] = words[-1]
        rows[(level, mode, corner, clock, scope)] = figures
    else:
        level, mode, corner = words[1:4]
        figures = dict(zip(words[4:-1:2], words[5:-1:2]))
        figures["clocks"] = words[-1]
        rows[(level, mode, corner)] = figures

passed = 0
failed = 0


def verdict(good, text):
    global passed, failed
    print(("PASS " if good else "FAIL ") + text)
    if good:
        passed += 1
    else:
        failed += 1


for level in args.levels:
    for corner in CORNERS:
        for mode in MODES:
            if args.kind == "timing":
                row = rows.get((level, mode, corner))
                if row is None:
                    verdict(False, f"timing {level} {mode} {corner}: no figures")
                    continue
                setup, hold = float(row["setup_wns"]), float(row["hold_wns"])
                name = f"timing {level} {mode} {corner}"
                verdict(setup >= 0.0, f"{name}: setup WNS {setup:.3f} ns, {row['setup_failing']} failing, "
                                      f"{row['clocks']} clocks")
                # Hold is repaired with the clock tree, so ideal clocks leave it unjudged.
                if row["clocks"] == "propagated":
                    verdict(hold >= 0.0, f"{name}: hold WNS {hold:.3f} ns, {row['hold_failing']} failing")
                else:
                    print(f"NOTE {name}: hold WNS {hold:.3f} ns, {row['hold_failing']} failing, not judged before the clock tree")
                continue
            for clock in expected_clocks(level, mode):
                block = rows.get((level, mode, corner, clock, "block"))
                name = f"clock {level} {mode} {corner} {clock}"
                if block is None:
                    verdict(False, f"{name}: no figures")
                    continue
                largest = float(block["max"])
                skew = float(block["skew"])
                if clock in INSERTION:
                    verdict(largest <= INSERTION[clock],
                            f"{name}: insertion {block['min']} to {block['max']} ns, mean {block['mean']}, "
                            f"limit {INSERTION[clock]}, {block['clocks']} clocks")
                limit = PARTITION_SKEW if level == "eq_part" and clock == "core_clk" else SKEW[clock]
                verdict(skew <= limit, f"{name}: skew {skew:.3f} ns over {block['sinks']} sinks, limit {limit}")
                if level == top and clock == "core_clk":
                    scopes = [key for key in rows if key[:4] == (level, mode, corner, clock) and key[4] != "block"]
                    verdict(len(scopes) == 4, f"{name}: {len(scopes)} partitions reported")
                    for key in sorted(scopes):
                        inside = float(rows[key]["skew"])
                        verdict(inside <= PARTITION_SKEW, f"{name} in {key[4]}: skew {inside:.3f} ns, limit {PARTITION_SKEW}")
        if args.kind == "clock":
            high = rows.get((level, "func_h", corner, "core_clk", "block"))
            normal = rows.get((level, "func_n", corner, "core_clk", "block"))
            if high and normal:
                spread = abs(float(high["mean"]) - float(normal["mean"]))
                verdict(spread <= MODE_SPREAD,
                        f"clock {level} {corner} core_clk: modes H and N {spread:.3f} ns apart in mean insertion, limit {MODE_SPREAD}")



# Figures of an earlier release, each kept within REFERENCE_MARGIN
# A reference row names a level, mode, corner, clock, the sinks (block flops,
# or cfg_clk_o for the forwarded clock's arrival at its port) and a figure.
REFERENCE_MARGIN = 0.050
if args.reference and args.kind == "clock":
    try:
        references = [line.split() for line in open(args.reference) if line.strip() and not line.startswith("#")]
    except OSError as error:
        references = []
        verdict(False, f"clock reference: cannot read {args.reference} ({error.strerror})")
    for fields in references:
        if len(fields) != 7:
            verdict(False, f"clock reference: cannot read the row '{' '.join(fields)}'")
            continue
        _, mode, corner, clock, sinks, figure, value = fields
        if sinks == "cfg_clk_o":
            found = [figures for key, figures in ports.items() if key[:3] == (top, mode, corner) and key[4] == "cfg_clk_o"]
            measured = found[0].get(figure) if found else None
            name = f"clock {top} {mode} {corner} {clock} at cfg_clk_o"
        else:
            measured = groups.get((top, mode, corner, clock, "block", sinks), {}).get(figure)
            name = f"clock {top} {mode} {corner} {clock} {sinks}"
        if measured is None:
            verdict(False, f"{name}: no {figure} to hold against the reference's {value} ns")
            continue
        change = float(measured) - float(value)
        verdict(abs(change) <= REFERENCE_MARGIN,
                f"{name}: {figure} {float(measured):.3f} ns against {float(value):.3f} ns before, {change:+.3f} ns, "
                f"limit {REFERENCE_MARGIN:.3f}")


def span(figures):
    return f"{float(figures['min']):.3f} to {float(figures['max']):.3f}"


def list_table(widths, header, body):
    """A reStructuredText list table."""
    text = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + body:
        text += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    return text + [""]


def partitions_of(level, mode, corner, clock):
    return sorted({key[4] for key in groups if key[:4] == (level, mode, corner, clock) and key[4] != "block"})


def insertion_rows(level):
    """Mode, corner and clock rows of insertion to flops and SRAMs, and skew."""
    body, missing = [], []
    for mode in MODES:
        for corner in CORNERS:
            for clock in expected_clocks(level, mode):
                block = rows.get((level, mode, corner, clock, "block"))
                flops = groups.get((level, mode, corner, clock, "block", "flops"))
                if block is None or flops is None:
                    missing.append(f"{level} {mode} {corner} {clock}")
                    continue
                srams = groups.get((level, mode, corner, clock, "block", "srams"))
                copies = [rows[(level, mode, corner, clock, part)]["skew"] for part in partitions_of(level, mode, corner, clock)
                          if (level, mode, corner, clock, part) in rows]
                if copies:
                    inside = " / ".join(copies)
                else:
                    inside = "the partition itself" if level == "eq_part" else "no sink in a partition"
                body.append([mode, corner, clock, span(flops), span(srams) if srams else "no SRAM",
                             block["skew"], inside])
    return body, missing


def mode_rows(level):
    """Mode N less mode H at each sink group, for the functional clocks."""
    body, missing = [], []
    for corner in CORNERS:
        for clock in expected_clocks(level, "func_h"):
            keys = sorted((key for key in groups if key[:4] == (level, "func_h", corner, clock)),
                          key=lambda key: (key[4] != "block", key[4], key[5]))
            for key in keys:
                high, normal = groups[key], groups.get((level, "func_n", corner, clock, key[4], key[5]))
                if normal is None:
                    missing.append(f"{level} func_n {corner} {clock} {key[4]} {key[5]}")
                    continue
                difference = {name: float(normal[name]) - float(high[name]) for name in ("min", "max", "mean")}
                body.append([corner, clock, f"{key[4]} {key[5]}", high["mean"], normal["mean"],
                             f"{difference['mean']:+.3f}", f"{difference['min']:+.3f}", f"{difference['max']:+.3f}"])
    return body, missing


def pin_rows():
    """Arrival at each partition's clock pin at the top, and the partition's own insertion behind it."""
    body, missing = [], []
    for corner in CORNERS:
        for part in sorted({key[4] for key in pins}):
            cells = []
            for mode in MODES:
                clock = "scan_clk" if mode == "shift" else "core_clk"
                figures = pins.get((top, mode, corner, clock, part, "clk"))
                if figures is None:
                    missing.append(f"{top} {mode} {corner} {part}/clk")
                    cells.append("not reported")
                else:
                    cells.append(f"{float(figures['max']):.3f}")
            body.append([f"{part}/clk", corner] + cells)
        # The ECO's report times the top alone, with the partition's release layout inside.
        if "eq_part" not in args.levels:
            continue
        cells = []
        for mode in MODES:
            clock = "scan_clk" if mode == "shift" else "core_clk"
            figures = rows.get(("eq_part", mode, corner, clock, "block"))
            cells.append(f"{span(figures)} (mean {figures['mean']})" if figures else "not reported")
            if figures is None:
                missing.append(f"eq_part {mode} {corner} {clock}")
        body.append(["eq_part, clk to its sinks", corner] + cells)
    return body, missing


def forwarded_rows():
    """The forwarded clock at cfg_clk_o against the registers of the clock that it forwards."""
    body, missing = [], []
    for mode in MODES:
        for corner in CORNERS:
            found = [(key[3], figures) for key, figures in ports.items() if key[:3] == (top, mode, corner) and key[4] == "cfg_clk_o"]
            inside = "scan_clk" if mode == "shift" else "cfg_clk"
            registers = rows.get((top, mode, corner, inside, "block"))
            if not found or registers is None:
                missing.append(f"{top} {mode} {corner} cfg_clk_o")
                continue
            clock, figures = found[0]
            body.append([mode, corner, clock, f"{float(figures['arrival']):.3f}", f"{inside}, {span(registers)}"])
    return body, missing


def write_table(path):
    text = [f".. Generated by tests/clock/judge.py --table from the clock report (make {'eco-' if top == 'eq_top_eco' else ''}clock-report). Do not edit.",
            "", "Clock insertion per mode", "========================", "",
            f"These figures are the clock report's, from {args.source}.",
            "Each level is timed flat with extracted parasitics and propagated clocks, and the top reads",
            "the partition's netlist and parasitics in all four copies. Insertion is the late arrival of",
            "the rising edge, with the 5% derate, in ns. The generator flops of cfg_clk and the lockup",
            "latches are left out.", ""]
    missing = []
    for level in args.levels:
        body, lost = insertion_rows(level)
        missing += lost
        text += [f"Insertion and skew, {level}", "-" * len(f"Insertion and skew, {level}"), ""]
        text += list_table([10, 8, 10, 16, 16, 10, 24],
                           ["Mode", "Corner", "Clock", "Flops", "SRAM clock pins", "Skew across the block",
                            "Skew in u_part0 / 1 / 2 / 3"], body)
    text += ["Mode N against mode H", "---------------------", "",
             "Each difference is mode N's arrival less mode H's, for the mean, the earliest and the latest sink",
             "of the group.", ""]
    for level in args.levels:
        body, lost = mode_rows(level)
        missing += lost
        if not body:
            missing.append(f"{level} mode N and H groups")
        text += [f"**{level}**", ""]
        text += list_table([8, 10, 20, 10, 10, 10, 10, 10],
                           ["Corner", "Clock", "Sinks", "Mean H", "Mean N", "N - H, mean", "N - H, earliest",
                            "N - H, latest"], body)
    if top:
        body, lost = pin_rows()
        missing += lost
        text += ["Partition clock pin", "-------------------", "",
                 "The top drives each partition's clk pin with the arrival below, and the partition adds its own",
                 "insertion from the pin to its flops and SRAMs. The pin's arrival is taken at the first cell",
                 "inside the partition, since the pin itself has no timing node in a flat netlist. In shift the",
                 "pin carries scan_clk.", ""]
        text += list_table([26, 8, 22, 22, 22], ["Pin", "Corner", "func_h", "func_n", "shift"], body)
        body, lost = forwarded_rows()
        missing += lost
        text += ["Forwarded clock", "---------------", "",
                 "cfg_clk_o carries cfg_clk out of the block, or scan_clk in shift. Its arrival at the port is",
                 "set beside the insertion to the top's registers of the clock that it forwards.", ""]
        text += list_table([10, 8, 14, 16, 30], ["Mode", "Corner", "Clock at the port", "Arrival at cfg_clk_o",
                                                 "Registers of the forwarded clock"], body)
    return text, missing


if args.table and args.kind == "clock":
    text, missing = write_table(args.table)
    if missing:
        verdict(False, f"clock table: no figures for {', '.join(missing[:4])}" + (f" and {len(missing) - 4} more" if len(missing) > 4 else ""))
    else:
        with open(args.table, "w") as stream:
            stream.write("\n".join(text))
        verdict(True, f"clock table: {len(groups)} sink groups, {len(pins)} partition pins and {len(ports)} "
                      f"forwarded-clock ports written to {args.table}")

print(f"{passed} passed, {failed} failed")
sys.exit(0 if passed and not failed else 1)
