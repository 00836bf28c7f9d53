#!/usr/bin/env python3
"""Writes the chip-level trial of the hand-off views: a wrapper with the block's own ports, a top with a register
outside every port for each mode, its constraints for each hand-off SDC, and the trial floorplan."""

import argparse
import csv
import glob
import os
import re
import sys

MARGIN = 29.97
OUTSIDE_CELL = "DFFHQNx1_ASAP7_75t_R"
TIE_CELL = "TIELOx1_ASAP7_75t_R"


def fail(message):
    sys.exit(f"views_trial: {message}")


def read_ports(pins_csv):
    with open(pins_csv) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"{pins_csv} holds no pins")
    return [(row["port"], row["direction"]) for row in rows]


def buses(ports):
    """Declarations in port order: (base, direction, width or None)."""
    declared = {}
    order = []
    for name, direction in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if base not in declared:
            declared[base] = [direction, -1 if index is not None else None]
            order.append(base)
        if index is not None:
            declared[base][1] = max(declared[base][1], index)
    return [(base, declared[base][0], None if declared[base][1] is None else declared[base][1] + 1) for base in order]


def expand(words, ports):
    names = []
    for word in words:
        if word.endswith("[*]"):
            names += [name for name, _ in ports if name.startswith(word[:-3] + "[")]
        else:
            names.append(word)
    return names


def read_handoff(path, ports):
    """Clocks, uncertainties, reference arrivals, port clocks, case analysis, drivers and derates of a hand-off SDC."""
    sdc = {"clocks": {}, "uncertainty": {}, "reference": {}, "port_clock": {}, "cases": [], "drivers": None,
           "derates": []}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if match := re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]", line):
                sdc["clocks"][match.group(1)] = (float(match.group(2)), match.group(3))
            elif match := re.match(r"set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks (\S+)\]", line):
                sdc["uncertainty"].setdefault(match.group(3), {})[match.group(1)] = match.group(2)
            elif match := re.match(r"# (\S+) reaches (\S+), .* at (\S+) ps early and (\S+) ps late at (\S+)$", line):
                sdc["reference"][match.group(1)] = (float(match.group(3)), float(match.group(4)))
            elif match := re.match(r"set_(input|output)_delay -clock (\S+) -(max|min) \S+ \[get_ports (\{[^}]+\}|\S+?)\]", line):
                for name in expand(match.group(4).strip("{}").split(), ports):
                    sdc["port_clock"].setdefault(name, match.group(2))
            elif match := re.match(r"set_case_analysis (\S+) \[get_ports (\{[^}]+\}|\S+?)\]", line):
                sdc["cases"] += [(match.group(1), name) for name in expand(match.group(2).strip("{}").split(), ports)]
            elif match := re.match(r"set_driving_cell (.*) \[all_inputs\]", line):
                sdc["drivers"] = match.group(1)
            elif line.startswith("set_timing_derate") and "get_lib_cells" not in line:
                sdc["derates"].append(line)
    if not sdc["clocks"]:
        fail(f"{path} creates no clock")
    return sdc


def related_clock_pins(model):
    """The clock pin that each pin's checks and arcs of a timing model relate to."""
    related = {}
    pin = None
    with open(model) as handle:
        for line in handle:
            if match := re.match(r'\s*pin\("([^"]+)"\)', line):
                pin = match.group(1)
            elif pin and (match := re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)):
                related.setdefault(pin, match.group(1))
    return related


def mangle(name):
    return re.sub(r"\W", "_", name).strip("_")


def connection(base, width, prefix):
    if width is None:
        return f"{prefix}_{mangle(base)}"
    return "{" + ", ".join(f"{prefix}_{mangle(base)}_{index}" for index in range(width - 1, -1, -1)) + "}"


