#!/usr/bin/env python3
# Revision tie cell connectivity

import argparse
import os
import re
import sys
import time
from collections import defaultdict

BITS = 8
TIE = "u_control.g_revision[{}].u_revision_bit.u_tie"
READ_DATA = "ctl_rdata[{}]"
SEQUENTIAL_GROUPS = ("ff", "latch", "statetable", "memory")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
DEFAULT_LIBERTY = [os.path.join(KIT, "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")] + [
    os.path.join(KIT, f"sky130_sram_macros/lib/{name}_TT_1p8V_25C.lib")
    for name in ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")]

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n]*?)\s*;')
STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])+;")
DECLARATION = re.compile(r"(input|output|inout|wire|reg|tri|supply0|supply1)\s*"
                         r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", re.S)
INSTANCE = re.compile(r"(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)\s*(?:,|$)")
ASSIGN = re.compile(r"assign\s+(.*?)\s*=\s*(.*?)\s*;", re.S)
NAME = re.compile(r"(\\\S+)\s*(\[\d+\])?$|([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+$|\d+$")
LIST_ITEM = re.compile(r"(?:\\\S+\s|[^,\\])+")


def log(text):
    print(f"revision-check: {text}", flush=True)


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self):
        self.direction = {}
        self.function = {}
        self.sequential = False

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]

    # Treat a macro output without a function as a register
    def combinational(self):
        return not self.sequential and all(pin in self.function for pin in self.outputs())

    def buffer(self):
        inputs, outputs = self.inputs(), self.outputs()
        return (self.combinational() and len(inputs) == 1 and len(outputs) == 1
                and self.function[outputs[0]].strip("() ") == inputs[0])


# Read pin directions and functions from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        # Drop the timing tables
        text = "\n".join(line for line in text.splitlines()
                          if "{" in line or "}" in line or "direction" in line or "function" in line)
        stack = []
        cell = None
        cell_depth = 0
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, close, key, value = match.groups()
            if group:
                name = name.strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cell = cells.setdefault(name, Cell())
                    cell_depth = len(stack)
                elif cell and group in SEQUENTIAL_GROUPS:
                    cell.sequential = True
                elif cell and group == "pg_pin" and len(stack) == cell_depth + 1:
                    cell.direction[name] = "power"
            elif close:
                if stack:
                    stack.pop()
                if cell and len(stack) < cell_depth:
                    cell = None
            elif cell and len(stack) == cell_depth + 1 and stack[-1][0] in ("pin", "bus"):
                if key == "direction":
                    cell.direction[stack[-1][1]] = value.strip('"')
                elif key == "function":
                    cell.function[stack[-1][1]] = value.strip('"')
        if stack or not cells:
            raise NetlistError(f"{path} is not read to its end")
    return cells


def plain_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


class Instance:
    def __init__(self, master, raw_name, pins, span):
        self.master = master
        self.raw_name = raw_name
        self.pins = pins
        self.span = span


