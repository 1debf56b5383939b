..
   ==========================================================================
   design_review.rst  Review findings and the runs that cover them
   ==========================================================================

==========================
Sterna-VSR design review
==========================

1. Plan review
==============

The architecture plan was checked against the requirements by working
concrete cases through it. Every finding below was fixed in the plan before
design work started, and the last column names the bench run, flow run or
check that covers it. Severity is serious when the block would fail a
requirement, and minor when it would lose a rate or a count in some cases.

The findings on the plan are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lanes fall idle behind a run of culled beats while the ``tlast``
       triangle is still in the distributor, so the window is declared done
       and that triangle's updates reach the wrong half.
     - serious
     - ``tlast`` sends an end-of-window marker through the distributor, every
       lane and the crossbar. The window completes when all four markers have
       left the bank pipelines, and no update passes a marker.
     - culled_tail, make model
   * - R2
     - A cylinder wall at radius 100 px keeps four lanes on four banks, and
       two lanes walking one column two rows apart are refused every third
       cycle, which stalls a lane behind a one-entry skid.
     - serious
     - The bank hash mixes row bits into the column bits (revised again in
       S1), and each lane's skid has four entries of which any can be
       granted.
     - spread (windows 0 and 1, update rate per lane printed)
   * - R3
     - With the centre as wide as an arm, a lane corner touches the centre
       at one point, so its wires would cross a macro on Metal5.
     - serious
     - The centre is 50 um wider than an arm on each side, lane channels run
       straight into it and hold the skids and repeaters, and coefficients
       arrive over a narrow bus so a lane has about 200 pins.
     - top placement (top-place-15) and global route (top-groute-17, no
       overflow in the lane channels)
   * - R4
     - ``rst_n`` falls while a lane is walking, its enable register resets
       to 0 and the lane never sees the reset, so it resumes a stale update
       in the next window.
     - serious
     - Every lane and bank-group clock enable is forced on while its reset
       is asserted, and the minimum reset length includes that path.
     - reset_core
   * - R5
     - In shift mode a 0 passing through the reset synchronizer clears the
       whole clock domain, so a flush pattern reads back as zeros.
     - serious
     - The synchronized resets are held inactive while ``scan_en`` is 1.
     - chain flush of the placed top with its lanes (make scan-flush-top,
       all 12 chains and both stages of each synchronizer)
   * - R6
     - A window with no triangles has no beat to carry ``tlast``, so it
       never completes and ``win_ready`` stays low.
     - serious
     - A beat with ``tdata[127]`` set carries no triangle and is dropped
       once its ``tlast`` has been taken.
     - windows, make model
   * - R7
     - A 128-entry quarter-wave table has no sin 90 degrees, so 24 of the
       512 window positions render the slices at 0, 128, 256 and 384 wrongly.
     - serious
     - The table holds 129 entries, from 0 to 90 degrees inclusive.
     - sweep, and a model test over all 512 plane angles
   * - R8
     - A six-plane triangle needs 12 reciprocals, so one reciprocal halves
       the rate at ``TEST_INTERVAL`` 1.
     - minor
     - The reciprocal and crossing datapaths scale with ``TEST_INTERVAL``.
     - workload (cycle count against the reference model)
   * - R9
     - A one-cycle core event between two ``lite_clk`` edges is never
       sampled, so counts and sticky flags miss it.
     - minor
     - Events cross as levels (refined in S5).
     - axil
   * - R10
     - About 250 west-edge pins and their first registers need 143% of the
       area near two 60 um channel mouths.
     - serious
     - The west and east arms stand back 80 um from the die edge to leave
       I/O strips, and the west pins spread along the whole arm.
     - top placement (top-place-15, west-strip fence), port budget items of
       the sign-off run (top-signoff-1)
   * - R11
     - Two bank controllers of about 220 flip-flops each fill 64% of a
       60 um channel before the merge logic, hold buffers and pin escapes.
     - serious
     - The channel width follows the bank controller's synthesized area at
       about 60% density, planned at 100 um, and the die grows to about
       2,810 by 2,650 um.
     - top placement (top-place-15) and global route (top-groute-17, no
       overflow in the bank channels), routed layout picture (top-route-1)
   * - R12
     - Metal5 supply stripes over the west and east arms take the only
       signal layer over the macros.
     - serious
     - TopMetal2 stripes cross the pins of the west and east arms and
       TopMetal1 stripes those of the rotated arms, through stacked vias with
       Metal5 pads only.
     - Metal5 supply check (shown failing once on a stripe), grid and
       routing items of the top sign-off run
   * - R13
     - The stream read return runs about 1,520 um to the gather with no
       register, against a rule of one stage every 900 um.
     - minor
     - A return register at each channel mouth, counted in the streamer's
       fixed latency.
     - top placement (top-place-10, no failing endpoint at the slow corner)
   * - R14
     - At one pixel a cycle a lane closes a 1,024-triangle window in 60,000
       cycles only below about 58 pixels a triangle, which a legal scene
       exceeds.
     - serious
     - The throughput budget counts the walk, the specification states the
       supported load (about 55 pixel steps a triangle, 225,000 a window)
       and the workload window is built at that load.
     - workload (``window_cycles`` against 60,000, pixel steps printed)
   * - R15
     - The crossbar grant registers, the distributor's dealing stages and
       the streamer's gather and FIFO also toggle at idle, more than
       doubling the ungated load counted.
     - minor
     - Those registers get clock gates of their own, and the idle estimate
       lists every ungated register.
     - make power (idle 1.1% of full load on the placed top with the routed
       lanes, the top's clock tree left out)

2. Interface review
===================

The fixed interfaces were checked in the same way after the plan review.
Their findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the hash ``{z[1:0], c[1:0] ^ z[3:2]}`` a 45-degree line
       (r = z) uses only 4 of the 16 banks.
     - serious
     - The bank is ``{z[1:0], c[1:0] ^ {z[3] ^ z[2], z[3]}}``.
     - spread (window 2), and a model test
   * - S2
     - An asynchronous reset assertion in one domain reaches running
       registers of the other domain through the unsynchronized crossings.
     - serious
     - Every reset is synchronous in assertion and release, through a
       two-flop synchronizer without asynchronous clear.
     - reset_core, reset_lite, crossings check of the sign-off run
   * - S3
     - No budget is given for the ports between a lane and the top, so
       the two levels can be closed against different assumptions.
     - serious
     - The specification holds a lane port budget table, and the
       constraints of both levels use it.
     - lane sign-off (lane-signoff-3); top sign-off and flat timing of the
       routed top not run yet
   * - S4
     - The coordinate scale and the word order of the pixel stream are not
       defined, so no image can be compared.
     - serious
     - One pixel is 16 units on both axes, the row is z/16 + 64, pixels
       out of range are dropped, and words leave with c counting fastest,
       then z.
     - every image comparison
   * - S5
     - A toggle-coded event crossing shows a false event when the core
       alone is reset after an odd number of events.
     - minor
     - An event crosses as a level held exactly two ``clk`` cycles, which
       the core reset clears without creating an event.
     - reset_core, axil

3. Model checking
=================

The bank pipeline and the window handover are checked with Murphi models
(``make model``). Their findings and the counterexamples that show why a
stated rule is needed are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The west ``win_ready`` register still shows the old value in the
       cycles after a start handshake, so a second window start is taken
       while the first window is open.
     - serious
     - The west ``win_ready`` register is cleared at the handshake and held
       low until the window controller has taken the start.
     - windows, make model
   * - M2
     - A marker that leaves the skid one edge after its lane's last grant
       and raises ``marker_done`` three edges later does so while that
       update is still in the payload register, before its write.
     - serious
     - ``marker_done`` rises four edges after the marker leaves the skid,
       which is no earlier than the last write of its lane.
     - make model
   * - M3
     - Without forwarding, two updates to one word granted on consecutive
       edges lose the first increment, because the second reads the word
       before the first write lands.
     - serious
     - None needed: the forwarding register of the plan stays.
     - hotword, make model
   * - M4
     - Without the slot rule, two requests to one bank granted two edges
       apart ask the single port to read and write in the same cycle.
     - serious
     - None needed: the slot rule of the plan stays.
     - hotword, spread, make model

4. Model runs
=============

Each model must finish within five minutes, and the bank model was cut
down until it did. The runs with rumur 2025.02.02, four verifier threads and
deadlock detection on stuck states are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 40 15 10 15

   * - Model
     - Size
     - States
     - Time
     - Result
   * - ``bank_pipeline.m``
     - 2 lanes, 2-entry skids, 1 bank, 2 render words and 1 streamed word,
       increments of 1 into pixels of 0..3
     - 669,936
     - 106 s
     - no error
   * - ``window_handover.m``
     - 4 lanes, queues of 2, scenes of up to 3 beats, 2 streamed words
     - 475,309
     - 49 s
     - no error

Both models check deadlock as a liveness property, which requires that from
every reachable state a state with all work done can still be reached. This
is the expensive part. With 4-entry skids and three updates a lane the bank
model reaches 5,020,000 states in 94 s, but its liveness proof was not
complete after 900 s, so the skid was cut to two entries, which three items
a lane still fill. Increments of 2 were left out for the same reason.

The bank model leaves out the other 15 banks and two lanes, so the skid
acts as a queue towards its one bank and out-of-order grants across banks
are not explored. It also leaves out the mask and the other pixels and
slices of a word, the post-reset clear, lane traffic after a marker, the
streamer's FIFO and aging counter (``str_urgent`` is free each cycle), and
the round-robin pointer (either lane may win a contended grant).

The handover model is untimed. Units exchange messages in any order, and
the bank pipeline of a lane is an in-order queue, which the bank model
justifies. It leaves out data values, coefficients, the filter weight,
triangles with more than one update, the ``lite_clk`` domain and the 512
clear cycles, which are one step. A core reset in mid-traffic returns every
register of the model to its start state, so it is covered by the start
state with both halves dirty. Window numbers wrap at 4.

``make model-cex`` rebuilds each model with one rule removed and passes
only when the expected property fails.

5. Release 1.1 plan review
==========================

The plan for release 1.1 (the top's re-layout: reset and enable copies,
SRAM clock arrival, hold recovery) was reviewed once, by reading, against
the budgets and at corners and mode changes. Its findings are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The clock tree stage gives ungated registers a root only in the west
       strip, the centre square and the east strip. The copies of
       ``lane_rst_n[i]`` and ``lane_en[i]`` beside each lane's pins fall
       outside those boxes, stay on the clock port's net without a trim and
       launch some tenths of a nanosecond before the lanes' registers: the
       top's side of ``rst_n`` and ``clk_en`` then starts below the lane's
       0.0 ns minimum input budget, and ``rst_n`` (0.260 ns of hold inside
       the lane at the fast corner) can miss hold, also at the scan data
       pins in shift mode. In release 1.0 the merged flip-flop's long net
       hid this.
     - serious
     - Each lane's copies get a clock root of their own (``lane_root_L``),
       trimmed like every other group to the common target; the boundary
       paths are read at the fast corner in both modes before and after.
     - flat timing of the lane boundary paths of ``rst_n`` and ``clk_en``
       in both modes at both corners: release 1.0 (flat-boundary-1, hold at
       ``rst_n`` +0.280 ns at the fast corner) and the release 1.1 work
       (flat-sta-13 in candidate-make-1, +0.444 ns) and release 1.1
       (flat-sta-14 in release-make-9: hold at ``rst_n`` +0.444 ns and at
       ``clk_en`` +0.937 ns at the fast corner, both modes)
   * - V2
     - The delay-cell target had no class sizes behind it: release 1.0's
       record tied only 16 of its 3,830 delay cells to SRAM pins, and the
       clock-tree record put the cause in the derates on unshared clock
       path, which an SRAM clock offset does not change.
     - minor
     - The delay cells are classified by launching group, capturing group
       and endpoint kind, each large class is fixed at its cause, and the
       classification states what each class reaches and why; the SRAM
       clock offset is used only if the paths into the macros form a large
       class. The classification found them 3,180 of 3,831 cells, so the
       offset is used (specification, section 9).
     - classification tables of release 1.0 (hold-classes-1, 3,831 cells)
       and of the release 1.1 work (hold-classes-2 in candidate-make-1,
       351 cells, none on the paths into the SRAMs), and of release 1.1
       (hold-classes-3 in release-make-9, 348 cells, none on the paths
       into the SRAMs)

6. Release 1.2 plan review
==========================

The plan for release 1.2 (clock-tree power and latency at both levels) was
reviewed once, by reading the requirements, the plan and the released
clock records, for what breaks between the parts when the latency and the
buffer sizes change. Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The top's worst setup path at the slow corner (``entry_valid[13]`` to
       ``lane_ready[3]``, +0.049 ns) shares its clock path down to the
       crossbar tree's third level, with 0.40 ns of reconvergence credit.
       Its slack is what the global route and ECO stages leave with their
       repair margin of 0.05 ns, so a rebuilt tree would meet or miss the
       bar by chance.
     - serious
     - The global route and ECO stages repair setup to a margin of 0.10 ns,
       and the port paths are read again if the register nearest the mean
       arrival moves.
     - slack by corner before and after: release 1.1 +0.049 ns at the slow
       corner (top-signoff-14) and release 1.2 +0.079 ns (top-signoff-15,
       worst path inside the distributor, runs/release12_paths.rst);
       ``pix_tready`` read again, +0.217 and +0.327 ns (budgets-3,
       budgets-4)
   * - W2
     - The plan sized the tree within a clock slew limit that no SDC sets.
       Only sign-off's 150 ps at register clock pins at the typical corner
       applies, and leaves of sg13g2_buf_2 would pass it while adding about
       50 ps between leaves of 40 and 60 fF, on the paths that run between
       two leaves.
     - serious
     - Every SDC sets ``set_max_transition 0.15 -clock_path`` for both
       modes. The timer stores that limit without checking it, so ``make
       clock-slew`` checks it at the register clock pins at every corner
       and reports the rest of the network. Leaves are sg13g2_buf_4.
     - worst clock-pin slew at every corner (clock-slew-1 in
       release-make-10: top 124.4, 88.8 and 69.0 ps at the register clock
       pins at slow, typical and fast, lane 87.9, 56.4 and 37.2 ps) with
       the check's failing demonstration, and hold at every corner
       (top-signoff-15: +0.051 ns at fast)
   * - W3
     - The power target had no derivation and could not be met from the
       top's tree alone, since the four lanes' trees held about 69 of the
       clock network's 121.5 mW while the lane was optional.
     - serious
     - The lane's tree is in the job, rebuilt from its clock tree stage,
       signed off again and its views renewed before the top's clock tree
       stage reads them. The target rests on the cell figures of the
       records (about 19 uW of cell power for a sg13g2_buf_16 at 120 MHz
       against 4 uW for a sg13g2_buf_4).
     - the breakdown by level and part before and after (clock-power-1 and
       clock-power-2: lane tree 19.05 to 6.99 mW, top 44.60 to 21.16 mW, all
       120.79 to 49.12 mW) and the lane's new sign-off and release runs
       (lane-signoff-18, lane-release-8)

