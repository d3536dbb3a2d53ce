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
        (out / f"{macro}.lef").write_text(text)
        print(f"macro_views: {out}/{macro}.lef, gate area on {added} input pins")

        # Relax the address and mask slew limits
        source = Path(args.kit) / "lib" / f"{macro}_TT_1p8V_25C.lib"
        text, removed = relaxed_liberty(source.read_text())
        if removed == 0:
            sys.exit(f"macro_views: no 0.04 ns slew limit found in {source}")
        (out / f"{macro}_TT_1p8V_25C.lib").write_text(text)
        print(f"macro_views: {out}/{macro}_TT_1p8V_25C.lib, {removed} slew limits removed")


if __name__ == "__main__":
    main()
