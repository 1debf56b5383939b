..
   ===========================================================================
   flat_sta.rst : flat timing of both levels
   ===========================================================================

==========================
Run record: flat timing
==========================

1. Method
=========

The top is timed with the lane's Liberty view, so its own slack leaves out
the paths inside the lanes and trusts the view at the boundary.
``make flat-sta`` therefore times the whole design flat in OpenSTA 3.1.0
(the ``sta`` binary), from the netlists and parasitics of both levels. The
script is ``flow/flat/flat_sta.tcl`` and its targets are in
``flow/flat.mk``.

Every mode and corner is timed in a session of its own, with one thread,
and up to ``THREADS`` sessions run at once. A session reads the Liberty of
its corner, the top's netlist and the lane's netlist, and links
``sterna_vsr``. It then reads the top's SPEF and the lane's SPEF once for
each of ``u_lane0`` to ``u_lane3`` with ``-path``, so that every copy of the
lane carries the lane's own extraction. The nets that cross the boundary
are joined at the lane's pins. Last, ``clock_tree_built`` is set, the
mode's SDC is read and every clock is propagated. The SPEF is read ahead of
the SDC because the port budgets count from the registers' mean clock
arrival, which the SDC measures as it is read.

The corners are given in the following table.

====== ================================== =================================================== ==============
Corner Standard cells                     SRAM                                                Sign-off RC
====== ================================== =================================================== ==============
slow   ``sg13g2_stdcell_slow_1p08V_125C`` ``RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C`` max (1.12 x C)
fast   ``sg13g2_stdcell_fast_1p32V_m40C`` ``RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C`` min (0.88 x C)
====== ================================== =================================================== ==============

The SRAM views are the run-time copies that ``flow/top.mk`` writes to
``build/sterna_vsr/lib``. The timer reads the kit's own ``max_capacitance``
of ``A_DOUT`` as 6.4e-14 pF. With a 1 pF load on ``A_DOUT[0]``,
``report_check_types -max_capacitance`` gave a limit of 0.00 pF from the
kit's file and 0.06 pF from the copy. The kit has no SRAM view at -40 C, so
the fast corner takes its -55 C view.

The inputs are make variables, listed with their defaults in the following
table. With ``FLAT_FROM=signoff`` the defaults become the layout netlist
and the extraction that a sign-off run writes for each level
(``OUT/layout/final.v`` and ``OUT/parasitics/CORNER.spef``, with ``OUT`` in
``FLAT_TOP_OUT`` and ``FLAT_LANE_OUT``).

======================== ====================================== ============================================================
Variable                 Default                                With ``FLAT_FROM=signoff``
======================== ====================================== ============================================================
``FLAT_TOP_NETLIST``     ``build/sterna_vsr/6_final.v``         ``build/signoff/sterna_vsr/layout/final.v``
``FLAT_TOP_SPEF_slow``   ``build/sterna_vsr/6_final_slow.spef`` ``build/signoff/sterna_vsr/parasitics/slow_1p08V_125C.spef``
``FLAT_TOP_SPEF_fast``   ``build/sterna_vsr/6_final_fast.spef`` ``build/signoff/sterna_vsr/parasitics/fast_1p32V_m40C.spef``
``FLAT_BLOCK_NETLIST``   ``build/vsr_lane/6_final.v``           ``build/signoff/vsr_lane/layout/final.v``
``FLAT_BLOCK_SPEF_slow`` ``build/vsr_lane/6_final.spef``        ``build/signoff/vsr_lane/parasitics/slow_1p08V_125C.spef``
``FLAT_BLOCK_SPEF_fast`` ``build/vsr_lane/6_final.spef``        ``build/signoff/vsr_lane/parasitics/fast_1p32V_m40C.spef``
``FLAT_SDC_func``        ``constraints/sterna_vsr.func.sdc``    same
``FLAT_SDC_shift``       ``constraints/sterna_vsr.shift.sdc``   same
``FLAT_DESIGN``          ``sterna_vsr``                         same
``FLAT_BLOCKS``          ``u_lane0 u_lane1 u_lane2 u_lane3``    same
``FLAT_BUILD``           ``build/flat``                         same
======================== ====================================== ============================================================

