#!/usr/bin/env python3
"""Write the testbench's tile streams and expected spectra from the reference model.

With --check the files are written to a temporary folder and compared with
the committed ones, and any difference fails.
"""

import argparse
import math
import random
import sys
import tempfile
from collections import Counter
from pathlib import Path

import ifp_model as model

REPO = Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"

COS = [math.cos(2 * math.pi * k / model.POINTS) for k in range(model.POINTS)]
SIN = [math.sin(2 * math.pi * k / model.POINTS) for k in range(model.POINTS)]


def clamp16(value):
    return max(-32768, min(32767, value))


# Signal synthesis

def interferogram(rng, peak, dc, noise, centre=256.0, band=(24, 220), lines=3, phase=0.1):
    """Return 512 samples of a band-limited interferogram with its burst near ``centre``."""
    low, high = band
    line_bins = [rng.uniform(low, high) for _ in range(lines)]
    tilt = rng.uniform(-phase, phase)
    curve = rng.uniform(-phase, phase)
    components = []
    for m in range(low, high + 1):
        shape = math.sin(math.pi * (m - low + 1) / (high - low + 2)) ** 0.7
        for line in line_bins:
            shape *= 1 - 0.6 * math.exp(-((m - line) / 1.5) ** 2)
        position = (m - 128) / 128
        angle = tilt * position + curve * position * position - 2 * math.pi * m * centre / model.POINTS
        components.append((m, shape * math.cos(angle), shape * math.sin(angle)))

    burst = []
    for n in range(model.POINTS):
        total = 0.0
        for m, real, imaginary in components:
            index = (m * n) % model.POINTS
            total += real * COS[index] - imaginary * SIN[index]
        burst.append(total)
    scale = peak / max(burst)
    return [clamp16(round(dc + scale * value + rng.gauss(0.0, noise))) for value in burst]


def rail_pattern():
    # A pixel stuck at both rails, with a mean of exactly 0. The load puts
    # 32767 at FFT index 0 and -32768 at index 256, so the first butterfly
    # difference is 65535 and saturates after rounding.
    samples = [-32768] * 250 + [32767] * 256 + [-32768] * 6
    samples[100] = -32512
    return samples


def jittered_grid(rng, jitter=40, offset=30):
    start = rng.uniform(-offset, offset)
    positions = []
    previous = 0
    for k in range(model.POINTS):
        value = round(128 * k + start + rng.uniform(-jitter, jitter))
        if rng.random() < 0.02:
            value = previous
        value = max(previous, min(0xFFFF, max(0, value)))
        positions.append(value)
        previous = value
    return positions


def calibration(rng, offset_range=100, extreme=False):
    table = []
    for _ in range(model.PIXELS):
        pixel = []
        for j in range(model.BINS):
            offset_re = rng.randint(-offset_range, offset_range)
            offset_im = rng.randint(-offset_range, offset_range)
            gain_re = rng.randint(12000, 32767)
            gain_im = rng.randint(-3000, 3000)
            if extreme and j % 4 == 0:
                offset_re = rng.choice((-32768, 32767))
                offset_im = rng.choice((-32768, 32767))
                gain_re = rng.choice((-32768, 32767))
            pixel.append((offset_re, offset_im, gain_re, gain_im))
        table.append(pixel)
    return table


def realistic_tile(rng, band, sequence, hot=False, wide_c=False, extreme_calibration=False):
    samples = []
    for _ in range(model.PIXELS):
        if hot:
            dc, peak = rng.randint(-21000, -19000), rng.randint(50000, 54000)
        else:
            dc, peak = rng.randint(-8000, 8000), rng.randint(6000, 20000)
        band_edges = (rng.randint(10, 40), rng.randint(180, 240))
        samples.append(interferogram(rng, peak, dc, rng.uniform(2, 20),
                                     centre=256 + rng.uniform(-3, 3), band=band_edges))
    a2 = [rng.randint(-3000, 3000) for _ in range(model.PIXELS)]
    if hot:
        a2 = [-32768, 32767, -32768, 0]
        samples[3] = rail_pattern()
    c = [rng.randint(0x7F00, 0x8400) for _ in range(model.PIXELS)]
    if wide_c:
        c[2] = 0xFFFF
    reserved = rng.getrandbits(64) & model.HEADER_RESERVED
    return model.tile_beats(band, sequence, a2, c, calibration(rng, extreme=extreme_calibration),
                            jittered_grid(rng), samples, reserved=reserved)


def tone_tile(band, sequence, tones):
    samples = []
    for bin_, amplitude, dc in tones:
        samples.append([clamp16(round(dc + amplitude * COS[(bin_ * (n - 256)) % model.POINTS]))
                        for n in range(model.POINTS)])
    unit = [[(0, 0, 0x7FFF, 0)] * model.BINS for _ in range(model.PIXELS)]
    grid = [k << 7 for k in range(model.POINTS)]
    return model.tile_beats(band, sequence, [0] * 4, [0x8000] * 4, unit, grid, samples)


