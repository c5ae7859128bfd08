#!/usr/bin/env python3
"""Route check verdicts"""

import argparse
import re
import sys
from pathlib import Path

ITEMS = ["unconstrained", "sdc", "macros", "supply", "unrouted", "overflow", "drc", "slack"]
LAYOUT_ITEMS = ["macros", "supply", "unrouted"]

# Endpoints that check_setup lists and the timing script accepts, by the start of its reason
ACCEPTED = {
    "clock output": "forwarded clock",
    "unread input": "no load",
    "bounded by set_max_delay": "bounded by set_max_delay",
}


def shorten(entries, count=3):
    text = ", ".join(entries[:count])
    return text + (", ..." if len(entries) > count else "")


def read_pending(path):
    rows = {}
    if not path.is_file():
        return rows
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0].startswith("route-check:"):
            rows[fields[0]] = fields[1].strip() if len(fields) > 1 else "no reason given"
    return rows


def layout_verdicts(level, log):
    verdicts = {}
    text = log.read_text(errors="replace") if log.is_file() else ""
    pattern = re.compile(rf"^(PASS|FAIL) route-check {level} (\w+): (.*)$", re.M)
    for verdict, item, figure in pattern.findall(text):
        verdicts[item] = (verdict == "PASS", figure)
    for item in LAYOUT_ITEMS:
        if item not in verdicts:
            verdicts[item] = (False, f"no verdict in {log}")
    return verdicts


# Unconstrained endpoints of each level, which a pending row must name one by one
named = {}


def timing_verdicts(level, work, modes, corners):
    figures = {}
    missing = []
    unconstrained = {mode: [] for mode in modes}
    accepted = {}
    counts = {mode: 0 for mode in modes}
    misses = {mode: [] for mode in modes}
    for mode in modes:
        for corner in corners:
            log = work / f"{level}_{mode}_{corner}.log"
            text = log.read_text(errors="replace") if log.is_file() else ""
            found = re.search(
                rf"^route-check timing {level} {mode} {corner} setup (\S+) hold (\S+) unconstrained (\d+) sdc (\d+)$",
                text, re.M)
            if not found:
                missing.append(f"{mode} {corner}")
                continue
            figures[mode, corner] = (float(found[1]), float(found[2]))
            counts[mode] = max(counts[mode], int(found[3]))
            for pin in re.findall(rf"^route-check unconstrained: {mode} (.*)$", text, re.M):
                if pin not in unconstrained[mode]:
                    unconstrained[mode].append(pin)
            for pin, reason in re.findall(rf"^route-check accepted: {mode} (\S+) (.*)$", text, re.M):
                kind = next((kind for kind in ACCEPTED if reason.startswith(kind)), None)
                if kind is None:
                    # Count a reason that this judge does not know as unconstrained.
                    if pin not in unconstrained[mode]:
                        unconstrained[mode].append(pin)
                        counts[mode] += 1
                    continue
                accepted.setdefault(kind, [])
                if pin not in accepted[kind]:
                    accepted[kind].append(pin)
            for miss in re.findall(rf"^route-check sdc: {mode} (.*)$", text, re.M):
                miss = re.sub(r"^\[WARNING ([A-Z]+-\d+)\] ", r"\1 ", miss)
                if miss not in misses[mode]:
                    misses[mode].append(miss)
    verdicts = {}
    if missing:
        for item in ["unconstrained", "sdc", "slack"]:
            verdicts[item] = (False, f"no timing report from {shorten(missing)} (logs in {work})")
        return verdicts

    # Unconstrained endpoints per mode, and those accepted for what they are
    bad = [f"{mode} {counts[mode]} ({shorten(unconstrained[mode])})" for mode in modes if counts[mode]]
    figure = ", ".join(bad) if bad else "no unconstrained endpoint in " + " ".join(modes)
    if accepted:
        figure += "; accepted " + ", ".join(f"{' '.join(accepted[kind])} ({ACCEPTED[kind]})"
                                            for kind in ACCEPTED if kind in accepted)
    verdicts["unconstrained"] = (not bad, figure)
    named[level] = sorted({pin for mode in modes for pin in unconstrained[mode]})

    # Constraints that match nothing, per mode
    bad = [f"{mode} {len(misses[mode])} ({shorten(misses[mode], 2)})" for mode in modes if misses[mode]]
    verdicts["sdc"] = (not bad, ", ".join(bad) if bad else "every query found its objects in " + " ".join(modes))

    # Negative slack, worst first
    failing = []
    for (mode, corner), (setup, hold) in figures.items():
        for check, slack in (("setup", setup), ("hold", hold)):
            if slack < 0:
                failing.append((slack, f"{mode} {corner} {check} {slack:.3f} ns"))
    if failing:
        verdicts["slack"] = (False, ", ".join(text for _, text in sorted(failing)))
    else:
        setup = min(figures.items(), key=lambda entry: entry[1][0])
        hold = min(figures.items(), key=lambda entry: entry[1][1])
        verdicts["slack"] = (True, f"worst setup {setup[1][0]:.3f} ns ({' '.join(setup[0])}), "
                                   f"worst hold {hold[1][1]:.3f} ns ({' '.join(hold[0])})")
    return verdicts


