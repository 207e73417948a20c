#!/usr/bin/env python3
"""Global-route overflow from the router's congestion report, as a routed-check figure.

The report has an entry for each gcell whose wires exceed the derated capacity in one
direction, with that capacity, the usage and the overflow in tracks. An empty report is no overflow; a missing one, or a
record that does not parse, is a failure to measure.
"""

import argparse
import re
import sys

RECORD = re.compile(r"violation type: (Horizontal|Vertical) congestion\n"
                    r"\tsrcs:[^\n]*\n"
                    r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
                    r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer [^\n]*\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the global router's congestion report")
    parser.add_argument("--shown", type=int, default=5, help="worst edges to list")
    args = parser.parse_args()
    try:
        with open(args.report) as stream:
            text = stream.read()
    except OSError as error:
        print(f"routed: overflow report unreadable: {error}")
        print("routed: global_route_overflow none")
        sys.exit(1)
    records = RECORD.findall(text)
    if len(records) != text.count("violation type:"):
        print(f"routed: overflow report has {text.count('violation type:')} records, {len(records)} parsed")
        print("routed: global_route_overflow none")
        sys.exit(1)
    total = sum(int(record[3]) for record in records)
    short = sum(1 for record in records if int(record[2]) > int(record[1]))
    print(f"routed: {len(records)} entries of the report, {total} tracks over the derated capacity "
          f"({sum(int(r[3]) for r in records if r[0] == 'Horizontal')} horizontal, "
          f"{sum(int(r[3]) for r in records if r[0] == 'Vertical')} vertical)")
    for direction, capacity, usage, overflow, x0, y0, x1, y1 in \
            sorted(records, key=lambda r: -int(r[3]))[:args.shown]:
        print(f"routed: overflow {direction.lower()} at ({x0}, {y0}) - ({x1}, {y1}) um: "
              f"capacity {capacity}, usage {usage}")
    print(f"routed: global_route_overflow {total}")


if __name__ == "__main__":
    main()
