#!/usr/bin/env python3
"""Power breakdown by unit and by group

Reads the instance table of a sign-off power run (instance, cell, internal,
switching, leakage and total power in watts), the routed netlist that it was
run on and, optionally, the activity that the run annotated, and prints the
power by unit (ingest and rounding, stripe buffer, context window, each lane,
segment buffer, packer, control, clock spine and feeds) and by group (clock
network with its gates and buffers, registers, combinational logic, macros),
with each unit's register count and the share of cycles that each clock gate
is open.

An instance takes the unit of its hierarchical name. One that synthesis or the
layout named without one (logic, repair and tree buffers) takes the unit that
most of its loads have, and failing that the unit of its drivers. A line of
the instance table or the netlist that cannot be read, an instance of the
table that is not in the netlist, or an instance left without a unit fails
the run.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

from instance_classes import CLOCK_GATE, FLIP_FLOP, LATCH

LIBRARY_PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
CLOCK_CELL = re.compile(r"^(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+)_\d+$")
PHYSICAL_CELL = re.compile(r"^(fill|decap|tapvpwrvgnd|diode)")
SPINE_NAMES = ("clock_spine", "clock_tap", "clock_lane_feed", "clock_port_tap", "test_enable_lane")

UNITS = (
    ("ingest and rounding", ("u_ingest", "u_round")),
    ("stripe buffer", ("u_stripe_buffer", "u_stripe_row", "u_stripe_north")),
    ("context window", ("u_window",)),
    ("segment buffer", ("u_segment_buffer", "u_segment0", "u_segment1")),
    ("packer", ("u_packer",)),
    ("control", ("u_control", "u_port_reset", "u_core_reset", "u_cdc", "u_ctl")),
    ("clock spine and feeds", SPINE_NAMES),
    ("spares", ("spare_",)),
)
LANE = re.compile(r"^g_lane\[(\d+)\]")
GROUPS = ("clock network", "registers", "combinational", "macros", "physical")


class BreakdownError(Exception):
    pass


def name_unit(name):
    match = LANE.match(name)
    if match:
        return f"lane {int(match.group(1))}"
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


def group_of(name, cell):
    short = cell[len(LIBRARY_PREFIX):] if cell.startswith(LIBRARY_PREFIX) else cell
    if cell.startswith("sky130_sram"):
        return "macros"
    if PHYSICAL_CELL.match(short):
        return "physical"
    if CLOCK_GATE.match(short) or CLOCK_CELL.match(short) or name.startswith(SPINE_NAMES[:4]):
        return "clock network"
    if FLIP_FLOP.match(short) or LATCH.match(short):
        return "registers"
    return "combinational"


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: header not understood: {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[0], fields[1]
                values = [float(value) for value in fields[2:6]]
            except (IndexError, ValueError):
                raise BreakdownError(f"{path}: line {number} not understood")
            rows[name] = (cell, values)
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} of a flat structural netlist."""
    text = open(path).read()
    body = text.split(");", 1)[1] if "module" in text else text
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "assign", "endmodule", "//", "inout")):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise BreakdownError(f"{path}: statement not understood: {statement[:80]}")
        cell, name, pins = match.groups()
        name = name.lstrip("\\").replace("\\", "")
        instances[name] = (cell, {pin: net.strip().replace("\\", "").replace(" ", "")
                                  for pin, net in PIN.findall(pins)})
    return instances


def attribute(rows, netlist):
    units = {}
    for name in rows:
        if name not in netlist and not PHYSICAL_CELL.match(rows[name][0][len(LIBRARY_PREFIX):]):
            raise BreakdownError(f"instance {name} of the power table is not in the netlist")
        units[name] = name_unit(name)
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            (drivers if pin in OUTPUT_PINS else loads)[net].append(name)
    outputs = {name: [net for pin, net in pins.items() if pin in OUTPUT_PINS] for name, (cell, pins) in netlist.items()}
    inputs = {name: [net for pin, net in pins.items() if pin not in OUTPUT_PINS] for name, (cell, pins) in netlist.items()}
    for neighbours in (lambda name: [load for net in outputs.get(name, []) for load in loads[net]],
                       lambda name: [driver for net in inputs.get(name, []) for driver in drivers[net]]):
        changed = True
        while changed:
            changed = False
            for name in rows:
                if units[name] is not None or name not in netlist:
                    continue
                found = Counter(units[other] for other in neighbours(name) if units.get(other))
                if found:
                    units[name] = found.most_common(1)[0][0]
                    changed = True
    return units


