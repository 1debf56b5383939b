..
   ===========================================================================
   top_closure.rst : top-level closure after the first sign-off run
   ===========================================================================

=========================================
Run record: top-level closure, second pass
=========================================

The top's second full sign-off run (top-signoff-2) left routing, DRC, LVS,
slack, clocks, electrical and record open. This record follows each class
to its cause and the fix that went into the next layout, top-place-16 to
top-signoff-3, on the frozen RTL and outlines. Figures are at the slow
corner unless a corner is given.

1. Die edge and macro keep-outs
===============================

1.1 Edge rails
--------------

The floorplan made the core equal to the die, so the south and north rows
had their rails half outside it (GRT-0041), and the routing, LVS and DRC
checks of top-signoff-2 found the same fault three ways:

.. code-block:: text

   routing  VSS shorted to scan_in[4] and scan_out[5] at y = 0.05 um
   lvs      1 short (VSS with the two south-edge pins)
   drc      M2.a 2 at (1923.9, 0.07)

The south pins are Metal2 shapes 0.72 um deep, on the rail of the first
row and its stacked vias. The core now lies 3.84 um (eight sites) inside
the die on the west and east and 3.78 um (one row) on the south and north
(specification, section 8.1). The first rail's lower edge is then 3.56 um
from the die edge on the south and north, and the rows end 3.84 um from
the west and east edges, where the Metal3 pins lie. Both insets are whole
track pitches, so the cells' pins stay on tracks. The macros and lanes did
not move.

The grid's stripe offsets count from the core. With the offsets unchanged
the stripes moved with the core, and the TopMetal2 stripes missed the
west and east macros' supply pins in 129 more places (PDN-0110, Metal4 to
TopMetal2). The offsets are now given less the inset, and the warnings of
that kind are back to the 83 of the previous grid.

1.2 Wells at the SRAM edges
---------------------------

NW.b1 (1,727 markers), NBL.d (1,836) and NBL.c (46) lay along every SRAM,
where cells stood at the 1 um halo. The rule deck's values are 1.8, 2.2
and 3.2 um of p-well, the SRAM's n-well reaches 0.225 um past its outline
and a cell's 0.39 um past its own, so the keep-out is
3.2 + 0.225 + 0.39 = 3.815 um, 3.84 um in sites (specification, section
8.4). It applies to the rows cut around every macro and to the registers,
ties and drivers fixed beside the turned macros' pins. It costs each west
and east channel 2 of its 25 rows and each north and south channel 5.9 um
of each row, and the bank controllers then fill 74% and 71% of the half
channel left to them.

1.3 TopMetal1 at the turned macros
----------------------------------

TM1.b (9 markers) lay at the south arm's mouth, where the turned macros'
own TopMetal1 stripes end at the macro edge (y = 784.38 um) and the core's,
on another pitch, began at 785.61 um, 1.23 um away against the rule's
1.64 um. The turned macros' grid now keeps the core grid 3 um off. A space
check of the merged TopMetal1 shapes of the grid (KLayout, 1.64 um) finds
the 9 places in the previous grid and none in the new one, at all four
arms.

2. Clock structure
==================

2.1 Groups and their latency
----------------------------

The tree builder balances the trees below one clock net against each
other, with the lanes' Liberty insertion delay, but the previous layout
showed three faults (latency at the slow corner, by group, from a
report of the project's own, flow/sterna_vsr/clock_groups.tcl).

* ``lite_clk`` had its own tree of 0.47 ns against 3.2 to 3.6 ns on
  ``clk``, so the crossings between the two clocks saw 3 ns of skew.
* The ungated registers were one tree across the whole die. Its west
  leaves, the distributor's input registers, arrived at 4.67 ns after
  routing against about 3.0 to 3.4 ns for every other group, because that
  branch crossed the west arm. They are ungated in the RTL, as the
  specification states, so the RTL did not change.
* The streamer's tree spread 0.83 ns, from its channel mouths to its
  output registers in the east strip.

The clock tree stage now gives the ungated registers of the west strip and
of the centre, the streamer's east-strip registers and the lite registers
a root buffer each, as the bank channels already had. The tree builder
then builds each group's tree below its root. It fed the west root from
the centre across the west arm (4.77 ns against a target of 4.77 at global
route in run top-groute-18), so that branch is removed and the root is fed
from the clock port, which lies beside it, through a delay chain. Every
group whose mean latency lies more than 0.1 ns before the latest group's
then gets a chain of buffers at its root, once after the tree and once more
on the global route's parasitics, in two passes (the first with a long
stage delay so that no group passes the target, the second with the
measured one).

