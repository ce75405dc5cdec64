from channelizer_ref import (LOOP_LIMIT, MU_BITS, TRACK_NARROW, TRACK_SYMBOLS, clamp, interpolate,
                             nominal_step)

# Gardner error normalization by the core's gain
LEVEL_BITS = 10             # signed gain term a rail
LEVEL_SHIFT_256 = 9         # gain to its term, 256-QAM
LEVEL_SHIFT_64 = 8          # 64-QAM runs at half the gain for the same front level
SCALE_SHIFT = 2


def level_scale(gain_i, gain_q, qam256):
    """|g|^2 of the core's complex gain, on the 10-bit terms of each rail."""
    shift = LEVEL_SHIFT_256 if qam256 else LEVEL_SHIFT_64
    top = (1 << (LEVEL_BITS - 1)) - 1
    term_i = max(-top, min(top, gain_i >> shift))
    term_q = max(-top, min(top, gain_q >> shift))
    return term_i * term_i + term_q * term_q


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
