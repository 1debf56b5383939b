# Sterna-VSR

Sterna-VSR is the slice rasterizer of a volumetric display controller, built
in IHP SG13G2 for 120 MHz. It takes a triangle scene on a 128-bit
AXI4-Stream, renders it into windows of four slices of 128 x 128 pixels at
4 bits, and sends each finished window on a 64-bit AXI4-Stream. Four
hardened lanes (`vsr_lane`) test triangles against the window's planes and
walk the crossing segments. They write through a crossbar into a slice
buffer of 16 banks, each one `RM_IHPSG13_1P_512x64_c2_bm_bist` macro,
which holds two windows so that one renders while the other streams. The
top level (`sterna_vsr`) holds the buffer, the crossbar, the distributor, the
streamer, the window controller and the AXI4-Lite registers.

![Routed top level, release 1.6 (release-make-20: top-route-17 after top-eco-31 and top-antenna-3, top-signoff-20)](doc/img/sterna_vsr_route.png)

## Status

Release 1.6 is commit 84725d7. Its layout is that of `make signoff
SIGNOFF_RECORD=1 THREADS=8` in a checkout of commit 2a5aaec
(release-make-20, from 00:42 UTC on 2026-12-29), whose design, constraints
and layout scripts equal those of 84725d7. Its sign-off is the same command
in a checkout of commit d8131a7 on that build (release-make-21, 06:59 to
08:41 UTC), which found every layout stage up to date, with the idle power
step run again after the fix of 84725d7 (run record "release 1.6"). It lays
out the top's clock tree stage of commit 2a5aaec, in which no trunk buffer
stands inside an arm and every trim stage and clock repeater is placed
along a path round the macros (run record "clock paths round the macros").
The RTL and the lane's layout are release 1.5's.

* The lane is signed off: SIGNOFF PASS with 28 checks (lane-signoff-29),
  and its release run, SIGNOFF PASS with 29 checks, the record check among
  them (lane-release-13).
* The top is signed off: SIGNOFF PASS with 30 checks (top-signoff-20),
  and its release run, SIGNOFF PASS with 31 checks, the record check
  among them with 20 of 20 figures equal (top-release-10).
* Every own check passed and `make signoff` reports every step passed:
  update latency, four-state simulation, scan flushes, the rtl stand-in,
  floorplan targets, idle power (top-power-19, 2.9%), the stricter antenna
  reading (antenna-strict-11), clock slew at every clock network pin of
  both levels in both modes at all three corners, worst 0.134 ns at the
  slow corner (clock-slew-7), the views' clock-tree arcs (view-arcs-5),
  flat timing in both modes (flat-sta-20) and the lane port split, every
  group inside its share at both corners (lane-budgets-5).

**The window time with the four lanes walking one order of banks is
missed.** A bank completes one read-modify-write every two cycles, so when
every lane walks triangles of one bank pattern a window takes at least
twice its busiest bank's updates. The bench run `lockstep` takes 81,986
cycles for each of its two windows against the limit of 60,000, and
`lockstep_shapes` takes 106,562, 73,806 and 65,616 cycles for three more
shapes (bench-shapes-1). Both runs are listed misses of `make bench`. A
store of 8 entries in each lane that merges every update of a word
whatever its mask, carried as a mask of planes by pixels with the
triangle's two weights, closes all five windows within 56,832 cycles with
a skewed bank map, and every image of the bench stays exact (merge-bench-1,
run record "word merge store and skewed bank map"). It does not fit. Taken
through the flow, the lane places at 67.1% of its locked core against 58%
+/- 2, and the top synthesizes to 52,493 cells without buffers and ties
against its limit of 45,000 (merge-place-1). The design is therefore
unchanged, and the prototype is kept as a patch beside that record.
Stores that keep the present update, so that only the bank map changes at
the top, leave `shape_mask` at 49,152 cycles of bank bound, and the
smallest that brings the other windows to about 41,000 holds 12 entries,
some 19,400 um2 of flip-flops against the 1,992 um2 that the lane has left
below 60% of its core (merge-load-2, lane-place-7). No mend found fits the
locked lane outline within the utilization band, so this item stays open
until the lane's outline or utilization, and for the mask of planes the
top's cell limit, are set again in the specification.

