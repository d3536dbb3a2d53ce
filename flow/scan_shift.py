#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist"""

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

CHAINS = 8
SCAN_FLOP = re.compile(r"__se?df")
THROUGH = re.compile(r"__(clk)?(buf|inv|bufinv|bufbuf|dlygate|dlymetal|clkdlybuf)")
INVERTER = re.compile(r"__(clk)?inv|__bufinv")
SCAN_OUT_GATE = re.compile(r"__and2_")

STATEMENT = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"assign\s+(\\\S+\s|[\w\[\]$]+)\s*=\s*(\\\S+\s|[^;]+?)\s*;")
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b\s*(\[[^\]]*\])?\s*([^;]*);", re.M)
PARAMETER = re.compile(r"^\s*parameter\s+(\w+)\s*=\s*([^;]+);", re.M)
POWER_PINS = re.compile(r"`ifdef USE_POWER_PINS.*?`endif", re.S)


def log(text):
    print(f"scan-shift: {text}", flush=True)


def net_name(text):
    return text.strip()


# Pin directions of the cells, from the kit's port-only models
def read_directions(paths):
    outputs = defaultdict(set)
    ports = {}
    parameters = {}
    for path in paths:
        with open(path) as handle:
            text = POWER_PINS.sub("", handle.read())
        for match in MODULE.finditer(text):
            name, _, body = match.groups()
            parameters.setdefault(name, PARAMETER.findall(body))
            declared = []
            for direction, width, names in DECLARATION.findall(body):
                for port in names.replace(" ", "").split(","):
                    if port:
                        declared.append((direction, width, port))
                        if direction == "output":
                            outputs[name].add(port)
            ports.setdefault(name, declared)
    return outputs, ports, parameters


# Instances, pins and aliases of a flat netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index(");", text.index("module ")) + 2
    end = text.rindex("endmodule")
    body = re.sub(r"//[^\n]*", "", text[start:end])
    aliases = {}
    for left, right in ASSIGN.findall(body):
        aliases[net_name(left)] = net_name(right)
    body = ASSIGN.sub("", body)
    instances = {}
    for master, name, pins in STATEMENT.findall(body):
        if master in ("wire", "input", "output", "inout", "assign"):
            continue
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        instances[name.strip()] = (master, connections)
    return instances, aliases


class Design:
    def __init__(self, instances, aliases, outputs):
        self.instances = instances
        self.aliases = aliases
        self.driver = {}
        self.users = defaultdict(list)
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if net.startswith("{"):
                    continue
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.users[net].append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 16:
            net = self.aliases[net]
            seen += 1
        return net

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)


# Follow a net back through buffers and inverter pairs to the port that drives
# it, if any
def source_port(design, net):
    inverted = False
    for _ in range(64):
        net = design.resolve(net)
        if net not in design.driver:
            return None if inverted else net
        name, pin = design.driver[net]
        master = design.master(name)
        if not THROUGH.search(master):
            return None
        inverted ^= bool(INVERTER.search(master))
        net = design.pin(name, "A")
    return None


# Walk back from scan_out[k] to scan_in[k] through the SCD and Q pins, and
# through the AND gate with scan_en ahead of each scan_out
def trace_chain(design, chain):
    flops = []
    inverted = False
    seen = set()
    net = design.resolve(f"scan_out[{chain}]")
    while True:
        if net == f"scan_in[{chain}]":
            flops.reverse()
            return flops, inverted, None
        if net is None or net == "":
            return flops[::-1], inverted, "a scan data pin is not connected"
        if re.fullmatch(r"\d*'[bh][01xz]+|1'b[01]", net):
            return flops[::-1], inverted, f"the scan data is tied to {net}"
        if net not in design.driver:
            return flops[::-1], inverted, f"net {net} has no driver"
        name, pin = design.driver[net]
        master = design.master(name)
        if SCAN_FLOP.search(master) and pin in ("Q", "Q_N"):
            if name in seen:
                return flops[::-1], inverted, f"the chain loops back to {name}"
            seen.add(name)
            flops.append(name)
            inverted ^= pin == "Q_N"
            net = design.resolve(design.pin(name, "SCD"))
        elif THROUGH.search(master):
            inverted ^= bool(INVERTER.search(master))
            net = design.resolve(design.pin(name, "A"))
        elif SCAN_OUT_GATE.search(master) and source_port(design, design.pin(name, "B")) == "scan_en":
            net = design.resolve(design.pin(name, "A"))
        elif SCAN_OUT_GATE.search(master) and source_port(design, design.pin(name, "A")) == "scan_en":
            net = design.resolve(design.pin(name, "B"))
        else:
            return flops[::-1], inverted, f"the scan data comes from {name} ({master})"


