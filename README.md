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

![Routed top level (run top-route-4 after top-eco-18, signed off in top-signoff-9)](doc/img/sterna_vsr_route.png)

Both levels pass sign-off on layouts of the latest clean builds.
The lane passed in both runs of `make signoff` from clean clones
(lane-signoff-9, lane-signoff-10) and in its release run. The top's
sign-off run failed one check in each of them: electrical (one clock root
with 9 loads, release-make-2) and rtl (release-make-3, a disagreement of
the sign-off command's own proofs, see Status). The ECO stage was fixed
for the first (commit 92b2dac), run again on release-make-2's routed
database (top-eco-18), and that layout is signed off: top-signoff-9 ends
SIGNOFF PASS with 30 checks, as does its release run (top-release-1). Release 1.0 is not marked, because no single `make signoff`
from a clean checkout has passed at both levels yet.

Every stage of the top's flow times the slow corner at 1.12 times and the
fast corner at 0.88 times the nominal wire capacitance, as sign-off does.
Every clock gate drives a buffer, the clock groups are trimmed to one
insertion delay, slew and capacitance are repaired with the scan enable
free, and an ECO stage repairs timing and electrical limits on the same
extraction as sign-off.

The RTL is frozen from commit 4b1f042 on, and so are both outlines: the
lane's 869.76 x 782.46 um and the top's 2,854.60 x 2,649.32 um, which the
locked limits now hold as goals.

## Targets and results

The measured figures below name the run that made them (runs/runs.rst).
The top's layout figures come from release-make-2 (commit 39fa07a) with
the ECO stage of commit 92b2dac (top-eco-18, top-signoff-9, flat-sta-9,
top-power-8). The RTL and constraints are those of this README's commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.333 ns, slack >= 0 | lane +0.857 ns; top +0.086 ns | lane-signoff-9, top-signoff-9 |
| Hold at every corner | slack >= 0 | lane +0.053 ns; top +0.050 ns (fast), +0.111 ns (slow), both modes | lane-signoff-9, top-signoff-9 |
| Placed slack before routing | within 5% of the period (-0.42 ns) | lane +0.86 ns; top -0.05 ns (slow corner with 1.12 times the wire capacitance) | lane-place-3, top-place-18 |
| Port-register clock arrivals | within 0.5 ns of the mean (with macros) | top 0.112 ns at the worst corner; clock slew 67.2 ps | top-signoff-9 |
| AXI4-Lite clock | 60 MHz, related to clk | `lite_clk` registers at 4.875 ns against 4.682 ns for `clk` at slow | top-signoff-9 |
| Window render time | 60,000 cycles | 56,770 cycles | bench-figures-1 |
| Update written into its macro | 7 cycles at every bank | 7 cycles at all 16 banks from all 4 lanes | latency-2 |
| Top outline | rectangle, aspect 1.0 to 1.25 | 2,854.60 x 2,649.32 um, 1.08 | top-signoff-9 |
| Lane outline | aspect <= 1.5, 58% utilization | 869.76 x 782.46 um (1.11), 59% placed | lane-place-3 |
| Channels between partitions | at most 50 um | 16 channels of 50 um or less | make check-top-floorplan |
| Cells, lane | 34,000 (x1.5 synthesized) | 22,025 (20,535 without buffers and ties) | lane-signoff-3 |
| Cells, top | 30,000 (x1.5 synthesized) | 46,817 (43,404 without buffers and ties) | top-signoff-9 |
| Global route overflow, top | none | none | top-groute-26 |
| Detailed route, top | no violations | none | top-route-4, top-eco-18 |
| DRC and LVS, top | clean | clean (DRC PASS, 0 violations); LVS clean (LVS PASS) | top-signoff-9 |
| Slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | none over at either level | lane-signoff-9, top-signoff-9 |
| Final netlist against RTL | proved | lane and top: rtl and equiv pass (release-make-3's top failed rtl, see Status) | lane-signoff-9, top-signoff-9 |
| Static IR drop | 3% per rail (top 2%, lane 1%) | lane 0.117%; top 0.131% (worst rail) | lane-signoff-9, top-signoff-9 |
| Power, full load | none set | top 230.3 mW with its lanes' 32.6 mW each counted apart | top-signoff-9 |
| Idle standard-cell power | 15% of full load, typical corner | 2.8% (6.87 of 243.67 mW, routed and extracted top and lanes, 4,096-cycle windows) | top-power-8 |
| Mutants | 85% of 30, 70% of 20 | top 30 of 30, 19 of 20 (102 is caught by make bench); lane 30 of 30, 20 of 20 | top-mutants-1, lane-mutants-1 |
| Coverage | 90% lines and branches | top 894/894 lines, 369/369 branches; lane 363/363, 147/147 | top-ci-1, lane-ci-1 |
| Scan chains | every flop on a chain, flushed | 12 chains of the placed top with its lanes | make scan-flush-top, in CI |
| Flat timing | no setup or hold miss, both modes and corners | PASS: func slow setup +0.086 ns, hold +0.152 ns; fast hold +0.050 ns; lane boundary paths +0.675 ns or more (setup) and +0.185 ns (hold) | flat-sta-9 |
| Control outputs after reset | no unknown value | none unknown in 7,525 cycles (Icarus, RTL) | make xcheck |

## Use

The project needs the tools of this machine: the `signoff` command (the
project's sign-off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5.046, Icarus Verilog, KLayout, OpenSTA and the
IHP SG13G2 kit in `$PDK_ROOT`. Python 3.11 with pytest runs the model's
tests, and `rumur` runs the Murphi models.

| Command | What it does |
|---|---|
| `bash .ci/run` (runs `make ci`) | the test command: model tests; sign-off of lock, design, bench, coverage and mutants of both levels; the lane and the top through placement with their checks; `signoff run --early` on both levels; the latency test, the four-state simulation, the scan flushes, the bench with its lane clock enable check and the flat-timing verdict cases (21 minutes from a clean clone of 63049f1, at low priority beside a sign-off run) |
| `make signoff` | both levels from synthesis to GDS with the ECO stage and the hand-off views, both full sign-off runs and the own checks (latency, four-state, scan flushes, floorplan targets, flat timing, idle power), with thread counts pinned; it fails if any step fails (`SIGNOFF_RECORD=1` adds `--record`) |
| `make views`, `make budgets` | hand-off views of both levels in build/views, and the partition budget tables of the integration notes |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | builds and runs the eleven bench runs locally |
| `make model` | the Murphi models of the bank pipeline and the window handover |
| `make final-lane views-lane` | the lane from synthesis to GDS, netlist, SPEF, SDC, LEF and Liberty |
| `make place-top`, `make cts-top`, `make groute-top`, `make route-top`, `make final-top THREADS=8` | the top's stages, each rebuilt when the content of its inputs changes (the thread count is part of the route's and the ECO's inputs); `final-top` runs the ECO stage and writes GDS, DEF, netlist, SPEF and SDC |
| `signoff run signoff/vsr_lane.toml`, then `signoff run signoff/sterna_vsr.toml` | the full sign-off of each level in both modes (the top's takes about 45 minutes) |
| `make latency`, `make xcheck`, `make scan-flush-top`, `make power`, `make flat-sta FLAT_FROM=signoff` | the project's own checks of latency, unknown outputs, scan chains, idle power and flat timing; each fails on a miss |

`build/` is a scratch folder and is never committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench, the latency, four-state, power and scan benches |
| `model/` | the reference model and the generator of `tests/cases` |
| `tests/cases/` | generated stimulus and expected images, and a small scan netlist |
| `formal/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | run table, run records and the sign-off record |

## Status

Closed: the specification, interface specification, integration notes and
review table; the reference model and its generated cases; the RTL of every
unit at full size, frozen with both outlines; the testbench with eleven
passing runs and its lane clock enable check; coverage (100% lines and
branches at both levels) and mutants in CI; the Murphi models (`make
model`, outside CI); constraints by level and mode; the lane from synthesis
to GDS with SIGNOFF PASS; the top from synthesis to GDS with the ECO stage
in the flow; hand-off views of both levels (`make views`); the update
latency, four-state, scan flush, idle-power and flat-timing checks, each
failing on a bad input; `make signoff`.

Signed off: the lane in lane-signoff-9 and lane-signoff-10, and its
release run (lane-release-1), all SIGNOFF PASS on the same lane database;
the top in top-signoff-9 and its release run (top-release-1), SIGNOFF
PASS (30 checks passing: setup +0.086
ns, hold +0.050 ns, port registers within 0.112 ns, clock slew 67.2 ps,
slew, capacitance and fanout, rtl and equiv, DRC, LVS, routing, antenna,
IR 0.131%, power 230.3 mW), recorded with `--record`; flat timing
(flat-sta-9) and idle power (top-power-8, 2.8%).

How it was run, and what is open:

* `make signoff SIGNOFF_RECORD=1` ran from two clean clones side by side,
  release-make-2 on commit 39fa07a and release-make-3 on commit 4fc9c6c
  (3 h 55 min each, 8 threads). Every step passed but the top's sign-off
  run. In release-make-2 it failed electrical, because the ECO stage split
  a clock root of 16 loads into 8 and a buffer and then passed over the
  fanout row that OpenSTA prints without a slack. Commit 92b2dac fixes
  the stage. Its ECO stage was run again on release-make-2's routed
  database in a copy of that build (top-eco-18) and signed off there with
  `signoff run signoff/sterna_vsr.toml -j 8 --record` (top-signoff-9),
  with `make power` and `make flat-sta FLAT_FROM=signoff` after it. This
  is not a clean-checkout `make signoff` of one commit, since the stages
  before the ECO come from commit 39fa07a.
* tool: in release-make-3 the sign-off command's rtl check reported 9
  outputs, 867 registers and 10 lane inputs as different from the RTL
  (again in rtl-rerun-1), while its equiv check passed the same netlist
  against the synthesized one. An own combinational comparison of that
  netlist with release-make-2's (equiv-probe-1, cut at every flip-flop,
  clock gate and macro, 35,050 points, ABC `cec`) found them equal, and
  release-make-2's netlist passes rtl. The failing points lie behind
  registers that synthesis merged. Since the signed-off layout passes the
  check, it is not in signoff/pending, but any clean build can meet it.
* The top's placement did not repeat from run to run. Fences are now
  built in database-id order (commit 4fc9c6c), and the global placement
  then repeats (three runs at 4 and 8 threads gave one file), but the
  final placement still differed between two runs, and the later stages
  were not tested for repeats. A clean build is therefore a new draw that
  has to close on its own, and top-signoff-9's layout can't be rebuilt
  byte for byte from a checkout.
* Release 1.0 is not marked. It needs one `make signoff` from a clean
  checkout of one commit passing at both levels, then `signoff run
  --release` on each level. The release runs themselves pass: the lane's
  (lane-release-1 and lane-release-2, 29 checks) and the top's on the
  layout of top-signoff-9 (top-release-1, 31 checks).
* The integration notes' port-budget, crossing and IR tables come from
  the earlier signed-off layout (top-signoff-6, flat-sta-6), whose build
  folder no longer exists, and were not made again from top-signoff-9.
* The lane's Liberty views that the top's flow and sign-off read are timed
  with the nominal extraction at every corner. With the hand-off views at
  their own corner extraction in their place, the top's figures did not
  change (lane-views-sta-1). Top mutant 102 survives the sign-off draw and
  is caught by `make bench`. The four-state simulation runs on the RTL
  only. CI passed from a clean clone of 63049f1 in 21 minutes, at low
  priority beside a sign-off run.

The figures in this README come from the runs named in the table. The
top's layout and sign-off figures (top-place-18 to top-route-4 of
release-make-2, top-eco-18, top-signoff-9, flat-sta-9, top-power-8) come
from commit 39fa07a with the ECO stage of commit 92b2dac; the lane's from
release-make-2, equal to those of lane-signoff-7.
