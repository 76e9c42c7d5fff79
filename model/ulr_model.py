import math
import sys
from dataclasses import dataclass

import numpy as np

# FRAME CONSTANTS
USERS = 48
PREFIX = 16
BODY = 512
SYMBOL = PREFIX + BODY
SYMBOLS_PER_SLOT = 7
GUARD = 144
SLOT = SYMBOLS_PER_SLOT * SYMBOL + GUARD
REFERENCE_INDEX = 4
DATA_INDICES = (0, 1, 2, 3, 5, 6)
BLOCK_ENTRIES = 96
BLOCK_WORDS = BLOCK_ENTRIES // 2

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
ROTATION = 1 << 21
REFERENCE_PHASE = 1 << 21
# centre of the reference window at timing 32: 4 * 528 + 8 + 256 samples after the slot start
REFERENCE_CENTRE = 2376

REPETITIONS = 128
TRANSMISSION_SLOTS = 16 * REPETITIONS
SEQUENCE_INIT = 35

GRID_BANKS = 5
GRID_WORDS = 512
SPARE_BASE = 480
TRACK_WORDS = 64

WORD_MASK = (1 << 64) - 1


# INTEGER HELPERS

def wrap(value, bits):
    """Two's complement wrap of an int or an int64 array to `bits` bits."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def sat16(value):
    """Clip an int or an int64 array to -32768..32767."""
    if isinstance(value, np.ndarray):
        return np.clip(value, -32768, 32767)
    return min(32767, max(-32768, value))


def clamp(value, low, high):
    return min(high, max(low, value))


def round_half_up(value):
    return math.floor(value + 0.5)


# SINE TABLE

SINE_QUARTER = tuple(round_half_up(2047 * math.sin(math.pi * r / 512)) for r in range(257))


def sine(a):
    """S(a) for a 10-bit table index a, from the quarter-wave table."""
    q = (a >> 8) & 3
    r = a & 255
    if q == 0:
        return SINE_QUARTER[r]
    if q == 1:
        return SINE_QUARTER[256 - r]
    if q == 2:
        return -SINE_QUARTER[r]
    return -SINE_QUARTER[256 - r]


def cosine(a):
    """C(a) = S((a + 256) mod 1024)."""
    return sine((a + 256) & 1023)


SINE = np.array([sine(a) for a in range(1024)], dtype=np.int64)


# CORDIC

CORDIC_ANGLES = tuple(round_half_up(math.atan(2.0 ** -i) * 2 ** 24 / (2 * math.pi)) for i in range(16))


def cordic_phase(x, y):
    """Phase error e of an estimate (x, y): 16-step vectoring CORDIC, signed 24-bit result."""
    x = wrap(x, 32)
    y = wrap(y, 32)
    z = 0
    if x < 0:
        x = wrap(-x, 32)
        y = wrap(-y, 32)
        z = 1 << 23

    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = wrap(x + (y >> i), 32), wrap(y - (x >> i), 32), z + angle
        else:
            x, y, z = wrap(x - (y >> i), 32), wrap(y + (x >> i), 32), z - angle

    return wrap(z, 24)


# REFERENCE SEQUENCE

def gold_sequence(c_init, length):
    """c(0) to c(length - 1) of the length-31 Gold sequence (3GPP TS 36.211, clause 7.2)."""
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for i in range(1600 + length - 31):
        x1.append(x1[i + 3] ^ x1[i])
        x2.append(x2[i + 3] ^ x2[i + 2] ^ x2[i + 1] ^ x2[i])
    return tuple(x1[n + 1600] ^ x2[n + 1600] for n in range(length))


SEQUENCE = gold_sequence(SEQUENCE_INIT, TRANSMISSION_SLOTS)


def parity(value):
    return bin(value).count("1") & 1


def cover(cell, i):
    """w(i) of row `cell` of the length-16 cover (3GPP TS 36.211, Table 10.1.4.1.1-1)."""
    return 1 - 2 * parity(cell & i & 15)


def reference_bit(cell, slot):
    """b = c(n) xor popcount(CELL & n mod 16)[0]: 1 where the reference value is negated."""
    return SEQUENCE[slot % TRANSMISSION_SLOTS] ^ parity(cell & slot & 15)


# NCO

def nominal_step(user):
    """N(u) = (2u - 47) * 2^14, the nominal phase step of subcarrier u (signed)."""
    return (2 * user - 47) << 14


def phase_step(user, frequency):
    """inc = (N(u) + f) mod 2^24."""
    return (nominal_step(user) + frequency) & PHASE_MASK


def rotation(position, index):
    """R(s): the pi/4 turn of an odd symbol l = 7n + s, from (position + s) mod 2."""
    return ROTATION if (position + index) & 1 else 0


def slot_step(user, frequency):
    """Phase of one slot: 3840 f + 3696 N(u), since the subcarrier's own phase skips the guard."""
    return SLOT * frequency + SYMBOLS_PER_SLOT * SYMBOL * nominal_step(user)


