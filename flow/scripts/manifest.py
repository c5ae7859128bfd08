#!/usr/bin/env python3
"""Hand-off manifest"""

import csv
import hashlib
import pathlib
import re
import subprocess
import sys

MODES = ("func_h", "func_n", "shift")
CORNERS = ("slow", "typ", "fast")


def commit():
    # Mark a build from a work tree that differs from its commit
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("+changes" if changes.strip() else "")


def describe(level, name):
    # Read mode and corner from the file name
    stem = name.split(".")[0]
    rest = stem[len(level):].lstrip("_")
    mode = next((m for m in MODES if rest == m or rest.startswith(m + "_")), "")
    corner = next((c for c in CORNERS if rest == c or rest.endswith("_" + c)), "")
    return mode or "-", corner or "-"


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    root = pathlib.Path(sys.argv[1])
    levels = sys.argv[2:]
    revision = commit()
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["file", "level", "mode", "corner", "sha256", "commit"])
    count = 0
    for level in levels:
        files = sorted(path for path in (root / level).iterdir() if path.is_file())
        if not files:
            sys.exit(f"manifest.py: nothing in {root / level}")
        for path in files:
            if not re.match(re.escape(level) + r"(\W|_|$)", path.name):
                sys.exit(f"manifest.py: {path} is not named after {level}")
            mode, corner = describe(level, path.name)
            writer.writerow([f"{level}/{path.name}", level, mode, corner, checksum(path), revision])
            count += 1
    print(f"manifest.py: {count} files", file=sys.stderr)


if __name__ == "__main__":
    main()
