# Marlstone-PDOA test vector generator

import argparse
import os
import sys

import numpy as np

from pdoa_model import (TAPS, HALF_TAPS, SUM_MAX, SUM_MIN, CORDIC_ANGLES, SLIP_NAMES, STEP_CORE_RESET,
                        STEP_ENABLE_CLEAR, STEP_ENABLE_SET, STEP_ABORTED, STEP_DROPPED, STEP_FABRIC_RESET,
                        STEP_HELD, STEP_NAMES, STEP_PREAMBLE, Config, Core, Samples, check_case, cordic_phase,
                        derotate, run_preambles, summary_lines)

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
PULSE_WIDTH = 0.6
TWO_PI_J = 2j * np.pi


# Channel synthesis

def random_paths(rng, peak_tap, peak_amplitude, lead=(3.0, 9.0), later=4):
    peak_delay = peak_tap + rng.uniform(-0.3, 0.3)
    first_delay = peak_delay - rng.uniform(*lead)
    paths = [
        (first_delay, peak_amplitude * rng.uniform(0.3, 0.55), rng.uniform()),
        (peak_delay, peak_amplitude, rng.uniform()),
    ]
    delay = peak_delay
    for _ in range(later):
        delay += rng.uniform(3.0, 15.0)
        paths.append((delay, peak_amplitude * rng.uniform(0.1, 0.5), rng.uniform()))
    return paths


def synthesize(rng, count, paths, pdoa, carrier=0.0, noise=0.0, drift=None,
               chain_b_gain=0.9, spread=0.08):
    n = np.arange(count)
    position = n - drift(n) if drift is not None else n.astype(float)
    chain_a = np.zeros(count, dtype=complex)
    chain_b = np.zeros(count, dtype=complex)

    # sum the paths, chain B offset by the PDoA
    for number, (delay, amplitude, phase) in enumerate(paths):
        offset = (position - delay + HALF_TAPS) % TAPS - HALF_TAPS
        shape = amplitude * np.exp(-0.5 * (offset / PULSE_WIDTH) ** 2)
        chain_a += shape * np.exp(TWO_PI_J * phase)
        # Later paths reach the two antennas by slightly different routes.
        deviation = 0.0 if number == 0 else rng.uniform(-spread, spread)
        chain_b += chain_b_gain * shape * np.exp(TWO_PI_J * (phase + pdoa + deviation))

    # rotate by the carrier offset, add noise
    rotation = np.exp(TWO_PI_J * (carrier * n + rng.uniform()))
    chain_a *= rotation
    chain_b *= rotation
    if noise:
        chain_a += noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
        chain_b += noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    return quantize(chain_a, chain_b)


def quantize(chain_a, chain_b):
    columns = [chain_a.real, chain_a.imag, chain_b.real, chain_b.imag]
    block = np.stack([np.clip(np.rint(column), -128, 127) for column in columns], axis=1)
    return block.astype(np.int64)


def designed_block(taps, baseline=None, noise_taps=()):
    """Block of one symbol, zero except the listed taps, for F = 0."""
    block = np.zeros((TAPS, 4), dtype=np.int64)
    for tap in noise_taps:
        block[tap] = baseline
    for tap, values in taps.items():
        block[tap] = values
    return block


# Designed values at phase 0 (start frequency 0, cosine 511, sine 0)

def derotated(value):
    return (value * 511 + 64) >> 7


def sample_for_level(level, symbols):
    """Sample whose sum over the symbols has bits 23:8 equal to level."""
    for value in range(-128, 128):
        if (symbols * derotated(value)) >> 8 == level:
            return value
    raise SystemExit(f"no sample gives level {level} over {symbols} symbols")


def samples_for_sum(total, symbols, limit=126):
    """Samples, one a symbol, whose derotated values add up to total."""
    pairs = {}
    for first in range(-limit, limit + 1):
        for second in range(-limit, limit + 1):
            pairs.setdefault(derotated(first) + derotated(second), (first, second))
    base = round(total / symbols * 128 / 511)
    for step in range(0, 2 * limit):
        for value in (base + step, base - step):
            if abs(value) > limit:
                continue
            rest = total - (symbols - 2) * derotated(value)
            if rest in pairs:
                return [value] * (symbols - 2) + list(pairs[rest])
    raise SystemExit(f"no samples give a sum of {total} over {symbols} symbols")


def levels_for_power(power, symbols, chain_a_limit):
    """Four levels (A I, A Q, B I, B Q) whose squares add up to power, chain A small."""
    low, high = sample_for_level_range(symbols)
    largest = max(-low, high)
    chain_a_limit = min(chain_a_limit, high)

    def signed_level(magnitude):
        return magnitude if magnitude <= high else -magnitude

    for a_i in range(0, chain_a_limit + 1):
        for a_q in range(0, a_i + 1):
            rest = power - a_i * a_i - a_q * a_q
            for b_i in range(largest, -1, -1):
                b_q_square = rest - b_i * b_i
                if b_q_square < 0:
                    continue
                b_q = int(round(b_q_square ** 0.5))
                if b_q * b_q == b_q_square and b_q <= b_i:
                    return tuple(signed_level(level) for level in (a_i, a_q, b_i, b_q))
    raise SystemExit(f"no levels give a power of {power}")


def sample_for_level_range(symbols):
    levels = [(symbols * derotated(value)) >> 8 for value in range(-128, 128)]
    return min(levels), max(levels)


