#!/usr/bin/env python3
"""
===========================================================================
merge_load.py : bank load behind a per-lane word merge store
===========================================================================
"""

import argparse
import collections
import functools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vsr_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

LANES = 4
TRIANGLES = 4096
BANK_RATE = 0.5
LIMIT = 60000
TEST_CYCLES = 18
SUPPORTED_STEPS = 55
SIZES = (0, 2, 4, 6, 8, 12, 16)
BENCH = ("lockstep", "lockstep_shapes", "random55", "workload", "small", "hotword",
         "spread", "windows", "culled_tail", "sweep", "filter_edge")
WINDOW_NAMES = {"lockstep": ("lockstep", "lockstep_rows"),
                "lockstep_shapes": ("shape_load", "shape_mask", "shape_words")}

# ---------------------------------------------------------------------------
# Bank maps
# ---------------------------------------------------------------------------

# Every map keeps addr = { h, z[6:2], c[4:2] }, so it must place the 16
# words of each aligned block of 4 rows and 4 word columns in 16 banks.


def bank_present(z, c):
    return model.bank_of(z, c)


def bank_skew(z, c):
    # Banks repeat on the lattice spanned by (8 rows, 0) and (4 rows, 2 words)
    return ((c & 1) << 3) | ((z - 2 * c) & 7)


MAPS = {"present": bank_present, "skew": bank_skew}


def map_checks(bank):
    blocks = all(len({bank(4 * zb + dz, 4 * cb + dc) for dz in range(4) for dc in range(4)}) == 16
                 for zb in range(32) for cb in range(8))
    order = [bank(*model.word_position(k)) for k in range(model.WORDS)]
    stream = all(order[k] != order[k + 2] for k in range(model.WORDS - 2))
    return blocks, stream

# ---------------------------------------------------------------------------
# Bench cases
# ---------------------------------------------------------------------------


def hex_lines(name, file):
    with open(os.path.join(CASES, name, file)) as handle:
        return [int(line, 16) for line in handle
                if line.strip() and not line.startswith("//")]


def load_case(name):
    weight = hex_lines(name, "meta.hex")[2]
    windows = []
    beats = []
    for beat in hex_lines(name, "beats.hex"):
        triangle, last = model.unpack_beat(beat)
        beats.append(triangle)
        if last:
            windows.append(beats)
            beats = []
    s0s = hex_lines(name, "windows.hex")
    images = hex_lines(name, "image.hex")
    return weight, [(s0, triangles, images[number * model.WORDS:(number + 1) * model.WORDS])
                    for number, (s0, triangles) in enumerate(zip(s0s, windows))]


class Walked:
    def __init__(self, triangle, planes, weight):
        self.full = triangle.intensity >> 4
        self.fraction = (triangle.intensity * weight) >> 12
        self.steps = 0
        self.updates = []
        for plane, (sin_value, cos_value) in enumerate(planes):
            ends = model.segment(triangle, sin_value, cos_value)
            if ends is None:
                continue
            self.steps += model.walk_steps(*ends)
            inc = model.increments(plane, triangle.intensity, weight)
            for update in model.coalesce(model.walk(*ends), inc):
                self.updates.append((plane, update))


def dealt(triangles, planes, weight):
    return [Walked(triangle, planes, weight) for triangle in triangles
            if triangle is not None and not model.culled(triangle, planes)]

# ---------------------------------------------------------------------------
# Merge store
# ---------------------------------------------------------------------------

# An entry holds one word, one full weight and fraction, and a 24-bit
# plane-by-pixel mask. An update merges into an entry of its word and
# weights whose mask lacks the update's plane at the update's pixels. A set
# bit there means that a later triangle has reached the word, because one
# segment never returns to a word. Otherwise the update takes a free entry,
# or the oldest entry is sent to make room, oldest by allocation (fifo, as
# the RTL does) or by last use (lru). Nothing else is sent before the
# end-of-window marker, which flushes the store. With tag triangle an entry
# takes updates of its own triangle only.


class Entry:
    __slots__ = ("z", "c", "full", "fraction", "mask", "triangle", "key")

    def __init__(self, z, c, full, fraction, triangle, mask):
        self.z, self.c, self.full, self.fraction = z, c, full, fraction
        self.triangle = triangle
        self.mask = mask


