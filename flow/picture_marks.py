#!/usr/bin/env python3
"""Mark groups of instances on a layout picture"""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF that the picture shows, die to die")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--group", default=r"^(spare_\d+)_", help="pattern whose first group names an instance's group")
    parser.add_argument("--colour", default="#00ffff")
    parser.add_argument("--least", type=int, default=7, help="smallest mark in pixels")
    args = parser.parse_args()

    with open(args.def_path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not die or not components:
        print("picture-marks: FAIL, the DEF has no DIEAREA or COMPONENTS")
        return 1
    x0, y0, x1, y1 = map(int, die.groups())

    # Collect each group's box from its instances' origins
    group = re.compile(args.group)
    boxes = {}
    for statement in components.group(1).split(";"):
        match = re.search(r"- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", statement, re.S)
        if not match or not group.search(match.group(1)):
            continue
        name = group.search(match.group(1)).group(1)
        x, y = int(match.group(2)), int(match.group(3))
        box = boxes.setdefault(name, [x, y, x, y])
        boxes[name] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
    if not boxes:
        print(f"picture-marks: FAIL, no instance matches {args.group}")
        return 1

    size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
    width, height = map(int, size.stdout.split())
    scale_x = width / (x1 - x0)
    scale_y = height / (y1 - y0)

    # Draw one outlined square a group, at least the given size
    draws = []
    for left, bottom, right, top in boxes.values():
        centre_x = ((left + right) / 2 - x0) * scale_x
        centre_y = height - ((bottom + top) / 2 - y0) * scale_y
        half_x = max((right - left) * scale_x, args.least) / 2
        half_y = max((top - bottom) * scale_y, args.least) / 2
        draws += ["-draw", f"rectangle {centre_x - half_x:.1f},{centre_y - half_y:.1f} {centre_x + half_x:.1f},{centre_y + half_y:.1f}"]
    subprocess.run(["convert", args.picture, "-fill", "none", "-stroke", args.colour, "-strokewidth", "2"]
                   + draws + [args.out], check=True)
    print(f"picture-marks: {len(boxes)} groups marked on {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
