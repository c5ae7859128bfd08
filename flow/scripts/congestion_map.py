#!/usr/bin/env python3
"""Global-route overflow map"""

import argparse
import re
import struct
import sys
import zlib

MACRO_FILL = (205, 190, 160)
MACRO_EDGE = (120, 100, 70)
CORE_FILL = (235, 240, 250)
HORIZONTAL = (220, 30, 30)
VERTICAL = (30, 60, 220)


def read_def(path, macros):
    """Die box and placed macro boxes (um) from a DEF."""
    units = 1000.0
    die = None
    boxes = []
    section = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            break
        elif section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in macros:
                width, height = macros[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = float(match.group(3)) / units
                y = float(match.group(4)) / units
                boxes.append((x, y, x + width, y + height))
    if die is None:
        sys.exit("congestion_map.py: no DIEAREA in " + path)
    return die, boxes


def read_lef_sizes(paths):
    """Sizes of the block macros named in LEF files."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if not re.search(r"CLASS\s+BLOCK", match.group(2)):
                continue
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_overflow(path):
    """Overflowing gcell edges: (kind, box, overflow in tracks)."""
    edges = []
    kind = None
    overflow = 1
    for line in open(path):
        if line.startswith("violation type:"):
            kind = "horizontal" if "Horizontal" in line else "vertical"
        elif "comment:" in line:
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            overflow = max(1, int(match.group(2)) - int(match.group(1))) if match else 1
        elif "bbox" in line:
            numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)]
            if len(numbers) < 4 or kind is None:
                sys.exit("congestion_map.py: cannot read line: " + line.strip())
            edges.append((kind, numbers[:4], overflow))
    return edges


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--mark", type=float, default=4.0, help="smallest mark size in pixels")
    args = parser.parse_args()

    die, boxes = read_def(args.def_file, read_lef_sizes(args.lef))
    edges = read_overflow(args.report)
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [bytearray(CORE_FILL * args.width) for _ in range(height)]

    def fill(box, colour, outline=None, grow=0.0):
        x0 = int((box[0] - die[0]) * scale - grow)
        x1 = int((box[2] - die[0]) * scale + grow)
        y0 = int((die[3] - box[3]) * scale - grow)
        y1 = int((die[3] - box[1]) * scale + grow)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = pixels[y]
            for x in range(max(0, x0), min(args.width, x1 + 1)):
                edge = outline and (y in (y0, y1) or x in (x0, x1))
                row[3 * x:3 * x + 3] = bytes(outline if edge else colour)

    # Draw the macros, then every overflowing edge, grown to stay visible
    for box in boxes:
        fill(box, MACRO_FILL, MACRO_EDGE)
    total = 0
    for kind, box, overflow in edges:
        total += overflow
        fill(box, HORIZONTAL if kind == "horizontal" else VERTICAL, grow=args.mark / 2 * overflow)
    write_png(args.png, args.width, height, pixels)
    print(f"congestion_map.py: {len(edges)} overflowing gcell edges, {total} tracks, {len(boxes)} macros: {args.png}")


if __name__ == "__main__":
    main()
