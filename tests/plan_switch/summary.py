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
DELAYS = re.compile(r"^delays: ck_core follows ck_a by (-?[\d.]+) ps and ck_b by (-?[\d.]+) ps$")
ASSERTION = re.compile(r"^assertion: core reset at most ([\d.]+) ps after core_rst_n$")
STEADY = re.compile(r"^steady: shortest high ([\d.]+) ps, shortest low ([\d.]+) ps in the traffic windows$")

# BOUNDS OF THE CORE CLOCK MUX
MIN_PHASE_PS = 470.0
MAX_STOP_PS = 4 * 1254.9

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

# The annotated runs have bad inputs of their own, and a clean run that must pass among them.
SDF_EXPECTED = {
    "sdf_clean": [],
    "sdf_gate_a_late_fall": [r"ck_core low phase [\d.]+ ps, bound [\d.]+ ps"],
    "sdf_gate_b_late_open": [r"A->B: ck_core stopped [\d.]+ ps, limit 5019\.6 ps"],
    "log_short_low": [r"shortest low phase 300\.0 ps, bound [\d.]+ ps"],
    "log_long_stop": [r"longest A->B stop 6000\.0 ps, limit 5019\.6 ps"],
    "log_no_delay": [r"no delays annotated"],
}


def read_run(log):
    run = {"log": log, "fails": [], "closed": False, "passed": False, "figures": None, "counts": None, "delays": None,
           "steady": None, "assertion": None}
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
        elif DELAYS.match(line):
            run["delays"] = tuple(float(value) for value in DELAYS.match(line).groups())
        elif ASSERTION.match(line):
            run["assertion"] = ASSERTION.match(line).group(1)
        elif STEADY.match(line):
            run["steady"] = STEADY.match(line).groups()
    seconds = log.with_suffix(".seconds")
    run["seconds"] = seconds.read_text().strip() if seconds.exists() else "?"
    return run


# The figures are judged again here, so a log that reports a short phase or a long stop fails even
# without a FAIL line. An annotated run must show ck_core behind both PLLs.
def judge(run, annotated, min_phase):
    judged = []
    if run["figures"]:
        high, low = float(run["figures"][1]), float(run["figures"][2])
        for name, phase in (("high", high), ("low", low)):
            if phase < min_phase:
                judged.append(f"{run['log']}: shortest {name} phase {phase:.1f} ps, bound {min_phase:.1f} ps")
        if len(run["figures"]) == 6 and float(run["figures"][3]) > MAX_STOP_PS:
            judged.append(f"{run['log']}: longest A->B stop {float(run['figures'][3]):.1f} ps, limit {MAX_STOP_PS:.1f} ps")
    if annotated and run["closed"]:
        if not run["delays"]:
            judged.append(f"{run['log']}: no delays line")
        elif min(run["delays"]) <= 0.0:
            lag_a, lag_b = run["delays"]
            judged.append(f"{run['log']}: no delays annotated (ck_core follows ck_a by {lag_a:.1f} ps, ck_b by {lag_b:.1f} ps)")
    run["fails"] += judged
    run["judged"] = judged


def runs_passed(status, runs):
    return (status == 0 and all(run["closed"] and run["passed"] and run["figures"] and run["counts"]
                                and run["counts"][1] == 0 and not run["judged"] for run in runs))


def report(args):
    switch = read_run(Path(f"{args.prefix}_switch.log"))
    reset = read_run(Path(f"{args.prefix}_reset.log"))
    for run in (switch, reset):
        judge(run, args.annotated, args.min_phase)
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
                       f"longest release {release} ps" + (f", assertion at most {reset['assertion']} ps" if reset["assertion"] else ""))
    if args.annotated and switch["delays"]:
        figures.append(f"ck_core {switch['delays'][0]} ps behind ck_a and {switch['delays'][1]} ps behind ck_b")
    if args.annotated and switch["steady"]:
        figures.append(f"away from switches shortest high {switch['steady'][0]} ps, low {switch['steady'][1]} ps")
    figures.append(f"run {switch['seconds']} s and {reset['seconds']} s")
    verdict = "PASS" if runs_passed(args.status, (switch, reset)) else "FAIL"
    print(f"plan switch: {verdict} ({args.label}, seed {args.seed}); " + "; ".join(figures))
    return verdict == "PASS"


# A bad input counts as caught only when the bench closes with the failures expected of it.
def fault(args):
    run = read_run(Path(f"{args.prefix}.log"))
    judge(run, args.annotated, args.min_phase)
    patterns = {**EXPECTED, **SDF_EXPECTED}[args.label]
    if not patterns:
        passed = runs_passed(args.status, [run])
        with open(args.results, "a") as handle:
            handle.write(f"{'passed' if passed else 'failed'} {args.label}\n")
        print(f"{'clean' if passed else 'FAILED'}: {args.label}: " + ("passes" if passed else
              (run["fails"] or [f"the bench did not finish (exit status {args.status})"])[0]))
        return True
    expected = [re.compile(pattern) for pattern in patterns]
    missing = [pattern.pattern for pattern in expected
               if not any(pattern.search(line) for line in run["fails"])]
    caught = run["closed"] and not (run["passed"] and not run["judged"]) and not missing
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
    path = Path(args.results)
    results = dict(reversed(line.split()) for line in path.read_text().splitlines()) if path.exists() else {}
    labels = args.only or list(EXPECTED)
    clean = [label for label in labels if not {**EXPECTED, **SDF_EXPECTED}[label]]
    faults = [label for label in labels if label not in clean]
    missed = [label for label in faults if results.get(label) != "caught"]
    broken = [label for label in clean if results.get(label) != "passed"]
    if broken:
        print(f"plan switch faults: FAIL, clean run {' '.join(broken)} did not pass")
    if missed:
        print(f"plan switch faults: FAIL, {len(missed)} of {len(faults)} bad inputs not caught: {' '.join(missed)}")
    if broken or missed:
        return False
    print(f"plan switch faults: PASS, each of {len(faults)} bad inputs failed its check"
          + (f" and the clean run passed" if clean else ""))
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
    parser.add_argument("--annotated", action="store_true", help="delays must show in the log")
    parser.add_argument("--min-phase", type=float, default=MIN_PHASE_PS, help="ps")
    parser.add_argument("--only", nargs="+", choices=sorted({**EXPECTED, **SDF_EXPECTED}))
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