The lane flow writes one SPEF from the kit's nominal extraction rules, so
with the default inputs the two corners differ only in their Liberty. The
top's SPEF names are those expected from the top's flow, which does not
route yet.

A session stops with an error in the cases of the following table. Negative
slack never stops a session, but it fails the target (section 7).

=================================================== ==============================================================
Case                                                Message
=================================================== ==============================================================
an input file is missing or empty                   ``missing or empty input: PATH``
a module or cell is missing at link                 ``link: N messages match 'not found|black box'``
a lane instance is not a hierarchical instance      ``link: NAME is not a hierarchical instance of the top``
a SPEF names a net or pin that is not in the design ``parasitics: N messages match 'not found|Error'``
a driver is unannotated or partially annotated      ``parasitics: N drivers unannotated and M partially``
an SDC object matches nothing                       ``constraints: N messages match 'not found|no valid objects'``
a library is named for another corner               ``corners: PATH is not a library of the CORNER corner``
=================================================== ==============================================================

A driver on no net is not counted as unannotated. Such drivers are the
clock tree's dummy loads (224 in each lane) and the top's unused input
ports, and they have no wire to annotate.

Each session writes ``setup.rpt``, ``hold.rpt``, ``tns.rpt``,
``annotation.rpt``, the four crossing reports
(``top_to_lane_setup.rpt`` and so on, 10 paths each), ``crossings.txt`` and
``figures.txt`` to ``build/flat/MODE_CORNER/``. The target prints the worst
crossing path of each kind and the figures table, and then the verdict
(section 7). A path from the top to a lane is one through a lane
input pin, and a path from a lane to the top one through a lane output pin.

The runs below were made with a make file in ``build/flat`` that includes
``Makefile`` and ``flow/flat.mk``, before the Makefile included
``flow/flat.mk``.

2. Lane alone
=============

