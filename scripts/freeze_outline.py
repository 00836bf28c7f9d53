#!/usr/bin/env python3
"""Writes the frozen outline of scc (die, core, rows and pins) from a DEF to flow/outline.json."""

import argparse
import re
import sys

SIDES = {(0, -1): "bottom", (1, 0): "right", (0, 1): "top", (-1, 0): "left"}


def unescape(name):
    return name.replace("\\", "")


def read_outline(path):
    """Die, rows and pins of a DEF in database units, read without the rest of the file."""
    outline = {"dbu": None, "die": None, "rows": [], "pins": {}}
    statement = ""
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if in_pins:
                if line.startswith("END PINS"):
                    break
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    read_pin(statement, outline["pins"])
                    statement = ""
            elif line.startswith("UNITS DISTANCE MICRONS"):
                outline["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                statement = line
                while not statement.rstrip().endswith(";"):
                    statement += next(handle)
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                outline["die"] = [(int(x), int(y)) for x, y in points]
                statement = ""
            elif line.startswith("ROW "):
                outline["rows"].append(read_row(line))
            elif line.startswith("PINS "):
                in_pins = True
    if outline["dbu"] is None or outline["die"] is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    if len(outline["die"]) == 2:
        (x0, y0), (x1, y1) = outline["die"]
        outline["die"] = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return outline


def read_row(line):
    words = line.split()
    row = {"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]), "orientation": words[5],
           "sites": 1, "lines": 1, "step": 0}
    if "DO" in words:
        at = words.index("DO")
        row["sites"] = int(words[at + 1])
        row["lines"] = int(words[at + 3])
        if "STEP" in words:
            row["step"] = int(words[words.index("STEP") + 1])
    if row["lines"] != 1:
        raise ValueError(f"row {row['name']} is vertical")
    return row


def read_pin(statement, pins):
    words = statement.replace(";", " ").split()
    if len(words) < 2 or words[0] != "-":
        return
    name = unescape(words[1])
    pin = {"layer": None, "rect": None, "status": None, "location": None, "orientation": None, "shapes": 0}
    for index, word in enumerate(words):
        if word == "LAYER":
            pin["shapes"] += 1
            pin["layer"] = words[index + 1]
            numbers = [int(value) for value in words[index + 2:index + 12] if re.match(r"^-?\d+$", value)]
            pin["rect"] = tuple(numbers[:4])
        elif word in ("FIXED", "PLACED", "COVER"):
            pin["status"] = word
            pin["location"] = (int(words[index + 2]), int(words[index + 3]))
            pin["orientation"] = words[index + 5]
    pins[name] = pin


def counter_clockwise(points):
    """The polygon counter-clockwise from its lowest left vertex, without repeated or collinear points."""
    points = [point for index, point in enumerate(points) if point != points[index - 1]]
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points.reverse()
    kept = []
    for index, point in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % len(points)]
        cross = (point[0] - before[0]) * (after[1] - point[1]) - (point[1] - before[1]) * (after[0] - point[0])
        if cross != 0:
            kept.append(point)
    start = kept.index(min(kept, key=lambda point: (point[1], point[0])))
    return kept[start:] + kept[:start]


