# Reference model unit tests

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mq_decoder import CausalityError, MQDecoder, PartialStripe, decode_stream  # noqa: E402
from photon_model import (  # noqa: E402
    DEFAULT_ROUND,
    SAMPLES,
    TILE_COLUMNS,
    Ingest,
    MQEncoder,
    Stripe,
    budget_allows,
    code_plane,
    context_array,
    encode_stripes,
    plane_decisions,
    raw_bytes,
    round_count,
)


def decision_index(row, column):
    return 4 * column + row


def first_difference(found, expected):
    # Compare long sequences without the quadratic diff of assertEqual.
    if len(found) != len(expected):
        return f"lengths {len(found)} and {len(expected)}"
    for index, (left, right) in enumerate(zip(found, expected)):
        if left != right:
            return f"item {index}: {left!r} against {right!r}"
    return None


class MQCoderTest(unittest.TestCase):
    def test_standard_sequence(self):
        # Test sequence for the arithmetic coder of ITU-T T.88 | ISO/IEC 14492
        # (JBIG2), Annex H.2, all in one context. That standard ends its output
        # with its own 0xFF 0xAC marker, and the codeword here stops before it.
        data = bytes.fromhex("00020051000000C00352872AAAAAAAAA82C02000FCD79EF6BF7FED904F46A3BF")
        expected = bytes.fromhex("84C73BFCE1A1430402200000410DBB86F4317FFF88FF37471ADB6ADF")
        encoder = MQEncoder()
        for byte in data:
            for position in range(8):
                encoder.encode((byte >> (7 - position)) & 1, 0)
        self.assertEqual(encoder.flush(), expected)

    def test_round_trip(self):
        rng = random.Random(7)
        for _ in range(200):
            probability = rng.random()
            contexts = rng.choice((1, 4, 64))
            decisions = [(int(rng.random() < probability), rng.randrange(contexts))
                         for _ in range(rng.randint(1, 2500))]
            encoder = MQEncoder()
            for bit, context in decisions:
                encoder.encode(bit, context)
            codeword = encoder.flush()
            self.assertNotEqual(codeword[-1:], b"\xff")
            decoder = MQDecoder(codeword)
            decoded = [decoder.decode(context) for _, context in decisions]
            self.assertIsNone(first_difference(decoded, [bit for bit, _ in decisions]))

    def test_shift_counts(self):
        # First decision: A - Qe = 0x29FF, below Qe, so the MPS takes Qe.
        self.assertEqual(MQEncoder().encode(0, 0), 1)
        self.assertEqual(MQEncoder().encode(1, 0), 2)


