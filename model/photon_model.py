# Photon compressor reference model

TILE_ROWS = 256
TILE_COLUMNS = 512
STRIPE_ROWS = 4
SAMPLES = STRIPE_ROWS * TILE_COLUMNS
PLANES = 8
SEGMENT_BYTES = 256
KEEP_DECISION = 256
HEADER_WORDS = 9
DEFAULT_ROUND = 0x00800222


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


# Photon rounding

def round_count(pixel, round_value):
    reciprocal = round_value & 0xFFFF
    offset = (round_value >> 16) & 0xFFFF
    if offset & 0x8000:
        offset -= 0x10000
    total = pixel * reciprocal + offset * 256
    return min(max(total >> 16, 0), 255)


# Ingest

class Stripe:
    def __init__(self, frame, index, padded, rows):
        self.frame = frame
        self.index = index
        self.padded = padded
        self.rows = rows

    def samples(self):
        # Return the counts in decision order, i = 4x + y.
        return [self.rows[i & 3][i >> 2] for i in range(SAMPLES)]

    def occupancy(self):
        combined = 0
        for row in self.rows:
            for count in row:
                combined |= count
        return combined


class Ingest:
    """Frame and row checks, padding and stripe assembly for accepted pixels."""

    def __init__(self, round_value=DEFAULT_ROUND):
        self.round_value = round_value
        self.stripes = []
        self.row_errors = 0
        self.frame_errors = 0
        self.dropped = 0
        self.frames_started = 0
        self.in_frame = False
        self.dropping = False
        self.frame = 0
        self.frame_round = round_value
        self.row = 0
        self.column = 0
        self.padded = False
        self.rows = None

    def start_frame(self):
        self.frame = self.frames_started & 0xFFFF
        self.frames_started += 1
        self.frame_round = self.round_value
        self.in_frame = True
        self.dropping = False
        self.row = 0
        self.column = 0
        self.new_stripe()

    def new_stripe(self):
        self.rows = [[0] * TILE_COLUMNS for _ in range(STRIPE_ROWS)]
        self.padded = False

    def stripe_started(self):
        return self.column > 0 or self.row % STRIPE_ROWS > 0

    def end_row(self):
        self.row += 1
        self.column = 0
        if self.row % STRIPE_ROWS == 0:
            index = self.row // STRIPE_ROWS - 1
            self.stripes.append(Stripe(self.frame, index, self.padded, self.rows))
            self.new_stripe()
        if self.row == TILE_ROWS:
            self.in_frame = False
            self.dropping = False

    def pad_stripe(self):
        # Pad the rest of the started stripe and send it.
        self.padded = True
        while self.in_frame and self.stripe_started():
            self.end_row()

    def push(self, data, sof, eor):
        if sof:
            if self.in_frame:
                self.frame_errors += 1
                if self.stripe_started():
                    self.pad_stripe()
            self.start_frame()
        elif not self.in_frame:
            self.dropped += 1
            return
        elif self.dropping:
            self.dropped += 1
            if eor:
                self.dropping = False
            return

        self.rows[self.row % STRIPE_ROWS][self.column] = round_count(data, self.frame_round)

        if self.column == TILE_COLUMNS - 1:
            if not eor:
                self.row_errors += 1
                self.dropping = True
            self.end_row()
        elif eor:
            self.row_errors += 1
            self.padded = True
            self.end_row()
        else:
            self.column += 1


def ingest_pixels(pixels, round_value=DEFAULT_ROUND):
    ingest = Ingest(round_value)
    for data, sof, eor in pixels:
        ingest.push(data, sof, eor)
    return ingest


# Context labels

def build_neighbour_table():
    # Index the neighbours into one array: the stripe in decision order,
    # then the north row at SAMPLES + x, then a zero at SAMPLES + columns.
    zero = SAMPLES + TILE_COLUMNS

    def sample(y, x):
        if x < 0 or x >= TILE_COLUMNS:
            return zero
        return 4 * x + y

    def north(x):
        if x < 0 or x >= TILE_COLUMNS:
            return zero
        return SAMPLES + x

    table = []
    for i in range(SAMPLES):
        x, y = i >> 2, i & 3
        if y == 0:
            neighbours = (sample(0, x - 1), north(x), north(x - 1), north(x + 1))
        elif y == 3:
            neighbours = (sample(3, x - 1), sample(2, x), sample(2, x - 1), zero)
        else:
            neighbours = (sample(y, x - 1), sample(y - 1, x), sample(y - 1, x - 1), sample(y + 1, x - 1))
        table.append(neighbours)
    return table


NEIGHBOURS = build_neighbour_table()


