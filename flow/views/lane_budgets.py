#!/usr/bin/env python3
# ===========================================================================
# lane_budgets.py : the top's share of every lane port
# ===========================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SCRIPT = Path(__file__).with_name("lane_pin_slack.tcl")
LANES = "u_lane0 u_lane1 u_lane2 u_lane3"

CORNERS = {
    "slow": ("slow_1p08V_125C", "sg13g2_stdcell_slow_1p08V_125C.lib",
             "RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"),
    "fast": ("fast_1p32V_m40C", "sg13g2_stdcell_fast_1p32V_m40C.lib",
             "RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"),
}

GROUPS = [
    ("Reset and enable", "in", r"rst_n|clk_en"),
    ("Coefficient bus", "in", r"coef_.*"),
    ("Triangle port", "in", r"tri_valid|tri_data\[\d+\]|tri_marker"),
    ("Triangle port", "out", r"tri_ready"),
    ("Update port", "in", r"upd_ready"),
    ("Update port", "out", r"upd_valid|upd_data\[\d+\]|upd_marker"),
    ("Scan", "in", r"scan_in\[\d+\]"),
    ("Scan", "out", r"scan_out\[\d+\]"),
]


def fail(message):
    print(f"lane-budgets: {message}", file=sys.stderr)
    sys.exit(1)


def session(level, out, corner, lane_sdc, top_sdc, lane_views, work):
    corner_name, cells, sram = CORNERS[corner]
    libs = [PLATFORM / "lib" / cells]
    if level == "top":
        libs += [PLATFORM / "lib" / sram, lane_views / f"vsr_lane_{corner}.lib"]
    table = work / f"{level}_{corner}.tsv"
    environment = dict(os.environ,
                       SLACK_LEVEL=level,
                       SLACK_INSTANCES=LANES,
                       SLACK_LIBS=" ".join(map(str, libs)),
                       SLACK_ODB=str(out / "layout/final.odb"),
                       SLACK_SPEF=str(out / f"parasitics/{corner_name}.spef"),
                       SLACK_SDC=str(lane_sdc if level == "lane" else top_sdc),
                       SLACK_OUT=str(table))
    log = work / f"{level}_{corner}.log"
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not table.is_file():
        fail(f"timing session {level} {corner} failed, see {log}")
    rows = []
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or fields[1] not in ("in", "out"):
            fail(f"{table}: unreadable line '{line}'")
        rows.append(fields)
    if not rows:
        fail(f"{table}: no pins")
    return rows


def group_of(port, direction):
    for name, group_direction, pattern in GROUPS:
        if group_direction == direction and re.fullmatch(pattern, port):
            return f"{name} {direction}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="sign-off output folder of sterna_vsr")
    parser.add_argument("--lane", type=Path, required=True, help="sign-off output folder of vsr_lane")
    parser.add_argument("--lane-views", type=Path, required=True)
    parser.add_argument("--lane-sdc", type=Path, default=Path("constraints/vsr_lane.func.sdc"))
    parser.add_argument("--top-sdc", type=Path, default=Path("constraints/sterna_vsr.func.sdc"))
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {(level, corner): pool.submit(session, level, args.top if level == "top" else args.lane, corner,
                                             args.lane_sdc, args.top_sdc, args.lane_views, args.work)
                for level in ("lane", "top") for corner in CORNERS}
        results = {key: job.result() for key, job in jobs.items()}

    failed = False
    for corner in CORNERS:
        lane = {}
        for port, direction, slack in results["lane", corner]:
            if slack != "--":
                lane[port] = float(slack)
        worst = {}
        unmatched = set()
        untimed = 0
        for pin, direction, slack in results["top", corner]:
            port = pin.split("/", 1)[1]
            group = group_of(port, direction)
            if group is None:
                continue
            if slack == "--":
                untimed += 1
                continue
            if port not in lane:
                unmatched.add(port)
                continue
            top_slack = float(slack)
            share = top_slack - lane[port]
            if group not in worst or share < worst[group][0]:
                worst[group] = (share, top_slack, lane[port], pin)
        if unmatched:
            fail(f"{corner}: lane pins timed at the top but not in the lane: {' '.join(sorted(unmatched))}")
        print(f"\nfunc, {corner}: setup slack of the top's side with each lane port at its budget (ns)\n")
        header = ["Group", "Top slack", "Lane slack", "Top at budget", "Pin"]
        rows = []
        for name, direction, _ in GROUPS:
            key = f"{name} {direction}"
            if key not in worst:
                rows.append([key, "none", "none", "none", ""])
                failed = True
                continue
            share, top_slack, lane_slack, pin = worst[key]
            rows.append([key, f"{top_slack:.3f}", f"{lane_slack:.3f}", f"{share:.3f}", pin])
            if share < 0:
                failed = True
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        rule = " ".join("=" * width for width in widths)
        print(rule)
        for row in [header, None, *rows, None]:
            print(rule if row is None else " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        print(f"{untimed} lane pins have no timed path at the top ({corner})")
    if failed:
        print("lane-budgets: FAIL, the top's side of a lane port misses its share")
        sys.exit(1)
    print("lane-budgets: PASS, every lane port keeps its split at both corners")


if __name__ == "__main__":
    main()
