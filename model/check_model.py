"""Self-check of the PSYNC reference model against properties of the specification."""

import argparse
import ast
import math
import os
import sys
import traceback
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import psync_model as model
import gen_cases

CHECKS = []

# Listed misses run every time and print their failure, but do not fail the run.
KNOWN_MISSES = set()


def check(function):
    CHECKS.append(function)
    return function


def zero_symbol():
    return np.zeros(model.BINS, dtype=np.int64), np.zeros(model.BINS, dtype=np.int64)


def clean_symbol(structure, offset):
    rng = np.random.default_rng(7)
    values = gen_cases.spectrum(structure, offset, 0.0, rng)
    return gen_cases.to_integer(values)


def angle_error(theta, x, y):
    reference = math.atan2(y, x) * 65536 / (2 * math.pi)
    return abs((theta - reference + 32768) % 65536 - 32768)


def random_vectors(count, radius, seed):
    rng = np.random.default_rng(seed)
    angles = rng.uniform(-math.pi, math.pi, count)
    radii = rng.uniform(radius, 2 ** 23 - 1, count)
    return [(int(round(r * math.cos(a))), int(round(r * math.sin(a)))) for r, a in zip(radii, angles)]


# products and store

@check
def dc_product_index():
    for dx in (3, 8, 32):
        i_part, q_part = zero_symbol()
        i_part[model.BINS // 2] = 500
        i_part[model.BINS // 2 + dx] = 500
        d_i, d_q = model.products(i_part, q_part, dx, 12)
        assert np.flatnonzero(d_i).tolist() == [14336], f"Dx {dx}: {np.flatnonzero(d_i).tolist()}"
        assert not d_q.any()
        words = model.store_words(d_i, d_q)
        assert [w for w, word in enumerate(words) if word] == [3584]
        assert words[3584] == 61
        assert (3584 // 512, 3584 % 512) == (7, 0)


@check
def product_rounding():
    cases = {(6143, 12): 1, (6144, 12): 2, (-6144, 12): -1, (-6145, 12): -2,
             (-200, 0): -127, (127, 0): 127, (-127, 0): -127, (1, 1): 1, (-1, 1): 0}
    for (product, shift), expected in cases.items():
        got = int(model.quantize(np.array([product]), shift)[0])
        assert got == expected, f"p {product} S {shift}: {got}, expected {expected}"


@check
def product_saturation():
    full = 2 * 2047 * 2047
    for shift in range(16):
        values = model.quantize(np.array([full, -full, full >> 1, -(full >> 1)]), shift)
        assert values.max() <= 127 and values.min() >= -127, f"S {shift}: {values}"
    assert model.quantize(np.array([full, -full]), 15).tolist() == [127, -127]
    rng = np.random.default_rng(4)
    i_part = rng.choice([-2048, 2047], model.BINS)
    q_part = rng.choice([-2048, 2047], model.BINS)
    for shift in (0, 8, 15):
        d_i, d_q = model.products(i_part, q_part, 3, shift)
        both = np.concatenate([d_i, d_q])
        assert both.min() == -127 and both.max() == 127, f"S {shift}: {both.min()} {both.max()}"


@check
def beat_round_trip():
    rng = np.random.default_rng(3)
    i_part = rng.integers(-2048, 2048, model.BINS)
    q_part = rng.integers(-2048, 2048, model.BINS)
    i_part[:4] = [-2048, 2047, -1, 0]
    beats = model.beats_from_bins(i_part, q_part)
    assert beats[0] & 0xFFF == 0x800 and (beats[0] >> 24) & 0xFFF == 0x7FF
    back_i, back_q = model.bins_from_beats(beats)
    assert np.array_equal(back_i, i_part) and np.array_equal(back_q, q_part)


# correlation

def pass_window(structure, base, lanes):
    first_index = 14336 - (structure.noc - 1) // 2
    last_index = first_index + (structure.pairs - 1) * structure.dx
    return (first_index + base) // 4, (last_index + base + lanes - 1) // 4


@check
def clean_symbol_peak():
    pilot = gen_cases.PILOT_AMPLITUDE ** 2
    for structure, shift, offset, expected in (
            (gen_cases.STRUCTURE_A, 12, -96, 9216 * 88),
            (gen_cases.STRUCTURE_A, 12, 95, 9216 * 88),
            (gen_cases.STRUCTURE_A, 12, 0, 9216 * 88),
            (gen_cases.STRUCTURE_B, 11, 17, 3312 * 127)):
        assert pilot == 360000
        settings = model.Settings(shift=shift, timing_gain=1024)
        result = model.run_frame(*clean_symbol(structure, offset), structure, settings)
        assert result.o_star == offset, f"o* {result.o_star}, expected {offset}"
        assert (result.peak_i, result.peak_q) == (expected, 0), f"C {result.peak_i} {result.peak_q}"
        assert result.theta == 0 and result.res_timing == 0 and result.lock


@check
def pass_windows_match_correlation():
    rng = np.random.default_rng(5)
    d_i = rng.integers(-127, 128, model.STORE_SIZE)
    d_q = rng.integers(-127, 128, model.STORE_SIZE)
    for structure in (gen_cases.STRUCTURE_A, gen_cases.STRUCTURE_B):
        pattern = np.zeros(model.STORE_SIZE, dtype=np.int64)
        s_m = 14336 - (structure.noc - 1) // 2 + np.arange(structure.pairs) * structure.dx
        pattern[s_m] = structure.pair_signs
        c_i, c_q = model.correlate(d_i, d_q, structure, range(-96, 96))
        for lanes in (24, 32, 48):
            for p in range(192 // lanes):
                base = -96 + p * lanes
                first, last = pass_window(structure, base, lanes)
                window = np.arange(4 * first, 4 * last + 4)
                for lane in range(lanes):
                    weights = pattern[window - (base + lane)]
                    n = base + lane + 96
                    assert (weights @ d_i[window], weights @ d_q[window]) == (c_i[n], c_q[n])


@check
def pass_read_cycles():
    counts = []
    for p in range(6):
        first, last = pass_window(gen_cases.STRUCTURE_A, -96 + 32 * p, 32)
        counts.append(last - first + 1)
    assert sum(counts) == 41520, f"{sum(counts)} read cycles, passes of {sorted(set(counts))} words"


@check
def lowest_offset_wins_a_tie():
    offsets = list(range(-96, 96))
    magnitudes = [5] * 192
    magnitudes[10] = magnitudes[150] = magnitudes[151] = 900
    assert model.pick_peak(offsets, magnitudes) == (-86, 900)
    magnitudes[150] = 901
    assert model.pick_peak(offsets, magnitudes) == (54, 901)


@check
def lock_threshold():
    structure = gen_cases.STRUCTURE_A
    symbol = clean_symbol(structure, 0)
    peak = 9216 * 88
    assert model.run_frame(*symbol, structure, model.Settings(threshold=peak)).lock
    assert not model.run_frame(*symbol, structure, model.Settings(threshold=peak + 1)).lock


# phase and timing

@check
def cordic_table():
    exact = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)]
    assert list(model.ANGLES) == exact, f"{list(model.ANGLES)} != {exact}"


@check
def cordic_within_table_bound():
    # The table's rounding errors and the last residual angle add up to 3.68 LSB.
    exact = [math.atan(2.0 ** -i) * 65536 / (2 * math.pi) for i in range(16)]
    bound = sum(abs(a - e) for a, e in zip(model.ANGLES, exact)) + exact[15]
    assert bound < 3.7, f"table bound {bound:.2f} LSB"
    vectors = random_vectors(4000, 2 ** 15, 11) + [(2 ** 23 - 1, 0), (0, 2 ** 23 - 1),
                                                   (-(2 ** 23), 0), (0, -(2 ** 23)),
                                                   (-(2 ** 23), -(2 ** 23)), (-(2 ** 23), 1)]
    worst = max(angle_error(model.cordic(x, y), x, y) for x, y in vectors)
    assert worst <= 3.7, f"worst {worst:.2f} LSB"


@check
def cordic_quadrants():
    big = 1 << 22
    for (x, y), expected in {(big, 0): 0, (0, big): 16384, (-big, 0): -32768,
                             (0, -big): -16384, (big, big): 8192, (-big, -big): -24576}.items():
        theta = model.cordic(x, y)
        assert abs(theta - expected) <= 3, f"({x}, {y}): {theta}, expected {expected}"


@check
def timing_scaling():
    assert gen_cases.GAIN_A == 2731 and round(8192 / 32) == 256
    assert model.fine_timing(32767, 4095) == 32759
    assert model.fine_timing(-32768, 4095) == -32760
    assert model.fine_timing(-1, 1) == -1 and model.fine_timing(1, 4095) == 0
    assert model.fine_timing(19, 2731) == 12


# loop filter

@check
def loop_step_by_hand():
    settings = model.Settings(integral_f=True, integral_t=True)
    state = model.loop_update(model.LoopState(), 83, 25, settings)
    assert (state.a_f, state.y_f, state.a_t, state.y_t) == (1328, 11952, 1, 13)
    state = model.loop_update(state, -3, -5, model.Settings())
    assert (state.a_f, state.y_f, state.a_t, state.y_t) == (1328, 11952 - 384 + 1328, 1, 13 - 3 + 1)


@check
def loop_saturation():
    settings = model.Settings(kp_f=0, ki_f=0, kp_t=0, ki_t=0, integral_f=True, integral_t=True)
    high = model.LoopState()
    low = model.LoopState()
    for _ in range(400):
        high = model.loop_update(high, 95, 32759, settings)
        low = model.loop_update(low, -96, -32768, settings)
    assert (high.a_f, high.y_f, high.a_t, high.y_t) == (8388607,) * 4, high
    assert (low.a_f, low.y_f, low.a_t, low.y_t) == (-8388608,) * 4, low
    back = model.loop_update(high, -96, 0, settings)
    assert back.a_f == 8388607 - 24576 and back.y_f == 8388607


@check
def revision_b0():
    structure = gen_cases.STRUCTURE_A
    symbol = clean_symbol(structure, 6)
    settings = model.Settings(threshold=1 << 24)
    a0 = model.run_frame(*symbol, structure, settings)
    b0 = model.run_frame(*symbol, structure, settings, revision="b0")
    assert a0.peak_i - b0.peak_i == 88 and not b0.lock
    assert a0.loop != model.LoopState() and b0.loop == model.LoopState()


@check
def revision_b0_store():
    # B0 clears bits [15:0] of store word 3,584 and no other bit, at every Dx
    rng = np.random.default_rng(11)
    i_part = rng.integers(-2047, 2048, model.BINS)
    q_part = rng.integers(-2047, 2048, model.BINS)
    for dx in (3, 8, 32):
        structure = gen_cases.make_structure(0x40 + dx, dx, 60 * dx + 1, 0x2C3D4E)
        a0 = model.run_frame(i_part, q_part, structure, model.Settings())
        b0 = model.run_frame(i_part, q_part, structure, model.Settings(), revision="b0")
        a0_words = model.store_words(a0.d_i, a0.d_q)
        b0_words = model.store_words(b0.d_i, b0.d_q)
        changed = [w for w, (x, y) in enumerate(zip(a0_words, b0_words)) if x != y]
        assert changed == [3584], (dx, changed)
        assert a0_words[3584] & 0xFFFF and b0_words[3584] == a0_words[3584] & ~0xFFFF, dx


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--break", dest="breaks", action="append", default=[], metavar="NAME=VALUE",
                        help="replace a model constant, to see the checks fail")
    args = parser.parse_args()
    for item in args.breaks:
        name, value = item.split("=", 1)
        if not hasattr(model, name):
            raise SystemExit(f"no model constant {name}")
        setattr(model, name, ast.literal_eval(value))
        print(f"model.{name} set to {getattr(model, name)}")

    failures = 0
    for function in CHECKS:
        name = function.__name__
        try:
            function()
            if name in KNOWN_MISSES:
                print(f"PASS {name} (listed as a miss; remove it from the list)")
                failures += 1
            else:
                print(f"PASS {name}")
        except Exception as error:
            message = str(error) or traceback.format_exc(limit=1).strip().splitlines()[-1]
            if isinstance(error, AssertionError) and name in KNOWN_MISSES:
                print(f"MISS {name}: {message}")
            else:
                print(f"FAIL {name}: {type(error).__name__} {message}")
                failures += 1
    print(f"{len(CHECKS)} checks, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
