#!/usr/bin/env python3
# ===========================================================================
# view_arcs.py : views' clock tree arcs against the port registers
# ===========================================================================

import argparse
import re
import statistics
import sys
from pathlib import Path

HEADER = ["clock", "pin", "master", "rise_min", "rise_max", "fall_min", "fall_max"]

# The views round to 0.01 ps, and both sessions time the same database
TOLERANCE = 0.001

KEYS = [("min", "rise"), ("min", "fall"), ("max", "rise"), ("max", "fall")]


def fail(message):
    print(f"view arcs FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path.read_text()


# ---------------------------------------------------------------------------
# Port register arrivals
# ---------------------------------------------------------------------------
def read_arrivals(path):
    """Rows of each clock: (min rise, max rise, min fall, max fall) in ns."""
    lines = read_text(path).splitlines()
    if lines[0].split("\t") != HEADER:
        fail(f"{path}:1: header is not {' '.join(HEADER)}")
    clocks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER) or not all(fields[:3]):
                raise ValueError
            values = tuple(float(value) for value in fields[3:])
        except ValueError:
            fail(f"{path}:{number}: unparsed line '{line}'")
        clocks.setdefault(fields[0], []).append(values)
    if not clocks:
        fail(f"{path}: no port registers")
    return clocks


# ---------------------------------------------------------------------------
# Liberty clock tree arcs
# ---------------------------------------------------------------------------
PIN_LINES = [
    r"direction : \w+;",
    r"clock : true;",
    r"capacitance : [-0-9.e]+;",
    r"timing\(\) \{",
    r"timing_sense : positive_unate;",
    r"timing_type : (min|max)_clock_tree_path;",
    r"cell_(rise|fall)\(scalar\) \{",
    r'values\("[-0-9.e]+"\);',
    r"\}",
]


def read_arcs(path, clock):
    """The clock pin's clock tree arcs, {(side, edge): ns}. Every line of
    the pin group must be one of PIN_LINES."""
    text = read_text(path)
    if not re.search(r'time_unit\s*:\s*"1ns"', text):
        fail(f"{path}: time unit is not 1 ns")
    lines = text.splitlines()
    starts = [number for number, line in enumerate(lines) if line.strip() == f'pin("{clock}") {{']
    if len(starts) != 1:
        fail(f"{path}: {len(starts)} groups of pin {clock}")
    arcs, depth, side, edge = {}, 1, None, None
    for number in range(starts[0] + 1, len(lines)):
        line = lines[number].strip()
        if not any(re.fullmatch(pattern, line) for pattern in PIN_LINES):
            fail(f"{path}:{number + 1}: unparsed line '{line}' in pin {clock}")
        depth += line.endswith("{") - (line == "}")
        if depth == 0:
            break
        if match := re.fullmatch(r"timing_type : (min|max)_clock_tree_path;", line):
            side = match.group(1)
        elif match := re.fullmatch(r"cell_(rise|fall)\(scalar\) \{", line):
            edge = match.group(1)
        elif match := re.fullmatch(r'values\("([-0-9.e]+)"\);', line):
            if side is None or edge is None or (side, edge) in arcs:
                fail(f"{path}:{number + 1}: value outside a single clock tree arc of pin {clock}")
            arcs[(side, edge)] = float(match.group(1))
        elif line == "timing() {":
            side = edge = None
    if depth:
        fail(f"{path}: pin {clock} is not closed")
    if missing := [key for key in KEYS if key not in arcs]:
        fail(f"{path}: pin {clock} has no {' '.join(' '.join(key) for key in missing)} clock tree arc")
    return arcs


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def compare(level, clock, corner, arcs, rows):
    span = {
        ("min", "rise"): min(row[0] for row in rows),
        ("max", "rise"): max(row[1] for row in rows),
        ("min", "fall"): min(row[2] for row in rows),
        ("max", "fall"): max(row[3] for row in rows),
    }
    differences = [f"{level} {corner} {clock} {side} {edge} arc {arcs[(side, edge)]:.5f}, "
                   f"port registers {span[(side, edge)]:.5f} ns"
                   for side, edge in KEYS if abs(arcs[(side, edge)] - span[(side, edge)]) > TOLERANCE]
    mean = statistics.mean((row[0] + row[1]) / 2 for row in rows)
    row = [level, clock, corner, str(len(rows)), f"{arcs[('min', 'rise')]:.3f}",
           f"{span[('min', 'rise')]:.3f}", f"{mean:.3f}", f"{span[('max', 'rise')]:.3f}",
           f"{arcs[('max', 'rise')]:.3f}", "differ" if differences else "match"]
    return row, differences


def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True, help="views folder of make views")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("LEVEL", "CLOCK"),
                        help="a level and its clocks")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    table = [["Level", "Clock", "Corner", "Registers", "Min arc", "Min", "Mean", "Max", "Max arc", "Arcs"]]
    differences = []
    for level, *clocks in args.level:
        if not clocks:
            fail(f"--level {level} names no clock")
        for corner in args.corners:
            arrivals = read_arrivals(args.views / level / "logs" / f"arcs_{corner}.tsv")
            if extra := sorted(set(arrivals) - set(clocks)):
                fail(f"{level} {corner}: port registers of clocks {' '.join(extra)}, which no --level names")
            for clock in clocks:
                if clock not in arrivals:
                    fail(f"{level} {corner}: no port register of {clock}")
                arcs = read_arcs(args.views / level / f"{level}_{corner}.lib", clock)
                row, found = compare(level, clock, corner, arcs, arrivals[clock])
                table.append(row)
                differences += found

    title = "Clock tree arcs of the hand-off views"
    text = "\n".join([
        "..",
        "   " + "=" * 75,
        f"   {args.out.name} : clock tree arcs of the views at the port registers",
        "   " + "=" * 75,
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "Generated by flow/reports/view_arcs.py (make view-arcs).",
        "",
        "The following table gives the rise values of each view's min and max",
        "clock tree arcs beside the clock arrivals at the level's port registers",
        "(ns), measured on the final database with the corner's parasitics and",
        "the view's own constraints, without derates. The fall arcs are compared",
        f"alike, and an arc matches within {TOLERANCE * 1000:g} ps.",
        "",
        *rst_table(table),
        "",
    ])
    print(text)
    if differences:
        fail("clock tree arcs differ from the port registers:\n  " + "\n  ".join(differences))
    args.out.write_text(text)


if __name__ == "__main__":
    main()
