import math

import numpy as np

SAMPLE_RATE = 1_920_000.0
SUBCARRIER_SPACING = 3750.0
USERS = 48
PREFIX = 16
BODY = 512
SYMBOL = PREFIX + BODY
SYMBOLS_PER_SLOT = 7
GUARD = 144
SLOT = SYMBOLS_PER_SLOT * SYMBOL + GUARD
REFERENCE_INDEX = 4
DATA_INDICES = (0, 1, 2, 3, 5, 6)
FULL_SCALE = 32767
HZ_PER_UNIT = SAMPLE_RATE / 2 ** 24
SEQUENCE_INIT = 35


def scrambling(c_init, count):
    """c(0) to c(count - 1) of the Gold sequence of 3GPP TS 36.211, clause 7.2, run as two 31-bit registers."""
    x1, x2 = 1, c_init
    bits = []
    for i in range(1600 + count):
        if i >= 1600:
            bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return bits


def reference_value(n, cell, sequence):
    """p(n) of 3GPP TS 36.211, clause 10.1.4.1.1, for one subcarrier and group hopping off."""
    w = -1 if bin(cell & n & 15).count("1") % 2 else 1
    return (1 + 1j) / math.sqrt(2) * (1 - 2 * sequence[n]) * w


def qpsk(bits_i, bits_q):
    """QPSK value for bit pairs: bit 0 maps to +1/sqrt(2), bit 1 to -1/sqrt(2)."""
    return ((1 - 2 * np.asarray(bits_i)) + 1j * (1 - 2 * np.asarray(bits_q))) / math.sqrt(2)


