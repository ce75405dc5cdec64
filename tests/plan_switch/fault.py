import re
import sys

# RTL FAULTS
# Each edit names the instance it lies in and a pin connection that must appear exactly once there.
RTL_FAULTS = {
    "gate_a_open": [("u_gate_a", ".enable      (enable_a)", ".enable      (1'b1)")],
    "plan_ignored_at_a": [("u_plan_a", ".data_in  (plan)", ".data_in  (1'b0)")],
    "gate_b_unknown": [("u_gate_b", ".enable      (enable_b)", ".enable      (1'bx)")],
    "reset_on_raw_clock": [
        ("u_reset_core", ".clk         (ck_core)", ".clk         (ck_b)"),
        ("u_reset_core", ".release_ok  ((enable_a && reset_a_n) || (enable_b && reset_b_n))", ".release_ok  (1'b1)"),
    ],
    "reset_late": [("u_reset_core", ".reset_in_n  (core_rst_n)", ".reset_in_n  (enable_a || enable_b)")],
    "status_stuck": [("u_active_b", ".data_in  (enable_b)", ".data_in  (1'b0)")],
}

# NETLIST FAULTS
NETLIST_FAULTS = {
    "gate_a_open": ("\\u_clock_control.u_gate_a.u_icg ", r"\.ENA\([^()]*\)", ".ENA(1'b1)"),
}

# LOG FAULTS
# Each rewrites one figure in the log of a clean run, on the line that starts with the given text.
LOG_FAULTS = {
    "log_short_low": ("figures:", r"shortest low [\d.]+ ps", "shortest low 300.0 ps"),
    "log_long_stop": ("figures:", r"longest stop A->B [\d.]+ ps", "longest stop A->B 6000.0 ps"),
    "log_no_delay": ("delays:", r"by -?[\d.]+ ps and ck_b by -?[\d.]+ ps", "by 0.0 ps and ck_b by 0.0 ps"),
}


def instance_span(text, name):
    """Start and end of the connection list of one instance."""
    starts = [m.start() for m in re.finditer(re.escape(name) + r"\s*\(", text)]
    if len(starts) != 1:
        sys.exit(f"fault: instance {name.strip()} found {len(starts)} times")
    end = text.index(";", starts[0])
    return starts[0], end


def rtl_fault(text, name):
    for instance, old, new in RTL_FAULTS[name]:
        start, end = instance_span(text, " " + instance + " ")
        block = text[start:end]
        if block.count(old) != 1:
            sys.exit(f"fault: {old} not found once in {instance}")
        text = text[:start] + block.replace(old, new) + text[end:]
    return text


def netlist_fault(text, name):
    instance, pin, new = NETLIST_FAULTS[name]
    start, end = instance_span(text, instance)
    block, hits = re.subn(pin, new, text[start:end])
    if hits != 1:
        sys.exit(f"fault: pin {pin} found {hits} times in {instance.strip()}")
    return text[:start] + block + text[end:]


def log_fault(text, name):
    start, pattern, new = LOG_FAULTS[name]
    lines = text.splitlines(keepends=True)
    hits = 0
    for index, line in enumerate(lines):
        if line.startswith(start):
            lines[index], count = re.subn(pattern, new, line)
            hits += count
    if hits != 1:
        sys.exit(f"fault: {pattern} found {hits} times in the log")
    return "".join(lines)


def main():
    kinds = {"rtl": (RTL_FAULTS, rtl_fault), "netlist": (NETLIST_FAULTS, netlist_fault), "log": (LOG_FAULTS, log_fault)}
    if len(sys.argv) != 5 or sys.argv[1] not in kinds:
        sys.exit("usage: fault.py rtl|netlist|log NAME SOURCE COPY")
    kind, name, source, copy = sys.argv[1:]
    faults, edit = kinds[kind]
    if name not in faults:
        sys.exit(f"fault: no {kind} fault named {name}")
    with open(source) as handle:
        text = handle.read()
    text = edit(text, name)
    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
