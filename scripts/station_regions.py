"""Counts the bus plan's station registers outside their regions in each DEF given, and with --before, how far each
station's registers lie from where another DEF places them."""

import argparse
import collections
import glob
import os
import re
import statistics
import sys

import bus_plan

REGISTER_MASTERS = re.compile(r"^(DFF|SDF)")

# a member counts as inside within one row of its region, as in bus_plan_check.py
ROW = 0.27


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance(point, boxes):
    return min(max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3]) for box in boxes)


def station_members(plan, cells):
    members = collections.OrderedDict()
    for key, station in plan.stations.items():
        if station["kind"] != "register":
            continue
        regex = bus_plan.pattern_regex(station["patterns"])
        members[key] = sorted(name for name, (master, box) in cells.items()
                              if REGISTER_MASTERS.match(master) and regex.match(name))
    return members


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", default="doc/bus_plan")
    parser.add_argument("--before", help="DEF to measure the moves from")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("defs", nargs="+")
    options = parser.parse_args()
    lefs = options.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/lef/*.lef")))
    try:
        plan = bus_plan.Plan(options.plan)
        sizes = bus_plan.lef_sizes(lefs)
        before = bus_plan.read_def_cells(options.before, sizes) if options.before else None
    except bus_plan.PlanError as error:
        print(f"FAIL station regions: {error}")
        return 1

    result = 0
    for path in options.defs:
        try:
            cells = bus_plan.read_def_cells(path, sizes)
        except bus_plan.PlanError as error:
            print(f"FAIL station regions: {error}")
            result = 1
            continue
        members = station_members(plan, cells)
        total = 0
        outside = 0
        lines = []
        for key, names in members.items():
            station = plan.stations[key]
            missing = station["count"] - len(names)
            out = []
            moves = []
            for name in names:
                point = center(cells[name][1])
                region_names, boxes = plan.member_regions(station, name)
                if not boxes or distance(point, boxes) > ROW:
                    out.append(name)
                if before is not None and name in before:
                    old = center(before[name][1])
                    moves.append(abs(point[0] - old[0]) + abs(point[1] - old[1]))
            total += len(names)
            outside += len(out)
            line = f"  {key[0]} {key[1]}: {len(out)} of {len(names)} outside {station['region']}"
            if missing:
                line += f", {missing} fewer than the plan's {station['count']}"
            if moves:
                line += f"; moved {statistics.median(moves):.1f} um median, {max(moves):.1f} um most"
            if out:
                line += f", such as {out[0]}"
            lines.append(line)
        print(f"{path}: {outside} of {total} station registers outside their regions")
        for line in lines:
            print(line)
        if outside:
            result = 1
    return result


if __name__ == "__main__":
    sys.exit(main())
