"""Checks of the reference model and of the generated testbench cases."""

import functools
import os
import sys
import tempfile
import time

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import jyc_model as jm  # noqa: E402
import make_cases as mc  # noqa: E402


@functools.lru_cache(maxsize=None)
def built(name):
    return mc.build(name)


def valid_fields(result):
    return [field for field in result.processed if field.reference_valid and field.dx is not None]


# Scalar forms written straight from the processing rules

def scalar_sample(picture, y, x):
    lines = picture.shape[0]
    if y < 0:
        y = (-y) % 2
    elif y > lines - 1:
        y = lines - 2 + (y - lines) % 2
    if x < 0:
        x = x % 4
    elif x > 767:
        x = 764 + x % 4
    return int(picture[y, x])


def scalar_window(reference, stripe, y, p):
    return scalar_sample(reference, y, 192 * stripe - 16 + p)


def scalar_window_luma(reference, stripe, y, p):
    if p == 0:
        return scalar_window(reference, stripe, y, 0) + scalar_window(reference, stripe, y, 2)
    if p == 223:
        return scalar_window(reference, stripe, y, 223) + scalar_window(reference, stripe, y, 221)
    return scalar_window(reference, stripe, y, p - 1) + scalar_window(reference, stripe, y, p + 1)


def scalar_search(current, reference, stripe, row, block):
    luma = [[scalar_sample(current, 4 * row + l, 192 * stripe + 16 * block + i - 1)
             + scalar_sample(current, 4 * row + l, 192 * stripe + 16 * block + i + 1)
             for i in range(16)] for l in range(4)]
    best = None
    for dy in range(-3, 4):
        window = [[scalar_window_luma(reference, stripe, 4 * row + l + dy, p) for p in range(224)]
                  for l in range(4)]
        for dx in range(-16, 17):
            sad = sum(abs(luma[l][i] - window[l][16 + 16 * block + i + dx]) for l in range(4) for i in range(16))
            key = (sad, abs(dx) + abs(dy))
            if best is None or key < best[0]:
                best = (key, dx, dy)
    return best[1], best[2], best[0][0]


def scalar_temporal(current, reference, dx, dy, c, x):
    stripe = x // 192
    p = x - 192 * stripe + 16 + dx
    d = scalar_window(reference, stripe, c + dy, p)
    dl = scalar_window(reference, stripe, c + dy, p - 1 if p > 0 else 3)
    dr = scalar_window(reference, stripe, c + dy, p + 1)
    klass = (2 + 2 * dy + dx) % 4
    m = [dl + dr - d, dr, d, dl][klass]
    return int(current[c, x]) - m, klass


def scalar_comb(lines, n, i, threshold):
    """lines: list of (samples, tags) of one field."""
    samples, tags = lines[n]
    s = samples[i]

    def neighbour(m):
        if 0 <= m < len(lines) and i < len(lines[m][0]) and lines[m][1][i] == 2:
            return lines[m][0][i]
        return None

    su, sd = neighbour(n - 1), neighbour(n + 1)
    if su is not None and sd is not None:
        if abs(su - sd) <= threshold:
            return (2 * s - su - sd) >> 2
        cu, cd = s - su, s - sd
        return cu >> 1 if abs(cu) <= abs(cd) else cd >> 1
    if su is not None:
        return (s - su) >> 1
    if sd is not None:
        return (s - sd) >> 1
    return 0


# Padding and luma estimates

def test_padding_examples():
    assert jm.pad_position([-1, -2, -5, 0, 767, 768, 769, 771, 772]).tolist() == [3, 2, 3, 0, 767, 764, 765, 767, 764]
    assert jm.pad_line([-1, -2, -3, 0, 9, 10, 11, 12], 10).tolist() == [1, 0, 1, 0, 9, 8, 9, 8]
    with pytest.raises(ValueError):
        jm.pad_line([0], 1)


def test_window_luma_uses_one_sided_pairs_at_both_ends():
    window = np.arange(228) * 3 + 1
    luma = jm.window_luma(window)
    assert luma.shape == (224,)
    assert luma[0] == window[0] + window[2]
    assert luma[223] == window[223] + window[221]
    assert luma[100] == window[99] + window[101]


def test_window_and_current_luma_follow_the_padding():
    rng = np.random.default_rng(5)
    reference = rng.integers(0, 1024, (6, 768))
    lines = jm.padded_lines(reference, -3, 12)
    for stripe in range(4):
        window = jm.reference_window(lines, stripe)
        for y in (-3, -1, 0, 5, 6, 8):
            for p in (0, 1, 15, 16, 200, 223, 227):
                assert window[y + 3, p] == scalar_window(reference, stripe, y, p)
    luma = jm.current_luma(reference)
    assert luma[2, 0] == reference[2, 3] + reference[2, 1]
    assert luma[2, 767] == reference[2, 766] + reference[2, 764]


# Search

def test_search_matches_scalar_form():
    rng = np.random.default_rng(3)
    current = rng.integers(100, 900, (6, 768))
    reference = np.roll(current, (1, -5), axis=(0, 1)) + rng.integers(-3, 4, (6, 768))
    dx, dy, sad, _ = jm.search(current, reference)
    assert dx.shape == (2, 4, 12)
    for row, stripe, block in [(0, 0, 0), (0, 0, 1), (1, 0, 0), (0, 1, 0), (1, 1, 11), (0, 3, 11),
                               (1, 3, 10), (0, 2, 5), (1, 2, 0)]:
        assert (dx[row, stripe, block], dy[row, stripe, block], sad[row, stripe, block]) \
            == scalar_search(current, reference, stripe, row, block)


def test_search_tie_breaks():
    # Columns alternate a, b, a, b in the current field and b, a, b, a in the reference, so
    # (-1, 0) and (1, 0) both match exactly and the earlier one in scan order wins.
    line = np.tile([300, 700], 384)
    current = np.tile(line, (8, 1))
    reference = np.tile(np.roll(line, 1), (8, 1))
    dx, dy, sad, _ = jm.search(current, reference)
    assert (sad == 0).all()
    assert (dx == -1).all() and (dy == 0).all()

    # Flat fields: every candidate has SAD 0 and (0, 0) is the shortest.
    flat = np.full((8, 768), 512)
    dx, dy, sad, _ = jm.search(flat, flat)
    assert (dx == 0).all() and (dy == 0).all() and (sad == 0).all()


def test_activity_and_rating_by_hand():
    current = np.zeros((4, 768), dtype=np.int64)
    current[:, 0:16] = [10, 0, 0, 0, 20, 0, 0, 0, 5, 0, 0, 0, 5, 0, 0, 0]
    block_activity = jm.activity(current)
    # |10 - 20| + |20 - 5| + |5 - 5| over i = 0, 4, 8 on each of four lines
    assert block_activity[0, 0, 0] == 4 * 25
    assert block_activity[0, 0, 1] == 0

    settings = {"noise_floor": 256, "rate_gain": 3, "dist_shift": 1, "nopenalty": 4}
    # t = 356, q = floor(400 * 8 / 356) = 8, distance 3 >> 1 = 1
    assert jm.rating(400, 100, 2, 1, 1, -1, True, settings) == 15 - 8 - 1
    assert jm.rating(400, 100, 2, 1, 1, -1, False, settings) == 15 - 8 - 4
    assert jm.rating(100000, 0, 0, 0, 0, 0, True, settings) == 0
    assert jm.rating(0, 0, 16, 3, -16, -3, True, settings) == 0
    assert jm.rating(0, 0, 16, 3, -16, -3, True, dict(settings, dist_shift=3)) == 15 - 4


def test_rating_with_zero_divisor():
    settings = {"noise_floor": 0, "rate_gain": 0, "dist_shift": 0, "nopenalty": 0}
    assert jm.rating(0, 0, 0, 0, 0, 0, True, settings) == 0
    assert jm.rating(1, 0, 0, 0, 0, 0, True, settings) == 0


# Phase correction and blend

