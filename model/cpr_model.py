from collections import Counter
from dataclasses import dataclass, field
from typing import NamedTuple

# NUMBER FORMATS


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - (value < 0)) >> shift


def sat(value, width, events=None, unit=None):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    clamped = min(max(value, low), high)
    if clamped != value and events is not None:
        events[unit] += 1
    return clamped


def wrap(value, width):
    half = 1 << (width - 1)
    return ((value + half) % (1 << width)) - half


def cmul(value, factor, shift, width, events, unit):
    a, b = value
    c, s = factor
    return (sat(rnd(a * c - b * s, shift), width, events, unit),
            sat(rnd(a * s + b * c, shift), width, events, unit))


# TWIDDLES

COSINE_QUADRANT = [1024, 1019, 1004, 980, 946, 903, 851, 792, 724,
                   650, 569, 483, 392, 297, 200, 100, 0]


def build_twiddles():
    cosine = [0] * 64
    sine = [0] * 64
    for e in range(17):
        cosine[e] = COSINE_QUADRANT[e]
        cosine[(64 - e) % 64] = COSINE_QUADRANT[e]
        cosine[32 - e] = -COSINE_QUADRANT[e]
        cosine[32 + e] = -COSINE_QUADRANT[e]
    for e in range(17):
        sine[e] = -COSINE_QUADRANT[16 - e]
        sine[(64 - e) % 64] = COSINE_QUADRANT[16 - e]
    for e in range(17, 32):
        sine[e] = sine[32 - e]
        sine[64 - e] = -sine[e]
    return cosine, sine


TWIDDLE_C, TWIDDLE_S = build_twiddles()


def twiddle(exponent):
    return TWIDDLE_C[exponent % 64], TWIDDLE_S[exponent % 64]


