#!/usr/bin/env python3
"""Bad inputs for the ECO checks."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import def_edit

SITE = 54
COMPONENT = re.compile(r"^    - (\S+) (\S+) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$", re.M)


def is_logic(master):
    return not master.startswith(("FILLER", "DECAP", "TAPCELL", "fakeram"))


def add_buffers(text, count):
    """Add placed buffers beside the first logic cell."""
    begin, end = def_edit.section(text, "COMPONENTS")
    first = next(match for match in COMPONENT.finditer(text, begin, end) if is_logic(match.group(2)))
    x, y, orient = first.group(4), first.group(5), first.group(6)
    extra = [f"    - eco_extra_{index} BUFx2_ASAP7_75t_R + PLACED ( {x} {y} ) {orient} ;\n" for index in range(count)]
    print(f"bad_inputs: {count} buffers added")
    return def_edit.add_components(text, extra)


def move_cells(text, count):
    """Move the first logic cells one site to the right."""
    moved = 0

    def shift(match):
        nonlocal moved
        if moved >= count or not is_logic(match.group(2)):
            return match.group(0)
        moved += 1
        return match.group(0).replace(f"( {match.group(4)} {match.group(5)} )", f"( {int(match.group(4)) + SITE} {match.group(5)} )")
    text = def_edit.edit_section(text, "COMPONENTS", lambda body: COMPONENT.sub(shift, body))
    print(f"bad_inputs: {moved} cells moved one site")
    return text


def faster_vt(text, count):
    """Turn every RVT and LVT logic cell into its SLVT twin, in place."""
    return def_edit.to_slvt(text)


def faster_vt_netlist(text, count):
    """Turn every RVT and LVT cell of a netlist into its SLVT twin."""
    return re.sub(r"^(\s*(?!TAPCELL)\w+)_ASAP7_75t_(?:R|L)(\s)", r"\1_ASAP7_75t_SL\2", text, flags=re.M)


def move_root(text, count):
    """Move the clock root buffer five sites to the right."""
    text, _ = def_edit.shift_number(text, "COMPONENTS", r"^    - clk_root_buffer \S+ \+ PLACED \( (?P<number>\d+) (\d+) \)",
                                    5 * SITE, "no clk_root_buffer")
    print("bad_inputs: clk_root_buffer moved by five sites")
    return text


def reroute_trunk(text, count):
    """Move the first wire of the trunk net behind the first trunk buffer one track up."""
    text, _ = def_edit.shift_number(text, "NETS", r"^    - clknet_0_clk .*?\n      \+ ROUTED (M\d) (?:TAPER )?\( (\d+) (?P<number>\d+) \)",
                                    36, "no routed net clknet_0_clk")
    print("bad_inputs: first wire of clknet_0_clk moved")
    return text


def move_macro(text, count):
    """Move the first SRAM by one micron."""
    text, match = def_edit.shift_number(text, "COMPONENTS", r"^    - (\S+) fakeram\w+ \+ FIXED \( (?P<number>\d+) (\d+) \)",
                                        1000, "no SRAM")
    print(f"bad_inputs: {match.group(1)} moved by one micron")
    return text


def drop_strap(text, count):
    """Drop the first M5 strap of VDD."""
    begin, end = def_edit.section(text, "SPECIALNETS")
    body = text[begin:end]
    match = re.search(r"\n      NEW M5 120 \+ SHAPE STRIPE \( \d+ \d+ \) \( \d+ \d+ \)", body)
    if not match:
        sys.exit("bad_inputs: no second M5 strap")
    print("bad_inputs: one M5 strap of VDD dropped")
    return text[:begin] + body[:match.start()] + body[match.end():] + text[end:]


def clock_nets(statements):
    """Give each clock net its place among the net statements and its connections."""
    found = {}
    for index, statement in enumerate(statements):
        name, _, rest = statement[len("    - "):].partition(" ")
        if "+ USE CLOCK" in rest:
            found[name] = (index, re.findall(r"\( (\S+) (\S+) \)", rest.split("\n      + ")[0]))
    return found


def clock_sink(text):
    """Find the first flop clocked from a clock net, that net and the net above its driver."""
    found = clock_nets(def_edit.net_statements(text))
    for name, (_, pins) in found.items():
        sink = next((inst for inst, pin in pins if pin == "CLK"), None)
        driver = next((inst for inst, pin in pins if pin == "Y"), None)
        if sink and driver:
            above = next((other for other, (_, others) in found.items() if (driver, "A") in others), None)
            return sink, name, above
    sys.exit("bad_inputs: no flop on a clock net")


def add_sink(text, net, sink):
    """Place a new flop on the given flop and hang its clock pin on the given net."""
    begin, end = def_edit.section(text, "COMPONENTS")
    match = re.search(rf"^    - {re.escape(sink)} (\S+) \+ (?:PLACED|FIXED) (\( -?\d+ -?\d+ \) \S+) ;$", text[begin:end], re.M)
    if not match:
        sys.exit(f"bad_inputs: no placed component {sink}")
    text = def_edit.add_components(text, [f"    - eco_sink_0 {match.group(1)} + PLACED {match.group(2)} ;\n"])
    statements = def_edit.net_statements(text)
    index, _ = clock_nets(statements)[net]
    head = f"    - {net}"
    statements[index] = head + " ( eco_sink_0 CLK )" + statements[index][len(head):]
    print(f"bad_inputs: new flop eco_sink_0 ({match.group(1)}) clocked from {net}")
    return def_edit.replace_nets(text, statements)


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
    statements = def_edit.net_statements(text)
    index, _ = clock_nets(statements)[leaf]
    statements[index] = statements[index].replace(f" ( {sink} CLK )", "", 1)
    print(f"bad_inputs: {sink}/CLK taken off {leaf}")
    return def_edit.replace_nets(text, statements)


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


if __name__ == "__main__":
    def_edit.make_bad_input(__doc__, EDITS, counted=True)
