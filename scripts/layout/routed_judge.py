#!/usr/bin/env python3
"""Routed-design checks against signoff/pending."""

import argparse
import re
import sys

FIGURE = re.compile(r"routed: ([a-z_]+) (-?[0-9.]+|none)$")
WARNING = re.compile(r"^\s*(\[WARNING [A-Z]+-[0-9]+\]|Warning:)", re.IGNORECASE)
CORNERS = ("slow", "fast")
LAYOUT_KEYS = ("illegal_macros", "unconnected_supplies", "unrouted_nets")
OVERFLOW_KEYS = ("global_route_overflow",)
DETAILS = (("routed: macro ", "illegal_macros"), ("routed: supply ", "unconnected_supplies"),
           ("routed: row ", "unconnected_supplies"), ("routed: net ", "unrouted_nets"),
           ("routed: overflow ", "global_route_overflow"))
SHOWN = 5


def mode_keys(mode):
    keys = [f"unmatched_constraints_{mode}", f"unconstrained_endpoints_{mode}"]
    for corner in CORNERS:
        keys += [f"setup_slack_{mode}_{corner}", f"hold_slack_{mode}_{corner}"]
    return keys


# Read the figures of one log, the warnings printed while its constraints were read, and
# the lines that name what failed
def read_log(path, details):
    figures = {}
    mode = None
    warnings = []
    reading = False
    endpoints = False
    try:
        with open(path, errors="replace") as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        return None, {}, str(error)
    for line in lines:
        if line.startswith("routed: mode "):
            mode = line.split()[2]
        if line.startswith("routed: reading "):
            reading = True
        elif line.startswith("routed: unmatched_constraints_"):
            reading = False
        elif reading and WARNING.match(line):
            warnings.append(line.strip())
        if endpoints and line.startswith("  "):
            details.setdefault(f"unconstrained_endpoints_{mode}", []).append(line.strip())
        endpoints = "unconstrained endpoint" in line or (endpoints and line.startswith("  "))
        for prefix, key in DETAILS:
            if line.startswith(prefix):
                details.setdefault(key, []).append(line[len("routed: "):])
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    if mode:
        key = f"unmatched_constraints_{mode}"
        details[key] = warnings
        if key in figures and figures[key] != "none" and len(warnings) > float(figures[key]):
            figures[key] = str(len(warnings))
    return mode, figures, None


def pending_keys(path):
    try:
        with open(path) as stream:
            return {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
    except OSError:
        return set()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", required=True, help="list of known misses")
    parser.add_argument("--modes", nargs="*", default=[], help="modes that must have a timing log")
    parser.add_argument("--timing", nargs="*", default=[], help="logs of the timing script")
    parser.add_argument("--layout", help="log of the layout script")
    parser.add_argument("--overflow", help="log of the global-route overflow script")
    args = parser.parse_args()

    # Gather the expected figures
    expected = []
    found = {}
    faults = []
    seen_modes = set()
    details = {}
    for path in args.timing:
        mode, figures, error = read_log(path, details)
        if error or not mode:
            faults.append(f"{path}: {error or 'names no mode'}")
            continue
        seen_modes.add(mode)
        expected += mode_keys(mode)
        found.update(figures)
    for mode in args.modes:
        if mode not in seen_modes:
            faults.append(f"no timing log for mode {mode}")
    if args.layout:
        _, figures, error = read_log(args.layout, details)
        if error:
            faults.append(f"{args.layout}: {error}")
        expected += LAYOUT_KEYS
        found.update(figures)
    if args.overflow:
        _, figures, error = read_log(args.overflow, details)
        if error:
            faults.append(f"{args.overflow}: {error}")
        expected += OVERFLOW_KEYS
        found.update(figures)
    if not expected and not faults:
        faults.append("no log given")

    # Judge each figure: slack below zero, or any count above zero, is a miss
    listed = pending_keys(args.pending)
    failures = list(faults)
    misses = []
    for key in expected:
        name = f"routed_{key}"
        value = found.get(key)
        if value is None or value == "none":
            print(f"{name} {value or 'missing'} FAIL, not measured")
            failures.append(name)
            continue
        number = float(value)
        bad = number < 0 if "_slack_" in key else number > 0
        unit = " ns" if "_slack_" in key else ""
        if not bad:
            print(f"{name} {value}{unit} ok")
            if name in listed:
                print(f"{name} passes but is listed in {args.pending}: remove the row")
        elif name in listed:
            print(f"{name} {value}{unit} miss, listed in {args.pending}")
            misses.append(name)
        else:
            print(f"{name} {value}{unit} FAIL")
            failures.append(name)
        if bad:
            for line in details.get(key, [])[:SHOWN]:
                print(f"  {line}")

    for fault in faults:
        print(f"routed checks: {fault}")
    print(f"routed checks: {len(expected)} figures, {len(misses)} listed misses, {len(failures)} failures")
    print("ROUTED CHECKS FAIL" if failures else "ROUTED CHECKS PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
