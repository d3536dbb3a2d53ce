#!/usr/bin/env python3
# Gate-level reads of ID after each revision metal change

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

import revision_check as check

BLOCK_ID = 0x5043_0100
RESULT = re.compile(r"revision-id: ID 0x(\S+) (PASS|FAIL)")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
PRINTING = threading.Lock()


def log(text):
    with PRINTING:
        print(f"revision-runs: {text}", flush=True)


# Write the metal change of one bit
def swapped_copy(design, bit, block_id, path):
    tie = check.TIE.format(bit)
    if tie not in design.instances:
        raise check.NetlistError(f"no tie cell {tie}")
    used, unused = check.tie_pins(design.cell(tie), (block_id >> bit) & 1)
    raw = design.instances[tie].pins.get(used, ("", []))[0]
    if not raw:
        raise check.NetlistError(f"{tie} has nothing on {used}")
    with open(path, "w") as handle:
        handle.write(check.replace_pins(design, design.text, {tie: {unused: raw, used: ""}}))
    return used, unused


def file_list(args, design, netlist, path):
    masters = sorted({instance.master for instance in design.instances.values()
                      if not instance.master.startswith("sky130_fd_sc_hd__")})
    models = [os.path.join(args.cells, "primitives.v"), os.path.join(args.cells, "sky130_fd_sc_hd.v")]
    models += [os.path.join(args.macros, f"{master}.v") for master in masters]
    missing = [model for model in models if not os.path.isfile(model)]
    if missing:
        raise check.NetlistError(f"no model {missing[0]}")
    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY="] + [f"-v {model}" for model in models]
    lines += [os.path.abspath(netlist), os.path.abspath(args.testbench)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Compile and run one copy
def simulate(args, name, folder, expected):
    log_path = os.path.join(folder, "sim.log")
    command = shlex.split(args.simulator) + ["-f", os.path.join(folder, "files.f"), f"+expect={expected:08x}"]
    began = time.time()
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            return {"name": name, "status": None, "value": None, "seconds": 0.0, "log": log_path,
                    "fault": f"the simulator did not start: {error}"}
        try:
            status = process.wait(timeout=args.timeout)
            fault = None
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
            fault = f"no result within {args.timeout} s"
    seconds = time.time() - began
    with open(log_path, errors="replace") as handle:
        results = RESULT.findall(handle.read())
    value = results[-1][0] if len(results) == 1 else None
    if fault is None and len(results) != 1:
        fault = f"{len(results)} ID results, exit {status}"
    return {"name": name, "status": status, "value": value, "seconds": seconds, "log": log_path, "fault": fault}


def passed(result, expected):
    return (result["fault"] is None and result["status"] == 0
            and result["value"] is not None and result["value"].lower() == f"{expected:08x}")


def report(result, expected):
    if result["fault"]:
        text = f"{result['name']}: {result['fault']}, FAIL, log in {result['log']}"
    elif passed(result, expected):
        text = f"{result['name']}: ID 0x{result['value']} PASS"
    else:
        text = f"{result['name']}: ID 0x{result['value']} FAIL, expected 0x{expected:08x}, exit {result['status']}"
    log(f"{text}, {result['seconds']:.1f} s")


def run_all(args, runs):
    def one(run):
        name, folder, expected = run
        log(f"{name}: simulating, expecting 0x{expected:08x}")
        result = simulate(args, name, folder, expected)
        log(f"{name}: finished in {result['seconds']:.1f} s, exit {result['status']}")
        return result

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        return list(pool.map(one, runs))


def prepare(args, design, name, folder, netlist, expected):
    os.makedirs(folder, exist_ok=True)
    file_list(args, design, netlist, os.path.join(folder, "files.f"))
    return name, folder, expected


def main():
    parser = argparse.ArgumentParser(description="Read ID in the simulator after each revision metal change")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulator", required=True,
                        help="simulator command that compiles and runs revision_id_tb from -f FILE, "
                             "with plusargs, and exits non-zero on an error")
    parser.add_argument("--work", required=True)
    parser.add_argument("--testbench", default="tests/revision/revision_id_tb.sv")
    parser.add_argument("--liberty", nargs="+", default=check.DEFAULT_LIBERTY)
    parser.add_argument("--cells", default=os.path.join(KIT, "sky130_fd_sc_hd/verilog"))
    parser.add_argument("--macros", default=os.path.join(KIT, "sky130_sram_macros/verilog"))
    parser.add_argument("--id", default=f"0x{BLOCK_ID:08x}", help="ID of the unchanged netlist")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("--selftest", action="store_true",
                        help="run bit 2 against bit 3's ID, and bit 3 on a copy whose bit 3 is folded")
    args = parser.parse_args()

    block_id = int(args.id, 0)
    os.makedirs(args.work, exist_ok=True)
    began = time.time()

    # Read the netlist
    try:
        cells = check.read_liberty(args.liberty)
        log(f"reading {args.netlist}")
        design = check.Design(args.netlist, cells)
    except (check.NetlistError, OSError) as error:
        log(f"FAIL, cannot read the inputs: {error}")
        return 1
    log(f"{len(design.instances)} instances read in {time.time() - began:.0f} s")

    if args.selftest:
        return selftest(args, design, cells, block_id)

    # Write a copy for each bit
    runs = []
    try:
        for bit in range(check.BITS):
            name = f"bit {bit}"
            folder = os.path.join(args.work, f"bit_{bit}")
            os.makedirs(folder, exist_ok=True)
            netlist = os.path.join(folder, "netlist.v")
            used, unused = swapped_copy(design, bit, block_id, netlist)
            log(f"{name}: {netlist} has the net of {used} on {unused}")
            runs.append(prepare(args, design, name, folder, netlist, block_id ^ (1 << bit)))
        runs.append(prepare(args, design, "unchanged", os.path.join(args.work, "unchanged"), args.netlist, block_id))
    except (check.NetlistError, OSError) as error:
        log(f"FAIL, cannot write the copies: {error}")
        return 1

    # Simulate the copies
    log(f"{len(runs)} runs, {args.jobs} at a time, logs in {args.work}")
    results = run_all(args, runs)
    for result, (_, _, expected) in zip(results, runs):
        report(result, expected)
    failures = [result["name"] for result, (_, _, expected) in zip(results, runs) if not passed(result, expected)]
    slowest = max(result["seconds"] for result in results)
    if failures:
        log(f"FAIL, {len(failures)} of {len(runs)} runs failed ({', '.join(failures)}), "
            f"{time.time() - began:.0f} s in all")
        return 1
    log(f"PASS, {len(runs)} of {len(runs)} runs read the expected ID, the slowest in {slowest:.1f} s, "
        f"{time.time() - began:.0f} s in all")
    return 0


