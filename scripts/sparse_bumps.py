"""Writes a copy of a sign-off configuration whose feed points keep every other pad column and pad row."""

import re
import sys


def pads(points, pitch):
    """Groups the points of one supply into pads: the two straps of a pair and four points along them."""
    columns = sorted({x for x, _ in points})
    pair_starts = columns[0::2]
    rows = sorted({y for _, y in points})
    groups = {}
    for x, y in points:
        column = max(i for i, start in enumerate(pair_starts) if x >= start - 1e-6)
        row = round((y - rows[0]) / pitch)
        groups.setdefault((column, row), []).append((x, y))
    return groups


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: sparse_bumps.py SIGNOFF_TOML PAD_PITCH_UM OUTPUT_TOML")
    config, pitch, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    text = open(config).read()

    kept = {}
    for net in ("VDD", "VSS"):
        match = re.search(r"^sources\." + net + r" = \[\n(.*?)^\]", text, re.M | re.S)
        if not match:
            sys.exit(f"sparse_bumps: {config} has no sources.{net}")
        points = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', match.group(1))]
        if not points:
            sys.exit(f"sparse_bumps: no points in sources.{net}")
        groups = pads(points, pitch)
        chosen = [group for (column, row), group in sorted(groups.items()) if column % 2 == 0 and row % 2 == 0]
        kept[net] = [point for group in chosen for point in group]
        print(f"sparse_bumps: {net} {len(groups)} pads, {len(chosen)} kept, {len(kept[net])} points")
        lines = [f"sources.{net} = ["]
        for start in range(0, len(kept[net]), 4):
            lines.append("  " + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in kept[net][start:start + 4]) + ",")
        lines.append("]")
        text = text[:match.start()] + "\n".join(lines) + text[match.end():]

    open(output, "w").write(text)


if __name__ == "__main__":
    main()
