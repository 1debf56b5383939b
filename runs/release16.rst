..
   ===========================================================================
   release16.rst : release 1.6, clock paths round the macros
   ===========================================================================

==========================
Run record: release 1.6
==========================

Release 1.6 lays out the top's clock tree stage of commit 2a5aaec, in
which no trunk buffer stands inside an arm and every trim stage and clock
repeater is placed along a path round the macros (run record "clock paths
round the macros"). The RTL, the constraints, the floorplans and the
lane's flow are release 1.5's, so the lane's layout is release 1.5's. The
window time with the lanes in step is still missed (run record "word
merge store and skewed bank map"). Each run named here has a row in the
run table (record: Sterna-VSR runs).

1. Build
========

release-make-20 is ``make signoff SIGNOFF_RECORD=1 THREADS=8`` in a
checkout of commit 2a5aaec from 00:42 UTC on 2026-12-29. It laid out the
top from placement to GDS (top-place-33 to top-eco-31), and its session
ended while the top's sign-off step was running. The top's stages read as
follows (lines from the run's log)::

   [INFO FLW-0217] 4 trunk buffers moved out of the arms
   [INFO FLW-0082] global route overflow: 0 edges, allowed 0
   [INFO GRT-0012] Found 142 antenna violations.   (route, first of three antenna rounds: 142, 21 and 3)
   [INFO FLW-0091] round 1: setup -0.134 ns, hold -0.020 ns, shift hold -0.020 ns, lite_clk lag -0.054 ns
   [INFO FLW-0090] round 1: 184 nets rerouted, 22 new, 39 resized, 0 moved and 0 removed cells
   [INFO FLW-0154] clock slew over 0.150 ns: slow 0 over, worst 0.134 ns at gate_buf_g_arm_gate_0__u_gate_u_gate/A; fast 0 over, worst 0.062 ns at clock_repeater_1_clk_pin_1/A
   [INFO FLW-0091] round 2: setup 0.070 ns, hold 0.051 ns, shift hold 0.051 ns, lite_clk lag 0.050 ns
   [INFO FLW-0090] round 2: 4 nets rerouted, 0 new, 0 resized, 0 moved and 0 removed cells
   [INFO FLW-0091] round 3: setup 0.110 ns, hold 0.051 ns, shift hold 0.051 ns, lite_clk lag 0.050 ns
   [INFO FLW-0092] round 3: setup 0.110 ns at its margin, no repair needed
   [INFO FLW-0214] 0 diodes in 0 rounds, no antenna violation left

release-make-21 is the same command in a checkout of commit d8131a7 on
release-make-20's build folder, from 06:59 to 08:41 UTC. The commits
between 2a5aaec and d8131a7 change records and documents only, so every
layout stage found its inputs unchanged and was not run again. The run
wrote the hand-off views again and ran every sign-off step.

2. Sign-off
===========

The idle power step failed at first, because OpenSTA's ``read_vcd``
stopped on its dump::

   FAIL  idle window read (Error: stoll)
   FAIL  full window read (Error: stoll)

The power bench dumped its two real parameters, and Verilator gave one of
them the code ``#SF``. A small dump with a real whose code starts with
``#`` gives the same error, and the same dump with ``%`` reads without one.
Commit 84725d7 builds the power bench with ``--no-trace-params``. The power
step was run again on the same build and passed (top-power-19), and the
summary of every step then read as follows (build/make_signoff.txt)::

   pass   signoff run signoff/vsr_lane.toml -j 8 --record     SIGNOFF PASS vsr_lane: 28 passed
   pass   latency, xcheck, scan-flush
   pass   signoff run signoff/sterna_vsr.toml -j 8 --record   SIGNOFF PASS sterna_vsr: 30 passed
   pass   check-top-rtl-synth, scan-flush-top, check-top-floorplan, power, antenna-strict
   pass   clock-slew clock-slew-demo
   pass   view-arcs, flat-sta
   pass   lane-budgets lane-budgets-demo
   make signoff: every step passed

The clock slew check passed in all 12 sessions, with no clock network pin
of either level over 0.15 ns in either mode at any corner (clock-slew-7)::

   sterna_vsr func  slow   0.1500 ... 0.1340 ... 28485  0 PASS  gate_buf_g_arm_gate_0__u_gate_u_gate/A (buffer)
   sterna_vsr func  typ    0.1500 ... 0.0895 ... 28485  0 PASS  gate_buf_g_arm_gate_0__u_gate_u_gate/A (buffer)
   sterna_vsr func  fast   0.1500 ... 0.0622 ... 28485  0 PASS  clock_repeater_1_clk_pin_1/A (buffer)
   sterna_vsr shift slow   0.1500 ... 0.1340 ... 28485  0 PASS  gate_buf_g_arm_gate_0__u_gate_u_gate/A (buffer)
   sterna_vsr shift typ    0.1500 ... 0.0895 ... 28485  0 PASS  gate_buf_g_arm_gate_0__u_gate_u_gate/A (buffer)
   sterna_vsr shift fast   0.1500 ... 0.0622 ... 28485  0 PASS  clock_repeater_1_clk_pin_1/A (buffer)
   vsr_lane   func  slow   0.1500 ... 0.1285 ...  4345  0 PASS  clkbuf_0_gated_clk/A (buffer)

3. Release runs
===============

The release runs of both levels ran on the same build, each with an
output folder of its own, after the sign-off run of its level had
recorded its figures in ``runs/signoff.csv``. lane-release-13 (``signoff
run signoff/vsr_lane.toml --release -j 4``) passed with 29 checks.
top-release-10 (``signoff run signoff/sterna_vsr.toml --release -j 6``)
started at 08:37 UTC, after the top's sign-off run had ended, and passed
with 31 checks, its record check among them::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sterna_vsr: 31 passed; not applicable: frozen, rebuilt, faults

Both levels of release 1.6 are therefore signed off with their release
runs, and release 1.6 is marked on commit 84725d7.

4. Before and after
===================

The top's figures against release 1.5's are given in the following
table, from the sign-off runs at the slow corner unless another corner is
named.

============================== ======================= =======================
Figure                         Release 1.5             Release 1.6
                               (top-signoff-19)        (top-signoff-20)
============================== ======================= =======================
Clock pins over 0.15 ns        7 / 4 / 1, 0.644 ns     0 / 0 / 0, 0.134 ns
(slow / typical / fast)        (clock-slew-5)          (clock-slew-7)
Setup, worst                   +0.126 ns               +0.110 ns
Hold, worst (fast)             +0.025 ns               +0.051 ns
Hold, typical / slow           +0.123 / +0.226 ns      +0.105 / +0.184 ns
Flat timing, setup / hold      +0.113 / +0.025 ns      +0.110 / +0.051 ns
Mean clk arrival               3.239 ns                3.045 ns
Port-register clock spread     0.419 ns                0.207 ns
Clock skew, sign-off's figure  1.117 ns                0.624 ns
Lane port split, tightest      tri_ready +0.371 ns     upd_data +0.191 ns
                               (lane-budgets-4)        (lane-budgets-5)
Static IR drop                 0.104%                  0.104%
Idle / full-load power         5.20 / 173.83 mW        4.99 / 173.58 mW
Delay cells, final netlist     298                     92
Cells placed                   66,565                  66,416
Antenna stage                  nothing to repair       nothing to repair
============================== ======================= =======================

The lane's layout is release 1.5's, and its sign-off run (lane-signoff-29)
gave every figure of lane-signoff-27: setup +0.050 ns, hold +0.080 ns,
409,150 um2 of cells.

The tightest group of the lane port split is now the update outputs,
+0.191 ns with the lane at its budget against +0.432 ns on release 1.5,
because the top's side of those paths has 0.643 ns of slack where it had
0.884 ns (lane-budgets-5). The lower mean arrival, the smaller spread and
the change at the update outputs were not analysed further.

5. Not met and not checked
==========================

* The window time with the four lanes in step: the ``lockstep`` windows
  take 81,986 cycles against 60,000. The runs are listed misses of ``make
  bench`` and not in the sign-off bench list.
* Idle power is 4.99 mW, above the 4.96 mW of release 1.2's figure and its
  allowance.
* release-make-21 is not a build from a clean clone. Its layout is
  release-make-20's, made in a checkout of 2a5aaec with the same layout
  inputs as 84725d7. A build of a clean clone
  of 84725d7 with the lock beside it (release-make-22, 8 threads, from
  07:53 UTC) passed the lane's sign-off step with the same figures and was
  in the top's detailed route when this record was written. Its log was
  lost with its machine, so whether it finished is not known.
* The ECO stage's repeatability across builds was not checked on this
  layout, since only one build of it reached the ECO stage.
* The clock network's power by part and the group means of the clock
  trees were not read on release 1.6.
