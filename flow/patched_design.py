#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import os
import sys


def prefixed(path, prefix):
    return path if os.path.isabs(path) else os.path.join(prefix, path)


def main():
    parser = argparse.ArgumentParser(description="Point the paths of a copied design.json at the copy.")
    parser.add_argument("design")
    parser.add_argument("--prefix", required=True, help="the copy's folder, as seen from the project's root")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the design and its bench")
    parser.add_argument("--variant", nargs=3, metavar=("OUT", "TOP", "FILE"),
                        help="also write OUT, the same design with this bench top and file as its only bench")
    parser.add_argument("--variant-plusargs", action="append", default=[], help="the variant bench's runs")
    parser.add_argument("--flow-config", help="the layout settings of the copy's flow, if not the design's")
    parser.add_argument("--flow-sdc", action="append", help="the constraints of the copy's flow, if not the design's")
    arguments = parser.parse_args()

    with open(arguments.design, encoding="utf-8") as handle:
        design = json.load(handle)

    # Rewrite every file of the design, the bench, the model and the documents
    for key in ("files", "inc"):
        design[key] = [prefixed(path, arguments.prefix) for path in design.get(key, [])]
    bench = design.get("bench", {})
    for key in ("files", "inc", "data"):
        bench[key] = [prefixed(path, arguments.prefix) for path in bench.get(key, [])]
    for key in ("spec", "model"):
        if key in design:
            design[key] = prefixed(design[key], arguments.prefix)

    # Name the copy's own layout settings and constraints
    if arguments.flow_config:
        design.setdefault("flow", {})["config"] = arguments.flow_config
    if arguments.flow_sdc:
        design.setdefault("flow", {})["sdc"] = arguments.flow_sdc

    # Add the defines to the design and to its bench alike
    for define in arguments.define:
        for holder in (design, bench):
            if define not in holder.setdefault("defines", []):
                holder["defines"].append(define)

    missing = [path for path in design["files"] + bench.get("files", []) + bench.get("data", [])
               if not os.path.exists(path)]
    if missing:
        print(f"patched design: {len(missing)} paths not found, the first {missing[0]}")
        return 1

    with open(arguments.design, "w", encoding="utf-8") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"patched design: {arguments.design} points at {arguments.prefix}")

    # Write the variant with its own bench, for a run of other activity
    if arguments.variant:
        out, top, bench_file = arguments.variant
        if not os.path.exists(bench_file):
            print(f"patched design: the variant's bench {bench_file} is not found")
            return 1
        variant = json.loads(json.dumps(design))
        variant["bench"].update(top=top, files=[bench_file], plusargs=arguments.variant_plusargs or [""])
        with open(out, "w", encoding="utf-8") as handle:
            json.dump(variant, handle, indent=2)
            handle.write("\n")
        print(f"patched design: {out} runs {top} alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
