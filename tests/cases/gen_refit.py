#!/usr/bin/env python3
"""Write refit_vectors.hex, the candidate words and expected records of the refit testbench.

Each line is one tile as 170 hex digits: the 18 full-resolution candidate words
of memory addresses 170 down to 153 (8 each: score in bits 15:0, x in 21:16,
y in 27:22), the winner's score (4), x (2) and y (2), the tile sequence
number (2) and the expected record (16). The last line starts with f and ends
the list. Windows, winner and record come from the reference model.
"""

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pam_model import (FULL_WINDOWS, LEVEL_CENTRE, Sorter, pack_record, refit,  # noqa: E402
                       window_centre, window_offsets)

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "refit_vectors.hex")


def surface(rng, kind):
    """Return a function from offset to score."""
    if kind == "peak":
        px, py = rng.uniform(0, 32), rng.uniform(0, 32)
        height = rng.randrange(20000, 65536)
        width = rng.uniform(0.3, 12)
        noise = rng.choice((0, 0, 50, 2000))
        cache = {}

        def value(offset):
            if offset not in cache:
                x, y = offset
                level = height * math.exp(-((x - px) ** 2 + (y - py) ** 2) / width)
                cache[offset] = min(max(int(level + rng.gauss(0, noise)), 0), 65535)
            return cache[offset]
        return value, (px, py)
    if kind == "random":
        cache = {}

        def value(offset):
            if offset not in cache:
                cache[offset] = rng.choice((rng.randrange(65536), 65535, 0, rng.randrange(4) * 16384))
            return cache[offset]
        return value, None
    level = {"flat": rng.randrange(65536), "zero": 0, "full": 65535}[kind]
    return (lambda offset: level), None


def middle_pair(rng, near):
    first = (rng.randrange(17), rng.randrange(17))
    if near is None:
        second = (rng.randrange(17), rng.randrange(17))
    else:
        second = (min(max(int(near[0]) // 2 + rng.randrange(-1, 2), 0), 16),
                  min(max(int(near[1]) // 2 + rng.randrange(-1, 2), 0), 16))
        first = (min(max(round(near[0] / 2), 0), 16), min(max(round(near[1] / 2), 0), 16))
    while second == first:
        second = (rng.randrange(17), rng.randrange(17))
    return [first, second]


def tile_case(rng, kind, pick_any):
    value, peak = surface(rng, kind)
    windows = [window_offsets(*window_centre(x, y, 2)) for x, y in middle_pair(rng, peak)]
    order = [offset for window in windows[:FULL_WINDOWS] for offset in window]
    scores = {offset: value(offset) for offset in order}

    sorter = Sorter()
    for offset in order:
        sorter.insert(scores[offset], offset)
    s0, winner = sorter.items[0]
    if pick_any:
        winner = rng.choice(order)
        s0 = scores[winner]

    fx, fy, ex, ey = refit(winner, windows, scores)
    seq = rng.randrange(256)
    record = pack_record(s0, 16 * (winner[0] - LEVEL_CENTRE[2]) + fx,
                         16 * (winner[1] - LEVEL_CENTRE[2]) + fy, seq, ex, ey)
    words = "".join(f"{scores[o] | o[0] << 16 | o[1] << 22:08x}" for o in reversed(order))
    return f"{words}{s0:04x}{winner[0]:02x}{winner[1]:02x}{seq:02x}{record:016x}", ex, ey


def main():
    rng = random.Random(17)
    lines = []
    edges = 0
    kinds = ["peak"] * 12 + ["random"] * 4 + ["flat", "zero", "full"]
    for index in range(1500):
        line, ex, ey = tile_case(rng, rng.choice(kinds), pick_any=index % 5 == 4)
        edges += ex + ey
        lines.append(line)
    lines.append("f" * 170)
    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(lines) - 1} tiles, {edges} edge flags")


if __name__ == "__main__":
    main()
