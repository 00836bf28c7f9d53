"""Writes a copy of a DEF with the first register whose name matches a pattern moved to another place (um)."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("pattern", help="regular expression for the register's name, without DEF escapes")
    parser.add_argument("x", type=float)
    parser.add_argument("y", type=float)
    options = parser.parse_args()

    text = open(options.source).read()
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    pattern = re.compile(options.pattern)
    place = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))")
    names = []
    for match in re.finditer(r"\n\s*-\s+(\S+)\s+(\S+)[^;]*;", text[start:end]):
        name = match.group(1).replace("\\", "")
        if re.match(r"^(DFF|SDF)", match.group(2)) and pattern.search(name):
            names.append((name, match.start() + start, match.end() + start))
    if not names:
        sys.exit(f"bus_station_free: no register of {options.source} matches {options.pattern}")
    name, entry_start, entry_end = sorted(names)[0]
    entry = text[entry_start:entry_end]
    old = place.search(entry)
    if not old:
        sys.exit(f"bus_station_free: {name} is not placed in {options.source}")
    x, y = round(options.x * scale), round(options.y * scale)
    entry = entry[:old.start()] + f"{old.group(1)}{x}{old.group(3)}{y}{old.group(5)}" + entry[old.end():]
    with open(options.target, "w") as output:
        output.write(text[:entry_start] + entry + text[entry_end:])
    print(f"moved {name} from ({int(old.group(2)) / scale:.3f}, {int(old.group(4)) / scale:.3f}) "
          f"to ({options.x:.3f}, {options.y:.3f})")


if __name__ == "__main__":
    main()
