#!/usr/bin/env python3
# ===========================================================================
# budgets.py : partition budget tables from sign-off runs
# ===========================================================================

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SCRIPT = Path(__file__).with_name("port_slack.tcl")

CORNERS = {
    "slow": ("slow_1p08V_125C", "sg13g2_stdcell_slow_1p08V_125C.lib",
             "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"),
    "fast": ("fast_1p32V_m40C", "sg13g2_stdcell_fast_1p32V_m40C.lib",
             "RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"),
}
MODES = ("func", "shift")

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------
# name, direction, clock, ports; the names are those of the interface tables
TOP_GROUPS = [
    ("Core reset", "in", "clk", "rst_n"),
    ("Triangle stream", "in", "clk", "tri_tvalid tri_tdata[*] tri_tlast"),
    ("Triangle stream", "out", "clk", "tri_tready"),
    ("Window start", "in", "clk", "win_valid win_slice[*]"),
    ("Window start", "out", "clk", "win_ready"),
    ("Pixel stream", "in", "clk", "pix_tready"),
    ("Pixel stream", "out", "clk", "pix_tvalid pix_tdata[*] pix_tlast"),
    ("Register reset", "in", "lite_clk", "lite_rst_n"),
    ("AXI4-Lite", "in", "lite_clk",
     "axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready "
     "axil_arvalid axil_araddr[*] axil_rready"),
    ("AXI4-Lite", "out", "lite_clk",
     "axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid "
     "axil_rdata[*] axil_rresp[*]"),
    ("Scan enable", "in", "both", "scan_en"),
    ("Scan chains 0 to 10", "in", "clk", " ".join(f"scan_in[{chain}]" for chain in range(11))),
    ("Scan chains 0 to 10", "out", "clk", " ".join(f"scan_out[{chain}]" for chain in range(11))),
    ("Scan chain 11", "in", "lite_clk", "scan_in[11]"),
    ("Scan chain 11", "out", "lite_clk", "scan_out[11]"),
]
LANE_GROUPS = [
    ("Reset and clock enable", "in", "clk", "rst_n clk_en"),
    ("Coefficient bus", "in", "clk", "coef_valid coef_index[*] coef_data[*]"),
    ("Triangle port", "in", "clk", "tri_valid tri_data[*] tri_marker"),
    ("Triangle port", "out", "clk", "tri_ready"),
    ("Update port", "in", "clk", "upd_ready"),
    ("Update port", "out", "clk", "upd_valid upd_data[*] upd_marker"),
    ("Scan enable", "in", "clk", "scan_en"),
    ("Scan", "in", "clk", "scan_in[*]"),
    ("Scan", "out", "clk", "scan_out[*]"),
]


