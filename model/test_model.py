# ===========================================================================
# test_model.py : checks of the Sterna-VSR reference model
# ===========================================================================

import filecmp
import math
import os
import random
import subprocess
import sys

import pytest

import vsr_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, "tests", "cases")

# ---------------------------------------------------------------------------
# Sine table
# ---------------------------------------------------------------------------


def test_sine_table_endpoints():
    assert len(model.SINE_TABLE) == 129
    assert model.SINE_TABLE[0] == 0
    assert model.SINE_TABLE[64] == 11585
    assert model.SINE_TABLE[128] == 16384


def test_sine_table_rounding_margin():
    # Every entry lies well away from a rounding boundary, so the table does
    # not depend on the last bit of the floating-point sine
    for k in range(129):
        exact = 16384 * math.sin(math.pi * k / 256)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6


def test_sine_and_cosine_all_slices():
    for s in range(512):
        angle = 2 * math.pi * s / 512
        assert abs(model.sine(s) - 16384 * math.sin(angle)) <= 1
        assert abs(model.cosine(s) - 16384 * math.cos(angle)) <= 1
        assert abs(model.sine(s)) <= 16384


def test_quarter_points():
    assert [model.sine(s) for s in (0, 128, 256, 384)] == [0, 16384, 0, -16384]
    assert [model.cosine(s) for s in (0, 128, 256, 384)] == [16384, 0, -16384, 0]
    assert model.window_planes(0)[0] == (model.sine(511), model.cosine(511))

# ---------------------------------------------------------------------------
# Bank mapping
# ---------------------------------------------------------------------------


def test_bank_mapping_is_one_to_one():
    seen = set()
    for half in (0, 1):
        for k in range(model.WORDS):
            z, c = model.word_position(k)
            assert model.word_index(z, c) == k
            seen.add((model.bank_of(z, c), model.address_of(z, c, half)))
    assert len(seen) == 2 * model.WORDS


def test_bank_hash_spreads_diagonal():
    counts = [0] * 16
    for w in range(128):
        counts[model.bank_of(w, w >> 2)] += 1
    assert counts == [8] * 16


def test_bank_hash_spreads_column():
    for c in range(32):
        banks = {model.bank_of(z, c) for z in range(16)}
        assert len(banks) == 16

# ---------------------------------------------------------------------------
# Crossing
# ---------------------------------------------------------------------------


def test_reciprocal_range():
    assert model.reciprocal(1 << 16) == (1 << 18) - 1
    assert model.reciprocal((1 << 17) - 1) == (1 << 17) + 1
    assert model.reciprocal(81920) == 209715


def test_crossing_by_hand():
    # Plane at slice 0 (S = 0, C = 16384), edge from (800, -160, 0) to
    # (800, 160, 160). D = -2560 and 2560, so den = 5120, sh = 4,
    # recip = 209715 and t = 32767. r = 800, z = 79, so q = 50, w = 68.
    d_i, rho_i = model.plane_terms((800, -160), 0, 16384)
    d_j, rho_j = model.plane_terms((800, 160), 0, 16384)
    assert (d_i, d_j) == (-2621440, 2621440)
    assert model.crossing_parameter(d_i, d_j) == 32767
    assert model.crossing(d_i, rho_i, 0, d_j, rho_j, 160) == (50, 68)

    # Radius 1000 is 62.5 px and must floor to 62
    d_i, rho_i = model.plane_terms((1000, -160), 0, 16384)
    d_j, rho_j = model.plane_terms((1000, 160), 0, 16384)
    assert model.crossing(d_i, rho_i, -40, d_j, rho_j, 40) == (62, 63)


def test_segment_by_hand():
    # Second crossing on edge (2, 0): r = 1600 - 400, z = -160 + 79
    triangle = model.Triangle(((800, -160, 0), (800, 160, 160), (1600, 160, -160)), 0xF0)
    planes = model.window_planes(1)
    assert planes[0] == (0, 16384)
    assert model.segment(triangle, *planes[0]) == ((50, 68), (75, 58))


