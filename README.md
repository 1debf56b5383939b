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

![Routed top level (run top-route-1)](doc/img/sterna_vsr_route.png)

The design is **not signed off**. The lane is routed, has its GDS and
passes its full sign-off run (SIGNOFF PASS, runs lane-signoff-3 and
lane-signoff-4). The top is routed with no router violations and has its
GDS, hand-off views and full sign-off runs in both modes (top-signoff-1,
and top-signoff-2 with SIGNOFF OPEN: every failing item is on the pending
list), which do not pass: setup misses by 0.64 ns on input
paths into the distributor, hold by 1.5 ps, the port registers' clock
arrivals spread 1.47 ns, and DRC, LVS and the routing check find faults at
the SRAM edges and the south die edge (signoff/pending, runs/top_route.rst
section 4).

The RTL is frozen from commit 4b1f042 on, and so is the lane's outline of
869.76 x 782.46 um. The die's outline of 2,854.60 x 2,649.32 um is frozen
from the commit that records the top's first detailed route (specification,
section 13).

## Targets and results

The measured figures below name the run that made them (runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.333 ns, slack >= 0 | lane +0.857 ns at sign-off; top -0.640 ns at sign-off (111 endpoints), -0.706 ns flat | lane-signoff-4, top-signoff-1, flat-sta-2 |
| Placed slack before routing | within 5% of the period (-0.42 ns) | lane +0.86 ns; top +0.09 ns | lane-place-3, top-place-15 |
| Hold at the fast corner | slack >= 0 | lane +0.053 ns; top -0.0015 ns (one path) at sign-off | lane-signoff-4, top-signoff-1 |
| AXI4-Lite clock | 60 MHz, related to clk | timed with clk in every top run | top-signoff-1 |
| Window render time | 60,000 cycles | 56,770 cycles | bench workload |
| Update written into its macro | 7 cycles at every bank | 7 cycles at all 16 banks from all 4 lanes (64 of 64) | make latency |
| Top outline | rectangle, aspect 1.0 to 1.25 | 2,854.60 x 2,649.32 um, 1.08 | top-signoff-1 |
| Lane outline | aspect <= 1.5, 58% utilization | 869.76 x 782.46 um (1.11), 59% placed | lane-place-3 |
| Channels between partitions | at most 50 um | 16 channels of 50 um or less, the wider ones hold logic | make check-top-floorplan on top-place-15 |
| Cells, lane | 34,000 (x1.5 synthesized) | 22,025 (20,535 without buffers and ties) | lane-signoff-3 |
| Cells, top | 30,000 (x1.5 synthesized) | 47,201 (43,780 without buffers and ties) | top-synth-2 |
| Global route overflow, top | none | none | top-groute-17 |
| Detailed route, top | no violations | none after 64 rounds and antenna repair; sign-off finds 2 shorts of VSS with two south-edge pins | top-route-1, top-signoff-1 |
| DRC and LVS, top | clean | 5 rules fail (NW.b1, NBL.c, NBL.d beside the SRAMs, TM1.b, M2.a); LVS 1 short | top-signoff-1 |
| Static IR drop | 3% per rail (top 2%, lane 1%) | lane 0.117%; top 0.104% | lane-signoff-3, top-signoff-1 |
| Power, full load | none set | top 228.4 mW with its lanes' 32.6 mW each counted apart | top-signoff-1 |
| Idle standard-cell power | 15% of full load | 1.9% (4.43 of 229.9 mW, with the top's clock tree, its wire capacitance left out) | make power on top-cts-4 |
| Mutants | 85% of 30, 70% of 20 | top 30 of 30, 19 of 20; lane 30 of 30, 20 of 20 | signoff mutants |
| Coverage | 90% lines and branches | passes | lane-signoff-3 |
| Scan chains | every flop on a chain, flushed | 12 chains of the placed top with its lanes, 78 of 78 checks | make scan-flush-top, in CI |
| Flat timing | both levels' netlists and SPEF | func slow -0.706 ns, fast hold -0.001 ns; lane boundary paths pass | make flat-sta FLAT_FROM=signoff, flat-sta-2 |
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
| `make place-top`, `make cts-top`, `make groute-top`, `make route-top`, `make final-top THREADS=8 TOP_ECO_REPAIR=0` | the top's stages, each rebuilt when the content of its inputs changes (the thread count is part of the route's inputs); `final-top` writes GDS, DEF, netlist, SPEF and SDC |
| `signoff run signoff/vsr_lane.toml`, then `signoff run signoff/sterna_vsr.toml` | the full sign-off of each level in both modes (the top's takes about 45 minutes) |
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
frozen with both outlines; the testbench with eleven passing runs; the
Murphi models (`make model`, outside CI); constraints by level and mode;
the lane from synthesis to GDS with SIGNOFF PASS in both modes; the top
from synthesis to GDS with a global route free of overflow and a detailed
route free of router violations; the top's first full sign-off run in both
modes, with every item that fails listed in signoff/pending; flat timing
of the routed design from both levels' sign-off extraction; the update
latency test; the four-state simulation; the scan flush of all twelve
chains; the idle-power measurement.

Open:

* The top does not pass sign-off (top-signoff-2, SIGNOFF OPEN, runs/top_route.rst
  section 4, signoff/pending): setup -0.64 ns on 111 triangle input paths
  into the distributor, hold -1.5 ps on one path, port-register clock
  spread 1.47 ns against 0.5 ns, 125 slew and 67 capacitance misses, and
  DRC (NW.b1, NBL.c, NBL.d along the SRAM edges, where cells stand 1 um
  from the macros; TM1.b at the south arm's grid; M2.a), LVS and routing
  shorts of VSS with the south-edge pins `scan_in[4]` and `scan_out[5]`.
  The SRAM-edge and die-edge faults need a new placement with a wider macro
  halo and the pins off the edge rail.
* The ECO stage (`flow/sterna_vsr/eco.tcl`) repairs the routed top's timing
  but its detailed route stops with DRT-1010 on wires of 125 untouched nets
  that the router reads back wrongly from the database (top-eco-1), so the
  top's final views are written with `TOP_ECO_REPAIR=0`, without repair.
* The top's supply rails along the south and north die edges lie half
  outside the die (GRT-0041); the two shorts above lie on them.
* The ungated registers on `clk` see about 3.2 ns of clock latency at the
  slow corner, and the distributor's input registers 4.65 ns at the worst;
  `lite_clk` is not balanced against `clk`.
* One mutant of the top survives (102, the hold of the lane clock enable
  after a window) with no effect at the ports, and low-bit mutants of the
  lane's radial crossing sum would not be caught (runs/mutants.rst).
* The idle-power figure leaves out the top's wire capacitance, and the
  four-state simulation ran on the RTL, not on a netlist.
* The top has no row in runs/signoff.csv, since its run is not signed off.

The figures in this README come from the runs named in the table. The top's
placement, routing and sign-off figures (top-place-15 to top-signoff-1,
flat-sta-2) come from commit 6f3465d, and top-signoff-2 from ffca5b5 on the same layout; 6f3465d's flow files are those of this
README's commit apart from the pending list and the `[[allow]]` entries of
signoff/sterna_vsr.toml; the lane's from commit 6f48fb8, repeated on
6f3465d (lane-signoff-4). The own checks (latency, four-state, scan flush,
power) were run on the RTL frozen here; CI reruns the latency, four-state
and scan checks on every landing.
