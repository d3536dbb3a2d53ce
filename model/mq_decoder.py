# Photon compressor stream decoder

from photon_model import (
    HEADER_WORDS,
    NLPS,
    NMPS,
    PLANES,
    QE,
    SAMPLES,
    SEGMENT_BYTES,
    STRIPE_ROWS,
    SWITCH,
    TILE_COLUMNS,
    ceil_div,
)


class StreamError(Exception):
    pass


class CausalityError(Exception):
    pass


class MQDecoder:
    """MQ decoder as in T.800 Annex C.3 (INITDEC, DECODE, RENORMD, BYTEIN)."""

    def __init__(self, codeword):
        self.data = codeword
        self.position = 0
        self.state = [0] * 64
        self.mps = [0] * 64

        # INITDEC
        self.c = self.byte(0) << 16
        self.ct = 0
        self.bytein()
        self.c <<= 7
        self.ct -= 7
        self.a = 0x8000

    def byte(self, position):
        # Past the codeword the decoder reads 0xFF bytes, as at a marker.
        if position < len(self.data):
            return self.data[position]
        return 0xFF

    def bytein(self):
        if self.byte(self.position) == 0xFF:
            if self.byte(self.position + 1) > 0x8F:
                self.c += 0xFF00
                self.ct = 8
            else:
                self.position += 1
                self.c += self.byte(self.position) << 9
                self.ct = 7
        else:
            self.position += 1
            self.c += self.byte(self.position) << 8
            self.ct = 8

    def renormd(self):
        while True:
            if self.ct == 0:
                self.bytein()
            self.a <<= 1
            self.c = (self.c << 1) & 0xFFFFFFFF
            self.ct -= 1
            if self.a & 0x8000:
                break

    def decode(self, context):
        state = self.state[context]
        qe = QE[state]
        mps = self.mps[context]
        self.a -= qe

        # LPS_EXCHANGE
        if (self.c >> 16) < qe:
            if self.a < qe:
                decision = mps
                self.state[context] = NMPS[state]
            else:
                decision = 1 - mps
                if SWITCH[state]:
                    self.mps[context] = 1 - mps
                self.state[context] = NLPS[state]
            self.a = qe
            self.renormd()
            return decision

        self.c -= qe << 16
        if self.a & 0x8000:
            return mps

        # MPS_EXCHANGE
        if self.a < qe:
            decision = 1 - mps
            if SWITCH[state]:
                self.mps[context] = 1 - mps
            self.state[context] = NLPS[state]
        else:
            decision = mps
            self.state[context] = NMPS[state]
        self.renormd()
        return decision


class PartialStripe:
    """Counts of one stripe as far as they are decoded.

    Every read names the plane it needs and fails if that plane of the sample
    is not yet decoded, so a label that is not causal cannot pass unnoticed.
    """

    def __init__(self, north):
        self.north = list(north)
        self.values = [[0] * TILE_COLUMNS for _ in range(STRIPE_ROWS)]
        # Lowest plane decoded per sample, PLANES while none is.
        self.lowest = [[PLANES] * TILE_COLUMNS for _ in range(STRIPE_ROWS)]

    def count(self, row, column, lowest_plane):
        if column < 0 or column >= TILE_COLUMNS:
            return 0
        if row < 0:
            return self.north[column]
        if row >= STRIPE_ROWS:
            raise CausalityError(f"sample ({row}, {column}) lies in the next stripe")
        if self.lowest[row][column] > lowest_plane:
            raise CausalityError(
                f"plane {lowest_plane} of sample ({row}, {column}) is not decoded yet")
        return self.values[row][column]

    def bit(self, row, column, plane):
        return (self.count(row, column, plane) >> plane) & 1

    def high(self, row, column, plane):
        if plane == PLANES - 1:
            return 0
        return 1 if self.count(row, column, plane + 1) >> (plane + 1) else 0

    def label(self, row, column, plane):
        if row == 0:
            extra = self.bit(-1, column + 1, plane)
        elif row == STRIPE_ROWS - 1:
            extra = 0
        else:
            extra = self.bit(row + 1, column - 1, plane)
        west_high = self.high(row, column - 1, plane)
        north_high = self.high(row - 1, column, plane)
        return (self.bit(row, column - 1, plane)
                | self.bit(row - 1, column, plane) << 1
                | self.bit(row - 1, column - 1, plane) << 2
                | extra << 3
                | self.high(row, column, plane) << 4
                | (west_high | north_high) << 5)

    def store(self, row, column, plane, bit):
        self.values[row][column] |= bit << plane
        self.lowest[row][column] = plane


