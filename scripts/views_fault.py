#!/usr/bin/env python3
"""Copies the small hand-off views into a folder and plants the fault that a tests/cases/views_*.fault file
describes, for the views check's bad inputs."""

import argparse
import glob
import os
import re
import shutil
import sys


def fail(message):
    sys.exit(f"views_fault: {message}")


def shift_numbers(text, delta):
    return re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match.group(0)) + delta:.2f}", text)


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def move_pin(text, name, dx, dy):
    match = re.search(r"^  PIN %s\n(.*?)^  END %s\n" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not match:
        fail(f"the LEF has no pin {name}")

    def moved(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
        return f"RECT  {x0 + dx:.3f} {y0 + dy:.3f} {x1 + dx:.3f} {y1 + dy:.3f} ;"

    body = re.sub(r"RECT\s+([-\d. ]+?)\s*;", moved, match.group(1))
    return text[:match.start(1)] + body + text[match.end(1):]


def add_obstruction(text, layer, box):
    index = text.index("  OBS\n") + len("  OBS\n")
    return text[:index] + f"    LAYER {layer} ;\n     RECT  {' '.join(box)} ;\n" + text[index:]


def drop_obstruction(text, layer):
    found = re.search(r"^    LAYER %s ;\n(?:     RECT .*\n)+" % re.escape(layer), text[text.index("  OBS\n"):], re.M)
    if not found:
        fail(f"the LEF has no obstruction on {layer}")
    start = text.index("  OBS\n") + found.start()
    return text[:start] + text[start + len(found.group(0)):]


def shift_arcs(text, pin, kind, delta):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        fail(f"the model has no pin {pin}")
    end = group_end(text, start)
    body = text[start:end]
    changed = 0
    position = 0
    pieces = []
    for match in re.finditer(r"timing\(\)\s*\{", body):
        if match.start() < position:
            continue
        stop = group_end(body, match.start())
        group = body[match.start():stop]
        if re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(kind), group):
            group = re.sub(r'values\(([^)]*)\)', lambda values: "values(" + shift_numbers(values.group(1), delta) + ")", group)
            changed += 1
        pieces.append(body[position:match.start()] + group)
        position = stop
    pieces.append(body[position:])
    if not changed:
        fail(f"pin {pin} has no {kind} arc")
    return text[:start] + "".join(pieces) + text[end:]


def shift_arrival(text, clock, delta):
    def reference(match):
        return f"{match.group(1)}{float(match.group(2)) + delta:.1f} ps early and {float(match.group(3)) + delta:.1f} ps late"

    text, count = re.subn(r"(# %s reaches .* at )(\S+) ps early and (\S+) ps late" % re.escape(clock), reference, text)
    if not count:
        fail(f"the SDC states no reference arrival of {clock}")

    def delay(match):
        sign = 1 if match.group(1) == "input" else -1
        return f"set_{match.group(1)}_delay -clock {clock} -{match.group(2)} {float(match.group(3)) + sign * delta:.1f}"

    return re.sub(r"set_(input|output)_delay -clock %s -(max|min) (\S+)" % re.escape(clock), delay, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault")
    parser.add_argument("views", help="folder of the built views")
    parser.add_argument("output", help="folder for the faulty copy")
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    for pattern in ("scc.lef", "pins.csv", "scc_*.lib", "scc_*.sdc"):
        sources = glob.glob(os.path.join(arguments.views, pattern))
        if not sources:
            fail(f"no {pattern} in {arguments.views}")
        for source in sources:
            shutil.copy(source, arguments.output)

    with open(arguments.fault) as handle:
        edits = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    for words in edits:
        kind = words[0]
        target = os.path.join(arguments.output, "scc.lef" if kind.startswith("lef") else words[1])
        with open(target) as handle:
            text = handle.read()
        if kind == "lef-pin":
            text = move_pin(text, words[1], float(words[2]), float(words[3]))
        elif kind == "lef-obstruction":
            text = add_obstruction(text, words[1], words[2:6])
        elif kind == "lef-drop-obstruction":
            text = drop_obstruction(text, words[1])
        elif kind == "lib-arc":
            text = shift_arcs(text, words[2], words[3], float(words[4]))
        elif kind == "sdc-arrival":
            text = shift_arrival(text, words[2], float(words[3]))
        else:
            fail(f"unknown edit {kind} in {arguments.fault}")
        with open(target, "w") as handle:
            handle.write(text)
        print(f"views_fault: {' '.join(words)}")


if __name__ == "__main__":
    main()
