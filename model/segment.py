import math

import numpy as np

SAMPLE_RATE = {0: 256e6, 1: 192e6}
BINS = 32
SPAN = 10                   # pulse half length in symbols
CHANNEL_RMS = 40.0          # LSB per dimension
FULL_SCALE = 511


def root_raised_cosine(t, beta):
    """Pulse at t symbol periods, scaled so that its energy over one symbol period is 1."""
    t = np.asarray(t, dtype=float)
    out = np.empty_like(t)
    zero = np.abs(t) < 1e-8
    edge = np.abs(np.abs(t) - 1.0 / (4.0 * beta)) < 1e-6
    plain = ~(zero | edge)
    x = t[plain]
    numerator = np.sin(np.pi * x * (1.0 - beta)) + 4.0 * beta * x * np.cos(np.pi * x * (1.0 + beta))
    out[plain] = numerator / (np.pi * x * (1.0 - (4.0 * beta * x) ** 2))
    out[zero] = 1.0 - beta + 4.0 * beta / np.pi
    angle = np.pi / (4.0 * beta)
    out[edge] = beta / math.sqrt(2.0) * ((1 + 2 / np.pi) * np.sin(angle) + (1 - 2 / np.pi) * np.cos(angle))
    return out


def level_rms(qam256):
    levels = 16 if qam256 else 8
    return math.sqrt((levels * levels - 1) / 3.0)


def shape(symbols, samples_per_symbol, offset, beta, count):
    """Complex baseband of one channel at the sample instants n / fs. Symbol k is centred
    at (k + offset) symbol periods."""
    symbols = np.asarray(symbols, dtype=complex)
    time = np.arange(count) / samples_per_symbol - offset
    nearest = np.floor(time).astype(np.int64)
    out = np.zeros(count, dtype=complex)
    for step in range(-SPAN + 1, SPAN + 1):
        index = nearest + step
        valid = (index >= 0) & (index < len(symbols))
        out[valid] += symbols[index[valid]] * root_raised_cosine(time[valid] - index[valid], beta)
    return out


def carrier(bin_index, rotation_degrees, count):
    # the phase advances by a whole 32nd of a turn a sample, so it is taken modulo 32
    steps = (np.arange(count) * bin_index) % BINS
    phase = 2 * np.pi * steps / BINS + np.deg2rad(rotation_degrees)
    return np.exp(1j * phase)


def channel_waveform(channel, sample_rate, count):
    symbols = np.array([complex(i, q) for i, q in channel["levels"]])
    samples_per_symbol = sample_rate / channel["rate"]
    baseband = shape(symbols, samples_per_symbol, channel["offset"], channel["beta"], count)
    scale = channel.get("gain", 1.0) * CHANNEL_RMS / level_rms(channel["qam256"])
    return scale * baseband * carrier(channel["bin"], channel["rotation"], count)


def build_segment(channels, sample_rate, count, noise_rms=0.0, rng=None):
    total = np.zeros(count, dtype=complex)
    for channel in channels:
        total += channel_waveform(channel, sample_rate, count)
    if noise_rms > 0:
        total += noise_rms * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    i = np.round(total.real)
    q = np.round(total.imag)
    clipped = int(np.count_nonzero((np.abs(i) > FULL_SCALE) | (np.abs(q) > FULL_SCALE)))
    i = np.clip(i, -FULL_SCALE, FULL_SCALE).astype(np.int64)
    q = np.clip(q, -FULL_SCALE, FULL_SCALE).astype(np.int64)
    rms = float(np.sqrt(np.mean(np.concatenate([i, q]).astype(float) ** 2)))
    return i, q, {"clipped": clipped, "rms": rms, "peak": int(max(np.abs(i).max(), np.abs(q).max()))}


def matched_symbols(i, q, channel, sample_rate, indices):
    """Matched filter output at the symbol instants of one channel, in constellation levels."""
    count = len(i)
    received = (np.asarray(i, dtype=float) + 1j * np.asarray(q, dtype=float))
    received *= np.conj(carrier(channel["bin"], channel["rotation"], count))
    samples_per_symbol = sample_rate / channel["rate"]
    scale = CHANNEL_RMS / level_rms(channel["qam256"])
    out = []
    for k in indices:
        centre = (k + channel["offset"]) * samples_per_symbol
        first = max(0, int(math.ceil(centre - SPAN * samples_per_symbol)))
        last = min(count - 1, int(math.floor(centre + SPAN * samples_per_symbol)))
        n = np.arange(first, last + 1)
        pulse = root_raised_cosine(n / samples_per_symbol - k - channel["offset"], channel["beta"])
        out.append(np.dot(received[first:last + 1], pulse) / samples_per_symbol / scale)
    return np.array(out)


def slice_levels(values, qam256):
    top = 15 if qam256 else 7
    i = np.clip(2 * np.floor(values.real / 2) + 1, -top, top).astype(int)
    q = np.clip(2 * np.floor(values.imag / 2) + 1, -top, top).astype(int)
    return list(zip(i.tolist(), q.tolist()))