# Cases

def workload_case():
    rng = random.Random(0x5A0001)
    beats = []
    for t in range(8):
        beats += realistic_tile(rng, band=t % 2, sequence=(0xFFFC + t) & 0xFFFF,
                                hot=(t == 6), wide_c=(t == 3), extreme_calibration=(t == 7))
    return beats, 37 | (400 << 16)


def malformed_case():
    rng = random.Random(0x5A0002)
    good_first = realistic_tile(rng, 0, 0x0100)

    bad_code = realistic_tile(rng, 1, 0x0101)
    bad_code[0] = ((bad_code[0][0] & ~0xFF) | 0x5B, False)

    # tlast one beat early, on beat 1153
    short = realistic_tile(rng, 0, 0x0102)[:model.TILE_BEATS - 1]
    short[-1] = (short[-1][0], True)

    # no tlast on beat 1154, tlast six beats later
    long = [(data, False) for data, _ in realistic_tile(rng, 1, 0x0103)]
    long += [(rng.getrandbits(64), n == 5) for n in range(6)]

    good_last = realistic_tile(rng, 1, 0x0104)
    return good_first + bad_code + short + long + good_last, 64 | (130 << 16)


def tone_case():
    first = tone_tile(0, 0x0010, [(19, 1000, 0), (56, 4000, 500), (93, 8000, -500), (136, 16000, 2000)])
    second = tone_tile(1, 0x0011, [(96, 2000, 0), (127, 6000, -3000), (160, 12000, 1000), (223, 24000, 0)])
    return first + second, 16 | (96 << 16)


CASE_BUILDERS = {"workload": workload_case, "malformed": malformed_case, "tone": tone_case}


# Output files

def write_hex(path, header, values, digits):
    lines = [header] + [f"{value:0{digits}x}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def generate(folder, taps):
    header = f"// Generated by model/gen_cases.py from the reference model (TAPS = {taps}). Do not edit."
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "twiddle.hex", header,
              [((im & 0xFFFF) << 16) | (re & 0xFFFF) for re, im in model.twiddles()], 8)

    summary = {}
    for name, builder in CASE_BUILDERS.items():
        beats, band_start = builder()
        events = Counter()
        output, parsed = model.run_stream(beats, band_start, taps, events)
        if parsed.trailing_beats:
            raise RuntimeError(f"{name}: stream ends inside a tile")
        for tile in parsed.tiles:
            if any(b < a for a, b in zip(tile.positions, tile.positions[1:])):
                raise RuntimeError(f"{name}: positions decrease")

        case = folder / name
        case.mkdir(exist_ok=True)
        write_hex(case / "tiles.hex", header, [(int(last) << 64) | data for data, last in beats], 17)
        write_hex(case / "expected.hex", header,
                  [(int(last) << 40) | (user << 32) | data for data, user, last in output], 11)
        write_hex(case / "config.hex", header, [band_start], 8)
        write_hex(case / "counts.hex", header, [len(beats), len(output), len(parsed.drops)], 8)
        summary[name] = (len(beats), len(output), parsed.drops, events)
    return summary


def compare(expected_folder, actual_folder):
    problems = []
    for path in sorted(expected_folder.rglob("*")):
        if path.is_dir():
            continue
        relative = path.relative_to(expected_folder)
        committed = actual_folder / relative
        if not committed.exists():
            problems.append(f"missing {relative}")
        elif committed.read_bytes() != path.read_bytes():
            problems.append(f"differs {relative}")
    for name in CASE_BUILDERS:
        for path in sorted((actual_folder / name).glob("*")):
            if not (expected_folder / name / path.name).exists():
                problems.append(f"unexpected {path.relative_to(actual_folder)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    parser.add_argument("--out", type=Path, default=CASES, help="cases folder (default tests/cases)")
    parser.add_argument("--taps", type=int, default=model.TAPS, help="resampler taps, 2 to 6")
    args = parser.parse_args()

    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            generate(Path(scratch), args.taps)
            problems = compare(Path(scratch), args.out)
        for problem in problems:
            print(f"gen_cases: {problem}", file=sys.stderr)
        if problems:
            print(f"gen_cases: FAIL, {len(problems)} file(s) in {args.out} do not match the model", file=sys.stderr)
            return 1
        print(f"gen_cases: PASS, {args.out} matches the model")
        return 0

    summary = generate(args.out, args.taps)
    for name, (beats, outputs, drops, events) in summary.items():
        counted = ", ".join(f"{key} {value}" for key, value in sorted(events.items()))
        print(f"{name}: {beats} tile beats, {outputs} spectrum beats, drops {drops or 'none'}; {counted}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
