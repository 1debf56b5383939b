#!/usr/bin/env python3
# ===========================================================================
# spare_sites.py : spare group sites covering every standard cell
# ===========================================================================
"""Reads cell centres (x y in um, one a line) and writes group sites.

Greedy cover: candidate sites are the centroids of occupied bins, and each
round takes the site that brings the most uncovered cells within the radius.
"""

import sys

import numpy as np


def read_points(path):
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"spare_sites: {path}:{number}: expected 'x y', got {line.strip()!r}")
            points.append((float(fields[0]), float(fields[1])))
    if not points:
        sys.exit(f"spare_sites: {path} holds no cell")
    return np.array(points)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: spare_sites.py CELLS RADIUS_UM BIN_UM SITES")
    cells = read_points(sys.argv[1])
    radius = float(sys.argv[2])
    bin_size = float(sys.argv[3])

    # Cell bins and their counts
    keys = np.floor(cells / bin_size).astype(np.int64)
    unique, inverse, counts = np.unique(keys, axis=0, return_inverse=True, return_counts=True)
    inverse = inverse.reshape(-1)
    centres = np.zeros((len(unique), 2))
    np.add.at(centres, inverse, cells)
    centres /= counts[:, None]

    # Candidates cover bins whose centroid lies within the radius
    deltas = centres[:, None, :] - centres[None, :, :]
    covers = (deltas ** 2).sum(axis=2) <= radius ** 2
    uncovered = counts.astype(np.float64)
    sites = []
    while uncovered.sum() > 0:
        gain = covers @ uncovered
        best = int(np.argmax(gain))
        sites.append(centres[best])
        uncovered[covers[best]] = 0

    with open(sys.argv[4], "w") as handle:
        for x, y in sites:
            handle.write(f"{x:.2f} {y:.2f}\n")
    print(f"spare_sites: {len(cells)} cells, {len(unique)} bins, {len(sites)} sites within {radius} um")


if __name__ == "__main__":
    main()
