#!/usr/bin/env python3
"""Picture of the cells an ECO added to a layout."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

import eco_def

NAME = "eco_picture"
OVERVIEW_SCALE = 2.0
INSET_SCALES = (6, 10)
INSET_WIDTH = 1000
INSET_MARGIN = 4.0
GAP = 16
TITLE_HEIGHT = 28
LEGEND_HEIGHT = 30
FLOP = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Palette
BACKGROUND, CORE, FILL_CELL, LOGIC_LIGHT, LOGIC_MID, LOGIC_DARK, MACRO, NEW_FLOP, NEW_GATE, TEXT, FRAME, OUTLINE = range(12)
PALETTE = [
    (255, 255, 255), (248, 248, 246), (232, 232, 230), (214, 214, 212), (196, 196, 194), (176, 176, 174),
    (58, 62, 74), (222, 28, 36), (18, 96, 224), (20, 20, 20), (240, 140, 0), (0, 0, 0),
]

# Glyphs of three by five pixels, rows from the top
GLYPHS = {
    "A": "010101111101101", "B": "110101110101110", "C": "011100100100011", "D": "110101101101110",
    "E": "111100110100111", "F": "111100110100100", "G": "011100101101011", "H": "101101111101101",
    "I": "111010010010111", "J": "001001001101010", "K": "101101110101101", "L": "100100100100111",
    "M": "101111101101101", "N": "110101101101101", "O": "010101101101010", "P": "110101110100100",
    "Q": "010101101110011", "R": "110101110101101", "S": "011100010001110", "T": "111010010010010",
    "U": "101101101101111", "V": "101101101101010", "W": "101101101111101", "X": "101101010101101",
    "Y": "101101010010010", "Z": "111001010100111", "0": "111101101101111", "1": "010110010010111",
    "2": "110001010100111", "3": "110001010001110", "4": "101101111001001", "5": "111100110001110",
    "6": "011100110101010", "7": "111001010010010", "8": "010101010101010", "9": "010101011001110",
    " ": "000000000000000", ".": "000000000000010", ",": "000000000010100", ":": "000010000010000",
    "-": "000000111000000", "(": "001010010010001", ")": "100010010010100", "/": "001001010100100",
}


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def read_sizes(paths):
    """Read each macro's size in um from the LEF files."""
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} does not exist")
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    print(f"{NAME}: {len(sizes)} cell sizes from {len(paths)} LEF files")
    return sizes


def layout(path):
    """Give a DEF's units, its die in um and its placed instances."""
    try:
        text = eco_def.read(path)
        found = eco_def.components(text)
    except eco_def.CannotMeasure as problem:
        fail(f"{path}: {problem}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} lacks UNITS or DIEAREA")
    units = int(units.group(1))
    unplaced = [name for name, item in found.items() if item[1] not in ("PLACED", "FIXED")]
    if unplaced:
        fail(f"{path} leaves {len(unplaced)} instances unplaced, such as {unplaced[0]}")
    instances = {name: (master, int(x), int(y), orient) for name, (master, _, x, y, orient) in found.items()}
    return units, [int(value) / units for value in die.groups()], instances


def boxes(instances, sizes, units):
    """Give each instance its master, box in um and kind."""
    masters = sorted({item[0] for item in instances.values()})
    missing = [master for master in masters if master not in sizes]
    if missing:
        fail(f"no LEF size for {len(missing)} masters, such as {', '.join(missing[:3])}")
    table = []
    for name, (master, x, y, orient) in instances.items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        table.append((name, master, x / units, y / units, x / units + width, y / units + height))
    return table


def kind_of(master, macros):
    if master in macros:
        return "macro"
    if FILL.match(master):
        return "fill"
    if FLOP.match(master):
        return "flop"
    return "gate"


