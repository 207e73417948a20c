#!/usr/bin/env python3
"""Check that a written mode file stands alone"""

import argparse
import re
import sys

HELPERS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "clock_tree_built")
FIGURE = re.compile(r"^handoff: sdc (setup|hold) (slow|fast) (-?[0-9.]+)$")
WARNINGS = re.compile(r"^handoff: sdc warnings (\d+)$")
TOLERANCE_NS = 0.0005


def figures(log):
    found = {}
    warnings = None
    with open(log) as text:
        for line in text:
            match = FIGURE.match(line.strip())
            if match:
                found[(match.group(1), match.group(2))] = float(match.group(3))
            match = WARNINGS.match(line.strip())
            if match:
                warnings = int(match.group(1))
    return found, warnings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--written", required=True, help="log of the session that wrote the file")
    parser.add_argument("--readback", required=True, help="log of the session that read it alone")
    args = parser.parse_args()

    faults = []
    with open(args.sdc) as text:
        for number, line in enumerate(text, 1):
            if re.match(r"\s*source\b", line):
                faults.append(f"line {number} sources a file: {line.strip()}")
            for helper in HELPERS:
                if re.search(rf"\b{helper}\b", line):
                    faults.append(f"line {number} calls {helper}")
            if "[expr" in line:
                faults.append(f"line {number} computes a value: {line.strip()}")

    written, _ = figures(args.written)
    readback, warnings = figures(args.readback)
    if warnings is None:
        faults.append("the read-back log has no warning count")
    elif warnings:
        faults.append(f"reading the file alone gave {warnings} warnings")
    if len(written) != 4 or len(readback) != 4:
        faults.append(f"slacks missing: {len(written)} written, {len(readback)} read back, 4 each expected")
    for key in sorted(written):
        if key in readback and abs(written[key] - readback[key]) > TOLERANCE_NS:
            faults.append(f"{key[0]} at the {key[1]} corner {readback[key]:.4f} ns alone, "
                          f"{written[key]:.4f} ns with the mode's own files")

    for fault in faults[:10]:
        print(f"check_sdc: {args.sdc}: {fault}")
    summary = ", ".join(f"{kind} {corner} {value:.3f}" for (kind, corner), value in sorted(readback.items()))
    print(f"check_sdc: {args.sdc} {'PASS' if not faults else 'FAIL'} ({summary})")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