# Check that both faulty runs read the wrong ID
def selftest(args, design, cells, block_id):
    runs = []
    predicted = {}
    try:
        folder = os.path.join(args.work, "selftest_bit_2")
        os.makedirs(folder, exist_ok=True)
        netlist = os.path.join(folder, "netlist.v")
        swapped_copy(design, 2, block_id, netlist)
        log(f"bit 2 as bit 3: {netlist} has bit 2 changed, the run expects bit 3")
        runs.append(prepare(args, design, "selftest bit 2 as bit 3", folder, netlist, block_id ^ (1 << 3)))
        predicted[runs[-1][0]] = block_id ^ (1 << 2)

        folder = os.path.join(args.work, "selftest_folded_bit_3")
        os.makedirs(folder, exist_ok=True)
        folded = os.path.join(folder, "folded.v")
        loads = check.folded_copy(design, 3, (block_id >> 3) & 1, folded)
        folded_design = check.Design(folded, cells)
        netlist = os.path.join(folder, "netlist.v")
        swapped_copy(folded_design, 3, block_id, netlist)
        log(f"folded bit 3: {netlist} has the load of bit 3 ({', '.join(loads)}) on a new tie cell, "
            f"then bit 3 changed")
        runs.append(prepare(args, design, "selftest folded bit 3", folder, netlist, block_id ^ (1 << 3)))
        predicted[runs[-1][0]] = block_id
    except (check.NetlistError, OSError) as error:
        print(f"revision-runs-selftest: FAIL, cannot write the copies: {error}", flush=True)
        return 1

    results = run_all(args, runs)
    missed = []
    for result, (name, _, expected) in zip(results, runs):
        report(result, expected)
        wanted = f"{predicted[name]:08x}"
        if result["fault"] or result["status"] in (0, None) or (result["value"] or "").lower() != wanted:
            log(f"{name}: not the failure wanted, which is ID 0x{wanted} with a non-zero exit")
            missed.append(name)
    if missed:
        print(f"revision-runs-selftest: FAIL, {', '.join(missed)}", flush=True)
        return 1
    print("revision-runs-selftest: PASS, the run of bit 2 against bit 3's ID and the change of a folded "
          f"bit 3 both failed, reading 0x{predicted[runs[0][0]]:08x} and 0x{predicted[runs[1][0]]:08x}",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
