#!/usr/bin/env python3
# Instance classes of a routed layout

import argparse
import re
import sys
import time
from collections import Counter, defaultdict

LIBRARY_PREFIX = "sky130_fd_sc_hd__"

CLASSES = (
    ("logic", "logic"),
    ("flip-flops", "registers"),
    ("scan flip-flops", "registers"),
    ("latches", "registers"),
    ("clock buffers and inverters", "clock tree"),
    ("clock gates", "clock tree"),
    ("repair buffers", "repair buffers"),
    ("hold buffers", "hold buffers"),
    ("scan-enable buffers", "scan-enable buffers"),
    ("tie", "tie"),
    ("tap", "tap"),
    ("fill and decap", "fill and decap"),
    ("antenna diodes", "antenna diodes"),
    ("macros", "macros"),
)

BUFFER = re.compile(r"^(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
FLIP_FLOP = re.compile(r"^s?e?df")
SCAN_FLIP_FLOP = re.compile(r"^se?df")
LATCH = re.compile(r"^dl[xr]")
CLOCK_GATE = re.compile(r"^s?dlclkp")

# Instance names given by the tree builder, the clock trunk and the repair steps
CLOCK_NAMES = ("clkbuf_", "clock_", "trunk_")
REPAIR_NAMES = ("rebuffer", "split", "wire", "max_cap", "max_length", "load_slew", "input",
                "output", "port_pad", "antbuf", "antload")
PORT_BUFFER = re.compile(r"_buffer$")
HOLD_NAMES = ("hold",)
REMAP_NAMES = ("remap",)
SCAN_ENABLE_NAMES = ("scan_en_",)
WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD")


class LayoutError(Exception):
    pass


# LEF

def read_lefs(paths):
    """Return the class, area (um2) and output pins of every LEF macro."""
    cells = {}
    for path in paths:
        found = 0
        macro = pin = None
        try:
            with open(path, errors="strict") as source:
                for line in source:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        macro, pin = words[1], None
                        cells[macro] = {"class": "", "area": None, "outputs": set()}
                        found += 1
                    elif macro is None:
                        continue
                    elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                        macro = None
                    elif words[0] == "CLASS" and pin is None:
                        cells[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                    elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                        cells[macro]["area"] = float(words[1]) * float(words[3])
                    elif words[0] == "PIN" and len(words) > 1:
                        pin = words[1]
                    elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                        cells[macro]["outputs"].add(pin)
                    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
        except (OSError, UnicodeDecodeError, ValueError) as error:
            raise LayoutError(f"cannot read LEF {path}: {error}") from None
        if not found:
            raise LayoutError(f"no MACRO in LEF {path}")
        if macro is not None:
            raise LayoutError(f"LEF {path} ends inside MACRO {macro}")
        print(f"instance_classes: {path}: {found} cells")
    return cells


# DEF

def read_def(lines, name):
    """Return the components as (instance, cell), the pins on clock nets and the net count."""
    declared = {}
    ended = set()
    components = []
    clock_pins = []
    nets = 0
    section = None
    statement = []
    header = True
    clock = False
    design_ended = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            if words[1] == "DESIGN":
                design_ended = True
                break
            if words[1] == section:
                if statement:
                    raise LayoutError(f"{name}: {section} ends inside a statement")
                ended.add(section)
                section = None
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "NETS") and len(words) >= 2:
                if words[0] in declared:
                    raise LayoutError(f"{name}: two {words[0]} sections")
                section = words[0]
                try:
                    declared[section] = int(words[1])
                except ValueError:
                    raise LayoutError(f"{name}: {section} has no count") from None
            continue

        # Collect one statement; of a net keep only the part before its wiring
        if words[0] == "-":
            if statement:
                raise LayoutError(f"{name}: statement without ';' before {words[1]}")
            header = True
            clock = False
        if words[0] == "NEW" or words[0] == "+" and len(words) > 1 and words[1] in WIRING:
            header = False
        if header:
            statement.extend(words)
            if "USE" in words and words[words.index("USE") + 1:][:1] == ["CLOCK"]:
                clock = True
        if not line.rstrip().endswith(";"):
            continue
        if not statement or statement[0] != "-" or len(statement) < 3:
            raise LayoutError(f"{name}: unreadable {section} statement {' '.join(statement[:6])}")
        if section == "COMPONENTS":
            components.append((statement[1], statement[2]))
        else:
            nets += 1
            if clock:
                text = " ".join(statement[2:])
                clock_pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0]))
        statement = []

    # Refuse a cut or inconsistent file
    if not design_ended:
        raise LayoutError(f"{name}: no END DESIGN, the file is cut short")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise LayoutError(f"{name}: no {section} section")
        if section not in ended:
            raise LayoutError(f"{name}: {section} has no END")
    if len(components) != declared["COMPONENTS"]:
        raise LayoutError(f"{name}: {len(components)} components, {declared['COMPONENTS']} declared")
    if nets != declared["NETS"]:
        raise LayoutError(f"{name}: {nets} nets, {declared['NETS']} declared")
    if not components:
        raise LayoutError(f"{name}: no components")
    return components, clock_pins, nets


