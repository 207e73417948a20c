#!/usr/bin/env python3
# Mutant copies of a module read by the front end
import argparse
import json
import sys


def find_wire_bits(module, name):
    net = module["netnames"].get(name)
    if net is None:
        sys.exit(f"mutate: no net {name}")
    return net["bits"]


# Flip one bit of the constant that a comparison of the state against a case item uses, where
# that comparison selects an arm of the multiplexer driving the next state
def flip_case_item(module, state, next_state, value, bit):
    state_bits = find_wire_bits(module, state)
    next_bits = find_wire_bits(module, next_state)
    selects = set()
    for cell in module["cells"].values():
        if cell["type"] == "$pmux" and cell["connections"]["Y"] == next_bits:
            selects.update(b for b in cell["connections"]["S"] if isinstance(b, int))
    width = len(state_bits)
    constant = [str((value >> i) & 1) for i in range(width)]
    found = []
    for name, cell in module["cells"].items():
        connections = cell["connections"]
        if (cell["type"] == "$eq" and connections["A"] == state_bits and connections["B"] == constant
                and connections["Y"][0] in selects):
            found.append(name)
    if len(found) != 1:
        sys.exit(f"mutate: {len(found)} case items for {state} == {value} in the logic of {next_state}")
    item = module["cells"][found[0]]["connections"]["B"]
    item[bit] = "1" if item[bit] == "0" else "0"
    print(f"mutate: case item {value} of {next_state} is now {int(''.join(reversed(item)), 2)}", file=sys.stderr)


# Take the asynchronous reset away from the flop that drives a register by holding its reset
# input inactive, which keeps the flop and its names as they are
RESET_INPUTS = {"$adff": ("ARST", "ARST_POLARITY"), "$aldff": ("ALOAD", "ALOAD_POLARITY")}


def drop_reset(module, register):
    register_bits = find_wire_bits(module, register)
    found = [name for name, cell in module["cells"].items()
             if cell["type"] in RESET_INPUTS and cell["connections"]["Q"] == register_bits]
    if len(found) != 1:
        sys.exit(f"mutate: {len(found)} flops with a reset drive {register}")
    cell = module["cells"][found[0]]
    port, polarity = RESET_INPUTS[cell["type"]]
    active = int(str(cell["parameters"][polarity]), 2)
    cell["connections"][port] = ["0" if active else "1"]
    print(f"mutate: {register} is never reset", file=sys.stderr)


# Hold a register at a constant
def stick(module, register, value):
    register_bits = find_wire_bits(module, register)
    found = [name for name, cell in module["cells"].items()
             if cell["type"] in RESET_INPUTS and cell["connections"]["Q"] == register_bits]
    if len(found) != 1:
        sys.exit(f"mutate: {len(found)} flops drive {register}")
    cell = module["cells"][found[0]]
    constant = [str((value >> i) & 1) for i in range(len(register_bits))]
    cell["connections"]["D"] = constant
    cell["connections"]["AD" if cell["type"] == "$aldff" else "D"] = constant
    if cell["type"] == "$adff":
        cell["parameters"]["ARST_VALUE"] = "".join(reversed(constant))
    print(f"mutate: {register} stuck at {value}", file=sys.stderr)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--module", required=True)
    parser.add_argument("--rename", required=True)
    parser.add_argument("--flip-case-item", nargs=4, metavar=("STATE", "NEXT", "VALUE", "BIT"))
    parser.add_argument("--drop-reset", metavar="REGISTER")
    parser.add_argument("--stick", nargs=2, metavar=("REGISTER", "VALUE"))
    options = parser.parse_args()

    with open(options.source) as handle:
        design = json.load(handle)
    module = design["modules"].pop(options.module)
    if options.flip_case_item:
        state, next_state, value, bit = options.flip_case_item
        flip_case_item(module, state, next_state, int(value), int(bit))
    if options.drop_reset:
        drop_reset(module, options.drop_reset)
    if options.stick:
        stick(module, options.stick[0], int(options.stick[1]))
    design["modules"] = {options.rename: module}
    with open(options.target, "w") as handle:
        json.dump(design, handle)


if __name__ == "__main__":
    main()
