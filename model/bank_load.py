#!/usr/bin/env python3
"""
===========================================================================
bank_load.py : bank load of triangles dealt to four lanes in step
===========================================================================
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import vsr_model as model

TRIANGLES = 4096
BANK_RATE = 0.5
LIMIT = 60000

# A bank completes one read-modify-write every two cycles. When every lane
# walks triangles of one bank pattern, the busiest bank takes the window's
# triangles times that triangle's accesses to it, which bounds the window
# from below whatever the arbitration does.


def bound(count):
    return int(TRIANGLES * count / BANK_RATE)


def shapes(case):
    for s0, triangles, _ in case.windows:
        planes = model.window_planes(s0)
        for triangle in triangles:
            if triangle is None or model.culled(triangle, planes):
                continue
            yield model.updates_for_triangle(triangle, planes, case.weight)


def report_case(name, case, first_only):
    dealt = list(shapes(case))
    if first_only:
        dealt = dealt[:1]
    supported = [updates for updates, steps in dealt if steps <= gen_cases.SUPPORTED_STEPS]
    print(f"case {name}: {len(supported)} triangle shapes of at most {gen_cases.SUPPORTED_STEPS} steps, "
          f"{len(dealt) - len(supported)} larger left out")
    print(f"  {'merge':<14} {'worst':>5} {'bound':>7} {'over limit':>10}")
    for policy, key in model.MERGE_KEYS.items():
        counts = [model.busiest_bank(updates, key) for updates in supported]
        worst = max(counts)
        over = sum(1 for count in counts if bound(count) > LIMIT)
        print(f"  {policy:<14} {worst:5d} {bound(worst):7d} {over:6d} of {len(counts)}")


def report_windows(name, case):
    # The busiest bank of each window over all its triangles
    for number, (s0, triangles, _) in enumerate(case.windows):
        planes = model.window_planes(s0)
        totals = [0] * model.BANKS
        for triangle in triangles:
            if triangle is None or model.culled(triangle, planes):
                continue
            for update in model.updates_for_triangle(triangle, planes, case.weight)[0]:
                totals[model.bank_of(update.z, update.c)] += 1
        busiest = max(range(model.BANKS), key=lambda bank: totals[bank])
        print(f"case {name} window {number}: {sum(totals)} updates, bank {busiest} takes "
              f"{totals[busiest]}, bound {int(totals[busiest] / BANK_RATE)} cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", nargs="*", default=["lockstep", "random55", "workload"])
    parser.add_argument("--windows", nargs="*", default=["lockstep", "lockstep_shapes", "random55", "workload"])
    args = parser.parse_args()
    builders = {builder.__name__.replace("_case", ""): builder for builder in gen_cases.CASES}
    for name in args.cases:
        if name not in builders:
            sys.exit(f"bank_load: no case {name}")
        report_case(name, builders[name](), first_only=(name == "lockstep"))
    for name in args.windows:
        if name not in builders:
            sys.exit(f"bank_load: no case {name}")
        report_windows(name, builders[name]())


if __name__ == "__main__":
    main()
