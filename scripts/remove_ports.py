"""Copies a flat netlist with some output ports of its top module turned into plain wires, and with the faults of a
case file applied when the equivalence check is to be shown a bad netlist."""

import argparse
import re
import sys
from collections import deque

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
DEPTH = 8


def remove_ports(text, ports, source):
    header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_ports: {source} has no module header")
    names = [name.strip() for name in header.group(2).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"remove_ports: {port} is not a port of {header.group(1)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port}")
    return text


def nearest_cell(text, register, kind):
    """The cell of the given kind closest to the register's data pin, searched back through logic."""
    cells = {}
    drivers = {}
    for match in CELL.finditer(text):
        kind_of_cell, name, pins = match.group(1), match.group(2), dict(PIN.findall(match.group(3)))
        if kind_of_cell in ("module", "input", "output", "wire"):
            continue
        cells[name] = (kind_of_cell, pins, match.start(1))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net.strip()] = name

    flops = [name for name in cells if name.lstrip("\\").split("$")[0] == register and "D" in cells[name][1]]
    if len(flops) != 1:
        sys.exit(f"remove_ports: {len(flops)} flip-flops are named {register}")

    queue = deque([(cells[flops[0]][1]["D"].strip(), 0)])
    seen = set()
    while queue:
        net, depth = queue.popleft()
        name = drivers.get(net)
        if name is None or name in seen or depth > DEPTH:
            continue
        seen.add(name)
        kind_of_cell, pins, start = cells[name]
        if kind_of_cell.startswith(kind):
            return name, kind_of_cell, start
        if SEQUENTIAL.match(kind_of_cell):
            continue
        for pin in sorted(pins):
            if pin not in OUTPUT_PINS:
                queue.append((pins[pin].strip(), depth + 1))
    sys.exit(f"remove_ports: no {kind} cell within {DEPTH} levels before {register}")


def apply_faults(text, fault_file):
    for line in open(fault_file):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] != "cell" or len(words) != 4:
            sys.exit(f"{fault_file}: cannot read '{line.strip()}'")
        register, old, new = words[1:]
        name, kind_of_cell, start = nearest_cell(text, register, old)
        replacement = new + kind_of_cell[len(old):]
        text = text[:start] + replacement + text[start + len(kind_of_cell):]
        print(f"fault: {name.lstrip(chr(92))} before {register} is now {replacement}, was {kind_of_cell}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", help="case file of cells to change, each as: cell REGISTER OLD NEW")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    arguments = parser.parse_args()

    text = remove_ports(open(arguments.netlist).read(), arguments.ports, arguments.netlist)
    if arguments.fault:
        text = apply_faults(text, arguments.fault)
    open(arguments.output, "w").write(text)


if __name__ == "__main__":
    main()
