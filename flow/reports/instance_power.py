#!/usr/bin/env python3
# ===========================================================================
# instance_power.py : two runs' top-level cell power, compared
# ===========================================================================
# Reads two files of instance_power.tcl and prints the power of the top
# level's own cells by cell type and by name prefix (the flow's clock
# buffers are named delaybuf_*, clkbuf_*, trim_cts*_GROUP_*, and so on),
# largest difference first, in mW. With --chain NAME, also follows the
# clock buffer chain that drives each cell whose name starts with NAME back
# through the netlist given by --netlist, and prints its length, how many of
# its cells are delaybuf_*, and its own part: the buffers up to the first net
# with another load, which serve that cell alone, with their power in the
# AFTER file. A line that does not parse stops the script.
#
#   instance_power.py BEFORE.tsv AFTER.tsv [--rows N] [--chain lane_root_ --netlist AFTER.v]
# ===========================================================================

import argparse
import collections
import re
import sys


def load(path):
    cells = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"{path}:{number}: not name, cell, power")
        cells[fields[0]] = (fields[1], float(fields[2]))
    return cells


def prefix(name):
    match = re.match(r"(.+?)(_?\d+_.*|\d+)?$", name)
    return match.group(1)


def table(title, before, after, key, rows):
    a = collections.defaultdict(float)
    b = collections.defaultdict(float)
    for name, (cell, power) in before.items():
        a[key(name, cell)] += power
    for name, (cell, power) in after.items():
        b[key(name, cell)] += power
    print(f"{title:40s} {'before':>9s} {'after':>9s} {'change':>9s}  (mW)")
    for k in sorted(set(a) | set(b), key=lambda k: -abs(b[k] - a[k]))[:rows]:
        print(f"{k:40s} {a[k]*1e3:9.3f} {b[k]*1e3:9.3f} {(b[k]-a[k])*1e3:+9.3f}")
    print(f"{'all top-level cells':40s} {sum(a.values())*1e3:9.3f} {sum(b.values())*1e3:9.3f} "
          f"{(sum(b.values())-sum(a.values()))*1e3:+9.3f}")
    print()


def chains(netlist, start, power):
    text = open(netlist).read()
    driver = {}
    inputs = {}
    loads = collections.Counter()
    for match in re.finditer(r"\n\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        inputs[name] = pins
        if "X" in pins and "A" in pins:
            driver[pins["X"]] = (name, pins["A"])
        for pin, net in pins.items():
            if pin not in ("X", "Y", "Q", "Q_N", "GCLK"):
                loads[net] += 1
    found = sorted(name for name in inputs if name.startswith(start))
    if not found:
        sys.exit(f"{netlist}: no cell named {start}*")
    own_all = []
    for name in found:
        net = inputs[name].get("A", "")
        chain = []
        own = []
        alone = True
        while net in driver and len(chain) < 1000:
            alone = alone and loads[net] == 1
            cell, net = driver[net]
            chain.append(cell)
            if alone:
                own.append(cell)
        padding = sum(1 for cell in chain if cell.startswith("delaybuf_"))
        own_padding = sum(1 for cell in own if cell.startswith("delaybuf_"))
        print(f"{name:24s} {len(chain):3d} buffers up to the clock port, {padding} delaybuf_*; "
              f"{len(own)} its own ({own_padding} delaybuf_*)")
        own_all += own
    print(f"{'own buffers, all':24s} {len(own_all):3d}, "
          f"{sum(power.get(cell, ('', 0.0))[1] for cell in own_all) * 1e3:.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--rows", type=int, default=12)
    parser.add_argument("--chain")
    parser.add_argument("--netlist")
    args = parser.parse_args()
    before = load(args.before)
    after = load(args.after)
    table("cell type", before, after, lambda name, cell: cell, args.rows)
    table("name prefix", before, after, lambda name, cell: prefix(name), args.rows)
    if args.chain:
        if not args.netlist:
            sys.exit("--chain needs --netlist")
        chains(args.netlist, args.chain, after)


if __name__ == "__main__":
    main()
