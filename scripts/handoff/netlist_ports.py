"""Ports of a netlist's top module"""

import re

PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def read_ports(netlist, design):
    """Return (direction, name, msb, lsb) for each declared port, msb None for a scalar."""
    ports = []
    with open(netlist) as text:
        inside = False
        for line in text:
            if re.match(rf"module\s+{design}\b", line):
                inside = True
            elif inside:
                match = PORT_LINE.match(line)
                if match:
                    direction, msb, lsb, name = match.groups()
                    ports.append((direction, name, None if msb is None else int(msb),
                                  None if lsb is None else int(lsb)))
                elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\($", line):
                    break
    return ports


def port_bits(ports):
    """Return {bit name: direction}, with bus bits as name[i]."""
    bits = {}
    for direction, name, msb, lsb in ports:
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits
