#!/usr/bin/env python3
"""Write sorter_vectors.hex, the operations and expected lists of the sorter testbench.

Each line is one cycle as 75 hex digits: the operation (1: 0 idle, 1 insert,
2 clear, 3 clear with an insert in the same cycle), the insert's score (4), x (2)
and y (2), then the list expected in the next cycle: valid bits (2, entry 0 in
bit 0) and entries 7 down to 0, each score (4), x (2) and y (2). The last line
starts with f and ends the list. The lists come from the reference model's sorter.
"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pam_model import SORTER_ENTRIES, Sorter  # noqa: E402

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sorter_vectors.hex")


def line(operation, value, offset, sorter):
    valid = (1 << len(sorter.items)) - 1
    entries = ""
    for index in reversed(range(SORTER_ENTRIES)):
        if index < len(sorter.items):
            entry_value, (x, y) = sorter.items[index]
            entries += f"{entry_value:04x}{x:02x}{y:02x}"
        else:
            entries += "0" * 8
    x, y = offset
    return f"{operation:01x}{value:04x}{x:02x}{y:02x}{valid:02x}{entries}"


def main():
    rng = random.Random(8)
    sorter = Sorter()
    lines = []

    def insert(value, offset):
        sorter.insert(value, offset)
        lines.append(line(1, value, offset, sorter))

    def clear(value=None, offset=(0, 0)):
        nonlocal sorter
        sorter = Sorter()
        if value is None:
            lines.append(line(2, 0, offset, sorter))
        else:
            sorter.insert(value, offset)
            lines.append(line(3, value, offset, sorter))

    def idle():
        lines.append(line(0, 0, (0, 0), sorter))

    # a coarse level, then overlapping windows with repeated offsets
    for _ in range(4):
        clear()
        for y in range(9):
            for x in range(9):
                insert(rng.choice((rng.randrange(1 << 16), rng.randrange(4) * 1000, 65535, 0)), (x, y))
        clear()
        for _ in range(8):
            cx, cy = rng.randrange(1, 16), rng.randrange(1, 16)
            for y in range(cy - 1, cy + 2):
                for x in range(cx - 1, cx + 2):
                    insert((x * 7919 + y * 104729) % 65536 if rng.random() < 0.8 else 40000, (x, y))

    # random traffic with many ties and duplicates
    for _ in range(4000):
        kind = rng.random()
        value = rng.choice((rng.randrange(1 << 16), rng.randrange(8) * 8192, 0, 65535))
        offset = (rng.randrange(6), rng.randrange(6)) if rng.random() < 0.7 else (rng.randrange(64), rng.randrange(64))
        if kind < 0.80:
            insert(value, offset)
        elif kind < 0.90:
            idle()
        elif kind < 0.95:
            clear()
        else:
            clear(value, offset)

    lines.append("f" * 75)
    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(lines) - 1} cycles")


if __name__ == "__main__":
    main()