def test_phase_fix_matches_scalar_form():
    rng = np.random.default_rng(9)
    current = rng.integers(0, 1024, (6, 768))
    reference = rng.integers(0, 1024, (6, 768))
    rows = jm.block_rows(6)
    dx = rng.integers(-16, 17, (rows, 4, 12))
    dy = rng.integers(-3, 4, (rows, 4, 12))
    dx[0, 1, 0] = -16
    d, dl, dr, klass = jm.displaced(current, jm.field_windows(reference, rows), dx, dy)
    temporal = current - jm.rebuild(d, dl, dr, klass)
    for c, x in [(0, 0), (0, 192), (1, 193), (5, 767), (4, 380), (3, 575), (2, 600), (5, 16)]:
        block = (c // 4, x // 192, (x % 192) // 16)
        assert (temporal[c, x], klass[c, x]) == scalar_temporal(current, reference, dx[block], dy[block], c, x)


def test_phase_fix_rebuilds_opposite_chroma_for_every_vector():
    shape = (8, 768)
    current = mc.modulate(np.full(shape, 500.0), np.full(shape, 37.0), np.full(shape, -21.0), 6)
    reference = mc.modulate(np.full(shape, 500.0), np.full(shape, 37.0), np.full(shape, -21.0), 4)
    rng = np.random.default_rng(1)
    dx = rng.integers(-16, 17, (2, 4, 12))
    dy = rng.integers(-3, 4, (2, 4, 12))
    d, dl, dr, klass = jm.displaced(current, jm.field_windows(reference, 2), dx, dy)
    assert set(np.unique(klass)) == {0, 1, 2, 3}
    assert np.array_equal(current - jm.rebuild(d, dl, dr, klass), 2 * (current - 500))


def test_blend_weights():
    ratings = np.arange(16)
    near = np.zeros(16, dtype=np.int64)

    def weights(klass, quad_cap, en_3d):
        return jm.blend_weight(ratings, np.full(16, klass), near, near, quad_cap, en_3d, 0x20)

    assert weights(2, 8, 1).tolist() == list(range(15)) + [16]
    assert weights(1, 8, 1).tolist() == [min(r, 8) for r in range(15)] + [8]
    assert weights(3, 31, 1).tolist() == list(range(15)) + [16]
    assert (weights(0, 8, 1) == 0).all()
    assert (weights(2, 8, 0) == 0).all()


def test_blend_values_and_clamps():
    y, c = jm.blend(np.array([600]), np.array([10]), np.array([100]), np.array([16]))
    assert (c[0], y[0]) == (10 + ((16 * 80) >> 5), 600 - 50)
    y, c = jm.blend(np.array([600]), np.array([10]), np.array([-101]), np.array([3]))
    assert c[0] == 10 + ((3 * -121) >> 5)
    y, c = jm.blend(np.array([1000]), np.array([500]), np.array([2000]), np.array([16]))
    assert c[0] == 511 and y[0] == 489
    y, c = jm.blend(np.array([5]), np.array([-500]), np.array([-2000]), np.array([16]))
    assert c[0] == -512 and y[0] == 517
    y, c = jm.blend(np.array([1000]), np.array([-300]), np.array([0]), np.array([0]))
    assert y[0] == 1023


def test_chroma_limit_by_hand():
    def weights(temporal, c2d, limit):
        count = len(temporal)
        return jm.blend_weight(np.full(count, 15), np.full(count, 2), np.array(temporal), np.array(c2d),
                               8, 1, limit).tolist()

    # |T - 2 C2d| against 2 CHROMA_LIMIT, equal passes
    assert weights([0, 0, 0, 1, -1, 128, 129], [32, 33, -32, -32, -32, 32, 32], 32) == [16, 0, 16, 0, 16, 16, 0]
    assert weights([0, 1, -1], [0, 0, 0], 0) == [16, 0, 0]

    # The check is off from 1,536 on, even for the widest T and C2d
    assert weights([-2046, 2046, 2046], [511, -512, 511], 1536) == [16, 16, 16]
    assert weights([-2046, 2046], [511, -512], 1024) == [0, 0]

    # The limit bounds C - C2d for every weight
    rng = np.random.default_rng(8)
    temporal = rng.integers(-2046, 2047, 20000)
    c2d = rng.integers(-512, 512, 20000)
    ratings = rng.integers(0, 16, 20000)
    klass = rng.integers(0, 4, 20000)
    for limit in (0, 5, 32, 300):
        weight = jm.blend_weight(ratings, klass, temporal, c2d, 31, 1, limit)
        _, c = jm.blend(rng.integers(0, 1024, 20000), c2d, temporal, weight)
        assert (np.abs(c - c2d) <= limit).all()
        assert (weight > 0).any()


@pytest.mark.parametrize("name", list(mc.CASES))
def test_chroma_stays_within_the_limit_of_the_comb(name):
    _, result, _, _ = built(name)
    for field in result.processed:
        if field.c is not None:
            assert (np.abs(field.c - field.c2d) <= field.output_settings["chroma_limit"]).all()


# 2-D comb

def test_comb_neighbour_rules():
    rng = np.random.default_rng(4)
    lengths = [10, 12, 8, 12, 12]
    lines = []
    for length in lengths:
        samples = rng.integers(0, 1024, length).tolist()
        tags = rng.choice([0, 2, 2, 2, 3], length).tolist()
        lines.append((samples, tags))
    samples = np.zeros((5, 12), dtype=np.int64)
    tags = np.full((5, 12), -1)
    for n, (line_samples, line_tags) in enumerate(lines):
        samples[n, :len(line_samples)] = line_samples
        tags[n, :len(line_tags)] = line_tags
    for threshold in (0, 64, 2047):
        c2d = jm.comb_2d(samples, tags, threshold)
        for n, length in enumerate(lengths):
            for i in range(length):
                expected = scalar_comb(lines, n, i, threshold) if lines[n][1][i] == 2 else 0
                assert c2d[n, i] == expected


def test_comb_by_hand():
    samples = np.array([[100], [300], [200]])
    tags = np.full((3, 1), 2)
    assert jm.comb_2d(samples, tags, 100)[1, 0] == (600 - 100 - 200) >> 2
    assert jm.comb_2d(samples, tags, 99)[1, 0] == (300 - 200) >> 1
    assert jm.comb_2d(samples, tags, 0)[0, 0] == (100 - 300) >> 1
    assert jm.comb_2d(samples, tags, 0)[2, 0] == (200 - 300) >> 1


# Memory formats

def test_dram_words():
    samples = list(range(1, 8))
    tags = [0, 1, 2, 3, 2, 2, 0]
    words = jm.dram_words(samples, tags, first_line=False)
    assert len(words) == 2
    assert words[0] >> 60 == 0 and words[1] >> 60 == 2
    assert (words[0] >> 36) & 0xFFF == (3 << 10) | 4
    assert jm.dram_words(samples, tags, first_line=True)[0] >> 63 == 1
    assert len(jm.dram_words(list(range(910)), [2] * 910, False)) == 182
    assert len(jm.dram_words(list(range(1024)), [2] * 1024, False)) == 205
    assert jm.dram_address(0x15, 6, 3, 7) == (0x15 << 19) | (2 << 17) | (3 << 8) | 7


def test_window_words():
    words = jm.window_words(np.arange(228) + 1000 - 228)
    assert len(words) == 38
    assert words[1] & 0x3FF == 1000 - 228 + 6
    assert words[37] >> 60 == 0


# Vectors of the generated pictures

def test_still_bars_give_zero_vectors():
    _, result, _, _ = built("still_bars")
    fields = valid_fields(result)
    assert len(fields) == 1
    field = fields[0]
    assert (field.dx == 0).all() and (field.dy == 0).all()
    assert (field.sad == 0).all()
    assert (field.rating == 11).all()
    assert (field.weight > 0).any()


def still_bars_at_rating_15(chroma_limit):
    # A fourth field has valid previous vectors, so its blocks rate 15 and take the temporal
    # chroma alone, as far as CHROMA_LIMIT lets them.
    builder = mc.Builder()
    packets = {1: [(mc.PACKET_START, mc.write(jm.REG_CHROMA_LIMIT, chroma_limit))]}
    for f in range(4):
        builder.add_field(mc.colour_bars(mc.ACTIVE_LINES, f), packets=packets if f == 0 else None)
    result = jm.Model().run(builder.stimulus())
    field, reference = result.processed[3], result.processed[1]
    assert field.previous_valid.all()
    assert (field.rating == 15).all()
    assert field.output_settings["chroma_limit"] == chroma_limit
    return field, reference


def test_still_bars_separate_exactly_at_rating_15():
    field, reference = still_bars_at_rating_15(0x07FF)
    assert np.array_equal(field.c, (field.picture - reference.picture) // 2)
    assert np.array_equal(field.y, (field.picture + reference.picture) // 2)


def test_still_bars_keep_the_comb_where_it_leaks_past_the_limit():
    # The bars change every two lines, so at their boundaries the 2-D comb leaks luma into C2d.
    # Where the leak exceeds the limit the sample keeps C2d; elsewhere it still separates exactly.
    field, reference = still_bars_at_rating_15(0x0020)
    chroma = (field.picture - reference.picture) // 2
    near = np.abs(chroma - field.c2d) <= 0x20
    assert near.mean() > 0.5 and (~near).sum() > 1000
    assert np.array_equal(field.c[near], chroma[near])
    assert np.array_equal(field.c[~near], field.c2d[~near])
    assert (field.weight[~near] == 0).all()


def test_upright_bars_are_still_away_from_colour_edges():
    # The luma estimate keeps chroma at a colour edge, so blocks there may prefer a vector whose
    # chroma is in phase. Blocks at least two samples from an edge come out (0, 0).
    current = mc.upright_bars(16, 2)
    reference = mc.upright_bars(16, 0)
    dx, dy, sad, _ = jm.search(current, reference)
    edges = np.arange(96, 768, 96)
    moved = 0
    for row in range(4):
        for stripe in range(4):
            for block in range(12):
                first = 192 * stripe + 16 * block
                near = ((edges >= first - 2) & (edges <= first + 18)).any()
                if not near:
                    assert (dx[row, stripe, block], dy[row, stripe, block]) == (0, 0)
                elif (dx[row, stripe, block], dy[row, stripe, block]) != (0, 0):
                    moved += 1
    assert moved > 0


# Hue reversal

def hue_reversal_fields(chroma_limit=None):
    if chroma_limit is None:
        _, result, _, _ = built("hue_reversal")
    else:
        builder, _ = mc.case_hue_reversal(chroma_limit)
        result = jm.Model().run(builder.stimulus())
    fields = valid_fields(result)
    assert [field.number for field in fields] == [2, 3]
    return fields


def chroma_kept(field, limit):
    """Samples whose output chroma lies within `limit` of the chroma drawn into the current frame."""
    return np.abs(field.c - (field.picture - mc.HUE_LEVEL)) <= limit


def test_hue_reversal_looks_still_to_the_search():
    # Each field repeats its reference sample for sample, so T is 0 where a still picture gives 2c.
    first, second = hue_reversal_fields()
    for field in (first, second):
        assert (field.dx == 0).all() and (field.dy == 0).all() and (field.sad == 0).all()
        assert (field.temporal == 0).all()
        assert np.array_equal(field.c2d, field.picture - mc.HUE_LEVEL)
    assert (first.rating == 11).all()
    assert second.previous_valid.all() and (second.rating == 15).all()


def test_hue_reversal_keeps_its_colour():
    limit = jm.REGISTER_RESET[jm.REG_CHROMA_LIMIT]
    for field in hue_reversal_fields():
        chroma = field.picture - mc.HUE_LEVEL
        assert field.output_settings["chroma_limit"] == limit
        assert chroma_kept(field, limit).all()
        assert (np.abs(field.c - field.c2d) <= limit).all()

        # Chroma beyond the limit is kept whole, and the bar at 32 and 33 falls on both sides
        strong = np.abs(chroma) > limit
        assert strong.mean() > 0.5
        assert np.array_equal(field.c[strong], chroma[strong])
        assert (field.y[strong] == mc.HUE_LEVEL).all()
        at = np.abs(chroma) == limit
        past = np.abs(chroma) == limit + 1
        assert at.any() and past.any()
        assert (field.c[at] != chroma[at]).all() and np.array_equal(field.c[past], chroma[past])


def test_hue_reversal_loses_its_colour_without_the_limit():
    limit = jm.REGISTER_RESET[jm.REG_CHROMA_LIMIT]
    # With the check off the colour goes to luma, and the check above fails on most samples
    first, second = hue_reversal_fields(0x07FF)
    assert second.output_settings["chroma_limit"] == 0x07FF
    assert (second.c == 0).all() and np.array_equal(second.y, second.picture)
    for field in (first, second):
        assert chroma_kept(field, limit).mean() < 0.5


def test_motion_edges_vectors_away_from_edges():
    _, result, _, details = built("motion_edges")
    vectors = details["vectors"]
    fields = valid_fields(result)
    assert len(fields) == 1
    checked = 0
    for field in fields:
        for row, stripe, block in np.ndindex(vectors.shape[:3]):
            dx, dy = vectors[row, stripe, block]
            first = 192 * stripe + 16 * block
            inside = first + dx - 1 >= 0 and first + dx + 16 <= 767 \
                and 4 * row + dy >= 0 and 4 * row + 3 + dy <= field.lines - 1
            if inside:
                checked += 1
                assert (field.dx[row, stripe, block], field.dy[row, stripe, block]) == (dx, dy)
    assert checked > 50

    # Both rows take vectors at full range, at the top and bottom edges of the picture.
    for row in range(2):
        row_vectors = vectors[row].reshape(-1, 2)
        assert {16, -16, 15, -15}.issubset(set(row_vectors[:, 0]))
        assert {3, -3}.issubset(set(row_vectors[:, 1]))
    boundary = [(1, k, 11) for k in range(3)] + [(1, k + 1, 0) for k in range(3)]
    for field in fields:
        for position in boundary:
            assert abs(field.dx[position]) == 16


def test_motion_edges_moving_field_comes_at_every_spacing():
    stimulus, result, _, _ = built("motion_edges")
    moving = result.fields[2].first
    assert (stimulus.gap[1:moving] == mc.GAP).all()
    assert set(np.unique(stimulus.gap[moving:]).tolist()) == set(range(mc.GAP, mc.GAP + mc.JITTER + 1))


@pytest.mark.parametrize("name", ["workload", "short_fields", "backpressure"])
def test_pan_gives_its_vector(name):
    _, result, _, details = built(name)
    motion = details["motion"]
    still = details.get("still")
    fields = [field for field in valid_fields(result) if field.lines >= mc.ACTIVE_LINES - 3]
    assert fields
    for field in fields:
        reference = result.processed[result.processed.index(field) - 2]
        inner = []
        for row, stripe, block in np.ndindex(field.dx.shape):
            vector = (field.dx[row, stripe, block], field.dy[row, stripe, block])
            first = 192 * stripe + 16 * block
            top = 4 * row + motion[1]
            # A displaced block that reaches into the still rectangle of the reference may match elsewhere.
            near_still = still and top < still[0][1] and first + 16 + abs(motion[0]) >= still[1][0]
            if still and 4 * row + 3 < still[0][1] and first >= still[1][0]:
                assert vector == (0, 0)
            elif 32 <= first <= 768 - 48 and 4 * row + 3 < field.lines and 0 <= top and top + 3 < reference.lines \
                    and not near_still:
                inner.append(vector)
        inner = np.array(inner)
        assert len(inner) >= 30

        # Noise moves a block by one sample at most, and seldom.
        assert (np.abs(inner - motion) <= 1).all()
        assert ((inner == motion).all(axis=1)).mean() >= 0.95


# Acceptance, restarts and release

@pytest.mark.parametrize("name", [*mc.CASES, "row_tag_field", "row_tag_eighteen", "row_stamp_wrap",
                                  "idle_field_end"])
def test_output_stream_structure(name):
    stimulus, result, _, _ = built(name)
    assert len(result.source) > 0
    assert np.all(np.diff(result.source) > 0)
    assert result.accepted[result.source].all()

    expected = [info for info in result.fields if info.expected]
    for info in expected:
        assert result.source[info.expect_start] == info.first
        assert result.tag[info.expect_start] & 0x8
    restarts = [info for info in result.fields if info.restart]
    for info in restarts:
        assert stimulus.field[info.first] == 1
        assert result.accepted[info.first]

    # Released records: accepted from stream line 8 of the restart on, one each. The run's last
    # records, as many as the first eight lines of the last restart field hold, release nothing,
    # and the records before them must all come out.
    line_starts = np.flatnonzero(stimulus.line | stimulus.field)
    last_restart = [info.first for info in result.fields if info.restart][-1]
    marks = line_starts[line_starts >= last_restart]
    lag = marks[jm.RELEASE_LINES] - last_restart if len(marks) > jm.RELEASE_LINES else len(stimulus) - last_restart
    release_end = len(stimulus) - lag
    for info in result.fields:
        if info.result is None:
            assert not info.accepted and not info.expected
            continue
        if not info.may_cut:
            assert info.listed == info.released and info.records == info.accepted
            if info.run_end:
                assert info.listed == max(0, min(info.records, release_end - info.first))
            else:
                assert info.listed == info.records
    last = [info for info in result.fields if info.expected][-1]
    assert last.run_end == (not last.may_cut)

    active = (result.tag & 3) == jm.TAG_ACTIVE
    passed = ~active & ~result.dont_care
    answered = [r for r in result.reads if r.answered]
    reads = {r.header + 1 for r in answered} | {r.header + 2 for r in answered}
    plain = passed & ~np.isin(result.source, list(reads))
    assert np.array_equal(result.y[plain], stimulus.sample[result.source[plain]])
    assert (result.c[~active] == 0).all()


def test_release_lags_eight_lines():
    _, result, _, _ = built("workload")
    first, last = result.fields[4], result.fields[5]
    assert first.released == result.fields[4].accepted - 8 * mc.LINE_LENGTH
    assert last.accepted == 2 and not last.expected and last.restart
    lines = sum(mc.BLANK_LINES + count for count in mc.WORKLOAD_LINES)
    assert len(result.source) == (lines - 8) * mc.LINE_LENGTH


def test_core_reset_takes_records_from_the_third_edge():
    stimulus, result, _, _ = built("reset_core")
    fields = result.fields
    resets = [e for e in stimulus.events if e[0] in (jm.EVENT_RESET_CORE, jm.EVENT_RESET_BOTH)]
    assert resets == [(jm.EVENT_RESET_CORE, 2, fields[3].first), (jm.EVENT_RESET_CORE, 3, fields[4].first),
                      (jm.EVENT_RESET_BOTH, 3, fields[7].first)]
    for kind, edge, mark in resets:
        assert stimulus.field[mark]
        assert result.time[mark] - result.time[mark - 1] == jm.EVENT_DELAY + jm.RESET_CYCLES + edge
        assert result.accepted[mark] == (edge >= jm.FIRST_ACCEPT_EDGE)
    assert not result.accepted[fields[3].first:fields[4].first].any()
    assert [info.expected for info in fields] == [True, True, True, False, True, True, True, True]
    assert [info.restart for info in fields] == [True, False, False, False, True, False, False, True]
    assert fields[2].may_cut and fields[2].released == 10 * mc.LINE_LENGTH
    assert fields[2].listed == fields[2].released + jm.CUT_EXTRA_RECORDS
    assert fields[6].may_cut and sum(info.released for info in fields[4:7]) == 8 * mc.LINE_LENGTH
    assert not fields[7].may_cut and fields[7].listed == 10 * mc.LINE_LENGTH
    reads = [(r.bank, r.register, r.value) for r in result.reads]
    assert reads[1:] == [(2, 1, 0x10), (0, 1, 0x0310), (0, 2, 0), (3, 1, 8), (0, 0, 3), (2, 1, 0x10), (3, 4, 1),
                         (2, 1, 0x10), (0, 1, 0x0310)]
    assert [r.dont_care for r in result.reads if (r.bank, r.register) == jm.REG_FLAGS] == [True, True, False]

    # The split fields keep every record where it was in one field of eight blank lines
    assert fields[2].first == 10 * mc.LINE_LENGTH and fields[4].first + 16 * mc.LINE_LENGTH == fields[7].first


def test_port_down_restarts_at_the_next_field_mark():
    stimulus, result, _, _ = built("reset_mem")
    fields = result.fields
    event = [e for e in stimulus.events if e[0] == jm.EVENT_RESET_MEM][0][2]
    assert event == fields[1].first + 13 * mc.LINE_LENGTH + 402
    assert not result.accepted[event:fields[3].first].any()
    assert result.accepted[fields[3].first]
    assert [info.restart for info in fields] == [True, False, False, True, False, True]
    assert [info.result.number for info in fields if info.result] == [0, 1, 2, 0, 0]
    assert [info.result.reference_valid for info in fields if info.result] == [False, False, True, False, False]
    # Field 3's active lines come out before the next port reset cuts its trailing blanking
    assert fields[2].may_cut and fields[3].released == 16 * mc.LINE_LENGTH
    check = [e for e in stimulus.events if e[0] == jm.EVENT_BASE_CHECK][0]
    assert check == (jm.EVENT_BASE_CHECK, mc.MEM_BASE, fields[3].first)
    reads = [(r.bank, r.register, r.value) for r in result.reads]
    assert reads[:6] == [(3, 0, 0x15), (2, 1, 0x34), (0, 1, 0x0310), (3, 0, 0x15), (2, 1, 0x34), (3, 4, 4)]


def test_port_reset_probes():
    stimulus, result, _, _ = built("reset_mem")
    fields = result.fields
    probes = [e for e in stimulus.events if e[0] == jm.EVENT_RESET_MEM and e[1]]
    assert probes == [(jm.EVENT_RESET_MEM, jm.PROBE_EARLY, fields[4].first),
                      (jm.EVENT_RESET_MEM, jm.PROBE_FIRST, fields[5].first)]

    # The early mark and its field are dropped, and the first one restarts the block
    assert not result.accepted[fields[4].first:fields[5].first].any()
    assert result.accepted[fields[5].first:].all()
    assert not fields[4].expected and fields[5].expected and fields[5].restart and not fields[5].may_cut

    # Field 5 counts itself alone, so a taken early mark would show in PERF_FIELDS
    last = result.reads[-1]
    assert (last.bank, last.register, last.value, last.dont_care) == (*jm.REG_PERF_FIELDS, 1, False)
    assert fields[5].first < last.header < fields[5].first + fields[5].records

    # A probe needs a field mark
    builder = mc.Builder()
    scene = mc.natural_scene(3, 2)
    builder.add_field(mc.natural_field(scene, 0, (0, 0), 3, lines=2), trailing=mc.BLANK_LINES)
    builder.event(jm.EVENT_RESET_MEM, builder.index(0, 9, 100), jm.PROBE_FIRST)
    with pytest.raises(ValueError, match="not a field mark"):
        jm.Model().run(builder.stimulus())


def test_port_up_after_the_core_restarts_at_the_next_field_mark():
    stimulus, result, _, _ = built("power_up_port_last")
    fields = result.fields
    event = [e for e in stimulus.events if e[0] == jm.EVENT_PORT_UP][0][2]
    assert fields[0].first < event < fields[1].first

    # The port comes up 150 to 300 clk_mem cycles after the first field mark, past the wait
    port_up = result.time[event - 1] + jm.EVENT_DELAY
    assert port_up > jm.PORT_WAIT_CYCLES
    assert 150 <= (port_up - result.time[fields[0].first]) * 7.272 / 7.518 <= 300
    assert result.time[fields[1].first] - port_up >= jm.PORT_UP_MARGIN

    assert not result.accepted[:fields[1].first].any()
    assert [info.expected for info in fields] == [False, True, True, True]
    assert [info.restart for info in fields] == [False, True, False, False]
    assert [info.result.number for info in fields[1:]] == [0, 1, 2]
    assert [info.result.reference_valid for info in fields[1:]] == [False, False, True]
    assert (fields[3].result.weight > 0).any()

    # Settings written in field 0 are not taken, and PORT_DOWN stays clear
    reads = [(r.bank, r.register, r.value, r.dont_care) for r in result.reads]
    assert reads == [(2, 1, jm.FLAG_FIELD, False), (0, 1, 0x0310, False),
                     (0, 2, 0, False), (3, 0, 0, False), (2, 1, jm.FLAG_FIELD, False), (3, 4, 1, True),
                     (2, 1, jm.FLAG_FIELD, False), (3, 4, 2, False), (0, 2, 0, False)]
    check = [e for e in stimulus.events if e[0] == jm.EVENT_BASE_CHECK][0]
    assert check == (jm.EVENT_BASE_CHECK, 0, fields[1].first)


def test_port_up_timing_that_the_model_cannot_predict_is_refused():
    def late_port(port_up_position, packets=None, first_length=mc.LINE_LENGTH):
        builder = mc.Builder()
        scene = mc.natural_scene(5, 2)
        builder.add_field(None, blank=1, lengths=[first_length], packets=packets)
        builder.add_field(mc.natural_field(scene, 1, (0, 0), 5, lines=2), trailing=mc.BLANK_LINES)
        builder.event(jm.EVENT_PORT_UP, builder.index(0, 0, port_up_position))
        return builder.stimulus()

    jm.Model().run(late_port(28))
    with pytest.raises(ValueError, match="port up at record 4 within the wait"):
        jm.Model().run(late_port(4))
    with pytest.raises(ValueError, match="packet record 1 within the wait for the port"):
        jm.Model().run(late_port(28, packets={0: [(1, mc.read(jm.REG_SCRATCH))]}))
    with pytest.raises(ValueError, match="too close to the port coming up"):
        jm.Model().run(late_port(28, first_length=200))


def test_idle_wakes_on_every_divider_phase():
    stimulus, result, _, _ = built("idle_wake")
    restarts = [info for info in result.fields if info.restart]
    assert len(restarts) == 5
    wake_phases = {int(result.time[info.first]) % 4 for info in restarts[1:]}
    assert wake_phases == {0, 1, 2, 3}
    assert all(stimulus.gap[info.first] >= 4200 for info in restarts[1:])
    assert [field.reference_valid for field in result.processed] == [False, False, False, True, False, False, False]
    assert [(r.register, r.value) for r in result.reads][-4:] == [(4, 7), (2, 0x2468), (0, 3), (1, jm.FLAG_FIELD)]
    assert not any(r.dont_care for r in result.reads)

    # Each waking field's active lines come out before the next gap stops the block.
    for info in restarts[1:]:
        active = np.flatnonzero(stimulus.tag[info.first:info.first + info.listed] == jm.TAG_ACTIVE)
        assert len(active) == mc.SHORT_LINES * jm.ACTIVE_SAMPLES


def test_port_reset_while_idle_is_not_seen():
    stimulus, result, _, _ = built("idle_wake")
    event = [e for e in stimulus.events if e[0] == jm.EVENT_RESET_MEM][0][2]
    stray = event - 1
    assert stimulus.field[event] and not stimulus.field[stray] and not result.accepted[stray]
    assert stimulus.gap[stray] >= jm.IDLE_CYCLES
    flags = result.reads[-1]
    assert (flags.bank, flags.register) == jm.REG_FLAGS
    assert flags.value == jm.FLAG_FIELD and not flags.dont_care

    # Soon after the idle start the gates may still be open, so such a reset is refused
    builder = mc.Builder()
    scene = mc.natural_scene(3, 2)
    builder.add_field(mc.natural_field(scene, 0, (0, 0), 3, lines=2))
    builder.add_records([mc.BLANK_LEVEL], [jm.TAG_BLANK], [0], [0], [0], [jm.IDLE_CYCLES + 4])
    builder.add_field(mc.natural_field(scene, 1, (0, 0), 3, lines=2), first_gap=4200)
    builder.event(jm.EVENT_RESET_MEM, builder.index(1))
    with pytest.raises(ValueError, match="idle"):
        jm.Model().run(builder.stimulus())


def test_short_fields_blend_their_last_partial_row():
    _, result, _, _ = built("short_fields")
    fields = [info.result for info in result.fields]
    assert [f.lines for f in fields] == [5, 7, 5]
    assert [f.rows for f in fields] == [2, 2, 2]
    assert fields[2].reference_valid and not fields[2].previous_valid.any()
    assert (fields[2].weight[4] > 0).any()
    assert not result.fields[2].may_cut


def test_short_fields_lines_mostly_shrink():
    stimulus, result, _, _ = built("short_fields")
    starts = np.flatnonzero(stimulus.line | stimulus.field)
    lengths = np.diff(np.append(starts, len(stimulus)))
    steps = np.diff(lengths)
    assert lengths.max() > 1000 and steps.max() <= 16 and (steps > 0).sum() == 2
    assert (steps == -1).sum() >= 10 and (steps < -20).sum() >= 2 and (steps == 0).any()

    # Active lines too are followed by shorter ones
    active = np.array([(stimulus.tag[a:a + n] == jm.TAG_ACTIVE).any() for a, n in zip(starts, lengths)])
    assert (active[:-1] & active[1:] & (steps < 0)).sum() >= 10
    assert all(not info.may_cut for info in result.fields)


def test_short_fields_comb_past_the_upper_line_end():
    stimulus, result, _, _ = built("short_fields")
    starts = np.flatnonzero(stimulus.line | stimulus.field)
    lengths = np.diff(np.append(starts, len(stimulus)))
    fields = np.cumsum(stimulus.field[starts].astype(bool))
    found = 0
    for n in range(3, len(starts) - 1):
        past = np.arange(lengths[n - 1], lengths[n])
        active = past[stimulus.tag[starts[n] + past] == jm.TAG_ACTIVE]
        if fields[n - 3] != fields[n] or len(active) == 0:
            continue

        # Neither neighbour counts there, while the line three above holds active records at the
        # same places, so a comb that ignores the upper line's length gets a non-zero chroma.
        assert not (active < lengths[n + 1]).any()
        assert (active < lengths[n - 3]).all()
        assert (stimulus.tag[starts[n - 3] + active] == jm.TAG_ACTIVE).all()
        stale = (stimulus.sample[starts[n] + active] - stimulus.sample[starts[n - 3] + active]) >> 1
        assert len(active) >= 8 and np.count_nonzero(stale) >= len(active) - 1
        field = result.fields[fields[n] - 1].result
        line = field.line_starts.index(starts[n])
        assert (field.stream_c2d[line, active] == 0).all()
        found += 1
    assert found == 2


# Active lines of other lengths

def test_picture_line_fills_and_drops():
    samples = np.arange(1, 801)
    assert jm.picture_line(samples[:700]).tolist() == list(range(1, 701)) + [0] * 68
    assert jm.picture_line(samples).tolist() == list(range(1, 769))
    assert jm.picture_line(samples[:768]).tolist() == list(range(1, 769))


def test_odd_lines_stimulus():
    stimulus, result, _, _ = built("odd_lines")
    fields = [info.result for info in result.fields]
    assert [f.lines for f in fields] == mc.ODD_LINES
    for number, counts in mc.ODD_COUNTS.items():
        field = fields[number]
        active = [int((stimulus.tag[a:a + mc.ODD_LENGTH] == jm.TAG_ACTIVE).sum()) for a in field.line_starts]
        active = [n for n in active if n]
        assert active == [counts.get(c, 768) for c in range(field.lines)]
        for c, count in counts.items():
            line = field.picture[c]
            if count < 768:
                assert (line[count:] == 0).all() and (line[:count] > 0).all()
            else:
                assert (line > 0).all()

    # Four short lines in a row, in mid-field, with a valid reference and valid previous vectors after
    run = [c for c in range(12) if mc.ODD_COUNTS[2].get(c, 768) < 768]
    assert run[:4] == list(range(run[0], run[0] + 4)) and 0 < run[0] and run[-1] == 11
    assert fields[2].reference_valid and fields[3].previous_valid.all()
    assert all(not info.may_cut for info in result.fields)


def test_odd_lines_output():
    stimulus, result, _, _ = built("odd_lines")
    assert len(result.source) == len(stimulus) - 8 * mc.ODD_LENGTH

    # Only the records past position 767 of a long line have their split left open
    long_records = []
    for number, counts in mc.ODD_COUNTS.items():
        field = result.fields[number].result
        starts = [a for a in field.line_starts if (stimulus.tag[a:a + mc.ODD_LENGTH] == jm.TAG_ACTIVE).any()]
        for c, count in counts.items():
            first = starts[c] + int(np.flatnonzero(stimulus.tag[starts[c]:starts[c] + mc.ODD_LENGTH] == 2)[0])
            long_records.extend(range(first + 768, first + count))
    free = np.isin(result.source, long_records)
    assert free.sum() == 2 * 32 and np.array_equal(free, result.split_free)
    assert (result.y[free] == stimulus.sample[result.source[free]]).all() and (result.c[free] == 0).all()
    assert not result.dont_care.any()

    # Field 2 blends most of its samples with its temporal chroma, around the odd lines as well
    field = result.fields[2].result
    assert (field.weight > 0).mean() > 0.5
    assert (field.weight[2:6] > 0).mean() > 0.5 and (field.weight[8] > 0).mean() > 0.5
    assert (result.fields[3].result.weight > 0).any()


def test_previous_vectors_need_the_row_and_a_valid_reference():
    builder = mc.Builder()
    scene = mc.natural_scene(71, 9)
    for f, lines in enumerate([5, 9, 5, 9]):
        builder.add_field(mc.natural_field(scene, f, (-2, 1), 71, lines=lines))
    fields = jm.Model().run(builder.stimulus()).processed
    assert [f.rows for f in fields] == [2, 3, 2, 3]
    assert not fields[2].previous_valid.any()
    assert fields[3].previous_valid[:2].all() and not fields[3].previous_valid[2].any()
    assert np.array_equal(fields[3].previous_dx[:2], fields[2].dx)


def test_idle_needs_idle_enable():
    builder = mc.Builder()
    scene = mc.natural_scene(3, 4)
    builder.add_field(mc.natural_field(scene, 0, (0, 0), 3, lines=4),
                      packets={1: [(mc.PACKET_START, mc.write(jm.REG_CTRL, 0x0001))]})
    builder.add_field(mc.natural_field(scene, 1, (0, 0), 3, lines=4), first_gap=5000)
    builder.add_field(mc.natural_field(scene, 2, (0, 0), 3, lines=4),
                      packets={1: [(mc.PACKET_START, mc.write(jm.REG_CTRL, 0x0003))]})
    builder.add_field(mc.natural_field(scene, 3, (0, 0), 3, lines=4), first_gap=5000)
    result = jm.Model().run(builder.stimulus())
    assert [info.restart for info in result.fields] == [True, False, False, True]
    assert result.fields[2].result.reference_valid
    woken = result.fields[3].result
    assert woken.number == 0 and not woken.reference_valid and not woken.previous_valid.any()



# Reference lost

def flags_reads(result):
    return [r for r in result.reads if (r.bank, r.register) == jm.REG_FLAGS]


def field_of(result, index):
    return [info.index for info in result.fields if info.first <= index < info.first + info.records][0]


def test_ref_lost_register():
    registers = jm.RegisterFile(16, None)
    registers.flags = jm.FLAG_REF_LOST | jm.FLAG_FIELD
    registers.write(jm.REG_FLAGS, 0x001F)
    assert registers.flags == jm.FLAG_REF_LOST
    registers.write(jm.REG_FLAGS, 0xFFC0)
    assert registers.flags == jm.FLAG_REF_LOST
    registers.write(jm.REG_FLAGS, 0x0020)
    assert registers.flags == 0
    registers.flags = jm.FLAGS_ALL
    registers.reset(0)
    assert registers.flags == 0
    assert jm.RegisterFile(8, None).read(jm.REG_CAPABILITY, 0) == (0x0308, False)
    assert jm.RegisterFile.known_bits(jm.REG_FLAGS) == 0xFFFC
    assert jm.RegisterFile.known_bits(jm.REG_PERF_FIELDS) == 0


def test_first_reads_after_restarts():
    # FLAGS and then CAPABILITY in the first line of each restart field that is read back
    for name, restarts in (("reset_core", [4, 7]), ("reset_mem", [3, 5]), ("power_up_port_last", [1])):
        _, result, _, _ = built(name)
        for f in restarts:
            info = result.fields[f]
            assert info.restart
            reads = [r for r in result.reads if info.first <= r.header < info.first + mc.LINE_LENGTH]
            assert [(r.bank, r.register) for r in reads[:2]] == [jm.REG_FLAGS, jm.REG_CAPABILITY]
            assert reads[0].header == info.first + mc.PACKET_START and all(r.answered for r in reads)
            assert reads[1].value == 0x0310 and not reads[1].dont_care
            assert not reads[0].value & jm.FLAG_REF_LOST or name == "reset_mem"


def test_ref_lost_after_a_port_reset_with_a_valid_reference():
    _, result, _, _ = built("reset_mem")
    model = jm.Model()
    model.run(mc.build("reset_mem")[0])
    assert [(e.abort_reason, e.reference_at_abort) for e in model.epochs] == [("port", True), ("port", False),
                                                                            (None, None)]
    reads = flags_reads(result)
    assert [field_of(result, r.header) for r in reads] == [3, 3, 3, 3, 5]
    assert [r.value for r in reads] == [0x34, 0x34, 0x20, 0x00, 0x14]
    assert all(r.dont_care and r.known == 0xFFFC for r in reads)

    # Only the bits that the model cannot time are left out of the low data word
    position = {int(s): n for n, s in enumerate(result.source)}
    for r in reads:
        assert result.dont_care[position[r.header + 2]] and result.known[position[r.header + 2]] == 0xFC
        assert not result.dont_care[position[r.header + 1]]


def test_ref_lost_after_an_idle_stop_with_a_valid_reference():
    _, result, _, _ = built("idle_wake")
    model = jm.Model()
    model.run(mc.build("idle_wake")[0])
    assert [e.reference_at_abort for e in model.epochs] == [False, True, False, False, None]
    reads = flags_reads(result)
    assert [(field_of(result, r.header), r.value) for r in reads] == [(4, 0x30), (4, 0x20), (4, 0x00), (6, 0x10)]
    assert not any(r.dont_care for r in reads)


def test_ref_lost_stays_clear_after_rst_n():
    _, result, _, _ = built("reset_core")
    model = jm.Model()
    model.run(mc.build("reset_core")[0])
    assert [(e.abort_reason, e.reference_at_abort) for e in model.epochs] == [("reset", True), ("reset", True),
                                                                            (None, None)]
    reads = flags_reads(result)
    assert [field_of(result, r.header) for r in reads] == [4, 4, 7]
    assert all(not r.value & jm.FLAG_REF_LOST and r.known & jm.FLAG_REF_LOST for r in reads)


@pytest.mark.parametrize("name", ["registers", "backpressure", "power_up_port_last"])
def test_ref_lost_stays_clear_across_field_advances(name):
    _, result, _, _ = built(name)
    reads = flags_reads(result)
    late = [r for r in reads if result.fields[field_of(result, r.header)].result.reference_valid]
    assert late and all(not r.value & jm.FLAG_REF_LOST and r.known & jm.FLAG_REF_LOST for r in late)


def test_restart_while_the_reference_turns_valid_is_refused():
    def port_reset(line, position):
        builder = mc.Builder()
        scene = mc.natural_scene(3, 2)
        for f in range(3):
            builder.add_field(mc.natural_field(scene, f, (0, 0), 3, lines=2), trailing=mc.BLANK_LINES if f == 2 else 0)
        builder.event(jm.EVENT_RESET_MEM, builder.index(2, line, position))
        model = jm.Model()
        model.run(builder.stimulus())
        return model.registers.flags & jm.FLAG_REF_LOST

    # Field 2's first record leaves at its line 8, and the margin is 250 records on
    assert port_reset(8, 300) == jm.FLAG_REF_LOST
    with pytest.raises(ValueError, match="reference may be turning valid"):
        port_reset(4, 400)
    with pytest.raises(ValueError, match="reference may be turning valid"):
        port_reset(8, 200)

    def idle_after(blank):
        builder = mc.Builder()
        scene = mc.natural_scene(3, 2)
        for f in range(3):
            builder.add_field(mc.natural_field(scene, f, (0, 0), 3, lines=2), blank=blank if f == 2 else mc.BLANK_LINES)
        builder.add_field(mc.natural_field(scene, 3, (0, 0), 3, lines=2), first_gap=4200, trailing=mc.BLANK_LINES)
        model = jm.Model()
        model.run(builder.stimulus())
        return model.registers.flags & jm.FLAG_REF_LOST

    # A third field of three lines stops before its first record leaves
    assert idle_after(mc.BLANK_LINES) == jm.FLAG_REF_LOST
    with pytest.raises(ValueError, match="idle restart"):
        idle_after(1)

# Registers

def test_chroma_limit_register():
    assert jm.REG_CHROMA_LIMIT == (1, 5) and jm.VERSION == 3
    registers = jm.RegisterFile(16, None)
    assert registers.read(jm.REG_CAPABILITY, 0) == (0x0310, False)
    assert registers.read(jm.REG_CHROMA_LIMIT, 0) == (0x0020, False)
    registers.write(jm.REG_CHROMA_LIMIT, 0xFFFF)
    assert registers.read(jm.REG_CHROMA_LIMIT, 0) == (0x07FF, False)
    assert registers.output_settings()["chroma_limit"] == 0x07FF
    registers.write(jm.REG_CHROMA_LIMIT, 0xF800)
    assert registers.output_settings()["chroma_limit"] == 0
    registers.write(jm.REG_CHROMA_LIMIT, 0x0155)
    registers.reset(0)
    assert registers.output_settings()["chroma_limit"] == 0x0020


def registers_expected():
    dc = None
    return [
        0xA5C3, 0x0310, 0x0003, 0x0000, 0x0310, dc, 0x0010,
        0x0100, 0x0003, 0x0041, 0x0008, 0x0020, 0x0020, 0x0000, 0x0008, 0x0001, 0x0000, 0x0000, 0x0000,
        0x0000, 0x0000, 0x0000, 0x0000,
        0xA5C3, 0x0F0F, 0x0F0F, 0x0F0F,
        0x0F0F, 0x0F0F, 0x0018, 0x0010, 0x0000, 0x0000,
        0x001F, 0x0000, 0x000F, 0x000A, 0x0000, 0xFFFF,
        0x1357, 0x0008, 0x0000, 0x0041,
        0x000A, 0x000C, 0x0008,
        0x0001, 0x0080, 0x0002, 0x0023, 0x001F, 0x07FF, 0x07FF,
        0x000C, dc, 0x0001, 0x0010, 0x0000, 0x0001, 0x1357,
        0x000C,
        0x0002, 0x0040, 0x0004, 0x0052, 0x0004, 0x0010, 0x0000,
        0x0001,
        0x000C, dc, 0x0000, 0x0018, 0x0000, 0x0002, 0x1357,
        0x0003, 0x0200, 0x0001, 0x0030, 0x001F, 0x0100, 0x0008,
        0x000C, dc, 0x0001, 0x0010, 0x0000, 0x0003, 0x1357,
        dc, dc,
    ]


def leftover_headers(result):
    first = result.fields[0].first + 4 * mc.LINE_LENGTH
    return [first + 163, first + 200, first + mc.LINE_LENGTH - 2,
            result.fields[2].first + 5 * mc.LINE_LENGTH + mc.PACKET_START + 3]


def test_register_reads():
    _, result, _, _ = built("registers")
    got = [None if r.dont_care else r.value for r in result.reads]
    assert got == registers_expected()
    assert [r.header for r in result.reads if not r.answered] == leftover_headers(result)


def test_register_packets_on_the_output():
    stimulus, result, _, _ = built("registers")
    position = {int(s): n for n, s in enumerate(result.source)}
    answered = [read for read in result.reads if read.answered]
    for read in answered:
        if read.header + 2 not in position:
            continue
        high, low = position[read.header + 1], position[read.header + 2]
        assert result.y[high] == read.value >> 8 and result.y[low] == read.value & 0xFF
        assert result.tag[high] & 3 == jm.TAG_PACKET and result.c[high] == 0
        assert result.dont_care[high] == read.dont_care

    # Malformed packets and leftovers leave unchanged, and leftover reads are not answered
    first = result.fields[0].first + 4 * mc.LINE_LENGTH
    malformed = [first + p for p in (16, 40, 64, 88, 112, 163, 200, 201, mc.LINE_LENGTH - 2, mc.LINE_LENGTH - 1)]
    bad_read = result.fields[2].first + 5 * mc.LINE_LENGTH + mc.PACKET_START
    malformed += list(range(bad_read, bad_read + 5))
    for index in malformed:
        n = position[index]
        assert stimulus.tag[index] == jm.TAG_PACKET
        assert result.y[n] == stimulus.sample[index]
    assert not any(read.header == bad_read for read in result.reads)


def test_read_data_bits_nine_and_eight_are_ignored():
    stimulus, result, _, _ = built("registers")
    header = result.fields[0].first + 4 * mc.LINE_LENGTH + 136
    assert stimulus.sample[header + 1] >> 8 and stimulus.sample[header + 2] >> 8
    read = [r for r in result.reads if r.header == header][0]
    assert read.answered and (read.register, read.value) == (2, 0xA5C3)
    position = {int(s): n for n, s in enumerate(result.source)}
    assert result.y[position[header + 1]] == 0xA5 and result.y[position[header + 2]] == 0xC3

    # The next FLAGS read sees only the leftovers after it
    flags = [r for r in result.reads if (r.bank, r.register) == jm.REG_FLAGS and r.header > header][0]
    assert flags.value == jm.FLAG_MALFORMED | jm.FLAG_FIELD


def test_leftover_read_clears_and_is_malformed():
    stimulus, result, _, _ = built("registers")
    header = leftover_headers(result)[-1]
    assert stimulus.tag[header + 2] != jm.TAG_PACKET
    index = [n for n, r in enumerate(result.reads) if r.header == header][0]
    leftover = result.reads[index]
    assert (leftover.bank, leftover.register, leftover.value) == (3, 4, 1)
    assert not leftover.answered and not leftover.dont_care

    # The malformed read before it did not clear PERF_FIELDS, the leftover did.
    later = result.reads[index + 1:index + 5]
    assert [(r.bank, r.register) for r in later] == [jm.REG_PERF_BLOCKS, jm.REG_PERF_BUSY,
                                                     jm.REG_PERF_FIELDS, jm.REG_FLAGS]
    assert later[2].value == 0 and not later[2].dont_care
    assert later[3].value == jm.FLAG_MALFORMED | jm.FLAG_FIELD and not later[3].dont_care


def test_settings_apply_from_their_field():
    _, result, _, _ = built("registers")
    fields = [info.result for info in result.fields]
    assert fields[2].output_settings["en_3d"] == 0
    assert (fields[2].weight == 0).all()
    assert np.array_equal(fields[2].c, np.clip(fields[2].c2d, -512, 511))
    assert fields[2].search_settings == {"noise_floor": 0x40, "rate_gain": 4, "dist_shift": 2, "nopenalty": 5}
    assert fields[3].output_settings == {"quad_cap": 0x1F, "comb_threshold": 0x100, "chroma_limit": 0x008, "en_3d": 1}
    assert fields[3].weight.max() == 16
    assert fields[0].output_settings["comb_threshold"] == 0x20


def test_chroma_limit_write_changes_the_output():
    # Field 3 takes CHROMA_LIMIT 8, which forces many more samples to 2-D than the reset value
    _, result, _, _ = built("registers")
    field = result.processed[3]
    assert field.output_settings["chroma_limit"] == 8
    c = np.arange(field.lines)[:, None]
    x = np.arange(jm.ACTIVE_SAMPLES)[None, :]
    block_rating = field.rating[c // 4, x // 192, (x % 192) // 16]
    at_reset = jm.blend_weight(block_rating, field.phase_class, field.temporal, field.c2d, 0x1F, 1, 0x20)
    _, chroma_at_reset = jm.blend(field.picture, field.c2d, field.temporal, at_reset)
    assert (chroma_at_reset != field.c).sum() > 500
    assert (np.abs(field.c - field.c2d) <= 8).all()
    assert not (np.abs(chroma_at_reset - field.c2d) <= 8).all()


def test_previous_vectors_of_a_row_differ():
    # Block 11 of stripe 2 stands still while its neighbours pan by an odd dy, so the previous dy
    # of the row differs in its low bit from block to block. Without a distance shift that bit
    # counts in every rating.
    _, result, _, details = built("registers")
    field = result.processed[3]
    assert details["still"] == ((0, mc.REGISTER_LINES), (560, 576))
    assert field.search_settings["dist_shift"] == 0 and field.previous_valid[0, 2].all()
    assert field.previous_dy[0, 2, 11] == 0 and (field.previous_dy[0, 2, :11] % 2 == 1).all()
    assert (field.rating[0, 2, :11] > 0).all() and field.output_settings["en_3d"] == 1


def shared_rows(previous_rows, rows):
    """Rows of a field that share vector buffer and slot with the last row of the field before in that buffer."""
    pairs = {}
    for row in range(rows):
        last = max(r for r in range(previous_rows) if r % 2 == row % 2)
        if (4 * row) % 18 == (4 * last) % 18:
            pairs[row] = last
    return pairs


def test_shared_rows_by_hand():
    assert shared_rows(2, 2) == {0: 0, 1: 1}
    assert shared_rows(4, 4) == {2: 2, 3: 3}
    assert shared_rows(19, 2) == {0: 18}
    assert shared_rows(19, 20) == {0: 18, 17: 17, 18: 18}
    assert shared_rows(3, 2) == {1: 1}
    assert shared_rows(4, 2) == {}


@pytest.mark.parametrize("name", ["row_tag_field", "row_tag_eighteen"])
def test_row_tag_cases_tell_a_blend_with_the_field_before(name):
    # Every compared record of the cut field carries C2d, and a block that took the vector and
    # rating of the row of the field before in its buffer and slot would leave with another C
    _, result, _, details = built(name)
    fields = {info.index: info for info in result.fields}
    checked = fields[mc.TAG_CUT_FIELD].result
    previous = fields[mc.TAG_CUT_FIELD - 1].result
    reference = fields[mc.TAG_CUT_FIELD - 2].result
    width = details["active_blocks"] * jm.BLOCK_WIDTH

    info = fields[mc.TAG_CUT_FIELD]
    inside = (result.source >= info.first) & (result.source < info.first + info.records)
    compared = inside & ((result.tag & 3) == jm.TAG_ACTIVE) & ~result.dont_care
    assert compared.sum() == checked.lines * width
    assert np.array_equal(result.c[compared], checked.c2d[:, :width].ravel())

    pairs = shared_rows(previous.rows, checked.rows)
    assert pairs
    shape = (checked.rows, jm.STRIPES, jm.BLOCKS)
    dx, dy, rating = (np.zeros(shape, dtype=np.int64) for _ in range(3))
    for row, last in pairs.items():
        dx[row], dy[row], rating[row] = previous.dx[last], previous.dy[last], previous.rating[last]
        assert (previous.rating[last].ravel()[:details["active_blocks"]] >= 10).all()
    windows = jm.field_windows(reference.picture, checked.rows)
    d, dl, dr, klass = jm.displaced(checked.picture, windows, dx, dy)
    temporal = checked.picture - jm.rebuild(d, dl, dr, klass)
    c = np.arange(checked.lines)[:, None]
    x = np.arange(jm.ACTIVE_SAMPLES)[None, :]
    block_rating = rating[c // 4, x // 192, (x % 192) // 16]
    settings = checked.output_settings
    weight = jm.blend_weight(block_rating, klass, temporal, checked.c2d, settings["quad_cap"], settings["en_3d"],
                             settings["chroma_limit"])
    _, blended = jm.blend(checked.picture, checked.c2d, temporal, weight)
    for row in pairs:
        lines = slice(jm.BLOCK_LINES * row, jm.BLOCK_LINES * (row + 1))
        assert (blended[lines, :width] != checked.c2d[lines, :width]).mean() > 0.9


def test_row_stamp_wrap_tells_the_vectors_of_five_fields_back():
    # Field 7 carries C2d on every compared record, both with field 6's vectors as previous
    # ones and with none, while a blend with field 2's vectors, whose field number equals field
    # 6's modulo 4, would change most of them
    _, result, _, details = built("row_stamp_wrap")
    fields = {info.index: info for info in result.fields}
    checked = fields[mc.STAMP_CHECKED_FIELD].result
    five_back = fields[mc.STAMP_CHECKED_FIELD - 5].result
    previous = fields[mc.STAMP_CHECKED_FIELD - 1].result
    blocks = details["active_blocks"]
    width = blocks * jm.BLOCK_WIDTH

    info = fields[mc.STAMP_CHECKED_FIELD]
    inside = (result.source >= info.first) & (result.source < info.first + info.records)
    compared = inside & ((result.tag & 3) == jm.TAG_ACTIVE) & ~result.dont_care
    assert compared.sum() == checked.lines * width
    assert np.array_equal(result.c[compared], checked.c2d[:, :width].ravel())

    # Single rows between, and the vectors of the pan
    assert [fields[f].result.rows for f in (1, 3)] == [1, 1]
    assert five_back.rows == previous.rows == checked.rows
    for field, vector in ((five_back, (-8, 0)), (previous, (12, 0)), (checked, (-4, 0))):
        dx = field.dx.reshape(field.rows, -1)[:, :blocks]
        dy = field.dy.reshape(field.rows, -1)[:, :blocks]
        assert ((dx == vector[0]) & (dy == vector[1])).mean() > 0.95

    # Ratings and blend with each choice of previous vectors
    def blended(previous_dx, previous_dy, valid):
        rating = jm.rating(checked.sad, checked.activity, checked.dx, checked.dy, previous_dx, previous_dy,
                           valid, checked.search_settings)
        c = np.arange(checked.lines)[:, None]
        x = np.arange(jm.ACTIVE_SAMPLES)[None, :]
        block_rating = rating[c // 4, x // 192, (x % 192) // 16]
        settings = checked.output_settings
        weight = jm.blend_weight(block_rating, checked.phase_class, checked.temporal, checked.c2d,
                                 settings["quad_cap"], settings["en_3d"], settings["chroma_limit"])
        return rating.reshape(checked.rows, -1)[:, :blocks], jm.blend(checked.picture, checked.c2d,
                                                                       checked.temporal, weight)[1][:, :width]

    valid = np.ones(checked.previous_valid.shape, dtype=bool)
    none_rating, none_c = blended(checked.previous_dx, checked.previous_dy, ~valid)
    assert checked.search_settings["nopenalty"] == 15
    assert (none_rating == 0).all() and np.array_equal(none_c, checked.c2d[:, :width])
    wrapped_rating, wrapped_c = blended(five_back.dx, five_back.dy, valid)
    assert (wrapped_rating > 0).mean() > 0.9
    for row in range(checked.rows):
        lines = slice(jm.BLOCK_LINES * row, jm.BLOCK_LINES * (row + 1))
        assert (wrapped_c[lines] != checked.c2d[lines, :width]).mean() > 0.8
def test_idle_field_end_blends_the_third_field_of_the_restart():
    # A separator that leaves the restart's field 2 on the 2-D comb must fail in every row
    stimulus, result, _, details = built("idle_field_end")
    fields = {info.index: info for info in result.fields}
    assert [info.restart for info in result.fields] == [True, True, False, False]
    assert stimulus.gap[fields[1].first] == mc.FIELD_END_PAUSE > jm.IDLE_CYCLES
    assert fields[0].may_cut and fields[0].listed == fields[0].records - jm.RELEASE_LINES * mc.LINE_LENGTH
    assert [field.reference_valid for field in result.processed] == [False, False, False, True]
    assert all(not info.may_cut and info.listed == info.records for info in result.fields[1:3])

    info = fields[3]
    checked = info.result
    inside = (result.source >= info.first) & (result.source < info.first + info.records)
    compared = inside & ((result.tag & 3) == jm.TAG_ACTIVE) & ~result.dont_care
    assert compared.sum() == checked.lines * jm.ACTIVE_SAMPLES == mc.FIELD_END_LINES[3] * jm.ACTIVE_SAMPLES
    differs = (result.c[compared] != checked.c2d.ravel()).reshape(checked.rows, -1)
    assert differs.mean() > 0.8
    assert (differs.mean(axis=1) > 0.7).all()

    # The pan's vector, and block 1 of stripe 0 in row 0
    motion = details["motion"]
    assert (checked.dx == motion[0]).mean() > 0.95 and (checked.dy == motion[1]).mean() > 0.95
    assert (checked.dx[0, 0, 1], checked.dy[0, 0, 1], checked.rating[0, 0, 1]) == (-8, 2, 10)


def test_output_settings_are_taken_at_stream_line_eight():
    builder = mc.Builder()
    scene = mc.natural_scene(5, 8)
    late = {9: [(mc.ACTIVE_END, mc.run_of(mc.write(jm.REG_COMB_THRESHOLD, 0x0000),
                                          mc.write(jm.REG_CHROMA_LIMIT, 0x0100)))]}
    early = {1: [(mc.PACKET_START, mc.write(jm.REG_QUAD_CAP, 0x0002))]}
    builder.add_field(mc.natural_field(scene, 0, (0, 0), 5, lines=8), packets=late)
    builder.add_field(mc.natural_field(scene, 1, (0, 0), 5, lines=8), packets=early)
    builder.add_field(mc.natural_field(scene, 2, (0, 0), 5, lines=8))
    result = jm.Model().run(builder.stimulus())
    settings = [info.result.output_settings for info in result.fields]
    assert settings[0] == {"quad_cap": 8, "comb_threshold": 0x40, "chroma_limit": 0x20, "en_3d": 1}
    assert settings[1] == {"quad_cap": 2, "comb_threshold": 0, "chroma_limit": 0x100, "en_3d": 1}
    assert settings[2]["quad_cap"] == 2 and settings[2]["chroma_limit"] == 0x100


def test_counters_are_exact_only_at_quiet_points():
    _, result, figure, _ = built("workload")
    reads = [(r.register, r.value, r.dont_care) for r in result.reads]
    assert reads[0][:2] == (2, 48) and reads[2][:2] == (2, 96)
    assert not reads[0][2] and not reads[2][2]
    assert reads[1][2] and reads[3][2]
    assert figure.sum() == 4
    words = mc.expect_words(result, figure)
    assert ((words[figure] >> 24) & 3 == 3).all()
    assert ((words[~figure] >> 25) & 1 == 0).all()


# Case files

def read_memh(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == mc.HEADER
    return [int(line, 16) for line in lines[1:]]


def test_case_files_are_current():
    start = time.time()
    with tempfile.TemporaryDirectory() as directory:
        for name in [*mc.CASES, *mc.EXTRA_CASES]:
            mc.write_case(name, directory)
        elapsed = time.time() - start
        for name in [*mc.CASES, *mc.EXTRA_CASES]:
            for kind in ("stim", "events", "expect", "fields"):
                fresh = os.path.join(directory, name, kind + ".memh")
                kept = os.path.join(ROOT, "tests", "cases", name, kind + ".memh")
                assert os.path.exists(kept), kept
                with open(fresh) as a, open(kept) as b:
                    assert a.read() == b.read(), f"{kept} differs from model/make_cases.py output"
    assert elapsed < 60


@pytest.mark.parametrize("name", list(mc.CASES))
def test_case_file_format(name):
    folder = os.path.join(ROOT, "tests", "cases", name)
    stim = read_memh(os.path.join(folder, "stim.memh"))
    events = read_memh(os.path.join(folder, "events.memh"))
    expect = read_memh(os.path.join(folder, "expect.memh"))
    fields = read_memh(os.path.join(folder, "fields.memh"))
    assert events[-1] == 0xFFFFFFFF and fields[-1] == 0xFFFFFFFF
    assert all(word >> 16 >= 8 and (word >> 15) & 1 == 0 for word in stim)
    assert sum(1 for word in stim if (word >> 13) & 1) == len(fields) - 1
    for word in events[:-1]:
        assert 1 <= word >> 28 <= 7 and word & 0x7FFFFF < len(stim)
    assert all(word >> 27 == 0 for word in expect)
    assert all(not (word >> 26) & 1 or ((word >> 20) & 3 == 2 and not (word >> 24) & 1) for word in expect)
    starts = [word & 0xFFFFFF for word in fields[:-1]]
    assert starts == sorted(starts) and starts[-1] <= len(expect)
    for word in fields[:-1]:
        if (word >> 24) & 1:
            assert (expect[word & 0xFFFFFF] >> 23) & 1
    assert len(stim) < 110000
