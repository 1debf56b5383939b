..
   ===========================================================================
   release15.rst : release 1.5, lane port split laid out
   ===========================================================================

==========================
Run record: release 1.5
==========================

Release 1.5 lays out the lane port split of specification section 7.1 as
it now stands, with ``scan_in`` at the split of ``scan_out`` (6.583 ns at
the top, 1.5 ns in the lane; commit 2d5b666). Release 1.4 was laid out
with 4.2 ns for the top ahead of ``scan_in``, and ``make lane-budgets``
failed there on the scan inputs (run record "release 1.4", section 5). The
RTL, the floorplans and the flow scripts are release 1.4's. The window
time with the lanes in step is still missed (run record "bank load with
the lanes in step"). Each run named here has a row in the run table
(record: Sterna-VSR runs).

1. Build
========

The lane's functional SDC is an input of its synthesis stamp, so both
levels were laid out again from synthesis. The first build,
release-make-18 (a clean clone of commit 0a39a0b, 8 threads, from 00:25
UTC), ran every layout stage to GDS, the lane's sign-off run
(lane-signoff-26) and the own checks of the lane's group, and ended with
its session while the top's sign-off run was in progress. Its build
folder was lost with the machine, so no top figure after its ECO stage
was read.

release-make-19 is ``make signoff SIGNOFF_RECORD=1 THREADS=8`` in a clean
clone of commit e6ddcef, with the lock beside it, from 07:03 to 09:38 UTC
on 2026-12-28 (155 minutes). Its design, constraints and flow are those of
0a39a0b; the commits between them change the bench's list of misses, its
cases, the model's scripts, records and documents. The lane's stages took
10 minutes and the top's, from synthesis to the views, 110 minutes, most
of them in detailed routing and the four ECO rounds. The
top's stages read as follows (lines from the run's log)::

   [INFO FLW-0154] clock slew over 0.150 ns: slow 0 over, worst 0.141 ns at g_arm_gate[2].u_gate/u_gate/GCLK (clock tree)
   [INFO FLW-0082] global route overflow: 0 edges, allowed 0
   [INFO FLW-0154] clock slew over 0.150 ns: slow 10 over, worst 0.452 ns at clkbuf_2_1_1_clk/A (global route)
   [INFO GRT-0012] Found 136 antenna violations.   (route, first of three antenna rounds: 136, 10 and 1)
   [INFO FLW-0091] round 1: setup 0.098 ns, hold 0.007 ns, shift hold 0.007 ns, lite_clk lag -0.201 ns
   [INFO FLW-0090] round 1: 245 nets rerouted, 61 new, 38 resized, 0 moved and 0 removed cells
   [INFO FLW-0091] round 2: setup 0.123 ns, hold -0.108 ns, shift hold -0.108 ns, lite_clk lag 0.039 ns
   [INFO FLW-0090] round 2: 264 nets rerouted, 122 new, 6 resized, 0 moved and 0 removed cells
   [INFO FLW-0091] round 3: setup 0.126 ns, hold 0.025 ns, shift hold 0.025 ns, lite_clk lag 0.040 ns
   [INFO FLW-0090] round 3: 44 nets rerouted, 16 new, 3 resized, 0 moved and 0 removed cells
   [INFO FLW-0092] round 4: setup 0.126 ns at its margin, no repair needed
   [INFO FLW-0214] 0 diodes in 0 rounds, no antenna violation left

Every figure of the lane's sign-off run and of the top's stages up to the
ECO stage's second round equals what release-make-18 recorded. The third
round differs: release-make-18 rerouted 42 nets with 18 new cells and read
+0.023 ns of hold after it, release-make-19 44 nets with 16 new cells and
+0.025 ns. The cause was not found. The two databases could not be
compared, since release-make-18's build was lost.

2. Sign-off
===========

The steps of the run ended as follows (build/make_signoff.txt)::

   pass   signoff run signoff/vsr_lane.toml -j 8 --record     SIGNOFF PASS vsr_lane: 28 passed
   pass   latency, xcheck, scan-flush
   pass   signoff run signoff/sterna_vsr.toml -j 8 --record   SIGNOFF PASS sterna_vsr: 30 passed
   pass   check-top-rtl-synth, scan-flush-top, check-top-floorplan, power, antenna-strict
   FAIL   clock-slew clock-slew-demo
   pass   view-arcs, flat-sta
   pass   lane-budgets lane-budgets-demo

