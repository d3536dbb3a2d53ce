#!/usr/bin/env python3
"""Functional ECO edits from two synthesized netlists and a routed DEF"""

import argparse
import collections
import hashlib
import re
import sys
import time

import numpy

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
SCAN_PINS = {"SCD", "SCE"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE_N", "clk0", "clk1"}
FLOP = re.compile(r"__s?e?df|__s?dl[a-z]*_|__dlclkp|__sdlclkp")
MACRO = re.compile(r"^sky130_sram_")
TIE = re.compile(r"__conb_")
BUFFER = re.compile(r"__(buf|clkbuf)_\d+$")
INVERTER = re.compile(r"__(clk)?inv_\d+$")
CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|clkinvlp|clkdlybuf\w*)_\d+$")
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|fakediode|diode)_")
DIODE = re.compile(r"__diode_")
THROUGH = re.compile(r"__(clk)?(buf|inv)_\d+$|__dlygate|__dlymetal|__clkdlybuf")
PREFIX = "eco_budget"


def plain(name):
    """Name without Verilog or DEF escapes"""
    return name.lstrip("\\").strip().replace("\\", "")


def register_key(name):
    """Register name without the synthesis type suffix"""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", plain(name))


def is_output(master, pin):
    if MACRO.match(master):
        return pin.startswith("dout")
    return pin in OUTPUT_PINS


def function(master):
    return re.sub(r"_\d+$", "", master)


# Structural Verilog, one flat module
class Netlist:
    def __init__(self, path):
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.inputs, self.outputs = set(), set()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.assign = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in re.split(r";\s*(?=\S)", body):
            statement = statement.strip().rstrip(";").strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output"):
                for name in self.declared(statement):
                    (self.inputs if head == "input" else self.outputs).add(name)
                continue
            if head == "wire":
                continue
            if head == "assign":
                match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
                if not match:
                    sys.exit(f"eco_cones: cannot read '{statement[:80]}' in {path}")
                self.assign[plain(match.group(1))] = plain(match.group(2))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                sys.exit(f"eco_cones: cannot read '{statement[:80]}' in {path}")
            master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{index}]"] = plain(bit)
                elif net.strip():
                    connections[pin] = plain(net)
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def declared(statement):
        words = statement.split(None, 1)[1]
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", words)
        names = []
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            for name in match.group(3).split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    names.append(f"{name.strip()}[{bit}]")
        else:
            names = [name.strip() for name in words.split(",")]
        return names

    def boundary(self, name):
        master = self.cells[name][0]
        return bool(FLOP.search(master) or MACRO.match(master))

    def port_net(self, port):
        return port


class LayoutNetlist(Netlist):
    """The routed layout's connections, read as a netlist"""

    def __init__(self, layout):
        self.layout = layout
        self.cells = {}
        for name, component in layout.components.items():
            if PHYSICAL.search(component["master"]):
                continue
            self.cells[name] = (component["master"], {key[1]: layout.net_of[key] for key in layout.pins.get(name, [])})
        self.inputs = {port for port, net in layout.ports.items() if net in layout.nets and net not in layout.driver}
        self.assign = {}

    def port_net(self, port):
        return self.layout.ports[port]


# Cell functions from the kit's Liberty
def read_functions(path):
    functions = {}
    cell = None
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    for match in re.finditer(r'cell\s*\(\s*"?([\w]+)"?\s*\)|pin\s*\(\s*"?(\w+)"?\s*\)|(?<!\w)function\s*:\s*"([^"]*)"', text):
        if match.group(1):
            cell = match.group(1)
            pin = None
        elif match.group(2):
            pin = match.group(2)
        elif cell and pin and match.group(3).strip():
            functions.setdefault(cell, {})[pin] = parse_function(match.group(3))
    return functions


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!&|^()*+']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = single()
        while peek() in ("&", "*") or (peek() is not None and (peek() == "!" or peek() == "(" or re.match(r"\w", peek()))):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, single())
        return node

    def single():
        token = take()
        if token == "!":
            return ("not", single())
        if token == "(":
            node = either()
            take()
        elif token in ("0", "1"):
            node = ("const", token)
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return either()


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        zero = numpy.zeros_like(next(iter(values.values())))
        return ~zero if node[1] == "1" else zero
    if kind == "not":
        return ~evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


