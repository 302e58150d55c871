#!/usr/bin/env python3
# Arcus-DET model self-test

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import arcus_model as model  # noqa: E402
from arcus_model import Beat, Box, Layer, Program, Suppressor  # noqa: E402

RAMP = np.arange(1, 17).reshape(4, 4)
checks = []


def check(name):
    def register(function):
        checks.append((name, function))
        return function
    return register


def ramp_input():
    values = np.zeros((4, 4, 4), dtype=np.int64)
    values[:, :, 0] = RAMP
    return values


def single_tap_kernel(tap, weight=1):
    kernel = np.zeros((8, 4, 9), dtype=np.int64)
    kernel[0, 0, tap] = weight
    return kernel


def table_program(**settings):
    program = Program(frame_width=64, frame_height=48, grid_shift=4, anchors=[(16, 8), (8, 16), (4, 4)])
    for key, value in settings.items():
        setattr(program, key, value)
    return program


def box(x0, y0, x1, y1, score, seq, cls=0):
    return Box(x0=x0, y0=y0, x1=x1, y1=y1, score=score, cls=cls, seq=seq)


# Layer arithmetic

@check("3x3 box filter on a 4x4 ramp")
def _():
    kernel = np.zeros((8, 4, 9), dtype=np.int64)
    kernel[0, 0, :] = 1
    expected = [[14, 24, 30, 22],
                [33, 54, 63, 45],
                [57, 90, 99, 69],
                [46, 72, 78, 54]]
    assert model.accumulate(ramp_input(), kernel)[:, :, 0].tolist() == expected


@check("tap t = 3 kx + ky picks column and row offsets")
def _():
    right = model.accumulate(ramp_input(), single_tap_kernel(3 * 2 + 1))[:, :, 0]
    assert right.tolist() == [[2, 3, 4, 0], [6, 7, 8, 0], [10, 11, 12, 0], [14, 15, 16, 0]]
    above = model.accumulate(ramp_input(), single_tap_kernel(3 * 1 + 0))[:, :, 0]
    assert above.tolist() == [[0, 0, 0, 0], [1, 2, 3, 4], [5, 6, 7, 8], [9, 10, 11, 12]]
    below_left = model.accumulate(ramp_input(), single_tap_kernel(3 * 0 + 2))[:, :, 0]
    assert below_left.tolist() == [[0, 5, 6, 7], [0, 9, 10, 11], [0, 13, 14, 15], [0, 0, 0, 0]]


@check("1x1 layer sums the four input channels")
def _():
    values = np.array([[[1, 2, 3, 4]]])
    kernel = np.zeros((8, 4, 1), dtype=np.int64)
    kernel[5, :, 0] = [1, -1, 2, -2]
    assert model.accumulate(values, kernel)[0, 0, 5] == 1 - 2 + 6 - 8


@check("accumulator wraps at 24 bits")
def _():
    values = np.full((3, 3, 64), -128)
    kernel = np.full((8, 64, 9), -128)
    acc = model.accumulate(values, kernel)
    assert acc[1, 1, 0] == 576 * 16384 - (1 << 24) == -7340032
    assert acc[0, 0, 0] == 256 * 16384


@check("requantizer rounds, clamps and applies ReLU")
def _():
    def one(acc, bias, scale, shift, relu=False):
        return int(model.requantize(np.array([acc]), np.array([bias]), np.array([scale]),
                                    np.array([shift]), relu)[0])
    assert one(54, -4, 3, 2) == 38
    assert one(-7, 0, 1, 1) == -3
    assert one(-6, 1, 1, 1) == -2
    assert one(5, 0, 1, 0) == 5
    assert one(1000, 0, 1, 0) == 127
    assert one(-1000, 0, 1, 0) == -128
    assert one(-1000, 0, 1, 0, relu=True) == 0
    assert one(3 << 20, 0, 2047, 31) == 3


