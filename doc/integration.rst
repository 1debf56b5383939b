..
   ===========================================================================
   integration.rst : Sterna-VSR integration notes
   ===========================================================================

===============================
Sterna-VSR integration notes
===============================

1. Design
=========

Sterna-VSR is placed in the controller as one hard macro, ``sterna_vsr``,
with an outline of 2,854.60 x 2,649.32 um. It contains four copies of the
hardened lane ``vsr_lane`` (869.76 x 782.46 um), the 16 slice-buffer SRAMs
and the top-level logic. The controller sees the top level only. The lane's
views are handed over as well, because the top's views rest on them and
flat timing reads them.

These notes describe release 1.6 (commit 84725d7), whose layout
``make signoff`` built in run release-make-20 and signed off in run
release-make-21 on the same build. Both levels are signed off: the lane
with SIGNOFF PASS (lane-signoff-29, release run lane-release-13) and the
top with SIGNOFF PASS (top-signoff-20). Release 1.6 holds the split of the cycle at every lane port between the lane and
the top (section 4.2) in the constraints and sign-off of both levels; the
pins and outlines are release 1.3's. The figures of sections 2 and 4 come
from top-signoff-20, lane-signoff-29, flat-sta-20, view-arcs-5,
lane-budgets-5 and the budget tables of budgets-9 in that run's build,
and those of section 6 from the two sign-off runs; the
view checks of section 7.3 are those of earlier releases where a run of
them is named. Section 9 lists what is estimated or still open, and
section 7.4 gives the command that prints the budget tables again from a
later run.

2. Clocks
=========

The clock ports are listed in the following table.

========== ========= ========= ============================================
Port       Frequency Period    Source
========== ========= ========= ============================================
clk        120 MHz   8.333 ns  core clock
lite_clk   60 MHz    16.667 ns the core clock's source divided by two
========== ========= ========= ============================================

``lite_clk`` must be divided synchronously from the source of ``clk``, so
that every rising edge of ``lite_clk`` coincides with a rising edge of
``clk`` at the pins. The two clocks are timed as related clocks, and the
crossings between them have no synchronizer (Sterna-VSR specification,
section 2.1). The AXI4-Lite ports are timed against ``lite_clk`` as it
arrives at their registers, so their phase at the boundary is that of
``lite_clk``, which is in phase with ``clk`` at the pins. Nothing else in
the block is asynchronous.

The block's port budgets (section 4) count from the mean clock arrival of
its registers, which lies behind the clock pin by the insertion delay. The
hand-off Liberty views carry the insertion delay as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin,
and these arcs span the port registers (the first register behind each
input and the last ahead of each output), not every register of the
block. The arcs and the port registers' arrivals are given in the
following table (ns, rise), from ``make view-arcs`` on the final databases
of release-make-20 (view-arcs-5).

========== ======== ====== ============ =========== ============
Level      Clock    Corner Arcs         Port mean   Port pins
========== ======== ====== ============ =========== ============
sterna_vsr clk      slow   2.769-3.098  2.938       940
sterna_vsr clk      typ    1.723-1.940  1.851       940
sterna_vsr clk      fast   1.160-1.317  1.252       940
sterna_vsr lite_clk slow   2.977-2.995  2.986       44
sterna_vsr lite_clk typ    1.851-1.863  1.857       44
sterna_vsr lite_clk fast   1.257-1.265  1.261       44
vsr_lane   clk      slow   1.143-1.349  1.320       586
vsr_lane   clk      typ    0.722-0.852  0.831       586
vsr_lane   clk      fast   0.480-0.566  0.552       586
========== ======== ====== ============ =========== ============

