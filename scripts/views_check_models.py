#!/usr/bin/env python3
"""Clock-to-output times and shortest periods of each corner's timing model against flat timing at that corner

scripts/views_check_models.tcl prints, for one corner, each clock's shortest period (with derating) and every
output port's latest and earliest arrival, rising and falling, timed flat without derating, clock transition or
port load. The model of the same corner must give the same periods in its minimum_period groups, and the same
times in the first entry of its clock-to-output tables (no clock transition, the port net's own capacitance):
its late groups the latest, its early groups (those with an sdf_cond) the earliest. A model written with
several corners loaded carries slow times into the fast one (here, the slow corner's shortest period) and fails.
"""

import argparse
import re
import sys
from pathlib import Path

ARRIVAL = re.compile(r"^views_check_models: arrival (\S+) (rise|fall) (max|min) (none|-?[0-9.]+)(?: (\S+))?$")
PERIOD = re.compile(r"^views_check_models: period (\S+) (-?[0-9.]+) (\S+)$")
SUMMARY = re.compile(r"^views_check_models: (\d+) arrivals at (\d+) output ports$")
# Warnings that the cell libraries give while they load, and that say nothing of the design
LIBRARY_WARNING = re.compile(r"\.lib(\.gz)? line \d+")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\\\n|[^\s{}();:,"]+')


class Group:
    """One Liberty group: its type, arguments, attributes and inner groups."""

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse_liberty(text):
    """Read a Liberty file into its groups; comments and line continuations are dropped."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise ValueError("a closing brace without its group")
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes[name] = args
                position = end + 1 + (end + 1 < len(tokens) and tokens[end + 1] == ";")
        else:
            raise ValueError(f"unexpected token {token!r}")
    if len(stack) != 1:
        raise ValueError("a group is not closed")
    return root


def first_number(values):
    """The first entry of a table's values, which may be written as one quoted row list."""
    return float(values[0].split(",")[0])


def model_times(path, problems):
    """Each output pin's clock-to-output times at the tables' first entry: {(pin, edge, side): (time, clock)}."""
    library = parse_liberty(path.read_text())
    libraries = [group for group in library.groups if group.kind == "library"]
    if len(libraries) != 1:
        problems.append(f"{path} holds {len(libraries)} libraries")
        return {}
    templates = {group.args[0]: group for group in libraries[0].groups if group.kind == "lu_table_template"}
    cells = [group for group in libraries[0].groups if group.kind == "cell"]
    if len(cells) != 1:
        problems.append(f"{path} holds {len(cells)} cells")
        return {}

    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(inner for inner in group.groups if inner.kind == "pin")

    times = {}
    for pin in pins:
        name = pin.args[0]
        for timing in pin.groups:
            if timing.kind == "timing" and timing.attributes.get("timing_type") == "minimum_period":
                for table in timing.groups:
                    if table.kind in ("rise_constraint", "fall_constraint") and "values" in table.attributes:
                        key = (name, "period", table.kind.split("_")[0])
                        times[key] = (first_number(table.attributes["values"]), timing.attributes.get("related_pin", ""))
                continue
            if timing.kind != "timing" or timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            side = "min" if "sdf_cond" in timing.attributes else "max"
            clock = timing.attributes.get("related_pin", "")
            for table in timing.groups:
                edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                if edge is None:
                    continue
                template = templates.get(table.args[0])
                if template is None or template.attributes.get("variable_1") != "input_net_transition":
                    problems.append(f"{name}: table {table.args[0]} is not indexed by the clock's transition first")
                    continue
                index = table.attributes.get("index_1") or template.attributes.get("index_1")
                if not index or float(index[0].split(",")[0]) != 0.0:
                    problems.append(f"{name}: table {table.args[0]} does not start at zero clock transition")
                    continue
                if "values" not in table.attributes:
                    problems.append(f"{name}: {table.kind} has no values")
                    continue
                time = first_number(table.attributes["values"])
                key = (name, edge, side)
                # Several groups of one side: the model's latest or earliest
                if key in times:
                    pick = max if side == "max" else min
                    time = pick(time, times[key][0])
                times[key] = (time, clock)
    return times


def flat_times(path, problems):
    """The arrivals that the flat session printed: {(port, edge, side): (time, clock port) or None}."""
    if not path.is_file():
        problems.append(f"{path} does not exist")
        return {}
    times = {}
    summary = None
    periods = 0
    for line in path.read_text().splitlines():
        if match := ARRIVAL.match(line):
            port, edge, side, value, clock = match.groups()
            times[(port, edge, side)] = None if value == "none" else (float(value), clock)
        elif match := PERIOD.match(line):
            # The model gives the period on the clock pin for both edges
            for edge in ("rise", "fall"):
                times[(match[1], "period", edge)] = (float(match[2]), match[1])
            periods += 1
        elif match := SUMMARY.match(line):
            summary = int(match[1])
        elif "FAIL" in line:
            problems.append(f"{path.name}: {line}")
        elif re.match(r"^(Warning|Error)", line) and not LIBRARY_WARNING.search(line):
            problems.append(f"{path.name}: {line}")
    if summary is None:
        problems.append(f"{path.name} holds no summary line")
    elif summary != sum(value is not None and key[1] != "period" for key, value in times.items()):
        problems.append(f"{path.name}: its summary counts {summary} arrivals, its lines more or fewer")
    if not periods:
        problems.append(f"{path.name} holds no shortest period")
    return times


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", type=Path, help="the corner's timing model, arcus_det_CORNER.lib")
    parser.add_argument("arrivals", type=Path, help="the flat session's log of the same corner")
    parser.add_argument("--corner", required=True, help="the corner's name, for the messages")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest clock-to-output difference, ps")
    # A shortest period is one path's figure, and the model writer's timer and OpenSTA were seen to differ by
    # up to 20% on one conditional cell arc, 6.4 ps on a period; a model of another corner is 20% or more off.
    parser.add_argument("--period-tolerance", type=float, default=1.0,
                        help="largest difference of a shortest period, percent (at least the ps tolerance)")
    args = parser.parse_args()

    problems = []
    if not args.model.is_file():
        print(f"views_check_models: FAIL cannot measure: {args.model} does not exist")
        return 2
    try:
        model = model_times(args.model, problems)
    except ValueError as error:
        print(f"views_check_models: FAIL cannot measure: {args.model}: {error}")
        return 2
    flat = flat_times(args.arrivals, problems)
    if problems:
        for problem in problems:
            print(f"views_check_models: FAIL cannot measure: {problem}")
        return 2
    if not flat or not model:
        print(f"views_check_models: FAIL cannot measure: {len(flat)} flat and {len(model)} model times")
        return 2

    failures = []
    worst = (0.0, None)
    worst_period = (0.0, None)
    compared = 0
    for key in sorted(set(flat) | set(model)):
        port, edge, side = key
        timed = flat.get(key)
        modelled = model.get(key)
        if timed is None and modelled is None:
            continue
        if timed is None:
            failures.append(f"{port} {edge} {side}: the model gives {modelled[0]:.2f} ps, flat timing no path")
            continue
        if modelled is None:
            failures.append(f"{port} {edge} {side}: flat timing gives {timed[0]:.2f} ps, the model no arc")
            continue
        compared += 1
        difference = modelled[0] - timed[0]
        tolerance = args.tolerance
        if edge == "period":
            tolerance = max(tolerance, timed[0] * args.period_tolerance / 100)
            if abs(difference) > abs(worst_period[0]):
                worst_period = (difference, key)
        elif abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > tolerance:
            failures.append(f"{port} {edge} {side}: model {modelled[0]:.2f} ps, flat {timed[0]:.2f} ps, "
                            f"difference {difference:+.2f} ps")
        elif modelled[1] != timed[1]:
            failures.append(f"{port} {edge} {side}: model clocked by {modelled[1]}, flat timing by {timed[1]}")

    ports = len({key[0] for key in flat if flat[key] is not None and key[1] != "period"})
    clocks = len({key[0] for key in flat if key[1] == "period"})
    where = " ".join(worst[1]) if worst[1] else "none"
    where_period = worst_period[1][0] if worst_period[1] else "none"
    print(f"views_check_models: {args.corner} model against flat timing: {compared} times; clock-to-output at "
          f"{ports} ports within {worst[0]:+.3f} ps ({where}), tolerance {args.tolerance} ps; shortest periods of "
          f"{clocks} clocks within {worst_period[0]:+.3f} ps ({where_period}), tolerance {args.period_tolerance}%")
    for failure in failures[:20]:
        print(f"views_check_models: FAIL {args.corner}: {failure}")
    if len(failures) > 20:
        print(f"views_check_models: FAIL {args.corner}: and {len(failures) - 20} more")
    print(f"views_check_models: RESULT {args.corner} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