The releases are given in the following table. Each run record compares
its release with the one before.

| Release | Commit | Build | Both levels | `make signoff` | Record |
|---|---|---|---|---|---|
| 1.6 | 84725d7 | release-make-20, -21 | signed off (lane-release-13, top-release-10) | every step passed, the power step run again after its fix | release 1.6 |
| 1.5 | e6ddcef | release-make-19 | signed off (lane-release-12, top-release-9) | exit 1: clock slew | release 1.5 |
| 1.4 | 4eee950 | release-make-14, -16, -17 | signed off (lane-release-11, top-release-8) | exit 1: clock slew, lane port split | release 1.4 |
| 1.3 | 1df249c | release-make-11 | signed off (lane-release-9, top-release-7) | exit 1: clock slew, idle power, flat timing | release 1.3 |
| 1.2 | 9827eb2 | release-make-10 | signed off (lane-release-8, top-release-5) | exit 0 | release 1.2 |
| 1.1 | f665e5c | release-make-9 | signed off (lane-release-7, top-release-4) | exit 0 | release 1.1 |
| 1.0 | 367dcd0 | release-make-7 | lane signed off; top SIGNOFF OPEN on rtl ('tool:' rows) | exit 0 | clean-checkout sign-off, 1.0 |

No ECO script or metal patch was applied to a released database. Every
layout comes from `make signoff`, whose ECO and antenna stages are part of
the flow.

## Targets and results