class UplinkSignal:
    """Composite of 48 single-tone users, one slot of 3840 16-bit I/Q samples at a time.

    Each user sends NPUSCH format 1 with one 3.75 kHz subcarrier as 3GPP TS 36.211,
    clause 10.1 gives it: QPSK on the data symbols, the reference value p(n) on
    symbol 4, a pi/4 turn on every odd symbol l = 7n + s of the transmission and
    subcarrier u at (u - 23.5) * 3.75 kHz, whose phase runs on over the 528
    samples of each symbol and stops over the guard. Its frequency offset then
    rotates the whole waveform continuously, as residual Doppler does. The
    144-sample guard at the end of the slot carries noise only.

    amplitudes: peak tone amplitude of each user in LSB (0 for an absent user).
    phases: tone phase of each user in degrees at sample 0 of slot 0.
    offsets_hz: frequency offset of each user in Hz.
    delays: optional whole-sample delay of each user (0 to 16 keeps the
        receiver's window inside the cyclic prefix).
    noise: standard deviation of the additive Gaussian noise on each of I and Q, in LSB.
    full_scale: scale every slot so that its largest |I| or |Q| is 32767.
    cell: the cell identity mod 16, the row of the reference cover.
    starts: optional absolute slot S0 in which each user's transmission started
        (n = slot - S0; a user sends nothing before S0).
    seed: seed of the generator for data and noise.

    The file shares its name with the standard signal module, so load it by
    path (importlib) under another name rather than by import from model/.
    """

    def __init__(self, amplitudes, phases, offsets_hz, delays=None, noise=0.0,
                 full_scale=False, cell=0, starts=None, seed=0):
        self.amplitudes = np.asarray(amplitudes, dtype=float).reshape(USERS)
        self.phases = np.asarray(phases, dtype=float).reshape(USERS)
        self.offsets_hz = np.asarray(offsets_hz, dtype=float).reshape(USERS)
        if delays is None:
            delays = np.zeros(USERS, dtype=int)
        self.delays = np.asarray(delays, dtype=int).reshape(USERS)
        self.noise = float(noise)
        self.full_scale = full_scale
        self.cell = cell & 15
        if starts is None:
            starts = np.zeros(USERS, dtype=int)
        self.starts = np.asarray(starts, dtype=int).reshape(USERS).copy()
        self.sequence = scrambling(SEQUENCE_INIT, 2048)
        self.rng = np.random.default_rng(seed)
        self.last_symbols = None
        self.last_scale = 1.0
        self.last_clipped = 0

    # RECEIVER UNITS

    def offset_units(self, user):
        """The user's frequency offset in tracking units (2^-24 turn per sample)."""
        return int(round(self.offsets_hz[user] / HZ_PER_UNIT))

    def transmission_slot(self, user, slot):
        """n of absolute slot `slot` in the user's transmission."""
        return slot - int(self.starts[user])

    def phase_units(self, user, slot):
        """Ideal tracking phase of the user at sample 0 of symbol 0 of absolute slot `slot`.

        phi0 + N(u) * (3696 n - 16 - delay) + f * (3840 slot - delay), with N(u) = (2u - 47) * 2^14.
        """
        delay = int(self.delays[user])
        n = self.transmission_slot(user, slot)
        nominal = ((2 * user - 47) << 14) * (SYMBOLS_PER_SLOT * SYMBOL * n - PREFIX - delay)
        offset = self.offsets_hz[user] / SAMPLE_RATE * (slot * SLOT - delay) * 2 ** 24
        start = self.phases[user] / 360.0 * 2 ** 24
        return int(round(nominal % 2 ** 24 + offset + start)) % 2 ** 24

    def reference(self, user, slot):
        """p(n) that the user sends in absolute slot `slot`."""
        return reference_value(self.transmission_slot(user, slot) % 2048, self.cell, self.sequence)

    # WAVEFORM

    def user_waveform(self, user, slot, symbols):
        """Complex baseband of one user over one slot, before noise and quantization."""
        delay = int(self.delays[user])
        local = np.arange(SLOT) - delay
        n = self.transmission_slot(user, slot)
        inside = (local >= 0) & (local < SYMBOLS_PER_SLOT * SYMBOL) & (n >= 0)
        index = np.clip(local // SYMBOL, 0, SYMBOLS_PER_SLOT - 1)
        sample = local - index * SYMBOL
        symbol = SYMBOLS_PER_SLOT * n + index

        # subcarrier phase in 1/1024 turn, exact, carried over the symbols and not over the guard
        carrier = np.exp(2j * np.pi * (((2 * user - 47) * (SYMBOL * symbol + sample - PREFIX)) % 1024) / 1024)
        turn = np.exp(1j * np.pi / 4 * (symbol % 2))

        # Doppler rotates the transmitted waveform continuously
        time = slot * SLOT + local
        doppler = np.exp(2j * np.pi * self.offsets_hz[user] * time / SAMPLE_RATE)
        start_phase = np.exp(1j * np.radians(self.phases[user]))

        wave = self.amplitudes[user] * start_phase * symbols[index] * turn * carrier * doppler
        return np.where(inside, wave, 0)

    def slot(self, slot, data=None):
        """Samples of absolute slot `slot` as an int64 array of shape (3840, 2), columns I and Q.

        data: optional complex array (48, 6) of data symbol values; random QPSK otherwise.
        The symbol values a_l sent (reference included, pi/4 turn left out) are kept in
        last_symbols (48, 7).
        """
        if data is None:
            bits = self.rng.integers(0, 2, size=(USERS, len(DATA_INDICES), 2))
            data = qpsk(bits[..., 0], bits[..., 1])
        data = np.asarray(data, dtype=complex).reshape(USERS, len(DATA_INDICES))
        symbols = np.empty((USERS, SYMBOLS_PER_SLOT), dtype=complex)
        symbols[:, list(DATA_INDICES)] = data
        symbols[:, REFERENCE_INDEX] = [self.reference(user, slot) for user in range(USERS)]

        composite = np.zeros(SLOT, dtype=complex)
        for user in range(USERS):
            if self.amplitudes[user] != 0:
                composite += self.user_waveform(user, slot, symbols[user])
        if self.noise > 0:
            composite += self.noise * (self.rng.standard_normal(SLOT) + 1j * self.rng.standard_normal(SLOT))

        scale = 1.0
        if self.full_scale:
            peak = max(np.abs(composite.real).max(), np.abs(composite.imag).max())
            if peak > 0:
                scale = FULL_SCALE / peak
        composite = composite * scale

        parts = np.stack([np.rint(composite.real), np.rint(composite.imag)], axis=1)
        clipped = np.clip(parts, -32768, 32767)
        self.last_clipped = int(np.count_nonzero(clipped != parts))
        self.last_scale = scale
        self.last_symbols = symbols
        return clipped.astype(np.int64)
