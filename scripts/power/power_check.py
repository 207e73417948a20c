#!/usr/bin/env python3
"""Idle, decode and BIST power on the layout."""

import argparse
import json
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def fail(message):
    print(f"power_check: FAIL {message}")
    sys.exit(1)


# Read one window's power in mW and its annotation
def read_window(folder):
    try:
        with open(f"{folder}/power.json") as stream:
            report = json.load(stream)
        with open(f"{folder}/power.log") as stream:
            log = stream.read()
    except (OSError, ValueError) as error:
        fail(f"unreadable power report in {folder}: {error}")
    power = {}
    for group in GROUPS:
        try:
            power[group] = 1000.0 * float(report[group]["total"])
        except (KeyError, TypeError, ValueError):
            fail(f"{folder}/power.json has no total for {group}")
    power["Cells"] = power["Total"] - power["Macro"] - power["Pad"]
    match = re.search(r"register outputs annotated (\d+) of (\d+)", log)
    if not match or int(match.group(2)) == 0:
        fail(f"{folder}/power.log gives no register annotation")
    annotated = int(match.group(1))
    registers = int(match.group(2))
    return power, annotated, registers


def heavier(busy, bist):
    return "busy" if busy["Total"] >= bist["Total"] else "bist"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--busy", required=True, help="folder of the decode window")
    parser.add_argument("--idle", required=True, help="folder of the idle window")
    parser.add_argument("--bist", required=True, help="folder of the BIST window")
    parser.add_argument("--idle-limit-pct", type=float, default=15.0)
    parser.add_argument("--idle-target-pct", type=float, help="release target for the idle share, below the limit")
    parser.add_argument("--busy-cell-limit-mw", type=float, help="decode standard-cell power of the previous release")
    parser.add_argument("--pending", help="list of open items; a missed target named there is reported, not failed")
    parser.add_argument("--min-annotated-pct", type=float, default=90.0)
    parser.add_argument("--heavier", action="store_true", help="print the heavier of decode and BIST and stop")
    args = parser.parse_args()

    # Read the three windows
    windows = {name: read_window(getattr(args, name)) for name in ("busy", "idle", "bist")}

    if args.heavier:
        for name, (_, annotated, registers) in windows.items():
            if 100.0 * annotated / registers < args.min_annotated_pct:
                fail(f"{name} has {annotated} of {registers} register outputs annotated")
        print(heavier(windows["busy"][0], windows["bist"][0]))
        return

    # Print each window's power
    print(f"{'window':8} {'total mW':>10} {'macros mW':>10} {'cells mW':>10} {'sequential':>11} "
          f"{'clock':>8} {'annotated':>16}")
    annotation_ok = True
    for name, (power, annotated, registers) in windows.items():
        share = 100.0 * annotated / registers
        annotation_ok &= share >= args.min_annotated_pct
        print(f"{name:8} {power['Total']:10.3f} {power['Macro']:10.3f} {power['Cells']:10.3f} "
              f"{power['Sequential']:11.3f} {power['Clock']:8.3f} {annotated:7d} ({share:6.2f}%)")
        print(f"FIGURE {name}_power_mw {power['Total']:.3f}")
        print(f"FIGURE {name}_cell_power_mw {power['Cells']:.3f}")
        print(f"FIGURE {name}_register_outputs_annotated_pct {share:.2f}")

    # Compare idle with decode
    busy = windows["busy"][0]
    idle = windows["idle"][0]
    bist = windows["bist"][0]
    if busy["Cells"] <= 0:
        fail("decode standard-cell power is not positive")
    idle_pct = 100.0 * idle["Cells"] / busy["Cells"]
    print(f"FIGURE idle_cell_power_pct {idle_pct:.2f}")

    # The grid carries the macros' current too, so total power decides the heavier load
    load = heavier(busy, bist)
    cells_load = "busy" if busy["Cells"] >= bist["Cells"] else "bist"
    label = {"busy": "decode", "bist": "BIST"}
    print(f"power_check: heavier load by total power: {label[load]} "
          f"(decode {busy['Total']:.3f} mW, BIST {bist['Total']:.3f} mW)")
    print(f"power_check: heavier load by standard cells: {label[cells_load]} "
          f"(decode {busy['Cells']:.3f} mW, BIST {bist['Cells']:.3f} mW)")
    print(f"FIGURE heavier_load {label[load]}")

    # Read the open items
    pending = set()
    if args.pending:
        try:
            with open(args.pending) as stream:
                pending = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
        except OSError as error:
            fail(f"unreadable pending list {args.pending}: {error}")

    # Judge the targets
    misses = []
    if not annotation_ok:
        misses.append(f"a window has fewer than {args.min_annotated_pct:.0f}% of register outputs annotated")
    if idle_pct > args.idle_limit_pct:
        misses.append(f"idle standard-cell power is {idle_pct:.1f}% of decode, over {args.idle_limit_pct:.0f}%")
    if args.idle_target_pct is not None:
        verdict = "met" if idle_pct <= args.idle_target_pct else "missed"
        print(f"power_check: idle target {args.idle_target_pct:.1f}% of decode {verdict} at {idle_pct:.2f}%")
        if verdict == "missed":
            if "idle_power_target" in pending:
                print("power_check: the idle target is listed as idle_power_target in the pending list")
            else:
                misses.append(f"idle standard-cell power is {idle_pct:.2f}% of decode, over the target of "
                              f"{args.idle_target_pct:.1f}%, and not listed as idle_power_target")
    if args.busy_cell_limit_mw is not None:
        verdict = "met" if busy["Cells"] <= args.busy_cell_limit_mw else "missed"
        print(f"power_check: decode standard-cell power {busy['Cells']:.3f} mW against "
              f"{args.busy_cell_limit_mw:.3f} mW {verdict}")
        if verdict == "missed":
            if "decode_power_limit" in pending:
                print("power_check: the decode limit is listed as decode_power_limit in the pending list")
            else:
                misses.append(f"decode standard-cell power is {busy['Cells']:.3f} mW, over "
                              f"{args.busy_cell_limit_mw:.3f} mW, and not listed as decode_power_limit")
    for miss in misses:
        print(f"power_check: {miss}")
    print("POWER FAIL" if misses else "POWER PASS")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
