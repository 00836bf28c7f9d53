"""Checks the routed design against the bus plan and prints a FAIL line for every miss."""

import argparse
import collections
import gzip
import re
import sys

import bus_plan

# region edges need not fall on row boundaries, so a member counts as inside within one row of its region, and
# wire within two rows of its corridor, where it ends on the pins of such a cell
ROW = 0.27
WIRE_REACH = 2 * ROW

# register stages searched behind a capture pin
DEEPEST = 4


def read_liberty(files):
    """Pin directions, sequential cells and each cell's transition limit (ps) from the Liberty files."""
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        unit = 1.0
        default_limit = None
        cell = None
        pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = re.search(r'time_unit\s*:\s*"?1(ps|ns)"?', line)
                if match:
                    unit = 1000.0 if match.group(1) == "ns" else 1.0
                match = re.search(r"default_max_transition\s*:\s*([\d.]+)", line)
                if match:
                    default_limit = float(match.group(1)) * unit
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = {"pins": {}, "sequential": False, "limit": default_limit}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin is not None and pin not in cell["pins"]:
                    cell["pins"][pin] = match.group(1)
                if re.match(r"\s*clock\s*:\s*true", line) or re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(",
                                                                      line) or "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
    return cells


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class Netlist:
    """A flat structural netlist: ports, instances with their pin nets, and each net's driver."""

    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = [(match.lastindex, match.group(match.lastindex)) for match in TOKEN.finditer(text)]
        self.position = 0
        self.cells = cells
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.parse()
        self.drivers = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            directions = self.cells[master]["pins"]
            for pin, net in pins.items():
                if net is not None and directions.get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                    self.drivers[net] = ("pin", name, pin)

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.position]
        self.position += 1
        if expected is not None and value != expected:
            raise bus_plan.PlanError(f"netlist: {expected!r} expected, {value!r} found")
        return value

    def net(self):
        """One net, a bit of a bus, a constant (None) or a concatenation, most significant bit first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                bits.extend(self.net())
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return bits
        kind, value = self.tokens[self.position]
        self.position += 1
        if kind in (3, 4):
            return [None]
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            self.take("]")
            return [f"{value}[{index}]"]
        if value in self.widths:
            high, low = self.widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return [value]

    def parse(self):
        while self.position < len(self.tokens):
            word = self.take()
            if word == "module":
                while self.take() != ";":
                    pass
            elif word in ("input", "output", "inout", "wire"):
                width = None
                if self.peek() == "[":
                    self.take("[")
                    high = int(self.take())
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    width = (high, low)
                while True:
                    name = self.take()
                    if width:
                        self.widths[name] = width
                    if word != "wire":
                        if width:
                            step = -1 if width[0] >= width[1] else 1
                            for index in range(width[0], width[1] + step, step):
                                self.ports[f"{name}[{index}]"] = word
                        else:
                            self.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.net()
                self.take("=")
                right = self.net()
                self.take(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif word == "endmodule":
                continue
            else:
                master = word
                if master not in self.cells:
                    raise bus_plan.PlanError(f"netlist: cell {master} is in none of the Liberty files")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    bits = self.net() if self.peek() != ")" else [None]
                    self.take(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances[name] = (master, pins)
        for target, source in self.aliases.items():
            if source is not None:
                self.aliases[target] = self.resolve(source)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def sequential(self, name):
        return self.cells[self.instances[name][0]]["sequential"]

    def sources(self, net):
        """Register, memory-pin and input-port sources of a net through combinational cells."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net is None:
                continue
            net = self.resolve(net)
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                continue
            if driver[0] == "port":
                found.add(driver[1])
                continue
            name, pin = driver[1], driver[2]
            master, pins = self.instances[name]
            if self.sequential(name):
                found.add(name if "D" in pins else f"{name}/{pin}")
                continue
            directions = self.cells[master]["pins"]
            for input_pin, input_net in pins.items():
                if directions.get(re.sub(r"\[\d+\]$", "", input_pin)) == "input":
                    stack.append(input_net)
        return found

    def members(self, station):
        regex = bus_plan.pattern_regex(station["patterns"])
        if station["kind"] == "port":
            return sorted(port for port in self.ports if regex.match(port))
        if station["kind"] == "register":
            return sorted(name for name in self.instances if regex.match(name) and self.sequential(name))
        found = []
        for name, (master, pins) in self.instances.items():
            if self.sequential(name):
                found.extend(f"{name}/{pin}" for pin in pins if regex.match(f"{name}/{pin}"))
        return sorted(found)

    def capture_net(self, station, member):
        if station["kind"] == "port":
            return member
        if station["kind"] == "register":
            return self.instances[member][1].get("D")
        name, pin = member.split("/", 1)
        return self.instances[name][1].get(pin)


