#!/usr/bin/env python3
"""
===========================================================================
map_search.py : bank maps scored on merged triangle accesses
===========================================================================
"""

import argparse
import itertools
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import merge_load
import vsr_model as model

UNBOUNDED = 1 << 30
SIZES = (8, 12, 16, UNBOUNDED)

# ---------------------------------------------------------------------------
# Shapes
# ---------------------------------------------------------------------------


def bench_shapes(name):
    weight, windows = merge_load.load_case(name)
    s0, triangles, _ = windows[0]
    return [walk for walk in merge_load.dealt(triangles, model.window_planes(s0), weight)
            if walk.steps <= merge_load.SUPPORTED_STEPS]


def held_out_full(count, seed):
    # Built as random55 is, from another seed
    s0 = 200
    planes = model.window_planes(s0)
    rng = random.Random(seed)
    low = gen_cases.slice_angle(s0 - 1) - gen_cases.FRACTION // 2
    high = gen_cases.slice_angle(s0 + 4) + gen_cases.FRACTION // 2
    walks = []
    while len(walks) < count:
        radius = rng.randrange(8 * 16, 120 * 16 + 1)
        z = gen_cases.row_z(rng.randrange(10, 118)) + rng.randrange(16)
        vertices = []
        for angle in (low, high, rng.randrange(low, high + 1)):
            vertices.append(gen_cases.point(gen_cases.clamp(radius + rng.randrange(-224, 225), 1, 2040), angle,
                                            gen_cases.clamp(z + rng.randrange(-224, 225), -2048, 2047)))
        triangle = model.Triangle(tuple(vertices), rng.randrange(0x08, 0x60))
        if model.culled(triangle, planes):
            continue
        walk = merge_load.Walked(triangle, planes, 0x40)
        if walk.steps == merge_load.SUPPORTED_STEPS:
            walks.append(walk)
    return walks


def held_out_wedge(count, seed):
    # Wedge triangles of 30 to 55 steps in any orientation
    s0 = 300
    planes = model.window_planes(s0)
    rng = random.Random(seed)
    walks = []
    while len(walks) < count:
        triangle = gen_cases.random_wedge_triangle(rng, s0, 1, 10)
        if model.culled(triangle, planes):
            continue
        walk = merge_load.Walked(triangle, planes, 0x40)
        if 30 <= walk.steps <= merge_load.SUPPORTED_STEPS:
            walks.append(walk)
    return walks


def word_lists(walks, size):
    lists = []
    for walk in walks:
        words = merge_load.shape_accesses(walk, size)
        lists.append([model.word_index(z, c) for z, c in words])
    return lists


class Scorer:
    def __init__(self, lists):
        self.shapes = len(lists)
        self.words = numpy.array([k for words in lists for k in words], dtype=numpy.int64)
        self.owner = numpy.array([n for n, words in enumerate(lists) for _ in words], dtype=numpy.int64)

    def busiest(self, table):
        counts = numpy.bincount(self.owner * 16 + table[self.words], minlength=self.shapes * 16)
        return counts.reshape(self.shapes, 16).max(axis=1)

    def score(self, table):
        busiest = self.busiest(table)
        worst = int(busiest.max())
        return worst, int((busiest >= worst).sum()), int((busiest >= 7).sum())

# ---------------------------------------------------------------------------
# Maps
# ---------------------------------------------------------------------------


Z = numpy.arange(model.WORDS) >> 5
C = numpy.arange(model.WORDS) & 31


def bit(values, n):
    return (values >> n) & 1


def xor_table(matrix):
    # Bank = { z[1:0], c[1:0] } xor matrix times { z[4:2], c[4:2] }
    high = [bit(Z, 2), bit(Z, 3), bit(Z, 4), bit(C, 2), bit(C, 3), bit(C, 4)]
    low = ((Z & 3) << 2) | (C & 3)
    twist = numpy.zeros(model.WORDS, dtype=numpy.int64)
    for row in range(4):
        value = numpy.zeros(model.WORDS, dtype=numpy.int64)
        for column, source in enumerate(high):
            if (matrix >> (6 * row + column)) & 1:
                value ^= source
        twist |= value << (3 - row)
    return low ^ twist


def lattice_table(a, b):
    # Cosets of the lattice spanned by (a rows, 0) and (b rows, 16 / a words)
    d = 16 // a
    return (C % d) * a + ((Z - b * (C // d)) % a)


def table_checks(table):
    bank = lambda z, c: int(table[(z << 5) | c])
    return merge_load.map_checks(bank)


def matrix_text(matrix):
    names = ["z2", "z3", "z4", "c2", "c3", "c4"]
    rows = []
    for row, target in enumerate(["b3", "b2", "b1", "b0"]):
        terms = [names[column] for column in range(6) if (matrix >> (6 * row + column)) & 1]
        rows.append(f"{target}^=" + ("+".join(terms) if terms else "0"))
    return " ".join(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--columns", type=int, default=4, help="twist inputs: 4 = z3 z2 c3 c2, 6 = all")
    parser.add_argument("--keep", type=int, default=12)
    parser.add_argument("--size", type=int, default=12)
    parser.add_argument("--matrices", nargs="*", type=int, help="score these twists and search none")
    args = parser.parse_args()

    train = bench_shapes("random55") + bench_shapes("workload")
    held = held_out_full(2048, 7777) + held_out_wedge(4096, 99)
    print(f"shapes: {len(train)} bench, {len(held)} held out")
    scorers = {}
    for size in SIZES:
        scorers[("bench", size)] = Scorer(word_lists(train, size))
        scorers[("held", size)] = Scorer(word_lists(held, size))

    present_twist = numpy.array([model.bank_of(z, c) for z, c in zip(Z, C)])
    candidates = [("present", present_twist)]
    for a in (1, 2, 4, 8, 16):
        for b in range(a):
            candidates.append((f"lattice a={a} b={b}", lattice_table(a, b)))

    # Twists over z[3:2] and c[3:2] only, or over z[4:2] and c[4:2]
    used = [0, 1, 3, 4] if args.columns == 4 else list(range(6))
    search = scorers[("bench", args.size)]
    best = []
    choices = [] if args.matrices is not None else itertools.product(range(2), repeat=4 * len(used))
    for matrix in args.matrices or []:
        candidates.append((f"xor {matrix_text(matrix)}", xor_table(matrix)))
    for choice in choices:
        matrix = 0
        for index, value in enumerate(choice):
            if value:
                row, column = divmod(index, len(used))
                matrix |= 1 << (6 * row + used[column])
        table = xor_table(matrix)
        best.append((search.score(table), matrix))
        if len(best) > 4096:
            best.sort()
            best = best[:args.keep]
    best.sort()
    for score, matrix in best[:args.keep]:
        candidates.append((f"xor {matrix_text(matrix)}", xor_table(matrix)))

    print(f"{'map':<58} {'blocks':>6} {'stream':>6} " +
          " ".join(f"{set_name}{'inf' if size == UNBOUNDED else size:>4}" for set_name in ("bench", "held")
                   for size in SIZES))
    for name, table in candidates:
        blocks, stream = table_checks(table)
        if not blocks:
            continue
        cells = []
        for set_name in ("bench", "held"):
            for size in SIZES:
                worst, ties, over = scorers[(set_name, size)].score(table)
                cells.append(f"{worst}/{ties}/{over}")
        print(f"{name:<58} {str(blocks):>6} {str(stream):>6} " + " ".join(f"{cell:>12}" for cell in cells))


if __name__ == "__main__":
    main()
