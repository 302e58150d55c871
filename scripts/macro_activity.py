#!/usr/bin/env python3
"""SRAM enable and clock counts from a workload run"""

import argparse
import re
import sys

LINE = re.compile(r"^macro_activity: (\S+)\.u_activity (\d+)x(\d+) cycles (\d+) enabled (\d+) unknown (\d+) "
                  r"rises (\d+) falls (\d+)$")


def fail(message):
    print(f"macro_activity: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("output")
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit code")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--top", default="arcus_det_tb.dut")
    parser.add_argument("--gated", action="store_true",
                        help="each macro's clock must rise only in cycles in which it is enabled or its enable is unknown")
    parser.add_argument("instances", nargs="+", help="INSTANCE=MACRO, below the design's top")
    args = parser.parse_args()

    try:
        text = open(args.log).read()
    except OSError as error:
        fail(f"cannot read the run's log: {error}")
    lines = text.splitlines()

    # Check that the workload ran and passed
    for line in lines:
        if line.startswith("BENCH FAIL"):
            fail(f"the {args.test} test failed: {line}")
    if args.status != 0:
        fail(f"the simulator ended with exit code {args.status}")
    if f"arcus_det_tb: test {args.test}," not in text:
        fail(f"the log does not show the {args.test} test starting")
    if "BENCH PASS" not in lines:
        fail(f"the {args.test} test did not pass")

    # Read one line for each bound counter
    counts = {}
    for line in lines:
        if not line.startswith("macro_activity:"):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"unread line: {line}")
        path = match.group(1)
        prefix = args.top + "."
        if not path.startswith(prefix):
            fail(f"counter outside the design: {path}")
        name = path[len(prefix):]
        if name in counts:
            fail(f"two counters for {name}")
        counts[name] = [int(value) for value in match.groups()[1:]]

    expected = dict(item.split("=", 1) for item in args.instances)
    missing = [name for name in expected if name not in counts]
    extra = [name for name in counts if name not in expected]
    if missing:
        fail(f"{len(missing)} of {len(expected)} macro instances have no count: {', '.join(missing)}")
    if extra:
        fail(f"counts for instances that are not listed: {', '.join(extra)}")

    # Check the counts against each other
    cycles = {values[2] for values in counts.values()}
    if len(cycles) != 1:
        fail(f"the counters saw different core-clock cycle counts: {sorted(cycles)}")
    total = cycles.pop()
    if total == 0:
        fail("no core-clock cycle was counted")
    if not any(values[3] for values in counts.values()):
        fail("no macro was enabled in any cycle")
    if not any(values[5] for values in counts.values()):
        fail("no macro clock pin saw an edge")
    for name, values in counts.items():
        words, bits, _, enabled, unknown, rises, falls = values
        size = expected[name].split("_")[-1]
        if size != f"{words}x{bits}":
            fail(f"{name} is {words}x{bits}, listed as {expected[name]}")
        if enabled + unknown > total or rises > total + 1:
            fail(f"{name} counts more than the {total} core-clock cycles")
        if args.gated and rises > enabled + unknown:
            fail(f"{name} is clocked {rises} times but enabled in {enabled} cycles and unknown in {unknown}, "
                 "so its clock gate lets idle edges through")

    # Write the table
    rows = [("instance", "macro", "cycles", "enabled", "enabled %", "clock rises", "rises %", "clock falls")]
    for name in expected:
        _, _, _, enabled, _, rises, falls = counts[name]
        rows.append((name, expected[name], str(total), str(enabled), f"{100.0 * enabled / total:.2f}",
                     str(rises), f"{100.0 * rises / total:.2f}", str(falls)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    with open(args.output, "w") as output:
        output.write(f"# {args.test} test, {total} core-clock cycles, enable sampled at each core-clock rise\n")
        for row in rows:
            cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1])]
            cells += [cell.rjust(width) for cell, width in zip(row[2:], widths[2:])]
            output.write("  ".join(cells).rstrip() + "\n")
    for row in rows[1:]:
        print(f"macro_activity: {row[0]} enabled {row[4]}% of {total} cycles, clock rises {row[5]}")
    print(f"macro_activity: RESULT PASS {len(counts)} macro instances")


if __name__ == "__main__":
    main()
