#!/usr/bin/env python3
"""Compares the timing of the hand-off models with the block's flat timing in the same timer, their clock insertion
with the clock check's, and judges the chip-level trial. Prints a line starting FAIL for every difference over the
tolerance, and the difference between the two timers' flat timing as a correlation table."""

import argparse
import os
import re
import sys

CLOCK_PORTS = {"clk", "ring_clk", "scan_clk"}
TIMED = {"shift": ("scan_en",)}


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


def references(table):
    """{clock: {min, max, pin}} of the reference registers in a flat timing table."""
    found = {}
    for words in table[1]:
        if words[0] == "reference":
            found[words[1]] = {"pin": words[2], "min": float(words[3]), "max": float(words[4])}
    return found


def port_figures(table, name, sdc, own):
    """Slack and the block's own figure of a port, for each side: for an input the latest (max) and earliest (min)
    arrival that it accepts from the clock edge at its source, for an output its clock-to-output. own holds the
    table's reference arrivals for a flat timing, whose port budgets count from its own reference register, and is
    None for a model, whose delays are the hand-off's plain numbers."""
    row = table[0][name]
    clock = sdc["clock"][name]
    found = {}
    for side in ("max", "min"):
        slack = row[f"slack_{side}"]
        if row["direction"] == "output":
            figure = row[f"arrival_{side}"]
        elif slack is None:
            figure = None
        else:
            delay = sdc["delay"][(name, side)]
            stated = sdc["reference"].get(clock)
            if own is not None and stated:
                if clock not in own:
                    raise KeyError(clock)
                delay = own[clock][side] + delay - stated[side]
            figure = delay + (slack if side == "max" else -slack)
        found[side] = {"slack": slack, "figure": figure}
    return found


FIGURES = {("input", "max"): "latest arrival", ("input", "min"): "earliest arrival",
           ("output", "max"): "clock-to-output max", ("output", "min"): "clock-to-output min"}


def spread(values, width=19):
    if not values:
        return f"{'-':>{width}}"
    return f"{min(values):+7.1f} to {max(values):+5.1f}".rjust(width)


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
    """Accepted input arrivals and input slack, and clock-to-output, model against flat. The flat timing reads an
    output delay's reference register as a capture clock, so output slack is left to the clock-to-output."""
    own = references(flat)
    classes = {}
    for name in sorted(flat[0]):
        row = flat[0][name]
        if name in CLOCK_PORTS or name in sdc["held"] or name not in sdc["clock"]:
            continue
        if name not in model[0]:
            judge.fail(f"{mode} {corner} {name}: the model session has no pin of this name")
            continue
        try:
            flat_figures = port_figures(flat, name, sdc, own)
        except KeyError as missing:
            judge.fail(f"{mode} {corner} {name}: the flat timing gives no reference arrival of {missing}")
            continue
        model_figures = port_figures(model, name, sdc, None)
        direction = row["direction"]
        entry = classes.setdefault(port_class(name), {"ports": 0, "direction": direction, "clock": sdc["clock"][name],
                                                       "max": [], "min": [], "slack": [], "slack_max": [],
                                                       "slack_min": []})
        entry["ports"] += 1
        for side in ("max", "min"):
            check = "setup" if side == "max" else "hold"
            flat_slack, model_slack = flat_figures[side]["slack"], model_figures[side]["slack"]
            if (flat_slack is None) != (model_slack is None):
                timed = "the flat timing" if model_slack is None else "the model"
                judge.fail(f"{mode} {corner} {name}: only {timed} times {check}")
                continue
            if flat_slack is None:
                continue
            entry[f"slack_{side}"].append(model_slack)
            if direction == "input":
                entry["slack"].append(model_slack - flat_slack)
                judge.within(f"{mode} {corner} {name} {check} slack, model against flat", model_slack, flat_slack, -1)
            first, second = model_figures[side]["figure"], flat_figures[side]["figure"]
            if first is None or second is None:
                judge.fail(f"{mode} {corner} {name}: no {side} arrival at the output")
                continue
            entry[side].append(first - second)
            safer = {("input", "max"): -1, ("input", "min"): 1, ("output", "max"): 1, ("output", "min"): -1}
            judge.within(f"{mode} {corner} {name} {FIGURES[(direction, side)]}, model against flat", first, second,
                         safer[(direction, side)])
    for clock, stated in sdc["reference"].items():
        if clock in own:
            for side, word in (("min", "early"), ("max", "late")):
                judge.within(f"{mode} {corner} {clock} reference arrival ({word}), SDC against flat",
                             stated[side], own[clock][side])

    print(f"{mode} {corner}: ports, model less flat in ps (input slack, accepted arrival and clock-to-output), and the "
          f"worst model slack against the SDC's budgets")
    print(f"  {'class':16} {'dir':6} {'ports':>5} {'setup/max':>19} {'hold/min':>19} {'slack':>8} {'setup':>8} {'hold':>8}")
    for name, entry in classes.items():
        worst_max = f"{min(entry['slack_max']):8.1f}" if entry["slack_max"] else f"{'-':>8}"
        worst_min = f"{min(entry['slack_min']):8.1f}" if entry["slack_min"] else f"{'-':>8}"
        delta = f"{max(abs(value) for value in entry['slack']):8.1f}" if entry["slack"] else f"{'-':>8}"
        print(f"  {name:16} {entry['direction']:6} {entry['ports']:5} {spread(entry['max'])} {spread(entry['min'])}"
              f" {delta} {worst_max} {worst_min}")

    # every budget of the constraints, scan_en's zero minimum included
    for name, entry in classes.items():
        for label, values in (("setup", entry["slack_max"]), ("hold", entry["slack_min"])):
            if values and min(values) < 0:
                judge.fail(f"{mode} {corner} {name}: {label} slack {min(values):.1f} ps against the SDC's budget")

    # the chip may change scan_en at the reference arrival of scan_clk, so its checks must be in the scan models
    for name in TIMED.get(mode, ()):
        entry = classes.get(name)
        for label, side in (("setup", "max"), ("hold", "min")):
            values = entry[f"slack_{side}"] if entry else []
            if not values:
                judge.fail(f"{mode} {corner} {name}: no {label} check in the model")
            elif min(values) >= 0:
                print(f"{mode} {corner} {name}: {label} slack {min(values):.1f} ps against the SDC's budget")


