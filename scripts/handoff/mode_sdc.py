#!/usr/bin/env python3
"""One-file copy of a mode's constraints"""

import argparse
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
DRIVING_CELL = re.compile(r"^\s*set_driving_cell\b")


# Inline the project's own files and keep the sign-off helper as a source line, since it
# defines procedures rather than constraints
def inline(path, lines, drop_drivers, dropped):
    with open(path) as text:
        for line in text:
            match = SOURCE.match(line)
            if match and match.group(1).startswith("constraints/"):
                lines.append(f"# {match.group(1)}\n")
                inline(match.group(1), lines, drop_drivers, dropped)
            elif drop_drivers and DRIVING_CELL.match(line):
                dropped.append(line.strip())
            else:
                lines.append(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--no-driving-cell", action="store_true")
    args = parser.parse_args()

    lines = []
    dropped = []
    inline(args.sdc, lines, args.no_driving_cell, dropped)
    if args.no_driving_cell and not dropped:
        sys.exit(f"mode_sdc: {args.sdc} has no set_driving_cell line to drop")
    with open(args.output, "w") as output:
        output.writelines(lines)
    print(f"mode_sdc: {args.output} from {args.sdc}, {len(dropped)} set_driving_cell lines dropped")


if __name__ == "__main__":
    main()
