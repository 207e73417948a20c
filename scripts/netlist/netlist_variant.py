#!/usr/bin/env python3
# Faulty netlist copies
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def parse_statements(text):
    statements = text.split(";")
    instances = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[index] = (match.group(1), match.group(2), pins)
    return statements, instances


def output_pin(cell):
    if cell.startswith(("sg13g2_sdf", "sg13g2_dllrq")):
        return "Q"
    if cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
        return "X"
    if cell.startswith("sg13g2_inv"):
        return "Y"
    return None


def input_pin(cell):
    if cell.startswith("sg13g2_sdf"):
        return "SCD"
    if cell.startswith("sg13g2_dllrq"):
        return "D"
    return "A"


# Take one flop out of a chain: the flop after it takes its scan input instead
def skip_scan_flop(statements, instances, chain, depth):
    drivers = {}
    for index, (cell, name, pins) in instances.items():
        pin = output_pin(cell)
        if pin and pin in pins:
            drivers[pins[pin]] = index

    # Walk back from the chain's output port through buffers and lockup latches
    net = f"scan_out[{chain}]"
    path = []
    flops = []
    while net in drivers and len(flops) < depth + 2:
        index = drivers[net]
        cell = instances[index][0]
        if cell.startswith("sg13g2_sdf"):
            flops.append(len(path))
        path.append(index)
        net = instances[index][2][input_pin(cell)]
    if len(flops) < depth + 2:
        sys.exit(f"chain {chain}: only {len(flops)} flops traced back from scan_out[{chain}]")

    # Keep a lockup latch or an odd inverter count out of the bypass
    between = [instances[index][0] for index in path[flops[depth] + 1:flops[depth + 1]]]
    if any(cell.startswith("sg13g2_dllrq") for cell in between):
        sys.exit(f"chain {chain}: a lockup latch sits at depth {depth}, choose another depth")
    if sum(cell.startswith("sg13g2_inv") for cell in between) % 2:
        sys.exit(f"chain {chain}: the scan path inverts at depth {depth}, choose another depth")
    later = path[flops[depth]]
    skipped = path[flops[depth + 1]]
    later_name = instances[later][1]
    skipped_name = instances[skipped][1]
    new_net = instances[skipped][2]["SCD"]
    statement = statements[later]
    statements[later] = re.sub(r"\.SCD\s*\([^()]*\)", lambda _: f".SCD({new_net} )", statement, count=1)
    print(f"variant: chain {chain}: {later_name.strip()} now shifts from {new_net}, "
          f"skipping {skipped_name.strip()} ({depth + 1} flops before the output)")
    return skipped_name.strip().lstrip("\\")


# Tie every use of an input port to a constant
def tie_input(statements, instances, port, value):
    count = 0
    for index, (cell, name, pins) in instances.items():
        if port not in pins.values():
            continue
        pattern = r"\.(\w+)\s*\(\s*" + re.escape(port) + r"\s*\)"
        statements[index], uses = re.subn(pattern, lambda match: f".{match.group(1)}(1'b{value})",
                                          statements[index])
        count += uses
    if count == 0:
        sys.exit(f"no cell pin takes the port {port}")
    print(f"variant: {count} cell pins on {port} tied to {value}")


# Put a chain of buffers in front of every other clock pin, as an unbalanced clock tree would.
# The new nets are left to implicit declaration.
def delay_clocks(statements, instances, buffers):
    count = 0
    added = []
    for index, (cell, name, pins) in sorted(instances.items()):
        if "CLK" not in pins:
            continue
        count += 1
        if count % 2:
            continue
        net = pins["CLK"]
        for step in range(buffers):
            delayed = f"clock_delay_{count}_{step}"
            added.append(f"\n sg13g2_buf_1 clock_delay_buffer_{count}_{step} (.A({net} ),\n    .X({delayed}))")
            net = delayed
        statements[index] = re.sub(r"\.CLK\s*\([^()]*\)", lambda _: f".CLK({net})", statements[index], count=1)
    statements[-2:-1] = [statements[-2]] + added
    print(f"variant: {count // 2} of {count} clock pins behind {buffers} buffers")


