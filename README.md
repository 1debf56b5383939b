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

![Routed top level (release-make-7: top-route-8 after top-eco-21, top-signoff-12)](doc/img/sterna_vsr_route.png)

Release 1.0 is commit 367dcd0, from one `make signoff SIGNOFF_RECORD=1`
of a clean clone of that commit (release-make-7, 18:10 to 21:44 UTC),
which exited 0 with every step passing or open on 'tool:' rows:

* The lane is signed off: SIGNOFF PASS with 28 checks (lane-signoff-13),
  and its release run, SIGNOFF PASS with 29 checks (lane-release-6).
* The top is **not signed off**: its sign-off run ends SIGNOFF OPEN
  (top-signoff-12). 29 checks pass, DRC, LVS, timing, clocks, electrical
  limits, IR drop, equiv and gatesim among them. The one open check is rtl,
  which is listed in `signoff/pending` with reasons that start with
  'tool:'. On the scan-stitched netlists of this layout the sign-off
  command's rtl check pairs the distributor's registers wrongly, while it
  passes the synthesized netlist and the final netlists of other layouts
  of the same synthesized netlist (see Status). The stand-in, `make
  check-top-rtl-synth`, runs the same rtl check on the synthesized netlist
  and passed (rtl-standin-3); the sign-off run's equiv check proves the
  final netlist equal to that netlist. The top's release run
  (top-release-3) ends SIGNOFF FAIL on rtl alone, since a release takes
  no pending row: 30 checks pass, the release DRC and the record check
  among them.
* The own checks passed: update latency, four-state simulation, scan
  flush of every chain at both levels, the rtl stand-in, floorplan
  targets, flat timing in both modes at the slow and fast corners
  (flat-sta-12) and the idle-power figure (top-power-11, 2.8%). The
  stricter antenna reading, added after the release, passed on the same
  GDS (antenna-strict-3).
* Release 1.0 was first marked on commit 7dc521e (release-make-6), whose
  `make signoff` exited 1 on a race between two of its steps over a stamp
  file, fixed in commit b207320. That mark is withdrawn. Both commits
  build the same layout, and release-make-7 repeated release-make-6's
  routed and final databases and hand-off views (run record
  "clean-checkout sign-off, 1.0", section 7).

Release 1.1 is in progress and **not marked**. It re-lays out the top
(run record "release 1.1"); the lane's layout, both outlines, the pins,
the port budgets and the function stay as released:

* The reset and enable copies (`dist_rst_n`, `lane_rst_n[3:0]`,
  `lane_en[3:0]`), which synthesis had merged into two flip-flops with nets
  across the die, are kept apart (commit 9b0d100, the RTL change named in
  the specification, section 13), fixed beside the pins they drive and
  clocked from roots of their own, trimmed like every other clock group.
* The 3,831 delay cells of release 1.0 were classified (hold-classes-1):
  3,180 sit on the short paths into the SRAMs, whose input hold time is up
  to 1.05 ns. The SRAM clock pins now lead their channel's registers by a
  designed 0.8 ns at the slow corner (specification, section 9). After
  the clock tree stage the top holds 238 delay cells instead of 3,584,
  and 311 after global route instead of 3,735 (top-cts-20,
  top-groute-31).
* The ECO stage checks antennas with the cumulative limits 10% below the
  rules', and `make antenna-strict` bars at the kit's 200.
* The top reads the lane's hand-off Liberty views.
* The first clean `make signoff` of this work (release-make-8, commit
  6bf5aca) was stopped in its ECO stage: with the lowered limits the
  antenna loop ran out of passes after a check that had put diodes in and
  taken their nets' wires off, which would have left nets without a
  detailed route (fixed in commit 6205eb7).
