#!/usr/bin/env python3
"""ECO disturbance against the base layout."""

import argparse
import sys

import eco_def

NAME = "check_disturbance"


def examples(names):
    return f", such as {', '.join(sorted(names)[:3])}" if names else ""


def measure(base_path, eco_path, limit):
    print(f"{NAME}: base {base_path}, ECO {eco_path}")
    base = {name: item for name, item in eco_def.components(eco_def.read(base_path)).items() if not eco_def.is_fill(item[0])}
    eco = {name: item for name, item in eco_def.components(eco_def.read(eco_path)).items() if not eco_def.is_fill(item[0])}

    # Count the base as cells and macros, taps and fill aside
    base_count = sum(1 for master, *_ in base.values() if not eco_def.is_tap(master))
    if base_count == 0:
        raise eco_def.CannotMeasure("the base has no cells")

    # Sort every instance but fill
    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    common = [name for name in eco if name in base]
    moved = [name for name in common if eco[name][1:] != base[name][1:]]
    resized = [name for name in common if eco[name][1:] == base[name][1:] and eco[name][0] != base[name][0]]
    print(f"{NAME}: base {base_count} instances (cells and macros), ECO {sum(1 for item in eco.values() if not eco_def.is_tap(item[0]))}")
    print(f"{NAME}: added {len(added)}{examples(added)}")
    print(f"{NAME}: removed {len(removed)}{examples(removed)}")
    print(f"{NAME}: moved {len(moved)}{examples(moved)}")
    print(f"{NAME}: resized in place {len(resized)} (not counted){examples(resized)}")

    # Hold added, removed and moved instances together to the limit
    disturbed = len(added) + len(removed) + len(moved)
    share = 100.0 * disturbed / base_count
    allowed = int(base_count * limit / 100.0)
    ok = share <= limit
    print(f"{NAME}: {'pass' if ok else 'FAIL'} disturbance {disturbed} of {base_count} instances, {share:.2f}% "
          f"(limit {limit:g}%, at most {allowed})")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the base's instances")
    arguments = parser.parse_args()
    try:
        ok = measure(arguments.base, arguments.eco, arguments.limit)
    except eco_def.CannotMeasure as problem:
        print(f"{NAME}: FAIL cannot measure: {problem}")
        print(f"{NAME}: RESULT FAIL")
        sys.exit(2)
    print(f"{NAME}: RESULT {'PASS' if ok else 'FAIL'}")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
