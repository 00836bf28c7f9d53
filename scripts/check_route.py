"""Fails on an unrouted net, a router DRC marker, or negative slack that no row of the pending list covers."""

import fnmatch
import glob
import os
import re
import sys

NAME = "scc"
SIDES = {"max": "setup", "min": "hold"}
CORNERS = {"ss": "SS", "ff": "FF"}


def pending_rows(path):
    rows = []
    if os.path.exists(path):
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                rows.append(line.split()[0])
    return rows


def covered(key, rows):
    name, check, item = key.split(":", 2)
    for row in rows:
        parts = row.split(":", 2)
        if len(parts) < 2 or not fnmatch.fnmatchcase(name, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return True
    return False


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_route.py ROUTE_REPORTS PENDING")
    folder, pending = sys.argv[1], sys.argv[2]
    failures = []

    unrouted_file = os.path.join(folder, "unrouted.txt")
    drc_file = os.path.join(folder, "drc.rpt")
    for path in (unrouted_file, drc_file):
        if not os.path.exists(path):
            failures.append(f"missing report {path}")

    if os.path.exists(unrouted_file):
        unrouted = [line.strip() for line in open(unrouted_file) if line.strip()]
        print(f"unrouted nets: {len(unrouted)}")
        if unrouted:
            failures.append(f"{len(unrouted)} unrouted nets, such as {', '.join(unrouted[:5])}")

    if os.path.exists(drc_file):
        markers = sum(1 for line in open(drc_file) if line.lower().startswith("violation type"))
        print(f"router DRC markers: {markers}")
        if markers:
            failures.append(f"{markers} router DRC markers in {drc_file}")

    rows = pending_rows(pending)
    reports = sorted(glob.glob(os.path.join(folder, "violations_*_*_*.rpt")))
    if not reports:
        failures.append(f"no slack reports in {folder}")
    for path in reports:
        mode, corner, side = re.fullmatch(r"violations_(\w+)_(\w+)_(max|min)\.rpt", os.path.basename(path)).groups()
        slacks = [float(match.group(1)) for match in re.finditer(r"(-\d+(?:\.\d+)?)\s+\(VIOLATED\)", open(path).read())]
        key = f"{NAME}:slack:{SIDES[side]}/{mode}/{CORNERS.get(corner, corner)}"
        if not slacks:
            print(f"{key}: met")
            continue
        state = "listed in pending" if covered(key, rows) else "not listed"
        print(f"{key}: {len(slacks)} endpoints, worst {min(slacks):.1f} ps, {state}")
        if not covered(key, rows):
            failures.append(f"{key} misses by {min(slacks):.1f} ps at {len(slacks)} endpoints")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS route checks")


if __name__ == "__main__":
    main()
