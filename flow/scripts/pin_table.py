#!/usr/bin/env python3
"""Pin table for the documents"""

import csv
import re
import sys


def runs(pins):
    # Join neighbouring bits of one bus on one edge and layer into a row
    rows = []
    for pin in pins:
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        last = rows[-1] if rows else None
        if (last and bit is not None and last["base"] == base and last["bit"] is not None
                and abs(bit - last["bit"]) == 1 and (last["step"] in (0, bit - last["bit"]))
                and (last["edge"], last["layer"], last["direction"]) == (pin["edge"], pin["layer"], pin["direction"])):
            last["step"] = bit - last["bit"]
            last["bit"] = bit
            last["end"] = pin
            continue
        rows.append({"base": base, "bit": bit, "first": bit, "step": 0, "start": pin, "end": pin,
                     "edge": pin["edge"], "layer": pin["layer"], "direction": pin["direction"]})
    return rows


def main():
    source, target, title = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(source, newline="") as file:
        pins = list(csv.DictReader(file))
    if not pins:
        sys.exit(f"pin_table.py: no pins in {source}")

    lines = [f".. list-table:: {title}", "   :header-rows: 1", "",
             "   * - Pin", "     - Direction", "     - Edge", "     - Layer", "     - From (um)", "     - To (um)"]
    for row in runs(pins):
        name = row["base"]
        if row["first"] is not None:
            name += f"[{row['first']}]" if row["first"] == row["bit"] else f"[{row['first']}:{row['bit']}]"
        start, end = row["start"], row["end"]
        lines += [f"   * - ``{name}``", f"     - {row['direction']}", f"     - {row['edge']}",
                  f"     - {row['layer']}", f"     - {start['x_um']}, {start['y_um']}",
                  f"     - {end['x_um']}, {end['y_um']}" if end is not start else "     -"]
    with open(target, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"pin_table.py: {len(pins)} pins in {len(runs(pins))} rows in {target}")


if __name__ == "__main__":
    main()
