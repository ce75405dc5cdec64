import argparse
import re
import sys
from pathlib import Path

CONTROL = "u_clock_control."
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]']+)?\s*\)")
ESCAPED = re.compile(r"\\(.)")

# SDF FAULTS
# Each names an instance by prefix, a path and the delay added to its rise, fall or both (ps).
FAULTS = {
    "gate_a_late_fall": ("u_clock_control.u_gate_a.u_icg", "CLK", "GCLK", "fall", 400.0),
    "gate_b_late_open": ("u_clock_control.enable_b", "CLK", "QN", "fall", 2000.0),
}


def read_directions(models):
    """Output pins of every cell model."""
    outputs = {}
    for model in models:
        module = None
        for line in Path(model).read_text(errors="replace").splitlines():
            words = line.replace(",", " ").replace(";", " ").split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].split("(")[0]
                outputs.setdefault(module, set())
            elif words[0] == "output" and module:
                outputs[module].update(word for word in words[1:] if word.isidentifier())
    return outputs


def read_netlist(path, outputs):
    """Instances with their cell and pins, and the driver of every net."""
    instances = {}
    drivers = {}
    for statement in Path(path).read_text().split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name, body = match.groups()
        if cell not in outputs:
            continue
        name = name.lstrip("\\")
        pins = {pin: net.lstrip("\\") for pin, net in PIN.findall(body) if net}
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in outputs[cell]:
                drivers[net] = name
    return instances, drivers


def sequential(cell):
    return cell.startswith(("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC"))


def scope(instances, drivers, outputs):
    """Clock control cells and their combinational fan-in, less the ck_core tree."""
    mux = CONTROL + "u_mux.u_mux"
    if mux not in instances:
        sys.exit(f"sdf scope: no instance {mux} in the netlist")

    # ck_core tree
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in outputs[cell]:
                loads.setdefault(net, []).append(name)
    tree = set()
    front = [net for pin, net in instances[mux][1].items() if pin in outputs[instances[mux][0]]]
    while front:
        net = front.pop()
        for name in loads.get(net, []):
            cell, pins = instances[name]
            if name in tree or name.startswith(CONTROL) or sequential(cell):
                continue
            tree.add(name)
            front += [n for pin, n in pins.items() if pin in outputs[cell]]

    # fan-in up to registers and ports
    kept = {name for name in instances if name.startswith(CONTROL)}
    front = list(kept)
    while front:
        cell, pins = instances[front.pop()]
        for pin, net in pins.items():
            driver = drivers.get(net)
            if pin in outputs[cell] or driver is None or driver in kept or driver in tree:
                continue
            if sequential(instances[driver][0]):
                continue
            kept.add(driver)
            front.append(driver)
    return kept, tree


def split_pin(text):
    """Instance and pin of an SDF pin name; a port has no instance."""
    plain = ESCAPED.sub(lambda match: "\0" if match.group(1) == "." else match.group(1), text)
    if "." not in plain:
        return None, text
    instance, pin = plain.rsplit(".", 1)
    return instance.replace("\0", "."), pin


def blocks(handle):
    """Lines outside the CELL blocks, and each CELL block as a list of lines."""
    current, depth = None, 0
    for line in handle:
        line = line.rstrip("\n")
        if current is None and line.strip() == "(CELL":
            current, depth = [], 0
        if current is None:
            yield line, None
            continue
        current.append(line)
        depth += line.count("(") - line.count("\\(") - line.count(")") + line.count("\\)")
        if depth == 0:
            yield None, current
            current = None


def cell_instance(block):
    for line in block:
        words = line.strip().rstrip(")").split(None, 1)
        if words and words[0] == "(INSTANCE":
            return ESCAPED.sub(r"\1", words[1]) if len(words) > 1 else ""
    sys.exit("sdf scope: a CELL without INSTANCE")


def shift(values, offset):
    return "(" + ":".join(f"{float(value) + offset:.4f}" if value else "" for value in values.split(":")) + ")"


def damage(block, fault):
    _, source, sink, edge, offset = FAULTS[fault]
    row = re.compile(r"\(IOPATH " + source + " " + sink + r" \(([^()]*)\)(?: \(([^()]*)\))?")
    hits = 0
    for index, line in enumerate(block):
        match = row.search(line)
        if not match:
            continue
        rise, fall = match.group(1), match.group(2) if match.group(2) is not None else match.group(1)
        rise_text = shift(rise, offset) if edge in ("rise", "both") and rise else f"({rise})"
        fall_text = shift(fall, offset) if edge in ("fall", "both") and fall else f"({fall})"
        block[index] = line[:match.start()] + f"(IOPATH {source} {sink} {rise_text} {fall_text}" + line[match.end():]
        hits += 1
    return hits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("full_sdf")
    parser.add_argument("scoped_sdf")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--list", help="write the annotated instances here")
    parser.add_argument("--fault", choices=sorted(FAULTS))
    args = parser.parse_args()

    outputs = read_directions(args.models)
    instances, drivers = read_netlist(args.netlist, outputs)
    kept, tree = scope(instances, drivers, outputs)

    outside, top, kept_cells, total = [], None, [], 0
    with open(args.full_sdf) as handle:
        for line, block in blocks(handle):
            if block is None:
                outside.append(line)
            elif top is None:
                top = block
            else:
                total += 1
                if cell_instance(block) in kept:
                    kept_cells.append(block)
    if top is None or not outside or outside[-1].strip() != ")":
        sys.exit(f"sdf scope: {args.full_sdf} is not a whole SDF file")
    wires = [line for line in top if line.strip().startswith("(INTERCONNECT")]
    kept_wires = [line for line in wires if split_pin(line.split()[2])[0] in kept]
    found = {cell_instance(block) for block in kept_cells}
    missing = sorted(kept - found - {name for name in kept if instances[name][0].startswith("TIE")})
    if missing:
        sys.exit(f"sdf scope: {len(missing)} cells of the scope have no delays in the SDF, first {missing[0]}")

    if args.fault:
        prefix = FAULTS[args.fault][0]
        hits = sum(damage(block, args.fault) for block in kept_cells if cell_instance(block).startswith(prefix))
        if hits == 0:
            sys.exit(f"sdf scope: fault {args.fault} found no path to damage")

    opening = [line for line in top if not line.strip().startswith("(INTERCONNECT")]
    body = opening[:-3] + kept_wires + opening[-3:]
    text = outside[:-1] + body + [line for block in kept_cells for line in block] + outside[-1:]
    Path(args.scoped_sdf).write_text("\n".join(text) + "\n")
    if args.list:
        Path(args.list).write_text("".join(f"{instances[name][0]} {name}\n" for name in sorted(kept)))

    control = sum(1 for name in kept if name.startswith(CONTROL))
    print(f"sdf scope: {len(kept_cells)} of {total} cells annotated ({control} clock control, "
          f"{len(kept) - control} in their fan-in), {len(kept_wires)} of {len(wires)} wires, "
          f"{len(tree)} cells of the ck_core tree at zero delay")


if __name__ == "__main__":
    main()
