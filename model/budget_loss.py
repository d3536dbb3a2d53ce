#!/usr/bin/env python3
# Compression loss of the budget rule

import argparse
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from photon_model import (  # noqa: E402
    KEEP_DECISION,
    PLANES,
    SAMPLES,
    SEGMENT_BYTES,
    STRIPE_ROWS,
    TILE_COLUMNS,
    Stripe,
    ceil_div,
    code_plane_unbounded,
    code_stripe,
    context_array,
    plane_decisions,
)
from stimulus import workload_rows  # noqa: E402

MEANS = (0.1, 0.2, 0.3)
WORKLOAD_STRIPES = 16
SPECIFICATION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "specification.rst")
LIMITATIONS_TITLE = "Known limitations"


class ComparisonError(Exception):
    pass


class PlaneRecord:
    """One nonempty plane of one stripe: the segment sent and the unbounded codeword."""

    def __init__(self, stripe, plane, segment, unbounded):
        self.stripe = stripe
        self.plane = plane
        self.segment = segment
        self.unbounded = unbounded

    @property
    def channel_bytes(self):
        return len(self.segment.data)

    @property
    def unbounded_bytes(self):
        return len(self.unbounded)

    @property
    def mode(self):
        if self.segment.first_raw == SAMPLES:
            return "whole"
        if self.segment.first_raw == 0:
            return "raw"
        return "cut"

    @property
    def fits(self):
        # Sent raw or cut although the unbounded codeword fits the segment
        return self.mode != "whole" and self.unbounded_bytes <= SEGMENT_BYTES


def workload_records(mean, seed):
    rng = random.Random(seed + round(mean * 100))
    rows = workload_rows(rng, WORKLOAD_STRIPES, [mean] * WORKLOAD_STRIPES)
    records = []
    north = [0] * TILE_COLUMNS
    for index in range(WORKLOAD_STRIPES):
        stripe = Stripe(0, index, False, rows[STRIPE_ROWS * index:STRIPE_ROWS * (index + 1)])
        samples = stripe.samples()
        segments = code_stripe(samples, north)
        values = context_array(samples, north)
        for plane, segment in enumerate(segments):
            if segment.empty:
                continue
            bits, labels = plane_decisions(values, plane)
            records.append(PlaneRecord(index, plane, segment, code_plane_unbounded(bits, labels)))
        north = stripe.rows[STRIPE_ROWS - 1]
    return records


def record_problems(record):
    """Return what is wrong with the comparison of one plane."""
    segment = record.segment
    name = f"stripe {record.stripe} plane {record.plane}"
    problems = []
    expected_length = segment.codeword_length + ceil_div(SAMPLES - segment.first_raw, 8)
    if record.channel_bytes != expected_length:
        problems.append(f"{name}: {record.channel_bytes} bytes sent, header gives {expected_length}")
    if record.channel_bytes > SEGMENT_BYTES:
        problems.append(f"{name}: {record.channel_bytes} bytes exceed the segment")
    if 0 < segment.first_raw <= KEEP_DECISION:
        problems.append(f"{name}: cut at sample {segment.first_raw}, before the keep decision")
    if record.mode == "raw" and segment.codeword_length != 0:
        problems.append(f"{name}: sent raw with a codeword of {segment.codeword_length} bytes")
    if record.mode == "whole" and segment.codeword != record.unbounded:
        problems.append(f"{name}: coded whole in {record.channel_bytes} bytes, but the unbounded "
                        f"coder gives {record.unbounded_bytes} bytes of another codeword")
    if record.mode == "cut" and segment.codeword[:-3] != record.unbounded[:segment.codeword_length - 3]:
        problems.append(f"{name}: the cut codeword does not begin as the unbounded one")
    return problems


def table_rows(mean, records):
    """(photons, plane, planes, planes not whole, channel bytes, unbounded bytes) of each
    plane that is nonempty in some stripe, then of all planes."""
    groups = [(str(plane), [record for record in records if record.plane == plane])
              for plane in range(PLANES)]
    groups.append(("all", records))
    rows = []
    for name, chosen in groups:
        if chosen:
            rows.append((f"{mean:.1f}", name, len(chosen),
                         sum(record.mode != "whole" for record in chosen),
                         sum(record.channel_bytes for record in chosen),
                         sum(record.unbounded_bytes for record in chosen)))
    return rows


