#!/usr/bin/env python3
"""Pixel stall sweep over random consistent programs"""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# Keep numpy to one thread, since four runs share the machine
for name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[name] = "1"

import program  # noqa: E402

RECEIVERS = {0: "high", 1: "random", 2: "bursts"}
FAMILIES = ("random", "conv_first", "pointwise", "requantizer", "credit", "odd_width")

# Targeted case with a known 4-cycle stretch, in which a word waits 6 cycles and the next falls due 4 cycles later
TARGET = dict(family="target", width=35, height=7, layers="3:2,1:2,3:3", receiver=0, score_min=0x8000,
              seed=417637672, frames=2)

INFO = re.compile(r"INFO writes=\d+ cycle=\d+ width=\d+ height=\d+ frames=\d+ receiver=\d")
STRETCH = re.compile(r"STRETCH cycles=(\d+) start=\d+ wait=(-?\d+) pattern=([FM.]+|-) spacing=(-?\d+) "
                     r"(layer=\d+ kernel=[13] og=\d+ x=\d+ row=\d+ column=\d+ bank=\d)")
SUMMARY = re.compile(r"SUMMARY frames_done=(\d+) frames=(\d+) cycles=(\d+) stretches=(\d+) longest=(\d+)")
FINISH = re.compile(r"- \S+:\d+: Verilog \$finish")


def weight_words(layers):
    words, groups = 0, 1
    for item in layers:
        kernel, out_groups = (int(part) for part in item.split(":")[:2])
        words += out_groups * groups * (9 if kernel == 3 else 1) + out_groups
        groups = 2 * out_groups
    return words


def row_fits(width, layers):
    groups = 1
    for item in layers:
        kernel, out_groups = (int(part) for part in item.split(":")[:2])
        if width * groups > (320 if kernel == 3 else 256):
            return False
        if item.endswith(":p"):
            width //= 2
        groups = 2 * out_groups
    return True


def stack(rng, family, width, height):
    """Layer list of the plain families, or None when it does not fit."""
    if family == "pointwise":
        kinds = [1] * rng.randrange(2, 5)
        if rng.random() < 0.5:
            kinds[rng.randrange(1, len(kinds))] = 3
    elif family == "conv_first":
        kinds = [3] + [rng.choice([1, 3]) for _ in range(rng.randrange(1, 4))]
    else:
        kinds = [rng.choice([1, 3]) for _ in range(rng.randrange(1, 5))]
    if family == "requantizer":
        kinds[0] = 1

    layers = []
    layer_width, layer_height = width, height
    for index, kind in enumerate(kinds):
        head = index == len(kinds) - 1
        out_groups = rng.randrange(1, 4) if head else rng.choice([1, 1, 2, 3, 4, 5, 8])
        if family == "requantizer" and index == 0:
            out_groups = rng.randrange(1, 9) if not head else rng.randrange(1, 4)
        pool = not head and layer_width % 2 == 0 and layer_height % 2 == 0 and rng.random() < 0.3
        layers.append(f"{kind}:{out_groups}{':p' if pool else ''}")
        if pool:
            layer_width //= 2
            layer_height //= 2
    return layers


