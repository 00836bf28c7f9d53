"""Writes the [frozen] table of the ECO's sign-off from the cells that its change stage removed, or checks a
committed table against them."""

import argparse
import sys

HEADER = """# written by make eco-frozen (scripts/eco_frozen.py) from the cells that the ECO's change stage removed
# start: release 1.1's routed database before fill, as the ECO's start stage writes it
[frozen]
start = "build/scc_eco/start/scc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
"""

REASON = ("dead logic of release 1.1's register read path, whose registers take new fan-in cones, and nothing "
          "else reads it")


def removed_cells(path):
    names = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise SystemExit(f"FAIL {path}:{number}: expected a cell and its master, read '{line}'")
        names.append(fields[0].replace("\\", ""))
    return names


def table(names):
    lines = [HEADER.rstrip("\n")]
    if names:
        lines.append("except = [")
        lines.extend(f'  "{name}",' for name in sorted(names))
        lines.append("]")
        lines.append(f'reason = "{REASON}"')
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed", help="the change stage's list of removed cells")
    parser.add_argument("frozen", help="the [frozen] table")
    parser.add_argument("--write", action="store_true")
    arguments = parser.parse_args()
    expected = table(removed_cells(arguments.removed))
    if arguments.write:
        open(arguments.frozen, "w").write(expected)
        print(f"eco frozen: {arguments.frozen} written")
        return 0
    try:
        committed = open(arguments.frozen).read()
    except OSError as error:
        print(f"FAIL cannot read {arguments.frozen}: {error}")
        return 1
    if committed != expected:
        stale = set(committed.splitlines()) ^ set(expected.splitlines())
        print(f"FAIL {arguments.frozen} differs from the cells that the change stage removed, {len(stale)} lines: "
              f"{sorted(stale)[:3]}")
        return 1
    count = sum(1 for line in expected.splitlines() if line.startswith('  "'))
    print(f"eco frozen: {arguments.frozen} lists the {count} removed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