def correlate(mode, corner, sdc, flat, other):
    """The layout tool's flat timing less OpenSTA's, by port class, with the largest differences named."""
    own, theirs = references(flat), references(other)
    classes = {}
    largest = {}
    for name in sorted(flat[0]):
        row = flat[0][name]
        if name in CLOCK_PORTS or name in sdc["held"] or name not in sdc["clock"] or name not in other[0]:
            continue
        try:
            first = port_figures(flat, name, sdc, own)
            second = port_figures(other, name, sdc, theirs)
        except KeyError:
            continue
        entry = classes.setdefault(port_class(name), {"ports": 0, "direction": row["direction"], "setup": [],
                                                       "hold": [], "max": [], "min": []})
        entry["ports"] += 1
        for side, check in (("max", "setup"), ("min", "hold")):
            for key, label in (("slack", f"{check} slack"), ("figure", FIGURES[(row["direction"], side)])):
                if first[side][key] is None or second[side][key] is None:
                    continue
                difference = first[side][key] - second[side][key]
                entry[check if key == "slack" else side].append(difference)
                if abs(difference) > abs(largest.get(label, (0.0, ""))[0]):
                    largest[label] = (difference, name)

    print(f"correlation {mode} {corner}: the layout tool's flat timing less OpenSTA's, ps")
    print(f"  {'class':16} {'dir':6} {'ports':>5} {'setup slack':>19} {'hold slack':>19} {'latest/max':>19} "
          f"{'earliest/min':>19}")
    for name, entry in classes.items():
        print(f"  {name:16} {entry['direction']:6} {entry['ports']:5} {spread(entry['setup'])} {spread(entry['hold'])} "
              f"{spread(entry['max'])} {spread(entry['min'])}")
    for clock in sorted(set(own) & set(theirs)):
        print(f"  {clock} reference: {own[clock]['min']:.1f} to {own[clock]['max']:.1f} ps at {own[clock]['pin']} "
              f"(layout tool), {theirs[clock]['min']:.1f} to {theirs[clock]['max']:.1f} ps at {theirs[clock]['pin']} "
              f"(OpenSTA)")
    insertion = {}
    for table in (flat, other):
        for words in table[1]:
            if words[0] == "insertion" and words[2] == "register":
                insertion.setdefault(words[1], []).append([float(value) for value in words[6:9]])
    for clock, pair in sorted(insertion.items()):
        if len(pair) == 2:
            print(f"  {clock} registers: first {pair[0][0] - pair[1][0]:+.1f}, last {pair[0][1] - pair[1][1]:+.1f}, "
                  f"mean {pair[0][2] - pair[1][2]:+.1f} ps")
    for label, (difference, name) in sorted(largest.items(), key=lambda item: -abs(item[1][0])):
        print(f"  largest {label}: {difference:+.1f} ps at {name}")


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
    worst = {}
    for name, row in trial[0].items():
        if name in arcs and name not in sdc["held"] and row["slack_max"] is None and row["slack_min"] is None:
            judge.fail(f"trial {mode} {corner}: the path at {name} is not timed")
        for side, check in (("max", "setup"), ("min", "hold")):
            slack = row[f"slack_{side}"]
            if slack is None:
                continue
            if slack < 0:
                judge.fail(f"trial {mode} {corner}: {name} {check} slack {slack:.1f} ps")
            if check not in worst or slack < worst[check][0]:
                worst[check] = (slack, name)
    timed = sum(1 for row in trial[0].values() if row["slack_max"] is not None or row["slack_min"] is not None)
    margins = ", ".join(f"{check} {slack:.1f} ps at {name}" for check, (slack, name) in sorted(worst.items(), reverse=True))
    print(f"trial {mode} {corner}: die {die_width:.3f} x {die_height:.3f} um, block at ({x0:.3f} {y0:.3f}), {cells} "
          f"cells, {in_notch} in the notch, {timed} block pins timed, worst slack {setup:.1f} ps setup, {hold:.1f} ps hold"
          f" ({margins or 'no block pin timed'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("check", help="folder of the check's figures and trial")
    parser.add_argument("clock", help="folder of the clock check's reports")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--flat-corners", nargs="*", default=["SS", "FF"])
    parser.add_argument("--trial-corners", nargs="*", default=["SS", "TT", "FF"])
    parser.add_argument("--correlation-corners", nargs="*", help="corners of OpenSTA's flat timing (default: the flat ones)")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    arguments = parser.parse_args()
    judge = Judge(arguments.tolerance)
    correlation_corners = arguments.flat_corners if arguments.correlation_corners is None else arguments.correlation_corners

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

    correlations = []
    for mode in arguments.modes:
        corners = set(arguments.flat_corners) | set(arguments.trial_corners) | set(correlation_corners)
        for corner in sorted(corners, key="SSTTFF".find):
            name = model_name(mode, corner)
            handoff = os.path.join(arguments.views, f"{name}.sdc")
            if not os.path.exists(handoff):
                judge.fail(f"{mode} {corner}: no hand-off SDC {handoff}")
                continue
            flat = load("flat", mode, corner) if corner in arguments.flat_corners or corner in correlation_corners else None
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
            if corner in correlation_corners:
                other = load("opensta", mode, corner)
                if other:
                    correlations.append((mode, corner, sdc, flat, other))
            if corner not in arguments.flat_corners:
                continue
            model = load("model", mode, corner)
            if model:
                compare_ports(judge, mode, corner, sdc, flat, model)
            report = os.path.join(arguments.clock, f"{mode}_{corner.lower()}.rpt")
            compare_insertion(judge, mode, corner, sdc, flat, os.path.join(arguments.views, f"{name}.lib"), report)

    # figures for the chip, not judged
    for correlation in correlations:
        correlate(*correlation)

    if judge.failures:
        print(f"views timing: {judge.failures} differences over {arguments.tolerance:g} ps or failed judgements")
        sys.exit(1)
    print(f"views timing: models, SDC and trial agree with the flat timing within {arguments.tolerance:g} ps")


if __name__ == "__main__":
    main()