class Design:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        with open(path) as handle:
            self.text = handle.read()
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.parent = {}
        self.tied = set()
        self.parse()
        self.connect()

    # Split the flat netlist into statements
    def parse(self):
        text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group()), self.text, flags=re.S)
        text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group()), text)
        modules = re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{len(modules)} modules in {self.path}, a flat netlist has one")
        header = re.search(r"^\s*module\s+\S+?\s*\((?:\\\S+\s|[^;\\])*\)\s*;", text, re.M)
        if not header:
            raise NetlistError(f"no module header in {self.path}")
        self.header_end = header.end()
        body_end = text.rindex("endmodule")
        assigns = []
        for match in STATEMENT.finditer(text, self.header_end, body_end):
            statement = match.group().strip()
            start = match.start() + len(match.group()) - len(match.group().lstrip())
            keyword = re.match(r"\w+", statement)
            keyword = keyword.group() if keyword else ""
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                self.declare(statement)
            elif keyword == "assign":
                assigns.append(statement)
            else:
                self.instance(statement, (start, match.end()))
        for statement in assigns:
            self.alias(statement)

    def declare(self, statement):
        found = DECLARATION.match(statement.rstrip(";"))
        if not found:
            raise NetlistError(f"unparsed declaration: {statement[:80]}")
        kind, msb, lsb, names = found.groups()
        for item in LIST_ITEM.findall(names):
            name = plain_name(item)
            if not name:
                continue
            bits = [name]
            if msb is not None:
                self.widths[name] = (int(msb), int(lsb))
                bits = self.expand(name)
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def expand(self, name, msb=None, lsb=None):
        if msb is None:
            if name not in self.widths:
                return [name]
            msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    # List the nets of a connection, None for a constant bit
    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise NetlistError(f"unparsed connection: {expression[:80]}")
            result = []
            for item in LIST_ITEM.findall(expression[1:-1]):
                result += self.bits(item)
            return result
        if CONSTANT.match(expression):
            return [None]
        found = NAME.match(expression)
        if not found:
            raise NetlistError(f"unparsed connection: {expression[:80]}")
        escaped, escaped_index, name, first, last = found.groups()
        if escaped:
            return [escaped[1:] + (escaped_index or "")]
        if first is None:
            return self.expand(name)
        if last is None:
            return [f"{name}[{first}]"]
        return self.expand(name, int(first), int(last))

    def instance(self, statement, span):
        found = INSTANCE.match(statement)
        if not found:
            raise NetlistError(f"unparsed statement: {statement[:80]}")
        master, raw_name, connections = found.groups()
        pins = {}
        connections = connections.strip()
        position = 0
        for pin in PIN.finditer(connections):
            if connections[position:pin.start()].strip():
                break
            pins[pin.group(1)] = (pin.group(2).strip(), self.bits(pin.group(2)))
            position = pin.end()
        if connections[position:].strip():
            raise NetlistError(f"unparsed connections of {plain_name(raw_name)}: {connections[position:][:80]}")
        self.instances[plain_name(raw_name)] = Instance(master, raw_name, pins, span)

    def alias(self, statement):
        found = ASSIGN.match(statement)
        if not found:
            raise NetlistError(f"unparsed statement: {statement[:80]}")
        left, right = self.bits(found.group(1)), self.bits(found.group(2))
        if len(left) != len(right) or None in left:
            raise NetlistError(f"unparsed assignment: {statement[:80]}")
        for target, source in zip(left, right):
            if source is None:
                self.tied.add(target)
            elif self.find(target) != self.find(source):
                self.parent[self.find(target)] = self.find(source)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    # Find drivers and loads
    def connect(self):
        unknown = sorted({instance.master for instance in self.instances.values()
                          if instance.pins and instance.master not in self.cells})
        if unknown:
            raise NetlistError(f"no Liberty for {len(unknown)} masters, such as {', '.join(unknown[:3])}")
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for name in sorted(self.inputs):
            self.drivers[self.find(name)].append((None, f"input port {name}"))
        for name in sorted(self.tied):
            self.drivers[self.find(name)].append((None, "a constant"))
        for name in sorted(self.outputs):
            self.loads[self.find(name)].append((None, name))
        for name, instance in self.instances.items():
            # Tap and fill cells of a placed netlist have no pins and no Liberty
            if not instance.pins:
                continue
            cell = self.cells[instance.master]
            for pin, (_, nets) in instance.pins.items():
                direction = cell.direction.get(pin)
                if direction is None:
                    raise NetlistError(f"{name} ({instance.master}) has a pin {pin} that Liberty does not list")
                if direction == "power":
                    continue
                for net in nets:
                    if net is None:
                        continue
                    if direction == "output":
                        self.drivers[self.find(net)].append((name, pin))
                    else:
                        self.loads[self.find(net)].append((name, pin))

    # Leave out antenna diodes
    def logic_loads(self, net):
        return [(name, pin) for name, pin in self.loads[net] if name is None or self.cell(name).outputs()]

    def net(self, name, pin):
        nets = self.instances[name].pins.get(pin, ("", []))[1]
        if len(nets) > 1:
            raise NetlistError(f"{name} pin {pin} is a bus")
        return self.find(nets[0]) if nets and nets[0] is not None else None

    def cell(self, name):
        return self.cells[self.instances[name].master]

    # Follow a net forward to registers
    def reach(self, net):
        registers, ports = set(), set()
        seen = {net}
        queue = [net]
        while queue:
            for name, pin in self.loads[queue.pop()]:
                if name is None:
                    ports.add(pin)
                    continue
                cell = self.cell(name)
                if not cell.combinational():
                    registers.add(name)
                    continue
                for output in cell.outputs():
                    following = self.net(name, output)
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append(following)
        return registers, ports

    # Follow a port back through buffers
    def source_register(self, port):
        net = self.find(port)
        for _ in range(64):
            drivers = self.drivers[net]
            if len(drivers) != 1:
                return None, f"{port} has {len(drivers)} drivers"
            name, pin = drivers[0]
            if name is None:
                return None, f"{port} comes from {pin}"
            cell = self.cell(name)
            if not cell.combinational():
                return name, None
            if not cell.buffer():
                return None, f"{port} comes from {name} ({self.instances[name].master}), not a register"
            net = self.net(name, cell.inputs()[0])
            if net is None:
                return None, f"{port} comes from {name}, whose input is open"
        return None, f"{port} passes more than 64 buffers"


