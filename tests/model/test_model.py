import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import pam_model as model


def test_cycle_table():
    expected = {
        3: (432, 1536, 1536, 3504, 3800),
        4: (328, 1152, 1152, 2632, 2900),
        5: (288, 960, 928, 2176, 2360),
        6: (216, 768, 768, 1752, 2000),
    }
    for lanes, row in expected.items():
        table = model.schedule_cycles(lanes)
        got = tuple(table[k] for k in ("coarse", "middle", "full", "total", "bound"))
        assert got == row, (lanes, got)


def test_pyramid_impulse():
    image = [[0] * 64 for _ in range(64)]
    image[2][2] = 255
    out = model.pyramid_down(image)
    # centre weight 36: (255 * 36 + 128) >> 8
    assert out[1][1] == 36
    # corner weight 1: (255 + 128) >> 8
    assert out[0][0] == 1
    # taps (1, 6, 1) on each axis reach it: 36 + 4 * 6 + 4 * 1
    assert sum(map(sum, out)) == 64


def test_pyramid_edge_replication():
    image = [[0] * 32 for _ in range(32)]
    image[0][0] = 255
    # replicated taps -2, -1 and 0 carry 1 + 4 + 6 = 11 on each axis
    assert model.pyramid_down(image)[0][0] == (255 * 121 + 128) >> 8 == 121


def test_score_hand_values():
    # one pixel of 1 in image and template: perfect, lifted to 65,536 and limited
    assert model.score(0, 1, 1, 1, 1, 1) == 65535
    # template with two such pixels: cov 62, var_I 63, var_T 124
    # floor(65536 * 62 * 62 / (63 * 124)) = 32247, reached with exact mantissas
    assert model.score(0, 1, 1, 1, 2, 2) == 32247
    # negative covariance and flat windows
    assert model.score(0, 1, 1, 0, 2, 2) == 0
    assert model.score(1, 256 * 7, 256 * 49, 256 * 7 * 3, 256 * 3, 256 * 9) == 0


def test_perfect_match_saturates():
    rng = random.Random(3)
    template = [[rng.randrange(256) for _ in range(32)] for _ in range(32)]
    s_t, s_tt = model.template_sums(template)
    assert model.score(2, s_t, s_tt, s_tt, s_t, s_tt) == 65535

    anchor = [[rng.randrange(256) for _ in range(64)] for _ in range(64)]
    detail = model.match_tile_detail(anchor, model.templates_from_anchor(anchor))
    assert detail["winner"] == (16, 16)
    assert detail["record"] == 0xFFFF_000_000_00_0000


def test_flat_tile():
    rng = random.Random(4)
    anchor = [[rng.randrange(256) for _ in range(64)] for _ in range(64)]
    templates = model.templates_from_anchor(anchor)
    flat = [[128] * 64 for _ in range(64)]
    detail = model.match_tile_detail(flat, templates, seq=5)
    # every score is 0, so each list keeps its first entries in search order
    # and the winner is (0, 0) with both neighbours missing on the low side
    assert detail["winner"] == (0, 0)
    assert detail["s0"] == 0
    fields = model.unpack_record(detail["record"])
    assert fields["zero"] == 1 and fields["edge_x"] == 1 and fields["edge_y"] == 1
    assert detail["record"] == 0x0000_F00_F00_05_E000


def test_refit_sub_pixel():
    # parabola 60000 - 1000 (y - 17.4)^2 at y = 16, 17, 18: f = trunc(6.4)
    assert model.refit_axis(58040, 59840, 59640) == (6, 0)
    assert model.refit_axis(59640, 59840, 58040) == (-6, 0)
    assert model.refit_axis(100, 100, 100) == (0, 0)
    assert model.refit_axis(59840, 59840, 0) == (-8, 0)


def one_sided(g, s0, s1, s2):
    side = (None, s0, 0) if g == 1 else (0, s0, None)
    return model.refit_axis(*side, far=(s1, s2))


def test_refit_one_sided_scored_side():
    for g in (1, -1):
        # D = -2,000 and 3 s0 - 4 s1 + s2 = -1,600: trunc(6.4)
        assert one_sided(g, 59840, 59640, 57440) == (6 * g, 1)
        # D = -9,998 and -9,996: trunc(7.998)
        assert one_sided(g, 40000, 39999, 30000) == (7 * g, 1)
        # a tie s1 = s0 puts the peak half way, exactly on the limit
        assert one_sided(g, 40000, 40000, 30000) == (8 * g, 1)
        # D = -5,000 and -25,000: trunc(40), limited
        assert one_sided(g, 40000, 50000, 55000) == (8 * g, 1)


def test_refit_one_sided_unscored_side():
    for g in (1, -1):
        # D = -20,000 and 3 s0 - 4 s1 + s2 = 10,000 put the peak on the unscored side
        assert one_sided(g, 60000, 45000, 10000) == (0, 1)
        # D = -1 and 19 would give trunc(-152)
        assert one_sided(g, 100, 90, 79) == (0, 1)
        assert one_sided(g, 40000, 30000, 19999) == (0, 1)
        # 3 s0 - 4 s1 + s2 = 0 puts the peak on the winner
        assert one_sided(g, 40000, 35000, 20000) == (0, 1)


