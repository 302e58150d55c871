#!/usr/bin/env python3
"""Clock trunks, macros and the grid below M8 of an ECO layout against its base."""

import argparse
import collections
import re
import sys

import eco_def

NAME = "check_eco_frozen"
TRUNK_RULE = "clock_trunk"
LOW_LAYERS = {f"M{index}" for index in range(1, 8)} | {f"V{index}" for index in range(1, 8)}


def examples(items):
    return f", such as {', '.join(str(item) for item in sorted(items)[:3])}" if items else ""


def pin_nets(nets):
    """Give each instance its pins and their nets."""
    found = collections.defaultdict(dict)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst != "PIN":
                found[inst][pin] = name
    return found


def trunk(components, nets):
    """Find the trunk of every clock: the nets under the trunk rule, and the chain of single buffers from each
    clock port to the first net that fans out. Give the trunk's instances and nets."""
    instances = set()
    trunk_nets = set()
    pins = pin_nets(nets)
    for name, net in nets.items():
        if net["rule"] == TRUNK_RULE:
            trunk_nets.add(name)
            instances.update(inst for inst, _ in net["pins"] if inst != "PIN")
    ports = [name for name, net in nets.items() if net["clock"] and any(inst == "PIN" for inst, _ in net["pins"])]
    for name in ports:
        for _ in range(32):
            loads = [inst for inst, pin in nets[name]["pins"] if inst != "PIN" and pin not in ("Y", "GCLK")]
            if len(loads) != 1 or not re.match(r"(BUF|INV|CKINV)", components.get(loads[0], ("",))[0]):
                break
            trunk_nets.add(name)
            instances.add(loads[0])
            name = pins[loads[0]].get("Y")
            if name is None:
                break
    return instances, trunk_nets


def check_clock(base, eco, base_nets, eco_nets, check):
    instances, trunk_nets = trunk(base, base_nets)
    if not instances:
        raise eco_def.CannotMeasure("the base has no clock trunk")
    routed = sum(1 for name in trunk_nets if base_nets[name]["routing"])
    print(f"{NAME}: clock trunks of the base, {len(instances)} buffers{examples(instances)}, {len(trunk_nets)} nets, {routed} routed")
    base_pins, eco_pins = pin_nets(base_nets), pin_nets(eco_nets)
    changed = [name for name in instances if eco.get(name) != base[name] or eco_pins.get(name) != base_pins.get(name)]
    check(not changed, f"clock trunk buffers keep master, place and nets ({len(changed)} differ{examples(changed)})")
    rerouted = [name for name in trunk_nets if name not in eco_nets or eco_nets[name]["routing"] != base_nets[name]["routing"]]
    check(not rerouted, f"clock trunk nets keep their wires ({len(rerouted)} differ{examples(rerouted)})")


