#!/usr/bin/env python3
"""Macro powers of a sign-off configuration"""

import sys
import tomllib


def read(path, powers, seen):
    if path in seen:
        return
    seen.add(path)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        read(include, powers, seen)
    for cell, value in config.get("power", {}).get("macro_mw", {}).items():
        if cell in powers and powers[cell] != value:
            sys.exit(f"macro_power: {cell} has {powers[cell]} and {value} mW in {path}")
        powers[cell] = value


powers = {}
read(sys.argv[1], powers, set())
if not powers:
    sys.exit(f"macro_power: {sys.argv[1]} and its includes give no [power] macro_mw")
print(" ".join(f"{cell}={value}" for cell, value in sorted(powers.items())))
