# Marlstone-PDOA reference model

import math
import os
import sys
from dataclasses import dataclass, field

import numpy as np

TAPS = 1016
HALF_TAPS = 508
PHASE_MODULUS = 1 << 20
SUM_MAX = (1 << 23) - 1
SUM_MIN = -(1 << 23)
FREQ_MAX = (1 << 19) - 1
FREQ_MIN = -(1 << 19)
TURN = 1 << 16
CORDIC_WIDTH = 26
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
EDGE_WINDOW = 64

HOLD = 1
SKIP = -1
SLIP_NAMES = {HOLD: "hold", SKIP: "skip", 0: "none"}

# Steps of a case with a step file
STEP_PREAMBLE = 0
STEP_HELD = 1
STEP_ENABLE_CLEAR = 2
STEP_ENABLE_SET = 3
STEP_ABORTED = 4
STEP_DROPPED = 5
STEP_FABRIC_RESET = 6
STEP_CORE_RESET = 7
STEP_NAMES = {
    STEP_PREAMBLE: "preamble",
    STEP_HELD: "preamble held behind a dropped one",
    STEP_ENABLE_CLEAR: "enable cleared",
    STEP_ENABLE_SET: "enable set",
    STEP_ABORTED: "preamble aborted",
    STEP_DROPPED: "preamble dropped",
    STEP_FABRIC_RESET: "fabric reset",
    STEP_CORE_RESET: "core reset",
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# Sine and cosine tables

def quarter_wave():
    table = []
    for m in range(257):
        value = 511 * math.sin(2 * math.pi * m / 1024)
        # Entries are non-negative, so half away from zero is floor(v + 0.5).
        table.append(math.floor(value + 0.5))
    return table


QUARTER = quarter_wave()


def sine(k):
    quadrant = (k >> 8) & 3
    m = k & 255
    if quadrant == 0:
        return QUARTER[m]
    if quadrant == 1:
        return QUARTER[256 - m]
    if quadrant == 2:
        return -QUARTER[m]
    return -QUARTER[256 - m]


def cosine(k):
    return sine((k + 256) % 1024)


SINE = np.array([sine(k) for k in range(1024)], dtype=np.int64)
COSINE = np.array([cosine(k) for k in range(1024)], dtype=np.int64)


# Derotation

def derotate(i, q, index):
    c = COSINE[index]
    s = SINE[index]
    rotated_i = (i * c + q * s + 64) >> 7
    rotated_q = (q * c - i * s + 64) >> 7
    return rotated_i, rotated_q


# Accumulator

def saturate(total):
    saturated = bool(np.any(total > SUM_MAX) or np.any(total < SUM_MIN))
    return np.clip(total, SUM_MIN, SUM_MAX), saturated


# Vectoring CORDIC

def cordic_phase(i, q):
    x = signed(int(i), CORDIC_WIDTH)
    y = signed(int(q), CORDIC_WIDTH)
    z = 0

    # pre-rotate left half-plane
    if x < 0:
        x = signed(-x, CORDIC_WIDTH)
        y = signed(-y, CORDIC_WIDTH)
        z = TURN // 2

    # rotate toward the positive x axis
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            z += angle
        else:
            x, y = x - (y >> step), y + (x >> step)
            z -= angle
        x = signed(x, CORDIC_WIDTH)
        y = signed(y, CORDIC_WIDTH)
        z %= TURN
    return z


# Angle map

def angle_map(pdoa, bases, slopes):
    segment = (pdoa >> 12) & 15
    fraction = pdoa & 0xFFF
    return clamp(bases[segment] + ((slopes[segment] * fraction) >> 12), -32768, 32767)


def reset_angle_table():
    bases = [4096 * s - 65536 * (s >= 8) for s in range(16)]
    slopes = [4096] * 16
    return bases, slopes


# Configuration registers

@dataclass
class Config:
    start_freq: int = 0
    gain_shift: int = 14
    window_start: int = 512
    window_size: int = 6
    threshold_factor: int = 64
    calibration: int = 0
    angle_bases: list = field(default_factory=lambda: reset_angle_table()[0])
    angle_slopes: list = field(default_factory=lambda: reset_angle_table()[1])

    @classmethod
    def from_registers(cls, words):
        start, loop, search, calibration = words[0:4]
        angles = words[4:20]
        return cls(
            start_freq=signed(start, 20),
            gain_shift=loop & 0x3F,
            window_start=min(search & 0x3FF, TAPS - 1),
            window_size=min((search >> 16) & 0xF, 8),
            threshold_factor=(search >> 24) & 0xFF,
            calibration=calibration & 0xFFFF,
            angle_bases=[signed(word, 16) for word in angles],
            angle_slopes=[signed(word >> 16, 16) for word in angles],
        )

    def registers(self):
        words = [
            self.start_freq & 0xFFFFF,
            self.gain_shift & 0x3F,
            (self.window_start & 0x3FF) | (self.window_size & 0xF) << 16
            | (self.threshold_factor & 0xFF) << 24,
            self.calibration & 0xFFFF,
        ]
        for base, slope in zip(self.angle_bases, self.angle_slopes):
            words.append((base & 0xFFFF) | (slope & 0xFFFF) << 16)
        return words


# Sample streams

class Samples:
    """Columns are chain A I, chain A Q, chain B I, chain B Q. A block
    shorter than count repeats until count samples have been sent."""

    def __init__(self, block, count=None):
        self.block = np.asarray(block, dtype=np.int64).reshape(-1, 4)
        self.count = len(self.block) if count is None else count

    def take(self, start, length):
        index = (start + np.arange(length)) % len(self.block)
        return self.block[index]

    def clipped(self):
        """Chain A and chain B clipped: a sample sent with I or Q at -128 or +127."""
        sent = self.block[:min(self.count, len(self.block))]
        rail = (sent == -128) | (sent == 127)
        return bool(rail[:, :2].any()), bool(rail[:, 2:].any())


@dataclass
class Result:
    sequence: int
    samples: int
    short: bool = False
    saturated: bool = False
    no_edge: bool = False
    peak_tap: int = 0
    lead_tap: int = 0
    peak_power: int = 0
    lead_power: int = 0
    noise_floor: int = 0
    threshold: int = 0
    phase_a: int = 0
    phase_b: int = 0
    pdoa: int = 0
    angle: int = 0
    symbols: list = field(default_factory=list)
    clipped_a: bool = False
    clipped_b: bool = False
    since_a: bool = False
    since_b: bool = False

    @property
    def word(self):
        value = (self.angle & 0xFFFF) | (self.pdoa & 0xFFFF) << 16
        value |= (self.phase_a & 0xFFFF) << 32 | (self.lead_tap & 0x3FF) << 48
        value |= int(self.short) << 58 | int(self.no_edge) << 59
        value |= int(self.saturated) << 60 | (self.sequence & 7) << 61
        return value

    @property
    def status_clip(self):
        """STATUS bits 30:29 once this result is formed (bit 1 chain B, bit 0 chain A)."""
        return int(self.clipped_a) | int(self.clipped_b) << 1

    @property
    def status_since(self):
        """STATUS bits 7:6 once this result is formed (bit 1 chain B, bit 0 chain A)."""
        return int(self.since_a) | int(self.since_b) << 1

    @property
    def slips(self):
        return [(entry["symbol"], SLIP_NAMES[entry["slip"]])
                for entry in self.symbols if entry["slip"]]


class Core:

    def __init__(self, config):
        self.config = config
        self.cir = np.zeros((4, TAPS), dtype=np.int64)
        self.sequence = 0
        self.enabled = True
        self.clipped = (False, False)
        self.since = (False, False)

    def run(self, samples):
        if not self.enabled:
            raise ValueError("a preamble is accepted only with the enable set")
        result = Result(sequence=self.sequence, samples=samples.count)
        result.clipped_a, result.clipped_b = samples.clipped()
        self.sequence += 1

        # keep each chain's flag from one shadow load to the next
        self.clipped = (result.clipped_a, result.clipped_b)
        self.since = (self.since[0] or result.clipped_a, self.since[1] or result.clipped_b)
        result.since_a, result.since_b = self.since
        self.accumulate(samples, result)
        if samples.count < TAPS:
            result.short = True
            return result
        self.search(result)
        self.phase(result)
        return result

    def set_enable(self, value):
        # Setting the enable loads the shadows, which clears the flags since enable.
        if value and not self.enabled:
            self.since = (False, False)
        self.enabled = value

    def abort(self):
        # A preamble aborted by clearing the enable forms no result.
        if not self.enabled:
            raise ValueError("only a preamble accepted with the enable set can be aborted")
        self.enabled = False

    def core_reset(self):
        # With the enable set, the shadow load after the reset clears the flags again.
        self.sequence = 0
        self.clipped = (False, False)
        self.since = (False, False)

    def fabric_reset(self):
        # The registers return to their reset values and the enable is cleared; STATUS keeps its flags.
        self.config = Config()
        self.enabled = False

    def status_clip_word(self):
        """STATUS with only bits 31:29 and 7:6, the clipping fields, as read now."""
        last = int(self.clipped[0]) | int(self.clipped[1]) << 1
        since = int(self.since[0]) | int(self.since[1]) << 1
        return last << 29 | since << 6

    def accumulate(self, samples, result):
        config = self.config
        freq = config.start_freq
        phase = -freq % PHASE_MODULUS
        decisions = []
        sample = 0
        symbol = 0
        target = 0
        last_tap = 0
        last_peak = (0, 0)

        while sample < samples.count:
            # apply decision of symbol k - 2
            slip = 0
            if symbol >= 2:
                freq, slip = decisions[symbol - 2]
            length = TAPS + slip
            used = min(length, samples.count - sample)

            # advance NCO on every accepted sample
            steps = np.arange(1, used + 1, dtype=np.int64)
            phases = (phase + freq * steps) % PHASE_MODULUS
            phase = int(phases[-1])
            rows = samples.take(sample, used)
            index = phases >> 10
            a_i, a_q = derotate(rows[:, 0], rows[:, 1], index)
            b_i, b_q = derotate(rows[:, 2], rows[:, 3], index)
            increment = np.stack([a_i, a_q, b_i, b_q])

            # map samples to taps
            if slip == HOLD:
                increment = increment[:, 1:]
                taps = np.arange(used - 1)
            elif slip == SKIP:
                taps = np.arange(1, used + 1)
            else:
                taps = np.arange(used)

            # read, add, saturate, write
            if symbol == 0:
                old = np.zeros_like(increment)
            else:
                old = self.cir[:, taps]
            total, saturated = saturate(old + increment)
            self.cir[:, taps] = total
            result.saturated |= saturated

            sample += used
            if used < length:
                break

            # track chain A peak of this symbol
            metric = np.abs(increment[0]) + np.abs(increment[1])
            best = int(np.argmax(metric))
            peak = int(taps[best])

            # take the slip target from the first symbol's peak
            if symbol == 0:
                target = peak
            sample_now = (int(increment[0, best]), int(increment[1, best]))

            # find this symbol's sample at the last symbol's peak tap
            hits = np.flatnonzero(taps == last_tap)
            if symbol >= 1 and len(hits):
                follow = (int(increment[0, hits[0]]), int(increment[1, hits[0]]))
            else:
                follow = (0, 0)

            # decide frequency from the turn over one symbol at that tap
            if symbol == 0 or slip != 0:
                cross = 0
            else:
                cross = last_peak[0] * follow[1] - last_peak[1] * follow[0]
            error = (cross + ((1 << config.gain_shift) >> 1)) >> config.gain_shift
            following = decisions[symbol - 1][0] if symbol >= 1 else freq
            new_freq = clamp(following + error, FREQ_MIN, FREQ_MAX)
            last_tap = peak
            last_peak = sample_now

            # decide slip
            distance = (peak - target) % TAPS
            if distance >= HALF_TAPS:
                distance -= TAPS
            request = HOLD if distance > 1 else SKIP if distance < -1 else 0
            if symbol >= 1 and decisions[symbol - 1][1] != 0:
                request = 0
            decisions.append((new_freq, request))

            result.symbols.append({
                "symbol": symbol, "freq": freq, "peak": peak,
                "target": target, "follow": follow,
                "distance": distance, "cross": cross, "error": error,
                "next_freq": new_freq, "slip": request,
            })
            symbol += 1

    def search(self, result):
        config = self.config
        order = (config.window_start + np.arange(TAPS)) % TAPS
        top = self.cir[:, order] >> 8
        power = np.sum(top * top, axis=0)
        window = 1 << config.window_size

        # estimate noise floor and threshold
        noise = int(np.sum(power[:window])) >> config.window_size
        threshold = (noise * config.threshold_factor) >> 4

        # find first of equal maxima after the window
        peak = window + int(np.argmax(power[window:]))

        # find earliest crossing in the 64 taps up to the peak
        start = max(peak - (EDGE_WINDOW - 1), window)
        crossing = power[start:peak + 1] > threshold
        if np.any(crossing):
            lead = start + int(np.argmax(crossing))
        else:
            lead = peak
            result.no_edge = True

        result.noise_floor = noise
        result.threshold = threshold
        result.peak_tap = int(order[peak])
        result.lead_tap = int(order[lead])
        result.peak_power = int(power[peak])
        result.lead_power = int(power[lead])

    def phase(self, result):
        config = self.config
        tap = result.lead_tap
        result.phase_a = cordic_phase(self.cir[0, tap], self.cir[1, tap])
        result.phase_b = cordic_phase(self.cir[2, tap], self.cir[3, tap])
        result.pdoa = (result.phase_a - result.phase_b - config.calibration) % TURN
        result.angle = angle_map(result.pdoa, config.angle_bases, config.angle_slopes)

    def cir_words(self):
        words = []
        for chain in (0, 2):
            for tap in range(TAPS):
                i = int(self.cir[chain, tap]) & 0xFFFFFF
                q = int(self.cir[chain + 1, tap]) & 0xFFFFFF
                words.append(q << 24 | i)
        return words


# Case files

def read_hex(path):
    values = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values


def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    columns = [(words >> shift) & 0xFF for shift in (24, 16, 8, 0)]
    block = np.stack(columns, axis=1)
    return block - ((block & 0x80) << 1)


def load_case(directory, name):
    prefix = os.path.join(directory, name)
    words = read_hex(prefix + ".cfg.hex")
    config = Config.from_registers(words[:20])
    count = words[20]
    rx = unpack_samples(read_hex(prefix + ".rx.hex"))
    preambles = []
    offset = 0
    for p in range(count):
        total, period = words[21 + 2 * p], words[22 + 2 * p]
        stored = period if period else total
        preambles.append(Samples(rx[offset:offset + stored], total))
        offset += stored
    if offset != len(rx):
        raise ValueError(f"{name}: rx file holds {len(rx)} samples, cfg needs {offset}")
    return config, preambles


def load_steps(directory, name):
    prefix = os.path.join(directory, name)
    if not os.path.exists(prefix + ".step.hex"):
        return None
    return read_hex(prefix + ".step.hex")


def run_preambles(config, preambles, steps=None):
    core = Core(config)
    if steps is None:
        results = [core.run(preamble) for preamble in preambles]
        return core, results, []
    results = []
    words = []
    remaining = iter(preambles)
    for step in steps:
        if step in (STEP_PREAMBLE, STEP_HELD):
            # A preamble dropped while the result waits forms no result.
            results.append(core.run(next(remaining)))
        elif step == STEP_ENABLE_CLEAR:
            core.set_enable(False)
        elif step == STEP_ENABLE_SET:
            core.set_enable(True)
        elif step == STEP_ABORTED:
            core.abort()
        elif step == STEP_DROPPED:
            # A preamble dropped with the enable clear forms no result.
            if core.enabled:
                raise ValueError("a step drops a preamble only with the enable clear")
        elif step == STEP_FABRIC_RESET:
            core.fabric_reset()
        elif step == STEP_CORE_RESET:
            core.core_reset()
        else:
            raise ValueError(f"unknown step {step}")
        words.append(core.status_clip_word())
    if next(remaining, None) is not None:
        raise ValueError("the steps leave preambles unsent")
    return core, results, words


def summary_lines(name, config, results):
    lines = [f"case {name}: {len(results)} preambles, start frequency {config.start_freq}, "
             f"G {config.gain_shift}, W {config.window_start}, "
             f"N {config.window_size}, K {config.threshold_factor}, C {config.calibration}"]
    for p, result in enumerate(results):
        head = f"  preamble {p}: {result.samples} samples, result {result.word:016x}"
        if result.short:
            flags = "short" + (" saturated" if result.saturated else "")
            lines.append(f"{head}, {flags}")
            continue
        flags = [flag for flag, on in (("no-edge", result.no_edge),
                                       ("saturated", result.saturated)) if on]
        lines.append(head)
        lines.append(f"    peak tap {result.peak_tap} (power {result.peak_power}), "
                     f"lead tap {result.lead_tap} (power {result.lead_power}), "
                     f"noise floor {result.noise_floor}, threshold {result.threshold}")
        lines.append(f"    phase A {result.phase_a}, phase B {result.phase_b}, "
                     f"PDoA {result.pdoa}, angle {result.angle}, "
                     f"flags {' '.join(flags) if flags else 'none'}")
        slips = ", ".join(f"{kind} after {symbol}" for symbol, kind in result.slips)
        last_freq = result.symbols[-1]["next_freq"] if result.symbols else config.start_freq
        lines.append(f"    symbols {len(result.symbols)}, slips decided {slips if slips else 'none'}, "
                     f"last frequency decision {last_freq}")
    return lines


def check_case(directory, name):
    config, preambles = load_case(directory, name)
    steps = load_steps(directory, name)
    core, results, status_words = run_preambles(config, preambles, steps)
    prefix = os.path.join(directory, name)
    expected_words = read_hex(prefix + ".res.hex")
    expected_peaks = read_hex(prefix + ".peak.hex")
    expected_cir = read_hex(prefix + ".cir.hex")
    words = [result.word for result in results]
    peaks = [0 if result.short else result.peak_tap for result in results]
    failures = []
    if words != expected_words:
        failures.append("result words")
    if peaks != expected_peaks:
        failures.append("peak taps")
    if core.cir_words() != expected_cir:
        failures.append("CIR")
    if os.path.exists(prefix + ".clip.hex"):
        if [result.status_clip for result in results] != read_hex(prefix + ".clip.hex"):
            failures.append("clip flags")
    if steps is not None:
        if status_words != read_hex(prefix + ".flags.hex"):
            failures.append("STATUS clipping fields")
    return results, failures


def main(arguments):
    directory = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    if arguments[:1] == ["--cases"]:
        directory, arguments = arguments[1], arguments[2:]
    names = arguments or sorted({entry.split(".")[0] for entry in os.listdir(directory)
                                 if entry.endswith(".cfg.hex")})
    status = 0
    for name in names:
        print(f"checking {name}", flush=True)
        config, _ = load_case(directory, name)
        results, failures = check_case(directory, name)
        for line in summary_lines(name, config, results):
            print(line)
        if failures:
            print(f"{name}: MISMATCH in {', '.join(failures)}")
            status = 1
        else:
            print(f"{name}: files match the model")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
