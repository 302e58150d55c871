"""DEF sections for the ECO checks."""

import re
from pathlib import Path


class CannotMeasure(Exception):
    pass


def read(path):
    path = Path(path)
    if not path.is_file():
        raise CannotMeasure(f"{path} does not exist")
    return path.read_text()


def section(text, name):
    """Return the statements of one DEF section, each without its closing semicolon."""
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end or end.start() < start.end():
        raise CannotMeasure(f"no {name} section")
    body = text[start.end():end.start()]
    statements = [" ".join(part.split()) for part in body.split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(start.group(1)):
        raise CannotMeasure(f"{name} announces {start.group(1)} statements and holds {len(statements)}")
    return statements


HEAD = re.compile(r"^- (\S+) (\S+)(?: \+ .*)?$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def components(text):
    """Give each instance its master, status, place and orientation."""
    found = {}
    for statement in section(text, "COMPONENTS"):
        head = HEAD.match(statement)
        if not head:
            raise CannotMeasure(f"unparsed component: {statement[:80]}")
        placement = PLACEMENT.search(statement)
        found[head.group(1)] = (head.group(2),) + (placement.groups() if placement else ("UNPLACED", "", "", ""))
    return found


def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


def is_tap(master):
    return master.startswith("TAPCELL")


CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
WIRING = re.compile(r"(?:^| )\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ")


def nets(text):
    """Give each net its connections as (instance or PIN, pin), its attributes and its routing."""
    found = {}
    for statement in section(text, "NETS"):
        if not statement.startswith("- "):
            raise CannotMeasure(f"unparsed net: {statement[:80]}")
        name, _, rest = statement[2:].partition(" ")
        wiring = WIRING.search(rest)
        head = rest[:wiring.start()] if wiring else rest
        found[name] = {
            "pins": CONNECTION.findall(head.split(" + ")[0]),
            "rule": (re.search(r"\+ NONDEFAULTRULE (\S+)", head) or [None, None])[1],
            "clock": "+ USE CLOCK" in head,
            "routing": rest[wiring.start():].strip() if wiring else "",
        }
    return found


def supply_wires(text):
    """Give the special wires and vias of the supply nets, each as (net, layer, the rest of the segment)."""
    found = []
    for statement in section(text, "SPECIALNETS"):
        name = statement[2:].split(" ", 1)[0]
        if "+ USE POWER" not in statement and "+ USE GROUND" not in statement:
            continue
        routed = re.split(r" \+ (?:ROUTED|FIXED|COVER|SHIELD \S+) ", statement)[1:]
        for block in routed:
            for segment in block.split(" NEW "):
                layer, _, rest = segment.strip().partition(" ")
                if not re.fullmatch(r"[MV]\d+", layer):
                    raise CannotMeasure(f"unparsed special wire of {name}: {segment[:80]}")
                found.append((name, layer, rest))
    return found
