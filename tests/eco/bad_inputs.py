#!/usr/bin/env python3
"""Bad inputs for the ECO checks."""

import argparse
import re
import sys
from pathlib import Path

SITE = 54
COMPONENT = re.compile(r"^    - (\S+) (\S+) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$", re.M)


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        sys.exit(f"bad_inputs: no {name} section")
    return start.end(), end.start()


def is_logic(master):
    return not master.startswith(("FILLER", "DECAP", "TAPCELL", "fakeram"))


def add_buffers(text, count):
    """Add placed buffers beside the first logic cell."""
    begin, end = section(text, "COMPONENTS")
    first = next(match for match in COMPONENT.finditer(text, begin, end) if is_logic(match.group(2)))
    x, y, orient = first.group(4), first.group(5), first.group(6)
    extra = "".join(f"    - eco_extra_{index} BUFx2_ASAP7_75t_R + PLACED ( {x} {y} ) {orient} ;\n" for index in range(count))
    total = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1)) + count
    text = text[:end] + extra + text[end:]
    print(f"bad_inputs: {count} buffers added")
    return re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {total} ;", text, count=1, flags=re.M)


def move_cells(text, count):
    """Move the first logic cells one site to the right."""
    begin, end = section(text, "COMPONENTS")
    moved = 0

    def shift(match):
        nonlocal moved
        if moved >= count or not is_logic(match.group(2)):
            return match.group(0)
        moved += 1
        return match.group(0).replace(f"( {match.group(4)} {match.group(5)} )", f"( {int(match.group(4)) + SITE} {match.group(5)} )")
    body = COMPONENT.sub(shift, text[begin:end])
    print(f"bad_inputs: {moved} cells moved one site")
    return text[:begin] + body + text[end:]


def faster_vt(text, count):
    """Turn every RVT and LVT logic cell into its SLVT twin, in place."""
    begin, end = section(text, "COMPONENTS")
    body = re.sub(r"^(    - \S+ (?!TAPCELL)\w+)_ASAP7_75t_(?:R|L) ", r"\1_ASAP7_75t_SL ", text[begin:end], flags=re.M)
    return text[:begin] + body + text[end:]


def faster_vt_netlist(text, count):
    """Turn every RVT and LVT cell of a netlist into its SLVT twin."""
    return re.sub(r"^(\s*(?!TAPCELL)\w+)_ASAP7_75t_(?:R|L)(\s)", r"\1_ASAP7_75t_SL\2", text, flags=re.M)


def move_root(text, count):
    """Move the clock root buffer five sites to the right."""
    begin, end = section(text, "COMPONENTS")
    match = re.search(r"^    - clk_root_buffer \S+ \+ PLACED \( (\d+) (\d+) \)", text[begin:end], re.M)
    if not match:
        sys.exit("bad_inputs: no clk_root_buffer")
    start = begin + match.start(1)
    print("bad_inputs: clk_root_buffer moved by five sites")
    return text[:start] + str(int(match.group(1)) + 5 * SITE) + text[begin + match.end(1):]


def reroute_trunk(text, count):
    """Move the first wire of the trunk net behind the first trunk buffer one track up."""
    begin, end = section(text, "NETS")
    match = re.search(r"^    - clknet_0_clk .*?\n      \+ ROUTED (M\d) (?:TAPER )?\( (\d+) (\d+) \)", text[begin:end], re.M)
    if not match:
        sys.exit("bad_inputs: no routed net clknet_0_clk")
    start = begin + match.start(3)
    print("bad_inputs: first wire of clknet_0_clk moved")
    return text[:start] + str(int(match.group(3)) + 36) + text[begin + match.end(3):]


def move_macro(text, count):
    """Move the first SRAM by one micron."""
    begin, end = section(text, "COMPONENTS")
    match = re.search(r"^    - (\S+) fakeram\w+ \+ FIXED \( (\d+) (\d+) \)", text[begin:end], re.M)
    if not match:
        sys.exit("bad_inputs: no SRAM")
    start = begin + match.start(2)
    print(f"bad_inputs: {match.group(1)} moved by one micron")
    return text[:start] + str(int(match.group(2)) + 1000) + text[begin + match.end(2):]


def drop_strap(text, count):
    """Drop the first M5 strap of VDD."""
    begin, end = section(text, "SPECIALNETS")
    body = text[begin:end]
    match = re.search(r"\n      NEW M5 120 \+ SHAPE STRIPE \( \d+ \d+ \) \( \d+ \d+ \)", body)
    if not match:
        sys.exit("bad_inputs: no second M5 strap")
    print("bad_inputs: one M5 strap of VDD dropped")
    return text[:begin] + body[:match.start()] + body[match.end():] + text[end:]


