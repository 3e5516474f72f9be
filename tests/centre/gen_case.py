#!/usr/bin/env python3
"""Test data for the second coarse centre on the right edge of the coarse search.

The coarse search spans x 0 to 8, and the middle window of a coarse candidate at x = 8 is centred at
x = 15, clamped from 16 (specification, section Search). This script finds a noise tile whose second
coarse candidate lies at x = 8 and whose record differs once that window takes centre 16, then
writes a copy of the testbench's data files into OUT/tests/cases with the tile and its model records
in place of case CASE. The testbench's own data files are not changed.

usage: python3 tests/centre/gen_case.py OUT [CASE]   (from the project root)
"""
import os
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import gen_cases
import pam_model as model

FIRST_SEED = 5000
LAST_SEED = 9000
TILE_BEATS = 1024
DATA_FILES = ("tiles.hex", "templates.hex", "records.hex", "accuracy_tiles.hex", "accuracy_templates.hex",
              "accuracy_truth.hex")


def match_tile_wide(tile, templates):
    """The record when the second coarse entry's middle window takes its x centre without the clamp at
    15 (only the clamp at 31), as a load enable stuck open in the centre registers would give. A middle
    offset at x = 17 reads past the 32-pixel row; the window's word address wraps to the row's first
    word, so the row is extended by its first pixel."""
    levels = model.pyramid(tile)
    middle_image = [row + row[:1] for row in levels[1]]
    coarse_sorter = model.Sorter()
    model._search_level(0, levels[0], templates[0], model.coarse_offsets(), [], coarse_sorter)
    middle_windows = []
    for k, (_, (x, y)) in enumerate(list(coarse_sorter.items)[:model.MIDDLE_WINDOWS]):
        cx, cy = model.window_centre(x, y, 1)
        if k == 1:
            cx = min(max(2 * x, 1), 31)
        middle_windows.append(model.window_offsets(cx, cy))
    middle_sorter = model.Sorter()
    model._search_level(1, middle_image, templates[1], [o for w in middle_windows for o in w], [],
                        middle_sorter)
    full_windows = []
    for _, (x, y) in list(middle_sorter.items)[:model.FULL_WINDOWS]:
        full_windows.append(model.window_offsets(*model.window_centre(x, y, 2)))
    full_sorter = model.Sorter()
    full_scores = []
    model._search_level(2, levels[2], templates[2], [o for w in full_windows for o in w], full_scores,
                        full_sorter)
    s0, winner = full_sorter.items[0]
    fx, fy, ex, ey = model.refit(winner, full_windows, dict(full_scores))
    x_offset = 16 * (winner[0] - model.LEVEL_CENTRE[2]) + fx
    y_offset = 16 * (winner[1] - model.LEVEL_CENTRE[2]) + fy
    return model.pack_record(s0, x_offset, y_offset, 0, ex, ey)


def edge_centre_decides(tile, templates, detail):
    """The second coarse entry sits at x = 8, and the record differs once its window loses the clamp."""
    coarse = detail["lists"][0]
    if len(coarse) < 2 or coarse[1][1][0] != 8:
        return False
    return match_tile_wide(tile, templates) != detail["record"]


def data_lines(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = [line for line in lines if line.startswith("//")]
    values = [line for line in lines if line and not line.startswith("//")]
    return header, values


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    out = os.path.join(sys.argv[1], "tests", "cases")
    case = int(sys.argv[2]) if len(sys.argv) == 3 else 34

    tex_a = gen_cases.texture(11)
    tex_b = gen_cases.texture(12)
    template_sets = [model.templates_from_anchor(gen_cases.anchor_of(tex)) for tex in (tex_a, tex_b)]

    for seed in range(FIRST_SEED, LAST_SEED):
        tile = gen_cases.noise_tile(seed)
        detail = model.match_tile_detail(tile, template_sets[0])
        if edge_centre_decides(tile, template_sets[0], detail):
            break
    else:
        sys.exit(f"FAIL centre case: no noise seed from {FIRST_SEED} to {LAST_SEED - 1} puts the decision there")

    os.makedirs(out, exist_ok=True)
    for name in DATA_FILES:
        shutil.copy(os.path.join(ROOT, "tests", "cases", name), os.path.join(out, name))

    header, beats = data_lines(os.path.join(out, "tiles.hex"))
    if len(beats) <= (case + 1) * TILE_BEATS - 1:
        sys.exit(f"FAIL centre case: tiles.hex has no case {case}")
    beats[case * TILE_BEATS:(case + 1) * TILE_BEATS] = [f"{v:08x}" for v in model.pixel_beats(tile)]
    header, records = data_lines(os.path.join(out, "records.hex"))
    for set_index, templates in enumerate(template_sets):
        records[2 * case + set_index] = f"{model.match_tile(tile, templates):016x}"
    note = f"// copy for tests/centre: case {case} is noise seed {seed} from tests/centre/gen_case.py"
    for name, values in (("tiles.hex", beats), ("records.hex", records)):
        with open(os.path.join(out, name), "w") as handle:
            handle.write("\n".join([note] + values) + "\n")

    coarse = detail["lists"][0][:2]
    middle = detail["lists"][1][:2]
    print(f"case {case}: noise seed {seed}, coarse best two {[o for _, o in coarse]}, "
          f"middle best two {[o for _, o in middle]}, winner {detail['winner']}, "
          f"record {detail['record']:016x}")


if __name__ == "__main__":
    main()