# Random simulation: equal vectors name candidate equal nets
class Simulation:
    def __init__(self, functions, words, seed):
        self.functions = functions
        self.words = words
        self.seed = seed
        self.inputs = {}

    def source(self, key):
        if key not in self.inputs:
            digest = int.from_bytes(hashlib.sha256(repr((self.seed, key)).encode()).digest()[:8], "little")
            generator = numpy.random.default_rng(digest)
            vector = generator.integers(0, 2**64, self.words, dtype=numpy.uint64)
            # Some words lean to 0 or to 1, so that wide gates switch too
            lean = self.words // 4
            for _ in range(3):
                vector[:lean] &= generator.integers(0, 2**64, lean, dtype=numpy.uint64)
                vector[lean:2 * lean] |= generator.integers(0, 2**64, lean, dtype=numpy.uint64)
            self.inputs[key] = vector
        return self.inputs[key]

    def compute(self, netlist):
        value = {}
        zero = numpy.zeros(self.words, dtype=numpy.uint64)
        for port in netlist.inputs:
            value[netlist.port_net(port)] = self.source(("port", port))
        for name, (master, connections) in netlist.cells.items():
            for pin, net in connections.items():
                if not is_output(master, pin):
                    continue
                if netlist.boundary(name):
                    value[net] = self.source(("cell", register_key(name), pin))
                elif TIE.search(master):
                    value[net] = ~zero if pin == "HI" else zero
        gates = [name for name, (master, connections) in netlist.cells.items()
                 if not netlist.boundary(name) and not TIE.search(master)
                 and any(is_output(master, pin) for pin in connections)]
        waiting = {}
        users = collections.defaultdict(list)
        for name in gates:
            master, connections = netlist.cells[name]
            missing = {net for pin, net in connections.items() if not is_output(master, pin) and net not in value}
            waiting[name] = len(missing)
            for net in missing:
                users[net].append(name)
        ready = [name for name in gates if waiting[name] == 0]
        while ready:
            name = ready.pop()
            master, connections = netlist.cells[name]
            if master not in self.functions:
                sys.exit(f"eco_cones: no function for {master}")
            inputs = {pin: value[net] for pin, net in connections.items() if not is_output(master, pin)}
            for pin, net in connections.items():
                if is_output(master, pin):
                    value[net] = evaluate(self.functions[master][pin], inputs)
                    for user in users.pop(net, []):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)
        stuck = [name for name in gates if waiting[name] > 0]
        if stuck:
            sys.exit(f"eco_cones: {len(stuck)} gates lie on a loop or an undriven net, such as {stuck[0]}")
        for target, source in netlist.assign.items():
            value[target] = value.get(source, zero)
        return {net: hashlib.blake2b(vector.tobytes(), digest_size=16).digest() for net, vector in value.items()}