# Find an instance by its name, with or without the escape, or a register by its RTL name
# without the synthesis suffix ($_DFF_PP0_ and the like)
def find_instance(instances, name):
    wanted = name.lstrip("\\")
    registers = []
    for index, (cell, instance, pins) in instances.items():
        plain = instance.lstrip("\\")
        if plain == wanted:
            return index
        if re.sub(r"\$_[A-Z0-9_]+_$", "", plain) == wanted:
            registers.append(index)
    if len(registers) == 1:
        return registers[0]
    sys.exit(f"no instance {name}" if not registers else f"{len(registers)} registers named {name}")


# Give one instance another cell with the same pins
def change_cell(statements, instances, name, new_cell):
    index = find_instance(instances, name)
    old_cell = instances[index][0]
    statements[index] = statements[index].replace(old_cell, new_cell, 1)
    print(f"variant: {name} is now {new_cell}, was {old_cell}")


# Swap the data inputs of two flops
def swap_data(statements, instances, first, second):
    indexes = [find_instance(instances, name) for name in (first, second)]
    nets = [instances[index][2].get("D") for index in indexes]
    if None in nets or nets[0] == nets[1]:
        sys.exit(f"{first} and {second} need two different data nets")
    for index, net in zip(indexes, reversed(nets)):
        statements[index] = re.sub(r"\.D\s*\([^()]*\)", lambda _: f".D({net} )", statements[index], count=1)
    print(f"variant: {first} takes {nets[1]}, {second} takes {nets[0]}")


# Connect one pin, or one bit of a bus pin, to a constant
def tie_pin(statements, instances, name, pin, bit, value):
    index = find_instance(instances, name)
    statement = statements[index]
    match = re.search(r"\." + re.escape(pin) + r"\s*\(([^()]*)\)", statement)
    if not match:
        sys.exit(f"{name} has no pin {pin}")
    connection = match.group(1).strip()
    if bit is None:
        replaced = f"1'b{value}"
        old = connection
    else:
        if not connection.startswith("{"):
            sys.exit(f"{name}/{pin} is not connected bit by bit")
        parts = [part.strip() for part in connection.strip("{}").split(",")]
        if bit >= len(parts):
            sys.exit(f"{name}/{pin} has {len(parts)} bits")
        old = parts[len(parts) - 1 - bit]
        parts[len(parts) - 1 - bit] = f"1'b{value}"
        # An escaped name ends at white space, which strip() took off
        replaced = "{" + ",\n    ".join(part + " " if part.startswith("\\") else part for part in parts) + "}"
    statements[index] = statement[:match.start(1)] + replaced + statement[match.end(1):]
    label = pin if bit is None else f"{pin}[{bit}]"
    print(f"variant: {name}/{label} tied to {value}, was {old}")


# Connect one pin to the output of another register
def drive_pin(statements, instances, name, pin, source):
    index = find_instance(instances, name)
    source_net = instances[find_instance(instances, source)][2].get("Q")
    if source_net is None:
        sys.exit(f"{source} has no Q")
    statement = statements[index]
    if not re.search(r"\." + re.escape(pin) + r"\s*\(", statement):
        sys.exit(f"{name} has no pin {pin}")
    statements[index] = re.sub(r"\." + re.escape(pin) + r"\s*\([^()]*\)", lambda _: f".{pin}({source_net} )",
                               statement, count=1)
    print(f"variant: {name}/{pin} now driven by {source} ({source_net})")


# Take a chain's lockup latch out: its loads take its data input instead
def skip_lockup(statements, instances, chain, number):
    name = f"scan_lockup_{chain}_{number}"
    index = find_instance(instances, name)
    pins = instances[index][2]
    data, output = pins["D"], pins["Q"]
    count = 0
    for other, (cell, instance, other_pins) in instances.items():
        for pin, net in other_pins.items():
            if net == output and other != index:
                statements[other] = re.sub(r"\." + pin + r"\s*\(\s*" + re.escape(net) + r"\s*\)",
                                           lambda _: f".{pin}({data} )", statements[other])
                count += 1
    if count == 0:
        sys.exit(f"{name} drives nothing")
    print(f"variant: {name} bypassed, {count} loads now take {data}")
    return name


# Put an inverter in front of one register's data input
def invert_data(statements, instances, name):
    index = find_instance(instances, name)
    data = instances[index][2].get("D")
    if data is None:
        sys.exit(f"{name} has no D")
    inverted = f"variant_inverted_{index}"
    statements[index] = re.sub(r"\.D\s*\([^()]*\)", lambda _: f".D({inverted})", statements[index], count=1)
    statements[-2:-1] = [statements[-2], f"\n sg13g2_inv_1 variant_inverter_{index} (.A({data} ),\n    .Y({inverted}))"]
    print(f"variant: {name} takes its data {data} inverted")


# Copy a scan definition without one element
def drop_from_scandef(source, target, name):
    plain = name.replace("\\", "")
    kept = []
    dropped = 0
    with open(source) as stream:
        for line in stream:
            words = line.split()
            if words and words[0].replace("\\", "") == plain:
                dropped += 1
                continue
            kept.append(line)
    if dropped != 1:
        sys.exit(f"{name} is {dropped} times in {source}")
    with open(target, "w") as stream:
        stream.writelines(kept)
    print(f"variant: {target} is {source} without {name}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one planted fault.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--scandef", help="scan definition to copy without a skipped element")
    parser.add_argument("--scandef-out")
    commands = parser.add_subparsers(dest="command", required=True)
    skip = commands.add_parser("skip-scan-flop", help="shorten a chain by one flop")
    skip.add_argument("--chain", type=int, required=True)
    skip.add_argument("--depth", type=int, default=100, help="flops between the skipped one and the output")
    delay = commands.add_parser("delay-clocks", help="put buffers before every other clock pin")
    delay.add_argument("--buffers", type=int, default=6)
    tie = commands.add_parser("tie-input", help="tie an input port's loads to a constant")
    tie.add_argument("--port", required=True)
    tie.add_argument("--value", choices=("0", "1"), required=True)
    change = commands.add_parser("change-cell", help="give one instance another cell with the same pins")
    change.add_argument("--instance", required=True)
    change.add_argument("--cell", required=True)
    swap = commands.add_parser("swap-data", help="swap the data inputs of two flops")
    swap.add_argument("--first", required=True)
    swap.add_argument("--second", required=True)
    tie_one = commands.add_parser("tie-pin", help="tie one pin or bus bit of an instance to a constant")
    tie_one.add_argument("--instance", required=True)
    tie_one.add_argument("--pin", required=True)
    tie_one.add_argument("--bit", type=int)
    tie_one.add_argument("--value", choices=("0", "1"), required=True)
    drive = commands.add_parser("drive-pin", help="drive one pin from another register's output")
    drive.add_argument("--instance", required=True)
    drive.add_argument("--pin", required=True)
    drive.add_argument("--source", required=True)
    lockup = commands.add_parser("skip-lockup", help="take a lockup latch out of its chain")
    lockup.add_argument("--chain", type=int, required=True)
    lockup.add_argument("--number", type=int, default=0)
    invert = commands.add_parser("invert-data", help="invert one register's data input")
    invert.add_argument("--instance", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        statements, instances = parse_statements(source.read())
    skipped = None
    if args.command == "skip-scan-flop":
        skipped = skip_scan_flop(statements, instances, args.chain, args.depth)
    elif args.command == "skip-lockup":
        skipped = skip_lockup(statements, instances, args.chain, args.number)
    elif args.command == "tie-pin":
        tie_pin(statements, instances, args.instance, args.pin, args.bit, args.value)
    elif args.command == "drive-pin":
        drive_pin(statements, instances, args.instance, args.pin, args.source)
    elif args.command == "invert-data":
        invert_data(statements, instances, args.instance)
    elif args.command == "delay-clocks":
        delay_clocks(statements, instances, args.buffers)
    elif args.command == "change-cell":
        change_cell(statements, instances, args.instance, args.cell)
    elif args.command == "swap-data":
        swap_data(statements, instances, args.first, args.second)
    else:
        tie_input(statements, instances, args.port, args.value)
    with open(args.output, "w") as target:
        target.write(";".join(statements))
    if args.scandef_out:
        if not (args.scandef and skipped):
            sys.exit("--scandef-out needs --scandef and a command that skips an element")
        drop_from_scandef(args.scandef, args.scandef_out, skipped)


if __name__ == "__main__":
    main()