A parent that balances its clock tree against one number per clock pin
balances against the mean of the port registers in this table, which is
the midpoint of the arcs to within 0.08 ns at the lane and within 0.02 ns
at the top. The top's max arc is set by a streamer mouth register
(``u_streamer/mouth_data[354]``). The top reads the lane's views by the
same rule: its clock tree stage balances each lane's clock pin against the
lane's ``max_clock_tree_path`` arc, which spans the lane's port registers.
The block's other registers spread further than its port registers:
sign-off's clock skew figure over every register is 0.624 ns
(top-signoff-20), and the groups of the top's ``clk`` were not read on
releases 1.4 to 1.6. Sign-off's own mean over every ``clk`` register,
with the SDC's input driver and derates, is 3.045 ns at the slow corner.

Before release 1.3 the views' arcs spanned every register, and
``write_timing_model`` took a hardened lane's pin arrival without the
lane's own latency. Release 1.2's fast view therefore gave 0.62 to 0.87
ns against port registers at 1.18 to 1.43 ns. A parent tree balanced to
release 1.2's views must be trimmed again.

The block's ``lite_clk`` port registers receive their clock at a mean of
2.986 ns and its ``clk`` port registers at a mean of 2.938 ns at the slow
corner (1.261 and 1.252 ns at the fast corner), so ``lite_clk`` arrives
0.048 ns after ``clk`` at the slow corner (view-arcs-5). The worst
crossing paths of top-signoff-20 (func mode, printed by budgets-9) are
given in the following table (ns).

============= ====== ===== =====
Crossing      Corner Setup Hold
============= ====== ===== =====
clk->lite_clk slow   3.044 1.345
clk->lite_clk fast   6.140 0.467
lite_clk->clk slow   3.319 0.561
lite_clk->clk fast   6.436 0.226
============= ====== ===== =====

A lag of ``lite_clk`` behind ``clk`` at the pins adds to the setup slack
of the paths into ``lite_clk`` and to the hold slack of the paths out of
it, and takes the same from the other two. With these figures every
crossing passes at the slow and fast corners with ``lite_clk`` lagging
``clk`` at the pins by -0.226 to +0.467 ns, which holds the aligned edges
that the specification states with at least 0.22 ns to spare on either
side.

3. Resets
=========

Each clock domain has an active-low reset that is synchronous in assertion
and in release. Each pin is sampled by a two-stage synchronizer in its own
domain, so the controller may drive the resets from any register of the
matching clock. The resets are listed in the following table (Sterna-VSR
specification, section 2.2).

========== ======== =============================== ===================================
Reset      Clock    Minimum length                  Domain in reset after assertion
========== ======== =============================== ===================================
rst_n      clk      8 cycles of clk (4 of lite_clk) top within 4 cycles, lanes within 5
lite_rst_n lite_clk 4 cycles of lite_clk (8 of clk) within 3 cycles of lite_clk
========== ======== =============================== ===================================

Either reset can be asserted alone, and both can be asserted together.

``rst_n`` alone abandons any window that is being rendered or streamed.
``pix_tvalid`` falls, and ``tri_tready`` and ``win_ready`` stay low while
the core is in reset. After release the window controller clears both
halves of the slice buffer in 512 cycles, and ``win_ready`` stays low until
the clear has finished. The AXI4-Lite registers other than TRIANGLES keep
their values, and no event is recorded in them.

``lite_rst_n`` alone returns the AXI4-Lite registers other than TRIANGLES to
their reset values.
``awready``, ``wready`` and ``arready`` stay low and no response is given
during the reset. The core keeps running, and a window in progress
completes with the filter weight that it took at its start. An event that
falls inside the register reset is lost, and WINDOWS and STREAMS restart
from 0 (Sterna-VSR interface specification, section 4).

While ``scan_en`` is 1 the synchronized resets are held inactive, so that
shifting never clears the chains.

4. Port timing
==============

4.1 Top level
-------------

The budgets of the top's ports are given in the following table. They are
external input and output delays, counted from the mean clock arrival at
the block's port registers, with a minimum of 0.0 ns. Every input is
specified with an ``sg13g2_buf_4`` driver.

