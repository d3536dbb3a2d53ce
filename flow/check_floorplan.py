#!/usr/bin/env python3
"""Floorplan and scan checks on a placed DEF"""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

WEST_ORDER = ["ctl_req", "ctl_write", "ctl_addr", "ctl_wdata", "ctl_ack", "ctl_rdata",
              "test_mode", "scan_en", "scan_in", "scan_out", "ctl_clk", "ctl_rst_n",
              "clk", "rst_n", "pix_valid", "pix_ready", "pix_data", "pix_sof", "pix_eor"]
EAST_ORDER = ["out_valid", "out_ready", "out_last", "out_data"]
PIN_LAYER = "met3"
NORTH_ROW = ["row0", "row1", "row2", "segment0"]
SOUTH_ROW = ["row3", "north", "segment1"]
MACRO_GAP = 60.0
MIN_HALO = 10.0
HALO_PER_PIN = 0.34
SRAM_GRID, SRAM_OFFSET, SRAM_TOLERANCE = 6.9, 0.8, 0.3
UTILIZATION_MARGIN = (5.0, 10.0)
ASPECT_TOLERANCE = 0.1
CORE_CHAINS = 7
CORE_CLOCK, CONTROL_CLOCK = "clk", "ctl_clk"
ENABLE_FANOUT = 32
# Repair uses the two-stage bufbuf and bufinv cells too
THROUGH_BUFFER = re.compile(r"__(clk)?(buf|inv|bufbuf|bufinv)_\d+$|__dlygate|__dlymetal|__clkdlybuf4s\d+_\d+$")
INVERTER = re.compile(r"__((clk)?inv|bufinv)_\d+$")
CLOCK_THROUGH = re.compile(r"__(clk)?(buf|inv)_\d+$|__clkinvlp|__s?dlclkp")
SCAN_FLOP = re.compile(r"__se?df")
PLAIN_FLOP = re.compile(r"__e?df")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

failures = []


def fail(group, message):
    failures.append(f"{group}: {message}")
    print(f"FAIL {group}: {message}")


def note(group, message):
    print(f"     {group}: {message}")


# LEF: sizes, classes and pin shapes
def read_lef(paths):
    macros = {}
    for path in paths:
        current = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"class": "", "size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                current["pins"][pin] = {"use": "SIGNAL", "direction": "", "rects": []}
            elif pin and words[0] == "DIRECTION":
                current["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                current["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                current["pins"][pin]["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and current is not None and words[1] in macros \
                    and macros[words[1]] is current:
                current = None
    return macros


# DEF: the sections the checks read
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set(),
              "rows": [], "die": None, "units": 1000.0}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = stripped.split()
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = [n / design["units"] for n in numbers[:4]]
            elif words[0] == "ROW":
                design["rows"].append(words)
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        parse_statement(design, section, statement.strip())
        statement = ""
    return design


def parse_statement(design, section, text):
    units = design["units"]
    if section == "COMPONENTS":
        words = text.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None}
    elif section == "PINS":
        name = text.split()[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        net = re.search(r"\+ NET (\S+)", text)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "net": net.group(1) if net else name,
            "special": "+ SPECIAL" in text}
    elif section == "NETS":
        name = text.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
            design["special_layers"].add(layer)
    elif section == "SPECIALNETS":
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
            design["special_layers"].add(layer)
    elif section == "BLOCKAGES":
        rect = [int(n) / units for n in re.findall(r"-?\d+", text.split("RECT", 1)[1])][:4]
        design["blockages"].append({"soft": "+ SOFT" in text, "placement": "PLACEMENT" in text,
                                    "component": "+ COMPONENT" in text, "rect": rect})


def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    for line in open(path):
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            read_settings(os.path.join(os.path.dirname(path), included.group(1)), settings)
            continue
        found = re.match(r"\s*export\s+(\w+)\s*(\??)=\s*(.*?)\s*$", line)
        if found and not (found.group(2) and found.group(1) in settings):
            settings[found.group(1)] = found.group(3)
    return settings


def bus_order(design, names):
    ordered = []
    for base in names:
        bits = []
        for pin in design["pins"]:
            found = re.fullmatch(re.escape(base) + r"(?:\[(\d+)\])?", pin)
            if found:
                bits.append((int(found.group(1) or -1), pin))
        if not bits:
            fail("pins", f"no port {base}")
        ordered += [pin for _, pin in sorted(bits)]
    return ordered