The lane was timed as the whole design to check the script
(``FLAT_DESIGN=vsr_lane``, ``FLAT_BLOCKS`` empty, the lane's own SDC files).
The first run read the lane flow's ``build/vsr_lane/6_final.v`` and
``6_final.spef``. The second read the netlist and the max and min RC
extraction of ``signoff run signoff/vsr_lane.toml --only timing --out
build/flat/signoff/vsr_lane -j 4``, which passed its 8 timing checks. The
results are given in the following table (ns, 26,519 leaf instances, 11 s
for the four sessions).

===== ====== ================ =============== ================= ================
Mode  Corner Setup, flow SPEF Hold, flow SPEF Setup, max/min RC Hold, max/min RC
===== ====== ================ =============== ================= ================
func  slow   1.005            0.226           0.857             0.236
func  fast   3.664            0.056           3.720             0.053
shift slow   28.365           0.226           28.279            0.236
shift fast   29.183           0.056           29.217            0.053
===== ====== ================ =============== ================= ================

No endpoint failed in any session. The max and min RC figures equal the
sign-off run's own slacks for the same files to the third decimal
(``setup_slack_func_slow_1p08V_125C_ns`` 0.857058,
``hold_slack_func_fast_1p32V_m40C_ns`` 0.052787). The lane flow's finish
log gives 1.005 and 0.230 ns at slow and 3.525 and 0.057 ns at fast, from
one session with both corners and ``scan_en`` free.

3. Top at placement
===================

The top is not routed. Its netlist was written by ``write_verilog`` from
``build/sterna_vsr/3_place.odb``, and its parasitics by
``estimate_parasitics -placement -spef_file`` with the platform's wire RC,
one file for both corners. Both were written by a scratch ``openroad``
session in ``build/flat/inputs``, which is not kept in the repository. The
lanes read the sign-off run's max and min
RC extraction of section 2. The command was::

   make flat-sta FLAT_FROM=signoff FLAT_LANE_OUT=build/flat/signoff/vsr_lane \
     FLAT_BUILD=build/flat/top_place_signoff \
     FLAT_TOP_NETLIST=build/flat/inputs/top_place_fixed.v \
     FLAT_TOP_SPEF_slow=build/flat/inputs/top_place.spef \
     FLAT_TOP_SPEF_fast=build/flat/inputs/top_place.spef

The flat design has 167,214 leaf instances. The four sessions took
1 min 31 s of wall time together, and each used at most 1.37 GB. Every
driver on a net was annotated, and the SDC of both modes matched every
object. The figures are given in the following table (ns), where In is
the worst path from the top into a lane and Out the worst path from a lane
to the top.

===== ====== ========= ========= ======= ======== ========= ======= ======== ======= ========= ========
Mode  Corner Setup WNS Setup TNS Failing Hold WNS Hold TNS  Failing In setup In hold Out setup Out hold
===== ====== ========= ========= ======= ======== ========= ======= ======== ======= ========= ========
func  slow   -41.047   -71,401.2 6,527   -43.605  -92,851.6 4,832   -41.047  -3.839  9.392     -41.284
func  fast   -17.370   -11,646.9 2,478   -22.562  -49,766.7 11,796  -13.750  -3.467  6.553     -18.856
shift slow   -9.380    -3,225.2  438     -43.184  -92,687.5 4,826   -9.380   -3.842  35.905    -41.284
shift fast   14.288    0.0       0       -22.559  -49,651.2 11,780  17.911   -3.467  31.220    -18.856
===== ====== ========= ========= ======= ======== ========= ======= ======== ======= ========= ========

These figures test the script, not the design. The top has no clock tree
at placement, and its unbuffered clock net reaches the top's flip-flops
with a 51 ns slew, while each lane brings its own tree. The worst path
from the top to a lane shows it.

.. code-block:: text

                            43.769   43.769   clock network delay (propagated)
                  51.221    0.000   43.769 ^ u_xbar/lane_ready[2]$_SDFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                    54.071   data arrival time
                            5.421   13.754   clock network delay (propagated)
                                    13.504 ^ u_lane2/u_lane_port.buffer[0][23]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                   -41.047   slack (VIOLATED)

The same run with the lane flow's nominal SPEF at both corners gave a
setup WNS of -40.915 ns at func slow, and no worst slack of the table
moved by more than 0.14 ns.

4. Tie buffers on four scan outputs
===================================

The netlist as written from ``3_place.odb`` failed the annotation check in
every session, with 4 drivers partially annotated.

.. code-block:: text

   Found 4 partially unannotated drivers.
    _2814_/X
     scan_out[8]

In the database, the buffers ``_2814_`` to ``_2817_``, each fed by a
``sg13g2_tielo``, drive nets named ``scan_out[8]`` to ``scan_out[11]``
that reach no port. The ports sit on the nets of the chains' output buffers
(``scan_out[8]13520`` for ``scan_out[8]``). ``write_verilog`` writes the
dead nets under the ports' names, so the netlist read back drives each of
these four ports from a tie buffer and from its chain. The runs of section 3
read a copy, ``build/flat/inputs/top_place_fixed.v``, in which ``X`` of the
four buffers is left unconnected. The top's final netlist is likely to
carry the same fault unless the layout flow removes the buffers or renames
their nets.

5. Failing inputs
=================

``make flat-sta-demo`` runs the func mode at the slow corner on three
faulty inputs and passes only when each session fails with its own
message. It was run on the inputs of section 3 with the lane flow's files
for the lane, and passed (``FLAT-STA DEMO DONE``) in 64 s. The results are
given in the following table.

=================================================== ==============================================================
Faulty input                                        Session's error
=================================================== ==============================================================
lane netlist ``no_lane.v``, not present             ``link: missing or empty input: .../demo/no_lane.v``
lane SPEF without its second net (``_00001_``)      ``parasitics: 4 drivers unannotated and 0 partially``
func SDC with ``set_load`` on a port ``pix_tspare`` ``constraints: 1 messages match 'not found|no valid objects'``
=================================================== ==============================================================

The four unannotated drivers are ``u_lane0/_37425_/Q`` and its copies in the
other lanes. ``make flat-sta`` with its default inputs failed in all four
sessions with ``missing or empty input: build/sterna_vsr/6_final.v``.

6. Routed top (run flat-sta-2)
==============================

``make flat-sta FLAT_FROM=signoff THREADS=4`` timed the routed design flat
on commit 6f3465d, from the layout netlists and the extraction of the
top's sign-off run top-signoff-1 and of the lane's full run of the same
session (max RC at the slow corner, min RC at the fast one). The figures
are given in the following table (ns; "in" and "out" are the worst paths
into and out of the lanes).

.. code-block:: text

                     setup      setup  setup      hold       hold   hold        in        in       out       out
   mode   corner       wns        tns   fail       wns        tns   fail     setup      hold     setup      hold
   func   slow      -0.706    -21.398    124     0.088      0.000      0     0.948     0.625     0.292     1.244
   func   fast       2.267      0.000      0    -0.001     -0.001      1     3.341     0.165     3.386     0.427
   shift  slow      25.615      0.000      0     0.088      0.000      0    25.615     0.625    25.659     1.244
   shift  fast      28.008      0.000      0    -0.001     -0.001      1    28.008     0.165    28.053     0.427

Flat setup at the slow corner is 0.07 ns worse than the top's own sign-off
timing (-0.640 ns), with 124 failing endpoints against 111; the failing
paths are the same input paths into the distributor. Hold at the fast
corner misses by the same 1 ps on the same path as at the top. The
boundary paths between the top and the lanes pass in every mode and
corner, with 0.165 ns of hold margin into the lanes and 0.29 ns of setup
margin out of them at the worst.

7. Verdict (runs flat-sta-3, flat-sta-lane-1, flat-sta-demo-1)
==============================================================

7.1 Rule
--------

``make flat-sta`` passes only when no endpoint misses setup or hold in any
mode at any corner. Once the table is written, ``flow/flat/verdict.awk``
reads it and prints one line for each session, then ``FLAT-STA PASS`` or
``FLAT-STA FAIL``, and the target exits non-zero on a fail. The lines also
go to ``verdict.txt`` in the build folder, next to ``figures.txt``, whose
format is unchanged. A session fails the verdict in the cases of the
following table.

====================================================== ==============================================
Case                                                   Line
====================================================== ==============================================
setup or hold WNS below zero, or a failing endpoint    ``FAIL  setup WNS ns, N failing; hold ...``
WNS given as ``--`` (no constrained path)              ``FAIL  no slack to judge``
a row without its 12 fields                            ``FAIL  row of N fields, 12 expected``
a row of a session not run, or a row repeated          ``FAIL  row not expected or repeated``
a session run without a row in the table               ``FAIL  no row in the table``
====================================================== ==============================================

The failing count is judged as well as the WNS, because a slack of less
than 0.5 ps is printed as ``-0.000``. The crossing columns are not judged
apart, since every crossing path is also a path of the design.

``make flat-verdict-cases`` runs the verdict on the tables in
``tests/cases/flat_verdict`` and passes only when ``passing.txt`` passes
and every other table fails. The tables hold a hold miss printed as
``-0.000`` with one failing endpoint, a missing row, a repeated row, a row
of 10 fields and a session with ``--`` for both slacks. Each failed with
the line of the table above.

Each session times one corner. The sign-off manual's closing notes warn
that with several corners in one session a generated clock's latency mixes
them. The script reads only the Liberty files of its own corner, one SPEF
for each level without ``-corner``, and defines no corners, so the timer
holds a single scene. A session now stops when one of its libraries is
named for another corner.

7.2 Routed top (run flat-sta-3)
-------------------------------

Run flat-sta-3 was made on commit b5e439f with the changes to
``flow/flat.mk``, ``flow/flat/flat_sta.tcl`` and ``flow/flat/verdict.awk``
that this section describes. Its inputs were the layout netlists and the
max and min RC extraction of the top's sign-off run top-signoff-2 (the
layout of top-route-1) and of the lane's passing sign-off run of the same
layout, kept in ``build/signoff_prev``. The command was::

   make flat-sta FLAT_FROM=signoff FLAT_TOP_OUT=build/signoff_prev/sterna_vsr \
     FLAT_LANE_OUT=build/signoff_prev/vsr_lane FLAT_BUILD=build/flat_dev THREADS=4