# Pick the tie cell outputs of a value
def tie_pins(cell, value):
    constant = {cell.function.get(pin): pin for pin in cell.outputs()}
    if "0" not in constant or "1" not in constant:
        raise NetlistError("the tie cell has no outputs of function 0 and 1")
    return constant["1" if value else "0"], constant["0" if value else "1"]


def check(design, revision):
    registers = {}
    for bit in range(BITS):
        registers[bit], fault = design.source_register(READ_DATA.format(bit))
        if fault:
            log(f"bit {bit}: no read data register, {fault}")
    read_data = {name: bit for bit, name in registers.items() if name}

    failed = []
    for bit in range(BITS):
        value = (revision >> bit) & 1
        tie = TIE.format(bit)
        faults = []
        if registers[bit] is None:
            faults.append("the read data register is not found")
        if tie not in design.instances:
            copies = sorted(name for name in design.instances if name.startswith(tie + "_"))
            found = f", only {len(copies)} copies such as {copies[0]}" if copies else ""
            log(f"bit {bit}: FAIL, no tie cell {tie}{found}, read data register {registers[bit]}")
            failed.append(bit)
            continue
        used, unused = tie_pins(design.cell(tie), value)
        net = design.net(tie, used)
        loads = design.logic_loads(net) if net else []
        reached, ports = design.reach(net) if net else (set(), set())
        other = design.net(tie, unused)
        other_loads = design.logic_loads(other) if other else []

        if not net:
            faults.append(f"{used} is open")
        elif not loads:
            faults.append(f"{used} ({net}) drives no load")
        if net and len(design.drivers[net]) != 1:
            faults.append(f"{used} ({net}) has {len(design.drivers[net])} drivers")
        if other_loads:
            faults.append(f"{unused} ({other}) drives {len(other_loads)} load{'s' if len(other_loads) > 1 else ''}")
        if registers[bit] and net and registers[bit] not in reached:
            faults.append(f"{used} does not reach the read data register {registers[bit]}")
        others = sorted(read_data[name] for name in reached if name in read_data and read_data[name] != bit)
        if others:
            faults.append(f"{used} reaches the read data register of bit{'s' if len(others) > 1 else ''} "
                          f"{', '.join(map(str, others))}")

        summary = (f"{used} drives {len(loads)} load{'s' if len(loads) != 1 else ''}, "
                   f"{unused} {'drives nothing' if not other_loads else 'is used'}, "
                   f"{len(reached)} register{'s' if len(reached) != 1 else ''} reached"
                   + (f" and {len(ports)} ports" if ports else ""))
        if faults:
            log(f"bit {bit}: value {value}, {summary}, FAIL: {'; '.join(faults)}")
            failed.append(bit)
        else:
            log(f"bit {bit}: value {value}, {summary}, read data register {registers[bit]}, PASS")
    return failed


def run_check(netlist, cells, revision):
    began = time.time()
    log(f"reading {netlist}")
    try:
        design = Design(netlist, cells)
        log(f"{len(design.instances)} instances read in {time.time() - began:.0f} s")
        return design, check(design, revision), None
    except (NetlistError, OSError) as error:
        log(f"cannot check {netlist}: {error}")
        return None, list(range(BITS)), str(error)


def replace_pins(design, text, changes):
    edits = []
    for name, pins in changes.items():
        instance = design.instances[name]
        connections = {pin: raw for pin, (raw, _) in instance.pins.items()}
        connections.update(pins)
        listed = ",\n    ".join(f".{pin}({raw})" for pin, raw in connections.items())
        edits.append((instance.span, f"{instance.master} {instance.raw_name.strip()} (\n    {listed}\n  );"))
    for (start, end), statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    return text


def add_cells(design, text, wires, statements):
    end = text.rindex("endmodule")
    text = text[:end] + "".join(f"  {statement}\n" for statement in statements) + text[end:]
    start = design.header_end
    return text[:start] + "\n" + "".join(f"  wire {wire};\n" for wire in wires) + text[start:]


def single_bit_loads(design, net):
    loads = []
    for name, pin in design.logic_loads(net):
        if name is None or len(design.instances[name].pins[pin][1]) != 1:
            raise NetlistError(f"a load of {net} is a port or a bus pin")
        loads.append((name, pin))
    return loads


