#!/usr/bin/env python3
"""Copy of a netlist or box list without some pins of a black box"""

import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: remove_box_pins.py FILE COPY BOX PIN...")
source, target, box, pins = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()
removed = 0

# Drop the pins from the box's own declaration, where the file holds it
declaration = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(box), text, re.S | re.M)
if declaration:
    names = [name.strip() for name in declaration.group(1).split(",") if name.strip() not in pins]
    body = declaration.group(2)
    for pin in pins:
        body, count = re.subn(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?%s\s*;\n" % re.escape(pin), "", body, flags=re.M)
        removed += count
    text = (text[:declaration.start()] + f"module {box}({', '.join(names)});" + body + "endmodule"
            + text[declaration.end():])

# Drop the pins from every instance of the box
def strip(match):
    global removed
    connections = match.group(2)
    for pin in pins:
        connections, count = re.subn(r"\s*\.%s\s*\((\{[^}]*\}|[^()]*)\)\s*,?" % re.escape(pin), "", connections)
        removed += count
    connections = re.sub(r",\s*$", "", connections)
    return match.group(1) + connections + ");"

text = re.sub(r"(^\s*%s\s+\S+\s*\()(.*?)\);" % re.escape(box), strip, text, flags=re.S | re.M)
if not removed:
    sys.exit(f"remove_box_pins: no pin {' '.join(pins)} of {box} in {source}")
print(f"remove_box_pins: {removed} pins of {box} removed from {source}")
open(target, "w").write(text)
