#!/usr/bin/env python3
"""Runs the layout cases of a manifest on the layout_throughput top and judges each rate."""

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

DIGITS = re.compile(r"^THROUGHPUT ghash_digit_bits (\d+)$")
RESULT = re.compile(r"^THROUGHPUT frames (\d+) frame_bytes (\d+) other_lengths (\d+) window_frames (\d+) "
                    r"window_ns ([0-9.]+) gbps ([0-9.]+) halves ([0-9.]+) ([0-9.]+)$")

# The two halves of a window differ by a frame's jitter at most once the FIFO is full.
STEADY_TOLERANCE = 0.01

TIMEOUT_SECONDS = 300


def read_manifest(path):
    layouts = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 or not words[1].isdigit() or not words[2].isdigit():
            raise ValueError(f"{path} line {number} is not 'name bytes frames'")
        layouts.append((words[0], int(words[1]), int(words[2])))
    if not layouts:
        raise ValueError(f"{path} names no layout")
    return layouts


def run(binary, cases, logs, name):
    log = logs / f"{name}.log"
    command = [str(binary), f"+test={name}", f"+cases={cases}", "+period_ns=1.0"]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return None, f"no result within {TIMEOUT_SECONDS} s"
    except OSError as error:
        return None, f"cannot run {binary}: {error}"
    return status, log.read_text()


def judge(layout, status, text, limit, digits):
    """(gbps, problems) of one run; gbps is None when the run gave no rate."""
    name, frame_bytes, frames = layout
    if status is None:
        return None, [text]
    problems = []
    lines = text.splitlines()
    results = [RESULT.match(line) for line in lines
               if line.startswith("THROUGHPUT") and not DIGITS.match(line)]
    widths = [int(match[1]) for match in map(DIGITS.match, lines) if match]
    if widths != [digits]:
        problems.append(f"GHASH_DIGIT_BITS {widths or 'not reported'}, {digits} expected")
    if status != 0:
        problems.append(f"the simulation exited with {status}")
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if failures or "BENCH PASS" not in lines:
        problems.append("the bench did not pass: " + (failures[0] if failures else "no BENCH PASS"))
    if len(results) != 1 or results[0] is None:
        problems.append("no single THROUGHPUT line")
        return None, problems

    result = results[0]
    seen_frames, seen_bytes, other_lengths = int(result[1]), int(result[2]), int(result[3])
    gbps, first_half, second_half = float(result[6]), float(result[7]), float(result[8])
    if seen_frames != frames or seen_bytes != frame_bytes or other_lengths:
        problems.append(f"{seen_frames} frames of {seen_bytes} bytes ({other_lengths} of other lengths) "
                        f"accepted, {frames} of {frame_bytes} sent")
    if abs(first_half - second_half) > STEADY_TOLERANCE * gbps:
        problems.append(f"no steady state: halves at {first_half:.2f} and {second_half:.2f} Gb/s")
    if gbps < limit:
        problems.append(f"under {limit:.2f} Gb/s")
    return gbps, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("binary", type=Path, help="the verilated layout_throughput top")
    parser.add_argument("cases", type=Path, help="folder of the layout cases and their manifest.txt")
    parser.add_argument("--limit", type=float, default=5.0, help="lowest rate accepted, Gb/s")
    parser.add_argument("--jobs", type=int, default=2, help="simulations at a time")
    parser.add_argument("--digits", type=int, required=True, help="GHASH_DIGIT_BITS of the binary")
    args = parser.parse_args()

    try:
        layouts = read_manifest(args.cases / "manifest.txt")
    except (OSError, ValueError) as error:
        print(f"FAIL layout_throughput: {error}")
        return 1
    if not args.binary.is_file():
        print(f"FAIL layout_throughput: no simulation {args.binary}")
        return 1
    logs = args.cases / "logs"
    logs.mkdir(exist_ok=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda layout: run(args.binary, args.cases, logs, layout[0]), layouts))

    failed = 0
    rates = []
    width = max(len(layout[0]) for layout in layouts)
    for layout, (status, text) in zip(layouts, runs):
        gbps, problems = judge(layout, status, text, args.limit, args.digits)
        shown = "   -  " if gbps is None else f"{gbps:6.2f}"
        verdict = "FAIL" if problems else "PASS"
        print(f"{verdict} {layout[0]:{width}s} {layout[1]:4d} bytes {shown} Gb/s  {'; '.join(problems)}".rstrip())
        failed += bool(problems)
        if gbps is not None:
            rates.append((gbps, layout[0], layout[1]))

    if rates:
        gbps, name, frame_bytes = min(rates)
        print(f"slowest: {name}, {frame_bytes} bytes, {gbps:.2f} Gb/s")
    if failed:
        print(f"layout_throughput: {failed} of {len(layouts)} layouts failed (limit {args.limit:.2f} Gb/s, "
              f"GHASH_DIGIT_BITS {args.digits})")
        return 1
    print(f"layout_throughput: all {len(layouts)} layouts at {args.limit:.2f} Gb/s or more "
          f"(GHASH_DIGIT_BITS {args.digits})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
