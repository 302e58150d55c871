#!/usr/bin/env python3
"""Cells, nets and bindings of a synthesized functional patch, for the layout."""

import argparse
import re
import sys
from pathlib import Path

NAME = "eco_patch_cells"
FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
PORT = re.compile(r"(\(\*(?P<attributes>.*?)\*\)\s*)?(?P<direction>input|output)\s+logic\s*(\[(?P<high>\d+):(?P<low>\d+)\])?\s*(?P<name>\w+)")
ATTRIBUTE = re.compile(r'(\w+)\s*=\s*"([^"]*)"')
BINDINGS = {"eco_clock", "eco_qn", "eco_d", "eco_new_d"}


class Refused(Exception):
    pass


def port_bindings(source):
    """Give each port bit of the patch its binding as (kind, target) from the attributes on its declaration."""
    text = Path(source).read_text()
    scope = re.search(r'\(\*\s*eco_scope\s*=\s*"([^"]+)"\s*\*\)\s*module\s+(\w+)', text)
    if not scope:
        raise Refused(f"{source} has no eco_scope on its module")
    header = text[scope.end():text.index(");", scope.end())]
    header = re.sub(r"//[^\n]*", "", header)
    bindings = {}
    for match in PORT.finditer(header):
        attributes = dict(ATTRIBUTE.findall(match.group("attributes") or ""))
        kinds = [kind for kind in attributes if kind in BINDINGS]
        if len(kinds) != 1:
            raise Refused(f"port {match.group('name')} has {len(kinds)} bindings")
        kind = kinds[0]
        target = attributes[kind]
        if match.group("high") is None:
            bindings[match.group("name")] = (kind, target)
            continue
        for bit in range(int(match.group("low")), int(match.group("high")) + 1):
            bindings[f"{match.group('name')}[{bit}]"] = (kind, f"{target}[{bit}]")
    if not bindings:
        raise Refused(f"{source} declares no ports")
    return scope.group(2), scope.group(1), bindings


def cells(netlist, top):
    """Give the cells of the patch's netlist as (master, name, {pin: net})."""
    text = Path(netlist).read_text()
    module = re.search(rf"^module\s+{top}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise Refused(f"{netlist} has no module {top}")
    body = module.group(1)
    if re.search(r"^\s*assign\b", body, re.M):
        raise Refused(f"{netlist} joins nets by assign, which the layout cannot take")
    found = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("input ", "output ", "wire ", "inout ")):
            continue
        head = re.match(r"^(\S+) (\\\S+|\S+) \((.*)\)$", statement)
        if not head:
            raise Refused(f"unparsed statement: {statement[:80]}")
        pins = dict(re.findall(r"\.(\w+)\(\s*(\S+?)\s*\)", head.group(3)))
        if not pins:
            raise Refused(f"cell {head.group(2)} has no pins")
        found.append((head.group(1), head.group(2).lstrip("\\"), pins))
    return found


def register_names(netlist):
    """Give each register of a synthesized netlist by its RTL name, without the cell kind after $."""
    names = {}
    for match in re.finditer(r"^\s*\S+\s+\\(\S+?)\$(\S+)\s+\(", Path(netlist).read_text(), re.M):
        names[match.group(1)] = f"{match.group(1)}${match.group(2)}"
    return names


def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def braced(*fields):
    return "{" + " ".join("{" + field + "}" for field in fields) + "}"


def convert(arguments):
    top, scope, bindings = port_bindings(arguments.patch_rtl)
    patch = cells(arguments.patch_netlist, top)
    base = register_names(arguments.base)
    reference = register_names(arguments.reference)
    print(f"{NAME}: patch {top} in {scope}, {len(patch)} cells, {len(bindings)} port bits")

    # Resolve the bound registers in the base
    def existing(target):
        if target not in base:
            raise Refused(f"no register {target} in the base netlist")
        return layout_name(base[target])

    # Name the cells: flops as the reference netlist does, the rest under the prefix
    cell_lines, pin_lines, new_d_lines = [], [], []
    flop_count = 0
    for master, name, pins in patch:
        flop = FLOP.match(master)
        if flop:
            rtl_name = f"{scope}.{name.split('$')[0]}"
            if rtl_name not in reference:
                raise Refused(f"flop {name} of the patch has no register {rtl_name} in the reference netlist")
            if rtl_name in base:
                raise Refused(f"flop {name} of the patch is already in the base as {base[rtl_name]}")
            cell_name = layout_name(reference[rtl_name])
            master = f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"
            kind = "flop"
            flop_count += 1
        else:
            cell_name = arguments.prefix + re.sub(r"\W", "_", name).strip("_")
            kind = "logic"
        cell_lines.append(braced(cell_name, master, kind))

        # Bind each pin to a patch net or to the design
        for pin, net in sorted(pins.items()):
            if re.fullmatch(r"\d+'[bh]\w+", net):
                raise Refused(f"{name}/{pin} is tied to {net}")
            if net in bindings:
                kind, target = bindings[net]
                if kind == "eco_clock":
                    pin_lines.append(braced(cell_name, pin, "clock", target))
                elif kind == "eco_qn":
                    pin_lines.append(braced(cell_name, pin, "qn", existing(target)))
                elif kind == "eco_d":
                    pin_lines.append(braced(cell_name, pin, "d", existing(target)))
                else:
                    pin_lines.append(braced(cell_name, pin, "net", arguments.prefix + "net_" + re.sub(r"\W", "_", net).strip("_")))
            else:
                pin_lines.append(braced(cell_name, pin, "net", arguments.prefix + "net_" + re.sub(r"\W", "_", net).strip("_")))

    # Hand each changed register its new D net
    driven = {net for _, _, pins in patch for pin, net in pins.items()}
    for port, (kind, target) in sorted(bindings.items()):
        if kind != "eco_new_d":
            continue
        if port not in driven:
            raise Refused(f"output {port} of the patch is driven by no cell")
        new_d_lines.append(braced(existing(target), arguments.prefix + "net_" + re.sub(r"\W", "_", port).strip("_")))

    with open(arguments.output, "w") as out:
        out.write(f"set patch_cells {{\n  " + "\n  ".join(cell_lines) + "\n}\n")
        out.write(f"set patch_pins {{\n  " + "\n  ".join(pin_lines) + "\n}\n")
        out.write(f"set patch_new_d {{\n  " + "\n  ".join(new_d_lines) + "\n}\n")
    print(f"{NAME}: {flop_count} flops, {len(patch) - flop_count} other cells, {len(pin_lines)} pins, "
          f"{len(new_d_lines)} registers take a new D")
    print(f"{NAME}: wrote {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch-rtl", required=True, help="patch source with the eco_ attributes on its ports")
    parser.add_argument("--patch-netlist", required=True, help="synthesized patch")
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the new revision")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("-o", "--output", required=True, help="Tcl file for the layout script")
    arguments = parser.parse_args()
    try:
        convert(arguments)
    except (Refused, OSError) as problem:
        print(f"{NAME}: FAIL {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
