#!/usr/bin/env python3
"""Routed wire of clock nets by layer."""

import argparse
import fnmatch
import re
import sys

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def read_nets(path, patterns):
    """Yield (name, rule, text) for each net in the DEF's NETS section that matches."""
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                if current:
                    yield current
                name = stripped.split()[1].replace("\\", "")
                if any(fnmatch.fnmatchcase(name, p) for p in patterns):
                    current = [name, [line]]
                else:
                    current = None
            elif current:
                current[1].append(line)
    if current:
        yield current


def measure(lines, dbu):
    """Return wire length in microns by layer, via count and rule name."""
    text = " ".join(lines)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = 0
    for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        tokens = segment.replace(";", " ").split()
        if not tokens or tokens[0] not in lengths:
            continue
        layer = tokens[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        last = None
        for x_text, y_text in points:
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if last:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / dbu
            last = (x, y)
        tail = segment.split(")")[-1].split()
        if tail and not tail[0].startswith("+") and tail[0] not in lengths and not tail[0].startswith("RECT"):
            vias += 1
    return lengths, vias, rule.group(1) if rule else "default"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("patterns", nargs="+", help="net name patterns")
    parser.add_argument("--require", action="store_true", help="fail when a pattern matches no net")
    args = parser.parse_args()

    dbu = 1000
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                dbu = int(match.group(1))
                break

    print(f"clock nets: {args.def_file}")
    print(f"{'net':32s} {'rule':12s} " + " ".join(f"{layer:>7s}" for layer in LAYERS) + "    vias")
    found = dict.fromkeys(args.patterns, 0)
    for name, lines in read_nets(args.def_file, args.patterns):
        for pattern in args.patterns:
            if fnmatch.fnmatchcase(name, pattern):
                found[pattern] += 1
        lengths, vias, rule = measure(lines, dbu)
        print(f"{name:32s} {rule:12s} " + " ".join(f"{lengths[layer]:7.0f}" for layer in LAYERS) + f" {vias:7d}")
    missing = [pattern for pattern, count in found.items() if not count]
    for pattern in missing:
        print(f"clock nets: no net matches {pattern}")
    if args.require and missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