def write_wrapper(path, declarations):
    names = [base for base, _, _ in declarations]
    lines = [f"module scc_alone ({', '.join(names)});"]
    for base, direction, width in declarations:
        lines.append(f"  {direction} {'' if width is None else f'[{width - 1}:0] '}{base};")
    lines.append("")
    lines.append("  scc u_scc (")
    lines.append(",\n".join(f"    .{base}({base})" for base in names))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_top(path, ports, declarations, clock_ports, register_clock):
    outside_clocks = sorted(set(register_clock.values()))
    top_ports = clock_ports + [f"outside_{clock}" for clock in outside_clocks]
    lines = [f"module scc_trial ({', '.join(top_ports)});"]
    lines += [f"  input {name};" for name in top_ports]
    lines.append("")
    for name, direction in ports:
        if name in clock_ports:
            continue
        lines.append(f"  wire {'to' if direction == 'input' else 'from'}_{mangle(name)};")
    lines.append("")

    # a register outside every port but the clocks
    for name, direction in ports:
        if name in clock_ports:
            continue
        net = f"{'to' if direction == 'input' else 'from'}_{mangle(name)}"
        clock = f"outside_{register_clock[name]}"
        if direction == "input":
            # a tied D keeps the outside registers free of paths of their own
            lines.append(f"  wire low_{mangle(name)};")
            lines.append(f"  {TIE_CELL} tie_{mangle(name)} (.L(low_{mangle(name)}));")
            lines.append(f"  {OUTSIDE_CELL} outside_{mangle(name)} (.CLK({clock}), .D(low_{mangle(name)}), .QN({net}));")
        else:
            lines.append(f"  {OUTSIDE_CELL} outside_{mangle(name)} (.CLK({clock}), .D({net}), .QN());")
    lines.append("")
    lines.append("  scc u_scc (")
    connections = []
    for base, direction, width in declarations:
        if base in clock_ports:
            connections.append(f"    .{base}({base})")
        else:
            connections.append(f"    .{base}({connection(base, width, 'to' if direction == 'input' else 'from')})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_constraints(path, source, sdc, clock_ports, register_clock):
    lines = [f"# generated by scripts/views_trial.py from {source}", "", "# the block's clocks from the top pins"]
    for clock, (period, port) in sdc["clocks"].items():
        lines.append(f"create_clock -name {clock} -period {period:g} [get_ports {port}]")
        for kind, value in sdc["uncertainty"].get(clock, {}).items():
            lines.append(f"set_clock_uncertainty -{kind} {value} [get_clocks {clock}]")
    lines.append(f"set_propagated_clock [get_clocks {{{' '.join(sdc['clocks'])}}}]")
    if sdc["drivers"]:
        lines.append(f"set_driving_cell {sdc['drivers']} [get_ports {{{' '.join(clock_ports)}}}]")
    lines.append("")

    # the outside registers stand where the chip's tree must clock them, at the SDC's reference arrival
    lines.append("# registers outside, at the reference arrival")
    for clock in sorted(set(register_clock.values())):
        period, _ = sdc["clocks"][clock]
        early, late = sdc["reference"].get(clock, (0.0, 0.0))
        lines.append(f"create_clock -name outside_{clock} -period {period:g} [get_ports outside_{clock}]")
        for kind, value in sdc["uncertainty"].get(clock, {}).items():
            lines.append(f"set_clock_uncertainty -{kind} {value} [get_clocks outside_{clock}]")
        lines.append(f"set_clock_latency -max {late:.1f} [get_clocks outside_{clock}]")
        lines.append(f"set_clock_latency -min {early:.1f} [get_clocks outside_{clock}]")
    lines.append("")

    lines.append("# held pins")
    for value, name in sdc["cases"]:
        target = f"[get_ports {name}]" if name in clock_ports else f"[get_pins {{u_scc/{name}}}]"
        lines.append(f"set_case_analysis {value} {target}")
    lines.append("")
    lines.append("# variation")
    lines += sdc["derates"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def die_outline(definition):
    """The die polygon in um and the site of the first row."""
    polygon = None
    with open(definition) as handle:
        for line in handle:
            if line.startswith("UNITS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                points = list(zip(values[0::2], values[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                polygon = [(x / units, y / units) for x, y in points]
            elif line.startswith("ROW "):
                if polygon is None:
                    break
                return polygon, line.split()[2]
    fail(f"{definition} has no DIEAREA or no ROW after it")


def notches(polygon):
    """What the polygon leaves out of its bounding box, as rectangles in bands of y."""
    xs = [x for x, _ in polygon]
    left, right = min(xs), max(xs)
    ys = sorted({y for _, y in polygon})
    missing = []
    for y0, y1 in zip(ys, ys[1:]):
        middle = (y0 + y1) / 2
        crossings = sorted(ax for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1])
                           if ax == bx and min(ay, by) < middle < max(ay, by))
        edges = [left] + crossings + [right]
        for start, end in zip(edges[0::2], edges[1::2]):
            if end > start:
                missing.append((start, y0, end, y1))
    return missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("definition", help="final DEF of the block, for its outline")
    parser.add_argument("output", help="folder for the trial's files")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    ports = read_ports(os.path.join(arguments.views, "pins.csv"))
    declarations = buses(ports)
    write_wrapper(os.path.join(arguments.output, "scc_alone.v"), declarations)

    sources = sorted(glob.glob(os.path.join(arguments.views, "scc_*.sdc")))
    if not sources:
        fail(f"no hand-off SDC in {arguments.views}")
    handoffs = {}
    for source in sources:
        match = re.fullmatch(r"scc_(?:(\w+)_)?([A-Z]+)\.sdc", os.path.basename(source))
        mode, corner = match.group(1) or "func", match.group(2)
        handoffs[(mode, corner)] = (source, read_handoff(source, ports))
    clock_ports = sorted({port for _, sdc in handoffs.values() for _, port in sdc["clocks"].values()})

    # each outside register runs on the clock of its port's budget, else on the clock its checks relate to
    for mode in sorted({mode for mode, _ in handoffs}):
        corner = sorted(corner for other, corner in handoffs if other == mode)[0]
        source, sdc = handoffs[(mode, corner)]
        model = os.path.join(arguments.views, f"scc_{corner}.lib" if mode == "func" else f"scc_{mode}_{corner}.lib")
        related = related_clock_pins(model)
        clock_of_pin = {port: clock for clock, (_, port) in sdc["clocks"].items()}
        first = next(iter(sdc["clocks"]))
        register_clock = {}
        for name, _ in ports:
            if name in clock_ports:
                continue
            register_clock[name] = sdc["port_clock"].get(name) or clock_of_pin.get(related.get(name), first)
        write_top(os.path.join(arguments.output, f"trial_{mode}.v"), ports, declarations, clock_ports, register_clock)
        for (other, corner), (source, sdc) in handoffs.items():
            if other == mode:
                write_constraints(os.path.join(arguments.output, f"trial_{mode}_{corner}.sdc"), source, sdc,
                                  clock_ports, register_clock)

    polygon, site = die_outline(arguments.definition)
    width = max(x for x, _ in polygon) - min(x for x, _ in polygon)
    height = max(y for _, y in polygon) - min(y for _, y in polygon)
    missing = notches(polygon)
    if len(missing) != 1:
        fail(f"the outline leaves {len(missing)} rectangles of its box out, where the trial expects one notch")
    x0, y0, x1, y1 = missing[0]
    with open(os.path.join(arguments.output, "floorplan.tcl"), "w") as handle:
        handle.write(f"set die_width {width + 2 * MARGIN:.3f}\n")
        handle.write(f"set die_height {height + 2 * MARGIN:.3f}\n")
        handle.write(f"set block_x {MARGIN:.3f}\n")
        handle.write(f"set block_y {MARGIN:.3f}\n")
        handle.write(f"set notch {{{x0 + MARGIN:.3f} {y0 + MARGIN:.3f} {x1 + MARGIN:.3f} {y1 + MARGIN:.3f}}}\n")
        handle.write(f"set site {site}\n")
    print(f"trial: {len(ports)} ports, {len(ports) - len(clock_ports)} registers outside, modes "
          f"{' '.join(sorted({mode for mode, _ in handoffs}))}, corners {' '.join(sorted({c for _, c in handoffs}))}")


if __name__ == "__main__":
    main()
