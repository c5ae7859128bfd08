#!/usr/bin/env python3
"""Extraction rules with every capacitance scaled"""

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_rcx.py RULES FACTOR OUT")
    source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    lines = open(source).read().splitlines()
    scaled = 0
    in_table = False
    out = []
    for line in lines:
        words = line.split()
        if line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and words:
            # Rows hold distance, coupling, fringe and resistance
            if len(words) != 4:
                sys.exit(f"scale_rcx.py: cannot read row: {line}")
            distance, coupling, fringe, resistance = (float(word) for word in words)
            line = f"{words[0]} {coupling * factor:.6g} {fringe * factor:.6g} {words[3]}"
            scaled += 1
        out.append(line)
    if scaled == 0:
        sys.exit("scale_rcx.py: no table rows found in " + source)
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"scale_rcx.py: {scaled} rows scaled by {factor} into {target}")


if __name__ == "__main__":
    main()
