import argparse
import re
import sys
from pathlib import Path

SWITCH_FIGURES = re.compile(
    r"^figures: (\d+) switches, shortest high ([\d.]+) ps, shortest low ([\d.]+) ps, "
    r"longest stop A->B ([\d.]+) ps \(limit ([\d.]+)\), B->A ([\d.]+) ps$")
RESET_FIGURES = re.compile(
    r"^figures: (\d+) core resets in plan B, shortest high ([\d.]+) ps, shortest low ([\d.]+) ps, "
    r"longest release ([\d.]+) ps$")
COUNTS = re.compile(r"^(\d+) passed, (\d+) failed$")

# BAD INPUTS AND THE FAILURES THEY MUST GIVE
EXPECTED = {
    "phase_bound": [r"ck_core (high|low) phase 470\.6 ps, bound 480\.0 ps"],
    "stop_bound": [r"A->B: ck_core stopped [\d.]+ ps, limit 2000\.0 ps"],
    "no_traffic": [r"switch 3 A->B: samples flow"],
    "gate_a_open": [r"both gated clocks high", r"ck_core (high|low) phase [\d.]+ ps, bound 470\.0 ps"],
    "gate_b_unknown": [r"ck_core unknown"],
    "plan_ignored_at_a_switch": [r"switch 1 A->B: ck_core runs on ck_b"],
    "plan_ignored_at_a_reset": [r"reset 1: ck_core runs on ck_b", r"reset 1: [1-9]\d* pulses through gate A",
                                r"reset 1: gate B open before the core reset releases"],
    "reset_on_raw_clock": [r"gate B open before the core reset releases",
                           r"core reset releases after [01] ck_core edges through gate B"],
    "reset_late": [r"core reset asserts at once"],
    "status_stuck": [r"switch 1 A->B: STATUS shows plan B in effect"],
    "netlist_gate_a_open": [r"ck_core (high|low) phase [\d.]+ ps, bound 470\.0 ps"],
}


def read_run(log):
    run = {"log": log, "fails": [], "closed": False, "passed": False, "figures": None, "counts": None}
    if not log.exists():
        run["fails"].append(f"no log {log}")
        return run
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("FAIL") or "FAIL ahb:" in line:
            run["fails"].append(line)
        elif line in ("RESULT PASS", "RESULT FAIL"):
            run["closed"] = True
            run["passed"] = line == "RESULT PASS"
        elif SWITCH_FIGURES.match(line) or RESET_FIGURES.match(line):
            run["figures"] = (SWITCH_FIGURES.match(line) or RESET_FIGURES.match(line)).groups()
        elif COUNTS.match(line):
            run["counts"] = tuple(int(value) for value in COUNTS.match(line).groups())
    seconds = log.with_suffix(".seconds")
    run["seconds"] = seconds.read_text().strip() if seconds.exists() else "?"
    return run


def runs_passed(status, runs):
    return (status == 0 and all(run["closed"] and run["passed"] and run["figures"] and run["counts"]
                                and run["counts"][1] == 0 for run in runs))


def report(args):
    switch = read_run(Path(f"{args.prefix}_switch.log"))
    reset = read_run(Path(f"{args.prefix}_reset.log"))
    for run in (switch, reset):
        if not run["closed"]:
            run["fails"].append(f"{run['log']}: the bench did not finish (exit status {args.status})")
        elif not run["figures"] or not run["counts"]:
            run["fails"].append(f"{run['log']}: no figures or counts")
        for line in run["fails"][:8]:
            print(line)
    if args.status != 0:
        print(f"simulator exit status {args.status}")

    figures = []
    if switch["figures"]:
        count, high, low, stop_ab, limit, stop_ba = switch["figures"]
        figures.append(f"{count} switches, shortest high {high} ps, shortest low {low} ps, "
                       f"longest A->B stop {stop_ab} ps (limit {limit}), B->A {stop_ba} ps")
    if reset["figures"]:
        count, high, low, release = reset["figures"]
        figures.append(f"{count} core resets in plan B, shortest high {high} ps, shortest low {low} ps, "
                       f"longest release {release} ps")
    figures.append(f"run {switch['seconds']} s and {reset['seconds']} s")
    verdict = "PASS" if runs_passed(args.status, (switch, reset)) else "FAIL"
    print(f"plan switch: {verdict} ({args.label}, seed {args.seed}); " + "; ".join(figures))
    return verdict == "PASS"


# A bad input counts as caught only when the bench closes with the failures expected of it.
def fault(args):
    run = read_run(Path(f"{args.prefix}.log"))
    expected = [re.compile(pattern) for pattern in EXPECTED[args.label]]
    missing = [pattern.pattern for pattern in expected
               if not any(pattern.search(line) for line in run["fails"])]
    caught = run["closed"] and not run["passed"] and not missing
    first = next((line for line in run["fails"] if expected[0].search(line)), "no such failure")
    with open(args.results, "a") as handle:
        handle.write(f"{'caught' if caught else 'missed'} {args.label}\n")
    if caught:
        print(f"caught: {args.label}: {first}")
    elif not run["closed"]:
        print(f"MISSED: {args.label}: the bench did not finish (exit status {args.status})")
    else:
        print(f"MISSED: {args.label}: no failure matching {', '.join(missing)}")
    return True


def tally(args):
    results = dict(reversed(line.split()) for line in Path(args.results).read_text().splitlines())
    missed = [label for label in EXPECTED if results.get(label) != "caught"]
    if missed:
        print(f"plan switch faults: FAIL, {len(missed)} of {len(EXPECTED)} bad inputs not caught: {' '.join(missed)}")
        return False
    print(f"plan switch faults: PASS, each of {len(EXPECTED)} bad inputs failed its check")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("label", nargs="?")
    parser.add_argument("status", type=int, nargs="?")
    parser.add_argument("prefix", nargs="?")
    parser.add_argument("--seed", default="?")
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--tally", action="store_true")
    parser.add_argument("--results")
    args = parser.parse_args()
    if args.tally:
        ok = tally(args)
    elif args.fault:
        ok = fault(args)
    else:
        ok = report(args)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
