#!/usr/bin/env python3
"""Slack of the hand-off views against sign-off's"""

import argparse
import json
import re
import sys
from pathlib import Path

# The figures that each read-back is held to: mode, corner, side, sign-off's figure
JUDGED = [
    ("func", "SS", "setup", "setup_slack_func_SS_ns"),
    ("func", "FF", "hold", "hold_slack_func_FF_ns"),
    ("shift", "SS", "setup", "setup_slack_shift_SS_ns"),
    ("shift", "FF", "hold", "hold_slack_shift_FF_ns"),
]
RESULT = re.compile(r"^views_check_timing: (\w+) at (\w+), setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps$")
UNCONSTRAINED = re.compile(r"^views_check_timing: (\w+) at (\w+), (\d+) unconstrained endpoints$")
LIBRARY_WARNING = re.compile(r"\.lib(\.gz)? line \d+")


def read_log(path, problems):
    """Give the slack and the count of unconstrained endpoints that one read-back printed."""
    if not path.is_file():
        problems.append(f"{path} does not exist")
        return None, None
    slack = unconstrained = None
    for line in path.read_text().splitlines():
        if match := RESULT.match(line):
            slack = {"setup": float(match[3]), "hold": float(match[4])}
        elif match := UNCONSTRAINED.match(line):
            unconstrained = int(match[3])
        elif "FAIL" in line:
            problems.append(f"{path.name}: {line}")
        elif re.match(r"^(Warning|Error)", line) and not LIBRARY_WARNING.search(line):
            problems.append(f"{path.name}: {line}")
    if slack is None:
        problems.append(f"{path.name} holds no slack line")
    return slack, unconstrained


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="sign-off's report.json")
    parser.add_argument("logs", type=Path, help="folder of the read-back logs, timing_MODE_CORNER.log")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference, ps")
    args = parser.parse_args()

    problems = []
    figures = {}
    if args.report.is_file():
        figures = json.loads(args.report.read_text()).get("figures", {})
    else:
        problems.append(f"{args.report} does not exist")

    print(f"views_compare: sign-off figures from {args.report}")
    print(f"views_compare: {'mode':6} {'corner':6} {'side':5} {'views (ps)':>11} {'sign-off (ps)':>14} {'difference':>11}")
    for mode, corner, side, figure in JUDGED:
        slack, unconstrained = read_log(args.logs / f"timing_{mode}_{corner}.log", problems)
        if unconstrained and mode == "func":
            problems.append(f"{unconstrained} unconstrained endpoints in func at {corner}")
        if figure not in figures:
            problems.append(f"sign-off's report has no {figure}")
            continue
        if slack is None:
            continue
        reference = figures[figure] * 1000.0
        difference = slack[side] - reference
        verdict = "pass" if abs(difference) <= args.tolerance else "FAIL"
        print(f"views_compare: {mode:6} {corner:6} {side:5} {slack[side]:11.3f} {reference:14.3f} {difference:+11.3f} {verdict}")
        if verdict == "FAIL":
            problems.append(f"{mode} {side} at {corner} differs from sign-off's by {difference:+.3f} ps")
        if unconstrained:
            print(f"views_compare: note: {mode} at {corner} leaves {unconstrained} endpoints unconstrained")

    for problem in problems:
        print(f"views_compare: FAIL {problem}")
    print(f"views_compare: RESULT {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
