#!/usr/bin/env python3
# ===========================================================================
# corner_slacks.py : worst setup and hold slack at each corner of a sign-off run
# ===========================================================================
# Reads the report.json of a sign-off run's output folder and prints, for
# each corner, the worst setup slack (register and output paths) and the
# worst hold slack (register and output paths) over both modes, with the
# path's text. An item whose text holds no slack stops the script.
#
#   corner_slacks.py OUT_FOLDER
# ===========================================================================

import json
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: corner_slacks.py OUT_FOLDER")
    report = json.load(open(sys.argv[1] + "/report.json"))
    items = report["checks"]["slack"]["items"]
    worst = {}
    for item in items:
        kind, mode, corner = item["name"].split("/")
        if kind in ("setup", "output_setup"):
            side = "setup"
        elif kind in ("hold", "output_hold"):
            side = "hold"
        else:
            continue
        match = re.match(r"(-?[0-9.e+-]+) ns", item["text"])
        if not match:
            sys.exit("corner_slacks: no slack in %s: %s" % (item["name"], item["text"]))
        value = float(match.group(1))
        key = (corner, side)
        if key not in worst or value < worst[key][0]:
            worst[key] = (value, mode, item["text"])
    if not worst:
        sys.exit("corner_slacks: no setup or hold item")
    for corner in sorted({k[0] for k in worst}):
        for side in ("setup", "hold"):
            if (corner, side) not in worst:
                sys.exit("corner_slacks: no %s item at %s" % (side, corner))
            value, mode, text = worst[(corner, side)]
            print("%-18s %-5s %+.3f ns (%s)  %s" % (corner, side, value, mode, text.split(", ", 1)[-1]))


if __name__ == "__main__":
    main()
