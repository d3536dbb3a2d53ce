# Photon scenes and pixel streams

import math

from photon_model import STRIPE_ROWS, TILE_COLUMNS

PIXELS_PER_PHOTON = 120
READ_NOISE = 12


def poisson(rng, mean):
    if mean <= 0:
        return 0
    if mean > 30:
        return max(0, round(rng.gauss(mean, math.sqrt(mean))))
    limit = math.exp(-mean)
    count = 0
    product = rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count


def blank_rows(rows):
    return [[0] * TILE_COLUMNS for _ in range(rows)]


def add_cluster(rng, rows, centre_row, centre_column, photons, width):
    """Add a Gaussian spot of photons around one point."""
    reach = int(3 * width) + 1
    for row in range(centre_row - reach, centre_row + reach + 1):
        if row < 0 or row >= len(rows):
            continue
        for column in range(centre_column - reach, centre_column + reach + 1):
            if column < 0 or column >= TILE_COLUMNS:
                continue
            distance = (row - centre_row) ** 2 + (column - centre_column) ** 2
            weight = math.exp(-distance / (2 * width * width)) / (2 * math.pi * width * width)
            rows[row][column] = min(255, rows[row][column] + poisson(rng, photons * weight))


def photon_rows(rng, rows, mean, clusters=0, cluster_photons=(10, 150)):
    """Sparse photon counts: Poisson background and a few multi-photon spots."""
    counts = [[poisson(rng, mean) for _ in range(TILE_COLUMNS)] for _ in range(rows)]
    for _ in range(clusters):
        photons = rng.uniform(*cluster_photons)
        add_cluster(rng, counts, rng.randrange(rows), rng.randrange(TILE_COLUMNS),
                    photons, rng.uniform(0.7, 2.0))
    return counts


def workload_rows(rng, stripes, means, bright_stripe=None):
    """Rows of the sustained workload, one mean per stripe."""
    rows = []
    for stripe in range(stripes):
        clusters = 1 if rng.random() < 0.4 else 0
        block = photon_rows(rng, STRIPE_ROWS, means[stripe], clusters)
        if stripe == bright_stripe:
            add_cluster(rng, block, 1, rng.randrange(8, TILE_COLUMNS - 8), 1400, 1.0)
        rows.extend(block)
    return rows


def uniform_rows(rng, rows, top=255):
    return [[rng.randint(0, top) for _ in range(TILE_COLUMNS)] for _ in range(rows)]


def read_noise(rng, sigma=READ_NOISE):
    # Clip the noise at three sigma, so the default rounding gives back the
    # designed counts exactly.
    return max(-3 * sigma, min(3 * sigma, round(rng.gauss(0, sigma))))


def calibrate(rng, counts, gain=PIXELS_PER_PHOTON):
    """Calibrated pixel values for photon counts, clipped to 16 bits."""
    return [[min(65535, max(0, count * gain + read_noise(rng))) for count in row]
            for row in counts]


def row_pixels(values, sof=False, eor_at=None, extra=0, extra_eor=True):
    """Pixel transfers of one row: (data, sof, eor).

    The row is cut after column eor_at when eor_at is given. Without an end
    of row at column 511 the row is long, and extra pixels follow it.
    """
    pixels = []
    last = TILE_COLUMNS - 1 if eor_at is None else eor_at
    for column in range(last + 1):
        eor = column == last and (eor_at is not None or extra == 0)
        pixels.append((values[column], sof and column == 0, eor))
    for position in range(extra):
        eor = extra_eor and position == extra - 1
        pixels.append((values[position % TILE_COLUMNS], False, eor))
    return pixels


def frame_pixels(values, sof=True):
    """Well-formed rows, with a start of frame on the first pixel."""
    pixels = []
    for number, row in enumerate(values):
        pixels.extend(row_pixels(row, sof=sof and number == 0))
    return pixels