============================================ ======== =========== =========
Ports                                        Clock    Budget (ns) Load (fF)
============================================ ======== =========== =========
tri_tvalid, tri_tdata, tri_tlast, tri_tready clk      4.2         20
win_valid, win_slice, win_ready              clk      4.2         20
rst_n                                        clk      4.2
pix_tvalid, pix_tdata, pix_tlast, pix_tready clk      3.3         10
``axil_*``, lite_rst_n                       lite_clk 7.5         10
scan_en, scan_in, scan_out in func           both     3.0         10
scan_en, scan_in, scan_out in shift          both     10.0        10
============================================ ======== =========== =========

The measured slack of each interface in the functional mode is given in
the following table (ns, run top-signoff-20, printed by budgets-9). Setup
and hold are the worst paths from the inputs or to the outputs at each
corner, with the budgets above, the sign-off extraction and 5% derates.

=================== === ======== ===== ====== ========== ========= ========== =========
Interface           Dir Clock    Ports Budget Setup slow Hold slow Setup fast Hold fast
=================== === ======== ===== ====== ========== ========= ========== =========
Core reset          in  clk      1     4.2    2.143      0.907     3.156      0.355
Triangle stream     in  clk      130   4.2    1.223      0.362     2.832      0.143
Triangle stream     out clk      1     4.2    1.299      0.723     3.056      0.207
Window start        in  clk      10    4.2    0.812      0.359     2.669      0.139
Window start        out clk      1     4.2    1.266      0.694     3.035      0.196
Pixel stream        in  clk      1     3.3    0.185      0.472     3.136      0.112
Pixel stream        out clk      66    3.3    2.715      0.444     4.111      0.162
Register reset      in  lite_clk 1     7.5    7.428      0.578     8.384      0.134
AXI4-Lite           in  lite_clk 65    7.5    4.277      0.259     7.250      0.068
AXI4-Lite           out lite_clk 41    7.5    6.309      0.441     7.952      0.149
Scan enable         in  both     1     3.0    none       none      none       none
Scan chains 0 to 10 in  clk      11    3.0    1.498      0.407     3.558      0.087
Scan chains 0 to 10 out clk      11    3.0    3.001      1.092     4.096      0.374
Scan chain 11       in  lite_clk 1     3.0    12.158     0.425     12.898     0.146
Scan chain 11       out lite_clk 1     3.0    11.955     1.209     12.762     0.521
=================== === ======== ===== ====== ========== ========= ========== =========

Every budget is met at both corners. The tightest are ``pix_tready``
(0.185 ns of setup at the slow corner, into the streamer's FIFO
registers), the AXI4-Lite inputs (0.068 ns of hold at the fast corner, at
``axil_wdata[3]``) and the scan inputs (0.087 ns of hold at the fast
corner). The port registers' clocks lie within 0.207 ns of the mean
arrival that the budgets count from at every corner (run
top-signoff-20). ``scan_en`` is held by case analysis in both modes, so
no path is timed from it. In shift mode the scan ports have at least
26.165 ns of setup slack and 0.087 ns of hold slack.

4.2 Lane
--------

The cycle is split at every lane port between the lane and the top,
counted from the mean clock arrival at the lane's registers (Sterna-VSR
specification, section 7.1). The top has 4.2 ns ahead of a lane input and
7.083 ns after a lane output (6.583 ns ahead of ``scan_in`` and after
``scan_out``), and the lane has the rest of the 8.083 ns that the
uncertainty leaves. The lane is
constrained with the top's share as its external delay, and ``make
lane-budgets`` holds the top to it on the two sign-off runs. In shift mode
the scan ports have 10.0 ns. The lane's measured slack in the functional
mode is given in the following table (ns, run budgets-9 on the outputs of
lane-signoff-29).

