"""Tests of the reference model against float arithmetic and the tile rules."""

import math
from fractions import Fraction

import numpy as np
import pytest

import ifp_model as model

UNIT_GAIN = 0x7FFF
UNIT_C = 0x8000
UNIFORM_GRID = [k << 7 for k in range(model.POINTS)]


def cosine(amplitude, frequency_bin, centre=256, dc=0):
    return [int(round(dc + amplitude * math.cos(2 * math.pi * frequency_bin * (n - centre) / model.POINTS)))
            for n in range(model.POINTS)]


def unit_calibration():
    return [[(0, 0, UNIT_GAIN, 0)] * model.BINS for _ in range(model.PIXELS)]


def scaled_bins(bins, exponent):
    return np.array([complex(re, im) for re, im in bins]) * 2.0 ** exponent


def float_spectrum(samples, rotation=model.LOAD_ROTATION):
    return np.fft.fft(np.roll(np.array(samples, dtype=float), rotation))


def snr_db(reference, measured):
    error = measured - reference
    return 10 * math.log10(np.sum(np.abs(reference) ** 2) / np.sum(np.abs(error) ** 2))


# Resampler coefficients

@pytest.mark.parametrize("taps", range(2, 7))
def test_coefficients_sum_to_one(taps):
    table = model.resampler_coefficients(taps)
    assert len(table) == model.PHASES
    assert all(len(row) == taps for row in table)
    sums = sorted({sum(row) for row in table})
    print(f"taps {taps}: the weights of every phase add up to {sums}")
    assert sums == [model.COEF_ONE]


@pytest.mark.parametrize("taps", range(2, 7))
def test_coefficients_reproduce_polynomials(taps):
    offset = (taps - 1) // 2
    table = model.resampler_coefficients(taps)
    worst = Fraction(0)
    for degree in range(taps):
        for phase, row in enumerate(table):
            fraction = Fraction(phase, model.PHASES)
            nodes = [Fraction(t - offset) ** degree for t in range(taps)]
            interpolated = sum(h * value for h, value in zip(row, nodes))
            exact = model.COEF_ONE * fraction ** degree
            bound = sum(abs(value) for value in nodes) / 2
            assert abs(interpolated - exact) <= bound, (degree, phase)
            worst = max(worst, abs(interpolated - exact) / max(bound, 1))
    print(f"taps {taps}: degrees 0 to {taps - 1} reproduced, worst error {float(worst):.3f} of the rounding bound")


FLAT_LEVELS = (0, 0x1234, -1, 32767, -32768)
EVERY_PHASE_GRID = [(k << 7) | ((k & 31) << 2) for k in range(model.POINTS)]
FLAT_GRIDS = {"every phase": EVERY_PHASE_GRID, "low": [0] * model.POINTS, "high": [0xFFFF] * model.POINTS}


@pytest.mark.parametrize("taps", range(2, 7))
def test_flat_input_leaves_the_resampler_unchanged(taps):
    for name, grid in FLAT_GRIDS.items():
        for level in FLAT_LEVELS:
            output = model.resample([level] * model.POINTS, grid, taps)
            moved = sorted({value - level for value in output} - {0})
            assert not moved, f"taps {taps}, grid {name}, level {level}: moved by {moved}"
    print(f"taps {taps}: levels {FLAT_LEVELS} come out unchanged on the grids {', '.join(FLAT_GRIDS)}")


def calibration_of_nothing(offset, gain):
    # A zero spectrum leaves only the offset, scaled by the gain
    offset_re, offset_im = -(offset[0] << 8), -(offset[1] << 8)
    real = (offset_re * gain[0] - offset_im * gain[1] + (1 << 22)) >> 23
    imaginary = (offset_re * gain[1] + offset_im * gain[0] + (1 << 22)) >> 23
    return model.sat16(real), model.sat16(imaginary)


