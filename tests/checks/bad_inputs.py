#!/usr/bin/env python3
"""Bad inputs for the own checks."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import def_edit


def add_unplaced(text, master, count):
    """Add unplaced instances of one master."""
    return def_edit.add_components(text, [f"    - bad_{master}_{index} {master} ;\n" for index in range(count)])


def more_cells(text):
    return add_unplaced(text, "BUFx2_ASAP7_75t_R", 20000)


def more_decap(text):
    return add_unplaced(text, "DECAPx10_ASAP7_75t_R", 20000)


def narrow_rows(text):
    """Shorten every row by a tenth, which narrows the core."""
    return re.sub(r"^(ROW .* DO )(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) * 9 // 10}", text, flags=re.M)


def clock_shortcut(text):
    """Move one flop's clock pin from its tree leaf onto the root net at the port."""
    statements = def_edit.net_statements(text)
    flops = set(re.findall(r"^    - (\S+) SDFH\w+ ", text, re.M))
    root = next(index for index, statement in enumerate(statements) if statement.startswith("    - clk ("))
    for index, statement in enumerate(statements):
        if index == root:
            continue
        for name in re.findall(r"\( (\S+) CLK \)", statement):
            if name in flops:
                statements[index] = statement.replace(f"( {name} CLK )", "", 1)
                statements[root] = statements[root].replace("( PIN clk )", f"( PIN clk ) ( {name} CLK )", 1)
                print(f"bad_inputs: {name}/CLK moved onto net clk")
                return def_edit.replace_nets(text, statements)
    sys.exit("bad_inputs: no flop clock pin off the root net")


def signal_on_m8(text):
    """Give one signal net a wire on M8."""
    statements = def_edit.net_statements(text)
    for index, statement in enumerate(statements):
        if statement.startswith("    - det_tvalid "):
            statements[index] = statement[:-1].rstrip() + "\n      + ROUTED M8 ( 100000 100000 ) ( 110000 * ) ;"
            return def_edit.replace_nets(text, statements)
    sys.exit("bad_inputs: no net det_tvalid")


def supply_pin_m8(text):
    """Move the first VDD pin shape down to M8."""
    begin, end = def_edit.section(text, "PINS")
    layer = text.index("+ LAYER M9", text.index("    - VDD ", begin, end), end)
    return text[:layer] + "+ LAYER M8" + text[layer + len("+ LAYER M9"):]


def scan_enable_cut(text):
    """Hold the scan enable of one chained flop low, so the chain takes functional data there."""
    match = re.search(r"(SDFHx\d_ASAP7_75t_\w+ \S+\s+\(.*?\.SE\()([^)]*)(\))", text, re.S)
    print(f"bad_inputs: scan enable of {match.group(1).split()[1]} tied low")
    return text[:match.start(2)] + "1'b0" + text[match.end(2):]


def chain_cut(text):
    """Tie the scan input of the first scan flop low, which cuts its chain in two."""
    match = re.search(r"(SDFHx\d_ASAP7_75t_\w+ \S+\s+\(.*?\.SI\()([^)]*)(\))", text, re.S)
    print(f"bad_inputs: scan input of {match.group(1).split()[1]} tied low")
    return text[:match.start(2)] + "1'b0" + text[match.end(2):]


def heavy_clock_leaf(text):
    """Make the wires of one leaf net of the core clock tree twenty times heavier."""
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.index("*PORTS")], re.M))
    leaf = next(index for index, name in names.items() if re.match(r"clknet_leaf_\d+_clk_root$", name))
    start = text.index(f"*D_NET {leaf} ")
    end = text.index("*END", start)

    # Scale the total, every capacitance and every resistance of that net
    def scale(line):
        fields = line.split()
        if line.startswith("*D_NET") or (len(fields) >= 3 and fields[0].isdigit()):
            fields[-1] = f"{float(fields[-1]) * 20:g}"
            return " ".join(fields)
        return line
    body = "\n".join(scale(line) for line in text[start:end].split("\n"))
    print(f"bad_inputs: net {names[leaf]} made twenty times heavier")
    return text[:start] + body + text[end:]


def waiting_reset(text):
    """Leave the AXI4-Lite slave's busy flag out of its reset, so that its readies stay unknown."""
    reset = "      waiting <= 1'b0;\n"
    if reset not in text:
        sys.exit("bad_inputs: no reset of waiting")
    return text.replace(reset, "", 1)


def irq_reset(text):
    """Leave the AXI4-Lite slave's interrupt register out of its reset, so that it follows the core's level."""
    reset = ("    if (lite_rst) begin\n      axil_irq <= 1'b0;\n    end else begin\n"
             "      axil_irq <= irq_level;\n    end\n")
    if reset not in text:
        sys.exit("bad_inputs: no reset of axil_irq")
    return text.replace(reset, "    axil_irq <= irq_level;\n", 1)


EDITS = {
    "more_cells": more_cells,
    "more_decap": more_decap,
    "slvt": def_edit.to_slvt,
    "narrow_rows": narrow_rows,
    "clock_shortcut": clock_shortcut,
    "signal_on_m8": signal_on_m8,
    "supply_pin_m8": supply_pin_m8,
    "scan_enable_cut": scan_enable_cut,
    "chain_cut": chain_cut,
    "heavy_clock_leaf": heavy_clock_leaf,
    "waiting_reset": waiting_reset,
    "irq_reset": irq_reset,
}


if __name__ == "__main__":
    def_edit.make_bad_input(__doc__, EDITS)
