#!/usr/bin/env python3
"""Port slacks of the timing models against flat timing"""

import argparse
import sys

SIDES = ("setup", "hold")


# Per port and side: the slack as timed, as a model can hold it (ignored latency counted
# in, reconvergence credit taken out) and that credit; setup first, then hold
FIELDS = 3


def read_slacks(path, tag):
    found = {}
    with open(path) as log:
        for line in log:
            fields = line.split()
            if fields[:3] == ["handoff:", tag, "port"]:
                if len(fields) != 4 + 2 * FIELDS:
                    sys.exit(f"compare_ports: unparsed line in {path}: {line.strip()}")
                found[fields[3]] = fields[4:]
    if not found:
        sys.exit(f"compare_ports: no port slacks in {path}")
    return found


def value(text):
    return None if text == "none" else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=4, action="append", required=True,
                        metavar=("MODE", "CORNER", "FLAT_LOG", "BLACKBOX_LOG"))
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    summary = []
    misses = 0
    for mode, corner, flat_log, blackbox_log in args.run:
        flat = read_slacks(flat_log, "flat")
        blackbox = read_slacks(blackbox_log, "blackbox")
        rows = []
        faults = []
        for port in sorted(set(flat) | set(blackbox)):
            if port not in flat or port not in blackbox:
                faults.append(f"{port} is timed in only one of the runs")
                continue
            for index, side in enumerate(SIDES):
                first = FIELDS * index
                timed = value(flat[port][first])
                expected = value(flat[port][first + 1])
                credit = value(flat[port][first + 2])
                model = value(blackbox[port][first])
                if (expected is None) != (model is None):
                    faults.append(f"{port} {side}: flat {flat[port][first]}, model {blackbox[port][first]}")
                    continue
                if expected is None:
                    continue
                difference = model - expected
                rows.append((abs(difference), port, side, timed, credit, expected, model, difference))
                if abs(difference) > args.tolerance:
                    faults.append(f"{port} {side}: flat {expected:.3f} ns, model {model:.3f} ns, "
                                  f"{difference:+.3f} ns")
        rows.sort(reverse=True)
        latency_rows = [row for row in rows if abs(row[5] + row[4] - row[3]) > 0.0005]
        credit_rows = [row for row in rows if row[4] > 0.0005]
        worst = rows[0] if rows else None
        mean = sum(row[0] for row in rows) / len(rows) if rows else 0.0
        misses += len(faults)
        summary.append((mode, corner, len(rows), mean, worst, len(faults), len(latency_rows), len(credit_rows),
                        max((row[4] for row in rows), default=0.0)))

        lines.append(f"{mode} at the {corner} corner: {len(rows)} port slacks, mean absolute difference {mean * 1000:.1f} ps, "
                     f"{len(faults)} beyond {args.tolerance * 1000:.0f} ps")
        lines.append(f"  {'port':<16} {'side':<6} {'flat':>9} {'credit':>7} {'counted':>9} {'model':>9} {'model-counted':>14}")
        shown = rows[:5] + [row for row in latency_rows if row not in rows[:5]]
        shown += sorted([row for row in credit_rows if row not in shown], key=lambda row: -row[4])[:3]
        for _, port, side, timed, credit, expected, model, difference in shown:
            lines.append(f"  {port:<16} {side:<6} {timed:>9.3f} {credit:>7.3f} {expected:>9.3f} {model:>9.3f} "
                         f"{difference:>+14.3f}")
        lines += [f"  miss: {fault}" for fault in faults]
        lines.append("")

    header = [f"Timing models read as a black box against flat timing of the routed block, slacks in ns.",
              f"'counted' is the flat slack as a model can hold it: with the capture latency that a",
              f"latency-free bound ignores counted in, as the model's check arcs hold it, and without",
              f"the reconvergence credit ('credit') that flat timing gives the clock path which a port",
              f"delay's reference pin shares with the path's register. 'mean' is the mean absolute",
              f"difference of model and counted slack, 'latency' the number of port slacks with such a",
              f"bound, 'credited' the number with a credit and 'max credit' the largest.",
              f"Tolerance {args.tolerance * 1000:.0f} ps.", "",
              f"{'mode':<8} {'corner':<6} {'slacks':>6} {'mean ps':>8} {'worst ps':>9}  {'worst port':<22} "
              f"{'latency':>7} {'credited':>8} {'max credit':>10} {'misses':>6}"]
    for mode, corner, count, mean, worst, faults, latency, credited, largest in summary:
        worst_text = f"{worst[7] * 1000:>+9.1f}  {worst[1] + ' ' + worst[2]:<22}" if worst else f"{'-':>9}  {'-':<22}"
        header.append(f"{mode:<8} {corner:<6} {count:>6} {mean * 1000:>8.1f} {worst_text} {latency:>7} "
                      f"{credited:>8} {largest:>10.3f} {faults:>6}")
    with open(args.report, "w") as report:
        report.write("\n".join(header + [""] + lines) + "\n")
    print("\n".join(f"compare_ports: {line}" for line in header[9:]))
    print(f"compare_ports: {args.report} {'PASS' if not misses else 'FAIL'}: {len(summary)} models, {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
