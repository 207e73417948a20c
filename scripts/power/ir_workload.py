#!/usr/bin/env python3
"""Sign-off workload against the heavier load."""

import argparse
import json
import re
import sys
import tomllib

from power_check import read_window


def fail(message):
    print(f"ir_workload: FAIL {message}")
    print("IR WORKLOAD FAIL")
    sys.exit(1)


def load_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")


# Read [power] from the configuration and the files it includes
def power_settings(config):
    settings = load_toml(config)
    power = dict(settings.get("power", {}))
    includes = settings.get("include", [])
    for path in [includes] if isinstance(includes, str) else includes:
        for key, value in load_toml(path).get("power", {}).items():
            power.setdefault(key, value)
    return settings, power


# Name the run as the sign-off does when no workload is given: the one named *workload*, else the first
def default_workload(settings):
    try:
        with open(settings.get("design", "design.json")) as stream:
            plusargs = json.load(stream)["bench"]["plusargs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no workload named and no bench runs to choose from: {error}")
    named = [run for run in plusargs if "workload" in run]
    return (named or plusargs)[0]


def figures_of(log):
    figures = {}
    try:
        with open(log) as stream:
            for line in stream:
                match = re.match(r"FIGURE (\w+) (-?\d+)$", line.strip())
                if match:
                    figures.setdefault(match.group(1), int(match.group(2)))
    except OSError as error:
        fail(str(error))
    return figures


# Tell whether a bound of the configuration, a figure's name or a time, is the window's own
def same_bound(value, figure, figures):
    if isinstance(value, str) and not re.fullmatch(r"-?[0-9.]+", value):
        return value == figure
    return figure in figures and float(value) == figures[figure]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--runs", required=True, help="folder of the whole bench runs, RUN.log each")
    parser.add_argument("--window", nargs=5, action="append", required=True,
                        metavar=("NAME", "FOLDER", "RUN", "FROM", "TO"),
                        help="a power window: its folder, bench run and the figures that bound it")
    parser.add_argument("--min-annotated-pct", type=float, default=90.0)
    args = parser.parse_args()
    if len(args.window) < 2:
        fail("fewer than two windows to compare")

    # Read each window's total power
    windows = {}
    for name, folder, run, start, end in args.window:
        power, annotated, registers = read_window(folder)
        share = 100.0 * annotated / registers
        if share < args.min_annotated_pct:
            fail(f"window {name} has {share:.2f}% of register outputs annotated, under {args.min_annotated_pct:g}%")
        windows[name] = {"total": power["Total"], "run": run, "from": start, "to": end}
        print(f"ir_workload: window {name} (test={run}, {start} to {end}) {power['Total']:.3f} mW")
        print(f"FIGURE {name}_power_mw {power['Total']:.3f}")
    heavier = max(windows, key=lambda name: windows[name]["total"])
    print(f"ir_workload: heavier load is window {heavier}")

    # Find the window that the sign-off's workload names
    settings, power = power_settings(args.config)
    workload = power.get("workload") or default_workload(settings)
    start = power.get("from_ns")
    end = power.get("to_ns")
    print(f"ir_workload: sign-off workload {workload!r} from {start} to {end}")
    if start is None or end is None:
        fail("the sign-off workload has no window, so it is the whole run, which no power window measures")
    tests = [token.lstrip("+") for token in workload.split() if token.lstrip("+").startswith("test=")]
    if len(tests) != 1:
        fail(f"the workload {workload!r} names {len(tests)} bench runs, not one")
    named = None
    for name, window in windows.items():
        figures = figures_of(f"{args.runs}/{window['run']}.log")
        if (tests[0] == f"test={window['run']}" and same_bound(start, window["from"], figures)
                and same_bound(end, window["to"], figures)):
            named = name
    if named is None:
        fail(f"the sign-off workload is none of the windows {', '.join(windows)}")
    print(f"ir_workload: the sign-off workload is window {named}")
    print(f"FIGURE ir_workload_window {named}")

    # The drop scales with current, so the sign-off must judge it at the heavier load
    if windows[named]["total"] < windows[heavier]["total"]:
        fail(f"the sign-off workload is window {named} at {windows[named]['total']:.3f} mW, "
             f"lighter than window {heavier} at {windows[heavier]['total']:.3f} mW")
    print("IR WORKLOAD PASS")


if __name__ == "__main__":
    main()
