# ===========================================================================
# vsr_model.py : bit-exact reference model of Sterna-VSR
# ===========================================================================

import collections
import math
from typing import NamedTuple

SLICES      = 512
PLANES      = 6
WINDOW      = 4
SIZE        = 128
WORDS       = 4096
BANKS       = 16
PIXEL_MAX   = 15
COEF_ONE    = 16384

# ---------------------------------------------------------------------------
# Sine table
# ---------------------------------------------------------------------------


def sine_entry(k):
    return math.floor(COEF_ONE * math.sin(math.pi * k / 256) + 0.5)


SINE_TABLE = tuple(sine_entry(k) for k in range(129))


def sine(s):
    s %= SLICES
    k = s & 0x7F
    quadrant = s >> 7
    if quadrant == 0:
        return SINE_TABLE[k]
    if quadrant == 1:
        return SINE_TABLE[128 - k]
    if quadrant == 2:
        return -SINE_TABLE[k]
    return -SINE_TABLE[128 - k]


def cosine(s):
    return sine((s + 128) % SLICES)


def plane_slice(s0, p):
    return (s0 - 1 + p) % SLICES


def window_planes(s0):
    return [(sine(plane_slice(s0, p)), cosine(plane_slice(s0, p)))
            for p in range(PLANES)]


def coefficient_words(s0, weight):
    words = []
    for sin_value, cos_value in window_planes(s0):
        words.append(sin_value & 0xFFFF)
        words.append(cos_value & 0xFFFF)
    words.append(weight & 0xFF)
    return words

# ---------------------------------------------------------------------------
# Triangles and beats
# ---------------------------------------------------------------------------


class Triangle(NamedTuple):
    vertices: tuple
    intensity: int


def _signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def pack_beat(triangle, last, reserved=0):
    if triangle is None:
        data = (1 << 127) | (reserved & ((1 << 127) - 1))
    else:
        data = 0
        for i, vertex in enumerate(triangle.vertices):
            for j, coordinate in enumerate(vertex):
                assert -2048 <= coordinate <= 2047
                data |= (coordinate & 0xFFF) << (36 * i + 12 * j)
        data |= (triangle.intensity & 0xFF) << 108
        data |= (reserved & 0x7FF) << 116
    return (int(bool(last)) << 128) | data


def unpack_beat(beat):
    last = (beat >> 128) & 1
    data = beat & ((1 << 128) - 1)
    if data >> 127:
        return None, last
    vertices = tuple(
        tuple(_signed12(data >> (36 * i + 12 * j)) for j in range(3))
        for i in range(3))
    return Triangle(vertices, (data >> 108) & 0xFF), last

# ---------------------------------------------------------------------------
# Plane distance and cull
# ---------------------------------------------------------------------------


def plane_terms(vertex, sin_value, cos_value):
    x, y = vertex[0], vertex[1]
    distance = cos_value * y - sin_value * x
    rho = cos_value * x + sin_value * y
    return distance, rho


def culled(triangle, planes):
    sin_first, cos_first = planes[0]
    sin_last, cos_last = planes[PLANES - 1]
    first = [plane_terms(v, sin_first, cos_first)[0] for v in triangle.vertices]
    last = [plane_terms(v, sin_last, cos_last)[0] for v in triangle.vertices]
    return all(d < 0 for d in first) or all(d > 0 for d in last)

# ---------------------------------------------------------------------------
# Edge crossing
# ---------------------------------------------------------------------------


def reciprocal(den_n):
    assert 1 << 16 <= den_n < 1 << 17
    return ((1 << 34) - 1) // den_n


def crossing_parameter(d_i, d_j):
    big_i = d_i >> 10
    big_j = d_j >> 10
    num = abs(big_i)
    den = abs(big_i - big_j)
    shift = 16 - (den.bit_length() - 1)
    recip = reciprocal(den << shift)
    return min(0xFFFF, (num * recip) >> (18 - shift))


def crossing(d_i, rho_i, z_i, d_j, rho_j, z_j):
    t = crossing_parameter(d_i, d_j)
    r_i = rho_i >> 14
    r_j = rho_j >> 14
    r = r_i + ((t * (r_j - r_i)) >> 16)
    z = z_i + ((t * (z_j - z_i)) >> 16)
    return r >> 4, (z >> 4) + 64


EDGES = ((0, 1), (1, 2), (2, 0))


def segment(triangle, sin_value, cos_value):
    terms = [plane_terms(v, sin_value, cos_value) for v in triangle.vertices]
    negative = [d < 0 for d, _ in terms]
    if negative[0] == negative[1] == negative[2]:
        return None
    ends = []
    for i, j in EDGES:
        if negative[i] != negative[j]:
            d_i, rho_i = terms[i]
            d_j, rho_j = terms[j]
            ends.append(crossing(d_i, rho_i, triangle.vertices[i][2],
                                 d_j, rho_j, triangle.vertices[j][2]))
    return ends[0], ends[1]

# ---------------------------------------------------------------------------
# Line walk and angular filter
# ---------------------------------------------------------------------------


