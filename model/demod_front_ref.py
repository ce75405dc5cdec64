import math
import pathlib
import sys

import numpy as np

# FARROW AND TIMING LOOP
MU_BITS = 10
LOOP_LIMIT = 1 << 20
STEP_LIMIT = 3 << 23
TRACK_SYMBOLS = 1024        # loop updates with the register shifts after a restart
TRACK_NARROW = 2            # then both shifts grow by this, up to 15

# GARDNER ERROR NORMALIZATION
LEVEL_BITS = 9              # signed gain term a rail, so +/-255
LEVEL_SHIFT_256 = 9         # gain to its term, 256-QAM
LEVEL_SHIFT_64 = 8          # 64-QAM runs at half the gain for the same front level
SCALE_LIMIT = 65535         # bound on |g|^2 while the AGC runs away after a lock loss
SCALE_SHIFT = 2


def saturate(value, bits=16):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def nominal_step(rate):
    """Input samples per output sample, Q24, as the serial divider gives it."""
    if rate < (1 << 23):
        return STEP_LIMIT
    return min((1 << 48) // rate, STEP_LIMIT)


def clamp(value, limit):
    return max(-limit, min(limit - 1, value))


def interpolate(window, mu):
    """Cubic (Catmull-Rom) Farrow interpolator between window[1] and window[2]."""
    before, x0, x1, x2 = window
    a1 = x1 - before
    a2 = 2 * before - 5 * x0 + 4 * x1 - x2
    a3 = -before + 3 * x0 - 3 * x1 + x2
    mu2 = (mu * mu) >> MU_BITS
    mu3 = (mu2 * mu) >> MU_BITS
    total = a1 * mu + a2 * mu2 + a3 * mu3
    return saturate(x0 + ((total + (1 << MU_BITS)) >> (MU_BITS + 1)))


def level_terms(gain_i, gain_q, qam256):
    """Terms of the core's complex gain that the front takes, one a rail."""
    shift = LEVEL_SHIFT_256 if qam256 else LEVEL_SHIFT_64
    top = (1 << (LEVEL_BITS - 1)) - 1
    return (max(-top, min(top, gain_i >> shift)), max(-top, min(top, gain_q >> shift)))


def scale_of(term_i, term_q):
    return min(term_i * term_i + term_q * term_q, SCALE_LIMIT)


def level_scale(gain_i, gain_q, qam256):
    """|g|^2 of the core's complex gain, on the limited terms of each rail."""
    return scale_of(*level_terms(gain_i, gain_q, qam256))


class FrontChannel:
    """Farrow interpolator and Gardner loop of one channel, one output sample a call.

    The Gardner error goes with the square of the channel level, so each update
    scales it by the core's |g|^2, which goes with the inverse square.
    """

    def __init__(self, bins_i, bins_q, rate, kp_shift=6, ki_shift=13):
        self.bins_i = bins_i
        self.bins_q = bins_q
        self.step = nominal_step(rate)
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.mu = 0
        self.integral = 0
        self.correction = 0
        self.previous = (0, 0)
        self.middle = (0, 0)
        self.on_time = 1
        self.start = 0
        self.updates = 0

    def next(self, scale):
        if self.start + 4 > len(self.bins_i):
            return None
        fraction = self.mu >> (24 - MU_BITS)
        y_i = interpolate(self.bins_i[self.start:self.start + 4], fraction)
        y_q = interpolate(self.bins_q[self.start:self.start + 4], fraction)
        on_time = self.on_time
        total = self.mu + self.step + self.correction
        self.start += total >> 24
        self.mu = total & ((1 << 24) - 1)
        if on_time:
            narrow = TRACK_NARROW if self.updates == TRACK_SYMBOLS else 0
            product = (((self.previous[0] - y_i) >> 5) * self.middle[0]
                       + ((self.previous[1] - y_q) >> 5) * self.middle[1])
            error = (product * scale) >> SCALE_SHIFT
            self.integral = clamp(self.integral + (error >> min(self.ki_shift + narrow, 15)), LOOP_LIMIT)
            self.correction = clamp((error >> min(self.kp_shift + narrow, 15)) + self.integral, LOOP_LIMIT)
            self.previous = (y_i, y_q)
            self.updates = min(self.updates + 1, TRACK_SYMBOLS)
        else:
            self.middle = (y_i >> 4, y_q >> 4)
        self.on_time ^= 1
        return y_i, y_q, on_time


def front_channel(bins_i, bins_q, rate, kp_shift=6, ki_shift=13, scale=0):
    """Whole front output of one channel at a fixed scale: list of (i, q, on_time)."""
    front = FrontChannel(bins_i, bins_q, rate, kp_shift, ki_shift)
    out = []
    while True:
        sample = front.next(scale)
        if sample is None:
            return out
        out.append(sample)


def raised_cosine(t, beta):
    out = np.sinc(t)
    denominator = 1.0 - (2.0 * beta * t) ** 2
    safe = np.abs(denominator) > 1e-8
    out = np.where(safe, out * np.cos(np.pi * beta * t) / np.where(safe, denominator, 1.0),
                   np.pi / 4.0 * np.sinc(1.0 / (2.0 * beta)))
    return out


def qam_channel(count, samples_per_symbol, phase, level, order, rng, noise=0.0):
    """Bin samples of a raised-cosine QAM channel and its symbols."""
    side = int(round(math.sqrt(order)))
    levels = np.arange(-side + 1, side, 2)
    symbols = rng.choice(levels, count) + 1j * rng.choice(levels, count)
    total = int(count * samples_per_symbol) - 40
    t = np.arange(total)
    x = np.zeros(total, complex)
    for k, symbol in enumerate(symbols):
        centre = k * samples_per_symbol + phase
        near = np.abs(t - centre) < 12 * samples_per_symbol
        x[near] += symbol * raised_cosine((t[near] - centre) / samples_per_symbol, ROLL_OFF_CHANNEL)
    x *= level
    x += noise * (rng.normal(size=total) + 1j * rng.normal(size=total))
    real = np.clip(np.round(x.real), -32768, 32767).astype(int)
    imag = np.clip(np.round(x.imag), -32768, 32767).astype(int)
    return real, imag, symbols


ROLL_OFF_CHANNEL = 0.15


FRONT_CHANNELS = 10
FRONT_HOPS = 4000
FRONT_PAUSE = 8
FRONT_TAIL = 600
# order, symbol rate as bin samples a symbol, timing phase in bin samples, rms at the bin scale
FRONT_SIGNALS = (
    (4, 2.3015, 0.9, 1800), (16, 2.3015, 1.6, 2000), (64, 2.2400, 0.35, 2200),
    (16, 2.3700, 1.2, 2000), (4, 2.2400, 1.9, 1600), (16, 2.2400, 0.6, 2400),
    (64, 2.2400, 2.0, 2000), (16, 2.2400, 1.35, 1900), (4, 2.3700, 0.2, 2000),
    (16, 2.2800, 1.0, 2100),
)
# Channels 8 and 9 are given rates below the step limit, which they cannot follow.
FRONT_RATES = {8: 0x733333, 9: 0xA00000}
FRONT_DRIFT = 1.00005
# Core gain of each channel (I, Q, 256-QAM) as the front's terms see it. Channels 5 and 6 put the
# loop gain near 1.9 and 0.7 times the nominal one, and channels 8 and 9 reach the rail and scale
# limits.
FRONT_GAINS = (
    (59492, 0, 1), (29570, 0, 0), (32768, 0, 0), (0, -59492, 1), (42000, 42000, 1),
    (40000, -20000, 0), (-26000, 9000, 0), (-59492, 0, 1), (200000, 150000, 1), (-70000, 0, 0),
)
# Restart hops of a channel before the common one: (hop, hops without bins before it).
# A restart without a gap comes some cycles after the bins of the hop before (flag 4).
FRONT_RESTARTS = {
    3: ((2600, 6),),
    6: ((3101, 0),),
    1: ((3304, 0),),
    7: ((3505, 0),),
    8: tuple((hop, 0) for hop in range(700, 3900, 37)),
    9: tuple((hop, 0) for hop in range(650, 3900, 43)),
}


def symbol_error_db(values, level, order):
    """Mean squared distance to the nearest point, relative to the symbol energy, in dB."""
    side = int(round(math.sqrt(order)))
    scaled = np.asarray(values) / level
    nearest = (np.clip(2 * np.floor(scaled.real / 2) + 1, 1 - side, side - 1)
               + 1j * np.clip(2 * np.floor(scaled.imag / 2) + 1, 1 - side, side - 1))
    energy = 2 * (order - 1) / 3
    return 10 * math.log10(np.mean(np.abs(scaled - nearest) ** 2) / energy)


def ideal_error(real, imag, samples_per_symbol, phase, level, order, count=200):
    """Error at the true symbol instants, through the same interpolator."""
    values = []
    last = int((len(real) - 3 - phase) / samples_per_symbol)
    for k in range(last - count, last):
        instant = phase + k * samples_per_symbol
        start = int(math.floor(instant))
        mu = int((instant - start) * (1 << MU_BITS))
        values.append(complex(interpolate(list(real[start - 1:start + 3]), mu),
                              interpolate(list(imag[start - 1:start + 3]), mu)))
    return symbol_error_db(values, level, order)


def front_vectors(directory):
    """Bin plan, expected front output and symbol check data of the unit bench."""
    rng = np.random.default_rng(11)
    directory = pathlib.Path(directory)
    hops = FRONT_HOPS + FRONT_PAUSE + FRONT_TAIL
    plan = np.zeros((hops, FRONT_CHANNELS, 3), np.int64)
    expected = []
    checks = []
    for channel, (order, samples_per_symbol, phase, rms) in enumerate(FRONT_SIGNALS):
        level = rms / math.sqrt(2 * (order - 1) / 3)
        rate = FRONT_RATES.get(channel, int(round(2.0 / samples_per_symbol * (1 << 24))))
        restarts = FRONT_RESTARTS.get(channel, ()) + ((FRONT_HOPS + FRONT_PAUSE, FRONT_PAUSE),)
        begin = 0
        parts = []
        for number, (restart, gap) in enumerate(restarts + ((hops, 0),)):
            count = restart - gap - begin
            symbols = int((count + 60) / samples_per_symbol)
            real, imag, _ = qam_channel(symbols, samples_per_symbol * FRONT_DRIFT, phase + 0.7 * number,
                                        level, order, rng, 20.0)
            real, imag = real[:count], imag[:count]
            plan[begin:begin + count, channel, 0] = 1
            plan[begin:begin + count, channel, 1] = real
            plan[begin:begin + count, channel, 2] = imag
            if number > 0:
                if restarts[number - 1][1] == 0:
                    plan[begin - 1, channel, 0] |= 4
                else:
                    plan[begin, channel, 0] |= 2
            part = front_channel(list(real), list(imag), rate, scale=level_scale(*FRONT_GAINS[channel]))
            expected += [(channel, on | (2 if k == 0 else 0), i_value, q_value)
                         for k, (i_value, q_value, on) in enumerate(part)]
            parts.append((real, imag, part))
            begin = restart
        # The timing error is measured at the end of the longest segment.
        real, imag, part = max(parts, key=lambda entry: len(entry[0]))
        first_count = sum(len(entry[2]) for entry in parts[:parts.index((real, imag, part)) + 1])
        error = 0.0
        if channel not in FRONT_RATES:
            error = ideal_error(real, imag, samples_per_symbol * FRONT_DRIFT,
                                phase + 0.7 * parts.index((real, imag, part)), level, order)
        checks.append((rate, level, order, first_count, error))
    with open(directory / "bins.hex", "w") as out:
        for hop in range(plan.shape[0]):
            for channel in range(FRONT_CHANNELS):
                flags, i_value, q_value = plan[hop, channel]
                out.write(f"{flags:01x}{int(i_value) & 0xFFFF:04x}{int(q_value) & 0xFFFF:04x}\n")
    with open(directory / "expected.hex", "w") as out:
        for channel, on, i_value, q_value in expected:
            out.write(f"{channel:01x}{on:01x}{i_value & 0xFFFF:04x}{q_value & 0xFFFF:04x}\n")
    with open(directory / "channels.hex", "w") as out:
        for channel, (rate, level, order, first_count, error) in enumerate(checks):
            count = sum(1 for entry in expected if entry[0] == channel)
            term_i, term_q = level_terms(*FRONT_GAINS[channel])
            out.write(f"{term_i & 0x1FF:03x}{term_q & 0x1FF:03x}{rate:06x}{int(round(level)):04x}{order:04x}"
                      f"{first_count:04x}{count:04x}{int(round(-10 * error)):04x}\n")
    return plan, expected, checks


if __name__ == "__main__":
    plan, expected, checks = front_vectors(sys.argv[1])
    for channel, (rate, level, order, first_count, error) in enumerate(checks):
        on_count = sum(1 for c, on, i, q in expected if c == channel and on & 1)
        print(f"channel {channel}: {order}-QAM, scale {level_scale(*FRONT_GAINS[channel])}, "
              f"{on_count} on-time samples, ideal error {error:.1f} dB")
    print(f"{plan.shape[0]} hops, {len(expected)} front samples")