def test_crossing_parameter_saturates():
    assert model.crossing_parameter(-(1 << 20), 0) == 0xFFFF
    assert model.crossing_parameter(-1024, 1 << 25) == 1


def test_no_segment_when_plane_not_crossed():
    triangle = model.Triangle(((800, 100, 0), (900, 200, 0), (1000, 150, 0)), 0x80)
    assert model.segment(triangle, 0, 16384) is None

# ---------------------------------------------------------------------------
# Walk, filter and coalescing
# ---------------------------------------------------------------------------


def test_walk_by_hand():
    assert model.walk((0, 0), (4, 2)) == [(0, 0), (1, 0), (2, 1), (3, 1), (4, 2)]
    assert model.walk((5, 5), (5, 5)) == [(5, 5)]


def test_walk_endpoints_and_steps():
    rng = random.Random(7)
    for _ in range(500):
        start = (rng.randrange(-20, 150), rng.randrange(-20, 150))
        end = (rng.randrange(-20, 150), rng.randrange(-20, 150))
        pixels = model.walk(start, end)
        assert pixels[0] == start
        assert pixels[-1] == end
        assert len(pixels) == model.walk_steps(start, end)
        assert len(pixels) == max(abs(end[0] - start[0]), abs(end[1] - start[1])) + 1
        for a, b in zip(pixels, pixels[1:]):
            assert max(abs(a[0] - b[0]), abs(a[1] - b[1])) == 1


def test_filter_taps():
    intensity, weight = 0xA7, 0x40
    full, fraction = 0xA, 2
    assert model.increments(0, intensity, weight) == (fraction, 0, 0, 0)
    assert model.increments(1, intensity, weight) == (full, fraction, 0, 0)
    assert model.increments(3, intensity, weight) == (0, fraction, full, fraction)
    assert model.increments(5, intensity, weight) == (0, 0, 0, fraction)
    assert model.increments(2, 0xFF, 0xFF) == (15, 15, 15, 0)


def test_coalescing():
    inc = (1, 2, 3, 4)
    pixels = [(126, 0), (127, 0), (128, 0), (3, 5), (4, 5), (5, 6), (-1, 6), (2, 7), (3, 7)]
    updates = model.coalesce(pixels, inc)
    assert [(u.z, u.c, u.mask) for u in updates] == [
        (0, 31, 0b1100), (5, 0, 0b1000), (5, 1, 0b0001), (6, 1, 0b0010), (7, 0, 0b1100)]
    word = model.encode_update(updates[0])
    assert model.decode_update(word) == updates[0]
    assert word == 0 | (31 << 7) | (0b1100 << 12) | (0x4321 << 16)

# ---------------------------------------------------------------------------
# Merge and window
# ---------------------------------------------------------------------------


def test_saturation():
    word = model.merge(0, 0b0101, (9, 0, 15, 1))
    assert [model.pixel(word, 0, s) for s in range(4)] == [9, 0, 15, 1]
    assert [model.pixel(word, 1, s) for s in range(4)] == [0, 0, 0, 0]
    word = model.merge(word, 0b0001, (9, 1, 1, 14))
    assert [model.pixel(word, 0, s) for s in range(4)] == [15, 1, 15, 15]
    assert model.merge(word, 0, (15, 15, 15, 15)) == word


def test_merge_order_is_free():
    rng = random.Random(11)
    updates = [(rng.randrange(16), tuple(rng.randrange(16) for _ in range(4)))
               for _ in range(40)]
    forward = 0
    for mask, inc in updates:
        forward = model.merge(forward, mask, inc)
    backward = 0
    for mask, inc in reversed(updates):
        backward = model.merge(backward, mask, inc)
    assert forward == backward


def test_cull_and_empty_beats():
    planes = model.window_planes(100)
    inside = model.Triangle(((410, 1128, 0), (371, 1141, 100), (400, 1160, -100)), 0x80)
    behind = model.Triangle(((-410, -1128, 0), (-371, -1141, 100), (-400, -1160, -100)), 0x80)
    assert not model.culled(inside, planes)
    assert model.culled(behind, planes)
    result = model.render_window([inside, None, behind], 100, 0x40)
    assert result.dealt == 1
    assert result.steps > 0