def walk(start, end):
    qa, wa = start
    qb, wb = end
    dx = qb - qa
    dy = wb - wa
    sx = 1 if dx >= 0 else -1
    sy = 1 if dy >= 0 else -1
    ax = abs(dx)
    ay = abs(dy)
    err = ax - ay
    x, y = qa, wa
    pixels = []
    while True:
        pixels.append((x, y))
        if x == qb and y == wb:
            return pixels
        e2 = 2 * err
        if e2 > -ay:
            err -= ay
            x += sx
        if e2 < ax:
            err += ax
            y += sy


def walk_steps(start, end):
    return max(abs(end[0] - start[0]), abs(end[1] - start[1])) + 1


def in_range(pixel):
    return 0 <= pixel[0] < SIZE and 0 <= pixel[1] < SIZE


def increments(plane, intensity, weight):
    full = intensity >> 4
    fraction = (intensity * weight) >> 12
    own = plane - 1
    result = []
    for s in range(WINDOW):
        if s == own:
            result.append(full)
        elif abs(s - own) == 1:
            result.append(fraction)
        else:
            result.append(0)
    return tuple(result)

# ---------------------------------------------------------------------------
# Word updates
# ---------------------------------------------------------------------------


class Update(NamedTuple):
    z: int
    c: int
    mask: int
    inc: tuple


def encode_update(update):
    word = update.z | (update.c << 7) | (update.mask << 12)
    for s, value in enumerate(update.inc):
        word |= value << (16 + 4 * s)
    return word


def decode_update(word):
    inc = tuple((word >> (16 + 4 * s)) & 0xF for s in range(WINDOW))
    return Update(word & 0x7F, (word >> 7) & 0x1F, (word >> 12) & 0xF, inc)


def coalesce(pixels, inc):
    updates = []
    word = None
    mask = 0
    for pixel in pixels:
        key = (pixel[1], pixel[0] >> 2) if in_range(pixel) else None
        if word is not None and key != word:
            updates.append(Update(word[0], word[1], mask, inc))
            word = None
        if key is None:
            continue
        if word is None:
            word = key
            mask = 0
        mask |= 1 << (pixel[0] & 3)
    if word is not None:
        updates.append(Update(word[0], word[1], mask, inc))
    return updates


def updates_for_triangle(triangle, planes, weight):
    updates = []
    steps = 0
    for p, (sin_value, cos_value) in enumerate(planes):
        ends = segment(triangle, sin_value, cos_value)
        if ends is None:
            continue
        steps += walk_steps(*ends)
        inc = increments(p, triangle.intensity, weight)
        updates.extend(coalesce(walk(*ends), inc))
    return updates, steps

# ---------------------------------------------------------------------------
# Slice buffer
# ---------------------------------------------------------------------------


def word_index(z, c):
    return (z << 5) | c


def word_position(k):
    return k >> 5, k & 0x1F


def bank_of(z, c):
    z2 = (z >> 2) & 1
    z3 = (z >> 3) & 1
    low = (c & 3) ^ (((z3 ^ z2) << 1) | z3)
    return ((z & 3) << 2) | low


MERGE_KEYS = {
    "none": None,
    "word and mask": lambda update: (update.z, update.c, update.mask),
    "word": lambda update: (update.z, update.c),
}


def busiest_bank(updates, key=None):
    # Accesses of the busiest bank: one an update, or with a key one for
    # each distinct key, as a store that merges updates of that key gives
    accesses = collections.defaultdict(set)
    for index, update in enumerate(updates):
        accesses[bank_of(update.z, update.c)].add(index if key is None else key(update))
    return max((len(keys) for keys in accesses.values()), default=0)


def address_of(z, c, half):
    return (half << 8) | (((z >> 2) & 0x1F) << 3) | ((c >> 2) & 7)


def pixel(word, j, s):
    return (word >> (16 * j + 4 * s)) & 0xF


def merge(word, mask, inc):
    for j in range(4):
        if not (mask >> j) & 1:
            continue
        for s in range(WINDOW):
            shift = 16 * j + 4 * s
            value = min(PIXEL_MAX, ((word >> shift) & 0xF) + inc[s])
            word = (word & ~(0xF << shift)) | (value << shift)
    return word

# ---------------------------------------------------------------------------
# Window
# ---------------------------------------------------------------------------


class Window(NamedTuple):
    image: list
    steps: int
    dealt: int
    updates: int
    lane_steps: tuple


def render_window(triangles, s0, weight, image=None):
    # Dealing assumes every lane ready, so lane L takes dealt triangles
    # L, L+4 and so on. The image itself does not depend on the order.
    planes = window_planes(s0)
    image = [0] * WORDS if image is None else list(image)
    steps = 0
    dealt = 0
    count = 0
    lane_steps = [0] * 4
    for triangle in triangles:
        if triangle is None or culled(triangle, planes):
            continue
        updates, triangle_steps = updates_for_triangle(triangle, planes, weight)
        lane_steps[dealt % 4] += triangle_steps
        dealt += 1
        steps += triangle_steps
        count += len(updates)
        for update in updates:
            k = word_index(update.z, update.c)
            image[k] = merge(image[k], update.mask, update.inc)
    return Window(image, steps, dealt, count, tuple(lane_steps))


def render_beats(beats, s0, weight):
    triangles = [unpack_beat(beat)[0] for beat in beats]
    return render_window(triangles, s0, weight)
