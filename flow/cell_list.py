#!/usr/bin/env python3
"""Approved cell list"""

import argparse
import os
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
BANNED_DRIVES = {12, 16}
TREE_DRIVES = {1, 2, 4, 8}


def read_liberty(path):
    """Return {cell: {"inputs": n, "latch": bool, "gate": bool}} from a Liberty file."""
    cells = {}
    depth = 0
    cell = None
    cell_depth = 0
    pin_name = None
    pin_depth = 0
    group = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    with open(path, encoding="utf-8", errors="replace") as text:
        for line in text:
            found = group.match(line)
            if found:
                kind, name = found.group(1), found.group(2).split(",")[0].strip().strip('"')
                if kind == "cell" and cell is None:
                    cell = name
                    cell_depth = depth
                    cells[cell] = {"inputs": 0, "latch": False, "gate": False}
                elif cell and kind == "pin" and pin_name is None:
                    pin_name = name
                    pin_depth = depth
                elif cell and kind == "latch":
                    cells[cell]["latch"] = True
            if cell:
                if "clock_gating_integrated_cell" in line:
                    cells[cell]["gate"] = True
                if pin_name and re.search(r'\bdirection\s*:\s*"?input"?', line):
                    cells[cell]["inputs"] += 1
            depth += line.count("{") - line.count("}")
            if pin_name and depth <= pin_depth:
                pin_name = None
            if cell and depth <= cell_depth:
                cell = None
    return cells


def read_lef_macros(path):
    with open(path, encoding="utf-8", errors="replace") as text:
        return {match.group(1) for match in re.finditer(r"^MACRO\s+(\S+)", text.read(), re.M)}


def drive(cell):
    tail = cell.rsplit("_", 1)[-1]
    return int(tail) if tail.isdigit() else None


def is_aoi_oai(cell):
    base = cell[len(PREFIX):].rsplit("_", 1)[0]
    return re.fullmatch(r"a[0-9b]+oi|o[0-9b]+ai", base) is not None


def is_tree_cell(cell, info):
    base = cell[len(PREFIX):].rsplit("_", 1)[0]
    if info.get("gate"):
        return True
    return base in ("clkbuf", "clkinv") and drive(cell) in TREE_DRIVES


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd"
    parser.add_argument("--liberty", default=str(kit / "lib/sky130_fd_sc_hd__tt_025C_1v80.lib"))
    parser.add_argument("--lef", default=str(kit / "lef/sky130_fd_sc_hd.lef"))
    parser.add_argument("--out", default="build/cells")
    args = parser.parse_args()

    # Read the kit
    print(f"cell_list: reading {args.liberty}")
    liberty = read_liberty(args.liberty)
    if len(liberty) < 100:
        sys.exit(f"cell_list: only {len(liberty)} cells in {args.liberty}")
    print(f"cell_list: reading {args.lef}")
    physical = {cell for cell in read_lef_macros(args.lef) if cell.startswith(PREFIX)} - set(liberty)
    kit_cells = sorted(set(liberty) | physical)
    print(f"cell_list: {len(liberty)} cells with timing, {len(physical)} physical only "
          f"({' '.join(sorted(c[len(PREFIX):] for c in physical))})")

    # Apply the removal rules
    reasons = {}
    for cell in kit_cells:
        info = liberty.get(cell, {})
        if drive(cell) in BANNED_DRIVES:
            reasons.setdefault(cell, []).append("drive")
        if is_aoi_oai(cell) and info.get("inputs", 0) >= 5:
            reasons.setdefault(cell, []).append("aoi_oai")
        if info.get("latch") and not info.get("gate"):
            reasons.setdefault(cell, []).append("latch")
    approved = [cell for cell in kit_cells if cell not in reasons]
    removed = [cell for cell in kit_cells if cell in reasons]

    # Restrict the clock tree
    tree = [cell for cell in approved if is_tree_cell(cell, liberty.get(cell, {}))]
    buffers = [cell for cell in tree if "__clkbuf_" in cell]

    # Write the lists
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "approved.txt").write_text("".join(f"{cell}\n" for cell in approved))
    (out / "dont_use.txt").write_text("".join(f"{cell}\n" for cell in removed))
    (out / "clock_cells.txt").write_text("".join(f"{cell}\n" for cell in tree))
    (out / "cts_buffers.txt").write_text("".join(f"{cell}\n" for cell in buffers))
    with open(out / "removed.tsv", "w") as table:
        table.write("cell\treason\n")
        for cell in removed:
            table.write(f"{cell}\t{','.join(reasons[cell])}\n")

    # Report the counts
    for rule in ("drive", "aoi_oai", "latch"):
        names = [cell[len(PREFIX):] for cell in removed if rule in reasons[cell]]
        print(f"cell_list: removed {len(names):3d} by rule {rule}: {' '.join(names)}")
    print(f"cell_list: kit {len(kit_cells)}, removed {len(removed)}, approved {len(approved)}")
    print(f"cell_list: clock tree {len(tree)} cells ({' '.join(c[len(PREFIX):] for c in tree)}), "
          f"{len(buffers)} tree buffers")
    print(f"cell_list: wrote {out}/approved.txt dont_use.txt clock_cells.txt cts_buffers.txt removed.tsv")


if __name__ == "__main__":
    main()