* A `make signoff` of commit 6205eb7 on release-make-8's build, whose
  stages up to the detailed route that commit does not change
  (candidate-make-1), gave a final netlist with **351 delay cells**
  (release 1.0: 3,831), none of them on the paths into the SRAMs
  (hold-classes-2). The lane passed its sign-off (SIGNOFF PASS, 28
  checks). The top's sign-off run (top-signoff-13) **failed its antenna
  check** on 5 crossbar nets between 200.96 and 277.45: with the 10%
  margin the ECO stage's antenna passes put diodes on 44 nets and more,
  and their reroutes made new violations as fast as the diodes removed old
  ones (run record "release 1.1", section 8). That candidate is not a
  release. Commit 7ded911 moves the margin to the route stage, where
  OpenROAD's own diode insertion repairs before any ECO change, at 2%,
  which covers the difference between the stricter reading and OpenROAD's
  check. Tried on release-make-8's global route in a build of its own at 6
  threads (top-route-9, top-eco-23), the route stage ended with no net
  over the lowered limits, the ECO stage put diodes on 3 nets, the final
  netlist holds 348 delay cells, the sign-off command's antenna check
  passed on it (antenna-check-1), and the stricter reading found no item
  at either level (antenna-strict-5). Release 1.1 needs a clean `make
  signoff` of a commit with this change.

The top's flow repeats: clean builds of commits c4dc81b, 7dc521e and
367dcd0, whose layout stages are the same, wrote the same routed and final
databases and the same hand-off views (release-make-4, -6 and -7), but
for date fields; their placed, clock-tree and global-route databases
differ in a few bytes that do not reach the routed database.
The released layout can thus be rebuilt from its checkout.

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
Unless another run is named, they come from release-make-7, the clean
`make signoff` of commit 367dcd0, and its release runs. The commits after
367dcd0 add the stricter antenna check and change records and documents;
they change no design or layout stage.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.333 ns, slack >= 0 | lane +0.857 ns; top +0.098 ns | lane-signoff-13, top-signoff-12 |
| Hold at every corner | slack >= 0 | lane +0.053 ns; top +0.050 ns (fast), +0.182 ns (slow), both modes | lane-signoff-13, top-signoff-12 |
| Placed slack before routing | within 5% of the period (-0.42 ns) | lane +0.86 ns; top +0.08 ns (slow corner with 1.12 times the wire capacitance) | lane-place-3, top-place-22 |
| Port-register clock arrivals | within 0.5 ns of the mean (with macros) | top 0.173 ns at the worst corner (slow); clock slew 110.1 ps (limit 150) | top-signoff-12 |
| AXI4-Lite clock | 60 MHz, related to clk | `lite_clk` registers at 4.697 ns against a mean of 4.629 ns for `clk` at slow | top-signoff-12 |
| Window render time | 60,000 cycles | 56,770 cycles | bench-figures-1, top-signoff-12 |
| Update written into its macro | 7 cycles at every bank | 7 cycles at all 16 banks from all 4 lanes | latency-2, release-make-7 |
| Top outline | rectangle, aspect 1.0 to 1.25 | 2,854.60 x 2,649.32 um, 1.08 | top-signoff-12 |
| Lane outline | aspect <= 1.5, 58% utilization | 869.76 x 782.46 um (1.11), 59% placed | lane-place-3 |
| Channels between partitions | at most 50 um | 18 channels of 50 um or less, 16 wider ones holding logic | floorplan-chk-2 (release-make-7) |
| Cells, lane | 34,000 (x1.5 synthesized) | 22,025 (20,535 without buffers and ties) | lane-signoff-13 |
| Cells, top | 30,000 (x1.5 synthesized) | 46,817 (43,404 without buffers and ties) | top-signoff-12 |
| Global route overflow, top | none | none | top-groute-30 |
| Detailed route, top | no violations | none | top-route-8, top-eco-21 |
| DRC and LVS, top | clean | DRC PASS, 0 violations; LVS PASS | top-signoff-12 |
| Slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | none over at either level | lane-signoff-13, top-signoff-12 |
| Final netlist against RTL | proved | lane: rtl and equiv pass. Top: equiv passes; rtl open ('tool:' rows), its stand-in on the synthesized netlist passes | lane-signoff-13, top-signoff-12, rtl-standin-3 |
| Static IR drop | 3% per rail (top 2%, lane 1%) | lane 0.117%; top 0.099% (worst rail, VSS) | lane-signoff-13, top-signoff-12 |
| Power, full load | none set | top 229.6 mW with its lanes' 32.6 mW each counted apart | top-signoff-12 |
| Idle standard-cell power | 15% of full load, typical corner | 2.8% (6.89 of 242.91 mW, routed and extracted top and lanes, 4,096-cycle windows) | top-power-11 |
| Mutants | 85% of 30, 70% of 20 | top 30 of 30, 19 of 20 (102 is caught by make bench); lane 30 of 30, 20 of 20 | top-mutants-1, lane-mutants-1 |
| Coverage | 90% lines and branches | top 894/894 lines, 369/369 branches; lane 363/363, 147/147 | top-ci-1, lane-ci-1 |
| Scan chains | every flop on a chain, flushed | 12 chains of the placed top with its lanes | make scan-flush-top, release-make-7 and CI |
| Flat timing | no setup or hold miss, both modes and corners | PASS: func slow setup +0.060 ns, hold +0.182 ns; fast hold +0.050 ns; lane boundary paths +0.381 ns or more (setup) and +0.117 ns or more (hold) | flat-sta-12 |
| Control outputs after reset | no unknown value | none unknown in 7,525 cycles (Icarus, RTL) | make xcheck, release-make-7 |

