..
   ===========================================================================
   top_route.rst : top-level placement closure, clock tree and routing
   ===========================================================================

=================================================
Run record: top placement, clock tree and routing
=================================================

1. Placement closure
====================

1.1 Read return and west-edge transport
---------------------------------------

The previous global routes overflowed on the west half, where the banks'
16 x 65-bit read return and the triangle bus ran to the centre. Two RTL
changes went in before this run. The two banks of a channel now share one
64-bit return bus, selected beside the macros, so a channel carries 64 return
wires instead of 128. The distributor's head beat now crosses the west arm
into a two-entry skid at the cull under credit flow control, so the cull's
stall no longer reaches the west edge within a cycle, and ``tri_tvalid``
drives no data enable in the west skid. The bench passes unchanged, with
56,770 window cycles (one more than before, for the transport stage).

1.2 Cells pushed out of the fences
----------------------------------

The first placement with these changes read -3.76 ns before setup repair
and -19.30 ns after the last legalisation, on cull paths whose gates each
drove about 0.16 pF.

.. code-block:: text

   2    0.158    2.034    1.620    5.001 ^ u_dist/_14159_/X (sg13g2_xor2_1)
   ...
                                  -19.304   slack (VIOLATED)

The loads were ``rebuffer`` cells of the setup repair, 400 to 900 um away in
the lane channels. The legaliser keeps every cell of no group out of the
fences, and only the buffers of ``repair_design`` had been added to a
fence. Every repair cell now joins the fence that holds it, or else its
driver's fence. The streamer's FIFO write logic had been assigned to the
centre by its unit name, 780 um from its registers in the east strip, so
only registers are now assigned by unit name and logic follows its
neighbours. The AXI4-Lite registers moved whole into the west strip beside
their pins, and the select of a channel's read return stays in the channel.

1.3 Scan enable in placement
----------------------------

With ``scan_en`` free during repair, functional paths from ``scan_en``
through the reset synchronizers to the AXI4-Lite outputs read -6.46 ns.
They are false in func mode, where ``scan_en`` is 0, so placement keeps the
functional case analysis and the shift mode's hold is left to the sign-off
of that mode.

1.4 Result
----------

The placed top then met its target at the slow corner.

.. code-block:: text

   worst slack max 0.07
   tns max 0.00

With the lane views written from the routed lane, the same scripts gave
+0.01 ns. The scan chains 8 to 11 hold 2,458, 2,458, 2,457 and 75 flops,
and all twelve chains of the design flush (``make scan-flush-top``).

1.5 Read return
---------------

The streamer's read return has a register at each channel mouth and a
gather register in the centre. At placement (top-place-10, ideal clocks,
slow corner) the worst path into a mouth register starts at a bank's
``rd_valid``, which selects the channel's bus beside the macros, and the
worst path out of a mouth register ends at the gather.

.. code-block:: text

   Startpoint: u_bank[3].bank/rd_valid$_SDFF_PN0_
   Endpoint: u_streamer/mouth_data[122]$_DFF_P_
        1    0.129    0.968    3.280 v _2182_/Y (sg13g2_nand2_1)
                                4.063   slack (MET)

   Startpoint: u_streamer/mouth_data[405]$_DFF_P_
   Endpoint: u_streamer/gather_data[21]$_DFF_P_
        1    0.131    1.826    2.993 v u_streamer/_3592_/Y (sg13g2_nand3_1)
                                1.447   slack (MET)

The gather's four-level OR drives the long wires between the mouths, which
lie on all four edges of the centre, so it is the tighter of the two stages.

2. Clock tree
=============

The tree builder made the following trees, with the arm gates moved to the
arm mouths. The lanes' clock pins and the 16 SRAMs are balanced with the
insertion delay of their Liberty views.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 11 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 306 sinks.
   [INFO CTS-0010]  Clock net "xbar_clk" has 1654 sinks.
   [INFO CTS-0010]  Clock net "stream_clk" has 1295 sinks.
   [INFO CTS-0010]  Clock net "dist_clk" has 530 sinks.
   [INFO CTS-0011]  Clock net "arm_clk\[0\]_regs" for registers has 897 sinks.
   [INFO CTS-0010]  Clock net "lite_clk" has 75 sinks.

