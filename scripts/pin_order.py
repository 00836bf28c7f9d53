#!/usr/bin/env python3
"""Writes the pin order of a placed scc DEF as CSV, edge by edge counterclockwise around the die outline."""

import csv
import re
import sys

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "FEEDTHRU": "inout"}
FACING = {(1, 0): "south", (0, 1): "east", (-1, 0): "north", (0, -1): "west"}


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


def read_def(path):
    units = None
    die = None
    declared = None
    statements = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(values[0::2], values[1::2]))
            elif words[0] == "PINS":
                declared = int(words[1])
                in_pins = True
                statement = ""
            elif in_pins and words[:2] == ["END", "PINS"]:
                break
            elif in_pins:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    statements.append(statement)
                    statement = ""
    if units is None or die is None or declared is None:
        sys.exit(f"pin_order: {path} lacks its UNITS, DIEAREA or PINS")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(statements) != declared:
        sys.exit(f"pin_order: {path} declares {declared} pins and holds {len(statements)}")
    return units, die, [parse_pin(statement) for statement in statements]


def parse_pin(statement):
    name = re.match(r"\s*-\s+(\S+)", statement).group(1)
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if not shapes or not place:
        sys.exit(f"pin_order: pin {name} has no shape or no place")
    if len({layer for layer, *_ in shapes}) > 1:
        sys.exit(f"pin_order: pin {name} has shapes on several layers")
    origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
    corners = []
    for _, *values in shapes:
        x0, y0, x1, y1 = (int(value) for value in values)
        for x, y in ((x0, y0), (x1, y1)):
            dx, dy = orient(x, y, orientation)
            corners.append((origin_x + dx, origin_y + dy))
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return {
        "name": name,
        "direction": DIRECTIONS.get(direction.group(1) if direction else "", "inout"),
        "use": use.group(1) if use else "SIGNAL",
        "layer": shapes[0][0],
        "box": (min(xs), min(ys), max(xs), max(ys)),
    }


def outline_edges(die):
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))
    points = die if area > 0 else die[::-1]
    start = min(range(len(points)), key=lambda index: (points[index][1], points[index][0]))
    points = points[start:] + points[:start]
    left = min(x for x, _ in points)
    right = max(x for x, _ in points)
    bottom = min(y for _, y in points)
    top = max(y for _, y in points)

    edges = []
    inner = {}
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 != x1 and y0 != y1:
            sys.exit("pin_order: the die outline is not rectilinear")
        step = ((x1 > x0) - (x1 < x0), (y1 > y0) - (y1 < y0))
        facing = FACING[step]
        on_box = {"south": y0 == bottom, "north": y0 == top, "west": x0 == left, "east": x0 == right}[facing]
        if on_box:
            name = facing
        else:
            inner[facing] = inner.get(facing, 0) + 1
            name = f"notch_{facing}" + (f"_{inner[facing]}" if inner[facing] > 1 else "")
        edges.append({"name": name, "start": (x0, y0), "end": (x1, y1), "step": step, "notch": not on_box})
    return edges


def touches(box, edge):
    x0, y0, x1, y1 = box
    (ax, ay), (bx, by) = edge["start"], edge["end"]
    if ay == by:
        return y0 <= ay <= y1 and max(x0, min(ax, bx)) < min(x1, max(ax, bx))
    return x0 <= ax <= x1 and max(y0, min(ay, by)) < min(y1, max(ay, by))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py DEF CSV")
    units, die, pins = read_def(sys.argv[1])
    edges = outline_edges(die)

    rows = {edge["name"]: [] for edge in edges}
    faults = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = next((edge for edge in edges if touches(pin["box"], edge)), None)
        if edge is None:
            faults.append(f"{pin['name']} is off the die outline")
            continue
        if edge["notch"]:
            faults.append(f"{pin['name']} is on the notch edge {edge['name']}")
            continue
        x0, y0, x1, y1 = pin["box"]
        along = (x1 - x0) if edge["step"][1] == 0 else (y1 - y0)
        center = ((x0 + x1) / 2, (y0 + y1) / 2)
        distance = (center[0] - edge["start"][0]) * edge["step"][0] + (center[1] - edge["start"][1]) * edge["step"][1]
        rows[edge["name"]].append((distance, pin, along, center))
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(f"pin_order: {len(faults)} of {len(pins)} pins off the outer edges of the outline")

    with open(sys.argv[2], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["port", "direction", "width", "edge", "layer", "x", "y"])
        for edge in edges:
            placed = sorted(rows[edge["name"]], key=lambda row: (row[0], row[1]["name"]))
            for _, pin, along, (x, y) in placed:
                writer.writerow([pin["name"], pin["direction"], f"{along / units:.3f}", edge["name"], pin["layer"],
                                 f"{x / units:.3f}", f"{y / units:.3f}"])
            if placed:
                first, last = placed[0], placed[-1]
                layers = sorted({row[1]["layer"] for row in placed})
                print(f"{edge['name']}: {len(placed)} pins on {' '.join(layers)}, {first[1]['name']} at "
                      f"({first[3][0] / units:.3f} {first[3][1] / units:.3f}) to {last[1]['name']} at "
                      f"({last[3][0] / units:.3f} {last[3][1] / units:.3f})")
            else:
                print(f"{edge['name']}: no pins")


if __name__ == "__main__":
    main()