class RoundingTest(unittest.TestCase):
    def test_reset_value(self):
        self.assertEqual(round_count(0, DEFAULT_ROUND), 0)
        self.assertEqual(round_count(60, DEFAULT_ROUND), 0)
        self.assertEqual(round_count(61, DEFAULT_ROUND), 1)
        self.assertEqual(round_count(120 * 7, DEFAULT_ROUND), 7)
        self.assertEqual(round_count(65535, DEFAULT_ROUND), 255)

    def test_negative_offset(self):
        # Offset -1 photon: floor rounds toward minus infinity.
        self.assertEqual(round_count(0, 0xFF00_0000 | 0x0222), 0)
        self.assertEqual(round_count(240, 0xFF00_0000 | 0x10000 // 120), 0)
        self.assertEqual(round_count(400, 0xFF00_0000 | 0x10000 // 120), 2)


class BudgetTest(unittest.TestCase):
    def test_keep_limit(self):
        self.assertTrue(budget_allows(256, 186))
        self.assertFalse(budget_allows(256, 187))
        self.assertTrue(budget_allows(2047, 1754))
        self.assertFalse(budget_allows(2047, 1755))

    def test_dense_plane_raw(self):
        rng = random.Random(3)
        bits = [rng.randrange(2) for _ in range(SAMPLES)]
        segment = code_plane(bits, [0] * SAMPLES)
        self.assertEqual((segment.codeword_length, segment.first_raw), (0, 0))
        self.assertEqual(segment.data, raw_bytes(bits, 0))

    def test_raw_bit_order(self):
        bits = [0] * SAMPLES
        bits[2040] = 1
        bits[2047] = 1
        self.assertEqual(raw_bytes(bits, 2040), b"\x81")
        self.assertEqual(raw_bytes(bits, 2041), b"\x02")


class LabelTest(unittest.TestCase):
    def label(self, samples, north, row, column, plane):
        return plane_decisions(context_array(samples, north), plane)[1][decision_index(row, column)]

    def test_neighbours(self):
        samples = [0] * SAMPLES
        north = [0] * TILE_COLUMNS
        north[11] = 1
        self.assertEqual(self.label(samples, north, 0, 10, 0), 0b1000)
        self.assertEqual(self.label(samples, north, 0, 11, 0), 0b0010)
        self.assertEqual(self.label(samples, north, 0, 12, 0), 0b0100)

        samples[decision_index(2, 9)] = 1
        self.assertEqual(self.label(samples, north, 1, 10, 0), 0b1000)
        self.assertEqual(self.label(samples, north, 2, 10, 0), 0b0001)
        self.assertEqual(self.label(samples, north, 3, 9, 0), 0b0010)
        self.assertEqual(self.label(samples, north, 3, 10, 0), 0b0100)

    def test_row_three_has_no_south_west(self):
        samples = [0] * SAMPLES
        north = [1] * TILE_COLUMNS
        self.assertEqual(self.label(samples, north, 3, 5, 0), 0)

    def test_higher_planes(self):
        samples = [0] * SAMPLES
        samples[decision_index(1, 4)] = 4
        self.assertEqual(self.label(samples, [0] * TILE_COLUMNS, 1, 4, 1), 0b010000)
        self.assertEqual(self.label(samples, [0] * TILE_COLUMNS, 1, 4, 2), 0)
        self.assertEqual(self.label(samples, [0] * TILE_COLUMNS, 1, 5, 1), 0b100000)
        self.assertEqual(self.label(samples, [0] * TILE_COLUMNS, 2, 4, 0), 0b100000)

    def test_decoder_refuses_next_stripe(self):
        stripe = PartialStripe([0] * TILE_COLUMNS)
        with self.assertRaises(CausalityError):
            stripe.bit(4, 3, 0)
        with self.assertRaises(CausalityError):
            stripe.label(1, 0, 0)


class IngestTest(unittest.TestCase):
    def run_rows(self, pixels):
        ingest = Ingest()
        for pixel in pixels:
            ingest.push(*pixel)
        return ingest

    def test_short_row_and_short_frame(self):
        pixels = [(120, True, False), (240, False, True)]
        pixels += [(120, False, column == 511) for _ in range(2) for column in range(512)]
        pixels += [(360, True, False)]
        ingest = self.run_rows(pixels)
        self.assertEqual((ingest.row_errors, ingest.frame_errors), (1, 1))
        self.assertEqual(len(ingest.stripes), 1)
        stripe = ingest.stripes[0]
        self.assertTrue(stripe.padded)
        self.assertEqual(stripe.rows[0][:3], [1, 2, 0])
        self.assertEqual(stripe.rows[3], [0] * TILE_COLUMNS)
        self.assertEqual((ingest.frame, ingest.row, ingest.column), (1, 0, 1))

    def test_long_row(self):
        pixels = [(120, column == 0, False) for column in range(512)]
        pixels += [(240, False, False), (240, False, True)]
        pixels += [(360, False, column == 511) for _ in range(3) for column in range(512)]
        ingest = self.run_rows(pixels)
        self.assertEqual((ingest.row_errors, ingest.dropped), (1, 2))
        self.assertFalse(ingest.stripes[0].padded)
        self.assertEqual(ingest.stripes[0].rows[1][0], 3)

    def test_long_last_row(self):
        # The frame ends at column 511 of row 255, so the pixels after it are
        # dropped between frames and the next start of frame is no error.
        pixels = [(0, row == 0 and column == 0, column == 511 and row < 255)
                  for row in range(256) for column in range(512)]
        pixels += [(0, False, False), (0, False, True), (120, True, False)]
        ingest = self.run_rows(pixels)
        self.assertEqual((ingest.row_errors, ingest.frame_errors, ingest.dropped), (1, 0, 2))
        self.assertEqual(len(ingest.stripes), 64)
        self.assertEqual((ingest.frame, ingest.column), (1, 1))

    def test_pixels_between_frames(self):
        ingest = self.run_rows([(120, False, False), (120, False, True)])
        self.assertEqual((ingest.dropped, ingest.stripes), (2, []))


class StreamTest(unittest.TestCase):
    def test_empty_stripe_packet(self):
        stripe = Stripe(3, 0, False, [[0] * TILE_COLUMNS for _ in range(4)])
        words = encode_stripes([stripe])
        self.assertEqual(len(words), 9)
        self.assertEqual(words[0], (False, 0x0003_0040))
        self.assertEqual(words[8], (True, 0x8080_0000))

    def test_decode_frames(self):
        rng = random.Random(11)
        stripes = []
        for frame, count in ((0, 3), (1, 2)):
            for index in range(count):
                rows = [[rng.choice((0, 0, 0, 1, 2, 5)) for _ in range(TILE_COLUMNS)] for _ in range(4)]
                stripes.append(Stripe(frame, index, index == 2, rows))
        decoded = decode_stream(encode_stripes(stripes))
        self.assertIsNone(first_difference([(s.frame, s.index, s.padded, s.rows) for s in decoded],
                                           [(s.frame, s.index, s.padded, s.rows) for s in stripes]))


if __name__ == "__main__":
    unittest.main()
