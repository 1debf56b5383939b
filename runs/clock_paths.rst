..
   ===========================================================================
   clock_paths.rst : clock paths round the macros at the top
   ===========================================================================

==================================================
Run record: clock paths round the macros
==================================================

Release 1.5 leaves clock network pins of the top over the SDCs' clock
slew limit of 0.15 ns. The sign-off command's electrical check names them
per mode and corner, ``sterna_vsr:electrical:slew/MODE/CORNER``, where
MODE is ``func`` or ``shift`` and CORNER one of ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``. On release 1.5 the project's
clock slew check read 7 pins over at the slow corner, 4 at typical and 1
at fast, worst 0.644 ns at ``clock_repeater_eco1_1_clknet_2_1_0_clk_0/A``
(clock-slew-5). This record gives the cause, the change of commit
2a5aaec and the runs that judged it. Each run named here has a row in the
run table (record: Sterna-VSR runs).

1. Cause
========

The machine was new, so the session first built both levels from
synthesis with the scripts of commit 139b259 (``make final-top
THREADS=8``; stages top-place-32, top-cts-40 and top-groute-43). The
top's clock pins were read stage by stage with the clock nets' driver and
load positions and the length of their global-route guides.

The tree builder places the ungated trunk's branch points by geometry.
Two buffers of the `clk` trunk stood in the west arm's channels, one above
the other with two SRAMs between them (``clkbuf_2_1_0_clk`` at (602,
1111) um and ``clkbuf_2_1_1_clk`` at (603, 1554) um, after legalization).
Over the west and east SRAMs only Metal5 is free, which runs across them,
so the wire between the two buffers went round the arm through the centre
square. The trims and repeaters below the trunk were placed on the
straight lines from their drivers to their loads, across the SRAMs, and
landed in the channels beside them, so that lane 2's trim chain crossed
the arm too. On top-groute-43 (global route, slow corner)::

   0.468 ns  clkbuf_2_1_1_clk/A          guide 1,620 um, driver to load 449 um
   0.283 ns  trim_cts1_u_lane2_1/A       guide   785 um, driver to load 210 um
   0.219 ns  trim_cts1_lane_root_2_3/A   guide   605 um, driver to load 224 um

The placement estimates that sized the repeaters, the clock buffers and
the latency trim measured the straight lines, so none of the stages saw
the detours. The ECO stage's repeater on ``clknet_2_1_0_clk`` was again
placed on the straight line, and its routed input wire gave release 1.5's
worst pin.

2. Change
=========

Commit 2a5aaec changes two scripts of the clock tree stage:

* cts.tcl moves every buffer of the `clk` trunk that stands inside an
  arm's outline to the nearest point of the centre square, 10 um inside
  its edge. On the present placement that moves four buffers
  (``clkbuf_1_0_1_clk``, ``clkbuf_2_0_0_clk``, ``clkbuf_2_1_0_clk`` and
  ``clkbuf_2_1_1_clk``).
* clock_groups.tcl places each trim stage and clock repeater along a path
  that crosses no macro and no gap under 30 um between two macros: the
  straight line where it is clear, else an L whose two legs are clear,
  else the shortest way on a 10 um grid round the macros. The ECO stage
  places its repeaters by the same procedure.

A first version (top-cts-41, top-groute-44) sent every blocked path
through the centre square. It put three repeaters on the clock port's
line in a zigzag and raised the trim target from 3.116 to 3.297 ns; the
version of commit 2a5aaec does not.

3. Global route
===============

The following table gives the three runs on the placement of the first
build (top-place-32). Slacks are after the stage's repair, at the slow
corner for setup and at the fast corner for hold.

================ ============ ============ ======== ======== ===============================================
Run              Clock tree   Trim target  Setup    Hold     Clock pins over 0.15 ns (slow), worst
================ ============ ============ ======== ======== ===============================================
top-groute-43    139b259      3.116 ns     +0.00    +0.03    10, 0.468 ns at ``clkbuf_2_1_1_clk/A``
top-groute-44    first try    3.297 ns     +0.02    +0.03    3, 0.229 ns at ``clkbuf_leaf_32_clk_root_west_clk/A``
top-groute-45    2a5aaec      3.095 ns     +0.02    +0.03    4, 0.157 ns at ``gate_buf_g_arm_gate_2__u_gate_u_gate/A``
================ ============ ============ ======== ======== ===============================================

