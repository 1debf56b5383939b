..
   ===========================================================================
   lane_route.rst : lane clock tree, routing and first sign-off
   ===========================================================================

=============================================
Run record: lane clock tree, routing and GDS
=============================================

1. Clock tree
=============

The tree is built from the output of the lane's clock gate
(``gated_clk``, 3,116 flip-flops) with leaf clusters of 8 sinks, the kit's
fanout limit, and 100 um between buffers. The SDC is read again once the
tree exists, so that the port delays count from the register nearest the
mean arrival. One hold buffer and one resized cell were enough after the
tree, with a hold margin of 0.05 ns and both corners loaded.

.. code-block:: text

   [INFO CTS-0018]     Created 686 clock buffers.
   [INFO CTS-0207]  Dummy loads inserted 224
   [INFO RSZ-0032] Inserted 1 hold buffers.
   Corner slow  setup   0.878 ns  tns    0.000 ns  hold   0.241 ns  tns    0.000 ns
   Corner fast  setup   3.310 ns  tns    0.000 ns  hold   0.056 ns  tns    0.000 ns

2. Global route overflow on the east edge
=========================================

2.1 Cause
---------

The first global route (lane-groute-1) used layer reserves of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 on Metal4. It needed 17 extra iterations to
clear its overflow, and the congestion report put the remaining overflow at
two gcells on the east edge, where the triangle pins arrive on Metal3 beside
their input buffers.

.. code-block:: text

   violation type: Horizontal congestion
       srcs: net:_09356_ net:net9325 net:net9327 ... net:tri_data[35]
       comment: capacity:8 usage:9 overflow:1
       bbox = (849.6000, 583.2000) - (856.8000, 590.4000) on Layer -

The incremental route after ``repair_design`` and legal placement could not
clear it and stopped.

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The lane routes on Metal2 to Metal4, so Metal3 is its only horizontal
layer. A reserve of one half there leaves 8 tracks a gcell for every
horizontal wire, while the overall use was only 32%.

2.2 Fix
-------

Metal3 keeps a reserve of 0.15, like Metal4. Metal2 stays at 0.65 for pin
access. The second global route (lane-groute-2) had no overflow, and the
incremental routes after each repair wrote no congestion report.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           59851         36244           60.56%             0 /  0 /  0
   Metal3          180371         50230           27.85%             0 /  0 /  0
   Metal4          148038         12764            8.62%             0 /  0 /  0

3. Detailed routing and sign-off
================================

Detailed routing on 8 threads took 4 minutes 38 seconds and ended with no
marker after four optimization iterations (4,624, 1,089, 1,001, 21 and 0
violations). Three antenna diodes were placed at global route, and no
antenna violation was left after detailed routing. Filler cells without
decap were placed last.

The first full sign-off run failed the bench, coverage, mutants, gate
simulation, power and drop checks, because the lane is tested in the top's
bench, whose banks hold the kit's SRAM, and the lane's sign-off
configuration did not list that macro.

.. code-block:: text

   error run: the bench does not build: %Error-MODMISSING: rtl/vsr_sram_512x64.sv:15:3:
   Cannot find file containing module: 'RM_IHPSG13_1P_512x64_c2_bm_bist'

With the macro listed, every check of the second run passed except
``record``, since the lane has no recorded figures yet.

4. Figures
==========

The figures of each stage are given in the following table. The layout
stages report both corners from one session with their own estimates, the
final stage from the flow's OpenRCX extraction at nominal RC, and sign-off
from its own extraction at maximum RC for the slow corner and minimum RC for
the fast corner.

=============== ================= ========= ========= ========= ========= ======== ===== ============
Run             Stage             WNS slow  TNS slow  Hold slow Hold fast Overflow DRC   Area (um2)
=============== ================= ========= ========= ========= ========= ======== ===== ============
lane-place-3    placement, ideal  +0.86     0.00      --        --        --       --    393,801
lane-cts-1      clock tree        +0.878    0.00      +0.241    +0.056    --       --    429,176
lane-groute-1   global route      +0.024    0.00      +0.246    +0.061    stopped  --    429,176
lane-groute-2   global route      +0.082    0.00      +0.230    +0.053    0        --    429,195
lane-route-1    detailed route    --        --        --        --        --       0     429,195
lane-final-1    extracted         +1.005    0.00      +0.230    +0.057    --       0     429,195
lane-signoff-2  sign-off          +0.857    0.00      +0.236    +0.053    --       0     429,195
=============== ================= ========= ========= ========= ========= ======== ===== ============

The slacks are in ns. Fast-corner setup slack is above 3.2 ns in every
stage. Sign-off gives the following clock figures for the routed lane.

========================================== ==========================
Figure                                     Value
========================================== ==========================
mean clock arrival, slow / typical / fast  1.547 / 0.986 / 0.671 ns
clock skew                                 0.148 ns
port skew                                  0.019 ns
clock slew                                 39 ps
wire length (Metal2 / Metal3 / Metal4)     287 / 370 / 92 mm
placed utilization with the tree           64.4%
========================================== ==========================

5. Open points
==============

The lane's timing views are written from the final database with its
extracted parasitics when the abstract stage is given the final database as
its source (``make views-lane``). The default source is still the placed
lane with a provisional tree, so the top's own make rebuilds the views from
that. The clock tree paths of the two views are given in the following
table, without derates.

==================== ================== ==================
View source          Slow corner (ns)   Fast corner (ns)
==================== ================== ==================
placed, provisional  1.34 to 1.48       0.62 to 0.69
routed, extracted    1.26 to 1.42       0.58 to 0.65
==================== ================== ==================

The stricter copy of the kit's antenna deck was not run on the lane's GDS,
and the density rules were not checked. The lane's abstract carries no
antenna values, so the nets that cross its edge are not judged at either
level. Flat timing of the top with the routed lanes has not been run.
