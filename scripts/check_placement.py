#!/usr/bin/env python3
"""Holds a placed DEF of scc and the flow settings to the floorplan and scan targets, and a DEF's die, rows and pins
to the frozen outline."""

import argparse
import glob
import json
import os
import re
import sys

from freeze_outline import core_polygon, counter_clockwise, read_outline, row_bands

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
UTILIZATION_TARGET = 0.62
UTILIZATION_TOLERANCE = (0.95, 1.25)
CHAIN_SPREAD = 0.02
LEG_CONTROL_PORTS = re.compile(r"^(clk|rst_n|ring_\w+|scan_\w+)(\[\d+\])?$")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.items.append(name)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (\S.*)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip().strip("{}")
    return settings


def read_lefs():
    sizes = {}
    pin_edges = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")):
        macro = None
        pin = None
        xs = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    block = False
                    xs = []
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    block = True
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "RECT" and pin not in ("VDD", "VSS"):
                    xs.append((float(words[1]), float(words[3])))
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if block and xs and macro in sizes:
                        width = sizes[macro][0]
                        if all(x0 <= 0.05 for x0, _ in xs):
                            pin_edges[macro] = "west"
                        elif all(x1 >= width - 0.05 for _, x1 in xs):
                            pin_edges[macro] = "east"
                    macro = None
    return sizes, pin_edges


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "wire_layers": set()}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = int(match.group(1)) if match else 1000
    match = re.search(r"DIEAREA ((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not match:
        raise ValueError("no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    design["die"] = [(x / design["dbu"], y / design["dbu"]) for x, y in points]

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        status = None
        place = None
        orientation = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                status = word
                place = (int(words[index + 2]) / design["dbu"], int(words[index + 3]) / design["dbu"])
                orientation = words[index + 5]
        design["components"][unescape(words[1])] = {"master": words[2], "status": status, "place": place,
                                                     "orientation": orientation}

    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"layer": None, "place": None, "net": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[index + 2]) / design["dbu"], int(words[index + 3]) / design["dbu"])
            elif word == "NET":
                pin["net"] = unescape(words[index + 1])
        design["pins"][unescape(words[1])] = pin

    for statement in section("NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        design["nets"][unescape(words[1])] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            design["wire_layers"].add(layer)

    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section("SPECIALNETS")):
        design["special_layers"].add(layer)
    return design


def l_shape(die):
    """Width, height, notch corner and the L test for a die of six vertices."""
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    x0, xm, x1 = xs
    y0, ym, y1 = ys
    if (xm, ym) not in die or (x1, y1) in die:
        return None
    return {"x0": x0, "y0": y0, "x1": x1, "y1": y1, "notch_x": xm, "notch_y": ym}


