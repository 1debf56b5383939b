..
   ===========================================================================
   top_eco.rst : timing repair of the routed top in the ECO stage
   ===========================================================================

=========================================
Run record: ECO stage on the routed top
=========================================

1. Stage
========

The ECO stage (``flow/sterna_vsr/eco.tcl``, ``make eco-top``) repairs the
routed top on its own extraction. A round extracts the last routed
database, repairs setup and hold in the functional mode and hold in the
shift mode, legalises the new and resized cells with every other cell
locked, removes the wires of each net whose pins were added, moved or
resized, and routes those nets again, first incrementally in the global
router and then in the detailed router. Antennas are checked and repaired
with diodes, and the fill goes back in. A second round takes what the first
one leaves, and a third extraction gives the figures that the stage hands
on. Untouched nets keep the wires of the detailed route.

Every run below started from the same routed database of top-route-1 (the
database of top-signoff-1), with ``THREADS=4``, on commit 5e4d604 with the
ECO script of the working tree at that time, as follows:

.. code-block:: text

   make eco-top TOP_BUILD=build/eco_dev THREADS=4 TOP_ECO_REPAIR=1 -o build/eco_dev/5_route.odb

The ``-o`` keeps make from rebuilding the routed database in the run's own
build folder. The stage's script differs from that of top-eco-6 only in one
reworded comment.

2. Stopped route (top-eco-1)
============================

The first run of the stage stopped at the start of its detailed route
(section 4.2 of the top routing record). Its log was later overwritten by
the pass with ``TOP_ECO_REPAIR=0``, so its figures are those of the record:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(116.64, 1123.92) end=(117.645, 1125.95), layer Metal2 on net net1029

Net ``net1029`` ties ``A_BIST_BM[2]`` of bank 1's macro and was not touched
by the repair. In the routed database its wire is orthogonal, and the
detailed router wrote each segment as a path of its own. The last one ends
on the macro pin's edge without an extension:

.. code-block:: text

   NEW Metal2 ( 116640 1123920 ) ( 117645 * )
   NEW Metal2 ( 117645 1123920 ) ( * 1125950 0 )

3. Cause
========

Such pin ends with a zero extension are written by the detailed router
wherever a wire ends at the edge of an SRAM pin or a die-edge port. The
routed database holds 6,321 nets with them. A copy of the router's
database reader, written in Tcl on odb's wire decoder, finds no wire that
it would read wrongly in the routed database as it is read, nor after
``check_antennas`` or an incremental global route.

The stage's first command that changes wires is ``extract_parasitics``.
It calls odb's ``orderWires``, which rewrites each net's wire as one path
from its driver, so the two segments above become one path with a turn:

.. code-block:: text

   POINT 116640 1123920
   POINT 117645 1123920
   POINT_EXT 117645 1125950 0

The router's reader ends a segment at a turn only when the next point is
a plain point. At a point with an extension it carries the segment on, and
it pairs the first point with the point after the turn, which is exactly
the diagonal of DRT-1010. After the extraction the copy of the reader finds
4,050 nets that the router would misread, ``net1029`` among them. The 125
nets of the earlier record could not be reproduced, since no log of
top-eco-1 is left. The antenna repair, the second detailed route, the
router's patch wires and the database read-back are not involved.

4. Fix
======

The changes to the stage are listed in the following table.

===================================== ====================================================
Change                                Reason
===================================== ====================================================
extraction in a session of its own    the routed database is read and extracted by a
                                      second ``openroad`` with the same thread count, and
                                      the stage reads its SPEF for each corner, so its own
                                      wires stay as the router wrote them
reader check before each route        the Tcl copy of the router's reader finds every net
                                      that would be misread and destroys its wire, so the
                                      route goes on should a database with ordered wires
                                      come in (0 nets in every run below)
DRT-1231 retry                        a pin without access on a net that kept its wire
                                      stops the router: that net's wire is destroyed and
                                      the route is run again, at most three times
locked legalisation                   unchanged cells are locked around
                                      ``detailed_placement`` and ``repair_antennas``, so
                                      only new and resized cells move
nets whose pins changed               each net's pin list is compared before and after the
                                      repair, which also catches the loads of a removed
                                      buffer
antenna rounds                        up to three rounds of ``repair_antennas -diode_only``
                                      and detailed route, as in the route stage
two repair rounds                     a second extraction and repair takes the endpoints
                                      that the new wires leave
no buffer removal in setup repair     ``repair_timing -skip_buffer_removal``, since the
                                      second round's setup repair crashed in
                                      ``UnbufferMove`` (top-eco-5)
slew and capacitance counts           the stage logs failing endpoints, slew and
                                      capacitance violations at each extraction (FLW-0089)
===================================== ====================================================

5. Runs
=======

The runs are listed in the following table.

========== ==================================================== =========== =========
Run        Result                                               Run time    Peak RSS
========== ==================================================== =========== =========
top-eco-2  stopped before the repair: the count of fanout       1 min       1.5 GB
           violations (``sta::max_fanout_violation_count``)
           crashed with signal 11 in ``sta::CheckFanouts``, so
           the stage counts slew and capacitance only
