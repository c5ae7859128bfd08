#!/usr/bin/env python3
"""Nets across the top's vertical arm"""
import argparse
import re

# Counts the signal nets that cross a horizontal cut through the vertical arm
# north of the crossing, from the placed DEF. A net crosses when its pins lie
# on both sides of the cut and its pin box overlaps the arm. Cells count at
# their origin, and a partition's pins at the middle of its south edge (north
# copies) or north edge (south copies), where they face the horizontal arm.


def main():
    parser = argparse.ArgumentParser(description='Count the nets that cross the vertical arm north of the crossing')
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--part-width', type=float, required=True)
    parser.add_argument('--part-height', type=float, required=True)
    parser.add_argument('--tracks', type=int, help='vertical tracks across the arm, for the margin')
    args = parser.parse_args()

    text = open(args.layout).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) / units for v in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    width, height = die[2], die[3]
    arm_west, arm_east = args.part_width, width - args.part_width
    arm_north = height - args.part_height
    cut = (arm_north + height) / 2

    # Place every component and pin
    where = {}
    components = text[text.index('\nCOMPONENTS'):text.index('\nEND COMPONENTS')]
    for match in re.finditer(r'^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)', components, re.M):
        name = match.group(1).replace('\\', '')
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        if match.group(2) == 'eq_part':
            x += args.part_width / 2
            y = y if y > height / 2 else y + args.part_height
        where[name] = (x, y)
    pins = text[text.index('\nPINS'):text.index('\nEND PINS')]
    for match in re.finditer(r'^\s*- (\S+) \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)', pins, re.M | re.S):
        where['PIN ' + match.group(1).replace('\\', '')] = (int(match.group(2)) / units, int(match.group(3)) / units)

    # Count the signal nets whose pins lie on both sides of the cut within the arm
    nets = text[text.index('\nNETS'):text.index('\nEND NETS')]
    crossing = 0
    for match in re.finditer(r'^\s*- (\S+)(.*?);', nets, re.M | re.S):
        body = match.group(2)
        if '+ USE CLOCK' in body or '+ USE POWER' in body or '+ USE GROUND' in body:
            continue
        points = [where[(a if a != 'PIN' else 'PIN ' + b).replace('\\', '')]
                  for a, b in re.findall(r'\( (\S+) (\S+) \)', body)
                  if (a if a != 'PIN' else 'PIN ' + b).replace('\\', '') in where]
        if len(points) < 2:
            continue
        ys = [y for _, y in points]
        xs = [x for x, _ in points]
        if min(ys) < cut < max(ys) and min(xs) < arm_east and max(xs) > arm_west:
            crossing += 1
    line = 'arm_nets: %d signal nets cross the vertical arm at y = %.1f um (arm %.2f um wide)' % (
        crossing, cut, arm_east - arm_west)
    if args.tracks:
        line += ', %d tracks, %d free (%.0f%%)' % (args.tracks, args.tracks - crossing,
                                                  100.0 * (args.tracks - crossing) / args.tracks)
    print(line)


if __name__ == '__main__':
    main()
