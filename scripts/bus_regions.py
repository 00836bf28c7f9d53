"""Reads the regions table of the specification (section Floorplan, Regions) and writes doc/bus_plan/regions.tsv from
it, or checks a regions table against it."""

import argparse
import csv
import re
import sys

SPECIFICATION = "doc/specification.rst"
COLUMNS = ("region", "x0", "y0", "x1", "y1")


class RegionsError(Exception):
    pass


def section_lines(lines, title, underline, ends):
    """The lines of a section, up to the next heading underlined with one of the characters in ends."""
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and re.fullmatch(re.escape(underline) + "+", lines[index + 1].strip()):
            end = index + 2
            while end < len(lines) - 1:
                mark = lines[end + 1].strip()
                if lines[end].strip() and mark and mark[0] in ends and mark == mark[0] * len(mark) \
                        and len(mark) >= len(lines[end].strip()):
                    break
                end += 1
            return lines[index + 2:end]
    raise RegionsError(f"no section {title}")


def specification_regions(path=SPECIFICATION):
    """The regions of the first table in Floorplan > Regions, in table order, as name -> (x0, y0, x1, y1)."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise RegionsError(f"cannot read {path}: {error}")
    lines = section_lines(section_lines(lines, "Floorplan", "-", "=-"), "Regions", "~", "=-~")
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.rstrip())]
    if len(borders) < 3:
        raise RegionsError(f"{path}: no table in Floorplan > Regions")
    spans = [(match.start(), match.end()) for match in re.finditer("=+", lines[borders[0]])]

    def cells(line):
        return [line[start:end if index < len(spans) - 1 else None].strip() if start < len(line) else ""
                for index, (start, end) in enumerate(spans)]

    header = [cell.lower() for cell in cells(lines[borders[0] + 1])]
    if header[:5] != ["region", "x0", "y0", "x1", "y1"]:
        raise RegionsError(f"{path}: the regions table starts with {header[:5]}, not region, x0, y0, x1, y1")
    regions = {}
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        row = cells(line)
        if not row[0]:
            continue
        name = row[0].strip("`")
        if name in regions:
            raise RegionsError(f"{path}: region {name} is given twice")
        try:
            box = tuple(float(value) for value in row[1:5])
        except ValueError:
            raise RegionsError(f"{path}: region {name} has no coordinates in um ({' '.join(row[1:5])})")
        if box[0] >= box[2] or box[1] >= box[3]:
            raise RegionsError(f"{path}: region {name} is empty")
        regions[name] = box
    if not regions:
        raise RegionsError(f"{path}: the regions table has no rows")
    return regions


def table_regions(path):
    try:
        with open(path, newline="") as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
    except OSError as error:
        raise RegionsError(f"cannot read {path}: {error}")
    regions = {}
    for row in rows:
        try:
            regions[row["region"]] = tuple(float(row[key]) for key in COLUMNS[1:])
        except (KeyError, TypeError, ValueError):
            raise RegionsError(f"{path}: row {row} is not region, x0, y0, x1, y1")
    return regions


def differences(table, specification, table_name, specification_name=SPECIFICATION):
    found = []
    for name, box in specification.items():
        if name not in table:
            found.append(f"region {name} is in {specification_name} but not in {table_name}")
        elif any(abs(a - b) > 5e-4 for a, b in zip(box, table[name])):
            found.append(f"region {name} is {', '.join(f'{value:.3f}' for value in table[name])} in {table_name}, "
                         f"{', '.join(f'{value:.3f}' for value in box)} in {specification_name}")
    for name in table:
        if name not in specification:
            found.append(f"region {name} is in {table_name} but not in {specification_name}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--specification", default=SPECIFICATION)
    parser.add_argument("--write", action="store_true", help="write the table from the specification")
    parser.add_argument("table", help="regions table (tab-separated)")
    options = parser.parse_args()
    try:
        regions = specification_regions(options.specification)
        if options.write:
            with open(options.table, "w") as output:
                output.write("\t".join(COLUMNS) + "\n")
                for name, box in regions.items():
                    output.write(name + "\t" + "\t".join(f"{value:.3f}" for value in box) + "\n")
            print(f"regions: {len(regions)} regions from {options.specification} written to {options.table}")
            return 0
        found = differences(table_regions(options.table), regions, options.table, options.specification)
    except RegionsError as error:
        print(f"FAIL regions: {error}")
        return 1
    for line in found:
        print(f"FAIL {line}")
    if found:
        return 1
    print(f"regions: {options.table} holds the {len(regions)} regions of {options.specification}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
