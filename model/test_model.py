import contextlib
import importlib.util
import math
import os
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))


# The stimulus file shares its name with the standard signal module, so both
# files are loaded by path under names of their own.
def load(name, filename):
    spec = importlib.util.spec_from_file_location(name, os.path.join(HERE, filename))
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    spec.loader.exec_module(module)
    return module


cases = load("gen_cases", "gen_cases.py")
ulr = load("ulr_model", "ulr_model.py")
stimulus = load("ulr_signal", "signal.py")

SPEC_CORDIC_ANGLES = (2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
                      10430, 5215, 2608, 1304, 652, 326, 163, 81)
TURN = 2 ** 24


def degrees(units):
    return units * 360.0 / TURN


def angle_difference(a, b):
    return (a - b + 180.0) % 360.0 - 180.0


def angle_of(pair):
    return math.degrees(math.atan2(pair[1], pair[0]))


def load_ideal_words(model, signal, slot, users=range(48), phase=None):
    for u in users:
        power = int(signal.amplitudes[u] * 512) >> 10
        phi = signal.phase_units(u, slot) if phase is None else phase
        model.write_track(u, ulr.pack_track(phase=phi, frequency=signal.offset_units(u), power=power))


@contextlib.contextmanager
def rule_left_out(module, **names):
    """Replace model names for the block, as an RTL without one rule would behave."""
    old = {name: getattr(module, name) for name in names}
    for name, value in names.items():
        setattr(module, name, value)
    try:
        yield
    finally:
        for name, value in old.items():
            setattr(module, name, value)


def lone_user(user, amplitude, phase, offset_hz, **options):
    amplitudes = np.zeros(48)
    phases = np.zeros(48)
    offsets = np.zeros(48)
    amplitudes[user] = amplitude
    phases[user] = phase
    offsets[user] = offset_hz
    return stimulus.UplinkSignal(amplitudes, phases, offsets, **options)


# SINE TABLE AND CORDIC CONSTANTS

def test_sine_table_formula():
    assert len(ulr.SINE_QUARTER) == 257
    assert ulr.SINE_QUARTER[0] == 0
    assert ulr.SINE_QUARTER[256] == 2047
    for r in range(257):
        assert ulr.SINE_QUARTER[r] == round(2047 * math.sin(math.pi * r / 512)), r

    # whole-wave sine and cosine against the direct formula
    for a in range(1024):
        assert ulr.sine(a) == round(2047 * math.sin(2 * math.pi * a / 1024)), a
        assert ulr.cosine(a) == round(2047 * math.cos(2 * math.pi * a / 1024)), a
        assert ulr.SINE[a] == ulr.sine(a)


def test_cordic_constants():
    assert ulr.CORDIC_ANGLES == SPEC_CORDIC_ANGLES
    for i, value in enumerate(ulr.CORDIC_ANGLES):
        assert value == round(math.atan(2.0 ** -i) * TURN / (2 * math.pi))


def test_cordic_known_angles():
    # every quadrant, the axes and the half-turn start
    angles = [0, 1, 30, 45, 60, 89.9, 90, 91, 120, 135, 150, 179.9, 180, -179.9, -150,
              -135, -120, -91, -90, -89.9, -60, -45, -30, -1, 0.01, -0.01]
    for radius in (20000, 1_000_000, 300_000_000, 536_000_000):
        for angle in angles:
            x = round(radius * math.cos(math.radians(angle)))
            y = round(radius * math.sin(math.radians(angle)))
            e = ulr.cordic_phase(x, y)
            assert -2 ** 23 <= e < 2 ** 23
            assert abs(angle_difference(degrees(e), angle)) < 0.01, (radius, angle, degrees(e))

    # exact cases: every step takes the y >= 0 branch, and a negative x starts from the half turn
    assert ulr.cordic_phase(0, 0) == sum(SPEC_CORDIC_ANGLES)
    for x, y in ((1 << 20, 0), (12345, -6789), (1, 1), (5 << 24, 3 << 24)):
        assert ulr.cordic_phase(-x, -y) == ulr.wrap((1 << 23) + ulr.cordic_phase(x, y), 24)
    assert abs(ulr.cordic_phase(1 << 20, 0)) < 100


# ONE USER ALONE

def test_one_user_estimate():
    user, amplitude, phase = 10, 1000, 40.0
    signal = lone_user(user, amplitude, phase, 120.0)
    samples = signal.slot(0)
    symbols = ulr.split_slot(samples)
    for lanes in (1, 2):
        model = ulr.UlrModel(lanes)
        model.write_track(user, ulr.pack_track(phase=0, frequency=signal.offset_units(user), power=500))
        model.process_symbol(symbols[4], 0, 4)
        est = model.last_est[user]
        assert abs(math.hypot(*est) / (512 * amplitude) - 1) < 0.005, est
        reference_phase = degrees(signal.phase_units(user, 0))
        sent = reference_phase + math.degrees(np.angle(signal.last_symbols[user, 4]))
        assert abs(angle_difference(angle_of(est), sent)) < 0.2, est
        assert abs(angle_difference(degrees(model.last_phase_error[user]), reference_phase)) < 0.2
        if lanes == 2:
            assert math.hypot(*model.last_d[user]) < 0.002 * 512 * amplitude

        # data symbol: estimate at the QPSK point
        model.reset()
        model.write_track(user, ulr.pack_track(phase=0, frequency=signal.offset_units(user), power=500))
        model.process_symbol(symbols[5], 0, 5)
        est = model.last_est[user]
        expected = reference_phase + math.degrees(np.angle(signal.last_symbols[user, 5]))
        assert abs(math.hypot(*est) / (512 * amplitude) - 1) < 0.005, est
        assert abs(angle_difference(angle_of(est), expected)) < 0.2, (angle_of(est), expected)