def read_activity(path):
    """Return {pin: toggles per second} from the annotation that the power run read."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            match = pattern.match(line.strip())
            if not match and rates and line.startswith("foreach "):
                break
            if not match:
                raise BreakdownError(f"{path}: line {number} not understood")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def unit_order(unit):
    names = [name for name, _ in UNITS]
    if unit.startswith("lane "):
        return (1, int(unit.split()[1]))
    position = names.index(unit) if unit in names else len(names)
    return (0 if position < 3 else 2, position)


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off power run")
    parser.add_argument("--netlist", required=True, help="the routed netlist that the run read")
    parser.add_argument("--activity", help="the activity annotation of that run, for the gates' open share")
    parser.add_argument("--report", help="report.json of that run, for sign-off's own split")
    parser.add_argument("--title", default="Power by unit and group")
    args = parser.parse_args()
    try:
        rows = read_instances(args.instances)
        netlist = read_netlist(args.netlist)
        units = attribute(rows, netlist)
        rates = read_activity(args.activity) if args.activity else None
    except (BreakdownError, OSError) as error:
        print(f"power-breakdown: FAIL, {error}")
        return 1
    power = defaultdict(lambda: defaultdict(float))
    registers = Counter()
    unassigned = []
    for name, (cell, values) in rows.items():
        group = group_of(name, cell)
        unit = units[name]
        if group == "physical":
            unit = unit or "physical cells"
        if unit is None:
            unassigned.append(name)
            continue
        power[unit][group] += values[3] * 1e3
        if group == "registers":
            registers[unit] += 1
    if unassigned:
        print(f"power-breakdown: FAIL, {len(unassigned)} instances without a unit, first {unassigned[0]}")
        return 1
    print(args.title)
    print("=" * len(args.title))
    print()
    header = ["unit", "registers", "clock network mW", "registers mW", "combinational mW", "macros mW", "total mW"]
    lines = []
    totals = defaultdict(float)
    for unit in sorted(power, key=unit_order):
        values = power[unit]
        for group in GROUPS:
            totals[group] += values[group]
        lines.append([unit, registers[unit]] + [f"{values[group]:.2f}" for group in GROUPS[:4]]
                     + [f"{sum(values.values()):.2f}"])
    lines.append(["all", sum(registers.values())] + [f"{totals[group]:.2f}" for group in GROUPS[:4]]
                 + [f"{sum(totals.values()):.2f}"])
    print(table(lines, header))
    print()
    print(f"Physical cells (fill, decap, tap, diodes): {totals['physical']:.2f} mW, in the totals.")
    if args.report:
        import json
        try:
            figures = json.load(open(args.report))["figures"]
            split = [figures[f"{name}_mw"] for name in ("power", "clock_power", "sequential_power",
                                                        "combinational_power", "macro_power")]
        except (OSError, ValueError, KeyError) as error:
            print(f"power-breakdown: FAIL, {args.report}: no power figures ({error})")
            return 1
        print()
        print(f"Sign-off's figures: {split[0]:.2f} mW in all; clock network {split[1]:.2f}, sequential "
              f"{split[2]:.2f}, combinational {split[3]:.2f}, macros {split[4]:.2f} mW. The instance table "
              f"holds the macros' Liberty power only; sign-off adds the locked macro estimates, "
              f"{split[0] - sum(totals.values()):.2f} mW here.")
    if rates is not None:
        print()
        gates = defaultdict(list)
        for name, (cell, values) in rows.items():
            if not CLOCK_GATE.match(cell[len(LIBRARY_PREFIX):]):
                continue
            clock = rates.get(f"{name}.CLK")
            gated = rates.get(f"{name}.GCLK")
            if clock is None or gated is None:
                print(f"power-breakdown: FAIL, no activity on the clock pins of {name}")
                return 1
            kind = re.sub(r"\[\d+\]", "", re.sub(r"^g_lane\[\d+\]\.u_lane\.", "", name))
            kind = kind.replace(".u_cell", "").replace(".g_drive_1", "").replace(".g_drive_2", "").replace(".g_drive_4", "")
            gates[(units[name], kind)].append(gated / clock if clock else 0.0)
        lines = []
        for (unit, kind), shares in sorted(gates.items(), key=lambda item: (unit_order(item[0][0]), item[0][1])):
            lines.append([unit, kind, len(shares), f"{100 * sum(shares) / len(shares):.1f}"])
        print(table(lines, ["unit", "clock gate", "gates", "open % of cycles (mean)"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