def check_pins(design, core):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    for name, pin in signal.items():
        if pin["x"] is None:
            fail("pins", f"{name} is not placed")
            continue
        if pin["layer"] != PIN_LAYER:
            fail("pins", f"{name} is on {pin['layer']}, not {PIN_LAYER}")
        if abs(pin["y"] - die_y1) < 1.0:
            fail("pins", f"{name} is on the north edge")
        elif abs(pin["y"] - die_y0) < 1.0:
            fail("pins", f"{name} is on the south edge")
    for edge, names, x in (("west", WEST_ORDER, die_x0), ("east", EAST_ORDER, die_x1)):
        ordered = bus_order(design, names)
        for name in ordered:
            pin = signal.get(name)
            if pin and pin["x"] is not None and abs(pin["x"] - x) > 1.0:
                fail("pins", f"{name} is not on the {edge} edge (x {pin['x']:.2f})")
        ys = [signal[name]["y"] for name in ordered if name in signal and signal[name]["y"] is not None]
        for (above, y_above), (below, y_below) in zip(zip(ordered, ys), zip(ordered[1:], ys[1:])):
            if y_below >= y_above:
                fail("pins", f"{edge} edge: {below} is not south of {above}")
        note("pins", f"{len(ordered)} pins on the {edge} edge in order")
    middle = (die_y0 + die_y1) / 2
    for name in ("clk", "rst_n"):
        if name in signal and abs(signal[name]["y"] - middle) > 0.02 * (die_y1 - die_y0):
            fail("pins", f"{name} at y {signal[name]['y']:.2f} is not at the middle ({middle:.2f}) of the west edge")
    total = len(signal)
    listed = len(bus_order(design, WEST_ORDER + EAST_ORDER))
    if listed != total:
        fail("pins", f"{total - listed} ports lie outside the pin plan")


