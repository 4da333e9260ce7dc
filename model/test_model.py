import filecmp
import math
import os
import subprocess
import sys
from collections import Counter

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cpr_model as model  # noqa: E402
import make_cases  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")
RHO = math.sqrt(0.5)  # largest complex error of one rnd of both components
DELTA = RHO / 1024  # largest error of a correctly rounded twiddle
SLACK = 1e-9


def exact_round(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def by_bin(positions):
    bins = np.zeros(64, complex)
    for p, value in enumerate(positions):
        bins[model.digit_reverse(p)] = complex(*value) if isinstance(value, tuple) else value
    return bins


def circular_distance(a, b, turn=4096):
    return abs((a - b + turn // 2) % turn - turn // 2)


# ERROR BOUNDS OF THE TRANSFORMS

def forward_bound(samples):
    """Bound on |bin - DFT/2| at every position, carried stage by stage.

    Stage 1 and 2 outputs are y W~ rounded, so each adds |y| delta + rho to the error (1 + delta) E of its
    inputs, where delta = sqrt(2)/2048 bounds a correctly rounded twiddle and exponent 0 adds nothing. The
    butterflies are exact and add their four input errors, and stage 3 halves that sum and adds rho. For
    the worst legal input (|y| of 2,896 and 11,585) this gives 2.7, 19.6 and 39.8 counts.
    """
    delta = DELTA
    exact = np.array([complex(*x) for x in samples])
    error = np.zeros(64)
    for stage in range(3):
        size = 64 >> (2 * stage)
        quarter = size // 4
        new_exact = np.zeros(64, complex)
        new_error = np.zeros(64)
        for group in range(0, 64, size):
            for n in range(quarter):
                index = [group + n + q * quarter for q in range(4)]
                x = exact[index]
                carried = error[index].sum()
                for q in range(4):
                    y = sum(x[r] * (-1j) ** (q * r) for r in range(4))
                    if stage < 2:
                        new_exact[index[q]] = y * np.exp(-2j * np.pi * n * q / size)
                        new_error[index[q]] = carried
                        if n * q:
                            new_error[index[q]] = (1 + delta) * carried + abs(y) * delta + RHO
                    else:
                        new_exact[index[q]] = y / 2
                        new_error[index[q]] = carried / 2 + RHO
        exact, error = new_exact, new_error
    return error


def inverse_bound(bins):
    """Bound on |y - 16 IDFT| at every output sample, carried stage by stage.

    Each conjugate twiddle multiply adds |x| delta + rho to (1 + delta) E, each butterfly adds four errors,
    and the halving of stages 1 and 2 halves them and adds rho.
    """
    delta = DELTA
    exact = np.array([complex(*b) for b in bins])
    error = np.zeros(64)
    for stage in range(3):
        size = 4 << (2 * stage)
        quarter = size // 4
        new_exact = np.zeros(64, complex)
        new_error = np.zeros(64)
        for group in range(0, 64, size):
            for n in range(quarter):
                index = [group + n + q * quarter for q in range(4)]
                x = []
                x_error = []
                for q, i in enumerate(index):
                    w = np.exp(2j * np.pi * n * q / size)
                    x.append(exact[i] * w)
                    if n * q == 0:
                        x_error.append(error[i])
                    else:
                        x_error.append((1 + delta) * error[i] + abs(exact[i]) * delta + RHO)
                carried = sum(x_error)
                for q in range(4):
                    y = sum(x[r] * (1j) ** (q * r) for r in range(4))
                    if stage < 2:
                        new_exact[index[q]] = y / 2
                        new_error[index[q]] = carried / 2 + RHO
                    else:
                        new_exact[index[q]] = y
                        new_error[index[q]] = carried
        exact, error = new_exact, new_error
    return error


def forward_within_bound(samples):
    events = Counter()
    bins = by_bin(model.fft64(samples, events))
    reference = np.fft.fft(np.array([complex(*x) for x in samples])) / 2
    bound = by_bin(forward_bound(samples)).real
    return bool(np.all(np.abs(bins - reference) <= bound + SLACK)), events


def inverse_within_bound(bins):
    events = Counter()
    samples = np.array([complex(*y) for y in model.ifft64(bins, events)])
    reference = 16 * np.fft.ifft(by_bin(bins))
    bound = inverse_bound(bins)
    return bool(np.all(np.abs(samples - reference) <= bound + SLACK)), events


def random_block(rng):
    return [(int(i), int(q)) for i, q in rng.integers(-512, 512, (64, 2))]


def corner_block():
    block = [(0, 0)] * 64
    for position, value in {8: (511, 511), 24: (-512, 511), 40: (-512, -512), 56: (511, -512)}.items():
        block[position] = value
    return block


def bin7_block():
    return [(511 if math.cos(2 * math.pi * 7 * n / 64) >= 0 else -512,
             511 if math.sin(2 * math.pi * 7 * n / 64) >= 0 else -512) for n in range(64)]


def sample_blocks():
    rng = np.random.default_rng(7)
    return [random_block(rng) for _ in range(20)] + [corner_block(), bin7_block(),
                                                      [(511, 511)] * 64, [(-512, -512)] * 64]


# ARITHMETIC


def test_rounding_and_saturation():
    assert [model.rnd(v, 1) for v in (3, -3, 1, -1, 2, -2)] == [2, -2, 1, -1, 1, -1]
    assert [model.rnd(v, 2) for v in (5, -5, 6, -6, 7, -7)] == [1, -1, 2, -2, 2, -2]
    events = Counter()
    assert model.sat(2048, 12, events, "output") == 2047
    assert model.sat(-2049, 12, events, "output") == -2048
    assert model.sat(-2048, 12, events, "output") == -2048
    assert events["output"] == 2
    assert model.wrap(2048, 12) == -2048 and model.wrap(-2049, 12) == 2047


def test_twiddle_and_angle_tables():
    for e in range(64):
        assert model.TWIDDLE_C[e] == exact_round(1024 * math.cos(2 * math.pi * e / 64)), e
        assert model.TWIDDLE_S[e] == exact_round(-1024 * math.sin(2 * math.pi * e / 64)), e
    assert model.CORDIC_ANGLES == [exact_round(65536 * math.atan(2.0 ** -i) / (2 * math.pi))
                                   for i in range(14)]
    gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(14))
    assert model.CORDIC_START == exact_round(16384 / gain)


def test_digit_reversal_is_an_involution():
    assert sorted(model.digit_reverse(p) for p in range(64)) == list(range(64))
    assert all(model.digit_reverse(model.digit_reverse(p)) == p for p in range(64))


# TRANSFORMS

def test_forward_transform_matches_dft():
    for block in sample_blocks():
        within, events = forward_within_bound(block)
        assert within
        assert not events


def test_forward_transform_check_catches_a_wrong_twiddle(monkeypatch):
    wrong = list(model.TWIDDLE_C)
    wrong[9] = 560
    monkeypatch.setattr(model, "TWIDDLE_C", wrong)
    rng = np.random.default_rng(7)
    assert not any(forward_within_bound(random_block(rng))[0] for _ in range(4))


def test_inverse_transform_matches_idft():
    for block in sample_blocks():
        bins = model.fft64(block, Counter())
        within, events = inverse_within_bound(bins)
        assert within
        assert not events


def test_inverse_transform_check_catches_a_wrong_twiddle(monkeypatch):
    rng = np.random.default_rng(8)
    bins = [model.fft64(random_block(rng), Counter()) for _ in range(4)]
    wrong = list(model.TWIDDLE_S)
    wrong[6] = -815
    monkeypatch.setattr(model, "TWIDDLE_S", wrong)
    assert not any(inverse_within_bound(b)[0] for b in bins)


# CORDICS

def angle_table_error():
    return sum(abs(a - 65536 * math.atan(2.0 ** -i) / (2 * math.pi))
               for i, a in enumerate(model.CORDIC_ANGLES))


def vectoring_bound(magnitude):
    """Error bound of the vectoring CORDIC in 12-bit counts.

    The terms are the final rnd (0.5), the rounded angle table, the residual angle atan(2^-13) and the
    floors of iterations 1 to 13. Each floor moves the vector by at most sqrt(2), later iterations grow
    that by at most 1.04, and the final x is 1.647 |v|, so the floors turn the result by at most
    (13 sqrt(2) 1.04 + 1) / (1.647 |v|) radians.
    """
    counts = 4096 / (2 * math.pi)
    floors = (13 * math.sqrt(2) * 1.04 + 1) / (1.647 * magnitude)
    return 0.5 + angle_table_error() / 16 + counts * (math.atan(2.0 ** -13) + floors)


def test_vectoring_cordic_against_atan2():
    rng = np.random.default_rng(10)
    vectors = [(int(r * math.cos(t)), int(r * math.sin(t)))
               for r, t in zip(rng.uniform(100, 32767, 3000), rng.uniform(-math.pi, math.pi, 3000))]
    vectors += [(32767, 0), (0, 32767), (-32768, 0), (0, -32768), (-32768, -32768), (23171, -23171),
                (-1, 0), (1000, -1), (-1000, 1)]
    for i_value, q_value in vectors:
        magnitude = math.hypot(i_value, q_value)
        reference = math.atan2(q_value, i_value) * 4096 / (2 * math.pi)
        error = circular_distance(model.vectoring_phase(i_value, q_value), reference)
        assert error <= vectoring_bound(magnitude), (i_value, q_value)


def test_rotation_cordic_against_cos_sin():
    """Components within 2.5 of 1024 cos and sin for all 4096 phases.

    The bound adds the final rnd (0.5), the start value 9949 against 9949.23 (0.03), the residual angle and
    the angle table (0.14 and 0.39 at 1024), and the floors of iterations 1 to 13, at most
    13 sqrt(2) 1.04 / 16 = 1.2 after the final shift by 4.
    """
    bound = 0.5 + 0.232 * 1.647 / 16 + 1024 * (math.atan(2.0 ** -13)
                                              + angle_table_error() * 2 * math.pi / 65536) \
        + 13 * math.sqrt(2) * 1.04 / 16
    assert bound < 2.5
    events = Counter()
    for phase in range(4096):
        c, s = model.rotation_correction(phase, events)
        assert abs(c - 1024 * math.cos(2 * math.pi * phase / 4096)) <= bound, phase
        assert abs(s + 1024 * math.sin(2 * math.pi * phase / 4096)) <= bound, phase
    assert not events
    assert model.rotation_correction(65536 - 1024, events) == model.rotation_correction(3072, events)


# REVIEW FINDINGS

def run_case(name):
    samples, configs = make_cases.CASES[name]()
    return samples, model.run(samples, configs)


def test_corner_input_stays_within_16_bits():
    samples, result = run_case("corner")
    assert not result.events
    largest = max(max(abs(i), abs(q)) for bins in result.bins for i, q in bins)
    assert 20000 < largest <= 23171
    events = Counter()
    bins = model.fft64(bin7_block(), events)
    assert not events
    assert max(abs(complex(*b)) for b in bins) > 20000
    assert max(max(abs(i), abs(q)) for i, q in result.output) <= 1448


def test_bypass_output_is_twice_the_input():
    """Every output equals twice its input within 4 LSB, with no bias.

    A worst-case sum of the rounding errors over 64 bins is far too loose to be useful here. The errors
    of the many roundings are close to independent instead, and on full-scale random input their standard
    deviation at the output is 0.7 LSB (largest error seen 3 LSB), so 4 LSB is about six deviations.
    """
    for name in ("bypass_signals", "full_rate_bypass"):
        samples, result = run_case(name)
        assert not result.events
        assert len(result.output) == len(samples) - 4 * 48
        difference = np.array([complex(*y) - 2 * complex(*x) for x, y in zip(samples, result.output)])
        assert np.max(np.abs(difference.real)) <= 4 and np.max(np.abs(difference.imag)) <= 4
        assert abs(difference.real.mean()) < 0.1 and abs(difference.imag.mean()) < 0.1


@pytest.mark.parametrize("name,pilots", [("hop", (5, 6)), ("hop7", (7, 57))])
def test_pilots_off_multiples_of_four_give_a_steady_phase(name, pilots):
    samples, result = run_case(name)
    assert result.configs[0].pilots == pilots
    steady = result.smoothed[-1]
    assert all(circular_distance(s, steady) <= 4 for s in result.smoothed)
    assert max(result.smoothed) - min(result.smoothed) <= 8


def test_slip_of_one_pilot_gives_no_half_turn():
    samples, result = run_case("slip")
    steady = result.smoothed[0] % 4096
    assert all(circular_distance(s, steady) < 1024 for s in result.smoothed)
    assert all(circular_distance(s, steady) <= 16 for s in result.smoothed[28:])
    assert all(abs(model.wrap(s - result.smoothed[0], 16)) <= 16 for s in result.smoothed[28:])

    # Separately unwrapped pilots gain a whole turn on B over the slip, so their mean turns half a turn
    unwrapped = []
    for phases in zip(*result.pilot_phases):
        track = [phases[0]]
        for phase in phases[1:]:
            track.append(track[-1] + model.wrap(phase - track[-1], 12))
        unwrapped.append(track)
    mean = [(a + b) / 2 for a, b in zip(*unwrapped)]
    assert abs(abs(mean[-1] - mean[0]) - 2048) < 100


def test_steady_phase_after_reset_is_not_scaled_down():
    samples, result = run_case("startup")
    assert result.fresh[0]
    assert all(abs(model.wrap(s - 1600, 16)) <= 8 for s in result.smoothed[:5])
    assert abs(model.wrap(result.smoothed[0] - 1600, 16)) <= 4


def test_pilot_change_gives_no_phase_error():
    samples, result = run_case("pilot_change")
    assert result.fresh[20] and sum(result.fresh) == 2
    for n, s in enumerate(result.smoothed):
        expected = 200 if n < 20 else 1800
        assert circular_distance(s, expected) <= 8, n
    assert not any(result.updated[16:31])
    assert all(result.updated[11:16]) and result.updated[31]


def test_lms_weights_keep_their_sum_and_smooth():
    samples, result = run_case("lms")
    assert not result.events
    for weights in result.weights:
        assert weights[model.OWN_TAP] == 0
        assert sum(weights) == 1 << 14
    assert result.updated[:11] == [False] * 11 and all(result.updated[11:])
    moved = max(abs(u - v) for u, v in zip(result.weights[-1], model.initial_weights()))
    assert moved > 1000

    # Collapse onto the own tap would make s follow p, so s must stay much smoother than p
    p = np.array(result.unwrapped[:len(result.smoothed)], dtype=float)
    s = np.array(result.smoothed, dtype=float)
    assert np.var(np.diff(s)) < 0.25 * np.var(np.diff(p))


def test_lms_saturation_raises_its_flag():
    samples, result = run_case("lms_saturation")
    assert result.flags == 1 << model.STATUS_BITS["lms"]
    assert any(abs(u) == (1 << 17) - 1 or u == -(1 << 17) for u in result.weights[-1])


def test_legal_cases_raise_no_flag():
    for name in make_cases.CASES:
        if name != "lms_saturation":
            assert run_case(name)[1].flags == 0, name


def test_configuration_takes_effect_at_its_block():
    samples, result = run_case("controls")
    bypass = [c.bypass for c in result.configs]
    assert bypass[9] == 0 and bypass[10] == 1 and bypass[25] == 1 and bypass[26] == 0
    for n, correction in enumerate(result.corrections):
        if bypass[n]:
            assert correction == (1024, 0)
        else:
            assert correction == model.rotation_correction(result.smoothed[n], Counter())


# RING REGISTERS

def test_ring_registers():
    registers = model.RingRegisters()
    assert [registers.read(a) for a in range(0x10)] == [12, 52, 0x08, 0, 0, 0, 0xC5, 0,
                                                        0, 0, 0, 0, 0, 0, 0, 0]
    registers.write(0x00, 0xFF)
    registers.write(0x02, 0xFF)
    registers.write(0x06, 0x00)
    registers.write(0x0B, 0x55)
    assert registers.read(0x00) == 0x3F and registers.read(0x02) == 0x1F
    assert registers.read(0x06) == 0xC5 and registers.read(0x0B) == 0
    assert registers.config == model.Config(63, 52, 15, 1)

    registers.report(0xABCD, 0b100110, model.Config(5, 6, 3, 1))
    assert registers.read(0x05) == 0
    assert registers.read(0x04) == 0xCD and registers.read(0x05) == 0xAB
    registers.report(0x1234, 0, model.Config())
    assert registers.read(0x05) == 0xAB and registers.read(0x04) == 0x34 and registers.read(0x05) == 0x12
    assert [registers.read(a) for a in (0x08, 0x09, 0x0A)] == [12, 52, 0x08]

    assert registers.read(0x03) == 0b100110
    registers.write(0x03, 0b000100)
    assert registers.read(0x03) == 0b100010
    registers.cycle(write=(0x03, 0xFF), report=(0, 0b000010, model.Config()))
    assert registers.read(0x03) == 0b000010


def test_ring_packets():
    registers = model.RingRegisters()
    assert registers.serve([0x02, 0x06, 0x00]) == [0x01, 0x06, 0x00]
    assert registers.serve([0x00, 0x06, 0x00]) == [0x40, 0x06, 0xC5]
    assert registers.serve([0x40, 0x06, 0x00]) == [0x40, 0x06, 0x00]
    assert registers.serve([0x80, 0x01, 0x07, 0x00]) == [0xC0, 0x01, 0x07, 0x00]
    assert registers.read(0x01) == 52
    assert registers.serve([0x80, 0x01, 0x07]) == [0xC0, 0x01, 0x07]
    assert registers.read(0x01) == 7


# VECTORS ON DISK

def test_vectors_on_disk_are_current(tmp_path):
    subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), str(tmp_path)],
                   check=True, capture_output=True)
    for name in make_cases.CASES:
        fresh = tmp_path / name
        stored = os.path.join(CASES, name)
        files = sorted(os.listdir(fresh))
        assert files == sorted(os.listdir(stored)), name
        match, mismatch, errors = filecmp.cmpfiles(stored, fresh, files, shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


def test_vector_format():
    folder = os.path.join(CASES, "full_rate")
    lines = {}
    for name in ("input", "output", "config", "phase", "counts", "flags"):
        with open(os.path.join(folder, name + ".hex")) as handle:
            text = handle.read().splitlines()
        assert text[0] == "// generated by model/make_cases.py"
        lines[name] = text[1:]
    counts = [int(v, 16) for v in lines["counts"]]
    assert counts == [len(lines["input"]), len(lines["output"]), len(lines["config"])]
    assert counts[1] == counts[0] - 4 * 24 and len(lines["phase"]) == counts[1] // 24
    assert {len(v) for v in lines["input"]} == {10} and {len(v) for v in lines["output"]} == {12}
    assert lines["config"][0] == "00000c3408"

    def unpack(word, bits):
        mask = (1 << bits) - 1
        fields = [(word >> (bits * k)) & mask for k in range(4)]
        signed = [v - (1 << bits) if v >> (bits - 1) else v for v in fields]
        return [(signed[0], signed[1]), (signed[2], signed[3])]

    samples, result = run_case("full_rate")
    assert [s for line in lines["input"] for s in unpack(int(line, 16), 10)] == samples
    assert [s for line in lines["output"] for s in unpack(int(line, 16), 12)] == result.output
    assert [int(v, 16) for v in lines["phase"]] == result.smoothed
