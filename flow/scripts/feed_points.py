#!/usr/bin/env python3
# Chip feed points for IR drop

import argparse
import re
import sys
from pathlib import Path

TOP_DEF = "eq_top/orfs/results/ihp-sg13g2/eq_top/base/6_final.def"
PART_DEF = "eq_part/orfs/results/ihp-sg13g2/eq_part/base/6_final.def"
RAILS = ("VDD", "VSS")


def read_def(path):
    """Die size, special-net stripes by (net, layer) and component placements, in um."""
    die, stripes, places = None, {}, {}
    net, units, section = None, 1000, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith(("COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and (match := re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)):
                places[match[1]] = (match[2], int(match[3]) / units, int(match[4]) / units, match[5])
            elif section == "SPECIALNETS":
                if match := re.match(r"\s*- (\S+)", line):
                    net = match[1]
                match = re.search(r"(?:NEW|ROUTED) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
                if match and net in RAILS:
                    x1, y1 = int(match[3]), int(match[4])
                    x2 = x1 if match[5] == "*" else int(match[5])
                    y2 = y1 if match[6] == "*" else int(match[6])
                    stripes.setdefault((net, match[1]), []).append(
                        (int(match[2]) / units, x1 / units, y1 / units, x2 / units, y2 / units))
    if die is None:
        sys.exit(f"feed_points: {path} has no DIEAREA")
    return die, stripes, places


def horizontal(stripes):
    """Centre lines of horizontal stripes as (y, x_low, x_high)."""
    return sorted((y1, min(x1, x2), max(x1, x2)) for _, x1, y1, x2, y2 in stripes if y1 == y2)


def vertical(stripes):
    """Centre lines of vertical stripes as (x, y_low, y_high)."""
    return sorted((x1, min(y1, y2), max(y1, y2)) for _, x1, y1, x2, y2 in stripes if x1 == x2)


def bump_points(die, stripes, pitch):
    """A checkerboard of bumps over the die, each landed on the nearest top strap of its rail."""
    width, height = die
    columns, rows = int(width // pitch), int(height // pitch)
    left, bottom = (width - (columns - 1) * pitch) / 2, (height - (rows - 1) * pitch) / 2
    points = {rail: [] for rail in RAILS}
    for column in range(columns):
        for row in range(rows):
            rail = RAILS[(column + row) % 2]
            x, y = left + column * pitch, bottom + row * pitch
            straps = [strap for strap in horizontal(stripes[(rail, "TopMetal2")]) if strap[1] <= x <= strap[2]]
            if not straps:
                sys.exit(f"feed_points: no TopMetal2 strap of {rail} under x = {x:.2f}")
            landed = min(straps, key=lambda strap: abs(strap[0] - y))[0]
            points[rail].append(("TopMetal2", round(x, 3), round(landed, 3)))
    return points


def to_partition(x, y, origin, orientation, size):
    """A top coordinate in the frame of a partition copy placed at origin with a DEF orientation."""
    local_x, local_y = x - origin[0], y - origin[1]
    width, height = size
    if orientation in ("FN", "S"):
        local_x = width - local_x
    if orientation in ("FS", "S"):
        local_y = height - local_y
    return local_x, local_y


def landing_points(top_stripes, part_die, part_stripes, place):
    """Where the top's TopMetal2 straps cross a partition copy's TopMetal1 straps of the same rail."""
    _, origin_x, origin_y, orientation = place
    width, height = part_die
    points = {rail: [] for rail in RAILS}
    for rail in RAILS:
        columns = vertical(part_stripes[(rail, "TopMetal1")])
        for y_top, x_low, x_high in horizontal(top_stripes[(rail, "TopMetal2")]):
            for x_part, y_low, y_high in columns:
                x_top = origin_x + (width - x_part if orientation in ("FN", "S") else x_part)
                if not x_low <= x_top <= x_high:
                    continue
                _, y_part = to_partition(x_top, y_top, (origin_x, origin_y), orientation, part_die)
                if 0 <= y_part <= height and y_low <= y_part <= y_high:
                    points[rail].append(("TopMetal1", round(x_part, 3), round(y_part, 3)))
    return points


def toml_points(points):
    lines = []
    for rail in RAILS:
        body = ",\n  ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in sorted(points[rail], key=lambda p: (p[2], p[1])))
        lines.append(f"sources.{rail} = [\n  {body},\n]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write sign-off configurations that feed each level as a chip would.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pitch", type=float, default=200.0, help="bump pitch in um, both directions")
    parser.add_argument("--copy", default="u_part0", help="partition copy whose landings feed the partition's run")
    parser.add_argument("--out", default="signoff")
    arguments = parser.parse_args()

    # Read both routed layouts
    build = Path(arguments.build)
    print(f"feed_points: reading {build / TOP_DEF}")
    top_die, top_stripes, places = read_def(build / TOP_DEF)
    print(f"feed_points: reading {build / PART_DEF}")
    part_die, part_stripes, _ = read_def(build / PART_DEF)
    for rail in RAILS:
        if not top_stripes.get((rail, "TopMetal2")):
            sys.exit(f"feed_points: the top has no TopMetal2 stripes on {rail}")
        if not part_stripes.get((rail, "TopMetal1")):
            sys.exit(f"feed_points: the partition has no TopMetal1 stripes on {rail}")
    if arguments.copy not in places or places[arguments.copy][0] != "eq_part":
        sys.exit(f"feed_points: the top places no eq_part named {arguments.copy}")

    # Place the top's bumps
    bumps = bump_points(top_die, top_stripes, arguments.pitch)
    for rail in RAILS:
        print(f"feed_points: eq_top {rail}: {len(bumps[rail])} bumps at a {arguments.pitch:g} um pitch")
    top_text = f"""# Top level fed by a flip-chip bump array
include = "signoff/eq_top.toml"

# Bumps at a {arguments.pitch:g} um pitch over the whole block, VDD and VSS in a
# checkerboard, each landed on the nearest TopMetal2 strap of its rail.
# Written by flow/scripts/feed_points.py from the routed layouts.
[power]
{toml_points(bumps)}
"""
    top_path = Path(arguments.out) / "eq_top_feed.toml"
    top_path.write_text(top_text)
    print(f"feed_points: wrote {top_path}")

    # Land the top's straps on the partition
    landings = landing_points(top_stripes, part_die, part_stripes, places[arguments.copy])
    for rail in RAILS:
        if not landings[rail]:
            sys.exit(f"feed_points: no TopMetal2 strap of {rail} crosses {arguments.copy}")
        print(f"feed_points: eq_part {rail}: {len(landings[rail])} landings of the top's TopMetal2 ({arguments.copy})")
    part_text = f"""# Partition fed where the top's straps land on it
include = "signoff/eq_part.toml"

# The top's TopMetal2 straps reach the partition only through TopVia2 at their
# crossings with its TopMetal1 pins, here those of {arguments.copy}.
# Written by flow/scripts/feed_points.py from the routed layouts.
[power]
{toml_points(landings)}
"""
    part_path = Path(arguments.out) / "eq_part_feed.toml"
    part_path.write_text(part_text)
    print(f"feed_points: wrote {part_path}")


if __name__ == "__main__":
    main()