Two faults stopped the first runs. The tree builder found no master for its
``sg13g2_inv_16`` dummy loads (CTS-0118), so the tree is built without
them. The legaliser then could not place 124 clock buffers (DPL-0036),
and after those had joined their fences, not a hold buffer in bank 15
(DPL-0017). The fences are therefore removed at the start of the clock tree
stage, once every cell is legally placed in its own, and new cells take the
nearest free sites.

After the tree and repair the slow-corner setup slack was 0.00 ns and the
hold slack +0.03 ns with both corners loaded. Hold repair inserted 3,363
buffers. The ungated registers on ``clk`` (window controller, input
registers, reset registers) reach 2.95 ns of clock latency, against about
1.0 ns at the gates' clock pins, because their 306 sinks lie across the
whole die. ``lite_clk`` is not balanced against ``clk``, so the paths from
the AXI4-Lite registers into the core need hold buffers.

3. Global route
===============

3.1 Pins off the routing grid
-----------------------------

The first global route of the tree reported 779 SRAM pins without an access
point, all on turned macros of the north and south arms.

.. code-block:: text

   [WARNING DRT-0418] Term u_bank\[12\].bank/u_sram/u_macro/A_DIN[56] has no pins on routing grid

Every signal pin of the macro is a 0.26 um Metal2 square in one strip along
the pin edge, at no common pitch. On a turned macro the strip runs north
to south, and only the pins that a Metal3 track happened to cross had an
access point. Each turned macro now moves by less than one Metal2 pitch so
that a Metal2 track runs along its strip, and the pin access report then
lists no macro pin without an access point.

.. code-block:: text

   #macroGenAp            = 11499
   #macroNoAp             = 0

The move first went to the nearest track. That widened the four lane
channels beside the north and south arms to 50.11 and 50.23 um, which the
floorplan check rejects against the 50 um limit, so each macro now moves
away from its arm's middle. Moving the unrotated macros onto Metal3 tracks
as well, and removing the rows along the south and north die edges, whose
outer rails lie half outside the die (GRT-0041), left 820 cells failing the
legaliser's region check (DPL-0008), so neither is done. The GRT-0041
warnings stay.

3.2 Clock rules
---------------

The tree's non-default rule (double spacing) cost most of the first global
route's time, which took it off one congested clock net after another
(GRT-0273). The clock nets now keep the default rule.

3.3 Overflow through the SRAMs
------------------------------

With every pin reachable, the global route of top-cts-3 overflowed on
38,054 edges, against 133,916 before the read-return change. More than half
lay over the SRAMs, on Metal2 and Metal4 as well as Metal5, and most of the
rest in the north and south bank channels.

.. code-block:: text

   zone               gcells   horizontal     vertical
   bank channel         1590           10         3311
   lane channel          494          244          620
   over SRAMs          14317        11203         9795
   over lanes           1111          417          935
   east I/O strip        276            1          607

   Metal2          400410        220487           55.07%             1 /  5 / 7923
   Metal4          480292        226449           47.15%             1 /  5 / 18092

The macros' obstructions leave narrow slots on Metal2 and Metal4, which the
global router counted as capacity although the detailed router cannot use
them. Metal2 to Metal4 are now blocked over every SRAM, so that only
Metal5 crosses them. The long wires of the north and south channels run on
the vertical layers Metal2 and Metal4, whose reserves of 0.30 and 0.15 left
them less room than the horizontal Metal3 and Metal5 of the west and east
channels, so Metal2 and Metal3 now keep 0.20. The route takes 30 rip-up
rounds.

3.4 After the blockages
-----------------------

On top-cts-4, with the SRAM slots blocked and 12 rip-up rounds
(top-groute-7), the overflow fell to 20,432 edges. The rounds beyond the
thirteenth had not ended after ten minutes in two runs of 30, so the route
takes 12.

.. code-block:: text

   zone               gcells   horizontal     vertical
   bank channel         2680            7         4698
   lane channel          572          166          693
   over SRAMs          10154         6550         7254
   over lanes            903          186          745

   Metal2          472369        250212           52.97%             0 /  4 / 4288
   Metal4          480504        197297           41.06%             1 /  4 / 9112
   Total          2175458        908292           41.75%             8 / 10 / 20432

