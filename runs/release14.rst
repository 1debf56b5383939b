..
   ===========================================================================
   release14.rst : release 1.4, window time, FILTER edge, lane split
   ===========================================================================

==========================
Run record: release 1.4
==========================

This record follows the work from release 1.3 (commit 1df249c) to release
1.4. Two faults of the design were worked on: the window time when the
four lanes walk one order of banks, and the edge at which FILTER is taken.
The FILTER mend is in release 1.4 (commit 4eee950); the window time is
not mended, since no merge store that met it fitted the outlines (section
1). The lane's constraints now hold one split of the cycle at every lane
port, which a new check holds at the top, and the lane's supply grid has
Metal5 straps. Both levels were laid out again from synthesis, and an
antenna stage now follows the top's ECO stage (section 5). No ECO script or metal patch was made on
release 1.3's databases. Each run named here has a row in the run table
(record: Sterna-VSR runs).

1. Window time with the lanes in step
=====================================

The new bench run ``lockstep`` renders two windows at the supported load.
The first deals one triangle of 55 pixel steps 4,096 times, so that the
four lanes walk the same words. The second deals four copies of it 16 rows
apart in turn, so that each lane walks its own words in the same order of
banks. On release 1.3's RTL both windows took 81,986 cycles against the
limit of 60,000 (bench-lockstep-1).

The cause is the banks' capacity, not the arbitration. The six planes cut
the triangle along nearly the same line, so a lane updates each word once
a plane. Rows 53 (column 27) and 57 (column 26) share bank 5, which takes
10 of the triangle's 55 updates. Four lanes then ask that bank for 0.73
updates a cycle, while a read-modify-write bank sustains 0.5. The crossbar
ran at 2.75 grants a cycle, exactly 0.5 / (10 / 55), and so did a cycle
model of the crossbar written for this work (not committed), which gave
81,920 cycles. A trial with fixed priority instead of round robin gave
82,075 cycles (bench-prio-1).

Only fewer accesses can help, so updates of one lane to one word are now
merged before they reach the bank. Three places for the merge store were
tried, in that order:

* Each lane's skid 12 entries deep, any of them grantable, a new update
  merging into a waiting one. It met the limit (58,345 and 58,240 cycles,
  bench-merge-1), but the crossbar came to 636,296 um2 after synthesis
  and the top's centre fence to 90.5% at placement, so release-make-12
  was stopped there.
* The four-entry skid with an in-order queue of 10 behind it, at the top
  (57,022 and 57,031 cycles, bench-queue-1). The crossbar came to 521,746
  um2, the centre fence to 77.4%, and placement repair left setup at
  -1.558 ns, worst into a skid entry's merged increments
  (release-make-13, stopped in placement).
* A queue of 16 in front of each lane's port register, with release 1.3's
  crossbar (specification, section 5.3). The top's centre keeps its area,
  and the lane takes the queue. Its first layout missed the lane's
  sign-off setup by 0.252 ns on 191 endpoints, through the select of the
  queued update's key (release-make-15, lane-signoff-22, stopped then).
  With a copy of the queued update the lane routed clean and missed by
  0.176 ns on one endpoint, the merge into the port register
  (lane-layout-16). Both layouts were drawn in an outline that the lane
  floorplan sized from the lane's cells (444,109 um2): a die of 940.32 x
  846.72 um against the locked 869.76 x 782.46 um. In the locked core the
  placed lane would be at about 71% (472,374 um2 of 666,538 um2) against
  the band of 58% +/- 2. CI on that commit built the top on the larger
  lane, 2,961.0 x 2,773.8 um, and stopped in its power grid on PDN-0179
  (ci-67fa9f2).

The cycle model showed that the merge needs a store that covers a plane's
segment (up to 14 updates of the lane), since a word's next update comes
one segment later, and that an in-order store suffices when it is that
long. The depths tried on the bench are given in the following table
(window cycles; a run stops at its first miss).

