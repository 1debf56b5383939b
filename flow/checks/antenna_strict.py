#!/usr/bin/env python3
# ===========================================================================
# antenna_strict.py : stricter reading of the kit's antenna rules
# ===========================================================================
# The kit's antenna deck counts a net as protected when any diffusion joins
# it, also one that only a higher metal reaches, so a gate whose net is
# joined to its driver on Metal4 passes the Metal2 step however long the
# Metal2 is. The sign-off command's drc check runs that deck. This check
# runs a copy of it, made at run time in the build folder, in which a
# diffusion protects a gate only from the metal step that joins it. The
# copy is made by three substitutions, each of which must match once.
#
#   antenna_strict.py deck KIT_DECK OUT_DECK
#       write the stricter copy of the kit's deck
#   antenna_strict.py judge LYRDB LOG ALLOW
#       read the report of one run and give the verdict: every item must
#       be an Ant.b item (cumulative metal over gate area) whose ratio is at
#       most ALLOW; Ant.b items between the kit's limit, which the report's
#       categories state, and ALLOW are listed
#   antenna_strict.py demo STDCELL_GDS OUT_GDS
#       write a small layout with one inverter whose input carries a long
#       Metal1 wire, which the check must reject
#
# The run log must show that the deck reached its last rule; a missing or
# unparsed report, an item of another rule or an unknown ratio fails.
# ===========================================================================

import re
import sys
import xml.etree.ElementTree as ET
from collections import OrderedDict

SUBSTITUTIONS = [
    # diode presence no longer waives Ant.b; the ratio itself drops to 0
    # at the step where a diffusion joins the net
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

LAST_RULE = "Executing rule Ant.i"

# Ant.b item categories and the cumulative ratio that each one judges
CUMULATIVE = OrderedDict([
    ("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"),
    ("Metal4", "sum_m1_m4"), ("Metal5", "sum_m1_m5"),
    ("TopMetal1", "sum_m1_tm1"), ("TopMetal2", "sum_m1_tm2"),
])


def fail(msg):
    print("ANTENNA-STRICT FAIL: " + msg)
    sys.exit(1)


def make_deck(kit_deck, out_deck):
    text = open(kit_deck).read()
    for old, new in SUBSTITUTIONS:
        n = text.count(old)
        if n != 1:
            fail("'%s' occurs %d times in %s, expected once" % (old, n, kit_deck))
        text = text.replace(old, new)
    # the copy lives in the build folder, so the deck's own folder is named
    lines = text.split("\n")
    hits = [i for i, l in enumerate(lines) if re.match(r"^\s*script_dir = ", l)]
    if len(hits) != 1:
        fail("script_dir is set %d times in %s, expected once" % (len(hits), kit_deck))
    folder = kit_deck.rsplit("/", 1)[0]
    lines[hits[0]] = "  script_dir = '%s'" % folder
    open(out_deck, "w").write("\n".join(lines))
    print("stricter deck written: %s (from %s)" % (out_deck, kit_deck))


def judge(lyrdb, log, allow):
    allow = float(allow)
    try:
        log_text = open(log).read()
    except OSError as e:
        fail("no run log: %s" % e)
    if LAST_RULE not in log_text:
        fail("the run log %s does not reach '%s'" % (log, LAST_RULE))
    try:
        root = ET.parse(lyrdb).getroot()
    except (OSError, ET.ParseError) as e:
        fail("no readable report: %s" % e)
    # every rule of the deck has its category, with the kit's value in it
    limits = {}
    for c in root.iter("category"):
        name, desc = c.findtext("name"), c.findtext("description") or ""
        m = re.search(r"= ([0-9.]+)\.$", desc)
        if name and m:
            limits[name] = float(m.group(1))
    missing = ["Ant.b_" + k for k in CUMULATIVE if "Ant.b_" + k not in limits]
    if missing or "Ant.i" not in [c.findtext("name") for c in root.iter("category")]:
        fail("report %s lacks categories: %s" % (lyrdb, ", ".join(missing) or "Ant.i"))
    values = set(limits["Ant.b_" + k] for k in CUMULATIVE)
    if len(values) != 1:
        fail("the Ant.b steps give different limits: %s" % sorted(values))
    limit = values.pop()
    items = root.find("items")
    if items is None:
        fail("report %s has no items section" % lyrdb)

    gates = OrderedDict()   # polygon -> worst ratio
    bad = []
    count = 0
    for item in items:
        count += 1
        cat = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.find("values")]
        poly = next((v for v in values if v.startswith("polygon:")), None)
        props = {}
        for v in values:
            m = re.match(r"\[#(\w+)\] float: (\S+)$", v)
            if m:
                props[m.group(1)] = float(m.group(2))
        m = re.match(r"Ant\.b_(\w+)$", cat)
        if not m or m.group(1) not in CUMULATIVE:
            bad.append("%s at %s" % (cat, poly))
            continue
        key = CUMULATIVE[m.group(1)]
        if key not in props or poly is None:
            fail("item %s has no %s value or polygon" % (cat, key))
        ratio = props[key]
        if ratio < limit:
            fail("item %s at %s has ratio %.1f, not above the limit %.0f"
                 % (cat, poly, ratio, limit))
        gates[poly] = max(gates.get(poly, 0.0), ratio)
        if ratio > allow:
            bad.append("%s ratio %.1f at %s" % (cat, ratio, poly))

    print("items in the report: %d" % count)
    print("gate polygons above the kit's Ant.b limit of %.0f: %d" % (limit, len(gates)))
    for poly, ratio in gates.items():
        print("  %.1f  %s" % (ratio, poly))
    if bad:
        for b in bad[:20]:
            print("  over the bar: " + b)
        fail("%d items over the bar (Ant.b above %.0f, or another rule)" % (len(bad), allow))
    print("ANTENNA-STRICT PASS: no item over the bar (Ant.b ratio at most %.0f, no other rule)" % allow)


def demo(stdcell_gds, out_gds):
    import klayout.db as db
    lib = db.Layout()
    lib.read(stdcell_gds)
    src = lib.cell("sg13g2_inv_1")
    if src is None:
        fail("no sg13g2_inv_1 in %s" % stdcell_gds)
    out = db.Layout()
    out.dbu = lib.dbu
    top = out.create_cell("antenna_demo")
    cell = out.create_cell("sg13g2_inv_1")
    cell.copy_tree(src)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    m1 = out.layer(8, 0)   # Metal1 drawing
    um = lambda v: int(round(v / out.dbu))  # noqa: E731
    # a wire from the input pin (0.31..0.625 x 1.52..1.85) to the west,
    # ending in a plate: about 266 um2 over a gate area of 0.24 um2
    top.shapes(m1).insert(db.Box(um(-200.0), um(1.52), um(0.625), um(1.85)))
    top.shapes(m1).insert(db.Box(um(-210.0), um(-10.0), um(-200.0), um(10.0)))
    out.write(out_gds)
    print("demo layout written: %s" % out_gds)


def main(argv):
    if len(argv) >= 2 and argv[1] == "deck" and len(argv) == 4:
        make_deck(argv[2], argv[3])
    elif len(argv) >= 2 and argv[1] == "judge" and len(argv) == 5:
        judge(*argv[2:5])
    elif len(argv) >= 2 and argv[1] == "demo" and len(argv) == 4:
        demo(argv[2], argv[3])
    else:
        fail("usage: antenna_strict.py deck|judge|demo ...")


if __name__ == "__main__":
    main(sys.argv)