The four pins left on top-groute-45 are the outputs of the west and east
arms' clock gates (``sg13g2_slgcp_1``, the kit's only scan clock gate) and
the inputs of the buffers beside them, at 0.155 and 0.157 ns. The global
route's guides for these nets run 43 to 72 um against 13 to 20 um between
the pins. The routed and extracted figures of releases 1.1 and 1.2 at such
gate outputs were 0.127 to 0.131 ns (records "Release 1.1: worst paths of
the top's sign-off run" and "Release 1.2: worst paths of the top's
sign-off run", top-signoff-14 and top-signoff-15), so no change was made
for them. Two probes outside the flow looked at these pins. Gate buffers
of ``sg13g2_buf_8`` in place of ``sg13g2_buf_16`` brought the gate outputs
to 0.086 to 0.109 ns on top-groute-45's route, but the buffers' loads to
0.143 to 0.169 ns. A ``sg13g2_buf_8`` ahead of each arm gate's buffer put
0.052 to 0.061 ns on the arm groups' clock arrival on placement parasitics
(top-cts-42), which the trim would have added to every group. Neither was
taken.

No global route overflowed.

4. Build of commit 2a5aaec
==========================

release-make-20 is ``make signoff SIGNOFF_RECORD=1 THREADS=8`` in the
working checkout of commit 2a5aaec, from 00:42 UTC on 2026-12-29, on the
build folder of the first build. The lane's final stage and views were
built, which changed the lane's timing view and so the top's placement
(top-place-33); every stage of the top from placement on was built again.
Its clock tree and global route stages (top-cts-43, top-groute-46) gave
the figures of top-cts-42 and top-groute-45: trim target 3.095 ns, 0
pins over at the clock tree stage on placement parasitics, 4 over at the
global route (worst 0.157 ns), setup +0.03 ns and hold +0.03 ns after
repair, no overflow.

The detailed route stage (top-route-17) ran from 01:18 to 04:11 UTC. Its
first route took until about 03:05 (56,782 violations after the first
pass), and its three antenna rounds (142, 21 and 3 nets) each routed
again to 0 violations, with no antenna violation left.

The ECO stage (top-eco-31) extracts the routed database and reads every
clock network pin before its first repair, at the slow and fast corners
in functional mode (reports/5_eco_clock_slew_1.rpt)::

   Scene slow   clock buffer   3206 pins   1 over   0.1507 ns  sram_root_3_0/A
                clock gate       14 pins   0 over   0.1340 ns  g_arm_gate[0].u_gate/u_gate/GCLK
                trim stage      218 pins   0 over   0.1489 ns  trim_cts1_sram_root_3_0_0/X
                register clock 7649 pins   0 over   0.1259 ns
   Scene fast   all           11109 pins   0 over   0.0622 ns  clock_repeater_1_clk_pin_1/A

The one pin over is the input of an SRAM clock root, driven by the last
stage of its trim chain (``sg13g2_buf_4``), which the ECO stage's sizing
of clock buffers whose loads read over 0.13 ns takes up. The arm gates'
outputs read 0.134 ns routed, against 0.155 ns on the global route. The
ECO stage's first round read setup -0.134 ns and hold -0.020 ns before
its repair (release-make-19's first round: +0.098 and +0.007 ns).

After its first round (184 nets rerouted, 22 new and 39 resized cells),
the ECO stage's second reading of the extracted route
(reports/5_eco_clock_slew_2.rpt) has no clock network pin over 0.15 ns at
either corner::

   [INFO FLW-0091] round 2: setup 0.070 ns, hold 0.051 ns, shift hold 0.051 ns, lite_clk lag 0.050 ns
   [INFO FLW-0159] 0 clock network pins over 0.15 ns of slew, 0 clock buffers to size up
   Scene slow   all   11113 pins   0 over   0.1340 ns  gate_buf_g_arm_gate_0__u_gate_u_gate/A
   Scene fast   all   11113 pins   0 over   0.0622 ns  clock_repeater_1_clk_pin_1/A

The second round then repaired setup toward its 0.10 ns margin with 4
nets rerouted. The ECO stage reads the functional mode at the slow and
fast corners only.

The ECO stage ended at its third reading with setup +0.110 ns and hold
+0.051 ns and no repair needed, and the antenna stage added no diode. The
clock-slew step of release-make-20 (clock-slew-6, 05:05 to 05:09 UTC)
read the hand-off views of both levels in both modes at all three corners
and passed in all 12 sessions (build/clock_slew/summary.txt)::

   sterna_vsr func  slow  0.1500 ... 28485  0 PASS  gate_buf_g_arm_gate_0__u_gate_u_gate/A (buffer) 0.1340 ns
   sterna_vsr func  typ   0.1500 ... 28485  0 PASS  gate_buf_g_arm_gate_0__u_gate_u_gate/A (buffer) 0.0895 ns
   sterna_vsr func  fast  0.1500 ... 28485  0 PASS  clock_repeater_1_clk_pin_1/A (buffer) 0.0622 ns
   sterna_vsr shift slow/typ/fast: the same figures as func
   vsr_lane   func and shift: 0 over, worst 0.1285, 0.0866 and 0.0593 ns

The sign-off runs of release-make-20 were running when this was written.
