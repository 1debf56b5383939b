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

![Routed top level (release 1.4, release-make-17: top-route-13 after top-eco-28 and top-antenna-1, top-signoff-18)](doc/img/sterna_vsr_route.png)

![A lane with its 21 spare groups marked (release 1.4, release-make-17, lane-signoff-25)](doc/img/vsr_lane_spares.png)

Release 1.4 is commit 4eee950 (run record "release 1.4", section 5). It
takes FILTER at the window-start handshake, constrains the lane to the
share of each port's cycle that the top leaves, with `make lane-budgets`
holding the top's side, and adds Metal5 straps to the lane's supply grid.
The interface specification gives the ports' figures. Its layout comes
from `make signoff SIGNOFF_RECORD=1` at 8 threads in one clean clone with
one build folder, run three times, since the stages follow content stamps:
release-make-14 (commit 6627f8b) ended with the session in the top's ECO
stage, release-make-16 ran the ECO stage and stopped when the top's
sign-off run failed on one antenna violation, and release-make-17 (commit
4eee950, 20:39 to 22:23 UTC) ran the new antenna stage after the ECO
stage and everything after it. The RTL, the constraints and every stage
up to the ECO stage, that stage included, are those of commit 6627f8b.

* The lane is signed off: SIGNOFF PASS with 28 checks (lane-signoff-25),
  and its release run, SIGNOFF PASS with 29 checks, the record check
  among them (lane-release-11).
* The top is signed off: SIGNOFF PASS with 30 checks (top-signoff-18),
  and its release run, SIGNOFF PASS with 31 checks, the record check
  among them (20 of 20, top-release-8).
* The own checks of latency, four-state simulation, scan flushes, the rtl
  stand-in, floorplan targets, idle power (top-power-17, 3.0%), the
  stricter antenna reading (antenna-strict-9), the views' clock-tree arcs
  (view-arcs-3) and flat timing in both modes (flat-sta-18) passed.
* `make signoff` exited 1 on two of its own checks. The clock slew check
  failed on 9 pins of the top's clock network at the slow corner
  (clock-slew-4, in signoff/pending). `make lane-budgets` failed on the
  scan inputs: the top reaches lane 3's `scan_in[0]` from its own port
  `scan_in[6]` 1.277 ns after the 4.2 ns that the lane's constraints of
  this layout leave it, since the port's 3.0 ns of external delay counts
  on the top's side (lane-budgets-2). Every other lane port group is inside
  its split at both corners. Commit 2d5b666 gives `scan_in` the split of
  `scan_out` (6.583 ns at the top), which the lane of this layout meets
  (lane-split-1) and with which the check passes on the same sign-off
  runs (lane-budgets-3); it is laid out with the next layout, since the
  lane's constraints are an input of its synthesis stamp. That layout,
  release-make-18 (a clean clone of commit 0a39a0b), was under way when
  these figures were written: its lane is signed off (lane-signoff-26,
  SIGNOFF PASS with 28 checks, setup +0.050 ns, hold +0.080 ns) and its
  top was routed with 0 violations (top-route-14) and was in the ECO
  stage, whose third round read +0.126 ns of setup and +0.023 ns of hold
  (top-eco-29).

