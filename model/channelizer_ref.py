import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import channelizer_coefficients as coefficients  # noqa: E402

BRANCHES = 32
HOP = 16
HISTORY = 256
DATA_BITS = 18              # FFT word, 1 fractional bit
DATA_FRACTION = 1
MAC_SHIFT = 11 - DATA_FRACTION
TWIDDLE_FRACTION = 12
ROOT_HALF = 2896            # 2**12 / sqrt(2)


# CHANNELIZER

def twiddle(points, index):
    angle = 2.0 * math.pi * index / points
    return (int(round(math.cos(angle) * (1 << TWIDDLE_FRACTION))),
            int(round(-math.sin(angle) * (1 << TWIDDLE_FRACTION))))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def check_width(value, bits=DATA_BITS):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), value
    return value


def rotate(real, imag, points, index):
    """Twiddle multiply after a butterfly stage, as the RTL does it."""
    if points == 8:
        if index == 0:
            return real, imag
        if index == 2:
            return imag, -real
        total = real + imag
        difference = imag - real
        if index == 1:
            first, second = total, difference
        else:
            first, second = difference, -total
        return (round_shift(first * ROOT_HALF, TWIDDLE_FRACTION),
                round_shift(second * ROOT_HALF, TWIDDLE_FRACTION))
    cosine, sine = twiddle(points, index)
    return (round_shift(real * cosine - imag * sine, TWIDDLE_FRACTION),
            round_shift(real * sine + imag * cosine, TWIDDLE_FRACTION))


def fft32(real, imag):
    """Radix-2^2 decimation in frequency; result in bit-reversed order."""
    real = list(real)
    imag = list(imag)

    def butterflies(half):
        for base in range(0, BRANCHES, 2 * half):
            for index in range(half):
                a = base + index
                b = a + half
                real[a], real[b] = check_width(real[a] + real[b]), check_width(real[a] - real[b])
                imag[a], imag[b] = check_width(imag[a] + imag[b]), check_width(imag[a] - imag[b])

    def quarter_turns(half):
        for position in range(BRANCHES):
            if position & half and position & (half >> 1):
                real[position], imag[position] = imag[position], check_width(-real[position])

    def twiddles(points):
        step = points // 4
        for position in range(BRANCHES):
            power = ((position & (step - 1))
                     * ((1 if position & (2 * step) else 0) + (2 if position & step else 0)))
            if power:
                rotated = rotate(real[position], imag[position], points, power)
                real[position], imag[position] = check_width(rotated[0]), check_width(rotated[1])

    butterflies(16)
    quarter_turns(16)
    butterflies(8)
    twiddles(32)
    butterflies(4)
    quarter_turns(4)
    butterflies(2)
    twiddles(8)
    butterflies(1)
    return real, imag


def bit_reverse(value, bits=5):
    return int(f"{value:0{bits}b}"[::-1], 2)


def saturate(value, bits=16):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def channelizer_hops(sample_i, sample_q):
    """Integer bins of every hop, shape (hops, 32), from a restart."""
    h = coefficients.quantized()
    count = len(sample_i) // HOP
    history_i = np.concatenate([np.zeros(HISTORY, np.int64), np.asarray(sample_i, np.int64)])
    history_q = np.concatenate([np.zeros(HISTORY, np.int64), np.asarray(sample_q, np.int64)])
    out = np.zeros((count, BRANCHES), complex)
    for hop in range(count):
        newest = HISTORY + HOP * hop + HOP - 1
        real = []
        imag = []
        for word in range(BRANCHES):
            branch = (15 - word) % BRANCHES
            taps = h[branch::BRANCHES]
            positions = newest - branch - BRANCHES * np.arange(8)
            real.append(round_shift(int(np.dot(taps, history_i[positions])), MAC_SHIFT))
            imag.append(round_shift(int(np.dot(taps, history_q[positions])), MAC_SHIFT))
        real, imag = fft32(real, imag)
        for position in range(BRANCHES):
            k = bit_reverse(position)
            value_re = saturate(round_shift(real[position], DATA_FRACTION))
            value_im = saturate(round_shift(imag[position], DATA_FRACTION))
            if (k & 1) and (hop & 1):
                value_re = saturate(-value_re)
                value_im = saturate(-value_im)
            out[hop, k] = complex(value_re, value_im)
    return out


