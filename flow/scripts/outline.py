#!/usr/bin/env python3
"""Outline from cell area"""
import argparse
import math

SITE = 0.48
ROW = 3.78
HALO = 6.0
BUFFER_SRAM = (784.48, 191.34)
SURVIVOR_SRAM = (416.64, 118.78)
CONTEXT_SRAM = (784.48, 118.78)
LOG_SRAM = (416.64, 118.78)
ASPECT = 1.4


def with_halo(size):
    return (size[0] + 2 * HALO) * (size[1] + 2 * HALO)


def main():
    parser = argparse.ArgumentParser(description="Derive both outlines from the cell area at the floorplan, scan flops included")
    parser.add_argument("--part-cells", type=float, required=True, help="partition cell area, um2")
    parser.add_argument("--top-cells", type=float, required=True, help="top's own cell area, um2")
    parser.add_argument("--part-utilization", type=float, default=0.62)
    parser.add_argument("--top-utilization", type=float, default=0.64)
    parser.add_argument("--vertical-arm", type=float, default=140.16)
    parser.add_argument("--horizontal-arm", type=float, default=185.22)
    args = parser.parse_args()

    # Partition core: own area at its target, and the five SRAMs with their halos
    part_macros = 4 * with_halo(BUFFER_SRAM) + with_halo(SURVIVOR_SRAM)
    part_core = args.part_cells / args.part_utilization + part_macros

    # Shape the partition so that the top comes out at 1.4:1
    # 2 W + vertical = 1.4 (2 H + horizontal), so W = 1.4 H + offset.
    offset = (ASPECT * args.horizontal_arm - args.vertical_arm) / 2
    height = (-offset + math.sqrt(offset * offset + 4 * ASPECT * part_core)) / (2 * ASPECT)
    rows = round(height / ROW)
    part_height = rows * ROW
    sites = math.floor((ASPECT * part_height + offset) / SITE)
    part_width = sites * SITE
    part_own = part_width * part_height - part_macros

    # Top: partitions in the corners, the cross between them
    top_width = 2 * part_width + args.vertical_arm
    top_height = 2 * part_height + args.horizontal_arm
    top_own = (top_width * top_height
               - 4 * (part_width + 2 * HALO) * (part_height + 2 * HALO)
               - with_halo(CONTEXT_SRAM) - with_halo(LOG_SRAM))

    print(f"partition  {part_width:.2f} x {part_height:.2f} um ({sites} sites by {rows} rows), "
          f"die {part_width * part_height:.4g} um2, own area {part_own:.0f} um2, "
          f"utilization {args.part_cells / part_own:.3f}")
    print(f"top        {top_width:.2f} x {top_height:.2f} um, {top_width / top_height:.4f}:1, "
          f"die {top_width * top_height:.4g} um2, own area {top_own:.0f} um2, "
          f"utilization {args.top_cells / top_own:.3f}")
    print(f"top cells at {args.top_utilization:.2f} of that own area: {args.top_utilization * top_own:.0f} um2")


if __name__ == "__main__":
    main()