def test_one_user_tracking_converges():
    user = 10
    signal = lone_user(user, 1000, 40.0, 120.0)
    model = ulr.UlrModel(2)
    start = (signal.phase_units(user, 0) - round(25 / 360 * TURN)) % TURN
    model.write_track(user, ulr.pack_track(phase=start, frequency=0, power=1000))
    errors = []
    for slot in range(40):
        model.process_symbol(ulr.split_slot(signal.slot(slot))[4], slot & 15, 4)
        errors.append(abs(degrees(model.last_phase_error[user])))
    word = ulr.unpack_track(model.read_track(user))
    assert errors[0] > 20
    assert max(errors[-5:]) < 1.0, errors[-5:]
    assert abs(word.frequency - signal.offset_units(user)) < 20, word.frequency
    est = model.last_est[user]
    assert word.power == (abs(est[0]) + abs(est[1])) >> 10
    # the reference sits at 45 degrees, where |x| + |y| is sqrt(2) times the magnitude
    assert 690 <= word.power <= 735, word.power
    phase_left = angle_difference(degrees(word.phase), degrees(signal.phase_units(user, 39)))
    assert abs(phase_left) < 1.0, phase_left


# REFERENCE SIGNAL

SEQUENCE_35 = (1, 0, 1, 1, 1, 0, 1, 0, 0, 1, 1, 0, 1, 1, 1, 0, 1, 0, 1, 0, 0, 1, 0, 1, 0, 0, 0, 0, 0, 1, 1, 1)


def test_gold_sequence():
    assert ulr.SEQUENCE[:32] == SEQUENCE_35
    assert len(ulr.SEQUENCE) == 2048

    # the recurrence of clause 7.2 run bit by bit
    x1 = [1] + [0] * 30
    x2 = [(35 >> i) & 1 for i in range(31)]
    while len(x1) < 1600 + 2048:
        i = len(x1) - 31
        x1.append((x1[i + 3] + x1[i]) % 2)
        x2.append((x2[i + 3] + x2[i + 2] + x2[i + 1] + x2[i]) % 2)
    direct = tuple((x1[n + 1600] + x2[n + 1600]) % 2 for n in range(2048))
    assert ulr.SEQUENCE == direct
    assert stimulus.scrambling(35, 2048) == list(direct)
    assert ulr.gold_sequence(0x1234, 64) != direct[:64]


def test_cover_rows():
    rows = np.array([[1]])
    for _ in range(4):
        rows = np.block([[rows, rows], [rows, -rows]])
    for cell in range(16):
        assert [ulr.cover(cell, i) for i in range(16)] == list(rows[cell]), cell
    assert [ulr.cover(3, i) for i in range(8)] == [1, -1, -1, 1, 1, -1, -1, 1]
    assert [ulr.cover(0, i) for i in range(16)] == [1] * 16
    assert ulr.cover(5, 17) == ulr.cover(5, 1)


def test_reference_bit_matches_waveform():
    sequence = stimulus.scrambling(35, 2048)
    negative = 0
    for cell in range(16):
        for n in list(range(40)) + [2047]:
            value = stimulus.reference_value(n, cell, sequence)
            b = ulr.reference_bit(cell, n)
            assert b == (1 if value.real < 0 else 0), (cell, n)
            assert abs(value - (1 + 1j) / math.sqrt(2) * (1 - 2 * b)) < 1e-12
            negative += b
    assert 0 < negative < 16 * 41


def noiseless_run(user, offset_units, cell, position, slots, reference_only=True):
    """A lone noiseless terminal loaded with its true word; the phase errors at every reference symbol."""
    signal = lone_user(user, 1000, 130.0, offset_units * stimulus.HZ_PER_UNIT, cell=cell,
                       starts=np.full(48, -position))
    model = ulr.UlrModel(2)
    model.write_cell(cell)
    model.write_track(user, ulr.pack_track(phase=signal.phase_units(user, 0), frequency=signal.offset_units(user),
                                           power=700, timing=32, position=position, first=1))
    errors = []
    for slot in slots:
        symbols = ulr.split_slot(signal.slot(slot))
        indices = [ulr.REFERENCE_INDEX] if reference_only else range(7)
        for index in indices:
            model.process_symbol(symbols[index], slot & 15, index)
            if index == ulr.REFERENCE_INDEX:
                errors.append(model.last_phase_error[user])
    return errors, model, signal


