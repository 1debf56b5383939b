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

![Routed top level (run top-route-2)](doc/img/sterna_vsr_route.png)

The design is **not signed off**. The lane passes its full sign-off run
(SIGNOFF PASS, lane-signoff-4). The top was placed, clock-tree built,
routed and repaired again in this pass (top-place-16 to top-eco-8) with the
core inset inside the die, a 3.84 um macro keep-out derived from the well
rules, the TopMetal1 grid kept off the turned macros, and every clock group
built to one insertion delay. Its full sign-off run is top-signoff-3; what
it leaves open is listed under Status and in signoff/pending.

The RTL is frozen from commit 4b1f042 on, and so are both outlines: the
lane's 869.76 x 782.46 um and the top's 2,854.60 x 2,649.32 um, which the
locked limits now hold as goals.

## Targets and results

The measured figures below name the run that made them (runs/runs.rst).
The top's layout figures come from commit 50ec45a.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C | 8.333 ns, slack >= 0 | lane +0.857 ns; top -0.669 ns (83 endpoints, streamer mouth to gather) | lane-signoff-4, top-signoff-3 |
| Hold at the fast corner | slack >= 0 | lane +0.053 ns; top fast passes; -0.177 ns at slow (37 endpoints) | lane-signoff-4, top-signoff-3 |
| Placed slack before routing | within 5% of the period (-0.42 ns) | lane +0.86 ns; top +0.10 ns | lane-place-3, top-place-16 |
| Port-register clock arrivals | within 0.5 ns of the mean (with macros) | top 0.50057 ns at slow (6 of 928 over); clock slew 82.9 ps at typical | top-signoff-3 |
| AXI4-Lite clock | 60 MHz, related to clk | `lite_clk` built to the latency of `clk` (4.19 against 4.2 to 4.4 ns after the tree) | top-cts-11 |
| Window render time | 60,000 cycles | 56,770 cycles | bench-figures-1 |
| Update written into its macro | 7 cycles at every bank | 7 cycles at all 16 banks from all 4 lanes | latency-2 |
| Top outline | rectangle, aspect 1.0 to 1.25 | 2,854.60 x 2,649.32 um, 1.08 | top-signoff-3 |
| Lane outline | aspect <= 1.5, 58% utilization | 869.76 x 782.46 um (1.11), 59% placed | lane-place-3 |
| Channels between partitions | at most 50 um | 16 channels of 50 um or less | make check-top-floorplan |
| Cells, lane | 34,000 (x1.5 synthesized) | 22,025 (20,535 without buffers and ties) | lane-signoff-3 |
| Cells, top | 30,000 (x1.5 synthesized) | 47,201 (43,780 without buffers and ties) | top-synth-2 |
| Global route overflow, top | none | none | top-groute-24 |
| Detailed route, top | no violations | none | top-route-2, top-eco-8 |
| DRC and LVS, top | clean | clean (DRC PASS); LVS clean (LVS PASS) | top-signoff-3 |
| Static IR drop | 3% per rail (top 2%, lane 1%) | lane 0.117%; top 0.118% | lane-signoff-3, top-signoff-3 |
| Power, full load | none set | top 228.9 mW with its lanes' 32.6 mW each counted apart | top-signoff-3 |
| Idle standard-cell power | 15% of full load, typical corner | 2.3% (5.60 of 243.01 mW, routed and extracted top and lanes) on the layout of top-route-1 | top-power-3 |
| Mutants | 85% of 30, 70% of 20 | top 30 of 30, 19 of 20 (102 is caught by make bench); lane 30 of 30, 20 of 20 | top-mutants-1, lane-mutants-1 |
| Coverage | 90% lines and branches | top 894/894 lines, 369/369 branches; lane 363/363, 147/147 | top-ci-1, lane-ci-1 |
| Scan chains | every flop on a chain, flushed | 12 chains of the placed top with its lanes | make scan-flush-top, in CI |
| Flat timing | no setup or hold miss, both modes and corners | FAIL: func slow setup -0.669 ns (77 endpoints), hold -0.177 ns at slow in both modes; fast corner passes; every top-to-lane and lane-to-top path passes | flat-sta-4 |
| Control outputs after reset | no unknown value | none unknown in 7,525 cycles (Icarus, RTL) | make xcheck |

## Use

The project needs the tools of this machine: the `signoff` command (the
project's sign-off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5.046, Icarus Verilog, KLayout, OpenSTA and the
IHP SG13G2 kit in `$PDK_ROOT`. Python 3.11 with pytest runs the model's
tests, and `rumur` runs the Murphi models.

| Command | What it does |
|---|---|
| `bash .ci/run` (runs `make ci`) | the test command: model tests; sign-off of lock, design, bench, coverage and mutants of both levels; the lane and the top through placement with their checks; `signoff run --early` on both levels; the latency test, the four-state simulation, the scan flushes, the bench with its lane clock enable check and the flat-timing verdict cases (28 minutes from a clean clone on 601abf9, on a machine that was routing at the same time) |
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

The top's third full sign-off run (top-signoff-3, commit 50ec45a, this
layout) ends SIGNOFF FAIL with 26 checks passing. DRC, LVS and routing are
now clean: the core inset cured the edge-rail shorts and M2.a, the 3.84 um
keep-out the well rules at the SRAM edges, and the grid halo TM1.b. Every
item still open has its row in signoff/pending:

* slack: setup -0.669 ns at the slow corner on 83 endpoints in the
  streamer, and hold -0.177 ns at the slow corner on 37 endpoints. The ECO
  stage read -0.021 and -0.018 ns with both corners loaded together, so it
  repaired far too little; it must read one corner at a time.
* electrical: 47 slew and 34 capacitance misses, most on the scan enable
  tree with its antenna diodes, which the functional constraints hide from
  repair. The fix (repair with scan enable freed at global route, and again
  after the diodes) was not run in this pass.
* clocks: the port registers spread 0.50057 ns against 0.5 ns (the east
  strip's FIFO, 0.5 ns after the mean once routed).
* rtl: the comparison of the final netlist with the RTL reports 871
  registers different, where top-signoff-2 proved them all; equiv and
  gatesim pass on the same netlist, and its register names equal the
  previous netlist's. The cause was not found in this session.
* record: the top has no row in runs/signoff.csv.

Also open: `make signoff` has not yet run from a clean checkout, so the
release 1.0 is not marked; idle power was
not run on this layout (its figure is from the layout of top-route-1); the lane's Liberty views are timed with the
nominal extraction at every corner (runs of the integration notes); top
mutant 102 survives the sign-off draw, since the sign-off bench may not
look inside the design, and is caught by `make bench`; the four-state
simulation runs on the RTL only; CI took 28 minutes from a clean clone on a
loaded machine.

The figures in this README come from the runs named in the table. The
top's layout and sign-off figures (top-place-16 to top-signoff-3) come from
commit 50ec45a, whose flow files are those of this README's commit; the
lane's from commit 6f48fb8, repeated on 6f3465d (lane-signoff-4).
