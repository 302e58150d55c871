#!/usr/bin/env python3
"""Design file of the ECO revision: the base's, with the ECO's clock periods."""

import json
import sys

PERIODS_NS = {"clk": 0.888889, "lite_clk": 1.777778}


def main():
    source, target = sys.argv[1:3]
    with open(source) as stream:
        design = json.load(stream)
    ports = {clock["port"] for clock in design["clocks"]}
    if ports != set(PERIODS_NS):
        sys.exit(f"eco_design: the base's clocks are {sorted(ports)}, expected {sorted(PERIODS_NS)}")
    for clock in design["clocks"]:
        clock["period_ns"] = PERIODS_NS[clock["port"]]
        clock["target_ns"] = PERIODS_NS[clock["port"]]
    with open(target, "w") as stream:
        stream.write(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {target}, clk {PERIODS_NS['clk']} ns, lite_clk {PERIODS_NS['lite_clk']} ns")


if __name__ == "__main__":
    main()