@pytest.mark.parametrize("taps", range(2, 7))
def test_flat_tile_through_the_chain(taps):
    rng = np.random.default_rng(taps)
    levels = [0x1234, -32768, 32767, 0]
    calibration = [[tuple(int(v) for v in rng.integers(-32768, 32768, 4)) for _ in range(model.BINS)]
                   for _ in range(model.PIXELS)]
    samples = [[level] * model.POINTS for level in levels]
    beats = model.tile_beats(1, 0x0042, [3000, -32768, 32767, -1], [0x8000, 0x7F00, 0x8400, 0xFFFF],
                             calibration, EVERY_PHASE_GRID, samples)
    tile = model.parse_stream(beats).tiles[0]
    for pixel in range(model.PIXELS):
        spectrum = model.process_pixel(tile, pixel, 37 | (400 << 16), taps)
        expected = [calibration_of_nothing(offset, gain)
                    for offset, gain in zip(tile.offsets(pixel), tile.gains(pixel))]
        wrong = [j for j, (got, want) in enumerate(zip(spectrum, expected)) if got != want]
        assert not wrong, f"taps {taps}, pixel {pixel} at level {levels[pixel]}: bins {wrong[:8]} differ"
    print(f"taps {taps}: a flat tile at levels {levels} gives the calibration of nothing in every bin")


# Interpolation error against the band-limited tone, over every phase and
# away from the clamped ends
TONE_AMPLITUDE = 16000
TONE_BINS = (32, 64, 128, 224)


def interpolation_error(taps, frequency_bin, start_phase=0.3):
    step = 2 * math.pi * frequency_bin / model.POINTS
    samples = [int(round(TONE_AMPLITUDE * math.cos(step * n + start_phase))) for n in range(model.POINTS)]
    indices = range(8, model.POINTS - 8)
    errors = []
    for phase in range(model.PHASES):
        output = model.resample(samples, [(i << 7) | (phase << 2) for i in indices], taps)
        ideal = [TONE_AMPLITUDE * math.cos(step * (i + phase / model.PHASES) + start_phase) for i in indices]
        errors.extend(y - x for y, x in zip(output, ideal))
    errors = np.array(errors)
    return float(np.max(np.abs(errors))), float(np.sqrt(np.mean(errors ** 2)))


def test_interpolation_error():
    figures = {taps: [interpolation_error(taps, b) for b in TONE_BINS] for taps in (4, 6)}
    for taps, row in figures.items():
        cells = ", ".join(f"bin {b}: worst {worst:.1f} rms {rms:.1f}" for b, (worst, rms) in zip(TONE_BINS, row))
        print(f"taps {taps}, {TONE_AMPLITUDE} LSB tone, error in LSB: {cells}")
    for (worst4, rms4), (worst6, rms6) in zip(figures[4], figures[6]):
        assert rms6 < rms4 and worst6 < worst4
    # The lowest tone is nearly a polynomial over six samples, so six taps
    # leave little more than the rounding of the input and output
    assert figures[6][0][0] < 2.0


def test_coefficients_reject_out_of_range():
    for taps in (1, 7):
        with pytest.raises(ValueError):
            model.resampler_coefficients(taps)
    print("taps 1 and 7 are refused")


# Arithmetic conventions

def test_rounding_conventions():
    assert model.pixel_mean([-1] + [0] * 511) == -1
    assert model.pixel_mean([511] + [0] * 511) == 0
    assert model.round_half_away(Fraction(-5, 2)) == -3
    assert model.round_half_away(Fraction(5, 2)) == 3
    twiddle = model.twiddles()
    assert twiddle[0] == (16384, 0) and twiddle[128] == (0, -16384)
    print("mean rounds toward minus infinity, coefficients round half away from zero")


def test_nonlin_matches_quadratic():
    mean, a2 = -3000, 1500
    samples = list(range(-20000, 20000, 97))
    corrected = model.nonlin(samples, mean, a2)
    worst = 0.0
    for x, z in zip(samples, corrected):
        d = x - mean
        exact = d - a2 * 2.0 ** -15 * d * (d + 2 * mean) * 2.0 ** -15
        worst = max(worst, abs(z - exact))
    print(f"nonlin largest deviation from d - a2 d (d + 2m): {worst:.2f} LSB")
    assert worst < 2.0


# Tones

@pytest.mark.parametrize("frequency_bin,amplitude", [(37, 4000), (100, 12000), (201, 20000)])
def test_tone_lands_in_its_bin_after_fft(frequency_bin, amplitude):
    samples = cosine(amplitude, frequency_bin)
    bins, exponent = model.fft(samples)
    spectrum = scaled_bins(bins, exponent)
    peak = int(np.argmax(np.abs(spectrum[:model.HALF])))
    expected = amplitude * model.POINTS / 2
    print(f"bin {frequency_bin}: peak at {peak}, exponent {exponent}, "
          f"value {spectrum[peak].real:.0f} + {spectrum[peak].imag:.0f}i against {expected:.0f}")
    assert peak == frequency_bin
    assert abs(spectrum[peak] - expected) < 0.002 * expected
    others = np.delete(np.abs(spectrum[:model.HALF]), frequency_bin)
    assert others.max() < 0.002 * expected