def context_array(samples, north):
    return list(samples) + list(north) + [0]


def plane_decisions(values, plane):
    """Return the bit and the 6-bit label of every decision of one plane."""
    bits = []
    labels = []
    for i in range(SAMPLES):
        west, north, north_west, extra = NEIGHBOURS[i]
        count = values[i]
        label = (values[west] >> plane) & 1
        label |= ((values[north] >> plane) & 1) << 1
        label |= ((values[north_west] >> plane) & 1) << 2
        label |= ((values[extra] >> plane) & 1) << 3
        if count >> (plane + 1):
            label |= 1 << 4
        if (values[west] >> (plane + 1)) or (values[north] >> (plane + 1)):
            label |= 1 << 5
        bits.append((count >> plane) & 1)
        labels.append(label)
    return bits, labels


# MQ coder probability states from ITU-T T.800 | ISO/IEC 15444-1,
# JPEG 2000 image coding system: core coding system, Annex C, Table C.2:
# (Qe, NMPS, NLPS, SWITCH) for states 0 to 46.
MQ_TABLE = (
    (0x5601, 1, 1, 1),
    (0x3401, 2, 6, 0),
    (0x1801, 3, 9, 0),
    (0x0AC1, 4, 12, 0),
    (0x0521, 5, 29, 0),
    (0x0221, 38, 33, 0),
    (0x5601, 7, 6, 1),
    (0x5401, 8, 14, 0),
    (0x4801, 9, 14, 0),
    (0x3801, 10, 14, 0),
    (0x3001, 11, 17, 0),
    (0x2401, 12, 18, 0),
    (0x1C01, 13, 20, 0),
    (0x1601, 29, 21, 0),
    (0x5601, 15, 14, 1),
    (0x5401, 16, 14, 0),
    (0x5101, 17, 15, 0),
    (0x4801, 18, 16, 0),
    (0x3801, 19, 17, 0),
    (0x3401, 20, 18, 0),
    (0x3001, 21, 19, 0),
    (0x2801, 22, 19, 0),
    (0x2401, 23, 20, 0),
    (0x2201, 24, 21, 0),
    (0x1C01, 25, 22, 0),
    (0x1801, 26, 23, 0),
    (0x1601, 27, 24, 0),
    (0x1401, 28, 25, 0),
    (0x1201, 29, 26, 0),
    (0x1101, 30, 27, 0),
    (0x0AC1, 31, 28, 0),
    (0x09C1, 32, 29, 0),
    (0x08A1, 33, 30, 0),
    (0x0521, 34, 31, 0),
    (0x0441, 35, 32, 0),
    (0x02A1, 36, 33, 0),
    (0x0221, 37, 34, 0),
    (0x0141, 38, 35, 0),
    (0x0111, 39, 36, 0),
    (0x0085, 40, 37, 0),
    (0x0049, 41, 38, 0),
    (0x0025, 42, 39, 0),
    (0x0015, 43, 40, 0),
    (0x0009, 44, 41, 0),
    (0x0005, 45, 42, 0),
    (0x0001, 45, 43, 0),
    (0x5601, 46, 46, 0),
)

QE = tuple(entry[0] for entry in MQ_TABLE)
NMPS = tuple(entry[1] for entry in MQ_TABLE)
NLPS = tuple(entry[2] for entry in MQ_TABLE)
SWITCH = tuple(entry[3] for entry in MQ_TABLE)
CONTEXTS = 64


class MQEncoder:
    """MQ encoder as in T.800 Annex C.2 (INITENC, ENCODE, RENORME, BYTEOUT, FLUSH)."""

    def __init__(self):
        self.a = 0x8000
        self.c = 0
        self.ct = 12
        # Position 0 is the byte before the first output byte.
        self.out = [0]
        self.state = [0] * CONTEXTS
        self.mps = [0] * CONTEXTS
        self.shifts = 0

    def emitted(self):
        return len(self.out) - 1

    def byteout(self):
        out = self.out
        c = self.c
        if out[-1] == 0xFF:
            out.append(c >> 20)
            self.c = c & 0xFFFFF
            self.ct = 7
        elif c < 0x8000000:
            out.append(c >> 19)
            self.c = c & 0x7FFFF
            self.ct = 8
        else:
            out[-1] += 1
            if out[-1] == 0xFF:
                c &= 0x7FFFFFF
                out.append(c >> 20)
                self.c = c & 0xFFFFF
                self.ct = 7
            else:
                out.append((c >> 19) & 0xFF)
                self.c = c & 0x7FFFF
                self.ct = 8

    def encode(self, bit, context):
        """Code one decision and return its renormalisation shift."""
        state = self.state[context]
        qe = QE[state]
        a = self.a - qe

        # CODEMPS and CODELPS with conditional exchange
        if bit == self.mps[context]:
            if a & 0x8000:
                self.a = a
                self.c += qe
                return 0
            if a < qe:
                a = qe
            else:
                self.c += qe
            self.state[context] = NMPS[state]
        else:
            if a < qe:
                self.c += qe
            else:
                a = qe
            if SWITCH[state]:
                self.mps[context] ^= 1
            self.state[context] = NLPS[state]

        # RENORME
        shift = 0
        while True:
            a <<= 1
            self.c <<= 1
            self.ct -= 1
            shift += 1
            if self.ct == 0:
                self.byteout()
            if a & 0x8000:
                break
        self.a = a
        self.shifts += shift
        return shift

    def flush(self):
        """Terminate and return the codeword bytes."""
        # SETBITS
        limit = self.c + self.a
        self.c |= 0xFFFF
        if self.c >= limit:
            self.c -= 0x8000

        self.c <<= self.ct
        self.byteout()
        self.c <<= self.ct
        self.byteout()

        codeword = self.out[1:]
        if codeword and codeword[-1] == 0xFF:
            codeword.pop()
        return bytes(codeword)


