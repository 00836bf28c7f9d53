"""Reads the bus plan's tables, the figures of bus_figures.tcl and the routed wire of each segment."""

import collections
import csv
import os
import re

import bus_regions

TITLES = {
    "input_broadcast": "Input broadcast",
    "credit_return": "Credit return",
    "slot_state": "Slot state",
    "feature_records": "Feature records",
    "label_map_write": "Label map write",
    "label_map_read": "Label map read",
    "output": "Output",
}

KINDS = ("port", "register", "pins")

# reach of a wire end onto a pin shape (um)
PIN_REACH = 0.05


class PlanError(Exception):
    pass


def read_tsv(path):
    if not os.path.exists(path):
        raise PlanError(f"missing table {path}")
    with open(path, newline="") as source:
        rows = [row for row in csv.DictReader(source, delimiter="\t") if any(value for value in row.values())]
    if not rows:
        raise PlanError(f"table {path} has no rows")
    return rows


def layer_range(text):
    layers = set()
    for item in text.split():
        match = re.fullmatch(r"M(\d+)(?:-M(\d+))?", item)
        if not match:
            raise PlanError(f"layers {text!r} are not of the form M2-M7 or M5 M6")
        low = int(match.group(1))
        high = int(match.group(2) or low)
        layers.update(f"M{number}" for number in range(low, high + 1))
    return layers


def member_index(member):
    match = re.search(r"\\?\[(\d+)\\?\]", member)
    return match.group(1) if match else None


class Plan:
    def __init__(self, folder, stations_file=None, specification=bus_regions.SPECIFICATION):
        self.folder = folder
        self.regions = {}
        regions_file = os.path.join(folder, "regions.tsv")
        for row in read_tsv(regions_file):
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            if box[0] >= box[2] or box[1] >= box[3]:
                raise PlanError(f"region {row['region']} is empty")
            self.regions[row["region"]] = box
        try:
            stale = bus_regions.differences(self.regions, bus_regions.specification_regions(specification), regions_file,
                                            specification)
        except bus_regions.RegionsError as error:
            raise PlanError(str(error))
        if stale:
            raise PlanError(f"{stale[0]}; make bus-regions writes the table from the specification")

        self.stations = {}
        self.paths = collections.OrderedDict()
        for row in read_tsv(stations_file or os.path.join(folder, "stations.tsv")):
            key = (row["path"], row["station"])
            if row["kind"] not in KINDS:
                raise PlanError(f"station {key} has kind {row['kind']}, not one of {', '.join(KINDS)}")
            for region in row["region"].split():
                family = region.endswith("#") and any(name.startswith(region[:-1]) for name in self.regions)
                if region not in self.regions and not family:
                    raise PlanError(f"station {key} names region {region}, which regions.tsv does not hold")
            station = dict(row)
            station["stage"] = int(row["stage"])
            station["count"] = int(row["count"])
            station["patterns"] = row["pattern"].split()
            station["region_names"] = row["region"].split()
            self.stations[key] = station
            self.paths.setdefault(row["path"], []).append(station)

        self.segments = []
        for row in read_tsv(os.path.join(folder, "segments.tsv")):
            path = row["path"]
            for end in ("from", "to"):
                if (path, row[end]) not in self.stations:
                    raise PlanError(f"segment {path} {row['from']} -> {row['to']} names station {row[end]}, "
                                    f"which stations.tsv does not hold")
            for region in row["corridor"].split():
                if region not in self.regions:
                    raise PlanError(f"segment {path} {row['from']} -> {row['to']} names region {region}")
            segment = dict(row)
            segment["key"] = (path, row["from"], row["to"])
            segment["source"] = self.stations[(path, row["from"])]
            segment["target"] = self.stations[(path, row["to"])]
            segment["boxes"] = [self.regions[name] for name in row["corridor"].split()]
            segment["layer_set"] = layer_range(row["layers"])
            segment["repeaters"] = int(row["repeaters"])
            self.segments.append(segment)

    def member_regions(self, station, member):
        """The regions of a station member. A region name ending in # stands for a family, of which the member takes
        the one numbered by the first index in its name (engine[5] takes engine_tile_5)."""
        names = []
        for region in station["region_names"]:
            if region.endswith("#"):
                index = member_index(member)
                region = region[:-1] + (index if index is not None else "?")
            names.append(region)
        return names, [self.regions[name] for name in names if name in self.regions]

    def latency(self, path):
        stages = [station["stage"] for station in self.paths[path]]
        return max(stages) - min(stages)

    def title(self, path):
        return TITLES.get(path, path.replace("_", " ").capitalize())