def loss_percent(channel, unbounded):
    if unbounded == 0:
        return 0.0
    return 100.0 * (channel - unbounded) / unbounded


# Documented table

def documented_rows(path):
    """(photons, plane, channel, unbounded, loss) rows of the list-table under Known limitations."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    match = re.search(rf"^{LIMITATIONS_TITLE}\n-+\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)", text, re.M | re.S)
    if not match:
        raise ComparisonError(f"{path}: no section {LIMITATIONS_TITLE}")
    cells = re.findall(r"^ +(?:\* )?- (.*)$", match.group(1), re.M)
    if len(cells) % 5 or len(cells) < 10:
        raise ComparisonError(f"{path}: the loss table has {len(cells)} cells, not rows of 5")
    rows = []
    for start in range(5, len(cells), 5):
        photons, plane, channel, unbounded, loss = (cell.strip() for cell in cells[start:start + 5])
        try:
            rows.append((photons, plane, int(channel.replace(",", "")),
                         int(unbounded.replace(",", "")), loss))
        except ValueError:
            raise ComparisonError(f"{path}: unreadable row {cells[start:start + 5]}") from None
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare the bytes sent under the budget rule "
                                     "with an unbounded coder over the 16-stripe workload.")
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--check", action="store_true",
                        help="also compare the table with the one in the specification")
    parser.add_argument("--specification", default=SPECIFICATION)
    arguments = parser.parse_args()

    failures = []
    table = []
    totals = []
    for mean in MEANS:
        start = time.time()
        records = workload_records(mean, arguments.seed)
        for record in records:
            failures += record_problems(record)
        modes = {mode: sum(record.mode == mode for record in records) for mode in ("whole", "cut", "raw")}
        fitting = [record for record in records if record.fits]
        print(f"{mean:.1f} photons per pixel: {len(records)} planes, {modes['whole']} whole, "
              f"{modes['cut']} cut, {modes['raw']} raw, {len(fitting)} of them fit unbounded "
              f"({time.time() - start:.1f} s)")
        table += table_rows(mean, records)
        channel = sum(record.channel_bytes for record in records)
        unbounded = sum(record.unbounded_bytes for record in records)
        fitting_loss = sum(record.channel_bytes - record.unbounded_bytes for record in fitting)
        totals.append((mean, channel, unbounded, len(fitting), fitting_loss))

    # Print the table
    print()
    print(f"{'photons':>7} {'plane':>5} {'planes':>6} {'not whole':>9} {'channel':>8} "
          f"{'unbounded':>9} {'loss %':>7}")
    for photons, plane, planes, cut, channel, unbounded in table:
        print(f"{photons:>7} {plane:>5} {planes:6d} {cut:9d} {channel:8d} {unbounded:9d} "
              f"{loss_percent(channel, unbounded):7.1f}")
    print()
    for mean, channel, unbounded, count, fitting_loss in totals:
        loss = channel - unbounded
        share = 100.0 * fitting_loss / loss if loss else 0.0
        print(f"{mean:.1f} photons per pixel: {loss} bytes lost, {fitting_loss} of them "
              f"({share:.0f}%) in the {count} planes sent raw or cut whose codeword fits")
    print("bytes are segment bytes of the nonempty planes, without headers or word padding")

    # Compare with the specification
    if arguments.check:
        try:
            documented = documented_rows(arguments.specification)
        except (OSError, ComparisonError) as error:
            failures.append(str(error))
            documented = None
        if documented is not None:
            computed = [(photons, plane, channel, unbounded, f"{loss_percent(channel, unbounded):.1f}")
                        for photons, plane, _, _, channel, unbounded in table]
            if documented != computed:
                for row in computed:
                    if row not in documented:
                        failures.append(f"specification lacks {row}")
                for row in documented:
                    if row not in computed:
                        failures.append(f"specification has {row}, not computed")
                if not failures:
                    failures.append("specification rows are out of order")
            else:
                print(f"the specification's table matches ({len(computed)} rows)")

    for failure in failures:
        print(f"FAIL {failure}")
    print("budget loss " + ("PASS" if not failures else f"FAIL ({len(failures)})"))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
