"""Writes a copy of a synthesized netlist in which the gate that drives the D pin of one engine register has
another function on the same pins. The ECO comparison must refuse it when only u_output, u_regs and u_ring
may change."""

# refused with: register engine[3].u_engine.

import re
import sys

UNIT = "engine[3].u_engine."

# a cell of another function with the same pin names
SWAP = {
    "AND2x2": "OR2x2", "OR2x2": "AND2x2", "AND3x1": "OR3x1", "OR3x1": "AND3x1",
    "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1", "AO21x1": "OA21x2", "OA21x2": "AO21x1",
    "AOI21x1": "OAI21x1", "OAI21x1": "AOI21x1", "AO22x1": "OA22x2", "OA22x2": "AO22x1",
    "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2",
}

HEADER = re.compile(r"^  (\S+) (\\?\S+)\s+\($")
PIN = re.compile(r"^    \.(\w+)\((.*?)\),?$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_compare_engine_gate.py NETLIST OUTPUT")
    source, output = sys.argv[1:]
    lines = open(source).read().split("\n")

    # D net of every register of the unit, and the driver of every net
    data = {}
    driver = {}
    for number, line in enumerate(lines):
        header = HEADER.match(line)
        if not header:
            continue
        master, name = header.groups()
        pins = {}
        following = number + 1
        while following < len(lines):
            pin = PIN.match(lines[following])
            if not pin:
                break
            pins[pin.group(1)] = pin.group(2)
            following += 1
        if master.startswith("DFF") and name.startswith("\\" + UNIT) and "D" in pins:
            data[name] = pins["D"]
        elif "Y" in pins:
            driver[pins["Y"]] = (number, master)

    for register, net in data.items():
        number, master = driver.get(net, (None, ""))
        family, _, rest = master.partition("_")
        if number is not None and family in SWAP:
            planted = f"{SWAP[family]}_{rest}"
            lines[number] = lines[number].replace(master, planted, 1)
            with open(output, "w") as handle:
                handle.write("\n".join(lines))
            print(f"planted: {register[1:]} D is driven by {planted} instead of {master} "
                  f"({lines[number].split()[1]})")
            return
    sys.exit(f"eco_compare_engine_gate: no register of {UNIT} in {source} has a D gate to swap")


if __name__ == "__main__":
    main()