def row_bands(rows):
    """The rows before any cut, as bands of equal span, from the row segments of a DEF.

    Memories cut rows at the core edge as well as inside it, so the span of a line is taken from the lines below
    and above it too: the narrowest of the widest spans on either side. This holds for a core that is a box or an L,
    or any core whose left and right edges each step only one way.
    """
    if not rows:
        raise ValueError("no rows")
    sites = {row["site"] for row in rows}
    steps = {row["step"] for row in rows if row["sites"] > 1}
    if len(sites) != 1 or len(steps) != 1:
        raise ValueError(f"rows of sites {sorted(sites)} and steps {sorted(steps)}")
    step = steps.pop()
    lines = {}
    for row in rows:
        line = lines.setdefault(row["y"], {"low": row["x"], "high": row["x"], "orientations": set(), "segments": []})
        line["low"] = min(line["low"], row["x"])
        line["high"] = max(line["high"], row["x"] + row["sites"] * step)
        line["orientations"].add(row["orientation"])
        line["segments"].append(row)
    ys = sorted(lines)
    heights = {b - a for a, b in zip(ys, ys[1:])}
    if len(heights) > 1:
        raise ValueError(f"row spacing varies ({sorted(heights)[:4]}), so a row is missing or shifted")
    height = heights.pop() if heights else None

    # envelope from below and from above
    below = []
    for y in ys:
        low, high = lines[y]["low"], lines[y]["high"]
        if below:
            low, high = min(low, below[-1][0]), max(high, below[-1][1])
        below.append((low, high))
    above = []
    for y in reversed(ys):
        low, high = lines[y]["low"], lines[y]["high"]
        if above:
            low, high = min(low, above[-1][0]), max(high, above[-1][1])
        above.append((low, high))
    above.reverse()

    orientations = []
    bands = []
    for index, y in enumerate(ys):
        line = lines[y]
        low = max(below[index][0], above[index][0])
        high = min(below[index][1], above[index][1])
        if (high - low) % step:
            raise ValueError(f"rows at y {y} span {high - low}, not a whole number of sites")
        for segment in line["segments"]:
            if (segment["x"] - low) % step:
                raise ValueError(f"row {segment['name']} is off the site grid of its line")
        if len(line["orientations"]) != 1:
            raise ValueError(f"rows at y {y} differ in orientation")
        orientation = line["orientations"].pop()
        if index < 2:
            orientations.append(orientation)
        elif orientation != orientations[index % 2]:
            raise ValueError(f"row at y {y} breaks the alternation {orientations}")
        if bands and bands[-1]["x"] == low and bands[-1]["sites"] * step == high - low:
            bands[-1]["rows"] += 1
        else:
            bands.append({"x": low, "y": y, "rows": 1, "sites": (high - low) // step})
    if len(orientations) == 2 and orientations[0] == orientations[1]:
        orientations = orientations[:1]
    return {"site": sites.pop(), "site_width": step, "row_height": height, "orientations": orientations,
            "bands": bands}


def core_polygon(rows):
    """The union of the bands, up the right side and down the left."""
    height = rows["row_height"]
    step = rows["site_width"]
    right = []
    left = []
    for band in rows["bands"]:
        top = band["y"] + band["rows"] * height
        high = band["x"] + band["sites"] * step
        right += [(high, band["y"]), (high, top)]
        left += [(band["x"], band["y"]), (band["x"], top)]
    return counter_clockwise(right + left[::-1])


def pin_side(rect, die):
    x0, y0, x1, y1 = rect
    for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
        normal = ((by > ay) - (by < ay), (ax > bx) - (ax < bx))
        if ay == by and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            if (normal[1] < 0 and y0 == ay) or (normal[1] > 0 and y1 == ay):
                return SIDES[normal]
        if ax == bx and min(ay, by) <= y0 and y1 <= max(ay, by):
            if (normal[0] < 0 and x0 == ax) or (normal[0] > 0 and x1 == ax):
                return SIDES[normal]
    return None


def frozen_pins(pins, die):
    frozen = []
    for name, pin in pins.items():
        if pin["shapes"] != 1 or pin["location"] is None or len(pin["rect"]) != 4:
            raise ValueError(f"pin {name} is not one placed shape")
        if pin["status"] != "FIXED" or pin["orientation"] != "N":
            raise ValueError(f"pin {name} is {pin['status']} {pin['orientation']}, not FIXED N")
        x0, y0, x1, y1 = pin["rect"]
        if x0 != -x1 or y0 != -y1:
            raise ValueError(f"pin {name} has its shape off centre: {pin['rect']}")
        x, y = pin["location"]
        side = pin_side((x + x0, y + y0, x + x1, y + y1), die)
        if side is None:
            raise ValueError(f"pin {name} does not touch the die boundary")
        frozen.append({"name": name, "layer": pin["layer"], "side": side, "x": x, "y": y,
                       "width": x1 - x0, "height": y1 - y0})
    return frozen


def frozen_outline(outline):
    die = counter_clockwise(outline["die"])
    rows = row_bands(outline["rows"])
    return {"die": die, "core": core_polygon(rows), "rows": rows, "pins": frozen_pins(outline["pins"], die)}


def microns(value, dbu):
    digits = len(str(dbu)) - 1
    sign = "-" if value < 0 else ""
    whole, part = divmod(abs(value), dbu)
    return f"{sign}{whole}.{part:0{digits}d}" if digits else f"{sign}{whole}"


def to_json(frozen, dbu, generated_by):
    def point_list(points):
        return "[" + ", ".join(f"[{microns(x, dbu)}, {microns(y, dbu)}]" for x, y in points) + "]"

    rows = frozen["rows"]
    bands = ",\n".join(f'      {{"x": {microns(band["x"], dbu)}, "y": {microns(band["y"], dbu)}, '
                       f'"rows": {band["rows"]}, "sites": {band["sites"]}}}' for band in rows["bands"])
    orientations = ", ".join(f'"{orientation}"' for orientation in rows["orientations"])
    pins = ",\n".join(f'    {{"name": "{pin["name"]}", "layer": "{pin["layer"]}", "side": "{pin["side"]}", '
                      f'"x": {microns(pin["x"], dbu)}, "y": {microns(pin["y"], dbu)}, '
                      f'"width": {microns(pin["width"], dbu)}, "height": {microns(pin["height"], dbu)}}}'
                      for pin in frozen["pins"])
    return (f'{{\n  "generated_by": "{generated_by}",\n'
            f'  "die": {point_list(frozen["die"])},\n'
            f'  "core": {point_list(frozen["core"])},\n'
            f'  "rows": {{\n    "site": "{rows["site"]}",\n'
            f'    "site_width": {microns(rows["site_width"], dbu)},\n'
            f'    "row_height": {microns(rows["row_height"], dbu)},\n'
            f'    "orientations": [{orientations}],\n'
            f'    "bands": [\n{bands}\n    ]\n  }},\n'
            f'  "pins": [\n{pins}\n  ]\n}}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help='what the DEF is, as in "the final DEF of run 10 (commit a27e71d)"')
    parser.add_argument("--output", default="flow/outline.json")
    arguments = parser.parse_args()

    outline = read_outline(arguments.def_file)
    dbu = outline["dbu"]
    if str(dbu).rstrip("0") != "1":
        raise ValueError(f"database units of {dbu} a micron do not give whole decimals")
    frozen = frozen_outline(outline)
    text = to_json(frozen, dbu, f"scripts/freeze_outline.py from {arguments.source}")
    with open(arguments.output, "w") as handle:
        handle.write(text)

    rows = frozen["rows"]
    sides = {}
    for pin in frozen["pins"]:
        sides[pin["side"]] = sides.get(pin["side"], 0) + 1
    print(f"die {len(frozen['die'])} vertices, core {len(frozen['core'])} vertices, "
          f"{sum(band['rows'] for band in rows['bands'])} rows in {len(rows['bands'])} bands, "
          f"{len(frozen['pins'])} pins ({', '.join(f'{count} {side}' for side, count in sorted(sides.items()))})")
    print(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError) as error:
        print(f"freeze_outline: {error}")
        sys.exit(1)