# Budget rule

def budget_allows(decision, shifts_before):
    """Keep test for decision i >= 256, given S(i - 1)."""
    coded = (shifts_before + 30) // 7 + 2
    raw = ceil_div(SAMPLES - 1 - decision, 8)
    return coded + raw <= SEGMENT_BYTES


def raw_bytes(bits, first):
    data = bytearray(ceil_div(SAMPLES - first, 8))
    for position, bit in enumerate(bits[first:]):
        if bit:
            data[position >> 3] |= 0x80 >> (position & 7)
    return bytes(data)


class Segment:
    def __init__(self, codeword, first_raw, empty, raw):
        self.codeword = codeword
        self.first_raw = first_raw
        self.empty = empty
        self.data = codeword + raw

    @property
    def codeword_length(self):
        return len(self.codeword)


def code_plane(bits, labels):
    encoder = MQEncoder()
    shifts_before = 0
    for i in range(SAMPLES):
        if i >= KEEP_DECISION and not budget_allows(i, shifts_before):
            if i == KEEP_DECISION:
                return Segment(b"", 0, False, raw_bytes(bits, 0))
            return Segment(encoder.flush(), i, False, raw_bytes(bits, i))
        shifts_before = encoder.shifts
        encoder.encode(bits[i], labels[i])
    return Segment(encoder.flush(), SAMPLES, False, b"")


def code_plane_unbounded(bits, labels):
    """Codeword of a whole plane with no budget, for comparison only."""
    encoder = MQEncoder()
    for i in range(SAMPLES):
        encoder.encode(bits[i], labels[i])
    return encoder.flush()


EMPTY_SEGMENT = Segment(b"", SAMPLES, True, b"")


def code_stripe(samples, north):
    values = context_array(samples, north)
    occupancy = 0
    for count in samples:
        occupancy |= count
    segments = []
    for plane in range(PLANES):
        if not (occupancy >> plane) & 1:
            segments.append(EMPTY_SEGMENT)
            continue
        bits, labels = plane_decisions(values, plane)
        segments.append(code_plane(bits, labels))
    return segments


# Packet format

def header_words(stripe, segments):
    first = 1 if stripe.index == 0 else 0
    padded = 1 if stripe.padded else 0
    words = [stripe.index | first << 6 | padded << 7 | (stripe.frame & 0xFFFF) << 16]
    for segment in segments:
        empty = 1 if segment.empty else 0
        words.append(segment.codeword_length | segment.first_raw << 12 | empty << 31)
    return words


def bytes_to_words(data):
    words = []
    for start in range(0, len(data), 4):
        chunk = data[start:start + 4]
        words.append(int.from_bytes(chunk + bytes(4 - len(chunk)), "little"))
    return words


def stripe_packet(stripe, segments):
    """Return the packet as (last, data) pairs."""
    words = header_words(stripe, segments)
    for segment in segments:
        words.extend(bytes_to_words(segment.data))
    return [(index == len(words) - 1, word) for index, word in enumerate(words)]


def encode_stripes(stripes):
    """Code stripes in stream order and return the output words."""
    words = []
    north = [0] * TILE_COLUMNS
    for stripe in stripes:
        if stripe.index == 0:
            north = [0] * TILE_COLUMNS
        segments = code_stripe(stripe.samples(), north)
        words.extend(stripe_packet(stripe, segments))
        north = stripe.rows[STRIPE_ROWS - 1]
    return words
