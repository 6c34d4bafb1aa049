#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from netlist import CELL, NetlistError, cell_kind, read_verilog

LIMIT = 25.0
FLAVOURS = ("R", "L", "SL", "SRAM")


def def_cells(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.DOTALL | re.MULTILINE)
    if not section:
        raise NetlistError(f"{path}: no COMPONENTS section")
    cells = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            raise NetlistError(f"{path}: cannot parse component '{statement.strip()[:80]}'")
        cells.append(words[2])
    if len(cells) != int(section.group(1)):
        raise NetlistError(f"{path}: {len(cells)} components, the header says {section.group(1)}")
    return cells


def verilog_cells(path):
    modules = read_verilog(path)
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist has one")
    module = next(iter(modules.values()))
    return [cell for cell, _, _ in module.instances]


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of one level")
    parser.add_argument("layout", help="DEF or Verilog netlist of one level")
    arguments = parser.parse_args()

    try:
        read = def_cells if arguments.layout.endswith(".def") else verilog_cells
        flavours = collections.Counter()
        blocks = collections.Counter()
        for cell in read(arguments.layout):
            kind = cell_kind(cell)
            if kind == "block":
                blocks[cell] += 1
            elif kind != "physical":
                flavours[CELL.match(cell).group("flavour")] += 1
    except NetlistError as error:
        print(f"check_vt_mix: error: {error}")
        return 2

    total = sum(flavours.values())
    if total == 0:
        print(f"check_vt_mix: error: {arguments.layout}: no standard cells")
        return 2

    print(f"{arguments.layout}")
    print(f"{'flavour':8} {'cells':>7} {'share':>7}")
    for flavour in FLAVOURS:
        if flavour in flavours or flavour != "SRAM":
            print(f"{flavour:8} {flavours[flavour]:7} {100.0 * flavours[flavour] / total:6.1f}%")
    print(f"{'total':8} {total:7}")
    for cell, count in sorted(blocks.items()):
        print(f"not counted: {count} x {cell}")

    share = 100.0 * flavours["SL"] / total
    verdict = "pass" if share <= LIMIT else "fail"
    print(f"SLVT {share:.1f}% of {total} cells, limit {LIMIT:.0f}%: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