class Canvas:
    """An indexed image with a window of the layout drawn into part of it."""

    def __init__(self, width, height):
        self.pixels = np.full((height, width), BACKGROUND, dtype=np.uint8)

    def window(self, left, top, area, scale):
        self.left, self.top, self.area, self.scale = left, top, area, scale
        self.height = int(round((area[3] - area[1]) * scale))
        self.width = int(round((area[2] - area[0]) * scale))

    def span(self, box, grow=0):
        """Give the pixel rows and columns of a box in um, clipped to the window."""
        x0 = int(np.floor((box[0] - self.area[0]) * self.scale)) - grow
        x1 = int(np.ceil((box[2] - self.area[0]) * self.scale)) + grow
        y0 = int(np.floor((self.area[3] - box[3]) * self.scale)) - grow
        y1 = int(np.ceil((self.area[3] - box[1]) * self.scale)) + grow
        x0, x1 = max(x0, 0), min(x1, self.width)
        y0, y1 = max(y0, 0), min(y1, self.height)
        return y0, y1, x0, x1

    def fill(self, box, colour, grow=0, minimum=1, gap=0):
        y0, y1, x0, x1 = self.span(box, grow)
        if x1 - x0 > minimum + gap:
            x1 -= gap
        if y1 - y0 > minimum + gap:
            y1 -= gap
        if x1 - x0 < minimum:
            x0 = max(0, (x0 + x1 - minimum) // 2)
            x1 = min(self.width, x0 + minimum)
        if y1 - y0 < minimum:
            y0 = max(0, (y0 + y1 - minimum) // 2)
            y1 = min(self.height, y0 + minimum)
        if x1 > x0 and y1 > y0:
            self.pixels[self.top + y0:self.top + y1, self.left + x0:self.left + x1] = colour

    def outline(self, box, colour, width=1):
        y0, y1, x0, x1 = self.span(box)
        y1, x1 = max(y1, y0 + 1), max(x1, x0 + 1)
        rows = slice(self.top + y0, self.top + y1)
        columns = slice(self.left + x0, self.left + x1)
        self.pixels[self.top + y0:self.top + y0 + width, columns] = colour
        self.pixels[self.top + y1 - width:self.top + y1, columns] = colour
        self.pixels[rows, self.left + x0:self.left + x0 + width] = colour
        self.pixels[rows, self.left + x1 - width:self.left + x1] = colour

    def density(self, cells, colours, supersample=4):
        """Shade the window by the share of each pixel that the given cells cover."""
        scale = self.scale * supersample
        height, width = self.height * supersample, self.width * supersample
        area = np.array([(box[2], box[3], box[4], box[5]) for box in cells], dtype=float).reshape(-1, 4)
        x0 = np.clip(np.floor((area[:, 0] - self.area[0]) * scale).astype(int), 0, width)
        x1 = np.clip(np.ceil((area[:, 2] - self.area[0]) * scale).astype(int), 0, width)
        y0 = np.clip(np.floor((self.area[3] - area[:, 3]) * scale).astype(int), 0, height)
        y1 = np.clip(np.ceil((self.area[3] - area[:, 1]) * scale).astype(int), 0, height)
        steps = np.zeros((height + 1, width + 1), dtype=np.int32)
        np.add.at(steps, (y0, x0), 1)
        np.add.at(steps, (y0, x1), -1)
        np.add.at(steps, (y1, x0), -1)
        np.add.at(steps, (y1, x1), 1)
        covered = steps.cumsum(axis=0).cumsum(axis=1)[:height, :width] > 0
        share = covered.reshape(self.height, supersample, self.width, supersample).mean(axis=(1, 3))
        window = self.pixels[self.top:self.top + self.height, self.left:self.left + self.width]
        for threshold, colour in colours:
            window[share > threshold] = colour

    def text(self, left, top, words, colour=TEXT, size=2):
        for index, character in enumerate(words.upper()):
            glyph = GLYPHS.get(character, GLYPHS[" "])
            bits = np.array([int(bit) for bit in glyph], dtype=bool).reshape(5, 3)
            bits = np.kron(bits, np.ones((size, size), dtype=bool))
            x = left + index * 4 * size
            region = self.pixels[top:top + 5 * size, x:x + 3 * size]
            region[bits[:region.shape[0], :region.shape[1]]] = colour
        return left + len(words) * 4 * size


def write_png(path, pixels):
    """Write an indexed image as a PNG."""
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    height, width = pixels.shape
    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), pixels]).tobytes()
    palette = b"".join(bytes(colour) for colour in PALETTE)
    data = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
            + chunk(b"PLTE", palette) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_bytes(data)
    return len(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--lefs", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    parser.add_argument("--title", default="ECO", help="title over the picture")
    parser.add_argument("-o", "--output", required=True, help="PNG to write")
    arguments = parser.parse_args()
    macros = set(arguments.macros)

    # Read the sizes and both layouts
    sizes = read_sizes(arguments.lefs)
    base_names = set(layout(arguments.base)[2])
    units, die, instances = layout(arguments.eco)
    print(f"{NAME}: base {len(base_names)} instances, ECO {len(instances)}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    table = boxes(instances, sizes, units)
    removed = len(base_names - instances.keys())

    # Sort the cells into kinds
    groups = {"macro": [], "fill": [], "gate": [], "flop": [], "new flop": [], "new gate": []}
    refilled = 0
    for item in table:
        kind = kind_of(item[1], macros)
        if item[0] not in base_names:
            if kind == "macro":
                fail(f"new instance {item[0]} is a macro ({item[1]})")
            if kind == "fill":
                refilled += 1
            else:
                kind = f"new {kind}"
        groups[kind].append(item)
    new = groups["new flop"] + groups["new gate"]
    del base_names
    print(f"{NAME}: {len(new)} new cells, {len(groups['new flop'])} flops and {len(groups['new gate'])} gates; "
          f"{refilled} fill cells placed anew, drawn as fill; {removed} instances of the base gone")
    if not new:
        fail("the ECO adds no instances")
    if not groups["macro"]:
        fail(f"no instance of {', '.join(sorted(macros))}")
    for kind in ("new flop", "new gate"):
        masters = {}
        for item in groups[kind]:
            masters[item[1]] = masters.get(item[1], 0) + 1
        listed = ", ".join(f"{master} {count}" for master, count in sorted(masters.items(), key=lambda pair: -pair[1])[:6])
        print(f"{NAME}: {kind}s by master: {listed}")

    # Frame the new cells
    low_x, low_y = min(item[2] for item in new), min(item[3] for item in new)
    high_x, high_y = max(item[4] for item in new), max(item[5] for item in new)
    print(f"{NAME}: new cells within ({low_x:.3f} {low_y:.3f}) ({high_x:.3f} {high_y:.3f}) um, "
          f"{high_x - low_x:.2f} x {high_y - low_y:.2f} um")
    frame = [max(die[0], low_x - INSET_MARGIN), max(die[1], low_y - INSET_MARGIN),
             min(die[2], high_x + INSET_MARGIN), min(die[3], high_y + INSET_MARGIN)]
    largest = max(frame[2] - frame[0], frame[3] - frame[1])
    inset_scale = min(INSET_SCALES[1], max(INSET_SCALES[0], int(INSET_WIDTH // largest)))

    # Lay out the two panels, a wide region under the die and any other beside it
    overview_width = int(round((die[2] - die[0]) * OVERVIEW_SCALE))
    overview_height = int(round((die[3] - die[1]) * OVERVIEW_SCALE))
    inset_width = int(round((frame[2] - frame[0]) * inset_scale))
    inset_height = int(round((frame[3] - frame[1]) * inset_scale))
    below = inset_width > 2 * inset_height
    if below:
        inset_left, inset_top = GAP, TITLE_HEIGHT + overview_height + GAP
        width = GAP + max(overview_width, inset_width) + GAP
        height = inset_top + inset_height + LEGEND_HEIGHT
        place = "below"
    else:
        inset_left, inset_top = GAP + overview_width + GAP, TITLE_HEIGHT
        width = inset_left + inset_width + GAP
        height = TITLE_HEIGHT + max(overview_height, inset_height) + LEGEND_HEIGHT
        place = "right"
    canvas = Canvas(width, height)

    # Draw the whole die, cells shaded by density
    canvas.window(GAP, TITLE_HEIGHT, die, OVERVIEW_SCALE)
    canvas.fill(die, CORE)
    canvas.density(groups["fill"] + groups["gate"] + groups["flop"], [(0.0, FILL_CELL)])
    canvas.density(groups["gate"] + groups["flop"], [(0.25, LOGIC_LIGHT), (0.5, LOGIC_MID), (0.75, LOGIC_DARK)])
    for item in groups["macro"]:
        canvas.fill(item[2:], MACRO)
    canvas.outline(frame, FRAME, width=2)
    for kind, colour in (("new gate", NEW_GATE), ("new flop", NEW_FLOP)):
        for item in groups[kind]:
            canvas.fill(item[2:], colour, minimum=3)
    canvas.outline(die, OUTLINE)
    print(f"{NAME}: whole die at {OVERVIEW_SCALE:g} px/um, {overview_width} x {overview_height} px, "
          f"{len(groups['gate']) + len(groups['flop'])} logic cells, {len(groups['fill'])} fill and tap cells, "
          f"{len(groups['macro'])} macros")

    # Draw the new cells' region cell by cell
    canvas.window(inset_left, inset_top, frame, inset_scale)
    canvas.fill(frame, CORE)
    drawn = 0
    for kind, colour in (("fill", FILL_CELL), ("gate", LOGIC_MID), ("flop", LOGIC_DARK), ("macro", MACRO),
                         ("new gate", NEW_GATE), ("new flop", NEW_FLOP)):
        for item in groups[kind]:
            if item[4] > frame[0] and item[2] < frame[2] and item[5] > frame[1] and item[3] < frame[3]:
                canvas.fill(item[2:], colour, gap=1 if kind.startswith("new") else 0)
                drawn += 1
    canvas.outline(frame, FRAME, width=2)
    print(f"{NAME}: region of the new cells at {inset_scale} px/um, {inset_width} x {inset_height} px, {drawn} cells")

    # Write the title and the legend
    canvas.text(GAP, 8, f"{arguments.title}: {len(groups['new flop'])} new flops, {len(groups['new gate'])} new gates; "
                f"{place}: framed region {frame[2] - frame[0]:.0f} x {frame[3] - frame[1]:.0f} um")
    left, top = GAP, height - LEGEND_HEIGHT + 10
    for colour, label in ((NEW_FLOP, "new flop"), (NEW_GATE, "new gate"), (LOGIC_MID, "cell"),
                          (FILL_CELL, "fill"), (MACRO, "SRAM"), (FRAME, "region")):
        canvas.pixels[top:top + 10, left:left + 10] = colour
        left = canvas.text(left + 16, top, label) + 20
    size = write_png(arguments.output, canvas.pixels)
    print(f"{NAME}: wrote {arguments.output}, {width} x {height} px, {size // 1024} kB")


if __name__ == "__main__":
    main()
