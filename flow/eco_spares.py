#!/usr/bin/env python3
"""Metal-only ECO edits on spare cells"""

import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")
SPARE = re.compile(r"^spare_(\d{3})_([a-z0-9]+)_(\d+)$")


def fail(message):
    print(f"ECO spares: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def read_def(path):
    components = {}
    nets = {}
    pins_of = defaultdict(list)
    with open(path) as handle:
        text = handle.read()
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if not words:
            continue
        name, master = words[1], words[2]
        if "(" not in words:
            fail(f"component {name} is not placed")
        where = words.index("(")
        components[name] = {"master": master, "x": int(words[where + 1]), "y": int(words[where + 2])}
    for statement in section(text, "NETS").split(";"):
        words = statement.split()
        if not words:
            continue
        name = words[1]
        pins = []
        k = 2
        while k + 3 < len(words) and words[k] == "(":
            pins.append((words[k + 1], words[k + 2]))
            k += 4
        nets[name] = pins
        for inst, pin in pins:
            pins_of[inst].append((pin, name))
    return components, nets, pins_of


def read_directions(liberty):
    directions = defaultdict(dict)
    cell = None
    pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
    return directions


class Design:
    def __init__(self, def_path, liberty):
        self.components, self.nets, self.pins_of = read_def(def_path)
        self.directions = read_directions(liberty)
        self.net_by_plain = {plain(name): name for name in self.nets}
        self.used = set()
        self.edits = []
        self.report = []

    def direction(self, inst, pin):
        if inst == "PIN":
            return "port"
        master = self.components[inst]["master"]
        return self.directions.get(master, {}).get(pin, "unknown")

    def net(self, name):
        if name not in self.net_by_plain:
            fail(f"no net {name} in the layout")
        return self.net_by_plain[name]

    def output_net(self, inst):
        for pin, net in self.pins_of[inst]:
            if self.direction(inst, pin) == "output":
                return net
        return None

    def where(self, inst):
        component = self.components[inst]
        return component["x"], component["y"]

    def spare(self, kind, near):
        """Nearest unused spare cell of a kind to a point"""
        best = None
        for name, component in self.components.items():
            match = SPARE.match(name)
            if not match or match.group(2) != kind or name in self.used:
                continue
            distance = abs(component["x"] - near[0]) + abs(component["y"] - near[1])
            if best is None or distance < best[0]:
                best = (distance, name)
        if best is None:
            fail(f"no spare {kind} left")
        self.used.add(best[1])
        return best[1]

    def gate(self, kind, inputs, output, near):
        """Connect a spare gate's inputs and output, in pin order"""
        inst = self.spare(kind, near)
        master = self.components[inst]["master"]
        input_pins = sorted(pin for pin, direction in self.directions[master].items() if direction == "input")
        if len(input_pins) != len(inputs):
            fail(f"{inst} ({master}) has inputs {input_pins}, not {len(inputs)}")
        for pin, net in zip(input_pins, inputs):
            self.edits.append(f"eco_connect {{{inst}}} {pin} {{{net}}}")
        output_pin = [pin for pin, direction in self.directions[master].items() if direction == "output"][0]
        self.edits.append(f"eco_net {{{output}}}")
        self.edits.append(f"eco_connect {{{inst}}} {output_pin} {{{output}}}")
        x, y = self.where(inst)
        self.report.append(f"  {inst:24s} {master:26s} at ({x / 1000:8.2f}, {y / 1000:8.2f}) drives {output}")
        return output

    def saturate(self, event, count, width):
        """Gate a counter's increment with the inverse of its all-ones state"""
        event_net = self.net(event)
        bits = [self.net(f"{count}[{k}]") for k in range(width)]
        label = "eco_" + plain(count).split(".")[-1]

        # Follow the event through buffers to the logic that reads it
        nets = [event_net]
        depth = {event_net: 0}
        sinks = []
        k = 0
        while k < len(nets):
            net = nets[k]
            k += 1
            for inst, pin in self.nets[net]:
                if inst == "PIN" or self.direction(inst, pin) != "input":
                    continue
                master = self.components[inst]["master"]
                if BUFFER.search(master):
                    following = self.output_net(inst)
                    if following and following not in depth:
                        depth[following] = depth[net] + 1
                        nets.append(following)
                elif pin in ("SCD", "SCE"):
                    continue
                else:
                    sinks.append((inst, pin, net))
        if not sinks:
            fail(f"{event} reaches no logic")
        on_nets = defaultdict(int)
        for _, _, net in sinks:
            on_nets[net] += 1
        source = max(on_nets, key=lambda net: (depth[net], on_nets[net]))
        self.report.append(f"{plain(count)}: {len(sinks)} pins read {event} on {len(on_nets)} nets; "
                           f"the gated event starts from {plain(source)}")

        # Detect all ones, then gate the event
        flops = [inst for bit in bits for inst, pin in self.nets[bit]
                 if inst != "PIN" and self.direction(inst, pin) == "output"]
        centre = (sum(self.where(inst)[0] for inst in flops) // len(flops),
                  sum(self.where(inst)[1] for inst in flops) // len(flops))
        sizes = {8: [3, 3, 2], 16: [3, 3, 3, 3, 2, 2]}
        if width not in sizes:
            fail(f"no gate plan for {width} bits")
        groups = []
        for size in sizes[width]:
            start = sum(len(group) for group in groups)
            groups.append(bits[start:start + size])
        partial = []
        for number, group in enumerate(groups):
            kind = "nand3" if len(group) == 3 else "nand2"
            partial.append(self.gate(kind, group, f"{label}_not_full_{number}", centre))
        if len(partial) == 3:
            full = self.gate("nor3", partial, f"{label}_full", centre)
            event_low = self.gate("inv", [source], f"{label}_event_n", centre)
            gated = self.gate("nor2", [event_low, full], f"{label}_event", centre)
        elif len(partial) == 6:
            full_low = self.gate("nor3", partial[:3], f"{label}_full_0", centre)
            full_high = self.gate("nor3", partial[3:], f"{label}_full_1", centre)
            not_full = self.gate("nand2", [full_low, full_high], f"{label}_not_full", centre)
            gated_low = self.gate("nand2", [source, not_full], f"{label}_event_n", centre)
            gated = self.gate("inv", [gated_low], f"{label}_event", centre)

        # Move every reader of the event to the gated event
        for inst, pin, net in sinks:
            self.edits.append(f"eco_connect {{{inst}}} {pin} {{{gated}}}")
        return gated

    def revision(self, bit, value):
        """Move a revision bit's read connection to the tie output of its value"""
        inst = f"u_control.g_revision\\[{bit}\\].u_revision_bit.u_tie"
        if inst not in self.components:
            fail(f"no revision cell {plain(inst)}")
        pins = dict(self.pins_of[inst])
        old, new = ("LO", "HI") if value else ("HI", "LO")
        if old not in pins:
            fail(f"{plain(inst)} drives nothing from {old}")
        if new in pins and len(self.nets[pins[new]]) > 1:
            fail(f"{plain(inst)} drives a load from {new} too")
        self.edits.append(f"eco_move {{{inst}}} {old} {new}")
        self.report.append(f"revision bit {bit}: {plain(inst)} {old} -> {new} on {plain(pins[old])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plan", required=True, help="the ECO's plan: saturate and revision lines")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    print(f"ECO spares: reading {args.def_path}")
    design = Design(args.def_path, args.liberty)
    spares = sum(1 for name in design.components if SPARE.match(name))
    print(f"ECO spares: {len(design.components)} instances, {spares} spare cells")
    if not spares:
        fail("the layout has no spare cells")

    with open(args.plan) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "saturate" and len(words) == 4:
                design.saturate(words[1], words[2], int(words[3]))
            elif words[0] == "revision" and len(words) == 3:
                design.revision(int(words[1]), int(words[2]))
            else:
                fail(f"{args.plan}:{number}: cannot read '{line.strip()}'")

    for line in design.report:
        print(f"ECO spares: {line}")
    kinds = defaultdict(int)
    for name in design.used:
        kinds[SPARE.match(name).group(2)] += 1
    print("ECO spares: cells used " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    with open(args.tcl, "w") as handle:
        handle.write(f"# Written by flow/eco_spares.py from {args.plan}\n")
        handle.write("\n".join(design.edits) + "\n")
    print(f"ECO spares: {len(design.edits)} edits in {args.tcl}")


if __name__ == "__main__":
    main()
