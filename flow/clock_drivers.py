#!/usr/bin/env python3
"""Nets driven by several cells in a netlist."""

import argparse
import fnmatch
import re
import sys

CELL_RE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
DRIVE_RE = re.compile(r"_(\d+)$")


def output_pins(liberty_path):
    # collect the output pins of every cell in the library
    outputs = {}
    cell = None
    pin = None
    with open(liberty_path) as liberty:
        for line in liberty:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                outputs[cell] = set()
                continue
            found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output\"?", line):
                outputs[cell].add(pin)
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="a library that gives cells' output pins")
    parser.add_argument("--allow", action="append", default=[], help="a net name pattern that may have several drivers")
    parser.add_argument("--max-drive", type=int, default=8, help="the largest drive allowed on one net")
    args = parser.parse_args()

    outputs = {}
    for path in args.liberty:
        outputs.update(output_pins(path))
    text = open(args.netlist).read()
    drivers = {}
    cells = 0
    for cell_type, name, body in CELL_RE.findall(text):
        if cell_type not in outputs:
            print(f"clock-drivers: FAIL, {cell_type} ({name}) is in none of the libraries")
            return 1
        cells += 1
        for pin, net in PIN_RE.findall(body):
            if pin in outputs[cell_type] and net:
                drivers.setdefault(net, []).append((name, cell_type))
    if cells == 0:
        print(f"clock-drivers: FAIL, no cell instances read from {args.netlist}")
        return 1

    # report each net with several drivers and its drive
    shared = {net: found for net, found in drivers.items() if len(found) > 1}
    unlisted = []
    over = 0
    for net in sorted(shared):
        found = shared[net]
        drive = 0
        for _, cell_type in found:
            size = DRIVE_RE.search(cell_type)
            drive += int(size.group(1)) if size else 0
        kinds = ", ".join(sorted({cell_type.split("__")[-1] for _, cell_type in found}))
        listed = any(fnmatch.fnmatchcase(net, pattern) for pattern in args.allow)
        if drive > args.max_drive:
            over += 1
        if not listed:
            unlisted.append(net)
        print(f"{net}: {len(found)} drivers ({kinds}), drive {drive}{'' if listed else ', not allowed'}")
    print(f"clock-drivers: {cells} cells, {len(shared)} nets with several drivers, "
          f"{over} of them above drive {args.max_drive}")
    if unlisted:
        print(f"clock-drivers: FAIL, {len(unlisted)} nets with several drivers outside {' '.join(args.allow) or 'the allowed names'}")
        return 1
    print("clock-drivers: PASS, every net with several drivers has an allowed name")
    return 0


if __name__ == "__main__":
    sys.exit(main())
