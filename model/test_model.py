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


def test_registers():
    config = Config()
    check(config.gain_shift == 14, f"reset G is {config.gain_shift}")

    # check that the old target field of LOOP is ignored
    words = config.registers()
    check(words[1] == 14, f"LOOP reset word {words[1]:#x}")
    words[1] = 0xA5 | 0x3FF << 16
    decoded = Config.from_registers(words)
    check(decoded.gain_shift == 0x25, f"G from LOOP {words[1]:#x} is {decoded.gain_shift}")
    check(decoded.registers()[1] == 0x25, "LOOP keeps only G")


def test_slip():
    # Symbol 0 puts the peak at tap 16, the later symbols two taps away in sample time.
    for moved, kind, settled in ((18, "hold", 17), (14, "skip", 15)):
        block = np.zeros((6, TAPS, 4), dtype=np.int64)
        block[0, 16] = (100, 0, 0, 0)
        block[1:, moved] = (100, 0, 0, 0)
        block[:, TAPS - 1] = (0, 0, 3, 0)
        # The hold discards this sample, so it must reach neither the CIR nor the tracker.
        block[3, 0] = (120, 0, 50, 0) if kind == "hold" else (0, 0, 0, 0)
        core = Core(Config())
        result = core.run(Samples(block.reshape(-1, 4), 6 * TAPS - 1))
        peaks = [entry["peak"] for entry in result.symbols]

        # check decision after symbol 1, applied at symbol 3, none while pending
        check(result.slips == [(1, kind)], f"{kind} slips {result.slips}")
        check(peaks == [16, moved, moved] + [settled] * (len(peaks) - 3), f"{kind} peaks {peaks}")
        check({entry["target"] for entry in result.symbols} == {16}, f"{kind} target tap")
        check(int(core.cir[0, 16]) == 399, f"{kind} sum at tap 16")
        check(int(core.cir[0, moved]) == 2 * 399, f"{kind} sum at tap {moved}")
        check(int(core.cir[0, settled]) == 3 * 399, f"{kind} sum at tap {settled}")
        if kind == "hold":
            check(len(peaks) == 5, f"hold symbols {len(peaks)}")
            check(not np.any(core.cir[:, 0]), "discarded sample written to tap 0")
            check(int(core.cir[2, 1015]) == 3 * 12 and int(core.cir[2, 1014]) == 2 * 12,
                  f"hold chain B at taps 1014 and 1015: {core.cir[2, 1014]}, {core.cir[2, 1015]}")
        else:
            # Tap 0 gets nothing in the skip symbol, then the last block sample in each later one.
            check(len(peaks) == 6, f"skip symbols {len(peaks)}")
            check(int(core.cir[2, 0]) == 2 * 12, f"skip tap 0 sum {core.cir[2, 0]}")
            check(int(core.cir[2, 1015]) == 3 * 12, f"skip tap 1015 sum {core.cir[2, 1015]}")