def inside_l(shape, x0, y0, x1, y1):
    if x0 < shape["x0"] - 1e-6 or y0 < shape["y0"] - 1e-6 or x1 > shape["x1"] + 1e-6 or y1 > shape["y1"] + 1e-6:
        return False
    return not (x1 > shape["notch_x"] + 1e-6 and y1 > shape["notch_y"] + 1e-6)


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def pin_side(component, pin_edges):
    edge = pin_edges.get(component["master"])
    if edge is None:
        return None
    flipped = component["orientation"] in ("FN", "S")
    if flipped:
        return "east" if edge == "west" else "west"
    return edge


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--outline", default="flow/outline.json")
    parser.add_argument("--outline-only", action="store_true", help="compare die, rows and pins, and nothing else")
    arguments = parser.parse_args()

    failures = Failures()
    check_outline(arguments.def_file, arguments.outline, failures)
    if arguments.outline_only:
        return finish(failures)
    settings = read_settings(arguments.settings)
    sizes, pin_edges = read_lefs()
    design = read_def(arguments.def_file)

    margin = float(settings["core_margin"])
    halo = float(settings["macro_halo"])
    channel = float(settings["channel"])
    target = UTILIZATION_TARGET
    chains = int(settings["scan_chains"])

    # outline
    shape = l_shape(design["die"])
    failures.check("outline", shape is not None, f"die {design['die']}")
    if shape is None:
        return finish(failures)
    width = shape["x1"] - shape["x0"] - 2 * margin
    height = shape["y1"] - shape["y0"] - 2 * margin
    notch_width = shape["x1"] - shape["notch_x"]
    notch_height = shape["y1"] - shape["notch_y"]
    core_area = width * height - notch_width * notch_height
    ratio = width / height
    failures.check("outline ratio", abs(ratio - 1.5) < 0.01, f"core box {width:.2f} x {height:.2f} um, {ratio:.3f}")
    failures.check("notch", abs(notch_width - width / 2) < 0.2 and abs(notch_height - height / 4) < 0.2,
                   f"{notch_width:.2f} x {notch_height:.2f} um")

    components = design["components"]
    macros = {name: item for name, item in components.items() if item["master"] in pin_edges}
    cells = {name: item for name, item in components.items() if name not in macros}

    # placement
    unplaced = [name for name, item in components.items() if item["place"] is None]
    failures.check("placed", not unplaced and components, f"{len(components)} instances, {len(unplaced)} unplaced"
                   + (f", first {unplaced[0]}" if unplaced else ""))
    outside = [name for name, item in components.items()
               if item["place"] is not None and item["master"] in sizes and not inside_l(shape, *box(item, sizes))]
    failures.check("inside the L", not outside, f"{len(outside)} instances outside the core or in the notch"
                   + (f", first {outside[0]}" if outside else ""))

    # utilization
    used = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in components.values()
               if item["master"] in sizes)
    utilization = used / core_area
    low, high = UTILIZATION_TOLERANCE
    failures.check("utilization", target * low <= utilization <= target * high,
                   f"{utilization:.1%} of the L core ({core_area:.0f} um2), floorplan target {target:.0%}")

    # keep-outs around macros
    macro_boxes = {name: box(item, sizes) for name, item in macros.items() if item["place"]}
    names = sorted(macro_boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if overlap(macro_boxes[a], macro_boxes[b], 0.0)]
    failures.check("macro overlap", not overlaps, f"{len(overlaps)} pairs" + (f", first {overlaps[0]}" if overlaps else ""))
    intruders = []
    grid = {}
    tile = 20.0
    for name, (x0, y0, x1, y1) in macro_boxes.items():
        for gx in range(int((x0 - halo) // tile), int((x1 + halo) // tile) + 1):
            for gy in range(int((y0 - halo) // tile), int((y1 + halo) // tile) + 1):
                grid.setdefault((gx, gy), []).append(name)
    for name, item in cells.items():
        if item["place"] is None or item["master"] not in sizes:
            continue
        cell_box = box(item, sizes)
        key = (int(cell_box[0] // tile), int(cell_box[1] // tile))
        for macro in grid.get(key, []):
            if overlap(cell_box, macro_boxes[macro], halo - 0.001):
                intruders.append((name, macro))
                break
    failures.check("macro halo", not intruders and macro_boxes,
                   f"{len(macro_boxes)} macros, {len(intruders)} cells within {halo} um"
                   + (f", first {intruders[0]}" if intruders else ""))

    # macro pins face logic: open core in front of the pin edge
    blocked = []
    for name, item in macros.items():
        if not item["place"]:
            continue
        x0, y0, x1, y1 = macro_boxes[name]
        side = pin_side(item, pin_edges)
        reach = 0.9 * channel
        front = (x1, y0, x1 + reach, y1) if side == "east" else (x0 - reach, y0, x0, y1)
        if side is None or not inside_l(shape, front[0], front[1], front[2], front[3]):
            blocked.append((name, side, "core edge"))
            continue
        for other, other_box in macro_boxes.items():
            if other != name and overlap(front, other_box, 0.0):
                blocked.append((name, side, other))
                break
    failures.check("macro pins face logic", not blocked,
                   f"{len(macros)} macros, {len(blocked)} with their pin edge against a macro or the core edge"
                   + (f", first {blocked[0]}" if blocked else ""))

    # pin sides
    tolerance = 0.5
    die_top = shape["y1"]
    die_right = shape["x1"]
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["place"] is None:
            misplaced.append((name, "unplaced"))
            continue
        x, y = pin["place"]
        on_notch = (abs(y - shape["notch_y"]) < tolerance and x > shape["notch_x"] - tolerance) or \
                   (abs(x - shape["notch_x"]) < tolerance and y > shape["notch_y"] - tolerance)
        if on_notch:
            misplaced.append((name, "notch edge"))
        elif name.startswith("in_"):
            if not (abs(y - die_top) < tolerance and x < shape["notch_x"]):
                misplaced.append((name, "not on the top edge of the tall leg"))
        elif name.startswith("out_"):
            if not (abs(x - die_right) < tolerance and y < shape["notch_y"]):
                misplaced.append((name, "not on the right edge of the lower leg"))
        elif LEG_CONTROL_PORTS.match(name):
            if not (abs(y - shape["y0"]) < tolerance and x < shape["notch_x"]):
                misplaced.append((name, "not on the bottom edge at left"))
        else:
            misplaced.append((name, "unknown port"))
        if pin["layer"] not in SIGNAL_LAYERS:
            misplaced.append((name, f"on {pin['layer']}"))
    notch_pins = [name for name, reason in misplaced if reason == "notch edge"]
    failures.check("pins on notch edges", not notch_pins, f"{len(notch_pins)}" + (f", first {notch_pins[0]}" if notch_pins else ""))
    failures.check("pin sides", not misplaced and design["pins"],
                   f"{len(design['pins'])} pins, {len(misplaced)} misplaced" + (f", first {misplaced[0]}" if misplaced else ""))

    # scan chains
    check_scan(design, settings, chains, failures)

    # routing layers
    signal = settings.get("signal_layers", "")
    match = re.match(r"^(M\d)-(M\d)$", signal)
    layers_ok = bool(match) and match.group(1) in SIGNAL_LAYERS and match.group(2) in SIGNAL_LAYERS
    failures.check("signal layers setting", layers_ok, f"signal_layers {signal}")
    stray = sorted(layer for layer in design["wire_layers"] if layer not in SIGNAL_LAYERS)
    failures.check("signal wires", not stray, f"layers {sorted(design['wire_layers']) or 'none routed yet'}")
    missing = [layer for layer in SUPPLY_LAYERS if layer not in design["special_layers"]]
    failures.check("supply straps", not missing, f"supply layers {sorted(design['special_layers'])}")

    return finish(failures)


def check_outline(def_file, outline_file, failures):
    with open(outline_file) as handle:
        frozen = json.load(handle)
    outline = read_outline(def_file)
    dbu = outline["dbu"]

    def to_dbu(value):
        return round(value * dbu)

    def points(polygon):
        return " ".join(f"({x / dbu:.3f} {y / dbu:.3f})" for x, y in polygon)

    die = counter_clockwise(outline["die"])
    frozen_die = [(to_dbu(x), to_dbu(y)) for x, y in frozen["die"]]
    failures.check("outline die", die == frozen_die,
                   points(die) + ("" if die == frozen_die else f", frozen {points(frozen_die)}"))

    try:
        rows = row_bands(outline["rows"])
        core = core_polygon(rows)
        problem = None
    except ValueError as error:
        rows = None
        core = []
        problem = str(error)
    frozen_core = [(to_dbu(x), to_dbu(y)) for x, y in frozen["core"]]
    failures.check("outline core", core == frozen_core,
                   (problem or points(core)) + ("" if core == frozen_core else f", frozen {points(frozen_core)}"))

    frozen_rows = dict(frozen["rows"])
    frozen_rows["site_width"] = to_dbu(frozen_rows["site_width"])
    frozen_rows["row_height"] = to_dbu(frozen_rows["row_height"])
    frozen_rows["bands"] = [{"x": to_dbu(band["x"]), "y": to_dbu(band["y"]), "rows": band["rows"],
                             "sites": band["sites"]} for band in frozen_rows["bands"]]

    def describe(bands):
        return ", ".join(f"{band['rows']} x {band['sites']} sites at ({band['x'] / dbu:.3f} {band['y'] / dbu:.3f})"
                         for band in bands)

    detail = problem or f"{rows['site']} rows {describe(rows['bands'])}, orientations {'/'.join(rows['orientations'])}"
    if rows != frozen_rows:
        detail += f", frozen {describe(frozen_rows['bands'])}, orientations {'/'.join(frozen_rows['orientations'])}"
    failures.check("outline rows", rows == frozen_rows, detail)

    def shape(layer, x, y, width, height):
        return f"{layer} at ({x / dbu:.3f} {y / dbu:.3f}) {width / dbu:.3f} x {height / dbu:.3f} um"

    differences = []
    for pin in frozen["pins"]:
        expected = shape(pin["layer"], to_dbu(pin["x"]), to_dbu(pin["y"]), to_dbu(pin["width"]), to_dbu(pin["height"]))
        found = outline["pins"].get(pin["name"])
        if found is None or found["location"] is None or found["rect"] is None or len(found["rect"]) != 4:
            differences.append(f"{pin['name']} is missing or unplaced, frozen on {expected}")
            continue
        x0, y0, x1, y1 = found["rect"]
        x, y = found["location"]
        actual = shape(found["layer"], x + (x0 + x1) // 2, y + (y0 + y1) // 2, x1 - x0, y1 - y0)
        if found["shapes"] != 1:
            actual += f" in {found['shapes']} shapes"
        if found["orientation"] != "N":
            actual += f" turned {found['orientation']}"
        if actual != expected:
            differences.append(f"{pin['name']} on {actual}, frozen on {expected}")
    names = {pin["name"] for pin in frozen["pins"]}
    for name in sorted(set(outline["pins"]) - names):
        differences.append(f"{name} is no frozen pin")
    failures.check("outline pins", not differences,
                   f"{len(frozen['pins'])} frozen pins, {len(differences)} differ in {def_file}")
    for difference in differences[:10]:
        print(f"  {difference}")
    if len(differences) > 10:
        print(f"  and {len(differences) - 10} more")


def overlap(a, b, gap):
    return a[0] < b[2] + gap and b[0] < a[2] + gap and a[1] < b[3] + gap and b[1] < a[3] + gap


def check_scan(design, settings, chains, failures):
    components = design["components"]
    scan_flops = {name for name, item in components.items() if item["master"].startswith("SDFH")}
    plain_flops = [name for name, item in components.items() if item["master"].startswith("DFFHQN")]
    failures.check("scan flops", scan_flops and not plain_flops,
                   f"{len(scan_flops)} scan flops, {len(plain_flops)} plain QN flops left")

    loads = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            master = components.get(instance, {}).get("master", "")
            if (master.startswith("SDFH") and pin == "SI") or re.match(r"^(BUF|INV|HB|CKINV)", master) and pin == "A":
                loads.setdefault(net, []).append((instance, pin))
            if (master.startswith("SDFH") and pin == "QN") or re.match(r"^(BUF|INV|HB|CKINV)", master) and pin == "Y":
                drivers[(instance, pin)] = net

    def next_stage(net):
        found = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN" or pin == "SI":
                    found.append((instance, pin))
                else:
                    following = drivers.get((instance, "Y"))
                    if following:
                        queue.append(following)
        return found

    port_nets = {name: pin["net"] for name, pin in design["pins"].items()}
    first_stage = re.compile(settings.get("synchronizer_first_stage", r"\.stage1(\[\d+\])?$"))
    lengths = []
    covered = set()
    problems = []
    for chain in range(chains):
        net = port_nets.get(f"scan_in[{chain}]")
        members = []
        while net is not None:
            stage = next_stage(net)
            if len(stage) != 1:
                problems.append(f"chain {chain} forks or stops after {len(members)} flops")
                break
            instance, pin = stage[0]
            if instance == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {pin}")
                break
            if instance in covered:
                problems.append(f"chain {chain} meets {instance} twice")
                break
            covered.add(instance)
            members.append(instance)
            net = drivers.get((instance, "QN"))
        lengths.append(len(members))
        if members and first_stage.search(members[-1]):
            problems.append(f"chain {chain} ends on the first synchronizer stage {members[-1]}")
    missing = len(scan_flops - covered)
    spread = (max(lengths) - min(lengths)) / max(1, max(lengths)) if lengths else 1.0
    failures.check("scan chains", not problems and missing == 0 and spread <= CHAIN_SPREAD and min(lengths) > 0,
                   f"{chains} chains of {min(lengths)} to {max(lengths)} flops, {missing} scan flops on no chain"
                   + (f", {problems[0]}" if problems else ""))


def finish(failures):
    if failures.items:
        print(f"check_placement: {len(failures.items)} failed: {', '.join(failures.items)}")
        return 1
    print("check_placement: all passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_placement: could not run: {error!r}")
        sys.exit(2)