The measured figures below name the run that made them (runs/runs.rst).
Unless another run is named, they come from release-make-20 and
release-make-21, the layout and the sign-off of release 1.6 (commit
84725d7), and its release runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.333 ns, slack >= 0; top at least +0.10 ns | lane +0.050 ns (`upd_data[14]` against its split); top +0.110 ns | lane-signoff-29, top-signoff-20 |
| Hold at every corner | slack >= 0 | lane +0.080 ns (fast); top +0.051 ns (fast), +0.105 ns (typical), +0.184 ns (slow), both modes | lane-signoff-29, top-signoff-20 |
| Placed slack before routing | within 5% of the period (-0.42 ns) | lane +0.23 ns; top +0.04 ns (slow corner with 1.12 times the wire capacitance) | the lane's placement of release-make-19, which release 1.6 keeps, and top-place-33 |
| Spare cells | groups within 150 um of every standard cell; about 1% of the top's cell area; lane at most 59.8% | top 93 groups, 25,311 um2, 2.58%, largest distance 134.7 um at placement; lane 22 groups, 396 cells, 59.7%, 131.0 um; on the final top 280.1 um, on the final lane 136.5 um | the placement of release-make-20 (top-place-33), the floorplan step of release-make-19 for the lane, the spare lists of release-make-21's views |
| Clock slew at every clock network pin | the SDCs' 150 ps at every corner, both modes | every pin of both levels in both modes: top worst 134.0 ps at slow, 89.5 ps at typical, 62.2 ps at fast, at an arm gate's buffer input and a clock repeater's input; lane worst 128.5, 86.6 and 59.3 ps; sign-off's figure 78.6 ps | clock-slew-7, top-signoff-20 |
| Mean arrival of `clk` | at most 3.3 ns at slow | sign-off's mean 3.045 ns (typical 1.918, fast 1.291); the port registers 2.938 ns | top-signoff-20, view-arcs-5 |
| Port-register clock arrivals | within 0.5 ns of the mean (with macros) | top 0.207 ns at the worst corner | top-signoff-20 |
| Clock skew, sign-off's figure | none set | 0.624 ns | top-signoff-20 |
| Views' clock-tree arcs | span the port registers at every corner | both levels, every clock and corner match within 1 ps | view-arcs-5 |
| AXI4-Lite clock | 60 MHz, related to clk; port registers within 0.1 ns of `clk`'s at slow | port registers 2.986 against 2.938 ns (+0.048 ns); sign-off's means 3.039 against 3.045 ns | view-arcs-5, top-signoff-20 |
| Window render time | 60,000 cycles | workload 56,770 cycles; **the `lockstep` windows 81,986 cycles each and the `lockstep_shapes` windows 106,562, 73,806 and 65,616, listed misses** | top-signoff-20, bench-shapes-1 and `make bench` |
| Update written into its macro | 7 cycles at every bank | 7 cycles at all 16 banks from all 4 lanes | the latency step of release-make-21 |
| Lane port split | the top within its share at every lane port, slow and fast | every group inside at both corners; the tightest the update outputs by 0.191 ns and `tri_ready` by 0.749 ns at slow, the scan inputs by 1.243 ns | lane-budgets-5 |
| Top outline | rectangle, aspect 1.0 to 1.25 | 2,854.60 x 2,649.32 um, 1.08 | top-signoff-20 |
| Lane outline | aspect <= 1.5, 58% utilization | 869.76 x 782.46 um (1.11), 59.7% placed with the spares, 59.0% without | the floorplan step of release-make-19, whose lane release 1.6 keeps |
| Channels between partitions | at most 50 um | 18 channels of 50 um or less, 16 wider ones holding logic | the floorplan step of release-make-19 (the floorplan is unchanged) |
| Cells, lane | 34,000 (x1.5 synthesized) | 22,025 | lane-signoff-29 |
| Cells, top | 30,000 (x1.5 synthesized) | 45,869 (42,551 without buffers and ties) | top-signoff-20 |
| Delay cells, final top | at most 1,900 | 92 | the final netlist of release-make-20 |
| Global route overflow, top | none | none | top-groute-46 |
| Detailed route, top | no violations | none | top-route-17, top-eco-31, top-antenna-3 |
| DRC and LVS | clean | DRC 0 violations and LVS PASS at both levels | lane-signoff-29, top-signoff-20 |
| Antenna | no gate over the kit's Ant.b limit of 200 | sign-off's check passes at both levels; the stricter reading finds no item at either level | top-signoff-20, antenna-strict-11 |
| Slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | none over at either level | lane-signoff-29, top-signoff-20 |
| Final netlist against RTL | proved | rtl and equiv pass at both levels | lane-signoff-29, top-signoff-20 |
| Static IR drop | 3% per rail (top 2%, lane 1%) | lane 0.065%; top 0.104% | lane-signoff-29, top-signoff-20 |
| Power, full load | none set | top 168.0 mW with its lanes' 21.7 mW each counted apart | top-signoff-20, lane-signoff-29 |
| Idle standard-cell power | 15% of full load, typical corner; at most release 1.0's 6.89 mW; release 1.2's 4.48 mW plus an allowance of 0.48 mW | 2.9% (4.99 of 173.58 mW), **above the 4.96 mW of the allowance** | top-power-19 |
| Mutants | 85% of 30, 70% of 20 | top 30 of 30, 19 of 20 (102 survives the draw); lane 30 of 30, 20 of 20 | top-signoff-20, lane-signoff-29 |
| Coverage | 90% lines and branches | 100% lines and branches at both levels | top-signoff-20, lane-signoff-29 |
| Scan chains | every flop on a chain but the spares, flushed | the top's chains with its lanes flushed; 274 spare registers off the chains (the top's 186 and its lanes' 88) | the scan flush steps of release-make-21 |
| Flat timing | no setup or hold miss, both modes and corners | PASS: func slow setup +0.110 ns, hold +0.184 ns; fast hold +0.051 ns; lane boundary paths +0.580 ns or more (setup, slow) and +0.278 ns or more (hold, fast) | flat-sta-20 |
| Control outputs after reset | no unknown value | none unknown in 7,526 cycles (Icarus, RTL) | the xcheck step of release-make-21 |

## Use