==================== ============== =================== ============ ================
Merge store          ``lockstep``   ``lockstep_rows``   ``random55`` Run
==================== ============== =================== ============ ================
none (release 1.3)   81,986         81,986              57,041       bench-base-2
skid of 12           58,345         58,240                           bench-merge-1
top queue of 8       60,735                                          bench-queue-8
top queue of 10      57,022         57,031              56,402       bench-queue-1
top queue of 12      56,501         56,487              56,397       bench-queue-12
top queue of 16      56,401         56,401              56,395       bench-queue-16
lane queue of 16     56,713         56,698              56,395       bench-lmerge-1, -2
==================== ============== =================== ============ ================

Generic synthesis with the typical Liberty gave 148,038 um2 for release
1.3's crossbar, 464,935 um2 with 12-entry skids and 355,506 um2 with top
queues of 10, and 7,949 um2 for release 1.3's lane port against 64,821
um2 with the queue of 16. ``random55`` is a window of 4,096 different
triangles of exactly 55 steps, a run of ``make bench``. Its cycles show
that the queue costs nothing without contention, and ``make latency``
still finds every update written exactly 7 cycles after its port register
(64 of 64 on commit 3aa78a0).

Release 1.4 is therefore laid out without the merge (commit 6627f8b, the
crossbar and lane port of release 1.3), and the lane's queue was reverted
(commit 717729a). The ``lockstep`` windows take 81,986 cycles each, and
``make bench`` lists the run as a miss. The window time at that load
stays open until the outlines or the lane's utilization band leave room
for a merge store of about 16 updates a lane.

2. FILTER taken at the handshake
================================

The distributor loaded its weight at ``win_start``, two ``clk`` edges
after the window-start handshake, so a FILTER write accepted at the
``lite_clk`` edge after the handshake changed the window. FILTER is now
registered beside the window's slice at the handshake edge. The bench run
``axil`` ends with that write on a scene of 24 one-pixel triangles across
all six planes. On release 1.3's RTL 24 words read 15 instead of 8 in
every slice (bench-old13-1); on this RTL the run passes.

3. Lane port split
==================

Release 1.3 constrained the lane to 3.0 ns of every cycle for the top,
while the top, timed against the lane's Liberty view, used about 7.06 ns of
an update output and 3.65 to 3.9 ns ahead of a lane input. The lane is now
constrained to the split that the top leaves: 4.2 ns of an input and 7.083
ns of an output are the top's (6.583 ns of ``scan_out``). ``make
lane-budgets`` holds the top to its share on the two sign-off runs, by the
top's setup slack at every lane pin less the lane's own slack at that port.
Its demonstration gives the top 1.0 ns of every port and must fail.

4. Metal5 straps in the lane
============================

pdngen's PDN-0179 came from a Metal5 strap laid over a Metal1 rail, which
it counts as an obstruction to the rail's via stack even on the same net.
The straps, 2.2 um at a pitch of 37.8 um, now lie mid-row and are joined to
the TopMetal1 straps. Metal1 and Metal5 run in one direction, so the rails
reach them through TopMetal1. A floorplan trial had 20 VDD and 21 VSS
straps, 472 TopVia1 arrays and a clean ``check_power_grid`` on both nets,
and placement was unchanged (59.7%).

5. Release run
==============

Release 1.4 was built in one clean clone with the lock beside it, at 8
threads, by three runs of ``make signoff SIGNOFF_RECORD=1`` in the same
build folder. Each stage follows content stamps of its inputs, so a run
repeats only the stages whose inputs changed.

