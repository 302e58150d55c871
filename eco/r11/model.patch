--- a/model/arcus_model.py
+++ b/model/arcus_model.py
@@ -15,6 +15,7 @@
 REG_IOU_MAX = 0x0018
 REG_GRID = 0x001C
 REG_ANCHOR = 0x0020
+REG_OVERFLOW_COUNT = 0x0040
 REG_DESC = 0x0100
 REG_TABLE = 0x1000
 REG_WEIGHT = 0x8000
@@ -32,6 +33,7 @@
 ACC_BITS = 24
 PIXEL_OFFSET = 128
 SEQ_MODULUS = 4096
+OVERFLOW_COUNT_BITS = 18
 ROW_BANKS = 4
 BANK_WORDS = 256
 SLOT_WORDS = 80
@@ -253,6 +255,8 @@
                 descriptors[offset // 16][offset % 16 // 4] = data
         elif REG_TABLE <= address < REG_TABLE + 4 * 256:
             table[(address - REG_TABLE) // 4] = data
+        elif address == REG_OVERFLOW_COUNT:
+            continue
         elif address >= REG_WEIGHT:
             word_address = (address - REG_WEIGHT) // 32
             part = (address >> 2) & 7
@@ -483,6 +487,7 @@
         self.held = []
         self.emitted = []
         self.overflow = False
+        self.overflow_count = 0
         self.counts = Counter()
 
     def emit_due(self, row, reason):
@@ -524,6 +529,7 @@
             return "held"
 
         self.overflow = True
+        self.overflow_count += 1
         weakest = min(self.held, key=lambda held: (held.score, -held.seq))
         if sum(held.score == weakest.score for held in self.held) > 1:
             self.counts["weakest_tie"] += 1
@@ -620,6 +626,7 @@
     outputs: int
     passed: int
     overflow: bool
+    overflow_count: int
     counts: Counter
     layer_outputs: list
     scores: list
@@ -652,7 +659,8 @@
     suppressor.flush()
 
     return FrameResult(detections=suppressor.emitted, number=number, outputs=outputs, passed=passed,
-                       overflow=suppressor.overflow, counts=suppressor.counts,
+                       overflow=suppressor.overflow, overflow_count=suppressor.overflow_count,
+                       counts=suppressor.counts,
                        layer_outputs=layer_outputs, scores=scores)
 
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -220,6 +220,7 @@
     first = result.frames[0]
     meta = [result.status, len(result.frames), model.mac_cycles(loaded), model.real_products(loaded), nms_bound, 0]
     write_lines(folder / "meta.hex", [f"{value:08X}" for value in meta])
+    write_lines(folder / "overflow.hex", [f"{frame.overflow_count:08X}" for frame in result.frames] + ["F" * 8])
 
     # Report the case
     head = loaded.layers[-1]
@@ -232,7 +233,7 @@
     for frame in result.frames:
         counts = ", ".join(f"{key} {value}" for key, value in sorted(frame.counts.items()))
         print(f"  frame {frame.number}: head outputs {frame.outputs}, passed {frame.passed}, "
-              f"detections {len(frame.detections)}")
+              f"detections {len(frame.detections)}, rule-6 outcomes {frame.overflow_count}")
         print(f"    suppression: {counts}")
     print(f"  ingress: {dict(result.ingress.counts) or 'clean'}")
     passes = sum(frame.passed + head.out_height + 1 for frame in result.frames)
@@ -414,6 +415,37 @@
     later = [item for item in history[first_overflow:] if item[1] == "held"]
     require(len(later) > 0, f"{len(later)} boxes held without overflow after the store drained")
     require(result.status & model.STATUS_OVERFLOW, "STATUS.OVERFLOW expected")
+    require(first.overflow_count == first.counts["evicted"] + first.counts["overflow_dropped"],
+            f"OVERFLOW_COUNT {first.overflow_count}, one for each eviction and overflow drop")
+
+
+def case_overflow(folder):
+    rng = np.random.default_rng(1011)
+    width, height = 64, 20
+    never = {4: ((0, 0, 0), -128)}
+    head = mapped_head(rng, [copy_rules(), never, never], ring_base=0)
+    settings = decoder_settings([(1, 1), (1, 1), (1, 1)], ex_max=1024, grid_shift=0, due_margin=32)
+    program = build_program(width, height, [head], **settings)
+    print(f"  SCORE_MIN {program.score_min:#06x}, due margin {program.due_margin}")
+
+    # Single-pixel boxes never overlap and none falls due, so every box after the 256th meets a full store.
+    # The counts set and clear each of bits 0 to 10 of OVERFLOW_COUNT, and end on a frame without outcomes
+    targets = [0x2AB, 0x155, 0x400, 0]
+    beats = []
+    for target in targets:
+        logits = np.zeros((height, width, 3), dtype=np.int64)
+        logits[:, :, 1] = rng.choice([-1, 1], size=(height, width)) * rng.integers(40, 120, size=(height, width))
+        logits[:, :, 2] = -128
+        boxes = target + model.STORE_ENTRIES if target else 100
+        chosen = rng.choice(width * height, size=boxes, replace=False)
+        logits[:, :, 2].flat[chosen] = rng.integers(20, 100, size=boxes)
+        beats += frame_beats(colours(logits), rng)
+
+    result, _ = write_case(folder, program, beats)
+    counts = [frame.overflow_count for frame in result.frames]
+    require(counts == targets, f"OVERFLOW_COUNT {', '.join(f'{count:#05x}' for count in counts)} in turn")
+    require(all(frame.counts["evicted"] > 0 and frame.counts["overflow_dropped"] > 0 for frame in result.frames[:3]),
+            "each overflowing frame both evicts and drops")
 
 
 def threshold_pairs(program):
@@ -751,6 +783,9 @@
         problems.append("expected.hex differs from the model")
     if meta[:4] != [result.status, len(result.frames), model.mac_cycles(program), model.real_products(program)]:
         problems.append("meta.hex differs from the model")
+    counts = [int(line, 16) for line in read_lines(folder / "overflow.hex")]
+    if counts != [frame.overflow_count for frame in result.frames] + [0xFFFFFFFF]:
+        problems.append("overflow.hex differs from the model")
     return problems
 
 
@@ -761,7 +796,7 @@
             print(f"case {name}")
             problems = check_case(name, folder / name)
             build(Path(scratch) / name)
-            for file_name in ("program.hex", "pixels.hex", "expected.hex", "meta.hex"):
+            for file_name in ("program.hex", "pixels.hex", "expected.hex", "meta.hex", "overflow.hex"):
                 if not filecmp.cmp(folder / name / file_name, Path(scratch) / name / file_name, shallow=False):
                     problems.append(f"{file_name} is not what the generator writes now")
             for problem in problems:
@@ -783,6 +818,7 @@
     "deep": case_deep,
     "pointwise": case_pointwise,
     "interlock": case_interlock,
+    "overflow": case_overflow,
 }
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -326,6 +326,47 @@
     assert [b.seq for b in suppressor.emitted] == [0, 1] and suppressor.held == []
 
 
