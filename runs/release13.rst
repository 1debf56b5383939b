..
   ===========================================================================
   release13.rst : release 1.3, spare cells and clock slew
   ===========================================================================

==========================
Run record: release 1.3
==========================

This record follows the work from release 1.2 (commit 9827eb2) to release
1.3: groups of spare cells at both levels for metal-only changes, the
clock slew limit of the SDCs held at every pin of the clock network, the
lone registers on trimmed trees, hand-off views whose clock-tree arcs
describe the port registers, and an ECO stage that repairs setup to its
margin. The RTL, the function, both outlines, the pins, the top's port
budgets and the SRAM clock lead of 0.8 ns are release 1.2's. Each run
named here has a row in the run table (record: Sterna-VSR runs).

1. Cost of the spares, measured first
=====================================

The groups were first inserted into release 1.2's databases. In the lane,
20 groups of the full mix with two registers would have added about 5,300
um2 and taken the placed lane (393,801 um2 in a core of 666,538 um2,
59.1%, lane-place-3) to 59.9%, above the 59.8% that the plan allows. With
one register a group, 20 groups add 4,028 um2 and the lane came to 59.7%
(lane-place-5). The full mix stays at the top.

The idle allowance was itemized from the clock-power table of release 1.2
(runs/clock_power/release_1_2.rst, clock-power-2) before the work. A cell
of the ungated trunk takes about 35 uW at idle there (14 cells, 0.490 mW),
and a register clock pin on an ungated leaf about 4.3 uW. The spares'
leakage at the typical corner is 3.0 nW for a top group and 2.2 nW for a
lane group (the cells' Liberty leakage), 0.5 uW for all groups of both
levels. The items are given in the following table.

=============================================== ========== ==============
Item                                            Count      Idle (mW)
=============================================== ========== ==============
spare cells' leakage, both levels               3,412      0.001
spare registers on the ungated clock (top)      26         0.112
repeaters ahead of the clock gates (ungated)    up to 10   0.350
the reset synchronizer's register on a tree     1          0.015
allowance                                                  0.478
=============================================== ========== ==============

The idle bar is therefore 4.48 + 0.48 = 4.96 mW, below release 1.0's 6.89
mW.

2. Logic checks with the spares
===============================

The spares were inserted into release 1.2's final databases (filler
removed, ``insert_spares`` with the flow's arguments) in a checkout of its
own, and the sign-off command was run on each level with ``--only`` and
its own ``--out`` for each of structure, equiv, rtl, gatesim and crossings
(runs spare-trial-1 and spare-trial-2). The first insertion left every
spare register's clock pin open, because the code took only the pins of
LEF class SIGNAL, and structure failed on it at both levels::

   fail undriven: 178 undriven nets and pins not listed under [[allow]] what = "undriven": spare_g00_dff0.CLK, spare_g00_dff1.CLK, ...

Equiv, rtl, crossings and the lane's gatesim passed with the clocks open,
so structure is the only logic check that sees this. With the clock pins
joined every check passed at both levels, as given in the following table
(seconds of the check's own time).

======== ========= ============= ================= ===================
Level    Check     Release 1.2   Spares, CLK open  Spares, CLK joined
======== ========= ============= ================= ===================
top      structure PASS (22)     FAIL (25)         PASS (23)
top      equiv     PASS (21)     PASS (17)         PASS (17)
top      rtl       PASS (122)    not run           PASS (120)
top      gatesim   PASS (96)     not run           PASS (98)
top      crossings PASS (25)     PASS (22)         PASS (23)
lane     structure --            FAIL (6)          PASS (5)
lane     equiv     --            PASS (6)          PASS (7)
lane     rtl       --            PASS (22)         PASS (24)
lane     gatesim   --            PASS (74)         PASS (69)
lane     crossings --            PASS (7)          PASS (8)
======== ========= ============= ================= ===================

No check names a spare in an item, figure or note, and none needs a
configuration entry: the spare registers feed nothing, so the proofs leave
them out, and open outputs, unloaded tie cells and spare diodes are
accepted. The counts equal release 1.2's (top equiv 7,459 next states,
rtl 7,433 of 7,435 with the same two points on random runs). No logic
check judges which clock a spare register takes or its tie values, so
the floorplan check and the spare list cover those. No check of the
command failed on the spares, so no pending row was needed.

Constrained and electrical were not run on a separate routed trial
build. Their first reading with the spares is the release run's sign-off
(section 7).

3. Spare placement
==================

The groups are placed by a greedy cover of the placed cells (bins of 20 um,
each round taking the site that covers the most cells still uncovered
within the radius). Three points were found on the way.

* top-place-24: the groups placed after global placement joined the
  channel fences by the corner of each cell, and a group across the line
  between two channel fences left 35 cells outside their fence
  (``DPL-0008 Region placement check failed (35)``). The groups now join
  no fence.
* lane-place-4: stopped, with the spare clocks open (section 2).
* top-place-26: registers on the arm gate nearest by one sink went to a
  lone arm reset copy and hung 200 to 270 um from the tree (top-cts-33,
  21 clock pins over 0.15 ns at global route, up to 1.75 ns at a leaf
  beside a far spare, top-groute-37). A gate now counts by its eighth
  nearest sink, and a group with no gated tree within 150 um takes clk.
  The floorplan check then found a cell 258.5 um from a group: the cover
  had been made on the global placement, and legalization moved cells to
  the top of the west strip. The cover is now made on the legal placement,
  and the placement is legalized again around the fixed groups.

4. Clock slew at every pin
==========================

Release 1.2's views had 23 clock network pins over 0.15 ns at the slow
corner (clock-slew-2, the new check on release 1.2's views): the trunk
root's input at 0.407 ns, driven across the west arm by the port's buffer,
14 first stages of trim chains at 0.152 to 0.222 ns, two gate clock pins
and five tree buffers. The cause is one driver on a long wire. At the
clock tree stage on placement parasitics, release 1.2's tree had 11 pins
over 0.15 ns (0.278 ns at the trunk root); at global route 25 (up to
0.525 ns).

* top-cts-32 and top-cts-33: a repeater halfway along each wire whose far
  pin read over 0.10 ns on placement parasitics, in two passes, on
  top-place-25. 27 repeaters, 0 pins over 0.15 ns, trim target 3.252 ns
  against release 1.2's 2.988 ns. Three sg13g2_buf_16 stood on the trunk,
  0.145 ns each, so that the trunk root's input came at 0.609 ns against
  0.311 ns and every group about 0.30 ns later (top-cts-33, the clock path
  to ``arm_root_3_1`` read stage by stage). top-cts-32 hung the lone
  spare registers on the nearest root by the root's location, up to
  1,067 um away, and was stopped; top-cts-33 hung them by the nearest
  sink, still 200 to 270 um away (section 3).
* top-cts-34: chains of repeaters, their number from the slew, in a
  scratch build. 31 repeaters, target 3.248 ns: no gain over one a pass,
  but fewer stages on the trunk's far half.
* top-cts-35 on top-place-26 (spares by their eighth sink, clk beyond 150
  um): 30 repeaters, target 3.209 ns, port registers at a mean of 3.143
  ns within 0.104 ns. At global route (top-groute-38) 11 pins over 0.15
  ns at the slow corner, up to 0.391 ns at an H-tree input, against 25 in
  release 1.2, and setup -0.32 ns.
* top-cts-36 on top-place-27, the scripts of commit 1df249c, which the
  release run repeated: 37 repeaters, target 3.206 ns, 103 trim buffers,
  port registers at a mean of 3.150 ns within 0.111 ns, setup +0.02 ns
  after repair, 0 clock pins over 0.15 ns on placement parasitics
  (worst 0.142 ns at an arm gate's output). At global route
  (top-groute-39): no overflow, setup -0.17 and hold +0.03 ns, 13 pins
  over 0.15 ns at the slow corner (worst 0.352 ns at ``clkbuf_2_1_1_clk/A``,
  an H-tree input whose route runs longer than its placement estimate)
  and 1 at fast.

The ECO stage sizes the clock buffers whose loads read over 0.13 ns on the
extraction and, in its first round, puts repeater chains on the far loads
of those already at sg13g2_buf_16.

The trim target rose by about 0.22 ns over release 1.2, the price of the
slew on the trunk. The mean stays inside the plan's 3.3 ns (section 8).

5. Hand-off clock-tree arcs
===========================

``write_timing_model`` takes the clock-tree arcs over every register. For
a hardened block below it, it takes the arrival at the block's clock pin
and leaves out the block's own latency. In the fast view of release 1.2
(view-arcs-1, ``report_clock_latency -include_internal_latency`` in the
view's own session)::

    0.6234         network latency u_core_reset/sync2$_DFF_P_/CLK
           0.8709 network latency u_lane0/clk
    0.0000  0.5619 internal clock latency

The view's arcs were exactly 0.62341 and 0.87092 ns: the max at a lane's
clock pin without its 0.56 ns inside, the min at the early reset
synchronizer. At the slow corner a top register was latest, so only the
fast corner looked wrong. The corner set-up, the SPEF, the propagation and
the driving cell were each checked and ruled out (with the SDC's buf_4
back on the clock ports the session's mean over every register was
1.3165 ns, sign-off's figure).

Both writers now measure the port registers in the view's own session and
rewrite the arcs to their earliest and latest arrival; a model that cannot
be rewritten stops the step. On release 1.2's databases the new arcs are
given in the following table (rise, ns).

========== ======== ====== ============ ============ ======================
Level      Clock    Corner Old arcs     New arcs     Port registers (mean)
========== ======== ====== ============ ============ ======================
vsr_lane   clk      slow   1.112-1.332  1.265-1.314  1.298 (586 pins)
vsr_lane   clk      fast   0.467-0.562  0.531-0.558  0.546
sterna_vsr clk      slow   1.301-3.301  2.766-3.181  2.912 (932 pins)
sterna_vsr clk      typ    0.873-2.100  1.757-2.069  1.873
sterna_vsr clk      fast   0.623-0.871  1.184-1.429  1.287
sterna_vsr lite_clk slow   2.967-2.992  2.969-2.992  2.979 (44 pins)
========== ======== ====== ============ ============ ======================

The means of 3.030 and 1.316 ns that release 1.2's documents gave for the
port registers are sign-off's mean clock arrival, which the SDCs' port
budgets count from, taken over every ``clk`` register with the input
driver and derates in. The port registers' own mean lies 0.12 ns below it
at the slow corner. The top's max arc is set by a lane's clock pin at
every corner, because scan chains 0 to 7 enter and leave the lanes
directly. ``make view-arcs`` measures the arrivals again on the final
database and was seen to fail on a view whose fast max arc was edited from
1.42853 to 0.87092 ns::

    view arcs FAIL: ... sterna_vsr fast clk max rise arc 0.87092, port registers 1.42853 ns

6. ECO stage
============

The ECO stage now stops when setup reaches its 0.10 ns margin with
everything else clean (FLW-0092), or when a round gained less than
0.005 ns on the round before with setup at least 0 (FLW-0157), or after
three repair rounds. It was tried on release 1.2's routed database in a
scratch build (top-eco-26). Its first round sized two clock buffers and
put repeater chains on the trunk and the H-tree's far branches, which
moved hold to -0.303 ns in round 2; rounds 2 and 3 repaired it, and round
4 ended at setup +0.069 ns, hold +0.003 ns and a ``lite_clk`` lag of
0.004 ns, on the no-gain test::

    [INFO FLW-0091] round 4: setup 0.069 ns, hold 0.003 ns, shift hold 0.003 ns, lite_clk lag 0.004 ns
    [INFO FLW-0157] round 4: setup 0.069 ns, short of its 0.10 ns margin, the last round gained -0.005 ns

Since then the repeaters go in with the first round only. The script was
edited while that run read it, and OpenROAD, which reads a script as it
runs, then stopped after the loop on a line of the edited file; the
loop itself had ended as above. A first attempt had stopped on a missing
procedure (``um``) in the repeater code, fixed in commit 1df249c.

7. Release run
==============

release-make-11 was ``make signoff SIGNOFF_RECORD=1`` in a clean clone of
commit 1df249c at 8 threads, with the lock beside the clone. It ran from
00:02 to 03:29 UTC (207 minutes) and exited with an error, since three
own checks failed (lines from build/make_signoff.txt)::

   pass   signoff run signoff/vsr_lane.toml -j 8 --record     SIGNOFF PASS vsr_lane: 28 passed
   pass   signoff run signoff/sterna_vsr.toml -j 8 --record   SIGNOFF PASS sterna_vsr: 30 passed
   FAIL   make ... power
   pass   make ... antenna-strict ANTENNA_THREADS=4
   FAIL   make ... clock-slew clock-slew-demo CLOCK_SLEW_JOBS=4
   pass   make ... view-arcs
   FAIL   make ... flat-sta FLAT_FROM=signoff

Every other step passed: latency, four-state, both scan flushes, the rtl
stand-in and the floorplan targets. The top's stages were top-place-28,
top-cts-37 (target 3.206 ns, as top-cts-36), top-groute-40 (no overflow,
12 clock pins over 0.15 ns), top-route-12 (0 violations) and top-eco-27.
The ECO stage ran three rounds and stopped on the no-gain test::

   [INFO FLW-0091] round 1: setup -0.246 ns, hold -0.001 ns, shift hold -0.001 ns, lite_clk lag -0.095 ns
   [INFO FLW-0091] round 2: setup 0.017 ns, hold -0.059 ns, shift hold -0.059 ns, lite_clk lag 0.150 ns
   [INFO FLW-0091] round 3: setup 0.020 ns, hold 0.051 ns, shift hold 0.051 ns, lite_clk lag 0.010 ns
   [INFO FLW-0157] round 3: setup 0.020 ns, short of its 0.10 ns margin, the last round gained 0.003 ns

Its first round sized 4 clock buffers and put repeaters on the far loads
of three (``arm_clk[0]``, ``arm_clk[2]`` and ``clknet_2_1_0_clk``). The one
on ``clknet_2_1_0_clk`` was placed on the line to its load but its routed
input wire ran longer, and its input read 0.426 ns, the worst clock pin
of the release. On the flow's final arrivals (6_final_groups.rpt) arm 0's
channels, whose clock passes the repeater on ``arm_clk[0]``, came at 3.89
and 3.93 ns against 3.13 to 3.49 ns for the other trimmed groups (release
1.2: 3.08 to 3.49 ns), and the lead of ``sram_root_0_0`` over its channel
fell to 0.53 ns (release 1.2: 0.74 to 0.92 ns at every SRAM root). The
ECO stage does not trim the groups again after a repeater.

The power and flat timing steps stopped on the 358 unloaded spare tie
cells (one tie-high and one tie-low a group), whose one-pin nets carry no
parasitics::

   FAIL  parasitics annotate every driver on a net (358 unannotated, 0 partially, 2106 on no net)
   Error: flat_sta.tcl, 121 parasitics: 358 drivers unannotated and 0 partially, listed in build/flat/shift_slow/annotation.rpt

Both checks now count a driver whose net reaches no other pin apart, like
one on no net (commits 68f882a and 2171195, no design or layout stage
changed), and were run again in the same clone after a pull of those
commits (top-power-16 and flat-sta-17, below). The power figures of the
first run stand: the window figures do not depend on the annotation of
those nets.

The lane's release run was started after the lane's sign-off run had
recorded its figures: ``signoff run signoff/vsr_lane.toml --release``
(lane-release-9, SIGNOFF PASS, 29 checks). The top's first release run
(top-release-6) was started before the top's sign-off run had recorded,
and its record check compared with release 1.2's figures (cell area and
power out of tolerance; 30 checks passed). It was run again after the
record: ``signoff run signoff/sterna_vsr.toml --release`` (top-release-7,
SIGNOFF PASS, 31 checks, the record check among them).

8. Before and after
===================

The main figures of release 1.2 and release 1.3 are given in the following
table. The README holds the full comparison, and the clock network by
part is in runs/clock_power/release_1_3.rst (clock-power-3).

========================================== ============ ============
Figure                                     Release 1.2  Release 1.3
========================================== ============ ============
spare groups, top / lane                   0 / 0        95 / 21
clock network pins over 0.15 ns, slow      23           10
sign-off's clock skew figure (ns)          2.000        0.867
sign-off's mean clk arrival, slow (ns)     3.030        3.257
port registers' mean clk arrival, slow     2.912        3.033
clock network, full load (mW)              49.12        52.52
standard cells, full load / idle (mW)      169.66/4.48  174.63/5.66
top setup / hold, slow (ns)                +0.079/0.212 +0.020/0.254
top hold, fast (ns)                        +0.051       +0.051
lane setup, slow (ns)                      +0.911       +0.973
flat timing, setup / hold (ns)             +0.079/0.051 +0.020/0.032
delay cells                                169          291
========================================== ============ ============

9. Open and unchecked
=====================

The clock slew check fails on 10 top pins at the slow corner (listed in
signoff/pending): the worst is a repeater that the ECO stage placed on
the line to its load, whose routed input wire ran longer. Top setup is
+0.020 ns against the 0.10 ns target and release 1.2's +0.079 ns, the
clock network at full load is 6.9% above release 1.2's against a bar of
5%, and idle power is 5.66 mW against the 4.96 mW of the allowance. The
ECO stage's repeaters are not trimmed again, so arm 0's channels come 0.4
ns after the other groups and one SRAM root's lead fell to 0.53 ns. On
the final top a clock buffer of lane 1's copies' tree lies 281.6 um from
the nearest spare group. The delay cells were counted in the final
netlist but not classed (``make hold-classes`` was not run). No routed
trial with the spares ran ahead of the release for the constrained and
electrical checks. The lanes' outputs into the top have 0.096 ns of setup
in flat timing at the slow corner (release 1.2: 0.698 ns).