7. Release 1.3 plan review
==========================

The plan for release 1.3 (spare cells at both levels, and a clock network
inside its own slew limit) was reviewed once, by reading the requirements,
the plan and the released records, flow scripts and views, for what
breaks between the parts when spare cells join both levels and the clock
slew is repaired at every clock pin. Its findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Idle power was 4.476 mW (top-power-14), and the bar allowed only the
       spares' leakage on top of it. A spare flip-flop on an ungated root
       costs about 4.3 uW at idle, a new leaf there about 15 uW, a
       repeater on the ungated trunk about 35 uW, and a chain of its own
       for the reset synchronizer's register about 68 uW, some 0.2 mW in
       all.
     - serious
     - Spare flip-flops join a gated group where one lies within reach, a
       lone register joins the nearest trimmed tree of its own clock, and
       the idle bar is release 1.2's 4.48 mW plus an allowance itemized
       before the work from the clock-power table, never above release
       1.0's 6.89 mW, with the ratio below 15%.
     - the allowance (run record "release 1.3", section 1) and the idle
       power of the release run (top-power-15)
   * - X2
     - The plan put repeaters after the tree builder so that it balances
       nothing against them, but the builder balances nothing since
       release 1.2, and the trim pads every group to the latest. Release
       1.2's repeater trials already ran after the builder and raised the
       trim target to 5.61 and 4.32 ns (top-cts-29, top-cts-30), and the
       trim placed every stage at the group's root, leaving the long wire
       on its first stage.
     - serious
     - Only the pins that miss get repeaters, ahead of the trim, in a
       chain along the wire, and every trim chain's stages are placed
       along the wire from their driver. A trial on the placement records
       the trim target, port-register mean and spread, group band and
       clock power, and the clock tree and ECO stages print the clock-pin
       slew.
     - the clock tree trials (top-cts-32 to top-cts-35, run record
       "release 1.3", section 3) and ``make clock-slew`` over every clock
       network pin in the release run (clock-slew-3)
   * - X3
     - A parent balances its tree against one number per clock pin, as
       this top does with the lane's views. Arcs that span every register
       would put the top's max arc at the group band, 3.49 ns at the slow
       corner, against a port-register mean of about 3.0 ns, so that the
       parent would launch about 0.46 ns late and ``pix_tready`` (+0.327
       ns) would fail in the chip.
     - serious
     - The views' clock-tree arcs span the port registers, from which the
       budgets count. The integration notes name the figure a parent
       balances against, give the whole register spread, and state that
       the top reads the lane's views by the same rule. The cause of the
       fast corner's arcs is found.
     - the views' arcs against the port registers' arrivals at each corner
       (view-arcs-1 on release 1.2, view-arcs-2 in the release run) and
       the integration notes, section 2
   * - X4
     - The placed lane is at 59.1% (lane-place-3). About 17 groups of the
       full mix add about 232 um2 each (59.7%). One tie cell per tied pin,
       as the lane's flow ties today, adds about 3,330 um2 more (60.2%),
       and one tie cell per group drives about 25 pins against the fanout
       limit of 8. Spares inserted before the outline is computed would
       grow the outline.
     - serious
     - At most 8 spare pins to a tie cell, the spares go in after the
       outline is computed, the lane's placed utilization with the spares
       stays at most 59.8%, and the lane's mix is cut before the distance
       rule is given up.
     - the floorplan step's ``lane_utilization`` and ``lane_spares``
       figures and the electrical check of both levels' sign-off runs
       (lane-signoff-19, top-signoff-16)
   * - X5
     - Release 1.2's final database has fill on every free site and its
       clock leaves full at 8 sinks. A spare flip-flop hung on a leaf
       there reads as fanout 9, an unclocked one is reported by the
       timer's setup check, and unrouted spare nets carry no parasitics,
       none of which a build with the spares placed before the tree
       would have.
     - moderate
     - The logic checks are tried on release 1.2's final netlist with the
       spares; ``constrained`` and ``electrical`` on a build from the
       placement through the clock tree, route and ECO stages.
     - spare-trial-1 and spare-trial-2 (the five logic checks at both
       levels) and the release run's sign-off (lane-signoff-19,
       top-signoff-16)

