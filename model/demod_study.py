import argparse
import json
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("case", help="carrier, level, nominal or scurve, with its variant: carrier:-2000:256:A")
parser.add_argument("--model", type=Path, default=Path(__file__).resolve().parent,
                    help="folder of the model to run, for a comparison with an earlier one")
parser.add_argument("--packets", type=int, default=36)
parser.add_argument("--seed", type=int, help="noise and timing seed, 31 unless given; a bench case keeps its own")
parser.add_argument("--channels", type=int, default=8, help="CHANNELS of the core")
parser.add_argument("--out", type=Path)
arguments = parser.parse_args()
sys.path.insert(0, str(arguments.model))

import numpy as np

import make_cases
import make_seed_cases
import seed_receiver
import demod_core_ref
import segment
from make_cases import ANNEX_A, ANNEX_B, ANNEX_C, channel

# The core takes as many channels as its parameter gives, the case fewer. It also notes the symbol
# at which each channel first leaves acquisition and how often it returns there without a restart.
class PaddedCore(demod_core_ref.CoreExact):
    def __init__(self, channels, qam256, shifts):
        padding = [0] * (arguments.channels - len(qam256))
        super().__init__(arguments.channels, list(qam256) + padding, shifts)
        self.seen = [(None, 0)] * arguments.channels
        self.first_exit = {}
        self.returns = [0] * arguments.channels
        cores.append(self)

    def run_until(self, cycle):
        super().run_until(cycle)
        for c, state in enumerate(self.state):
            before, acquired = self.seen[c]
            if state is before and acquired and not state.acquired:
                self.returns[c] += 1
            if state.acquired and c not in self.first_exit:
                self.first_exit[c] = sum(1 for entry in self.pushed if entry[1] == c)
            self.seen[c] = (state, state.acquired)


cores = []


demod_core_ref.CoreExact = PaddedCore
ANNEXES = {"A": ANNEX_A, "B": ANNEX_B, "C": ANNEX_C}
LOCK_WINDOW = 2000          # symbols at the end over which the error power is taken


# CASES
# carrier:HZ:ORDER:ANNEX[:DB[:PPM[:DEGREES]]]  one channel on bin 5, its carrier HZ off from the start,
#                         at 0 dB, 0 ppm and a carrier phase of 30 degrees unless given
# level:PHASE             256-QAM on bins 4, 12, 20, 28 at -6, -6, +6, +6 dB, 450 ppm either way
# nominal:PHASE           the same four channels at 0 dB, 300 ppm either way
# bench:NAME              a case of the top testbench as make_cases.py builds it
# offsets:ORDER:ANNEX[:DB] eight channels on every fourth bin from bin 2, carriers 2, 1.75, 1.5 and 1 kHz
#                         below and above their bin centres, phases and timing spread by the seed
def make_case(text):
    kind, *values = text.split(":")
    if kind == "bench":
        case = next(c for c in make_cases.CASES if c["name"] == values[0])
        if arguments.seed is not None:
            case = dict(case, seed=arguments.seed)
        make_seed_cases.bin_gains.clear()
        return case, [spec["level_db"] for spec in case["channels"]]
    if kind == "carrier":
        hertz, order, annex = float(values[0]), int(values[1]), ANNEXES[values[2]]
        level, ppm, rotation = (float(v) for v in (values[3:] + ["0", "0", "30"][len(values) - 3:]))
        plan = 0 if annex == ANNEX_A else 1
        specs = [channel(0, 5, annex, order == 256, rotation=int(rotation), offset=0.4, ppm=ppm, carrier_hz=hertz)]
        levels = [level]
    elif kind == "offsets":
        order, annex = int(values[0]), ANNEXES[values[1]]
        level = float(values[2]) if len(values) > 2 else 0.0
        plan = 0 if annex == ANNEX_A else 1
        spread = np.random.default_rng(1000 + (31 if arguments.seed is None else arguments.seed))
        hertz = [-2000.0, 2000.0, -1750.0, 1750.0, -1500.0, 1500.0, -1000.0, 1000.0]
        specs = [channel(c, 2 + 4 * c, annex, order == 256, rotation=int(spread.integers(0, 90)),
                         offset=round(float(spread.random()), 3), carrier_hz=hertz[c]) for c in range(8)]
        levels = [level] * 8
    else:
        phase = float(values[0])
        plan = 0
        ppm = 450.0 if kind == "level" else 300.0
        levels = [-6.0, -6.0, 6.0, 6.0] if kind == "level" else [0.0] * 4
        specs = [channel(c, b, ANNEX_A, True, rotation=17 + 90 * c, offset=round((phase + 0.25 * c) % 1, 3),
                         ppm=ppm * (-1) ** c) for c, b in enumerate([4, 12, 20, 28])]
    case = {"name": kind, "plan": plan, "seed": 31 if arguments.seed is None else arguments.seed, "packets": arguments.packets, "channels": specs}
    make_seed_cases.bin_gains.clear()
    for spec, level in zip(specs, levels):
        make_seed_cases.bin_gains[spec["bin"]] = 10 ** (level / 20)
    return case, levels


