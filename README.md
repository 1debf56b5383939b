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

![Top level after placement (run top-place-10)](doc/img/sterna_vsr_place.png)

The design is **not signed off**. The lane is routed, has its GDS and
passes its full sign-off run (SIGNOFF PASS, run lane-signoff-3). The top is
placed with its clock tree, and its global route still overflows, so it has
no detailed route, no GDS and no full sign-off run yet.

The RTL is frozen from commit 4b1f042 on, and so is the lane's outline of
869.76 x 782.46 um. The die's outline, now 2,819.88 x 2,649.32 um, is not
frozen yet, because the top's global route still overflows in the north and
south arms and a wider channel there would move it (specification,
section 13).

## Targets and results

The measured figures below name the run that made them (runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.333 ns, slack >= 0 | lane +0.857 ns at sign-off; top +0.10 ns placed, +0.01 ns after its clock tree | lane-signoff-3, top-place-10, top-cts-4 |
| Placed slack before routing | within 5% of the period (-0.42 ns) | lane +0.86 ns; top +0.10 ns | lane-place-3, top-place-10 |
| Hold at the fast corner | slack >= 0 | lane +0.053 ns at sign-off; top +0.03 ns after its clock tree, 2,784 hold buffers | lane-signoff-3, top-cts-4 |
| AXI4-Lite clock | 60 MHz, related to clk | timed with clk in every top run | top-place-10 |
| Window render time | 60,000 cycles | 56,770 cycles | bench workload |
| Update written into its macro | 7 cycles at every bank | 7 cycles at all 16 banks from all 4 lanes (64 of 64) | make latency |
| Top outline | rectangle, aspect 1.0 to 1.25 | 2,819.88 x 2,649.32 um, 1.06 | top-place-10 |
| Lane outline | aspect <= 1.5, 58% utilization | 869.76 x 782.46 um (1.11), 59% placed | lane-place-3 |
| Channels between partitions | at most 50 um | 16 channels of 50 um or less, the wider ones hold logic | make check-top-floorplan on top-place-10 |
| Cells, lane | 34,000 (x1.5 synthesized) | 22,025 (20,535 without buffers and ties) | lane-signoff-3 |
| Cells, top | 30,000 (x1.5 synthesized) | 47,201 (43,780 without buffers and ties) | top-synth-2 |
| Global route overflow, top | none | 9,880 edges, all but 254 gcells in the north and south arms | top-groute-8 |
| Static IR drop | 3% per rail (top 2%, lane 1%) | lane 0.117%; top not run | lane-signoff-3 |
| Idle standard-cell power | 15% of full load | 1.9% (4.43 of 229.9 mW, with the top's clock tree, its wire capacitance left out) | make power on top-cts-4 |
| Mutants | 85% of 30, 70% of 20 | top 30 of 30, 19 of 20; lane 30 of 30, 20 of 20 | signoff mutants |
| Coverage | 90% lines and branches | passes | lane-signoff-3 |
| Scan chains | every flop on a chain, flushed | 12 chains of the placed top with its lanes, 78 of 78 checks | make scan-flush-top, in CI |
| Control outputs after reset | no unknown value | 7,525 cycles, none unknown (Icarus, RTL) | make xcheck |

## Use

The project needs the tools of this machine: the `signoff` command (the
project's sign-off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5.046, Icarus Verilog, KLayout, OpenSTA and the
IHP SG13G2 kit in `$PDK_ROOT`. Python 3.11 with pytest runs the model's
tests, and `rumur` runs the Murphi models.

| Command | What it does |
|---|---|
| `bash .ci/run` (runs `make ci`) | the test command: model tests; sign-off of lock, design, bench and mutants; the lane through placement with its checks; the top through placement with its floorplan checks; `signoff run --early` on both levels; the latency test, the four-state simulation and the scan flushes of the lane and the top |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make bench` | builds and runs the eleven bench runs locally |
| `make model` | the Murphi models of the bank pipeline and the window handover |
| `make final-lane views-lane` | the lane from synthesis to GDS, netlist, SPEF, SDC, LEF and Liberty |
| `make place-top`, `make cts-top`, `make groute-top`, `make final-top` | the top's stages, each rebuilt when the content of its inputs changes |
| `make latency`, `make xcheck`, `make scan-flush-top`, `make power`, `make flat-sta` | the project's own checks of latency, unknown outputs, scan chains, idle power and flat timing |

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
| `doc/` | specification, interface specification, design review |
| `runs/` | run table, run records and the sign-off record |

## Status

Closed: the specification, interface specification and review table; the
reference model and its generated cases; the RTL of every unit at full size,
frozen with the lane's outline; the testbench with eleven passing runs; the Murphi models
(`make model`, outside CI); constraints by level and mode; the lane from
synthesis to GDS with SIGNOFF PASS in both modes (lane-signoff-3, commit
6f48fb8); the top's placement inside its timing target with its scan chains;
the update latency test; the four-state simulation; the scan flush of all
twelve chains; the idle-power measurement.

Open:

* The top's global route overflows on 9,880 edges (top-groute-8), all in
  the north and south arms, whose macros are turned; the west and east arms
  route clean. The record (runs/top_route.rst) gives the cause found so far
  and the next change to try, a wider channel in those arms, which moves the
  die outline. Detailed routing, GDS, the top's hand-off views and its full
  sign-off run in both modes have not been made, and every sign-off check
  that needs them is listed in signoff/pending.
* Flat timing (`make flat-sta`) has run on the lane alone and on the placed
  top with estimated parasitics only, not on the routed top.
* The top's supply rails along the south and north die edges lie half
  outside the die (GRT-0041). Removing those rows broke the legaliser's
  region check, so they stay until the fences are reworked.
* The ungated registers on `clk` see 2.95 ns of clock latency against about
  1.0 ns at the clock gates, and `lite_clk` is not balanced against `clk`;
  hold is closed with 3,363 buffers instead.
* One mutant of the top survives (102, the hold of the lane clock enable
  after a window) with no effect at the ports, and low-bit mutants of the
  lane's radial crossing sum would not be caught (runs/mutants.rst).
* The idle-power figure leaves out the top's wire capacitance, and the
  four-state simulation ran on the RTL, not on a netlist.

The figures in this README come from the runs named in the table. The lane
figures come from commit 6f48fb8. The top's placement and clock tree
(top-place-10, top-cts-4) come from commit 68ee9a9 and its last global
route (top-groute-8) from the commit of this README, which changed only the
global route's layer reserves. The own checks (latency, four-state, scan
flush, power) were run on the RTL frozen here; CI reruns the latency,
four-state and scan checks on every landing.
