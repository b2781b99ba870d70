# Marlstone-PDOA model self-test

import math
import random
import sys
from fractions import Fraction

import numpy as np

import pdoa_model as model
from pdoa_model import TAPS, SUM_MAX, SUM_MIN, Config, Core, Samples

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"    FAIL {message}")


def test_sine_table():
    table = [model.sine(k) for k in range(1024)]
    check(model.QUARTER[0] == 0 and model.QUARTER[256] == 511, "Q(0) = 0 and Q(256) = 511")
    known = {1: 3, 64: 196, 128: 361, 192: 472, 255: 511}
    for m, value in known.items():
        check(model.QUARTER[m] == value, f"Q({m}) = {model.QUARTER[m]}, expected {value}")

    # compare the quarter wave with exact half-away rounding
    for m in range(257):
        value = Fraction(511 * math.sin(2 * math.pi * m / 1024))
        check(model.QUARTER[m] == math.floor(value + Fraction(1, 2)), f"Q({m}) rounding")

    # check the quadrant symmetries
    for k in range(1024):
        check(table[k] == -table[(k + 512) % 1024], f"sin({k}) odd about half a turn")
        check(table[k] == table[(512 - k) % 1024], f"sin({k}) mirror about a quarter turn")
        check(model.cosine(k) == table[(k + 256) % 1024], f"cos({k})")
    check(np.array_equal(model.SINE, table), "numpy sine table")


def test_derotation():
    # check that exact halves round up
    cases = [
        ((64, 0, 0), (256, 0)),
        ((-64, 0, 0), (-255, 0)),
        ((0, 64, 0), (0, 256)),
        ((0, -64, 0), (0, -255)),
        ((64, 0, 512), (-255, 0)),
    ]
    for (i, q, k), expected in cases:
        result = tuple(int(v) for v in model.derotate(np.int64(i), np.int64(q), k))
        check(result == expected, f"derotate({i}, {q}, k={k}) = {result}, expected {expected}")

    # compare all samples at many phases with float rounding
    values = np.arange(-128, 128, dtype=np.int64)
    i, q = (grid.ravel() for grid in np.meshgrid(values, values))
    largest = 0
    for k in range(0, 1024, 7):
        rotated_i, rotated_q = model.derotate(i, q, k)
        c, s = int(model.COSINE[k]), int(model.SINE[k])
        exact_i = np.floor((i * c + q * s) / 128 + 0.5).astype(np.int64)
        exact_q = np.floor((q * c - i * s) / 128 + 0.5).astype(np.int64)
        check(np.array_equal(rotated_i, exact_i) and np.array_equal(rotated_q, exact_q),
              f"derotation rounding at k={k}")
        largest = max(largest, int(np.abs(rotated_i).max()), int(np.abs(rotated_q).max()))
    check(largest <= 723, f"derotated magnitude {largest} exceeds 723")


def test_saturation():
    # check the adder bounds
    for value, expected, flagged in ((SUM_MAX, SUM_MAX, False), (SUM_MAX + 1, SUM_MAX, True),
                                     (SUM_MIN, SUM_MIN, False), (SUM_MIN - 1, SUM_MIN, True),
                                     (SUM_MAX + 723, SUM_MAX, True), (SUM_MIN - 723, SUM_MIN, True)):
        total, saturated = model.saturate(np.array([0, value], dtype=np.int64))
        check(int(total[1]) == expected and saturated == flagged, f"saturate({value})")

    # Taps 17 and 25 sit at one eighth of a turn, so corner samples add -722 and +716 to I.
    block = np.zeros((TAPS, 4), dtype=np.int64)
    block[17] = (-128, -128, 127, -128)
    block[25] = (127, 127, 0, 0)

    # stop just short of the bound
    core = Core(Config(start_freq=1 << 17))
    result = core.run(Samples(block, 11618 * TAPS))
    check(not result.saturated, "flag set before saturation")
    check(int(core.cir[0, 17]) == -722 * 11618, "sum before saturation")
    check(int(core.cir[0, 25]) == 716 * 11618, "positive sum before saturation")

    # run past both bounds
    core = Core(Config(start_freq=1 << 17))
    result = core.run(Samples(block, 11720 * TAPS))
    check(result.saturated, "saturation flag")
    check(int(core.cir[0, 17]) == SUM_MIN, f"chain A I at tap 17 is {core.cir[0, 17]}")
    check(int(core.cir[3, 17]) == SUM_MIN, f"chain B Q at tap 17 is {core.cir[3, 17]}")
    check(int(core.cir[0, 25]) == SUM_MAX, f"chain A I at tap 25 is {core.cir[0, 25]}")
    check(int(core.cir[1, 17]) == 0, "chain A Q at tap 17")
    check(np.all(core.cir <= SUM_MAX) and np.all(core.cir >= SUM_MIN), "CIR out of range")