def overflow_verdict(log, bound):
    # Read the total of the final congestion report of global routing
    if not log.is_file():
        return False, f"no global routing log {log}"
    text = log.read_text(errors="replace")
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", text, re.M)
    if not totals:
        return False, f"no congestion total in {log}"
    tracks = int(totals[-1][2])
    if tracks > bound:
        return False, f"global routing leaves {tracks} tracks of overflow, more than {bound} ({log.name})"
    return True, f"global routing leaves {tracks} tracks of overflow, at most {bound} ({log.name})"


def drc_verdict(report):
    if not report.is_file():
        return False, f"no report {report}"
    text = report.read_text(errors="replace")
    kinds = re.findall(r"^\s*violation type:\s*(.*?)\s*$", text, re.M)
    if not kinds and text.strip():
        return False, f"cannot read {report}"
    if not kinds:
        return True, f"no violation in {report.name}"
    tally = {}
    for kind in kinds:
        tally[kind] = tally.get(kind, 0) + 1
    ranked = sorted(tally.items(), key=lambda entry: -entry[1])
    noun = "violation" if len(kinds) == 1 else "violations"
    return False, f"{len(kinds)} {noun} in {report.name} (" + shorten([f"{kind} {n}" for kind, n in ranked]) + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--drc", nargs="+", required=True, help="LEVEL=REPORT")
    parser.add_argument("--global-route", nargs="+", required=True, help="LEVEL=LOG")
    parser.add_argument("--overflow", nargs="+", required=True, help="LEVEL=TRACKS, the most overflow allowed")
    parser.add_argument("--pending", type=Path, required=True)
    args = parser.parse_args()

    reports = dict(entry.split("=", 1) for entry in args.drc)
    routes = dict(entry.split("=", 1) for entry in args.global_route)
    bounds = {level: int(tracks) for level, tracks in (entry.split("=", 1) for entry in args.overflow)}
    pending = read_pending(args.pending)
    failed = False

    for level in args.levels:
        verdicts = layout_verdicts(level, args.work / f"{level}_layout.log")
        verdicts.update(timing_verdicts(level, args.work, args.modes, args.corners))
        verdicts["drc"] = drc_verdict(Path(reports.get(level, "")))
        if level in bounds:
            verdicts["overflow"] = overflow_verdict(Path(routes.get(level, "")), bounds[level])
        else:
            verdicts["overflow"] = (False, f"no overflow bound for {level}")
        for item in ITEMS:
            good, figure = verdicts[item]
            key = f"route-check:{level}:{item}"
            reason = pending.pop(key, None)
            if good and reason is None:
                print(f"PASS route-check {level} {item}: {figure}")
            elif good:
                print(f"FAIL route-check {level} {item}: passes ({figure}), remove the row {key}")
                failed = True
            elif reason is None:
                print(f"FAIL route-check {level} {item}: {figure}")
                failed = True
            elif item == "unconstrained" and [pin for pin in named.get(level, []) if pin not in reason.split()]:
                unnamed = [pin for pin in named[level] if pin not in reason.split()]
                print(f"FAIL route-check {level} {item}: {figure}, and the row {key} does not name "
                      f"{shorten(unnamed)}")
                failed = True
            else:
                print(f"FAIL route-check {level} {item}: {figure} (pending: {reason})")

    # Rows that name no level or item of this check
    for key in pending:
        print(f"FAIL route-check pending: the row {key} names no item of this check")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
