#!/usr/bin/env python3
"""Design file of the ECO revision or of a level: the base's, with its clock periods."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--core-period-ps", type=float, default=888.889)
    args = parser.parse_args()
    source, target = args.source, args.target

    # lite_clk runs at half the core clock's rate
    core_ns = round(args.core_period_ps / 1000.0, 6)
    periods_ns = {"clk": core_ns, "lite_clk": round(2.0 * core_ns, 6)}
    with open(source) as stream:
        design = json.load(stream)
    ports = {clock["port"] for clock in design["clocks"]}
    if ports != set(periods_ns):
        sys.exit(f"eco_design: the base's clocks are {sorted(ports)}, expected {sorted(periods_ns)}")
    for clock in design["clocks"]:
        clock["period_ns"] = periods_ns[clock["port"]]
        clock["target_ns"] = periods_ns[clock["port"]]
    with open(target, "w") as stream:
        stream.write(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: wrote {target}, clk {periods_ns['clk']} ns, lite_clk {periods_ns['lite_clk']} ns")


if __name__ == "__main__":
    main()