def test_beat_round_trip():
    triangle = model.Triangle(((-2048, 2047, -1), (0, 1, -2), (5, -6, 7)), 0xC3)
    beat = model.pack_beat(triangle, True, reserved=0x7FF)
    assert beat >> 128 == 1
    assert model.unpack_beat(beat) == (triangle, 1)
    assert model.unpack_beat(model.pack_beat(None, False, reserved=123)) == (None, 0)

# ---------------------------------------------------------------------------
# Generated cases
# ---------------------------------------------------------------------------


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def case_names():
    # Other benches keep their own inputs beside the model's cases
    if not os.path.isdir(CASES):
        return []
    return sorted(name for name in os.listdir(CASES)
                  if os.path.isfile(os.path.join(CASES, name, "meta.hex")))


def test_cases_present():
    assert set(case_names()) >= {"workload", "small", "hotword", "spread",
                                 "windows", "culled_tail", "sweep"}


def test_cases_reproducible(tmp_path):
    subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"),
                    "--out", str(tmp_path), "--quiet"], check=True)
    for name in case_names():
        files = sorted(os.listdir(os.path.join(CASES, name)))
        match, mismatch, errors = filecmp.cmpfiles(
            os.path.join(CASES, name), str(tmp_path / name), files, shallow=False)
        assert mismatch == [] and errors == [], (name, mismatch, errors)


@pytest.mark.parametrize("name", case_names())
def test_case_files_agree(name):
    folder = os.path.join(CASES, name)
    meta = [int(v, 16) for v in read_hex(os.path.join(folder, "meta.hex"))]
    windows = [int(v, 16) for v in read_hex(os.path.join(folder, "windows.hex"))]
    beats = [int(v, 16) for v in read_hex(os.path.join(folder, "beats.hex"))]
    image = read_hex(os.path.join(folder, "image.hex"))
    assert len(meta) == 8 and meta[6:] == [0, 0]
    assert meta[0] == len(windows)
    assert meta[1] == len(beats)
    assert len(image) == 4096 * len(windows)
    assert sum(beat >> 128 for beat in beats) == len(windows)
    assert beats[-1] >> 128 == 1

    scene = []
    for beat in beats:
        scene.append(beat)
        if beat >> 128:
            break
    result = model.render_beats(scene, windows[0], meta[2])
    assert [meta[3], meta[4], meta[5]] == [result.steps, result.dealt, result.updates]
    assert image[:4096] == [f"{word:016X}" for word in result.image]


def rounded_end(triangle, s0):
    # A crossing one or two units of 2^-20 rows below a row boundary, with
    # its end and the pixel above it in the image
    boundary = 1 << 20
    for sin_value, cos_value in model.window_planes(s0):
        terms = [model.plane_terms(v, sin_value, cos_value) for v in triangle.vertices]
        for i, j in model.EDGES:
            if (terms[i][0] < 0) == (terms[j][0] < 0):
                continue
            z_i = triangle.vertices[i][2]
            z_j = triangle.vertices[j][2]
            t = model.crossing_parameter(terms[i][0], terms[j][0])
            q, w = model.crossing(terms[i][0], terms[i][1], z_i, terms[j][0], terms[j][1], z_j)
            height = t * (z_j - z_i) + (z_i << 16)
            if height % boundary >= boundary - 2 and model.in_range((q, w + 1)):
                return True
    return False


def rounding_windows(folder):
    windows = [int(v, 16) for v in read_hex(os.path.join(folder, "windows.hex"))]
    beats = [int(v, 16) for v in read_hex(os.path.join(folder, "beats.hex"))]
    found = [False] * len(windows)
    window = 0
    for beat in beats:
        triangle, last = model.unpack_beat(beat)
        if triangle is not None and rounded_end(triangle, windows[window]):
            found[window] = True
        window += last
    return found


def test_sweep_rounding():
    assert all(rounding_windows(os.path.join(CASES, "sweep")))