+# Overflow count
+
+@check("overflow count: rules 1 to 5 count nothing")
+def _():
+    suppressor, outcomes = run([(0, box(0, 0, 8, 8, 500, 0)), (0, box(1, 0, 9, 8, 400, 1)),
+                                (0, box(20, 0, 22, 2, 100, 2)), (0, box(19, 0, 23, 2, 300, 3)),
+                                (0, box(30, 0, 31, 1, 200, 4))], capacity=3)
+    assert outcomes == ["held", "dropped", "held", "replaced", "held"]
+    assert suppressor.overflow_count == 0 and not suppressor.overflow
+
+
+@check("overflow count: each eviction and overflow drop counts once")
+def _():
+    boxes = [(0, box(4 * i, 0, 4 * i + 1, 1, score, i)) for i, score in enumerate([300, 200, 400])]
+    suppressor, _ = run(boxes, capacity=3)
+    outcomes = [suppressor.offer(b, 0) for b in [box(20, 0, 21, 1, 250, 3), box(24, 0, 25, 1, 100, 4),
+                                                 box(28, 0, 29, 1, 250, 5), box(32, 0, 33, 1, 500, 6)]]
+    assert outcomes == ["evicted", "overflow_dropped", "overflow_dropped", "evicted"]
+    assert suppressor.overflow_count == 4 == suppressor.counts["evicted"] + suppressor.counts["overflow_dropped"]
+
+
+@check("overflow count: a full store that drops by rule 3 or frees a due place counts nothing")
+def _():
+    suppressor, _ = run([(0, box(0, 0, 3, 3, 500, 0)), (0, box(8, 0, 9, 1, 100, 1))], capacity=2, margin=0)
+    assert suppressor.offer(box(1, 0, 4, 3, 400, 2), 0) == "dropped"
+    assert suppressor.offer(box(8, 6, 9, 7, 50, 3), 6) == "held"
+    assert suppressor.overflow_count == 0 and len(suppressor.emitted) == 2
+
+
+@check("overflow count: 18 bits hold the most outcomes a frame can give")
+def _():
+    most = 320 * 192 * 3 - model.STORE_ENTRIES
+    assert most == 184064 and most < 1 << model.OVERFLOW_COUNT_BITS
+
+
+@check("overflow count: a write to 0x0040 changes nothing")
+def _():
+    writes = [(model.REG_SCORE_MIN, 0x1234), (model.REG_GRID, 0x00100002)]
+    assert model.apply_writes(writes + [(model.REG_OVERFLOW_COUNT, 0xFFFFFFFF)]) == model.apply_writes(writes)
+
+
 # Whole program
 
 def reference_program(width=320, height=192):
