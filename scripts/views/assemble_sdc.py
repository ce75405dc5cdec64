import re
import sys

# ARGUMENTS
folder, mode, output = sys.argv[1], sys.argv[2], sys.argv[3]
corners = ("slow", "typical", "fast")

# BODIES AND FIGURES BY CORNER
# A figure line: key, port, figure, credit, clock, extreme, budget, latency, reference pin.
bodies = {}
figures = {}
for corner in corners:
    with open(f"{folder}/{mode}_{corner}.body") as body:
        bodies[corner] = body.read().rstrip("\n")
    figures[corner] = {}
    with open(f"{folder}/{mode}_{corner}.figures") as table:
        for line in table:
            words = line.split()
            if len(words) != 9 or not re.fullmatch(r"@F\d+@", words[0]):
                sys.exit(f"assemble: {mode} {corner}: unread figure line: {line.strip()}")
            try:
                float(words[2]), float(words[3])
            except ValueError:
                sys.exit(f"assemble: {mode} {corner}: unread figure line: {line.strip()}")
            figures[corner].setdefault(words[0], {})[words[1]] = words[2]

# The constraints are the same at every corner, and so are the ports of each figure.
for corner in corners[1:]:
    if bodies[corner] != bodies[corners[0]]:
        sys.exit(f"assemble: {mode}: the {corner} constraints differ from the {corners[0]} ones")
    if {key: set(ports) for key, ports in figures[corner].items()} != \
            {key: set(ports) for key, ports in figures[corners[0]].items()}:
        sys.exit(f"assemble: {mode}: the {corner} figures name other ports")

body = bodies[corners[0]]
keys = re.findall(r"@F\d+@", body)
if sorted(keys) != sorted(figures[corners[0]]):
    sys.exit(f"assemble: {mode}: figure keys and lines disagree")


# PORT DELAY LINES
# Ports whose figures agree at every corner share a line, and a budget whose ports all agree keeps the
# port query of the project's SDC. Figures 0.001 ps apart count as equal, since the timer's slack is
# held in single precision and is no finer than that at these times.
def port_order(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def column(values):
    if len(set(values)) == 1:
        return values[0]
    return "[lindex {%s} $corner_column]" % " ".join(values)


def expand(line):
    match = re.fullmatch(r"(.*?)(@F\d+@) (\[get_ports (?:\{[^}]*\}|[^\]\s]+)\])(.*)", line)
    if not match:
        if "@F" in line:
            sys.exit(f"assemble: {mode}: a figure without a port query: {line}")
        return [line]
    head, key, query, tail = match.groups()
    groups = {}
    for port in sorted(figures[corners[0]][key], key=port_order):
        values = tuple(figures[corner][key][port] for corner in corners)
        for group in groups:
            if all(abs(float(left) - float(right)) < 0.0015 for left, right in zip(group, values)):
                values = group
                break
        groups.setdefault(values, []).append(port)
    if len(groups) == 1:
        return [f"{head}{column(next(iter(groups)))} {query}{tail}"]
    return [f"{head}{column(values)} [get_ports {{{' '.join(ports)}}}]{tail}" for values, ports in groups.items()]


lines = []
figure_lines = 0
for line in body.split("\n"):
    expanded = expand(line)
    lines += expanded
    figure_lines += len(expanded) if "@F" in line else 0

head = f"""# PORT DELAY CORNER
# Port budgets count from the mean clock arrival at the registers. Here each such delay is a figure in
# ps against the ideal edge of its clock at the block's clock port. An input's figure is its budget
# plus the clock latency of the register nearest the mean (late for -max, early for -min), and an
# output's is its budget less that latency (early for -max, late for -min). The timer also credits
# each of these paths with the clock path that its register shares with that reference register. A
# figure against the clock port has no shared path, so each port's figure carries the credit of its
# worst path, taken off a -max figure and added to a -min one. Ports of one budget therefore get
# figures a few ps apart, and the worst setup and hold slack of every port equals the one under the
# project's constraints. The block's clock tree is already in the figures, so the chip's paths must
# meet them as they stand, with no block latency added. They hold for this layout only and differ by
# corner, so each is given as {{{' '.join(corners)}}}, and port_corner (or SIGNOFF_CORNER) picks the column.
if {{![info exists port_corner] && [info exists ::env(SIGNOFF_CORNER)]}} {{
  set port_corner $::env(SIGNOFF_CORNER)
}}
if {{![info exists port_corner]}} {{
  error "{mode}.sdc: set port_corner to one of {' '.join(corners)}"
}}
set corner_column [lsearch -exact {{{' '.join(corners)}}} $port_corner]
if {{$corner_column < 0}} {{
  error "{mode}.sdc: port_corner $port_corner is none of {' '.join(corners)}"
}}

"""

with open(output, "w") as sdc:
    sdc.write(head + "\n".join(lines) + "\n")
ports = sum(len(ports) for ports in figures[corners[0]].values())
print(f"assemble: {output} written, {len(keys)} port budgets as {figure_lines} port delay lines, "
      f"{ports} port figures at {len(corners)} corners")
