#!/usr/bin/env python3
"""Off-list instance count"""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

MACRO_PREFIX = "sky130_sram_"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam"}


def read_list(path):
    with open(path) as text:
        return {line.strip() for line in text if line.strip() and not line.startswith("#")}


def strip_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def verilog_cells(path):
    """Count leaf instances of a structural netlist, flattened from its top module."""
    text = strip_verilog(Path(path).read_text(errors="replace"))
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        body = match.group(2)
        uses = Counter()
        for statement in body.split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(",
                             statement, re.S)
            if found and found.group(1) not in KEYWORDS:
                uses[found.group(1)] += 1
        modules[match.group(1)] = uses
    if not modules:
        sys.exit(f"offlist_count: no module in {path}")
    used = {child for uses in modules.values() for child in uses}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"offlist_count: expected one top module in {path}, found {tops}")
    counts = Counter()

    def expand(module, times):
        for child, number in modules[module].items():
            if child in modules:
                expand(child, times * number)
            else:
                counts[child] += times * number

    expand(tops[0], 1)
    return counts


def def_cells(path):
    """Count the components of a DEF, and the cells that drive each clock net."""
    counts = Counter()
    cell_of = {}
    clock_drivers = []
    section = None
    statement = []
    with open(path, errors="replace") as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            parts = text.split()
            statement = []
            if section == "COMPONENTS" and parts[0] == "-":
                cell_of[parts[1]] = parts[2]
                counts[parts[2]] += 1
            elif section == "NETS" and parts[0] == "-" and "CLOCK" in parts:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0])
                clock_drivers.append((parts[1], [(cell_of.get(inst, "PIN"), pin) for inst, pin in pins]))
    if not counts:
        sys.exit(f"offlist_count: no COMPONENTS in {path}")
    return counts, clock_drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="+", help="structural Verilog (.v) or DEF (.def)")
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--clock-cells", default="build/cells/clock_cells.txt")
    args = parser.parse_args()

    approved = read_list(args.approved)
    tree = read_list(args.clock_cells) if os.path.exists(args.clock_cells) else None
    if not approved:
        sys.exit(f"offlist_count: {args.approved} is empty")
    outputs = {"GCLK", "X", "Y", "Q", "Q_N"}
    failures = 0
    tree_failures = 0
    for design in args.design:
        print(f"offlist_count: reading {design}")
        clock_drivers = []
        if design.endswith(".def"):
            counts, clock_drivers = def_cells(design)
        else:
            counts = verilog_cells(design)

        # Count cells off the approved list
        total = sum(counts.values())
        macros = {cell: n for cell, n in counts.items() if cell.startswith(MACRO_PREFIX)}
        off = {cell: n for cell, n in counts.items() if cell not in approved and cell not in macros}
        for cell, number in sorted(off.items()):
            print(f"  off list  {number:7d}  {cell}")
        print(f"offlist_count: {design}: {total} instances, {sum(macros.values())} macros, "
              f"{sum(off.values())} off the list in {len(off)} cells")
        failures += sum(off.values())

        # Check the drivers of clock nets against the tree cells
        if not design.endswith(".def"):
            print(f"offlist_count: {design}: clock nets are not marked in a netlist, tree cells not checked")
        elif tree is None:
            print(f"offlist_count: {design}: no {args.clock_cells}, tree cells not checked")
        elif not clock_drivers:
            print(f"offlist_count: {design}: no net is marked as a clock, tree cells not checked")
        else:
            wrong = Counter()
            for net, pins in clock_drivers:
                for cell, pin in pins:
                    if pin in outputs and cell not in tree and not cell.startswith(MACRO_PREFIX):
                        wrong[cell] += 1
            for cell, number in sorted(wrong.items()):
                print(f"  on clock  {number:7d}  {cell}")
            print(f"offlist_count: {design}: {len(clock_drivers)} clock nets, "
                  f"{sum(wrong.values())} drivers outside the tree cells")
            tree_failures += sum(wrong.values())

    if failures or tree_failures:
        print(f"offlist_count: FAIL, {failures} instances off the list, "
              f"{tree_failures} clock drivers outside the tree cells")
        sys.exit(1)
    print("offlist_count: PASS, no instance off the list")


if __name__ == "__main__":
    main()