class Store:
    def __init__(self, size, replace="fifo", tag="weight"):
        self.size = size
        self.replace = replace
        self.tag = tag
        self.entries = collections.OrderedDict()
        self.keys = collections.defaultdict(list)
        self.sent = []
        self.allocated = []
        self.serial = 0

    def send(self, serial):
        entry = self.entries.pop(serial)
        self.keys[entry.key].remove(serial)
        self.sent.append(entry)

    def take(self, number, walked, plane, update):
        bits = update.mask << (4 * plane)
        key = (update.z, update.c, walked.full, walked.fraction)
        if self.tag == "triangle":
            key += (number,)
        entry = Entry(update.z, update.c, walked.full, walked.fraction, number, bits)
        entry.key = key
        if self.size == 0:
            self.sent.append(entry)
            self.allocated.append(entry)
            return
        # Entries fill in turn from slot 0, as the store does in the RTL,
        # and an update merges into the lowest slot that can take it
        fits = []
        for serial in self.keys[key]:
            held = self.entries[serial]
            if held.mask & bits:
                assert held.triangle != number, "a plane revisits a word"
            else:
                fits.append(serial)
        if fits:
            serial = min(fits, key=lambda serial: (serial - 1) % self.size)
            self.entries[serial].mask |= bits
            if self.replace == "lru":
                self.entries.move_to_end(serial)
            return
        if len(self.entries) == self.size:
            self.send(next(iter(self.entries)))
        self.serial += 1
        self.entries[self.serial] = entry
        self.keys[key].append(self.serial)
        self.allocated.append(entry)

    def flush(self):
        while self.entries:
            self.send(next(iter(self.entries)))


class MaskStore:
    # Keeps the present update: an entry holds one word and pixel mask with
    # the four slice increments, and an update of the same word and mask
    # adds its increments, saturated at 15, which leaves every pixel exact.
    def __init__(self, size):
        self.size = size
        self.entries = collections.OrderedDict()
        self.sent = []

    def take(self, number, walked, plane, update):
        key = (update.z, update.c, update.mask)
        if key in self.entries:
            held = self.entries[key]
            self.entries[key] = held._replace(
                inc=tuple(min(model.PIXEL_MAX, a + b) for a, b in zip(held.inc, update.inc)))
            return
        if self.size == 0:
            self.sent.append(update)
            return
        if len(self.entries) == self.size:
            self.sent.append(self.entries.popitem(last=False)[1])
        self.entries[key] = update

    def flush(self):
        while self.entries:
            self.sent.append(self.entries.popitem(last=False)[1])


def split(entry):
    # One present-format update for each distinct set of planes that covers
    # a pixel of the word, with the pixels of that set as its mask
    groups = collections.defaultdict(int)
    for j in range(4):
        planes = tuple((entry.mask >> (4 * plane + j)) & 1 for plane in range(model.PLANES))
        if any(planes):
            groups[planes] |= sum(1 << (4 * plane + j) for plane in range(model.PLANES))
    return [Entry(entry.z, entry.c, entry.full, entry.fraction, entry.triangle, entry.mask & bits)
            for bits in groups.values()]


def lane_sends(walks, size, replace="fifo", tag="weight", payload="planes"):
    # Lane L takes dealt triangles L, L+4 and so on, as with every lane ready
    sends = []
    for lane in range(LANES):
        store = MaskStore(size) if payload == "mask" else Store(size, replace, tag)
        for number in range(lane, len(walks), LANES):
            for plane, update in walks[number].updates:
                store.take(number, walks[number], plane, update)
        store.flush()
        if payload == "split":
            sends.extend(part for entry in store.sent for part in split(entry))
        else:
            sends.extend(store.sent)
    return sends

# ---------------------------------------------------------------------------
# Bank decode
# ---------------------------------------------------------------------------


@functools.lru_cache(maxsize=None)
def decode(mask, full, fraction):
    # Slice s takes the full weight from plane s+1 and the fraction from
    # planes s and s+2, summed and saturated for each pixel
    increments = []
    for j in range(4):
        covered = [(mask >> (4 * plane + j)) & 1 for plane in range(model.PLANES)]
        for s in range(model.WINDOW):
            total = full * covered[s + 1] + fraction * (covered[s] + covered[s + 2])
            increments.append((16 * j + 4 * s, min(model.PIXEL_MAX, total)))
    return tuple(increments)


def apply(image, entry):
    k = model.word_index(entry.z, entry.c)
    if isinstance(entry, model.Update):
        image[k] = model.merge(image[k], entry.mask, entry.inc)
        return
    word = image[k]
    for shift, increment in decode(entry.mask, entry.full, entry.fraction):
        value = min(model.PIXEL_MAX, ((word >> shift) & 0xF) + increment)
        word = (word & ~(0xF << shift)) | (value << shift)
    image[k] = word