def reference_accumulate(config, block):
    """Sample by sample, as the specification reads."""
    cir = {}
    # word and slip taken at the first sample of each symbol
    schedule = {0: (config.start_freq, 0), 1: (config.start_freq, 0)}
    words = []
    slips = []
    pending = None
    seen = []
    target = None
    last_tap = None
    last_peak = None
    log = []
    symbol = -1
    tap = TAPS - 1
    phase = 0
    for n, row in enumerate(block):
        # wrap after tap 1015, applying what was decided two symbols before
        if tap == TAPS - 1:
            symbol += 1
            word, slip = schedule[symbol]
            words.append(word)
            slips.append(slip)
            if pending == symbol:
                pending = None
            tap = None if slip == model.HOLD else 1 if slip == model.SKIP else 0
        elif tap is None:
            tap = 0
        else:
            tap += 1
        if n > 0:
            phase = (phase + words[symbol]) % (1 << 20)

        # drop a held sample after its NCO step
        if tap is None:
            continue

        # derotate, read, add, saturate, write
        c, s = model.cosine(phase >> 10), model.sine(phase >> 10)
        new = []
        for chain in (0, 2):
            i, q = int(row[chain]), int(row[chain + 1])
            new.append((i * c + q * s + 64) // 128)
            new.append((q * c - i * s + 64) // 128)
        old = [0, 0, 0, 0] if symbol == 0 else cir[tap]
        cir[tap] = [min(SUM_MAX, max(SUM_MIN, o + d)) for o, d in zip(old, new)]
        seen.append((tap, new[0], new[1]))
        if tap != TAPS - 1:
            continue

        # find the peak, the first of equal metrics
        peak = None
        for position, i, q in seen:
            if peak is None or abs(i) + abs(q) > peak[0]:
                peak = (abs(i) + abs(q), position, (i, q))
        if symbol == 0:
            target = peak[1]

        # take this symbol's sample at the last peak tap, zero if the tap got none
        follow = next(((i, q) for position, i, q in seen if position == last_tap), (0, 0))
        seen = []

        # decide frequency on the word in force during symbol k + 1
        if symbol == 0 or slips[symbol] != 0:
            cross = 0
        else:
            cross = last_peak[0] * follow[1] - last_peak[1] * follow[0]
        error = math.floor(Fraction(cross, 2 ** config.gain_shift) + Fraction(1, 2))
        following = schedule[symbol + 1][0]
        new_freq = min(model.FREQ_MAX, max(model.FREQ_MIN, following + error))
        last_tap, last_peak = peak[1], peak[2]

        # decide slip
        distance = (peak[1] - target) % TAPS
        distance = distance - TAPS if distance >= TAPS // 2 else distance
        request = model.HOLD if distance > 1 else model.SKIP if distance < -1 else 0
        if pending is not None:
            request = 0
        elif request:
            pending = symbol + 2
        schedule[symbol + 2] = (new_freq, request)
        log.append((peak[1], target, follow, cross, error, new_freq, request))
    return cir, log, words, slips


def moving_path(generator, start, rate, count):
    n = np.arange(count)
    position = start + rate * n / TAPS
    offset = (n - position + TAPS // 2) % TAPS - TAPS // 2
    amplitude = 90 * np.exp(-0.5 * (offset / 0.6) ** 2)
    signal = amplitude * np.exp(2j * np.pi * (40 / (1 << 20)) * n)
    noise = generator.normal(0, 3, size=(count, 4))
    columns = [signal.real, signal.imag, 0.8 * signal.imag, -0.8 * signal.real]
    return np.clip(np.rint(np.stack(columns, axis=1) + noise), -128, 127).astype(np.int64)


def designed_symbols(rows):
    """One symbol per entry, each a map of tap to sample, zero elsewhere."""
    block = np.zeros((len(rows), TAPS, 4), dtype=np.int64)
    for symbol, taps in enumerate(rows):
        for tap, values in taps.items():
            block[symbol, tap] = values
    return block.reshape(-1, 4)


def test_against_scalar_reference():
    generator = np.random.default_rng(11)
    count = 12 * TAPS + 300

    # Moving paths and a carrier offset exercise the slips, designed symbols the arithmetic.
    stimuli = [
        ("hold", Config(start_freq=-30, gain_shift=11), moving_path(generator, 20.0, 0.45, count)),
        ("skip", Config(start_freq=-30, gain_shift=11), moving_path(generator, 20.0, -0.45, count)),
        ("skip with p(k-1) = 0", Config(start_freq=25, gain_shift=11),
         moving_path(generator, 2.2, -0.3, count)),
        ("hold across tap 0", Config(start_freq=70, gain_shift=12),
         moving_path(generator, 1014.8, 0.45, count)),
        ("clamp high", Config(start_freq=model.FREQ_MAX - 5, gain_shift=0),
         moving_path(generator, 300.0, 0.0, count)),
        ("clamp low", Config(start_freq=model.FREQ_MIN + 5, gain_shift=0),
         moving_path(generator, 300.0, 0.0, count)),
        ("peak moves one tap", Config(),
         designed_symbols([{300: (100, 0, 50, 0), 301: (20, 0, 10, 0)},
                           {300: (60, 30, 30, 15), 301: (110, 0, 55, 0)},
                           {300: (0, 50, 0, 25), 301: (-90, 40, -45, 20)},
                           {300: (100, 0, 50, 0)}])),
        ("half up", Config(gain_shift=5),
         designed_symbols([{300: (3, 0, 3, 0)}, {300: (3, 1, 3, 1)},
                           {300: (3, 0, 3, 0)}, {300: (3, -1, 3, -1)}])),
    ]
    for kind, config, block in stimuli:
        # start from a stale CIR, which symbol 0 must overwrite
        core = Core(config)
        core.cir = generator.integers(SUM_MIN, SUM_MAX, size=core.cir.shape)
        result = core.run(Samples(block))
        cir, log, words, slips = reference_accumulate(config, block)
        model_log = [(entry["peak"], entry["target"], entry["follow"], entry["cross"], entry["error"],
                      entry["next_freq"], entry["slip"]) for entry in result.symbols]
        check(model_log == log, f"{kind}: decisions differ from the scalar reference")
        check([entry["freq"] for entry in result.symbols] == words[:len(log)],
              f"{kind}: words in force differ from the scalar reference")
        reference = np.array([cir[tap] for tap in range(TAPS)], dtype=np.int64).T
        check(np.array_equal(core.cir, reference), f"{kind}: CIR differs from the scalar reference")

        # check that the stimulus reaches the rule it is named for
        peaks = [entry[0] for entry in log]
        follows = [entry[2] for entry in log]
        crosses = [entry[3] for entry in log]
        errors = [entry[4] for entry in log]
        decided = [entry[5] for entry in log]
        check(all(cross == 0 for cross, slip in zip(crosses, slips) if slip), f"{kind}: X across a slip")
        if kind in ("hold", "skip"):
            check(any(crosses), f"{kind}: no frequency error")
            check({name for _, name in result.slips} == {kind}, f"{kind}: slips {result.slips}")
        if kind == "skip with p(k-1) = 0":
            blank = [k for k in range(1, len(log)) if slips[k] == model.SKIP and peaks[k - 1] == 0]
            check(log[0][1] >= 2 and blank, f"{kind}: no skip symbol after a peak at tap 0")
            check(all(follows[k] == (0, 0) and crosses[k] == 0 for k in blank),
                  f"{kind}: follow-up sample of tap 0 in a skip symbol must be zero")
            print(f"    {kind}: skip symbols with p(k-1) = 0: {blank}")
        if kind == "hold across tap 0":
            check(log[0][1] == TAPS - 1 and any(entry[6] == model.HOLD and entry[0] < 2 for entry in log),
                  f"{kind}: no hold across tap 0")
        if kind.startswith("clamp"):
            bound = model.FREQ_MAX if kind == "clamp high" else model.FREQ_MIN
            check(bound in decided, f"frequency never clamped at {bound}")
            check(errors == crosses, f"{kind}: E must equal X at G = 0")
        if kind == "peak moves one tap":
            # Tap 300 of symbols 1 and 2 gives 399 x 120, tap 301 gives 439 x 160.
            check(peaks == [300, 301, 301, 300], f"{kind}: peaks {peaks}")
            check(crosses[:3] == [0, 47880, 70240], f"{kind}: X {crosses[:3]}")
            check(errors[:3] == [0, 3, 4], f"{kind}: E {errors[:3]}")
        if kind == "half up":
            # X is 48 = 1.5 x 2^5 or its negative, which must round to 2 and -1.
            check(crosses == [0, 48, -48, -48], f"{kind}: X {crosses}")
            check(errors == [0, 2, -1, -1], f"{kind}: E {errors}")
            check(decided == [0, 2, 1, 0], f"{kind}: words {decided}")
        if not result.slips:
            check(not any(slips), f"{kind}: slips applied but none decided")
        print(f"    {kind}: R {log[0][1]}, slips {result.slips}, X {crosses[:6]}..., "
              f"frequency words {decided}")


def loop_words(gain_shift, carrier, tap=300, amplitude=100, symbols=64):
    """Words in force during each symbol for one path turning at the carrier word."""
    n = np.arange(symbols * TAPS)
    at = n % TAPS == tap
    turn = 2 * np.pi * carrier * n[at] / (1 << 20) + 0.7
    i = np.rint(amplitude * np.cos(turn)).astype(np.int64)
    q = np.rint(amplitude * np.sin(turn)).astype(np.int64)
    block = np.zeros((len(n), 4), dtype=np.int64)
    block[at] = np.stack([i, q, i, q], axis=1)
    result = Core(Config(start_freq=0, gain_shift=gain_shift)).run(Samples(block))
    check(not result.slips, f"loop: slips {result.slips}")
    return [entry["freq"] for entry in result.symbols] + [result.symbols[-1]["next_freq"]]


def check_convergence(gain_shift, sign, amplitude=100, settle=16):
    # A turn of 0.1 rad a symbol, against a start frequency of 0
    carrier = sign * 0.1 * (1 << 20) / (2 * math.pi * TAPS)
    magnitude = amplitude * 511 / 128
    gain = magnitude ** 2 * 2 * math.pi * TAPS / 2 ** (20 + gain_shift)
    band = 1 / (2 * gain)
    words = loop_words(gain_shift, carrier, amplitude=amplitude)
    residual = [abs(carrier - word) for word in words]
    print(f"    G {gain_shift}, g {gain:.3f}, band {band:.2f}, carrier word {carrier:.2f}, words {words}")

    # Rounding stops the loop within 1 / (2 g) of the carrier word, on either side of it.
    late = residual[settle:]
    check(max(late) <= band, f"loop at G {gain_shift}, carrier {carrier:.2f}: words "
                             f"{sorted(set(words[settle:]))} after symbol {settle} leave the band of {band:.2f}")

    # check that the residual falls and then never grows outside the band
    fallen = next((k for k, value in enumerate(residual) if value < residual[0] / 2), None)
    check(fallen is not None, f"loop at G {gain_shift}: residual never halved")
    if fallen is not None:
        growth = [k for k in range(fallen + 1, len(residual))
                  if residual[k] > max(residual[k - 1], band)]
        check(not growth, f"loop at G {gain_shift}: residual grows at symbols {growth[:4]}, "
                          f"to {max([residual[k] for k in growth], default=0):.1f}")


def test_loop_convergence():
    for sign in (1, -1):
        check_convergence(12, sign)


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


def test_clip_flags():
    # one component at a rail sets its own chain alone
    for column in range(4):
        for rail in (-128, 127):
            block = np.full((40, 4), 5, dtype=np.int64)
            block[17, column] = rail
            result = Core(Config()).run(Samples(block))
            wanted = 1 << (column // 2)
            check(result.status_clip == wanted, f"rail {rail} in column {column}: flags {result.status_clip:02b}")

    # one step inside the rails clips nothing
    block = np.array([(-127, 126, 126, -127)] * 30, dtype=np.int64)
    check(Core(Config()).run(Samples(block)).status_clip == 0, "values -127 and +126 clip")

    # the first and the last sample sent count, a stored sample past the count does not
    block = np.zeros((TAPS, 4), dtype=np.int64)
    block[0, 0] = -128
    block[TAPS - 1, 3] = 127
    check(Core(Config()).run(Samples(block)).status_clip == 3, "first and last samples")
    check(Core(Config()).run(Samples(block[:TAPS - 1])).status_clip == 1, "last sample dropped")
    short = block.copy()
    short[0, 0] = 0
    check(Core(Config()).run(Samples(short[:500])).status_clip == 0, "short preamble off the rails")

    # a repeated block clips on every pass, and the result word keeps its format
    result = Core(Config()).run(Samples(block, 3 * TAPS))
    check(result.clipped_a and result.clipped_b, "repeated block")
    check(result.word >> 61 == 0 and not result.saturated, "result word with clipping")


def test_clip_since():
    def clipped_block(chain):
        block = np.full((40, 4), 5, dtype=np.int64)
        if chain is not None:
            block[7, 2 * chain + 1] = -128
        return Samples(block)

    # set per chain, kept through a result without clipping
    core = Core(Config())
    result = core.run(clipped_block(0))
    check(result.status_since == 1 and result.status_clip == 1, f"chain A clipped: {result.status_since:02b}")
    result = core.run(clipped_block(None))
    check(result.status_since == 1 and result.status_clip == 0, f"kept through a result: {result.status_since:02b}")
    check(core.status_clip_word() == 0x40, f"STATUS fields {core.status_clip_word():08x}")
    result = core.run(clipped_block(1))
    check(result.status_since == 3 and result.status_clip == 2, f"chain B added: {result.status_since:02b}")

    # only setting the enable clears them
    core.set_enable(True)
    check(core.status_clip_word() == 0x400000C0, "enable written again while set")
    core.set_enable(False)
    check(core.status_clip_word() == 0x400000C0, "enable cleared")
    core.set_enable(True)
    check(core.status_clip_word() == 0x40000000, f"enable set: {core.status_clip_word():08x}")

    # a fabric reset and an abort keep them, a core reset clears both fields
    core.run(clipped_block(1))
    core.fabric_reset()
    check(core.status_clip_word() == 0x40000080 and not core.enabled, "fabric reset")
    core.set_enable(True)
    core.run(clipped_block(0))
    core.abort()
    check(core.status_clip_word() == 0x20000040, "abort")
    try:
        core.run(clipped_block(1))
        check(False, "preamble accepted with the enable clear")
    except ValueError:
        pass
    core.core_reset()
    check(core.status_clip_word() == 0 and core.sequence == 0, "core reset")

    # steps as a case gives them
    preambles = [clipped_block(1), clipped_block(None)]
    steps = [model.STEP_PREAMBLE, model.STEP_ENABLE_CLEAR, model.STEP_DROPPED, model.STEP_ENABLE_SET,
             model.STEP_HELD, model.STEP_CORE_RESET]
    _, results, words = model.run_preambles(Config(), preambles, steps)
    check(words == [0x40000080, 0x40000080, 0x40000080, 0x40000000, 0, 0], f"steps give {words}")
    check([result.sequence for result in results] == [0, 1], "sequence numbers of the steps")


TESTS = [test_sine_table, test_derotation, test_angle_map, test_registers, test_cordic, test_search,
         test_slip, test_against_scalar_reference, test_loop_convergence, test_saturation,
         test_clip_flags, test_clip_since]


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
