#!/usr/bin/env python3
"""Partition inside the top's GDS"""

import sys

import klayout.db as db


def content(layout, cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    instances = sum(1 for _ in cell.each_inst())
    return shapes, instances


def main():
    top_gds, part_gds, name = sys.argv[1:4]
    top = db.Layout()
    top.read(top_gds)
    part = db.Layout()
    part.read(part_gds)

    # Compare the partition cell of both files
    inside = top.cell(name)
    own = part.cell(name)
    if own is None:
        sys.exit(f"gds_holds_part.py: {part_gds} has no cell {name}")
    if inside is None:
        print(f"gds_holds_part.py: {top_gds} has no cell {name}")
        sys.exit(1)
    placed = sum(1 for inst in top.top_cell().each_inst() if inst.cell.name == name)
    if content(top, inside) != content(part, own):
        print(f"gds_holds_part.py: {name} in {top_gds} holds {content(top, inside)} shapes and instances, "
              f"its own GDS {content(part, own)}")
        sys.exit(1)
    print(f"gds_holds_part.py: {top_gds} holds {name} as in its own GDS "
          f"({content(part, own)[0]} shapes, {content(part, own)[1]} instances), placed {placed} times")


if __name__ == "__main__":
    main()
