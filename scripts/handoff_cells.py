#!/usr/bin/env python3
"""Counts the cells of a hand-off netlist that tell one release's views from another's."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--master", required=True, help="regular expression on the cell's master")
    parser.add_argument("--name", default=".*", help="regular expression on the instance name")
    parser.add_argument("--count", required=True, help="the expected count, or a DEF whose matching components give it")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()
    if not re.search(r"^\s*module\s+\w+", text, re.M) or not re.search(r"^\s*endmodule", text, re.M):
        sys.exit(f"FAIL {args.netlist}: no module found")
    master = re.compile(args.master)
    name = re.compile(args.name)
    found = sum(1 for cell, instance in INSTANCE.findall(text)
                if master.fullmatch(cell) and name.fullmatch(instance.lstrip("\\")))

    if args.count.isdigit():
        expected = int(args.count)
        source = "given"
    else:
        with open(args.count) as file:
            components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", file.read(), re.S | re.M)
        if components is None:
            sys.exit(f"FAIL {args.count}: no COMPONENTS section")
        expected = sum(1 for instance, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M)
                       if master.fullmatch(cell) and name.fullmatch(instance.replace("\\", "")))
        source = f"in {args.count}"
        if expected == 0:
            sys.exit(f"FAIL {args.count}: no component matches {args.master} named {args.name}")

    line = f"{args.netlist}: {found} cells of {args.master} named {args.name}, {expected} {source}"
    if found != expected:
        sys.exit(f"FAIL {line}")
    print(line)


if __name__ == "__main__":
    main()