@check("layer arithmetic matches a direct loop over the formulas")
def _():
    rng = np.random.default_rng(7)
    height, width = 4, 6
    inputs = rng.integers(-128, 128, size=(height, width, 8))
    kernel = rng.integers(-128, 128, size=(16, 8, 9))
    bias = rng.integers(-32768, 32768, size=16)
    scale = rng.integers(0, 2048, size=16)
    shift = rng.integers(0, 24, size=16)
    shift[:2] = 0
    fast = model.max_pool(model.requantize(model.accumulate(inputs, kernel), bias, scale, shift, True))

    def direct(y, x, o):
        acc = 0
        for kx in range(3):
            for ky in range(3):
                yy, xx = y + ky - 1, x + kx - 1
                if 0 <= yy < height and 0 <= xx < width:
                    acc += sum(int(kernel[o, c, 3 * kx + ky]) * int(inputs[yy, xx, c]) for c in range(8))
        acc = model.to_signed(acc, 24)
        p = (acc + int(bias[o])) * int(scale[o])
        n = int(shift[o])
        r = (p + (1 << (n - 1) if n > 0 else 0)) >> n
        return max(min(max(r, -128), 127), 0)

    for y in range(height // 2):
        for x in range(width // 2):
            for o in range(16):
                pooled = max(direct(2 * y + dy, 2 * x + dx, o) for dy in (0, 1) for dx in (0, 1))
                assert fast[y, x, o] == pooled, (y, x, o)


@check("2x2 max pooling")
def _():
    values = np.array([[1, -5, 7, 0], [3, 2, -1, -2], [0, 0, 9, 9], [-3, 4, 9, 10]]).reshape(4, 4, 1)
    assert model.max_pool(values)[:, :, 0].tolist() == [[3, 7], [4, 10]]


@check("weight and parameter words round trip through their layout")
def _():
    layer = Layer(width=4, height=4, in_groups=2, out_groups=2, kernel3=True, pool=False, relu=False,
                  ring_base=0, weight_base=10, param_base=50)
    rng = np.random.default_rng(1)
    kernel = rng.integers(-128, 128, size=(16, 8, 9))
    words = model.pack_weights(kernel, 2, 2)
    assert words[0] & 0xFF == kernel[0, 0, 0] & 0xFF
    assert words[0] >> 8 & 0xFF == kernel[0, 1, 0] & 0xFF
    assert words[0] >> 32 & 0xFF == kernel[1, 0, 0] & 0xFF
    assert words[1] & 0xFF == kernel[0, 0, 1] & 0xFF
    assert words[9] & 0xFF == kernel[0, 4, 0] & 0xFF
    assert words[18] & 0xFF == kernel[8, 0, 0] & 0xFF
    bias = rng.integers(-32768, 32768, size=16)
    scale = rng.integers(0, 2048, size=16)
    shift = rng.integers(0, 32, size=16)
    params = model.pack_params(bias, scale, shift)
    assert params[0] & 0xFFFFFFFF == (int(bias[0]) & 0xFFFF) << 16 | int(scale[0]) << 5 | int(shift[0])
    program = Program(weights={10 + i: w for i, w in enumerate(words)} | {50: params[0], 51: params[1]})
    assert (model.unpack_weights(program, layer) == kernel).all()
    unpacked = model.unpack_params(program, layer)
    assert all((a == b).all() for a, b in zip(unpacked, (bias, scale, shift)))


@check("register writes rebuild the program")
def _():
    layer = Layer(width=8, height=4, in_groups=1, out_groups=3, kernel3=False, pool=False, relu=False,
                  ring_base=12, weight_base=0, param_base=3)
    program = Program(frame_width=8, frame_height=4, score_min=0x1234, iou_max=0x40, grid_shift=2,
                      due_margin=17, anchors=[(1, 2), (3, 4), (5, 6)], layers=[layer],
                      table=list(range(256)), weights={a: (a + 1) * 0x0123456789ABCDEF << 190 for a in range(6)})
    writes = model.program_writes(program)
    assert writes[0] == (0x000C, 0x00040008)
    assert (0x0100 + 4, 0x0C000301) in writes
    assert writes[-1][0] == 0x8000 + 32 * 5 + 28
    assert model.apply_writes(writes) == program
    assert model.check_program(program) == []


# Ingress

def line(colours, user=False, last=True):
    beats = [Beat(c | c << 8 | c << 16 | 0xAB000000) for c in colours]
    beats[0].user = user
    beats[-1].last = last
    return beats


@check("ingress: clean frame, offset and ignored top byte")
def _():
    result = model.ingress(line([0, 127], user=True) + line([128, 255]), 2, 2)
    assert result.status == 0 and len(result.frames) == 1
    assert model.layer0_input(result.frames[0])[:, :, 0].tolist() == [[-128, -1], [0, 127]]
    assert model.layer0_input(result.frames[0])[:, :, 3].tolist() == [[0, 0], [0, 0]]


@check("ingress: beats before the start of frame are discarded")
def _():
    result = model.ingress(line([9, 9, 9]) + line([1, 2], user=True) + line([3, 4]), 2, 2)
    assert result.status == model.STATUS_SOF_ERR
    assert result.frames[0][:, :, 0].tolist() == [[1, 2], [3, 4]]


@check("ingress: short line is filled with zero, long line is cut")
def _():
    beats = line([1], user=True) + line([2, 3, 4, 5]) + line([6, 7, 8])
    result = model.ingress(beats, 3, 3)
    assert result.status == model.STATUS_LINE_ERR
    assert result.frames[0][:, :, 0].tolist() == [[1, 128, 128], [2, 3, 4], [6, 7, 8]]
    assert result.counts["short_lines"] == 1 and result.counts["long_lines"] == 1


@check("ingress: tuser inside a frame is an ordinary pixel")
def _():
    beats = line([1, 2], user=True) + line([3, 4], user=True) + line([5, 6], user=True) + line([7, 8])
    result = model.ingress(beats, 2, 2)
    assert result.status == model.STATUS_SOF_ERR
    assert [f[:, :, 0].tolist() for f in result.frames] == [[[1, 2], [3, 4]], [[5, 6], [7, 8]]]


# Decoding

@check("decode with known table values")
def _():
    program = table_program()
    program.table[0x10] = 0x0200 << 16 | 0x8000
    program.table[0xF0] = 0x0080 << 16 | 0x4000
    program.table[0x7F] = 0x0100 << 16 | 0xC000
    program.table[0x80] = 0x0100 << 16 | 0x0100
    program.table[0x00] = 0x0100 << 16 | 0x8000
    logits = [0x10, -0x10, 0x10, -0x10, 0x7F, 0x7F, -0x80, 0]
    found = model.decode(program, logits, gx=2, gy=1, anchor=0, seq=7)
    # cx = 32 + 8, cy = 16 + 4, w = 16 * 512 >> 8, h = 8 * 128 >> 8
    assert (found.x0, found.x1, found.y0, found.y1) == (24, 56, 18, 22)
    assert found.cls == 0 and found.score == (0xC000 * 0xC000) >> 16 == 36864
    assert found.word() == 24 | 18 << 9 | 56 << 17 | 22 << 26 | 36864 << 34 | 7 << 51
    assert model.unpack_box(found.word()) == Box(24, 18, 56, 22, 36864, 0, 7)

    found = model.decode(program, [0, 0, 0x10, 0x10, 0x7F, -0x80, 0, 0], gx=3, gy=2, anchor=1, seq=4097)
    assert (found.x0, found.x1, found.y0, found.y1) == (48, 63, 24, 47)
    assert found.cls == 1 and found.score == (0xC000 * 0x8000) >> 16
    assert found.word() >> 51 == 1


@check("decode clamps at the frame edges")
def _():
    program = table_program(grid_shift=0)
    program.table[0x10] = 0x0800 << 16
    found = model.decode(program, [0, 0, 0x10, 0x10, 0, 0, 0, 0], gx=1, gy=47, anchor=2, seq=0)
    assert (found.x0, found.x1, found.y0, found.y1) == (0, 17, 31, 47)


# Suppression

def run(boxes, capacity=256, margin=100, shift=0):
    suppressor = Suppressor(iou_max=0x80, due_margin=margin, grid_shift=shift, capacity=capacity)
    outcomes = [suppressor.offer(b, row) for row, b in boxes]
    return suppressor, outcomes


@check("rule 1: due boxes leave first and are not compared")
def _():
    first = box(0, 0, 3, 3, 900, 0)
    suppressor, outcomes = run([(0, first), (6, box(0, 0, 3, 3, 100, 1))], margin=2)
    assert outcomes[1] == "held" and suppressor.emitted == [first]
    assert [b.seq for b in suppressor.held] == [1]


@check("rule 2: IoU must be above the threshold, same class only")
def _():
    # 9x9 boxes three columns apart: inter 54, union 108, exactly one half
    suppressor, outcomes = run([(0, box(0, 0, 8, 8, 500, 0)), (0, box(3, 0, 11, 8, 600, 1)),
                                (0, box(2, 0, 10, 8, 900, 2, cls=1))])
    assert outcomes == ["held", "held", "held"]
    assert suppressor.counts["other_class_overlap"] == 1


@check("rule 3: a held box at least as strong drops the new one")
def _():
    suppressor, outcomes = run([(0, box(0, 0, 8, 8, 500, 0)), (0, box(1, 0, 9, 8, 500, 1)),
                                (0, box(1, 1, 9, 9, 499, 2))])
    assert outcomes == ["held", "dropped", "dropped"]
    assert [b.seq for b in suppressor.held] == [0]


@check("rule 3: one stronger overlapping box protects the weaker ones")
def _():
    suppressor, outcomes = run([(0, box(0, 0, 8, 8, 400, 0)), (0, box(3, 0, 11, 8, 800, 1)),
                                (1, box(2, 1, 10, 9, 600, 2))])
    assert outcomes == ["held", "held", "dropped"]
    assert suppressor.counts["dropped_mixed"] == 1


@check("rule 4: a stronger box replaces every box it overlaps")
def _():
    suppressor, outcomes = run([(0, box(0, 0, 8, 8, 400, 0)), (0, box(3, 0, 11, 8, 500, 1)),
                                (0, box(20, 0, 22, 2, 100, 2)), (1, box(2, 1, 10, 9, 600, 3))])
    assert outcomes == ["held", "held", "held", "replaced"]
    assert sorted(b.seq for b in suppressor.held) == [2, 3]


@check("rule 5 and 6: full store evicts the weakest, ties go to the highest seq")
def _():
    boxes = [(0, box(4 * i, 0, 4 * i + 1, 1, score, i)) for i, score in enumerate([300, 200, 200, 500])]
    suppressor, outcomes = run(boxes, capacity=4)
    assert outcomes == ["held"] * 4 and not suppressor.overflow
    assert suppressor.offer(box(40, 0, 41, 1, 250, 4), 0) == "evicted" and suppressor.overflow
    assert sorted(b.seq for b in suppressor.held) == [0, 1, 3, 4]
    assert suppressor.offer(box(44, 0, 45, 1, 200, 5), 0) == "overflow_dropped"
    assert suppressor.counts["weakest_tie"] == 1


@check("rule 6 skips due boxes and a freed place takes the new box")
def _():
    suppressor, _ = run([(0, box(0, 0, 1, 1, 100, 0)), (0, box(4, 0, 5, 1, 900, 1))], capacity=2, margin=0)
    assert suppressor.offer(box(8, 5, 9, 6, 50, 2), 5) == "held"
    assert not suppressor.overflow and len(suppressor.emitted) == 2


@check("rows emit due boxes at their end and the frame flushes the rest")
def _():
    suppressor, _ = run([(0, box(0, 0, 1, 1, 100, 0)), (2, box(0, 9, 1, 10, 100, 1))], margin=3, shift=1)
    suppressor.end_row(2)
    assert [b.seq for b in suppressor.emitted] == [0]
    suppressor.flush()
    assert [b.seq for b in suppressor.emitted] == [0, 1] and suppressor.held == []


# Whole program

def reference_program(width=320, height=192):
    program = Program(frame_width=width, frame_height=height)
    shapes = [(1, 1, 0), (2, 2, 3), (4, 4, 6), (8, 6, 9), (12, 3, 12)]
    weight_base = 0
    for index, (in_groups, out_groups, ring) in enumerate(shapes):
        head = index == len(shapes) - 1
        layer = Layer(width=width, height=height, in_groups=in_groups, out_groups=out_groups,
                      kernel3=not head, pool=not head, relu=not head, ring_base=ring,
                      weight_base=weight_base, param_base=0)
        weight_base += layer.weight_words
        program.layers.append(layer)
        width, height = layer.out_width, layer.out_height
    param_base = weight_base
    for layer in program.layers:
        layer.param_base = param_base
        param_base += layer.out_groups
    program.weights = {a: 0 for a in range(param_base)}
    return program


@check("reference program: word counts, rings and MAC cycles")
def _():
    program = reference_program()
    assert model.check_program(program) == []
    assert [layer.weight_words for layer in program.layers] == [9, 36, 144, 432, 36]
    assert program.layers[-1].param_base + 3 == 673
    cycles = [model.mac_cycles(Program(layers=[layer])) for layer in program.layers]
    assert cycles == [552960, 552960, 552960, 414720, 8640]
    assert model.mac_cycles(program) == 2082240
    # Layer 0 loses its fourth input lane, the head its eighth output lane per group
    assert model.real_products(program) == 2082240 * 32 - 552960 * 8 - 8640 * 4 == 62173440


@check("head-only frame: seq order is row, anchor, column")
def _():
    program = table_program(frame_width=2, frame_height=2, grid_shift=0, score_min=1, due_margin=4)
    program.table = [0x0100 << 16 | 0x8000] * 256
    layer = Layer(width=2, height=2, in_groups=1, out_groups=2, kernel3=False, pool=False, relu=False,
                  ring_base=0, weight_base=0, param_base=2)
    kernel = np.zeros((16, 4, 1), dtype=np.int64)
    program.layers = [layer]
    program.weights = dict(enumerate(model.pack_weights(kernel, 1, 2)))
    program.weights |= dict(enumerate(model.pack_params([0] * 16, [1] * 16, [0] * 16), start=2))
    program.anchors = [(1, 1), (1, 1), (1, 1)]
    beats = line([10, 20], user=True) + line([30, 40])
    result = model.run_case(program, beats)
    frame = result.frames[0]
    assert frame.outputs == 8 and frame.passed == 8
    # Anchor 1 boxes repeat anchor 0 boxes with equal scores and are dropped
    assert sorted(b.seq for b in frame.detections) == [0, 1, 4, 5]
    assert [b.gx for b in sorted(frame.detections, key=lambda b: b.seq)] == [0, 1, 0, 1]
    assert result.status == model.STATUS_FRAME_DONE
    assert frame.trailer == 4


def main():
    failures = 0
    for name, function in checks:
        try:
            function()
            print(f"pass  {name}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL  {name} {error}")
    print(f"{len(checks) - failures} of {len(checks)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