def trace(design):
    results = []
    on_chain = set()
    for chain in range(CHAINS):
        flops, inverted, fault = trace_chain(design, chain)
        on_chain.update(flops)
        results.append({"chain": chain, "flops": flops, "inverted": inverted, "fault": fault})
    # Spare flip-flops are unclocked and on no chain until a metal revision uses one
    spares = [name for name, (master, _) in design.instances.items()
              if SCAN_FLOP.search(master) and name.startswith("spare_") and name not in on_chain]
    off_chain = sorted(name for name, (master, _) in design.instances.items()
                       if SCAN_FLOP.search(master) and name not in on_chain and not name.startswith("spare_"))
    if spares:
        log(f"{len(spares)} spare flip-flops left out of the chains")
    return results, off_chain


# Port-only models of the SRAM macros, so that their outputs read as zero
def write_macro_stubs(design, macro_dir, path):
    masters = sorted({master for master, _ in design.instances.values() if master.startswith("sky130_sram_")})
    lines = ["// SRAM macros as stubs", ""]
    for master in masters:
        _, ports, parameters = read_directions([os.path.join(macro_dir, f"{master}.v")])
        declared = ports.get(master)
        if not declared:
            raise SystemExit(f"scan-shift: no port list for {master} in {macro_dir}")
        names = [port for _, _, port in declared]
        lines.append(f"module {master} ({', '.join(names)});")
        for parameter, value in parameters[master]:
            lines.append(f"  parameter {parameter} = {value.strip()};")
        for direction, width, port in declared:
            lines.append(f"  {direction} {width} {port};".replace("  ;", ";"))
        for direction, width, port in declared:
            if direction == "output":
                lines.append(f"  assign {port} = '0;")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return masters