def error_power(soft, levels):
    error = 16 * np.asarray(levels) - np.asarray(soft)
    return float(np.mean(np.sum(np.minimum(np.abs(error), 31) ** 2, axis=1)))


# Mean quadrant detector output on the outer set over a clean constellation turned by 0 to 45
# degrees, at the gain that puts the AGC median where the core holds it.
def scurve(order):
    side = 16 if order == 256 else 8
    levels = np.arange(1 - side, side, 2) * 16.0
    points = (levels[:, None] + 1j * levels[None, :]).ravel()
    target = 256.0 if order == 256 else 128.0
    rows = []
    for degrees in np.arange(0.0, 45.01, 0.25):
        turned = points * np.exp(1j * np.radians(degrees))
        turned *= target / np.median(np.abs(turned.real) + np.abs(turned.imag))
        size_i, size_q = np.abs(turned.real), np.abs(turned.imag)
        if order == 256:
            outer = np.minimum(size_i, size_q) >= demod_core_ref.OUTER_256
        else:
            outer = size_i + size_q >= demod_core_ref.OUTER_64
        sign = np.sign(size_q - size_i) * np.sign(turned.real) * np.sign(turned.imag)
        rows.append((degrees, float(np.mean(sign * outer)), float(np.mean(outer))))
    inside = [row for row in rows if 0.0 < row[0] < 45.0]
    weakest = min(inside, key=lambda row: row[1])
    for degrees, mean, share in rows[::8]:
        print(f"{degrees:5.1f} deg: mean {mean:+.4f}, outer share {share:.3f}")
    print(f"scurve:{order}: least mean {weakest[1]:+.4f} at {weakest[0]:.2f} deg, "
          f"{sum(1 for row in inside if row[1] <= 0)} of {len(inside)} angles at or below zero")
    return rows


def main():
    start = time.time()
    if arguments.case.startswith("scurve"):
        rows = scurve(int(arguments.case.split(":")[1]))
        if arguments.out:
            arguments.out.write_text(json.dumps({"case": arguments.case, "rows": rows}) + "\n")
        return
    case, levels_db = make_case(arguments.case)
    units, waveforms, i, q, _ = make_cases.build_case(case, 0.0)
    sample_rate = segment.SAMPLE_RATE[case["plan"]]
    bins = seed_receiver.channelizer_bins(i, q)
    symbols, locks, restarts = seed_receiver.demodulate(bins, units, case, sample_rate)
    rows = []
    for number, unit in enumerate(units):
        soft = symbols[number]
        levels = seed_receiver.decisions(soft, unit.qam256)
        lock_sample = next((sample for sample, value in locks[number] if value), None)
        to_symbol = lambda sample: round((sample - seed_receiver.CHANNELIZER_DELAY) * unit.rate / sample_rate)
        row = {"channel": number, "level_db": levels_db[number], "offset": unit.spec["offset"],
               "ppm": unit.spec["ppm"], "carrier_hz": unit.spec["carrier_hz"],
               "qam": 256 if unit.qam256 else 64, "annex": "ABC"[unit.spec["annex"]], "symbols": len(soft),
               "first_lock": to_symbol(lock_sample) if lock_sample is not None else None,
               "acquired": cores[-1].first_exit.get(number), "returns": cores[-1].returns[number],
               "lock_drops": sum(1 for _, value in locks[number] if not value), "retries": restarts[number],
               "midway": len(cores[-1].midway.get(number, [])),
               "power_end": round(error_power(soft[-LOCK_WINDOW:], levels[-LOCK_WINDOW:]), 1),
               "mer_end_db": round(seed_receiver.mer_db(soft[-LOCK_WINDOW:], levels[-LOCK_WINDOW:], unit.qam256), 2)}
        if unit.spec["annex"] == ANNEX_B:
            shift = seed_receiver.align(levels, unit, row["first_lock"])[0] if row["first_lock"] else None
            fec = seed_receiver.annex_b(levels, unit, arguments.packets, shift)
            seed_receiver.annex_b_packets(unit, fec, 0, arguments.packets)
        else:
            fec = seed_receiver.annex_ac(levels, unit, arguments.packets)
        row["sync_symbol"] = fec["sync_symbol"]
        row["packets_good"] = fec["packets_good"]
        rows.append(row)
        print(" ".join(f"{key} {value}" for key, value in row.items()))
    print(f"{arguments.case}: {len(i)} samples, {time.time() - start:.0f} s")
    if arguments.out:
        arguments.out.write_text(json.dumps({"case": arguments.case, "model": str(arguments.model),
                                             "channels": rows}, indent=1) + "\n")


if __name__ == "__main__":
    main()
