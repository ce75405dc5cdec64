import sys

# ARGUMENTS
reference_log, integrator_log = sys.argv[1], sys.argv[2]
tolerance = float(sys.argv[3])


# Lines "slack MODE CORNER CHECK CLOCK PS" and "port MODE CORNER CHECK PORT PS".
def slacks(log, kind):
    found = {}
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 6 and words[0] == kind:
                found[tuple(words[1:5])] = float(words[5])
    if not found:
        sys.exit(f"FAIL: no {kind} lines in {log}")
    return found


failures = 0
summary = []
for kind, noun in (("slack", "clock"), ("port", "port")):
    reference = slacks(reference_log, kind)
    integrator = slacks(integrator_log, kind)
    largest = 0.0
    for key in sorted(set(reference) | set(integrator)):
        mode, corner, check, name = key
        if key not in reference or key not in integrator:
            side = "integrator SDC" if key not in integrator else "project SDC"
            print(f"FAIL: {mode} {corner} {check} {noun} {name}: no path with the {side}")
            failures += 1
            continue
        difference = integrator[key] - reference[key]
        largest = max(largest, abs(difference))
        verdict = "pass" if abs(difference) <= tolerance else "FAIL"
        failures += verdict == "FAIL"
        # Ports are many; only their failures are listed.
        if kind == "slack" or verdict == "FAIL":
            print(f"{verdict}: {mode} {corner} {check} {noun} {name}: project {reference[key]:.4f} ps, "
                  f"integrator {integrator[key]:.4f} ps")
    summary.append(f"{len(reference)} {noun} slacks, largest difference {largest:.4f} ps")
print(f"sdc check: {', '.join(summary)} (tolerance {tolerance} ps), {failures} failures")
sys.exit(1 if failures else 0)