def table_index(theta):
    """a = theta[23:14]."""
    return (theta >> 14) & 1023


# TRACKING WORD

@dataclass
class Track:
    """Fields of a 64-bit tracking word (frequency signed, the rest unsigned)."""
    phase: int = 0
    frequency: int = 0
    power: int = 0
    timing: int = 0
    first: int = 0
    start: int = 0
    position: int = 0

    @classmethod
    def unpack(cls, word):
        return cls(phase=word & PHASE_MASK,
                   frequency=wrap((word >> 24) & 0xFFFF, 16),
                   power=(word >> 40) & 0xFFF,
                   timing=(word >> 52) & 0x3F,
                   first=(word >> 58) & 1,
                   start=(word >> 59) & 1,
                   position=(word >> 60) & 0xF)

    def pack(self):
        return ((self.phase & PHASE_MASK)
                | (self.frequency & 0xFFFF) << 24
                | (self.power & 0xFFF) << 40
                | (self.timing & 0x3F) << 52
                | (self.first & 1) << 58
                | (self.start & 1) << 59
                | (self.position & 0xF) << 60)


def pack_track(phase=0, frequency=0, power=0, timing=0, first=0, start=0, position=0):
    """Build a tracking word from its fields."""
    return Track(phase, frequency, power, timing, first, start, position).pack()


def unpack_track(word):
    """Split a tracking word into a Track."""
    return Track.unpack(word)


# GRID WORDS