def read_def_file(path):
    try:
        with open(path, errors="strict") as source:
            return read_def(source, path)
    except (OSError, UnicodeDecodeError) as error:
        raise LayoutError(f"cannot read DEF {path}: {error}") from None


# Classes

def instance_class(instance, cell, view, clock_drivers):
    base = cell[len(LIBRARY_PREFIX):] if cell.startswith(LIBRARY_PREFIX) else cell
    kind = view["class"]
    if kind.startswith("BLOCK"):
        return "macros"
    if kind == "CORE SPACER" or base.startswith(("fill", "decap")):
        return "fill and decap"
    if kind == "CORE WELLTAP" or base.startswith("tap"):
        return "tap"
    if kind == "CORE ANTENNACELL" or base.startswith("diode"):
        return "antenna diodes"
    if kind in ("CORE TIEHIGH", "CORE TIELOW") or base.startswith("conb"):
        return "tie"
    if CLOCK_GATE.match(base):
        return "clock gates"
    if SCAN_FLIP_FLOP.match(base):
        return "scan flip-flops"
    if FLIP_FLOP.match(base):
        return "flip-flops"
    if LATCH.match(base):
        return "latches"
    if not BUFFER.match(base):
        return "logic"
    if instance.startswith(HOLD_NAMES):
        return "hold buffers"
    if instance in clock_drivers or instance.startswith(CLOCK_NAMES):
        return "clock buffers and inverters"
    if instance.startswith(REPAIR_NAMES) or PORT_BUFFER.search(instance):
        return "repair buffers"
    if instance.startswith(SCAN_ENABLE_NAMES):
        return "scan-enable buffers"
    return "logic"


def classify(components, clock_pins, cells):
    cell_of = dict(components)
    clock_drivers = {instance for instance, pin in clock_pins
                     if instance in cell_of and pin in cells.get(cell_of[instance], {}).get("outputs", ())}
    missing = sorted({cell for _, cell in components if cells.get(cell, {}).get("area") is None})
    if missing:
        raise LayoutError(f"no LEF size for {len(missing)} cells: {', '.join(missing[:8])}")
    counts = Counter()
    areas = defaultdict(float)
    per_cell = defaultdict(Counter)
    for instance, cell in components:
        name = instance_class(instance, cell, cells[cell], clock_drivers)
        counts[name] += 1
        areas[name] += cells[cell]["area"]
        per_cell[name][cell] += 1
    return counts, areas, per_cell, clock_drivers


