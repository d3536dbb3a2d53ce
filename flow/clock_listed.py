#!/usr/bin/env python3
"""Latest register of a clock report against the figure of its pending row.

A clock report that misses the insertion-delay limit may stand in the pending
list with the latest register's figure at the slow corner. This check fails
when the report's latest register is later than that figure, so a layout that
slips past the listed figure fails instead of staying listed.
"""

import argparse
import re
import sys

FIGURE_RE = re.compile(r"(\d+\.\d+) ns at the slow corner")
REPORT_RE = re.compile(
    r"^Clock report: (\S+)\s+(\S+)\s+registers\s+\d+\s+min\s+(-?\d+\.\d+)\s+mean\s+(-?\d+\.\d+)\s+max\s+(-?\d+\.\d+) ns")


def listed_figure(pending, key):
    # the one figure of the row whose key is KEY
    rows = []
    with open(pending) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(None, 1)
            if fields and fields[0] == key:
                rows.append((number, fields[1] if len(fields) > 1 else ""))
    if len(rows) != 1:
        raise ValueError(f"{pending} has {len(rows)} rows with the key {key}, not one")
    number, reason = rows[0]
    figures = FIGURE_RE.findall(reason)
    if len(figures) != 1:
        raise ValueError(f"{pending} line {number}: {len(figures)} figures 'N.NNN ns at the slow corner', not one")
    return float(figures[0])


def latest_register(report, clock, corner):
    # the max arrival of CLOCK at CORNER; every line must be one the report writes
    found = []
    with open(report) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("Clock report: "):
                raise ValueError(f"{report} line {number} not understood: {line}")
            match = REPORT_RE.match(line)
            if match and match.group(1) == clock and match.group(2) == corner:
                found.append(float(match.group(5)))
    if len(found) != 1:
        raise ValueError(f"{report} has {len(found)} lines for {clock} at {corner}, not one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", required=True, help="the pending list")
    parser.add_argument("--key", default="clock_report", help="the row's key")
    parser.add_argument("--report", required=True, help="the clock report's summary of a stage")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corner", default="slow")
    args = parser.parse_args()
    try:
        figure = listed_figure(args.pending, args.key)
        latest = latest_register(args.report, args.clock, args.corner)
    except (OSError, ValueError) as error:
        print(f"clock-listed: FAIL, {error}")
        return 1
    if latest > figure:
        print(f"clock-listed: FAIL, the latest {args.clock} register arrives at {latest:.3f} ns at the {args.corner} "
              f"corner, later than the {figure:.3f} ns that the row {args.key} lists")
        return 1
    print(f"clock-listed: PASS, the latest {args.clock} register arrives at {latest:.3f} ns at the {args.corner} "
          f"corner, no later than the {figure:.3f} ns that the row {args.key} lists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
