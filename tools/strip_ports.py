#!/usr/bin/env python3
"""Netlist copy without scan outputs"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    # Turn each port into an inner wire
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"strip_ports: {args.top} has no port {port}")
        ports.remove(port)
        body, count = re.subn(rf"\boutput\b(\s*(?:\[[^\]]*\])?\s*){re.escape(port)}\s*;",
                              rf"wire\g<1>{port};", body)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
        print(f"strip_ports: {port} is now a wire of {args.top}")

    new_header = f"module {args.top}({', '.join(ports)});"
    open(args.output, "w").write(text[:header.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
