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
args = parser.parse_args()

rows = {}
try:
    lines = open(args.figures).read().splitlines()
except OSError:
    lines = []
for line in lines:
    words = line.split()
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
                if level == "eq_top" and clock == "core_clk":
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

print(f"{passed} passed, {failed} failed")
sys.exit(0 if passed and not failed else 1)