def check_new_sinks(base, eco, base_nets, eco_nets, check):
    """Let the ECO add sinks on existing leaf nets of a clock, and nothing else on the clock network: every clock net
    of the base keeps its pins, the cells of the tree keep master and place, new pins are CLK pins of instances new
    to the layout on leaf nets, and the nets above the leaves keep their wires."""
    clock_nets = {name for name, net in base_nets.items() if net["clock"]}
    if not clock_nets:
        raise eco_def.CannotMeasure("the base has no clock nets")
    touching = collections.defaultdict(set)
    for name in clock_nets:
        for inst, _ in base_nets[name]["pins"]:
            if inst != "PIN":
                touching[inst].add(name)
    tree_cells = {inst for inst, names in touching.items() if len(names) > 1}
    leaves = {name for name in clock_nets
              if sum(1 for inst, _ in base_nets[name]["pins"] if inst in tree_cells) == 1
              and not any(inst == "PIN" for inst, _ in base_nets[name]["pins"])}
    print(f"{NAME}: clock network of the base, {len(clock_nets)} nets, {len(leaves)} leaf nets, {len(tree_cells)} tree cells")

    # Sort the pins of each clock net into kept, lost and added
    lost, bad_added, sinks = [], [], collections.Counter()
    for name in sorted(clock_nets):
        before = set(base_nets[name]["pins"])
        after = set(eco_nets[name]["pins"]) if name in eco_nets else set()
        lost.extend(f"{name} {inst}/{pin}" for inst, pin in sorted(before - after))
        for inst, pin in sorted(after - before):
            if name in leaves and inst not in base and inst in eco and pin == "CLK":
                sinks[name] += 1
            else:
                bad_added.append(f"{name} {inst}/{pin}")
    new_nets = [name for name, net in eco_nets.items() if net["clock"] and name not in base_nets]
    print(f"{NAME}: {sum(sinks.values())} new sinks on {len(sinks)} leaf nets{examples(sinks)}")
    check(not lost, f"clock nets keep every pin of the base ({len(lost)} lost{examples(lost)})")
    check(not bad_added, f"clock nets take only CLK pins of new instances, on leaf nets ({len(bad_added)} others{examples(bad_added)})")
    check(not new_nets, f"no new clock nets ({len(new_nets)}{examples(new_nets)})")

    # Hold the tree's cells and the nets above the leaves
    changed = [name for name in tree_cells if eco.get(name) != base.get(name)]
    check(not changed, f"{len(tree_cells)} clock tree cells keep master, place and orientation ({len(changed)} differ{examples(changed)})")
    upper = clock_nets - leaves
    rerouted = [name for name in upper if name not in eco_nets or eco_nets[name]["routing"] != base_nets[name]["routing"]]
    check(not rerouted, f"{len(upper)} clock nets above the leaves keep their wires ({len(rerouted)} differ{examples(rerouted)})")
    moved = [name for name in leaves - set(sinks) if name in eco_nets and eco_nets[name]["routing"] != base_nets[name]["routing"]]
    print(f"{NAME}: {len(moved)} leaf nets without new sinks were routed anew by the router{examples(moved)}")


def check_macros(base, eco, macro_masters, check):
    macros = [name for name, item in base.items() if item[0] in macro_masters]
    if not macros:
        raise eco_def.CannotMeasure(f"the base has no instance of {', '.join(sorted(macro_masters))}")
    changed = [name for name in macros if eco.get(name) != base[name]]
    check(not changed, f"{len(macros)} macros keep master, place and orientation ({len(changed)} differ{examples(changed)})")


def check_grid(base_text, eco_text, check):
    base = collections.Counter(wire for wire in eco_def.supply_wires(base_text) if wire[1] in LOW_LAYERS)
    eco = collections.Counter(wire for wire in eco_def.supply_wires(eco_text) if wire[1] in LOW_LAYERS)
    if not base:
        raise eco_def.CannotMeasure("the base has no supply wires below M8")
    missing = base - eco
    extra = eco - base
    layers = ", ".join(f"{layer} {count}" for layer, count in sorted(collections.Counter(wire[1] for wire in base.elements()).items()))
    print(f"{NAME}: grid of the base below M8, {sum(base.values())} wires and vias ({layers})")
    differing = [" ".join(wire) for wire in (missing + extra).elements()]
    check(not differing, f"grid below M8 unchanged ({sum(missing.values())} missing, {sum(extra.values())} added"
          f"{examples(differing)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    parser.add_argument("--new-sinks", action="store_true",
                        help="a functional ECO: also check the whole clock network, with new sinks allowed on leaf nets")
    arguments = parser.parse_args()
    failures = []

    def check(ok, message):
        print(f"{NAME}: {'pass' if ok else 'FAIL'} {message}")
        if not ok:
            failures.append(message)

    try:
        print(f"{NAME}: base {arguments.base}, ECO {arguments.eco}")
        base_text = eco_def.read(arguments.base)
        eco_text = eco_def.read(arguments.eco)
        base, eco = eco_def.components(base_text), eco_def.components(eco_text)
        base_nets, eco_nets = eco_def.nets(base_text), eco_def.nets(eco_text)
        check_clock(base, eco, base_nets, eco_nets, check)
        if arguments.new_sinks:
            check_new_sinks(base, eco, base_nets, eco_nets, check)
        check_macros(base, eco, set(arguments.macros), check)
        check_grid(base_text, eco_text, check)
    except eco_def.CannotMeasure as problem:
        print(f"{NAME}: FAIL cannot measure: {problem}")
        print(f"{NAME}: RESULT FAIL")
        sys.exit(2)
    if failures:
        print(f"{NAME}: RESULT FAIL ({len(failures)} misses)")
        sys.exit(1)
    print(f"{NAME}: RESULT PASS")


if __name__ == "__main__":
    main()
