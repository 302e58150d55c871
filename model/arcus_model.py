# Arcus-DET reference model

from collections import Counter
from dataclasses import dataclass, field, replace

import numpy as np


# Register map
REG_CTRL = 0x0004
REG_STATUS = 0x0008
REG_FRAME_SIZE = 0x000C
REG_LAYERS = 0x0010
REG_SCORE_MIN = 0x0014
REG_IOU_MAX = 0x0018
REG_GRID = 0x001C
REG_ANCHOR = 0x0020
REG_DESC = 0x0100
REG_TABLE = 0x1000
REG_WEIGHT = 0x8000

# Status bits
STATUS_FRAME_DONE = 1 << 1
STATUS_SOF_ERR = 1 << 2
STATUS_LINE_ERR = 1 << 3
STATUS_OVERFLOW = 1 << 4

# Sizes
MAX_LAYERS = 8
WEIGHT_WORDS = 1024
STORE_ENTRIES = 256
ACC_BITS = 24
PIXEL_OFFSET = 128
SEQ_MODULUS = 4096
ROW_BANKS = 4
BANK_WORDS = 256
SLOT_WORDS = 80
WORD_BYTES = 16


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


@dataclass
class Layer:
    width: int
    height: int
    in_groups: int
    out_groups: int
    kernel3: bool
    pool: bool
    relu: bool
    ring_base: int
    weight_base: int
    param_base: int

    @property
    def taps(self):
        return 9 if self.kernel3 else 1

    @property
    def in_channels(self):
        return 4 * self.in_groups

    @property
    def out_channels(self):
        return 8 * self.out_groups

    @property
    def out_width(self):
        return self.width // 2 if self.pool else self.width

    @property
    def out_height(self):
        return self.height // 2 if self.pool else self.height

    @property
    def weight_words(self):
        return self.out_groups * self.in_groups * self.taps

    def words(self):
        word0 = (self.width & 0x1FF) | (self.height & 0xFF) << 16
        word1 = (self.in_groups & 0x1F) | (self.out_groups & 0xF) << 8
        word1 |= int(self.kernel3) << 16 | int(self.pool) << 17 | int(self.relu) << 18
        word1 |= (self.ring_base & 0xF) << 24
        word2 = (self.weight_base & 0x3FF) | (self.param_base & 0x3FF) << 16
        return [word0, word1, word2, 0]

    @classmethod
    def from_words(cls, words):
        return cls(
            width=words[0] & 0x1FF,
            height=words[0] >> 16 & 0xFF,
            in_groups=words[1] & 0x1F,
            out_groups=words[1] >> 8 & 0xF,
            kernel3=bool(words[1] >> 16 & 1),
            pool=bool(words[1] >> 17 & 1),
            relu=bool(words[1] >> 18 & 1),
            ring_base=words[1] >> 24 & 0xF,
            weight_base=words[2] & 0x3FF,
            param_base=words[2] >> 16 & 0x3FF,
        )


@dataclass
class Program:
    frame_width: int = 320
    frame_height: int = 192
    score_min: int = 0x8000
    iou_max: int = 0x80
    grid_shift: int = 4
    due_margin: int = 32
    anchors: list = field(default_factory=lambda: [(0, 0)] * 3)
    layers: list = field(default_factory=list)
    table: list = field(default_factory=lambda: [0] * 256)
    weights: dict = field(default_factory=dict)

    def sig(self, logit):
        return self.table[logit & 0xFF] & 0xFFFF

    def ex(self, logit):
        return self.table[logit & 0xFF] >> 16 & 0xFFFF

    def word(self, address):
        return self.weights.get(address, 0)


# Weight and parameter words

def pack_weights(kernel, in_groups, out_groups):
    kernel = np.asarray(kernel)
    taps = kernel.shape[2]
    words = []
    for og in range(out_groups):
        for ig in range(in_groups):
            for tap in range(taps):
                word = 0
                for j in range(8):
                    for i in range(4):
                        byte = int(kernel[8 * og + j, 4 * ig + i, tap]) & 0xFF
                        word |= byte << (8 * (4 * j + i))
                words.append(word)
    return words


def unpack_weights(program, layer):
    kernel = np.zeros((layer.out_channels, layer.in_channels, layer.taps), dtype=np.int64)
    for og in range(layer.out_groups):
        for ig in range(layer.in_groups):
            for tap in range(layer.taps):
                address = layer.weight_base + (og * layer.in_groups + ig) * layer.taps + tap
                word = program.word(address)
                for j in range(8):
                    for i in range(4):
                        byte = word >> (8 * (4 * j + i)) & 0xFF
                        kernel[8 * og + j, 4 * ig + i, tap] = to_signed(byte, 8)
    return kernel


