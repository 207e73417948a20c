#!/usr/bin/env python3
"""Power of a window by unit, clock, tree level and gate."""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"idle_breakdown: FAIL {message}")
    sys.exit(1)


# Read power by instance: name, cell, sequential, internal, switching, leakage, total, clock pin,
# clock density, clock net, output net
def read_power(path):
    power = {}
    with open(path) as stream:
        for line in stream:
            fields = line.replace("\\", "").rstrip("\n").split("\t")
            if len(fields) != 11:
                fail(f"{path}: unparsed line {line.strip()[:80]}")
            power[fields[0]] = (fields[1], fields[2] == "1", float(fields[6]), fields[8])
    if not power:
        fail(f"{path} holds no instance")
    return power


# Read the clock walk: name, clock, kind, depth, gate above, driver
def read_walk(path):
    walk = {}
    children = collections.defaultdict(list)
    with open(path) as stream:
        for line in stream:
            fields = line.replace("\\", "").rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unparsed line {line.strip()[:80]}")
            name, clock, kind, depth, gate, driver = fields
            walk[name] = (clock, kind, int(depth), gate, driver)
            children[driver].append(name)
    if not walk:
        fail(f"{path} holds no clock cell")
    return walk, children


def unit_of(name):
    if re.match(r"u_(pay|lst|log|deg|col|tup)\d|u_rip\.", name):
        return "macro wrappers"
    parts = name.split(".")
    if parts[0] == "u_fec_core":
        return "u_fec_core." + parts[1] if len(parts) > 2 else "u_fec_core (sequencer)"
    if parts[0].startswith("scan_lockup"):
        return "scan lockup latches"
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="power by instance")
    parser.add_argument("--walk", required=True, help="clock walk")
    parser.add_argument("--label", default="window")
    args = parser.parse_args()

    power = read_power(args.power)
    walk, children = read_walk(args.walk)
    total = sum(entry[2] for entry in power.values())
    print(f"{args.label}: {total * 1e3:.3f} mW over {len(power)} instances")

    # Mark the free buffers that lead to a gate as the trunk
    sys.setrecursionlimit(100000)
    trunk = {}

    def leads_to_gate(name):
        if name not in trunk:
            trunk[name] = any(walk[child][1] == "gate" or (walk[child][1] == "buffer" and leads_to_gate(child))
                              for child in children.get(name, []))
        return trunk[name]

    # Sum the clock buffers by clock, position and depth
    levels = collections.defaultdict(lambda: [0, 0.0])
    positions = collections.defaultdict(float)
    for name, (clock, kind, depth, gate, _) in walk.items():
        if kind != "buffer" or name not in power:
            continue
        if gate != "free":
            position = "below a gate"
        elif leads_to_gate(name):
            position = "trunk above the gates"
        else:
            position = "free branch"
        levels[(clock, position, depth)][0] += 1
        levels[(clock, position, depth)][1] += power[name][2]
        positions[(clock, position)] += power[name][2]

    print("\nclock buffers by clock and position")
    print(f"{'clock':10} {'position':24} {'mW':>8}")
    for (clock, position), watts in sorted(positions.items()):
        print(f"{clock:10} {position:24} {watts * 1e3:8.3f}")

    print("\nclock buffers by depth")
    print(f"{'clock':10} {'position':24} {'depth':>5} {'cells':>6} {'mW':>8}")
    for (clock, position, depth), (count, watts) in sorted(levels.items()):
        if watts * 1e3 >= 0.001:
            print(f"{clock:10} {position:24} {depth:5d} {count:6d} {watts * 1e3:8.3f}")

    # Sum registers, latches and gates by unit, clock and gate, clocked or stopped in the window
    registers = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, (cell, sequential, watts, density) in power.items():
        if not sequential or cell.startswith("RM_"):
            continue
        clock, _, _, gate, _ = walk.get(name, ("unclocked", "", 0, "free", ""))
        try:
            clocked = float(density) > 0.0
        except ValueError:
            clocked = False
        entry = registers[(unit_of(name), clock, "free" if gate == "free" else "gated")]
        if clocked:
            entry[0] += 1
            entry[1] += watts
        else:
            entry[2] += 1
            entry[3] += watts

    print("\nregisters, latches and gates")
    print(f"{'unit':32} {'clock':10} {'clock is':8} {'clocked':>8} {'mW':>8} {'stopped':>8} {'mW':>8}")
    for (unit, clock, gate), entry in sorted(registers.items(), key=lambda item: (-item[1][1], item[0])):
        print(f"{unit:32} {clock:10} {gate:8} {entry[0]:8d} {entry[1] * 1e3:8.3f} {entry[2]:8d} {entry[3] * 1e3:8.3f}")

    # Sum the rest
    logic = sum(watts for name, (cell, sequential, watts, _) in power.items()
                if not sequential and not cell.startswith("RM_") and not (name in walk and walk[name][1] == "buffer"))
    macros = sum(watts for cell, _, watts, _ in power.values() if cell.startswith("RM_"))
    print(f"\nlogic and repair buffers: {logic * 1e3:.3f} mW")
    print(f"macros: {macros * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
