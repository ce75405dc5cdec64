import bisect
import json
import re
import sys

# ARGUMENTS
lib_file, derated_file, nominal_file, corner = sys.argv[1:5]
tolerance, load = (float(value) for value in sys.argv[5:7])


# LIBERTY READER
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for match in re.finditer(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!\']+|[{}():;,]', text):
        yield match.group(0)


def parse(tokens_left):
    """A group's body as a list of (name, args, value or children)."""
    items = []
    while True:
        token = next(tokens_left)
        if token == "}":
            return items
        name = token
        token = next(tokens_left)
        if token == ":":
            value = next(tokens_left)
            while (token := next(tokens_left)) != ";":
                value += token
            items.append((name, None, value.strip('"')))
        elif token == "(":
            args = []
            while (token := next(tokens_left)) != ")":
                if token != ",":
                    args.append(token.strip('"'))
            token = next(tokens_left)
            if token == "{":
                items.append((name, args, parse(tokens_left)))
            else:
                items.append((name, args, None))
        else:
            raise SystemExit(f"check_lib: unread Liberty near {name} {token}")


with open(lib_file) as handle:
    stream = tokens(handle.read())
if next(stream) != "library":
    raise SystemExit("check_lib: not a Liberty library")
while next(stream) != "{":
    pass
library = parse(stream)

templates = {}
for name, args, body in library:
    if name == "lu_table_template":
        template = {key: value for key, _, value in body}
        axes = {}
        for key, item_args, _ in body:
            if key.startswith("index_"):
                axes[key] = [float(number) for number in item_args[0].split(",")]
        templates[args[0]] = (template, axes)

cells = [body for name, args, body in library if name == "cell"]
if len(cells) != 1:
    raise SystemExit(f"check_lib: {len(cells)} cells in {lib_file}")


def table(group):
    template_name = group[1][0]
    values_item = [item for item in group[2] if item[0] == "values"][0]
    rows = [[float(number) for number in row.split(",")] for row in values_item[1]]
    if template_name == "scalar":
        return {"axes": [], "rows": rows}
    template, axes = templates[template_name]
    variables = [template[key] for key in ("variable_1", "variable_2") if key in template]
    return {"variables": variables, "axes": [axes[f"index_{n + 1}"] for n in range(len(variables))], "rows": rows}


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[at]) / (axis[at + 1] - axis[at])
    return values[at] + share * (values[at + 1] - values[at])


def lookup(model, point):
    if not model["axes"]:
        return model["rows"][0][0]
    if len(model["axes"]) == 1:
        return interpolate(model["axes"][0], model["rows"][0], point[model["variables"][0]])
    first, second = model["axes"]
    column = [interpolate(second, row, point[model["variables"][1]]) for row in model["rows"]]
    return interpolate(first, column, point[model["variables"][0]])


# ARCS OF THE VIEW
# {(port, clock, kind): {edge: model}}; kind is setup, hold, late or early (clock to output).
arcs = {}
capacitance = {}
pins = []
for name, args, body in cells[0]:
    if name == "pin":
        pins.append((args[0], body))
    elif name == "bus":
        pins += [(item[1][0], item[2]) for item in body if item[0] == "pin"]
for port, body in pins:
    for key, _, value in body:
        if key == "capacitance":
            capacitance[port] = float(value)
    for key, _, group in body:
        if key != "timing":
            continue
        attributes = {item[0]: item[2] for item in group if item[1] is None}
        kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "late"}.get(attributes.get("timing_type"))
        if kind is None:
            continue
        if kind == "late" and "sdf_cond" in attributes:
            kind = "early"
        models = {item[0]: table(item) for item in group if item[1] is not None}
        arcs[(port, attributes["related_pin"], kind)] = models


# FLAT FIGURES
# Setup: late data delay from the port less the early clock latency from the clock port, plus the
# register's setup time. Hold: late clock latency less early data delay, plus the hold time.
# The report's margin of a hold check is the negated hold time (its required time is the clock
# arrival plus uncertainty less the margin), so the hold time is taken as minus the margin.
# Clock to output: the port's arrival after the clock port's own arrival. Uncertainty and the common
# path credit stay out, as they do in the view. The view's checks carry the block's derates and its
# clock-to-output arcs do not (the top derates them), so outputs are taken from the nominal session.
def seconds_to_ps(value):
    return value * 1e12



# Clocks defined inside the block reach the view as their source port.
def clock_port(check, side):
    return check[side][0]["pin"]


figures = {}
offsets = {}
flat = []
for flat_file, direction in ((derated_file, "input"), (nominal_file, "output")):
    with open(flat_file) as handle:
        flat += [entry for entry in json.load(handle) if entry["direction"] == direction]
