#!/usr/bin/env python3
# ===========================================================================
# delay_classes.py : hold delay cells of a routed top, by class
# ===========================================================================
# Reads the files of delay_cells.tcl (one per mode and part, named
# MODE.PART.tsv) and assigns each delay cell to the hold path through it,
# over its endpoints, modes and corners, that is worst without the delay
# cells (slack less the delay cells' own delay on that path). A class is the
# launching clock group, the capturing clock group and the endpoint kind.
# Prints a table in reStructuredText and, with --cells, one line per cell.
#
#   delay_classes.py FOLDER [--cells FILE] [--title TEXT] [--source TEXT]
#
# --source names the layout and run in a comment block above the title,
# which says that the table is generated.
#
# A cell is assigned through a reported path that passes it (up to eight
# startpoints an endpoint). A cell on none of them is assigned by the worst
# path to its endpoints, and its class is marked "(by endpoint)".
# A line that does not parse stops the script.
# ===========================================================================

import argparse
import collections
import glob
import os
import re
import sys


def group_class(group):
    if group == "port":
        return "port"
    if re.match(r"arm_root_\d_\d$", group):
        return "arm channel"
    if re.match(r"u_lane\d$", group):
        return "lane"
    if re.match(r"lane_root_\d$", group):
        return "lane copies"
    if re.match(r"sram_root_\d_\d$", group):
        return "SRAM clock"
    if group.startswith("g_arm_gate"):
        return "arm mouth"
    table = {
        "clk_root_west": "west strip",
        "clk_root_centre": "centre",
        "strip_root_east": "east strip",
        "lite_root_west": "lite",
        "u_dist_gate/u_gate": "distributor",
        "u_xbar_gate/u_gate": "crossbar",
        "u_stream_gate/u_gate": "streamer",
        "clk": "clk net",
        "lite_clk": "lite_clk net",
    }
    return table.get(group, group)


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("folder")
    ap.add_argument("--cells")
    ap.add_argument("--title", default="Delay cells by class")
    ap.add_argument("--source")
    args = ap.parse_args()

    files = sorted(glob.glob(os.path.join(args.folder, "*.tsv")))
    if not files:
        sys.exit("delay_classes: no .tsv files in %s" % args.folder)
    modes = set()
    cell_ends = {}
    ends = collections.defaultdict(list)   # endpoint -> rows
    for name in files:
        mode = os.path.basename(name).split(".")[0]
        modes.add(mode)
        for n, line in enumerate(open(name), 1):
            f = line.rstrip("\n").split("\t")
            if f[0] == "cell":
                cell_ends[f[1]] = f[2:]
            elif f[0] == "end" and len(f) == 4 and f[3] in ("unconstrained", "unparsed"):
                continue
            elif f[0] == "end" and len(f) == 14:
                end, corner, slack, dly, start, launch, kind, lgroup, cgroup, common, ul, uc, cells = f[1:]
                ends[end].append(dict(mode=mode, corner=corner, slack=float(slack), dly=float(dly),
                                      start=start, kind=kind, launch=lgroup, capture=cgroup,
                                      ul=float(ul), uc=float(uc),
                                      cells=set(cells.split(",")) if cells else set()))
            else:
                sys.exit("delay_classes: %s line %d does not parse: %s" % (name, n, line.strip()))
    if sorted(modes) != ["func", "shift"]:
        sys.exit("delay_classes: modes %s, expected func and shift" % sorted(modes))

    classes = collections.OrderedDict()
    lines = []
    unconstrained = 0
    for cell in sorted(cell_ends):
        best = None
        for end in cell_ends[cell]:
            for row in ends.get(end, []):
                if cell not in row["cells"]:
                    continue
                pre = row["slack"] - row["dly"]
                if best is None or pre < best[0]:
                    best = (pre, end, row)
        via_endpoint = False
        if best is None:
            # On none of the reported paths: the worst path to the cell's
            # endpoints stands for it, and the class is marked as such
            for end in cell_ends[cell]:
                for row in ends.get(end, []):
                    pre = row["slack"] - row["dly"]
                    if best is None or pre < best[0]:
                        best = (pre, end, row)
            via_endpoint = True
        if best is None:
            unconstrained += 1
            lines.append("%s\tno constrained endpoint" % cell)
            continue
        pre, end, row = best
        key = (group_class(row["launch"]), group_class(row["capture"]),
               row["kind"] + (" (by endpoint)" if via_endpoint else ""))
        c = classes.setdefault(key, dict(cells=0, ends=set(), worst=None, ul=0.0, uc=0.0, where=collections.Counter()))
        c["cells"] += 1
        c["ends"].add(end)
        c["ul"] += row["ul"]
        c["uc"] += row["uc"]
        c["where"]["%s %s" % (row["mode"], row["corner"])] += 1
        if c["worst"] is None or pre < c["worst"]:
            c["worst"] = pre
        lines.append("%s\t%s\t%s %s\t%.3f\t%s\t%s\t%s" % (cell, end, row["mode"], row["corner"], pre,
                                                        key[0], key[1], key[2]))

    total = sum(c["cells"] for c in classes.values()) + unconstrained
    rows = sorted(classes.items(), key=lambda kv: -kv[1]["cells"])
    header = ["Launch", "Capture", "Endpoint", "Cells", "Endpoints", "Worst without (ns)",
              "Unshared launch / capture (ns)", "Mode and corner"]
    table = []
    for key, c in rows:
        where = ", ".join("%s %d" % (k, v) for k, v in c["where"].most_common())
        table.append([key[0], key[1], key[2], str(c["cells"]), str(len(c["ends"])),
                      "%+.3f" % c["worst"], "%.2f / %.2f" % (c["ul"] / c["cells"], c["uc"] / c["cells"]), where])
    if unconstrained:
        table.append(["--", "--", "no constrained endpoint", str(unconstrained), "--", "--", "--", "--"])
    table.append(["all", "", "", str(total), "", "", "", ""])
    widths = [max(len(h), *(len(r[i]) for r in table)) for i, h in enumerate(header)]
    rule = "  ".join("=" * w for w in widths)
    if args.source:
        print("..")
        print("   Generated by flow/reports/delay_classes.py from the files of")
        print("   flow/reports/delay_cells.tcl on " + args.source + ";")
        print("   not edited by hand.")
        print()
    print(args.title)
    print("=" * len(args.title))
    print()
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for r in table:
        print("  ".join(v.ljust(w) for v, w in zip(r, widths)))
    print(rule)
    if args.cells:
        with open(args.cells, "w") as out:
            out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
