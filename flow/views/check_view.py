#!/usr/bin/env python3
# ===========================================================================
# check_view.py : content checks of one hand-off view
# ===========================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def fail(message):
    print(f"view check FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_ports(path):
    """Signal ports and supply ports of the level, from the netlist session."""
    signals, supplies = {}, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}: unreadable line '{line}'")
        name, direction, use = fields
        if use in ("power", "ground"):
            supplies[name] = use
        else:
            signals[name] = direction
    if not signals:
        fail(f"{path}: no signal ports")
    return signals, supplies


def expand(name, msb, lsb):
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def check_overhang(what, box, width, height, allowed):
    """Fails when a box reaches further outside the outline than allowed."""
    overhang = max(-box[0], -box[1], box[2] - width, box[3] - height, 0.0)
    if overhang > allowed + 1e-6:
        fail(f"{what} reaches {overhang:g} um outside the {width:g} x {height:g} um outline "
             f"(allowed {allowed:g}): {' '.join(f'{value:g}' for value in box)}")
    if overhang > 0:
        print(f"  note: {what} reaches {overhang:g} um outside the outline: "
              + " ".join(f"{value:g}" for value in box))


def read_outline(path):
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", Path(path).read_text(), re.M)
    if not size:
        fail(f"{path}: no SIZE")
    return float(size.group(1)), float(size.group(2))


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
def check_lef(text, args, signals, supplies):
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro or macro.group(1) != args.design:
        fail(f"no MACRO {args.design}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size or "CLASS BLOCK" not in body:
        fail("the macro has no SIZE or is not CLASS BLOCK")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.M | re.S):
        name, pin = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+)", pin)
        shapes, layer = [], None
        for line in pin.splitlines():
            line = line.split()
            if line[:1] == ["LAYER"]:
                layer = line[1]
            elif line[:1] == ["RECT"]:
                shapes.append((layer, *map(float, line[1:5])))
        pins[name] = (direction.group(1).lower() if direction else None, shapes)

    for name, direction in signals.items():
        if name not in pins:
            fail(f"port {name} has no PIN")
        if pins[name][0] != direction or not pins[name][1]:
            fail(f"PIN {name} is {pins[name][0]} with {len(pins[name][1])} shapes, the port is {direction}")
    for name, use in supplies.items():
        if name not in pins:
            fail(f"supply {name} has no PIN")
        layers = {shape[0] for shape in pins[name][1]}
        if args.supply_layer not in layers:
            fail(f"supply PIN {name} has no shape on {args.supply_layer} ({' '.join(sorted(layers))})")
        if not re.search(rf"^  PIN {re.escape(name)}\s*$.*?USE {use.upper()} ;", body, re.M | re.S):
            fail(f"supply PIN {name} is not USE {use.upper()}")
    extra = set(pins) - set(signals) - set(supplies)
    if extra:
        fail(f"PINs that are no port: {' '.join(sorted(extra))}")

    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.M | re.S)
    blocked = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            line = line.split()
            if line[:1] == ["LAYER"]:
                layer = line[1]
            elif line[:1] == ["RECT"]:
                blocked.setdefault(layer, []).append(tuple(map(float, line[1:5])))
    for layer in args.blocked:
        if layer not in blocked:
            fail(f"no obstruction on {layer}")

    # Summary: signal pins by edge and layer, obstructions, supply shapes
    def edge(shape):
        _, x0, y0, x1, y1 = shape
        distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        return min(distances, key=distances.get)

    print(f"{args.design}: SIZE {width:g} x {height:g} um, {len(signals)} signal pins")
    sides = Counter((edge(pins[name][1][0]), pins[name][1][0][0]) for name in signals)
    for (side, layer), count in sorted(sides.items()):
        print(f"  signal pins {side:5s} {layer:9s} {count:4d}")
    for name in supplies:
        layers = Counter(shape[0] for shape in pins[name][1])
        print(f"  supply {name}: " + ", ".join(f"{count} shapes on {layer}" for layer, count in sorted(layers.items())))
    for layer, boxes in blocked.items():
        print(f"  obstruction {layer:9s} " + "; ".join(" ".join(f"{value:g}" for value in box) for box in boxes))
    for layer, boxes in blocked.items():
        for box in boxes:
            check_overhang(f"obstruction on {layer}", box, width, height, args.overhang)


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def check_lib(text, args, signals, supplies):
    library = re.match(r"\s*library\s*\(\s*\"?(\w+)\"?\s*\)", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    if not library or library.group(1) != args.library:
        fail(f"library is not {args.library}")
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)
    if cells != [args.design]:
        fail(f"cells {cells}, expected only {args.design}")
    pins = {}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text, re.M):
        pins[match.group(1)] = match.group(2)
    for name, direction in signals.items():
        if pins.get(name) != direction:
            fail(f"port {name} is {pins.get(name)} in the view, {direction} in the design")
    for clock in args.clocks:
        block = re.search(rf"pin\s*\(\s*\"?{re.escape(clock)}\"?\s*\)\s*\{{(.*?)\n    \}}", text, re.S)
        if not block or not re.search(r"clock\s*:\s*true", block.group(1)):
            fail(f"clock {clock} is not a clock pin")
        if f'related_pin : "{clock}"' not in text:
            fail(f"no arc is related to {clock}")
    arcs = Counter(re.findall(r"timing_type\s*:\s*(\w+)", text))
    if not arcs["setup_rising"] or not arcs["hold_rising"] or not arcs["rising_edge"]:
        fail(f"setup, hold or clock-to-output arcs missing: {dict(arcs)}")
    print(f"{args.library}: {len(signals)} ports, clocks {' '.join(args.clocks)}, "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(arcs.items())))


# ---------------------------------------------------------------------------
# Verilog
# ---------------------------------------------------------------------------
def check_verilog(text, args, signals, supplies):
    modules = re.findall(r"^module (\S+)", text, re.M)
    if modules != [args.design]:
        fail(f"modules {modules}, expected only {args.design}")
    declared = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in names.replace(",", " ").split():
            for bit in (expand(name, msb, lsb) if msb else [name]):
                declared[bit] = direction
    for name, direction in signals.items():
        if declared.get(name) != direction:
            fail(f"port {name} is {declared.get(name)} in the netlist, {direction} in the design")
    masters = Counter(master for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\S+)\s+\(", text, re.M)
                      if master != "module")
    for spec in args.cells:
        master, count = spec.split("=")
        if masters[master] != int(count):
            fail(f"{masters[master]} instances of {master}, expected {count}")
    print(f"{args.design}: {len(signals)} ports, {sum(masters.values())} instances"
          + "".join(f", {masters[spec.split('=')[0]]} {spec.split('=')[0]}" for spec in args.cells))


# ---------------------------------------------------------------------------
# SPEF
# ---------------------------------------------------------------------------
def check_spef(text, args, signals, supplies):
    design = re.search(r'^\*DESIGN "(\S+)"', text, re.M)
    if not design or design.group(1) != args.design:
        fail(f"*DESIGN is not {args.design}")
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0], re.M))
    ports = re.search(r"^\*PORTS\s*$(.*?)^\*D_NET", text, re.M | re.S)
    if not ports:
        fail("no *PORTS section")
    listed = {names.get(line.split()[0], line.split()[0]) for line in ports.group(1).splitlines() if line.strip()}
    missing = [name for name in signals if name not in listed]
    if missing:
        fail(f"{len(missing)} ports not in *PORTS, the first {missing[0]}")
    nets = text.count("\n*D_NET ")
    routed = int(Path(args.nets).read_text())
    if nets != routed:
        fail(f"{nets} nets, the database has {routed} routed signal nets")
    print(f"{args.design}: {nets} nets, {len(listed)} ports")


# ---------------------------------------------------------------------------
# SDC
# ---------------------------------------------------------------------------
def check_sdc(text, args, signals, supplies):
    if not re.search(rf"^current_design {re.escape(args.design)}$", text, re.M):
        fail(f"not written for {args.design}")
    clocks = re.findall(r"^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$", text, re.M)
    if sorted(port for _, port in clocks) != sorted(args.clocks):
        fail(f"clocks on {[port for _, port in clocks]}, expected {args.clocks}")
    constrained = Counter()
    for command, port in re.findall(r"^(set_input_delay|set_output_delay) .*\[get_ports \{(\S+)\}\]$", text, re.M):
        constrained[port, command] += 1
    for name, direction in signals.items():
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        if name in args.clocks:
            continue
        if constrained[name, command] < 2:
            fail(f"port {name} lacks its -min and -max {command}")
    case = re.search(r"^set_case_analysis (\d) \[get_ports \{scan_en\}\]$", text, re.M)
    if args.scan_enable is not None and (not case or case.group(1) != args.scan_enable):
        fail(f"scan_en is not held at {args.scan_enable}")
    print(f"{args.design}: clocks {' '.join(name for name, _ in clocks)}, "
          f"{sum(constrained.values())} port delays, scan_en {case.group(1) if case else 'free'}")


# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
def check_gds(path, args, signals, supplies):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        fail(f"top cells {tops}, expected only {args.design}")
    top = layout.cell(args.design)
    children = Counter()
    for instance in top.each_inst():
        children[instance.cell.name] += instance.size()
    for spec in args.cells:
        master, count = spec.split("=")
        if children[master] != int(count):
            fail(f"{children[master]} placements of {master}, expected {count}")
        if layout.cell(master).is_empty():
            fail(f"{master} is empty")
    box = top.dbbox()
    print(f"{args.design}: {layout.cells()} cells, {sum(children.values())} placements, "
          f"extent {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} um")
    width, height = read_outline(args.lef)
    check_overhang("layout", (box.left, box.bottom, box.right, box.top), width, height, args.overhang)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lef", "lib", "v", "spef", "sdc", "gds"])
    parser.add_argument("view", type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--ports", required=True, help="port list written by netlist.tcl")
    parser.add_argument("--library")
    parser.add_argument("--clocks", nargs="*", default=[])
    parser.add_argument("--cells", nargs="*", default=[], help="MASTER=COUNT")
    parser.add_argument("--supply-layer")
    parser.add_argument("--blocked", nargs="*", default=[])
    parser.add_argument("--scan-enable")
    parser.add_argument("--nets", help="routed net count written by netlist.tcl")
    parser.add_argument("--lef", help="the level's LEF, whose outline the GDS must keep to")
    parser.add_argument("--overhang", type=float, default=0.0, help="um allowed outside the outline")
    args = parser.parse_args()

    if not args.view.is_file() or args.view.stat().st_size == 0:
        fail(f"{args.view} is missing or empty")
    signals, supplies = read_ports(args.ports)
    if args.kind == "gds":
        check_gds(args.view, args, signals, supplies)
        return
    text = args.view.read_text()
    checks = {"lef": check_lef, "lib": check_lib, "v": check_verilog, "spef": check_spef, "sdc": check_sdc}
    checks[args.kind](text, args, signals, supplies)


if __name__ == "__main__":
    main()