The four sessions took 1 min 51 s. The figures equal those of flat-sta-2
(section 6) to the last digit, and the target failed as it must.

.. code-block:: text

   mode   corner       wns        tns   fail       wns        tns   fail     setup      hold     setup      hold
   func   slow      -0.706    -21.398    124     0.088      0.000      0     0.948     0.625     0.292     1.244
   func   fast       2.267      0.000      0    -0.001     -0.001      1     3.341     0.165     3.386     0.427
   shift  slow      25.615      0.000      0     0.088      0.000      0    25.615     0.625    25.659     1.244
   shift  fast      28.008      0.000      0    -0.001     -0.001      1    28.008     0.165    28.053     0.427
   func   slow   FAIL  setup -0.706 ns, 124 failing; hold 0.088 ns, 0 failing
   func   fast   FAIL  setup 2.267 ns, 0 failing; hold -0.001 ns, 1 failing
   shift  slow   pass  setup 25.615 ns, 0 failing; hold 0.088 ns, 0 failing
   shift  fast   FAIL  setup 28.008 ns, 0 failing; hold -0.001 ns, 1 failing
   FLAT-STA FAIL
   make: *** [flow/flat.mk:90: flat-sta] Error 1

Three of the four sessions fail: setup at func slow on the distributor's
input paths, and the one hold path at the fast corner in both modes. Flat
timing of the top will pass only once top-signoff-2's setup and hold
misses are repaired.