def digit_reverse(position):
    return (position % 4) * 16 + ((position // 4) % 4) * 4 + position // 16


# FORWARD TRANSFORM

FFT_STAGE_WIDTHS = (13, 15)


def fft64(samples, events):
    """Natural-order samples in, bins in digit-reversed positions out."""
    a = [tuple(x) for x in samples]
    for stage in range(3):
        size = 64 >> (2 * stage)
        quarter = size // 4
        step = 64 // size
        result = [None] * 64
        for group in range(0, 64, size):
            for n in range(quarter):
                index = [group + n + q * quarter for q in range(4)]
                x0, x1, x2, x3 = (a[i] for i in index)
                y = [
                    (x0[0] + x1[0] + x2[0] + x3[0], x0[1] + x1[1] + x2[1] + x3[1]),
                    (x0[0] + x1[1] - x2[0] - x3[1], x0[1] - x1[0] - x2[1] + x3[0]),
                    (x0[0] - x1[0] + x2[0] - x3[0], x0[1] - x1[1] + x2[1] - x3[1]),
                    (x0[0] - x1[1] - x2[0] + x3[1], x0[1] + x1[0] - x2[1] - x3[0]),
                ]
                for q in range(4):
                    if stage < 2:
                        result[index[q]] = cmul(y[q], twiddle(n * q * step), 10,
                                                FFT_STAGE_WIDTHS[stage], events, "fft")
                    else:
                        result[index[q]] = (sat(rnd(y[q][0], 1), 16, events, "fft"),
                                            sat(rnd(y[q][1], 1), 16, events, "fft"))
        a = result
    return a


# INVERSE TRANSFORM

def ifft64(bins, events):
    """Digit-reversed bins in, 18-bit natural-order samples out (before the output rounding)."""
    a = [tuple(x) for x in bins]
    for stage in range(3):
        size = 4 << (2 * stage)
        quarter = size // 4
        step = 64 // size
        result = [None] * 64
        for group in range(0, 64, size):
            for n in range(quarter):
                index = [group + n + q * quarter for q in range(4)]
                x = []
                for q in range(4):
                    c, s = twiddle(n * q * step)
                    x.append(cmul(a[index[q]], (c, -s), 10, 16, events, "ifft"))
                x0, x1, x2, x3 = x
                y = [
                    (x0[0] + x1[0] + x2[0] + x3[0], x0[1] + x1[1] + x2[1] + x3[1]),
                    (x0[0] - x1[1] - x2[0] + x3[1], x0[1] + x1[0] - x2[1] - x3[0]),
                    (x0[0] - x1[0] + x2[0] - x3[0], x0[1] - x1[1] + x2[1] - x3[1]),
                    (x0[0] + x1[1] - x2[0] - x3[1], x0[1] - x1[0] - x2[1] + x3[0]),
                ]
                for q in range(4):
                    if stage < 2:
                        result[index[q]] = (sat(rnd(y[q][0], 1), 16, events, "ifft"),
                                            sat(rnd(y[q][1], 1), 16, events, "ifft"))
                    else:
                        result[index[q]] = y[q]
        a = result
    return a


# CORDICS

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
CORDIC_START = 9949


def vectoring_phase(i_value, q_value):
    """12-bit phase of a bin, 4096 counts a turn."""
    x, y, z = i_value, q_value, 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return rnd(z, 4) % 4096


def rotation_correction(phase, events):
    """C + jS = 1024 exp(-j 2 pi phase / 4096) for a 16-bit smoothed phase."""
    a = (-phase) % 4096
    quadrant = a >> 10
    x, y, z = CORDIC_START, 0, 16 * (a & 0x3FF)
    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
    c, s = ((x, y), (-y, x), (-x, -y), (y, -x))[quadrant]
    return (sat(rnd(c, 4), 12, events, "rotator"),
            sat(rnd(s, 4), 12, events, "rotator"))


# CONFIGURATION

class Config(NamedTuple):
    pilot_a: int = 12
    pilot_b: int = 52
    step: int = 8
    bypass: int = 0

    @property
    def control(self):
        return (self.step & 0xF) | (self.bypass & 1) << 4

    @property
    def pilots(self):
        return self.pilot_a & 0x3F, self.pilot_b & 0x3F

    @classmethod
    def from_registers(cls, pilot_a, pilot_b, control):
        return cls(pilot_a & 0x3F, pilot_b & 0x3F, control & 0xF, (control >> 4) & 1)


DEFAULT_CONFIG = Config()

STATUS_BITS = {"rate_refused": 0, "fft": 1, "rotator": 2, "ifft": 3, "output": 4, "lms": 5}


def status_flags(events):
    flags = 0
    for unit, count in events.items():
        if count:
            flags |= 1 << STATUS_BITS[unit]
    return flags


# PILOT UNIT

class PilotUnit:
    def __init__(self):
        self.previous_pilots = None
        self.offset = 0
        self.combined = 0
        self.unwrapped = 0

    def block(self, number, bins, pilots):
        phases = []
        for bin_index in pilots:
            i_value, q_value = bins[digit_reverse(bin_index)]
            hop = 1024 * ((3 * bin_index * (number % 4)) % 4)
            phases.append((vectoring_phase(i_value, q_value) - hop) % 4096)
        phi_a, phi_b = phases

        fresh = pilots != self.previous_pilots
        if fresh:
            self.offset = (phi_b - phi_a) % 4096
            combined = phi_a
            unwrapped = combined
        else:
            delta = wrap(phi_b - phi_a - self.offset, 12)
            combined = (phi_a + rnd(delta, 1)) % 4096
            unwrapped = (self.unwrapped + wrap(combined - self.combined, 12)) % 65536

        self.previous_pilots = pilots
        self.combined = combined
        self.unwrapped = unwrapped
        return fresh, phi_a, phi_b, unwrapped


# SMOOTHER

TAPS = 16
OWN_TAP = 11
BALANCE_TAP = 10
LOOK_AHEAD = TAPS - 1 - OWN_TAP


def initial_weights():
    weights = [1092] * TAPS
    weights[BALANCE_TAP] = 1096
    weights[OWN_TAP] = 0
    return weights


class Smoother:
    def __init__(self):
        self.weights = initial_weights()
        self.phase = []
        self.generation = []
        self.tag = 0

    def push(self, unwrapped, fresh):
        if fresh and self.phase:
            self.tag = (self.tag + 1) % 16
        self.phase.append(unwrapped)
        self.generation.append(self.tag)

    def smooth(self, n, step, events):
        """Smooth block n once block n + 4 is in, then run the LMS update."""
        taps = [n - OWN_TAP + i for i in range(TAPS)]
        used = [block >= 0 and self.generation[block] == self.generation[n] for block in taps]
        d = [wrap(self.phase[block] - self.phase[n], 16) if use else 0
             for block, use in zip(taps, used)]
        total = sum(self.weights[i] * d[i] for i in range(TAPS) if i != OWN_TAP)
        smoothed = (self.phase[n] + rnd(15 * total, 18)) % 65536

        updated = all(used)
        if updated:
            # The status register has no smoother flag, so a clamped error reports as an LMS event
            error = sat(-rnd(total, 14), 16, events, "lms")
            shift = step + 8
            balance = 0
            for i in range(TAPS):
                if i in (BALANCE_TAP, OWN_TAP):
                    continue
                delta = rnd(error * (d[i] - d[BALANCE_TAP]), shift)
                balance += delta
                self.weights[i] = sat(self.weights[i] + delta, 18, events, "lms")
            self.weights[BALANCE_TAP] = sat(self.weights[BALANCE_TAP] - balance, 18, events, "lms")
        return smoothed, updated


# WHOLE SLICE

@dataclass
class Result:
    output: list = field(default_factory=list)        # (I, Q) of every kept output sample
    smoothed: list = field(default_factory=list)      # s[n] of every output block
    unwrapped: list = field(default_factory=list)     # p[m] of every input block
    pilot_phases: list = field(default_factory=list)  # (phiA, phiB) after hop removal
    fresh: list = field(default_factory=list)
    corrections: list = field(default_factory=list)   # (C, S) of every output block
    weights: list = field(default_factory=list)       # weights after each output block
    updated: list = field(default_factory=list)
    bins: list = field(default_factory=list)          # forward transform output, by position
    events: Counter = field(default_factory=Counter)
    configs: list = field(default_factory=list)       # configuration of every input block

    @property
    def flags(self):
        return status_flags(self.events)


class Core:
    """One core from a reset on: feed it blocks of 48 new samples in order."""

    def __init__(self):
        self.history = [(0, 0)] * 16
        self.pilot = PilotUnit()
        self.smoother = Smoother()
        self.bins = []
        self.configs = []
        self.result = Result()

    def push_block(self, new_samples, config):
        assert len(new_samples) == 48
        number = len(self.bins)
        window = self.history + [tuple(x) for x in new_samples]
        self.history = window[48:]
        result = self.result

        bins = fft64(window, result.events)
        self.bins.append(bins)
        self.configs.append(config)
        result.bins.append(bins)
        result.configs.append(config)

        fresh, phi_a, phi_b, unwrapped = self.pilot.block(number, bins, config.pilots)
        self.smoother.push(unwrapped, fresh)
        result.fresh.append(fresh)
        result.pilot_phases.append((phi_a, phi_b))
        result.unwrapped.append(unwrapped)

        n = number - LOOK_AHEAD
        if n < 0:
            return []
        smoothed, updated = self.smoother.smooth(n, config.step, result.events)
        result.smoothed.append(smoothed)
        result.updated.append(updated)
        result.weights.append(list(self.smoother.weights))
        return self.correct(n, smoothed)

    def correct(self, n, smoothed):
        events = self.result.events
        if self.configs[n].bypass:
            correction = (1024, 0)
        else:
            correction = rotation_correction(smoothed, events)
        self.result.corrections.append(correction)

        rotated = [cmul(b, correction, 10, 16, events, "rotator") for b in self.bins[n]]
        samples = ifft64(rotated, events)
        kept = [(sat(rnd(i, 2), 12, events, "output"), sat(rnd(q, 2), 12, events, "output"))
                for i, q in samples[16:]]
        self.result.output.extend(kept)
        return kept


def config_schedule(configs, blocks):
    """Configuration of every block from a map of block number to the configuration taking effect there."""
    current = DEFAULT_CONFIG
    schedule = []
    for number in range(blocks):
        current = configs.get(number, current)
        schedule.append(current)
    return schedule


def run(samples, configs=None):
    """Run complete blocks of samples through a core that has just left reset."""
    blocks = len(samples) // 48
    schedule = config_schedule(configs or {0: DEFAULT_CONFIG}, blocks)
    core = Core()
    for number in range(blocks):
        core.push_block(samples[48 * number:48 * number + 48], schedule[number])
    return core.result


# RING REGISTERS

class RingRegisters:
    """Register file of one ring node, seen from the ring side."""

    PILOT_A, PILOT_B, CONTROL, STATUS = 0x00, 0x01, 0x02, 0x03
    PHASE_LO, PHASE_HI, ID = 0x04, 0x05, 0x06
    APPLIED_A, APPLIED_B, APPLIED_CTRL = 0x08, 0x09, 0x0A
    IDENTIFIER = 0xC5

    def __init__(self):
        self.reset()

    def reset(self):
        self.pilot_a = DEFAULT_CONFIG.pilot_a
        self.pilot_b = DEFAULT_CONFIG.pilot_b
        self.control = DEFAULT_CONFIG.control
        self.status = 0
        self.phase = 0
        self.phase_high = 0
        self.applied = (0, 0, 0)

    @property
    def config(self):
        return Config.from_registers(self.pilot_a, self.pilot_b, self.control)

    def read(self, address):
        if address == self.PILOT_A:
            return self.pilot_a
        if address == self.PILOT_B:
            return self.pilot_b
        if address == self.CONTROL:
            return self.control
        if address == self.STATUS:
            return self.status
        if address == self.PHASE_LO:
            self.phase_high = (self.phase >> 8) & 0xFF
            return self.phase & 0xFF
        if address == self.PHASE_HI:
            return self.phase_high
        if address == self.ID:
            return self.IDENTIFIER
        if address in (self.APPLIED_A, self.APPLIED_B, self.APPLIED_CTRL):
            return self.applied[address - self.APPLIED_A]
        return 0

    def write(self, address, data):
        data &= 0xFF
        if address == self.PILOT_A:
            self.pilot_a = data & 0x3F
        elif address == self.PILOT_B:
            self.pilot_b = data & 0x3F
        elif address == self.CONTROL:
            self.control = data & 0x1F
        elif address == self.STATUS:
            self.status &= ~data & 0x3F

    def report(self, phase, flags, applied):
        """A status report from the core: OR in the flags, replace phase and applied configuration."""
        self.status |= flags & 0x3F
        self.phase = phase & 0xFFFF
        self.applied = (applied.pilot_a & 0x3F, applied.pilot_b & 0x3F, applied.control)

    def cycle(self, write=None, report=None):
        """A write and a report in one cycle: the report is applied last, so a set flag wins over its clear."""
        if write is not None:
            self.write(*write)
        if report is not None:
            self.report(*report)

    def serve(self, packet):
        """Bytes that this node forwards for one packet received on ring_in."""
        packet = [b & 0xFF for b in packet]
        if len(packet) == 0:
            return packet
        header = packet[0]
        done = header & 0x40
        hops = header & 0x3F
        if done:
            return packet
        if hops:
            return [(header & 0xC0) | (hops - 1)] + packet[1:]
        forwarded = [header | 0x40] + packet[1:]
        is_write = header & 0x80
        if not is_write and len(packet) >= 3:
            forwarded[2] = self.read(packet[1])
        if is_write and len(packet) == 3:
            self.write(packet[1], packet[2])
        return forwarded