for entry in flat:
    port = entry["port"]
    for check in entry["report"]["checks"] if entry["report"] else []:
        if check["type"] not in ("check", "output_delay"):
            continue
        late = check["path_type"] == "max"
        if entry["direction"] == "input":
            if check["type"] != "check" or "target_clock_path" not in check:
                continue
            data = check["source_path"]
            start = [point for point in data if point["pin"] == port][0]
            delay = seconds_to_ps(data[-1]["arrival"] - start["arrival"])
            clock = check["target_clock_path"]
            latency = seconds_to_ps(clock[-1]["arrival"] - clock[0]["arrival"])
            margin = seconds_to_ps(check["margin"])
            kind = "setup" if late else "hold"
            value = delay - latency + margin if late else latency - delay - margin
            offsets.setdefault((check["target_clock"], kind), []).append(
                seconds_to_ps(check["required_time"] - clock[-1]["arrival"] + check["margin"] - check["crpr"]))
            point = {"related_pin_transition": seconds_to_ps(clock[0]["slew"]),
                     "constrained_pin_transition": seconds_to_ps(start["slew"])}
        else:
            if check["type"] != "output_delay" or "source_clock_path" not in check:
                continue
            clock = check["source_clock_path"]
            data = check["source_path"]
            value = seconds_to_ps(data[-1]["arrival"] - clock[0]["arrival"])
            kind = "late" if late else "early"
            point = {"input_net_transition": seconds_to_ps(clock[0]["slew"]),
                     "total_output_net_capacitance": load + capacitance.get(port, 0.0)}
        key = (port, clock_port(check, "target_clock_path" if entry["direction"] == "input" else "source_clock_path"), kind,
               entry["edge"])
        keep = figures.get(key)
        worse = keep is None or (value > keep[0] if kind in ("setup", "hold", "late") else value < keep[0])
        if worse:
            figures[key] = (value, point)

# SIGN OF THE MARGIN
# Read as above, every check of one clock and kind has its required time at the same offset from the
# capturing clock pin (the uncertainty, and for setup the period). With the margin's sign read wrong
# the offsets would spread by twice the range of the check times. The report keeps four significant
# digits, so offsets up to the 6.4 ns period may spread by about 1 ps.
failures = 0
for (clock, kind), values in sorted(offsets.items()):
    spread = max(values) - min(values)
    print(f"note: {corner}: {kind} to {clock}: required time from the clock pin less the check time, "
          f"{min(values):.2f} to {max(values):.2f} ps")
    if spread > 1.5:
        print(f"FAIL: {corner}: {kind} to {clock}: required time less the check time spreads over {spread:.2f} ps")
        failures += 1

# COMPARISON
# Each side gives the worse of its rise and fall: the view's tables at the flat path's slews and load,
# and the flat figures of the rising and the falling edge at the port.
worse = {"setup": max, "hold": max, "late": max, "early": min}
sides = {}
for (port, clock, kind, edge), (value, point) in figures.items():
    models = arcs.get((port, clock, kind))
    if models is None:
        continue
    name = f"{edge}_constraint" if kind in ("setup", "hold") else f"cell_{edge}"
    view = lookup(models[name], point) if name in models else None
    sides.setdefault((port, clock, kind), []).append((value, view))

compared = 0
worst = (0.0, None)
differences = {}
for key in sorted({key[:3] for key in figures}):
    port, clock, kind = key
    if key not in sides:
        print(f"FAIL: {corner}: {port} {kind} to {clock} in flat timing, no arc in the view")
        failures += 1
        continue
    if any(view is None for _, view in sides[key]):
        print(f"FAIL: {corner}: {port} {kind} to {clock}: the view lacks a table for an edge")
        failures += 1
        continue
    flat_value = worse[kind](value for value, _ in sides[key])
    view = worse[kind](view for _, view in sides[key])
    difference = view - flat_value
    differences.setdefault(kind, []).append(difference)
    compared += 1
    if abs(difference) > abs(worst[0]):
        worst = (difference, key)
    if abs(difference) > tolerance:
        print(f"FAIL: {corner}: {port} {kind} to {clock}: view {view:.1f} ps, flat {flat_value:.1f} ps")
        failures += 1
for kind, values in sorted(differences.items()):
    print(f"{corner} {kind}: {len(values)} arcs, view less flat from {min(values):+.2f} to {max(values):+.2f} ps")

for key in sorted(set(arcs) - set(sides)):
    print(f"note: {corner}: {key[0]} {key[2]} to {key[1]} is in the view only")

if compared == 0:
    print(f"FAIL: {corner}: no port arc compared")
    failures += 1
label = f"{worst[1][0]} {worst[1][2]} to {worst[1][1]}" if worst[1] else "none"
print(f"liberty check {corner}: {compared} arcs (setup, hold and clock to output within {tolerance} ps), "
      f"largest difference {worst[0]:+.2f} ps ({label}), {failures} failures")
sys.exit(1 if failures else 0)