The project needs the tools of this machine: the `signoff` command (the
project's sign-off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5.046, Icarus Verilog, KLayout, OpenSTA and the
IHP SG13G2 kit in `$PDK_ROOT`. Python 3.11 with pytest runs the model's
tests, and `rumur` runs the Murphi models.

| Command | What it does |
|---|---|
| `bash .ci/run` (runs `make ci`) | the test command: model tests; sign-off of lock, design, bench, coverage and mutants of both levels; the lane and the top through placement with their checks; `signoff run --early` on both levels; the latency test, the four-state simulation, the scan flushes, the bench with its lane clock enable check, the flat-timing verdict cases and the antenna demonstration |
| `make signoff` | both levels from synthesis to GDS with the ECO and antenna stages and the hand-off views, both full sign-off runs and the own checks (latency, four-state, scan flushes, floorplan targets, the rtl stand-in, flat timing, idle power, the stricter antenna reading, clock slew, view arcs and the lane port split), with thread counts pinned; it fails if any step fails (`SIGNOFF_RECORD=1` adds `--record`) |
| `make views`, `make budgets` | hand-off views of both levels in build/views, with the lists of spare cells, and the partition budget tables of the integration notes |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | the bench runs of design.json, the extra run `random55` (4,096 different triangles of 55 steps) and the runs listed as misses in tb/tb.mk, which must fail |
| `make bank-load` | the busiest bank of each bench window and of each triangle shape of at most 55 steps, with the window time that it bounds when the lanes walk in step |
| `make model` | the Murphi models of the bank pipeline and the window handover |
| `make final-lane views-lane` | the lane from synthesis to GDS, netlist, SPEF, SDC, LEF and Liberty |
| `make place-top`, `make cts-top`, `make groute-top`, `make route-top`, `make final-top THREADS=8` | the top's stages, each rebuilt when the content of its inputs changes (the thread count is part of the route's and the ECO's inputs); `final-top` runs the ECO and antenna stages and writes GDS, DEF, netlist, SPEF and SDC |
| `signoff run signoff/vsr_lane.toml`, then `signoff run signoff/sterna_vsr.toml` | the full sign-off of each level in both modes (the top's takes about 45 minutes) |
| `make latency`, `make xcheck`, `make scan-flush-top`, `make power`, `make flat-sta FLAT_FROM=signoff` | the own checks of latency, unknown outputs, scan chains, idle power and flat timing; each fails on a miss |
| `make antenna-strict`, `make antenna-strict-demo` | the kit's antenna deck with a stricter reading on the final GDS of both levels, and the same check on a small layout that must fail |
| `make clock-slew`, `make clock-slew-demo` | the clock slew at every clock network pin of both levels from the hand-off views, at every corner in both modes, and two views that must fail |
| `make lane-budgets`, `make lane-budgets-demo` | the top's side of every lane port at its whole share, from both sign-off runs, at the slow and fast corners, and a demonstration that must fail |
| `make view-arcs` | the hand-off views' clock-tree arcs against the port registers' clock arrivals on the final databases |
| `make image-top-route`, `make image-lane-spares` | pictures of the final top and of the final lane with its spare groups |
| `make clock-power`, `make hold-classes` | the clock network's power by part from the last `make power`, and every delay cell of the final top by clock groups and endpoint |
| `make check-top-rtl-synth` | the sign-off command's rtl check on a database of the top's synthesized netlist |

The analysis targets (`make hold-classes`, `make image-top-route`, `make
budgets`) read the final databases as they stand and are called with the
thread count of the build (`THREADS=8` for `make signoff`). `build/` is a
scratch folder and is never committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the latency, four-state, power and scan benches |
| `model/` | the reference model, the generator of `tests/cases` and the bank load script |
| `tests/cases/` | generated stimulus and expected images, and a small scan netlist |
| `formal/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run table, run records and the sign-off record |

## Closed and open

Closed: the specification, interface specification, integration notes and
review table; the reference model and its cases; the RTL of every unit at
full size; the testbench with its passing runs and its lane clock enable
check; coverage and mutants in CI; the Murphi models; constraints by level
and mode; both levels from synthesis to GDS with the ECO and antenna
stages, signed off with their release runs; hand-off views; the own
checks, each seen to fail on a bad input; spare cells at both levels;
`make signoff`; releases 1.0 to 1.6. Release 1.6 brings every clock
network pin of both levels within the SDCs' clock slew limit of 0.15 ns in
both modes at the slow, typical and fast corners (clock-slew-7), so the
items of sign-off's electrical check that release 1.5 missed
(`sterna_vsr:electrical:slew/func/slow_1p08V_125C`,
`.../func/typ_1p20V_25C`, `.../func/fast_1p32V_m40C`,
`.../shift/slow_1p08V_125C` and the shift mode's typical and fast items)
are met by the project's own check on its layout.

Pending (signoff/pending): none. No sign-off check of either level is
pending.

Open items and known weaknesses:

* The window time with the four lanes walking one order of banks is
  missed: 81,986 cycles for each `lockstep` window and 106,562, 73,806 and
  65,616 for the `lockstep_shapes` windows against 60,000 (bench-shapes-1).
  Both runs are listed misses of `make bench`, and specification sections
  5.3 and 6 state the exception. The merge store that closes them does not
  fit the locked lane outline (see above).
* Idle standard-cell power is 4.99 mW, 2.9% of full load, against the
  4.96 mW of release 1.2's figure and its allowance (below release 1.0's
  6.89 mW). The clock network's power by part (`make clock-power`) was not
  read on releases 1.4 to 1.6.
* The ECO stage's repeaters are not trimmed again, and the group means of
  the clock trees were not read on releases 1.4 to 1.6.
* The ECO stage's third round differed between two builds of release
  1.5's inputs at 8 threads: release-make-18 rerouted 42 nets with 18 new
  cells and read +0.023 ns of hold after it, release-make-19 44 nets with
  16 new cells and +0.025 ns. The cause was not found. Only one build of
  release 1.6's layout reached the ECO stage, and the global route of
  release 1.5's scripts gave other figures on this machine than on release
  1.5's (top-groute-43 against top-groute-42).
* Release 1.6 was not built from a clean clone: its layout was made in a
  checkout of 2a5aaec and signed off in a checkout of d8131a7 on the same
  build folder. A build of a clean clone of 84725d7
  (release-make-22) passed the lane's sign-off step with release-make-21's
  figures. Its log was lost with its machine, so the top's stages after
  the global route were not read.
* The ECO stage writes its database even when an antenna violation is
  left; the antenna stage after it repairs and fails on what is left. On
  release 1.6 it found none (top-antenna-3).
* Spare distance: at placement every cell lies within 134.7 um of a group,
  but on the final top one cell, at (1,939.9, 402.6) um, lies 280.1 um
  from the nearest group. The placement step measures at placement; the
  spare list of the views reports the final figure.
* Hold margins are thin at the fast corner: the top's worst is +0.051 ns
  (from the streamer's mouth register into a crossbar skid's scan input).
* The tightest lane port group is now the update outputs, +0.191 ns at the
  slow corner with the lane at its budget, against +0.432 ns on release
  1.5 (lane-budgets-5); the change was not analysed.
* Top mutant 102 survives the sign-off draw and is caught by `make
  bench`. The four-state simulation runs on the RTL only.
* The delay cells of releases 1.3 to 1.6 were counted, not classed.

The figures of the targets table come from the runs named in it: the
layout of commit 2a5aaec (release-make-20) and its sign-off in a checkout
of d8131a7 (release-make-21), whose design, constraints and layout
scripts equal those of 84725d7 (release 1.6), and the bench windows of
`lockstep_shapes` and the bank figures from bench-shapes-1 and bank-load-1
on commit 8a12993, whose RTL is release 1.6's. CI
(`bash .ci/run`) passed from a clean clone of commit baf160d with an empty
HOME, pinned to 5 cores beside release-make-22: exit 0 after 2,284 s
(ci-baf160d). Before it, it ran from a clean clone of commit 7f2cd97 with an empty
HOME on 5 cores beside release-make-20 and ended after 2,469 s with no
failed step in its log, its exit status not captured (ci-7f2cd97), and it passed from clean clones of 6025d8e in 1,016 s on 8 cores
(ci-6025d8e), e6ddcef (ci-e6ddcef), 8a12993, 2d5b666, 8f5ec27, 1df249c,
9827eb2, cca83f6 and c9b5d27.