@@ -383,6 +424,37 @@
     assert frame.trailer == 4
 
 
+def flat_program(width, height):
+    # A 1x1 head of one anchor with unit boxes, whose score is 0xFFFE where red is at least 128 and 0 below
+    program = table_program(frame_width=width, frame_height=height, grid_shift=0, score_min=1, due_margin=255)
+    program.table = [0x0100 << 16 | (0xFFFF if value < 128 else 0) for value in range(256)]
+    layer = Layer(width=width, height=height, in_groups=1, out_groups=1, kernel3=False, pool=False, relu=False,
+                  ring_base=0, weight_base=0, param_base=1)
+    kernel = np.zeros((8, 4, 1), dtype=np.int64)
+    kernel[4, 0, 0] = 1
+    program.layers = [layer]
+    program.weights = {0: model.pack_weights(kernel, 1, 1)[0], 1: model.pack_params([0] * 8, [1] * 8, [0] * 8)[0]}
+    program.anchors = [(1, 1), (1, 1), (1, 1)]
+    return program
+
+
+@check("overflow count: one per frame, 64 in a full frame and 0 in the next")
+def _():
+    width, height = 20, 16
+    program = flat_program(width, height)
+    beats = []
+    for frame in range(2):
+        for y in range(height):
+            lit = [255 if frame == 0 or (x + y) % 4 == 0 else 0 for x in range(width)]
+            beats += line(lit, user=y == 0)
+    result = model.run_case(program, beats)
+    first, second = result.frames
+    assert first.passed == 320 and first.overflow_count == 64 == first.counts["overflow_dropped"]
+    assert len(first.detections) == 256 and first.overflow
+    assert second.passed == 80 and second.overflow_count == 0 and not second.overflow
+    assert result.status == model.STATUS_FRAME_DONE | model.STATUS_OVERFLOW
+
+
 def main():
     failures = 0
     for name, function in checks:
