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

    def cluster(self, needs, near):
        """Nearest cluster with every cell kind of a gate group still unused"""
        clusters = defaultdict(lambda: defaultdict(list))
        for name in self.components:
            match = SPARE.match(name)
            if match and name not in self.used:
                clusters[match.group(1)][match.group(2)].append(name)
        best = None
        for number, cells in clusters.items():
            if any(len(cells[kind]) < count for kind, count in needs.items()):
                continue
            places = [self.where(name) for names in cells.values() for name in names]
            x = sum(place[0] for place in places) / len(places)
            y = sum(place[1] for place in places) / len(places)
            distance = abs(x - near[0]) + abs(y - near[1])
            if best is None or distance < best[0]:
                best = (distance, number)
        if best is None:
            fail(f"no cluster has {dict(needs)} unused")
        return {kind: sorted(names) for kind, names in clusters[best[1]].items()}

    def gate(self, cells, kind, inputs, output):
        """Connect the next unused gate of a kind in a cluster, inputs in pin order"""
        inst = cells[kind].pop(0)
        self.used.add(inst)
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

    def all_ones_of_seven(self, cells, bits, label):
        """NAND3, two NAND2 and a NOR3 of one cluster: high when seven bits are all ones"""
        low = [self.gate(cells, "nand3", bits[0:3], f"{label}_nand_0"),
               self.gate(cells, "nand2", bits[3:5], f"{label}_nand_1"),
               self.gate(cells, "nand2", bits[5:7], f"{label}_nand_2")]
        return self.gate(cells, "nor3", low, f"{label}_ones")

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

        # Gate the event in clusters near the count's flip-flops
        flops = [inst for bit in bits for inst, pin in self.nets[bit]
                 if inst != "PIN" and self.direction(inst, pin) == "output"]
        centre = (sum(self.where(inst)[0] for inst in flops) / len(flops),
                  sum(self.where(inst)[1] for inst in flops) / len(flops))
        # Every net that leaves a cluster is driven by one of its buffers
        if width == 8:
            # G = E and not (b0..b6 all ones and b7): one cluster
            cells = self.cluster({"nand3": 1, "nand2": 2, "nor3": 1, "inv": 1, "a21oi": 1, "buf": 1}, centre)
            ones = self.all_ones_of_seven(cells, bits[0:7], label)
            event_low = self.gate(cells, "inv", [source], f"{label}_event_n")
            gated = self.gate(cells, "a21oi", [ones, bits[7], event_low], f"{label}_gated")
            gated = self.gate(cells, "buf", [gated], f"{label}_event")
        elif width == 16:
            # G = E and not (b0..b6, b7..b13, b14 and b15 all ones): three clusters
            cells = self.cluster({"nand3": 1, "nand2": 2, "nor3": 1, "inv": 2, "nor2": 1, "buf": 2}, centre)
            ones_low = self.all_ones_of_seven(cells, bits[0:7], f"{label}_low")
            ones_low = self.gate(cells, "buf", [ones_low], f"{label}_low_out")
            top = [self.gate(cells, "inv", [bits[14]], f"{label}_bit14_n"),
                   self.gate(cells, "inv", [bits[15]], f"{label}_bit15_n")]
            ones_top = self.gate(cells, "nor2", top, f"{label}_top_ones")
            ones_top = self.gate(cells, "buf", [ones_top], f"{label}_top_out")
            cells = self.cluster({"nand3": 1, "nand2": 2, "nor3": 1, "buf": 1}, centre)
            ones_middle = self.all_ones_of_seven(cells, bits[7:14], f"{label}_middle")
            ones_middle = self.gate(cells, "buf", [ones_middle], f"{label}_middle_out")
            cells = self.cluster({"nand3": 1, "inv": 2, "nor2": 1, "buf": 1}, centre)
            not_full = self.gate(cells, "nand3", [ones_low, ones_middle, ones_top], f"{label}_not_full")
            full = self.gate(cells, "inv", [not_full], f"{label}_full")
            event_low = self.gate(cells, "inv", [source], f"{label}_event_n")
            gated = self.gate(cells, "nor2", [event_low, full], f"{label}_gated")
            gated = self.gate(cells, "buf", [gated], f"{label}_event")
        else:
            fail(f"no gate plan for {width} bits")
        for inst, pin, _ in sinks:
            x, y = self.where(inst)
            self.report.append(f"  reader {plain(inst)}/{pin} at ({x / 1000:8.2f}, {y / 1000:8.2f})")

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
