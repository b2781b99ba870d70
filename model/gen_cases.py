# Marlstone-PDOA test vector generator

import argparse
import os
import sys

import numpy as np

from pdoa_model import (TAPS, HALF_TAPS, SUM_MAX, SUM_MIN, Config, Core, Samples,
                        check_case, summary_lines)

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


def write_case(directory, name, config, preambles, notes=(), registers=None, trace=False):
    print(f"case {name}", flush=True)
    core = Core(config)
    results = [core.run(preamble) for preamble in preambles]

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

    # write summary
    lines = summary_lines(name, config, results)
    lines += [f"  stimulus {note}" for note in notes]
    if trace:
        for p, result in enumerate(results):
            peaks = " ".join(str(entry["peak"]) for entry in result.symbols)
            lines.append(f"  preamble {p} tracker peak per symbol: {peaks}")
    write_file(directory, f"{name}.txt", "\n".join(lines) + "\n", "summary")
    for line in lines:
        print(line)

    # read the files back through the model
    _, failures = check_case(directory, name)
    if failures:
        raise SystemExit(f"{name}: files disagree with the model in {', '.join(failures)}")
    print("  read back: files match the model", flush=True)
    return core, results


def require(condition, message):
    if not condition:
        raise SystemExit(f"stimulus does not meet its purpose: {message}")


# Cases

def case_workload(directory):
    rng = np.random.default_rng(101)
    config = Config()
    preambles = []
    notes = []
    for p in range(4):
        paths = random_paths(rng, config.target_tap, rng.uniform(70.0, 95.0))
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
    paths = random_paths(rng, config.target_tap, 85.0)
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

    # move the paths later for 20 symbols, then back
    def drift(n):
        return rate * (np.minimum(n, turn) - np.maximum(n - turn, 0)) / TAPS

    paths = random_paths(rng, config.target_tap, 90.0)
    block = synthesize(rng, symbols * TAPS, paths, pdoa=-0.17,
                       carrier=per_sample(12.0), noise=4.0, drift=drift)
    notes = [f"0: {describe(paths, -0.17, 12.0, 4.0)}; paths move {rate} taps a symbol "
             f"later for 20 symbols, then back"]
    _, results = write_case(directory, "drift", config, [Samples(block)], notes, trace=True)
    result = results[0]
    kinds = {kind for _, kind in result.slips}
    require(kinds == {"hold", "skip"}, "drift must give both holds and skips")
    offsets = [entry["distance"] for entry in result.symbols]
    require(max(abs(offset) for offset in offsets) <= 2, "tracker lost the peak")
    require(abs(result.peak_tap - config.target_tap) <= 1, "search peak off target")


def case_saturation(directory):
    rng = np.random.default_rng(104)
    symbols = 11720
    # One eighth of a turn per sample makes every symbol start at phase 0.
    config = Config(start_freq=1 << 17)
    paths = [(11.2, 40.0, 0.3), (16.5, 260.0, 0.5), (24.0, 30.0, 0.8), (37.4, 20.0, 0.1)]
    block = synthesize(rng, TAPS, paths, pdoa=0.25, carrier=per_sample(config.start_freq),
                       noise=3.0)

    # Put taps 16 and 17 on the corners of the 8-bit range. At one eighth of a turn tap 17
    # adds -722 to chain A's I every symbol, and tap 16 keeps the tracker on the target.
    block[16] = (-128, -128, 127, -128)
    block[17] = (-128, -128, 127, -128)
    notes = [f"0: {describe(paths, 0.25, config.start_freq, 3.0)}; taps 16 and 17 forced "
             f"to (-128, -128) in chain A and (127, -128) in chain B; one symbol repeated"]
    core, results = write_case(directory, "saturation", config,
                               [Samples(block, symbols * TAPS)], notes)
    result = results[0]
    require(result.saturated, "no saturation")
    for chain, label in ((0, "A"), (2, "B")):
        clipped = np.isin(core.cir[chain:chain + 2], (SUM_MAX, SUM_MIN))
        require(np.any(clipped), f"chain {label} never saturates")
        print(f"  chain {label} saturated taps: {sorted(set(np.nonzero(clipped)[1].tolist()))}")
    require(not result.slips, "saturation case must not slip")


def case_short(directory):
    rng = np.random.default_rng(105)
    config = Config()
    preambles = []
    notes = []
    for p, count in enumerate((8 * TAPS, 600, TAPS, TAPS - 1, 4500, 1)):
        paths = random_paths(rng, config.target_tap, rng.uniform(70.0, 95.0))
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
    registers = Config(target_tap=100).registers()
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
    # Write T as 1023 and N as 15, which the registers store as 1015 and 8.
    registers = Config().registers()
    registers[1] |= 0x3FF << 16
    registers[2] |= 0xF << 16
    config = Config.from_registers(registers)
    symbols = 8 * TAPS
    preambles = []

    # peak two taps after the target across the wrap, then two before it
    for tap in (1, 1013):
        taps = {tap: (100, 0, 40, 60), (tap - 6) % TAPS: (30, 0, 12, 18)}
        preambles.append(Samples(designed_block(taps), symbols))

    notes = [
        "0: T written as 1023, N as 15, peak sample at tap 1 gives a hold",
        "1: peak sample at tap 1013 gives a skip",
    ]
    _, results = write_case(directory, "target_wrap", config, preambles, notes, registers,
                            trace=True)
    require(config.target_tap == TAPS - 1 and config.window_size == 8, "register clamps")
    require(results[0].slips[:1] == [(0, "hold")], "hold across the wrap")
    require(results[1].slips[:1] == [(0, "skip")], "skip across the wrap")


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
    config = Config(target_tap=200, window_start=900, window_size=8, threshold_factor=255)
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
    # A start frequency of 9 against a carrier of 0 keeps the loop busy.
    config = Config(start_freq=9, gain_shift=17, target_tap=40, window_start=300,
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
        paths = random_paths(rng, config.target_tap, rng.uniform(80.0, 95.0))
        block = synthesize(rng, TAPS, paths, pdoa=offset, noise=2.0, spread=0.0)
        preambles.append(Samples(block, 32 * TAPS))
        notes.append(f"{p}: {describe(paths, offset, 0.0, 2.0, config.calibration)}; "
                     f"one symbol repeated")

    _, results = write_case(directory, "config", config, preambles, notes)
    angles = [result.angle for result in results]
    require(32767 in angles and -32768 in angles, "angle map must clamp both ways")


CASES = {
    "workload": case_workload,
    "start_freq": case_start_freq,
    "drift": case_drift,
    "saturation": case_saturation,
    "short": case_short,
    "edges": case_edges,
    "edges_wrap": case_edges_wrap,
    "target_wrap": case_target_wrap,
    "edges_n0": case_edges_n0,
    "edges_n8": case_edges_n8,
    "config": case_config,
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