def fail(message):
    print(f"budgets: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# ---------------------------------------------------------------------------
# Sign-off report
# ---------------------------------------------------------------------------
def read_report(out, lane_libs):
    """Verdict and slack figures of a run. The lane views that the top reads
    must be those that the run recorded among its inputs."""
    report = json.loads((out / "report.json").read_text())
    inputs = report.get("inputs", {})
    for lib in lane_libs:
        key = next((name for name in inputs if Path(name).name == Path(lib).name), None)
        if key is None:
            fail(f"{out}: the run does not list {Path(lib).name} among its inputs")
        if inputs[key] != sha256(lib):
            fail(f"{lib} has changed since the run {out} read it")
    return report


# ---------------------------------------------------------------------------
# Timing sessions
# ---------------------------------------------------------------------------
def session(level, out, groups, mode, corner, lane_dir, sdc_dir, work):
    corner_name, cells, sram = CORNERS[corner]
    libs = [PLATFORM / "lib" / cells]
    if level == "sterna_vsr":
        libs += [PLATFORM / "lib" / sram, lane_dir / f"vsr_lane_{corner}.lib"]
    table = work / f"{level}_{mode}_{corner}.tsv"
    group_file = work / f"{level}.groups"
    group_file.write_text("".join(f"{{{name} {direction}}} {direction} {ports}\n"
                                  for name, direction, _, ports in groups))
    environment = dict(os.environ,
                       SLACK_LIBS=" ".join(map(str, libs)),
                       SLACK_ODB=str(out / "layout/final.odb"),
                       SLACK_SPEF=str(out / f"parasitics/{corner_name}.spef"),
                       SLACK_SDC=str(sdc_dir / f"{level}.{mode}.sdc"),
                       SLACK_GROUPS=str(group_file),
                       SLACK_OUT=str(table))
    log = work / f"{level}_{mode}_{corner}.log"
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not table.is_file():
        fail(f"timing session {level} {mode} {corner} failed, see {log}")

    slacks = {}
    for line in table.read_text().splitlines():
        key, direction, count, setup, setup_port, hold, hold_port = line.split("\t")
        slacks[key] = (int(count), setup, setup_port, hold, hold_port)
    crossings = {key: value for key, value in slacks.items() if "->" in key}
    slacks = {key: value for key, value in slacks.items() if key not in crossings}
    if len(slacks) != len(groups):
        fail(f"{table}: {len(slacks)} groups, expected {len(groups)}")

    budgets = {}
    for command, value, minmax, port in re.findall(
            r"^(set_input_delay|set_output_delay) ([-\d.]+) .*?-(min|max) .*\[get_ports \{(\S+)\}\]$",
            Path(f"{table}.sdc").read_text(), re.M):
        budgets.setdefault(port, {})[minmax] = max(float(value), budgets.get(port, {}).get(minmax, float("-inf")))
    return slacks, budgets, crossings


def budget_of(group, budgets, table):
    """The -max delay of the group's ports, which must agree."""
    name, direction, _, ports = group
    values = set()
    for pattern in ports.split():
        regex = re.compile(re.escape(pattern).replace(r"\*", r"\d+") + "$")
        matched = [budgets[port]["max"] for port in budgets if regex.match(port) and "max" in budgets[port]]
        if not matched:
            fail(f"{table}: no port delay for {pattern}")
        values.update(matched)
    if len(values) != 1:
        fail(f"{table}: {name} {direction} has budgets {sorted(values)}")
    return values.pop()


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *map(line, rows), rule])


def slack(value):
    return "none" if value == "--" else f"{float(value):.3f}"


def port_table(groups, results, mode):
    header = ["Interface", "Dir", "Clock", "Ports", "Budget", "Setup slow", "Hold slow", "Setup fast", "Hold fast"]
    rows = []
    for group in groups:
        name, direction, clock, _ = group
        key = f"{name} {direction}"
        slow, slow_budgets, _ = results[mode, "slow"]
        fast, _, _ = results[mode, "fast"]
        rows.append([name, direction, clock, slow[key][0], f"{budget_of(group, slow_budgets, mode):.3f}",
                     slack(slow[key][1]), slack(slow[key][3]), slack(fast[key][1]), slack(fast[key][3])])
    return rst_table(header, rows)


def worst_paths(groups, results, mode):
    lines = []
    for corner, index in (("slow", 1), ("fast", 3)):
        table = results[mode, corner][0]
        key = min(table, key=lambda name: float("inf") if table[name][index] == "--" else float(table[name][index]))
        check = "setup" if corner == "slow" else "hold"
        lines.append(f"worst {check} at {corner}: {key}, {slack(table[key][index])} ns at {table[key][index + 1]}")
    return lines


