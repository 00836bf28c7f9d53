"""Writes a copy of a hold buffer list padded with copies of its buffers to run 15's count of 3,243, which is over
the clock check's limit of 2,272."""

# refused with: not covered: FAIL hold buffers: 3,243 at the clock tree and global route stages

import sys

RUN_15 = 3243


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: listed_miss_hold_buffers.py BUFFERS OUTPUT")
    source, output = sys.argv[1:]
    lines = open(source).read().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["stage", "instance", "master", "class"]:
        sys.exit(f"listed_miss_hold_buffers: {source} is not a hold buffer list")
    buffers = lines[1:]
    if not buffers:
        sys.exit(f"listed_miss_hold_buffers: {source} lists no buffers")

    with open(output, "w") as handle:
        handle.write(lines[0] + "\n")
        for number in range(RUN_15):
            fields = buffers[number % len(buffers)].split("\t")
            copy = number // len(buffers)
            if copy:
                fields[1] += f"_copy{copy}"
            handle.write("\t".join(fields) + "\n")


if __name__ == "__main__":
    main()
