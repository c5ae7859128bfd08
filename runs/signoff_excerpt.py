#!/usr/bin/env python3
"""Sign-off report excerpt"""
import argparse
import collections
import json


def main():
    parser = argparse.ArgumentParser(description="Write the verdict and the worst setup and hold path of each mode and corner from sign-off's report.json")
    parser.add_argument("report")
    parser.add_argument("--release", required=True, help="release name and commit, for the title line")
    args = parser.parse_args()

    with open(args.report) as file:
        report = json.load(file)
    states = collections.defaultdict(list)
    for name, check in report["checks"].items():
        states[check["status"]].append(name)

    print(f"# Sign-off of {report['name']}, {args.release}")
    print(f"# Excerpt of sign-off's report.json, written by runs/signoff_excerpt.py")
    print(f"SIGNOFF {report['verdict']} {report['name']}: {len(states['pass'])} passed; "
          + "; ".join(f"{status}: {', '.join(sorted(names))}" for status, names in sorted(states.items()) if status != "pass"))

    # Worst setup and hold of each mode and corner
    slack = report["checks"].get("slack")
    if slack is None:
        raise SystemExit("signoff_excerpt.py: the report has no slack check")
    for item in slack["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind in ("setup", "hold"):
            print(f"{item['status'].upper():4} {kind:5} {mode:6} {corner:18} {item['text']}")


if __name__ == "__main__":
    main()