The clock slew check failed as in releases 1.3 and 1.4, on buffer inputs
only, the worst the ECO stage's repeater on an H-tree branch::

   sterna_vsr func  slow   0.1500 ... 0.6436 ... 28478  7 FAIL  clock_repeater_eco1_1_clknet_2_1_0_clk_0/A (buffer)
   vsr_lane   func  slow   0.1500 ... 0.1285 ...  4345  0 PASS  clkbuf_0_gated_clk/A (buffer)

``make lane-budgets`` passed, with every lane port group inside its split
at both corners (lane-budgets-4)::

   func, slow: setup slack of the top's side with each lane port at its budget (ns)
   Triangle port out   0.738     0.366      0.371         u_lane2/tri_ready
   Update port out     0.884     0.452      0.432         u_lane2/upd_data[3]
   Scan in             1.325     0.254      1.070         u_lane1/scan_in[0]
   lane-budgets: PASS, every lane port keeps its split at both corners

``make budgets`` then stopped on the lane's tables, since its group of
scan inputs still held ``scan_en`` (4.2 ns) beside ``scan_in`` (6.583
ns)::

   budgets: func: Scan in has budgets [4.2, 6.583]

``scan_en`` now has a group of its own in ``flow/views/budgets.py``
(commit ebf309c), as in the lane's table of the integration notes, and
budgets-8 printed the tables of release 1.5 on the same sign-off outputs.

3. Release runs
===============

The release runs of both levels ran on the same build, each with an
output folder of its own, after the sign-off run of its level had
recorded its figures in ``runs/signoff.csv``. lane-release-12 (``signoff
run signoff/vsr_lane.toml --release -j 4``) passed with 29 checks.
top-release-9 (``signoff run signoff/sterna_vsr.toml --release -j 8``)
started at 09:33 UTC, while the top's sign-off run was in its DRC check,
and passed with 31 checks, its record check among them::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sterna_vsr: 31 passed; not applicable: frozen, rebuilt, faults

Both levels of release 1.5 are therefore signed off with their release
runs, and release 1.5 is marked on commit e6ddcef.

4. Before and after
===================

The top's figures against release 1.4's are given in the following
table, from the sign-off runs at the slow corner unless another corner is
named.

============================== ======================= =======================
Figure                         Release 1.4             Release 1.5
                               (top-signoff-18)        (top-signoff-19)
============================== ======================= =======================
Top's share ahead of scan_in   4.2 ns                  6.583 ns
Lane port split, top's side    scan in -1.277 ns       every group inside,
                               (lane-budgets-2)        least +0.371 ns
                                                       (lane-budgets-4)
Setup, worst                   +0.150 ns               +0.126 ns
Hold, worst (fast)             +0.051 ns               +0.025 ns
Flat timing, setup / hold      +0.095 / +0.041 ns      +0.113 / +0.025 ns
Mean clk arrival               3.221 ns                3.239 ns
Clock pins over 0.15 ns        9 / 7 / 4, 0.523 ns     7 / 4 / 1, 0.644 ns
(slow / typical / fast)
Static IR drop                 0.105%                  0.104%
Idle / full-load power         5.20 / 173.96 mW        5.20 / 173.83 mW
Delay cells, final netlist     282                     298
Cells placed                   66,619                  66,565
Antenna stage                  1 diode on 1 net        nothing to repair
============================== ======================= =======================

The lane of release 1.4 and that of release 1.5 are compared in the
following table.

============================== ======================= =======================
Figure                         Release 1.4             Release 1.5
                               (lane-signoff-25)       (lane-signoff-27)
============================== ======================= =======================
Lane's share behind scan_in    3.883 ns                1.5 ns
Setup, worst (slow)            +0.092 ns (upd_data)    +0.050 ns (upd_data)
Setup, scan_in (slow)          +0.239 ns with the new  +0.214 ns
                               split (lane-split-1)
Hold, worst (fast)             +0.044 ns               +0.080 ns
Static IR drop                 0.065%                  0.065%
Power, full load               21.72 mW                21.70 mW
Spare groups                   23                      22
Cell area                      409,232 um2             409,150 um2
============================== ======================= =======================

5. Not met and not checked
==========================

* The window time with the four lanes in step: the ``lockstep`` windows
  take 81,986 cycles against 60,000. The runs are listed misses of ``make
  bench`` and not in the sign-off bench list.
* ``make signoff`` exited 1 on the clock slew check (7 top pins over
  0.15 ns at the slow corner), which stays in the pending list.
* The ECO stage's third round did not repeat between release-make-18 and
  release-make-19 (section 1).
* The clock network's power by part and the group means of the clock
  trees were not read on release 1.5.
* The antenna stage's stops on a violation or a routing violation left
  have not been seen to fire; on release 1.5 it had nothing to repair.