def test_refit_one_sided_no_peak():
    for g in (1, -1):
        # D = 20,000 > 0, scores falling off convexly
        assert one_sided(g, 40000, 20000, 20000) == (0, 1)
        # D = 0 with s1 < s0
        assert one_sided(g, 40000, 30000, 20000) == (0, 1)
        # three equal scores, as on a flat tile
        assert one_sided(g, 500, 500, 500) == (0, 1)
        # s1 >= s0, which a winner meets only in a tie
        assert one_sided(g, 500, 500, 501) == (0, 1)
        assert one_sided(g, 500, 600, 700) == (0, 1)


def test_refit_one_sided_failing_cases():
    # true y 17.2 with r^2 falling as a Gaussian of 1 px: D = -17,967 and 3 s0 - 4 s1 + s2 = 15,333
    # would give trunc(-6.8), a y field of 10
    assert model.refit_axis(None, 64237, 0, far=(47587, 12970)) == (0, 1)
    # a peak on the winner with a narrower fall-off, D = 8,409
    assert model.refit_axis(None, 65535, 0, far=(30003, 2880)) == (0, 1)

    # the same in the full windows of the middle level's best two, (8, 9) and (9, 9)
    windows = [model.window_offsets(*model.window_centre(x, y, 2)) for x, y in ((8, 9), (9, 9))]
    scores = {}
    for window in windows:
        for x, y in window:
            scores[(x, y)] = round(65535 * math.exp(-((x - 17.0) ** 2 + (y - 17.2) ** 2) / 2))
    fx, fy, ex, ey = model.refit((17, 17), windows, scores)
    assert (fx, fy, ex, ey) == (0, 0, 0, 1)
    fields = model.unpack_record(model.pack_record(scores[(17, 17)], 16 + fx, 16 + fy, 0, ex, ey))
    assert (fields["x"], fields["y"]) == (16, 16)


def test_refit_one_sided_steps():
    # with s0 > s1 held, the fit never moves away from the scored side as s2 rises, and reaches 0 at D = 0
    for g in (1, -1):
        for s0, s1 in ((40000, 30000), (65535, 65534), (900, 0), (20000, 19999), (300, 100)):
            last = 8
            for s2 in range(0, 65536, 7):
                f, edge = one_sided(g, s0, s1, s2)
                assert edge == 1
                assert 0 <= g * f <= last, (g, s0, s1, s2, f, last)
                if s0 - 2 * s1 + s2 >= 0:
                    assert f == 0
                last = g * f


def test_refit_one_sided():
    # true position (17.0, 17.4); both windows cover x 16 to 19 and y 17 to 19
    windows = [model.window_offsets(17, 18), model.window_offsets(18, 18)]
    scores = {}
    for window in windows:
        for x, y in window:
            scores[(x, y)] = round(60000 - 1000 * (x - 17) ** 2 - 1000 * (y - 17.4) ** 2)
    assert scores[(17, 17)] == 59840 and scores[(17, 18)] == 59640 and scores[(17, 19)] == 57440
    fx, fy, ex, ey = model.refit((17, 17), windows, scores)
    # y: D = 59840 - 2 * 59640 + 57440 = -2000, 3 s0 - 4 s1 + s2 = -1600, f = trunc(6.4)
    assert (fx, fy, ex, ey) == (0, 6, 0, 1)
    assert model.pack_record(59840, 16 + fx, 16 + fy, 0, ex, ey) == 0xE9C0_010_016_00_4000


def test_sorter_tie():
    sorter = model.Sorter()
    sorter.insert(100, (0, 0))
    sorter.insert(200, (1, 0))
    sorter.insert(100, (2, 0))
    assert sorter.offsets() == [(1, 0), (0, 0), (2, 0)]
    for k in range(3, 12):
        sorter.insert(100, (k, 0))
    assert sorter.offsets() == [(1, 0), (0, 0), (2, 0), (3, 0), (4, 0), (5, 0), (6, 0), (7, 0)]


def test_sorter_duplicate():
    sorter = model.Sorter()
    for k in range(8):
        sorter.insert(1000 - k, (k, 0))
    # a repeated offset is dropped, so the last entry is kept
    assert not sorter.insert(998, (2, 0))
    assert sorter.offsets() == [(k, 0) for k in range(8)]
    assert sorter.insert(999, (9, 9))
    assert sorter.offsets()[:3] == [(0, 0), (1, 0), (9, 9)] and len(sorter.offsets()) == 8


def test_window_clamp():
    assert model.window_centre(0, 8, 1) == (1, 15)
    assert model.window_centre(16, 0, 2) == (31, 1)
    assert model.window_centre(16, 16, 2) == (31, 31)


def test_template_words_round_trip():
    rng = random.Random(5)
    templates = tuple([[rng.randrange(256) for _ in range(n)] for _ in range(n)] for n in (8, 16, 32))
    words = model.template_words(templates)
    assert len(words) == 336
    assert words[0] == templates[0][0][0] | templates[0][0][1] << 8 | templates[0][0][2] << 16 | templates[0][0][3] << 24
    assert model.templates_from_words(words) == templates


if __name__ == "__main__":
    tests = [v for k, v in sorted(globals().items()) if k.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
