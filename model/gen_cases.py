#!/usr/bin/env python3

import importlib.util
import sys
from pathlib import Path

# model/ holds a module named signal, which must not hide the standard library's
HERE = Path(__file__).resolve().parent
if sys.path and Path(sys.path[0] or ".").resolve() == HERE:
    sys.path.pop(0)

import numpy as np


def load(name, file):
    spec = importlib.util.spec_from_file_location(name, HERE / file)
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    spec.loader.exec_module(module)
    return module


ulr = load("ulr_model", "ulr_model.py")
stimulus = load("ulr_signal", "signal.py")

ROOT = HERE.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py"
LANES = 2

USERS = ulr.USERS
SLOT = ulr.SLOT
SYMBOL = ulr.SYMBOL

# SCRIPT OPCODES (as in tb/ulr_rx_tb.sv)
OP_END = 0x00
OP_HEADER = 0x01
OP_CHAN_PHASE = 0x02
OP_STEP = 0x03
OP_RST = 0x10
OP_CHAN_RST = 0x11
OP_ALIGN = 0x12
OP_REQ_RESET = 0x13
OP_STREAM = 0x20
OP_STREAM_WAIT = 0x21
OP_STREAM_STOP = 0x22
OP_STROBE = 0x23
OP_WAIT_ACCEPT = 0x24
OP_WAIT_CLK = 0x25
OP_CHAN_ALIGN = 0x26
OP_CLK_STOP = 0x27
OP_CLK_START = 0x28
OP_REG_WRITE = 0x30
OP_REG_READ = 0x31
OP_REG_POLL = 0x32
OP_REG_SAVE = 0x33
OP_TRACK_WRITE = 0x34
OP_TRACK_CHECK = 0x35
OP_FIGURE = 0x36
OP_TRACK_RACE = 0x37
OP_LOOP = 0x38
OP_UNTIL = 0x39
OP_TRACK_ANY = 0x3A
OP_LLR_EXPECT = 0x40
OP_LLR_WAIT = 0x41
OP_LLR_CHECK = 0x42
OP_READY = 0x43
OP_LLR_DROP = 0x44
OP_LLR_VALID = 0x45

# STROBE PLACES
MIDDLE = 0
EARLIEST = 1
LATEST = 2

# REGISTERS
CTRL = 0x00
STATUS = 0x01
DEMAP = 0x02
BLOCK_START = 0x03
SYMBOLS = 0x04
CYCLES = 0x05
STRONGEST = 0x06
PASS = 0x07
CELL = 0x08

# READY PATTERNS
READY_HIGH = 0
READY_RANDOM = 1
READY_STALLS = 2
READY_LOW = 3
READY_COUNT = 4

CLK_PS = 8333
REQ_RESET_DATA = 0x5A5A5A5A  # reg_wdata of a request that rst_n cuts


def track_lo(user):
    return 0x80 + 2 * user


def track_hi(user):
    return 0x81 + 2 * user


def llr_word(pair):
    """llr_data as the block sends it: {Q LLR, I LLR}."""
    return ((pair[1] & 0xFF) << 8) | (pair[0] & 0xFF)