def cordic_turned(i, q, flipped):
    """Vectoring CORDIC of arrays, with the x update of one iteration taking the other sign."""
    width = 26
    modulus = 1 << width

    def wrap(value):
        value = value % modulus
        return np.where(value >= modulus // 2, value - modulus, value)

    x, y = wrap(i), wrap(q)
    negative = x < 0
    x = np.where(negative, wrap(-x), x)
    y = np.where(negative, wrap(-y), y)
    z = np.where(negative, 32768, 0)
    for step, angle in enumerate(CORDIC_ANGLES):
        positive = y >= 0
        x_positive = ~positive if step == flipped else positive
        next_x = np.where(x_positive, x + (y >> step), x - (y >> step))
        next_y = np.where(positive, y - (x >> step), y + (x >> step))
        z = np.where(positive, z + angle, z - angle) % 65536
        x, y = wrap(next_x), wrap(next_y)
    return z


def per_sample(frequency_word):
    return frequency_word / (1 << 20)


def describe(paths, pdoa, carrier_word=0.0, noise=0.0, calibration=0):
    delays = ", ".join(f"{delay:.1f} ({amplitude:.0f})" for delay, amplitude, _ in paths)
    expected = round(-pdoa * 65536 - calibration) % 65536
    return (f"paths at taps {delays}; chain B set for a PDoA of about {expected}; "
            f"carrier {carrier_word:.1f} in NCO units; noise {noise}")


# Case files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def pack_samples(block):
    unsigned = np.asarray(block, dtype=np.int64) & 0xFF
    words = unsigned[:, 0] << 24 | unsigned[:, 1] << 16 | unsigned[:, 2] << 8 | unsigned[:, 3]
    return words.tolist()


def write_file(directory, filename, text, note):
    path = os.path.join(directory, filename)
    with open(path, "w") as stream:
        stream.write(text)
    print(f"  wrote {filename} ({note}, {os.path.getsize(path)} bytes)")


def write_case(directory, name, config, preambles, notes=(), registers=None, trace=False, clip=False,
               steps=None):
    print(f"case {name}", flush=True)
    core, results, status_words = run_preambles(config, preambles, steps)

    # write configuration and samples
    words = (registers or config.registers()) + [len(preambles)]
    stored = []
    for preamble in preambles:
        period = len(preamble.block) if len(preamble.block) < preamble.count else 0
        words += [preamble.count, period]
        stored.append(preamble.block)
    rx = np.concatenate(stored)
    write_file(directory, f"{name}.cfg.hex", hex_lines(words, 8), f"{len(words)} words")
    write_file(directory, f"{name}.rx.hex", hex_lines(pack_samples(rx), 8),
               f"{len(rx)} stored samples of {sum(p.count for p in preambles)} sent")

    # write expected results and CIR
    write_file(directory, f"{name}.res.hex", hex_lines([r.word for r in results], 16),
               f"{len(results)} results")
    peaks = [0 if r.short else r.peak_tap for r in results]
    write_file(directory, f"{name}.peak.hex", hex_lines(peaks, 3), f"{len(peaks)} peak taps")
    cir = core.cir_words()
    write_file(directory, f"{name}.cir.hex", hex_lines(cir, 12), f"{len(cir)} CIR words")
    if clip:
        write_file(directory, f"{name}.clip.hex", hex_lines([r.status_clip for r in results], 1),
                   f"{len(results)} clip flag pairs, chain B in bit 1")

    # write steps and the clipping fields of STATUS after each
    if steps is not None:
        write_file(directory, f"{name}.step.hex", hex_lines(steps, 1), f"{len(steps)} steps")
        write_file(directory, f"{name}.flags.hex", hex_lines(status_words, 8),
                   "STATUS bits 31:29 and 7:6 after each step")

    # write summary
    lines = summary_lines(name, config, results)
    lines += [f"  stimulus {note}" for note in notes]
    if steps is not None:
        for s, (step, word) in enumerate(zip(steps, status_words)):
            lines.append(f"  step {s}: {STEP_NAMES[step]}, then STATUS[7:6] {word >> 6 & 3:02b}, "
                         f"[30:29] {word >> 29 & 3:02b}")
    if trace:
        for p, result in enumerate(results):
            peaks = " ".join(str(entry["peak"]) for entry in result.symbols)
            words = " ".join(str(entry["next_freq"]) for entry in result.symbols)
            lines.append(f"  preamble {p} tracker peak per symbol: {peaks}")
            lines.append(f"  preamble {p} frequency word decided per symbol: {words}")
    write_file(directory, f"{name}.txt", "\n".join(lines) + "\n", "summary")
    for line in lines:
        print(line)

    # read the files back through the model
    _, failures = check_case(directory, name)
    if failures:
        raise SystemExit(f"{name}: files disagree with the model in {', '.join(failures)}")
    print("  read back: files match the model", flush=True)
    return core, results


def tap_distance(tap, target):
    distance = (tap - target) % TAPS
    return distance - TAPS if distance >= HALF_TAPS else distance


def loop_gain(amplitude, gain_shift):
    return amplitude ** 2 * 2 * np.pi * TAPS / 2 ** (20 + gain_shift)


def require(condition, message):
    if not condition:
        raise SystemExit(f"stimulus does not meet its purpose: {message}")


# Cases

def case_workload(directory):
    rng = np.random.default_rng(101)
    config = Config()
    preambles = []
    notes = []
    for p, tap in enumerate((16, 260, 700, 1000)):
        paths = random_paths(rng, tap, rng.uniform(70.0, 95.0))
        carrier = rng.choice([-1, 1]) * rng.uniform(8.0, 30.0)
        pdoa = rng.uniform(-0.5, 0.5)
        block = synthesize(rng, 8 * TAPS, paths, pdoa=pdoa, carrier=per_sample(carrier),
                           noise=4.0)
        preambles.append(Samples(block))
        notes.append(f"{p}: {describe(paths, pdoa, carrier, 4.0)}")
    write_case(directory, "workload", config, preambles, notes)


def case_start_freq(directory):
    rng = np.random.default_rng(102)
    config = Config(start_freq=-23456)
    paths = random_paths(rng, 700, 85.0)
    block = synthesize(rng, 8 * TAPS, paths, pdoa=0.21,
                       carrier=per_sample(config.start_freq), noise=4.0)
    notes = [f"0: {describe(paths, 0.21, config.start_freq, 4.0)}"]
    write_case(directory, "start_freq", config, [Samples(block)], notes)


def case_drift(directory):
    rng = np.random.default_rng(103)
    config = Config()
    symbols = 40
    rate = 0.25
    turn = 20 * TAPS
    carrier = 12.0

    # move the paths later for 20 symbols, then back
    def drift(n):
        return rate * (np.minimum(n, turn) - np.maximum(n - turn, 0)) / TAPS

    paths = random_paths(rng, 420, 90.0)
    block = synthesize(rng, symbols * TAPS, paths, pdoa=-0.17,
                       carrier=per_sample(carrier), noise=4.0, drift=drift)
    notes = [f"0: {describe(paths, -0.17, carrier, 4.0)}; paths move {rate} taps a symbol "
             f"later for 20 symbols, then back"]
    _, results = write_case(directory, "drift", config, [Samples(block)], notes, trace=True)
    result = results[0]
    target = result.symbols[0]["target"]
    kinds = {kind for _, kind in result.slips}
    require(kinds == {"hold", "skip"}, "drift must give both holds and skips")
    offsets = [entry["distance"] for entry in result.symbols]
    require(max(abs(offset) for offset in offsets) <= 2, "tracker lost the peak")
    require(abs(tap_distance(result.peak_tap, target)) <= 1,
            f"search peak {result.peak_tap} off the target tap {target}")

    # The weakest peak sample is the main path half a tap off its tap. Its loop gain g sets
    # the band of 1 / (2 g) around the carrier word in which the loop stops pulling, and the
    # start word of 0 lies inside it, so every word must stay in the band.
    weakest = paths[1][1] * np.exp(-0.5 * (0.5 / PULSE_WIDTH) ** 2) * 511 / 128
    band = 1 / (2 * loop_gain(weakest, config.gain_shift))
    words = [entry["next_freq"] for entry in result.symbols]
    print(f"  frequency words {min(words)} to {max(words)}, carrier word {carrier}, band {band:.1f}")
    require(all(abs(word - carrier) <= band for word in words),
            f"the frequency word must stay within {band:.1f} of the carrier word {carrier}")


# At one eighth of a turn per sample, (-128, -128) derotates to 722 along one axis at each of these
# taps, as component (0 for I, 1 for Q) and sign. (-100, -100) gives 564, which stays below the limit.
SATURATION_TAPS = {17: (0, -1), 19: (1, 1), 21: (0, 1), 23: (1, -1)}
SATURATION_CASES = {
    "saturation_high_a": ("A", 1),
    "saturation_high_b": ("B", 1),
    "saturation_low": ("AB", -1),
}


def case_saturation(directory, name):
    rng = np.random.default_rng(104)
    symbols = 11720
    chains, sign = SATURATION_CASES[name]
    # One eighth of a turn per sample makes every symbol start at phase 0.
    config = Config(start_freq=1 << 17)
    paths = [(11.2, 40.0, 0.3), (16.5, 260.0, 0.5), (24.0, 30.0, 0.8), (37.4, 20.0, 0.1)]
    block = synthesize(rng, TAPS, paths, pdoa=0.25, carrier=per_sample(config.start_freq),
                       noise=3.0)

    # Drive the listed chains to the limit of one sign, in I and Q, and hold every other designed
    # component below it. Tap 16 sits at phase 0 and keeps the tracker's peak at 1022.
    block[16] = (-128, -128, -128, -128)
    for tap, (_, side) in SATURATION_TAPS.items():
        for chain, first in (("A", 0), ("B", 2)):
            block[tap, first:first + 2] = -128 if chain in chains and side == sign else -100
    limit = "positive" if sign > 0 else "negative"
    notes = [f"0: {describe(paths, 0.25, config.start_freq, 3.0)}; tap 16 forced to -128, taps "
             f"{', '.join(str(tap) for tap in SATURATION_TAPS)} to -128 or -100; one symbol repeated, "
             f"I and Q of {'chains' if len(chains) > 1 else 'chain'} {' and '.join(chains)} reach the "
             f"{limit} limit"]
    core, results = write_case(directory, name, config, [Samples(block, symbols * TAPS)], notes)

    # check that exactly the planned components reach their limits
    result = results[0]
    require(result.saturated, f"{name}: no saturation flag")
    require(not result.slips, f"{name}: the saturation case must not slip")
    for row, (chain, component) in enumerate((("A", 0), ("A", 1), ("B", 0), ("B", 1))):
        label = f"chain {chain} {'IQ'[component]}"
        for bound, bound_sign in ((SUM_MAX, 1), (SUM_MIN, -1)):
            taps = np.nonzero(core.cir[row] == bound)[0].tolist()
            wanted = [tap for tap, (part, side) in SATURATION_TAPS.items()
                      if part == component and side == bound_sign and chain in chains and side == sign]
            require(taps == wanted, f"{name}: {label} at {bound} on taps {taps}, {wanted} planned")
            if taps:
                print(f"  {label} held at {bound} on taps {taps}")


def case_short(directory):
    rng = np.random.default_rng(105)
    config = Config()
    preambles = []
    notes = []
    taps = (16, 40, 900, 16, 130, 16)
    for p, count in enumerate((8 * TAPS, 600, TAPS, TAPS - 1, 4500, 1)):
        paths = random_paths(rng, taps[p], rng.uniform(70.0, 95.0))
        pdoa = rng.uniform(-0.5, 0.5)
        carrier = rng.uniform(-20.0, 20.0)
        block = synthesize(rng, count, paths, pdoa=pdoa, carrier=per_sample(carrier), noise=4.0)
        preambles.append(Samples(block))
        notes.append(f"{p}: {describe(paths, pdoa, carrier, 4.0)}")
    write_case(directory, "short", config, preambles, notes)


def case_edges(directory):
    config = Config()
    symbols = 64 * TAPS
    noise_taps = range(512, 576)
    baseline = (2, 2, 2, 2)
    peak = (100, 0, 40, 60)
    crossing = (5, 0, 5, 5)
    at_threshold = (4, 4, 4, 4)
    preambles = []

    # place crossings at j_peak - 64 and j_peak - 63 (taps 968 and 969)
    taps = {16: peak, 968: crossing, 969: crossing, 1000: at_threshold}
    preambles.append(Samples(designed_block(taps, baseline, noise_taps), symbols))

    # place a crossing only at j_peak - 64, taps at the threshold after it
    taps = {16: peak, 968: crossing, 969: at_threshold, 10: (0, 0, 8, 0)}
    preambles.append(Samples(designed_block(taps, baseline, noise_taps), symbols))

    # place equal maxima at taps 1010 and 20, pass order puts 1010 first
    twin = (20, 20, 100, 100)
    taps = {16: peak, 1010: twin, 20: twin, 952: crossing}
    preambles.append(Samples(designed_block(taps, baseline, noise_taps), symbols))

    # send noise only, random phase at constant amplitude
    rng = np.random.default_rng(106)
    angle = rng.uniform(size=(TAPS, 2))
    chain_a = 24.0 * np.exp(TWO_PI_J * angle[:, 0])
    chain_b = 24.0 * np.exp(TWO_PI_J * angle[:, 1])
    preambles.append(Samples(quantize(chain_a, chain_b), 16 * TAPS))

    notes = [
        "0: crossings at taps 968 (j_peak - 64) and 969 (j_peak - 63), tap 1000 at the threshold",
        "1: crossing at tap 968 only, taps 969 and 10 at the threshold",
        "2: equal maxima at taps 1010 and 20, crossing at tap 952 (j = 440)",
        "3: noise of constant amplitude and random phase, no signal",
    ]
    _, results = write_case(directory, "edges", config, preambles, notes)
    require(results[0].lead_tap == 969, "lead must be at j_peak - 63")
    require(results[1].lead_tap == 16 and not results[1].no_edge,
            "crossing at j_peak - 64 must be ignored")
    require(results[2].peak_tap == 1010 and results[2].lead_tap == 952, "equal maxima")
    require(results[3].no_edge, "noise only must set no edge")


def case_edges_wrap(directory):
    # Write W as 1023, which the register stores as 1015.
    registers = Config().registers()
    registers[2] |= 0x3FF
    config = Config.from_registers(registers)
    symbols = 64 * TAPS
    noise_taps = [TAPS - 1] + list(range(0, 63))
    baseline = (2, 2, 2, 2)
    preambles = []

    # hide a crossing inside the noise window
    taps = {50: (20, 0, 0, 20), 70: (8, 0, 0, 8), 100: (100, 0, 40, 60)}
    preambles.append(Samples(designed_block(taps, baseline, noise_taps), symbols))

    # put the peak on the first tap after the window, a larger tap inside it
    taps = {62: (0, 0, 120, 120), 63: (10, 10, 100, 100), 100: (100, 0, 40, 60)}
    preambles.append(Samples(designed_block(taps, baseline, noise_taps), symbols))

    notes = [
        "0: W written as 1023, noise window taps 1015 to 62, crossing at tap 50 inside it, "
        "tap 70 after it",
        "1: peak at tap 63 (j = 64), larger tap 62 inside the noise window",
    ]
    _, results = write_case(directory, "edges_wrap", config, preambles, notes, registers)
    require(config.window_start == TAPS - 1, "W must be stored as 1015")
    require(results[0].lead_tap == 70, "noise window crossing must be skipped")
    require(results[1].peak_tap == 63 and results[1].lead_tap == 63, "peak at j = 2^N")


def case_target_wrap(directory):
    # Write W as 1023 and N as 15, which the registers store as 1015 and 8, and junk in the
    # bits that held the target tap, which the block must ignore.
    registers = Config().registers()
    registers[1] |= 0x2C5 << 16
    registers[2] |= 0x3FF | 0xF << 16
    config = Config.from_registers(registers)
    symbols = 8
    preambles = []

    # move the path across tap 0 after symbol 0, then back
    for first, moved, back in ((TAPS - 1, 1, 1012), (0, TAPS - 2, 2)):
        block = np.zeros((symbols, TAPS, 4), dtype=np.int64)
        for symbol in range(symbols):
            tap = first if symbol == 0 else moved if symbol < 4 else back
            block[symbol, tap] = (100, 0, 40, 60)
            block[symbol, (tap - 6) % TAPS] = (30, 0, 12, 18)
        preambles.append(Samples(block.reshape(-1, 4)))

    notes = [
        "0: W written as 1023, N as 15, LOOP bits 25:16 as 0x2c5; path at tap 1015 in symbol 0, "
        "at position 1 of 1016-sample blocks 1 to 3 and at 1012 of blocks 4 to 7",
        "1: path at tap 0 in symbol 0, at position 1014 of blocks 1 to 3 and at 2 of blocks 4 to 7",
    ]
    _, results = write_case(directory, "target_wrap", config, preambles, notes, registers,
                            trace=True)
    require(config.window_start == TAPS - 1 and config.window_size == 8, "register clamps")
    require(config.gain_shift == Config().gain_shift, "LOOP bits 25:16 must not reach G")
    for result, target, crossing in ((results[0], TAPS - 1, "hold"), (results[1], 0, "skip")):
        entries = result.symbols
        require({entry["target"] for entry in entries} == {target}, f"target tap {target} expected")
        require({kind for _, kind in result.slips} == {"hold", "skip"}, "a hold and a skip expected")
        across = [entry for entry in entries if entry["slip"]
                  and (entry["peak"] < target) == (crossing == "hold")]
        require(any(SLIP_NAMES[entry["slip"]] == crossing for entry in across),
                f"{crossing} across tap 0 expected")


def case_edges_n0(directory):
    config = Config(window_start=100, window_size=0, threshold_factor=16)
    symbols = 64 * TAPS
    preambles = []

    # set a one-tap noise window and a tap exactly at the threshold
    taps = {100: (3, 3, 3, 3), 3: (5, 0, 0, 5), 970: (6, 0, 0, 0), 16: (100, 0, 40, 60)}
    preambles.append(Samples(designed_block(taps), symbols))

    # raise the noise tap above the peak
    taps = {100: (0, 0, 127, 127), 3: (5, 0, 0, 5), 16: (100, 0, 40, 60)}
    preambles.append(Samples(designed_block(taps), symbols))

    notes = [
        "0: noise window is tap 100 alone, crossing at tap 3, tap 970 at the threshold",
        "1: tap 100 above the peak, so nothing crosses",
    ]
    _, results = write_case(directory, "edges_n0", config, preambles, notes)
    require(results[0].lead_tap == 3 and results[0].threshold == 36, "N = 0 lead")
    require(results[1].no_edge and results[1].lead_tap == 16, "N = 0 no edge")


def case_edges_n8(directory):
    config = Config(window_start=900, window_size=8, threshold_factor=255)
    rng = np.random.default_rng(107)
    preambles = []

    # send Gaussian noise only
    zero = np.zeros(16 * TAPS, dtype=complex)
    noise = [30.0 * (rng.standard_normal(len(zero)) + 1j * rng.standard_normal(len(zero)))
             for _ in range(2)]
    preambles.append(Samples(quantize(*noise)))

    # hide one crossing in the window, place one just after it
    noise_taps = list(range(900, TAPS)) + list(range(0, 140))
    taps = {136: (12, 0, 0, 12), 141: (12, 0, 0, 12), 200: (100, 0, 40, 60)}
    preambles.append(Samples(designed_block(taps, (2, 2, 2, 2), noise_taps), 64 * TAPS))

    notes = [
        "0: Gaussian noise only, sigma 30",
        "1: noise window taps 900 to 139, crossings at taps 136 (inside it) and 141",
    ]
    _, results = write_case(directory, "edges_n8", config, preambles, notes)
    require(results[0].no_edge, "noise only must set no edge")
    require(results[1].lead_tap == 141 and results[1].peak_tap == 200, "N = 8 lead")


def case_config(directory):
    rng = np.random.default_rng(108)
    bases = [0, 3000, 7000, 30000, 32000, 20000, 10000, 5000,
             -5000, -10000, -20000, -31000, -30000, -12000, -6000, -2000]
    slopes = [3000, 4000, 5000, 20000, 32767, -8000, -5000, -10000,
              -5000, -10000, -11000, -16000, -32768, 6000, 4000, 2000]
    # A start frequency of 9 against a carrier of 0 keeps the loop busy. At G = 13 the peak
    # sample of about 350 gives g near 0.1, so the first errors round to -1.
    config = Config(start_freq=9, gain_shift=13, window_start=300,
                    window_size=5, threshold_factor=112, calibration=0x1234,
                    angle_bases=bases, angle_slopes=slopes)

    # aim the PDoA at segments, some of them clamping
    targets = [(3, 3500), (4, 2000), (11, 3000), (12, 2500), (0, 1000),
               (6, 2048), (8, 500), (13, 3500), (15, 3000), (2, 600)]
    preambles = []
    notes = []
    for p, (segment, fraction) in enumerate(targets):
        pdoa = segment * 4096 + fraction
        offset = -((pdoa + config.calibration) % 65536) / 65536
        paths = random_paths(rng, 40, rng.uniform(80.0, 95.0))
        block = synthesize(rng, TAPS, paths, pdoa=offset, noise=2.0, spread=0.0)
        preambles.append(Samples(block, 32 * TAPS))
        notes.append(f"{p}: {describe(paths, offset, 0.0, 2.0, config.calibration)}; "
                     f"one symbol repeated")

    _, results = write_case(directory, "config", config, preambles, notes)
    angles = [result.angle for result in results]
    require(32767 in angles and -32768 in angles, "angle map must clamp both ways")
    for p, result in enumerate(results):
        require(any(entry["error"] for entry in result.symbols), f"preamble {p}: the loop must move")


def case_lanes(directory):
    config = Config()
    period = TAPS // 8
    peak = (-128, -128, -128, -128)
    crossing = (127, 0, 0, 0)
    preambles = []
    notes = []
    expected = []

    # The block repeats every 127 taps, so the first copy after the noise window holds the peak.
    def first_index(position):
        indices = [(position + period * copy - config.window_start) % TAPS for copy in range(8)]
        return min(index for index in indices if index >= 1 << config.window_size)

    # put the peak in each lane, the leading edge at every offset
    for lane in range(4):
        position = next(position for position in range(period)
                        if 128 <= first_index(position) < 191 and first_index(position) % 4 == lane)
        peak_index = first_index(position)
        for offset in range(64):
            block = np.zeros((period, 4), dtype=np.int64)
            block[position] = peak
            block[(position - 64) % period] = crossing
            if offset >= 1:
                block[(position - offset) % period] = crossing
            if offset >= 2:
                block[(position - offset + offset // 2) % period] = crossing
            preambles.append(Samples(block, TAPS))
            expected.append(((config.window_start + peak_index) % TAPS,
                             (config.window_start + peak_index - offset) % TAPS))
            notes.append(f"{len(notes)}: peak at j = {peak_index} (lane {lane}), leading edge at "
                         f"j_peak - {offset}, a crossing at j_peak - 64")

    _, results = write_case(directory, "lanes", config, preambles, notes)
    for result, (peak_tap, lead_tap) in zip(results, expected):
        require(result.peak_tap == peak_tap and result.lead_tap == lead_tap and not result.no_edge,
                f"peak {peak_tap} and lead {lead_tap} expected, got {result.peak_tap} and {result.lead_tap}")


def case_powers(directory):
    # The noise window holds the tracker's tap alone, so the threshold is fixed.
    config = Config(window_start=0, window_size=6)
    tracker = (127, 127, 0, 0)
    preambles = []
    notes = []
    expected = []

    def add(symbols, first, first_power, second, second_power):
        levels = [levels_for_power(power, symbols, 40) for power in (first_power, second_power)]
        values = [tuple(sample_for_level(level, symbols) for level in tap) for tap in levels]
        taps = {16: tracker, first: values[0], second: values[1]}
        preambles.append(Samples(designed_block(taps), symbols * TAPS))
        peak = first if first_power >= second_power else second
        expected.append((peak, max(first_power, second_power)))
        notes.append(f"{len(notes)}: {symbols} symbols, power {first_power} at tap {first} "
                     f"(lane {first % 4}), {second_power} at tap {second} (lane {second % 4})")

    # 2^b against 2^b - 1 in different cycles, both orders, and a tie
    for bit in (5, 8, 11, 12, 13):
        add(32, 200, 1 << bit, 300, (1 << bit) - 1)
        add(32, 200, (1 << bit) - 1, 300, 1 << bit)
    add(32, 200, 3000, 300, 3000)

    # powers one apart and equal in every pair of lanes of one cycle
    for first_lane in range(4):
        for second_lane in range(first_lane + 1, 4):
            add(1, 400 + first_lane, 4, 400 + second_lane, 5)
            add(1, 400 + first_lane, 5, 400 + second_lane, 4)
            add(1, 400 + first_lane, 5, 400 + second_lane, 5)

    _, results = write_case(directory, "powers", config, preambles, notes)
    for result, (peak_tap, power) in zip(results, expected):
        require(result.peak_tap == peak_tap and result.peak_power == power,
                f"peak {peak_tap} with power {power} expected, got {result.peak_tap} "
                f"with {result.peak_power}")
        require(not result.slips, "the tracker must not slip")


def case_cordic(directory):
    # The leading edge at tap 10 holds vectors whose phase turns on the x update of a late iteration.
    symbols = 16
    config = Config()
    rng = np.random.default_rng(109)
    vectors = []
    for flipped in range(5, 13):
        while True:
            i = rng.integers(-8000, 8000, 1 << 18)
            q = rng.integers(-8000, 8000, 1 << 18)
            normal = cordic_turned(i, q, None)
            differ = np.nonzero(normal != cordic_turned(i, q, flipped))[0]
            if len(differ):
                vectors.append((int(i[differ[0]]), int(q[differ[0]]), flipped))
                break

    preambles = []
    notes = []
    for number in range(0, len(vectors), 2):
        chain_a, chain_b = vectors[number], vectors[number + 1]
        columns = [samples_for_sum(total, symbols) for total in chain_a[:2] + chain_b[:2]]
        block = np.zeros((symbols, TAPS, 4), dtype=np.int64)
        block[:, 16] = (127, 127, 127, 127)
        block[:, 10] = np.array(columns).T
        preambles.append(Samples(block.reshape(-1, 4)))
        notes.append(f"{len(notes)}: tap 10 sums to ({chain_a[0]}, {chain_a[1]}) in chain A and "
                     f"({chain_b[0]}, {chain_b[1]}) in chain B, turning on iterations "
                     f"{chain_a[2]} and {chain_b[2]}")

    core, results = write_case(directory, "cordic", config, preambles, notes)
    for number, result in enumerate(results):
        chain_a, chain_b = vectors[2 * number], vectors[2 * number + 1]
        require(result.peak_tap == 16 and result.lead_tap == 10 and not result.slips,
                f"preamble {number}: lead at tap 10 and peak at tap 16 expected")
        require(result.phase_a == cordic_phase(*chain_a[:2]) and result.phase_b == cordic_phase(*chain_b[:2]),
                f"preamble {number}: phases of the designed vectors expected")


def case_loop_limits(directory):
    # With G = 0 the cross product is the error. Each symbol's sample at the peak tap is turned
    # a quarter turn from the last one, in runs of one sign, so the word clamps both ways.
    config = Config(gain_shift=0)
    symbols = 16
    tap = 700
    signs = [0, 1, 1, 1, 1, -1, -1, -1, -1, -1, -1, 1, 1, 1, -1, -1]
    block = np.zeros((symbols * TAPS, 4), dtype=np.int64)
    sample = [127, 0]
    last = None
    for symbol in range(symbols):
        word = [config.start_freq] * 2
        if symbol > 0:
            result = Core(config).run(Samples(block[:symbol * TAPS]))
            word += [entry["next_freq"] for entry in result.symbols]

        # find the NCO phase at the tap in this symbol
        n = symbol * TAPS + tap
        index = (sum(word[m // TAPS] for m in range(1, n + 1)) % (1 << 20)) >> 10

        # turn the derotated sample a quarter turn from the last one
        if symbol > 0:
            value = 127 * np.exp(1j * (np.angle(last) + signs[symbol] * np.pi / 2
                                       + 2 * np.pi * index / 1024))
            sample = [int(np.clip(np.rint(part), -128, 127)) for part in (value.real, value.imag)]
        block[n] = sample + sample
        last = complex(*(int(part) for part in derotate(sample[0], sample[1], index)))

    notes = [f"0: one tap at {tap}, turned a quarter turn from its last sample in every symbol, "
             f"in runs of one sign {' '.join('+' if sign > 0 else '-' for sign in signs[1:])}"]
    _, results = write_case(directory, "loop_limits", config, [Samples(block)], notes, trace=True)
    entries = results[0].symbols
    crosses = [entry["cross"] for entry in entries]
    words = [entry["next_freq"] for entry in entries]
    print(f"  cross products {crosses}")
    require(all(np.sign(cross) == sign for cross, sign in zip(crosses, signs)), "cross product signs")
    require(min(abs(cross) for cross in crosses[1:]) > 1 << 17, "the errors must be large")
    require(max(words) == (1 << 19) - 1 and min(words) == -(1 << 19), "the frequency word must clamp both ways")
    require(not results[0].slips, "the tracker must not slip")


def case_loop_round(directory):
    # At phase 0 the samples (32, 0) and (32, 16) derotate to (128, 0) and (128, 64), so the
    # cross products of symbols 1 to 3 are 8192, -8192 and -8192, exactly half of 2^14.
    config = Config()
    symbols = 8
    rows = [(32, 0), (32, 16), (32, 0), (32, -16), (32, 0), (32, 16), (32, 0), (32, -16)]
    block = np.zeros((symbols, TAPS, 4), dtype=np.int64)
    for symbol, (i, q) in enumerate(rows):
        block[symbol, 300] = (i, q, q, i)
    notes = [f"0: one tap at 300, samples {' '.join(f'({i}, {q})' for i, q in rows)} in symbols 0 to 7"]
    _, results = write_case(directory, "loop_round", config, [Samples(block.reshape(-1, 4))], notes,
                            trace=True)
    entries = results[0].symbols
    crosses = [entry["cross"] for entry in entries]
    errors = [entry["error"] for entry in entries]
    print(f"  cross products {crosses}, errors {errors}")
    require(crosses[:4] == [0, 8192, -8192, -8192], "X must be 2^13 times 0, 1, -1 and -1")
    require(errors[:4] == [0, 1, 0, 0], "halves must round up")
    require(not results[0].slips, "the tracker must not slip")


def case_reference(directory):
    # The target tap comes from each preamble's first symbol, wherever the path lands.
    rng = np.random.default_rng(110)
    config = Config()
    symbols = 64
    preambles = []
    notes = []
    blocks = []
    for p, tap in enumerate((260, 830)):
        paths = random_paths(rng, tap, 90.0)
        pdoa = rng.uniform(-0.5, 0.5)
        block = synthesize(rng, TAPS, paths, pdoa=pdoa, noise=2.0)
        blocks.append(block)
        preambles.append(Samples(block, symbols * TAPS))
        notes.append(f"{p}: {describe(paths, pdoa, 0.0, 2.0)}; one symbol repeated, no drift")

    _, results = write_case(directory, "reference", config, preambles, notes)
    for p, (tap, block, result) in enumerate(zip((260, 830), blocks, results)):
        entries = result.symbols
        require({entry["target"] for entry in entries} == {tap}, f"preamble {p}: target tap {tap}")
        require({entry["peak"] for entry in entries} == {tap}, f"preamble {p}: tracker peak off tap {tap}")
        require(not result.slips, f"preamble {p}: no slip may be decided")
        require({entry["next_freq"] for entry in entries} == {0}, f"preamble {p}: the word must stay 0")

        # check that every tap holds 64 times its derotated sample
        core = Core(config)
        core.run(preambles[p])
        require(np.array_equal(core.cir, symbols * derotated(block.T)),
                f"preamble {p}: the CIR must be {symbols} times one symbol")
        require(result.peak_tap == tap, f"preamble {p}: search peak {result.peak_tap}")


def case_loop_pull(directory):
    # A path turning 0.1 rad a symbol near each end of the symbol, G = 12 for g near 0.24
    rng = np.random.default_rng(111)
    config = Config(gain_shift=12)
    symbols = 48
    carrier = 0.1 * (1 << 20) / (2 * np.pi * TAPS)
    preambles = []
    notes = []
    for p, (tap, sign) in enumerate(((1, 1), (1014, -1))):
        paths = [(float(tap), 100.0, rng.uniform())]
        pdoa = rng.uniform(-0.5, 0.5)
        block = synthesize(rng, symbols * TAPS, paths, pdoa=pdoa, carrier=per_sample(sign * carrier),
                           noise=1.0)
        preambles.append(Samples(block))
        notes.append(f"{p}: {describe(paths, pdoa, sign * carrier, 1.0)}")

    _, results = write_case(directory, "loop_pull", config, preambles, notes, trace=True)

    # The path sits on its tap, so the peak sample has the full amplitude. The residual shrinks
    # by a quarter or more a symbol, so by symbol 16 every word is within 1 / (2 g).
    band = 1 / (2 * loop_gain(100.0 * 511 / 128, config.gain_shift))
    for p, (tap, sign) in enumerate(((1, 1), (1014, -1))):
        entries = results[p].symbols
        words = [entry["next_freq"] for entry in entries]
        require({entry["target"] for entry in entries} == {tap}, f"preamble {p}: target tap {tap}")
        require(not results[p].slips, f"preamble {p}: no slip may be decided")
        settled = words[16:]
        print(f"  preamble {p}: words {min(settled)} to {max(settled)} decided from symbol 16, "
              f"carrier word {sign * carrier:.2f}, band {band:.2f}")
        require(all(abs(word - sign * carrier) <= band for word in settled),
                f"preamble {p}: the word must settle within {band:.2f} of {sign * carrier:.2f}")


# Samples at the rails: (preamble, sample, chain, component, value), chain 0 A, component 0 I
CLIP_RAILS = (
    (1, TAPS - 1, 1, 1, 127),
    (2, 0, 0, 0, -128),
    (3, 300, 0, 1, 127),
    (3, 700, 1, 0, -128),
    (4, 250, 1, 0, 127),
)


def case_clip_full(directory):
    rng = np.random.default_rng(121)
    config = Config()
    preambles = []
    notes = []
    for p, count in enumerate((TAPS, TAPS, TAPS, TAPS, 500)):
        paths = random_paths(rng, rng.integers(40, 900), rng.uniform(50.0, 70.0))
        pdoa = rng.uniform(-0.5, 0.5)
        carrier = rng.uniform(-20.0, 20.0)
        block = synthesize(rng, count, paths, pdoa=pdoa, carrier=per_sample(carrier), noise=3.0)
        block = np.clip(block, -127, 126)
        rails = [rail for rail in CLIP_RAILS if rail[0] == p]
        for _, sample, chain, component, value in rails:
            block[sample, 2 * chain + component] = value
        preambles.append(Samples(block))
        placed = ", ".join(f"chain {'AB'[chain]} {'IQ'[component]} at {value} in sample {sample}"
                           for _, sample, chain, component, value in rails)
        notes.append(f"{p}: {describe(paths, pdoa, carrier, 3.0)}; {placed if placed else 'no sample at a rail'}")
    _, results = write_case(directory, "clip_full", config, preambles, notes, clip=True)
    for p, result in enumerate(results):
        planned = 0
        for rail in CLIP_RAILS:
            if rail[0] == p:
                planned |= 1 << rail[2]
        require(result.status_clip == planned, f"preamble {p} clips {result.status_clip:02b}, {planned:02b} planned")
        print(f"  preamble {p}: clip flags {result.status_clip:02b} (chain B, chain A)")


# Steps of clip_since: the step, the samples of the preamble that it sends, the rails placed in
# it as (sample, chain, component, value), and the STATUS[7:6] planned after it (chain B, chain A).
CLIP_SINCE_STEPS = (
    (STEP_PREAMBLE, TAPS, ((400, 0, 1, 127),), 0b01),
    (STEP_PREAMBLE, TAPS, (), 0b01),
    (STEP_PREAMBLE, 300, (), 0b01),
    (STEP_HELD, 200, (), 0b01),
    (STEP_ABORTED, 0, (), 0b01),
    (STEP_ENABLE_SET, 0, (), 0b00),
    (STEP_ENABLE_CLEAR, 0, (), 0b00),
    (STEP_DROPPED, 0, (), 0b00),
    (STEP_ENABLE_SET, 0, (), 0b00),
    (STEP_PREAMBLE, 250, ((0, 1, 0, -128),), 0b10),
    (STEP_PREAMBLE, TAPS, (), 0b10),
    (STEP_ENABLE_CLEAR, 0, (), 0b10),
    (STEP_ENABLE_SET, 0, (), 0b00),
    (STEP_PREAMBLE, TAPS, ((TAPS - 1, 0, 0, -128),), 0b01),
    (STEP_PREAMBLE, 150, ((149, 1, 1, 127),), 0b11),
    (STEP_FABRIC_RESET, 0, (), 0b11),
    (STEP_CORE_RESET, 0, (), 0b00),
    (STEP_ENABLE_SET, 0, (), 0b00),
    (STEP_PREAMBLE, TAPS, ((10, 0, 0, 127), (900, 1, 1, -128)), 0b11),
    (STEP_CORE_RESET, 0, (), 0b00),
)


def case_clip_since(directory):
    rng = np.random.default_rng(131)
    config = Config()
    preambles = []
    notes = []
    steps = []
    for step, count, rails, _ in CLIP_SINCE_STEPS:
        steps.append(step)
        if step not in (STEP_PREAMBLE, STEP_HELD):
            continue
        p = len(preambles)
        paths = random_paths(rng, rng.integers(40, 900), rng.uniform(50.0, 70.0))
        pdoa = rng.uniform(-0.5, 0.5)
        carrier = rng.uniform(-20.0, 20.0)
        block = synthesize(rng, count, paths, pdoa=pdoa, carrier=per_sample(carrier), noise=3.0)
        block = np.clip(block, -127, 126)
        for sample, chain, component, value in rails:
            block[sample, 2 * chain + component] = value
        preambles.append(Samples(block))
        placed = ", ".join(f"chain {'AB'[chain]} {'IQ'[component]} at {value} in sample {sample}"
                           for sample, chain, component, value in rails)
        notes.append(f"{p}: {describe(paths, pdoa, carrier, 3.0)}; {placed if placed else 'no sample at a rail'}")
    write_case(directory, "clip_since", config, preambles, notes, clip=True, steps=steps)

    # check the purpose of each step
    _, results, words = run_preambles(config, preambles, steps)
    for s, ((step, _, _, planned), word) in enumerate(zip(CLIP_SINCE_STEPS, words)):
        require(word >> 6 & 3 == planned, f"step {s} ({STEP_NAMES[step]}) leaves STATUS[7:6] at "
                                          f"{word >> 6 & 3:02b}, {planned:02b} planned")

    # The testbench reads a sequence number of p mod 8 in every case, so a core reset must fall
    # before a preamble whose number is a multiple of 8.
    for p, result in enumerate(results):
        require(result.sequence == p % 8, f"preamble {p} has sequence number {result.sequence}")
    print("  STATUS[7:6] after each step: " + " ".join(f"{word >> 6 & 3:02b}" for word in words))


CASES = {
    "workload": case_workload,
    "start_freq": case_start_freq,
    "drift": case_drift,
    "saturation_high_a": lambda directory: case_saturation(directory, "saturation_high_a"),
    "saturation_high_b": lambda directory: case_saturation(directory, "saturation_high_b"),
    "saturation_low": lambda directory: case_saturation(directory, "saturation_low"),
    "short": case_short,
    "edges": case_edges,
    "edges_wrap": case_edges_wrap,
    "target_wrap": case_target_wrap,
    "edges_n0": case_edges_n0,
    "edges_n8": case_edges_n8,
    "config": case_config,
    "lanes": case_lanes,
    "powers": case_powers,
    "cordic": case_cordic,
    "loop_limits": case_loop_limits,
    "loop_round": case_loop_round,
    "reference": case_reference,
    "loop_pull": case_loop_pull,
    "clip_full": case_clip_full,
    "clip_since": case_clip_since,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test vector cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--output", default=CASES_DIRECTORY, help="cases directory")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    for name in arguments.names or CASES:
        if name not in CASES:
            sys.exit(f"unknown case {name}")
        CASES[name](arguments.output)
    print("done")


if __name__ == "__main__":
    main()