The bank channels now overflow along the north and south channels, on the
vertical layers. The nets named most often in the congested gcells are the
banks' read data to their channel select (``bank_rd_data``), the macros'
``A_DOUT`` and ``A_DIN`` nets and the write increments. The slack at this
global route is -4.84 ns from the detours, and detailed routing was not
started.

3.5 Smaller reserves
--------------------

With reserves of 0.10 on Metal2, 0.15 on Metal3, 0.05 on Metal4 and 0.10 on
Metal5 (top-groute-8) the overflow fell to 9,880 edges, and the slack at
global route was -3.64 ns.

.. code-block:: text

   zone               gcells   horizontal     vertical
   bank channel         1612            0         2260
   lane channel          300          100          308
   over SRAMs           5259         4446         2488
   over lanes            254           44          212

   Total          2384751        881694           36.97%             9 /  8 / 9880

Every congested gcell but 254 lies in the north and south arms, whose
macros are turned, and the west and east arms route without overflow. In a
turned arm the pins of a macro are reached along the one Metal2 track that
runs along the pin strip, and leave it on Metal3, while the channel's long
wires run on the same vertical layers, Metal2 and Metal4. In the west and
east arms each pin has a Metal2 track of its own into the channel, and the
long wires run on Metal3 and Metal5. The north and south channels therefore
need more room than the west and east ones. A wider north and south
channel, or a return bus and request path that leave the channel on the
horizontal layers, was the next change to try; section 3.6 shows that the
cause was elsewhere.

3.6 Registers and ties away from the turned macros' pins
--------------------------------------------------------

Counting the nets of top-groute-8's placement that have pins on both sides
of a line across a channel gave about 470 across the middle of a north
channel against 290 across a west one. The extra nets were the SRAMs'
``A_DIN`` and ``A_DOUT`` nets, the merge logic's nets and about 160 nets of
tie cells. On average the read data and forwarding registers of a turned
macro stood 165 um from their pins (35 um on an unturned one), and its
tie cells 250 um (4 to 8 um).

.. code-block:: text

   u_bank[0].bank/u_sram/u_macro MX   mean 36.2 um  max 100.1 um  (pin to register)
   u_bank[4].bank/u_sram/u_macro R90  mean 168.9 um max 455.2 um
   TIE u_bank[4].bank n=207 mean=276.8 max=344.5
   TIE u_bank[0].bank n=207 mean=4.2 max=8.0

``repair_tie_fanout`` puts a turned macro's ties where the pins would lie
on an unturned macro, and the placer leaves them there. The placement
stage now fixes each read data and forwarding register, and each tie of an
SRAM pin, beside its pin for both global placements, and releases them for
legalisation. The runs that settled this are listed in the following table
(global route before its repair, both corners loaded).

============== ================================================= ========== ========== =========
Run            Change                                            Overflow   WNS (ns)   Hold (ns)
============== ================================================= ========== ========== =========
top-groute-9   registers fixed in all four arms                  33,478     -2.10      -1.51
top-groute-10  and ties                                          12,608     -2.13      -1.73
top-groute-11  registers and ties of the turned macros only      1,485      -1.85      -2.19
============== ================================================= ========== ========== =========

In top-groute-9 and -10 the legaliser pushed the west and east channels'
other cells up to 60 um along them, past the fixed rows at the pin edge,
and those channels overflowed where they had been clear; a run that kept
the fixed cells through legalisation failed its region check (run
top-place-14). The north and south channels were clear from top-groute-10
on. Top-groute-11 also had the first buffered ``scan_en``: it had been held
by case analysis in both modes, so ``buffer_ports`` and ``repair_design``
had left one net of 7,466 loads with 180 ns of slew at the ``SCE`` pins.
It is now free during both and held again before setup repair.

3.7 East I/O strip
------------------

The 1,485 edges of top-groute-11 lay in the east I/O strip and over the
east arm's macros beside it, on the nets of the streamer's output FIFO
(``pix_tdata``, ``fifo_data`` and the pointer decodes). The FIFO filled 85%
of the 85.28 um strip, and its pointers sat in the centre, 800 um away.
The strip is now 120 um wide, the die 2,854.60 um, and the pointers join
the FIFO in the strip (top-place-15, top-cts-5). The global route then
overflowed on 89 edges (top-groute-12), each a wire on Metal5 over a
turned macro in a gcell that the global router counts with no Metal5
capacity beside the supply via pads.

