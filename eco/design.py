#!/usr/bin/env python3
"""Design file of the patched RTL"""

import json
import pathlib
import sys


def main():
    source, patched_dir, sdc = sys.argv[1:4]
    design = json.loads(pathlib.Path(source).read_text())

    # Point every RTL file at its patched copy
    files = []
    for name in design["files"]:
        if not name.startswith("rtl/"):
            sys.exit(f"design.py: {name} in {source} lies outside rtl/")
        patched = pathlib.Path(patched_dir) / name[len("rtl/"):]
        if not patched.is_file():
            sys.exit(f"design.py: {patched} is missing")
        files.append(str(patched))
    design["files"] = files

    # Take the ECO's constraints
    if not pathlib.Path(sdc).is_file():
        sys.exit(f"design.py: {sdc} is missing")
    design["flow"]["sdc"] = [sdc]

    json.dump(design, sys.stdout, indent=2)
    print()
    print(f"design.py: {len(files)} files from {patched_dir}, constraints {sdc}", file=sys.stderr)


if __name__ == "__main__":
    main()
