#!/usr/bin/env python3
# ===========================================================================
# clock_power.py : clock network power by level and part, in reStructuredText
# ===========================================================================

import argparse
import collections
import os
import re
import sys
import textwrap

ROOT = re.compile(r"(arm_root_\d+_\d+|sram_root_\d+_\d+|clk_root_west|clk_root_centre"
                  r"|strip_root_east|lite_root_west|lane_root_\d+)$")
PADDING = re.compile(r"(^|/)delaybuf_\d+")
TRIM = re.compile(r"trim_(cts\d+|slew\d+|eco)_")
LOADS = ["registers", "macros", "cells", "others",
         "register_cap", "macro_cap", "total_cap", "pin_cap", "wire_cap"]
FIELDS = {"window": 5, "port": 5 + len(LOADS), "cell": 11 + len(LOADS),
          "design": 26, "sinks": 7, "held": 3}
GROUPS = ["total", "sequential", "combinational", "clock", "macro", "pad"]
TOP_PARTS = ["trunk", "padding", "clock gates", "gate buffers", "trim chains", "group roots",
             "group trees", "leaf buffers", "dummy loads"]
LIMIT = 0.1


# ---------------------------------------------------------------------------
# Rows
# ---------------------------------------------------------------------------
def loads(fields):
    values = dict(zip(LOADS, (float(v) for v in fields)))
    for key in LOADS[:4]:
        values[key] = int(values[key])
    return values


class Window:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.design = None
        self.held = None
        self.ports = {}
        self.cells = {}
        self.sinks = {}
        if not os.path.isfile(path):
            sys.exit(f"clock_power: {path} not found")
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            if FIELDS.get(fields[0]) != len(fields):
                sys.exit(f"{path}:{number}: does not parse: {line.strip()[:80]}")
            try:
                self.take(fields[0], fields[1:])
            except ValueError:
                sys.exit(f"{path}:{number}: does not parse: {line.strip()[:80]}")
        if self.name is None or self.design is None or self.held is None:
            sys.exit(f"{path}: window, design or held row missing")
        if self.annotated <= 0:
            sys.exit(f"{path}: the {self.name} window annotates no pin")
        if not self.ports or not self.cells or not self.sinks:
            sys.exit(f"{path}: no clock port, clock cell or register")

    def take(self, kind, fields):
        if kind == "window":
            self.name, self.annotated, self.vcd, self.sdc = fields[0], int(fields[1]), fields[2], fields[3]
        elif kind == "port":
            self.ports[fields[0]] = dict(period=float(fields[1]), density=float(fields[2]),
                                         power=float(fields[3]), switching=float(fields[3]),
                                         **loads(fields[4:]))
        elif kind == "cell":
            level, name, ref, cell_kind, driver, depth = fields[:6]
            internal, switching, leakage, total = (float(v) for v in fields[6:10])
            self.cells[name] = dict(level=level, ref=ref, kind=cell_kind, parent=driver,
                                    depth=int(depth), internal=internal, switching=switching,
                                    leakage=leakage, power=total, **loads(fields[10:]))
        elif kind == "design":
            values = [float(v) for v in fields]
            self.input_nets = values[0]
            self.design = {group: values[1 + 4 * i:5 + 4 * i] for i, group in enumerate(GROUPS)}
        elif kind == "sinks":
            self.sinks[tuple(fields[:3])] = (int(fields[3]), float(fields[4]), float(fields[5]))
        elif kind == "held":
            self.held, self.held_density = int(fields[0]), float(fields[1])

    def standard_cells(self):
        return self.design["total"][3] - self.design["macro"][3] + self.input_nets

    def port_power(self):
        return sum(port["power"] for port in self.ports.values())


# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
# Each cell goes to the first part that fits: gates, their buffers and the
# group roots, then padding and trim by name, dummy loads, leaf buffers, and
# the trunk above the first head or the group tree below it.
class Network:
    def __init__(self, window):
        self.cells = window.cells
        self.ports = set(window.ports)
        self.children = collections.defaultdict(list)
        for name, cell in self.cells.items():
            self.children[cell["parent"]].append(name)
        self.heads = {name for name, cell in self.cells.items()
                      if cell["kind"] == "gate" or (cell["level"] == "top" and ROOT.match(name))}
        self.group = {}
        self.distance = {}
        self.part = {}
        for name in self.cells:
            self.group[name], self.distance[name] = self.head(name)
            self.part[name] = self.classify(name)

    def ancestors(self, name):
        chain = []
        parent = self.cells[name]["parent"]
        while parent in self.cells:
            chain.append(parent)
            parent = self.cells[parent]["parent"]
        return chain, parent

    def head(self, name):
        chain, port = self.ancestors(name)
        for distance, ancestor in enumerate(chain, 1):
            if ancestor in self.heads:
                return ancestor, distance
        return port, len(chain) + 1

    def classify(self, name):
        cell = self.cells[name]
        parent = self.cells.get(cell["parent"])
        if cell["kind"] == "gate":
            return "clock gates"
        if cell["level"] == "top" and parent and parent["kind"] == "gate":
            return "gate buffers"
        if name in self.heads:
            return "group roots"
        if PADDING.search(name):
            return "padding"
        if TRIM.match(name):
            return "trim chains"
        if cell["kind"] == "dummy":
            return "dummy loads"
        if cell["registers"] or cell["macros"]:
            return "leaf buffers"
        if self.group[name] in self.ports:
            return "trunk"
        return "group trees"

    # Own buffers lie below the head's last branch and serve it alone
    def chain(self, name):
        chain, port = self.ancestors(name)
        own = []
        below = name
        for ancestor in chain:
            cell = self.cells[ancestor]
            if self.children[ancestor] != [below] or cell["registers"] or cell["macros"]:
                break
            own.append(ancestor)
            below = ancestor
        return chain, own, port


# ---------------------------------------------------------------------------
# Text
# ---------------------------------------------------------------------------
def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%"


def types(cells, names):
    counts = collections.Counter(cells[name]["ref"] for name in names)
    return ", ".join(f"{count:,} x {ref}"
                     for ref, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])))


def levels_of(network, names):
    distances = sorted({network.distance[name] for name in names})
    if len(distances) == 1:
        return f"level {distances[0]}"
    return f"levels {distances[0]}-{distances[-1]}"


def label(name):
    match = re.match(r"(u_\w+_gate|g_arm_gate\[\d+\])(\.u_gate)?/u_gate$", name)
    return match.group(1) if match else name


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), 76) + "\n"