def read_windows(folder):
    # The triangles of each window with its first slice
    starts = [int(v, 16) for v in read_hex(os.path.join(folder, "windows.hex"))]
    beats = [int(v, 16) for v in read_hex(os.path.join(folder, "beats.hex"))]
    windows = [[] for _ in starts]
    window = 0
    for beat in beats:
        triangle, last = model.unpack_beat(beat)
        windows[window].append(triangle)
        window += last
    return list(zip(starts, windows))


def lane_zero(triangles, s0):
    # Triangles that lane 0 takes when every lane is ready
    planes = model.window_planes(s0)
    dealt = [t for t in triangles if t is not None and not model.culled(t, planes)]
    return dealt[0::4]


def column_end(triangle, s0):
    # A crossing one unit of 2^-20 columns below a column boundary, with its
    # end and the pixel beyond it in the image
    boundary = 1 << 20
    for sin_value, cos_value in model.window_planes(s0):
        terms = [model.plane_terms(v, sin_value, cos_value) for v in triangle.vertices]
        for i, j in model.EDGES:
            if (terms[i][0] < 0) == (terms[j][0] < 0):
                continue
            r_i = terms[i][1] >> 14
            r_j = terms[j][1] >> 14
            t = model.crossing_parameter(terms[i][0], terms[j][0])
            q, w = model.crossing(terms[i][0], terms[i][1], triangle.vertices[i][2],
                                  terms[j][0], terms[j][1], triangle.vertices[j][2])
            radius = t * (r_j - r_i) + (r_i << 16)
            if radius % boundary == boundary - 1 and model.in_range((q + 1, w)):
                return True
    return False


def test_sweep_column_rounding():
    found = [any(column_end(t, s0) for t in lane_zero(triangles, s0))
             for s0, triangles in read_windows(os.path.join(CASES, "sweep"))]
    assert all(found), found


def offset_crossing(radial, height):
    # The crossing with a constant added to each sum, as a low-bit fault of
    # either start term would add it
    def crossing(d_i, rho_i, z_i, d_j, rho_j, z_j):
        t = model.crossing_parameter(d_i, d_j)
        r_i = rho_i >> 14
        r_j = rho_j >> 14
        r = (t * (r_j - r_i) + (r_i << 16) + radial) >> 16
        z = (t * (z_j - z_i) + (z_i << 16) + height) >> 16
        return r >> 4, (z >> 4) + 64
    return crossing


@pytest.mark.parametrize("radial, height", [(1, 0), (2, 0), (0, 2)])
def test_sweep_shows_sum_faults(monkeypatch, radial, height):
    # The fault sits in lane 0 alone, where the sign-off mutants are placed
    folder = os.path.join(CASES, "sweep")
    weight = [int(v, 16) for v in read_hex(os.path.join(folder, "meta.hex"))][2]
    faulty = offset_crossing(radial, height)
    changed = []
    for s0, triangles in read_windows(folder):
        planes = model.window_planes(s0)
        image = [0] * model.WORDS
        chosen = set(map(id, lane_zero(triangles, s0)))
        for triangle in triangles:
            if triangle is None or model.culled(triangle, planes):
                continue
            if id(triangle) in chosen:
                monkeypatch.setattr(model, "crossing", faulty)
            updates, _ = model.updates_for_triangle(triangle, planes, weight)
            monkeypatch.undo()
            for update in updates:
                k = model.word_index(update.z, update.c)
                image[k] = model.merge(image[k], update.mask, update.inc)
        changed.append(image != model.render_window(triangles, s0, weight).image)
    assert all(changed), changed


def test_workload_load():
    folder = os.path.join(CASES, "workload")
    meta = [int(v, 16) for v in read_hex(os.path.join(folder, "meta.hex"))]
    beats = [int(v, 16) for v in read_hex(os.path.join(folder, "beats.hex"))]
    result = model.render_beats(beats, 100, meta[2])
    assert len(beats) == 4096 and result.dealt == 4096
    assert 220000 <= result.steps <= 228000
    for lane in result.lane_steps:
        assert abs(lane - result.steps / 4) <= 0.02 * result.steps / 4