====================== === ===== ===== ===== ========== ========= ========== =========
Interface              Dir Clock Ports Top   Setup slow Hold slow Setup fast Hold fast
====================== === ===== ===== ===== ========== ========= ========== =========
Reset and clock enable in  clk   2     4.2   1.277      0.730     2.957      0.231
Coefficient bus        in  clk   21    4.2   0.979      0.411     2.778      0.128
Triangle port          in  clk   118   4.2   1.077      0.298     2.827      0.089
Triangle port          out clk   1     7.083 0.366      0.520     0.746      0.178
Update port            in  clk   1     4.2   1.106      0.559     2.806      0.192
Update port            out clk   34    7.083 0.050      0.443     0.653      0.148
Scan enable            in  clk   1     4.2   none       none      none       none
Scan                   in  clk   2     6.583 0.214      0.724     0.973      0.277
Scan                   out clk   2     6.583 0.714      0.553     1.158      0.192
====================== === ===== ===== ===== ========== ========= ========== =========

Every lane port meets its share. The update outputs are the tightest, with
0.050 ns of their 1.0 ns at the slow corner. ``scan_en`` is held by case
analysis, so no path is timed from it. In shift mode the lane's scan
ports have 28.464 ns of setup slack and 0.192 ns of hold slack.

``make lane-budgets`` times the top's side as if every lane port used its
whole share: it takes the top's setup slack at each lane pin from the
top's sign-off run and subtracts the lane's own slack at that port, at the
slow and fast corners, and fails on a negative figure. Hold at the
boundary is timed against the lane's own early arcs, in the top's sign-off
run and in flat timing. The top's margin in each group at the slow corner
is given in the following table (ns, run lane-budgets-5 on the sign-off
runs of release 1.6).

====================== === ===== ========== ========== ============= ====================
Interface              Dir Top   Top slack  Lane slack Top at budget Worst pin
====================== === ===== ========== ========== ============= ====================
Reset and clock enable in  4.2   5.043      1.845      3.198         ``u_lane3/clk_en``
Coefficient bus        in  4.2   4.423      2.406      2.017         ``u_lane3/coef_data[8]``
Triangle port          in  4.2   4.168      2.493      1.675         ``u_lane1/tri_data[66]``
Triangle port          out 7.083 1.116      0.366      0.749         ``u_lane1/tri_ready``
Update port            in  4.2   4.118      1.106      3.012         ``u_lane0/upd_ready``
Update port            out 7.083 0.643      0.452      0.191         ``u_lane3/upd_data[3]``
Scan                   in  6.583 1.498      0.254      1.243         ``u_lane3/scan_in[0]``
Scan                   out 6.583 3.192      0.833      2.359         ``u_lane2/scan_out[0]``
====================== === ===== ========== ========== ============= ====================

Every group keeps its split at the slow corner and at the fast corner,
where the least margin is 2.571 ns. Release 1.4's layout was built with
4.2 ns for the top ahead of ``scan_in``, against which its top missed by
1.277 ns (lane-budgets-2).

4.3 Lane boundary in flat timing
--------------------------------

Flat timing joins the netlists and extraction of both levels and times the
paths across the lane boundary directly, without the lane's Liberty view.
The worst boundary paths of run flat-sta-20 (release 1.6) are given in the
following table (ns).

===== ====== ================= ================ =================== ==================
Mode  Corner Into lanes, setup Into lanes, hold Out of lanes, setup Out of lanes, hold
===== ====== ================= ================ =================== ==================
func  slow   1.012             0.891            0.580               0.792
func  fast   3.388             0.325            4.085               0.278
shift slow   25.679            0.891            27.795              0.793
shift fast   28.055            0.325            28.752              0.278
===== ====== ================= ================ =================== ==================

Every boundary path passes. The tightest are the lanes' outputs into the
top at the slow corner (0.580 ns of setup, from lane 3's update port into
the crossbar) and the lanes' outputs at the fast corner (0.278 ns of hold,
from lane 1's update port into a crossbar skid). Each lane's ``rst_n`` and
``clk_en`` come from its own copy beside the pins, with at least 0.442 and
0.807 ns of hold at the fast corner in both modes (flat-sta-20,
build/flat/boundary.txt of the run).

5. Pins and layers
==================

