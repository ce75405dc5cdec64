import argparse
import math
from pathlib import Path

import framer
import j83
import make_cases
from make_cases import ANNEX_A, ANNEX_B, TAIL, channel

# plan A bins in the order of the 8-channel workload, then the two that 10 channels add
PLAN_A_BINS = [2, 4, 6, 8, 24, 26, 28, 30, 10, 22]

# Annex B 256-QAM channels added beyond the six of the plan_b run
PLAN_B_EXTRA_BINS = [9, 23, 29, 31]

# Packets listed from the first possible one on. The runs need fewer, and the rest cover a channel
# that acquires late (the Annex B channels share two checksum hunters).
WORKLOAD_PACKETS = 10
PLAN_B_PACKETS = 8


# LATE LOCK
# A 256-QAM equalizer can still be settling at the first trailer, 2,200 symbols into the case, and has
# been seen to lock as late as 6,100 symbols at 10 channels. The trailer is then found only if at most
# two of its sync bits are decided wrong, so frame sync of such a channel is due at the second trailer,
# and the case runs on until the packets after that one have left. 64-QAM channels lock well ahead of
# their first trailer and keep it.
class LateLockAnnexB(make_cases.AnnexB):
    def sync_symbol(self):
        if not self.qam256:
            return super().sync_symbol()
        return self.group_last(2 * self.frame_length - 1) - self.cut + make_cases.MARK_DELAY + TAIL

    def required_symbol(self):
        if not self.qam256:
            return super().required_symbol()
        message_bits = 7 * j83.B_MESSAGE * self.blocks
        first = math.ceil((2 * message_bits - 8) / 1504) + framer.LOCK_MATCHES
        return self.done_symbol(first + self.needed - 1) + TAIL


# CASES

def plan_a_workload(count):
    return {
        "name": "workload", "plan": 0, "seed": 11, "packets": WORKLOAD_PACKETS,
        "channels": [channel(c, PLAN_A_BINS[c], ANNEX_A, True, rotation=90 * (c % 4))
                     for c in range(count)],
    }


def plan_b_workload(count):
    # The four 256-QAM channels stay in phase, as in the plan_b run, so that their samples
    # reach the equalizer in the same slots.
    channels = [channel(0, 1, ANNEX_B, True, 0, 0.3),
                channel(1, 3, ANNEX_B, True, 90, 0.3),
                channel(2, 5, ANNEX_B, True, 180, 0.3),
                channel(3, 7, ANNEX_B, True, 270, 0.3),
                channel(4, 25, ANNEX_B, False),
                channel(5, 27, ANNEX_B, False)]
    for c in range(len(channels), count):
        channels.append(channel(c, PLAN_B_EXTRA_BINS[c - 6], ANNEX_B, True, rotation=90 * (c % 4)))
    return {"name": "plan_b", "plan": 1, "seed": 12, "packets": PLAN_B_PACKETS, "channels": channels[:count]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, required=True, choices=range(6, 11))
    parser.add_argument("--out", type=Path, required=True, help="folder that receives workload/ and plan_b/")
    parser.add_argument("--noise", type=float, default=0.0, help="white noise, LSB RMS per dimension")
    parser.add_argument("--idle", type=int, action="append", default=[],
                        help="channel left out of both cases, for the fault run")
    arguments = parser.parse_args()

    # The case writer sizes its per-channel files by the module's channel count, and builds Annex B
    # channels from the module's class, so both are set before any case is written.
    make_cases.CHANNELS = arguments.channels
    make_cases.AnnexB = LateLockAnnexB
    for case in (plan_a_workload(arguments.channels), plan_b_workload(arguments.channels)):
        case["channels"] = [spec for spec in case["channels"] if spec["channel"] not in arguments.idle]
        units, _, i, q, stats = make_cases.build_case(case, arguments.noise)
        make_cases.write_case(case, units, i, q, arguments.out / case["name"])
        make_cases.report(case, units, stats, len(i))


if __name__ == "__main__":
    main()
