"""Bit-exact reference model of the Stangeria-IFP frame processor.

Every stage works on Python integers, so each result is exact and the RTL
must match it bit for bit. A stage can be given a ``collections.Counter`` as
``events`` to count saturations, clamps and block exponents, which tells the
vector generator what a case exercises.
"""

import math
from dataclasses import dataclass, field
from fractions import Fraction

PHASES = 32
COEF_ONE = 1 << 14
TAPS = 6

POINTS = 512
HALF = 256
BINS = 128
PIXELS = 4

TILE_BEATS = 1155
FORMAT_CODE = 0x5A
CAL_BEAT = 3
POS_BEAT = 515
FRAME_BEAT = 643
HEADER_RESERVED = (0xFFFFFFFF << 32) | (0x7F << 9)

BLOCK_LOW = -8192
BLOCK_HIGH = 8191
LOAD_ROTATION = 256
BAND_LIMIT = 510


# Number formats

def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def field16(word, index):
    return (word >> (16 * index)) & 0xFFFF


def pack16(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def bitrev9(value):
    result = 0
    for bit in range(9):
        result |= ((value >> bit) & 1) << (8 - bit)
    return result


def _count(events, name, amount=1):
    if events is not None and amount:
        events[name] += amount


# Resampler coefficients

def round_half_away(value):
    value = Fraction(value)
    magnitude = (abs(value.numerator) * 2 + value.denominator) // (2 * value.denominator)
    return magnitude if value >= 0 else -magnitude


def resampler_coefficients(taps):
    if not 2 <= taps <= 6:
        raise ValueError(f"taps must be 2 to 6, got {taps}")
    offset = (taps - 1) // 2
    table = []
    for phase in range(PHASES):
        fraction = Fraction(phase, PHASES)
        row = []
        for t in range(taps):
            weight = Fraction(1)
            for u in range(taps):
                if u != t:
                    weight *= (fraction - (u - offset)) / (t - u)
            row.append(round_half_away(COEF_ONE * weight))
        # Rounded one by one, five- and six-tap weights can miss unity by 1,
        # which moves a flat input. The largest weight takes the residual, the
        # lowest tap on a tie.
        largest = max(range(taps), key=lambda t: (abs(row[t]), -t))
        row[largest] += COEF_ONE - sum(row)
        table.append(row)
    return table


_COEFFICIENT_CACHE = {}


def _coefficients(taps):
    if taps not in _COEFFICIENT_CACHE:
        _COEFFICIENT_CACHE[taps] = resampler_coefficients(taps)
    return _COEFFICIENT_CACHE[taps]


# Twiddles

def twiddles():
    table = []
    for k in range(HALF):
        angle = 2 * math.pi * k / POINTS
        table.append((round(16384 * math.cos(angle)), -round(16384 * math.sin(angle))))
    return table


# Tile format

@dataclass
class Tile:
    band: int
    sequence: int
    a2: list
    c: list
    calibration: list
    positions: list
    frames: list
    header: int = 0

    def samples(self, pixel):
        return [signed16(field16(word, pixel)) for word in self.frames]

    def offsets(self, pixel):
        words = self.calibration[BINS * pixel:BINS * (pixel + 1)]
        return [(signed16(field16(w, 0)), signed16(field16(w, 1))) for w in words]

    def gains(self, pixel):
        words = self.calibration[BINS * pixel:BINS * (pixel + 1)]
        return [(signed16(field16(w, 2)), signed16(field16(w, 3))) for w in words]


@dataclass
class ParsedStream:
    tiles: list = field(default_factory=list)
    drops: list = field(default_factory=list)
    trailing_beats: int = 0


def decode_tile(words):
    header = words[0]
    positions = []
    for word in words[POS_BEAT:FRAME_BEAT]:
        positions.extend(field16(word, index) for index in range(4))
    return Tile(
        band=(header >> 8) & 1,
        sequence=(header >> 16) & 0xFFFF,
        a2=[signed16(field16(words[1], p)) for p in range(PIXELS)],
        c=[field16(words[2], p) for p in range(PIXELS)],
        calibration=list(words[CAL_BEAT:POS_BEAT]),
        positions=positions,
        frames=list(words[FRAME_BEAT:TILE_BEATS]),
        header=header,
    )


def parse_stream(beats):
    # A tile runs to its tlast. A missing tlast on beat 1154 keeps the tile
    # open until the next tlast, so a long tile is one drop, not two.
    parsed = ParsedStream()
    words = []
    for data, last in beats:
        words.append(data)
        if not last:
            continue
        if words[0] & 0xFF != FORMAT_CODE:
            parsed.drops.append("format")
        elif len(words) < TILE_BEATS:
            parsed.drops.append("short")
        elif len(words) > TILE_BEATS:
            parsed.drops.append("long")
        else:
            parsed.tiles.append(decode_tile(words))
        words = []
    parsed.trailing_beats = len(words)
    return parsed


def tile_beats(band, sequence, a2, c, calibration, positions, samples,
               format_code=FORMAT_CODE, reserved=0):
    """Beats (data, last) of one well-formed tile.

    ``calibration`` is indexed [pixel][bin] as (offset re, offset im, gain re,
    gain im) and ``samples`` as [pixel][n].
    """
    header = (format_code & 0xFF) | ((band & 1) << 8) | ((sequence & 0xFFFF) << 16)
    header |= reserved & HEADER_RESERVED
    words = [header, pack16(a2), pack16(c)]
    for pixel in range(PIXELS):
        for j in range(BINS):
            words.append(pack16(calibration[pixel][j]))
    for q in range(POINTS // 4):
        words.append(pack16(positions[4 * q:4 * q + 4]))
    for n in range(POINTS):
        words.append(pack16([samples[p][n] for p in range(PIXELS)]))
    return [(word, index == TILE_BEATS - 1) for index, word in enumerate(words)]


# Ingest means

def pixel_mean(samples):
    return sum(samples) >> 9


# Resampler

def resample(samples, positions, taps=TAPS, events=None):
    table = _coefficients(taps)
    offset = (taps - 1) // 2
    output = []
    for position in positions:
        index = position >> 7
        weights = table[(position >> 2) & 31]
        acc = 0
        for t in range(taps):
            source = min(max(index - offset + t, 0), POINTS - 1)
            acc += weights[t] * samples[source]
        value = (acc + 8192) >> 14
        _count(events, "resampler_saturated", value != sat16(value))
        output.append(sat16(value))
    return output


# Nonlinearity correction

def nonlin(samples, mean, a2, events=None):
    output = []
    for x in samples:
        d = x - mean
        s = x + mean
        q = (d * s) >> 15
        corr = (a2 * q) >> 15
        value = d - corr
        _count(events, "nonlin_saturated", value != sat16(value))
        output.append(sat16(value))
    return output


# FFT

def _outside_block(memory):
    for re, im in memory:
        if not (BLOCK_LOW <= re <= BLOCK_HIGH and BLOCK_LOW <= im <= BLOCK_HIGH):
            return True
    return False


def fft_load(samples, rotation=LOAD_ROTATION):
    memory = [(0, 0)] * POINTS
    for i, value in enumerate(samples):
        memory[(i + rotation) % POINTS] = (value, 0)
    return memory


def fft_pass(memory, stage, shift, twiddle, events=None):
    span = HALF >> stage
    total = 14 + shift
    r = 1 << (13 + shift)
    result = list(memory)
    saturated = 0
    for a in range(POINTS):
        if a & span:
            continue
        a_re, a_im = memory[a]
        b_re, b_im = memory[a + span]
        w_re, w_im = twiddle[((a % span) << stage) % HALF]
        sums = [(((a_re + b_re) << 14) + r) >> total, (((a_im + b_im) << 14) + r) >> total]
        d_re = a_re - b_re
        d_im = a_im - b_im
        products = [(d_re * w_re - d_im * w_im + r) >> total, (d_re * w_im + d_im * w_re + r) >> total]
        saturated += sum(v != sat16(v) for v in sums + products)
        result[a] = (sat16(sums[0]), sat16(sums[1]))
        result[a + span] = (sat16(products[0]), sat16(products[1]))
    _count(events, "fft_saturated", saturated)
    return result


def fft(samples, twiddle=None, fixed_halving=False, rotation=LOAD_ROTATION, events=None):
    """Return (bins, exponent), with bins[k] = (re, im) of bin k."""
    if twiddle is None:
        twiddle = twiddles()
    memory = fft_load(samples, rotation)
    exponent = 0
    for stage in range(9):
        shift = 1 if fixed_halving else int(_outside_block(memory))
        exponent += shift
        memory = fft_pass(memory, stage, shift, twiddle, events)
    _count(events, "fft_exponent_total", exponent)
    return [memory[bitrev9(k)] for k in range(POINTS)], exponent


# Spectral stage

def band_start_k0(band_start, band):
    return (band_start >> (16 * band)) & 0x1FF


def spectral(bins, exponent, k0, c, offsets, gains, events=None):
    output = []
    for j in range(BINS):
        u = (k0 + j) * c
        _count(events, "spectral_u_over_25_bits", u >= 1 << 25)
        k = u >> 15
        f = (u >> 8) & 127
        if k > BAND_LIMIT:
            k, f = BAND_LIMIT, 127
            _count(events, "spectral_clamped")

        dc = []
        for part in range(2):
            low = bins[k][part]
            high = bins[k + 1][part]
            y = low + (((high - low) * f + 64) >> 7)
            dc.append((y << exponent) - (offsets[j][part] << 8))

        g_re, g_im = gains[j]
        products = (dc[0] * g_re - dc[1] * g_im, dc[0] * g_im + dc[1] * g_re)
        values = [(p + (1 << 22)) >> 23 for p in products]
        _count(events, "spectral_saturated", sum(v != sat16(v) for v in values))
        output.append((sat16(values[0]), sat16(values[1])))
    return output


# Whole tile

def spectrum_beats(tile, pixel, spectrum):
    user = pixel | (tile.band << 2) | ((tile.sequence & 0xF) << 4)
    beats = []
    for j, (re, im) in enumerate(spectrum):
        beats.append((pack16([re, im]), user, j == BINS - 1))
    return beats


def process_pixel(tile, pixel, band_start, taps=TAPS, twiddle=None, events=None):
    samples = tile.samples(pixel)
    mean = pixel_mean(samples)
    resampled = resample(samples, tile.positions, taps, events)
    corrected = nonlin(resampled, mean, tile.a2[pixel], events)
    bins, exponent = fft(corrected, twiddle, events=events)
    k0 = band_start_k0(band_start, tile.band)
    return spectral(bins, exponent, k0, tile.c[pixel], tile.offsets(pixel),
                    tile.gains(pixel), events)


def process_tile(tile, band_start, taps=TAPS, twiddle=None, events=None):
    if twiddle is None:
        twiddle = twiddles()
    beats = []
    for pixel in range(PIXELS):
        spectrum = process_pixel(tile, pixel, band_start, taps, twiddle, events)
        beats.extend(spectrum_beats(tile, pixel, spectrum))
    return beats


def run_stream(beats, band_start, taps=TAPS, events=None):
    """Return (spectrum beats, parsed stream) for a frame stream."""
    parsed = parse_stream(beats)
    twiddle = twiddles()
    output = []
    for tile in parsed.tiles:
        output.extend(process_tile(tile, band_start, taps, twiddle, events))
    return output, parsed