The top's signal pins are 0.20 um wide and reach 0.72 um into the outline,
at a pitch of 3.36 um or more. Their places are given in the following
table, with x and y counted from the lower left corner of the outline
(R0).

================================================ ===== ====== ========================
Ports                                            Edge  Layer  Span (um)
================================================ ===== ====== ========================
``tri_*``, ``win_*``, ``axil_*``, clocks, resets west  Metal3 y = 861.84 to 1,812.72
``pix_*``                                        east  Metal3 y = 1,221.36 to 1,533.84
``scan_en``, ``scan_in``                         south Metal2 x = 872.06 to 919.10
``scan_out``                                     south Metal2 x = 1,903.58 to 1,947.26
================================================ ===== ====== ========================

The abstract blocks every layer from Metal1 to TopMetal2 over the whole
outline, so the controller routes nothing across the block. The lane's
abstract blocks Metal1 to TopMetal1, and its pins lie within 250 um of its
north-east corner, on Metal4 along the north edge and on Metal3 along the
east edge.

The top's core lies 3.84 um (west and east) and 3.78 um (south and north)
inside the outline, so no row, rail or obstruction reaches beyond it; the
GDS and LEF checks of ``make views`` pass with no overhang allowed.

6. Supply
=========

``VDD`` and ``VSS`` are block pins on TopMetal2, the top layer of the kit.
They are the block's own horizontal TopMetal2 stripes, 4.0 um wide at a
pitch of 30 um for each net, which run over the full width of the outline
and end on the west and east edges (88 stripes of ``VDD`` and 89 of
``VSS``). The controller joins them at those edges or by TopMetal2
stripes laid exactly on them. The same pins also have short shapes where
the TopMetal1 stripes reach the north and south edges and where Metal1
rails reach the west edge. These lie under the obstructions and must not
be used.

Inside the block TopMetal2 crosses the lanes' TopMetal1 pins and the SRAMs'
supply pins through stacked vias, and the rows are fed from TopMetal1. The
static drop limit of 3% a rail is shared between the levels as in the
following table, since their drops add (Sterna-VSR specification,
section 8.2). The drop is measured from the block pins on their highest
layer, so any drop in the controller's grid up to those pins comes on top
and belongs to the controller's own budget.

========== ===== ====================== ==============
Level      Share Worst drop             Run
========== ===== ====================== ==============
sterna_vsr 2%    0.090% VDD, 0.104% VSS top-signoff-20
vsr_lane   1%    0.065% VDD, 0.057% VSS lane-signoff-29
========== ===== ====================== ==============

7. Views
========

7.1 Files
---------

``make views`` writes the views of both levels to ``build/views/vsr_lane``
and ``build/views/sterna_vsr`` (``VIEWS_DIR``). Every view but the GDS is
written from the level's final database, ``6_final.odb``, in an OpenROAD
session of its own, and up to ``THREADS`` sessions run at once. The GDS is
the flow's own, streamed from the DEF of that database. The files of each level
are listed in the following table, where ``LEVEL`` is ``vsr_lane`` or
``sterna_vsr``.

========================== ===================================================
File                       Content
========================== ===================================================
LEVEL.gds                  layout, the GDS streamed by the flow from the final DEF
LEVEL.lef                  abstract, ``write_abstract_lef -bloat_occupied_layers``
LEVEL.v                    netlist without filler cells
LEVEL_slow.lib             timing model at the slow corner
LEVEL_typ.lib              timing model at the typical corner
LEVEL_fast.lib             timing model at the fast corner
LEVEL_slow.spef            parasitics, max RC
LEVEL_typ.spef             parasitics, nominal RC
LEVEL_fast.spef            parasitics, min RC
LEVEL.func.sdc             constraints of the functional mode
LEVEL.shift.sdc            constraints of the scan shift mode
LEVEL_spares.csv           spare cells: instance, cell, group, location, clock
LEVEL_spares.rpt           spare groups, cells, area and largest distance
========================== ===================================================

