#!/usr/bin/env python3
# Exceptions of the ECO's frozen table

import argparse
import re
import sys

# Names that the table gives by pattern, with their reasons, ahead of the list
PATTERNS = [
    ("*u_lane.coded_bytes*", "new count registers, sinks of u_coder_gate's tree"),
    ("*u_lane.quotient*", "registers of release 1.0's rule, removed with their sinks"),
    ("*u_lane.remainder*", "registers of release 1.0's rule, removed with their sinks"),
]
HEADER = "# Written by flow/frozen_except.py (make budget-frozen) from the ECO's edits and layout"


def components(path):
    """Name to (master, x, y) of every placed component of a DEF."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"frozen except: {path} has no COMPONENTS section")
    placed = {}
    for entry in text[start:end].split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            placed[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return placed


def matches(name, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


def main():
    parser = argparse.ArgumentParser(description="Write the frozen table's exceptions of the ECO into its "
                                     "sign-off configuration: removed cells that the edits name, and cells "
                                     "that the stage resized or moved.")
    parser.add_argument("--start", required=True, help="routed DEF of release 1.0")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--edits", required=True, help="edit script of the netlist comparison")
    parser.add_argument("--toml", required=True)
    parser.add_argument("--units", type=int, default=1000, help="DEF units per micron")
    arguments = parser.parse_args()

    # Read both layouts and the cells that the edits remove
    before = components(arguments.start)
    after = components(arguments.eco)
    with open(arguments.edits, encoding="utf-8") as handle:
        intended = {name.replace("\\", "") for name in re.findall(r"^eco_remove \{(.*)\}$", handle.read(), re.M)}
    print(f"frozen except: {len(before)} cells before, {len(after)} after, {len(intended)} removals in the edits")

    # Name each change, or refuse one that the edits do not explain
    entries = []
    unexplained = []
    for name in sorted(before):
        if any(matches(name, pattern) for pattern, _ in PATTERNS):
            continue
        master, x, y = before[name]
        if name not in after:
            if name in intended:
                entries.append((name, f"{short(master)} with no load after the ECO"))
            elif "fill" not in master:
                unexplained.append(f"{name} ({short(master)}) removed, but not by the edits")
            continue
        # Fill is put back by the stage, and a cell resized in place keeps its placement
        new_master, new_x, new_y = after[name]
        shift = (abs(new_x - x) + abs(new_y - y)) / arguments.units
        if "fill" in master or not shift:
            continue
        resized = f"resized from {short(master)} to {short(new_master)} by the ECO's repair and " \
            if new_master != master else ""
        entries.append((name, f"{resized}shifted {shift:.2f} um by legalization"))
    for problem in unexplained:
        print(f"frozen except: FAIL {problem}")
    if unexplained:
        return 1

    # Replace the except list of the frozen table
    with open(arguments.toml, encoding="utf-8") as handle:
        text = handle.read()
    table = text.find("\n[frozen]")
    start = text.find("\nexcept = [", table)
    end = text.find("\n]", start)
    if table < 0 or start < 0 or end < 0:
        print(f"frozen except: FAIL {arguments.toml} has no except list in a [frozen] table")
        return 1
    lines = [f'  "{pattern}",  # {reason}' for pattern, reason in PATTERNS]
    lines.append(f"  {HEADER}")
    lines += [f'  "{name}",  # {reason}' for name, reason in entries]
    text = text[:start] + "\nexcept = [\n" + "\n".join(lines) + text[end:]
    with open(arguments.toml, "w", encoding="utf-8") as handle:
        handle.write(text)
    moved = sum("shifted" in reason for _, reason in entries)
    print(f"frozen except: {len(entries)} names written to {arguments.toml} "
          f"({len(entries) - moved} removed, {moved} moved)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