The group latencies after the tree (top-cts-9, placement parasitics) are
given in the following table (ns).

==================== ====== ================ ================ =============
Group                Sinks  Before trim      After trim       Spread
==================== ====== ================ ================ =============
arm_root (8)         450    3.57 to 4.18     4.21 to 4.29     0.04 to 0.08
clk_root_west        253    1.10             4.20             0.03
clk_root_centre      52     4.24             4.21             0.02
lite_root_west       75     0.61             4.19             0.00
strip_root_east      669    3.97             4.36             0.03
u_dist_gate          530    4.24             4.21             0.03
u_stream_gate        626    4.09             4.20             0.21
u_xbar_gate          1,654  4.30             4.27             0.15
lanes (4, Liberty)   1      4.14 to 4.22     4.20 to 4.33     --
==================== ====== ================ ================ =============

The port registers (972 clock pins at the first and last registers of
every port) then lie within 0.130 ns of their mean, against 3.11 ns in the
previous tree's report with ``lite_clk`` counted in. The stage inserted 82
delay buffers, and hold repair after it inserted 2,639 hold buffers
against 2,752 in top-cts-6: the hold repair is set by the 5% derates on
about 3 ns of clock path below the common trunk, not by skew.

2.2 On the global route
-----------------------

On the global route's parasitics (top-groute-24) the groups spread from
4.26 to 4.53 ns, and the port registers lie within 0.236 ns of their mean
of 4.497 ns. Trimming the groups a second time there, to the latest group
again, moved every group 0.4 ns later and widened the port-register
spread to 0.299 ns (top-groute-23), because the chains' own wires are
estimated as routed while the target group's are not yet. The edits also
left the parasitics invalid, and repair_design stopped on EST-0104 in
top-groute-19 to -23. The trim is therefore done once, after the tree.

3. Slew and capacitance
=======================

The 125 slew and 67 capacitance misses of top-signoff-2 had three causes.

* The flow repaired to Liberty's limits at placement and global route,
  and routed wires and antenna diodes then added load. Repair now keeps a
  20% margin on slew and capacitance at placement and global route.
* The worst, 2.06 ns at ``u_bank[4]`` ``A_ADDR[1]`` against 0.595 ns,
  came from an address select that the placer left far from its turned
  macro. The 96 address selects and enables of the turned macros are now
  fixed beside their pins like the read registers (specification, section
  8.3).
* Scan enable is held at 0 by the functional constraints, which hides its
  buffer tree from repair_design after placement. The antenna diodes that
  the global route added on it gave 5.18 ns at ``fanout15034/A``
  (top-groute-24).

A repair_design with scan enable freed was tried in the ECO stage on the
layout of top-route-1 (top-eco-7): it inserted 187 buffers in 240 nets, the
rerouted nets then had 34 antenna violations, and the detailed route after
their diodes stopped on congested guides (DRT-0352), as in top-eco-4. The
ECO stage therefore repairs timing only. The fix that remains is in the
global-route stage, which was not run again in this pass: repair_design
with scan enable freed, and once more after the antenna diodes, before the
detailed route.

At top-groute-24, after its repair, six slew misses were left: the scan
enable tree (four pins, up to 5.18 ns), its port buffer (4.07 ns), and one
SRAM data pin at 0.63 ns against 0.60 ns.

