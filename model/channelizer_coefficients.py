import functools
import math
import pathlib

import numpy as np

TAPS = 256
BRANCHES = 32
TAPS_PER_BRANCH = TAPS // BRANCHES
SYMBOL_RATE = 0.87          # in bin spacings
ROLL_OFF = 0.15

# symbol rate in bin spacings and roll-off of each annex
PULSES = ((0.869, 0.15), (0.843, 0.18), (0.893, 0.12), (0.879, 0.13))
ISI_SPAN = 12               # symbols either side held to zero
NEIGHBOUR_WEIGHT = 0.01     # neighbour power against intersymbol interference
ALIAS_WEIGHT = 1.0          # everything beyond 1.5 bin spacings
GRID = 16001                # frequency points over 0 to 16 bin spacings
GAIN = 32.0                 # DC gain, so a tone at a bin centre comes out 32 times larger
FRACTION_BITS = 11


def root_raised_cosine(t, beta):
    """Impulse response at t symbol periods, unit peak spectrum."""
    out = np.empty_like(t)
    for n, x in enumerate(t):
        if abs(x) < 1e-12:
            out[n] = 1.0 - beta + 4.0 * beta / math.pi
        elif abs(abs(x) - 1.0 / (4.0 * beta)) < 1e-9:
            out[n] = (beta / math.sqrt(2.0)) * (
                (1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * beta))
                + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * beta)))
        else:
            numerator = (math.sin(math.pi * x * (1.0 - beta))
                         + 4.0 * beta * x * math.cos(math.pi * x * (1.0 + beta)))
            out[n] = numerator / (math.pi * x * (1.0 - (4.0 * beta * x) ** 2))
    return out


def root_raised_cosine_prototype():
    samples_per_symbol = BRANCHES / SYMBOL_RATE
    t = (np.arange(TAPS) - (TAPS - 1) / 2.0) / samples_per_symbol
    h = root_raised_cosine(t, ROLL_OFF)
    return h * GAIN / h.sum()


def raised_cosine_spectrum(f, rate, beta):
    """Root-raised-cosine amplitude at f bin spacings for a symbol rate in bin spacings."""
    x = np.abs(f) / rate
    out = np.where(x <= (1 - beta) / 2, 1.0, 0.0)
    edge = (x > (1 - beta) / 2) & (x < (1 + beta) / 2)
    return np.where(edge, np.cos(np.pi / (2 * beta) * (x - (1 - beta) / 2)), out)


def weighted_correlation(weight, grid):
    """Toeplitz matrix of the cosine transform of a weight over frequency, lags in taps."""
    lags = np.arange(TAPS)
    step = grid[1] - grid[0]
    values = np.cos(2 * np.pi * np.outer(lags, grid) / BRANCHES) @ (weight * step)
    index = np.abs(np.subtract.outer(lags, lags))
    return values[index]


@functools.lru_cache(maxsize=4)
def prototype(neighbour_weight=NEIGHBOUR_WEIGHT):
    """Floating point prototype, symmetric, scaled to the DC gain.

    The taps minimize the intersymbol interference of the transmit pulse through the prototype at
    every annex, plus the power that both neighbouring channels put through it, plus the power
    beyond 1.5 bin spacings, which the bin rate folds straight into the band.
    """
    centre = np.arange(TAPS) - (TAPS - 1) / 2.0
    grid = np.linspace(0.0, BRANCHES / 2, GRID)
    quadratic = np.zeros((TAPS, TAPS))
    linear = np.zeros(TAPS)

    # interference and neighbour power per annex
    for rate, beta in PULSES:
        period = BRANCHES / rate
        symbols = np.arange(-ISI_SPAN, ISI_SPAN + 1)
        pulse = root_raised_cosine(np.ravel(np.subtract.outer(symbols * period, centre) / period), beta)
        pulse = pulse.reshape(len(symbols), TAPS) / period
        quadratic += pulse.T @ pulse
        linear += pulse[ISI_SPAN]
        neighbours = (raised_cosine_spectrum(grid - 1, rate, beta) ** 2
                      + raised_cosine_spectrum(grid + 1, rate, beta) ** 2)
        quadratic += neighbour_weight * 2 / rate * weighted_correlation(neighbours, grid)

    # far stopband
    quadratic += ALIAS_WEIGHT * weighted_correlation((grid >= 1.5).astype(float), grid)

    # symmetric taps
    fold = np.zeros((TAPS, TAPS // 2))
    half = np.arange(TAPS // 2)
    fold[TAPS // 2 + half, half] = 1
    fold[TAPS // 2 - 1 - half, half] = 1
    h = fold @ np.linalg.solve(fold.T @ quadratic @ fold, fold.T @ linear)
    return h * GAIN / h.sum()


def quantized(h=None):
    """Integer taps with FRACTION_BITS fractional bits, symmetric, summing to GAIN exactly."""
    h = (prototype() if h is None else h) * (1 << FRACTION_BITS)
    taps = np.round(h).astype(np.int64)

    # Rounding leaves the sum a few LSB off, so the pairs with the largest rounding error take the rest.
    half = TAPS // 2
    missing = int(round(GAIN * (1 << FRACTION_BITS))) - int(taps.sum())
    assert missing % 2 == 0
    order = np.argsort(-np.sign(missing) * (h - taps)[half:])
    for k in order[:abs(missing) // 2]:
        taps[half + k] += np.sign(missing)
        taps[half - 1 - k] += np.sign(missing)
    h = taps
    assert np.array_equal(h, h[::-1])
    assert h.max() < (1 << 11) and h.min() >= -(1 << 11)
    return h


def word_taps(word):
    """Taps that multiply slots 0 to 7 of history word `word` in a hop."""
    h = quantized()
    branch = (15 - word) % BRANCHES
    return [int(h[branch + BRANCHES * slot]) for slot in range(TAPS_PER_BRANCH)]


def write_rom(path):
    lines = [
        "// Generated by model/channelizer_coefficients.py; prototype taps of the channelizer.",
        "module qfe_channelizer_coefficients (",
        "  input  logic [4:0]          word,",
        "  output logic signed [11:0]  taps [8]",
        ");",
        "",
        "  always_comb begin",
        "    case (word)",
    ]
    for word in range(BRANCHES):
        values = word_taps(word)
        lines.append(f"      5'd{word}: begin")
        for slot, value in enumerate(values):
            sign = "-" if value < 0 else ""
            lines.append(f"        taps[{slot}] = {sign}12'sd{abs(value)};")
        lines.append("      end")
    lines += [
        "      default: begin",
        "        taps = '{default: '0};",
        "      end",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    pathlib.Path(path).write_text("\n".join(lines))


if __name__ == "__main__":
    write_rom("rtl/qfe_channelizer_coefficients.sv")
    h = quantized()
    print(f"sum {h.sum() / (1 << FRACTION_BITS):.4f}, peak {h.max()}, "
          f"sum of magnitudes {np.abs(h).sum() / (1 << FRACTION_BITS):.3f}")