def section(number, title):
    text = f"{number}. {title}"
    return f"{text}\n{'=' * len(text)}\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rows", nargs="*", help="files of clock_power.tcl, one for each window")
    parser.add_argument("--output", default=os.environ.get("CLOCK_POWER_TABLE"))
    parser.add_argument("--title", default=os.environ.get("CLOCK_POWER_TITLE", "Clock network power"))
    parser.add_argument("--build", default=os.environ.get("CLOCK_POWER_BUILD"))
    args = parser.parse_args()
    paths = args.rows or os.environ.get("CLOCK_POWER_ROWS", "").split()
    if not paths or not args.output or not args.build:
        sys.exit("clock_power: rows, --output and --build are needed "
                 "(or CLOCK_POWER_ROWS, CLOCK_POWER_TABLE and CLOCK_POWER_BUILD)")

    windows = [Window(path) for path in paths]
    names = [window.name for window in windows]
    if len(set(names)) != len(names):
        sys.exit(f"clock_power: a window is given twice ({', '.join(names)})")
    first = windows[0]
    for window in windows[1:]:
        if set(window.cells) != set(first.cells) or set(window.ports) != set(first.ports):
            sys.exit(f"clock_power: {window.path} and {first.path} walk different clock networks")
    network = Network(first)
    cells = first.cells
    ports = sorted(first.ports)
    levels = sorted({cell["level"] for cell in cells.values()}, key=lambda level: (level != "top", level))
    lanes = levels[1:]
    columns = [f"{name} (mW)" for name in names]

    def power(selected):
        return [mw(sum(window.cells[name]["power"] for name in selected)) for window in windows]

    def at(level):
        return [name for name, cell in cells.items() if cell["level"] == level]

    out = []

    # Banner and source
    out.append("..\n   " + "=" * 75)
    out.append(f"   {os.path.basename(args.output)} : clock network power by level and part")
    out.append("   " + "=" * 75 + "\n")
    out.append("..")
    out.append(textwrap.fill(f"Generated by flow/reports/clock_power.py from the rows of "
                             f"flow/reports/clock_power.tcl on {args.build}; not edited by hand.",
                             76, initial_indent="   ", subsequent_indent="   "))
    out.append("   Rows, one run for each window:")
    for window in windows:
        out.append(f"     POWER_WORK={os.path.dirname(window.vcd)} POWER_WINDOW={window.name} \\")
        out.append(f"       POWER_SDC={window.sdc} \\")
        out.append(f"       CLOCK_POWER_OUT={window.path} \\")
        out.append("       sta -no_init -no_splash -exit flow/reports/clock_power.tcl")
    out.append("   Table:")
    out.append(f"     flow/reports/clock_power.py {' '.join(paths)} \\")
    out.append(f"       --output {args.output} \\")
    out.append(f"       --title \"{args.title}\" \\")
    out.append(f"       --build \"{args.build}\"\n")
    out.append("=" * len(args.title))
    out.append(args.title)
    out.append("=" * len(args.title) + "\n")

    # 1. Windows
    out.append(section(1, "Design and windows"))
    clocks = " and ".join(f"{port} ({first.ports[port]['period']:g} ns)" for port in ports)
    out.append(paragraph(
        f"The clock network of Sterna-VSR runs from the ports {clocks} through the top "
        "level's trunk, clock gates and group roots to the lane instances "
        f"{lanes[0]} to {lanes[-1]}, each of which has its own clock gate and tree. "
        "The network was found by walking the netlist from the ports through buffers, "
        "inverters and the clock pins of clock gates, across the lane boundary, and "
        "names are used only to label what the walk found. Every cell is counted once. "
        "The windows are given in the following table."))
    rows = []
    for window in windows:
        clock = sum(cell["power"] for cell in window.cells.values()) + window.port_power()
        rows.append([window.name, f"{window.annotated:,}", os.path.basename(window.vcd),
                     mw(window.standard_cells()), mw(clock), share(clock, window.standard_cells())])
    out.append(table(["Window", "Pins annotated", "Activity", "Standard cells (mW)",
                      "Clock network (mW)", "Share"], rows))
    out.append(paragraph(
        "The standard-cell power is the timer's total less the SRAM macros, with the "
        "nets driven from the input ports added as C V^2 / 2 for each transition, the "
        "same reading as the power run. The nets of the clock ports are counted in the "
        "clock network."))

    # 2. Top level
    out.append(section(2, "Top level"))
    out.append(paragraph(
        "The clock cells of the top level are divided into the parts of the following "
        "table. A cell is counted in one part only: clock gates, the buffers that the "
        "gates drive and the group roots are taken first, then the padding "
        "(delaybuf_*) and trim (trim_*) buffers, then the leaf buffers, whose output "
        "nets reach register or SRAM clock pins. The rest is trunk above the first gate "
        "or root, or group tree below it."))
    top = at("top")
    rows = [["port nets", "--", " and ".join(ports),
             *[mw(window.port_power()) for window in windows]]]
    for part in TOP_PARTS:
        selected = [name for name in top if network.part[name] == part]
        if selected:
            rows.append([part, f"{len(selected):,}", types(cells, selected), *power(selected)])
    rows.append(["all", f"{len(top):,}", "",
                 *[mw(sum(window.cells[name]["power"] for name in top) + window.port_power())
                   for window in windows]])
    out.append(table(["Part", "Cells", "Cell types", *columns], rows))

    # 3. Chains
    out.append(section(3, "Chains from the ports"))
    out.append(paragraph(
        "The buffers between a clock port and each group root, clock gate and lane "
        "clock pin are counted in the following table. The own buffers of a head lie "
        "below the last branch on its chain and serve that head alone. Their power is "
        "part of the rows of section 2 already."))
    rows = []
    heads = sorted((name for name in network.heads if cells[name]["level"] == "top"), key=label)
    lane_gates = sorted(name for name in network.heads if cells[name]["level"] != "top")
    for name in heads + lane_gates:
        chain, own, port = network.chain(name)
        buffers = [cell for cell in chain if cells[cell]["kind"] != "gate"]
        gates = [label(cell) for cell in chain if cells[cell]["kind"] == "gate"]
        head = label(name) if name in heads else cells[name]["level"] + "/clk"
        rows.append([head, port, str(len(buffers)),
                     str(sum(network.part[cell] == "padding" for cell in buffers)),
                     str(sum(network.part[cell] == "trim chains" for cell in buffers)),
                     ", ".join(gates) or "--", str(len(own)), *power(own)])
    out.append(table(["Head", "Port", "Buffers", "Padding", "Trim", "Gate passed", "Own buffers",
                      *[f"Own, {column}" for column in columns]], rows))

    # 4. Group trees
    out.append(section(4, "Group trees"))
    out.append(paragraph(
        "The tree below each group root and clock gate of the top level is given by "
        "level in the following table. Level 1 is driven by the root or gate itself. "
        "The leaf buffers of a group are given in a row of their own, with the levels "
        "at which they lie. Padding, trim, gate buffers and the roots of lower groups "
        "are counted in their own parts of section 2 and left out here. The ungated "
        "trunk's leaf buffers are given under their port."))
    rows = []
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for name in top:
        if network.part[name] == "group trees":
            groups[network.group[name]][network.distance[name]].append(name)
        elif network.part[name] == "leaf buffers":
            groups[network.group[name]][0].append(name)
    for group in sorted(groups, key=lambda group: (group in network.ports, label(group))):
        group_label = label(group) if group in network.heads else f"{group} (ungated)"
        for distance in sorted(groups[group], key=lambda distance: (distance == 0, distance)):
            selected = groups[group][distance]
            level = f"leaf, {levels_of(network, selected)}" if distance == 0 else str(distance)
            rows.append([group_label, level, f"{len(selected):,}", types(cells, selected),
                         *power(selected)])
    out.append(table(["Group", "Level", "Cells", "Cell types", *columns], rows))

    # 5. Lanes
    out.append(section(5, "Lanes"))
    out.append(paragraph(
        "The clock cells of each lane, from its clock gate down, are given in the "
        "following table. Dummy loads are the tree builder's cells on the lane's clock "
        "nets whose outputs drive no net."))
    rows = []
    for lane in lanes:
        parts = collections.defaultdict(list)
        for name in at(lane):
            part = network.part[name]
            if part == "group trees":
                part = f"level {network.distance[name]}"
            parts[part].append(name)
        for part in sorted(parts, key=lambda part: (part != "clock gates", part == "dummy loads",
                                                    part == "leaf buffers", len(part), part)):
            text = f"leaf buffers, {levels_of(network, parts[part])}" if part == "leaf buffers" else part
            rows.append([lane, text, f"{len(parts[part]):,}", types(cells, parts[part]),
                         *power(parts[part])])
        rows.append([lane, "all", f"{len(at(lane)):,}", "", *power(at(lane))])
    out.append(table(["Lane", "Part", "Cells", "Cell types", *columns], rows))

    # 6. Floor
    out.append(section(6, "Floor"))
    out.append(paragraph(
        "The power that no tree removes is given in the following table. The leaf nets "
        "are the clock nets that reach register or SRAM clock pins, whatever the part "
        "of their driver, and their switching is split between the clock pins and the "
        "wire with the other pins by capacitance. The registers' internal power was "
        "read twice: as the window gave it, and with every pin but the clock pin (data, "
        "enable, reset, scan and output) held at its own duty with no transition, "
        "which leaves the clock pin's part. The SRAM macros were read in the same way."))
    rows = []
    floor = collections.Counter()
    for level in levels:
        drivers = [(name, "cells") for name in at(level) if cells[name]["registers"] or cells[name]["macros"]]
        if level == "top":
            drivers += [(name, "ports") for name in ports
                        if first.ports[name]["registers"] or first.ports[name]["macros"]]

        def leaf(window, key=None):
            total = 0.0
            for name, source in drivers:
                row = getattr(window, source)[name]
                fraction = 1.0 if key is None else (row[key] / row["total_cap"] if row["total_cap"] else 0.0)
                total += row["switching"] * fraction
            return total

        registers = sum(getattr(first, source)[name]["registers"] for name, source in drivers)
        macros = sum(getattr(first, source)[name]["macros"] for name, source in drivers)
        rows.append([level, "leaf nets, switching", f"{len(drivers):,} nets", *[mw(leaf(w)) for w in windows]])
        rows.append([level, "register clock pins", f"{registers:,} pins",
                     *[mw(leaf(w, "register_cap")) for w in windows]])
        if macros:
            rows.append([level, "SRAM clock pins", f"{macros:,} pins",
                         *[mw(leaf(w, "macro_cap")) for w in windows]])
        rows.append([level, "wire and other pins", "",
                     *[mw(leaf(w) - leaf(w, "register_cap") - leaf(w, "macro_cap")) for w in windows]])
        for kind, title in [("register", "registers"), ("macro", "SRAM macros")]:
            keys = [key for key in first.sinks if key[0] == level and key[1] == kind]
            if not keys:
                continue
            count = sum(first.sinks[key][0] for key in keys)
            rows.append([level, f"{title}, internal as read", f"{count:,} cells",
                         *[mw(sum(w.sinks[key][1] for key in keys)) for w in windows]])
            rows.append([level, f"{title}, internal of clock pins", f"{count:,} cells",
                         *[mw(sum(w.sinks[key][2] for key in keys)) for w in windows]])
        for window in windows:
            floor[window.name] += leaf(window) + sum(
                window.sinks[key][2] for key in window.sinks if key[0] == level and key[1] == "register")
    rows.append(["all", "floor", "", *[mw(floor[window.name]) for window in windows]])
    out.append(table(["Level", "Quantity", "Count", *columns], rows))
    notes = []
    for window in windows:
        registers = [value for key, value in window.sinks.items() if key[1] == "register"]
        before = mw(sum(value[1] for value in registers))
        after = mw(sum(value[2] for value in registers))
        if window.held_density > 0.0:
            notes.append(f"In the {window.name} window the {window.held:,} held pins had switched "
                         f"{window.held_density:.3g} times a second, and holding them lowered the "
                         f"registers' internal power from {before} to {after} mW.")
        else:
            notes.append(f"In the {window.name} window none of the {window.held:,} held pins "
                         f"switched, so both readings are {after} mW.")
    out.append(paragraph(
        " ".join(notes) + " The floor is the leaf nets' switching and the registers' clock "
        "pins. The first is part of the clock network of sections 2 and 5, and the second "
        "is part of the registers' own power. The macros' internal power is booked by the "
        "kit on the clock pin under the states of the enables, so it is the energy of the "
        "accesses and is left out of the floor, as the macros are left out of the "
        "standard-cell power. Only the SRAM clock pins' capacitance belongs to the leaf "
        "nets."))

    # 7. Totals
    out.append(section(7, "Totals"))
    out.append(paragraph(
        "The clock network of each level and of the whole design is given in the "
        "following table, with its share of the standard-cell power."))
    totals = {}
    for window in windows:
        for level in levels:
            totals[window.name, level] = sum(window.cells[name]["power"] for name in at(level)) \
                + (window.port_power() if level == "top" else 0.0)
        totals[window.name, "all"] = sum(totals[window.name, level] for level in levels)
    rows = []
    for level in levels + ["all"]:
        rows.append(["all levels" if level == "all" else level,
                     *[mw(totals[w.name, level]) for w in windows],
                     *[share(totals[w.name, level], w.standard_cells()) for w in windows]])
    rows.append(["standard cells", *[mw(w.standard_cells()) for w in windows], *["100.0%" for w in windows]])
    out.append(table(["Level", *columns, *[f"{name} share" for name in names]], rows))

    # Parts against the timer's clock group
    checks = []
    failed = False
    for window in windows:
        parts = window.port_power() + sum(
            window.cells[name]["power"] for name in cells
            if cells[name]["level"] != "top" or network.part[name] in TOP_PARTS)
        timer = window.design["clock"][3] + window.port_power()
        difference = 100 * abs(parts - timer) / timer if timer > 0.0 else 100.0
        failed = failed or difference > LIMIT or abs(parts - totals[window.name, "all"]) > 1e-9 * timer
        checks.append(f"{window.name} {mw(parts)} mW against {mw(timer)} mW ({difference:.4f}%)")
    out.append(paragraph(
        "The sum of the parts was checked against the timer's clock group with the "
        f"clock ports' nets added, which must agree to {LIMIT}%: " + ", ".join(checks) + "."))

    for check in checks:
        print(f"clock_power: parts {check}")
    if failed:
        sys.exit(f"clock_power: the parts and the total differ by more than {LIMIT}%")
    with open(args.output, "w") as file:
        file.write("\n".join(out))
    print(f"clock_power: {args.output} written")


if __name__ == "__main__":
    main()
