#!/usr/bin/env python3
"""Tables of the hold buffers by the class of path they pad, from the buffer list of scripts/hold_classes.tcl, and
the comparison of a build's counts with a recorded run's."""
import argparse
import sys

CLASSES = ["SRAM block buffer", "SRAM histogram bank", "SRAM region table", "SRAM label map", "SRAM previous row",
           "SRAM resolved class", "scan shift", "input ports", "between gated groups"]
STAGES = ["cts", "global_route"]
COLUMNS = ["class", "cts", "global_route", "total", "endpoints"]


def read_buffers(path):
    """{class: {stage: count, endpoints: set}} of a buffer list, every listed class first."""
    table = {name: {"cts": 0, "global_route": 0, "endpoints": set()} for name in CLASSES}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["stage", "instance", "master", "class"]:
            sys.exit(f"{path}: not a hold buffer list")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or fields[0] not in STAGES or not fields[3]:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            row = table.setdefault(fields[3], {"cts": 0, "global_route": 0, "endpoints": set()})
            row[fields[0]] += 1
            row["endpoints"].update(fields[7].split())
    return table


def rows_of(table):
    rows = []
    for name, row in table.items():
        rows.append([name, row["cts"], row["global_route"], row["cts"] + row["global_route"], len(row["endpoints"])])
    rows.append(["total"] + [sum(row[index] for row in rows) for index in range(1, 4)]
                + [len(set().union(*(row["endpoints"] for row in table.values())))])
    return rows


def read_record(path):
    """{class: [cts, global_route, total, endpoints]} and the comment lines of a recorded table."""
    found = {}
    notes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                notes.append(line[1:].strip())
                continue
            fields = line.split("\t")
            if fields == COLUMNS:
                continue
            if len(fields) != 5 or not all(field.isdigit() for field in fields[1:]):
                sys.exit(f"{path}:{number}: unparsed line: {line}")
            found[fields[0]] = [int(field) for field in fields[1:]]
    if "total" not in found:
        sys.exit(f"{path}: no total row")
    return found, notes


def print_table(rows):
    print(f"{'class':44} {'cts':>7} {'route':>7} {'total':>7} {'endpoints':>9}")
    for name, cts, route, total, endpoints in rows:
        print(f"{name:44} {cts:7,d} {route:7,d} {total:7,d} {endpoints:9,d}")


def table(arguments):
    rows = rows_of(read_buffers(arguments.buffers))
    print("hold buffers by class at the clock tree and global route stages, and distinct endpoints")
    print_table(rows)
    if arguments.record:
        with open(arguments.record, "w") as output:
            output.write(f"# hold buffers by class from scripts/hold_classes.tcl: {arguments.run}, commit "
                         f"{arguments.commit}\n")
            output.write("\t".join(COLUMNS) + "\n")
            for row in rows:
                output.write("\t".join(str(field) for field in row) + "\n")
        print(f"written to {arguments.record}")


def compare(arguments):
    before, notes = read_record(arguments.record)
    now = {row[0]: row[1:] for row in rows_of(read_buffers(arguments.buffers))}
    print("hold buffers by class, clock tree and global route stages, before and now")
    print(f"before: {notes[0].split(': ', 1)[-1] if notes else arguments.record}")
    print(f"{'class':44} {'before':>7} {'now':>7}")
    for name in list(before) + [name for name in now if name not in before]:
        if name == "total":
            continue
        print(f"{name:44} {before.get(name, [0, 0, 0])[2]:7,d} {now.get(name, [0, 0, 0])[2]:7,d}")
    limit = arguments.share * before["total"][2]
    print(f"{'total':44} {before['total'][2]:7,d} {now['total'][2]:7,d}")
    print(f"hold buffers: {now['total'][2]:,d} now, limit {limit:,.0f} ({arguments.share:g} of {before['total'][2]:,d})")
    if now["total"][2] > limit:
        print(f"FAIL hold buffers: {now['total'][2]:,d} at the clock tree and global route stages, more than "
              f"{arguments.share:g} of the recorded {before['total'][2]:,d} ({limit:,.0f})")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    printing = commands.add_parser("table", help="print the table of a buffer list")
    printing.add_argument("buffers")
    printing.add_argument("--record", help="also write the table to this file")
    printing.add_argument("--run", default="this build")
    printing.add_argument("--commit", default="unknown")
    checking = commands.add_parser("compare", help="a buffer list against a recorded table")
    checking.add_argument("record")
    checking.add_argument("buffers")
    checking.add_argument("--share", type=float, required=True)
    arguments = parser.parse_args()
    if arguments.command == "table":
        table(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
