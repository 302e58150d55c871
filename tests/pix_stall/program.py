#!/usr/bin/env python3
"""Random consistent layer program for the pixel stall bench"""

import argparse
import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "build" / "r11" / "src" / "model"))

import arcus_model as model  # noqa: E402
import make_cases  # noqa: E402
from arcus_model import Layer, Program  # noqa: E402


class ProgramError(Exception):
    pass


def place_rings(layers, rng):
    used = set()
    for layer in layers:
        bases = list(range(16))
        rng.shuffle(bases)
        for base in bases:
            trial = Layer(width=layer.width, height=layer.height, in_groups=layer.in_groups, out_groups=1,
                          kernel3=layer.kernel3, pool=False, relu=False, ring_base=base, weight_base=0, param_base=0)
            row_words, cells = model.ring_words(trial)
            if row_words > model.SLOT_WORDS or any(word >= model.BANK_WORDS for _, word in cells):
                continue
            if cells & used:
                continue
            layer.ring_base = base
            used |= cells
            break
        else:
            raise ProgramError("no room for a ring")


def build(width, height, layers, seed, score_min):
    """Register writes and a one-line description of a program. Layers are "K:OG" or "K:OG:p", K 1 or 3."""
    rng = random.Random(seed)
    numbers = np.random.default_rng(seed)

    # Chain the layers
    chain = []
    layer_width, layer_height, groups = width, height, 1
    for item in layers.split(","):
        parts = item.split(":")
        pool = len(parts) > 2 and parts[2] == "p"
        chain.append(Layer(width=layer_width, height=layer_height, in_groups=groups, out_groups=int(parts[1]),
                           kernel3=parts[0] == "3", pool=pool, relu=True, ring_base=0, weight_base=0, param_base=0))
        if pool:
            layer_width //= 2
            layer_height //= 2
        groups = 2 * int(parts[1])
    chain[-1].relu = False
    place_rings(chain, rng)

    # Fill weights, then parameters
    memory = {}
    address = 0
    for layer in chain:
        layer.weight_base = address
        for _ in range(layer.weight_words):
            memory[address] = int.from_bytes(numbers.integers(0, 256, 32, dtype=np.uint8).tobytes(), "little")
            address += 1
    for layer in chain:
        layer.param_base = address
        count = 8 * layer.out_groups
        words = model.pack_params(numbers.integers(-2000, 2000, count), numbers.integers(1, 2047, count),
                                  numbers.integers(8, 16, count))
        for word in words:
            memory[address] = word
            address += 1

    settings = make_cases.decoder_settings(make_cases.REFERENCE_ANCHORS, 1024, score_min=score_min)
    program = Program(frame_width=width, frame_height=height, layers=chain, weights=memory, grid_shift=0, **settings)
    problems = model.check_program(program)
    if problems:
        raise ProgramError("; ".join(problems))

    description = " ".join(
        f"L{index}:{'3x3' if layer.kernel3 else '1x1'} {layer.width}x{layer.height} IG{layer.in_groups}"
        f" OG{layer.out_groups}{' pool' if layer.pool else ''} ring{layer.ring_base}"
        for index, layer in enumerate(chain))
    return [(register, data & 0xFFFFFFFF) for register, data in model.program_writes(program)], description


def write(path, writes):
    with open(path, "w") as handle:
        for register, data in writes:
            handle.write(f"{register:04x} {data:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--height", type=int, required=True)
    parser.add_argument("--layers", required=True, help="comma list of K:OG or K:OG:p")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--score-min", type=lambda text: int(text, 0), default=0x8000)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        writes, description = build(args.width, args.height, args.layers, args.seed, args.score_min)
    except ProgramError as error:
        sys.exit(f"program: FAIL {error}")
    write(args.out, writes)
    print(description)


if __name__ == "__main__":
    main()
