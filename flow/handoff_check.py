#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import os
import re
import struct
import sys

SUPPLY_LAYER = "met4"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CORNERS = {"ss_100C_1v60": "slow", "tt_025C_1v80": "typical", "ff_n40C_1v95": "fast"}

# The clock report rounds to 1 ps, and reading the view's tree table linearly
# between its sample transitions departs from the timer by about 1 ps. The
# check loads the boundary driver with the clock pin's whole capacitance, where
# the timer's delay calculator may see less of the 1.5 fF of wire on clk. At the
# slow corner that wire is worth up to 8 ps of driver delay and 11 ps of slew,
# or 5 ps more at the registers, so the sum stays under 15 ps.
LATENCY_TOLERANCE = 0.015


class CheckError(Exception):
    pass


# Port table of the interface specification
def read_port_table(path):
    text = open(path).read()
    section = re.search(r"^Ports\n-+\n(.*?)(?=^[^\n]+\n[-=~]{3,}\n|\Z)", text, re.M | re.S)
    if not section:
        raise CheckError(f"no Ports section in {path}")
    body = section.group(1)
    layer = re.search(r"Pins are on (met\d)", body)
    if not layer:
        raise CheckError(f"the Ports section of {path} names no pin layer")
    rows = []
    for line in body.splitlines():
        start = re.match(r"^\s*\* - ?(.*)$", line)
        cell = re.match(r"^\s+- ?(.*)$", line)
        if start:
            rows.append([start.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
    if not rows or [cell.lower() for cell in rows[0][:5]] != ["port", "dir", "width", "clock", "edge"]:
        raise CheckError(f"the port table of {path} lacks the columns Port, Dir, Width, Clock and Edge")
    ports = []
    for row in rows[1:]:
        name = row[0].strip("`")
        direction = {"in": "input", "out": "output"}.get(row[1])
        words = [word.strip() for word in row[4].split(",")]
        if direction is None or words[0] not in ("west", "east") or not row[2].isdigit():
            raise CheckError(f"port table row {name} is not read: {row}")
        width = int(row[2])
        bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
        for bit in bits:
            ports.append({"name": bit, "direction": direction, "edge": words[0],
                          "middle": "middle" in words[1:]})
    order = [port for edge in ("west", "east") for port in ports if port["edge"] == edge]
    return order, layer.group(1)


# Abstract
def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise CheckError(f"no SIZE in {path}")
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
            section = {"name": words[1], "use": None, "direction": None, "shapes": []}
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
            elif words[0] == "DIRECTION":
                section["direction"] = words[1].lower()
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


def check_lef(path, table, pin_layer, failures):
    width, height, pins, obstruction_layers = read_lef(path)
    print(f"handoff-check: {path}: {width} by {height} um, {len(pins)} pins")
    expected = {port["name"]: port for port in table}
    signals = []
    found_supplies = {}
    for pin in pins:
        name = pin["name"]
        if name in SUPPLIES:
            layers = sorted({shape[0] for shape in pin["shapes"]})
            found_supplies[name] = pin["use"]
            if layers != [SUPPLY_LAYER]:
                failures.append(f"supply pin {name} is on {', '.join(layers) or 'no layer'}, not only {SUPPLY_LAYER}")
            continue
        signals.append(pin)
        if not pin["shapes"]:
            failures.append(f"{name} has no shape")
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        if layers != [pin_layer]:
            failures.append(f"{name} is on {', '.join(layers)}, not only {pin_layer}")
        if pin["use"] != "SIGNAL":
            failures.append(f"{name} has USE {pin['use']}")
        pin["edge"] = edge_of(pin["shapes"], width)
        pin["y"] = sum((y0 + y1) / 2 for _, _, y0, _, y1 in pin["shapes"]) / len(pin["shapes"])
        port = expected.get(name)
        if port is None:
            continue
        if pin["direction"] != port["direction"]:
            failures.append(f"{name} is an {pin['direction']} in the abstract and an {port['direction']} in the port table")
        if pin["edge"] != port["edge"]:
            failures.append(f"{name} is on the {pin['edge'] or 'no'} edge, the port table puts it on the {port['edge']} edge")
        elif port["middle"] and abs(pin["y"] - height / 2) > height / 6:
            failures.append(f"{name} lies at y = {pin['y']:.2f} um, outside the middle third of the {port['edge']} edge")
    for name, use in SUPPLIES.items():
        if found_supplies.get(name) != use:
            failures.append(f"supply pin {name} with USE {use} is missing")
    if "met5" in obstruction_layers:
        failures.append("the abstract obstructs met5, where the chip's straps run")

    # Compare the pin order with the port table
    names = [pin["name"] for pin in signals]
    for name in sorted(set(expected) - set(names)):
        failures.append(f"port {name} of the port table has no pin in the abstract")
    for name in sorted(set(names) - set(expected)):
        failures.append(f"abstract pin {name} is not in the port table")
    listed = [name for name in names if name in expected]
    wanted = [port["name"] for port in table if port["name"] in set(names)]
    for place, (name, want) in enumerate(zip(listed, wanted), 1):
        if name != want:
            failures.append(f"pin order: place {place} of the abstract holds {name}, the port table has {want} there")
            break

    # Check that the pins run north to south in table order along each edge
    for edge in ("west", "east"):
        along = [pin for pin in signals if pin.get("edge") == edge and pin["name"] in expected
                 and expected[pin["name"]]["edge"] == edge]
        along.sort(key=lambda pin: wanted.index(pin["name"]))
        for north, south in zip(along, along[1:]):
            if south["y"] >= north["y"]:
                failures.append(f"{south['name']} lies north of {north['name']} on the {edge} edge, "
                                f"against the port table's order")
                break
    west = sum(1 for pin in signals if pin.get("edge") == "west")
    print(f"handoff-check: {west} west and {len(signals) - west} east signal pins on {pin_layer}, "
          f"supplies {', '.join(sorted(found_supplies))}")
    return {pin["name"] for pin in signals}


# Netlist
def verilog_ports(path):
    text = open(path).read()
    header = re.search(r"module\s+photon_compressor\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not header:
        raise CheckError(f"no module photon_compressor in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", header.group(2), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports.update((f"{name}[{bit}]", direction) for bit in range(low, high + 1))
        else:
            ports[name] = direction
    return ports


# Liberty groups, enough for timing views and a kit library
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1]["attrs"][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [arg.strip('"') for arg in tokens[position + 2:end] if arg != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1]["attrs"].setdefault(token, []).append(args)
                position = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            position += 1
    return root


def groups(node, kind):
    return [group for group in node["groups"] if group["type"] == kind]


def library_of(path):
    libraries = groups(parse_liberty(open(path).read()), "library")
    if len(libraries) != 1:
        raise CheckError(f"{path} holds no single library")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table(group, library):
    template = next((entry for entry in groups(library, "lu_table_template")
                     if entry["args"] == group["args"]), None)
    axes = []
    for axis in (1, 2):
        variable = template["attrs"].get(f"variable_{axis}") if template else None
        index = group["attrs"].get(f"index_{axis}") or (template["attrs"].get(f"index_{axis}") if template else None)
        if variable and index:
            axes.append((variable, numbers(index[0][0])))
    rows = [numbers(row) for row in group["attrs"]["values"][0]]
    return axes, rows


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    low = max(0, min(len(points) - 2, sum(1 for point in points[1:-1] if point <= x)))
    fraction = (x - points[low]) / (points[low + 1] - points[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def lookup(group, library, **variables):
    axes, rows = table(group, library)
    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(axes[0][1], values, variables[axes[0][0]])
    if len(axes) == 2:
        (first, first_points), (second, second_points) = axes
        column = [interpolate(second_points, row, variables[second]) for row in rows]
        return interpolate(first_points, column, variables[first])
    return rows[0][0]


def cell_pins(cell):
    pins = {}
    for pin in groups(cell, "pin"):
        pins[pin["args"][0]] = pin
    for bus in groups(cell, "bus"):
        for pin in groups(bus, "pin"):
            pin["attrs"].setdefault("direction", bus["attrs"].get("direction"))
            pins[pin["args"][0]] = pin
    return pins


# Boundary conditions of the functional constraints
def read_boundary(path):
    text = open(path).read()
    derates = {}
    for when, value, kind in re.findall(
            r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-(cell_delay|net_delay)\s*$", text, re.M):
        derates[(when, kind)] = float(value)
    early = {derates.get(("early", kind)) for kind in ("cell_delay", "net_delay")}
    late = {derates.get(("late", kind)) for kind in ("cell_delay", "net_delay")}
    if len(early) != 1 or len(late) != 1 or None in early | late:
        raise CheckError(f"{path} gives no single early and late derate for every cell and net")
    driver = re.search(r"^\s*set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)\s+\[all_inputs\]\s*$", text, re.M)
    if not driver:
        raise CheckError(f"{path} sets no plain driving cell on all inputs")
    return early.pop(), late.pop(), driver.group(1), driver.group(2)


def driver_arc(path, cell_name, pin_name):
    # Take only the driver's cell, since a kit library is large
    text = open(path).read()
    start = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell_name), text)
    if not start:
        raise CheckError(f"{path} has no cell {cell_name}")
    depth = 0
    for position in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            break
    templates = " ".join(re.findall(r"lu_table_template\s*\([^)]*\)\s*\{[^{}]*\}", text))
    library = parse_liberty("library (kit) { " + templates + text[start.start():position + 1] + " }")
    library = groups(library, "library")[0]
    cell = groups(library, "cell")[0]
    pin = cell_pins(cell).get(pin_name)
    arcs = [arc for arc in groups(pin, "timing")] if pin else []
    if len(arcs) != 1 or arcs[0]["attrs"].get("timing_sense") != "positive_unate":
        raise CheckError(f"{cell_name}/{pin_name} in {path} has no single non-inverting arc")
    return library, arcs[0]


def driver_figures(kit_library, arc, load):
    # The timer counts the driver's delay above its delay into no load, from an input edge of zero transition
    delay = groups(arc, "cell_rise")[0]
    transition = groups(arc, "rise_transition")[0]
    loaded = lookup(delay, kit_library, input_net_transition=0.0, total_output_net_capacitance=load)
    unloaded = lookup(delay, kit_library, input_net_transition=0.0, total_output_net_capacitance=0.0)
    slew = lookup(transition, kit_library, input_net_transition=0.0, total_output_net_capacitance=load)
    return loaded - unloaded, slew


def read_clock_report(path):
    figures = {}
    for clock, corner, low, mean, high in re.findall(
            r"^Clock report:\s+(\S+)\s+(\S+)\s+registers\s+\d+\s+min\s+([\d.]+)\s+mean\s+([\d.]+)\s+max\s+([\d.]+)",
            open(path).read(), re.M):
        figures[(clock, corner)] = (float(low), float(mean), float(high))
    if not figures:
        raise CheckError(f"{path} has no clock report lines")
    return figures


def check_latency(path, library, pins, report, boundary, kit_libraries, failures):
    corner_name = library["args"][0].rsplit("_", 3)
    corner_name = "_".join(corner_name[-3:])
    corner = CORNERS.get(corner_name)
    if corner is None:
        failures.append(f"{path}: library {library['args'][0]} names no known corner")
        return
    early, late, driver_cell, driver_pin = boundary
    kit = [kit_path for kit_path in kit_libraries if corner_name in os.path.basename(kit_path)]
    if len(kit) != 1:
        failures.append(f"{path}: no single kit library for {corner_name} among {' '.join(kit_libraries)}")
        return
    kit_library, arc = driver_arc(kit[0], driver_cell, driver_pin)

    clocks = sorted(name for name, pin in pins.items() if pin["attrs"].get("clock") == "true")
    reported = sorted(clock for clock, at in report if at == corner)
    if clocks != reported:
        failures.append(f"{path}: clock pins {', '.join(clocks)}, the clock report has {', '.join(reported)} at {corner}")
    for clock in clocks:
        if (clock, corner) not in report:
            continue
        pin = pins[clock]
        paths = {arc_group["attrs"].get("timing_type"): arc_group for arc_group in groups(pin, "timing")}
        if "min_clock_tree_path" not in paths or "max_clock_tree_path" not in paths:
            failures.append(f"{path}: {clock} has no clock tree path")
            continue
        load = float(pin["attrs"].get("rise_capacitance") or pin["attrs"]["capacitance"])
        delay, slew = driver_figures(kit_library, arc, load)
        tree_min = lookup(groups(paths["min_clock_tree_path"], "cell_rise")[0], library, input_net_transition=slew)
        tree_max = lookup(groups(paths["max_clock_tree_path"], "cell_rise")[0], library, input_net_transition=slew)
        view_min = early * (delay + tree_min)
        view_max = late * (delay + tree_max)
        report_min, _, report_max = report[(clock, corner)]
        print(f"handoff-check: {clock} at {corner}: view {view_min:.3f} to {view_max:.3f} ns "
              f"(tree {tree_min:.3f} to {tree_max:.3f}, driver {delay:.3f} at {slew:.3f} slew), "
              f"clock report {report_min:.3f} to {report_max:.3f} ns")
        for side, view, routed in (("min", view_min, report_min), ("max", view_max, report_max)):
            if abs(view - routed) > LATENCY_TOLERANCE:
                failures.append(f"{path}: {clock} {side} latency {view:.3f} ns differs from the routed "
                                f"{routed:.3f} ns at {corner} by {view - routed:+.3f} ns, over "
                                f"{LATENCY_TOLERANCE * 1000:.0f} ps")


# Commit stamps
def stamp_of(path):
    if path.endswith(".gds"):
        with open(path, "rb") as stream:
            while True:
                head = stream.read(4)
                if len(head) < 4:
                    return None
                length, record = struct.unpack(">HH", head)
                data = stream.read(length - 4)
                if record == 0x0206:
                    name = data.rstrip(b"\0").decode("ascii", "replace")
                    return name.split("@", 1)[1] if "@" in name else None
                if record == 0x0502:
                    return None
    with open(path, errors="replace") as stream:
        for _ in range(3):
            found = re.search(r"\bcommit (\S+?)(?:\s*\*/)?\s*$", stream.readline())
            if found:
                return found.group(1)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--port-order", action="store_true", help="print the port table's pin order and stop")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", nargs="+")
    parser.add_argument("--verilog")
    parser.add_argument("--clock-report")
    parser.add_argument("--sdc", help="functional constraints, for the derates and the boundary driver")
    parser.add_argument("--kit-liberty", nargs="+", help="the kit's cell libraries, for the boundary driver")
    parser.add_argument("--stamped", nargs="*", default=[], help="views that carry the commit")
    args = parser.parse_args()

    try:
        table, pin_layer = read_port_table(args.interface)
        if args.port_order:
            print("\n".join(port["name"] for port in table))
            return 0
        missing = [option for option in ("lef", "liberty", "verilog", "clock_report", "sdc", "kit_liberty")
                   if not getattr(args, option)]
        if missing:
            raise CheckError("missing " + ", ".join("--" + option.replace("_", "-") for option in missing))
        print(f"handoff-check: port table of {args.interface}: {len(table)} pins on {pin_layer}")

        failures = []
        signals = check_lef(args.lef, table, pin_layer, failures)
        directions = {port["name"]: port["direction"] for port in table}

        ports = verilog_ports(args.verilog)
        for name in SUPPLIES:
            ports.pop(name, None)
        print(f"handoff-check: {args.verilog}: {len(ports)} ports")
        for name in sorted(set(directions) - set(ports)):
            failures.append(f"port {name} is missing from the netlist")
        for name in sorted(set(ports) - set(directions)):
            failures.append(f"netlist port {name} is not in the port table")
        for name in sorted(set(ports) & set(directions)):
            if ports[name] != directions[name]:
                failures.append(f"netlist port {name} is an {ports[name]}, the port table has {directions[name]}")
        for name in sorted(signals - set(ports)):
            failures.append(f"abstract pin {name} is no netlist port")

        report = read_clock_report(args.clock_report)
        boundary = read_boundary(args.sdc)
        print(f"handoff-check: {args.clock_report}: {len(report)} clock and corner lines; "
              f"derates {boundary[0]} and {boundary[1]}, driver {boundary[2]}")
        for path in args.liberty:
            library = library_of(path)
            cells = groups(library, "cell")
            if len(cells) != 1:
                failures.append(f"{path} holds {len(cells)} cells")
                continue
            pins = cell_pins(cells[0])
            print(f"handoff-check: {path}: {len(pins)} pins")
            for name in sorted(set(directions) - set(pins)):
                failures.append(f"{path} lacks port {name}")
            for name in sorted(set(pins) - set(directions)):
                failures.append(f"{path} has pin {name}, which the port table lacks")
            for name in sorted(set(pins) & set(directions)):
                if pins[name]["attrs"].get("direction") != directions[name]:
                    failures.append(f"{path}: {name} is no {directions[name]}")
            check_latency(path, library, pins, report, boundary, args.kit_liberty, failures)

        stamps = {path: stamp_of(path) for path in args.stamped}
        for path, stamp in stamps.items():
            if stamp is None:
                failures.append(f"{path} carries no commit")
        commits = sorted({stamp for stamp in stamps.values() if stamp})
        if len(commits) > 1:
            failures.append(f"the views carry different commits: {', '.join(commits)}")
        elif commits:
            print(f"handoff-check: {len(stamps)} views built from commit {commits[0]}")
    except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"handoff-check: FAIL, cannot check: {error}")
        return 2

    for failure in failures:
        print(f"handoff-check: {failure}")
    if failures:
        print(f"handoff-check: FAIL, {len(failures)} fault{'s' if len(failures) > 1 else ''}")
        return 1
    print("handoff-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
