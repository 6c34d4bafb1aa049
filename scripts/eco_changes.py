#!/usr/bin/env python3
"""Cells and wires that an ECO changed, from the start and final DEF of a level."""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def sections(path):
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                statement = []
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = COMPONENT.match(text)
                if not match:
                    raise SystemExit(f"FAIL {path}: component not understood: {text[:120]}")
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
            else:
                name = text.split()[1]
                routing = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                nets[name] = hashlib.sha256(routing.encode()).hexdigest()
    if not components or not nets:
        raise SystemExit(f"FAIL {path}: no COMPONENTS or NETS section")
    return components, nets


def is_fill(master):
    return master.startswith(("DECAP", "FILLER", "TAPCELL"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--dbu", type=float, default=1000.0)
    args = parser.parse_args()

    start_cells, start_nets = sections(args.start)
    final_cells, final_nets = sections(args.final)

    def cells(names, table):
        return sorted(name for name in names if not is_fill(table[name][0]))

    added = cells(final_cells.keys() - start_cells.keys(), final_cells)
    removed = cells(start_cells.keys() - final_cells.keys(), start_cells)
    kept = start_cells.keys() & final_cells.keys()
    resized = sorted(name for name in kept if not is_fill(start_cells[name][0])
                     and start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in kept if not is_fill(start_cells[name][0])
                   and start_cells[name][1:] != final_cells[name][1:])
    fill_changed = sum(1 for name in start_cells.keys() | final_cells.keys()
                       if is_fill((start_cells.get(name) or final_cells.get(name))[0])
                       and start_cells.get(name) != final_cells.get(name))
    new_nets = sorted(final_nets.keys() - start_nets.keys())
    removed_nets = sorted(start_nets.keys() - final_nets.keys())
    rerouted = sorted(name for name in start_nets.keys() & final_nets.keys() if start_nets[name] != final_nets[name])

    print(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}; "
          f"fill and decap cells changed {fill_changed}")
    print(f"nets added {len(new_nets)}, removed {len(removed_nets)}, rerouted {len(rerouted)}")
    for name in added:
        master, x, y, _ = final_cells[name]
        print(f"added    {name} {master} ({x / args.dbu:.3f}, {y / args.dbu:.3f})")
    for name in removed:
        print(f"removed  {name} {start_cells[name][0]}")
    for name in resized:
        print(f"resized  {name} {start_cells[name][0]} -> {final_cells[name][0]}")
    for name in moved:
        _, x0, y0, _ = start_cells[name]
        _, x1, y1, _ = final_cells[name]
        print(f"moved    {name} ({x0 / args.dbu:.3f}, {y0 / args.dbu:.3f}) -> ({x1 / args.dbu:.3f}, {y1 / args.dbu:.3f})")
    for name in new_nets:
        print(f"new net  {name}")
    for name in removed_nets:
        print(f"net gone {name}")
    for name in rerouted:
        print(f"rerouted {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
