#!/usr/bin/env python3
"""Group the endpoints of flow/endpoint_report.tcl by unit.

Each endpoint line holds its slack, the start point of its worst path and the
endpoint. A path's unit pair is the hierarchy of its start and end register,
with lane and bit indexes folded, so that the eight lanes' copies of one path
form one group. Prints one line per group, worst first: the number of
endpoints, the worst slack, and the registers that start and end them.

Exits 1 on a line that it cannot parse or on a report without its header, and
with --fail-below on any endpoint whose slack lies below that value.
"""

import argparse
import re
import sys
from collections import defaultdict

INDEX = re.compile(r"\\?\[[0-9]+\\?\]")
CELL_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_(/[A-Z_]+)?$|/[A-Z_0-9]+$")


def split_point(name):
    """Return (unit, register) of a pin or port name, indexes folded."""
    name = CELL_SUFFIX.sub("", name)
    name = INDEX.sub("[*]", name).replace("\\", "")
    if "." not in name:
        return "(port)", name
    unit, register = name.rsplit(".", 1)
    return unit, register


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--fail-below", type=float)
    parser.add_argument("--examples", type=int, default=3)
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        print(f"endpoints: {error}")
        return 1
    header = [line for line in lines if line.startswith("#")]
    if len(header) < 3 or not header[0].startswith("# stage "):
        print(f"endpoints: {args.report} has no header from the endpoint report")
        return 1
    groups = defaultdict(list)
    count = 0
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            print(f"endpoints: line {number} not understood: {line}")
            return 1
        try:
            slack = float(fields[0])
        except ValueError:
            print(f"endpoints: line {number} has no slack: {line}")
            return 1
        start_unit, start_reg = split_point(fields[1])
        end_unit, end_reg = split_point(fields[2])
        groups[(start_unit, end_unit)].append((slack, start_reg, end_reg))
        count += 1

    for line in header[:2]:
        print(line)
    print(f"# {count} endpoints in {len(groups)} unit pairs, worst first")
    print(f"# {'endpoints':>9} {'worst_ns':>8}  start unit -> end unit: start registers -> end registers")
    for (start_unit, end_unit), members in sorted(groups.items(), key=lambda item: min(m[0] for m in item[1])):
        worst = min(m[0] for m in members)
        starts = sorted({m[1] for m in members})
        ends = sorted({m[2] for m in members})

        def few(names):
            shown = ", ".join(names[: args.examples])
            return shown + (f" and {len(names) - args.examples} more" if len(names) > args.examples else "")

        print(f"  {len(members):>9} {worst:>8.3f}  {start_unit} -> {end_unit}: {few(starts)} -> {few(ends)}")

    if args.fail_below is not None:
        below = sum(1 for members in groups.values() for m in members if m[0] < args.fail_below)
        if below:
            print(f"endpoints: FAIL, {below} endpoints below {args.fail_below} ns")
            return 1
        print(f"endpoints: PASS, none below {args.fail_below} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
