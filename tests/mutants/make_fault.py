#!/usr/bin/env python3
"""Faulty RTL copies for the proof self-tests"""

import argparse
import pathlib
import sys

# Each fault rewrites one block of one file, which must stand there exactly once
FAULTS = {
    "coder_byte_kept": {
        "file": "mq_coder.sv",
        "text": "the last decision of a pass keeps the pending byte b_reg instead of clearing it",
        "old": """        ct_reg <= 4'd12;
        b_reg <= 8'd0;
        b_real <= 1'b0;
""",
        "new": """        ct_reg <= 4'd12;
        b_reg <= b_next;
        b_real <= 1'b0;
""",
    },
    "window_ignores_busy": {
        "file": "context_window.sv",
        "text": "the window starts a stripe in a segment slot that the packer has not yet sent",
        "old": "(slot_claimed[next_slot] & ~segment_busy[next_slot])",
        "new": "slot_claimed[next_slot]",
    },
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL to copy")
    parser.add_argument("--output", required=True, help="folder for the faulty file")
    args = parser.parse_args()

    fault = FAULTS[args.fault]
    source = pathlib.Path(args.rtl) / fault["file"]
    text = source.read_text()

    # Change the block
    if text.count(fault["old"]) != 1:
        print(f"make_fault: {args.fault}: the block to change does not stand once in {source}")
        return 1
    output = pathlib.Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / fault["file"]).write_text(text.replace(fault["old"], fault["new"]))
    print(f"make_fault: {args.fault}: {fault['text']}, in {output / fault['file']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