7.3 Lane alone (run flat-sta-lane-1)
------------------------------------

The lane, timed as the whole design from its own sign-off extraction as in
section 2, shows the passing side of the verdict. The command was::

   make flat-sta FLAT_FROM=signoff FLAT_TOP_OUT=build/signoff_prev/vsr_lane \
     FLAT_DESIGN=vsr_lane FLAT_BLOCKS= FLAT_SDC_func=constraints/vsr_lane.func.sdc \
     FLAT_SDC_shift=constraints/vsr_lane.shift.sdc FLAT_BUILD=build/flat_dev/lane THREADS=2

It printed the figures of section 2 (setup 0.857 ns at func slow, hold
0.053 ns at func fast), four ``pass`` lines and ``FLAT-STA PASS``, and
exited with 0 after 27 s.

7.4 Failing inputs (run flat-sta-demo-1)
----------------------------------------

``make flat-sta-demo`` first runs ``make flat-verdict-cases`` and then has
five faulty inputs. The fourth gives a slow
session the fast corner's libraries as well. The fifth is a copy of the
functional SDC that the target writes to ``demo/short_period.sdc`` in the
build folder, with ``clk`` cut from 8.333 to 5.000 ns and ``lite_clk`` from
16.666 to 10.000 ns, and a second make runs ``flat-sta`` on it at func slow
alone. The demonstration was run with the inputs of section 7.2
(``THREADS=1``) and passed with ``FLAT-STA DEMO DONE`` in 2 min 40 s. The
results are given in the following table.

=================================================== ==============================================================
Faulty input                                        Result
=================================================== ==============================================================
lane netlist ``no_lane.v``, not present             ``link: missing or empty input: build/flat_dev/demo/no_lane.v``
lane SPEF without its second net                    ``parasitics: 4 drivers unannotated and 0 partially``
func SDC with ``set_load`` on a port ``pix_tspare`` ``constraints: 1 messages match 'not found|no valid objects'``
slow session with the fast libraries too            ``corners: .../sg13g2_stdcell_fast_1p32V_m40C.lib is not a
                                                    library of the slow corner``
func SDC with both periods cut to 60%               setup -4.039 ns, TNS -11,963.037 ns, 8,199 failing endpoints,
                                                    ``FLAT-STA FAIL``, non-zero exit
=================================================== ==============================================================

8. Not covered
==============

Slew, capacitance and fanout limits are not reported by the flat run, and
no typical corner is timed. Before run flat-sta-2 the routed top was not
timed flat. The verdict of flat-sta-3 rests on the layout of top-route-1,
and the rebuilt top must be timed again. With its default inputs
(``FLAT_FROM=flow``) the target still expects corner SPEF files
``6_final_slow.spef`` and ``6_final_fast.spef`` that the top's flow does
not write, so the routed top is timed only with ``FLAT_FROM=signoff``.
