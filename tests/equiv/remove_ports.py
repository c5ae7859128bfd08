#!/usr/bin/env python3
"""Netlist copy without the named output ports"""

import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: remove_ports.py NETLIST COPY PORT...")
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

# Split off the module header
header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"remove_ports: no module in {source}")
names = [name.strip() for name in header.group(2).split(",")]
body = text[header.end():]

for port in ports:
    if port not in names:
        sys.exit(f"remove_ports: no port {port} in {source}")
    names.remove(port)

    # Drop the declaration and the assigns that drive the port
    declaration = re.search(r"^\s*output\s+(\[[^\]]*\]\s*)?%s\s*;\n" % re.escape(port), body, re.M)
    if not declaration:
        sys.exit(f"remove_ports: {port} is not an output of {source}")
    width = declaration.group(1) or ""
    body = body[:declaration.start()] + body[declaration.end():]
    body, assigned = re.subn(r"^\s*assign\s+%s(\[\d+\])?\s*=.*;\n" % re.escape(port), "", body, flags=re.M)

    # Keep a port that cells still drive as an unread wire
    # Synthesis ties an unused output with tie cells, which stay in the copy.
    if re.search(r"[\s({,]%s\b" % re.escape(port), body):
        body = f"\n  wire {width}{port};" + body
        print(f"remove_ports: {port} removed with {assigned} assigns, its cell drivers left on a wire")
    else:
        print(f"remove_ports: {port} removed with {assigned} assigns")

# Write the header back
ports_text = ",\n    ".join(names)
text = text[:header.start()] + f"module {header.group(1)} ({ports_text});" + body
open(target, "w").write(text)
