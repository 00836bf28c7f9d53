#!/usr/bin/env python3
"""Compares the timing of the hand-off models with the block's flat timing, their clock insertion with the clock
check's, and judges the chip-level trial. Prints a line starting FAIL for every difference over the tolerance."""

import argparse
import os
import re
import sys

CLOCK_PORTS = {"clk", "ring_clk", "scan_clk"}


def model_name(mode, corner):
    return f"scc_{corner}" if mode == "func" else f"scc_{mode}_{corner}"


def number(text):
    return None if text == "-" else float(text)


def read_table(path):
    """Ports and the other rows of a figures file written by views_timing.tcl."""
    ports = {}
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if words[0] == "port":
                name, direction = words[1], words[2]
                slack_max, slack_min, arrival_max, arrival_min = (number(word) for word in words[3:7])
                ports[name] = {"direction": direction, "slack_max": slack_max, "slack_min": slack_min,
                               "arrival_max": arrival_max, "arrival_min": arrival_min}
            else:
                rows.append(words)
    return ports, rows


def read_handoff(path, names):
    sdc = {"period": {}, "reference": {}, "delay": {}, "clock": {}, "held": set(), "derate": {"early": 1.0, "late": 1.0}}

    def expand(text):
        found = []
        for word in text.strip("{}").split():
            if word.endswith("[*]"):
                found += [name for name in names if name.startswith(word[:-3] + "[")]
            else:
                found.append(word)
        return found

    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if match := re.match(r"create_clock -name (\S+) -period (\S+)", line):
                sdc["period"][match.group(1)] = float(match.group(2))
            elif match := re.match(r"# (\S+) reaches (\S+), .* at (\S+) ps early and (\S+) ps late at", line):
                sdc["reference"][match.group(1)] = {"pin": match.group(2), "min": float(match.group(3)),
                                                     "max": float(match.group(4))}
            elif match := re.match(r"set_(input|output)_delay -clock (\S+) -(max|min) (\S+) \[get_ports (\{[^}]+\}|\S+?)\]",
                                   line):
                for name in expand(match.group(5)):
                    sdc["delay"][(name, match.group(3))] = float(match.group(4))
                    sdc["clock"][name] = match.group(2)
            elif match := re.match(r"set_case_analysis \S+ \[get_ports (\{[^}]+\}|\S+?)\]", line):
                sdc["held"].update(expand(match.group(1)))
            elif match := re.match(r"set_timing_derate -(early|late) (\S+)$", line):
                sdc["derate"][match.group(1)] = float(match.group(2))
    return sdc


def clock_tree_paths(path, pin):
    """min and max clock tree path tables (rise) of a clock pin of a timing model: {side: (index, values)}."""
    templates = {}
    tables = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    block = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % re.escape(pin), text, re.S)
    if not block:
        return tables
    for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", block.group(1), re.S):
        kind = re.search(r"timing_type\s*:\s*(\w+)", timing.group(1))
        rise = re.search(r'cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)', timing.group(1))
        if kind and rise and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
            side = kind.group(1)[:3]
            tables[side] = (templates[rise.group(1)], [float(value) for value in rise.group(2).split(",")])
    return tables


def pins_with_arcs(path):
    """Pins of a timing model that carry a check or an arc."""
    found = set()
    pin = None
    with open(path) as handle:
        for line in handle:
            if match := re.match(r'\s*pin\("([^"]+)"\)', line):
                pin = match.group(1)
            elif pin and re.match(r"\s*related_pin\s*:", line):
                found.add(pin)
    return found


def lookup(table, slew):
    index, values = table
    if slew <= index[0]:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(index, values), zip(index[1:], values[1:])):
        if slew <= x1:
            return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)
    return values[-1]