def test_phase_error_removes_reference():
    # n runs from 10 through the wrap of position into r = 1, where c(n) differs from c(n - 16)
    limit = 1 << 15
    for user, offset, cell in ((0, 1900, 0), (47, -1900, 5), (23, 300, 11), (31, -800, 6)):
        errors, model, _ = noiseless_run(user, offset, cell, 10, range(14))
        assert max(abs(e) for e in errors) < limit, (user, [degrees(e) for e in errors])
        assert model.repetitions[user] == 1 and model.transmission_slot(user) == 23

    # the check sees a reference value left in, and a slot number without r
    errors, _, _ = noiseless_run(47, -1900, 5, 10, range(14))
    with rule_left_out(ulr, reference_bit=lambda cell, n: 0):
        wrong, _, _ = noiseless_run(47, -1900, 5, 10, range(1))
    assert abs(wrong[0]) > 1 << 22
    with rule_left_out(ulr.UlrModel, transmission_slot=lambda self, user: ulr.unpack_track(self.track[user]).position):
        wrong, _, _ = noiseless_run(23, 300, 0, 10, range(14))
    assert max(abs(e) for e in wrong) > 1 << 22


def test_rotation():
    assert [ulr.rotation(position, s) for position, s in ((0, 0), (0, 1), (1, 0), (5, 4), (6, 4), (15, 6))] == \
        [0, 1 << 21, 1 << 21, 1 << 21, 0, 1 << 21]
    model = ulr.UlrModel(2)
    model.write_track(3, ulr.pack_track(phase=1000, frequency=-77, position=5))
    inc = ulr.phase_step(3, -77)
    for s in range(7):
        cosine, sine = model.nco(s)
        theta = (1000 + 528 * s * inc + (1 << 21) * ((5 + s) % 2)) % TURN
        assert (cosine[3, 0], sine[3, 0]) == (ulr.cosine(theta >> 14), ulr.sine(theta >> 14)), s

    # every data symbol of a noiseless terminal lands on its QPSK point, for both parities of n
    for position in (4, 7):
        _, model, signal = noiseless_run(12, 700, 2, position, [0], reference_only=False)
        pairs = model.demap(12)
        sent = signal.last_symbols[12, list(ulr.DATA_INDICES)]
        for j, value in enumerate(sent):
            pair = pairs[6 * position + j]
            assert pair[0] * value.real > 0 and pair[1] * value.imag > 0, (position, j, pair, value)
            assert min(abs(pair[0]), abs(pair[1])) > 60

        # without the turn, odd symbols sit 45 degrees off and one part of some of them flips
        with rule_left_out(ulr, rotation=lambda position, index: 0):
            _, model, _ = noiseless_run(12, 700, 2, position, [0], reference_only=False)
        pairs = model.demap(12)
        assert any(min(abs(pairs[6 * position + j][0]), abs(pairs[6 * position + j][1])) < 10 for j in range(6))


def test_slot_advance_across_dropped_slot():
    # slot 2 is never processed, so slot 3's advance has k = 2
    for user, offset in ((47, 1950), (0, -1950), (30, 1200)):
        errors, model, signal = noiseless_run(user, offset, 9, 0, (0, 1, 3))
        assert model.last_advance == 2 and model.last_slot == 3
        assert max(abs(e) for e in errors) < 1 << 15, [degrees(e) for e in errors]
        phase = ulr.unpack_track(model.read_track(user)).phase
        assert abs(ulr.wrap(phase - signal.phase_units(user, 3), 24)) < 1 << 15
        assert model.transmission_slot(user) == 3

    # the subcarrier's phase run over the guard as well is caught
    with rule_left_out(ulr, slot_step=lambda user, frequency: ulr.SLOT * (ulr.nominal_step(user) + frequency)):
        errors, _, _ = noiseless_run(47, 1950, 9, 0, (0, 1, 3))
    assert abs(errors[1]) > 1 << 20 and abs(errors[2]) > 1 << 15


# NPUSCH CASES

RULES_LEFT_OUT = {
    "npusch_reference": {"REFERENCE_INDEX": 3, "DATA_INDICES": (0, 1, 2, 4, 5, 6)},
    "npusch_sequence": {"reference_bit": lambda cell, n: 0},
    "npusch_rotation": {"rotation": lambda position, index: 0},
    "npusch_guard": {"slot_step": lambda user, frequency: cases.ulr.SLOT * (cases.ulr.nominal_step(user) + frequency)},
}


def test_npusch_cases_follow_the_terminals():
    for name, make in cases.NPUSCH_PLANS.items():
        plan = make()
        for lanes in (1, 2):
            assert plan.run(cases.ulr.UlrModel(lanes)) == [], (name, lanes)

        # the case fails on a block without its own rule
        with rule_left_out(cases.ulr, **RULES_LEFT_OUT[name]):
            faults = plan.run(cases.ulr.UlrModel(2))
        assert len(faults) > 10, (name, faults)


