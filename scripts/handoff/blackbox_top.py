#!/usr/bin/env python3
"""Black-box top of the block and its constraints"""

import argparse
import re
import sys

from netlist_ports import read_ports

REFERENCE = re.compile(r"\s*-reference_pin \[get_pins \{([^}]+)\}\]")
INNER = re.compile(r"\[get_(pins|cells|nets)\b")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) (-?[0-9.eE+-]+) ")
KEPT = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
        "set_output_delay", "set_driving_cell", "set_load", "set_input_transition",
        "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
        "set_case_analysis", "set_max_transition", "set_max_capacitance", "set_max_fanout",
        "set_timing_derate"}
# The model's arcs are written without derates, so these stay. Commands on inner pins are
# left out, since the model already holds their effect.
LEFT_OUT = {"current_design", "set_disable_timing"}


# Join continued lines into whole commands
def commands(path):
    command = ""
    with open(path) as text:
        for line in text:
            line = line.rstrip("\n")
            if line.startswith("#") and not command:
                continue
            if line.endswith("\\"):
                command += line[:-1] + " "
                continue
            command += line
            if command.strip():
                yield " ".join(command.split())
            command = ""


def read_references(log):
    latency = {}
    with open(log) as text:
        for line in text:
            fields = line.split()
            if fields[:2] == ["handoff:", "reference"]:
                latency[fields[2]] = (float(fields[3]), float(fields[4]))
    return latency


# Move a port delay from its reference pin onto the clock port: an input arrives later by
# the pin's latency, an output is captured later by it
def shift_delay(command, latency):
    match = REFERENCE.search(command)
    if not match:
        return command
    pin = match.group(1)
    if pin not in latency:
        sys.exit(f"blackbox_top: no latency given for reference pin {pin}")
    early, late = latency[pin]
    kind, value = DELAY.match(command).groups()
    words = command.split()
    if "-max" in words:
        side = "max"
    elif "-min" in words:
        side = "min"
    else:
        sys.exit(f"blackbox_top: a port delay without -min or -max: {command}")
    if kind == "set_input_delay":
        shift = late if side == "max" else early
    else:
        shift = -early if side == "max" else -late
    command = REFERENCE.sub("", command)
    return DELAY.sub(f"{kind} {float(value) + shift:.6f} ", command, count=1)


def write_top(netlist, design, top, output):
    ports = read_ports(netlist, design)
    if not ports:
        sys.exit(f"blackbox_top: no ports of {design} in {netlist}")
    with open(output, "w") as verilog:
        verilog.write(f"module {top} ({', '.join(name for _, name, _, _ in ports)});\n")
        for direction, name, msb, lsb in ports:
            width = "" if msb is None else f"[{msb}:{lsb}] "
            verilog.write(f"  {direction} {width}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for _, name, _, _ in ports)
        verilog.write(f"  {design} u_block (\n    {connections});\n")
        verilog.write("endmodule\n")
    return len(ports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--resolved-sdc", required=True)
    parser.add_argument("--flat-log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--top-verilog", required=True)
    args = parser.parse_args()

    latency = read_references(args.flat_log)
    kept = []
    left_out = 0
    for command in commands(args.resolved_sdc):
        name = command.split()[0]
        if name in LEFT_OUT:
            left_out += 1
            continue
        if name not in KEPT:
            sys.exit(f"blackbox_top: no rule for {name} in {args.resolved_sdc}")
        command = shift_delay(command, latency)
        if INNER.search(command):
            left_out += 1
            continue
        kept.append(command)
    with open(args.top_sdc, "w") as sdc:
        sdc.write("\n".join(kept) + "\n")
    port_count = write_top(args.netlist, args.design, args.top, args.top_verilog)
    print(f"blackbox_top: {args.top_verilog} with {port_count} ports, {args.top_sdc} with {len(kept)} "
          f"commands, {left_out} left out, {len(latency)} reference pins moved to the clock ports")


if __name__ == "__main__":
    main()