def test_cordic():
    # check the axes
    magnitudes = [1 << 16, 1 << 20, SUM_MAX, 5_000_000]
    for magnitude in magnitudes:
        for (i, q), expected in (((magnitude, 0), 0), ((0, magnitude), 16384),
                                 ((-magnitude, 0), 32768), ((0, -magnitude), 49152)):
            phase = model.cordic_phase(i, q)
            check(phase == expected, f"CORDIC({i}, {q}) = {phase}, expected {expected}")

    # compare random vectors and corners with atan2
    generator = random.Random(7)
    vectors = [(SUM_MIN, SUM_MIN), (SUM_MAX, SUM_MIN), (SUM_MIN, SUM_MAX), (SUM_MAX, SUM_MAX)]
    for _ in range(3000):
        magnitude = generator.uniform(1 << 14, SUM_MAX)
        angle = generator.uniform(0, 2 * math.pi)
        vectors.append((int(magnitude * math.cos(angle)), int(magnitude * math.sin(angle))))
    worst = 0.0
    for i, q in vectors:
        reference = math.atan2(q, i) / (2 * math.pi) * 65536
        error = (model.cordic_phase(i, q) - reference + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    check(worst <= 4, f"CORDIC error {worst:.2f} LSB")
    print(f"    CORDIC worst error {worst:.2f} LSB over {len(vectors)} vectors")


def test_angle_map():
    config = Config()
    words = config.registers()
    decoded = Config.from_registers(words)
    check(decoded.angle_bases == config.angle_bases, "angle bases through registers")
    check(decoded.angle_slopes == config.angle_slopes, "angle slopes through registers")
    for pdoa in range(65536):
        angle = model.angle_map(pdoa, decoded.angle_bases, decoded.angle_slopes)
        if angle != model.signed(pdoa, 16):
            check(False, f"reset table maps {pdoa} to {angle}")
            break

    # check clamping and the floor of negative slopes
    bases = [0] * 16
    slopes = [0] * 16
    bases[3], slopes[3] = 32000, 32767
    bases[12], slopes[12] = -32768, -1
    bases[5], slopes[5] = 100, -1
    check(model.angle_map(3 * 4096 + 4095, bases, slopes) == 32767, "clamp high")
    check(model.angle_map(12 * 4096 + 1, bases, slopes) == -32768, "clamp low")
    check(model.angle_map(5 * 4096 + 1, bases, slopes) == 99, "negative slope floor")


def test_slip():
    config = Config()
    for tap, kind, moved in ((18, "hold", 17), (14, "skip", 15)):
        block = np.zeros((TAPS, 4), dtype=np.int64)
        block[tap] = (100, 0, 0, 0)
        block[TAPS - 1] = (0, 0, 3, 0)
        core = Core(config)
        result = core.run(Samples(block, 6 * TAPS - 1))
        peaks = [entry["peak"] for entry in result.symbols]

        # check decision after symbol 0, applied at symbol 2, none while pending
        check(result.slips == [(0, kind)], f"{kind} slips {result.slips}")
        check(peaks == [tap, tap] + [moved] * (len(peaks) - 2), f"{kind} peaks {peaks}")
        check(int(core.cir[0, tap]) == 2 * 399, f"{kind} sum at tap {tap}")
        check(int(core.cir[0, moved]) == 4 * 399, f"{kind} sum at tap {moved}")
        if kind == "skip":
            # Tap 0 gets nothing in the skip symbol, then the last block sample in each later one.
            check(int(core.cir[2, 0]) == 3 * 12, f"skip tap 0 sum {core.cir[2, 0]}")


def reference_accumulate(config, block):
    """Sample by sample, as the specification reads."""
    cir = {}
    tap = 0
    symbol = 0
    freq = config.start_freq
    phase = 0
    decisions = []
    pending_slip = 0
    peak = None
    hold_next = False
    log = []
    for n, row in enumerate(block):
        if n > 0:
            # wrap after tap 1015
            if tap == TAPS - 1 and not hold_next:
                symbol += 1
                peak = None
                slip = 0
                if symbol >= 2:
                    freq, slip = decisions[symbol - 2]
                if slip == model.HOLD:
                    hold_next = True
                    tap = None
                else:
                    tap = 1 if slip == model.SKIP else 0
            elif hold_next:
                hold_next = False
                tap = 0
            else:
                tap += 1
            phase = (phase + freq) % (1 << 20)

        if tap is None:
            continue
        c, s = model.cosine(phase >> 10), model.sine(phase >> 10)
        new = []
        for chain in (0, 2):
            i, q = int(row[chain]), int(row[chain + 1])
            new.append((i * c + q * s + 64) // 128)
            new.append((q * c - i * s + 64) // 128)
        old = [0, 0, 0, 0] if symbol == 0 else cir[tap]
        cir[tap] = [min(SUM_MAX, max(SUM_MIN, o + d)) for o, d in zip(old, new)]
        metric = abs(new[0]) + abs(new[1])
        if peak is None or metric > peak[0]:
            peak = (metric, tap, new[0], new[1], old[0], old[1])

        # decide after tap 1015
        if tap == TAPS - 1:
            _, best, si, sq, ai, aq = peak
            error = (ai * sq - aq * si) >> config.gain_shift
            new_freq = min(model.FREQ_MAX, max(model.FREQ_MIN, freq + error))
            distance = (best - config.target_tap) % TAPS
            distance = distance - TAPS if distance >= TAPS // 2 else distance
            request = model.HOLD if distance > 1 else model.SKIP if distance < -1 else 0
            if pending_slip:
                request = 0
            pending_slip = request
            decisions.append((new_freq, request))
            log.append((best, new_freq, request))
    return cir, log


def test_against_scalar_reference():
    # A moving path, a carrier offset and a low gain shift exercise every decision.
    generator = np.random.default_rng(11)
    count = 9 * TAPS + 300
    n = np.arange(count)
    stimuli = ((0.45, "hold", -30, 9), (-0.45, "skip", -30, 9),
               (0.0, "clamp", model.FREQ_MAX - 5, 0), (0.0, "clamp", model.FREQ_MIN + 5, 0))
    for rate, kind, start_freq, gain_shift in stimuli:
        position = 20 + rate * n / TAPS
        offset = (n % TAPS) - position
        amplitude = 90 * np.exp(-0.5 * (offset / 0.6) ** 2)
        signal = amplitude * np.exp(2j * np.pi * (40 / (1 << 20)) * n)
        noise = generator.normal(0, 3, size=(count, 4))
        columns = [signal.real, signal.imag, 0.8 * signal.imag, -0.8 * signal.real]
        block = np.clip(np.rint(np.stack(columns, axis=1) + noise), -128, 127).astype(np.int64)
        config = Config(start_freq=start_freq, gain_shift=gain_shift, target_tap=20)

        # stale CIR from an earlier preamble must be overwritten
        core = Core(config)
        core.cir = generator.integers(SUM_MIN, SUM_MAX, size=core.cir.shape)
        result = core.run(Samples(block))
        cir, log = reference_accumulate(config, block)
        model_log = [(entry["peak"], entry["next_freq"], entry["slip"])
                     for entry in result.symbols]
        check(model_log == log, f"{kind}: decisions differ from the scalar reference")
        reference = np.array([cir[tap] for tap in range(TAPS)], dtype=np.int64).T
        check(np.array_equal(core.cir, reference), f"{kind}: CIR differs from the scalar reference")
        if kind == "clamp":
            words = {entry[1] for entry in log}
            bound = model.FREQ_MAX if start_freq > 0 else model.FREQ_MIN
            check(bound in words, f"frequency never clamped at {bound}")
        else:
            check({name for _, name in result.slips} == {kind}, f"slips {result.slips}")
        print(f"    slips {result.slips}, frequency words {[entry[1] for entry in log]}")


def test_search():
    # check that taps at the threshold and before the window do not count
    core = Core(Config(window_start=512, window_size=6, threshold_factor=64))
    top = np.zeros((4, TAPS), dtype=np.int64)
    top[:, 512:576] = 2
    top[0, 16] = 100
    top[0, 968], top[1, 968] = 6, 6
    top[:, 969] = 4
    core.cir = top << 8
    result = model.Result(sequence=0, samples=TAPS)
    core.search(result)
    check(result.noise_floor == 16 and result.threshold == 64, "noise floor and threshold")
    check(result.peak_tap == 16 and result.lead_tap == 16, f"lead {result.lead_tap}")
    core.cir[0, 969] = 5 << 8
    core.search(result)
    check(result.lead_tap == 969, f"lead at j_peak - 63 is {result.lead_tap}")


TESTS = [test_sine_table, test_derotation, test_angle_map, test_cordic, test_search,
         test_slip, test_against_scalar_reference, test_saturation]


def main():
    for test in TESTS:
        print(f"  {test.__name__}", flush=True)
        test()
    if failures:
        print(f"FAIL: {len(failures)} checks failed")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