def image_matches(sends, expected):
    image = [0] * model.WORDS
    for entry in sends:
        apply(image, entry)
    return image == expected

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------


def busiest(sends, bank):
    totals = collections.Counter(bank(entry.z, entry.c) for entry in sends)
    return max(totals.values(), default=0)


def walk_bound(walks):
    return max(sum(walk.steps for walk in walks[lane::LANES]) for lane in range(LANES))


def test_bound(walks):
    return TEST_CYCLES * len(walks[0::LANES])


def shape_accesses(walk, size, replace="fifo", tag="weight"):
    # One lane walks the shape three times and the third pass is counted,
    # which is the lane's share of a window that deals it 4,096 times
    store = Store(size, replace, tag)
    for number in range(3):
        start = len(store.allocated)
        for plane, update in walk.updates:
            store.take(number, walk, plane, update)
    return [(entry.z, entry.c) for entry in store.allocated[start:]]


def shape_busiest(words, bank):
    totals = collections.Counter(bank(z, c) for z, c in words)
    return max(totals.values(), default=0)


def print_table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    print(title)
    print("  " + "  ".join(f"{str(cell):>{width}}" for cell, width in zip(header, widths)))
    for row in rows:
        print("  " + "  ".join(f"{str(cell):>{width}}" for cell, width in zip(row, widths)))
    print()


def report_windows(names, maps, sizes, replace, tag, payload, check):
    header = ["window", "map", "walk", "test"] + [f"N={size}" for size in sizes]
    rows = []
    for name in names:
        weight, windows = load_case(name)
        for number, (s0, triangles, image) in enumerate(windows):
            walks = dealt(triangles, model.window_planes(s0), weight)
            label = WINDOW_NAMES.get(name, ())
            label = label[number] if number < len(label) else f"{name}/{number}"
            sends = {size: lane_sends(walks, size, replace, tag, payload) for size in sizes}
            if check:
                for size, entries in sends.items():
                    assert image_matches(entries, image), f"{label} N={size}: image differs"
            for map_name in maps:
                bank = MAPS[map_name]
                cells = [f"{busiest(sends[size], bank)}/{2 * busiest(sends[size], bank)}" for size in sizes]
                rows.append([label, map_name, walk_bound(walks), test_bound(walks)] + cells)
    print_table(f"Busiest bank accesses / bound in cycles, {payload} payload, "
                f"{replace} replacement, tag {tag}",
                header, rows)


def report_shapes(names, maps, sizes, replace, tag):
    header = ["case", "map", "shapes"] + [f"N={size}" for size in sizes]
    rows = []
    for name in names:
        weight, windows = load_case(name)
        s0, triangles, _ = windows[0]
        walks = [walk for walk in dealt(triangles, model.window_planes(s0), weight)
                 if walk.steps <= SUPPORTED_STEPS]
        accesses = {size: [shape_accesses(walk, size, replace, tag) for walk in walks] for size in sizes}
        for map_name in maps:
            cells = []
            for size in sizes:
                counts = [shape_busiest(words, MAPS[map_name]) for words in accesses[size]]
                worst = max(counts)
                over = sum(1 for count in counts if 2 * TRIANGLES * count > LIMIT)
                cells.append(f"{worst}/{over}")
            rows.append([name, map_name, len(walks)] + cells)
    print_table(f"Shapes dealt 4,096 times: worst busiest-bank accesses a triangle / shapes over "
                f"{LIMIT} cycles, {replace} replacement, tag {tag}", header, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", nargs="*", default=list(BENCH))
    parser.add_argument("--shapes", nargs="*", default=["random55", "workload"])
    parser.add_argument("--maps", nargs="*", default=list(MAPS))
    parser.add_argument("--sizes", nargs="*", type=int, default=list(SIZES))
    parser.add_argument("--replace", choices=("fifo", "lru"), default="fifo")
    parser.add_argument("--tag", choices=("weight", "triangle"), default="weight")
    parser.add_argument("--payload", choices=("planes", "split", "mask"), default="planes")
    parser.add_argument("--no-check", action="store_true")
    args = parser.parse_args()

    for map_name in args.maps:
        blocks, stream = map_checks(MAPS[map_name])
        print(f"map {map_name}: aligned 4x4 blocks in 16 banks {blocks}, "
              f"stream words k and k+2 in different banks {stream}")
    print()
    if args.windows:
        report_windows(args.windows, args.maps, args.sizes, args.replace, args.tag,
                       args.payload, not args.no_check)
    if args.shapes:
        report_shapes(args.shapes, args.maps, args.sizes, args.replace, args.tag)


if __name__ == "__main__":
    main()
