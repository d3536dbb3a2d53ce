#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import re
import sys

SIGNAL_LAYER = "met3"
SUPPLY_LAYER = "met4"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"handoff-check: FAIL, no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    obstruction_layers = set()
    section = None
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and section is None:
            section = {"name": words[1], "use": None, "shapes": []}
        elif words[0] == "OBS" and section is None:
            section = "OBS"
        elif section == "OBS":
            if words[0] == "END":
                section = None
            elif words[0] == "LAYER":
                obstruction_layers.add(words[1])
        elif section is not None:
            if words[0] == "END" and len(words) > 1 and words[1] == section["name"]:
                pins.append(section)
                section = None
            elif words[0] == "USE":
                section["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                section["shapes"].append((layer, x0, y0, x1, y1))
    return width, height, pins, obstruction_layers


def edge_of(shapes, width):
    if all(x0 == 0 for _, x0, _, _, _ in shapes):
        return "west"
    if all(x1 == width for _, _, _, x1, _ in shapes):
        return "east"
    return None


def check_lef(path, failures):
    width, height, pins, obstruction_layers = read_lef(path)
    print(f"handoff-check: {path}: {width} by {height} um, {len(pins)} pins")
    signal_order = []
    found_supplies = {}
    for pin in pins:
        name = pin["name"]
        if not pin["shapes"]:
            failures.append(f"{name} has no shape")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if name in SUPPLIES:
            found_supplies[name] = pin["use"]
            if layers != [SUPPLY_LAYER]:
                failures.append(f"supply pin {name} is on {', '.join(layers)}, not only {SUPPLY_LAYER}")
            continue
        if pin["use"] != "SIGNAL":
            failures.append(f"{name} has USE {pin['use']}")
        if layers != [SIGNAL_LAYER]:
            failures.append(f"{name} is on {', '.join(layers)}, not only {SIGNAL_LAYER}")
        edge = edge_of(pin["shapes"], width)
        if edge is None:
            failures.append(f"{name} is on neither the west nor the east edge")
            continue
        middle = sum((y0 + y1) / 2 for _, _, y0, _, y1 in pin["shapes"]) / len(pin["shapes"])
        signal_order.append((name, edge, middle))
    for name, use in SUPPLIES.items():
        if found_supplies.get(name) != use:
            failures.append(f"supply pin {name} with USE {use} is missing")
    if "met5" in obstruction_layers:
        failures.append("the abstract obstructs met5, where the chip's straps run")

    # Edge order, west then east, each north to south
    expected = [entry[0] for edge in ("west", "east")
                for entry in sorted((e for e in signal_order if e[1] == edge), key=lambda e: -e[2])]
    if [entry[0] for entry in signal_order] != expected:
        failures.append("the LEF pins are not in edge order, west then east, north to south")
    west = sum(1 for entry in signal_order if entry[1] == "west")
    print(f"handoff-check: {west} west and {len(signal_order) - west} east signal pins, "
          f"supplies {', '.join(sorted(found_supplies))}")
    return {entry[0] for entry in signal_order}


def liberty_pins(path):
    text = open(path).read()
    names = set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M))
    buses = set(re.findall(r'^\s*bus\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M))
    return names, buses


def verilog_ports(path):
    text = open(path).read()
    header = re.search(r"module\s+photon_compressor\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not header:
        raise SystemExit(f"handoff-check: FAIL, no module photon_compressor in {path}")
    ports = set()
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", header.group(2), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            ports.add(name)
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--verilog", required=True)
    args = parser.parse_args()

    failures = []
    signals = check_lef(args.lef, failures)

    ports = verilog_ports(args.verilog) - set(SUPPLIES)
    print(f"handoff-check: {args.verilog}: {len(ports)} ports")
    for name in sorted(ports - signals):
        failures.append(f"netlist port {name} has no LEF pin")
    for name in sorted(signals - ports):
        failures.append(f"LEF pin {name} is no netlist port")

    for path in args.liberty:
        names, buses = liberty_pins(path)
        pins = {name for name in names if name not in buses}
        print(f"handoff-check: {path}: {len(pins)} pins, {len(buses)} buses")
        for name in sorted(signals - pins):
            failures.append(f"{path} lacks port {name}")
        for name in sorted(pins - signals):
            failures.append(f"{path} has pin {name}, which the LEF lacks")

    for failure in failures:
        print(f"handoff-check: {failure}")
    if failures:
        print(f"handoff-check: FAIL, {len(failures)} fault{'s' if len(failures) > 1 else ''}")
        return 1
    print("handoff-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