def macro_box(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def port0_edge(master):
    count = defaultdict(int)
    width, height = master["size"]
    for name, pin in master["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not re.search(r"0(\[\d+\])?$", name) or not pin["rects"]:
            continue
        _, x0, y0, x1, y1 = pin["rects"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance = {"bottom": y, "top": height - y, "left": x, "right": width - x}
        count[min(distance, key=distance.get)] += 1
    return max(count, key=count.get)


def pin_edge_counts(name, component, master, connected):
    width, height = master["size"]
    flipped = component["orient"] == "FS"
    count = defaultdict(int)
    for pin_name, pin in master["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"] or (name, pin_name) not in connected:
            continue
        _, x0, y0, x1, y1 = pin["rects"][0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        if flipped:
            y = height - y
        distance = {"bottom": y, "top": height - y, "left": x, "right": width - x}
        count[min(distance, key=distance.get)] += 1
    return count


def check_macros(design, lef, core, row_height):
    roles = {}
    for name, component in design["components"].items():
        if lef.get(component["master"], {}).get("class", "").startswith("BLOCK"):
            for pattern, role in ((r"stripe_row([0-3])", "row{}"), (r"stripe_north", "north"),
                                  (r"segment([01])", "segment{}")):
                found = re.search(pattern, name)
                if found:
                    roles[role.format(*found.groups())] = name
                    break
            else:
                fail("macros", f"{name} has no role in the floorplan")
    for role in NORTH_ROW + SOUTH_ROW:
        if role not in roles:
            fail("macros", f"no SRAM for {role}")
    if failures:
        return roles

    connected = set()
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            connected.add((inst, pin))

    # Cells sit on rows only once they are legalized
    row_ys = {round(float(row[4]) / design["units"], 3) for row in design["rows"]}
    legalized = all(round(c["y"], 3) in row_ys for c in design["components"].values()
                    if c["y"] is not None and lef.get(c["master"], {}).get("class", "").startswith("CORE"))
    note("halos", "cells are legalized, so each is checked" if legalized
         else "cells are not legalized yet, so only the rows are checked")

    boxes = {}
    for role, name in roles.items():
        component = design["components"][name]
        master = lef[component["master"]]
        box = macro_box(component, lef)
        boxes[role] = box
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            fail("macros", f"{role} ({name}) is {component['status']}")
        north = role in NORTH_ROW
        edge = port0_edge(master)
        wanted = {("bottom", True): "N", ("bottom", False): "FS", ("top", True): "FS", ("top", False): "N"}[(edge, north)]
        if component["orient"] != wanted:
            fail("macros", f"{role} is {component['orient']}, so port 0 ({edge} edge in the LEF) does not face the channel")
        gap = core[3] - box[3] if north else box[1] - core[1]
        if gap < -1e-6 or gap >= row_height:
            fail("macros", f"{role} is {gap:.2f} um from the core edge, not flush")
        error = math.fmod(box[3] - SRAM_OFFSET, SRAM_GRID)
        error = error - SRAM_GRID if error > SRAM_GRID / 2 else error
        if abs(error) > SRAM_TOLERANCE + 1e-6:
            fail("macros", f"{role} top edge {box[3]:.3f} is {error + SRAM_OFFSET:.2f} um above the 6.9 um grid")
        die = design["die"]
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            fail("macros", f"{role} reaches outside the die")
        for value in box:
            if abs(value * 1000 - round(value * 200) * 5) > 1e-3:
                fail("macros", f"{role} is off the 5 nm manufacturing grid")
        note("macros", f"{role:9s} {component['orient']:2s} at {box[0]:.3f} {box[1]:.3f} to {box[2]:.3f} {box[3]:.3f}, "
             f"{gap:.2f} um from the core edge, top {error + SRAM_OFFSET:.2f} um above the grid")

        # Cells keep out of each edge by its pin count
        counts = pin_edge_counts(name, component, master, connected)
        halo = {edge: max(MIN_HALO, HALO_PER_PIN * counts[edge]) for edge in ("left", "bottom", "right", "top")}
        keep_out = [box[0] - halo["left"], box[1] - halo["bottom"], box[2] + halo["right"], box[3] + halo["top"]]
        rows_inside = [row[1] for row in design["rows"] if overlaps(row_box(row, design["units"]), keep_out)]
        if rows_inside:
            fail("halos", f"{len(rows_inside)} rows reach into the keep-out of {role}, such as {rows_inside[0]}")
        if legalized:
            intruders = [cell for cell, other in design["components"].items()
                         if other["x"] is not None and other["master"] in lef
                         and lef[other["master"]]["class"].startswith("CORE")
                         and "WELLTAP" not in lef[other["master"]]["class"]
                         and overlaps(cell_box(other, lef), keep_out)]
            if intruders:
                fail("halos", f"{len(intruders)} cells inside the keep-out of {role}, such as {intruders[0]}")

    for row in (NORTH_ROW, SOUTH_ROW):
        ordered = sorted(row, key=lambda role: boxes[role][0])
        if ordered != row:
            fail("macros", f"row order west to east is {ordered}, not {row}")
        for west, east in zip(row, row[1:]):
            gap = boxes[east][0] - boxes[west][2]
            if gap < MACRO_GAP - 1e-6:
                fail("macros", f"{west} and {east} are {gap:.2f} um apart, under {MACRO_GAP}")
    for west, east in (("row0", "row1"), ("row1", "row2"), ("row3", "north")):
        channel = [boxes[west][2], min(boxes[west][1], boxes[east][1]), boxes[east][0],
                   max(boxes[west][3], boxes[east][3])]
        if not any(b["soft"] and b["placement"] and not b["component"] and covers(b["rect"], channel)
                   for b in design["blockages"]):
            fail("halos", f"no soft blockage covers the channel between {west} and {east}")
    for role in ("segment0", "segment1"):
        if abs(boxes[role][2] - core[2]) > 1e-6:
            fail("macros", f"{role} does not sit at the east end of the core")
    return roles


def cell_box(component, lef):
    width, height = lef[component["master"]]["size"]
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def row_box(row, units):
    x, y = float(row[3]) / units, float(row[4]) / units
    return [x, y, x + float(row[7]) * float(row[11]) / units, y + 2.72]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[2] >= inner[2] - 1e-6 and \
        outer[1] <= inner[1] + 1e-6 and outer[3] >= inner[3] - 1e-6


def check_macros_like(design, lef, reference_path):
    if not os.path.exists(reference_path):
        fail("macros", f"no reference layout {reference_path}")
        return
    reference = read_def(reference_path)
    def placed(source):
        return {name: (component["master"], round(component["x"], 3), round(component["y"], 3), component["orient"])
                for name, component in source["components"].items()
                if component["master"] in lef and lef[component["master"]]["class"].startswith("BLOCK")}
    ours, theirs = placed(design), placed(reference)
    if not theirs:
        fail("macros", f"no macro in {reference_path}")
    for name in sorted(set(ours) | set(theirs)):
        if ours.get(name) != theirs.get(name):
            fail("macros", f"{name} is {ours.get(name)} here and {theirs.get(name)} in {reference_path}")
    note("macros", f"{len(ours)} macros at the places and orientations of {reference_path}")


def check_area(design, lef, settings, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for component in design["components"].values():
        master = lef.get(component["master"])
        if master is None:
            fail("area", f"no LEF for {component['master']}")
            return
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif "WELLTAP" not in master["class"] and "SPACER" not in master["class"]:
            cells += area
    target = float(settings["FLOORPLAN_UTILIZATION"])
    utilization = 100 * (cells + macros) / core_area
    low, high = target - UTILIZATION_MARGIN[0], target + UTILIZATION_MARGIN[1]
    note("area", f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, cells {cells:.0f} um2, "
         f"macros {macros:.0f} um2, utilization {utilization:.1f}% (target {target:.0f}%)")
    if not low <= utilization <= high:
        fail("area", f"utilization {utilization:.1f}% is outside {low:.0f} to {high:.0f}%")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    wanted = float(settings["FLOORPLAN_ASPECT_RATIO"])
    if abs(aspect - wanted) > ASPECT_TOLERANCE:
        fail("area", f"core aspect ratio {aspect:.2f} is not {wanted}")


def check_layers(design, settings):
    if settings.get("MIN_ROUTING_LAYER") != "met1" or settings.get("MAX_ROUTING_LAYER") != "met4":
        fail("layers", f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, not met1 to met4")
    above = sorted(layer for layer in design["special_layers"] if layer in ("met5", "via4"))
    if above:
        fail("layers", f"shapes on {', '.join(above)}")
    for name, pin in design["pins"].items():
        if pin["layer"] in ("met5",):
            fail("layers", f"pin {name} on met5")
    note("layers", f"routing met1 to {settings.get('MAX_ROUTING_LAYER')}, wired layers {sorted(design['special_layers'])}")


# Scan chains: traced from the netlist alone
def check_scan(design):
    components = design["components"]
    net_of = {}
    loads = defaultdict(list)
    driver = {}
    port_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port_net[pin] = net
                continue
            net_of[(inst, pin)] = net
            if pin in OUTPUT_PINS:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    for name, pin in design["pins"].items():
        port_net.setdefault(name, pin["net"])

    def master(inst):
        return components[inst]["master"]

    def source(net, through):
        inverted = False
        seen = 0
        while net in driver and seen < 64:
            inst, _ = driver[net]
            if not through.search(master(inst)):
                return ("cell", inst, inverted)
            inverted ^= bool(INVERTER.search(master(inst)))
            input_pin = "CLK" if "dlclkp" in master(inst) else "A"
            net = net_of.get((inst, input_pin))
            seen += 1
        for port, port_net_name in port_net.items():
            if port_net_name == net:
                return ("port", port, inverted)
        return ("none", net, inverted)

    def output_of(inst):
        return net_of.get((inst, "Y" if INVERTER.search(master(inst)) else "X"))

    # Spare flip-flops are unclocked and on no chain until a metal revision uses one
    spares = [inst for inst in components if inst.startswith("spare_") and SCAN_FLOP.search(components[inst]["master"])]
    flops = [inst for inst, c in components.items() if SCAN_FLOP.search(c["master"]) and not inst.startswith("spare_")]
    plain = [inst for inst, c in components.items()
             if PLAIN_FLOP.search(c["master"]) and not SCAN_FLOP.search(c["master"])]
    if spares:
        note("scan", f"{len(spares)} spare flip-flops left out of the chains")
    if plain:
        fail("scan", f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    domain = {}
    for inst in flops:
        clock_pin = "CLK" if (inst, "CLK") in net_of else "CLK_N"
        kind, name, _ = source(net_of.get((inst, clock_pin)), CLOCK_THROUGH)
        domain[inst] = name if kind == "port" else None
        if kind != "port":
            fail("scan", f"{inst} clock does not trace to a port")

    def first_stage(inst):
        kind, name, _ = source(net_of.get((inst, "D")), THROUGH_BUFFER)
        if kind != "cell":
            return False
        if "conb" in master(name):
            return True
        return name in domain and domain[name] != domain[inst]

    def next_scan(net, inverted=False):
        found = []
        for inst, pin in loads.get(net, []):
            if pin == "SCD" and inst in domain:
                found.append((inst, inverted))
            elif pin == "A" and THROUGH_BUFFER.search(master(inst)):
                found += next_scan(output_of(inst), inverted ^ bool(INVERTER.search(master(inst))))
        return found

    def gated_by_enable(inst, pin):
        other = {"A": "B", "B": "A"}.get(pin)
        return (other is not None and "__and2_" in master(inst)
                and source(net_of.get((inst, other)), THROUGH_BUFFER) == ("port", "scan_en", False))

    # A chain reaches its scan_out through buffers and the AND gate with scan_en
    def reaches_port(net, port, inverted=False, gated=False):
        if port_net.get(port) == net:
            return gated and not inverted
        for inst, pin in loads.get(net, []):
            if pin == "A" and THROUGH_BUFFER.search(master(inst)):
                if reaches_port(output_of(inst), port, inverted ^ bool(INVERTER.search(master(inst))), gated):
                    return True
            elif not gated and gated_by_enable(inst, pin):
                if reaches_port(net_of.get((inst, "X")), port, inverted, True):
                    return True
        return False

    chains = []
    on_chain = set()
    for k in range(CORE_CHAINS + 1):
        net = port_net.get(f"scan_in[{k}]")
        chain = []
        while True:
            following = next_scan(net)
            if len(following) != 1:
                break
            inst, inverted = following[0]
            if inverted:
                fail("scan", f"chain {k} inverts the data into {inst}")
            if inst in on_chain:
                fail("scan", f"chain {k} loops back to {inst}")
                break
            chain.append(inst)
            on_chain.add(inst)
            net = net_of.get((inst, "Q"))
        if not chain:
            fail("scan", f"chain {k}: scan_in[{k}] reaches no scan flop")
            chains.append(chain)
            continue
        if not reaches_port(net, f"scan_out[{k}]"):
            fail("scan", f"chain {k} ends at {chain[-1]}, which does not drive scan_out[{k}] through an AND gate with scan_en")
        clocks = sorted({str(domain[inst]) for inst in chain})
        wanted = CONTROL_CLOCK if k == CORE_CHAINS else CORE_CLOCK
        if clocks != [wanted]:
            fail("scan", f"chain {k} holds flops of {', '.join(clocks)}, not only {wanted}")
        if first_stage(chain[-1]):
            fail("scan", f"chain {k} ends on a synchroniser's first stage, {chain[-1]}")
        note("scan", f"chain {k}: {len(chain)} flops on {', '.join(clocks)}, ends at {chain[-1]}")
        chains.append(chain)
    core_sizes = [len(chain) for chain in chains[:CORE_CHAINS]]
    if core_sizes and max(core_sizes) - min(core_sizes) > 1:
        fail("scan", f"core chains hold {min(core_sizes)} to {max(core_sizes)} flops, more than one apart")
    missing = [inst for inst in flops if inst not in on_chain]
    if missing:
        fail("scan", f"{len(missing)} scan flops are on no chain, such as {missing[0]}")

    # Every enable comes from scan_en through buffers of bounded fanout
    enable_net = port_net.get("scan_en")
    widest = 0
    for inst in flops:
        kind, name, inverted = source(net_of.get((inst, "SCE")), THROUGH_BUFFER)
        if (kind, name, inverted) != ("port", "scan_en", False):
            fail("scan", f"{inst} SCE is not driven from scan_en through buffers")
            break
    for net, net_loads in loads.items():
        widest = max(widest, sum(pin == "SCE" for _, pin in net_loads))
    if widest > ENABLE_FANOUT:
        fail("scan", f"a scan enable net drives {widest} scan flops, over {ENABLE_FANOUT}")
    note("scan", f"scan_en reaches {len(flops)} flops, at most {widest} on one net (port net {enable_net})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--only", default="area,pins,macros,layers,scan",
                        help="comma-separated groups: area, pins, macros, layers, scan")
    parser.add_argument("--macros-like", help="a DEF whose macro places and orientations this one must keep")
    args = parser.parse_args()
    groups = set(args.only.split(","))

    print(f"check_floorplan: reading {args.def_file}")
    lef = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.config)
    if design["die"] is None:
        fail("def", "no DIEAREA")
        return finish()

    # Take the core from the rows, which the cuts around macros leave at its edges
    row_height = 2.72
    units = design["units"]
    core = design["die"]
    if design["rows"]:
        starts = [(float(row[3]) / units, float(row[4]) / units) for row in design["rows"]]
        ends = [float(row[3]) / units + float(row[7]) * float(row[11]) / units for row in design["rows"]]
        core = [min(x for x, _ in starts), min(y for _, y in starts), max(ends),
                max(y for _, y in starts) + row_height]
    elif groups & {"area", "macros"}:
        fail("def", "no rows, so the core is unknown")
        return finish()

    if "area" in groups:
        check_area(design, lef, settings, core)
    if "pins" in groups:
        check_pins(design, core)
    if "macros" in groups:
        check_macros(design, lef, core, row_height)
        if args.macros_like:
            check_macros_like(design, lef, args.macros_like)
    if "layers" in groups:
        check_layers(design, settings)
    if "scan" in groups:
        check_scan(design)
    return finish()


def finish():
    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        return 1
    print("check_floorplan: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