**The window time when the four lanes walk one order of banks is missed,
and the locked memory organization cannot meet it for every triangle of the
supported load.** A bank sustains 0.5 updates a cycle, so when every lane
walks triangles of one bank pattern a window takes at least twice its
busiest bank's updates. On release 1.4's RTL the bench run `lockstep`
takes 81,986 cycles for each of its windows against the limit of 60,000
(one bank takes 10 of the triangle's 55 updates), and the run
`lockstep_shapes` takes 106,562, 73,806 and 65,616 cycles for three more
shapes, each within 90 cycles of that bound (bench-shapes-1). Merging a
lane's updates of one word helps only where the lane revisits words: a
queue of 16 in each lane's port (commit 3aa78a0) closes both `lockstep`
windows and the first shape but leaves the other two at 73,806 and 65,612
cycles (bench-shapes-2), and the third shape has eight distinct words on
one bank, so that no merge store can close it (run record "bank load with
the lanes in step"). That queue also did not fit the locked lane outline
at the specification's 58% +/- 2 (lane-layout-16), and the merge stores
tried in the crossbar filled the top's centre fence to 90.5% and 77.4%
(release-make-12 and -13). No bank map alone helps either, since any map
puts two words of a small block in one bank and a triangle can revisit
both on each of its six planes. A mend needs more bank capacity, which the
requirements' 16 single-port macros and the locked die fix, or a store that
merges every update of a word whatever its mask, with each pixel's
increments, together with a map that spreads a shape's words; that store
was not tried and is larger than those that did not fit. `make bench`
lists both runs as misses.

Release 1.3 is commit 1df249c, from one `make signoff SIGNOFF_RECORD=1`
of a clean clone of that commit (release-make-11, 00:02 to 03:29 UTC on
2026-12-27, 207 minutes at 8 threads). Both levels are signed off there,
but `make signoff` did not exit 0: three of its own checks failed (run
record "release 1.3", section 7).

* The lane is signed off: SIGNOFF PASS with 28 checks (lane-signoff-19),
  and its release run, SIGNOFF PASS with 29 checks (lane-release-9).
* The top is signed off: SIGNOFF PASS with 30 checks (top-signoff-16),
  and its release run, SIGNOFF PASS with 31 checks, the record check
  among them (top-release-7). An earlier release run (top-release-6),
  started before the sign-off run had recorded, failed only its record
  check against release 1.2's figures, with 30 checks passing.
* The own checks of latency, four-state simulation, scan flushes (the
  spare registers off the chains), the rtl stand-in, floorplan targets
  (the spares' distance and the lane's utilization among them), the
  stricter antenna reading (antenna-strict-8) and the views' clock-tree
  arcs (view-arcs-2) passed.
* The clock slew check failed on 10 pins of the top's clock network at
  the slow corner (clock-slew-3, in signoff/pending). The idle power and
  flat timing checks failed on the spare groups' unloaded tie cells, whose
  one-pin nets carry no parasitics. Both checks now count such a driver
  apart (commits 68f882a and 2171195, which change no design or layout
  stage), and run again on release-make-11's build they passed (top-power-16, flat-sta-17).

Release 1.3 makes the block ready for a change after tape-out in the metal
layers alone, and holds the clock network to its own slew limit. The RTL,
the function, both outlines, the pins, the top's port budgets and the
SRAM clock lead stay as released:

* Both levels carry groups of spare cells (specification, section 8.6):
  95 groups at the top, each with two `sg13g2_sdfrbpq_1`, ten gates, two
  diodes and six tie cells (1,900 cells, 25,855 um2, 2.5% of the
  standard-cell area), and 21 in each lane with one register (378 cells,
  4,229 um2, the placed lane at 59.7%). At placement no standard cell lies
  more than 150 um from a group (134.5 um at the top, 133.4 um in the
  lane, floorplan step). The spare registers are clock sinks of the
  nearest gated tree, or of `clk` where none lies within 150 um (30 of
  190 at the top), and off the scan chains. The hand-off views list every
  spare cell (`*_spares.csv`).
* The clock network's pins over the SDCs' 0.15 ns fell from 23 to 10 at
  the slow corner (clock-slew-2 on release 1.2, clock-slew-3): repeater
  chains on the long wires whose pins miss, trim stages placed along the
  wire, and clock sizing and repeaters in the ECO stage. The reset
  synchronizer and the arms' reset copies hang on trimmed trees, and
  sign-off's clock skew figure fell from 2.00 to 0.87 ns.
* The hand-off views' clock-tree arcs span the port registers at every
  corner (`make view-arcs`), and the ECO stage stops at its 0.10 ns setup
  margin or when a round gains nothing.

Release 1.2 is commit 9827eb2, from one `make signoff SIGNOFF_RECORD=1`
of a clean clone of that commit (release-make-10, 17:54 to 20:57 UTC on
2026-12-26, 183 minutes at 8 threads), which exited 0 with every step
passing (run record "release 1.2", section 4):

* The lane is signed off: SIGNOFF PASS with 28 checks (lane-signoff-18),
  and its release run, SIGNOFF PASS with 29 checks (lane-release-8).
* The top is signed off: SIGNOFF PASS with 30 checks (top-signoff-15),
  and its release run, SIGNOFF PASS with 31 checks, the record check
  among them (20 of 20, top-release-5). signoff/pending has no row.
* The own checks passed: update latency, four-state simulation, scan
  flushes, the rtl stand-in, floorplan targets, flat timing in both modes
  (flat-sta-15), idle power (top-power-14, 2.6%), the stricter antenna
  reading with no item over 200 (antenna-strict-7) and, new in release
  1.2, the clock slew at the register clock pins of both levels at every
  corner (clock-slew-1).

Release 1.2 rebuilds the clock trees of both levels for power and latency.
The RTL, the function, both outlines, the pins, the top's port budgets and
the SRAM clock lead stay as released:

* Each tree level is sized for its load: sg13g2_buf_16 at the roots,
  sg13g2_buf_8 in the H-trees and sg13g2_buf_4 at the leaves, with no
  dummy loads, in the lane and at the top. The clock network takes 49.1 mW
  of 169.7 mW of standard-cell power at full load, against 120.8 of 241.4
  mW in release 1.1 (clock-power-2 against clock-power-1).
* The tree builder's own latency balancing is off at the top, and the
  latency trim alone balances the groups. The east strip's root, the
  latest group in release 1.1, is fed straight from the streamer's gate.
  `clk` reaches the port registers at a mean of 3.03 ns at the slow corner
  (release 1.1: 4.58 ns).
* Each lane's reset and enable copies' root is fed from its lane's clock
  pin net, and idle standard-cell power is 4.48 mW (release 1.1: 8.06 mW,
  release 1.0: 6.89 mW).
* Every SDC sets a clock slew limit of 0.15 ns, which `make clock-slew`
  checks at the register clock pins at every corner. The global route and
  ECO stages repair setup to a margin of 0.10 ns. The ECO stage measures
  `lite_clk` against `clk` on the extraction and moves the lite root's
  trim by whole stages; in release-make-10 it found 0.031 ns and left the
  chain. `lite_clk`'s port registers arrive 0.003 ns after `clk`'s at the
  slow corner (release 1.1: 0.44 ns).

Release 1.1 is commit f665e5c, from one `make signoff SIGNOFF_RECORD=1`
of a clean clone of that commit (release-make-9, 11:40 to 14:35 UTC on
2026-12-26, 174 minutes at 8 threads), which exited 0 with every step
passing (run record "release 1.1", section 12):

* The lane is signed off: SIGNOFF PASS with 28 checks, the lock among
  them (lane-signoff-15), and its release run, SIGNOFF PASS with 29
  checks (lane-release-7). Its layout is release 1.0's.
* The top is signed off: SIGNOFF PASS with 30 checks, rtl, DRC, LVS,
  timing, clocks, electrical limits, antenna, IR drop, equiv and gatesim
  among them (top-signoff-14), and its release run, SIGNOFF PASS with 31
  checks, the record check among them (top-release-4). signoff/pending
  has no row.
* The own checks passed: update latency, four-state simulation, scan
  flush of every chain at both levels, the rtl stand-in, floorplan
  targets, flat timing in both modes at the slow and fast corners
  (flat-sta-14), the idle-power figure (top-power-13, 3.3%) and the
  stricter antenna reading, with no item over 200 at either level
  (antenna-strict-6).

Release 1.1 re-lays out the top; the lane's layout, both outlines, the
pins, the port budgets and the function stay as in release 1.0:

* The reset and enable copies (`dist_rst_n`, `lane_rst_n[3:0]`,
  `lane_en[3:0]`), which synthesis had merged into two flip-flops with nets
  across the die, are kept apart (commit 9b0d100, the RTL change named in
  the specification, section 13), fixed beside the pins they drive and
  clocked from roots of their own, trimmed like every other clock group.
* Each channel's two SRAM clock pins have their own root, fed from the
  arm gate's buffer, and lead the channel's registers by a designed 0.8 ns
  at the slow corner (specification, section 9). Of release 1.0's 3,831
  delay cells, 3,180 sat on the short paths into the SRAMs
  (hold-classes-1); release 1.1's final netlist holds 348, none of them
  there (hold-classes-3).
* The route stage checks antennas against cumulative limits 2% below the
  rules' and repairs with OpenROAD's diode insertion, and the ECO stage
  checks with the same margin; `make antenna-strict` bars at the kit's
  200.
* The top's flow and sign-off read the lane's hand-off Liberty views.

Two earlier attempts did not give a release: release-make-8 (commit
6bf5aca) was stopped in its ECO stage on a fault of its antenna loop, and
candidate-make-1 (commit 6205eb7) failed the top's antenna check on 5
crossbar nets that the ECO stage's reroutes had made (run record "release
1.1", sections 7, 8 and 10).

The commits after 4eee950 change the lane's constraints and sign-off
budgets of `scan_in` for the next layout (commit 2d5b666), add the bench
run `lockstep_shapes` with its case and the bank load script
`model/bank_load.py`, and add records and documents; the RTL is release
1.4's. The commits from 1df249c to 2171195 change the idle power
and flat timing checks (a driver on a one-pin net counted apart) and add
records and documents; they change no design or layout stage. The commits from f665e5c to 2835216 add records, documents and the
analysis scripts of flow/reports, and make `make hold-classes` and `make
image-top-route` read the final database without rebuilding it; they
change no design or layout stage. The commits after 9827eb2 add records
and documents only.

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

The top's flow repeats: clean builds of commits c4dc81b, 7dc521e and
367dcd0, whose layout stages are the same, wrote the same routed and final
databases and the same hand-off views (release-make-4, -6 and -7), but
for date fields; their placed, clock-tree and global-route databases
differ in a few bytes that do not reach the routed database. Release
1.1's clean build (release-make-9) wrote the same routed and ECO
databases, byte for byte, as the trial top-route-9 and top-eco-23 in a
build of their own. The released layouts can thus be rebuilt from their
checkouts.

Every stage of the top's flow times the slow corner at 1.12 times and the
fast corner at 0.88 times the nominal wire capacitance, as sign-off does.
Every clock gate drives a buffer, the clock groups are trimmed to one
insertion delay, slew and capacitance are repaired with the scan enable
free, and an ECO stage repairs timing and electrical limits on the same
extraction as sign-off.

The RTL is frozen from commit 4b1f042 on, but for one change for release
1.1 that keeps the reset and enable copies apart (commit 9b0d100;
specification, section 13) and one for release 1.4 that takes FILTER at
the window-start handshake (commit 12c4ea5), and so are both outlines: the lane's 869.76 x
782.46 um and the top's 2,854.60 x 2,649.32 um, which the locked limits
now hold as goals.

## Targets and results

The measured figures below name the run that made them (runs/runs.rst).
Unless another run is named, they come from release-make-17, the `make
signoff` of commit 4eee950 (release 1.4), and its release runs. The top's
stages up to global route are release-make-14's and its ECO stage
release-make-16's, in the same build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.333 ns, slack >= 0; top at least +0.10 ns | lane +0.092 ns against the split of release 1.4 (1.3: +0.973 ns against 3.0 ns budgets); top +0.150 ns (1.3: +0.020 ns) | lane-signoff-25, top-signoff-18 |
| Hold at every corner | slack >= 0 | lane +0.044 ns; top +0.051 ns (fast), +0.124 ns (typical), +0.232 ns (slow), both modes | lane-signoff-25, top-signoff-18 |
| Placed slack before routing | within 5% of the period (-0.42 ns) | lane +0.23 ns; top +0.05 ns (slow corner with 1.12 times the wire capacitance) | the placement stages of lane-layout-12 and release-make-14 |
| Spare cells | groups within 150 um of every standard cell; about 1% of the top's cell area; lane at most 59.8% | top 93 groups, 25,311 um2, 2.58%, largest distance 134.7 um at placement; lane 23 groups, 414 cells, 59.7%, 133.9 um; on the final top 280.1 um | the floorplan step of release-make-17, the spare lists of the views |
| Clock slew at every clock network pin | the SDCs' 150 ps at every corner, both modes | lane: every pin, worst 129.3 ps; **top: 9 pins over at slow, 7 at typical, 4 at fast, worst 523 ps at an ECO repeater's input** (release 1.3: 10, 3 and 1, 426 ps); register clock pins 122.1, 82.9, 67.2 ps; sign-off's figure 82.9 ps | clock-slew-4, top-signoff-18 |
| Mean arrival of `clk` | at most 3.3 ns at slow | sign-off's mean over every register 3.221 ns (typical 2.050, fast 1.395; release 1.3: 3.257); the port registers 3.058 ns | top-signoff-18, view-arcs-3 |
| Port-register clock arrivals | within 0.5 ns of the mean (with macros) | top 0.391 ns at the worst corner | top-signoff-18 |
| Clock skew, sign-off's figure | none set | 1.053 ns (release 1.3: 0.867) | top-signoff-18 |
| Views' clock-tree arcs | span the port registers at every corner | both levels, every clock and corner match within 1 ps | view-arcs-3 |
| AXI4-Lite clock | 60 MHz, related to clk; port registers within 0.1 ns of `clk`'s at slow | port registers 3.119 against 3.058 ns (+0.061 ns); sign-off's means over every register 3.172 against 3.221 ns | view-arcs-3, top-signoff-18 |
| Window render time | 60,000 cycles | workload 56,770 cycles; **the `lockstep` windows 81,986 cycles each and the `lockstep_shapes` windows 106,562, 73,806 and 65,616, listed misses** | top-signoff-18, bench-shapes-1 and `make bench` |
| Update written into its macro | 7 cycles at every bank | 7 cycles at all 16 banks from all 4 lanes | the latency step of release-make-17 |
| Lane port split | the top within its share at every lane port, slow and fast | **scan inputs 1.277 ns over their 4.2 ns at slow** (lane 3's `scan_in[0]`, from the top's `scan_in[6]`); every other group inside, the update outputs by 0.489 ns; with the split of commit 2d5b666 (6.583 ns for `scan_in`) every group inside, the scan inputs by 1.106 ns | lane-budgets-2, lane-budgets-3 |
| Top outline | rectangle, aspect 1.0 to 1.25 | 2,854.60 x 2,649.32 um, 1.08 | top-signoff-18 |
| Lane outline | aspect <= 1.5, 58% utilization | 869.76 x 782.46 um (1.11), 59.7% placed with the spares, 59.0% without | the floorplan step of release-make-17 |
| Channels between partitions | at most 50 um | 18 channels of 50 um or less, 16 wider ones holding logic | the floorplan step of release-make-17 |
| Cells, lane | 34,000 (x1.5 synthesized) | 22,025 (20,535 without buffers and ties) | lane-signoff-25 |
| Cells, top | 30,000 (x1.5 synthesized) | 45,869 (42,551 without buffers and ties) | top-signoff-18 |
| Delay cells, final top | at most 1,900 | 282 (release 1.3: 291) | the final netlist of release-make-17 |
| Global route overflow, top | none | none | release-make-14 |
| Detailed route, top | no violations | none | release-make-14, top-eco-28, top-antenna-1 |
| DRC and LVS, top | clean | DRC PASS, 0 violations; LVS PASS | top-signoff-18 |
| Antenna | no gate over the kit's Ant.b limit of 200 | sign-off's check passes at both levels; the stricter reading finds no item at either level | top-signoff-18, antenna-strict-9 |
| Slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | none over at either level | lane-signoff-25, top-signoff-18 |
| Final netlist against RTL | proved | lane: rtl and equiv pass. Top: rtl and equiv pass | lane-signoff-25, top-signoff-18 |
| Static IR drop | 3% per rail (top 2%, lane 1%) | lane 0.065%; top 0.105% (release 1.3: 0.066% and 0.073%) | lane-signoff-25, top-signoff-18 |
| Power, full load | none set | top 168.4 mW with its lanes' 21.7 mW each counted apart (release 1.3: 169.1 and 21.7 mW) | top-signoff-18, lane-signoff-25 |
| Idle standard-cell power | 15% of full load, typical corner; at most release 1.0's 6.89 mW; release 1.2's 4.48 mW plus an allowance of 0.48 mW | 3.0% (5.20 of 173.96 mW), **above the 4.96 mW of the allowance** | top-power-17 |
| Mutants | 85% of 30, 70% of 20 | top 30 of 30, 19 of 20 (102 survives the draw); lane 30 of 30, 20 of 20 | top-signoff-18, lane-signoff-25 |
| Coverage | 90% lines and branches | 100% lines and branches at both levels | top-signoff-18, lane-signoff-25 |
| Scan chains | every flop on a chain but the spares, flushed | the top's chains with its lanes flushed; 278 spare registers off the chains (the top's 186 and its lanes' 92) | the scan flush steps of release-make-17 |
| Flat timing | no setup or hold miss, both modes and corners | PASS: func slow setup +0.095 ns, hold +0.232 ns; fast hold +0.041 ns; lane boundary paths +0.877 ns or more (setup, slow) and +0.041 ns or more (hold, fast) | flat-sta-18 |
| Control outputs after reset | no unknown value | none unknown in 7,526 cycles (Icarus, RTL) | the xcheck step of release-make-17 |

### Release 1.3 against release 1.4

The following table compares the two layouts from their `make signoff`
runs. Release 1.4 lays out both levels again from synthesis.

| Figure | Release 1.3 (commit 1df249c, release-make-11) | Release 1.4 (commit 4eee950, release-make-14, -16 and -17) |
|---|---|---|
| FILTER taken | two `clk` edges after the window-start handshake | at the handshake |
| Lane port split, top / lane | 3.0 ns for the top at every port | inputs 4.2 / 3.883 ns, outputs 7.083 / 1.0 ns, `scan_out` 6.583 / 1.5 ns |
| Lane supply straps | Metal1 rails and TopMetal1 | Metal1 rails, Metal5 and TopMetal1 |
| Lane setup / hold (slow / fast) | +0.973 / +0.047 ns | +0.092 / +0.044 ns |
| Top setup / hold, slow | +0.020 / +0.254 ns | +0.150 / +0.232 ns |
| Top setup / hold, typical | +2.051 / +0.130 ns | +1.813 / +0.124 ns |
| Top setup / hold, fast | +2.712 / +0.051 ns | +2.553 / +0.051 ns |
| Flat timing, setup / hold | +0.020 / +0.032 ns (flat-sta-17) | +0.095 / +0.041 ns (flat-sta-18) |
| Lane boundary in flat timing, setup slow / hold fast | +0.096 / +0.045 ns | +0.877 / +0.041 ns |
| Clock network pins over 0.15 ns, top, slow / typical / fast | 10 / 3 / 1, worst 0.426 ns | 9 / 7 / 4, worst 0.523 ns |
| Mean `clk` arrival, sign-off, slow | 3.257 ns | 3.221 ns |
| Spare groups, top / lane | 95 / 21 | 93 / 23 |
| Delay cells, final top | 291 | 282 |
| Cells of the top, placed | 67,877 | 66,619 |
| Static IR drop, top / lane | 0.073% / 0.066% | 0.105% / 0.065% |
| Standard-cell power, full load / idle | 174.63 / 5.66 mW | 173.96 / 5.20 mW |
| Antenna stage after the ECO stage | none | 1 diode on 1 net |

### Release 1.2 against release 1.3

The clock network's power is read at the typical corner on the routed and
extracted top with its lanes, in the windows of `make power`
(runs/clock_power/release_1_2.rst and release_1_3.rst). Latency and slack
are sign-off's.

| Figure | Release 1.2 (commit 9827eb2, release-make-10) | Release 1.3 (commit 1df249c, release-make-11) |
|---|---|---|
| Spare cells, top | none | 95 groups, 1,900 cells (190 registers), 25,855 um2, 2.5% of the standard-cell area; largest distance from a cell 134.5 um at placement, 281.6 um on the final database |
| Spare cells, each lane | none | 21 groups, 378 cells (21 registers), 4,229 um2; 133.4 um at placement and on the final database |
| Lane utilization, placed | 59.1% | 59.7% with the spares, 59.1% without |
| Clock network pins over 0.15 ns, top, slow / typical / fast | 23 / 4 / 1 (clock-slew-2 on release 1.2's views) | 10 / 3 / 1 |
| Worst clock slew by kind at slow, top (ns) | buffer 0.407, trim 0.222, gate 0.198, register 0.124, lane pin 0.059, SRAM 0.048 | buffer 0.426, trim 0.157, gate 0.150, register 0.124, lane pin 0.115, SRAM 0.049, diode 0.157 |
| Worst clock slew, lane (ns), slow | 0.122, no pin over | 0.122, no pin over |
| Clock repeaters on long wires | none | 37 at the clock tree stage, 3 in the ECO stage |
| Trim target at the clock tree stage (slow, placement) | 2.988 ns (top-cts-31) | 3.206 ns (top-cts-37) |
| Group means of `clk` at slow (groups of 8 sinks or more, the flow's final arrivals) | 3.08 to 3.49 ns | 3.13 to 3.93 ns (arm 0 at 3.89 and 3.93) |
| SRAM roots ahead of their channels, slow | 0.74 to 0.92 ns | 0.53 to 0.86 ns |
| Sign-off's clock skew figure | 2.000 ns | 0.867 ns |
| Sign-off's mean `clk` arrival, slow / typical / fast | 3.030 / 1.939 / 1.316 ns | 3.257 / 2.077 / 1.415 ns |
| Port registers' mean `clk` arrival, slow / typical / fast | 2.912 / 1.873 / 1.287 ns (view-arcs-1) | 3.033 / 1.916 / 1.302 ns (view-arcs-2) |
| Views' `clk` clock-tree arcs, top, slow / typical / fast | 1.30-3.30 / 0.87-2.10 / 0.62-0.87 ns, every register | 2.86-3.70 / 1.77-2.47 / 1.20-1.75 ns, the port registers |
| Views' clock-tree arcs, lane, slow / fast | 1.08-1.33 / 0.46-0.56 ns | 1.27-1.32 / 0.53-0.56 ns |
| `lite_clk` against `clk`, port registers, slow | +0.003 ns (sign-off's means) | +0.008 ns (port registers); sign-off's means over every register -0.163 ns |
| Clock network at full load, all levels | 49.12 mW, 29.0% of standard-cell power | 52.52 mW, 30.1% (+6.9%) |
| Top's own tree at full load / idle | 21.16 / 2.48 mW, trunk 14 cells | 24.50 / 3.50 mW, trunk 29 cells |
| Each lane's tree at full load | 6.99 mW | 7.01 mW |
| Clock network at idle | 2.61 mW | 3.63 mW |
| Standard-cell power, full load and idle | 169.66 and 4.48 mW, 2.6% (top-power-14) | 174.63 and 5.66 mW, 3.2% (top-power-16) |
| Worst setup / hold, slow | +0.079 / +0.212 ns | +0.020 / +0.254 ns |
| Worst setup / hold, typical | +2.142 / +0.116 ns | +2.051 / +0.130 ns |
| Worst setup / hold, fast | +2.805 / +0.051 ns | +2.712 / +0.051 ns |
| Lane setup / hold | +0.911 / +0.051 ns | +0.973 / +0.047 ns |
| Flat timing | PASS: setup +0.079, hold +0.051 ns (flat-sta-15) | PASS: setup +0.020, hold +0.032 ns (flat-sta-17) |
| Lane boundary hold at fast, both modes | `rst_n` +0.471, `clk_en` +0.836 ns | `rst_n` +0.466, `clk_en` +0.746 ns |
| Delay cells | 169 (hold-classes-4) | 291 (the final netlist; not classed) |
| Cells of the top and of a lane (placed) | 65,533 and 26,213 | 67,877 and 26,595 |
| Static IR drop, top and lane | 0.177% and 0.065% | 0.073% and 0.066% |

### Release 1.1 against release 1.2

The clock network's power is read at the typical corner on the routed and
extracted top with its lanes, in the windows of `make power`
(runs/clock_power/release_1_1.rst and release_1_2.rst). Latency and slack
are sign-off's.

| Figure | Release 1.1 (commit f665e5c, release-make-9) | Release 1.2 (commit 9827eb2, release-make-10) |
|---|---|---|
| Clock network at full load, all levels | 120.79 mW, 50.0% of standard-cell power | 49.12 mW, 29.0% |
| Top's own tree at full load | 44.60 mW: 167 padding sg13g2_buf_16 3.73, leaves 1,130 sg13g2_buf_16 27.50, group trees 308 cells 11.19, trim 117 sg13g2_buf_4 0.66, trunk 12 sg13g2_buf_16 0.40, gates, gate buffers and roots 1.08 | 21.16 mW: no padding, leaves 1,100 cells (979 sg13g2_buf_4, 74 sg13g2_buf_8, 47 sg13g2_buf_16) 13.29, group trees 252 cells 5.62, trim 127 sg13g2_buf_4 0.71, trunk 14 cells 0.49, gates, gate buffers and roots 1.04 |
| Each lane's tree at full load | 19.05 mW: tree 221 sg13g2_buf_16 6.72, leaves 465 sg13g2_buf_16 11.03, 224 dummy loads 1.29 | 6.99 mW: pin buffer and root 0.06, tree 144 sg13g2_buf_8 2.32, leaves 458 cells (452 sg13g2_buf_4) 4.61, no dummy loads |
| Clock network at idle | 6.19 mW (3.12 of it padding) | 2.61 mW |
| Floor: leaf nets and register clock pins, full load | 108.27 mW | 106.51 mW |
| Standard-cell power, full load and idle | 241.42 and 8.06 mW, 3.3% (top-power-13) | 169.66 and 4.48 mW, 2.6% (top-power-14) |
| Mean `clk` arrival at the port registers, slow / typical / fast | 4.577 / 2.900 / 1.982 ns | 3.030 / 1.939 / 1.316 ns |
| Group means at slow, groups of 8 sinks or more (final top, the flow's late arrivals) | 4.70 to 5.27 ns; SRAM roots 0.72 to 0.87 ns ahead of their channels | 3.08 to 3.49 ns; SRAM roots 0.74 to 0.92 ns ahead of their channels |
| Lane insertion at slow / typical / fast (hand-off views) | 1.28-1.43 / 0.82-0.94 / 0.57-0.65 ns | 1.08-1.33 / 0.68-0.84 / 0.46-0.56 ns |
| Worst clock slew at register clock pins, slow / typical / fast | top 121 / 88 / 70 ps, from the kit's own Liberty copies (sign-off 85.3 ps at typical) | top 124 / 89 / 69 ps (sign-off 88.8 ps at typical) |
| `lite_clk` port registers against `clk`'s mean, slow | +0.440 ns | +0.003 ns |
| Worst setup / hold, slow | +0.049 / +0.055 ns | +0.079 / +0.212 ns |
| Worst setup / hold, typical | +2.062 / +0.087 ns | +2.142 / +0.116 ns |
| Worst setup / hold, fast | +2.753 / +0.050 ns | +2.805 / +0.051 ns |
| Lane setup / hold | +0.857 / +0.053 ns | +0.911 / +0.051 ns |
| Flat timing | PASS: setup +0.049, hold +0.050 ns (flat-sta-14) | PASS: setup +0.079, hold +0.051 ns (flat-sta-15) |
| Lane boundary hold at fast, both modes | `rst_n` +0.444, `clk_en` +0.937 ns | `rst_n` +0.471, `clk_en` +0.836 ns |
| Delay cells by class | 348: 127 ports into the west strip, 134 scan data pins between groups, 69 registers between groups, 18 other ports (hold-classes-3) | 169: 129 ports into the west strip, 24 scan data pins between groups, 6 registers between groups, 5 SRAM pins, 4 other ports, 1 without a constrained endpoint (hold-classes-4) |
| Cells of the top and of a lane (placed) | 65,923 and 26,519 | 65,533 and 26,213 |
| Static IR drop, top and lane | 0.148% and 0.117% | 0.177% and 0.065% |

### Release 1.0 against release 1.1

| Figure | Release 1.0 (commit 367dcd0, release-make-7) | Release 1.1 (commit f665e5c, release-make-9) |
|---|---|---|
| Delay cells in the final netlist, by class | 3,831: 3,180 on paths into the SRAMs, 226 from input ports into the west strip, 207 at scan data pins between groups, 137 at registers between groups, 63 within one group, 18 from other input ports (hold-classes-1) | 348: none on paths into the SRAMs, 127 from input ports into the west strip, 134 at scan data pins between groups, 69 at registers between groups, 18 from other input ports (hold-classes-3) |
| Delay cells by stage | 3,584 after the clock tree, 3,735 after global route | 238 and 311 (release-make-9's clock tree and global route stages; top-cts-20, top-groute-32) |
| SRAM clock lead over the channel's registers | about 0 (balanced) | 0.696 to 0.826 ns at the slow corner after the clock tree stage's trim, 0.805 or more at seven of the eight roots; 0.666 to 0.900 ns on the global route's parasitics |
| Instances of the top, fill and decap aside | 69,354 | 65,943 |
| Synthesized cells of the top | 46,817 | 46,869 (the 7 reset and enable copies kept apart) |
| Full-load and idle standard-cell power | 242.91 and 6.89 mW, 2.8% (top-power-11) | 241.42 and 8.06 mW, 3.3% (top-power-13); the rise is in the clock paths to the copies' roots (idle-trace-1) |
| Worst setup / hold, slow corner | +0.098 / +0.182 ns (top-signoff-12) | +0.049 / +0.055 ns (top-signoff-14) |
| Worst setup / hold, typical corner | +1.800 / +0.111 ns | +2.062 / +0.087 ns |
| Worst setup / hold, fast corner | +2.466 / +0.050 ns | +2.753 / +0.050 ns |
| Flat timing | PASS: setup +0.060 ns, hold +0.050 ns (flat-sta-12) | PASS: setup +0.049 ns, hold +0.050 ns (flat-sta-14) |
| Lane boundary, `rst_n` at the fast corner, both modes | hold +0.280 ns (lane 0), from the merged flip-flop (flat-boundary-1) | hold +0.444 ns (lane 1), each lane from its own copy; setup at least +4.142 ns at slow (flat-sta-14) |
| Lane boundary, `clk_en` at the fast corner, both modes | hold +1.270 ns (lane 1) | hold +0.937 ns (lane 1); setup at least +4.832 ns at slow |
| Stricter antenna reading | one top net at 200.5, none in the lane (antenna-strict-3) | no item at either level (antenna-strict-6) |
| Top rtl check | OPEN, 'tool:' rows (top-signoff-12) | PASS, 7 of 7 items, no pending row (top-signoff-14) |
| Top verdict | SIGNOFF OPEN; release run FAIL on rtl alone (top-release-3) | SIGNOFF PASS; release run PASS (top-release-4) |

## Use

The project needs the tools of this machine: the `signoff` command (the
project's sign-off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5.046, Icarus Verilog, KLayout, OpenSTA and the
IHP SG13G2 kit in `$PDK_ROOT`. Python 3.11 with pytest runs the model's
tests, and `rumur` runs the Murphi models.

| Command | What it does |
|---|---|
| `bash .ci/run` (runs `make ci`) | the test command: model tests; sign-off of lock, design, bench, coverage and mutants of both levels; the lane and the top through placement with their checks; `signoff run --early` on both levels; the latency test, the four-state simulation, the scan flushes, the bench with its lane clock enable check, the flat-timing verdict cases and the antenna demonstration (41 minutes from a clean clone of 8a12993 with an empty HOME, beside a release run; ci-8a12993) |
| `make signoff` | both levels from synthesis to GDS with the ECO and antenna stages and the hand-off views, both full sign-off runs and the own checks (latency, four-state, scan flushes, floorplan targets, the rtl stand-in, flat timing, idle power, the stricter antenna reading, a step added after release 1.0, the clock slew check, added in release 1.2, the view arc check, added in release 1.3, and the lane port split check, added in release 1.4), with thread counts pinned; it fails if any step fails. A sign-off run that ends SIGNOFF OPEN counts as open, not failed, only if every pending row of its level is a 'tool:' row; an open level is not signed off (`SIGNOFF_RECORD=1` adds `--record`) |
| `make views`, `make budgets` | hand-off views of both levels in build/views, with the lists of spare cells, and the partition budget tables of the integration notes |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bank-load` | the busiest bank of each bench window, and of each triangle shape of at most 55 steps without merging and with ideal merge stores, with the window time that it bounds when the lanes walk in step (run record "bank load with the lanes in step") |
| `make bench` | builds and runs the bench runs of design.json, the extra run `random55` (4,096 different triangles of 55 steps) and the runs listed as misses in tb/tb.mk, which must fail |
| `make model` | the Murphi models of the bank pipeline and the window handover |
| `make final-lane views-lane` | the lane from synthesis to GDS, netlist, SPEF, SDC, LEF and Liberty |
| `make place-top`, `make cts-top`, `make groute-top`, `make route-top`, `make final-top THREADS=8` | the top's stages, each rebuilt when the content of its inputs changes (the thread count is part of the route's and the ECO's inputs); `final-top` runs the ECO stage and the antenna stage after it and writes GDS, DEF, netlist, SPEF and SDC |
| `signoff run signoff/vsr_lane.toml`, then `signoff run signoff/sterna_vsr.toml` | the full sign-off of each level in both modes (the top's takes about 45 minutes) |
| `make latency`, `make xcheck`, `make scan-flush-top`, `make power`, `make flat-sta FLAT_FROM=signoff` | the project's own checks of latency, unknown outputs, scan chains, idle power and flat timing; each fails on a miss |
| `make antenna-strict`, `make antenna-strict-demo` | a stricter copy of the kit's antenna deck, written into the build folder, on the final GDS of both levels (Ant.b ratio at most the kit's 200 since release 1.1's work; release 1.0 was judged against 220; about 23 minutes), and the same check on a small layout that must fail (run record "clean-checkout sign-off, 1.0", section 6.2) |
| `make clock-slew`, `make clock-slew-demo` | the clock slew of both levels from the hand-off views at every corner in both modes, failing on any clock network pin over the SDC's clock-path limit and reporting the worst by kind of pin, and the same check on a view whose limit is set below its slews and on one with a slow edge at the clock pin, which must fail |
| `make lane-budgets`, `make lane-budgets-demo` | the top's setup slack at every lane pin less the lane's own slack at that port, from both sign-off runs, at the slow and fast corners: the top's side with each lane port at its whole share, failing on a negative figure; the demonstration gives the top 1.0 ns of every port and must fail |
| `make view-arcs` | the hand-off views' clock-tree arcs against the port registers' clock arrivals measured on the final databases at every corner, a table in build/views/view_arcs.rst; fails where they differ |
| `make image-lane-spares` | a picture of the final lane with its spare groups marked (doc/img/vsr_lane_spares.png) |
| `make clock-power` | the clock network's power by level and part from the last `make power`, as a table (record: release 1.2, section 1) |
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
in the flow, with SIGNOFF PASS since release 1.1; hand-off views of both
levels (`make views`); the update latency, four-state, scan flush,
idle-power, flat-timing, rtl stand-in, stricter antenna, clock slew and
view arc checks, each failing on a bad input; spare cells at both levels;
`make signoff`; release 1.0; release 1.1; release 1.2; release 1.3;
release 1.4 with the FILTER edge mend and its test, the lane port split in
both levels' constraints with `make lane-budgets` and its failing
demonstration, the lane's Metal5 straps, the interface specification's
port figures and the antenna stage after the ECO stage.

Release 1.4 (commit 4eee950, release-make-14, -16 and -17; run record
"release 1.4", section 5): both levels are signed off (lane-signoff-25,
lane-release-11, top-signoff-18, top-release-8), and the figures were
recorded with `--record` in runs/signoff.csv. `make signoff` failed on two
own checks: the clock slew check (9 top pins over 0.15 ns) and `make
lane-budgets` on the scan inputs, whose split commit 2d5b666 corrects for
the next layout. The window time with the lanes in step is missed.

Release 1.3 (commit 1df249c, release-make-11; run record "release 1.3",
section 7): both levels are signed off (lane-signoff-19, lane-release-9,
top-signoff-16, top-release-7), and the figures were recorded with `--record`
in runs/signoff.csv. `make signoff` failed on three own checks: the clock
slew check (10 top pins over 0.15 ns, listed in signoff/pending), and the
idle power and flat timing checks on the spare tie cells' one-pin nets,
which passed once the checks counted such drivers apart. Spare cells are
in both levels' layouts and views, the views' arcs span the port
registers, and the lone registers are on trimmed trees. The misses are
listed below.

Release 1.2 (commit 9827eb2, release-make-10; run record "release 1.2",
section 4): both levels are signed off (lane-signoff-18, lane-release-8,
top-signoff-15, top-release-5), every own check passed, and `make
signoff` exited 0. The figures were recorded with `--record` in
runs/signoff.csv. The targets of the clock job are met: the clock network
is 59% below release 1.1's at full load, each lane's tree 63% and the
top's own tree 53% below theirs, `clk` reaches the port registers at a
mean of 3.03 ns at the slow corner, `lite_clk`'s within 0.003 ns of it,
and idle power is 4.48 mW.

Release 1.1 (commit f665e5c, release-make-9; run record "release 1.1",
section 12): both levels are signed off (lane-signoff-15, lane-release-7,
top-signoff-14, top-release-4), every own check passed, and `make
signoff` exited 0. The figures were recorded with `--record` in
runs/signoff.csv, and the release runs' record check found all 20 equal.
The target of at most 1,900 delay cells is met with 348, hold is met at
every corner in both modes, and setup is at least 0 at both levels and
flat.

Release 1.0 (commit 367dcd0, release-make-7; run record "clean-checkout
sign-off, 1.0", section 7): the lane is signed off (lane-signoff-13,
lane-release-6); the top passes 29 checks and is SIGNOFF OPEN on its rtl
check alone (top-signoff-12), and its release run (top-release-3) ends
SIGNOFF FAIL on rtl alone (30 checks pass), since a release run takes no
pending row. `make signoff` exited 0.

Pending (signoff/pending): one row of the project's own, `clock-slew`,
with its figure and the attempts behind it. No sign-off check of either
level is pending. The three 'tool:' rows of release 1.0's rtl check were
removed once the check passed on a final netlist of the release 1.1 work
(top-signoff-13), and it has passed on every release since. The check
notes that two of its compare points, `u_dist.behind` and
`u_dist.s1_culled`, rest on 20,000 random cycles rather than a proof. The
stand-in `make check-top-rtl-synth` stays a step of `make signoff`.

Known weaknesses and open items:

* The window time with the four lanes walking one order of banks is
  missed: 81,986 cycles for each `lockstep` window and up to 106,562 for
  the `lockstep_shapes` windows against 60,000. A window takes at least
  twice its busiest bank's updates, and one shape puts eight distinct
  words on one bank, so no merge store closes every window of the
  supported load with the present bank map, and no map closes it without
  a store that merges a word's updates whatever their mask (run record
  "bank load with the lanes in step"). Both runs are listed misses of
  `make bench`.
* The lane port split of release 1.4's layout leaves the top 4.2 ns ahead
  of `scan_in`, and the top takes 5.477 ns into lane 3 (lane-budgets-2).
  The constraints after the release (commit 2d5b666) give `scan_in` 6.583
  ns; the lane as laid out meets them (lane-split-1, +0.239 ns). The
  layout built from them (release-make-18) has a signed-off lane
  (lane-signoff-26) and a top that had not reached sign-off.
* The lane's update outputs keep 0.092 ns of their 1.0 ns share at the
  slow corner (lane-signoff-25).
* The ECO stage gives a gate pin one antenna diode and writes its database
  even when a violation is left; the antenna stage after it repairs and
  fails on what is left. On release 1.4 it put 1 diode on 1 net
  (top-antenna-1).
* Clock slew: 9 pins of the top's clock network are over the SDCs' 0.15
  ns at the slow corner, 7 at typical and 4 at fast (release 1.3: 10, 3
  and 1), all of them buffer inputs, worst 0.523 ns at the input of the
  repeater that the ECO stage put on an H-tree branch
  (`clock_repeater_eco1_1_clknet_2_1_0_clk_0`). Every register, SRAM and
  lane clock pin passes, and so does the whole lane. Three attempts are
  recorded (run record "release 1.3", sections 4 and 7).
* Idle standard-cell power is 5.20 mW, 3.0% of full load, against the
  4.96 mW of release 1.2's figure and its allowance (below release 1.0's
  6.89 mW). The clock network's power by part (`make clock-power`) was not
  read on release 1.4; on release 1.3 it was 52.5 mW at full load, 6.9%
  above release 1.2's.
* The ECO stage's repeaters are not trimmed again. On release 1.3 arm 0's
  channels came 0.4 ns after the other groups and `sram_root_0_0`'s lead
  fell to 0.53 ns (designed 0.8 ns); release 1.4's group means were not
  read.
* Spare distance: at placement every cell lies within 134.7 um of a group,
  but on the final top one cell, at (1,939.9, 402.6) um, lies 280.1 um
  from the nearest group (release 1.3: 281.6 um, a clock buffer of a
  lane-copy tree). The floorplan step measures at placement; the spare
  list of the views reports the final figure.
* The views' max `clk` arc at the top is set by the lanes' clock pins
  (scan chains enter the lanes directly) and lies 0.62 ns above the port
  registers' mean at the slow corner; the integration notes name the mean
  as the figure to balance against.
* Sign-off's own mean `clk` arrival over every register is 3.221 ns at
  the slow corner, inside the 3.3 ns bar by 0.079 ns.
* Lane boundary hold at the fast corner in flat timing: `rst_n` +0.429 ns
  (release 1.3: +0.466 ns), `clk_en` +0.811 ns (+0.746 ns).
* Top mutant 102 survives the sign-off draw and is caught by `make
  bench`. The four-state simulation runs on the RTL only.
* The analysis targets (`make hold-classes`, `make image-top-route`,
  `make budgets`) read the final databases as they stand and are to be
  called with the thread count of the build (`THREADS=8` for `make
  signoff`). The delay cells of releases 1.3 and 1.4 were counted, not
  classed.

The figures of the targets table and of release 1.4's column come from
the runs named in them, on commit 4eee950 (release 1.4), whose stages up
to the ECO stage are those of commit 6627f8b; lane-split-1 and
lane-budgets-3 read the same build with the lane constraints of commit
2d5b666. Release 1.3's column comes from its runs on commit 1df249c with
the idle power and flat timing checks of commit 2171195, release 1.2's
from commit 9827eb2, release 1.1's from f665e5c and release 1.0's from
367dcd0. The commits after 2d5b666 change the bench, its cases, the
model's scripts, records and documents; the bench windows of
`lockstep_shapes` and the bank figures come from bench-shapes-1 and -2 and
bank-load-1 on commit 8a12993. CI (`bash .ci/run`) passed from a clean
clone of commit 8a12993 with an empty HOME in 41 minutes (ci-8a12993),
and before it from clean clones of 2d5b666, 8f5ec27, 1df249c, 9827eb2,
cca83f6 and c9b5d27.
