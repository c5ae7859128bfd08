#!/usr/bin/env python3
"""Outline from cell area"""
import argparse
import math

SITE = 0.48
ROW = 3.78
HALO = 6.0
PAIR_GAP = 12.0
BUFFER_SRAM = (784.48, 191.34)
SURVIVOR_SRAM = (416.64, 118.78)
CONTEXT_SRAM = (784.48, 118.78)
LOG_SRAM = (416.64, 118.78)
SRAM_PIN_HALO = 20.0
TRACK = 0.48
ASPECT = 1.4


def partition_macros():
    # The buffer column stands on the west edge from the south edge to the
    # north edge, two pairs 12 um apart, and the survivor SRAM in the
    # north-east corner. Halos count inside the core only, and the halos
    # between the two pairs fill the gap.
    column = (BUFFER_SRAM[0] + HALO) * (4 * BUFFER_SRAM[1] + 4 * HALO + PAIR_GAP)
    survivor = (SURVIVOR_SRAM[0] + HALO) * (SURVIVOR_SRAM[1] + HALO)
    return column + survivor


def top_macros(part_width, part_height):
    # Partitions in the corners, and each top SRAM one halo below the upper
    # partitions, so that its north halo lies in theirs.
    parts = 4 * (part_width + HALO) * (part_height + HALO)
    srams = sum((size[0] + 2 * HALO) * (size[1] + HALO) for size in (CONTEXT_SRAM, LOG_SRAM))
    return parts + srams


def outline(part_cells, part_utilization, vertical, horizontal):
    # Partition core: own area at its target and the macros
    part_core = part_cells / part_utilization + partition_macros()

    # Shape the partition so that the top comes out at 1.4:1
    # 2 W + vertical = 1.4 (2 H + horizontal), so W = 1.4 H + offset.
    offset = (ASPECT * horizontal - vertical) / 2
    height = (-offset + math.sqrt(offset * offset + 4 * ASPECT * part_core)) / (2 * ASPECT)
    rows = round(height / ROW)
    part_height = rows * ROW
    sites = math.floor((ASPECT * part_height + offset) / SITE)
    part_width = sites * SITE
    part_own = part_width * part_height - partition_macros()

    top_width = 2 * part_width + vertical
    top_height = 2 * part_height + horizontal
    top_own = top_width * top_height - top_macros(part_width, part_height)
    return part_width, part_height, sites, rows, part_own, top_width, top_height, top_own


def main():
    parser = argparse.ArgumentParser(description="Derive both outlines from the cell area at the floorplan, scan flops included")
    parser.add_argument("--part-cells", type=float, required=True, help="partition cell area, um2")
    parser.add_argument("--top-cells", type=float, required=True, help="top's own cell area, um2")
    parser.add_argument("--part-utilization", type=float, default=0.62)
    parser.add_argument("--top-utilization", type=float, default=0.64)
    parser.add_argument("--north-pins", type=int, default=115, help="signal and clock pins on the north edge")
    parser.add_argument("--north-pitch", type=float, default=0.96, help="their pitch on Metal4, um")
    parser.add_argument("--vertical-arm", type=float, help="override the width that the north pins give")
    parser.add_argument("--horizontal-arm", type=float, help="override the height that the top's target gives")
    args = parser.parse_args()

    # Vertical arm: the north pin row between the partitions' halos
    # Whole pin pitches keep the row's centre, and so every pin, on a track.
    pin_row = (args.north_pins - 1) * args.north_pitch
    vertical = args.vertical_arm or math.ceil((pin_row + 2 * HALO) / args.north_pitch - 1e-9) * args.north_pitch

    # Horizontal arm: at least the context SRAM with its row halo, its pin
    # blockage and the lower partitions' halo, in whole rows. Its channel
    # takes what the top's target leaves.
    least = HALO + CONTEXT_SRAM[1] + SRAM_PIN_HALO + HALO
    first_row = math.ceil(least / ROW - 1e-9)
    if args.horizontal_arm:
        horizontal = args.horizontal_arm
    else:
        candidates = [row * ROW for row in range(first_row, first_row + 40)]
        horizontal = min(candidates, key=lambda arm: abs(
            args.top_cells / outline(args.part_cells, args.part_utilization, vertical, arm)[7] - args.top_utilization))

    part_width, part_height, sites, rows, part_own, top_width, top_height, top_own = outline(
        args.part_cells, args.part_utilization, vertical, horizontal)
    print(f"partition  {part_width:.2f} x {part_height:.2f} um ({sites} sites by {rows} rows), "
          f"die {part_width * part_height:.4g} um2, own area {part_own:.0f} um2, "
          f"utilization {args.part_cells / part_own:.3f}")
    print(f"top        {top_width:.2f} x {top_height:.2f} um, {top_width / top_height:.4f}:1, "
          f"die {top_width * top_height:.4g} um2, own area {top_own:.0f} um2, "
          f"utilization {args.top_cells / top_own:.3f}")

    # Vertical tracks across the arm on Metal2 and Metal4, and a fifth kept free
    tracks = 2 * math.floor(vertical / TRACK)
    channel = horizontal - least
    print(f"arms       vertical {vertical:.2f} um (north pin row {pin_row:.2f} um), "
          f"horizontal {horizontal:.2f} um ({horizontal / ROW:.0f} rows, channel {channel:.2f} um beyond the SRAM's blockage "
          f"and the lower halo); {tracks} vertical tracks across the vertical arm, at most {math.floor(0.8 * tracks)} crossing nets")


if __name__ == "__main__":
    main()