CLEAR_CYCLES = 32
HOP_CYCLES = 64


def scheduled_samples(cycles, sample_i, sample_q, restart_cycle):
    """Samples in the order the history takes them, from strobe cycles after a restart.

    A hop start during the history clear or less than HOP_CYCLES after the
    hop under way is dropped with its samples. A hop copies staging slot q
    in the cycle after its step 2q, so a strobe for the same slot that comes
    before then takes its place.
    """
    strobes = [(cycle, i_value, q_value)
               for cycle, i_value, q_value in zip(cycles, sample_i, sample_q) if cycle > restart_cycle]
    taken_i = []
    taken_q = []
    last_start = None
    for index in range(HOP - 1, len(strobes), HOP):
        start = strobes[index][0]
        if start <= restart_cycle + CLEAR_CYCLES:
            continue
        if last_start is not None and start - last_start < HOP_CYCLES:
            continue
        last_start = start
        for slot in range(HOP):
            latest = index - (HOP - 1) + slot
            while latest + HOP < len(strobes) and strobes[latest + HOP][0] <= start + 1 + 2 * slot:
                latest += HOP
            taken_i.append(strobes[latest][1])
            taken_q.append(strobes[latest][2])
    return taken_i, taken_q


def channelizer_float(sample_i, sample_q):
    """Ideal bins: each bin mixed to DC and filtered by the prototype."""
    h = coefficients.prototype()
    x = np.concatenate([np.zeros(HISTORY), np.asarray(sample_i) + 1j * np.asarray(sample_q)])
    count = len(sample_i) // HOP
    out = np.zeros((count, BRANCHES), complex)
    for hop in range(count):
        newest = HOP * hop + HOP - 1
        index = newest - np.arange(HISTORY)
        window = x[HISTORY + index] * h
        for k in range(BRANCHES):
            out[hop, k] = np.sum(window * np.exp(-2j * np.pi * k * index / BRANCHES))
    return out


def bin_stream(bins, enable, chan_bin):
    """Bin stream entries (channel, i, q) of every hop in channel order."""
    stream = []
    for hop in range(bins.shape[0]):
        for channel, (on, k) in enumerate(zip(enable, chan_bin)):
            if on:
                value = bins[hop, k]
                stream.append((channel, int(value.real), int(value.imag)))
    return stream


# UNIT VECTORS

TONES = ((3, 120, 0.4), (10, 80, -1.1), (21, 150, 2.0), (29, 60, 0.0))
CONFIG_8 = ((1, 3), (1, 10), (1, 21), (1, 29), (1, 0), (1, 16), (0, 3), (1, 7))
CONFIG_10 = CONFIG_8[:6] + ((1, 3), (1, 7), (1, 31), (1, 13))
TONE_HOPS = 40
LOAD_HOPS = 24


def tone_segment():
    n = np.arange(TONE_HOPS * HOP)
    x = np.zeros(len(n), complex)
    for k, amplitude, phase in TONES:
        x += amplitude * np.exp(1j * (2 * np.pi * k * n / BRANCHES + phase))
    return np.round(x.real).astype(int), np.round(x.imag).astype(int)


def load_segment(rng):
    """Full-scale input aligned with the taps, to drive bin 3 into saturation."""
    h = coefficients.quantized()
    count = LOAD_HOPS * HOP
    real = np.zeros(count, int)
    imag = np.zeros(count, int)
    newest = 20 * HOP - 1
    for j in range(count):
        i = newest - j
        angle = 2 * np.pi * 3 * j / BRANCHES
        sign = (1 if h[i] >= 0 else -1) if 0 <= i < HISTORY else int(rng.choice((-1, 1)))
        real[j] = 511 if sign * np.cos(angle) >= 0 else -512
        imag[j] = 511 if sign * np.sin(angle) >= 0 else -512
    return real, imag


# Just after a switch to plan A a sample can still be held for a plan B period
# (4/3 of a core cycle), so some samples are taken twice.
SWITCH_HOPS = 30
HELD_SAMPLES = 40
HELD_PHASE = 0.75           # plan B clock edges against the core clock, in core cycles


