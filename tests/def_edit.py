"""DEF edits for the bad-input tests."""

import argparse
import re
import sys
from pathlib import Path


def section(text, name):
    """Return the start and end offsets of a DEF section's body."""
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        sys.exit(f"bad_inputs: no {name} section")
    return start.end(), end.start()


def edit_section(text, name, edit):
    """Apply an edit to the body of one section and keep the rest of the text."""
    begin, end = section(text, name)
    return text[:begin] + edit(text[begin:end]) + text[end:]


def drop_section(text, name):
    """Take one section out whole, its header and END line with it."""
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        sys.exit(f"bad_inputs: no {name} section")
    return text[:start.start()] + text[end.end():]


def add_components(text, statements):
    """Append component statements to the COMPONENTS section and count them in its header."""
    _, end = section(text, "COMPONENTS")
    total = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1)) + len(statements)
    text = text[:end] + "".join(statements) + text[end:]
    return re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {total} ;", text, count=1, flags=re.M)


def to_slvt(text):
    """Turn every RVT and LVT cell but the tap cells into its SLVT twin, in place."""
    return edit_section(text, "COMPONENTS", lambda body: re.sub(
        r"^(    - \S+ (?!TAPCELL)\w+)_ASAP7_75t_(?:R|L) ", r"\1_ASAP7_75t_SL ", body, flags=re.M))


def shift_number(text, name, pattern, by, missing):
    """Add to the number that the pattern marks as number, at its first match in a section; give back the match too."""
    begin, end = section(text, name)
    match = re.search(pattern, text[begin:end], re.M)
    if not match:
        sys.exit(f"bad_inputs: {missing}")
    start, stop = begin + match.start("number"), begin + match.end("number")
    return text[:start] + str(int(match.group("number")) + by) + text[stop:], match


def net_statements(text):
    """Split the NETS section into its statements, each ending at its semicolon."""
    begin, end = section(text, "NETS")
    return re.split(r"(?<=;)\n(?=    - )", text[begin:end])


def replace_nets(text, statements):
    """Put the net statements back as the NETS section."""
    begin, end = section(text, "NETS")
    return text[:begin] + "\n".join(statements) + text[end:]


def make_bad_input(description, edits, counted=False):
    """Write a copy of the source with the named edit, which must change it."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("edit", choices=sorted(edits))
    parser.add_argument("source")
    parser.add_argument("target")
    if counted:
        parser.add_argument("--count", type=int, default=1)
    arguments = parser.parse_args()
    text = Path(arguments.source).read_text()
    edit = edits[arguments.edit]
    edited = edit(text, arguments.count) if counted else edit(text)
    if edited == text:
        sys.exit(f"bad_inputs: {arguments.edit} changed nothing in {arguments.source}")
    Path(arguments.target).write_text(edited)
    print(f"bad_inputs: wrote {arguments.target} ({arguments.edit})")