top-eco-3  one round, routed with 0 violations; the final       15 min 40 s 6.3 GB
           extraction in the same session failed because the
           script had been edited while it ran, so its
           database was extracted again in a session of its own
top-eco-4  one round with ``repair_design`` (slew and           22 min 43 s 5.4 GB
           capacitance margin 10%): 181 buffers in 234 nets,
           routed with 0 violations after 36 iterations, but
           36 nets broke antenna rules, and the route after
           ``repair_antennas`` (51 and 6 diodes, 2 jumpers)
           stopped with DRT-0352 (route guides congested)
top-eco-5  two rounds: the first as top-eco-3, the second's     14 min 22 s 6.0 GB
           setup repair crashed with signal 11 in
           ``rsz::UnbufferMove``
top-eco-6  two rounds with ``-skip_buffer_removal``             28 min 14 s    6.3 GB
========== ==================================================== =========== =========

The first round of top-eco-3 and top-eco-5 resized 36 cells (all up), swapped
the pins of 2 cells and added 16 hold buffers, 20 new cells in all, and
rerouted 120 nets. Its detailed route started from the untouched wires and
ended with 0 violations in its fourth iteration, after 4 min 50 s of pin
access:

.. code-block:: text

   [INFO FLW-0090] round 1: 120 nets rerouted, 20 new, 36 resized, 0 moved and 0 removed cells
   [INFO FLW-0098] 0 nets with wires that the router would misread, rerouted
   [INFO DRT-0199]   Number of violations = 380.
   [INFO DRT-0199]   Number of violations = 120.
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

In top-eco-6 the second round resized 2 more cells, swapped the pins of
one and added one hold buffer, and rerouted 8 nets. Its route went from 30
violations to 0 in four iterations. In all the stage resized 38 cells and
added 21, none moved and none was removed, and the final database has no
net of two or more pins without a wire. The run ended with the stage's
warning, since one setup endpoint still misses:

.. code-block:: text

   [INFO FLW-0089] 1 setup and 0 hold endpoints fail, 75 slew and 19 capacitance violations
   [INFO FLW-0091] round 3: setup -0.055 ns, hold 0.036 ns, shift hold 0.036 ns
   [WARNING FLW-0086] timing or routing still fails after 2 repair rounds

The second round mended ``u_dist/spare_data[31]`` but left
``u_streamer/str_urgent`` 4 ps worse.

6. Results
==========

The stage's own extraction gives the figures in the following table, with
the slow and fast corners loaded together. Slew and capacitance count
violations at either corner.

=============================== ============ ============= ===============
Figure                          Routed       After round 1 top-eco-6
=============================== ============ ============= ===============
setup WNS (ns)                  -0.367       -0.051        -0.055
setup TNS (ns)                  -2.81        -0.07         -0.06
failing setup endpoints         18           2             1
hold WNS, func (ns)             -0.023       +0.036        +0.036
hold WNS, shift (ns)            +0.012       +0.036        +0.036
slew violations                 75           75            75
capacitance violations          19           19            19
router violations               0            0             0
antenna violations              0            0             0
=============================== ============ ============= ===============

Before the repair the setup misses were the distributor's triangle input
registers (``u_dist/spare_data`` and ``u_dist/head_data``, worst -0.37 ns),
three AXI4-Lite window registers (``u_regs/windows[13]`` to ``[15]``,
-0.19 ns) and ``u_streamer/str_urgent``. The only hold miss was
``u_streamer/read_pointer[0]``. After the first round two setup endpoints
missed:

.. code-block:: text

   u_streamer/str_urgent$_SDFF_PN0_/D (sg13g2_sdfrbpq_1)   10.63   10.68   -0.05 (VIOLATED)
   u_dist/spare_data[31]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   11.95   11.96   -0.02 (VIOLATED)

7. What was not run
===================

The final views, the GDS and a sign-off run of the repaired database were
not run, so it is not known what sign-off reads after the ECO. On the routed
database the stage's extraction reads -0.37 ns of setup slack where
top-signoff-1 read -0.64 ns, so a stage result near zero does not close
sign-off's setup check. The slew and capacitance misses stay, since the
repair of top-eco-4 left antenna violations that the stage did not get past
in that run. The DRT-1231 retry, the antenna rounds after
``repair_antennas -diode_only`` and the rerouting of misread wires were not
exercised by a run, and the stage was not run with ``THREADS=8``.

The hold figures after the first round are not established. The final
database of top-eco-6, extracted again in a session of its own with the
SDC read before the SPEF, reads the same setup slack (-0.06 ns) but a hold
slack of -0.02 ns at ``u_streamer/read_pointer[0]`` and
``u_dist/spare_data[4]``. Reading the SDC once more in that session gives
+0.04 ns and no failing hold path. The stage reads +0.036 ns, and the
database of top-eco-3 showed the same pattern, so the stage's hold repair
after the first round rests on a reading that sign-off must confirm.