def grid_location(user, entry):
    """(bank, word, half) of block entry d of a user."""
    return user % 5, 48 * (user // 5) + (entry >> 1), entry & 1


def spare_location(user):
    """(bank, word) of the user's spare grid word."""
    return user % 5, SPARE_BASE + user // 5


def get_pair(word, half):
    """(I, Q) of the half-word pair {I, Q} in a 64-bit grid word."""
    bits = (word >> (32 * half)) & 0xFFFFFFFF
    return wrap(bits >> 16, 16), wrap(bits & 0xFFFF, 16)


def put_pair(word, half, pair):
    bits = ((pair[0] & 0xFFFF) << 16) | (pair[1] & 0xFFFF)
    shift = 32 * half
    return (word & ~(0xFFFFFFFF << shift) & WORD_MASK) | (bits << shift)


def spare_fields(word):
    """(e1 real, e1 imaginary, exponent) of a spare grid word."""
    return wrap(word & 0x1FFFFFFF, 29), wrap((word >> 29) & 0x1FFFFFFF, 29), (word >> 59) & 31


def spare_word(e1_re, e1_im, exponent, bit58=0):
    return ((e1_re & 0x1FFFFFFF)
            | (e1_im & 0x1FFFFFFF) << 29
            | (bit58 & 1) << 58
            | (exponent & 31) << 59)


# COMBINING AND DEMAP HELPERS

def scale_estimate(value, exponent):
    """v' = (v + (x > 0 ? 2^(x - 1) : 0)) >>> x."""
    if exponent == 0:
        return value
    return (value + (1 << (exponent - 1))) >> exponent


def rise_needed(value):
    """Smallest k for which value >>> k fits in 16 bits."""
    magnitude = value if value >= 0 else ~value
    return max(0, magnitude.bit_length() - 15)


def llr(part):
    """clamp((m + 128) >>> 8, -127, 127)."""
    return clamp((part + 128) >> 8, -127, 127)


def words_read_at(pair):
    """Grid words a demap has read while the decoder holds pair `pair` on llr_data."""
    last = pair // 2 if pair % 2 == 0 else (pair + 1) // 2
    return min(BLOCK_WORDS, last + 1)


class DemapRun:
    """A demap that the decoder can hold between words while the grid changes.

    Words are read in order from the grid as it is when read() is called. A word
    read after rises of the demap's own user has each part m replaced by
    sat16(m * 2^s) before rounding, with s the rises since the start, at most 15.
    """

    def __init__(self, model, user):
        model._check_user(user)
        self.model = model
        self.user = user
        self.start_rises = model.rises[user]
        self.pairs = []

    def shift(self):
        return min(15, self.model.rises[self.user] - self.start_rises)

    def read(self, words=BLOCK_WORDS):
        """Read the words up to `words` in all that are not read yet; returns the pairs so far."""
        s = self.shift()
        while len(self.pairs) < 2 * min(words, BLOCK_WORDS):
            bank, word, half = grid_location(self.user, len(self.pairs))
            i, q = get_pair(self.model.grid[bank][word], half)
            self.pairs.append((llr(sat16(i << s)), llr(sat16(q << s))))
        return self.pairs

    def hold(self, pair):
        """The decoder holds pair `pair`: read what the demapper reads ahead of it."""
        return self.read(words_read_at(pair))


# SLOT SPLIT

def split_slot(samples):
    """Split a slot's 3840 (I, Q) samples into its seven 528-sample symbols, dropping the guard."""
    block = np.asarray(samples, dtype=np.int64).reshape(SLOT, 2)
    return [block[s * SYMBOL:(s + 1) * SYMBOL].copy() for s in range(SYMBOLS_PER_SLOT)]


# MODEL

class UlrModel:
    """Bit-accurate reference model of one ulr_rx instance at LANES = 1 or 2.

    The model works on the symbols that the sequencer processes, so the caller
    decides which symbols reach it (dropped and cut symbols are not passed in).
    Host accesses happen between symbols. Samples are (I, Q) pairs of signed
    16-bit integers, and tracking and grid words are unsigned 64-bit integers
    laid out as in the specification.

    State: 64 tracking words (users 0 to 47 are used), each user's 7-bit
    repetition count r, the grid (5 banks of 512 64-bit words, spare words
    480 to 489 included), the slot count of the last processed symbol, each
    user's count of exponent rises (for the demap scale) and the CELL,
    STRONGEST and PASS registers.

    Results of the last processed symbol, for tests:
      last_order        list of 48 users, strongest first
      last_passes       list of (user, (corr_re, corr_im), (amp_re, amp_im)) per pass
      last_saturations  number of samples clipped by the cancellation in each pass
      last_e1, last_d   per-user correlation of the first and second pass (d is None at LANES = 1)
      last_est          per-user estimate sent to the tracking unit or the combiner
      last_phase_error  per-user phase error e after the reference value is taken out
                        (reference symbol only, else None)
      last_advance      k of the slot advance run for the symbol, or None
      last_trace        per-pass dicts with the bank after the pass ("bank") and the
                        unsaturated difference ("raw"), both (528, 2), when trace is True
    """

    def __init__(self, lanes=2):
        if lanes not in (1, 2):
            raise ValueError("lanes must be 1 or 2")
        self.lanes = lanes
        self.trace = False
        self.reset()

    # RESET AND HOST ACCESS

    def reset(self):
        """rst_n: tracking words, grid and spare words zero, slot history cleared."""
        self.track = [0] * TRACK_WORDS
        self.grid = [[0] * GRID_WORDS for _ in range(GRID_BANKS)]
        self.last_slot = None
        self.rises = [0] * USERS
        self.repetitions = [0] * USERS
        self.cell = 0
        self.strongest = 0
        self.pass_register = 0
        self.last_order = []
        self.last_passes = []
        self.last_saturations = []
        self.last_e1 = [None] * USERS
        self.last_d = [None] * USERS
        self.last_est = [None] * USERS
        self.last_phase_error = [None] * USERS
        self.last_advance = None
        self.last_trace = []

    def _check_user(self, user):
        if not 0 <= user < USERS:
            raise ValueError(f"user {user} out of range")

    def write_track(self, user, word64):
        """Host write of a user's whole 64-bit tracking word."""
        self._check_user(user)
        self.track[user] = word64 & WORD_MASK

    def read_track(self, user):
        """Host read of a user's 64-bit tracking word."""
        self._check_user(user)
        return self.track[user]

    def write_cell(self, data):
        """Host write of CELL; only [3:0] is kept."""
        self.cell = data & 15

    def read_cell(self):
        return self.cell

    def transmission_slot(self, user):
        """n = 16 r + position, the slot of the user's transmission."""
        return 16 * self.repetitions[user] + Track.unpack(self.track[user]).position

    def block_start(self, user):
        """BLOCK_START: set the user's start flag. Users 48 to 63 are ignored."""
        if 0 <= user < USERS:
            self.track[user] |= 1 << 59

    def grid_word(self, bank, word):
        """Raw 64-bit grid word."""
        return self.grid[bank][word]

    def exponent(self, user):
        """The user's block exponent."""
        self._check_user(user)
        return spare_fields(self.grid[user % 5][SPARE_BASE + user // 5])[2]

    # SLOT ADVANCE

    def advance_slots(self, k):
        """Sweep all 48 users for k slots passed: phase, start flag, block position and repetition."""
        for user in range(USERS):
            track = Track.unpack(self.track[user])
            track.phase = (track.phase + k * slot_step(user, track.frequency)) & PHASE_MASK
            if track.start:
                track.position = 0
                track.first = 1
                track.start = 0
                self.repetitions[user] = 0
            else:
                position = track.position + k
                if position >= 16:
                    track.first = 0
                    self.repetitions[user] = (self.repetitions[user] + 1) % REPETITIONS
                track.position = position & 15
            self.track[user] = track.pack()

    # TRACKING UPDATE

    def update_track(self, user, est):
        """Tracking update of one user from its reference-symbol estimate; returns e."""
        x, y = est
        b = reference_bit(self.cell, self.transmission_slot(user))
        e = wrap(cordic_phase(x, y) - REFERENCE_PHASE - (b << 23), 24)
        track = Track.unpack(self.track[user])
        track.phase = (track.phase + e - REFERENCE_CENTRE * (e >> 12)) & PHASE_MASK
        track.frequency = clamp(track.frequency + (e >> 12), -32768, 32767)
        track.power = min(4095, (abs(x) + abs(y)) >> 10)
        track.timing = clamp(track.timing + ((track.frequency + 4096) >> 13), 0, 63)
        self.track[user] = track.pack()
        return e

    # COMBINING

    def combine(self, user, j, est):
        """Add the estimate of data symbol j (0 to 5) of the slot into the user's block."""
        track = Track.unpack(self.track[user])
        entry = 6 * track.position + j
        bank, word, half = grid_location(user, entry)
        spare = spare_location(user)[1]
        rows = self.grid[bank]
        exponent = spare_fields(rows[spare])[2]

        if track.first and entry == 0:
            exponent = 0

        scaled = [scale_estimate(part, exponent) for part in est]
        if track.first:
            base = (0, 0)
        else:
            base = get_pair(rows[word], half)
        total = [base[0] + scaled[0], base[1] + scaled[1]]

        # exponent rise and block rescale
        k = max(rise_needed(total[0]), rise_needed(total[1]))
        if k:
            total = [total[0] >> k, total[1] >> k]
            exponent += k
            self.rises[user] += k
            first_word = 48 * (user // 5)
            for w in range(first_word, first_word + 48):
                for h in range(2):
                    if w == word and h == half:
                        continue
                    i, q = get_pair(rows[w], h)
                    rows[w] = put_pair(rows[w], h, (i >> k, q >> k))

        rows[word] = put_pair(rows[word], half, tuple(total))
        rows[spare] = (rows[spare] & ~(31 << 59) & WORD_MASK) | ((exponent & 31) << 59)

    def _store_e1(self, user, corr):
        bank, spare = spare_location(user)
        old = self.grid[bank][spare]
        exponent = (old >> 59) & 31
        self.grid[bank][spare] = spare_word(corr[0], corr[1], exponent, (old >> 58) & 1)

    # DEMAP

    def demap(self, user):
        """The user's 96 LLR pairs (llr_i, llr_q) in order of entry d."""
        self._check_user(user)
        pairs = []
        for entry in range(BLOCK_ENTRIES):
            bank, word, half = grid_location(user, entry)
            i, q = get_pair(self.grid[bank][word], half)
            pairs.append((llr(i), llr(q)))
        return pairs

    def demap_start(self, user):
        """A demap started now, to be read on with DemapRun.hold() and read()."""
        return DemapRun(self, user)

    # SYMBOL PROCESSING

    def power_order(self):
        """Users sorted on the 12-bit power, largest first, ties by lower user number."""
        powers = [Track.unpack(self.track[u]).power for u in range(USERS)]
        return sorted(range(USERS), key=lambda u: (-powers[u], u))

    def nco(self, index):
        """Cosine and sine (48, 528) of every user's NCO over symbol `index` of the slot."""
        tracks = [Track.unpack(self.track[u]) for u in range(USERS)]
        inc = np.array([phase_step(u, t.frequency) for u, t in enumerate(tracks)], dtype=np.int64)
        phi = np.array([t.phase for t in tracks], dtype=np.int64)
        turn = np.array([rotation(t.position, index) for t in tracks], dtype=np.int64)
        start = (phi + SYMBOL * index * inc + turn) & PHASE_MASK
        theta = (start[:, None] + np.arange(SYMBOL, dtype=np.int64)[None, :] * inc[:, None]) & PHASE_MASK
        a = theta >> 14
        return SINE[(a + 256) & 1023], SINE[a]

    def _correlate(self, i_part, q_part, c, s, window):
        w = window
        i_w = i_part[w:w + BODY]
        q_w = q_part[w:w + BODY]
        c_w = c[w:w + BODY]
        s_w = s[w:w + BODY]
        dr = (i_w * c_w + q_w * s_w + 1024) >> 11
        di = (q_w * c_w - i_w * s_w + 1024) >> 11

        # lane accumulators
        if self.lanes == 2:
            even = w & 1
            lane0 = (wrap(int(dr[even::2].sum()), 28), wrap(int(di[even::2].sum()), 28))
            lane1 = (wrap(int(dr[1 - even::2].sum()), 28), wrap(int(di[1 - even::2].sum()), 28))
            return wrap(lane0[0] + lane1[0], 29), wrap(lane0[1] + lane1[1], 29)
        return wrap(wrap(int(dr.sum()), 28), 29), wrap(wrap(int(di.sum()), 28), 29)

    def process_symbol(self, samples, slot, index):
        """Process one symbol as the sequencer does.

        samples: 528 (I, Q) signed 16-bit pairs (any array-like of shape (528, 2)).
        slot: the 4-bit slot count carried by the buffer.
        index: symbol number in the slot, 0 to 6 (4 is the reference symbol).

        Runs the slot advance if the slot count differs from the last processed one
        (k = difference mod 16; k = 0 for the first symbol after reset), the power
        sort, the passes, then the tracking update (index 4) or the combining.
        """
        block = np.asarray(samples, dtype=np.int64).reshape(SYMBOL, 2)
        if block.min() < -32768 or block.max() > 32767:
            raise ValueError("samples must be signed 16-bit")
        if not 0 <= index < SYMBOLS_PER_SLOT:
            raise ValueError("symbol index must be 0 to 6")
        slot &= 15

        # slot advance
        self.last_advance = None
        if self.last_slot is None or slot != self.last_slot:
            k = 0 if self.last_slot is None else (slot - self.last_slot) % 16
            self.advance_slots(k)
            self.last_advance = k
        self.last_slot = slot

        # power order and NCO parameters
        order = self.power_order()
        powers = [Track.unpack(self.track[u]).power for u in range(USERS)]
        cos_table, sin_table = self.nco(index)
        windows = [Track.unpack(self.track[u]).timing >> 2 for u in range(USERS)]

        # passes
        i_part = block[:, 0].copy()
        q_part = block[:, 1].copy()
        passes = USERS * self.lanes
        self.last_order = order
        self.last_passes = []
        self.last_saturations = []
        self.last_trace = []
        self.last_e1 = [None] * USERS
        self.last_d = [None] * USERS
        self.last_est = [None] * USERS
        self.last_phase_error = [None] * USERS
        amp = (0, 0)
        previous = None
        for p in range(passes):
            user = order[p % USERS]

            # cancellation of the previous pass's user
            if previous is None:
                raw_i, raw_q = i_part, q_part
                clipped = 0
            else:
                c_prev = cos_table[previous]
                s_prev = sin_table[previous]
                rr = (amp[0] * c_prev - amp[1] * s_prev + 1024) >> 11
                ri = (amp[0] * s_prev + amp[1] * c_prev + 1024) >> 11
                raw_i = i_part - rr
                raw_q = q_part - ri
                i_part = sat16(raw_i)
                q_part = sat16(raw_q)
                clipped = int(np.count_nonzero((raw_i != i_part) | (raw_q != q_part)))
            self.last_saturations.append(clipped)

            # correlation and amplitude
            corr = self._correlate(i_part, q_part, cos_table[user], sin_table[user], windows[user])
            amp = (sat16((corr[0] + 256) >> 9), sat16((corr[1] + 256) >> 9))
            self.last_passes.append((user, corr, amp))
            if self.trace:
                self.last_trace.append({
                    "user": user,
                    "bank": np.stack([i_part, q_part], axis=1),
                    "raw": np.stack([raw_i, raw_q], axis=1),
                })

            # STRONGEST at the first pass of an iteration, PASS at every pass, both from the sorted powers
            if p % USERS == 0:
                self.strongest = (user << 16) | powers[user]
            self.pass_register = (user << 16) | powers[user]

            if p < USERS:
                self.last_e1[user] = corr
                self._store_e1(user, corr)
            else:
                self.last_d[user] = corr
            previous = user

        # estimates to the tracking unit or the combiner
        for user in order:
            e1_re, e1_im, _ = spare_fields(self.grid[user % 5][SPARE_BASE + user // 5])
            if self.lanes == 2:
                d = self.last_d[user]
                est = (wrap(e1_re + d[0], 30), wrap(e1_im + d[1], 30))
            else:
                est = (e1_re, e1_im)
            self.last_est[user] = est
            if index == REFERENCE_INDEX:
                self.last_phase_error[user] = self.update_track(user, est)
            else:
                self.combine(user, DATA_INDICES.index(index), est)

    def process_slot(self, samples, slot, indices=range(SYMBOLS_PER_SLOT)):
        """Process the given symbols (default all seven) of a slot's 3840 samples."""
        symbols = split_slot(samples)
        for index in indices:
            self.process_symbol(symbols[index], slot, index)


# TABLE OUTPUT

def main(argv):
    if argv[1:] == ["--sine-table"]:
        for r, value in enumerate(SINE_QUARTER):
            print(r, value)
        return 0
    if argv[1:] == ["--cordic-angles"]:
        for i, value in enumerate(CORDIC_ANGLES):
            print(i, value)
        return 0
    print("usage: ulr_model.py --sine-table | --cordic-angles", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