3.8 Channel roots of the arm clocks
-----------------------------------

Metal5 without reserve left 79 edges (top-groute-13) and 30 rip-up rounds
10 (top-groute-14). Four of those ten were branches of the arm clock trees
from one channel of an arm to the other. An arm's two channels lie on
either side of two macros that no wire can cross, so the router took the
other such branches round through the centre: with the same 30 rounds and
the last ten edges let through (top-groute-15), the slack at global route
was -2.90 ns and the hold slack -3.44 ns, and the incremental route after
the first repair stopped on its congestion (GRT-0232). Each channel now has a root
buffer at its mouth, driven by the arm's gate, which takes the channel's
450 clock pins (448 registers and two SRAMs), and the tree builder builds a
tree for each (top-cts-6).

.. code-block:: text

   [INFO FLW-0073] channel root arm_root_1_0: 450 clock pins
   [INFO CTS-0011]  Clock net "arm_clk_1_0_regs" for registers has 448 sinks.

The global route of top-cts-6 has no overflow. The first such run
(top-groute-16) was stopped after the route, since its zone table had read
the previous run's congestion report, which the router does not write when
nothing overflows; the stage now deletes it first. Top-groute-17 is the
same route with the table fixed.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          539152        223343           41.42%             0 /  0 /  0
   Metal3          644420        237521           36.86%             0 /  0 /  0
   Metal4          576493        143944           24.97%             0 /  0 /  0
   Metal5          825523        125683           15.22%             0 /  0 /  0
   Total          2585588        730491           28.25%             0 /  0 /  0

