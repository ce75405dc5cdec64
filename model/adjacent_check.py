import argparse
import json
from pathlib import Path

import numpy as np

import channelizer_coefficients
import make_seed_cases
import seed_receiver

# Bins one apart, so that every channel but the two at the ends has both neighbours occupied.
ADJACENT_BINS = {"A": [2, 3, 4, 5, 6, 7, 8, 9], "B": [1, 2, 3, 4, 5, 6, 7, 8]}
NARROW_FROM = 2048          # symbols after lock, well inside the narrow timing gear
LIMIT = 31                  # error clip of the lock detector


# CASE
# The seed draw is kept for timing, clock, carrier and noise. Bins, levels, annex and QAM order are
# then set here, because the draw spaces its bins two apart and picks the modulation at random.
def adjacent_draw(annex, qam256, levels, bins):
    plain = make_seed_cases.draw_case

    def draw(seed, form, changes=None):
        case, values = plain(seed, form, changes)
        for spec, entry, bin_index, level in zip(case["channels"], values["channels"], bins, levels):
            spec["bin"] = entry["bin"] = bin_index
            entry["level_db"] = level
            if annex is not None:
                spec["annex"] = annex
                entry["annex"] = "ABC"[annex]
            spec["qam256"] = qam256
            entry["qam"] = 256 if qam256 else 64
        return case, values

    return draw


def root_raised_cosine_taps():
    return np.round(channelizer_coefficients.root_raised_cosine_prototype()
                    * (1 << channelizer_coefficients.FRACTION_BITS)).astype(np.int64)


# ERROR POWER
# The demodulator keeps only a running average, so the receiver's soft symbols are taken again here
# after the timing loop has narrowed, each error clipped as the lock detector clips it.
def narrow_power(soft, qam256):
    values = np.asarray(soft, dtype=np.int64)
    if len(values) == 0:
        return None
    error = 16 * seed_receiver.decisions(values, qam256) - values
    clipped = np.minimum(np.abs(error), LIMIT) ** 2
    return float(np.mean(clipped.sum(axis=1)))


def run(seed, plan, annex, qam256, levels, prototype):
    if prototype == "rrc":
        channelizer_coefficients.quantized = root_raised_cosine_taps
    make_seed_cases.draw_case = adjacent_draw(annex, qam256, levels, ADJACENT_BINS[plan])
    captured = {}
    demodulate = seed_receiver.demodulate

    def keep(bins, units, case, sample_rate):
        result = demodulate(bins, units, case, sample_rate)
        captured["symbols"] = result[0]
        captured["units"] = units
        return result

    seed_receiver.demodulate = keep
    result = seed_receiver.receive(seed, plan)
    for entry in result["channels"]:
        number = entry["channel"]
        unit = captured["units"][number]
        soft = captured["symbols"][number]
        lock = entry["lock_sample"]
        entry["level_db"] = levels[number]
        entry["narrow_power"] = None
        if lock is not None:
            first = int((lock - seed_receiver.CHANNELIZER_DELAY) * unit.rate
                        / seed_receiver.segment.SAMPLE_RATE[{"A": 0, "B": 1}[plan]]) + NARROW_FROM
            power = narrow_power(soft[first:], unit.qam256)
            entry["narrow_power"] = None if power is None else round(power, 1)
        print(f"c{number} level {levels[number]} dB: lock {lock}, power after narrowing {entry['narrow_power']}, "
              f"symbol errors {entry['symbol_errors']} of {entry['symbols_compared']}, "
              f"{entry['packets_good']} good packets")
    result["prototype"] = prototype
    result["far_weight"] = channelizer_coefficients.ALIAS_WEIGHT
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", choices=["A", "B"], default="A")
    parser.add_argument("--annex", choices=["A", "B", "C"], help="every channel, instead of the draw")
    parser.add_argument("--qam", type=int, choices=[64, 256], default=256)
    parser.add_argument("--levels", required=True, help="eight levels in dB, comma separated")
    parser.add_argument("--prototype", choices=["rrc", "new"], default="new")
    parser.add_argument("--far-weight", type=float, default=channelizer_coefficients.ALIAS_WEIGHT,
                        help="weight of the band beyond 1.5 bin spacings in the new prototype")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    levels = [float(value) for value in arguments.levels.split(",")]
    channelizer_coefficients.ALIAS_WEIGHT = arguments.far_weight
    annex = None if arguments.annex is None else "ABC".index(arguments.annex)
    result = run(arguments.seed, arguments.plan, annex, arguments.qam == 256, levels, arguments.prototype)
    arguments.out.write_text(json.dumps(result, indent=1, default=str) + "\n")


if __name__ == "__main__":
    main()
