..
   ===========================================================================
   release12.rst : release 1.2, clock-tree power and latency
   ===========================================================================

==========================
Run record: release 1.2
==========================

This record follows the work from release 1.1 (commit f665e5c) to release
1.2: the clock trees of both levels rebuilt with each level sized for its
load, the tree builder's own latency balancing replaced by the latency
trim, the east strip's root fed from its gate, a clock slew limit of the
project's own with a check, and `lite_clk` aligned on the routed top. The
RTL, the function, both outlines, the pins, the top's port budgets and the
SRAM clock lead of 0.8 ns are release 1.1's. Each run named here has a row
in the run table (record: Sterna-VSR runs).

1. Clock network of release 1.1
===============================

``flow/reports/clock_power.tcl`` reads the netlists, extraction and one
activity window of a power run at the typical corner, walks the clock
network from the ports through buffers, inverters and clock gates into the
lanes, and writes the power of each cell with its part, group and level.
``clock_power.py`` sums the rows into the table of
runs/clock_power/release_1_1.rst (run clock-power-1, on release-make-9's
power work folder; ``make clock-power`` runs both). The parts add up to the
timer's clock group within 0.001%. In short:

============================ ================ ================
Part                         Idle (mW)        Full load (mW)
============================ ================ ================
top level, all               6.180            44.600
top, padding (167 buf_16)    3.122            3.734
top, trees and leaves        2.004            38.686
top, trim (117 buf_4)        0.457            0.655
each lane                    0.003            19.047
lane, tree (221 buf_16)      0.000            6.721
lane, leaves (465 buf_16)    0.001            11.025
lane, dummy loads (224)      0.000            1.293
clock network, both levels   6.192            120.788
standard cells               8.061            241.424
============================ ================ ================

The floor that no tree removes, the switching of the leaf nets and the
internal power of the register clock pins, is 108.3 mW at full load, of
which the register clock pins of each lane take 13.5 mW. Every buffer of
both trees is an sg13g2_buf_16.

The tree builder set the latency. It balanced the gated trees on its own
estimates and padded the ungated trunk ahead of every group but the
streamer's gate: 13 to 29 padding buffers lie on each path from the port,
16 of them in series ahead of the crossbar and arm gates (run
clock-trace-1, the clock paths of release-make-9's clock tree stage). The
group that set the target is the east strip. Its registers lie 950 um east
of the streamer's gate, and its root was a sink of that gate's tree, so
that with the padding taken out (run top-cts-23) it came at 4.09 ns on
placement parasitics against 3.35 ns for the next group (an arm channel)
and 3.03 ns for the crossbar's gate.

2. Lane tree
============

Trials of the lane's clock tree stage on release-make-9's lane placement
gave the following figures, with the clock network's power at the slow
corner on placement parasitics and the gate always open (an estimate for
ranking, not the typical-corner figure of section 1).

========== ======================================= ======= ========== ==========
Run        Tree                                    Buffers Insertion  Clock (mW)
========== ======================================= ======= ========== ==========
lane-cts-2 release 1.1 (buf_16, 100 um, dummies)   686+224 1.45-1.76  14.7
lane-cts-3 buf_8 tree, buf_4 leaves, no dummies    686     1.49-1.83  7.1
lane-cts-4 as lane-cts-3, 200 um, last level buf_8 608     1.18-1.52  5.4
========== ======================================= ======= ========== ==========

The tree builder gives the H-tree's last level the root's master even with
a tree buffer named; those 128 buffers drive three or four leaf buffers and
are set to sg13g2_buf_8. The lane's clock pin lies 580 um from the clock
gate at the lane's centre, so the port's driver gave 0.21 ns of slew at the
gate at the slow corner. A sg13g2_buf_16 beside the pin now drives that
wire, and the gate is placed beside the tree's root (lane-cts-5: gate
clock pin 0.11 ns at slow, insertion 1.17 to 1.50 ns).

The routed lane of these settings (lane-route-2, in the build of this
work) was signed off with every check passing but the record, whose
figures changed as intended (lane-signoff-17). Its setup at the slow
corner was +0.855 ns against release 1.1's +0.857 ns, on the same
reciprocal path, so the clock tree stage now repairs the functional paths
once more to a margin of 1.0 ns under the functional case analysis
(lane-cts-6: +1.03 ns on placement parasitics, two cells resized).

========================= ============= =============
Lane figure               Release 1.1   lane-signoff-17
========================= ============= =============
clock power (mW)          17.25         6.29
lane power (mW)           32.62         21.55
cell area (um2)           429,195       404,025
insertion (ns)            1.547         1.346
clock-pin slew (ps)       39.0          56.4
setup, slow (ns)          +0.857        +0.855
hold, fast (ns)           +0.053        +0.051
========================= ============= =============

3. Top tree
===========

The top's clock tree stage was tried on release-make-9's placement with
release 1.1's lane views, then on this work's placement with the new ones.

* top-cts-22: each level sized as in the lane and -delay_buffer_derate 0.
  The tree builder still inserted 217 delay buffers: this build uses the
  option nowhere.
* top-cts-23: -no_insertion_delay. No delay buffers. The groups came at
  0.63 to 4.09 ns before the trim, the east strip latest, and the trim,
  which padded the streamer's gate ahead of the strip, left the port
  registers at a mean of 4.70 ns.
* top-cts-24: the strip's root fed straight from the buffer at the
  streamer's gate, and a gate whose buffer also feeds another group's root
  padded below that branch. Target 3.35 ns, 155 trim buffers, setup -0.18
  ns and hold +0.05 ns after repair. The top's clock cells went from 1,646
  sg13g2_buf_16 to 55 sg13g2_buf_16, 316 sg13g2_buf_8 and 1,177
  sg13g2_buf_4, and their power from 34.1 to 15.5 mW at the slow corner on
  placement parasitics with every gate open.