def test_npusch_sequence_flips():
    plan = cases.plan_sequence()
    bits = {user: [ulr.reference_bit(plan.cell, slot - int(plan.signal.starts[user])) for slot in range(3)]
            for user in plan.users}
    assert {b for row in bits.values() for b in row} == {0, 1}
    assert sum(len(set(row)) == 2 for row in bits.values()) >= 8, bits
    assert max(slot - int(plan.signal.starts[user]) for user in plan.users for slot in range(3)) >= 16

    # the cover alone and the sequence alone are each caught
    for rule in (lambda cell, n: ulr.SEQUENCE[n], lambda cell, n: ulr.parity(cell & n & 15)):
        with rule_left_out(cases.ulr, reference_bit=rule):
            assert plan.run(cases.ulr.UlrModel(2))


def test_npusch_rotation_parities():
    plan = cases.plan_rotation()
    parities = {(-int(plan.signal.starts[user])) % 2 for user in plan.users}
    assert parities == {0, 1}


def test_npusch_guard_band_edges():
    plan = cases.plan_guard()
    assert {0, 47} <= set(plan.users)
    offsets = [plan.signal.offset_units(user) for user in plan.users]
    assert min(abs(value) for value in offsets) >= 1790 and max(abs(value) for value in offsets) <= 2000
    assert min(offsets) < 0 < max(offsets)


# STRONGEST AND PASS REGISTERS

def test_strongest_and_pass_registers():
    for lanes in (1, 2):
        model = ulr.UlrModel(lanes)
        assert (model.strongest, model.pass_register) == (0, 0)
        powers = {u: 100 + (u * 37) % 900 for u in range(48)}
        powers[11] = powers[30] = 2000
        powers[5] = powers[44] = 3
        for u, power in powers.items():
            model.write_track(u, ulr.pack_track(power=power))
        model.process_symbol(np.zeros((528, 2), dtype=np.int64), 0, 4)

        # the registers keep the powers of the sort, though the reference symbol updated them all
        assert model.strongest == (11 << 16) | 2000
        assert model.pass_register == (44 << 16) | 3
        assert ulr.unpack_track(model.read_track(11)).power != 2000
        users = [user for user, _, _ in model.last_passes]
        assert len(users) == 48 * lanes
        assert users[0] == users[-48] == 11 and users[-1] == 44


# PASSES AGAINST A SAMPLE-BY-SAMPLE LANE MODEL

def scalar_passes(samples, words, order, index, lanes):
    """Passes of one symbol as the lanes run them, one sample and one phase step at a time."""
    bank = [list(map(int, pair)) for pair in samples]
    results = []
    amp = (0, 0)
    previous = None
    for p in range(48 * lanes):
        user = order[p % 48]
        track = ulr.unpack_track(words[user])
        inc = ulr.phase_step(user, track.frequency)
        window = track.timing >> 2
        if previous is not None:
            old = ulr.unpack_track(words[previous])
            old_inc = ulr.phase_step(previous, old.frequency)
        sums = []
        for lane in range(lanes):
            turn = ulr.ROTATION * ((track.position + index) % 2)
            phase = (track.phase + 528 * index * inc + turn + lane * inc) % TURN
            if previous is not None:
                old_turn = ulr.ROTATION * ((old.position + index) % 2)
                old_phase = (old.phase + 528 * index * old_inc + old_turn + lane * old_inc) % TURN
            accumulator = [0, 0]
            for n in range(lane, 528, lanes):
                i, q = bank[n]
                if previous is not None:
                    a = old_phase >> 14
                    c, s = ulr.cosine(a), ulr.sine(a)
                    rr = (amp[0] * c - amp[1] * s + 1024) >> 11
                    ri = (amp[0] * s + amp[1] * c + 1024) >> 11
                    i, q = ulr.sat16(i - rr), ulr.sat16(q - ri)
                    bank[n] = [i, q]
                    old_phase = (old_phase + lanes * old_inc) % TURN
                a = phase >> 14
                c, s = ulr.cosine(a), ulr.sine(a)
                if window <= n < window + 512:
                    accumulator[0] = ulr.wrap(accumulator[0] + ((i * c + q * s + 1024) >> 11), 28)
                    accumulator[1] = ulr.wrap(accumulator[1] + ((q * c - i * s + 1024) >> 11), 28)
                phase = (phase + lanes * inc) % TURN
            sums.append(accumulator)
        corr = (ulr.wrap(sum(x[0] for x in sums), 29), ulr.wrap(sum(x[1] for x in sums), 29))
        amp = (ulr.sat16((corr[0] + 256) >> 9), ulr.sat16((corr[1] + 256) >> 9))
        results.append((user, corr, amp))
        previous = user
    return results, bank


