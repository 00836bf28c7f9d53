"""Writes two netlists that lead from a routed netlist with copies of clock gates back to one gate for each gate of
synthesis. In the first, each copy reads the clock, enable and test enable nets of the gate that it was copied from.
In the second, each copy is replaced by a buffer from that gate's output."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
GATE_INPUTS = ("CLK", "ENA", "SE")
FOLD_BUFFER = "BUFx2_ASAP7_75t_R"


def flat(name):
    return re.sub(r"[\[\].]", "_", name.lstrip("\\"))


def plain(name):
    return name.lstrip("\\")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("rejoined", help="output: copies on the input nets of their source")
    parser.add_argument("folded", help="output: copies replaced by buffers")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    gates = {}
    for match in CELL.finditer(text):
        if match.group(1).startswith("ICG"):
            gates[match.group(2)] = (match, dict((pin, net.strip()) for pin, net in PIN.findall(match.group(3))))
    if not gates:
        sys.exit(f"fold_gate_copies: {arguments.netlist} has no clock gate")

    # the clock tree stage names a region copy <gate>_<region> and a memory gate's unit copy after the flattened
    # name of the copy above it, so the shortest gate name that begins a copy's name is its source
    flat_names = {flat(name): name for name in gates}
    sources = {}
    for name in gates:
        prefixes = [other for other in flat_names if flat(name).startswith(other + "_")]
        if prefixes:
            sources[name] = flat_names[min(prefixes, key=len)]

    errors = []
    for name, source in sources.items():
        for pin in GATE_INPUTS + ("GCLK",):
            if not gates[name][1].get(pin) or not gates[source][1].get(pin):
                errors.append(f"{plain(name)} or its source {plain(source)} has no net on {pin}")
    if errors:
        sys.exit("fold_gate_copies: " + "\n  ".join(errors))

    rejoined = text
    folded = text
    for name, source in sorted(sources.items(), key=lambda item: gates[item[0]][0].start(), reverse=True):
        match, pins = gates[name]
        source_pins = gates[source][1]

        body = match.group(3)
        for pin in GATE_INPUTS:
            body = re.sub(r"\.%s\([^()]*\)" % pin, f".{pin}({source_pins[pin]})", body)
        rejoined = rejoined[:match.start(3)] + body + rejoined[match.end(3):]

        buffer = f" {FOLD_BUFFER} {flat(name)}_fold (.A({source_pins['GCLK']}),\n    .Y({pins['GCLK']}));\n"
        folded = folded[:match.start()] + buffer + folded[match.end():]

    open(arguments.rejoined, "w").write(rejoined)
    open(arguments.folded, "w").write(folded)
    print(f"fold_gate_copies: {len(sources)} copies of {len(set(sources.values()))} clock gates folded, "
          f"{len(gates) - len(sources)} gates left")


if __name__ == "__main__":
    main()