def print_table(counts, areas, per_cell, detail):
    total_count = sum(counts.values())
    total_area = sum(areas.values())
    print(f"{'class':<34} {'instances':>10} {'area (um2)':>14} {'area %':>7}")
    group = None
    for name, group_name in CLASSES:
        if group_name != name:
            if group_name != group:
                members = [member for member, parent in CLASSES if parent == group_name]
                count = sum(counts[member] for member in members)
                area = sum(areas[member] for member in members)
                print(f"{group_name:<34} {count:10d} {area:14.1f} {100 * area / total_area:7.2f}")
            label = "  " + name
        else:
            label = name
        group = group_name
        print(f"{label:<34} {counts[name]:10d} {areas[name]:14.1f} {100 * areas[name] / total_area:7.2f}")
        if detail:
            for cell, number in per_cell[name].most_common():
                print(f"{'    ' + cell.replace(LIBRARY_PREFIX, ''):<34} {number:10d}")
    print(f"{'all instances':<34} {total_count:10d} {total_area:14.1f} {100.0:7.2f}")


# Self-test on damaged copies

def self_test(def_path, cells):
    """Every damaged copy of the DEF must be refused."""
    try:
        with open(def_path) as source:
            lines = source.readlines()
    except OSError as error:
        raise LayoutError(f"self-test: cannot read {def_path}: {error}") from None
    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS"))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    nets = next(i for i, line in enumerate(lines) if line.startswith("NETS"))
    first_cell = lines[start + 1].split()[2]
    cases = {
        "cut inside COMPONENTS": lines[:(start + end) // 2],
        "cut inside NETS": lines[:(nets + len(lines)) // 2],
        "one component line lost": lines[:start + 1] + lines[start + 2:],
        "cut inside NETS, END DESIGN kept": lines[:(nets + len(lines)) // 2] + ["END DESIGN\n"],
        "no END DESIGN": lines[:-1] if lines[-1].startswith("END DESIGN") else lines[:-2],
        "a cell without a LEF view": lines[:start + 1]
        + [lines[start + 1].replace(f" {first_cell} ", " unknown_cell_1 ", 1)] + lines[start + 2:],
    }
    failures = 0
    for case, damaged in cases.items():
        try:
            components, clock_pins, _ = read_def(damaged, case)
            counts, _, _, _ = classify(components, clock_pins, cells)
            print(f"instance_classes: self-test FAIL, {case} was read as {sum(counts.values())} instances")
            failures += 1
        except LayoutError as error:
            print(f"instance_classes: self-test PASS, {case} refused: {error}")
    try:
        read_def_file(def_path + ".missing")
        print("instance_classes: self-test FAIL, a missing file was read")
        failures += 1
    except LayoutError as error:
        print(f"instance_classes: self-test PASS, a missing file refused: {error}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Count the instances of a routed DEF by class, with their cell area.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with every cell of the DEF")
    parser.add_argument("--detail", action="store_true", help="list the cells of each class")
    parser.add_argument("--selftest", action="store_true",
                        help="also show that damaged copies of the DEF are refused")
    arguments = parser.parse_args()

    try:
        cells = read_lefs(arguments.lef)
        start = time.time()
        print(f"instance_classes: reading {arguments.def_file}")
        components, clock_pins, nets = read_def_file(arguments.def_file)
        print(f"instance_classes: {len(components)} components, {nets} nets "
              f"({time.time() - start:.1f} s)")
        counts, areas, per_cell, clock_drivers = classify(components, clock_pins, cells)
    except LayoutError as error:
        print(f"instance_classes: FAIL, {error}")
        return 1
    print(f"instance_classes: {len(clock_drivers)} instances drive a clock net")
    print_table(counts, areas, per_cell, arguments.detail)
    remapped = sum(1 for instance, _ in components if instance.startswith(REMAP_NAMES))
    print(f"logic includes {remapped} instances that timing repair remapped; "
          "area % is of all instances, fill included")

    if arguments.selftest:
        try:
            failures = self_test(arguments.def_file, cells)
        except LayoutError as error:
            print(f"instance_classes: FAIL, {error}")
            return 1
        if failures:
            print(f"instance_classes: FAIL, {failures} damaged copies were read")
            return 1
    print("instance_classes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
