#!/usr/bin/env python3
"""SLVT cells over all standard cells of a DEF or a gate netlist; at most 25%."""

import re
import sys

LIMIT = 0.25
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        found = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not found:
            raise ValueError(f"{path} has no COMPONENTS")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", found.group(1), re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M)


def main():
    if len(sys.argv) != 2:
        print("usage: slvt_share.py DESIGN.def|NETLIST.v")
        return 2
    cells = [name for name in masters(sys.argv[1]) if CELL.search(name) and not PHYSICAL.match(name)]
    if not cells:
        print(f"slvt_share: no standard cells in {sys.argv[1]}")
        return 2
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    share = slvt / len(cells)
    verdict = "pass" if share <= LIMIT else "FAIL"
    print(f"{verdict} slvt share: {slvt} of {len(cells)} cells, {share:.1%} (limit {LIMIT:.0%})")
    return 0 if share <= LIMIT else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"slvt_share: could not run: {error!r}")
        sys.exit(2)
