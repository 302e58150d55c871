#!/usr/bin/env python3
"""Turn output ports of a flat structural netlist into plain wires."""

import re
import sys


def main():
    names = set(sys.argv[1:])
    text = sys.stdin.read()

    # Drop the ports from the module header
    header_end = text.index(");")
    header = text[:header_end]
    start = header.index("(")
    ports = [port.strip() for port in header[start + 1:].split(",")]
    kept = [port for port in ports if port not in names]
    text = header[:start + 1] + ",\n    ".join(kept) + text[header_end:]

    # Declare them as wires instead
    for name in names:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{name};", text)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {name}")

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