def pack_params(bias, scale, shift):
    words = []
    for og in range(len(bias) // 8):
        word = 0
        for j in range(8):
            channel = 8 * og + j
            field_value = (int(bias[channel]) & 0xFFFF) << 16
            field_value |= (int(scale[channel]) & 0x7FF) << 5
            field_value |= int(shift[channel]) & 0x1F
            word |= field_value << (32 * j)
        words.append(word)
    return words


def unpack_params(program, layer):
    count = layer.out_channels
    bias = np.zeros(count, dtype=np.int64)
    scale = np.zeros(count, dtype=np.int64)
    shift = np.zeros(count, dtype=np.int64)
    for og in range(layer.out_groups):
        word = program.word(layer.param_base + og)
        for j in range(8):
            field_value = word >> (32 * j) & 0xFFFFFFFF
            bias[8 * og + j] = to_signed(field_value >> 16, 16)
            scale[8 * og + j] = field_value >> 5 & 0x7FF
            shift[8 * og + j] = field_value & 0x1F
    return bias, scale, shift


# Register writes

def program_writes(program):
    writes = [
        (REG_FRAME_SIZE, program.frame_width | program.frame_height << 16),
        (REG_LAYERS, len(program.layers)),
        (REG_SCORE_MIN, program.score_min),
        (REG_IOU_MAX, program.iou_max),
        (REG_GRID, program.grid_shift | program.due_margin << 16),
    ]
    for index, (width, height) in enumerate(program.anchors):
        writes.append((REG_ANCHOR + 4 * index, width | height << 16))

    for index, layer in enumerate(program.layers):
        for k, value in enumerate(layer.words()[:3]):
            writes.append((REG_DESC + 16 * index + 4 * k, value))

    for index, entry in enumerate(program.table):
        writes.append((REG_TABLE + 4 * index, entry))

    for address in sorted(program.weights):
        word = program.weights[address]
        for part in range(8):
            writes.append((REG_WEIGHT + 32 * address + 4 * part, word >> (32 * part) & 0xFFFFFFFF))
    return writes


def apply_writes(writes, program=None):
    program = Program() if program is None else program
    descriptors = [layer.words() for layer in program.layers]
    descriptors += [[0, 0, 0, 0] for _ in range(MAX_LAYERS - len(descriptors))]
    layer_count = len(program.layers) if program.layers else 5
    anchors = list(program.anchors)
    weights = dict(program.weights)
    table = list(program.table)
    staging = [0] * 8
    settings = {}

    for address, data in writes:
        address &= 0xFFFC
        data &= 0xFFFFFFFF
        if address == REG_FRAME_SIZE:
            settings["frame_width"] = data & 0x1FF
            settings["frame_height"] = data >> 16 & 0xFF
        elif address == REG_LAYERS:
            layer_count = data & 0xF
        elif address == REG_SCORE_MIN:
            settings["score_min"] = data & 0xFFFF
        elif address == REG_IOU_MAX:
            settings["iou_max"] = data & 0xFF
        elif address == REG_GRID:
            settings["grid_shift"] = data & 0x7
            settings["due_margin"] = data >> 16 & 0x1FF
        elif REG_ANCHOR <= address < REG_ANCHOR + 12:
            anchors[(address - REG_ANCHOR) // 4] = (data & 0x1FF, data >> 16 & 0x1FF)
        elif REG_DESC <= address < REG_DESC + 16 * MAX_LAYERS:
            offset = address - REG_DESC
            if offset % 16 < 12:
                descriptors[offset // 16][offset % 16 // 4] = data
        elif REG_TABLE <= address < REG_TABLE + 4 * 256:
            table[(address - REG_TABLE) // 4] = data
        elif address >= REG_WEIGHT:
            word_address = (address - REG_WEIGHT) // 32
            part = (address >> 2) & 7
            staging[part] = data
            if part == 7:
                weights[word_address] = sum(value << (32 * k) for k, value in enumerate(staging))
        else:
            raise ValueError(f"write to unmodelled address {address:#06x}")

    layers = [Layer.from_words(words) for words in descriptors[:layer_count]]
    return replace(program, layers=layers, anchors=anchors, weights=weights, table=table, **settings)


# Consistency of a program

def ring_words(layer):
    row_bytes = layer.width * layer.in_channels
    row_words = -(-row_bytes // WORD_BYTES)
    cells = set()
    if layer.kernel3:
        for slot in range(layer.ring_base, layer.ring_base + 3):
            for word in range(row_words):
                cells.add((slot % 4, SLOT_WORDS * (slot // 4) + word))
    else:
        for word in range(row_words):
            cells.add((word % 4, SLOT_WORDS * (layer.ring_base // 4) + word // 4))
    return row_words, cells


def check_program(program):
    problems = []
    layers = program.layers
    if not 1 <= len(layers) <= MAX_LAYERS:
        problems.append("layer count out of range")
        return problems

    width = program.frame_width
    height = program.frame_height
    channels = 4
    used = {}
    for index, layer in enumerate(layers):
        name = f"layer {index}"
        if (layer.width, layer.height, layer.in_channels) != (width, height, channels):
            problems.append(f"{name}: input {layer.width}x{layer.height}x{layer.in_channels}, "
                            f"expected {width}x{height}x{channels}")
        if layer.pool and (layer.width % 2 or layer.height % 2):
            problems.append(f"{name}: pooled layer with odd size")
        if not 1 <= layer.out_groups <= 8 or not 1 <= layer.in_groups <= 16:
            problems.append(f"{name}: group count out of range")

        row_words, cells = ring_words(layer)
        if row_words > SLOT_WORDS:
            problems.append(f"{name}: row of {row_words} words")
        if any(word >= BANK_WORDS for _, word in cells):
            problems.append(f"{name}: ring runs past the bank")
        for other, other_cells in used.items():
            if cells & other_cells:
                problems.append(f"{name}: ring overlaps layer {other}")
        used[index] = cells

        for base, count, what in ((layer.weight_base, layer.weight_words, "weights"),
                                  (layer.param_base, layer.out_groups, "parameters")):
            missing = [a for a in range(base, base + count) if a >= WEIGHT_WORDS or a not in program.weights]
            if missing:
                problems.append(f"{name}: {what} not loaded at words {missing[:4]}")

        width = layer.out_width
        height = layer.out_height
        channels = layer.out_channels

    head = layers[-1]
    if head.pool or head.out_groups > 3:
        problems.append("head is pooled or has more than three groups")
    return problems


# Layer arithmetic

def wrap_accumulator(acc):
    half = 1 << (ACC_BITS - 1)
    return ((acc + half) & ((1 << ACC_BITS) - 1)) - half


def accumulate(inputs, kernel):
    inputs = np.asarray(inputs, dtype=np.int64)
    kernel = np.asarray(kernel, dtype=np.int64)
    height, width, _ = inputs.shape
    taps = kernel.shape[2]
    acc = np.zeros((height, width, kernel.shape[0]), dtype=np.int64)

    # Sum the taps over a zero border
    if taps == 1:
        acc += inputs @ kernel[:, :, 0].T
    else:
        padded = np.pad(inputs, ((1, 1), (1, 1), (0, 0)))
        for tap in range(9):
            kx, ky = divmod(tap, 3)
            window = padded[ky:ky + height, kx:kx + width, :]
            acc += window @ kernel[:, :, tap].T
    return wrap_accumulator(acc)


def requantize(acc, bias, scale, shift, relu):
    p = (np.asarray(acc, dtype=np.int64) + bias) * scale
    rounding = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    r = np.right_shift(p + rounding, shift)
    q = np.clip(r, -128, 127)
    return np.maximum(q, 0) if relu else q


def max_pool(values):
    height, width, channels = values.shape
    return values.reshape(height // 2, 2, width // 2, 2, channels).max(axis=(1, 3))


def run_layer(program, layer, inputs):
    if inputs.shape != (layer.height, layer.width, layer.in_channels):
        raise ValueError(f"layer input {inputs.shape} does not match its descriptor")
    kernel = unpack_weights(program, layer)
    bias, scale, shift = unpack_params(program, layer)
    acc = accumulate(inputs, kernel)
    q = requantize(acc, bias, scale, shift, layer.relu)
    return max_pool(q) if layer.pool else q


def layer0_input(image):
    image = np.asarray(image, dtype=np.int64)
    channels = np.zeros(image.shape[:2] + (4,), dtype=np.int64)
    channels[:, :, :3] = image - PIXEL_OFFSET
    return channels


def run_layers(program, image):
    problems = check_program(program)
    if problems:
        raise ValueError("inconsistent program: " + "; ".join(problems))
    values = layer0_input(image)
    outputs = []
    for layer in program.layers:
        values = run_layer(program, layer, values)
        outputs.append(values)
    return outputs


# Box decoding

@dataclass(frozen=True)
class Box:
    x0: int
    y0: int
    x1: int
    y1: int
    score: int
    cls: int
    seq: int
    gx: int = 0
    gy: int = 0
    anchor: int = 0

    @property
    def area(self):
        return (self.x1 - self.x0 + 1) * (self.y1 - self.y0 + 1)

    def word(self):
        word = self.x0 | self.y0 << 9 | self.x1 << 17 | self.y1 << 26
        return word | self.score << 34 | self.cls << 50 | (self.seq % SEQ_MODULUS) << 51


def unpack_box(word):
    return Box(x0=word & 0x1FF, y0=word >> 9 & 0xFF, x1=word >> 17 & 0x1FF, y1=word >> 26 & 0xFF,
               score=word >> 34 & 0xFFFF, cls=word >> 50 & 1, seq=word >> 51 & 0xFFF)


def decode(program, logits, gx, gy, anchor, seq):
    logits = [int(value) for value in logits]
    shift = program.grid_shift
    anchor_width, anchor_height = program.anchors[anchor]
    last_x = program.frame_width - 1
    last_y = program.frame_height - 1

    cx = (gx << shift) + ((program.sig(logits[0]) << shift) >> 16)
    cy = (gy << shift) + ((program.sig(logits[1]) << shift) >> 16)
    w = (anchor_width * program.ex(logits[2])) >> 8
    h = (anchor_height * program.ex(logits[3])) >> 8
    cls = 1 if logits[6] > logits[5] else 0
    score = (program.sig(logits[4]) * program.sig(logits[6] if cls else logits[5])) >> 16

    return Box(x0=clamp(cx - (w >> 1), 0, last_x), y0=clamp(cy - (h >> 1), 0, last_y),
               x1=clamp(cx + (w >> 1), 0, last_x), y1=clamp(cy + (h >> 1), 0, last_y),
               score=score, cls=cls, seq=seq, gx=gx, gy=gy, anchor=anchor)


def head_outputs(program, logits):
    rows, columns, _ = logits.shape
    groups = program.layers[-1].out_groups
    seq = 0
    for gy in range(rows):
        for anchor in range(groups):
            for gx in range(columns):
                yield gy, decode(program, logits[gy, gx, 8 * anchor:8 * anchor + 8], gx, gy, anchor, seq)
                seq += 1
        yield gy, None


# Suppression

def intersection(a, b):
    width = min(a.x1, b.x1) - max(a.x0, b.x0) + 1
    height = min(a.y1, b.y1) - max(a.y0, b.y0) + 1
    return max(width, 0) * max(height, 0)


def iou_above(a, b, iou_max):
    inter = intersection(a, b)
    return 256 * inter > iou_max * (a.area + b.area - inter)


def overlaps(held, box, iou_max):
    return held.cls == box.cls and iou_above(held, box, iou_max)


class Suppressor:
    def __init__(self, iou_max, due_margin, grid_shift, capacity=STORE_ENTRIES):
        self.iou_max = iou_max
        self.due_margin = due_margin
        self.grid_shift = grid_shift
        self.capacity = capacity
        self.held = []
        self.emitted = []
        self.overflow = False
        self.counts = Counter()

    def emit_due(self, row, reason):
        top = row << self.grid_shift
        due = [box for box in self.held if box.y1 + self.due_margin < top]
        if due:
            self.held = [box for box in self.held if box.y1 + self.due_margin >= top]
            self.emitted.extend(due)
            self.counts[reason] += len(due)

    def offer(self, box, row):
        self.emit_due(row, "due_before_compare")
        self.counts["offered"] += 1

        matches = [held for held in self.held if overlaps(held, box, self.iou_max)]
        if any(held.cls != box.cls and iou_above(held, box, self.iou_max) for held in self.held):
            self.counts["other_class_overlap"] += 1

        if matches:
            strongest = max(held.score for held in matches)
            if strongest >= box.score:
                self.counts["dropped_by_held"] += 1
                if strongest == box.score:
                    self.counts["dropped_equal_score"] += 1
                if any(held.score < box.score for held in matches):
                    self.counts["dropped_mixed"] += 1
                return "dropped"
            self.held = [held for held in self.held if held not in matches]
            self.held.append(box)
            self.counts["replaced"] += 1
            self.counts["removed_by_new"] += len(matches)
            if len(matches) > 1:
                self.counts["replaced_several"] += 1
            return "replaced"

        if len(self.held) < self.capacity:
            self.held.append(box)
            self.counts["held"] += 1
            return "held"

        self.overflow = True
        weakest = min(self.held, key=lambda held: (held.score, -held.seq))
        if sum(held.score == weakest.score for held in self.held) > 1:
            self.counts["weakest_tie"] += 1
        if box.score > weakest.score:
            self.held.remove(weakest)
            self.held.append(box)
            self.counts["evicted"] += 1
            return "evicted"
        self.counts["overflow_dropped"] += 1
        return "overflow_dropped"

    def end_row(self, row):
        self.emit_due(row + 1, "due_at_row_end")

    def flush(self):
        self.counts["flushed"] += len(self.held)
        self.emitted.extend(self.held)
        self.held = []


# Frames and pixel beats

@dataclass
class Beat:
    data: int
    user: bool = False
    last: bool = False


@dataclass
class Ingress:
    frames: list
    status: int
    counts: Counter


def ingress(beats, width, height):
    frames = []
    status = 0
    counts = Counter()
    image = None
    x = y = 0
    discarding = False

    for beat in beats:
        # Wait for the start of a frame
        if image is None:
            if not beat.user:
                status |= STATUS_SOF_ERR
                counts["before_sof"] += 1
                continue
            image = np.full((height, width, 3), PIXEL_OFFSET, dtype=np.int64)
            x = y = 0
            discarding = False
        elif beat.user:
            status |= STATUS_SOF_ERR
            counts["user_inside"] += 1

        # Drop the tail of a long line
        line_done = False
        if discarding:
            counts["discarded"] += 1
            line_done = beat.last
            discarding = not beat.last
        else:
            image[y, x] = [beat.data & 0xFF, beat.data >> 8 & 0xFF, beat.data >> 16 & 0xFF]
            if beat.last:
                line_done = True
                if x < width - 1:
                    status |= STATUS_LINE_ERR
                    counts["short_lines"] += 1
            elif x == width - 1:
                status |= STATUS_LINE_ERR
                counts["long_lines"] += 1
                discarding = True
            else:
                x += 1

        # Close the line and the frame
        if line_done:
            x = 0
            y += 1
            if y == height:
                frames.append(image)
                image = None

    return Ingress(frames=frames, status=status, counts=counts)


@dataclass
class FrameResult:
    detections: list
    number: int
    outputs: int
    passed: int
    overflow: bool
    counts: Counter
    layer_outputs: list
    scores: list

    @property
    def words(self):
        return sorted(box.word() for box in self.detections)

    @property
    def trailer(self):
        return (self.number & 0xFFFF) << 16 | (len(self.detections) & 0xFFFF)


def run_frame(program, image, number=0, capacity=STORE_ENTRIES):
    layer_outputs = run_layers(program, image)
    suppressor = Suppressor(program.iou_max, program.due_margin, program.grid_shift, capacity)
    outputs = 0
    passed = 0
    scores = []

    for row, box in head_outputs(program, layer_outputs[-1]):
        if box is None:
            suppressor.end_row(row)
            continue
        outputs += 1
        scores.append(box.score)
        if box.score >= program.score_min:
            passed += 1
            suppressor.offer(box, row)
    suppressor.flush()

    return FrameResult(detections=suppressor.emitted, number=number, outputs=outputs, passed=passed,
                       overflow=suppressor.overflow, counts=suppressor.counts,
                       layer_outputs=layer_outputs, scores=scores)


@dataclass
class CaseResult:
    frames: list
    status: int
    ingress: Ingress


def run_case(program, beats):
    stream = ingress(beats, program.frame_width, program.frame_height)
    frames = [run_frame(program, image, number) for number, image in enumerate(stream.frames)]
    status = stream.status
    if frames:
        status |= STATUS_FRAME_DONE
    if any(frame.overflow for frame in frames):
        status |= STATUS_OVERFLOW
    return CaseResult(frames=frames, status=status, ingress=stream)


# Array work

def mac_cycles(program):
    return sum(layer.height * layer.out_groups * layer.width * layer.in_groups * layer.taps
               for layer in program.layers)


def real_products(program):
    total = 0
    last = len(program.layers) - 1
    for index, layer in enumerate(program.layers):
        cycles = layer.height * layer.out_groups * layer.width * layer.in_groups * layer.taps
        inputs = 4 * layer.in_groups - (1 if index == 0 else 0)
        outputs = 8 * layer.out_groups - (layer.out_groups if index == last else 0)
        total += cycles * inputs * outputs // (layer.in_groups * layer.out_groups)
    return total