The wire length fell from 7.72 m (top-groute-8) to 6.47 m. The slack at
global route before its repair is -0.53 ns and the hold slack -1.22 ns,
with both corners loaded. After the stage's repair and antenna diodes
(0 antenna violations in the global route's check) it is -0.22 ns
(TNS -1.02 ns) and the hold slack -0.24 ns (TNS -0.35 ns). The worst hold
path runs from the distributor's ``tri_count`` into the scan input of the
window controller's ``win_taken``, with 0.62 ns between their clock
arrivals; hold repair gave up on it within its setup margin (RSZ-0064).

4. Detailed route, GDS and the first sign-off run
=================================================

4.1 Detailed route (top-route-1)
--------------------------------

Detailed routing of top-groute-17 on 8 threads took 1 hour 36 minutes, 18
of them in pin access. It started from 59,652 violations, mostly Metal2
shorts and spacing, fell to 2,716 in the third round and to 2 in the
eighth, and ended with none in round 64.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 59652.
   [INFO DRT-0199]   Number of violations = 2716.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 5397655 um.

The router's antenna check then found 163 nets; one round of diodes and a
second detailed route (another 18 minutes of pin access) left none, and
114,180 filler cells went in.

4.2 ECO stage (top-eco-1)
-------------------------

On its own extraction the routed top read -0.37 ns of setup slack
(TNS -2.81 ns) and -0.02 ns of hold slack. The ECO stage resized 36 cells,
added 16 hold buffers and 4 other cells, and took the wires off the 318
nets that they touch, but its detailed route stopped at once:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(116.64, 1123.92) end=(117.645, 1125.95), layer Metal2 on net net1029

The router read the wires of untouched nets back as diagonals. The cause
was later found in the stage's own extraction, which reorders every net's
wire into one path (record: ECO stage on the routed top, runs top-eco-2 to
top-eco-6). Until then the stage ran with ``TOP_ECO_REPAIR=0`` and passed
the routed database on unchanged, and the final views, the GDS and the
sign-off run below come from the routed database without repair.

4.3 Sign-off (top-signoff-1)
----------------------------

``signoff run signoff/sterna_vsr.toml`` on commit 6f3465d ran every check
of both modes in 45 minutes (DRC alone 45 minutes of it, in parallel with
the rest). The verdict was FAIL, because the pending file still held the
rows of checks that now pass; those rows are gone. The checks that pass on
the routed top are lock, design, size, bench, coverage, mutants, gatesim,
equiv, rtl, crossings, placement, macros, grid, antenna, power, ir,
corners, parasitics, levels (with the lane's own full run of this
session), exceptions, constrained, sdc and goals. The structure check's
only misses were ports that the specification leaves unread or constant,
now listed under ``[[allow]]`` with their reasons; a run of that check
alone on the same database with them (``--only structure``) passed 7 of 7
items. The rest fail as follows.

.. code-block:: text

   OPEN  routing  fail shorts: 2 shorts: VSS to scan_in[4] on Metal2 at 875.553 0.048 um, VSS to scan_out[5] on Metal2 at 1923.908 0.048 um
   OPEN  drc      fail rule/NW.b1: 1727 ... (1708.50, 1984.50); rule/NBL.d: 1836; rule/NBL.c: 46; rule/TM1.b: 9 at (921.51, 785.00) ...; rule/M2.a: 2 at (1923.90, 0.07)
   OPEN  lvs      fail shorts: 1 shorts: VSS with scan_in[4] with scan_out[5]
   OPEN  slack    fail setup/func/slow_1p08V_125C: -0.64027 ns, tri_tdata[24] to u_dist/spare_data[24]$_DFFE_PP_/D; 111 of 16695 endpoints miss
                  fail hold/func/fast_1p32V_m40C: -0.001489 ns, u_regs/stream_age[6]$_SDFFE_PN0P_/Q to u_streamer/str_urgent$_SDFF_PN0_/D
   OPEN  clocks   fail port_skew/func/slow_1p08V_125C/clk: 1.4689 ns (at most 0.5), u_dist/spare_data[65]$_DFFE_PP_/CLK at 4.649, mean 3.18
                  fail slew/func/typ_1p20V_25C: 227.34 ps (at most 150), u_streamer/beat_count[6]$_SDFF_PN0_/CLK
   OPEN  electrical  slew: 125 pins over at the slow corner, worst u_bank[4].bank/u_sram/u_macro/A_ADDR[1] 2.062 ns (at most 0.5952)

The causes, as far as they were read:

* The two shorts and the M2.a markers lie on the south die edge, where the
  supply rail of the first row lies half outside the die (GRT-0041) and the
  south-edge pins ``scan_in[4]`` and ``scan_out[5]`` sit on it.
* NW.b1, NBL.c and NBL.d lie along the SRAM edges: the placement keeps a
  1 um halo around each macro, and the kit wants 1.8 to 3.2 um between a
  macro's buried n-layer and a cell's n-well. Cells fixed at the turned
  macros' pins (section 3.6) stand at that halo along the whole pin edge.
* TM1.b lies where the turned macros' TopMetal1 stripes end beside the
  core grid's at the south arm's mouth (y = 785 um).
* The setup misses are the triangle input budget into the distributor's
  spare registers, which sit at the end of the distributor's gated tree,
  1.5 ns later than the mean clock arrival of the port registers; the same
  spread fails the clocks check's port skew.

Each of these needs a new placement (a halo of at least 3.2 um, pins off
the edge rail, the grid's stripe ends) or a working ECO route, so none was
fixed in this session. The figures of the run are in the following table.

============================ ==================== ==========================
Figure                       Value                Limit
============================ ==================== ==========================
die                          2,854.60 x 2,649.32  aspect 1.0 to 1.25
utilisation                  82.4%                (macros and lanes counted)
placed cells (top)           68,368
wire length                  5.42 m
setup slack, slow            -0.640 ns            >= 0
hold slack, fast             -0.0015 ns           >= 0
hold slack, slow             +0.088 ns            >= 0
port skew, slow              1.47 ns              0.5 ns
IR drop                      0.104% (1.25 mV)     2%
power                        228.4 mW             (150.0 mW in the SRAMs)
clock power                  35.2 mW
============================ ==================== ==========================

4.4 Sign-off with the pending list (top-signoff-2)
--------------------------------------------------

The same full run on commit ffca5b5, on the same layout, ended with every
failing item on the pending list:

.. code-block:: text

   SIGNOFF OPEN sterna_vsr (not signed off): 24 passed; open: routing, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults

Its figures equal top-signoff-1's.

5. What was not run
===================

The ECO repair of the routed top (section 4.2), and with it a sign-off run
free of timing misses, and a new placement for the SRAM-edge and die-edge
faults.
