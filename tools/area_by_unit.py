#!/usr/bin/env python3
"""Area by unit"""
import re
import sys

# Cells, area and flops per module instance, from a hierarchical cell report
# A flop becomes sg13g2_sdfrbpq_1 in layout, so its scan area is counted too.
# Usage: area_by_unit.py REPORT [--depth N]

SCAN_FLOP_AREA = 63.504  # sg13g2_sdfrbpq_1, um2
FLOP_AREA = 48.9888     # sg13g2_dfrbpq_1


def parse(path):
    mods = {}
    cur = None
    in_sub = False
    for line in open(path):
        m = re.match(r"^=== (.+) ===$", line)
        if m:
            cur = m.group(1)
            if cur == "design hierarchy":
                break
            mods[cur] = {"cells": 0, "area": 0.0, "flops": 0, "macro_area": 0.0, "subs": []}
            in_sub = False
            continue
        if cur is None:
            continue
        s = line.split()
        if not s:
            continue
        if len(s) >= 3 and s[1] == "-" and s[2] == "submodules":
            in_sub = True
            continue
        if in_sub and len(s) == 3 and s[1] == "-":
            mods[cur]["subs"].append((s[2], int(s[0])))
            continue
        if len(s) == 3 and re.match(r"^\d+$", s[0]) and re.match(r"^[\d.]+$", s[1]):
            n, a, c = int(s[0]), float(s[1]), s[2]
            if c == "cells":
                continue
            if c.startswith("RM_IHPSG13"):
                mods[cur]["macro_area"] += a
                continue
            mods[cur]["cells"] += n
            mods[cur]["area"] += a
            if c.startswith("sg13g2_dfrbp") or c.startswith("sg13g2_sdf"):
                mods[cur]["flops"] += n
            continue
        if s[0] in ("Chip", "of") or "ports" in line or "port bits" in line:
            continue
        if re.match(r"^\d+$", s[0]) and len(s) >= 2 and s[1] == "-":
            continue
        raise SystemExit(f"area_by_unit.py: unparsed line in {cur}: {line.rstrip()}")
    return mods


def total(mods, name, memo):
    if name in memo:
        return memo[name]
    m = mods[name]
    t = {k: m[k] for k in ("cells", "area", "flops", "macro_area")}
    for sub, n in m["subs"]:
        st = total(mods, sub, memo) if sub in mods else None
        if st is None:
            continue   # black box (the partition at the top)
        for k in t:
            t[k] += n * st[k]
    memo[name] = t
    return t


def base(name):
    return re.sub(r"(__[0-9a-f]+)?(\$v?\d+)?$", "", name)


def walk(mods, name, path, depth, maxdepth, memo, out):
    t = total(mods, name, memo)
    out.append((path, base(name), t))
    if depth >= maxdepth:
        return
    groups = {}
    for sub, n in mods[name]["subs"]:
        if sub not in mods:
            continue
        groups.setdefault(base(sub), []).append((sub, n))
    for b, lst in sorted(groups.items()):
        if len(lst) == 1 and lst[0][1] == 1:
            walk(mods, lst[0][0], path + "/" + b, depth + 1, maxdepth, memo, out)
        else:
            agg = {"cells": 0, "area": 0.0, "flops": 0, "macro_area": 0.0}
            cnt = 0
            for sub, n in lst:
                st = total(mods, sub, memo)
                cnt += n
                for k in agg:
                    agg[k] += n * st[k]
            out.append((path + "/" + b + f" (x{cnt})", b, agg))


def main():
    args = sys.argv[1:]
    depth = 3
    if "--depth" in args:
        i = args.index("--depth")
        depth = int(args[i + 1])
        del args[i:i + 2]
    mods = parse(args[0])
    used = {s for m in mods.values() for s, _ in m["subs"]}
    tops = [m for m in mods if m not in used]
    if len(tops) != 1:
        raise SystemExit(f"area_by_unit.py: expected one top module, found {tops}")
    memo = {}
    out = []
    walk(mods, tops[0], tops[0], 0, depth, memo, out)
    print(f"{'unit':58s} {'cells':>7s} {'area_um2':>10s} {'flops':>6s} {'area_scan':>10s}")
    for path, b, t in out:
        scan = t["area"] + t["flops"] * (SCAN_FLOP_AREA - FLOP_AREA)
        print(f"{path:58s} {t['cells']:7d} {t['area']:10.0f} {t['flops']:6d} {scan:10.0f}")


if __name__ == "__main__":
    main()
