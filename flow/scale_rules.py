#!/usr/bin/env python3
"""Extraction rules scaled for a wire corner."""

import argparse
import sys


def scale_rules(lines, resistance, capacitance):
    """Scale the coupling, fringe and resistance columns of every table row."""
    scaled = []
    in_table = False
    rows = 0
    for line in lines:
        fields = line.split()
        if fields[:1] == ["DIST"]:
            in_table = True
        elif fields[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table:
            if len(fields) != 4:
                raise ValueError(f"unexpected table row: {line.strip()}")
            coupling, fringe, ohms = (float(field) for field in fields[1:])
            line = f"{fields[0]} {coupling * capacitance:g} {fringe * capacitance:g} {ohms * resistance:g}\n"
            rows += 1
        scaled.append(line)
    if in_table or rows == 0:
        raise ValueError("no complete table of rules found")
    return scaled, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rules")
    parser.add_argument("output")
    parser.add_argument("--resistance", type=float, required=True)
    parser.add_argument("--capacitance", type=float, required=True)
    args = parser.parse_args()
    with open(args.rules) as source:
        lines = source.readlines()
    try:
        scaled, rows = scale_rules(lines, args.resistance, args.capacitance)
    except ValueError as error:
        sys.exit(f"scale_rules: {error}")
    with open(args.output, "w") as target:
        target.writelines(scaled)
    print(f"scale_rules: {rows} rows, resistance x{args.resistance}, capacitance x{args.capacitance}")


if __name__ == "__main__":
    main()