def test_passes_match_lane_model():
    rng = np.random.default_rng(21)
    amplitudes = rng.uniform(0, 3000, 48)
    signal = stimulus.UplinkSignal(amplitudes, rng.uniform(0, 360, 48), rng.uniform(-900, 900, 48),
                                   noise=300, full_scale=True, seed=21)
    symbol = ulr.split_slot(signal.slot(0))[5]
    words = [ulr.pack_track(phase=int(rng.integers(0, TURN)), frequency=int(rng.integers(-32768, 32768)),
                            power=int(rng.integers(0, 4096)), timing=int(rng.integers(0, 64)),
                            position=int(rng.integers(0, 16)))
             for _ in range(48)]
    for lanes in (1, 2):
        model = ulr.UlrModel(lanes)
        model.trace = True
        for u in range(48):
            model.write_track(u, words[u])
        model.process_symbol(symbol, 4, 5)
        results, bank = scalar_passes(symbol, words, model.last_order, 5, lanes)
        assert model.last_passes == results
        assert np.array_equal(model.last_trace[-1]["bank"], np.array(bank))


# DESIGN REVIEW R1

def crowd(noise, offset_limit, seed):
    rng = np.random.default_rng(seed)
    amplitudes = rng.uniform(50, 400, 48)
    phases = rng.uniform(0, 360, 48)
    offsets = rng.uniform(-offset_limit, offset_limit, 48)
    amplitudes[17] = 2000
    phases[17] = 40
    return stimulus.UplinkSignal(amplitudes, phases, offsets, noise=noise, seed=seed)


def test_r1_second_iteration_matches_single():
    signal = crowd(noise=50, offset_limit=100, seed=11)
    reference = ulr.split_slot(signal.slot(0))[4]
    models = {}
    for lanes in (1, 2):
        model = ulr.UlrModel(lanes)
        load_ideal_words(model, signal, 0, phase=0)
        model.process_symbol(reference, 0, 4)
        models[lanes] = model

    strong = 17
    single = models[1]
    double = models[2]
    assert double.last_order[0] == strong
    e1 = double.last_e1[strong]
    d = double.last_d[strong]
    assert double.last_est[strong] == (e1[0] + d[0], e1[1] + d[1])
    assert single.last_est[strong] == e1
    assert math.hypot(*d) < 0.02 * math.hypot(*e1), d

    power_single = ulr.unpack_track(single.read_track(strong)).power
    power_double = ulr.unpack_track(double.read_track(strong)).power
    assert abs(power_double - power_single) <= 0.02 * power_single, (power_single, power_double)
    assert power_double == min(4095, (abs(double.last_est[strong][0]) + abs(double.last_est[strong][1])) >> 10)
    phase_single = degrees(single.last_phase_error[strong])
    phase_double = degrees(double.last_phase_error[strong])
    assert abs(phase_double - phase_single) < 1.0, (phase_single, phase_double)
    assert abs(angle_difference(phase_double, degrees(signal.phase_units(strong, 0)))) < 0.5, phase_double


def test_r1_no_noise_second_iteration_near_zero():
    signal = crowd(noise=0, offset_limit=0, seed=12)
    model = ulr.UlrModel(2)
    load_ideal_words(model, signal, 0)
    model.process_symbol(ulr.split_slot(signal.slot(0))[4], 0, 4)
    for u in range(48):
        e1 = model.last_e1[u]
        d = model.last_d[u]
        assert math.hypot(*d) < 0.01 * math.hypot(*e1), (u, e1, d)
        assert math.hypot(*d) / 512 < 4, (u, d)


# DESIGN REVIEW R3

def pulse_composite(sign):
    # Every user but the strongest peaks at sample 200 of symbol 2 while the
    # strongest opposes them, so the composite peak there is 47 - 14 units
    # and removing the strongest user leaves 47 units, beyond full scale.
    strong = 20
    peak = 2 * 528 + 200
    amplitudes = np.full(48, 400.0)
    amplitudes[strong] = 14 * 400.0
    phases = np.array([-360.0 * (2 * u - 47) * (peak - 16) / 1024 for u in range(48)])
    phases[strong] += 180
    signal = stimulus.UplinkSignal(amplitudes, phases, np.zeros(48), full_scale=True)
    samples = signal.slot(0, data=np.full((48, 6), sign, dtype=complex))
    model = ulr.UlrModel(2)
    model.trace = True
    for u in range(48):
        model.write_track(u, ulr.pack_track(power=4095 if u == strong else 100))
    model.process_symbol(ulr.split_slot(samples)[2], 0, 2)
    return signal, samples, model, strong


def test_r3_cancellation_saturates():
    for sign, limit in ((1, 32767), (-1, -32768)):
        signal, samples, model, strong = pulse_composite(sign)
        assert signal.last_clipped == 0
        assert np.abs(samples).max() >= 32767
        assert model.last_order[0] == strong
        assert model.last_saturations[0] == 0

        first = model.last_trace[1]
        raw = int(first["raw"][200, 0])
        assert abs(raw) > 40000, raw
        assert first["bank"][200, 0] == limit
        assert ulr.wrap(raw, 16) * sign < 0
        assert model.last_saturations[1] > 0
        clipped = first["raw"][:, 0] != first["bank"][:, 0]
        assert np.all(np.abs(first["bank"][clipped, 0]) >= 32767)


# COMBINING

def combine_user(model, user, position, first, pairs):
    model.write_track(user, ulr.pack_track(first=first, position=position))
    for j, est in pairs:
        model.combine(user, j, est)