# Routed DEF: components and connections, no wiring
class Layout:
    def __init__(self, path):
        self.components = {}
        self.nets = {}
        self.use = {}
        self.ports = {}
        section = None
        current = None
        header_open = False
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                    continue
                if stripped.startswith("NETS "):
                    section = "nets"
                    continue
                if stripped.startswith("PINS "):
                    section = "pins"
                    continue
                if stripped.startswith("END "):
                    section = None
                    continue
                if section == "components" and stripped.startswith("- "):
                    words = stripped.split()
                    name, master = plain(words[1]), words[2]
                    x = y = 0
                    status = "UNPLACED"
                    if "(" in words:
                        at = words.index("(")
                        x, y = int(words[at + 1]), int(words[at + 2])
                        status = words[at - 1]
                    self.components[name] = {"master": master, "x": x, "y": y, "status": status}
                elif section == "pins" and stripped.startswith("- "):
                    words = stripped.split()
                    if "NET" in words:
                        self.ports[plain(words[1])] = plain(words[words.index("NET") + 1])
                elif section == "nets":
                    if stripped.startswith("- "):
                        words = stripped.split()
                        current = plain(words[1])
                        self.nets[current] = []
                        header_open = True
                        rest = stripped.split(None, 2)[2] if len(words) > 2 else ""
                    elif header_open:
                        rest = stripped
                    else:
                        continue
                    if "+ USE" in rest:
                        self.use[current] = rest.split("+ USE", 1)[1].split()[0]
                    head = re.split(r"(?:^|\s)[+;]", rest, maxsplit=1)
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                        self.nets[current].append((plain(inst), plain(pin)))
                    if len(head) > 1:
                        header_open = False
        self.rebuild()

    def rebuild(self):
        self.net_of = {}
        self.pins = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for net, terms in self.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    continue
                self.net_of[(inst, pin)] = net
                self.pins[inst].append((inst, pin))
                if is_output(self.components[inst]["master"], pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.components[inst]["master"]

    def location(self, inst):
        component = self.components[inst]
        return component["x"], component["y"]

    def port_nets(self):
        return set(self.ports.values())


class Edit:
    """Database edits, applied to the layout model as they are recorded"""

    def __init__(self, layout):
        self.layout = layout
        self.steps = []
        self.added, self.removed, self.new_nets = [], [], []
        self.touched = set()

    def net(self):
        name = f"{PREFIX}_net_{len(self.new_nets) + 1}"
        self.layout.nets[name] = []
        self.new_nets.append(name)
        return name

    def cell(self, name, master):
        if name in self.layout.components:
            sys.exit(f"eco_cones: {name} is already in the layout")
        self.layout.components[name] = {"master": master, "x": 0, "y": 0, "status": "PLACED"}
        self.added.append(name)

    def detach(self, key):
        layout = self.layout
        net = layout.net_of.pop(key, None)
        if net is None:
            return
        layout.nets[net].remove(key)
        if key in layout.loads[net]:
            layout.loads[net].remove(key)
        if layout.driver.get(net) == key:
            del layout.driver[net]
        layout.pins[key[0]].remove(key)
        self.touched.add(net)

    def connect(self, inst, pin, net):
        layout = self.layout
        key = (inst, pin)
        self.detach(key)
        layout.nets[net].append(key)
        layout.net_of[key] = net
        layout.pins[inst].append(key)
        if is_output(layout.master(inst), pin):
            layout.driver[net] = key
        else:
            layout.loads[net].append(key)
        self.touched.add(net)
        self.steps.append(("connect", inst, pin, net))

    def remove(self, inst):
        for key in list(self.layout.pins.get(inst, [])):
            self.detach(key)
        del self.layout.components[inst]
        self.steps.append(("remove", inst))
        self.removed.append(inst)


STARTED = time.time()


def say(text, flush=True):
    print(f"eco_cones: {time.time() - STARTED:6.1f} s  {text}", flush=True)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def run(arguments):
    # Read both netlists and number their logic alike
    say(f"reading {arguments.old} and {arguments.new}", flush=True)
    old, new = Netlist(arguments.old), Netlist(arguments.new)
    simulation = Simulation(read_functions(arguments.liberty), arguments.words, arguments.seed)
    old_signature = simulation.compute(old)
    new_signature = simulation.compute(new)
    constant = {hashlib.blake2b(vector.tobytes(), digest_size=16).digest()
                for vector in (numpy.zeros(arguments.words, dtype=numpy.uint64),
                               ~numpy.zeros(arguments.words, dtype=numpy.uint64))}
    say(f"{len(old.cells)} cells before, {len(new.cells)} after", flush=True)

    # Compare the registers, clock gates and macros pin by pin
    old_registers = {register_key(name): name for name in old.cells if old.boundary(name)}
    new_registers = {register_key(name): name for name in new.cells if new.boundary(name)}
    removed = sorted(key for key in old_registers if key not in new_registers)
    added = sorted(key for key in new_registers if key not in old_registers)
    changed = {}
    for key in sorted(set(old_registers) & set(new_registers)):
        old_master, old_pins = old.cells[old_registers[key]]
        new_master, new_pins = new.cells[new_registers[key]]
        if function(old_master) != function(new_master):
            sys.exit(f"eco_cones: {key} is {old_master} before and {new_master} after")
        pins = [pin for pin, net in new_pins.items() if not is_output(new_master, pin)
                and new_signature.get(net) != old_signature.get(old_pins.get(pin))]
        if pins:
            changed[key] = pins
    # Take every bit of a changed register bus as changed
    # Random patterns can miss a rare difference in one bit or lane, and a
    # register rebuilt from the new netlist is right either way.
    def bus(key):
        return re.sub(r"\[\d+\]", "[]", key)

    changed_buses = {bus(key) for key in changed}
    forced = set()
    for key in sorted(set(old_registers) & set(new_registers)):
        if key not in changed and bus(key) in changed_buses:
            master, pins = new.cells[new_registers[key]]
            changed[key] = [pin for pin in pins if not is_output(master, pin) and pin not in CLOCK_PINS]
            forced.add(key)
    for pin in sorted(new.outputs):
        if new_signature.get(pin) != old_signature.get(pin):
            sys.exit(f"eco_cones: output port {pin} has new logic, which this stage does not rewire")
    say(f"{len(changed)} registers changed ({len(forced)} of them by their bus), {len(added)} added, "
        f"{len(removed)} removed", flush=True)
    for title, keys in (("changed", sorted(changed)), ("added", added), ("removed", removed)):
        groups = collections.Counter(re.sub(r"\[\d+\]$", "", re.sub(r"g_lane\[\d+\]", "g_lane[*]", key)) for key in keys)
        for group, count in sorted(groups.items()):
            say(f"  {title:8s} {count:4d} {group}")

    say(f"reading {arguments.def_file}", flush=True)
    layout = Layout(arguments.def_file)
    edit = Edit(layout)

    # Simulate the layout itself, whose repairs moved and resized gates
    layout_signature = simulation.compute(LayoutNetlist(layout))
    layout_by_signature = collections.defaultdict(list)
    for net, signature in layout_signature.items():
        if signature not in constant and net in layout.driver:
            layout_by_signature[signature].append(net)
    port_nets = layout.port_nets()
    clock_nets = {net for net, use in layout.use.items() if use == "CLOCK"}

    # Copy the logic of a new net that the layout lacks, down to matched nets
    resolved = {}
    copied = []

    def resolve(new_net, copy=False):
        if new_net in resolved:
            return resolved[new_net]
        for net in [] if copy else layout_by_signature.get(new_signature.get(new_net), []):
            resolved[new_net] = net
            return net
        if new_net in new.assign:
            resolved[new_net] = resolve(new.assign[new_net])
            return resolved[new_net]
        if new_net not in new.driver:
            sys.exit(f"eco_cones: {new_net} has no driver in {arguments.new}")
        inst, pin = new.driver[new_net]
        master, pins = new.cells[inst]
        if new.boundary(inst):
            add_register(register_key(inst))
            return resolved[new_net]
        name = f"{PREFIX}_{len(copied) + 1}"
        copied.append(name)
        edit.cell(name, master)
        for output, net in pins.items():
            if is_output(master, output):
                resolved[net] = edit.net()
                edit.connect(name, output, resolved[net])
        for input_pin, net in sorted(pins.items()):
            if not is_output(master, input_pin):
                edit.connect(name, input_pin, resolve(net))
        return resolved[new_net]

    new_flops = []
    deferred = []

    def add_register(key):
        name = new_registers[key]
        master, pins = new.cells[name]
        scan_master = re.sub(r"__(e?df)", r"__s\1", master)
        cell = plain(name)
        edit.cell(cell, scan_master)
        new_flops.append(cell)
        for pin, net in pins.items():
            if is_output(master, pin):
                resolved[net] = edit.net()
                edit.connect(cell, pin, resolved[net])
        for pin, net in sorted(pins.items()):
            if not is_output(master, pin):
                deferred.append((cell, pin, net))

    for key in added:
        if plain(new_registers[key]) not in layout.components:
            add_register(key)
    while deferred:
        cell, pin, net = deferred.pop(0)
        edit.connect(cell, pin, resolve(net))

    # Rewire the changed pins
    rewired = 0
    for key, pins in sorted(changed.items()):
        inst = plain(old_registers[key])
        if inst not in layout.components:
            sys.exit(f"eco_cones: {inst} is not in the layout")
        new_pins = new.cells[new_registers[key]][1]
        for pin in pins:
            if pin in CLOCK_PINS:
                sys.exit(f"eco_cones: the clock of {inst} changes")
            net = new_pins[pin]
            forced_copy = key in forced and net in new.driver and not new.boundary(new.driver[net][0])
            edit.connect(inst, pin, resolve(net, copy=forced_copy))
            rewired += 1
    say(f"{len(copied)} gates copied, {rewired} register pins rewired", flush=True)

    # Follow each scan data pin back through buffers to its flop or port
    scan_in_nets = {layout.ports.get(f"scan_in[{k}]"): f"scan_in[{k}]" for k in range(arguments.chains + 1)}

    def scan_source(net):
        for _ in range(64):
            if net in scan_in_nets:
                return scan_in_nets[net]
            driver = layout.driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            master = layout.master(inst)
            if THROUGH.search(master):
                net = layout.net_of.get((inst, "A"))
            else:
                return inst if pin == "Q" else None
        return None

    def scan_links():
        following = {}
        for (inst, pin), net in layout.net_of.items():
            if pin == "SCD" or (pin == "A" and inst.startswith("scan_out_gate_")):
                source = scan_source(net)
                if source is not None:
                    following[source] = (inst, pin)
        return following

    def trace_chains():
        following = scan_links()
        chains = []
        for k in range(arguments.chains + 1):
            chain = []
            current = f"scan_in[{k}]"
            while current in following and following[current][1] == "SCD" and len(chain) < 100000:
                current = following[current][0]
                chain.append(current)
            chains.append(chain)
        return chains

    chains = trace_chains()
    say("chains before " + " ".join(str(len(chain)) for chain in chains), flush=True)

    # Take the removed registers out of their chains and the layout
    position = {}
    for k, chain in enumerate(chains):
        for inst in chain:
            position[inst] = k
    chain_edits = 0
    links = scan_links()
    for key in removed:
        inst = plain(old_registers[key])
        if inst not in layout.components:
            sys.exit(f"eco_cones: {inst} is not in the layout")
        if inst in position:
            following = links.get(inst)
            source = layout.net_of.get((inst, "SCD"))
            k = position.pop(inst)
            chains[k].remove(inst)
            if following is not None:
                edit.connect(following[0], following[1], source)
                chain_edits += 1
                for name, link in list(links.items()):
                    if link == (inst, "SCD"):
                        links[name] = following
        edit.remove(inst)

    # Place the new cells at the mean of their neighbours, those with few pins
    added_set = set(edit.added)
    fixed = {name for name in layout.components if name not in added_set}
    spot = {}
    for name in edit.added:
        spot[name] = None

    def neighbours(name, widest):
        points = []
        for key in layout.pins.get(name, []):
            net = layout.net_of[key]
            terms = layout.nets[net]
            if net in clock_nets or len(terms) > widest or key[1] in SCAN_PINS:
                continue
            for other, _ in terms:
                if other == name or other == "PIN":
                    continue
                point = layout.location(other) if other in fixed else spot.get(other)
                if point is not None:
                    points.append(point)
        return points

    for sweep in range(60):
        for name in edit.added:
            points = neighbours(name, 16) or neighbours(name, 100000)
            if points:
                spot[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    unplaced = [name for name in edit.added if spot[name] is None]
    if unplaced:
        sys.exit(f"eco_cones: {len(unplaced)} new cells have no placed neighbour, such as {unplaced[0]}")
    for name in edit.added:
        layout.components[name]["x"], layout.components[name]["y"] = map(int, spot[name])

    # Hang each new flop on the nearest leaf of its clock tree, inverted an even number of times
    def leaves(root):
        found = []
        todo = [(root, False)]
        seen = set()
        while todo:
            net, inverted = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in layout.loads.get(net, []):
                master = layout.master(inst)
                if pin == "A" and (CLOCK_CELL.search(master) or BUFFER.search(master) or INVERTER.search(master)):
                    output = layout.net_of.get((inst, "Y" if INVERTER.search(master) or "clkinv" in master else "X"))
                    if output:
                        todo.append((output, inverted ^ bool(re.search(r"inv", master))))
                elif pin == "CLK" and FLOP.search(master) and not inverted:
                    found.append(net)
        return sorted(set(found))

    def nearest_driver(nets, point):
        def where(net):
            driver = layout.driver.get(net)
            return layout.location(driver[0]) if driver else (0, 0)
        return min(nets, key=lambda net: distance(where(net), point))

    for cell in new_flops:
        point = layout.location(cell)
        net = layout.net_of[(cell, "CLK")]
        candidates = [leaf for leaf in leaves(net) if leaf not in edit.new_nets]
        if not candidates:
            sys.exit(f"eco_cones: no clock leaf below {net} for {cell}")
        edit.connect(cell, "CLK", nearest_driver(candidates, point))

    # Take the nearest buffered copy of a high-fanout input
    def copies(net):
        found = [net]
        for inst, pin in layout.loads.get(net, []):
            if pin == "A" and BUFFER.search(layout.master(inst)) and not CLOCK_CELL.search(layout.master(inst)):
                output = layout.net_of.get((inst, "X"))
                if output and output not in clock_nets:
                    found += copies(output)
        return found

    # A new flop's reset comes from the copy that its clock leaf's flops use,
    # so that recovery and removal match theirs
    def sibling_choice(name, pin, choices):
        leaf = layout.net_of.get((name, "CLK"))
        votes = collections.Counter(layout.net_of.get((other, pin)) for other, other_pin in layout.loads.get(leaf, [])
                                    if other_pin == "CLK" and other != name)
        ranked = [net for net, _ in votes.most_common() if net in choices]
        return ranked[0] if ranked else None

    for name in list(edit.added):
        for key in list(layout.pins[name]):
            net = layout.net_of[key]
            if is_output(layout.master(name), key[1]) or key[1] in CLOCK_PINS or net in edit.new_nets:
                continue
            root = net
            while root in layout.driver and BUFFER.search(layout.master(layout.driver[root][0])) \
                    and root not in clock_nets:
                root = layout.net_of.get((layout.driver[root][0], "A"), root)
            choices = copies(root)
            best = sibling_choice(name, key[1], choices) if key[1] in ("RESET_B", "SET_B") else None
            best = best or nearest_driver(choices, layout.location(name))
            if best != net:
                edit.connect(name, key[1], best)

    # Put each new flop into the nearest chain position, keeping the chains within one flop
    core = chains[:arguments.chains]
    total = sum(len(chain) for chain in core) + len(new_flops)
    target = [total // len(core)] * len(core)
    for k in sorted(range(len(core)), key=lambda k: -len(core[k]))[:total % len(core)]:
        target[k] += 1

    def insertion(chain, point):
        places = numpy.array([layout.location(inst) for inst in chain], dtype=float)
        before, after = places[:-1], places[1:]
        cost = (numpy.abs(before - point).sum(axis=1) + numpy.abs(after - point).sum(axis=1)
                - numpy.abs(after - before).sum(axis=1))
        j = int(numpy.argmin(cost))
        return float(cost[j]), j + 1

    def insert(k, j, inst):
        chain = core[k]
        following = chain[j]
        edit.connect(inst, "SCD", layout.net_of[(following, "SCD")])
        edit.connect(following, "SCD", layout.net_of[(inst, "Q")])
        chain.insert(j, inst)

    waiting = list(new_flops)
    while waiting:
        best = None
        for inst in waiting:
            for k, chain in enumerate(core):
                if len(chain) >= target[k]:
                    continue
                cost, j = insertion(chain, layout.location(inst))
                if best is None or cost < best[0]:
                    best = (cost, inst, k, j)
        if best is None:
            break
        cost, inst, k, j = best
        insert(k, j, inst)
        waiting.remove(inst)
        chain_edits += 2
    if waiting:
        sys.exit(f"eco_cones: {len(waiting)} new flops found no chain")

    # Move flops from chains that are still too long into the short ones
    while max(len(c) - t for c, t in zip(core, target)) > 0:
        long = max(range(len(core)), key=lambda k: len(core[k]) - target[k])
        short = min(range(len(core)), key=lambda k: len(core[k]) - target[k])
        best = None
        chain = core[long]
        for i in range(1, len(chain) - 1):
            inst = chain[i]
            before, here, after = (layout.location(chain[i - 1]), layout.location(inst),
                                   layout.location(chain[i + 1]))
            saved = distance(before, here) + distance(here, after) - distance(before, after)
            cost, j = insertion(core[short], here)
            if best is None or cost - saved < best[0]:
                best = (cost - saved, i, j)
        _, i, j = best
        inst = chain[i]
        edit.connect(chain[i + 1], "SCD", layout.net_of[(inst, "SCD")])
        chain.pop(i)
        insert(short, j, inst)
        chain_edits += 3
        say(f"{inst} moved from chain {long} to chain {short}")

    # Enable each new flop from the nearest scan_en leaf with room
    enable_nets = collections.Counter()
    for net, terms in layout.loads.items():
        count = sum(1 for _, pin in terms if pin == "SCE")
        if count and layout.driver.get(net):
            enable_nets[net] = len(terms)
    for inst in new_flops:
        room = [net for net, count in enable_nets.items() if count < arguments.enable_fanout]
        net = nearest_driver(room, layout.location(inst))
        edit.connect(inst, "SCE", net)
        enable_nets[net] += 1

    # Remove the gates that drive nothing, over and over
    def protected(inst):
        master = layout.master(inst)
        if PHYSICAL.search(master) and not DIODE.search(master):
            return True
        if FLOP.search(master) or MACRO.match(master):
            return True
        if inst.startswith(("scan_", "clock_", "port_pad_")) or inst in added_set:
            return True
        for key in layout.pins.get(inst, []):
            net = layout.net_of[key]
            if net in port_nets or net in clock_nets:
                return True
        return False

    def dead(inst):
        master = layout.master(inst)
        outputs = [key for key in layout.pins.get(inst, []) if is_output(master, key[1])]
        if DIODE.search(master):
            nets = [layout.net_of[key] for key in layout.pins.get(inst, [])]
            return all(net not in layout.driver and net not in port_nets for net in nets)
        for key in outputs:
            net = layout.net_of[key]
            if net in port_nets:
                return False
            if any(not DIODE.search(layout.master(other)) for other, _ in layout.loads.get(net, [])):
                return False
        return True

    swept = collections.Counter()
    candidates = set()
    for net in edit.touched:
        for inst, _ in layout.nets.get(net, []):
            if inst != "PIN":
                candidates.add(inst)
    while candidates:
        following = set()
        for inst in sorted(candidates):
            if inst not in layout.components or protected(inst) or not dead(inst):
                continue
            nets = [layout.net_of[key] for key in layout.pins.get(inst, [])]
            swept[re.sub(r"_\d+$", "", layout.master(inst)).replace("sky130_fd_sc_hd__", "")] += 1
            edit.remove(inst)
            for net in nets:
                for other, _ in layout.nets.get(net, []):
                    if other != "PIN":
                        following.add(other)
        candidates = following
    say(f"{sum(swept.values())} dead cells removed: "
          + ", ".join(f"{count} {kind}" for kind, count in swept.most_common()), flush=True)

    # Check every touched net: a driver or a port for its loads, nothing left dangling
    problems = []
    empty = []
    for net in sorted(edit.touched):
        terms = layout.nets.get(net, [])
        if not terms and net not in port_nets:
            empty.append(net)
            continue
        if layout.loads.get(net) and net not in layout.driver and net not in port_nets:
            problems.append(f"{net} has loads and no driver")
    chains = trace_chains()
    sizes = [len(chain) for chain in chains]
    say("chains after " + " ".join(str(size) for size in sizes), flush=True)
    on_chain = {inst for chain in chains for inst in chain}
    for inst in new_flops:
        if inst not in on_chain:
            problems.append(f"{inst} is on no chain")
    if max(sizes[:arguments.chains]) - min(sizes[:arguments.chains]) > 1:
        problems.append("core chains differ by more than one flop")
    if problems:
        sys.exit("eco_cones: " + "; ".join(problems[:10]))

    # Write the edits for the layout stage
    with open(arguments.tcl, "w", encoding="utf-8") as handle:
        handle.write("# Edits of the functional ECO, from flow/eco_cones.py\n")
        for net in edit.new_nets:
            if layout.nets.get(net):
                handle.write(f"eco_net {{{net}}}\n")
        for name in edit.added:
            component = layout.components[name]
            handle.write(f"eco_cell {{{name}}} {component['master']} {component['x']} {component['y']}\n")
        for step in edit.steps:
            if step[0] == "connect":
                _, inst, pin, net = step
                handle.write(f"eco_connect {{{inst}}} {pin} {{{net}}}\n")
            else:
                handle.write(f"eco_remove {{{step[1]}}}\n")
        for net in empty:
            handle.write(f"eco_drop_net {{{net}}}\n")
    say(f"{len(edit.added)} cells added ({len(new_flops)} flops), {len(edit.removed)} removed, "
          f"{chain_edits} scan connections changed, {len(empty)} nets emptied; edits in {arguments.tcl}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the release")
    parser.add_argument("--tcl", required=True, help="edit commands to write")
    parser.add_argument("--liberty", required=True, help="cell library with the functions")
    parser.add_argument("--words", type=int, default=2048, help="64-pattern words of random simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chains", type=int, default=7, help="core scan chains")
    parser.add_argument("--enable-fanout", type=int, default=28)
    arguments = parser.parse_args()
    run(arguments)


if __name__ == "__main__":
    main()