* top-cts-25 and top-groute-34 (the build of this work, new lane views):
  target 3.32 ns, no overflow, setup -0.23 ns and hold +0.03 ns after
  repair, port registers at a mean of 3.53 ns on the global route's
  parasitics. 142 clock pins were above 0.15 ns of slew at the slow corner
  there, up to 0.59 ns at the first stage of the trim chains of the lanes'
  copies' roots, the arm gates and the trunk's root, which the port drove.
* top-cts-26: a buffer beside each clock pin, and every clock buffer whose
  loads see more than 0.11 ns at the slow corner on placement parasitics
  sized up a step ahead of the trim (106 buffers), and the trim's stage
  delay measured across its own chains. Target 2.99 ns, 127 trim buffers,
  port registers within 0.156 ns of their mean of 2.94 ns, setup +0.09 ns
  and hold +0.05 ns after repair.

Repeaters on the long wires to the lanes' clock pins, gates and roots
(every such load more than 300 um from its driver, then 400 um) were
tried at the clock tree stage and taken out again: 330 and 129 repeaters,
and a latency target of 5.61 and 4.32 ns (runs top-cts-29 and top-cts-30,
both stopped after the trim). Two trials before top-cts-26 sized the
buffers after the trim and trimmed again (top-cts-27: 98 more trim
buffers, stopped), and sized them ahead of the trim with the trim's stage
delay taken from the groups' means, which a chain also moves when it takes
a heavy root off a shared net (top-cts-28: groups up to 0.45 ns past the
target).

4. Release run
==============

release-make-10 was ``make signoff SIGNOFF_RECORD=1`` in a clean clone of
commit 9827eb2 at 8 threads, with the lock beside the clone. It ran from
17:54 to 20:57 UTC (183 minutes) and exited 0 with every step passing
(lines from build/make_signoff.txt)::

   pass   signoff run signoff/vsr_lane.toml -j 8 --record     SIGNOFF PASS vsr_lane: 28 passed
   pass   signoff run signoff/sterna_vsr.toml -j 8 --record   SIGNOFF PASS sterna_vsr: 30 passed
   pass   make ... power
   pass   make ... antenna-strict ANTENNA_THREADS=4
   pass   make ... clock-slew clock-slew-demo CLOCK_SLEW_JOBS=4
   pass   make ... flat-sta FLAT_FROM=signoff

Its clock tree database is byte for byte that of top-cts-31, the run of
the committed script on the same placement in a build of its own. The ECO stage (top-eco-25) ran four
rounds; the first measured ``lite_clk`` 0.031 ns early and left the chain,
and the last ended at setup +0.079 ns, hold +0.051 ns and a lag of 0.072
ns on the flow's late arrivals::

   [INFO FLW-0091] round 1: setup -0.317 ns, hold -0.066 ns, shift hold -0.066 ns, lite_clk lag -0.031 ns
   [INFO FLW-0091] round 2: setup 0.075 ns, hold 0.051 ns, shift hold 0.051 ns, lite_clk lag 0.070 ns
   [INFO FLW-0091] round 4: setup 0.079 ns, hold 0.051 ns, shift hold 0.051 ns, lite_clk lag 0.072 ns
   [INFO FLW-0092] round 4: no repair needed

The release runs were started from the same clone after the lane's and
the top's sign-off runs: ``signoff run signoff/vsr_lane.toml --release``
(lane-release-8, SIGNOFF PASS, 29 checks) and ``signoff run
signoff/sterna_vsr.toml --release`` (top-release-5,
SIGNOFF PASS, 31 checks, the record check 20 of 20).

The analysis after the run read the build as it stood: ``make
hold-classes THREADS=4`` (hold-classes-4, runs/hold_classes/release_1_2.rst),
``make image-top-route THREADS=8``, ``make budgets THREADS=4`` (budgets-4)
and the clock power of both windows of the power step (clock-power-2,
runs/clock_power/release_1_2.rst). The worst paths of top-signoff-15 are
in runs/release12_paths.rst.

5. Before and after
===================

The main figures of release 1.1 and release 1.2 are given in the following
table. The README holds the full comparison.

======================================== ============ ============
Figure                                   Release 1.1  Release 1.2
======================================== ============ ============
clock network, full load (mW)            120.79       49.12
top's own tree, full load (mW)           44.60        21.16
each lane's tree, full load (mW)         19.05        6.99
standard cells, full load (mW)           241.42       169.66
standard cells, idle (mW)                8.06         4.48
mean clk arrival, port registers (ns)    4.577        3.030
lite_clk against clk, slow (ns)          +0.440       +0.003
top setup / hold, slow (ns)              +0.049/0.055 +0.079/0.212
top hold, fast (ns)                      +0.050       +0.051
lane setup, slow (ns)                    +0.857       +0.911
delay cells                              348          169
======================================== ============ ============

6. Open and unchecked
=====================

The clock slew check bars the register clock pins only. Elsewhere on the
network the worst edge is 0.41 ns at the slow corner, at the input of the
ungated trunk's root. The lanes' ``clk_en`` boundary hold fell from +0.937
to +0.836 ns and the top's static drop rose from 0.148% to 0.177%, both
far inside their limits. The clock arcs of the top's hand-off views do not
hold the measured mean at the fast corner (integration notes, section 2).
The reset synchronizer's register on the ungated trunk is left out of the
trim and arrives about 1.6 ns before the groups.