The inputs are the make variables ``VIEWS_LANE_FROM`` and
``VIEWS_TOP_FROM``, the folders of the final databases, which default to
the lane's and the top's build folders. ``make views`` never starts the
layout stages, so ``final-lane`` and ``final-top`` must have run first.

7.2 Corners
-----------

The corners of the views are given in the following table.

====== ================================== =================================================== ==============
Corner Standard cells                     SRAM                                                RC
====== ================================== =================================================== ==============
slow   ``sg13g2_stdcell_slow_1p08V_125C`` ``RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C`` nominal x 1.12
typ    ``sg13g2_stdcell_typ_1p20V_25C``   ``RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C``   nominal
fast   ``sg13g2_stdcell_fast_1p32V_m40C`` ``RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C`` nominal x 0.88
====== ================================== =================================================== ==============

The kit's extraction rules are nominal only. The slow and fast SPEF files
scale every capacitance of the nominal extraction by 1.12 and 0.88, which
is how the sign-off timing forms max and min RC, and keep the nominal
resistance. The slow and fast SPEF and Liberty files say so in their first
line. The kit has no SRAM view at -40 C, so the fast corner takes the
-55 C one.

7.3 Timing models
-----------------

Each Liberty view is written by ``write_timing_model`` in a session that
holds its own corner alone, with the corner's SPEF and the functional SDC.
With several corners loaded, the fast view would get the slow corner's
clock-to-output time, which hides hold misses in the parent. The session
changes the SDC in two ways. The clock ports get no driving cell, because
the model would count it into every arc. The output loads are left out,
because the model would add them to every clock-to-output table on top of
the load that the parent finds. ``scan_en`` is left free, so the model
carries the functional and the shift arcs. The input constraints are
scalar values, taken at the slew of the SDC's ``sg13g2_buf_4`` driver.

