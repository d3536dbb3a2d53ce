#!/usr/bin/env python3
# Spare cell clusters of a placed layout

import argparse
import os
import re
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict

LIBRARY_PREFIX = "sky130_fd_sc_hd__"
SPARE_NAME = re.compile(r"^spare_")
SPARE_CELL = re.compile(r"^spare_(\d{3})_([a-z0-9]+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\d{3})_tie$")
PHYSICAL_CELL = re.compile(r"^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_")
PHYSICAL_CLASSES = ("BLOCK", "CORE SPACER", "CORE WELLTAP")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WORST_COUNT = 10
HISTOGRAM_BINS = 5


class CheckError(Exception):
    pass


def log(text):
    print(f"spare_check: {text}", flush=True)


# LEF

def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = None
        pin_or_obs = False
        try:
            with open(path) as source:
                for number, line in enumerate(source, 1):
                    words = line.split()
                    if not words or words[0].startswith("#"):
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        macro = words[1]
                        pin_or_obs = False
                        cells[macro] = {"class": "", "size": None}
                    elif macro is None:
                        continue
                    elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                        if cells[macro]["size"] is None:
                            raise CheckError(f"{path}:{number}: MACRO {macro} has no SIZE")
                        macro = None
                    elif words[0] in ("PIN", "OBS"):
                        pin_or_obs = True
                    elif pin_or_obs:
                        continue
                    elif words[0] == "CLASS":
                        cells[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                    elif words[0] == "SIZE":
                        if len(words) < 4 or words[2] != "BY":
                            raise CheckError(f"{path}:{number}: SIZE is not read: {line.strip()}")
                        cells[macro]["size"] = (float(words[1]), float(words[3]))
        except (OSError, UnicodeDecodeError, ValueError) as error:
            raise CheckError(f"cannot read LEF {path}: {error}") from None
        if macro is not None:
            raise CheckError(f"LEF {path} ends inside MACRO {macro}")
    if not cells:
        raise CheckError("no MACRO in any LEF")
    log(f"{len(cells)} cells in {len(paths)} LEF files")
    return cells


# DEF components

def parse_component(words, where):
    if len(words) < 3 or words[0] != "-":
        raise CheckError(f"{where}: component is not read: {' '.join(words)}")
    component = {"name": words[1], "master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
    index = 3
    while index < len(words):
        if words[index] != "+":
            raise CheckError(f"{where}: component {words[1]} is not read near '{words[index]}'")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        if keyword in PLACEMENTS:
            point = words[index + 2:index + 7]
            if len(point) != 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                raise CheckError(f"{where}: placement of {words[1]} is not read")
            component.update(status=keyword, x=int(point[1]), y=int(point[2]), orient=point[4])
            index += 7
        else:
            if keyword == "UNPLACED":
                component["status"] = "UNPLACED"
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
    return component


def read_def(path):
    design = None
    units = None
    declared = None
    components = []
    statement = []
    section = False
    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if not section:
                    if words[0] == "DESIGN" and len(words) > 1:
                        design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[0] == "COMPONENTS":
                        declared = int(words[1])
                        section = True
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    if statement:
                        raise CheckError(f"{path}:{number}: COMPONENTS ends inside a statement")
                    break
                statement.extend(words)
                if statement[-1] == ";":
                    components.append(parse_component(statement[:-1], f"{path}:{number}"))
                    statement = []
                elif statement[-1].endswith(";"):
                    statement[-1] = statement[-1][:-1]
                    components.append(parse_component(statement, f"{path}:{number}"))
                    statement = []
            else:
                raise CheckError(f"{path}: no END COMPONENTS")
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise CheckError(f"cannot read DEF {path}: {error}") from None
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS")
    if not ends_with_design(path):
        raise CheckError(f"{path}: no END DESIGN, so the file may be cut short")
    if declared != len(components):
        raise CheckError(f"{path}: COMPONENTS declares {declared} and lists {len(components)}")
    names = Counter(component["name"] for component in components)
    repeated = [name for name, count in names.items() if count > 1]
    if repeated:
        raise CheckError(f"{path}: component {repeated[0]} is listed {names[repeated[0]]} times")
    return design, units, components


def ends_with_design(path):
    with open(path, "rb") as source:
        source.seek(0, os.SEEK_END)
        source.seek(max(source.tell() - 4096, 0))
        lines = source.read().split(b"\n")
    return any(line.split()[:2] == [b"END", b"DESIGN"] for line in lines[-20:])


def parse_mix(text):
    mix = Counter()
    for item in text.split(","):
        master, _, count = item.strip().rpartition(":")
        if not master or not count.isdigit() or int(count) < 1:
            raise CheckError(f"--mix item '{item}' is not MASTER:COUNT")
        mix[master] += int(count)
    return mix


def mix_from_config(path):
    """The cluster's cells and its tie cell from the layout settings"""
    try:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    settings = dict(re.findall(r"^(?:export\s+)?(SPARE_CLUSTER_CELLS|SPARE_TIE_CELL)\s*\??=\s*(.*)$", text, re.M))
    if len(settings) != 2:
        raise CheckError(f"{path} does not set both SPARE_CLUSTER_CELLS and SPARE_TIE_CELL")
    return ",".join(settings["SPARE_CLUSTER_CELLS"].split() + [settings["SPARE_TIE_CELL"].strip() + ":1"])


def kind_of(master):
    return re.sub(r"_\d+$", "", master[len(LIBRARY_PREFIX):]) if master.startswith(LIBRARY_PREFIX) else master


def outline(component, cells, units):
    width, height = cells[component["master"]]["size"]
    width, height = round(width * units), round(height * units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def box_distance(x, y, box):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def box_extent(box):
    return box[2] - box[0] + box[3] - box[1]


# Nearest boxes through a bucket grid

class BoxGrid:
    def __init__(self, boxes, step):
        self.boxes = boxes
        self.step = step
        self.buckets = defaultdict(list)
        for index, box in enumerate(boxes):
            for column in range(box[0] // step, box[2] // step + 1):
                for row in range(box[1] // step, box[3] // step + 1):
                    self.buckets[column, row].append(index)
        columns = [key[0] for key in self.buckets]
        rows = [key[1] for key in self.buckets]
        self.limits = (min(columns), min(rows), max(columns), max(rows)) if boxes else None

    def ring(self, column, row, radius):
        if radius == 0:
            yield column, row
            return
        low_column, low_row, high_column, high_row = self.limits
        for step_column in range(max(column - radius, low_column), min(column + radius, high_column) + 1):
            for step_row in (row - radius, row + radius):
                if low_row <= step_row <= high_row:
                    yield step_column, step_row
        for step_row in range(max(row - radius + 1, low_row), min(row + radius - 1, high_row) + 1):
            for step_column in (column - radius, column + radius):
                if low_column <= step_column <= high_column:
                    yield step_column, step_row

    def nearest(self, x, y, count=1):
        if not self.boxes:
            return []
        column, row = x // self.step, y // self.step
        low_column, low_row, high_column, high_row = self.limits
        last_radius = max(column - low_column, high_column - column, row - low_row, high_row - row)
        seen = set()
        best = []
        radius = 0
        while radius <= last_radius:
            for key in self.ring(column, row, radius):
                for index in self.buckets.get(key, ()):
                    if index not in seen:
                        seen.add(index)
                        best.append((box_distance(x, y, self.boxes[index]), index))
            best.sort()
            del best[count:]
            # Boxes beyond this ring are at least radius steps away
            if len(best) == count and best[-1][0] <= radius * self.step:
                break
            radius += 1
        return best


# Spare clusters

def find_clusters(components, problems):
    clusters = defaultdict(list)
    for component in components:
        name = component["name"]
        if not SPARE_NAME.match(name):
            continue
        cell = SPARE_CELL.match(name)
        tie = SPARE_TIE.match(name)
        if not cell and not tie:
            problems.append(f"{name} ({component['master']}) is named as a spare but belongs to no cluster")
            continue
        number = (cell or tie).group(1)
        kind = cell.group(2) if cell else "conb"
        if kind_of(component["master"]) != kind:
            problems.append(f"{name} is a {component['master']}, which is not a {kind}")
        if component["status"] == "UNPLACED":
            problems.append(f"{name} is unplaced")
        elif component["status"] != "FIXED":
            problems.append(f"{name} is {component['status']}, not FIXED")
        clusters[number].append(component)
    return clusters


def cluster_lacks(members, mix):
    found = Counter(member["master"] for member in members)
    lacks = mix - found
    extra = found - mix
    text = []
    if lacks:
        text.append("lacks " + ", ".join(f"{count} {master}" for master, count in sorted(lacks.items())))
    if extra:
        text.append("has extra " + ", ".join(f"{count} {master}" for master, count in sorted(extra.items())))
    return "; ".join(text)


def cluster_box(members, cells, units):
    boxes = [outline(member, cells, units) for member in members if member["x"] is not None]
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def standard_cells(components, cells, problems):
    chosen = []
    unknown = Counter()
    for component in components:
        master = component["master"]
        if SPARE_NAME.match(component["name"]):
            continue
        if master not in cells:
            unknown[master] += 1
            continue
        if PHYSICAL_CELL.match(master) or cells[master]["class"].startswith(PHYSICAL_CLASSES):
            continue
        chosen.append(component)
    for master, count in sorted(unknown.items()):
        problems.append(f"{count} instances of {master}, which is in no LEF")
    unplaced = [component["name"] for component in chosen if component["x"] is None]
    if unplaced:
        problems.append(f"{len(unplaced)} standard cells are unplaced, for example {unplaced[0]}")
    return [component for component in chosen if component["x"] is not None]


def histogram_bin(distance, step):
    if distance <= 0 or step <= 0:
        return 0
    return int(min(-(-distance // step) - 1, HISTOGRAM_BINS))


def median(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2] if ordered else 0


# Row and column spacing of the cluster centres
def cluster_pitch(boxes, units):
    centres = sorted(((box[1] + box[3]) // 2, (box[0] + box[2]) // 2) for box in boxes)
    rows = []
    for y, x in centres:
        if rows and y - rows[-1][0] <= 20 * units:
            rows[-1][1].append(x)
        else:
            rows.append((y, [x]))
    row_gaps = [(second[0] - first[0]) / units for first, second in zip(rows, rows[1:])]
    column_gaps = []
    for _, xs in rows:
        xs.sort()
        column_gaps.extend((second - first) / units for first, second in zip(xs, xs[1:]))
    return len(rows), row_gaps, column_gaps


def spread(values):
    if not values:
        return "none"
    return f"median {median(values):.1f} um (min {min(values):.1f}, max {max(values):.1f})"


def run_check(arguments):
    started = time.time()
    mix = parse_mix(arguments.mix)
    cells = read_lefs(arguments.lef)
    for master in mix:
        if master not in cells:
            raise CheckError(f"--mix names {master}, which is in no LEF")
    design, units, components = read_def(arguments.def_file)
    log(f"{arguments.def_file}: design {design}, {len(components)} components")
    problems = []
    limit = round(arguments.max_distance * units)

    # Count the spares
    clusters = find_clusters(components, problems)
    spares = Counter(component["master"] for members in clusters.values() for component in members)
    print("\nSpare cells by master")
    for master, count in sorted(spares.items()):
        print(f"  {master:32s} {count:6d}")
    print(f"  {'total':32s} {sum(spares.values()):6d}")

    # Sort the clusters
    complete = {}
    incomplete = {}
    for number, members in sorted(clusters.items()):
        lacking = cluster_lacks(members, mix)
        if lacking:
            incomplete[number] = lacking
        else:
            box = cluster_box(members, cells, units)
            if box is not None:
                complete[number] = box
            else:
                incomplete[number] = "no member is placed"
    print(f"\nClusters: {len(clusters)}, complete {len(complete)}, incomplete {len(incomplete)}")
    for number, lacking in incomplete.items():
        print(f"  spare_{number}: {lacking}")
        problems.append(f"spare_{number} is incomplete ({lacking})")
    if not complete:
        problems.append("no complete cluster")
    if complete:
        widest = max(complete, key=lambda number: box_extent(complete[number]))
        box = complete[widest]
        row_count, row_gaps, column_gaps = cluster_pitch(list(complete.values()), units)
        print(f"  largest cluster box: spare_{widest},"
              f" {(box[2] - box[0]) / units:.2f} x {(box[3] - box[1]) / units:.2f} um")
        print(f"  cluster rows: {row_count}, row pitch {spread(row_gaps)}")
        print(f"  pitch along a row: {spread(column_gaps)}")

    # Measure every standard cell
    chosen = standard_cells(components, cells, problems)
    numbers = list(complete)
    grid = BoxGrid([complete[number] for number in numbers], max(limit, units))
    distances = []
    for component in chosen:
        box = outline(component, cells, units)
        x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        found = grid.nearest(x, y)
        if found:
            distances.append((found[0][0], component, numbers[found[0][1]]))
    log(f"{len(chosen)} standard cells measured against {len(complete)} complete clusters in {time.time() - started:.1f} s")

    distances.sort(key=lambda entry: -entry[0])
    beyond = [entry for entry in distances if entry[0] > limit]
    if distances:
        print(f"\nWorst standard cells (distance to the nearest complete cluster, limit {arguments.max_distance:g} um)")
        for distance, component, number in distances[:arguments.worst]:
            print(f"  {distance / units:8.2f} um  {component['name']}  {component['master']}"
                  f"  at ({component['x'] / units:.2f}, {component['y'] / units:.2f})  nearest spare_{number}")
        print("\nDistance histogram")
        step = limit / HISTOGRAM_BINS
        counts = Counter(histogram_bin(entry[0], step) for entry in distances)
        for index in range(HISTOGRAM_BINS + 1):
            low = index * step / units
            if index < HISTOGRAM_BINS:
                label = f"{low:4.0f} to {low + step / units:4.0f} um"
            else:
                label = f"over {low:.0f} um"
            print(f"  {label:18s} {counts[index]:7d}")
    if beyond:
        problems.append(f"{len(beyond)} standard cells are beyond {arguments.max_distance:g} um of a complete cluster,"
                        f" the worst {beyond[0][1]['name']} at {beyond[0][0] / units:.2f} um")

    print()
    if problems:
        for problem in problems:
            print(f"  {problem}")
        count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
        print(f"Spare check: FAIL, {count} in {arguments.def_file}")
        return False
    worst = distances[0][0] / units if distances else 0.0
    print(f"Spare check: PASS, {len(chosen)} standard cells within {arguments.max_distance:g} um of"
          f" {len(complete)} complete clusters (worst {worst:.2f} um)")
    return True


# Self-test copies

def rewrite_components(source, target, drop=(), edit=None):
    drop = set(drop)
    removed = 0
    with open(source) as original, open(target, "w") as copy:
        section = False
        body = []
        for line in original:
            words = line.split()
            if not section:
                if words[:1] == ["COMPONENTS"]:
                    section = True
                    header_at = len(body)
                body.append(line)
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                section = False
                body[header_at] = f"COMPONENTS {int(body[header_at].split()[1]) - removed} ;\n"
                copy.writelines(body)
                body = []
                copy.write(line)
                copy.writelines(original)
                break
            if len(words) > 1 and words[0] == "-" and words[1] in drop:
                if words[-1] != ";":
                    raise CheckError(f"{source}: component {words[1]} spans several lines")
                removed += 1
                continue
            body.append(edit(words[1], line) if edit and len(words) > 1 and words[0] == "-" else line)
    if removed != len(drop):
        raise CheckError(f"{target}: removed {removed} of {len(drop)} components")


def run_copy(arguments, def_file, limit):
    command = [sys.executable, os.path.abspath(__file__), "--def", def_file, "--mix", arguments.mix,
               "--max-distance", f"{limit:g}", "--lef", *arguments.lef]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def selftest(arguments):
    log(f"self-test on {arguments.def_file}")
    mix = parse_mix(arguments.mix)
    cells = read_lefs(arguments.lef)
    _, units, components = read_def(arguments.def_file)
    problems = []
    clusters = find_clusters(components, problems)
    complete = {number: members for number, members in sorted(clusters.items())
                if not cluster_lacks(members, mix) and cluster_box(members, cells, units)}
    if len(complete) < 2:
        raise CheckError(f"{arguments.def_file} has {len(complete)} complete clusters, and the self-test needs two")
    work = arguments.work or tempfile.mkdtemp(prefix="spare_check_")
    os.makedirs(work, exist_ok=True)
    cases = []

    # Predict the gap left by each removed cluster
    numbers = list(complete)
    grid = BoxGrid([cluster_box(complete[number], cells, units) for number in numbers], round(arguments.max_distance * units))
    good_worst = 0
    removal_worst = Counter()
    for component in standard_cells(components, cells, []):
        box = outline(component, cells, units)
        found = grid.nearest((box[0] + box[2]) // 2, (box[1] + box[3]) // 2, count=2)
        good_worst = max(good_worst, found[0][0])
        removal_worst[found[0][1]] = max(removal_worst[found[0][1]], found[-1][0])
    target, gap = max(removal_worst.items(), key=lambda item: item[1])
    removed = numbers[target]
    if gap <= good_worst:
        raise CheckError(f"removing any one cluster leaves the worst distance at {good_worst / units:.2f} um")
    limit = arguments.max_distance
    if gap <= round(limit * units):
        limit = (good_worst + gap) / 2 / units
        log(f"no single cluster leaves a cell beyond {arguments.max_distance:g} um, so the removal case runs at {limit:.2f} um")
    path = os.path.join(work, "cluster_removed.def")
    rewrite_components(arguments.def_file, path, drop=[member["name"] for member in complete[removed]])
    cases.append((f"the removed cluster spare_{removed}", path, limit, f"standard cells are beyond {limit:g} um"))
    log(f"{path}: spare_{removed} removed, worst distance {gap / units:.2f} um predicted")

    # Drop one spare from another cluster
    number = numbers[0]
    members = complete[number]
    dropped = next((member for member in members if kind_of(member["master"]) == "nand3"), members[0])
    path = os.path.join(work, "spare_missing.def")
    rewrite_components(arguments.def_file, path, drop=[dropped["name"]])
    cases.append((f"the missing {kind_of(dropped['master'])} of spare_{number}", path, arguments.max_distance,
                  f"spare_{number}: lacks 1 {dropped['master']}"))
    log(f"{path}: {dropped['name']} removed")

    # Release one spare from FIXED
    released = complete[numbers[-1]][0]["name"]
    path = os.path.join(work, "spare_placed.def")
    rewrite_components(arguments.def_file, path,
                       edit=lambda name, line: line.replace("+ FIXED", "+ PLACED") if name == released else line)
    cases.append((f"the unfixed {released}", path, arguments.max_distance, f"{released} is PLACED, not FIXED"))
    log(f"{path}: {released} is PLACED")

    # Run the good layout and every copy
    failures = 0
    status, output = run_copy(arguments, arguments.def_file, arguments.max_distance)
    verdict = output.strip().splitlines()[-1] if output.strip() else "(no output)"
    log(f"good layout, exit {status}: {verdict}")
    if status != 0 or not verdict.startswith("Spare check: PASS"):
        failures += 1
        log("the good layout did not pass")
    for label, path, case_limit, expected in cases:
        if case_limit != arguments.max_distance:
            status, output = run_copy(arguments, arguments.def_file, case_limit)
            if status != 0:
                failures += 1
                log(f"the good layout fails at {case_limit:g} um, so the removal case proves nothing")
        status, output = run_copy(arguments, path, case_limit)
        verdict = output.strip().splitlines()[-1] if output.strip() else "(no output)"
        caught = status == 1 and verdict.startswith("Spare check: FAIL") and expected in output
        log(f"{os.path.basename(path)}, exit {status}: {verdict}")
        for line in output.splitlines():
            if expected in line:
                log(f"  found: {line.strip()}")
        if not caught:
            failures += 1
            log(f"{label} was not caught (expected '{expected}')")
    if failures:
        print(f"spare-check-selftest: FAIL, {failures} cases went wrong")
        return False
    labels = [case[0] for case in cases]
    print(f"spare-check-selftest: PASS, {', '.join(labels[:-1])} and {labels[-1]} were each caught")
    return True


def main():
    parser = argparse.ArgumentParser(description="Count the spare cell clusters of a layout and measure every standard cell's distance to them.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    mix = parser.add_mutually_exclusive_group(required=True)
    mix.add_argument("--mix", help="masters and counts of one cluster, MASTER:COUNT,...")
    mix.add_argument("--config", help="layout settings that give SPARE_CLUSTER_CELLS and SPARE_TIE_CELL")
    parser.add_argument("--max-distance", type=float, default=150.0, help="limit in um, Manhattan (default 150)")
    parser.add_argument("--worst", type=int, default=WORST_COUNT, help="worst cells to list")
    parser.add_argument("--selftest", action="store_true", help="break copies of the DEF and show that each fails")
    parser.add_argument("--work", help="folder for the self-test copies (default a new temporary folder)")
    arguments = parser.parse_args()
    try:
        if arguments.config:
            arguments.mix = mix_from_config(arguments.config)
        passed = selftest(arguments) if arguments.selftest else run_check(arguments)
    except CheckError as error:
        print(f"  {error}")
        print(f"{'spare-check-selftest' if arguments.selftest else 'Spare check'}: FAIL, the check could not run")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