def choose(rng, family):
    """Frame, layers and receiver of one program of a family."""
    frames = 2
    if family == "odd_width":
        # 1x1 layer behind layer 0, so a word of line 1 can fall due next to a busy bank
        width = 4 * rng.randrange(1, 16) + 1
        height = rng.randrange(3, 9)
        layers = [f"{rng.choice([1, 3])}:{rng.choice([1, 1, 3, 5])}", f"1:{rng.choice([1, 2, 3, 4, 8])}"]
        layers += [f"{rng.choice([1, 3])}:{rng.randrange(1, 4)}" for _ in range(rng.choice([1, 2]))]
        receiver = rng.choice([0, 1, 2])
        score_min = rng.choice([0x8000, 0x0100])
    elif family == "credit":
        # Low score threshold and a slow receiver, so the head waits for credits
        first_groups = rng.choice([1, 1, 1, 3, 5, 7])
        width = 4 * rng.randrange(2, min(16, 256 // (2 * first_groups) // 4) + 1) + 1
        height = rng.randrange(3, 9)
        layers = [f"{rng.choice([3, 3, 1])}:{first_groups}", f"1:{rng.randrange(1, 9)}"]
        if rng.random() < 0.4:
            layers.append(f"1:{rng.randrange(1, 5)}")
        layers.append(f"{rng.choice([1, 3])}:{rng.randrange(1, 4)}")
        receiver = rng.choice([1, 2])
        score_min = rng.choice([0x0000, 0x0100, 0x4000])
        frames = 3
    else:
        width = rng.choice([rng.randrange(1, 65), 4 * rng.randrange(1, 16) + 1, rng.randrange(5, 40)])
        height = rng.randrange(2, 9)
        layers = stack(rng, family, width, height)
        receiver = rng.choice([0, 0, 1, 2])
        score_min = rng.choice([0x8000, 0x8000, 0x0100, 0x0000])
    if weight_words(layers) > 1000 or not row_fits(width, layers):
        return None
    return dict(family=family, width=width, height=height, layers=",".join(layers), receiver=receiver,
                score_min=score_min, seed=rng.randrange(1 << 30), frames=frames)


def plan(seed, index):
    """Settings of program `index`, the same for a seed whatever the count."""
    family = FAMILIES[(index - 1) % len(FAMILIES)]
    rng = random.Random(f"pix_stall {seed} {index}")
    for _ in range(1000):
        settings = dict(TARGET) if index == 0 else choose(rng, family)
        if settings is None:
            continue
        try:
            writes, description = program.build(settings["width"], settings["height"], settings["layers"],
                                                settings["seed"], settings["score_min"])
        except program.ProgramError:
            if index == 0:
                raise
            continue
        return dict(settings, writes=writes, description=description)
    raise program.ProgramError(f"no consistent {family} program for index {index}")


def parse(text, result):
    """Fill the result from a bench log, and say what is wrong with it."""
    stretches = []
    summary = None
    for line in text.splitlines():
        if INFO.fullmatch(line) or FINISH.fullmatch(line):
            continue
        match = STRETCH.fullmatch(line)
        if match:
            stretches.append(dict(cycles=int(match[1]), wait=int(match[2]), pattern=match[3],
                                  spacing=int(match[4]), place=match[5]))
            continue
        match = SUMMARY.fullmatch(line)
        if match and summary is None:
            summary = [int(value) for value in match.groups()]
            continue
        if line.startswith("ERROR") or line.startswith("%Error"):
            return "error", line
        return "unparsable", f"line {line[:120]!r}"
    result["stretches"] = stretches
    if summary is None:
        return "error", "no SUMMARY line"
    frames_done, frames, cycles, count, longest = summary
    result["cycles"] = cycles
    if count != len(stretches) or longest != max([0] + [stretch["cycles"] for stretch in stretches]):
        return "unparsable", f"SUMMARY counts {count} stretches, longest {longest}, the log lists {len(stretches)}"
    if frames_done != frames:
        return "timeout", f"{frames_done} of {frames} frames in {cycles} cycles"
    return "ok", ""


def run(settings, index, args):
    name = f"{index:05d}_{settings['family']}"
    result = dict(settings, name=name, stretches=[], cycles=0)
    del result["writes"]
    hex_file = args.out / "runs" / f"{name}.hex"
    log_file = args.out / "runs" / f"{name}.log"
    program.write(hex_file, settings["writes"])
    command = [str(args.bench), f"+program={hex_file}", f"+width={settings['width']}",
               f"+height={settings['height']}", f"+frames={settings['frames']}",
               f"+receiver={settings['receiver']}", f"+seed={settings['seed'] % 100000}",
               f"+limit={args.limit}", "+verilator+quiet"]
    try:
        sim = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        result.update(status="timeout", reason=f"no end after {args.timeout} s")
        return result
    log_file.write_text(sim.stdout + sim.stderr)
    status, reason = parse(sim.stdout + sim.stderr, result)
    if status == "ok" and sim.returncode != 0:
        status, reason = "error", f"the bench ended with exit code {sim.returncode}"
    result.update(status=status, reason=reason)

    # Keep the files of failed runs and of runs with a long stretch only
    if status == "ok" and max([0] + [stretch["cycles"] for stretch in result["stretches"]]) < args.keep:
        hex_file.unlink()
        log_file.unlink()
    return result


def describe(result):
    receiver = RECEIVERS[result["receiver"]]
    return (f"{result['name']}: {result['width']}x{result['height']} layers {result['layers']} seed {result['seed']} "
            f"score_min {result['score_min']:#06x} frames {result['frames']} det_tready {receiver}\n"
            f"  {result.get('description', '')}")


def cause(stretch):
    wait, spacing = stretch["wait"], stretch["spacing"]
    pattern = stretch["pattern"] if len(stretch["pattern"]) <= 24 else stretch["pattern"][:24] + "..."
    text = (f"an ingress word waited w = {wait} cycles for its bank (pattern {pattern}, F feeder read, "
            f"M read-modify-write, . bank free), the next fell due d = {spacing} cycles after it")
    if spacing >= 0:
        text += f", max(0, w + 2 - d) = {max(0, wait + 2 - spacing)}"
    return text + f"\n  at {stretch['place'].replace('=', ' ')}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", type=Path, required=True, help="the built bench")
    parser.add_argument("--out", type=Path, required=True, help="folder for summary.txt and the runs")
    parser.add_argument("--count", type=int, default=100, help="programs, the targeted case first")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bound", type=int, default=6, help="longest undocumented stretch allowed, in cycles")
    parser.add_argument("--target-least", type=int, default=4, help="stretch the targeted case must reach")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--limit", type=int, default=1500000, help="cycles a run may take")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run may take")
    parser.add_argument("--keep", type=int, default=4, help="keep the files of runs with a stretch this long")
    parser.add_argument("--label", default="pix_stall")
    args = parser.parse_args()

    # Clear the last sweep
    (args.out / "runs").mkdir(parents=True, exist_ok=True)
    for old in (args.out / "runs").iterdir():
        old.unlink()
    (args.out / "summary.txt").unlink(missing_ok=True)
    print(f"{args.label}: {args.count} programs, seed {args.seed}, bound {args.bound} cycles, bench {args.bench}",
          flush=True)

    # Run the programs, four at a time
    start = time.time()
    results = []

    def job(index):
        try:
            return run(plan(args.seed, index), index, args)
        except Exception as error:
            return dict(name=f"{index:05d}", family="?", status="error", reason=repr(error), stretches=[], cycles=0)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(job, range(args.count)):
            results.append(result)
            longest = max([0] + [stretch["cycles"] for stretch in result["stretches"]])
            if result["status"] != "ok" or longest > args.bound or len(results) == 1:
                print(f"{args.label}: {result['name']} {result['status']} longest {longest} {result['reason']}",
                      flush=True)
            if len(results) % 100 == 0 or len(results) == args.count:
                worst = max(stretch["cycles"] for done in results for stretch in done["stretches"] + [dict(cycles=0)])
                failed = sum(done["status"] != "ok" for done in results)
                print(f"{args.label}: {len(results)} of {args.count} run in {time.time() - start:.0f} s, "
                      f"longest {worst}, {failed} not completed", flush=True)

    # Sum up
    completed = [result for result in results if result["status"] == "ok"]
    stretches = [(stretch, result) for result in results for stretch in result["stretches"]]
    histogram = Counter(stretch["cycles"] for stretch, _ in stretches)
    programs = {length: len({result["name"] for stretch, result in stretches if stretch["cycles"] == length})
                for length in histogram}
    longest = max(stretches, key=lambda pair: pair[0]["cycles"], default=None)
    over = [pair for pair in stretches if pair[0]["cycles"] > args.bound]
    target = results[0] if results else None
    target_longest = max([0] + [stretch["cycles"] for stretch in target["stretches"]]) if target else 0

    reasons = []
    if not results:
        reasons.append("no program was run")
    for status in ("error", "timeout", "unparsable"):
        failed = [result for result in results if result["status"] == status]
        if failed:
            reasons.append(f"{len(failed)} runs {status}, first {failed[0]['name']}: {failed[0]['reason']}")
    if over:
        reasons.append(f"bound exceeded: {len(over)} stretches longer than {args.bound} cycles "
                       f"in {len({result['name'] for _, result in over})} programs")
    if target is None or target["status"] != "ok":
        reasons.append("the targeted case did not complete")
    elif target_longest < args.target_least:
        reasons.append(f"the targeted case reached {target_longest} cycles, not {args.target_least}")

    lines = [f"Pixel stall sweep: seed {args.seed}, bound {args.bound} cycles, bench {args.bench}",
             f"Programs run: {len(results)}",
             f"Programs completed: {len(completed)}",
             f"Wall time: {time.time() - start:.0f} s, {sum(result['cycles'] for result in results)} cycles",
             "Programs by family: " + ", ".join(f"{family} {count}" for family, count in
                                                 Counter(result["family"] for result in results).items()),
             "",
             f"Undocumented pix_tready low stretches: {len(stretches)}",
             "  cycles  stretches  programs"]
    lines += [f"  {length:6d}  {histogram[length]:9d}  {programs[length]:8d}" for length in sorted(histogram)]
    lines.append("")
    if longest:
        lines += [f"Longest: {longest[0]['cycles']} cycles in program {describe(longest[1])}",
                  f"  cause: {cause(longest[0])}"]
    else:
        lines.append("Longest: none")
    lines.append(f"Targeted case: longest {target_longest} cycles, at least {args.target_least} needed")
    lines.append("")
    lines += [f"FAIL: {reason}" for reason in reasons]
    lines.append("Result: " + ("FAIL" if reasons else "PASS"))
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