``write_timing_model`` takes the clock-tree arcs over every register, and
for a hardened block below it takes the arrival at the block's clock pin
without the block's own latency. At the fast corner of release 1.2 that
gave the top a max arc at a lane's clock pin, 0.87 ns, with the lane's
0.56 ns inside it left out, and a min arc at the early reset synchronizer,
0.62 ns. Both writers therefore measure the port registers (the first
register behind each input and the last ahead of each output, a lane's
clock pin counted with the lane view's own arcs) in the same session and
rewrite the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
every clock to their earliest and latest arrival. A model that cannot be
rewritten stops the step. ``make view-arcs`` measures the arrivals again
on the final database and fails where an arc differs from them
(``build/views/view_arcs.rst``).

The top's model reads the lane's hand-off model of the same corner. Its
arcs through the lanes, which are the scan chains 0 to 7, therefore rest on
the lane's timing model. It has combinational arcs from ``scan_en`` to
``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready`` and
``axil_rvalid``, through the reset hold of scan mode. ``scan_en`` is
static in functional operation.

In release 1.0 the lane's hand-off models differ from the lane models
that the top's own flow and its sign-off runs read, which were written at
nominal RC with no input driver. From the release 1.1 work on (commit
e1bd771), ``make views-lane`` copies the hand-off models into the files
that the top reads, so that the top is closed and signed off with the
models that go out with the lane; the differences below are release
1.0's. At the slow corner the hand-off model's setup constraints
are up to 169 ps larger, its hold constraints up to 97 ps smaller and its
clock-to-output times up to 95 ps longer. At the typical and fast corners
the differences are 49 ps or less.

Each recipe checks its file before keeping it, and ``make views`` fails
otherwise. The checks are given in the following table.

======= =========================================================================
View    Check
======= =========================================================================
GDS     one top cell of the level's name, the expected count of lanes and SRAMs,
        no layout outside the outline
LEF     a pin of the right direction for every port, ``VDD`` and ``VSS`` on
        TopMetal2 (TopMetal1 for the lane), obstructions on every layer from
        Metal1 up, none outside the outline
Netlist one module of the level's name with every port, the expected count of
        lanes and SRAMs
Liberty the library and cell names, every port with its direction, each clock
        as a clock pin with arcs, setup, hold and clock-to-output arcs
SPEF    the design name, every port, one net for each routed signal net of the
        database
SDC     every clock, a -min and a -max delay on every port, ``scan_en`` held at
        0 (func) or 1 (shift)
======= =========================================================================

``VIEWS_OVERHANG`` (um) lets a known overhang of the layout through the
GDS and LEF checks, which still print it. Since the core inset, neither
level needs it: ``make views THREADS=8``, as ``make signoff`` runs it,
wrote every view of both levels from the final databases of
release-make-10 (top-signoff-15 and lane-signoff-18) and passed all its
checks with ``VIEWS_OVERHANG=0``.

7.4 Budget tables
-----------------

``make budgets`` prints the tables of section 4 from the output folders of
the sign-off runs and of ``make flat-sta``. It times each port group
again from the run's own layout database and extraction, one session for
each level, mode and corner, and takes about one minute. It first checks
that the lane's Liberty views are those that the top's run read. The run
names only label the output. The tables of these notes were printed by::

   make budgets THREADS=8 BUDGETS_TOP_RUN=top-signoff-20 \
     BUDGETS_LANE_RUN=lane-signoff-29 BUDGETS_FLAT_RUN=flat-sta-20

in the build of ``make signoff`` (release-make-20 and release-make-21),
with the sign-off runs' default output folders (run budgets-9). ``make budgets`` starts no layout
stage.

8. Scan
=======

Every flip-flop is a scan flip-flop, and the chains are stitched to the
top's ``scan_in`` and ``scan_out`` as given in the following table.

======== =================================== ==============================
Chains   Registers                           Length
======== =================================== ==============================
0 to 7   lane L owns chains 2L and 2L+1       1,558 flip-flops each
8 to 10  top level, clk domain               2,463, 2,463 and 2,462
11       top level, lite_clk domain          75
======== =================================== ==============================

In shift mode ``scan_en`` is 1 and both clocks run at 25 MHz (40 ns) with
aligned rising edges. ``scan_en`` holds the synchronized resets inactive
and opens every clock gate through its test enable. The scan ports have a
budget of 10.0 ns in shift mode and 3.0 ns in the functional mode, where
they are static. No chain ends on the first stage of a reset synchronizer.
The constraints of shift mode are ``sterna_vsr.shift.sdc`` among the views.

9. Estimates and open items
===========================

The following figures are estimates:

* the slow and fast parasitics of both levels, and the timing models and
  budgets made from them, which take the nominal extraction with its
  capacitance scaled by 1.12 and 0.88;
* the fast corner of the top, which reads the SRAM's -55 C view;
* the top's timing model on the paths through the lanes, which rests on
  the lane's timing model, and every scalar input constraint of both
  models, which holds only for an input slew near that of ``sg13g2_buf_4``.

No view rests on a typical-only or abstract SRAM model. The kit provides
the SRAM's timing at all three corners.

The following items are open:

* In release 1.0 the lane's hand-off timing models are not those that
  the top's own timing read (section 7.3); from release 1.1 on they are,
  and the top is signed off with them.
* The lane's abstract carries no antenna values, so the nets that cross
  its edge are judged only in the top's GDS, where the lanes are drawn.
  There the kit's antenna deck passes, and so does a stricter reading of
  it, in which a diffusion protects a gate only from the metal step that
  joins it (``make antenna-strict``, bar 200): it finds no item at either
  level of release 1.1 (antenna-strict-6), release 1.2
  (antenna-strict-7), release 1.4 (antenna-strict-9), release 1.5
  (antenna-strict-10) or release 1.6 (antenna-strict-11). Release 1.0's top had one net at 200.5.
* The window time at the supported load is missed when the four lanes
  walk one order of banks (Sterna-VSR specification, sections 5.3 and 6).
* The top's Liberty models give clock tree path arcs that do not hold the
  measured mean arrival at the fast corner (section 2); the ports are
  timed from the measured mean.