def phase_window(results, mode):
    """Lag of the second clock behind the first at the pins that every
    crossing path between them allows, from the worst paths at each corner.
    A lag adds to the setup slack of paths into the later clock and takes
    from their hold slack, and the reverse for paths out of it."""
    crossings = {}
    for corner in CORNERS:
        for name, (_, setup, _, hold, _) in results[mode, corner][2].items():
            crossings[name, corner] = (setup, hold)
    names = sorted({name for name, _ in crossings})
    if len(names) != 2:
        return None
    late = names[0].split("->")[1]
    into, out = (f"{names[0]}", f"{names[1]}") if names[0].endswith(late) else (names[1], names[0])
    lower, upper = [], []
    for corner in CORNERS:
        setup_in, hold_in = crossings[into, corner]
        setup_out, hold_out = crossings[out, corner]
        for value in (setup_in, hold_out):
            if value != "--":
                lower.append(-float(value))
        for value in (hold_in, setup_out):
            if value != "--":
                upper.append(float(value))
    rows = [[name, corner, slack(crossings[name, corner][0]), slack(crossings[name, corner][1])]
            for name in (into, out) for corner in CORNERS]
    table = rst_table(["Crossing", "Corner", "Setup", "Hold"], rows)
    return table, late, max(lower), min(upper)


def flat_table(flat):
    figures = flat / "figures.txt"
    if not figures.is_file():
        fail(f"{figures} is missing")
    rows = []
    for line in figures.read_text().splitlines()[2:]:
        fields = line.split()
        if len(fields) != 12:
            fail(f"{figures}: unreadable line '{line}'")
        mode, corner = fields[:2]
        rows.append([mode, corner, *fields[8:12]])
    if not rows:
        fail(f"{figures}: no figures")
    return rst_table(["Mode", "Corner", "Into lanes, setup", "Into lanes, hold",
                      "Out of lanes, setup", "Out of lanes, hold"], rows)


def figures_line(name, report):
    figures = report["figures"]
    return (f"{name}: verdict {report['verdict']}, setup {figures['setup_slack_func_slow_1p08V_125C_ns']:.3f} ns "
            f"at slow, hold {figures['hold_slack_func_fast_1p32V_m40C_ns']:.4f} ns at fast (func)")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="sign-off output folder of sterna_vsr")
    parser.add_argument("--lane", type=Path, required=True, help="sign-off output folder of vsr_lane")
    parser.add_argument("--flat", type=Path, required=True, help="output folder of make flat-sta")
    parser.add_argument("--lane-views", type=Path, default=Path("build/vsr_lane"),
                        help="folder of the lane Liberty views that the top's run read")
    parser.add_argument("--top-run", default="top run")
    parser.add_argument("--lane-run", default="lane run")
    parser.add_argument("--flat-run", default="flat run")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    lane_libs = [args.lane_views / f"vsr_lane_{corner}.lib" for corner in CORNERS]
    top_report = read_report(args.top, lane_libs)
    lane_report = read_report(args.lane, [])

    sdc_dir = Path("constraints")
    jobs = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for level, out, groups in (("sterna_vsr", args.top, TOP_GROUPS), ("vsr_lane", args.lane, LANE_GROUPS)):
            for mode in MODES:
                for corner in CORNERS:
                    jobs[level, mode, corner] = pool.submit(
                        session, level, out, groups, mode, corner, args.lane_views, sdc_dir, args.work)
    results = {key: job.result() for key, job in jobs.items()}
    top = {key[1:]: value for key, value in results.items() if key[0] == "sterna_vsr"}
    lane = {key[1:]: value for key, value in results.items() if key[0] == "vsr_lane"}

    print(figures_line(args.top_run, top_report))
    print(figures_line(args.lane_run, lane_report))
    for title, groups, table in (("sterna_vsr", TOP_GROUPS, top), ("vsr_lane", LANE_GROUPS, lane)):
        for mode in MODES:
            print(f"\n{title}, {mode} (ns)\n")
            print(port_table(groups, table, mode))
            print("\n".join(worst_paths(groups, table, mode)))
            window = phase_window(table, mode)
            if window:
                crossing_table, late, lowest, highest = window
                print(f"\n{title}, {mode}, crossings between the clocks (ns)\n")
                print(crossing_table)
                print(f"{late} may lag the other clock at the pins by {lowest:.3f} to {highest:.3f} ns"
                      + ("" if lowest <= highest else ", which no phase meets"))
    print(f"\nLane boundary, flat ({args.flat_run}, ns)\n")
    print(flat_table(args.flat))


if __name__ == "__main__":
    main()
