import math

# images are lists of rows, so pixel (x, y) is image[y][x]
# levels are 0 (coarse), 1 (middle) and 2 (full resolution)

WEIGHTS = (1, 4, 6, 4, 1)

LEVEL_TEMPLATE = (8, 16, 32)
LEVEL_IMAGE = (16, 32, 64)
LEVEL_SHIFT = (6, 8, 10)
LEVEL_CENTRE = (4, 8, 16)

MIDDLE_WINDOWS = 8
FULL_WINDOWS = 2
SORTER_ENTRIES = 8
SCORE_MAX = 65535
REFIT_LIMIT = 8

TEMPLATE_WORDS = (16, 64, 256)
TEMPLATE_BASE = (0x800, 0x840, 0x940)


# pyramid

def pyramid_down(image):
    size = len(image)
    half = size // 2

    def clamp(k):
        return min(max(k, 0), size - 1)

    out = []
    for y in range(half):
        row = []
        for x in range(half):
            total = 0
            for v in range(5):
                line = image[clamp(2 * y + v - 2)]
                for u in range(5):
                    total += WEIGHTS[u] * WEIGHTS[v] * line[clamp(2 * x + u - 2)]
            row.append((total + 128) >> 8)
        out.append(row)
    return out


def pyramid(tile):
    middle = pyramid_down(tile)
    coarse = pyramid_down(middle)
    return [coarse, middle, tile]


# normalizer

def _normalize(value):
    exponent = value.bit_length() - 16
    if exponent >= 0:
        return value >> exponent, exponent
    return value << -exponent, exponent


def score(level, s_i, s_ii, s_it, s_t, s_tt):
    shift = LEVEL_SHIFT[level]
    cov = (s_it << shift) - s_i * s_t
    var_i = (s_ii << shift) - s_i * s_i
    var_t = (s_tt << shift) - s_t * s_t
    if cov <= 0 or var_i == 0 or var_t == 0:
        return 0

    a, e_a = _normalize(cov)
    b, e_b = _normalize(var_i)
    t, e_t = _normalize(var_t)

    p, e_pp = _normalize(a * a)
    d, e_dd = _normalize(b * t)
    e_p = 2 * e_a + e_pp
    e_d = e_b + e_t + e_dd

    sh = e_p - e_d
    q = (p << 17) // d
    if sh >= 2:
        result = SCORE_MAX
    elif 1 - sh >= 18:
        result = 0
    else:
        result = q >> (1 - sh)
    return min(result, SCORE_MAX)


# correlation sums

def template_sums(template):
    s_t = sum(sum(row) for row in template)
    s_tt = sum(p * p for row in template for p in row)
    return s_t, s_tt


def offset_sums(image, template, dx, dy):
    s_i = s_ii = s_it = 0
    for v, trow in enumerate(template):
        irow = image[dy + v]
        for u, tp in enumerate(trow):
            ip = irow[dx + u]
            s_i += ip
            s_ii += ip * ip
            s_it += ip * tp
    return s_i, s_ii, s_it


def offset_score(level, image, template, dx, dy, tsums=None):
    s_t, s_tt = tsums if tsums is not None else template_sums(template)
    s_i, s_ii, s_it = offset_sums(image, template, dx, dy)
    return score(level, s_i, s_ii, s_it, s_t, s_tt)


# search order

def coarse_offsets():
    span = LEVEL_IMAGE[0] - LEVEL_TEMPLATE[0] + 1
    return [(dx, dy) for dy in range(span) for dx in range(span)]


def window_centre(x, y, level):
    top = LEVEL_IMAGE[level] - LEVEL_TEMPLATE[level] - 1
    return min(max(2 * x, 1), top), min(max(2 * y, 1), top)


def window_offsets(cx, cy):
    return [(cx + i, cy + j) for j in (-1, 0, 1) for i in (-1, 0, 1)]


def coarse_blocks():
    offsets = coarse_offsets()
    return [offsets[18 * k:18 * k + 18] for k in range(4)] + [offsets[72:]]


