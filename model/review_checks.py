#!/usr/bin/env python3
# Model checks of the coding rules

import argparse
import copy
import random
import sys
import time

from mq_decoder import CausalityError, StreamError, decode_stream, decode_stripe, parse_packets
from photon_model import (
    KEEP_DECISION,
    PLANES,
    SAMPLES,
    SEGMENT_BYTES,
    STRIPE_ROWS,
    TILE_COLUMNS,
    MQEncoder,
    Stripe,
    budget_allows,
    code_plane,
    code_plane_unbounded,
    code_stripe,
    context_array,
    encode_stripes,
    plane_decisions,
    stripe_packet,
)
from stimulus import photon_rows, uniform_rows, workload_rows

# A kept codeword must stay below the raw store in words 56 to 63.
RAW_STORE_BYTE = 56 * 4


def stripe_samples(rows):
    return [rows[i & 3][i >> 2] for i in range(SAMPLES)]


# R5: causal decoding

def r5_stripes(rng):
    """Random stripes in short frames, from empty to uniform noise."""
    kinds = []
    for mean in (0.02, 0.1, 0.3, 0.8, 2.5):
        kinds.append(("poisson %.2f" % mean, lambda mean=mean: photon_rows(rng, 4, mean, clusters=2)))
    for top in (1, 3, 15, 255):
        kinds.append((f"uniform 0..{top}", lambda top=top: uniform_rows(rng, 4, top)))

    def one_plane():
        plane = rng.randrange(PLANES)
        density = rng.uniform(0.01, 0.6)
        return [[(rng.random() < density) << plane for _ in range(TILE_COLUMNS)] for _ in range(4)]

    def bottom_heavy():
        rows = photon_rows(rng, 4, 0.05)
        rows[3] = [rng.randrange(256) if rng.random() < 0.5 else 0 for _ in range(TILE_COLUMNS)]
        return rows

    def blocks():
        value = rng.randrange(1, 256)
        period = rng.choice((1, 2, 3, 5, 8))
        return [[value if (x // period + y) % 2 else 0 for x in range(TILE_COLUMNS)] for y in range(4)]

    def half_noisy():
        rows = photon_rows(rng, 4, rng.uniform(0.05, 0.3))
        start = rng.randrange(64, 448)
        for row in rows:
            row[start:] = [rng.randrange(256) for _ in range(TILE_COLUMNS - start)]
        return rows

    kinds += [("one plane", one_plane), ("bottom row", bottom_heavy), ("pattern", blocks),
              ("half noisy", half_noisy),
              ("zero", lambda: [[0] * TILE_COLUMNS for _ in range(4)])]

    frames = []
    for frame in range(40):
        stripes = []
        for _ in range(rng.randint(1, 8)):
            name, make = rng.choice(kinds)
            stripes.append((name, make()))
        frames.append(stripes)
    return frames


def run_r5(arguments):
    print("R5: decode every stripe with only the previous stripe's bottom row")
    rng = random.Random(arguments.seed + 5)
    frames = r5_stripes(rng)
    total = sum(len(stripes) for stripes in frames)
    print(f"  {len(frames)} frames, {total} stripes of random counts")

    failures = 0
    checked = 0
    decisions = 0
    modes = {"whole": 0, "cut": 0, "raw": 0, "empty": 0}
    perturbed = 0
    perturbed_differ = 0
    for frame, stripes in enumerate(frames):
        north = [0] * TILE_COLUMNS
        for index, (kind, rows) in enumerate(stripes):
            stripe = Stripe(frame, index, False, rows)
            segments = code_stripe(stripe.samples(), north)
            packet = stripe_packet(stripe, segments)
            _, _, plane_data = parse_packets(packet)[0]
            for segment in segments:
                if segment.empty:
                    modes["empty"] += 1
                elif segment.first_raw == SAMPLES:
                    modes["whole"] += 1
                elif segment.first_raw == 0:
                    modes["raw"] += 1
                else:
                    modes["cut"] += 1
                if not segment.empty:
                    decisions += segment.first_raw
            try:
                decoded = decode_stripe(plane_data, north)
            except CausalityError as error:
                print(f"  FAIL frame {frame} stripe {index} ({kind}): {error}")
                failures += 1
                continue
            if decoded != rows:
                print(f"  FAIL frame {frame} stripe {index} ({kind}): counts differ")
                failures += 1
            checked += 1

            # Control: a wrong north row must change the result.
            if any(north) and perturbed < 40:
                wrong = list(north)
                column = next(x for x in range(TILE_COLUMNS) if north[x])
                wrong[column] = 0
                perturbed += 1
                try:
                    if decode_stripe(plane_data, wrong) != rows:
                        perturbed_differ += 1
                except CausalityError:
                    perturbed_differ += 1
            north = rows[STRIPE_ROWS - 1]

    print(f"  decoded {checked} of {total} stripes, {decisions} coded decisions, planes "
          + ", ".join(f"{count} {mode}" for mode, count in modes.items()))
    print(f"  control: {perturbed_differ} of {perturbed} stripes decode differently "
          "with one north count cleared")
    if perturbed_differ == 0:
        print("  FAIL the north row has no effect on decoding")
        failures += 1
    print("R5 " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return failures == 0


# R6: planes cut although their codeword fits

def run_r6(arguments):
    print("R6: 16-stripe workload, planes sent raw or cut although the whole codeword fits")
    failures = 0
    print(f"  {'photons':>8} {'planes':>6} {'whole':>5} {'cut':>4} {'raw':>4} {'lost':>5} "
          f"{'bytes':>6} {'if whole':>8}")
    findings = []
    for mean in (0.1, 0.2, 0.3):
        rng = random.Random(arguments.seed + int(mean * 100))
        rows = workload_rows(rng, 16, [mean] * 16)
        stripes = [Stripe(0, k, False, rows[4 * k:4 * k + 4]) for k in range(16)]
        try:
            decoded = [stripe.rows for stripe in decode_stream(encode_stripes(stripes))]
        except (CausalityError, StreamError) as error:
            decoded = str(error)
        if decoded != [stripe.rows for stripe in stripes]:
            print(f"  FAIL workload at {mean} does not decode")
            failures += 1

        planes = whole = cut = raw = lost = 0
        sent = ideal = 0
        north = [0] * TILE_COLUMNS
        for stripe in stripes:
            values = context_array(stripe.samples(), north)
            occupancy = stripe.occupancy()
            for plane in range(PLANES):
                if not (occupancy >> plane) & 1:
                    continue
                bits, labels = plane_decisions(values, plane)
                segment = code_plane(bits, labels)
                whole_codeword = code_plane_unbounded(bits, labels)
                unbounded = len(whole_codeword)
                length = len(segment.data)
                planes += 1
                sent += length
                if length > SEGMENT_BYTES:
                    print(f"  FAIL stripe {stripe.index} plane {plane}: {length} bytes")
                    failures += 1
                if segment.first_raw == SAMPLES:
                    whole += 1
                    ideal += length
                    if segment.codeword != whole_codeword:
                        print(f"  FAIL stripe {stripe.index} plane {plane}: codeword differs "
                              "from the one coded without the budget")
                        failures += 1
                    continue
                if segment.first_raw == 0:
                    raw += 1
                else:
                    cut += 1
                if unbounded <= SEGMENT_BYTES:
                    lost += 1
                    ideal += unbounded
                    findings.append((mean, stripe.index, plane, segment, unbounded))
                else:
                    ideal += length
            north = stripe.rows[STRIPE_ROWS - 1]
        print(f"  {mean:8.1f} {planes:6d} {whole:5d} {cut:4d} {raw:4d} {lost:5d} {sent:6d} {ideal:8d}")

    for mean, index, plane, segment, unbounded in findings[:12]:
        kind = "raw" if segment.first_raw == 0 else f"cut at {segment.first_raw}"
        print(f"  {mean:.1f} photons, stripe {index:2d} plane {plane}: {kind}, "
              f"{len(segment.data)} bytes sent, whole codeword {unbounded} bytes")
    if len(findings) > 12:
        print(f"  ... {len(findings) - 12} more")
    print("  'lost' counts planes sent raw or cut whose whole codeword fits in 256 bytes, "
          "'if whole' the bytes had they been coded whole")
    print("  a plane is kept at sample 256 only if S(255) <= 186, about 0.73 shifts per sample, "
          "because the test counts 7 shifts a byte and 30 shifts ahead")
    print(f"R6 {'PASS' if failures == 0 else f'FAIL ({failures})'}: "
          f"{len(findings)} planes cut or raw although their codeword fits")
    return failures == 0


# Longest codeword before the keep decision

def prefix_run(decisions):
    """Code up to 256 decisions; return (emitted bytes, S(255), flushed length)
    or None if a prefix breaks the byte bound of the budget rule."""
    encoder = MQEncoder()
    shifts_before = 0
    for bit, label in decisions:
        shifts_before = encoder.shifts
        encoder.encode(bit, label)
        if encoder.emitted() > encoder.shifts // 7:
            return None
    flushed = copy.deepcopy(encoder)
    length = len(flushed.flush())
    if length > encoder.shifts // 7 + 2:
        return None
    return encoder.emitted(), shifts_before, length


def prefix_score(result):
    # Rank kept prefixes by their bytes, and the others by how close they are.
    if result is None:
        return (-1, 0, 0)
    written, shifts_before, flushed = result
    if budget_allows(KEEP_DECISION, shifts_before):
        return (1, written, flushed)
    return (0, -shifts_before, 0)


def shift_options(encoder, labels):
    """Shift of every (bit, label) choice from the encoder's present state."""
    options = []
    for label in labels:
        for bit in (0, 1):
            trial = copy.copy(encoder)
            trial.state = list(encoder.state)
            trial.mps = list(encoder.mps)
            trial.out = list(encoder.out)
            options.append((trial.encode(bit, label), bit, label, trial))
    return options


def greedy_decisions(rng, start, limit):
    """Cheapest decisions up to start, then the largest shift that keeps
    S(255) within limit, and the largest shift of all at decision 255."""
    encoder = MQEncoder()
    decisions = []
    for i in range(KEEP_DECISION):
        options = shift_options(encoder, rng.sample(range(64), 8))
        fitting = [option for option in options if encoder.shifts + option[0] <= limit]
        if i == KEEP_DECISION - 1:
            choice = max(options, key=lambda option: option[0])
        elif i >= start and fitting:
            choice = max(fitting, key=lambda option: option[0])
        else:
            choice = min(options, key=lambda option: option[0])
        decisions.append((choice[1], choice[2]))
        encoder = choice[3]
    return decisions


def random_decisions(rng):
    probability = rng.choice((0.02, 0.1, 0.2, 0.3, 0.4, 0.5))
    labels = rng.choice((1, 2, 4, 16, 64))
    return [(int(rng.random() < probability), rng.randrange(labels)) for _ in range(KEEP_DECISION)]


def plane_prefixes(rng):
    """First 256 decisions of every nonempty plane of random stripes."""
    prefixes = []
    for mean in (0.1, 0.2, 0.3, 0.5, 1.0, 4.0):
        rows = photon_rows(rng, 4, mean, clusters=3)
        values = context_array(stripe_samples(rows), [0] * TILE_COLUMNS)
        for plane in range(PLANES):
            bits, labels = plane_decisions(values, plane)
            if any(bits):
                prefixes.append(list(zip(bits, labels))[:KEEP_DECISION])
    return prefixes


def run_early(arguments):
    print("Early codeword: bytes written before the keep decision at sample 256")
    rng = random.Random(arguments.seed + 256)
    sources = {
        "stripe planes": plane_prefixes(rng),
        "random": [random_decisions(rng) for _ in range(arguments.random)],
        "greedy": [greedy_decisions(rng, start, limit) for start in range(0, 256, 16)
                   for limit in (180, 186)],
    }

    # Hill-climb: change single decisions to grow the bytes of a kept prefix.
    climbed = []
    for _ in range(arguments.climbs):
        decisions = random_decisions(rng)
        best = prefix_score(prefix_run(decisions))
        for _ in range(arguments.steps):
            trial = list(decisions)
            position = rng.randrange(KEEP_DECISION)
            label = rng.randrange(64) if rng.random() < 0.3 else trial[position][1]
            trial[position] = (rng.randrange(2), label)
            score = prefix_score(prefix_run(trial))
            if score >= best:
                decisions, best = trial, score
            if score[0] < 0:
                break
        climbed.append(decisions)
    sources["hill-climb"] = climbed

    failures = 0
    longest_kept = (0, 0, 0)
    longest_any = 0
    print(f"  {'source':>12} {'runs':>5} {'kept':>5} {'written':>8} {'flushed':>8} {'any':>5}")
    for name, runs in sources.items():
        kept_runs = 0
        source_kept = (0, 0)
        source_any = 0
        for decisions in runs:
            result = prefix_run(decisions)
            if result is None:
                print(f"  FAIL {name}: a prefix has more bytes than the budget rule allows")
                failures += 1
                continue
            written, shifts_before, flushed = result
            source_any = max(source_any, written)
            if budget_allows(KEEP_DECISION, shifts_before):
                kept_runs += 1
                source_kept = max(source_kept, (written, flushed))
                longest_kept = max(longest_kept, (written, flushed, shifts_before))
        longest_any = max(longest_any, source_any)
        print(f"  {name:>12} {len(runs):5d} {kept_runs:5d} {source_kept[0]:8d} "
              f"{source_kept[1]:8d} {source_any:5d}")

    # Bound from the keep test: S(255) <= 186, so S(256) <= 201.
    limit_shifts = max(s for s in range(2000) if budget_allows(KEEP_DECISION, s))
    limit_written = 1 + (limit_shifts + 15 - 12) // 7
    print(f"  keep test passes for S(255) <= {limit_shifts}, so at most {limit_written} bytes "
          f"are written and {(limit_shifts + 15) // 7 + 2} flushed")
    print(f"  longest kept codeword before sample 256: {longest_kept[0]} bytes written, "
          f"{longest_kept[1]} flushed (S(255) = {longest_kept[2]}), raw store from byte "
          f"{RAW_STORE_BYTE}")
    print(f"  longest codeword before sample 256, kept or not: {longest_any} bytes written")
    if longest_kept[0] >= RAW_STORE_BYTE or longest_kept[1] > RAW_STORE_BYTE:
        print("  FAIL a kept codeword reaches the raw store")
        failures += 1
    if longest_kept[0] > limit_written:
        print("  FAIL a kept codeword is longer than the keep test allows")
        failures += 1
    print("EARLY " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    return failures == 0


CHECKS = {"r5": run_r5, "r6": run_r6, "early": run_early}


def main():
    parser = argparse.ArgumentParser(description="Run the model checks of the coding rules.")
    parser.add_argument("checks", nargs="*", choices=[*CHECKS, "all"], default="all")
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--random", type=int, default=3000, help="random prefixes")
    parser.add_argument("--climbs", type=int, default=12, help="hill-climb starts")
    parser.add_argument("--steps", type=int, default=1500, help="steps per hill-climb")
    arguments = parser.parse_args()

    names = list(CHECKS) if arguments.checks in ("all", ["all"]) else arguments.checks
    passed = True
    for name in names:
        start = time.time()
        passed &= CHECKS[name](arguments)
        print(f"  ({time.time() - start:.1f} s)")
    print("all checks passed" if passed else "CHECKS FAILED")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
