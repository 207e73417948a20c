#!/usr/bin/env python3
"""Scan chain summary and check"""

import argparse
import re
import sys

CHAIN = re.compile(r"^\s*-\s+(\S+)\s*$")
START = re.compile(r"^\s*\+\s+START\s+PIN\s+(\S+)")
STOP = re.compile(r"^\s*\+\s+STOP\s+PIN\s+(\S+)")
ELEMENT = re.compile(r"^\s*(\S+)\s+\(\s*IN\s+(\S+)\s*\)\s+\(\s*OUT\s+(\S+)\s*\)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s+\(")
SCAN_CELL = re.compile(r"^sg13g2_sdf")
LOCKUP_CELL = re.compile(r"^sg13g2_dll")


def read_chains(path):
    chains = []
    with open(path) as scandef:
        for line in scandef:
            match = CHAIN.match(line)
            if match:
                chains.append({"name": match.group(1), "start": None, "stop": None, "elements": []})
                continue
            if not chains:
                continue
            for pattern, key in ((START, "start"), (STOP, "stop")):
                match = pattern.match(line)
                if match:
                    chains[-1][key] = match.group(1).rstrip(";")
            match = ELEMENT.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                chains[-1]["elements"].append((name, match.group(2), match.group(3)))
    return chains


def read_cells(path, wanted):
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                if name in wanted:
                    cells[name] = match.group(1)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scandef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    chains = read_chains(args.scandef)
    wanted = {name for chain in chains for name, _, _ in chain["elements"]}
    cells = read_cells(args.netlist, wanted)
    faults = []
    if len(chains) != args.chains:
        faults.append(f"{len(chains)} chains, {args.chains} expected")

    # Check each chain's ports, elements and their cells
    seen = {}
    rows = []
    for index, chain in enumerate(chains):
        if chain["start"] != f"scan_in[{index}]" or chain["stop"] != f"scan_out[{index}]":
            faults.append(f"{chain['name']} runs from {chain['start']} to {chain['stop']}")
        flops = 0
        lockups = []
        for name, pin_in, pin_out in chain["elements"]:
            if name in seen:
                faults.append(f"{name} is in {seen[name]} and {chain['name']}")
            seen[name] = chain["name"]
            cell = cells.get(name)
            if cell is None:
                faults.append(f"{name} of {chain['name']} is not in the netlist")
            elif SCAN_CELL.match(cell) and (pin_in, pin_out) == ("SCD", "Q"):
                flops += 1
            elif LOCKUP_CELL.match(cell) and (pin_in, pin_out) == ("D", "Q"):
                lockups.append(f"{name} after flop {flops}")
            else:
                faults.append(f"{name} of {chain['name']} is a {cell} entered by {pin_in} and left by {pin_out}")
        rows.append((chain["name"], chain["start"], chain["stop"], flops, lockups))

    lengths = [row[3] for row in rows]
    with open(args.summary, "w") as summary:
        summary.write(f"Scan chains of {args.netlist}, from {args.scandef}\n\n")
        summary.write(f"{'chain':<10} {'scan in':<13} {'scan out':<14} {'flops':>6}  lockup latches\n")
        for name, start, stop, flops, lockups in rows:
            summary.write(f"{name:<10} {start or '-':<13} {stop or '-':<14} {flops:>6}  {', '.join(lockups) or '-'}\n")
        if lengths:
            spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
            summary.write(f"\n{len(rows)} chains, {sum(lengths)} flops, {sum(len(row[4]) for row in rows)} lockup "
                          f"latches, lengths {min(lengths)} to {max(lengths)} ({spread:.2f}%)\n")
    for fault in faults[:10]:
        print(f"chains: {fault}")
    print(f"chains: {args.summary} {'PASS' if not faults else 'FAIL'}: {len(rows)} chains, {sum(lengths)} flops, "
          f"{sum(len(row[4]) for row in rows)} lockup latches, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
