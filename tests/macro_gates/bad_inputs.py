#!/usr/bin/env python3
"""Bad inputs for the macro clock gate check."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import def_edit

MACROS = ("fakeram7_256x256", "fakeram_256x128", "fakeram7_256x32", "fakeram7_128x64")
CLOCK_TREE_CELLS = re.compile(r"(BUF|HB|INV|CKINV)")


def components(text):
    """Map each instance to its master."""
    begin, end = def_edit.section(text, "COMPONENTS")
    return dict(re.findall(r"^    - (\S+) (\S+)", text[begin:end], re.M))


def pins(statement):
    """List the pins of a net statement as 'instance pin', wires left out."""
    return re.findall(r"\( (\S+ \S+) \)", re.split(r"\s\+\s", statement, maxsplit=1)[0])


def pin_nets(statements):
    """Map each pin to the index of its net statement."""
    return {pin: index for index, statement in enumerate(statements) for pin in pins(statement)}


def first_macro_gate(text, statements):
    """Find the first macro and walk back from its clk pin through buffers and inverters to its gate."""
    masters = components(text)
    nets = pin_nets(statements)
    macro = next((name for name, master in masters.items() if master in MACROS), None)
    if macro is None:
        sys.exit("bad_inputs: no macro")
    index = nets.get(f"{macro} clk")
    while index is not None:
        names = pins(statements[index])
        gate = next((pin.split()[0] for pin in names if pin.endswith(" GCLK")), None)
        if gate:
            return macro, gate, nets
        buffer = next((pin.split()[0] for pin in names
                       if pin.endswith(" Y") and CLOCK_TREE_CELLS.match(masters.get(pin.split()[0], ""))), None)
        if buffer is None:
            break
        index = nets.get(f"{buffer} A")
    sys.exit(f"bad_inputs: no clock gate found behind {macro}")


def move_pin(statements, nets, pin, target):
    """Take a pin off its net and put it on the net with the given index."""
    source = nets[pin]
    statements[source] = statements[source].replace(f"( {pin} )", "", 1)
    statements[target] = re.sub(r"^(    - \S+)", lambda match: f"{match.group(1)} ( {pin} )", statements[target], count=1)


def macro_on_gate_input(text):
    """Move one macro's clk pin onto the net of its gate's clock input, which leaves it on the ungated clock."""
    statements = def_edit.net_statements(text)
    macro, gate, nets = first_macro_gate(text, statements)
    if f"{gate} CLK" not in nets:
        sys.exit(f"bad_inputs: {gate} has no clock input net")
    move_pin(statements, nets, f"{macro} clk", nets[f"{gate} CLK"])
    print(f"bad_inputs: {macro}/clk moved from behind {gate} onto the net of {gate}/CLK")
    return def_edit.replace_nets(text, statements)


def enable_tied(text):
    """Tie the enable of one macro's clock gate high, with a new tie cell on a new net."""
    statements = def_edit.net_statements(text)
    macro, gate, nets = first_macro_gate(text, statements)
    if f"{gate} ENA" not in nets:
        sys.exit(f"bad_inputs: {gate} has no enable net")
    statements[-1] = statements[-1].rstrip("\n")
    statements.append("    - bad_enable_tie ( bad_enable_tie H ) ;\n")
    move_pin(statements, nets, f"{gate} ENA", len(statements) - 1)
    text = def_edit.replace_nets(text, statements)
    text = re.sub(r"^NETS \d+ ;", f"NETS {len(statements)} ;", text, count=1, flags=re.M)
    print(f"bad_inputs: {gate}/ENA, the gate of {macro}, tied high by bad_enable_tie")
    return def_edit.add_components(text, ["    - bad_enable_tie TIEHIx1_ASAP7_75t_R ;\n"])


EDITS = {
    "macro_on_gate_input": macro_on_gate_input,
    "enable_tied": enable_tied,
}


if __name__ == "__main__":
    def_edit.make_bad_input(__doc__, EDITS)