def test_tone_lands_in_its_bin_after_full_chain():
    k0 = 40
    band_start = k0 | (300 << 16)
    tones = [(45, 8000), (77, 3000), (140, 15000), (166, 500)]
    samples = [cosine(amplitude, bin_, dc=1000 * p) for p, (bin_, amplitude) in enumerate(tones)]
    beats = model.tile_beats(0, 0x0123, [0] * 4, [UNIT_C] * 4, unit_calibration(), UNIFORM_GRID, samples)
    output, parsed = model.run_stream(beats, band_start)
    assert len(parsed.tiles) == 1 and not parsed.drops
    assert len(output) == model.PIXELS * model.BINS
    for pixel, (bin_, amplitude) in enumerate(tones):
        values = [(model.signed16(data), model.signed16(data >> 16))
                  for data, _, _ in output[model.BINS * pixel:model.BINS * (pixel + 1)]]
        magnitudes = [math.hypot(re, im) for re, im in values]
        peak = max(range(model.BINS), key=lambda j: magnitudes[j])
        rest = max(m for j, m in enumerate(magnitudes) if j != peak)
        print(f"pixel {pixel}: tone at bin {bin_}, peak at j = {peak} (bin {k0 + peak}), "
              f"S = {values[peak]}, largest other bin {rest:.1f}")
        assert k0 + peak == bin_
        assert abs(values[peak][0] - amplitude) <= 0.002 * amplitude + 1
        assert rest <= 2
    users = {user for _, user, _ in output}
    assert users == {0x30, 0x31, 0x32, 0x33}
    assert [last for _, _, last in output].count(True) == model.PIXELS


# Block floating point (design-review finding R3)