# Move a bit's loads to a new tie cell
def folded_copy(design, bit, value, path):
    tie = TIE.format(bit)
    used, _ = tie_pins(design.cell(tie), value)
    changes = defaultdict(dict)
    for name, pin in single_bit_loads(design, design.net(tie, used)):
        changes[name][pin] = "revision_fold_net"
    text = replace_pins(design, design.text, changes)
    text = add_cells(design, text, ["revision_fold_net"],
                     [f"{design.instances[tie].master} revision_fold_tie (.{used}(revision_fold_net));"])
    with open(path, "w") as handle:
        handle.write(text)
    return sorted(changes)


# Swap the loads of two bits
def exchanged_copy(design, first, second, revision, path):
    changes = defaultdict(dict)
    for bit, other in ((first, second), (second, first)):
        tie, other_tie = TIE.format(bit), TIE.format(other)
        used, _ = tie_pins(design.cell(tie), (revision >> bit) & 1)
        other_used, _ = tie_pins(design.cell(other_tie), (revision >> other) & 1)
        raw = design.instances[other_tie].pins[other_used][0]
        for name, pin in single_bit_loads(design, design.net(tie, used)):
            changes[name][pin] = raw
    with open(path, "w") as handle:
        handle.write(replace_pins(design, design.text, changes))


def selftest(args, cells, revision):
    os.makedirs(args.work, exist_ok=True)
    design, failed, _ = run_check(args.netlist, cells, revision)
    if design is None or failed:
        print(f"revision-check-selftest: FAIL, the check does not pass on {args.netlist} itself", flush=True)
        return 1

    cases = []
    folded = os.path.join(args.work, "folded_bit3.v")
    exchanged = os.path.join(args.work, "exchanged_bits5_6.v")
    try:
        loads = folded_copy(design, 3, (revision >> 3) & 1, folded)
        log(f"{folded}: the loads of bit 3 ({', '.join(loads)}) moved to a new tie cell")
        cases.append((folded, {3}, "the fold of bit 3"))
        exchanged_copy(design, 5, 6, revision, exchanged)
        log(f"{exchanged}: bit 5 drives the read logic of bit 6, and bit 6 that of bit 5")
        cases.append((exchanged, {5, 6}, "bit 5 on the read logic of bit 6"))
    except (NetlistError, OSError) as error:
        print(f"revision-check-selftest: FAIL, cannot write the faulty copies: {error}", flush=True)
        return 1

    missed = []
    for path, expected, label in cases:
        _, failed, _ = run_check(path, cells, revision)
        if set(failed) == expected:
            log(f"{label}: caught, bits {', '.join(map(str, failed))} fail")
        else:
            log(f"{label}: not caught as expected, bits failing: {', '.join(map(str, failed)) or 'none'}")
            missed.append(label)
    if missed:
        print(f"revision-check-selftest: FAIL, {' and '.join(missed)} not caught", flush=True)
        return 1
    print(f"revision-check-selftest: PASS, {' and '.join(label for _, _, label in cases)} were caught", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check that each minor revision bit is read from its tie cell")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", default=DEFAULT_LIBERTY,
                        help="Liberty files of every master in the netlist, macros included")
    parser.add_argument("--revision", default="0x00", help="expected minor revision byte")
    parser.add_argument("--selftest", action="store_true",
                        help="check two faulty copies, which must fail on the bits they change")
    parser.add_argument("--work", help="folder of the self-test's copies")
    args = parser.parse_args()

    revision = int(args.revision, 0)
    if not 0 <= revision < 1 << BITS:
        parser.error(f"--revision {args.revision} is not a byte")
    if args.selftest and not args.work:
        parser.error("--selftest needs --work")

    began = time.time()
    log(f"reading {' '.join(args.liberty)}")
    try:
        cells = read_liberty(args.liberty)
    except (NetlistError, OSError) as error:
        print(f"Revision check: FAIL, cannot read Liberty: {error}", flush=True)
        return 1
    log(f"{len(cells)} cells in {time.time() - began:.0f} s")

    if args.selftest:
        return selftest(args, cells, revision)

    _, failed, error = run_check(args.netlist, cells, revision)
    if error:
        print(f"Revision check: FAIL, cannot check {args.netlist}: {error}", flush=True)
        return 1
    if failed:
        print(f"Revision check: FAIL, bit{'s' if len(failed) > 1 else ''} {', '.join(map(str, failed))} "
              f"of revision 0x{revision:02x} not read from {'their' if len(failed) > 1 else 'its'} tie cell, "
              f"{time.time() - began:.0f} s", flush=True)
        return 1
    print(f"Revision check: PASS, the {BITS} bits of revision 0x{revision:02x} are read from their tie cells, "
          f"{time.time() - began:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
