#!/usr/bin/env python3
"""SRAM run-time views"""

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


def antenna_lef(text):
    """Add a gate area below the direction of each input pin."""
    lines = []
    added = 0
    pin = None
    for line in text.splitlines(keepends=True):
        found = re.match(r"\s*PIN\s+(\S+)", line)
        if found:
            pin = found.group(1)
        else:
            ended = re.match(r"\s*END\s+(\S+)", line)
            if ended and ended.group(1) == pin:
                pin = None
        if "ANTENNAGATEAREA" in line:
            sys.exit(f"macro_views: the kit's LEF already has antenna values ({line.strip()})")
        lines.append(line)
        if pin and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            lines.append(f"{indent}{GATE_AREA}\n")
            added += 1
    return "".join(lines), added


def supply_bars(text, layer="met4"):
    """Return the met4 rectangles of the vccd1 and vssd1 pins."""
    bars = []
    for pin in ("vccd1", "vssd1"):
        body = re.search(rf"PIN {pin}\b(.*?)END {pin}\b", text, re.S)
        if not body:
            sys.exit(f"macro_views: no {pin} pin in the LEF")
        current = None
        for line in body.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                current = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found and current == layer:
                bars.append((pin, *map(float, found.groups())))
    return bars


def subtract(rect, cut):
    """Split a rectangle into the pieces that lie outside a cut."""
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = cut
    if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
        return [rect]
    pieces = []
    if y0 < cy0:
        pieces.append((x0, y0, x1, cy0))
    if cy1 < y1:
        pieces.append((x0, cy1, x1, y1))
    if x0 < cx0:
        pieces.append((x0, max(y0, cy0), cx0, min(y1, cy1)))
    if cx1 < x1:
        pieces.append((cx1, max(y0, cy0), x1, min(y1, cy1)))
    return pieces


def open_supply_bars(text, clearance=0.4):
    """Clear the met4 obstruction between each supply bar and the bottom edge.

    The kit's abstract seals every ring bar behind thin met4 obstruction strips
    at the macro edge, although the layout has no metal there. Port 0's edge
    (the bottom one) faces the channel, where the block grid lands a met4 stub on
    the end of each bar, so the strips below the bars are cut out here, with the
    met4 spacing to spare on both sides of the bar.
    """
    cuts = [(x0 - clearance, 0.0, x1 + clearance, y0) for _, x0, y0, x1, _ in supply_bars(text)]
    obstruction = re.search(r"\n(\s*)OBS\b(.*?)\n\s*END\b", text, re.S)
    if not obstruction:
        sys.exit("macro_views: the LEF has no obstruction section")
    lines = []
    layer = None
    removed = 0
    for line in obstruction.group(2).splitlines(keepends=True):
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if not found or layer != "met4":
            lines.append(line)
            continue
        pieces = [tuple(map(float, found.groups()[1:]))]
        for cut in cuts:
            pieces = [piece for rect in pieces for piece in subtract(rect, cut)]
        if pieces == [tuple(map(float, found.groups()[1:]))]:
            lines.append(line)
            continue
        removed += 1
        for x0, y0, x1, y1 in pieces:
            lines.append(f"{found.group(1)}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n")
    start, end = obstruction.span(2)
    return text[:start] + "".join(lines) + text[end:], len(cuts), removed


def relaxed_liberty(text):
    """Drop the pin slew limits that no standard cell can meet, keeping the library default."""
    pattern = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)
    return pattern.subn("", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros"
    parser.add_argument("--kit", default=str(kit))
    parser.add_argument("--out", default="build/macros")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        # Add antenna gate areas to the abstract
        source = Path(args.kit) / "lef" / f"{macro}.lef"
        text, added = antenna_lef(source.read_text())
        if added == 0:
            sys.exit(f"macro_views: no input pin found in {source}")

        # Open the supply bars toward the channel
        text, bars, trimmed = open_supply_bars(text)
        if trimmed == 0:
            sys.exit(f"macro_views: no obstruction found below the supply bars of {source}")
        (out / f"{macro}.lef").write_text(text)
        print(f"macro_views: {out}/{macro}.lef, gate area on {added} input pins, "
              f"{trimmed} met4 obstructions cut below {bars} supply bars")

        # Relax the address and mask slew limits
        source = Path(args.kit) / "lib" / f"{macro}_TT_1p8V_25C.lib"
        text, removed = relaxed_liberty(source.read_text())
        if removed == 0:
            sys.exit(f"macro_views: no 0.04 ns slew limit found in {source}")
        (out / f"{macro}_TT_1p8V_25C.lib").write_text(text)
        print(f"macro_views: {out}/{macro}_TT_1p8V_25C.lib, {removed} slew limits removed")


if __name__ == "__main__":
    main()
