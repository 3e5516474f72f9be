#!/usr/bin/env python3
"""Write normalizer_vectors.hex, the stimulus and expected scores of the normalizer testbench.

Each line is one offset as 36 hex digits: level (1), S_I (5), S_II (7), S_IT (7),
S_T (5), S_TT (7) and the expected score (4). Lines that share a template are
consecutive, and the first of them has 4 added to its level, which tells the
testbench to load the template. The last line starts with f and ends the list.
Expected scores come from the reference model.
"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pam_model import score  # noqa: E402

SHIFT = (6, 8, 10)
LIMIT_I = (1 << 18) - 1
LIMIT_II = (1 << 26) - 1
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "normalizer_vectors.hex")


def pixel_sums(image, template):
    s_i = sum(image)
    s_ii = sum(p * p for p in image)
    s_it = sum(p * t for p, t in zip(image, template))
    return s_i, s_ii, s_it


def template_sums(template):
    return sum(template), sum(t * t for t in template)


def clip(value):
    return min(max(int(value), 0), 255)


def image_cases(rng, level, template):
    size = 1 << SHIFT[level]
    images = []

    # random and correlated windows
    for _ in range(12):
        images.append([rng.randrange(256) for _ in range(size)])
    for _ in range(24):
        gain = rng.uniform(-1.5, 1.5)
        base = rng.uniform(-60, 200)
        noise = rng.choice((0, 1, 4, 16, 64))
        images.append([clip(gain * t + base + rng.gauss(0, noise)) for t in template])

    # exact and near matches
    images.append(list(template))
    images.append([t // 2 for t in template])
    images.append([255 - t for t in template])
    images.append([clip(t + 1) for t in template])

    # flat, saturated and extreme windows
    images.append([rng.randrange(256)] * size)
    images.append([255] * size)
    images.append([0] * size)
    images.append([255 * (k & 1) for k in range(size)])
    images.append([255 * ((k >> 3) & 1) for k in range(size)])

    # values below 2^15: one pixel off a flat window
    for value in (0, 1, 200):
        for step in (1, -1, 3):
            image = [value] * size
            place = rng.randrange(size)
            image[place] = clip(value + step)
            images.append(image)
    return images


def template_cases(rng, level):
    size = 1 << SHIFT[level]
    templates = [
        [rng.randrange(256) for _ in range(size)],
        [clip(128 + 100 * ((k % 7) - 3) / 3 + rng.gauss(0, 8)) for k in range(size)],
        [255 * (k & 1) for k in range(size)],
        [rng.choice((0, 255)) for _ in range(size)],
        [rng.randrange(120, 124) for _ in range(size)],
        [0] * (size - 1) + [1],
        [255] * (size - 1) + [254],
        [77] * size,
    ]
    return templates


def sum_cases(rng, level, count):
    """Random sums within the port widths, with non-negative variances and a
    covariance aimed at r squared from 1 down to below 2^-17."""
    n = SHIFT[level]
    cases = []
    while len(cases) < count:
        s_t = rng.randrange(LIMIT_I + 1) >> rng.randrange(18)
        s_i = rng.randrange(LIMIT_I + 1) >> rng.randrange(18)
        low_tt = -(-s_t * s_t >> n)
        low_ii = -(-s_i * s_i >> n)
        if low_tt > LIMIT_II or low_ii > LIMIT_II:
            continue
        s_tt = min(LIMIT_II, low_tt + (rng.randrange(1 << 26) >> rng.randrange(27)))
        s_ii = min(LIMIT_II, low_ii + (rng.randrange(1 << 26) >> rng.randrange(27)))
        var_i = (s_ii << n) - s_i * s_i
        var_t = (s_tt << n) - s_t * s_t
        ratio = 2.0 ** -rng.uniform(0, 19)
        target = int((ratio * var_i * var_t) ** 0.5) * rng.choice((1, 1, 1, -1))
        s_it = (target + s_i * s_t) >> n
        s_it = min(max(s_it + rng.choice((0, 0, 1, -1)), 0), LIMIT_II)
        cases.append((s_t, s_tt, s_i, s_ii, s_it))
    return cases


def main():
    rng = random.Random(20)
    groups = []

    for level in range(3):
        for template in template_cases(rng, level):
            s_t, s_tt = template_sums(template)
            offsets = [pixel_sums(image, template) for image in image_cases(rng, level, template)]
            groups.append((level, s_t, s_tt, offsets))

    # maximum sums at every level
    for level in range(3):
        size = 1 << SHIFT[level]
        s_t, s_tt = 255 * size, 255 * 255 * size
        groups.append((level, s_t, s_tt, [(255 * size, 255 * 255 * size, 255 * 255 * size)]))

    # random sums, several offsets to a template
    for level in range(3):
        for s_t, s_tt, s_i, s_ii, s_it in sum_cases(rng, level, 900):
            if not groups[-1][3] or groups[-1][0] != level or rng.random() < 0.15:
                groups.append((level, s_t, s_tt, []))
            level_now, s_t_now, s_tt_now, offsets = groups[-1]
            offsets.append((s_i, s_ii, s_it))

    rng.shuffle(groups)
    lines = []
    counts = {"zero": 0, "saturated": 0, "between": 0}
    for level, s_t, s_tt, offsets in groups:
        for index, (s_i, s_ii, s_it) in enumerate(offsets):
            expected = score(level, s_i, s_ii, s_it, s_t, s_tt)
            if expected == 0:
                counts["zero"] += 1
            elif expected == 0xFFFF:
                counts["saturated"] += 1
            else:
                counts["between"] += 1
            lines.append(f"{level + (4 if index == 0 else 0):01x}{s_i:05x}{s_ii:07x}{s_it:07x}{s_t:05x}{s_tt:07x}{expected:04x}")
    lines.append("f" * 36)

    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(lines) - 1} offsets in {len(groups)} templates: "
          + ", ".join(f"{key} {value}" for key, value in counts.items()))


if __name__ == "__main__":
    main()
