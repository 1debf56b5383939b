#!/usr/bin/env python3
# ===========================================================================
# spare_distance.py : largest distance from a cell to a spare group
# ===========================================================================
"""CELLS holds 'x y' centres, GROUPS 'x0 y0 x1 y1' boxes, all in um."""

import sys

import numpy as np


def read_rows(path, width):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != width:
                sys.exit(f"spare_distance: {path}:{number}: expected {width} numbers, got {line.strip()!r}")
            rows.append([float(field) for field in fields])
    if not rows:
        sys.exit(f"spare_distance: {path} is empty")
    return np.array(rows)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_distance.py CELLS GROUPS")
    cells = read_rows(sys.argv[1], 2)
    groups = read_rows(sys.argv[2], 4)
    nearest = np.full(len(cells), np.inf)
    for x0, y0, x1, y1 in groups:
        dx = np.maximum(np.maximum(x0 - cells[:, 0], cells[:, 0] - x1), 0.0)
        dy = np.maximum(np.maximum(y0 - cells[:, 1], cells[:, 1] - y1), 0.0)
        nearest = np.minimum(nearest, np.hypot(dx, dy))
    worst = int(np.argmax(nearest))
    print(f"{nearest[worst]:.1f} um at {cells[worst, 0]:.1f} {cells[worst, 1]:.1f}")


if __name__ == "__main__":
    main()