def window_blocks(windows, lanes):
    if lanes == 5:
        pairs = []
        for k in range(0, len(windows), 2):
            pairs.append([o for w in windows[k:k + 2] for o in w])
        return pairs
    return [list(w) for w in windows]


# sorter

class Sorter:
    def __init__(self, entries=SORTER_ENTRIES):
        self.entries = entries
        self.items = []

    def insert(self, value, offset):
        if any(o == offset for _, o in self.items):
            return False
        place = 0
        while place < len(self.items) and self.items[place][0] >= value:
            place += 1
        if place >= self.entries:
            return False
        self.items.insert(place, (value, offset))
        del self.items[self.entries:]
        return True

    def offsets(self):
        return [o for _, o in self.items]


# refit

def _trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator >= 0) else -quotient


def _limit(value):
    return min(max(value, -REFIT_LIMIT), REFIT_LIMIT)


def refit_axis(s_minus, s0, s_plus, far=None):
    """Return (fraction, edge) for one axis.

    s_minus or s_plus is None when neither window scored it. far holds
    (s1, s2), the winner's own window's next two scores on the other side.
    """
    if s_minus is not None and s_plus is not None:
        d = s_minus - 2 * s0 + s_plus
        f = 0 if d == 0 else _trunc_div(8 * (s_minus - s_plus), d)
        return _limit(f), 0
    g = 1 if s_minus is None else -1
    s1, s2 = far
    d = s0 - 2 * s1 + s2
    # away from the range's ends the peak lies within half a pixel of the winner on the scored side,
    # and at an end the record must stay in the range. A fit without a peak, or with its peak on the
    # unscored side, therefore gives 0
    if d >= 0:
        return 0, 1
    f = _trunc_div(8 * (3 * s0 - 4 * s1 + s2), d)
    return g * min(max(f, 0), REFIT_LIMIT), 1


def refit(winner, full_windows, full_scores):
    """winner is (wx, wy); full_windows a list of offset lists in search
    order; full_scores maps every offset that a window scored to its score."""
    wx, wy = winner
    s0 = full_scores[winner]
    own = next(w for w in full_windows if winner in w)
    result = []
    for axis in (0, 1):
        def step(k):
            return (wx + k, wy) if axis == 0 else (wx, wy + k)
        s_minus = full_scores.get(step(-1))
        s_plus = full_scores.get(step(1))
        far = None
        if s_minus is None or s_plus is None:
            g = 1 if s_minus is None else -1
            assert step(g) in own and step(2 * g) in own
            far = (full_scores[step(g)], full_scores[step(2 * g)])
        result.append(refit_axis(s_minus, s0, s_plus, far))
    (fx, ex), (fy, ey) = result
    return fx, fy, ex, ey


# record

def pack_record(s0, x_offset, y_offset, seq, edge_x, edge_y):
    return ((s0 & 0xFFFF) << 48
            | (x_offset & 0xFFF) << 36
            | (y_offset & 0xFFF) << 24
            | (seq & 0xFF) << 16
            | (edge_x & 1) << 15
            | (edge_y & 1) << 14
            | (1 if s0 == 0 else 0) << 13)


def unpack_record(record):
    def signed12(value):
        return value - 4096 if value & 0x800 else value
    return {
        "score": record >> 48 & 0xFFFF,
        "x": signed12(record >> 36 & 0xFFF),
        "y": signed12(record >> 24 & 0xFFF),
        "seq": record >> 16 & 0xFF,
        "edge_x": record >> 15 & 1,
        "edge_y": record >> 14 & 1,
        "zero": record >> 13 & 1,
        "low": record & 0x1FFF,
    }


# tile search

def _search_level(level, image, template, offsets, scores_out, sorter):
    tsums = template_sums(template)
    for offset in offsets:
        value = offset_score(level, image, template, offset[0], offset[1], tsums)
        scores_out.append((offset, value))
        sorter.insert(value, offset)