### Release 1.0 against release 1.1

Release 1.1's column holds what the runs of its work have measured so
far; the rest waits for a sign-off of the release. candidate-make-1 is not
a release (its top fails the antenna check), so its figures show the
clock structure's effect, not a signed-off layout.

| Figure | Release 1.0 (release-make-7) | Release 1.1 work |
|---|---|---|
| Delay cells, final netlist | 3,831: 3,180 on paths into the SRAMs, 226 from input ports into the west strip, 207 at scan data pins between groups, 137 at registers between groups, 63 within one group, 18 from other input ports (hold-classes-1) | 351: none on paths into the SRAMs, 127 from input ports into the west strip, 136 at scan data pins between groups, 70 at registers between groups, 18 from other input ports (candidate-make-1, hold-classes-2) |
| Delay cells by stage | 3,584 after the clock tree, 3,735 after global route | 238 and 311 (top-cts-20, top-groute-31) |
| Hold repair at the clock tree stage | 1,607 endpoints, worst -0.92 ns before repair | 296 endpoints, worst -0.22 ns (top-cts-20) |
| SRAM clock lead over the channel's registers | about 0 (balanced) | 0.805 to 0.826 ns at the slow corner (top-cts-20) |
| Instances of the top, fill and decap aside | 69,354 in the final database | 66,233 in the final database (candidate-make-1) |
| Full-load and idle standard-cell power | 242.91 and 6.89 mW, 2.8% (top-power-11) | 241.43 and 8.06 mW, 3.3% (candidate-make-1, top-power-12) |
| Worst setup / hold, slow corner | +0.098 / +0.182 ns (top-signoff-12) | +0.052 / +0.104 ns (top-signoff-13) |
| Worst setup / hold, typical corner | +1.800 / +0.111 ns | +2.059 / +0.090 ns |
| Worst setup / hold, fast corner | +2.466 / +0.050 ns | +2.703 / +0.051 ns |
| Flat timing | PASS: setup +0.060 ns, hold +0.050 ns (flat-sta-12) | PASS: setup +0.052 ns, hold +0.051 ns (flat-sta-13) |
| Lane boundary, `rst_n` hold at the fast corner, both modes | +0.280 ns (lane 0), from the merged flip-flop (flat-boundary-1) | +0.444 ns (lane 1), each lane from its own copy (flat-sta-13) |
| Lane boundary, `clk_en` hold at the fast corner, both modes | +1.270 ns (lane 1) | +0.937 ns (lane 1) |
| Stricter antenna reading | one top net at 200.5, none in the lane (antenna-strict-3) | lane: none; top: 12 gate polygons from 201.9 to 299.1, and the sign-off antenna check itself fails on 5 nets up to 277.45 (candidate-make-1: antenna-strict-4, top-signoff-13) |
| Top rtl check | OPEN, 'tool:' rows (top-signoff-12) | PASS, 7 of 7 items; the rows are removed (top-signoff-13) |