def entry_pair(model, user, entry):
    bank, word, half = ulr.grid_location(user, entry)
    return ulr.get_pair(model.grid_word(bank, word), half)


def exponent_of(model, user):
    bank, spare = ulr.spare_location(user)
    return ulr.spare_fields(model.grid_word(bank, spare))[2]


def test_combine_overwrite_then_add():
    model = ulr.UlrModel(2)
    user = 7
    assert ulr.grid_location(user, 22) == (2, 48 + 11, 0)
    assert ulr.grid_location(user, 23) == (2, 48 + 11, 1)
    assert ulr.spare_location(user) == (2, 481)

    combine_user(model, user, 3, 0, [(4, (1000, -2000)), (5, (-7, 9))])
    assert entry_pair(model, user, 22) == (1000, -2000)
    assert entry_pair(model, user, 23) == (-7, 9)
    word = model.grid_word(2, 48 + 11)
    assert word == ((-7 & 0xFFFF) << 48) | (9 << 32) | (1000 << 16) | (-2000 & 0xFFFF)

    # later repetitions add
    combine_user(model, user, 3, 0, [(4, (500, 2500))])
    assert entry_pair(model, user, 22) == (1500, 500)

    # the first repetition overwrites
    combine_user(model, user, 3, 1, [(4, (11, -12)), (5, (13, 14))])
    assert entry_pair(model, user, 22) == (11, -12)
    assert entry_pair(model, user, 23) == (13, 14)


def test_combine_exponent_rise_is_per_user():
    model = ulr.UlrModel(2)
    user = 7
    neighbours = (2, 12)
    for other in neighbours:
        combine_user(model, other, 0, 0, [(j, (100 * j + 7, -100 * j - 9)) for j in range(6)])
    combine_user(model, user, 0, 0, [(j, (20000 - 3 * j, -5 - 3 * j)) for j in range(6)])
    before_neighbours = {other: [entry_pair(model, other, d) for d in range(96)] for other in neighbours}
    before = [entry_pair(model, user, d) for d in range(96)]
    spare_before = model.grid_word(2, 480), model.grid_word(2, 482)

    # 20003 + 20000 needs one bit more
    combine_user(model, user, 0, 0, [(1, (20000, 3))])
    assert exponent_of(model, user) == 1
    assert entry_pair(model, user, 1) == ((19997 + 20000) >> 1, (-8 + 3) >> 1)
    for d in range(96):
        if d != 1:
            assert entry_pair(model, user, d) == (before[d][0] >> 1, before[d][1] >> 1), d
    for other in neighbours:
        assert [entry_pair(model, other, d) for d in range(96)] == before_neighbours[other]
        assert exponent_of(model, other) == 0
    assert (model.grid_word(2, 480), model.grid_word(2, 482)) == spare_before

    # scaled estimates round half up at exponent 1
    pair = entry_pair(model, user, 2)
    combine_user(model, user, 0, 0, [(2, (3, -3))])
    assert entry_pair(model, user, 2) == (pair[0] + 2, pair[1] - 1)

    # a full-size estimate needs the largest rise
    model.reset()
    combine_user(model, user, 0, 1, [(0, (2 ** 29 - 1, -2 ** 29))])
    assert exponent_of(model, user) == 14
    assert entry_pair(model, user, 0) == (32767, -32768)


def test_block_start_gives_empty_grid():
    model = ulr.UlrModel(2)
    user = 7
    combine_user(model, user, 5, 0, [(j, (30000 + j, -30000 - j)) for j in range(6)])
    combine_user(model, user, 5, 0, [(0, (30000, 0))])
    assert exponent_of(model, user) == 1

    model.write_track(user, ulr.pack_track(position=5))
    model.block_start(user)
    assert ulr.unpack_track(model.read_track(user)).start == 1
    model.advance_slots(1)
    word = ulr.unpack_track(model.read_track(user))
    assert (word.position, word.first, word.start) == (0, 1, 0)
    model.combine(user, 0, (1234, -4321))
    assert exponent_of(model, user) == 0
    assert entry_pair(model, user, 0) == (1234, -4321)
    model.combine(user, 1, (77, 0))
    assert entry_pair(model, user, 1) == (77, 0)


def test_block_start_through_symbols():
    user = 30
    signal = lone_user(user, 800, 10.0, -200.0, noise=20, seed=5)
    model = ulr.UlrModel(2)
    load_ideal_words(model, signal, 0, users=[user])
    model.write_track(user, model.read_track(user) | ulr.pack_track(position=9))
    model.block_start(user)
    sent = []
    for slot in range(2):
        model.process_slot(signal.slot(slot), slot)
        sent.extend(signal.last_symbols[user, list(ulr.DATA_INDICES)])
        word = ulr.unpack_track(model.read_track(user))
        assert (word.position, word.first, word.start) == (slot, 1, 0)
    llrs = model.demap(user)
    for d in range(12):
        assert np.sign(llrs[d][0]) == np.sign(sent[d].real), d
        assert np.sign(llrs[d][1]) == np.sign(sent[d].imag), d
        assert min(abs(llrs[d][0]), abs(llrs[d][1])) > 40


