"""Writes the feed points of the power grid stage into the [power] table of a sign-off configuration."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py POWER_SOURCES_TOML SIGNOFF_TOML")
    feeds, config = sys.argv[1], sys.argv[2]

    lines = []
    for line in open(feeds):
        match = re.match(r"sources\.(\w+)\s*=\s*\[(.*)\]\s*$", line.strip())
        if not match:
            continue
        net, body = match.groups()
        points = re.findall(r"\[[^\[\]]+\]", body)
        if not points:
            sys.exit(f"power_sources: no points for {net} in {feeds}")
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[start:start + 4]) + ",")
        lines.append("]")
    if not lines:
        sys.exit(f"power_sources: {feeds} holds no sources")

    text = open(config).read()
    table = re.compile(r"^\[power\]\n(?:(?!\[).*\n|\n)*", re.M)
    block = "[power]\n" + "\n".join(lines) + "\n\n"
    if table.search(text):
        text = table.sub(block, text, count=1)
    else:
        sys.exit(f"power_sources: {config} has no [power] table")
    open(config, "w").write(text)


if __name__ == "__main__":
    main()