def pattern_regex(patterns):
    """OpenSTA's patterns: * and ? are wildcards and brackets are literal."""
    parts = []
    for pattern in patterns:
        parts.append("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern))
    return re.compile("(?:" + "|".join(parts) + r")\Z")


def read_figures(path):
    figures = {}
    for row in read_tsv(path):
        figures[(row["path"], row["from"], row["to"])] = row
    return figures


def read_geometry(path):
    """Members of each station, and the wire pieces and pin shapes of each segment's nets."""
    if not os.path.exists(path):
        raise PlanError(f"missing geometry {path}")
    members = collections.defaultdict(list)
    patterns = {}
    wires = collections.defaultdict(lambda: collections.defaultdict(list))
    terminals = collections.defaultdict(lambda: collections.defaultdict(list))
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "station":
                patterns[(fields[1], fields[2])] = (fields[3], fields[4])
            elif fields[0] == "member":
                members[(fields[1], fields[2])].append((fields[3], tuple(map(float, fields[4:8]))))
            elif fields[0] == "wire":
                wires[tuple(fields[1:4])][fields[4]].append((fields[5], *map(float, fields[6:10])))
            elif fields[0] == "terminal":
                terminals[tuple(fields[1:4])][fields[4]].append(tuple(map(float, fields[5:9])))
    return patterns, members, wires, terminals


def near(point, box, reach=PIN_REACH):
    return box[0] - reach <= point[0] <= box[2] + reach and box[1] - reach <= point[1] <= box[3] + reach


def segment_wire(pieces, pins):
    """The pieces of a net that join the segment's pins: branches that end away from every pin of the segment,
    such as a scan branch to the next flop's SI, are cut back until only the segment's own tree is left."""
    ends = collections.Counter()
    for layer, x0, y0, x1, y1 in pieces:
        ends[(round(x0, 3), round(y0, 3))] += 1
        ends[(round(x1, 3), round(y1, 3))] += 1
    kept = list(pieces)
    while True:
        loose = set()
        for point, degree in ends.items():
            if degree == 1 and not any(near(point, box) for box in pins):
                loose.add(point)
        if not loose:
            return kept
        remaining = []
        for piece in kept:
            start = (round(piece[1], 3), round(piece[2], 3))
            end = (round(piece[3], 3), round(piece[4], 3))
            if start in loose or end in loose:
                ends[start] -= 1
                ends[end] -= 1
            else:
                remaining.append(piece)
        kept = remaining


def outside_length(piece, boxes):
    """Length of a straight piece that lies in none of the boxes."""
    layer, x0, y0, x1, y1 = piece
    length = abs(x1 - x0) + abs(y1 - y0)
    if length == 0:
        return 0.0
    spans = []
    for bx0, by0, bx1, by1 in boxes:
        low, high = 0.0, 1.0
        for start, delta, lower, upper in ((x0, x1 - x0, bx0, bx1), (y0, y1 - y0, by0, by1)):
            if delta == 0:
                if not lower - 1e-3 <= start <= upper + 1e-3:
                    low, high = 1.0, 0.0
            else:
                first = (lower - 1e-3 - start) / delta
                second = (upper + 1e-3 - start) / delta
                low = max(low, min(first, second))
                high = min(high, max(first, second))
        if low < high:
            spans.append((low, high))
    covered = 0.0
    reach = 0.0
    for low, high in sorted(spans):
        low = max(low, reach)
        if high > low:
            covered += high - low
            reach = high
    return max(0.0, 1.0 - covered) * length


def wire_by_segment(wires, terminals):
    """Each segment's own routed pieces, net by net."""
    result = {}
    for key, nets in wires.items():
        result[key] = {net: segment_wire(pieces, terminals[key].get(net, [])) for net, pieces in nets.items()}
    return result


def layer_lengths(nets):
    lengths = collections.Counter()
    for pieces in nets.values():
        for layer, x0, y0, x1, y1 in pieces:
            lengths[layer] += abs(x1 - x0) + abs(y1 - y0)
    return lengths


def lef_sizes(files):
    """Width and height (um) of each cell of the LEF files."""
    sizes = {}
    for path in files:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def_cells(path, sizes):
    """Placed cells of a DEF as name -> (master, box in um), names without escapes."""
    if not os.path.exists(path):
        raise PlanError(f"missing DEF {path}")
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or start < 0 or end < 0:
        raise PlanError(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    cells = {}
    for entry in text[start:end].split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if not match:
            continue
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            raise PlanError(f"{path}: cell {master} of {name} is in none of the LEF files")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / scale, int(y) / scale
        cells[name.replace("\\", "")] = (master, (x0, y0, x0 + width, y0 + height))
    return cells