def read_clock_report(path):
    """{clock: (first, last, mean)} of the registers in a clock check report."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\S+ \S+ (\S+): \d+ registers, insertion (\S+) to (\S+) ps, mean (\S+) ps", line)
            if match:
                found[match.group(1)] = tuple(float(match.group(index)) for index in (2, 3, 4))
    return found


def port_class(name):
    return re.sub(r"\[\d+\]$", "", name)


class Judge:
    def __init__(self, tolerance):
        self.tolerance = tolerance
        self.failures = 0

    def fail(self, message):
        self.failures += 1
        print(f"FAIL {message}")

    def within(self, what, first, second, safer=0):
        """safer is +1 where a larger first figure is the safe side for the chip, -1 where a smaller one is."""
        if abs(first - second) > self.tolerance:
            side = ""
            if safer:
                side = " (the model is the safer)" if safer * (first - second) > 0 else " (the model is the less safe)"
            self.fail(f"{what}: {first:.1f} against {second:.1f} ps{side}")


def compare_ports(judge, mode, corner, sdc, flat, model):
    """Latest and earliest accepted input arrival, clock-to-output and slack, model against flat."""
    references = {}
    for words in flat[1]:
        if words[0] == "reference":
            references[words[1]] = {"min": float(words[3]), "max": float(words[4])}
    classes = {}
    for name, row in sorted(flat[0].items()):
        if name in CLOCK_PORTS or name in sdc["held"] or name not in sdc["clock"]:
            continue
        other = model[0].get(name)
        if other is None:
            judge.fail(f"{mode} {corner} {name}: the model session has no pin of this name")
            continue
        clock = sdc["clock"][name]
        entry = classes.setdefault(port_class(name), {"ports": 0, "direction": row["direction"], "first": [],
                                                       "second": [], "slack_max": [], "slack_min": [], "delta": []})
        entry["ports"] += 1
        for side in ("max", "min"):
            flat_slack, model_slack = row[f"slack_{side}"], other[f"slack_{side}"]
            if (flat_slack is None) != (model_slack is None):
                timed = "the flat timing" if model_slack is None else "the model"
                judge.fail(f"{mode} {corner} {name}: only {timed} times {'setup' if side == 'max' else 'hold'}")
                continue
            if flat_slack is None:
                continue
            entry[f"slack_{side}"].append(model_slack)
            entry["delta"].append(model_slack - flat_slack)
            judge.within(f"{mode} {corner} {name} {'setup' if side == 'max' else 'hold'} slack, model against flat",
                         model_slack, flat_slack, -1)
            if row["direction"] == "input":
                # the latest (max) or earliest (min) arrival that the block accepts, from the clock edge at its source
                handed = sdc["delay"][(name, side)]
                reference = sdc["reference"].get(clock)
                budget = handed - reference[side] if reference else handed
                flat_delay = references[clock][side] + budget if reference else handed
                sign = 1 if side == "max" else -1
                flat_figure = flat_delay + sign * flat_slack
                model_figure = handed + sign * model_slack
            else:
                flat_figure, model_figure = row[f"arrival_{side}"], other[f"arrival_{side}"]
                if flat_figure is None or model_figure is None:
                    judge.fail(f"{mode} {corner} {name}: no {side} arrival at the output")
                    continue
            entry["first" if side == "max" else "second"].append(model_figure - flat_figure)
            kind = {("input", "max"): "latest arrival", ("input", "min"): "earliest arrival",
                    ("output", "max"): "clock-to-output max", ("output", "min"): "clock-to-output min"}
            safer = {("input", "max"): -1, ("input", "min"): 1, ("output", "max"): 1, ("output", "min"): -1}
            judge.within(f"{mode} {corner} {name} {kind[(row['direction'], side)]}, model against flat",
                         model_figure, flat_figure, safer[(row["direction"], side)])
    for clock, reference in sdc["reference"].items():
        if clock in references:
            for side, word in (("min", "early"), ("max", "late")):
                judge.within(f"{mode} {corner} {clock} reference arrival ({word}), SDC against flat",
                             reference[side], references[clock][side])
    print(f"{mode} {corner}: ports (model against flat, ps; worst model slack against the SDC's budgets, ps)")
    print(f"  {'class':16} {'dir':6} {'ports':>5} {'setup/max':>19} {'hold/min':>19} {'slack':>8} {'setup':>8} {'hold':>8}")
    for name, entry in classes.items():
        def spread(values):
            return f"{min(values):+7.1f} to {max(values):+5.1f}" if values else f"{'-':>19}"
        worst_max = f"{min(entry['slack_max']):8.1f}" if entry["slack_max"] else f"{'-':>8}"
        worst_min = f"{min(entry['slack_min']):8.1f}" if entry["slack_min"] else f"{'-':>8}"
        delta = f"{max(abs(value) for value in entry['delta']):8.1f}" if entry["delta"] else f"{'-':>8}"
        print(f"  {name:16} {entry['direction']:6} {entry['ports']:5} {spread(entry['first'])} {spread(entry['second'])}"
              f" {delta} {worst_max} {worst_min}")
        for label, values in (("setup", entry["slack_max"]), ("hold", entry["slack_min"])):
            if values and min(values) < 0:
                judge.fail(f"{mode} {corner} {name}: {label} slack {min(values):.1f} ps against the SDC's budget")


def compare_insertion(judge, mode, corner, sdc, flat, model_file, report):
    """The clock tree paths of the model against the flat timing, and the flat timing against the clock check."""
    pins = {}
    insertion = {}
    for words in flat[1]:
        if words[0] == "clock_pin":
            pins[words[1]] = {"early": float(words[2]), "late": float(words[3]), "slew": float(words[4])}
        elif words[0] == "insertion":
            entry = insertion.setdefault(words[1], {"early": [], "late": [], "kinds": {}})
            entry["early"].append(float(words[4]))
            entry["late"].append(float(words[5]))
            entry["kinds"][words[2]] = tuple(float(value) for value in words[6:9])
    check = read_clock_report(report) if os.path.exists(report) else None
    if check is None:
        judge.fail(f"{mode} {corner}: no clock check report {report} (make clock-check)")
    for clock, figures in insertion.items():
        tables = clock_tree_paths(model_file, clock)
        if set(tables) != {"min", "max"}:
            judge.fail(f"{mode} {corner} {clock}: the model carries no clock tree paths")
            continue
        pin = pins[clock]
        # the model carries the earliest and latest register or memory clock pin without derates and without the
        # driver; the flat figures are brought to that form
        carried_min = lookup(tables["min"], pin["slew"])
        carried_max = lookup(tables["max"], pin["slew"])
        flat_min = (min(figures["early"]) - pin["early"]) / sdc["derate"]["early"]
        flat_max = (max(figures["late"]) - pin["late"]) / sdc["derate"]["late"]
        print(f"{mode} {corner} {clock}: model {carried_min:.1f} to {carried_max:.1f} ps at {pin['slew']:.0f} ps slew, "
              f"flat {flat_min:.1f} to {flat_max:.1f} ps (earliest and latest clock pin, without derates and the "
              f"{pin['early']:.1f} to {pin['late']:.1f} ps driver)")
        judge.within(f"{mode} {corner} {clock} earliest insertion, model against flat", carried_min, flat_min)
        judge.within(f"{mode} {corner} {clock} latest insertion, model against flat", carried_max, flat_max)
        if check is not None:
            if clock not in check or "register" not in figures["kinds"]:
                judge.fail(f"{mode} {corner} {clock}: no register insertion in the clock check report {report}")
                continue
            first, last, mean = check[clock]
            flat_first, flat_last, flat_mean = figures["kinds"]["register"]
            print(f"{mode} {corner} {clock}: registers {flat_first:.1f} to {flat_last:.1f} ps, mean {flat_mean:.1f} ps "
                  f"(flat); {first:.1f} to {last:.1f} ps, mean {mean:.1f} ps (clock check)")
            judge.within(f"{mode} {corner} {clock} first register, flat against the clock check", flat_first, first)
            judge.within(f"{mode} {corner} {clock} last register, flat against the clock check", flat_last, last)
            judge.within(f"{mode} {corner} {clock} mean, flat against the clock check", flat_mean, mean)


def judge_trial(judge, mode, corner, sdc, trial, floorplan, arcs):
    rows = {words[0]: words[1:] for words in trial[1]}
    if "block" not in rows:
        judge.fail(f"trial {mode} {corner}: the block was not placed")
        return
    die_width, die_height, x0, y0, x1, y1 = (float(value) for value in rows["block"][:6])
    expected = (floorplan["block_x"], floorplan["block_y"])
    if abs(x0 - expected[0]) > 0.001 or abs(y0 - expected[1]) > 0.001:
        judge.fail(f"trial {mode} {corner}: the block sits at ({x0:.3f} {y0:.3f}), not at ({expected[0]:.3f} {expected[1]:.3f})")
    if x0 < 0 or y0 < 0 or x1 > die_width or y1 > die_height:
        judge.fail(f"trial {mode} {corner}: the block reaches past the die ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f}) "
                   f"in {die_width:.3f} x {die_height:.3f} um")
    if "placement" not in rows or "worst_slack" not in rows:
        judge.fail(f"trial {mode} {corner}: the trial ended before its placement or timing")
        return
    cells, in_notch, outside = (int(value) for value in rows["placement"][:3])
    if in_notch or outside:
        judge.fail(f"trial {mode} {corner}: {in_notch} cells in the notch, {outside} outside the die")
    setup, hold = (float(value) for value in rows["worst_slack"][:2])
    if setup < 0 or hold < 0:
        judge.fail(f"trial {mode} {corner}: worst slack {setup:.1f} ps setup, {hold:.1f} ps hold")
    for name, row in trial[0].items():
        if name in arcs and name not in sdc["held"] and row["slack_max"] is None and row["slack_min"] is None:
            judge.fail(f"trial {mode} {corner}: the path at {name} is not timed")
    timed = sum(1 for row in trial[0].values() if row["slack_max"] is not None or row["slack_min"] is not None)
    print(f"trial {mode} {corner}: die {die_width:.3f} x {die_height:.3f} um, block at ({x0:.3f} {y0:.3f}), {cells} "
          f"cells, {in_notch} in the notch, {timed} block pins timed, worst slack {setup:.1f} ps setup, {hold:.1f} ps hold")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("check", help="folder of the check's figures and trial")
    parser.add_argument("clock", help="folder of the clock check's reports")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--flat-corners", nargs="*", default=["SS", "FF"])
    parser.add_argument("--trial-corners", nargs="*", default=["SS", "TT", "FF"])
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    arguments = parser.parse_args()
    judge = Judge(arguments.tolerance)

    floorplan = {}
    with open(os.path.join(arguments.check, "floorplan.tcl")) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["set"] and words[1] in ("block_x", "block_y"):
                floorplan[words[1]] = float(words[2])

    def load(kind, mode, corner):
        path = os.path.join(arguments.check, f"{kind}_{mode}_{corner}.tsv")
        if not os.path.exists(path):
            judge.fail(f"{kind} {mode} {corner}: no figures in {path}")
            return None
        return read_table(path)

    for mode in arguments.modes:
        for corner in sorted(set(arguments.flat_corners) | set(arguments.trial_corners), key="SSTTFF".find):
            name = model_name(mode, corner)
            handoff = os.path.join(arguments.views, f"{name}.sdc")
            if not os.path.exists(handoff):
                judge.fail(f"{mode} {corner}: no hand-off SDC {handoff}")
                continue
            flat = load("flat", mode, corner) if corner in arguments.flat_corners else None
            names = list(flat[0]) if flat else []
            if corner in arguments.trial_corners:
                trial = load("trial", mode, corner)
                if trial:
                    names = names or list(trial[0])
                    arcs = pins_with_arcs(os.path.join(arguments.views, f"{name}.lib"))
                    judge_trial(judge, mode, corner, read_handoff(handoff, names), trial, floorplan, arcs)
            if flat is None:
                continue
            sdc = read_handoff(handoff, names)
            model = load("model", mode, corner)
            if model:
                compare_ports(judge, mode, corner, sdc, flat, model)
            report = os.path.join(arguments.clock, f"{mode}_{corner.lower()}.rpt")
            compare_insertion(judge, mode, corner, sdc, flat, os.path.join(arguments.views, f"{name}.lib"), report)

    if judge.failures:
        print(f"views timing: {judge.failures} differences over {arguments.tolerance:g} ps or failed judgements")
        sys.exit(1)
    print(f"views timing: models, SDC and trial agree with the flat timing within {arguments.tolerance:g} ps")


if __name__ == "__main__":
    main()
