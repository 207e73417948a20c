#!/usr/bin/env python3
"""Check the block's abstract"""

import argparse
import fnmatch
import re
import sys
import tomllib

from netlist_ports import port_bits, read_ports

SIGNAL_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
# Pin sides of the floorplan, first match wins
SIDES = (("in_*", "west"), ("core_clk", "west"), ("core_rst_n", "west"), ("out_*", "east"),
         ("reg_*", "north"), ("tap_*", "south"), ("scan_*", "south"))
EPSILON = 0.0005


def parse_lef(path, design):
    with open(path) as lef:
        text = lef.read()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}\b", text, re.S | re.M)
    if not macro:
        sys.exit(f"check_lef: no MACRO {design} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    block_class = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        ports = []
        for port in re.finditer(r"^\s*PORT\n(.*?)^\s*END\n", pin_body, re.S | re.M):
            ports.append(shapes(port.group(1)))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None, "ports": ports}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    return {"size": tuple(float(value) for value in size.groups()) if size else None,
            "class": block_class.group(1) if block_class else None, "pins": pins,
            "obstructions": shapes(obstruction.group(1)) if obstruction else []}


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match:
            found.append((layer, tuple(float(value) for value in match.groups())))
        elif re.match(r"\s*(POLYGON|VIA)\b", line):
            found.append((layer, None))
    return found


def read_listing(path):
    die = None
    pins = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if fields[0] == "die":
                die = tuple(float(value) for value in fields[1:5])
            elif fields[0] == "pin":
                pins.setdefault(fields[1], []).append((fields[2], fields[3], tuple(float(v) for v in fields[4:8])))
    return die, pins


def side_of(rect, width, height):
    x0, y0, x1, y1 = rect
    if abs(x0) < EPSILON:
        return "west"
    if abs(x1 - width) < EPSILON:
        return "east"
    if abs(y0) < EPSILON:
        return "south"
    if abs(y1 - height) < EPSILON:
        return "north"
    return "inside"


def overlaps(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > EPSILON
            and min(first[3], second[3]) - max(first[1], second[1]) > EPSILON)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True, help="die and pins as the database lists them")
    parser.add_argument("--power-config", required=True)
    args = parser.parse_args()

    lef = parse_lef(args.lef, args.design)
    die, listed = read_listing(args.pins)
    bits = port_bits(read_ports(args.netlist, args.design))
    with open(args.power_config, "rb") as config:
        sources = tomllib.load(config)["power"]["sources"]
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline
    if lef["class"] != "BLOCK":
        faults.append(f"class {lef['class']}, not BLOCK")
    if not lef["size"] or abs(lef["size"][0] - width) > EPSILON or abs(lef["size"][1] - height) > EPSILON:
        faults.append(f"size {lef['size']} against the die {width} x {height}")

    # Signal pins: one each, on the database's shape, a routing layer and their side
    sides = {}
    for name, direction in sorted(bits.items()):
        pin = lef["pins"].get(name)
        if pin is None:
            faults.append(f"port {name} has no pin")
            continue
        if (pin["direction"] or "").lower() != direction:
            faults.append(f"pin {name} is {pin['direction']}, the port is {direction}")
        pin_shapes = [shape for port in pin["ports"] for shape in port]
        if len(pin_shapes) != 1 or pin_shapes[0][1] is None:
            faults.append(f"pin {name} has {len(pin_shapes)} shapes, one rectangle expected")
            continue
        layer, rect = pin_shapes[0]
        if layer not in SIGNAL_LAYERS:
            faults.append(f"pin {name} is on {layer}")
        database = listed.get(name, [])
        if len(database) != 1 or database[0][1] != layer or \
                any(abs(a - b) > EPSILON for a, b in zip(database[0][2], rect)):
            faults.append(f"pin {name} at {layer} {rect}, the database has {database}")
        side = side_of(rect, width, height)
        expected = next((where for pattern, where in SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if side != expected:
            faults.append(f"pin {name} on the {side} side, expected {expected}")
        sides[side] = sides.get(side, 0) + 1
    extra = sorted(set(lef["pins"]) - set(bits) - set(sources))
    if extra:
        faults.append(f"pins without a port: {', '.join(extra[:5])}")

    # Supply pins: one port a feed point, on the supply layer
    pads = []
    for net, points in sources.items():
        pin = lef["pins"].get(net)
        if pin is None:
            faults.append(f"supply {net} has no pin")
            continue
        expected_use = "GROUND" if net.upper().startswith("VSS") else "POWER"
        if pin["use"] != expected_use:
            faults.append(f"supply {net} has USE {pin['use']}")
        rects = []
        stray = set()
        for port in pin["ports"]:
            for layer, rect in port:
                if layer != SUPPLY_LAYER or rect is None:
                    stray.add(layer)
                else:
                    rects.append(rect)
        if stray:
            faults.append(f"supply {net} has shapes or vias on {', '.join(sorted(stray))}")
        if len(pin["ports"]) != len(points):
            faults.append(f"supply {net} has {len(pin['ports'])} ports for {len(points)} feed points")
        for layer, x, y in points:
            inside = [rect for rect in rects if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            if layer != SUPPLY_LAYER or len(inside) != 1:
                faults.append(f"feed point ({x}, {y}) of {net} lies in {len(inside)} pin shapes")
        pads += rects

    # Obstructions: the lower layers over the whole die, the supply layer beside the pins
    for layer in BLOCKED_LAYERS:
        if not any(l == layer and r and r[0] <= EPSILON and r[1] <= EPSILON and r[2] >= width - EPSILON
                   and r[3] >= height - EPSILON for l, r in lef["obstructions"]):
            faults.append(f"no obstruction covers the die on {layer}")
    supply_blocks = [rect for layer, rect in lef["obstructions"] if layer == SUPPLY_LAYER]
    if not supply_blocks:
        faults.append(f"no obstruction on {SUPPLY_LAYER}")
    if any(overlaps(block, pad) for block in supply_blocks for pad in pads):
        faults.append(f"an obstruction on {SUPPLY_LAYER} covers a supply pin")
    others = sorted({layer for layer, _ in lef["obstructions"]} - set(BLOCKED_LAYERS) - {SUPPLY_LAYER})
    if others:
        faults.append(f"obstructions on {', '.join(others)}")

    for fault in faults[:20]:
        print(f"check_lef: {fault}")
    if len(faults) > 20:
        print(f"check_lef: and {len(faults) - 20} more")
    print(f"check_lef: {args.lef} {'PASS' if not faults else 'FAIL'}: {len(bits)} signal pins "
          f"({', '.join(f'{count} {side}' for side, count in sorted(sides.items()))}), "
          f"{len(pads)} supply pins on {SUPPLY_LAYER}, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