# STIMULUS

def test_signal_generator():
    user = 33
    signal = lone_user(user, 3000, 75.0, 0.0)
    samples = signal.slot(2)
    assert samples.shape == (3840, 2) and samples.dtype == np.int64
    assert not samples[3696:].any()
    for s in range(7):
        symbol = samples[528 * s:528 * (s + 1)]
        # the half subcarrier turns the prefix against the end of the body
        assert np.array_equal(symbol[:16], -symbol[512:])
        assert np.abs(np.hypot(symbol[:, 0], symbol[:, 1]) - 3000).max() < 1

    # a delayed user is found with the window moved by the same amount
    delays = np.zeros(48, dtype=int)
    delays[user] = 5
    signal = lone_user(user, 3000, 75.0, 250.0, delays=delays)
    samples = signal.slot(3)
    assert not samples[:5].any() and samples[5].any()
    model = ulr.UlrModel(2)
    model.write_track(user, ulr.pack_track(phase=signal.phase_units(user, 3), frequency=signal.offset_units(user),
                                           timing=4 * 5, position=3))
    model.process_symbol(ulr.split_slot(samples)[4], 3, 4)
    assert abs(math.hypot(*model.last_est[user]) / (512 * 3000) - 1) < 0.005
    assert abs(degrees(model.last_phase_error[user])) < 0.2

    # noise level and full scale
    signal = lone_user(user, 1000, 0.0, 0.0, noise=400, full_scale=True, seed=4)
    samples = signal.slot(0)
    assert np.abs(samples).max() == 32767
    guard = samples[3696:] / signal.last_scale
    assert abs(guard.std() / 400 - 1) < 0.15


# SLOT ADVANCE, ORDER AND RESET

def test_slot_advance():
    model = ulr.UlrModel(1)
    zeros = np.zeros((528, 2), dtype=np.int64)
    model.write_track(5, ulr.pack_track(phase=100, frequency=-300, power=9, position=14, first=1))
    model.write_track(6, ulr.pack_track(phase=200, power=8, position=9, start=1))

    # first symbol after reset: a sweep with k = 0
    model.process_symbol(zeros, 7, 0)
    assert model.last_advance == 0
    five = ulr.unpack_track(model.read_track(5))
    six = ulr.unpack_track(model.read_track(6))
    assert (five.phase, five.position, five.first) == (100, 14, 1)
    assert (six.phase, six.position, six.first, six.start) == (200, 0, 1, 0)

    model.process_symbol(zeros, 9, 1)
    assert model.last_advance == 2
    five = ulr.unpack_track(model.read_track(5))
    six = ulr.unpack_track(model.read_track(6))
    assert five.phase == (100 + 2 * (3840 * -300 + 3696 * (10 - 47) * 2 ** 14)) % TURN
    assert (five.position, five.first) == (0, 0)
    assert (six.position, six.first) == (2, 1)
    assert model.repetitions[5:7] == [1, 0]
    assert (model.transmission_slot(5), model.transmission_slot(6)) == (16, 2)

    model.process_symbol(zeros, 9, 2)
    assert model.last_advance is None

    model.process_symbol(zeros, 3, 4)
    assert model.last_advance == 10
    assert ulr.unpack_track(model.read_track(5)).position == 10
    assert model.transmission_slot(5) == 26


def test_repetition_count():
    model = ulr.UlrModel(2)
    zeros = np.zeros((528, 2), dtype=np.int64)
    model.write_track(9, ulr.pack_track(position=13))
    model.process_symbol(zeros, 0, 0)
    model.process_symbol(zeros, 5, 0)
    slots = [model.transmission_slot(9)]
    for _ in range(2100):
        model.advance_slots(5)
        slots.append(model.transmission_slot(9))
    # n runs on by 5 a slot through 128 repetitions and wraps at 2048
    assert slots[:4] == [18, 23, 28, 33]
    assert all((b - a) % 2048 == 5 for a, b in zip(slots, slots[1:]))
    assert max(slots) < 2048 and slots.index(min(slots)) > 0

    # a block start puts n to 0 and the repetition count with it
    model.block_start(9)
    model.process_symbol(zeros, 7, 0)
    assert model.transmission_slot(9) == 0 and model.repetitions[9] == 0
    model.reset()
    assert model.repetitions == [0] * 48 and model.cell == 0


def test_power_order():
    model = ulr.UlrModel(2)
    powers = {3: 700, 9: 700, 1: 4095, 40: 12, 2: 700}
    for u, power in powers.items():
        model.write_track(u, ulr.pack_track(power=power))
    order = model.power_order()
    assert order[:6] == [1, 2, 3, 9, 40, 0]
    assert order[6:] == [u for u in range(48) if u not in powers and u != 0]