def register_stages(netlist, segment):
    """Register stages from the segment's launch station to each capture pin, counting a capturing register."""
    source, target = segment["source"], segment["target"]
    launch = set(netlist.members(source))
    counted = 1 if target["kind"] == "register" else 0
    stages = {}
    for member in netlist.members(target):
        frontier = netlist.sources(netlist.capture_net(target, member))
        if not frontier:
            stages[member] = "constant"
            continue
        depth = 1
        seen = set(frontier)
        while depth <= DEEPEST and not frontier & launch:
            behind = set()
            for item in frontier:
                if item in netlist.instances and "D" in netlist.instances[item][1]:
                    behind |= netlist.sources(netlist.instances[item][1]["D"])
            frontier = behind - seen
            seen |= frontier
            depth += 1
        stages[member] = depth - 1 + counted if frontier & launch else None
    return stages


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance(point, boxes):
    return min(max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3]) for box in boxes)


def grow(boxes, reach):
    return [(box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach) for box in boxes]


def slew_limit(netlist, pin, sdc_limit):
    limits = [] if sdc_limit is None else [sdc_limit]
    if "/" in pin:
        name = pin.split("/", 1)[0]
        if name in netlist.instances:
            limit = netlist.cells[netlist.instances[name][0]]["limit"]
            if limit is not None:
                limits.append(limit)
    else:
        # a port takes the standard cells' limit, the one most cells share
        defaults = collections.Counter(cell["limit"] for cell in netlist.cells.values() if cell["limit"] is not None)
        if defaults:
            limits.append(defaults.most_common(1)[0][0])
    return min(limits) if limits else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", default="doc/bus_plan")
    parser.add_argument("--stations", help="a stations table in place of the plan's own")
    parser.add_argument("--slow", required=True, help="bus_figures.tcl table at SS")
    parser.add_argument("--fast", required=True, help="bus_figures.tcl table at FF")
    parser.add_argument("--geometry", required=True, help="bus_figures.tcl geometry at SS")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--placement", help="a DEF whose places of the station registers replace those of the geometry")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the sizes of the DEF's cells")
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    failures = []

    def fail(text):
        failures.append(text)
        print("FAIL " + text)

    try:
        plan = bus_plan.Plan(options.plan, options.stations)
        slow = bus_plan.read_figures(options.slow)
        fast = bus_plan.read_figures(options.fast)
        patterns, members, wires, terminals = bus_plan.read_geometry(options.geometry)
        cells = read_liberty(options.liberty)
        netlist = Netlist(options.netlist, cells)
        placed = None
        if options.placement:
            placed = bus_plan.read_def_cells(options.placement, bus_plan.lef_sizes(options.lef))
    except (bus_plan.PlanError, OSError) as error:
        print(f"FAIL bus plan check cannot run: {error}")
        return 1
    own_wire = bus_plan.wire_by_segment(wires, terminals)

    sdc_limit = None
    for line in open(options.sdc):
        match = re.match(r"\s*set_max_transition\s+([\d.]+)", line)
        if match:
            value = float(match.group(1))
            sdc_limit = value if sdc_limit is None else min(sdc_limit, value)
    if sdc_limit is None:
        print(f"transition limits: {options.sdc} sets no max transition, so the Liberty default_max_transition holds")

    # stations
    for key, station in plan.stations.items():
        name = f"{key[0]} {key[1]}"
        if patterns.get(key) != (station["kind"], station["pattern"]):
            fail(f"station {name}: the geometry was not taken for {station['kind']} {station['pattern']}; "
                 f"run bus_figures.tcl on this plan")
            continue
        found = members.get(key, [])
        unit = {"port": "ports", "register": "registers", "pins": "memory pins"}[station["kind"]]
        regions = station["region"]
        if len(found) != station["count"]:
            fail(f"station {name}: {len(found)} {unit} ({station['pattern']}), the plan gives {station['count']}")
            if not found:
                continue
        outside = []
        for member, box in found:
            if placed is not None and station["kind"] == "register":
                if member not in placed:
                    fail(f"station {name}: {member} is not placed in {options.placement}")
                    continue
                box = placed[member][1]
            region_names, boxes = plan.member_regions(station, member)
            if len(boxes) < len(region_names):
                fail(f"station {name}: {member} takes region {' '.join(region_names)}, which regions.tsv does not hold")
                continue
            gap = distance(center(box), boxes)
            if gap > ROW:
                outside.append((gap, member, center(box), " ".join(region_names)))
        if outside:
            gap, member, point, member_regions = max(outside)
            fail(f"station {name}: {len(outside)} of {len(found)} {unit} outside {regions}, up to {gap:.1f} um "
                 f"({member} at {point[0]:.1f}, {point[1]:.1f}, outside {member_regions})")
        elif len(found) == station["count"]:
            print(f"ok station {name}: {len(found)} {unit} in {regions}")

    # segments
    measured = {}
    for segment in plan.segments:
        key = segment["key"]
        name = f"{key[0]} {key[1]} -> {key[2]}"
        before = len(failures)
        planned = segment["target"]["stage"] - segment["source"]["stage"]

        stages = register_stages(netlist, segment)
        counts = collections.Counter(value for value in stages.values() if value != "constant")
        constant = sum(1 for value in stages.values() if value == "constant")
        if not stages:
            fail(f"stages {name}: the netlist holds no capture pin of {key[2]}")
        missing = sorted(member for member, value in stages.items() if value is None)
        if missing:
            fail(f"stages {name}: {len(missing)} capture pins not reached from {key[1]} within {DEEPEST} register "
                 f"stages, such as {missing[0]}")
        wrong = sorted((member, value) for member, value in stages.items() if value not in (None, "constant", planned))
        for member, value in wrong[:3]:
            fail(f"stages {name}: {member} is {value} register stages after {key[1]}, the plan gives {planned}")
        if len(wrong) > 3:
            fail(f"stages {name}: {len(wrong) - 3} more capture pins at other than {planned} stages")
        reached = [value for value in stages.values() if isinstance(value, int)]
        measured[key] = max(reached) if reached else planned

        late, early = slow.get(key), fast.get(key)
        if late is None or early is None:
            fail(f"figures {name}: no timing figures for this segment; run bus_figures.tcl on this plan")
            continue
        setup = float(late["setup_ps"])
        hold = float(early["hold_ps"])
        if not setup >= 0:
            fail(f"setup {name}: {setup:+.1f} ps at SS")
        if not hold >= 0:
            fail(f"hold {name}: {hold:+.1f} ps at FF")
        for value, pin in ((late["slew_ps"], late["slew_pin"]), (late["memory_slew_ps"], late["memory_slew_pin"])):
            if pin == "-":
                continue
            limit = slew_limit(netlist, pin, sdc_limit)
            if limit is None:
                fail(f"transition {name}: no limit known for {pin}")
            elif float(value) > limit:
                fail(f"transition {name}: {float(value):.0f} ps at {pin} at SS, over the limit of {limit:.0f} ps")

        repeaters = int(late["repeaters"])
        if repeaters > segment["repeaters"]:
            fail(f"repeaters {name}: {repeaters} ({late['inverters']} inverters, {late['buffers']} buffers, "
                 f"{late['hold_buffers']} hold buffers), the plan allows {segment['repeaters']}")

        nets = own_wire.get(key, {})
        lengths = bus_plan.layer_lengths(nets)
        if not lengths:
            fail(f"wire {name}: no routed wire in the segment")
        other_layers = {layer: length for layer, length in lengths.items() if layer not in segment["layer_set"]}
        if other_layers:
            fail(f"layers {name}: " + ", ".join(f"{length:.1f} um on {layer}" for layer, length in sorted(other_layers.items()))
                 + f", which the plan does not give ({segment['layers']})")
        corridor = grow(segment["boxes"], WIRE_REACH)
        astray = 0.0
        astray_nets = 0
        example = None
        for net, pieces in nets.items():
            length = 0.0
            for piece in pieces:
                piece_out = bus_plan.outside_length(piece, corridor)
                if piece_out > 0.001:
                    length += piece_out
                    if example is None or piece_out > example[0]:
                        example = (piece_out, net, piece)
            if length > 0:
                astray += length
                astray_nets += 1
        if astray > 0.01:
            piece = example[2]
            fail(f"corridor {name}: {astray:.1f} um of wire on {astray_nets} nets outside {segment['corridor']}, such as "
                 f"{example[1]} on {piece[0]} from ({piece[1]:.1f}, {piece[2]:.1f}) to ({piece[3]:.1f}, {piece[4]:.1f})")

        if len(failures) == before:
            total = sum(lengths.values())
            print(f"ok segment {name}: {planned} stage{'' if planned == 1 else 's'}" + (f" ({constant} constant pins)" if constant else "")
                  + f", setup {setup:+.1f} ps, hold {hold:+.1f} ps, slew {float(late['slew_ps']):.0f} ps, "
                  f"{repeaters} of {segment['repeaters']} repeaters, {total:,.0f} um in {segment['corridor']}")

    # path latencies
    for path, stations in plan.paths.items():
        names = [station["station"] for station in stations]
        latency = plan.latency(path)
        found = latency + sum(measured[segment["key"]] - (segment["target"]["stage"] - segment["source"]["stage"])
                              for segment in plan.segments if segment["key"][0] == path and segment["key"] in measured)
        if found != latency:
            fail(f"latency {path}: {found} stages from {names[0]} to {names[-1]}, the plan gives {latency}")
        else:
            print(f"ok latency {path}: {latency} stages from {names[0]} to {names[-1]}")

    if failures:
        print(f"bus plan check: {len(failures)} failures on {len(plan.stations)} stations and {len(plan.segments)} segments")
        return 1
    print(f"bus plan check passed: {len(plan.stations)} stations and {len(plan.segments)} segments")
    return 0


if __name__ == "__main__":
    sys.exit(main())