def clock_nets(text):
    """Give each clock net its name, its statement's span and its connections."""
    begin, end = section(text, "NETS")
    found = []
    for match in re.finditer(r"^    - (\S+) (.*?) ;\n", text[begin:end], re.M | re.S):
        head = match.group(2).split("\n      + ")[0]
        if "+ USE CLOCK" in match.group(2):
            found.append((match.group(1), begin + match.start(), begin + match.end(), re.findall(r"\( (\S+) (\S+) \)", head)))
    return found


def clock_sink(text):
    """Find the first flop clocked from a clock net, that net and the net above its driver."""
    found = clock_nets(text)
    for name, _, _, pins in found:
        sink = next((inst for inst, pin in pins if pin == "CLK"), None)
        driver = next((inst for inst, pin in pins if pin == "Y"), None)
        if sink and driver:
            above = next((other for other, _, _, others in found if (driver, "A") in others), None)
            return sink, name, above
    sys.exit("bad_inputs: no flop on a clock net")


def add_sink(text, net, sink):
    """Place a new flop on the given flop and hang its clock pin on the given net."""
    begin, end = section(text, "COMPONENTS")
    match = re.search(rf"^    - {re.escape(sink)} (\S+) \+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \) \S+) ;$", text[begin:end], re.M)
    if not match:
        sys.exit(f"bad_inputs: no placed component {sink}")
    flop = f"    - eco_sink_0 {match.group(1)} + PLACED {match.group(2)} ;\n"
    text = text[:end] + flop + text[end:]
    total = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1)) + 1
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {total} ;", text, count=1, flags=re.M)
    statement = next(start for name, start, _, _ in clock_nets(text) if name == net)
    start = statement + len(f"    - {net}")
    print(f"bad_inputs: new flop eco_sink_0 ({match.group(1)}) clocked from {net}")
    return text[:start] + " ( eco_sink_0 CLK )" + text[start:]


def sink_on_leaf(text, count):
    """Add a new flop on the leaf net of the first clocked flop, as a functional ECO does."""
    sink, leaf, _ = clock_sink(text)
    return add_sink(text, leaf, sink)


def sink_above_leaves(text, count):
    """Add a new flop on the clock net that drives the first clocked flop's leaf buffer."""
    sink, _, above = clock_sink(text)
    if above is None:
        sys.exit("bad_inputs: no clock net above the first leaf")
    return add_sink(text, above, sink)


def drop_sink(text, count):
    """Take the first clocked flop's clock pin off its leaf net."""
    sink, leaf, _ = clock_sink(text)
    _, start, end, _ = next(net for net in clock_nets(text) if net[0] == leaf)
    statement = text[start:end]
    print(f"bad_inputs: {sink}/CLK taken off {leaf}")
    return text[:start] + statement.replace(f" ( {sink} CLK )", "", 1) + text[end:]


def swap_gate(text, count):
    """Turn the first NAND2 into an AND2, which inverts its output."""
    match = re.search(r"\bNAND2x(?:p5|1|1p5|2)_ASAP7_75t_(R|L|SL)\b", text)
    if not match:
        sys.exit("bad_inputs: no NAND2")
    print(f"bad_inputs: {match.group(0)} turned into AND2x2")
    return text[:match.start()] + f"AND2x2_ASAP7_75t_{match.group(1)}" + text[match.end():]


EDITS = {
    "add_buffers": add_buffers,
    "move_cells": move_cells,
    "faster_vt": faster_vt,
    "faster_vt_netlist": faster_vt_netlist,
    "move_root": move_root,
    "reroute_trunk": reroute_trunk,
    "move_macro": move_macro,
    "drop_strap": drop_strap,
    "swap_gate": swap_gate,
    "sink_on_leaf": sink_on_leaf,
    "sink_above_leaves": sink_above_leaves,
    "drop_sink": drop_sink,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edit", choices=sorted(EDITS))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--count", type=int, default=1)
    arguments = parser.parse_args()
    text = Path(arguments.source).read_text()
    edited = EDITS[arguments.edit](text, arguments.count)
    if edited == text:
        sys.exit(f"bad_inputs: {arguments.edit} changed nothing in {arguments.source}")
    Path(arguments.target).write_text(edited)
    print(f"bad_inputs: wrote {arguments.target} ({arguments.edit})")


if __name__ == "__main__":
    main()