def reference_interferogram(seed=3):
    rng = np.random.default_rng(seed)
    bins = np.arange(model.POINTS // 2)
    shape = np.where((bins >= 24) & (bins <= 224), np.clip(np.sin(np.pi * (bins - 24) / 200), 0, None) ** 0.5, 0.0)
    shape *= 1 + 0.2 * rng.standard_normal(bins.size)
    n = np.arange(model.POINTS)
    phase = np.outer(bins, n - 256) * 2 * np.pi / model.POINTS
    burst = (shape[:, None] * np.cos(phase)).sum(axis=0)
    burst *= 16000 / burst.max()
    noisy = burst + 200 + 3 * rng.standard_normal(model.POINTS)
    return [int(v) for v in np.round(noisy)], (24, 224)


def test_block_floating_point_snr():
    raw, (low, high) = reference_interferogram()
    resampled = model.resample(raw, UNIFORM_GRID)
    samples = model.nonlin(resampled, model.pixel_mean(raw), 0)
    reference = float_spectrum(samples)

    bfp_bins, bfp_exponent = model.fft(samples)
    fixed_bins, fixed_exponent = model.fft(samples, fixed_halving=True)
    bfp = scaled_bins(bfp_bins, bfp_exponent)
    fixed = scaled_bins(fixed_bins, fixed_exponent)

    band = slice(low, high + 1)
    snr_bfp = snr_db(reference[band], bfp[band])
    snr_fixed = snr_db(reference[band], fixed[band])
    snr_bfp_all = snr_db(reference, bfp)
    snr_fixed_all = snr_db(reference, fixed)
    level = np.sqrt(np.mean(np.abs(reference[band]) ** 2))
    print(f"R3 reference: peak {max(samples)} LSB, in-band rms bin {level:.0f} (float, unscaled)")
    print(f"R3 block floating point: exponent {bfp_exponent}, in-band SNR {snr_bfp:.1f} dB, all bins {snr_bfp_all:.1f} dB")
    print(f"R3 fixed halving: exponent {fixed_exponent}, in-band SNR {snr_fixed:.1f} dB, all bins {snr_fixed_all:.1f} dB, "
          f"in-band rms bin {level / 512:.1f} LSB")
    print(f"R3 improvement {snr_bfp - snr_fixed:.1f} dB in band")

    # Spectral output at unit gain, where its own rounding adds to the FFT's
    offsets = [(0, 0)] * model.BINS
    gains = [(UNIT_GAIN, 0)] * model.BINS
    out_band = slice(low, model.BINS)
    exact = reference[:model.BINS] * UNIT_GAIN / 2 ** 23
    outputs = []
    for bins, exponent in ((bfp_bins, bfp_exponent), (fixed_bins, fixed_exponent)):
        spectrum = model.spectral(bins, exponent, 0, UNIT_C, offsets, gains)
        outputs.append(np.array([complex(re, im) for re, im in spectrum]))
    chain_bfp = snr_db(exact[out_band], outputs[0][out_band])
    chain_fixed = snr_db(exact[out_band], outputs[1][out_band])
    print(f"R3 spectral output at unit gain, bins {low} to 127: block floating point {chain_bfp:.1f} dB, "
          f"fixed halving {chain_fixed:.1f} dB, rms bin {np.sqrt(np.mean(np.abs(exact[out_band]) ** 2)):.0f} LSB")
    assert fixed_exponent == 9
    assert snr_bfp - snr_fixed >= 20


# Interpolation halfway between bins (second review, case 1)

def flat_burst(low=8, high=248, peak=16000):
    n = np.arange(model.POINTS)
    bins = np.arange(low, high + 1)
    burst = np.cos(np.outer(bins, n - 256) * 2 * np.pi / model.POINTS).sum(axis=0)
    return [int(v) for v in np.round(burst * peak / burst.max())]


def centred_dtft(samples, position):
    # Sample i sits at path difference i - 256, which the load puts at FFT index i + 256.
    n = np.arange(model.POINTS) - 256
    return np.sum(np.array(samples, dtype=float) * np.exp(-2j * np.pi * position * n / model.POINTS))


def halfway_check(rotation):
    k0, c = 24, 0xC000
    samples = flat_burst()
    bins, exponent = model.fft(samples, rotation=rotation)
    offsets = [(0, 0)] * model.BINS
    gains = [(UNIT_GAIN, 0)] * model.BINS
    output = model.spectral(bins, exponent, k0, c, offsets, gains)
    ratios = []
    errors = []
    for j, (re, im) in enumerate(output):
        u = (k0 + j) * c
        if (u >> 8) & 127 != 64:
            continue
        exact = centred_dtft(samples, u / 2 ** 15) * UNIT_GAIN / 2 ** 23
        measured = complex(re, im)
        ratios.append(abs(measured) / abs(exact))
        errors.append(abs(measured - exact) / abs(exact))
    return len(ratios), min(ratios), max(errors)


def test_halfway_interpolation_keeps_the_centre_burst():
    count, lowest_ratio, worst_error = halfway_check(model.LOAD_ROTATION)
    print(f"f = 64/128 at {count} bins: |S| / |analytic| at least {lowest_ratio:.3f}, "
          f"worst relative error {worst_error:.3f} (tolerance 0.05)")
    control = halfway_check(0)
    print(f"control with zero path difference at FFT index 256: |S| / |analytic| at least {control[1]:.3f}, "
          f"worst relative error {control[2]:.3f}")
    assert count == 64
    assert worst_error <= 0.05
    assert control[2] > 0.05


# Malformed tiles

def simple_tile(sequence, band, frequency_bin):
    samples = [cosine(6000, frequency_bin + p) for p in range(model.PIXELS)]
    return model.tile_beats(band, sequence, [100, -200, 300, -400], [UNIT_C, 0x8100, 0x7F00, 0x8200],
                            unit_calibration(), UNIFORM_GRID, samples)


def test_malformed_tiles_are_dropped():
    first = simple_tile(1, 0, 50)
    last = simple_tile(5, 1, 90)
    bad_code = [((first[0][0] & ~0xFF) | 0xA5, False)] + simple_tile(2, 0, 60)[1:]
    short = simple_tile(3, 1, 70)[:1153]
    short[-1] = (short[-1][0], True)
    long = [(data, False) for data, _ in simple_tile(4, 0, 80)]
    long += [(0x1234_5678_9ABC_DEF0 + n, n == 5) for n in range(6)]

    band_start = 20 | (60 << 16)
    output, parsed = model.run_stream(first + bad_code + short + long + last, band_start)
    print(f"5 tiles in, {len(parsed.tiles)} kept, dropped as {parsed.drops}, {len(output)} spectrum beats")
    assert parsed.drops == ["format", "short", "long"]
    assert [tile.sequence for tile in parsed.tiles] == [1, 5]
    assert parsed.trailing_beats == 0
    expected = (model.process_tile(model.parse_stream(first).tiles[0], band_start)
                + model.process_tile(model.parse_stream(last).tiles[0], band_start))
    assert output == expected