release-make-14 ran on commit 6627f8b. The lane's build of lane-layout-12
was copied in; its stamps were current, so only the lane's views were
written again. The lane's sign-off step passed (lane-signoff-23), and so
did its release run (lane-release-10). The top's stages read as follows
(lines from the run's log)::

   RSZ repair_timing after placement: WNS -2.703 ns, 639 endpoints, final +0.054 ns
   [INFO FLW-0154] clock slew over 0.150 ns: slow 0 over, worst 0.141 ns (clock tree stage)
   [INFO FLW-0082] global route overflow: 0 edges, allowed 0
   [INFO FLW-0154] clock slew over 0.150 ns: slow 9 over, worst 0.369 ns at clkbuf_2_1_1_clk/A (global route)
   [INFO DRT-0199]   Number of violations = 0.   (route, after two antenna rounds)

The session ended while the ECO stage was in its third round.
release-make-16 ran the whole ECO stage again on that routed database
(top-eco-28). Its first three rounds repeated release-make-14's figures,
and the fourth found nothing to repair::

   [INFO FLW-0091] round 1: setup 0.102 ns, hold 0.021 ns, shift hold 0.021 ns, lite_clk lag -0.176 ns
   [INFO FLW-0091] round 2: setup -0.034 ns, hold -0.204 ns, shift hold -0.204 ns, lite_clk lag 0.066 ns
   [INFO FLW-0091] round 3: setup 0.141 ns, hold 0.026 ns, shift hold 0.026 ns, lite_clk lag 0.065 ns
   [INFO FLW-0091] round 4: setup 0.141 ns, hold 0.051 ns, shift hold 0.051 ns, lite_clk lag 0.064 ns
   [INFO FLW-0092] round 4: setup 0.141 ns at its margin, no repair needed

The top's sign-off run (top-signoff-17) then failed its antenna check on
one net::

   FAIL  antenna      0 of 1 items passed, 166 s
           fail nets: 1 nets break an antenna rule: u_bank[2].bank/net15944 on Metal3 at
           u_bank[2].bank/request_inc[2]$_DFF_P_/D (ratio 305.85, at most 200.00)

Round 3's hold repair had put a delay cell in front of that D pin, 586 um
from it, so the long wire moved onto a new net. The diode that an earlier
round had put beside the pin stayed on the old net, and the ECO stage
gives each pin one diode only: its antenna rounds ended with "0 diodes on
1 nets" twice and left the violation. The run was stopped. Commit 4eee950
adds an antenna stage after the ECO stage (``5_antenna.odb``), which puts
a diode beside each gate input of a reported net unless that net already
has one from the stage beside the pin, routes, and fails on any antenna or
routing violation left. The ECO stage and its stamp are unchanged.

release-make-17 ran on commit 4eee950 from 20:39 UTC. Only the new stage
and the stages after it ran again::

   [INFO FLW-0209] 1 diodes on 1 nets with antenna violations
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0214] 1 diodes in 1 rounds, no antenna violation left

The lane's sign-off step passed again (lane-signoff-25), with the figures
of lane-signoff-23. The top's sign-off run passed (top-signoff-18)::

   SIGNOFF PASS sterna_vsr: 30 passed; not applicable: frozen, rebuilt, faults, record

The steps of the run ended as follows (build/make_signoff.txt)::

   pass   signoff run signoff/vsr_lane.toml -j 8 --record     SIGNOFF PASS vsr_lane: 28 passed
   pass   latency, xcheck, scan-flush
   pass   signoff run signoff/sterna_vsr.toml -j 8 --record   SIGNOFF PASS sterna_vsr: 30 passed
   pass   check-top-rtl-synth, scan-flush-top, check-top-floorplan, power, antenna-strict
   FAIL   clock-slew clock-slew-demo
   pass   view-arcs, flat-sta
   FAIL   lane-budgets lane-budgets-demo

The top's figures against release 1.3's are given in the following table,
from the sign-off runs at the slow corner unless another corner is named.

============================== ======================= =======================
Figure                         Release 1.3             Release 1.4
                               (top-signoff-16)        (top-signoff-18)
============================== ======================= =======================
Setup, worst                   +0.020 ns               +0.150 ns
Hold, worst (fast)             +0.051 ns               +0.051 ns
Flat timing, setup / hold      +0.020 / +0.032 ns      +0.095 / +0.041 ns
Mean clk arrival               3.257 ns                3.221 ns
Clock pins over 0.15 ns        10 / 3 / 1              9 / 7 / 4
(slow / typical / fast)
Static IR drop                 0.073%                  0.105%
Idle / full-load power         5.66 / 174.63 mW        5.20 / 173.96 mW
Delay cells, final netlist     291                     282
Cells placed                   67,877                  66,619
============================== ======================= =======================

