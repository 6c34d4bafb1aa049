#!/usr/bin/env python3
import argparse
import os
import re
import sys

LIMIT_UM = 12.0
PARTITION = "acs_channel"
TURNED = {"E", "W", "FE", "FW"}


class LayoutError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}")


def partition_size(lef_path):
    text = read_text(lef_path)
    macro = re.search(rf"^\s*MACRO\s+{PARTITION}\s*$(.*?)^\s*END\s+{PARTITION}\s*$", text, re.DOTALL | re.MULTILINE)
    if not macro:
        raise LayoutError(f"{lef_path}: no MACRO {PARTITION}")
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(1), re.MULTILINE)
    if not size:
        raise LayoutError(f"{lef_path}: cannot parse the SIZE of {PARTITION}")
    return float(size.group(1)), float(size.group(2))


def die_and_partitions(def_path):
    text = read_text(def_path)

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units:
        raise LayoutError(f"{def_path}: no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.MULTILINE)
    if not die:
        raise LayoutError(f"{def_path}: no DIEAREA")
    point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    points = re.findall(point, die.group(1))
    if len(points) not in (2, 4) or re.sub(point, "", die.group(1)).strip():
        raise LayoutError(f"{def_path}: cannot parse DIEAREA {die.group(1).strip()}")
    xs = [int(x) for x, _ in points]
    ys = [int(y) for _, y in points]
    if len(points) == 4 and (len(set(xs)) != 2 or len(set(ys)) != 2):
        raise LayoutError(f"{def_path}: the die is not a rectangle")
    box = (min(xs), min(ys), max(xs), max(ys))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.DOTALL | re.MULTILINE)
    if not section:
        raise LayoutError(f"{def_path}: no COMPONENTS section")
    partitions = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            raise LayoutError(f"{def_path}: cannot parse component '{statement.strip()[:80]}'")
        if words[2] != PARTITION:
            continue
        placement = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not placement:
            raise LayoutError(f"{def_path}: {words[1]} is not placed")
        partitions[words[1]] = (int(placement.group(1)), int(placement.group(2)), placement.group(3))
    return dbu, box, partitions


def main():
    parser = argparse.ArgumentParser(description="north and south channels and partition gaps of the top")
    parser.add_argument("layout", help="placed or final DEF of breezeway_acs")
    parser.add_argument("abstract", help="LEF of acs_channel")
    arguments = parser.parse_args()

    try:
        width, height = partition_size(arguments.abstract)
        dbu, die, placements = die_and_partitions(arguments.layout)
    except LayoutError as error:
        print(f"channel_widths: error: {error}")
        return 2
    if len(placements) != 4:
        print(f"channel_widths: error: {arguments.layout}: {len(placements)} copies of {PARTITION}, not 4")
        return 2

    # outlines in microns, west to east
    outlines = []
    for name, (x, y, orientation) in placements.items():
        dx, dy = (height, width) if orientation in TURNED else (width, height)
        west, south = x / dbu, y / dbu
        outlines.append({"name": name, "west": west, "south": south, "east": west + dx, "north": south + dy})
    outlines.sort(key=lambda outline: outline["west"])
    die_south, die_north = die[1] / dbu, die[3] / dbu

    rows = []
    for outline in outlines:
        rows.append((f"north channel above {outline['name']}", die_north - outline["north"]))
        rows.append((f"south channel below {outline['name']}", outline["south"] - die_south))
    for west, east in zip(outlines, outlines[1:]):
        rows.append((f"gap from {west['name']} to {east['name']}", east["west"] - west["east"]))

    print(f"{arguments.layout}")
    if os.path.getmtime(arguments.abstract) > os.path.getmtime(arguments.layout):
        print(f"note: {arguments.abstract} is newer than the layout, which may have been placed with an older outline")
    print(f"{'channel':40} {'width':>8}  limit")
    misses = 0
    for label, value in rows:
        # a negative width is an overlap, which no limit allows
        over = value > LIMIT_UM + 1e-6 or value < 0
        misses += over
        print(f"{label:40} {value:8.3f}  {LIMIT_UM:.0f} um{'  over' if over else ''}")
    print(f"channel widths: {misses} of {len(rows)} outside 0 to {LIMIT_UM:.0f} um")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