def decode_stripe(segments, north):
    """Rebuild the four rows of counts from the segments of planes 0 to 7."""
    stripe = PartialStripe(north)
    for plane in range(PLANES - 1, -1, -1):
        codeword_length, first_raw, empty, data = segments[plane]
        decoder = MQDecoder(data[:codeword_length]) if first_raw > 0 else None
        raw = data[codeword_length:]
        for i in range(SAMPLES):
            column, row = i >> 2, i & 3
            if empty:
                bit = 0
            elif i < first_raw:
                bit = decoder.decode(stripe.label(row, column, plane))
            else:
                position = i - first_raw
                bit = (raw[position >> 3] >> (7 - (position & 7))) & 1
            stripe.store(row, column, plane, bit)
    return stripe.values


class DecodedStripe:
    def __init__(self, frame, index, padded, rows, headers):
        self.frame = frame
        self.index = index
        self.padded = padded
        self.rows = rows
        self.headers = headers


def parse_packets(words):
    """Split (last, data) words into packets and check the framing."""
    packets = []
    position = 0
    while position < len(words):
        if len(words) - position < HEADER_WORDS:
            raise StreamError(f"stream ends inside a header at word {position}")
        header = [data for _, data in words[position:position + HEADER_WORDS]]
        word0 = header[0]
        index = word0 & 0x3F
        first = (word0 >> 6) & 1
        if word0 & 0xFF00:
            raise StreamError(f"header word 0 {word0:08x} has reserved bits set")
        if first != (index == 0):
            raise StreamError(f"first-stripe flag {first} at stripe index {index}")

        segments = []
        total = 0
        for plane in range(PLANES):
            word = header[1 + plane]
            codeword_length = word & 0x1FF
            first_raw = (word >> 12) & 0xFFF
            empty = word >> 31
            if word & 0x7F000E00:
                raise StreamError(f"plane {plane} header {word:08x} has reserved bits set")
            if codeword_length > SEGMENT_BYTES or first_raw > SAMPLES:
                raise StreamError(f"plane {plane} header {word:08x} out of range")
            if empty and (codeword_length != 0 or first_raw != SAMPLES):
                raise StreamError(f"empty plane {plane} with header {word:08x}")
            if first_raw == 0 and codeword_length != 0:
                raise StreamError(f"plane {plane} has a codeword but no coded sample")
            length = codeword_length + ceil_div(SAMPLES - first_raw, 8)
            if length > SEGMENT_BYTES:
                raise StreamError(f"plane {plane} segment of {length} bytes")
            segments.append((codeword_length, first_raw, empty, length))
            total += ceil_div(length, 4)

        packet_words = words[position:position + HEADER_WORDS + total]
        if len(packet_words) != HEADER_WORDS + total:
            raise StreamError(f"stream ends inside the packet at word {position}")
        for offset, (last, _) in enumerate(packet_words):
            if last != (offset == len(packet_words) - 1):
                raise StreamError(f"out_last wrong at word {position + offset}")

        body = position + HEADER_WORDS
        plane_data = []
        for codeword_length, first_raw, empty, length in segments:
            count = ceil_div(length, 4)
            data = b"".join(word.to_bytes(4, "little") for _, word in words[body:body + count])
            if any(data[length:]):
                raise StreamError(f"nonzero bytes past a segment at word {body}")
            plane_data.append((codeword_length, first_raw, empty, data[:length]))
            body += count

        packets.append((word0, header, plane_data))
        position += len(packet_words)
    return packets


def decode_stream(words):
    """Decode a whole output stream, finding frames from the headers alone."""
    decoded = []
    previous = None
    for word0, header, plane_data in parse_packets(words):
        index = word0 & 0x3F
        frame = word0 >> 16
        padded = bool((word0 >> 7) & 1)
        if index == 0:
            north = [0] * TILE_COLUMNS
        elif previous is not None and previous.frame == frame and previous.index == index - 1:
            north = previous.rows[STRIPE_ROWS - 1]
        else:
            raise StreamError(f"frame {frame} stripe {index} has no previous stripe")
        rows = decode_stripe(plane_data, north)
        previous = DecodedStripe(frame, index, padded, rows, header)
        decoded.append(previous)
    return decoded