The clock slew check failed as in release 1.3, on buffer inputs only, the
worst the ECO stage's repeater on an H-tree branch (0.523 ns). It stays
in the pending list.

The release runs of both levels ran on the same build. lane-release-11,
started after the lane's sign-off run had recorded its figures, passed
with 29 checks, the record check among them. top-release-8 started at
22:11 UTC, while the top's sign-off run was in its DRC check, eight
minutes before that run recorded its figures, and ended at 22:50 UTC with
SIGNOFF PASS, 31 checks passing, its record check among them (20 of 20
figures equal to those recorded)::

   SIGNOFF PASS sterna_vsr: 31 passed; not applicable: frozen, rebuilt, faults

Both levels of release 1.4 are therefore signed off with their release
runs, and release 1.4 is marked on commit 4eee950.

The top side of ``make lane-budgets`` ran for the first time in
lane-budgets-1, on the routed top before its ECO stage, and found the
scan inputs over their share::

   func, slow: setup slack of the top's side with each lane port at its budget (ns)
   Group               Top slack Lane slack Top at budget Pin
   Scan in             2.278     3.202      -0.924        u_lane3/scan_in[0]

On the sign-off runs of release-make-17 the same group failed by more,
and every other group kept its split at both corners, the update outputs
with the least margin (lane-budgets-2)::

   Scan in             1.925     3.202      -1.277        u_lane3/scan_in[0]
   Update port out     0.924     0.435      0.489         u_lane2/upd_data[3]

Each chain enters its lane from one of the top's scan inputs, whose 3.0 ns
of external delay the top's side carries, and the wire to lane 3 crosses
the die. The lane's side is only the wire to the chain's first flip-flop.
The split of ``scan_in`` is therefore moved to that of ``scan_out``, 6.583
ns at the top and 1.5 ns in the lane (commit 2d5b666). The lane of release
1.4 meets it as laid out: the sign-off command's timing group passes with
the new constraints, with ``scan_in[1]`` at +0.239 ns of setup at the slow
corner (lane-split-1). The lane's SDC is an input of its synthesis stamp,
so the new split is laid out with the next layout, not in release 1.4.
With the new lane constraints the check passes on release-make-17's
sign-off runs, the scan inputs by 1.106 ns (lane-budgets-3), and its
demonstration still fails.

6. Lane before and after
========================

The lane of release 1.3 and that of release 1.4 are compared in the
following table, from their sign-off runs at the slow corner unless
another corner is named.

============================== ======================= =======================
Figure                         Release 1.3             Release 1.4
                               (lane-signoff-19)       (lane-signoff-25)
============================== ======================= =======================
Top's share of an input        3.0 ns                  4.2 ns
Top's share of an output       3.0 ns                  7.083 ns (scan 6.583)
Setup, worst                   +0.973 ns               +0.092 ns (upd_data)
Hold, worst (fast)             +0.047 ns               +0.044 ns
Metal5 straps                  none                    41, 2.2 um at 37.8 um
Static IR drop                 0.066%                  0.065%
Power, full load               21.7 mW                 21.72 mW
Cells placed                   26,595                  26,629
============================== ======================= =======================

7. Not met and not checked
==========================

* The window time with the four lanes in step: the ``lockstep`` windows
  take 81,986 cycles against 60,000 (section 1). The run is a listed miss
  of ``make bench`` and not in the sign-off bench list.
* The lane port split of this layout is not kept at the scan inputs
  (section 5); the corrected split is not laid out.
* ``make signoff`` exited 1 on the clock slew and lane port split checks.
* The clock network's power by part and the group means of the clock
  trees were not read on release 1.4.
* The antenna stage has run on one database only, where it repaired its
  one violation. Its stops on a violation or a routing violation left have
  not been seen to fire.
* The merge designs were judged on the bench and at placement or the
  lane's layout only; none was signed off.
* The probe simulation of the interface figures did not assert a reset
  during a transfer between the clocks.
* Mutant 25 of the sign-off draw on the lane-port merge
  (``fresh_slot != head`` stuck at 1) survived because the condition is
  implied by the others; that code is reverted with the queue.