4. Route and ECO
================

The global route of top-cts-11 (top-groute-24) has no overflow before or
after its repair, and its repair ended at -0.02 ns of setup and -0.09 ns
of hold (one distributor path, RSZ-0064). The detailed route (top-route-2,
8 threads) went from 57,227 violations in its first pass to 0, then 148
antenna violations took one round of diodes and a second route, to 0 again.

The ECO stage (top-eco-8, 8 threads) then ran to its end with two repair
rounds, each on its own extraction in a separate session, as given in the
following table.

======== ================ ================ ================ ===============
Round    Setup (ns)       Hold (ns)        Shift hold (ns)  Changed
======== ================ ================ ================ ===============
routed   -0.108 (3)       -0.149 (45)      -0.119           --
1        -0.029 (1)       -0.018 (1)       -0.018           89 new, 4 resized
2        -0.021 (1)       -0.018 (1)       -0.018           2 new
======== ================ ================ ================ ===============

Every detailed route of the stage ended with 0 violations. 22 slew and 5
capacitance misses were left (section 3). With the slow and fast corners
loaded together and the nominal extraction, the final stage reads -0.02 ns
of setup and -0.15 ns of hold, so the hold figure depends on the reading;
the sign-off run below, one corner at a time, decides.

After the route, on the final extraction at the slow corner, the groups
lie between 4.26 and 4.88 ns and the port registers within 0.466 ns of
their mean of 4.727 ns (final report of the clock groups).

5. Sign-off run top-signoff-3
=============================

The full sign-off run of this layout (commit 50ec45a, both modes, 8 cores)
ends as follows.

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   FAIL  clocks       port_skew/func/slow: 0.50057 ns (at most 0.5), u_streamer/fifo_data[334] at 4.922, mean 4.422
   OPEN  slack        setup/func/slow: -0.66865 ns, 83 of 16695 endpoints; hold/func/slow: -0.1771 ns, 37 endpoints
   OPEN  electrical   slew/func/slow: 47 pins over, worst fanout15034/A 4.117 ns
   FAIL  rtl          registers: 871 of 7384 registers' next states differ from the RTL
   SIGNOFF FAIL sterna_vsr (not signed off): 26 passed; failed: rtl, clocks; open: slack, electrical, record

The classes of sections 1 (die edge and keep-outs) are closed: routing,
LVS and DRC pass. The figures before and after are given in the following
table.

======================== ========================== ==========================
Figure                   top-signoff-2              top-signoff-3
======================== ========================== ==========================
DRC                      5 rules fail               clean
LVS, routing             VSS short with two pins    clean
Setup, slow              -0.640 ns (111)            -0.669 ns (83)
Hold, fast               -0.0015 ns (1)             passes (slow: -0.177, 37)
Port-register spread     1.47 ns                    0.50057 ns
Clock slew, typical      227 ps                     82.9 ps
Slew and capacitance     125 and 67 pins            47 and 34 pins
IR drop                  0.104%                     0.118%
Power                    228.4 mW                   228.9 mW
======================== ========================== ==========================

Not closed, each with its row in the pending list: the ECO stage reads
timing with both corners loaded and the nominal extraction, where sign-off
reads one corner at a time, so its repair stopped at -0.021 ns of setup
while sign-off reads -0.669 ns; the scan enable tree's slew (section 3);
the east strip's port registers 0.5 ns after the mean once routed; and the
rtl comparison, whose failure appeared with this layout and whose cause
was not found. Idle power was not run on this layout.

Flat timing of this layout from both levels' sign-off netlists and
extraction (flat-sta-4, ``make flat-sta FLAT_FROM=signoff THREADS=4``)
ends FLAT-STA FAIL with the same worst paths as the top's own run: func
slow setup -0.669 ns on 77 endpoints, hold -0.177 ns on 37 at the slow
corner in both modes, and the fast corner passing (hold +0.032 ns). The
paths between the top and the lanes pass in both modes and corners.