## Use

The project needs the tools of this machine: the `signoff` command (the
project's sign-off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5.046, Icarus Verilog, KLayout, OpenSTA and the
IHP SG13G2 kit in `$PDK_ROOT`. Python 3.11 with pytest runs the model's
tests, and `rumur` runs the Murphi models.

| Command | What it does |
|---|---|
| `bash .ci/run` (runs `make ci`) | the test command: model tests; sign-off of lock, design, bench, coverage and mutants of both levels; the lane and the top through placement with their checks; `signoff run --early` on both levels; the latency test, the four-state simulation, the scan flushes, the bench with its lane clock enable check, the flat-timing verdict cases and the antenna demonstration (18 minutes from a clean clone of 1f5e79d with an empty HOME, at low priority beside a `make signoff` run; ci-1f5e79d) |
| `make signoff` | both levels from synthesis to GDS with the ECO stage and the hand-off views, both full sign-off runs and the own checks (latency, four-state, scan flushes, floorplan targets, the rtl stand-in, flat timing, idle power, and the stricter antenna reading, a step added after release 1.0), with thread counts pinned; it fails if any step fails. A sign-off run that ends SIGNOFF OPEN counts as open, not failed, only if every pending row of its level is a 'tool:' row; an open level is not signed off (`SIGNOFF_RECORD=1` adds `--record`) |
| `make views`, `make budgets` | hand-off views of both levels in build/views, and the partition budget tables of the integration notes |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | builds and runs the eleven bench runs locally |
| `make model` | the Murphi models of the bank pipeline and the window handover |
| `make final-lane views-lane` | the lane from synthesis to GDS, netlist, SPEF, SDC, LEF and Liberty |
| `make place-top`, `make cts-top`, `make groute-top`, `make route-top`, `make final-top THREADS=8` | the top's stages, each rebuilt when the content of its inputs changes (the thread count is part of the route's and the ECO's inputs); `final-top` runs the ECO stage and writes GDS, DEF, netlist, SPEF and SDC |
| `signoff run signoff/vsr_lane.toml`, then `signoff run signoff/sterna_vsr.toml` | the full sign-off of each level in both modes (the top's takes about 45 minutes) |
| `make latency`, `make xcheck`, `make scan-flush-top`, `make power`, `make flat-sta FLAT_FROM=signoff` | the project's own checks of latency, unknown outputs, scan chains, idle power and flat timing; each fails on a miss |
| `make antenna-strict`, `make antenna-strict-demo` | a stricter copy of the kit's antenna deck, written into the build folder, on the final GDS of both levels (Ant.b ratio at most the kit's 200 since release 1.1's work; release 1.0 was judged against 220; about 23 minutes), and the same check on a small layout that must fail (run record "clean-checkout sign-off, 1.0", section 6.2) |
| `make hold-classes` | every delay cell of the final top by launching clock group, capturing clock group and endpoint kind, with the worst slack that hold repair had to make up (run record "release 1.1", section 1) |
| `make check-top-rtl-synth` | the stand-in for the top's open rtl check: the sign-off command's rtl check on a database of the synthesized netlist; fails on anything but its PASS line |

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
latency, four-state, scan flush, idle-power, flat-timing, rtl stand-in
and stricter antenna checks, each failing on a bad input; `make signoff`; release 1.0.

Release 1.0 (commit 367dcd0, release-make-7; run record "clean-checkout
sign-off, 1.0", section 7): the lane is signed off (lane-signoff-13,
lane-release-6); the top passes 29 checks and is SIGNOFF OPEN on its rtl
check alone (top-signoff-12), and its release run (top-release-3) ends
SIGNOFF FAIL on rtl alone (30 checks pass), since a release run takes no
pending row. The figures were recorded with `--record` in
runs/signoff.csv. `make signoff` exited 0.

Open for release 1.1 (run record "release 1.1"): a clean `make signoff`
of the release commit and the release runs of both levels; the figures of
the comparison table that wait for it (delay cells by class in the final
netlist, power, slack at each corner, flat timing, the lane boundary paths
of `rst_n` and `clk_en`, the stricter antenna reading, the rtl verdict);
the integration notes' tables from that run; and the layout picture. The
RTL change, the clock structure, the antenna margin and the lane views are
in the flow, and the clock tree and global route stages have been judged
(top-cts-20, top-groute-31).

Pending (signoff/pending): no row. The three 'tool:' rows of the top's
rtl check (`sterna_vsr:rtl:registers`, `:outputs` and `:macros`) were
removed after the rtl check passed on the final netlist of the release 1.1
work (top-signoff-13 in candidate-make-1: 7 of 7 items; two of 27,542
compare points, `u_dist.behind` and `u_dist.s1_culled`, rest on 20,000
random cycles rather than a proof, as the check notes). The check had
reported 870 of 7,384 registers as different on release 1.0's layout,
with registers that have the same name on both sides left without a
partner. That layout held the merged flip-flop named `lane_rst_n[0]`
whose output net was `dist_rst_n`; with the copies kept apart the pairing
holds. The stand-in `make check-top-rtl-synth` stays a step of `make
signoff`. Release 1.0's sign-off (top-signoff-12) stays open on those
rows as recorded.

Known weaknesses and open items:

* In release 1.0 the lane's Liberty views that the top's flow and
  sign-off read are timed with the nominal extraction at every corner.
  With the hand-off views at their own corner extraction in their place,
  the top's figures did not change (lane-views-sta-1). From release 1.1's
  work on, the top reads the hand-off views.
* Top mutant 102 survives the sign-off draw and is caught by `make
  bench`. The four-state simulation runs on the RTL only.
* Release 1.0's clock tree stage puts in 3,584 delay cells (3,831 in the
  final netlist of release-make-6 and -7), 3,180 of them on the short
  paths into the SRAMs (hold-classes-1; the release 1.0 record's figure of
  16 counted only cells that drive an SRAM pin themselves). Release 1.1's
  SRAM clock lead takes that class away at its cause (238 delay cells
  after the clock tree stage). The input ports into the west strip (226
  cells in 1.0) keep theirs: their hold is set by the derate on the whole
  capture latency of about 4.7 ns, which no sharing of the tree reduces.
* The worst flat setup path at the slow corner (+0.060 ns) is the
  `pix_tready` input budget of 3.3 ns into the streamer's FIFO registers,
  the tightest port of the block; the worst register-to-register path of
  the top's sign-off run has +0.098 ns.
* The integration notes' port-budget, crossing, insertion-delay and IR
  tables were printed by `make budgets` in release-make-6's build;
  release-make-7's build printed the same tables but for the run names.
* The stricter antenna reading (`make antenna-strict`) finds one net of
  release 1.0's top, `net19049`, a repair buffer net about 700 um long, at
  a cumulative ratio of 200.5 against the kit's Ant.b limit of 200, under
  the bar of 220 that release 1.0 was judged against (antenna-strict-2,
  antenna-strict-3). The kit's deck, which the sign-off drc check runs,
  passes it. Release 1.1's ECO stage checks antennas with the cumulative
  limits 10% below the rules', and the stricter reading now bars at 200.
* The antenna step joined `make signoff` after the release commit, so no
  clean `make signoff` has run it with the others yet. It ran alone on
  the release build as `make signoff` runs it (step-antenna-1, pass), and
  the summary of all twelve steps then exited 0.

The figures of the targets table come from the runs named in it, on
commit 367dcd0 (release 1.0). The release 1.1 column of the comparison
table comes from the runs named there, on commits e1bd771 to 6bf5aca,
whose stages up to global route are those of every later commit so far.
CI (`bash .ci/run`) passed from a clean clone of commit 41f48af, whose
design and flow are release 1.0's, in 24 minutes, from a clean clone of
commit 1f5e79d, which adds the antenna check to CI, in 18 minutes, and
from a clean clone of commit 6bf5aca, with release 1.1's RTL and flow, in
23 minutes (ci-6bf5aca), and from a clean clone of commit cca83f6, with
the route-stage antenna margin and no pending row, in 19 minutes
(ci-cca83f6), each with an empty HOME and at low priority beside other
runs.