class Case:
    """One run: its script, its samples and the reference model that follows it."""

    def __init__(self, name, chan_phase_ps, watchdog_us, lanes=None):
        self.name = name
        self.chan_phase_ps = chan_phase_ps
        self.watchdog_us = watchdog_us
        self.words = []
        self.samples = []
        self.checks = 0
        self.model = ulr.UlrModel(LANES if lanes is None else lanes)
        self.strobes = 0
        self.processed = 0
        self.dropped = 0
        self.sample_count = 0
        self.steps = 0
        self.snapshots = {}

    # SCRIPT WORDS

    def op(self, code, sub=0, a=0, b=0, *extra):
        self.words.append((code << 56) | (sub << 48) | ((a & 0xFFFF) << 32) | (b & 0xFFFFFFFF))
        for word in extra:
            self.words.append(word & ((1 << 64) - 1))

    def step(self):
        self.steps += 1
        self.op(OP_STEP, a=self.steps)
        return self.steps

    def wait_clk(self, cycles):
        self.op(OP_WAIT_CLK, b=cycles)

    def align(self, edges, delay_ps):
        self.op(OP_ALIGN, a=edges, b=delay_ps)

    # SAMPLES AND STROBES

    def add_samples(self, block):
        block = np.asarray(block, dtype=np.int64).reshape(-1, 2)
        start = len(self.samples)
        for i, q in block:
            self.samples.append(((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF))
        return start

    def stream(self, start, count, interval=16, strobe=False, place=MIDDLE, immediate=False, resume=False):
        """Queue a frame of samples; a frame with strobe starts a slot. Returns the accepted count at its end.

        A resumed frame follows a reset release at once: sample 0 waits at the port from the
        release, and the slot's strobe comes after smp_ready rises.
        """
        strobe = strobe or resume
        sub = (1 if strobe else 0) | (place << 1) | (8 if immediate else 0) | (16 if resume else 0)
        self.op(OP_STREAM, sub, interval, count, start)
        if strobe:
            self.strobes += 1
        self.sample_count += count
        return self.sample_count

    def strobe_now(self):
        self.op(OP_STROBE)
        self.strobes += 1

    def slot_count(self):
        return self.strobes & 15

    def wait_accept(self, count):
        self.op(OP_WAIT_ACCEPT, b=count)

    def stream_wait(self, cycles=3_000_000):
        self.op(OP_STREAM_WAIT, b=cycles)

    def stream_stop(self):
        """Stop the sample stream; accepted counts start again from 0."""
        self.op(OP_STREAM_STOP)
        self.sample_count = 0

    # MODEL SIDE OF A SLOT

    def process(self, symbols, indices, slot=None):
        """Run the model over symbols (list of seven 528x2 arrays) for the given indices."""
        slot = self.slot_count() if slot is None else slot
        for index in indices:
            self.model.process_symbol(symbols[index], slot, index)
            self.processed += 1
            for user, tables in self.snapshots.items():
                tables.append(self.model.demap(user))

    def watch(self, user):
        """Keep the user's LLRs after every processed symbol, indexed by the SYMBOLS count."""
        self.snapshots[user] = [None] * self.processed + [self.model.demap(user)]

    def reset_model(self):
        self.model.reset()
        self.strobes = 0
        self.processed = 0
        self.dropped = 0

    # REGISTERS

    def write(self, addr, data, plain=None):
        plain = addr < 0x80 if plain is None else plain
        self.op(OP_REG_WRITE, 1 if plain else 0, addr, data)

    def read(self, addr, expected, mask=0xFFFFFFFF, plain=None, after_release=False):
        plain = addr < 0x80 if plain is None else plain
        self.op(OP_REG_READ, (1 if plain else 0) | (2 if after_release else 0), addr, expected, mask)
        self.checks += 1

    def cycles_in_range(self, figure=False, highest=30000):
        """CYCLES no lower than the 96 passes of 264 reads and no higher than `highest`."""
        self.save(CYCLES, 0)
        self.op(OP_FIGURE, 0 if figure else 8, 96 * 264, highest)
        self.checks += 1

    def llr_valid_wait(self, cycles=2000):
        self.op(OP_LLR_VALID, b=cycles)

    def poll(self, addr, value, mask=0xFFFFFFFF, timeout=400_000, at_least=False):
        self.op(OP_REG_POLL, 2 if at_least else 0, addr, value, (timeout << 32) | mask)

    def loop(self):
        self.op(OP_LOOP)

    def until(self, symbols, turns=20000):
        """Repeat from the last loop() until SYMBOLS counts `symbols`."""
        self.op(OP_UNTIL, 0, turns, symbols)

    def save(self, addr, slot):
        self.op(OP_REG_SAVE, slot, addr)

    def wait_symbols(self, count=None, timeout=400_000):
        """Wait until SYMBOLS counts `count` processed symbols (default: all that the model has seen)."""
        count = self.processed if count is None else count
        self.poll(SYMBOLS, count, 0xFFFF, timeout, at_least=True)

    def wait_clear(self):
        self.poll(STATUS, 1, 1, 5000)

    def enable(self, on=True):
        self.write(CTRL, 1 if on else 0)

    # TRACKING WORDS

    def load_track(self, user, word):
        self.op(OP_TRACK_WRITE, 0, user, 0, word)
        self.model.write_track(user, word)

    def check_track(self, user, expected=None):
        expected = self.model.read_track(user) if expected is None else expected
        self.op(OP_TRACK_CHECK, 0, user, 0, expected)
        self.checks += 1

    def check_all_tracks(self):
        for user in range(USERS):
            self.check_track(user)

    def check_track_any(self, user, first, second):
        """The word read must be one of two, as when updates may run during the read."""
        self.op(OP_TRACK_ANY, 0, user, 0, first, second)
        self.checks += 1

    def block_start(self, user):
        self.write(BLOCK_START, user, plain=False)
        self.model.block_start(user)

    def set_cell(self, cell):
        self.write(CELL, cell)
        self.model.write_cell(cell)

    # LLR

    def ready(self, pattern, param=0):
        self.op(OP_READY, pattern, 0, param)

    def expect_llr(self, user, tables, base=0, snapshot=False):
        words = []
        for table in tables:
            packed = [llr_word(pair) for pair in table]
            for w in range(24):
                value = 0
                for j in range(4):
                    value |= packed[4 * w + j] << (16 * j)
                words.append(value)
        self.op(OP_LLR_EXPECT, 1 if snapshot else 0, user, len(tables), base, *words)

    def demap_idle(self):
        """STATUS demap busy must drop soon after the last pair of a demap."""
        self.poll(STATUS, 0, 0x4, 2000)

    def demap(self, user, timeout=200_000, idle=True):
        """Demap a user and compare all 96 pairs with the model."""
        if idle:
            self.demap_idle()
        self.expect_llr(user, [self.model.demap(user)])
        self.write(DEMAP, user)
        self.op(OP_LLR_WAIT, b=timeout)
        self.op(OP_LLR_CHECK)
        self.checks += 1

    def held_demap(self, user, stop, symbols, indices, slot=None):
        """Demap a user with llr_ready low after `stop` pairs while the model's next symbols are processed.

        The demap starts when SYMBOLS counts the symbols processed so far, and the
        decoder resumes when it counts the given ones too. Returns the model's run.
        """
        first = self.processed
        run = self.model.demap_start(user)
        run.hold(stop)
        self.process(symbols, indices, slot)
        run.read()

        self.demap_idle()
        self.wait_symbols(first)
        self.ready(READY_COUNT, stop)
        self.expect_llr(user, [run.pairs])
        self.write(DEMAP, user)
        self.op(OP_LLR_WAIT, 0, stop, 20_000)
        self.llr_valid_wait()

        # held before any of the symbols ended
        self.read(SYMBOLS, first, 0xFFFF)
        self.read(STATUS, 0x04, 0x04)
        self.wait_symbols(self.processed)
        self.ready(READY_HIGH)
        self.op(OP_LLR_WAIT, b=20_000)
        self.op(OP_LLR_CHECK)
        self.checks += 1
        return run

    def check_pass_registers(self):
        self.read(STRONGEST, self.model.strongest)
        self.read(PASS, self.model.pass_register)

    # OUTPUT

    def write_files(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        head = [(OP_HEADER << 56) | ((self.checks & 0xFFFF) << 32) | self.watchdog_us,
                (OP_CHAN_PHASE << 56) | self.chan_phase_ps]
        words = head + self.words + [OP_END << 56]
        lines = [f"// generated by {COMMAND} {self.name}; do not edit"]
        lines += [f"{word:016x}" for word in words]
        (folder / "script.hex").write_text("\n".join(lines) + "\n")
        lines = [f"// generated by {COMMAND} {self.name}; do not edit"]
        lines += [f"{word:08x}" for word in (self.samples or [0])]
        (folder / "samples.hex").write_text("\n".join(lines) + "\n")
        print(f"{self.name}: {self.checks} checks, {len(words)} script words, {len(self.samples)} samples, "
              f"{self.processed} symbols")


# STIMULUS

def users_signal(seed, amplitude_range=(150.0, 1500.0), offset_hz=500.0, noise=30.0, full_scale=False,
                 amplitudes=None, cell=0):
    rng = np.random.default_rng(seed)
    if amplitudes is None:
        low, high = amplitude_range
        amplitudes = np.exp(rng.uniform(np.log(low), np.log(high), USERS))
    phases = rng.uniform(0, 360, USERS)
    offsets = rng.uniform(-offset_hz, offset_hz, USERS)
    delay = rng.integers(0, 9, USERS)
    return stimulus.UplinkSignal(amplitudes, phases, offsets, delay, noise=noise, full_scale=full_scale,
                                 cell=cell, seed=seed + 1)


def initial_words(signal, slot, seed, position=None, first=None, frequency_error=150, phase_error=1 << 18,
                  positions=None):
    """Tracking words near the truth, as the host loads them after acquisition.

    Each user's transmission is taken to have started `position` slots before `slot`, so
    its slot n there equals the loaded block position. `positions` sets chosen users' positions.
    """
    rng = np.random.default_rng(seed)
    positions = positions or {}
    words = []
    for user in range(USERS):
        amplitude = signal.amplitudes[user]
        power = min(4095, int(amplitude * 512 * 1.2) >> 10)
        delay = int(signal.delays[user])
        timing = 4 * (delay + 4) + int(rng.integers(0, 4))
        pos = int(rng.integers(0, 16)) if position is None else position
        pos = positions.get(user, pos)
        signal.starts[user] = slot - pos
        phase = (signal.phase_units(user, slot) + int(rng.integers(-phase_error, phase_error + 1))) & 0xFFFFFF
        frequency = int(np.clip(signal.offset_units(user) + int(rng.integers(-frequency_error, frequency_error + 1)),
                                -32768, 32767))
        flag = int(rng.integers(0, 2)) if first is None else first
        words.append(ulr.pack_track(phase=phase, frequency=frequency, power=power, timing=timing,
                                    first=flag, start=0, position=pos))
    return words


def start_case(case, words):
    """Clear, tracking words, enable."""
    case.wait_clear()
    for user, word in enumerate(words):
        case.load_track(user, word)
    case.enable()


# CASES

def qpsk_data(seed):
    rng = np.random.default_rng(seed)
    bits = rng.integers(0, 2, size=(USERS, 6, 2))
    return stimulus.qpsk(bits[..., 0], bits[..., 1])


def finish(case, demaps=()):
    """Wait for the stream and the last symbol, check the counters and demap some users."""
    case.stream_wait()
    case.wait_symbols()
    case.step()
    case.read(SYMBOLS, case.processed | (case.dropped << 16))
    for user in demaps:
        case.demap(user)


# NPUSCH FORMAT 1 CASES

NPUSCH_TERMINALS = 12
NPUSCH_SLOTS = 3
NPUSCH_OFFSET = 2000  # units of 2^-24 turn per sample
NPUSCH_NOISE = 20.0
NPUSCH_TIMING = 32


class NpuschPlan:
    """Twelve terminals on a clean start: subcarriers, their tracking words and three slots of samples.

    starts maps a terminal to None when its word carries the start flag (n = 0 in slot 0),
    or to the block position loaded without it (n = position in slot 0).
    """

    def __init__(self, seed, cell, users, offsets, starts):
        rng = np.random.default_rng(seed)
        self.cell = cell
        self.users = list(users)
        assert len(self.users) == NPUSCH_TERMINALS
        amplitudes = np.zeros(USERS)
        offsets_hz = np.zeros(USERS)
        amplitudes[self.users] = rng.uniform(600.0, 1200.0, NPUSCH_TERMINALS)
        offsets_hz[self.users] = np.asarray(offsets) * stimulus.HZ_PER_UNIT
        phases = rng.uniform(0.0, 360.0, USERS)
        self.signal = stimulus.UplinkSignal(amplitudes, phases, offsets_hz, noise=NPUSCH_NOISE, cell=cell,
                                            seed=seed + 1)
        self.words = {}
        for user in self.users:
            position = starts.get(user)
            self.signal.starts[user] = -(position or 0)
            self.words[user] = ulr.pack_track(phase=self.signal.phase_units(user, 0),
                                              frequency=self.signal.offset_units(user),
                                              power=int(0.7 * amplitudes[user]), timing=NPUSCH_TIMING,
                                              first=1, start=1 if position is None else 0,
                                              position=position or 0)

        # the guard carries zeros
        self.blocks = []
        self.sent = []
        for slot in range(NPUSCH_SLOTS):
            block = self.signal.slot(slot)
            block[SYMBOL * ulr.SYMBOLS_PER_SLOT:] = 0
            self.blocks.append(block)
            self.sent.append(self.signal.last_symbols.copy())

    def run(self, model):
        """Run a model over the three slots; returns the faults that the checks find."""
        model.write_cell(self.cell)
        for user, word in self.words.items():
            model.write_track(user, word)
        faults = []
        entries = {user: [] for user in self.users}
        for slot, block in enumerate(self.blocks):
            symbols = ulr.split_slot(block)
            for index in range(ulr.SYMBOLS_PER_SLOT):
                model.process_symbol(symbols[index], slot, index)
                if index == 0:
                    for user in self.users:
                        entries[user].append(6 * ulr.unpack_track(model.read_track(user)).position)

            # tracked phase within 22.5 degrees of the carrier
            for user in self.users:
                error = ulr.wrap(ulr.unpack_track(model.read_track(user)).phase
                                 - self.signal.phase_units(user, slot), 24)
                if abs(error) > 1 << 20:
                    faults.append(f"user {user} slot {slot}: phase {error * 360 / 2 ** 24:.1f} degrees off")

        # every LLR sign is the bit sent
        for user in self.users:
            pairs = model.demap(user)
            for slot in range(NPUSCH_SLOTS):
                for j, index in enumerate(stimulus.DATA_INDICES):
                    value = self.sent[slot][user, index]
                    pair = pairs[entries[user][slot] + j]
                    if pair[0] * value.real <= 0 or pair[1] * value.imag <= 0:
                        faults.append(f"user {user} slot {slot} symbol {index}: LLR {pair} for {value:.2f}")
        return faults


def npusch_case(name, plan, chan_phase_ps):
    case = Case(name, chan_phase_ps=chan_phase_ps, watchdog_us=9_000)
    faults = plan.run(ulr.UlrModel(case.model.lanes))
    assert not faults, faults[:5]

    case.wait_clear()
    case.set_cell(plan.cell)
    for user, word in plan.words.items():
        case.load_track(user, word)
    case.enable()
    slots = []
    for block in plan.blocks:
        case.stream(case.add_samples(block), SLOT, strobe=True)
        slots.append(case.slot_count())

    # the terminals' words after each reference symbol
    for block, slot in zip(plan.blocks, slots):
        symbols = ulr.split_slot(block)
        case.process(symbols, range(ulr.REFERENCE_INDEX + 1), slot=slot)
        case.step()
        case.wait_symbols()
        for user in plan.users:
            case.check_track(user)
        case.process(symbols, range(ulr.REFERENCE_INDEX + 1, ulr.SYMBOLS_PER_SLOT), slot=slot)
    finish(case, demaps=plan.users)
    return case


def npusch_offsets(rng, count=NPUSCH_TERMINALS):
    return [int(value) for value in rng.integers(-NPUSCH_OFFSET, NPUSCH_OFFSET + 1, count)]


def plan_reference():
    rng = np.random.default_rng(201)
    users = sorted(rng.choice(USERS, NPUSCH_TERMINALS, replace=False))
    return NpuschPlan(202, 0, users, npusch_offsets(rng), {user: None for user in users})


def plan_sequence():
    # Cell row 11 with positions 0 to 15 gives b = c(n) xor w-sign flips inside most terminals' three slots,
    # and the positions 14 and 15 wrap, so their n runs on to 16 and 17 through r.
    rng = np.random.default_rng(211)
    users = sorted(rng.choice(USERS, NPUSCH_TERMINALS, replace=False))
    positions = (None, 1, 2, 3, 5, 6, 7, 9, 10, 12, 14, 15)
    return NpuschPlan(212, 11, users, npusch_offsets(rng), dict(zip(users, positions)))


def plan_rotation():
    # even and odd n side by side, so every symbol index has both parities of l
    rng = np.random.default_rng(221)
    users = sorted(rng.choice(USERS, NPUSCH_TERMINALS, replace=False))
    positions = (None, 1, None, 3, 4, 5, None, 7, 8, 11, 2, 13)
    return NpuschPlan(222, 3, users, npusch_offsets(rng), dict(zip(users, positions)))


def plan_guard():
    # the band's edges and offsets near the limits, where 144 N(u) and 144 f are largest
    rng = np.random.default_rng(231)
    users = (0, 1, 5, 9, 14, 19, 28, 33, 38, 42, 46, 47)
    offsets = [int(sign * value) for sign, value in zip(rng.choice((-1, 1), NPUSCH_TERMINALS),
                                                         rng.integers(1800, NPUSCH_OFFSET + 1, NPUSCH_TERMINALS))]
    return NpuschPlan(232, 9, users, offsets, {user: None for user in users})


NPUSCH_PLANS = {
    "npusch_reference": plan_reference,
    "npusch_sequence": plan_sequence,
    "npusch_rotation": plan_rotation,
    "npusch_guard": plan_guard,
}


def case_npusch_reference():
    return npusch_case("npusch_reference", plan_reference(), 5_700)


def case_npusch_sequence():
    return npusch_case("npusch_sequence", plan_sequence(), 13_100)


def case_npusch_rotation():
    return npusch_case("npusch_rotation", plan_rotation(), 21_900)


def case_npusch_guard():
    return npusch_case("npusch_guard", plan_guard(), 28_300)


NPUSCH_BUILDERS = {
    "npusch_reference": case_npusch_reference,
    "npusch_sequence": case_npusch_sequence,
    "npusch_rotation": case_npusch_rotation,
    "npusch_guard": case_npusch_guard,
}


def case_workload():
    case = Case("workload", chan_phase_ps=11_000, watchdog_us=7_000)
    signal = users_signal(seed=1)
    words = initial_words(signal, 0, seed=2, position=0, first=1, positions={5: 15, 17: 15, 33: 15})
    for user in (8, 40):
        words[user] &= ~(1 << 58)
    start_case(case, words)

    # the end of each slot comes at the full chan_clk rate, so the guard follows symbol 6 closely
    slots = 2
    tail = 20 + SLOT - 7 * SYMBOL
    blocks = [signal.slot(slot) for slot in range(slots)]
    for block in blocks:
        start = case.add_samples(block)
        case.stream(start, SLOT - tail, strobe=True)
        case.stream(start + SLOT - tail, tail, interval=1)

    case.wait_accept(SYMBOL + 200)
    case.read(STATUS, 0x11, 0x1F)

    first = case.strobes - slots + 1
    counts = [(first + slot) & 15 for slot in range(slots)]
    symbols = [ulr.split_slot(block) for block in blocks]
    case.process(symbols[0], range(5), slot=counts[0])
    case.step()
    case.wait_symbols()
    case.check_all_tracks()
    case.process(symbols[0], range(5, 7), slot=counts[0])

    # words read through the data symbols and the slot advance are whole, before or after it
    watched = (5, 8, 17, 40)
    before = {user: case.model.read_track(user) for user in watched}
    case.process(symbols[1], [0], slot=counts[1])
    assert all(before[user] != case.model.read_track(user) for user in watched)
    case.step()
    case.loop()
    for user in watched:
        case.check_track_any(user, before[user], case.model.read_track(user))
    case.until(case.processed)

    case.process(symbols[1], range(1, 5), slot=counts[1])
    case.step()
    case.wait_symbols()
    case.check_all_tracks()
    case.process(symbols[1], range(5, 7), slot=counts[1])

    finish(case, demaps=range(USERS))
    case.cycles_in_range(figure=True)
    return case


def reset_sweep(case):
    """rst_n cuts tracking-word accesses in every cycle of their flight, and nothing of them is left."""
    case.wait_clear()
    for addr, write, cycles in ((track_lo(5), 0, 6), (track_hi(7), 1, 5), (BLOCK_START, 1, 8)):
        for edges in range(1, cycles + 1):
            case.op(OP_REQ_RESET, write, addr, edges)
            case.wait_clk(5)
            case.op(OP_RST, 1)
            case.read(track_hi(5), 0)
            case.wait_clear()
            case.read(SYMBOLS, 0)
            case.read(STATUS, 0x01)
            for user in (5, 7, REQ_RESET_DATA & 0x3F):
                case.check_track(user)


def case_reset():
    case = Case("reset", chan_phase_ps=23_500, watchdog_us=5_000)
    case.step()
    reset_sweep(case)

    # traffic, then rst_n in the updates of the reference symbol, with a demap held
    signal = users_signal(seed=11)
    start_case(case, initial_words(signal, 0, seed=12, position=0, first=1))
    case.stream(case.add_samples(signal.slot(0)[:3300]), 3300, strobe=True)
    case.wait_accept(5 * SYMBOL + 250)
    case.step()
    case.read(SYMBOLS, 4, 0xFFFF)
    case.ready(READY_LOW)
    case.write(DEMAP, 9)
    case.llr_valid_wait()
    case.read(STATUS, 0x15, 0x1F)
    case.op(OP_REQ_RESET, 0, track_lo(5), 1)
    case.wait_clk(30)
    case.stream_stop()
    case.op(OP_LLR_DROP)
    case.ready(READY_HIGH)
    case.wait_clk(10)
    case.align(0, 2_500)
    case.reset_model()

    # a plain register read raised with the release reads the cleared counter
    case.op(OP_RST, 2)
    case.read(SYMBOLS, 0, plain=False, after_release=True)
    case.read(STATUS, 0x0, 0x1E)

    # the clear leaves every tracking word and the cut user's grid at 0
    case.wait_clear()
    case.check_all_tracks()
    case.demap(9)

    # traffic again, rst_n in symbol 1's fill
    signal = users_signal(seed=13)
    words = initial_words(signal, 0, seed=14, position=0, first=1)
    start_case(case, words)
    case.stream(case.add_samples(signal.slot(0)[:1000]), 1000, strobe=True)
    case.wait_accept(700)
    case.step()
    case.op(OP_REQ_RESET, 1, track_hi(7), 2)
    case.wait_clk(25)
    case.stream_stop()
    case.align(0, 1_200)
    case.reset_model()

    # a tracking-word read raised with the release waits for the clear, and a sample offered
    # through the release is taken at the first edge that smp_ready allows
    user = 19
    assert words[user] >> 32 and words[user] & 0xFFFFFFFF
    case.stream(0, 1, interval=1, immediate=True)
    case.op(OP_RST, 2)
    case.read(track_lo(user), 0)
    case.read(track_hi(user), 0)
    case.read(STATUS, 0x1, 0x1F)
    case.check_all_tracks()
    case.demap(user)

    # traffic resumes and follows the model reset at that point
    signal = users_signal(seed=15)
    start_case(case, initial_words(signal, 0, seed=16, position=0, first=1))
    block = signal.slot(0)
    case.stream(case.add_samples(block[:6 * SYMBOL + 20]), 6 * SYMBOL + 20, strobe=True)
    symbols = ulr.split_slot(block)
    case.process(symbols, range(5))
    case.step()
    case.wait_symbols()
    case.check_all_tracks()
    case.process(symbols, [5])
    finish(case, demaps=(3, 13, 20, 44))
    return case


def chan_cut(case, edges, delay_ps, hold, strobes_inside=0):
    """chan_rst_n at a chosen place against clk, released mid-cycle with a sample offered at once."""
    case.align(edges, delay_ps)
    case.op(OP_CHAN_RST, 0)
    case.wait_clk(hold)
    for _ in range(strobes_inside):
        case.strobe_now()
        case.wait_clk(hold)
    case.align(0, 2_700)
    case.op(OP_CHAN_RST, 1)
    case.stream(0, 1, interval=1, immediate=True)


def held_chan_cut(case, periods, pulse):
    """Hold clk low once the port is quiet, then pulse chan_rst_n for `pulse` chan_clk periods from
    8 ns after the chan_clk edge `periods` edges on. clk stays stopped."""
    case.op(OP_CLK_STOP, a=9, b=2000)
    case.op(OP_CHAN_ALIGN, a=periods, b=8_000)
    case.op(OP_CHAN_RST, 0)
    case.op(OP_CHAN_ALIGN, a=pulse, b=8_000)
    case.op(OP_CHAN_RST, 1)


def case_chan_reset():
    case = Case("chan_reset", chan_phase_ps=3_300, watchdog_us=6_000)
    signal = users_signal(seed=21)
    start_case(case, initial_words(signal, 0, seed=22, position=0, first=1))

    # slot A: cut in symbol 2, 40 ps before the third clk edge after the last sample
    block = signal.slot(0)
    symbols = ulr.split_slot(block)
    end = case.stream(case.add_samples(block[:1300]), 1300, strobe=True)
    case.process(symbols, range(2))
    case.wait_accept(end)
    case.step()
    chan_cut(case, 2, CLK_PS - 40, 150, strobes_inside=1)

    # slot B, two slots later: cut in symbol 5, 30 ps before the fifth edge
    block = signal.slot(2)
    symbols = ulr.split_slot(block)
    end = case.stream(case.add_samples(block[:2830]), 2830, strobe=True)
    case.process(symbols, range(5))
    case.wait_accept(end)
    case.step()
    chan_cut(case, 4, CLK_PS - 30, 60)
    case.wait_symbols()
    case.check_all_tracks()

    # slot C: cut in symbol 1 just after a clk edge, then two slots with strobes only
    block = signal.slot(3)
    symbols = ulr.split_slot(block)
    end = case.stream(case.add_samples(block[:700]), 700, strobe=True)
    case.process(symbols, range(1))
    case.wait_accept(end)
    case.step()
    chan_cut(case, 0, 1_500, 300)
    case.stream(0, 0, strobe=True)
    case.stream(0, 0, strobe=True)

    # slot D: cut in symbol 0 with samples at the full rate, so one is waiting at the port
    block = signal.slot(6)
    start = case.sample_count
    case.stream(case.add_samples(block[:1000]), 1000, interval=1, strobe=True)
    case.wait_accept(start + 300)
    case.step()
    case.align(1, 5_100)
    case.op(OP_CHAN_RST, 0)
    case.wait_clk(40)
    case.stream_stop()

    # slot E starts with the first sample after the release and runs on
    block = signal.slot(7)
    symbols = ulr.split_slot(block)
    case.align(0, 2_700)
    case.op(OP_CHAN_RST, 1)
    case.stream(case.add_samples(block[:2730]), 2730, place=LATEST, resume=True)
    case.process(symbols, range(5))
    case.step()
    case.wait_symbols()
    case.check_all_tracks()
    finish(case, demaps=(1, 12, 26, 47))

    # Slot F: clk stops in symbol 1 and chan_rst_n pulses while it is stopped. Symbol 0 is
    # processed first, so that a symbol formed from the rest of the slot would reach the grid.
    block = signal.slot(case.strobes)
    symbols = ulr.split_slot(block)
    cut = SYMBOL + 200
    start = case.add_samples(block[:cut])
    case.stream(start, SYMBOL, interval=1, strobe=True)
    case.process(symbols, [0])
    case.wait_symbols()
    case.stream(start + SYMBOL, cut - SYMBOL, interval=4)
    case.stream_wait()
    case.step()
    periods, pulse = (3, 1) if LANES == 2 else (5, 3)
    held_chan_cut(case, periods, pulse)

    # rest of slot F from the release on, dropped by the ingest; clk runs again ten edges later
    case.stream(case.add_samples(block[cut:]), SLOT - cut, interval=1, immediate=True)
    case.op(OP_CHAN_ALIGN, a=10)
    case.op(OP_CLK_START, b=40)
    case.checks += 1
    case.wait_symbols()

    # slot G, symbol 0 only, then every user
    block = signal.slot(case.strobes)
    case.stream(case.add_samples(block[:SYMBOL + 20]), SYMBOL + 20, interval=4, strobe=True)
    case.process(ulr.split_slot(block), [0])
    case.step()
    case.wait_symbols()
    case.check_all_tracks()
    finish(case, demaps=range(USERS))
    return case


def case_iteration():
    case = Case("iteration", chan_phase_ps=17_750, watchdog_us=2_500)
    strong = 20
    amplitudes = np.zeros(USERS)
    amplitudes[strong] = 9000.0
    for user, amplitude in ((19, 1500.0), (21, 1200.0), (22, 900.0), (30, 700.0), (12, 1100.0)):
        amplitudes[user] = amplitude
    signal = users_signal(seed=31, amplitudes=amplitudes, noise=0.0, offset_hz=400.0)
    words = initial_words(signal, 0, seed=32, position=0, first=1, frequency_error=400, phase_error=1 << 19)

    # absent users at the frequency and timing limits, so that the update clamps both ways
    edges = {0: (32767, 62), 1: (-32768, 1), 2: (32767, 63), 3: (-32768, 0), 40: (32767, 62), 41: (-32768, 1),
             44: (32700, 30), 45: (-32700, 30)}
    for user, (frequency, timing) in edges.items():
        track = ulr.unpack_track(words[user])
        track.frequency = frequency
        track.timing = timing
        words[user] = track.pack()
    start_case(case, words)

    # the strong user's data symbols clip at the input, so the lane sum saturates both ways
    data = qpsk_data(33)
    data[strong, :3] = (8.0, -8.0, 8.0j)
    block = signal.slot(0, data=data)
    symbols = ulr.split_slot(block)
    case.stream(case.add_samples(block[:5 * SYMBOL + 40]), 5 * SYMBOL + 40, strobe=True)
    saturated = set()
    for index in range(4):
        case.process(symbols, [index])
        for _, _, amp in case.model.last_passes:
            saturated |= {part for part in amp if part in (32767, -32768)}
    assert saturated == {32767, -32768}, saturated

    # the second iteration must change the strong user's word
    state = [case.model.read_track(u) for u in range(USERS)]
    case.process(symbols, [4])
    d = case.model.last_d[strong]
    e1 = case.model.last_e1[strong]
    alone = ulr.UlrModel()
    alone.repetitions = list(case.model.repetitions)
    for u in range(USERS):
        alone.write_track(u, state[u])
    alone.update_track(strong, e1)
    if case.model.lanes == 2:
        assert d != (0, 0)
        assert alone.read_track(strong) != case.model.read_track(strong)
    else:
        # LANES = 1 has no second iteration, so the word must follow e1 alone
        assert d is None
        assert alone.read_track(strong) == case.model.read_track(strong)

    clamps = set()
    for user in edges:
        before = ulr.unpack_track(state[user])
        e = case.model.last_phase_error[user]
        total = before.frequency + (e >> 12)
        clamps.add("f+" if total > 32767 else "f-" if total < -32768 else None)
        after = ulr.unpack_track(case.model.read_track(user))
        timing = before.timing + ((after.frequency + 4096) >> 13)
        clamps.add("t+" if timing > 63 else "t-" if timing < 0 else None)
    assert {"f+", "f-", "t+", "t-"} <= clamps, clamps

    case.step()
    case.wait_symbols()
    case.check_all_tracks()
    finish(case, demaps=(strong, 19, 43))
    return case


def case_saturate():
    case = Case("saturate", chan_phase_ps=29_000, watchdog_us=2_500)
    amplitudes = np.zeros(USERS)
    for user, amplitude in ((10, 30000.0), (11, 3000.0), (30, 2000.0), (5, 1500.0), (40, 1000.0)):
        amplitudes[user] = amplitude
    signal = users_signal(seed=41, amplitudes=amplitudes, noise=5.0, full_scale=True, offset_hz=300.0)
    words = initial_words(signal, 0, seed=42, position=0, first=1)

    # the strongest user's word is half a subcarrier off, so its first cancellation overshoots
    track = ulr.unpack_track(words[10])
    track.frequency = track.frequency + 16384
    track.power = 4095
    words[10] = track.pack()
    start_case(case, words)
    block = signal.slot(0)
    symbols = ulr.split_slot(block)
    case.stream(case.add_samples(block), 6 * SYMBOL + 40, strobe=True)

    clipped = 0
    for index in range(6):
        case.process(symbols, [index])
        clipped += case.model.last_saturations[1]
        if index == 4:
            case.step()
            case.wait_symbols()
            case.check_all_tracks()
    assert clipped > 0, "no saturation in the first cancellation"
    finish(case, demaps=(10, 11, 30, 0, 2))
    return case


def case_registers():
    case = Case("registers", chan_phase_ps=7_900, watchdog_us=5_000)
    case.wait_clear()
    case.step()

    # reset values and reserved bits
    case.read(STATUS, 0x01)
    case.read(CTRL, 0)
    case.read(DEMAP, 0)
    case.read(BLOCK_START, 0)
    case.read(SYMBOLS, 0)
    case.read(CYCLES, 0)
    case.write(CTRL, 0xFFFFFFFF)
    case.read(CTRL, 0x01)
    case.write(CTRL, 0x70)
    case.read(CTRL, 0x00)
    case.read(CELL, 0)
    case.write(CELL, 0xFFFFFFFF)
    case.read(CELL, 0xF)
    case.write(CELL, 0xA5A5A5A6)
    case.read(CELL, 0x6)
    case.write(STATUS, 0xFFFFFFFF)
    case.read(STATUS, 0x01)
    case.write(BLOCK_START, 0xFFFFFFC0 | 60, plain=False)
    case.read(BLOCK_START, 0)

    # STRONGEST and PASS read 0 after rst_n and ignore writes
    for addr in (STRONGEST, PASS):
        case.read(addr, 0)
        case.write(addr, 0xFFFFFFFF)
        case.read(addr, 0)

    # unmapped addresses read 0 and ignore writes
    unmapped = (0x09, 0x0F, 0x10, 0x20, 0x3F, 0x40, 0x55, 0x7F, 0xE0, 0xE1, 0xF0, 0xFE, 0xFF)
    for addr in unmapped:
        case.write(addr, 0xFFFFFFFF)
        case.read(addr, 0)
    for addr in unmapped:
        case.read(addr, 0)
    case.read(CTRL, 0)
    case.read(STATUS, 0x01)
    case.read(DEMAP, 0)
    case.read(SYMBOLS, 0)
    case.read(CYCLES, 0)
    case.read(CELL, 0x6)

    signal = users_signal(seed=51, cell=6)
    case.model.write_cell(6)
    words = initial_words(signal, 0, seed=52, position=0, first=1)
    for user, word in enumerate(words):
        case.load_track(user, word)
    case.check_all_tracks()

    # the staged low half goes into the word that the TRACK_HI write names
    staged = words[6] & 0xFFFFFFFF
    case.write(track_lo(5), staged ^ 0x00A5A5A5, plain=False)
    case.write(track_hi(6), words[6] >> 32, plain=False)
    case.model.write_track(6, (words[6] & ~0xFFFFFFFF) | (staged ^ 0x00A5A5A5))
    case.check_track(5)
    case.check_track(6)
    case.load_track(6, words[6])

    # TRACK_HI returns the snapshot of whichever user was read last
    case.read(track_lo(7), words[7] & 0xFFFFFFFF)
    case.read(track_hi(30), words[7] >> 32)
    case.read(track_hi(7), words[7] >> 32)
    case.enable()

    blocks = [signal.slot(0), signal.slot(1)]
    ends = [case.stream(case.add_samples(blocks[0][:6 * SYMBOL + 20]), 6 * SYMBOL + 20, strobe=True)]
    ends.append(case.stream(case.add_samples(blocks[1][:5 * SYMBOL + 60]), 5 * SYMBOL + 60, strobe=True))
    slot_counts = [case.strobes - 1, case.strobes]

    # design review R6: LO early in the reference symbol, HI after it
    symbols = ulr.split_slot(blocks[0])
    case.process(symbols, range(4), slot=slot_counts[0])
    early, late = 33, 4
    before = {u: case.model.read_track(u) for u in (early, late)}
    case.process(symbols, [4], slot=slot_counts[0])
    case.step()
    case.wait_accept(5 * SYMBOL + 1)
    case.wait_clk(20)
    case.read(track_lo(early), before[early] & 0xFFFFFFFF)
    case.wait_symbols()
    case.read(track_hi(early), before[early] >> 32)
    case.check_track(early)
    assert before[early] != case.model.read_track(early)

    # both hold the powers of the sort, from before the reference symbol's updates
    case.check_pass_registers()
    for value in (case.model.strongest, case.model.pass_register):
        assert value & 0xFFF != ulr.unpack_track(case.model.read_track(value >> 16)).power

    # BLOCK_START twice is one block start
    target = 22
    case.block_start(target)
    case.block_start(target)
    case.check_track(target)
    case.process(symbols, [5], slot=slot_counts[0])

    # TRACK_HI write racing the update of the same user: the write wins
    symbols = ulr.split_slot(blocks[1])
    case.process(symbols, range(4), slot=slot_counts[1])
    racer = case.model.power_order()[0]
    previous = case.model.read_track(racer)
    case.process(symbols, [4], slot=slot_counts[1])
    result = case.model.read_track(racer)
    assert (previous >> 60) == (result >> 60) and previous != result
    case.step()
    case.wait_accept(ends[0] + 5 * SYMBOL + 1)
    case.op(OP_TRACK_RACE, 0, racer, case.processed, previous, result)
    case.checks += 1
    case.check_all_tracks()

    case.stream_wait()
    case.wait_symbols()
    case.step()

    # DEMAP while a demap runs is ignored
    first, second = target, 13
    case.ready(READY_LOW)
    case.expect_llr(first, [case.model.demap(first)])
    case.write(DEMAP, first)
    case.llr_valid_wait()
    case.read(STATUS, 0x05, 0x0F)
    case.write(DEMAP, second)
    case.read(DEMAP, 0x100 | first)
    case.wait_clk(200)
    case.ready(READY_HIGH)
    case.op(OP_LLR_WAIT, b=20_000)
    case.op(OP_LLR_CHECK)
    case.checks += 1
    case.wait_clk(300)
    case.read(DEMAP, first)
    case.read(STATUS, 0x01)

    # DEMAP and BLOCK_START of users above 47 are ignored
    case.write(DEMAP, 50)
    case.wait_clk(300)
    case.read(STATUS, 0x01)
    case.read(DEMAP, first)
    case.write(BLOCK_START, 63, plain=False)
    case.write(BLOCK_START, 48, plain=False)
    case.check_all_tracks()

    # counters: read, then a write clears them
    case.read(SYMBOLS, case.processed)
    case.cycles_in_range(highest=28016)
    case.write(SYMBOLS, 0xFFFFFFFF)
    case.read(SYMBOLS, 0)
    case.write(CYCLES, 0)
    case.read(CYCLES, 0)
    case.write(STATUS, 0x2)
    case.read(STATUS, 0x01)
    case.demap(second)

    # STRONGEST and PASS ignore writes, and rst_n clears them
    case.check_pass_registers()
    assert case.model.strongest and case.model.pass_register
    case.write(STRONGEST, 0)
    case.write(PASS, 0xFFFFFFFF)
    case.check_pass_registers()
    case.op(OP_RST, 0)
    case.wait_clk(5)
    case.op(OP_RST, 1)
    case.reset_model()
    case.wait_clear()
    case.check_pass_registers()
    case.read(CELL, 0)
    assert (case.model.strongest, case.model.pass_register, case.model.cell) == (0, 0, 0)
    return case


def case_exponent():
    case = Case("exponent", chan_phase_ps=14_200, watchdog_us=3_500)
    strong = (10, 16)
    watched = 15
    amplitudes = np.exp(np.random.default_rng(61).uniform(np.log(150), np.log(900), USERS))
    for user in strong:
        amplitudes[user] = 1400.0
    signal = users_signal(seed=62, amplitudes=amplitudes)
    words = initial_words(signal, 0, seed=63, position=0, first=1)
    words[watched] = (words[watched] & ~(1 << 58))
    data = qpsk_data(64)
    for user in strong:
        data[user] *= np.array([0.25, 0.5, 1.0, 2.0, 4.0, 8.0])
    block = signal.slot(0, data=data)
    symbols = ulr.split_slot(block)

    # the model first, to know every state of the watched user's grid
    start_case(case, words)
    case.watch(watched)
    rises = []
    tracks = {}
    for index in range(7):
        exponents = [ulr.spare_fields(case.model.grid_word(*ulr.spare_location(u)))[2] for u in strong]
        case.process(symbols, [index])
        after = [ulr.spare_fields(case.model.grid_word(*ulr.spare_location(u)))[2] for u in strong]
        rises.append(any(b > a for a, b in zip(exponents, after)))
        tracks[index] = [case.model.read_track(u) for u in range(USERS)]
    assert sum(rises) >= 4, rises
    tables = case.snapshots[watched]
    case.stream(case.add_samples(block), SLOT, strobe=True)

    # demaps of the watched user and register reads through the data symbols
    case.step()
    case.wait_symbols(1)
    case.save(SYMBOLS, 0)
    case.expect_llr(watched, tables, base=0, snapshot=True)
    case.write(DEMAP, watched)
    case.op(OP_LLR_WAIT, b=50_000)
    case.save(SYMBOLS, 1)
    case.op(OP_LLR_CHECK)
    case.checks += 1
    for index in (1, 2, 3, 5, 6):
        case.step()
        case.wait_symbols(index)
        case.loop()
        case.save(SYMBOLS, 0)
        case.op(OP_LLR_EXPECT, 1, watched, 0, 0)
        case.write(DEMAP, watched)
        case.read(CTRL, 1)
        case.read(BLOCK_START, 0)
        case.read(DEMAP, watched, 0x3F)
        case.read(STATUS, 0x01, 0x0B)
        if index > 4:
            for user in strong + ((index * 7) % USERS,):
                case.check_track(user, tracks[4][user])
        case.op(OP_LLR_WAIT, b=50_000)
        case.save(SYMBOLS, 1)
        case.op(OP_LLR_CHECK)
        case.checks += 1
        case.until(index + 1)

    finish(case, demaps=(watched,) + strong + (0, 21))
    return case


def case_backpressure():
    case = Case("backpressure", chan_phase_ps=26_600, watchdog_us=3_000)
    signal = users_signal(seed=71)
    start_case(case, initial_words(signal, 0, seed=72, position=0, first=1))
    block = signal.slot(0)
    symbols = ulr.split_slot(block)
    case.stream(case.add_samples(block), 3 * SYMBOL + 30, strobe=True)
    case.process(symbols, range(3))
    finish(case)

    patterns = ((READY_RANDOM, 200), (READY_RANDOM, 128), (READY_RANDOM, 40), (READY_STALLS, 400),
                (READY_RANDOM, 8), (READY_STALLS, 60), (READY_HIGH, 0), (READY_RANDOM, 90))
    # each DEMAP follows the last pair of the one before at once
    for turn, (pattern, param) in enumerate(patterns):
        case.ready(pattern, param)
        case.demap((turn * 11 + 3) % USERS, timeout=400_000, idle=turn == 0)

    # a long stop with a register access in it
    case.demap_idle()
    case.ready(READY_LOW)
    case.expect_llr(45, [case.model.demap(45)])
    case.write(DEMAP, 45)
    case.llr_valid_wait()
    case.wait_clk(2000)
    case.read(STATUS, 0x05)
    case.read(DEMAP, 0x100 | 45)
    case.ready(READY_RANDOM, 30)
    case.op(OP_LLR_WAIT, b=200_000)
    case.op(OP_LLR_CHECK)
    case.checks += 1
    case.ready(READY_HIGH)
    return case


def case_demap_rise():
    case = Case("demap_rise", chan_phase_ps=12_300, watchdog_us=6_000)
    riser, other = 7, 12
    amplitudes = np.exp(np.random.default_rng(111).uniform(np.log(150), np.log(900), USERS))
    amplitudes[riser] = 400.0
    amplitudes[other] = 800.0
    signal = users_signal(seed=112, amplitudes=amplitudes)
    words = initial_words(signal, 0, seed=113, position=0, first=1, positions={riser: 6, other: 15})
    words[other] &= ~(1 << 58)
    start_case(case, words)

    # the riser fills entries 36 to 47 (words 18 to 23), the other user 90 to 95 and then 0 to 5
    data = [qpsk_data(114), qpsk_data(115)]
    data[1][riser] *= np.array([1.0, 2.0, 4.0, 8.0, 8.0, 16.0])
    blocks = [signal.slot(slot, data=data[slot]) for slot in range(2)]
    for block in blocks:
        case.stream(case.add_samples(block), SLOT, strobe=True)
    counts = [case.strobes - 1, case.strobes]
    symbols = [ulr.split_slot(block) for block in blocks]
    case.process(symbols[0], range(7), slot=counts[0])
    assert case.model.exponent(riser) == 3
    case.process(symbols[1], [0], slot=counts[1])
    assert case.model.exponent(riser) == 3

    # Held on pair 40, so words 0 to 20 are read. Symbols 1 and 2 write entries 43 and 44 with
    # a rise each, and words 21 on come back at the scale of the start.
    case.step()
    before = case.model.demap(riser)
    run = case.held_demap(riser, 40, symbols[1], [1, 2], slot=counts[1])
    assert run.shift() == 2 and case.model.exponent(riser) == 5
    assert run.pairs[:42] == before[:42] and all(pair != (0, 0) for pair in before[36:42])
    assert all(max(abs(pair[0]), abs(pair[1])) == 127 for pair in run.pairs[43:45])
    unscaled = run.pairs[:42] + case.model.demap(riser)[42:]
    assert [d for d in range(96) if run.pairs[d] != unscaled[d]] == [42, 43, 44]

    # another user of bank 2 held over symbols 3 and 4, in which the riser rises again
    case.step()
    before = case.model.demap(other)
    rises = [case.model.rises[riser], case.model.rises[other]]
    run = case.held_demap(other, 41, symbols[1], [3, 4], slot=counts[1])
    assert [case.model.rises[riser], case.model.rises[other]] == [rises[0] + 1, rises[1]]
    assert run.pairs == before and all(pair != (0, 0) for pair in before[90:])

    # held on pair 45, word 23 is read ahead before symbol 5 writes entry 46 into it
    case.step()
    before = case.model.demap(riser)
    run = case.held_demap(riser, 45, symbols[1], [5], slot=counts[1])
    assert run.shift() == 0 and run.pairs == before
    assert before[:46] + case.model.demap(riser)[46:] != before

    # held on pair 24 over symbol 6, which rises once more, so all written entries are read after it
    case.step()
    before = case.model.demap(riser)
    run = case.held_demap(riser, 24, symbols[1], [6], slot=counts[1])
    assert run.shift() == 1 and case.model.exponent(riser) == 7
    unscaled = run.pairs[:26] + case.model.demap(riser)[26:]
    assert sum(run.pairs[d] != unscaled[d] for d in range(36, 48)) == 12
    assert run.pairs[:47] == before[:47] and abs(run.pairs[47][0]) == 127

    finish(case, demaps=(riser, other, 2, 17, 22, 0))
    case.check_pass_registers()
    return case


def case_strobe():
    case = Case("strobe", chan_phase_ps=20_100, watchdog_us=5_000)
    signal = users_signal(seed=81)
    start_case(case, initial_words(signal, 0, seed=82, position=0, first=1))
    short = SYMBOL + 72

    # samples before the first strobe are dropped
    junk = signal.slot(40)[:1000]
    case.stream(case.add_samples(junk[:400]), 400, interval=4)

    # slots cut short by the next strobe in symbol 1; windows at the latest and earliest places
    plan = ((LATEST, 16), (EARLIEST, 16), (LATEST, 3), (EARLIEST, 3))
    for number, (place, interval) in enumerate(plan):
        block = signal.slot(1 + number)
        start = case.add_samples(block[:short])
        if interval != 16:
            case.stream(start, 3, interval=interval, strobe=True, place=place)
            end = case.stream(start + 3, short - 3)
        else:
            end = case.stream(start, short, strobe=True, place=place)
        case.process(ulr.split_slot(block), [0])
        if number < len(plan) - 1:
            tail = case.add_samples(signal.slot(30)[:3])
            end = case.stream(tail, 3, interval=3)

    # a strobe seen with enable clear stores nothing but counts
    case.wait_accept(end)
    case.step()
    case.enable(False)
    case.stream(case.add_samples(junk[400:1000]), 600, interval=4, strobe=True)
    case.wait_accept(end + 600)
    case.enable(True)

    block = signal.slot(7)
    symbols = ulr.split_slot(block)
    case.stream(case.add_samples(block[:5 * SYMBOL + 100]), 5 * SYMBOL + 100, strobe=True, place=MIDDLE)
    case.process(symbols, range(5))
    case.step()
    case.wait_symbols()
    case.check_all_tracks()

    # Symbols 1 to 6 come 4,125 cycles apart behind symbol 0, so each overruns, and the 600
    # samples beyond 3,839 must form no symbol of their own.
    block = signal.slot(8)
    start = case.add_samples(block)
    case.stream(start, SYMBOL, strobe=True)
    case.stream(start + SYMBOL, SLOT - SYMBOL, interval=2)
    case.stream(case.add_samples(signal.slot(9)[:600]), 600, interval=2)
    case.process(ulr.split_slot(block), [0])
    case.dropped += 6
    finish(case, demaps=(0, 13, 24, 36, 47))
    case.read(STATUS, 0x03)
    return case


def case_block():
    case = Case("block", chan_phase_ps=9_400, watchdog_us=4_000)
    restarted = (7, 12)
    swept = restarted + (0, 5, 19, 24, 30, 41, 46)
    early = 33
    amplitudes = np.exp(np.random.default_rng(91).uniform(np.log(150), np.log(1200), USERS))
    amplitudes[7] = 2500.0
    signal = users_signal(seed=92, amplitudes=amplitudes)
    restarts = {7: 14, 12: 9, 17: 14, 2: 3}
    words = initial_words(signal, 0, seed=93, position=0, first=1, positions=restarts)
    for user in restarts:
        words[user] &= ~(1 << 58)
    start_case(case, words)
    case.block_start(early)
    case.check_track(early)

    # slot 0 fills old blocks; user 7 sends loud symbols, then quiet ones in the new block
    data = qpsk_data(94)
    data[7] *= 4.0
    blocks = [signal.slot(0, data=data)]
    data = qpsk_data(95)
    data[7] *= 0.125
    blocks.append(signal.slot(1, data=data))
    case.stream(case.add_samples(blocks[0]), 6 * SYMBOL + 20, strobe=True)
    case.stream(case.add_samples(blocks[1]), 3 * SYMBOL + 20, strobe=True)
    counts = [case.strobes - 1, case.strobes]

    # BLOCK_START again and again through the reference symbol: every flag must survive the updates
    symbols = ulr.split_slot(blocks[0])
    case.process(symbols, range(5), slot=counts[0])
    case.step()
    case.wait_accept(4 * SYMBOL + 400)
    case.loop()
    for user in swept:
        case.write(BLOCK_START, user, plain=False)
    case.write(BLOCK_START, 55, plain=False)
    case.until(case.processed)
    for user in swept:
        case.model.block_start(user)
    case.check_all_tracks()
    exponent = ulr.spare_fields(case.model.grid_word(*ulr.spare_location(7)))[2]
    case.process(symbols, [5], slot=counts[0])

    symbols = ulr.split_slot(blocks[1])
    case.process(symbols, range(3), slot=counts[1])
    after = ulr.spare_fields(case.model.grid_word(*ulr.spare_location(7)))[2]
    assert after < exponent, (exponent, after)
    finish(case, demaps=restarted + (early, 17, 2, 22, 24))
    case.check_all_tracks()
    return case


def case_overrun():
    case = Case("overrun", chan_phase_ps=31_000, watchdog_us=3_000)
    signal = users_signal(seed=101)
    start_case(case, initial_words(signal, 0, seed=102, position=0, first=1))

    # Drops follow from the fill times alone: symbols 4 and 5 fill in 8,250 and 16,500 cycles
    # after symbol 3 is handed over, shorter than any symbol time the cycle budget allows
    # (over 26,000), and symbol 6 fills in 49,500, longer than the 30,000 required.
    block = signal.slot(0)
    start = case.add_samples(block)
    case.stream(start, 4 * SYMBOL, strobe=True)
    case.stream(start + 4 * SYMBOL, 2 * SYMBOL, interval=4)
    case.stream(start + 6 * SYMBOL, SYMBOL)
    symbols = ulr.split_slot(block)
    case.process(symbols, range(4))
    case.step()
    case.wait_symbols()
    case.check_all_tracks()
    case.process(symbols, [6])
    case.dropped += 2
    case.wait_symbols()
    case.read(STATUS, 0x03, 0x0F)
    case.read(SYMBOLS, case.processed | (case.dropped << 16))

    finish(case, demaps=(4, 30))

    # the overrun flag is sticky until a 1 is written to it
    case.read(STATUS, 0x03)
    case.write(STATUS, 0xFFFFFFFD)
    case.read(STATUS, 0x03)
    case.write(STATUS, 0x2)
    case.read(STATUS, 0x01)
    case.check_all_tracks()
    case.write(SYMBOLS, 0)
    case.read(SYMBOLS, 0)
    return case


BUILDERS = {
    "workload": case_workload,
    "reset": case_reset,
    "chan_reset": case_chan_reset,
    "iteration": case_iteration,
    "saturate": case_saturate,
    "registers": case_registers,
    "exponent": case_exponent,
    "backpressure": case_backpressure,
    "demap_rise": case_demap_rise,
    "strobe": case_strobe,
    "block": case_block,
    "overrun": case_overrun,
}


def main(argv):
    global CASES, COMMAND, LANES
    names = argv[1:]

    # LANES = 1 cases go to a folder of their own
    if names[:1] == ["--lanes"]:
        if names[1:2] not in (["1"], ["2"]):
            print("--lanes takes 1 or 2", file=sys.stderr)
            return 2
        LANES = int(names[1])
        names = names[2:]
        if LANES != 2:
            CASES = ROOT / "tests" / f"cases_lanes{LANES}"
            COMMAND = f"python3 model/gen_cases.py --lanes {LANES}"

    # the sign-off runs, then the cases run by name
    builders = {**BUILDERS, **NPUSCH_BUILDERS}
    names = names or list(builders)
    for name in names:
        if name not in builders:
            print(f"unknown case {name}; known: {' '.join(builders)}", file=sys.stderr)
            return 2
        builders[name]().write_files()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