8. Faults after release 1.3
===========================

Four faults were found in release 1.3 by new bench runs and by reading its
records against the requirements. They are listed in the following table,
with the fixes of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - Four lanes that walk one order of banks, with one triangle dealt
       4,096 times or four copies 16 rows apart, close the window in
       81,986 cycles. The six planes update each word of the triangle
       once a plane, and one bank takes 10 of its 55 updates, so four
       lanes ask it for 0.73 updates a cycle against the 0.5 that a
       read-modify-write bank sustains.
     - serious
     - Open. A window takes at least twice its busiest bank's updates,
       and a shape with eight distinct words on one bank keeps 65,616
       cycles, so no merge store closes every window of the supported
       load with the present bank map, and no map does without a store
       that merges a word's updates whatever their mask. More bank
       capacity or such a store is needed, which the requirements' macros
       and the locked outlines leave no room for (run record "bank load
       with the lanes in step").
     - the bench runs ``lockstep`` and ``lockstep_shapes``, listed misses
       of ``make bench``, which print every window's cycles
       (bench-shapes-1)
   * - Y2
     - A FILTER write accepted at the ``lite_clk`` edge after the
       window-start handshake changes the window, because the distributor
       took FILTER at ``win_start``, two edges after the handshake.
     - moderate
     - FILTER is registered at the handshake edge, beside the window's
       slice.
     - the end of the bench run ``axil``, which fails on release 1.3's
       RTL (bench-old13-1)
   * - Y3
     - The lane was held to 3.0 ns of each port's cycle for the top, while
       the top used about 7.06 ns of an update output, and nothing held
       the top's side. A lane change inside its constraints could fail
       flat timing by up to 3.5 ns.
     - serious
     - One split at every port: the lane is constrained to the top's
       share (specification, section 7.1), and ``make lane-budgets``
       holds the top to it on both sign-off runs, with a demonstration
       that must fail.
     - ``make lane-budgets`` and ``make lane-budgets-demo``, steps of
       ``make signoff``
   * - Y4
     - The lane had no Metal5 supply straps, although the requirements
       power it from Metal5 and TopMetal1.
     - moderate
     - Metal5 straps mid-row, joined to the TopMetal1 straps; pdngen's
       PDN-0179 came from a strap over a rail.
     - the lane's IR drop in its sign-off run and ``check_power_grid`` at
       the floorplan

9. Open items
=============

The lane's share of the static drop has not been estimated, and the
idle-power limit has been checked only against the list of ungated
registers. Both stay open until the project's own power and drop figures
are measured. Flat timing across the lane boundary (S3) has not been run.

These items have since been measured on release 1.1: the lane's static
drop is 0.117% of its 1% share (lane-signoff-15), idle standard-cell power
is 3.3% of full load from gate-level activity of the routed layout
(top-power-13), and flat timing across the lane boundary passes in both
modes at the slow and fast corners (flat-sta-14).
