import re
import sys

# ARGUMENTS
kind, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    text = handle.read()

# LEF: the first signal pin's rectangle moves up by 0.1 um.
if kind == "lef":
    match = re.search(r"(PIN \S+\n(?:.*\n)*?\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)", text)
    left, bottom, right, top = (float(value) for value in match.groups()[1:])
    moved = f"{left:g} {bottom - 0.1:g} {right:g} {top - 0.1:g}"
    text = text[:match.start(2)] + moved + text[match.end(5):]
    print(f"damage: {match.group(1).split()[1]} moved to {moved}")

# LIBERTY: every hold arc 3 ps later.
elif kind == "hold":
    def later(match):
        return re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 3:g}", match.group(0))

    parts = text.split("timing() {")
    count = 0
    for index, part in enumerate(parts):
        if re.search(r"timing_type : hold_rising;", part):
            parts[index] = re.sub(r'values\((?:\s*"[^"]*"\s*,?\\?\s*)+\)', later, part)
            count += 1
    if not count:
        sys.exit("damage: no hold arc in the view")
    text = "timing() {".join(parts)
    print(f"damage: {count} hold arcs 3 ps later")

# SDC: the setup cut to scan_out is lost.
elif kind == "sdc":
    line = "set_false_path -setup -to [get_ports {scan_out[*]}]\n"
    if line not in text:
        sys.exit("damage: no setup cut to scan_out in the SDC")
    text = text.replace(line, "")
    print("damage: setup cut to scan_out removed")

# SDC: the first -max figure of scan_out 0.05 ps larger at every corner.
elif kind == "figure":
    match = re.search(r"set_output_delay -clock \S+ -max \[lindex \{([^}]*)\} \$corner_column\] \[get_ports \{?scan_out", text)
    if not match:
        sys.exit("damage: no per-corner -max figure of scan_out in the SDC")
    larger = " ".join(f"{float(value) + 0.05:.3f}" for value in match.group(1).split())
    text = text[:match.start(1)] + larger + text[match.end(1):]
    print(f"damage: scan_out -max figure {{{match.group(1)}}} made {{{larger}}}")
else:
    sys.exit(f"damage: no kind {kind}")

with open(target, "w") as handle:
    handle.write(text)