# Bad copies for the self-test: one SCD tied low, and one flop's scan enable cut
def write_faulty(design, chains, netlist, path, tied_chain, enable_chain):
    with open(netlist) as handle:
        text = handle.read()

    def rewire(text, instance, pin, value):
        start = text.index(f" {instance} " if instance.startswith("\\") else f" {instance} (")
        end = text.index(");", start)
        block = text[start:end]
        changed, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({value})", block, count=1)
        if count != 1:
            raise SystemExit(f"scan-shift: {instance} has no {pin} pin")
        return text[:start] + changed + text[end:]

    tied_flops = chains[tied_chain]["flops"]
    tied = tied_flops[len(tied_flops) // 2]
    text = rewire(text, tied, "SCD", "1'b0")

    enable_flops = chains[enable_chain]["flops"]
    target = enable_flops[len(enable_flops) // 3]
    enable_net = design.resolve(design.pin(target, "SCE"))
    source = design.driver.get(enable_net)
    if source and THROUGH.search(design.master(source[0])):
        # Hold an inverter's input high, so that its output holds the enable low
        cut = source[0]
        text = rewire(text, cut, "A", "1'b1" if INVERTER.search(design.master(cut)) else "1'b0")
    else:
        cut = target
        text = rewire(text, target, "SCE", "1'b0")
    with open(path, "w") as handle:
        handle.write(text)
    log(f"faulty copy {path}: SCD of {tied} (chain {tied_chain}) tied low, "
        f"scan enable cut at {cut} (chain {enable_chain})")


# Copy the netlist without the cells that have no pins, such as taps and fill
def write_simulation_copy(netlist, path):
    with open(netlist) as handle:
        text = handle.read()
    text, removed = re.subn(r"^[ \t]*\S+[ \t]+\S+[ \t]*\([ \t]*\);[ \t]*\n", "", text, flags=re.M)
    with open(path, "w") as handle:
        handle.write(text)
    return removed


def run(command, log_path, show_tail=True):
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 and show_tail:
        with open(log_path) as handle:
            tail = handle.readlines()[-30:]
        sys.stdout.write("".join(tail))
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--testbench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                         "sky130A/libs.ref/sky130_fd_sc_hd/verilog"))
    parser.add_argument("--macros", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "sky130A/libs.ref/sky130_sram_macros/verilog"))
    parser.add_argument("--simulator", default="verilator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--pattern", type=int, default=1024,
                        help="bits compared at each scan_out after the chain has filled")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--faulty", metavar="PATH",
                        help="write a copy with one SCD tied low and one scan enable cut, then stop")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    began = time.time()

    # Trace the chains
    log(f"reading {args.netlist}")
    outputs, _, _ = read_directions([os.path.join(args.cells, "sky130_fd_sc_hd__blackbox.v")])
    if not outputs:
        log(f"FAIL, no cell models found in {args.cells}")
        return 1
    instances, aliases = read_netlist(args.netlist)
    design = Design(instances, aliases, outputs)
    chains, off_chain = trace(design)
    scan_flops = sum(1 for master, _ in instances.values() if SCAN_FLOP.search(master))
    log(f"{len(instances)} instances, {scan_flops} scan flops, traced in {time.time() - began:.0f} s")

    if args.faulty:
        write_faulty(design, chains, args.netlist, args.faulty, tied_chain=3, enable_chain=5)
        return 0

    failed = False
    for entry in chains:
        chain, flops = entry["chain"], entry["flops"]
        ends = f"{flops[0]} ... {flops[-1]}" if flops else "no flops"
        parity = ", inverting" if entry["inverted"] else ""
        log(f"chain {chain}: {len(flops)} flops{parity}, {ends}")
        if entry["fault"]:
            log(f"chain {chain}: broken {len(flops)} flops before scan_out[{chain}], {entry['fault']}")
            failed = True
    if off_chain:
        log(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
        failed = True

    # Build the simulation
    stubs = os.path.join(args.work, "sram_stubs.v")
    masters = write_macro_stubs(design, args.macros, stubs)
    log(f"{len(masters)} SRAM masters as stubs")
    netlist = os.path.join(args.work, "netlist.v")
    removed = write_simulation_copy(args.netlist, netlist)
    log(f"{removed} cells without pins left out of {netlist}")
    binary_dir = os.path.join(args.work, "obj")
    command = [args.simulator, "--binary", "--timing", "-j", str(args.threads),
               "--top-module", "scan_shift_tb", "--Mdir", binary_dir, "-o", "scan_shift",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-Wno-TIMESCALEMOD", "-Wno-PINMISSING", "-Wno-IMPLICIT", "-Wno-MODDUP",
               "--timescale", "1ns/1ps",
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               os.path.join(args.cells, "primitives.v"), os.path.join(args.cells, "sky130_fd_sc_hd.v"),
               stubs, netlist, args.testbench]
    log(f"building the simulation ({args.threads} threads), log in {args.work}/build.log")
    step = time.time()
    if run(command, os.path.join(args.work, "build.log")) != 0:
        log("FAIL, the simulation did not build")
        return 1
    log(f"built in {time.time() - step:.0f} s")

    # Shift the patterns
    plusargs = [f"+pattern={args.pattern}", f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
    for entry in chains:
        plusargs.append(f"+length{entry['chain']}={len(entry['flops'])}")
        plusargs.append(f"+inverted{entry['chain']}={int(entry['inverted'])}")
    sim_log = os.path.join(args.work, "simulation.log")
    log(f"shifting, log in {sim_log}")
    step = time.time()
    status = run([os.path.join(binary_dir, "scan_shift")] + plusargs, sim_log, show_tail=False)
    with open(sim_log) as handle:
        results = [line.rstrip() for line in handle if line.startswith("scan-shift:")]
    if not results:
        log(f"the simulation reported nothing, exit {status}")
    for line in results:
        print(line, flush=True)
    log(f"simulated in {time.time() - step:.0f} s")
    passed = [line for line in results if re.search(r"chain \d+: .*PASS", line)]
    if status != 0 or len(passed) != CHAINS:
        failed = True

    log(f"{'FAIL' if failed else 'PASS'}, {len(passed)} of {CHAINS} chains shift, {time.time() - began:.0f} s in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