def switch_segment(rng):
    count = SWITCH_HOPS * HOP
    real = rng.integers(-300, 301, count)
    imag = rng.integers(-300, 301, count)
    gaps = []
    strobes_i = []
    strobes_q = []
    accumulator = 0
    edge = 0
    last_cycle = None
    for j in range(count):
        if j < HELD_SAMPLES:
            # 4.15 plan B edges a sample
            while True:
                edge += 1
                accumulator += 512
                if accumulator >= 2125:
                    accumulator -= 2125
                    break
            start = HELD_PHASE + edge * 4.0 / 3.0
            cycles = range(math.ceil(start), math.ceil(start + 4.0 / 3.0))
        else:
            cycles = (last_cycle + int(rng.choice((4, 5, 5, 6))),)
        for cycle in cycles:
            if last_cycle is not None:
                gaps.append(cycle - last_cycle)
            strobes_i.append(real[j])
            strobes_q.append(imag[j])
            last_cycle = cycle
    gaps.append(4)
    return np.array(strobes_i), np.array(strobes_q), gaps


def write_channelizer_vectors(directory):
    rng = np.random.default_rng(7)
    directory = pathlib.Path(directory)
    segments = []
    for real, imag in (tone_segment(), load_segment(rng)):
        gaps = [4 if 10 * HOP <= j < 20 * HOP else int(rng.choice((4, 5, 5, 6))) for j in range(len(real))]
        segments.append((real, imag, gaps))
    segments.append(switch_segment(rng))
    # zero samples at the end push the last hops out of the FFT
    real, imag, gaps = segments[-1]
    segments[-1] = (np.concatenate([real, np.zeros(2 * HOP, int)]),
                    np.concatenate([imag, np.zeros(2 * HOP, int)]),
                    gaps + [4] * (2 * HOP))
    stimulus = []
    expected = {8: [], 10: []}
    restarts = {8: [], 10: []}
    for number, (real, imag, gaps) in enumerate(segments):
        # the first strobe comes four cycles after the restart
        cycles = 4 + np.concatenate([[0], np.cumsum(gaps[:-1])])
        taken_i, taken_q = scheduled_samples(cycles, real, imag, 0)
        hops = len(taken_i) // HOP
        if number == len(segments) - 1:
            dropped = len(real) // HOP - hops
            assert dropped > 0, "no hop start of the switch comes early"
        for j, (i_value, q_value) in enumerate(zip(real, imag)):
            restart = 1 if (j == 0 and number > 0) else 0
            stimulus.append((restart, gaps[j], i_value & 0x3FF, q_value & 0x3FF))
        bins = channelizer_hops(taken_i, taken_q)
        # A frame leaves the FFT during the second hop after its own, and the
        # restart comes a few cycles after the last hop of a segment starts.
        emitted = hops - 2 if number == len(segments) - 1 else hops - 3
        for config, store in ((CONFIG_8, expected[8]), (CONFIG_10, expected[10])):
            enable = [c[0] for c in config]
            chan_bin = [c[1] for c in config]
            store += bin_stream(bins[:emitted], enable, chan_bin)
            restarts[len(config)].append(len(store))
    with open(directory / "stimulus.hex", "w") as out:
        for restart, gap, i_value, q_value in stimulus:
            out.write(f"{restart:01x}{gap:02x}{i_value:03x}{q_value:03x}\n")
    for channels, store in expected.items():
        with open(directory / f"expected_{channels}.hex", "w") as out:
            for channel, i_value, q_value in store:
                out.write(f"{channel:01x}{i_value & 0xFFFF:04x}{q_value & 0xFFFF:04x}\n")
    return stimulus, expected, restarts


if __name__ == "__main__":
    if sys.argv[1] == "channelizer":
        stimulus, expected, restarts = write_channelizer_vectors(sys.argv[2])
        print(f"{len(stimulus)} samples, {len(expected[8])} and {len(expected[10])} bin samples")
        print(f"bin samples at each segment end: {restarts[8]} and {restarts[10]}")