def match_tile_detail(tile, templates, seq=0):
    """Return every intermediate result of one tile.

    templates is (coarse 8x8, middle 16x16, full 32x32), each a list of rows.
    """
    levels = pyramid(tile)

    coarse_sorter = Sorter()
    coarse_scores = []
    _search_level(0, levels[0], templates[0], coarse_offsets(), coarse_scores, coarse_sorter)
    coarse_list = list(coarse_sorter.items)

    middle_windows = []
    for _, (x, y) in coarse_list[:MIDDLE_WINDOWS]:
        middle_windows.append(window_offsets(*window_centre(x, y, 1)))
    middle_sorter = Sorter()
    middle_scores = []
    _search_level(1, levels[1], templates[1], [o for w in middle_windows for o in w],
                  middle_scores, middle_sorter)
    middle_list = list(middle_sorter.items)

    full_windows = []
    for _, (x, y) in middle_list[:FULL_WINDOWS]:
        full_windows.append(window_offsets(*window_centre(x, y, 2)))
    full_sorter = Sorter()
    full_scores = []
    _search_level(2, levels[2], templates[2], [o for w in full_windows for o in w],
                  full_scores, full_sorter)
    full_list = list(full_sorter.items)

    s0, winner = full_list[0]
    fx, fy, ex, ey = refit(winner, full_windows, dict(full_scores))
    x_offset = 16 * (winner[0] - LEVEL_CENTRE[2]) + fx
    y_offset = 16 * (winner[1] - LEVEL_CENTRE[2]) + fy
    record = pack_record(s0, x_offset, y_offset, seq, ex, ey)

    return {
        "pyramid": levels,
        "scores": [coarse_scores, middle_scores, full_scores],
        "lists": [coarse_list, middle_list, full_list],
        "windows": [None, middle_windows, full_windows],
        "winner": winner,
        "s0": s0,
        "fraction": (fx, fy),
        "edge": (ex, ey),
        "offset": (x_offset, y_offset),
        "record": record,
    }


def match_tile(tile, templates, seq=0):
    return match_tile_detail(tile, templates, seq)["record"]


# templates and streams

def cut(image, x, y, size):
    return [row[x:x + size] for row in image[y:y + size]]


def templates_from_anchor(anchor):
    levels = pyramid(anchor)
    return tuple(cut(levels[k], LEVEL_CENTRE[k], LEVEL_CENTRE[k], LEVEL_TEMPLATE[k])
                 for k in range(3))


def _pack_words(image):
    words = []
    for row in image:
        for k in range(0, len(row), 4):
            words.append(row[k] | row[k + 1] << 8 | row[k + 2] << 16 | row[k + 3] << 24)
    return words


def template_words(templates):
    """The 336 template window words in address order."""
    words = []
    for template in templates:
        words.extend(_pack_words(template))
    return words


def templates_from_words(words):
    templates = []
    start = 0
    for level in range(3):
        size = LEVEL_TEMPLATE[level]
        count = TEMPLATE_WORDS[level]
        pixels = []
        for word in words[start:start + count]:
            pixels.extend((word >> (8 * k)) & 0xFF for k in range(4))
        templates.append([pixels[r * size:(r + 1) * size] for r in range(size)])
        start += count
    return tuple(templates)


def pixel_beats(tile):
    return _pack_words(tile)


# schedule

def schedule_cycles(lanes):
    """Work list cycles per level and the bound between records."""
    def block_cycles(level, offsets):
        width = LEVEL_TEMPLATE[level]
        groups = width // 4
        return width * math.ceil(offsets * groups / lanes)

    coarse = sum(block_cycles(0, len(b)) for b in coarse_blocks())
    windows = [[None] * 9] * MIDDLE_WINDOWS
    middle = sum(block_cycles(1, len(b)) for b in window_blocks(windows, lanes))
    windows = [[None] * 9] * FULL_WINDOWS
    full = sum(block_cycles(2, len(b)) for b in window_blocks(windows, lanes))
    return {
        "coarse": coarse,
        "middle": middle,
        "full": full,
        "total": coarse + middle + full,
        "bound": 200 + 10800 // lanes,
    }
