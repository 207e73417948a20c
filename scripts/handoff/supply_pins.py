#!/usr/bin/env python3
"""Supply pins of the abstract at the feed points"""

import argparse
import re
import sys
import tomllib

PIN_LAYER = "TopMetal1"
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"supply_pins: the abstract has no pin {name}")
    return match


def layer_rects(block, wanted):
    rects = []
    layer = None
    for line in block.splitlines():
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and layer == wanted:
            rects.append(tuple(float(value) for value in match.groups()))
    return rects


# A square as wide as the strap, centred on the feed point along the strap
def pad_at(point, straps):
    x, y = point
    for x0, y0, x1, y1 in straps:
        if x0 <= x <= x1 and y0 <= y <= y1:
            half = min(x1 - x0, y1 - y0) / 2
            if x1 - x0 <= y1 - y0:
                return (x0, max(y0, y - half), x1, min(y1, y + half))
            return (max(x0, x - half), y0, min(x1, x + half), y1)
    return None


def subtract(rect, cut):
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = cut
    if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
        return [rect]
    pieces = [(x0, y0, x1, cy0), (x0, cy1, x1, y1),
              (x0, max(y0, cy0), cx0, min(y1, cy1)), (cx1, max(y0, cy0), x1, min(y1, cy1))]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def rect_line(rect, indent):
    return f"{indent}RECT  {' '.join(number(value) for value in rect)} ;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("output")
    parser.add_argument("--power-config", required=True, help="sign-off configuration with [power] sources")
    args = parser.parse_args()

    with open(args.power_config, "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {})
    if not sources:
        sys.exit(f"supply_pins: no [power] sources in {args.power_config}")
    with open(args.lef) as lef:
        text = lef.read()

    # Replace each supply pin's grid by squares on its straps at the feed points
    straps = []
    pads = []
    for net, points in sources.items():
        block = pin_block(text, net)
        net_straps = layer_rects(block.group(0), PIN_LAYER)
        straps += net_straps
        use = re.search(r"USE (\w+) ;", block.group(0)).group(1)
        lines = [f"  PIN {net}\n", "    DIRECTION INOUT ;\n", f"    USE {use} ;\n"]
        for layer, x, y in points:
            if layer != PIN_LAYER:
                sys.exit(f"supply_pins: feed point ({x}, {y}) of {net} is on {layer}, not {PIN_LAYER}")
            pad = pad_at((x, y), net_straps)
            if pad is None:
                sys.exit(f"supply_pins: feed point ({x}, {y}) of {net} lies on no {PIN_LAYER} strap of {net}")
            pads.append(pad)
            lines += ["    PORT\n", f"      LAYER {PIN_LAYER} ;\n", rect_line(pad, "        "), "    END\n"]
        lines.append(f"  END {net}\n")
        text = text[:block.start()] + "".join(lines) + text[block.end():]
        print(f"supply_pins: {net} {len(points)} feed points on {len(net_straps)} {PIN_LAYER} straps")

    # Block the straps' metal outside the pins in place of the whole layer
    obstruction = re.search(r"^  OBS\n.*?^  END\n", text, re.S | re.M)
    if not obstruction:
        sys.exit("supply_pins: the abstract has no obstructions")
    kept = []
    skipping = False
    for line in obstruction.group(0).splitlines(keepends=True):
        match = LAYER.match(line)
        if match:
            skipping = match.group(1) == PIN_LAYER
        if not skipping and line.strip() != "END":
            kept.append(line)
    blocked = straps
    for pad in pads:
        blocked = [piece for rect in blocked for piece in subtract(rect, pad)]
    kept.append(f"    LAYER {PIN_LAYER} ;\n")
    kept += [rect_line(rect, "     ") for rect in blocked]
    kept.append("  END\n")
    text = text[:obstruction.start()] + "".join(kept) + text[obstruction.end():]
    with open(args.output, "w") as output:
        output.write(text)
    print(f"supply_pins: {args.output} with {len(pads)} supply pins and {len(blocked)} {PIN_LAYER} obstructions")


if __name__ == "__main__":
    main()
