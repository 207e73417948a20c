#!/usr/bin/env python3
"""Faulty copies of the hand-off views for the checks' self-test"""

import argparse
import re
import sys


def lef_drop_pin(args):
    with open(args.input) as lef:
        text = lef.read()
    text, count = re.subn(rf"^  PIN {re.escape(args.name)}\n.*?^  END {re.escape(args.name)}\n", "", text,
                          flags=re.S | re.M)
    return text, f"pin {args.name} removed" if count else None


# Move every feed point along x, off its strap
def power_shift(args):
    with open(args.input) as config:
        text = config.read()
    shifted = re.sub(r'\["TopMetal1", ([0-9.]+),',
                     lambda match: f'["TopMetal1", {float(match.group(1)) + args.shift:.3f},', text)
    return shifted, f"feed points moved by {args.shift} um" if shifted != text else None


def scandef_rename(args):
    lines = open(args.input).read().splitlines(keepends=True)
    for index, line in enumerate(lines):
        if "( IN SCD )" in line:
            lines[index] = line.replace("$_DFF", "_renamed$_DFF", 1)
            return "".join(lines), f"line {index + 1} names a flop that is not in the netlist"
    return None, None


# Leave out the first nets of the file
def spef_drop(args):
    kept = []
    dropped = 0
    skipping = False
    with open(args.input) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                skipping = dropped < args.count
                dropped += skipping
            if not skipping:
                kept.append(line)
            if line.startswith("*END"):
                skipping = False
    return "".join(kept), f"{min(dropped, args.count)} nets left out"


# Add a delay to every delay table of one pin's arcs
def lib_late_arc(args):
    text = open(args.input).read()
    start = text.find(f'pin("{args.name}")')
    if start < 0:
        return None, None
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    block = text[start:end]

    def later(match):
        values = re.sub(r"-?[0-9.]+(?:e-?[0-9]+)?",
                        lambda number: f"{float(number.group(0)) + args.shift:g}", match.group(2))
        return match.group(1) + values

    block, count = re.subn(r"((?:cell_rise|cell_fall)\([^)]*\)\s*\{\s*values\()([^;]*)", later, block)
    return text[:start] + block + text[end:], f"{count} delay tables of {args.name} {args.shift:+g} ns" if count else None


def sdc_source(args):
    text = open(args.input).read()
    return text + "source constraints/io_ports.sdc\n", "a source line appended"


def sdc_hold(args):
    text = open(args.input).read()
    changed, count = re.subn(r"set_clock_uncertainty -hold [0-9.]+ core_clk", "set_clock_uncertainty -hold 0.250000 core_clk", text)
    return changed, "core_clk hold uncertainty 0.25 ns" if count else None


def gds_clear(args):
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.input)
    cell = layout.cell(args.name)
    if cell is None:
        return None, None
    cell.clear()
    layout.write(args.output)
    return "", f"cell {args.name} emptied"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("lef-drop-pin", "power-shift", "scandef-rename", "spef-drop",
                                         "lib-late-arc", "sdc-source", "sdc-hold", "gds-clear"))
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--name", default="")
    parser.add_argument("--shift", type=float, default=1.0)
    parser.add_argument("--count", type=int, default=100)
    args = parser.parse_args()

    make = {"lef-drop-pin": lef_drop_pin, "power-shift": power_shift, "scandef-rename": scandef_rename,
            "spef-drop": spef_drop, "lib-late-arc": lib_late_arc, "sdc-source": sdc_source,
            "sdc-hold": sdc_hold, "gds-clear": gds_clear}[args.kind]
    text, change = make(args)
    if change is None:
        sys.exit(f"bad_copy: {args.kind} found nothing to change in {args.input}")
    if args.kind != "gds-clear":
        with open(args.output, "w") as output:
            output.write(text)
    print(f"bad_copy: {args.output}, {change}")


if __name__ == "__main__":
    main()
