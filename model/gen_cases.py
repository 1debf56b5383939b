#!/usr/bin/env python3
"""
===========================================================================
gen_cases.py : writes the Sterna-VSR testbench cases
===========================================================================
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vsr_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FRACTION = 256
UNIT = 16
SUPPORTED_STEPS = 55

# ---------------------------------------------------------------------------
# Geometry in integers
# ---------------------------------------------------------------------------


def direction(angle):
    # Angles are in 1/256 of a slice, between table points by linear
    # interpolation of the sine and cosine
    s = angle // FRACTION
    f = angle % FRACTION
    cos_value = (FRACTION - f) * model.cosine(s) + f * model.cosine(s + 1)
    sin_value = (FRACTION - f) * model.sine(s) + f * model.sine(s + 1)
    return cos_value, sin_value


def point(radius, angle, z, tangent=0):
    cos_value, sin_value = direction(angle)
    half = 1 << 21
    x = (radius * cos_value - tangent * sin_value + half) >> 22
    y = (radius * sin_value + tangent * cos_value + half) >> 22
    return (x, y, z)


def clamp(value, low, high):
    return max(low, min(high, value))


def slice_angle(s, fraction=0):
    return s * FRACTION + fraction


def row_z(w):
    return (w - 64) * UNIT


def triangle_steps(triangle, planes):
    steps = 0
    for sin_value, cos_value in planes:
        ends = model.segment(triangle, sin_value, cos_value)
        if ends is not None:
            steps += model.walk_steps(*ends)
    return steps

# ---------------------------------------------------------------------------
# Triangle makers
# ---------------------------------------------------------------------------


def wedge_shape(rng, s0):
    # Vertex angles in [s0-1.5, s0+4.5] slices, with at least one plane
    # strictly inside their range.
    low = slice_angle(s0 - 1) - FRACTION // 2
    high = slice_angle(s0 + 4) + FRACTION // 2
    planes = [slice_angle(s0 - 1 + p) for p in range(model.PLANES)]
    while True:
        angles = [rng.randrange(low, high + 1) for _ in range(3)]
        if any(min(angles) < a < max(angles) for a in planes):
            return angles


def wedge_triangle(rng, s0, radius, z, size, intensity, spread=None):
    angles = wedge_shape(rng, s0)
    offsets = spread or [(rng.randrange(-size, size + 1),
                          rng.randrange(-size, size + 1)) for _ in range(3)]
    vertices = []
    for angle, (dr, dz) in zip(angles, offsets):
        r = clamp(radius + dr, 1, 2040)
        vertices.append(point(r, angle, clamp(z + dz, -2048, 2047)))
    return model.Triangle(tuple(vertices), intensity)


def random_wedge_triangle(rng, s0, size_low, size_high):
    radius = rng.randrange(8 * UNIT, 120 * UNIT + 1)
    z = row_z(rng.randrange(0, 128)) + rng.randrange(UNIT)
    size = rng.randrange(size_low * UNIT, size_high * UNIT + 1)
    return wedge_triangle(rng, s0, radius, z, size, rng.randrange(0x10, 0x100))


def outside_triangle(rng, s0):
    # Wholly before plane 0 or after plane 5
    if rng.randrange(2):
        low, high = slice_angle(s0 + 5), slice_angle(s0 + 100)
    else:
        low, high = slice_angle(s0 - 100), slice_angle(s0 - 2)
    vertices = tuple(point(rng.randrange(UNIT, 120 * UNIT),
                           rng.randrange(low, high),
                           rng.randrange(-1024, 1024)) for _ in range(3))
    return model.Triangle(vertices, rng.randrange(0x100))


def straddle_triangle(rng, s0):
    # One vertex in the wedge, two across the axis, so that part of every
    # segment has negative radius
    inside = rng.randrange(slice_angle(s0), slice_angle(s0 + 3))
    across = inside + slice_angle(256)
    vertices = (
        point(rng.randrange(20 * UNIT, 60 * UNIT), inside, rng.randrange(-400, 400)),
        point(rng.randrange(10 * UNIT, 40 * UNIT), across - slice_angle(6), rng.randrange(-400, 400)),
        point(rng.randrange(10 * UNIT, 40 * UNIT), across + slice_angle(6), rng.randrange(-400, 400)))
    return model.Triangle(vertices, rng.randrange(0x40, 0x100))


def height_sum(t, z_i, z_j):
    # Crossing height in 2^-20 rows, before the row offset
    return t * (z_j - z_i) + (z_i << 16)


RISES = sorted(range(-1024, 1025), key=abs)


def rounding_triangle(rng, s0):
    # The crossing parameter is rounded down, so t * dz can end one or two
    # units below a multiple of 2^16. Raising both vertices of such an edge
    # until the crossing is in the top sixteenth of its row puts the height
    # just under a row boundary, where any error in the low bits of the sum
    # moves the end up a row.
    planes = model.window_planes(s0)
    boundary = 1 << 20
    while True:
        triangle = random_wedge_triangle(rng, s0, 1, 16)
        for sin_value, cos_value in planes:
            terms = [model.plane_terms(v, sin_value, cos_value) for v in triangle.vertices]
            for i, j in model.EDGES:
                if (terms[i][0] < 0) == (terms[j][0] < 0):
                    continue
                t = model.crossing_parameter(terms[i][0], terms[j][0])
                rise = next((dz for dz in RISES if (t * dz) % (1 << 16) >= (1 << 16) - 2), None)
                if rise is None:
                    continue
                z_i = triangle.vertices[i][2]
                z_i += (15 - z_i - ((t * rise) >> 16)) % 16
                z_j = z_i + rise
                if not (-2048 <= z_i <= 2047 and -2048 <= z_j <= 2047):
                    continue

                vertices = [list(v) for v in triangle.vertices]
                vertices[i][2] = z_i
                vertices[j][2] = z_j
                lifted = model.Triangle(tuple(tuple(v) for v in vertices), triangle.intensity)
                q, w = model.crossing(terms[i][0], terms[i][1], z_i,
                                      terms[j][0], terms[j][1], z_j)
                if model.culled(lifted, planes) or not model.in_range((q, w + 1)):
                    continue
                assert height_sum(t, z_i, z_j) % boundary >= boundary - 2
                return lifted


def radial_sum(t, r_i, r_j):
    # Crossing radius in 2^-20 columns
    return t * (r_j - r_i) + (r_i << 16)


def quarter_plane(s0):
    # A plane at slice 0, 128, 256 or 384, where the radius of a vertex is
    # one of its coordinates and its distance depends on the other alone
    for sin_value, cos_value in model.window_planes(s0):
        if sin_value == 0 or cos_value == 0:
            return sin_value, cos_value
    raise ValueError(f"window {s0} has no plane at a quarter point")


def column_triangle(rng, s0):
    # The radial form of the rounding triangle. On a quarter plane the
    # radius can be moved without moving the crossing parameter, so the edge
    # is given the smallest radial rise with t * dr one unit below a multiple
    # of 2^16, and both ends are moved out until the crossing lies in the
    # last sixteenth of its column.
    planes = model.window_planes(s0)
    sin_value, cos_value = quarter_plane(s0)
    axis = 0 if sin_value == 0 else 1
    sign = (cos_value if sin_value == 0 else sin_value) // model.COEF_ONE
    boundary = 1 << 20
    while True:
        triangle = random_wedge_triangle(rng, s0, 1, 16)
        terms = [model.plane_terms(v, sin_value, cos_value) for v in triangle.vertices]
        for i, j in model.EDGES:
            if (terms[i][0] < 0) == (terms[j][0] < 0):
                continue
            t = model.crossing_parameter(terms[i][0], terms[j][0])
            rise = next((dr for dr in RISES if (t * dr) % (1 << 16) == (1 << 16) - 1), None)
            if rise is None:
                continue
            r_i = terms[i][1] >> 14
            r_i += (15 - r_i - ((t * rise) >> 16)) % 16
            r_j = r_i + rise
            if not (0 <= r_i <= 2047 and 0 <= r_j <= 2047):
                continue

            vertices = [list(v) for v in triangle.vertices]
            vertices[i][axis] = sign * r_i
            vertices[j][axis] = sign * r_j
            moved = model.Triangle(tuple(tuple(v) for v in vertices), triangle.intensity)
            moved_terms = [model.plane_terms(v, sin_value, cos_value) for v in moved.vertices]
            q, w = model.crossing(moved_terms[i][0], moved_terms[i][1], vertices[i][2],
                                  moved_terms[j][0], moved_terms[j][1], vertices[j][2])
            if model.culled(moved, planes) or not model.in_range((q + 1, w)):
                continue
            assert model.crossing_parameter(moved_terms[i][0], moved_terms[j][0]) == t
            assert radial_sum(t, moved_terms[i][1] >> 14, moved_terms[j][1] >> 14) % boundary == boundary - 1
            return moved


def strip(s0, start, end, intensity):
    # Two thin triangles over the window on the plane tangent at the window
    # centre. Every plane cuts them along the radial-vertical line from start
    # to end (pixel coordinates), split at the shared diagonal.
    centre = slice_angle(s0 + 1, FRACTION // 2)
    radius_a = start[0] * UNIT + UNIT // 2
    radius_b = end[0] * UNIT + UNIT // 2
    z_a = row_z(start[1]) + UNIT // 2
    z_b = row_z(end[1]) + UNIT // 2
    width = max(radius_a, radius_b) * 45 // 1000 + UNIT
    a_minus = point(radius_a, centre, z_a, -width)
    a_plus = point(radius_a, centre, z_a, width)
    b_minus = point(radius_b, centre, z_b, -width)
    b_plus = point(radius_b, centre, z_b, width)
    return (model.Triangle((a_minus, b_minus, b_plus), intensity),
            model.Triangle((a_minus, b_plus, a_plus), intensity))

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------


class Case:
    def __init__(self, name, weight):
        self.name = name
        self.weight = weight
        self.windows = []

    def add(self, s0, triangles, reserved=None):
        self.windows.append((s0, list(triangles), reserved or {}))


def workload_case():
    s0 = 100
    planes = model.window_planes(s0)
    target = 225000

    def build(scale):
        rng = random.Random(4096)
        triangles = []
        while len(triangles) < 4096:
            radius = rng.randrange(8 * UNIT, 120 * UNIT + 1)
            z = row_z(rng.randrange(0, 128)) + rng.randrange(UNIT)
            spread = [(rng.randrange(-1024, 1025) * scale >> 10,
                       rng.randrange(-1024, 1025) * scale >> 10) for _ in range(3)]
            triangle = wedge_triangle(rng, s0, radius, z, 0,
                                      rng.randrange(0x08, 0x60), spread)

            # Vertices near the axis lose their angle to rounding
            if model.culled(triangle, planes) or triangle_steps(triangle, planes) == 0:
                continue
            triangles.append(triangle)
        return triangles

    low, high = 1 * UNIT, 40 * UNIT
    while high - low > 1:
        scale = (low + high) // 2
        total = sum(triangle_steps(t, planes) for t in build(scale))
        if total < target:
            low = scale
        else:
            high = scale
    triangles = build(high)

    # Deal evenly: groups of four similar triangles, one to each lane, the
    # largest to the lane with the least work so far
    rng = random.Random(55)
    steps = [triangle_steps(t, planes) for t in triangles]
    order = sorted(range(len(triangles)), key=lambda i: steps[i])
    groups = [order[i:i + 4] for i in range(0, len(order), 4)]
    rng.shuffle(groups)
    load = [0] * 4
    stream = []
    for group in groups:
        group = sorted(group, key=lambda i: -steps[i])
        lanes = sorted(range(4), key=lambda lane: load[lane])
        slot = [None] * 4
        for lane, index in zip(lanes, group):
            slot[lane] = index
            load[lane] += steps[index]
        stream.extend(triangles[i] for i in slot)

    case = Case("workload", 0x40)
    case.add(s0, stream)
    return case


def small_case():
    s0 = 300
    rng = random.Random(256)
    planes = model.window_planes(s0)
    outside = set(rng.sample(range(256), 64))
    triangles = []
    while len(triangles) < 256:
        kind = rng.randrange(16)
        if len(triangles) in outside:
            triangle = outside_triangle(rng, s0)
        elif kind < 2:
            triangle = straddle_triangle(rng, s0)
        elif kind < 4:
            # Large, partly above or below the image rows and past 127 px
            triangle = wedge_triangle(rng, s0, rng.randrange(90 * UNIT, 125 * UNIT),
                                      rng.choice((-1, 1)) * rng.randrange(900, 1400),
                                      60 * UNIT, rng.randrange(0x10, 0x100))
        else:
            triangle = random_wedge_triangle(rng, s0, 0, rng.choice((1, 4, 12, 30)))
        if model.culled(triangle, planes) != (len(triangles) in outside):
            continue
        triangles.append(triangle)

    # Two empty beats inside the scene and some set reserved bits
    triangles.insert(100, None)
    triangles.insert(200, None)
    reserved = {}
    for index in rng.sample(range(len(triangles)), 24):
        if triangles[index] is None:
            reserved[index] = rng.getrandbits(127)
        else:
            reserved[index] = rng.randrange(1, 0x800)
    case = Case("small", 0xA0)
    case.add(s0, triangles, reserved)
    return case


def hotword_case():
    s0 = 40
    rng = random.Random(64)
    centre = slice_angle(s0 + 1, FRACTION // 2)
    radius = 50 * UNIT + 6
    z = row_z(70) + 6

    def nearby(dr, dz, intensity):
        width = 3 * UNIT
        return model.Triangle((
            point(radius + dr, centre, z + dz, -width),
            point(radius + dr, centre, z + dz - 2 * UNIT, width),
            point(radius + dr + UNIT, centre, z + dz + 2 * UNIT, width)), intensity)

    copy = nearby(0, 0, 0x50)
    triangles = []
    for _ in range(16):
        triangles.extend([copy] * 4)
        for _ in range(2):
            triangles.append(nearby(rng.randrange(-UNIT, UNIT + 1),
                                   rng.randrange(-UNIT, UNIT + 1),
                                   rng.randrange(0x20, 0x100)))
    case = Case("hotword", 0x40)
    case.add(s0, triangles)
    return case


def spread_case():
    case = Case("spread", 0x40)

    # Cylinder wall at radius 100 px, word column 25
    s0 = 200
    triangles = []
    for radius in (100, 100, 101, 101, 102, 102, 103, 103):
        triangles.extend(strip(s0, (radius, 0), (radius, 127), 0x30))
    for bottom in range(0, 128, 16):
        triangles.extend(strip(s0, (100, bottom), (100, bottom + 15), 0x20))
    case.add(s0, triangles)

    # One column, rows two apart on consecutive triangles
    s0 = 330
    triangles = []
    for bottom in (4, 40, 76):
        first = [strip(s0, (40, bottom + 2 * k), (40, bottom + 2 * k + 40), 0x40)
                 for k in range(4)]
        triangles.extend(pair[0] for pair in first)
        triangles.extend(pair[1] for pair in first)
    case.add(s0, triangles)

    # 45-degree lines q - w = offset and q + w = 127
    s0 = 460
    triangles = []
    for offset in (-64, -32, 0, 32):
        low = max(0, -offset)
        high = min(127, 127 - offset)
        triangles.extend(strip(s0, (low + offset, low), (high + offset, high), 0x50))
    for start in range(0, 128, 32):
        triangles.extend(strip(s0, (start, 127 - start), (start + 31, 96 - start), 0x50))
    case.add(s0, triangles)
    return case


def windows_case():
    rng = random.Random(3)
    case = Case("windows", 0x20)
    case.add(8, [random_wedge_triangle(rng, 8, 1, 20) for _ in range(48)])
    case.add(12, [None])
    case.add(16, [random_wedge_triangle(rng, 16, 1, 20) for _ in range(48)])
    return case


def culled_tail_case():
    s0 = 200
    rng = random.Random(577)
    planes = model.window_planes(s0)
    triangles = [random_wedge_triangle(rng, s0, 1, 16) for _ in range(64)]
    while len(triangles) < 64 + 512:
        triangle = outside_triangle(rng, s0)
        if model.culled(triangle, planes):
            triangles.append(triangle)
    triangles.append(random_wedge_triangle(rng, s0, 12, 16))
    case = Case("culled_tail", 0x40)
    case.add(s0, triangles)
    return case


def sweep_case():
    rng = random.Random(511)
    rounding = random.Random(1021)
    columns = random.Random(2039)
    case = Case("sweep", 0xFF)

    # The rounding triangles lead each window, so that lane 0 takes the
    # first of each kind
    for s0 in (126, 254, 382, 510, 0):
        triangles = [rounding_triangle(rounding, s0) for _ in range(4)]
        triangles.extend(column_triangle(columns, s0) for _ in range(4))
        triangles.extend(random_wedge_triangle(rng, s0, 1, 16) for _ in range(32))
        case.add(s0, triangles)
    return case


def lockstep_case():
    # The supported load with the lanes in step. Window 0 deals one triangle
    # 4,096 times, so the four lanes walk the same words; window 1 deals
    # four copies 16 rows apart in turn, so each lane walks its own words in
    # the same order of banks.
    s0 = 448
    vertices = ((1216, -1290, -225), (1216, -1151, 5), (1343, -1187, -219))
    copies = [model.Triangle(tuple((x, y, z + 256 * k) for x, y, z in vertices), 244)
              for k in range(4)]
    case = Case("lockstep", 0x40)
    case.add(s0, [copies[0]] * 4096)
    case.add(s0, copies * 1024)
    return case


def filter_edge_case():
    # 24 small triangles, each across all six planes within one pixel, so
    # that every pixel touched shows the filter taps of one triangle
    s0 = 300
    low = slice_angle(s0 - 1) - FRACTION // 2
    high = slice_angle(s0 + 4) + FRACTION // 2
    triangles = []
    for index in range(24):
        radius = (5 + (index % 6)) * UNIT + UNIT // 2
        z = row_z(20 + 4 * (index // 6) + 16 * (index % 3)) + UNIT // 2
        triangles.append(model.Triangle((
            point(radius, low, z - 2),
            point(radius, high, z - 2),
            point(radius, (low + high) // 2, z + 2)), 128))
    case = Case("filter_edge", 0x00)
    case.add(s0, triangles)
    return case


def random55_case():
    # 4,096 different triangles of exactly 55 pixel steps, each across all
    # six planes, at random places: the supported load without a pattern
    s0 = 200
    planes = model.window_planes(s0)
    rng = random.Random(5555)
    low = slice_angle(s0 - 1) - FRACTION // 2
    high = slice_angle(s0 + 4) + FRACTION // 2
    triangles = []
    while len(triangles) < 4096:
        radius = rng.randrange(8 * UNIT, 120 * UNIT + 1)
        z = row_z(rng.randrange(10, 118)) + rng.randrange(UNIT)
        vertices = []
        for angle in (low, high, rng.randrange(low, high + 1)):
            vertices.append(point(clamp(radius + rng.randrange(-224, 225), 1, 2040), angle,
                                  clamp(z + rng.randrange(-224, 225), -2048, 2047)))
        triangle = model.Triangle(tuple(vertices), rng.randrange(0x08, 0x60))
        if model.culled(triangle, planes) or triangle_steps(triangle, planes) != SUPPORTED_STEPS:
            continue
        triangles.append(triangle)
    case = Case("random55", 0x40)
    case.add(s0, triangles)
    return case


def busiest_shape(case, key):
    s0, triangles, _ = case.windows[0]
    planes = model.window_planes(s0)
    best = None
    for triangle in triangles:
        if triangle is None or model.culled(triangle, planes):
            continue
        updates, steps = model.updates_for_triangle(triangle, planes, case.weight)
        load = model.busiest_bank(updates, key)
        if steps <= SUPPORTED_STEPS and (best is None or load > best[0]):
            best = (load, triangle)
    return s0, best[1]


def lockstep_shapes_case():
    # Three shapes of the supported load, each dealt 4,096 times. The first
    # loads one bank most, the second most after merging updates of one word
    # and mask, and the third has the most distinct words on one bank, so
    # that no merge of a lane's updates reduces its accesses.
    case = Case("lockstep_shapes", 0x40)
    random55 = random55_case()
    workload = workload_case()
    for source, key in ((random55, model.MERGE_KEYS["none"]),
                        (random55, model.MERGE_KEYS["word and mask"]),
                        (workload, model.MERGE_KEYS["word"])):
        s0, triangle = busiest_shape(source, key)
        case.add(s0, [triangle] * 4096)
    return case


CASES = (workload_case, small_case, hotword_case, spread_case, windows_case,
         culled_tail_case, sweep_case, lockstep_case, filter_edge_case,
         random55_case, lockstep_shapes_case)

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------


def banner(name):
    rule = "// " + "=" * 72
    return [rule, f"// {name} : generated by model/gen_cases.py, do not edit", rule]


def write_lines(path, lines):
    name = os.path.basename(path)
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(banner(name) + lines) + "\n")


def write_case(case, out):
    folder = os.path.join(out, case.name)
    os.makedirs(folder, exist_ok=True)
    beats = []
    windows = []
    image = []
    figures = []
    for s0, triangles, reserved in case.windows:
        planes = model.window_planes(s0)
        for index, triangle in enumerate(triangles):
            last = index == len(triangles) - 1
            beat = model.pack_beat(triangle, last, reserved.get(index, 0))
            beats.append(f"{beat:033X}")
        windows.append(f"{s0:03X}")
        result = model.render_window(triangles, s0, case.weight)
        image.extend(f"{word:016X}" for word in result.image)
        culled = sum(1 for t in triangles if t is not None and model.culled(t, planes))
        figures.append((s0, result, culled))

    first = figures[0][1]
    meta = [len(case.windows), len(beats), case.weight,
            first.steps, first.dealt, first.updates, 0, 0]
    write_lines(os.path.join(folder, "beats.hex"), beats)
    write_lines(os.path.join(folder, "windows.hex"), windows)
    write_lines(os.path.join(folder, "image.hex"), image)
    write_lines(os.path.join(folder, "meta.hex"), [f"{value:08X}" for value in meta])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    for make in CASES:
        case = make()
        figures = write_case(case, args.out)
        if args.quiet:
            continue
        for number, (s0, result, culled) in enumerate(figures):
            saturated = sum(1 for word in result.image
                            for j in range(4) for s in range(4)
                            if model.pixel(word, j, s) == model.PIXEL_MAX)
            total = max(1, result.steps)
            shares = " ".join(f"{100 * lane / total:.2f}" for lane in result.lane_steps)
            print(f"{case.name:12s} window {number} s0 {s0:3d}  steps {result.steps:6d}"
                  f"  dealt {result.dealt:4d}  culled {culled:3d}  updates {result.updates:6d}"
                  f"  saturated pixels {saturated:5d}  lane shares % {shares}")


if __name__ == "__main__":
    main()
