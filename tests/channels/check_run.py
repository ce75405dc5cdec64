import argparse
import re
import sys
from pathlib import Path

TEST_LINE = re.compile(r"test (\w+), seed (\d+), ck_a ([\d.]+) ns$")
CASE_LINE = re.compile(r"case (\w+): (\d+) samples, plan ([AB])$")
EQUALIZER_LINE = re.compile(r"equalizer: (\d+) busy cycles, (\d+) samples$")
BENCH_FIGURE = re.compile(r"FIGURE eq_cycles_per_sample ([\d.]+)$")
CHANNEL_LINE = re.compile(
    r"channel (\d+): state (\d+), (\d+) received, (\d+) with ts_tuser, (\d+) matched, (\d+) skipped, "
    r"(\d+) unmatched, (\d+) padded, (\d+) past the list, next (\d+)$")
TOTAL_LINE = re.compile(r"(\d+) passed, (\d+) failed$")
DROPS_FAIL = re.compile(r"FAIL DROPS (\d+), expected")
FIELDS = ["state", "received", "flagged", "matched", "skipped", "unmatched", "padded", "beyond", "next"]

# the bench prints no more than this many of its failures
SHOWN_FAILURES = 40


def slot_cycles(channels):
    if channels <= 8:
        return 9
    return 8 if channels == 9 else 7


def read_counts(case):
    words = [int(line, 16) for line in (case / "counts.hex").read_text().split()]
    return words[0], words[1], words[2:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("--channels", type=int, required=True)
    parser.add_argument("--test", required=True)
    parser.add_argument("--case", type=Path, required=True, help="case folder the run read")
    parser.add_argument("--packets", type=int, required=True, help="matches needed on every carrying channel")
    parser.add_argument("--wall", type=float, help="seconds the simulator took")
    arguments = parser.parse_args()

    faults = []
    samples, plan, expected = read_counts(arguments.case)
    if len(expected) != arguments.channels:
        faults.append(f"case lists {len(expected)} channels")
    lines = arguments.log.read_text().splitlines() if arguments.log.exists() else []
    lines = [line.strip() for line in lines if line.strip()]
    if not lines:
        faults.append("empty or missing log")

    # LOG LINES
    test = case = equalizer = figure = total = drops = None
    watchdog = False
    channels = {}
    for line in lines:
        if match := TEST_LINE.match(line):
            test = match.group(1)
        elif match := CASE_LINE.match(line):
            case = match.groups()
        elif match := EQUALIZER_LINE.match(line):
            equalizer = int(match.group(1)), int(match.group(2))
        elif match := BENCH_FIGURE.match(line):
            figure = float(match.group(1))
        elif match := TOTAL_LINE.match(line):
            total = int(match.group(1)), int(match.group(2))
        elif line.startswith("channel ") and ": state " in line:
            match = CHANNEL_LINE.match(line)
            if not match:
                faults.append(f"unparsed line: {line}")
                continue
            channels[int(match.group(1))] = dict(zip(FIELDS, map(int, match.groups()[1:])))
        if match := DROPS_FAIL.search(line):
            drops = int(match.group(1))
        if "watchdog expired" in line or "stopped by its budget" in line:
            watchdog |= "watchdog" in line
            faults.append(line)

    # RUN AND CASE
    if test != arguments.test:
        faults.append(f"log is of test {test}, expected {arguments.test}")
    if case is None:
        faults.append("no case line")
    elif case != (arguments.test, str(samples), "AB"[plan != 0]):
        faults.append(f"bench read case {' '.join(case)}, the case folder holds {samples} samples, "
                      f"plan {'AB'[plan != 0]}")
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        faults.append("the bench did not pass")
    if total is None:
        faults.append("no pass and fail count")

    # PACKETS
    # Every channel of these runs carries packets, and every packet it sends is held against the case.
    # A packet before acquisition or past the end of the list is counted but not compared, so either
    # one fails the run.
    if sorted(channels) != list(range(arguments.channels)):
        faults.append(f"tracking shows channels {sorted(channels)}")
    print(f"{'channel':>7} {'listed':>7} {'received':>8} {'matched':>7} {'flagged':>7} {'skipped':>7} "
          f"{'before lock':>11} {'past list':>9}")
    for number in range(len(expected)):
        listed = expected[number]
        if not listed:
            faults.append(f"case lists no packets for channel {number}")
        if number not in channels:
            continue
        track = channels[number]
        print(f"{number:>7} {listed:>7} {track['received']:>8} {track['matched']:>7} {track['flagged']:>7} "
              f"{track['skipped']:>7} {track['unmatched']:>11} {track['beyond']:>9}")
        if track["matched"] < arguments.packets:
            faults.append(f"channel {number} matched {track['matched']} packets, at least {arguments.packets}")
        unchecked = track["received"] - track["matched"]
        if unchecked:
            faults.append(f"channel {number} sent {unchecked} packets beyond those matched "
                          f"({track['unmatched']} before lock, {track['beyond']} past the list)")
        if track["skipped"]:
            faults.append(f"channel {number} skipped {track['skipped']} packets")

    # EQUALIZER LOAD
    slot = slot_cycles(arguments.channels)
    if equalizer is None or equalizer[1] == 0:
        faults.append("no equalizer count")
    else:
        ratio = equalizer[0] / equalizer[1]
        print(f"FIGURE eq_cycles_per_sample {ratio:.3f}")
        if ratio > slot:
            faults.append(f"eq cycles per sample {ratio:.3f} above the slot of {slot}")
        if figure is not None and abs(figure - ratio) > 0.0005:
            faults.append(f"bench figure {figure:.3f} differs from its counts, {ratio:.3f}")

    # The bench fails its DROPS check with a line of its own. A quiet count is 0 only if every
    # failure was printed and the watchdog did not cut the run.
    if drops is not None:
        print(f"DROPS {drops}")
    elif total is not None and total[1] <= SHOWN_FAILURES and not watchdog:
        print("DROPS 0")
    else:
        print("DROPS not read")
        faults.append("DROPS not read")

    if arguments.wall is not None:
        print(f"wall {arguments.wall:.0f} s")
    for fault in faults:
        print(f"FAIL: {fault}")
    verdict = "FAIL" if faults else "pass"
    print(f"{verdict}: {arguments.test} at CHANNELS = {arguments.channels}, slot {slot} cycles")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
