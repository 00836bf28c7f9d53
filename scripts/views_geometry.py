#!/usr/bin/env python3
"""Checks the hand-off abstract against the pin order, the frozen outline and the final DEF, and the GDS against the
final DEF. Prints a line starting FAIL for every difference."""

import argparse
import csv
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

EPSILON = 0.0015
CLOSED_LAYERS = [f"M{index}" for index in range(1, 8)]
OUTLINE_SIDES = {"bottom": "south", "top": "north", "left": "west", "right": "east"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_lef(path):
    lef = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                lef["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": []}
                lef["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif words[0] == "DIRECTION" and pin:
                pin["direction"] = words[1].lower()
            elif words[0] == "USE" and pin:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if in_obstruction:
                    lef["obstructions"].setdefault(layer, []).append(rect)
                elif pin:
                    pin["rects"].append((layer, rect))
    if lef["size"] is None:
        sys.exit(f"views_geometry: {path} has no SIZE")
    return lef


def read_def(path, with_wiring):
    definition = {"design": None, "die": None, "layers": set(), "pin_layers": set()}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                definition["design"] = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                points = list(zip(values[0::2], values[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                definition["die"] = [(x / units, y / units) for x, y in points]
                if not with_wiring:
                    break
            elif words[0] in ("PINS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section in ("NETS", "SPECIALNETS"):
                for keyword, layer in zip(words, words[1:]):
                    if keyword in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                        definition["layers"].add(layer)
            elif section == "PINS":
                for keyword, layer in zip(words, words[1:]):
                    if keyword == "LAYER":
                        definition["pin_layers"].add(layer)
    if definition["die"] is None:
        sys.exit(f"views_geometry: {path} has no DIEAREA")
    return definition


def bounding(rects):
    return (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
            max(rect[2] for rect in rects), max(rect[3] for rect in rects))


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if y0 <= EPSILON:
        return "south"
    if y1 >= height - EPSILON:
        return "north"
    if x0 <= EPSILON:
        return "west"
    if x1 >= width - EPSILON:
        return "east"
    return "inside"


def inside(polygon, x, y):
    crossings = 0
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            crossings += 1
    return crossings % 2 == 1


def check_pins(lef, rows):
    width, height = lef["size"]
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    listed = {row["port"]: row for row in rows}
    for name in sorted(set(signals) - set(listed)):
        fail(f"pin {name} is in the LEF, not in pins.csv")
    for name in sorted(set(listed) - set(signals)):
        fail(f"pin {name} is in pins.csv, not in the LEF")
    moved = 0
    for name in sorted(set(signals) & set(listed)):
        pin, row = signals[name], listed[name]
        layers = {layer for layer, _ in pin["rects"]}
        box = bounding([rect for _, rect in pin["rects"]])
        edge = edge_of(box, width, height)
        along = box[2] - box[0] if edge in ("south", "north") else box[3] - box[1]
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        problems = []
        if layers != {row["layer"]}:
            problems.append(f"layer {' '.join(sorted(layers))} against {row['layer']}")
        if pin["direction"] != row["direction"]:
            problems.append(f"direction {pin['direction']} against {row['direction']}")
        if edge != row["edge"]:
            problems.append(f"edge {edge} against {row['edge']}")
        if abs(center[0] - float(row["x"])) > EPSILON or abs(center[1] - float(row["y"])) > EPSILON:
            problems.append(f"centre ({center[0]:.3f} {center[1]:.3f}) against ({float(row['x']):.3f} {float(row['y']):.3f})")
        if abs(along - float(row["width"])) > EPSILON:
            problems.append(f"width {along:.3f} against {float(row['width']):.3f}")
        if problems:
            moved += 1
            fail(f"pin {name} in the LEF differs from pins.csv: {', '.join(problems)}")
    print(f"pins: {len(signals)} signal pins in the LEF, {len(listed)} in pins.csv, {moved} differ")


def same_polygon(first, second):
    def normal(points):
        points = [(round(x, 3), round(y, 3)) for x, y in points]
        area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
        if area < 0:
            points = points[::-1]
        start = points.index(min(points))
        return points[start:] + points[:start]
    return normal(first) == normal(second)


def check_outline(lef, definition, outline):
    width, height = lef["size"]
    if not same_polygon(outline["die"], definition["die"]):
        fail(f"outline die {outline['die']} differs from the DEF's {definition['die']}")
    xs = [x for x, _ in outline["die"]]
    ys = [y for _, y in outline["die"]]
    if abs(max(xs) - min(xs) - width) > EPSILON or abs(max(ys) - min(ys) - height) > EPSILON:
        fail(f"outline die spans {max(xs) - min(xs):.3f} x {max(ys) - min(ys):.3f} um, the LEF {width:.3f} x {height:.3f} um")
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    frozen = {pin["name"]: pin for pin in outline["pins"]}
    for name in sorted(set(signals) - set(frozen)):
        fail(f"outline pin {name} is in the LEF, not in the outline")
    for name in sorted(set(frozen) - set(signals)):
        fail(f"outline pin {name} is in the outline, not in the LEF")
    differ = 0
    for name in sorted(set(signals) & set(frozen)):
        pin, entry = signals[name], frozen[name]
        box = bounding([rect for _, rect in pin["rects"]])
        layers = {layer for layer, _ in pin["rects"]}
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        size = (box[2] - box[0], box[3] - box[1])
        side = OUTLINE_SIDES.get(entry["side"], entry["side"])
        problems = []
        if layers != {entry["layer"]}:
            problems.append(f"layer {' '.join(sorted(layers))} against {entry['layer']}")
        if side != edge_of(box, width, height):
            problems.append(f"side {edge_of(box, width, height)} against {entry['side']}")
        if abs(center[0] - entry["x"]) > EPSILON or abs(center[1] - entry["y"]) > EPSILON:
            problems.append(f"centre ({center[0]:.3f} {center[1]:.3f}) against ({entry['x']:.3f} {entry['y']:.3f})")
        if abs(size[0] - entry["width"]) > EPSILON or abs(size[1] - entry["height"]) > EPSILON:
            problems.append(f"size {size[0]:.3f} x {size[1]:.3f} against {entry['width']:.3f} x {entry['height']:.3f}")
        if problems:
            differ += 1
            fail(f"outline pin {name} in the LEF differs from the outline: {', '.join(problems)}")
    print(f"outline: {len(frozen)} frozen pins, {differ} differ from the LEF")


def check_obstructions(lef, die):
    """Each closed layer covers the die polygon and leaves what the polygon cuts from its box free."""
    width, height = lef["size"]
    for layer in CLOSED_LAYERS:
        rects = lef["obstructions"].get(layer, [])
        xs = sorted({0.0, width} | {x for x, _ in die} | {rect[index] for rect in rects for index in (0, 2)})
        ys = sorted({0.0, height} | {y for _, y in die} | {rect[index] for rect in rects for index in (1, 3)})
        uncovered = 0.0
        blocked = 0.0
        for x0, x1 in zip(xs, xs[1:]):
            for y0, y1 in zip(ys, ys[1:]):
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                covered = any(rect[0] <= middle[0] <= rect[2] and rect[1] <= middle[1] <= rect[3] for rect in rects)
                area = (x1 - x0) * (y1 - y0)
                if inside(die, *middle) and not covered:
                    uncovered += area
                elif covered and not inside(die, *middle):
                    blocked += area
        if uncovered > 1e-6:
            fail(f"obstructions on {layer} leave {uncovered:.3f} um2 of the outline open")
        if blocked > 1e-6:
            fail(f"obstructions on {layer} close {blocked:.3f} um2 outside the outline, in the notch")
    open_layers = sorted(layer for layer in lef["obstructions"] if layer in ("M9", "Pad"))
    if open_layers:
        fail(f"obstructions on {' '.join(open_layers)}, which stay open for the supply pins and the chip's bumps")
    print(f"obstructions: {' '.join(CLOSED_LAYERS)} judged over the outline of {len(die)} vertices")


def layer_map():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    tree = ElementTree.parse(os.path.join(platform, "KLayout", "asap7.lyt"))
    for node in tree.iter("lefdef"):
        text = node.findtext("layer-map")
        entries = re.findall(r"'(\S+) : (\d+)/(\d+)'", text or "")
        if entries:
            return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
    sys.exit("views_geometry: the platform's layer map has no entries")


def check_gds(path, definition):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [definition["design"]]:
        fail(f"gds top cell {' '.join(tops)}, the DEF's design {definition['design']}")
        return
    top = layout.top_cell()
    mapping = layer_map()
    expected = {mapping[name] for name in definition["layers"] if name in mapping}
    expected |= {mapping[f"{name}.PIN"] for name in definition["pin_layers"] if f"{name}.PIN" in mapping}
    drawn = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.shapes(index).is_empty():
            drawn.add((info.layer, info.datatype))
    names = {number: name for name, number in mapping.items()}
    for number in sorted(expected - drawn):
        fail(f"gds has no {names[number]} ({number[0]}/{number[1]}) at the top, which the DEF routes")
    for number in sorted(drawn - expected - {mapping["DIEAREA"]}):
        label = names.get(number, "an unmapped layer")
        if not label.endswith(".LABEL"):
            fail(f"gds draws {label} ({number[0]}/{number[1]}) at the top, which the DEF does not route")

    # the die outline as drawn
    outline = top.shapes(layout.layer(*mapping["DIEAREA"]))
    polygons = [shape.polygon.transformed(db.CplxTrans(layout.dbu)) for shape in outline.each() if shape.is_box() or shape.is_polygon()]
    if len(polygons) != 1:
        fail(f"gds has {len(polygons)} die outlines")
    else:
        points = [(point.x, point.y) for point in polygons[0].each_point_hull()]
        if not same_polygon(points, definition["die"]):
            fail(f"gds die outline {points} differs from the DEF's {definition['die']}")
    print(f"gds: top cell {top.name}, {len(drawn)} layers at the top, die outline of {len(definition['die'])} vertices")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("pins", help="pins.csv of the views")
    parser.add_argument("definition", help="final DEF of the block")
    parser.add_argument("--outline", help="frozen outline, flow/outline.json")
    parser.add_argument("--gds", help="GDS of the views, judged against the DEF")
    arguments = parser.parse_args()

    lef = read_lef(arguments.lef)
    definition = read_def(arguments.definition, arguments.gds is not None)
    with open(arguments.pins) as handle:
        rows = list(csv.DictReader(handle))

    width, height = lef["size"]
    xs = [x for x, _ in definition["die"]]
    ys = [y for _, y in definition["die"]]
    if abs(max(xs) - min(xs) - width) > EPSILON or abs(max(ys) - min(ys) - height) > EPSILON:
        fail(f"LEF size {width:.3f} x {height:.3f} um, DEF die {max(xs) - min(xs):.3f} x {max(ys) - min(ys):.3f} um")
    check_pins(lef, rows)
    if arguments.outline:
        with open(arguments.outline) as handle:
            check_outline(lef, definition, json.load(handle))
    else:
        print("outline: no frozen outline given, pins judged against pins.csv only")
    check_obstructions(lef, definition["die"])
    if arguments.gds:
        check_gds(arguments.gds, definition)
    if failures:
        print(f"views geometry: {len(failures)} differences")
        sys.exit(1)
    judged = ["pins.csv"] + (["the outline"] if arguments.outline else []) + ["the DEF"] + (["the GDS"] if arguments.gds else [])
    print(f"views geometry: the LEF agrees with {', '.join(judged[:-1])} and {judged[-1]}")


if __name__ == "__main__":
    main()
