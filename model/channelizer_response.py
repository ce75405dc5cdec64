import argparse

import numpy as np

import channelizer_coefficients as coefficients
import adjacent_check

ANNEXES = {"A": 0, "B 64": 1, "B 256": 2, "C": 3}
SIGNAL = {"A": 2 * 256 * 85, "B 64": 2 * 256 * 21, "B 256": 2 * 256 * 85, "C": 2 * 256 * 85}   # LSB^2 at the slicer
HELD_LIMIT = 150            # error power that ends acquisition


def gain(taps, frequency):
    offsets = np.arange(coefficients.TAPS) - (coefficients.TAPS - 1) / 2
    frequency = np.atleast_1d(np.asarray(frequency, dtype=float))
    return np.cos(2 * np.pi * np.outer(frequency, offsets) / coefficients.BRANCHES) @ taps / taps.sum()


def decibels(value):
    return 10 * np.log10(value)


# HELD TAPS
# Symbol-spaced samples of the transmit pulse through the prototype, sampled at the pulse peak.
def held_interference(taps, rate, beta, span=40):
    frequency = np.linspace(-0.6, 0.6, 4801)
    pulse = coefficients.raised_cosine_spectrum(frequency, rate, beta) * gain(taps, frequency)
    symbols = np.arange(-span, span + 1)
    samples = np.trapezoid(pulse * np.cos(2 * np.pi * np.outer(symbols, frequency) / rate), frequency, axis=1)
    return (np.sum(samples ** 2) - samples[span] ** 2) / samples[span] ** 2


def band_power(taps, rate, beta, shift):
    frequency = np.linspace(shift - 0.6, shift + 0.6, 4801)
    spectrum = coefficients.raised_cosine_spectrum(frequency - shift, rate, beta) * gain(taps, frequency)
    return np.trapezoid(spectrum ** 2, frequency)


# Power that channels on every bin beyond 1.5 bin spacings fold in, taken as a flat spectrum at the
# channel's own peak density.
def far_power(taps):
    frequency = np.linspace(1.5, coefficients.BRANCHES / 2, 58001)
    return 2 * np.trapezoid(gain(taps, frequency) ** 2, frequency)


def report(name, taps, excess):
    passband = decibels(gain(taps, np.linspace(0, 0.3, 301)) ** 2)
    print(f"{name}: peak tap {taps.max()}, lowest {taps.min()}")
    print(f"  0 to 0.3 bin spacings {passband.max():+.2f} / {passband.min():+.2f} dB")
    for frequency in (0.35, 0.4, 0.5, 0.6, 0.7):
        print(f"  {frequency:.2f}: {decibels(gain(taps, frequency)[0] ** 2):6.1f} dB")
    stop = decibels(np.max(gain(taps, np.linspace(0.55, 1.5, 9501)) ** 2))
    far = decibels(np.max(gain(taps, np.linspace(1.5, 16, 58001)) ** 2))
    print(f"  most from 0.55 to 1.5: {stop:.1f} dB, beyond 1.5: {far:.1f} dB, "
          f"folded far band {decibels(far_power(taps)):.1f} dB")
    for label, index in ANNEXES.items():
        rate, beta = coefficients.PULSES[index]
        own = band_power(taps, rate, beta, 0.0)
        neighbour = band_power(taps, rate, beta, 1.0) / own
        interference = held_interference(taps, rate, beta)
        signal = SIGNAL[label]
        strength = 10 ** (excess / 10)
        budget = [signal * interference, 2 * strength * neighbour * signal,
                  strength * far_power(taps) / own * signal]
        print(f"  {label:5s} Nyquist {rate / 2:.3f}: {decibels(gain(taps, rate / 2)[0] ** 2):5.2f} dB, "
              f"neighbour {decibels(neighbour):5.1f} dB, held-tap ISI {decibels(interference):5.1f} dB; "
              f"held taps at +{excess:g} dB: ISI {budget[0]:.1f} + neighbours {budget[1]:.1f} "
              f"+ far {budget[2]:.1f} = {sum(budget):.1f} of {HELD_LIMIT}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--far-weight", type=float, action="append", default=[])
    parser.add_argument("--excess", type=float, default=6.0, help="neighbour level above the channel, dB")
    arguments = parser.parse_args()
    report("root-raised cosine", adjacent_check.root_raised_cosine_taps().astype(float), arguments.excess)
    for weight in [coefficients.ALIAS_WEIGHT] + arguments.far_weight:
        coefficients.ALIAS_WEIGHT = weight
        coefficients.prototype.cache_clear()
        report(f"least squares, far weight {weight:g}", coefficients.quantized().astype(float), arguments.excess)


if __name__ == "__main__":
    main()