def test_reset_clears_state():
    model = ulr.UlrModel(2)
    model.write_cell(0x3B)
    assert model.read_cell() == 0xB
    model.write_track(4, ulr.pack_track(phase=5, power=3))
    model.combine(4, 0, (1 << 20, 5))
    model.process_symbol(np.ones((528, 2), dtype=np.int64), 2, 0)
    assert model.pass_register != 0 and model.rises[4] > 0
    model.reset()
    assert all(model.read_track(u) == 0 for u in range(48))
    assert all(model.grid_word(b, w) == 0 for b in range(5) for w in range(512))
    assert (model.strongest, model.pass_register, model.rises[4], model.read_cell()) == (0, 0, 0, 0)
    model.process_symbol(np.zeros((528, 2), dtype=np.int64), 2, 1)
    assert model.last_advance == 0


def test_split_slot():
    samples = np.arange(3840 * 2).reshape(3840, 2) - 3840
    symbols = ulr.split_slot(samples)
    assert len(symbols) == 7
    for s, symbol in enumerate(symbols):
        assert symbol.shape == (528, 2)
        assert np.array_equal(symbol, samples[528 * s:528 * (s + 1)])


# DEMAP

def test_llr_rounding_and_clamp():
    cases = {0: 0, 127: 0, 128: 1, 383: 1, 384: 2, -128: 0, -129: -1, -384: -1, -385: -2,
             32767: 127, 32639: 127, 32384: 127, 32383: 126, -32768: -127, -32641: -127,
             -32640: -127, -32385: -127, -32384: -126}
    for part, expected in cases.items():
        assert ulr.llr(part) == expected, (part, ulr.llr(part), expected)

    model = ulr.UlrModel(2)
    combine_user(model, 3, 0, 0, [(0, (32767, -32768)), (1, (-129, 128))])
    pairs = model.demap(3)
    assert len(pairs) == 96
    assert pairs[0] == (127, -127)
    assert pairs[1] == (-1, 1)
    assert pairs[2:] == [(0, 0)] * 94


def test_words_read_at():
    expected = {0: 1, 1: 2, 2: 2, 3: 3, 39: 21, 40: 21, 41: 22, 44: 23, 45: 24, 93: 48, 94: 48, 95: 48}
    for pair, words in expected.items():
        assert ulr.words_read_at(pair) == words, pair


def test_demap_run_unchanged_grid():
    model = ulr.UlrModel(2)
    combine_user(model, 7, 3, 0, [(j, (9000 * j - 20000, 333 - 7000 * j)) for j in range(6)])
    run = model.demap_start(7)
    run.hold(10)
    assert len(run.pairs) == 12
    assert run.read() == model.demap(7)


def test_demap_scale_own_rise():
    model = ulr.UlrModel(2)
    user = 7
    combine_user(model, user, 6, 0, [(j, (5000 + 4001 * j, -3000 - 4003 * j)) for j in range(6)])
    combine_user(model, user, 7, 0, [(0, (20000, -9001)), (1, (-15555, 7777)), (2, (12345, 30000))])
    before = model.demap(user)
    stored = [entry_pair(model, user, d) for d in range(96)]

    # held on pair 40: words 0 to 20 are read, then entry 45 (word 22) rises by 2
    run = model.demap_start(user)
    run.hold(40)
    combine_user(model, user, 7, 0, [(3, (100000, -50000))])
    assert exponent_of(model, user) == 2 and run.shift() == 2
    pairs = run.read()
    assert pairs[:42] == before[:42]
    assert pairs != model.demap(user)
    for d in range(42, 96):
        if d == 45:
            assert pairs[d] == (127, -127)
            continue
        # the lost low bits only matter where they carry the rounding
        low = tuple(part & ~3 for part in stored[d])
        assert pairs[d] == (ulr.llr(low[0]), ulr.llr(low[1])), d
        assert pairs[d] == before[d], d


def test_demap_scale_rises_add():
    model = ulr.UlrModel(2)
    user = 12
    combine_user(model, user, 0, 0, [(0, (1000, -1000)), (2, (-300, 700))])
    run = model.demap_start(user)
    combine_user(model, user, 0, 0, [(1, (2 ** 29 - 1, -2 ** 29))])
    assert run.shift() == 14
    combine_user(model, user, 0, 0, [(1, (2 ** 29 - 1, 0))])
    assert run.shift() == 15

    # the sum is taken as 15 beyond that
    combine_user(model, user, 0, 0, [(1, (2 ** 29 - 1, 0))])
    assert model.rises[user] == 16 and run.shift() == 15
    pairs = run.read()
    assert entry_pair(model, user, 0) == (0, -1)
    assert pairs[0] == (0, -127)
    assert pairs[1] == (127, -127)


def test_demap_scale_other_user_rise():
    model = ulr.UlrModel(2)
    user = 12
    combine_user(model, 2, 0, 0, [(j, (20000, 20000)) for j in range(6)])
    combine_user(model, user, 15, 0, [(j, (3000 * j - 7000, 11000 - 2000 * j)) for j in range(6)])
    before = model.demap(user)
    run = model.demap_start(user)
    run.hold(41)
    combine_user(model, 2, 0, 0, [(0, (30000, 0))])
    assert model.rises[2] == 1 and run.shift() == 0
    assert run.read() == before


# RUNNER

def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        started = time.time()
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"pass {name} ({time.time() - started:.2f} s)")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
