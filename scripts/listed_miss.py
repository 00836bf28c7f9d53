"""Passes a failed check only when its log is whole and the pending list covers each of its FAIL lines.

The pending list holds a row KEY with the reason, and a row KEY.covers for each FAIL line that the reason takes,
in which a * stands for any text. A covers row that matches no FAIL line of the log fails too."""

import re
import sys

RUNS = [f"{mode} {corner}" for mode in ("func", "shift") for corner in ("ss", "tt", "ff")]
CLOCKS = {"func": ["clk", "ring_clk"], "shift": ["scan_clk"]}
HOLD = "hold buffers"
END = re.compile(r"end (.+): exit (\d+)$")


def pending_rows(path, key):
    reasons = []
    patterns = []
    for line in open(path):
        fields = line.split(maxsplit=1)
        if not fields or line.startswith("#"):
            continue
        text = fields[1].strip() if len(fields) > 1 else ""
        if fields[0] == key:
            reasons.append(text)
        elif fields[0] == f"{key}.covers":
            patterns.append(text)
    return reasons, patterns


def matches(pattern, line):
    return re.fullmatch(".*".join(re.escape(piece) for piece in pattern.split("*")), line) is not None


def report_sections(mode, corner, clock):
    prefix = re.escape(f"{mode} {corner} {clock}: ")
    sections = [
        ("registers", prefix + r"\d+ registers, insertion "),
        ("insertion by stage", prefix + r"insertion by stage"),
        ("port registers", prefix + r"\d+ port registers, largest offset "),
    ]
    if (mode, corner, clock) == ("func", "ss", "clk"):
        sections.append(("latest register", prefix + r"latest register \S+ at "))
    return sections


def clock_problems(lines, log):
    """The log of clock-check: a parts line, then each part's lines closed by 'end PART: exit STATUS'."""
    if not lines[0].startswith("parts: "):
        return [f"{log}:1: no parts line: {lines[0]}"]
    parts = [part.strip() for part in lines[0][len("parts: "):].split(",")]
    problems = [f"{log}: the parts do not include {run}" for run in RUNS if run not in parts]
    problems += [f"{log}: unknown part {part}" for part in parts if part not in RUNS + [HOLD]]
    if len(set(parts)) < len(parts):
        problems.append(f"{log}: a part named twice")
    if problems:
        return problems

    blocks = {}
    current = []
    for number, line in enumerate(lines[1:], 2):
        end = END.fullmatch(line)
        if len(blocks) == len(parts):
            problems.append(f"{log}:{number}: unparsed line after the last part: {line}")
        elif end:
            if end.group(1) != parts[len(blocks)]:
                problems.append(f"{log}:{number}: end of {end.group(1)} where {parts[len(blocks)]} was due")
                return problems
            blocks[end.group(1)] = (int(end.group(2)), current)
            current = []
        else:
            current.append(line)
    if len(blocks) < len(parts):
        problems.append(f"{parts[len(blocks)]}: no end line, so the check stopped there")

    for part, (status, block) in blocks.items():
        failures = [line for line in block if line.startswith("FAIL")]
        if status == 0 and failures:
            problems.append(f"{part}: exit 0 with FAIL lines")
        if status != 0 and not failures:
            problems.append(f"{part}: exit {status} without a FAIL line")
        if part == HOLD:
            if not any(re.match(r"hold buffers: [\d,]+ now, limit [\d,]+ ", line) for line in block):
                problems.append(f"{part}: no comparison with the recorded run")
            continue
        mode, corner = part.split()
        for line in failures:
            if not line.startswith(f"FAIL {part} ") and not line.startswith(f"FAIL {part}:"):
                problems.append(f"{part}: a FAIL line of another run: {line}")
        for clock in CLOCKS[mode]:
            for name, pattern in report_sections(mode, corner, clock):
                if not any(re.match(pattern, line) for line in block):
                    problems.append(f"{part}: the report has no {name} line of {clock}")
    return problems


def bus_problems(lines, log):
    """The log of bus_plan_check.py: ok and FAIL lines, closed by its count of failures."""
    problems = []
    summary = re.fullmatch(r"bus plan check: (\d+) failures on \d+ stations and \d+ segments", lines[-1])
    if not summary and not lines[-1].startswith("bus plan check passed: "):
        problems.append(f"{log}: no closing count of failures, so the check stopped early")
    failures = sum(1 for line in lines if line.startswith("FAIL "))
    if summary and int(summary.group(1)) != failures:
        problems.append(f"{log}: {failures} FAIL lines where the check counts {summary.group(1)}")
    for number, line in enumerate(lines[:-1], 1):
        if not re.match(r"(ok|FAIL) |transition limits: ", line):
            problems.append(f"{log}:{number}: unparsed line: {line}")
    return problems


CHECKS = {"clock_check": clock_problems, "bus_plan_check": bus_problems}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: listed_miss.py KEY PENDING LOG")
    key, pending, log = sys.argv[1:]
    if key not in CHECKS:
        sys.exit(f"listed_miss: no log format for {key}")

    reasons, patterns = pending_rows(pending, key)
    if not reasons:
        sys.exit(f"{key} failed and {pending} does not list it")
    if not patterns:
        sys.exit(f"{key} failed and {pending} names none of its FAIL lines in a {key}.covers row")

    try:
        lines = [line.rstrip() for line in open(log) if line.strip()]
    except OSError as error:
        sys.exit(f"{key} failed without a log: {error}")
    if not lines:
        sys.exit(f"{key} failed and {log} is empty")

    problems = CHECKS[key](lines, log)
    failures = [line for line in lines if line.startswith("FAIL")]
    for line in failures:
        if not any(matches(pattern, line) for pattern in patterns):
            problems.append(f"not covered: {line}")
    for pattern in patterns:
        if not any(matches(pattern, line) for line in failures):
            problems.append(f"{key}.covers matches no FAIL line: {pattern}")

    if problems:
        for problem in problems:
            print(problem)
        sys.exit(f"{key} failed beyond what {pending} lists, see above ({log})")
    for line in failures:
        print(f"listed miss: {line}")
    for reason in reasons:
        print(f"listed in {pending}: {key} {reason}")


if __name__ == "__main__":
    main()
