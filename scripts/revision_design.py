#!/usr/bin/env python3
"""Design file of a patched revision: the base's design file with its sources taken from a patched copy.

The RTL, bench, bench data and model paths of the base's design file are moved below the copy's root; the
specification, flow and constraints stay where they are. With --periods the clocks take the ECO's periods, as
scripts/eco_design.py gives them to the timing ECO of the base.
"""

import argparse
import json
from pathlib import Path

PERIODS_NS = {"clk": 0.888889, "lite_clk": 1.777778}
MOVED = ("rtl/", "tb/", "model/", "tests/cases")


def moved(path, root):
    if path.startswith(MOVED):
        return f"{root}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="the base's design file")
    parser.add_argument("target", help="the design file to write")
    parser.add_argument("--root", required=True, help="root of the patched copy, from the project's root")
    parser.add_argument("--periods", action="store_true", help="take the ECO's clock periods")
    args = parser.parse_args()
    with open(args.source) as stream:
        design = json.load(stream)
    root = args.root.rstrip("/")
    design["files"] = [moved(path, root) for path in design["files"]]
    design["model"] = moved(design["model"], root)
    bench = design["bench"]
    bench["files"] = [moved(path, root) for path in bench["files"]]
    bench["data"] = [moved(path, root) for path in bench["data"]]
    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not Path(path).exists():
            raise SystemExit(f"revision_design: {path} is missing")
    if args.periods:
        ports = {clock["port"] for clock in design["clocks"]}
        if ports != set(PERIODS_NS):
            raise SystemExit(f"revision_design: the clocks are {sorted(ports)}, expected {sorted(PERIODS_NS)}")
        for clock in design["clocks"]:
            clock["period_ns"] = PERIODS_NS[clock["port"]]
            clock["target_ns"] = PERIODS_NS[clock["port"]]
    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    with open(args.target, "w") as stream:
        stream.write(json.dumps(design, indent=2) + "\n")
    print(f"revision_design: wrote {args.target} from {root}" + (", ECO periods" if args.periods else ""))


if __name__ == "__main__":
    main()
