..
   ===========================================================================
   spec.rst : Sterna-VSR specification
   ===========================================================================

==========================
Sterna-VSR specification
==========================

1. Design
=========

Sterna-VSR is the slice rasterizer of a volumetric display controller. The
display sweeps a plane about a vertical axis and shows 512 slices a turn.
Each slice is a half-plane through the axis, imaged as 128 radial by 128
vertical pixels of 4 bits. The block takes a triangle scene on an AXI4-Stream
input, renders it into a window of four adjacent slices, and sends each
finished window to the projector interface on a second AXI4-Stream. The
scene is sent again by the memory reader for every window.

The block is built in IHP SG13G2 for 120 MHz. It has two levels. The top
level ``sterna_vsr`` contains the distributor, the crossbar, sixteen bank
controllers with their SRAM macros, the streamer, the window controller and
the AXI4-Lite registers. The partition ``vsr_lane`` is hardened once and
placed four times (``u_lane0`` to ``u_lane3``).

The data flow is as follows. The distributor culls triangles that lie
outside the window's wedge and deals the rest to the four lanes. A lane tests
each triangle against six planes, finds the two edge crossings of every
crossed plane through a pipelined reciprocal, and walks the segment between
them with a line DDA, one pixel a cycle. A three-tap angular filter gives
full weight to the segment's own slice and a programmable fraction to each
neighbouring slice. Pixels of one buffer word are merged into one update.
Updates cross a 4-to-16 crossbar to the bank controllers, which read the
word, add the increments with saturation and write it back. The slice buffer
holds two windows. One window renders while the streamer sends the other and
clears it.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two clock inputs, listed in the following table.

========== ============= ========= ================================================
Clock      Frequency     Period    Use
========== ============= ========= ================================================
clk        120 MHz       8.333 ns  core, lanes, banks, streamer
lite_clk   60 MHz        16.667 ns AXI4-Lite slave and its registers
========== ============= ========= ================================================

``lite_clk`` is made outside the block by dividing the source of ``clk`` by
two. Every rising edge of ``lite_clk`` coincides with a rising edge of
``clk`` at the pins. The two clocks are timed together as related clocks, and
no crossing between them has a synchronizer. A signal of the ``clk`` domain
that the ``lite_clk`` registers must see as an event is held for exactly two
``clk`` cycles, so exactly one ``lite_clk`` edge samples it.

2.2 Resets
----------

Each clock domain has its own active-low reset input, ``rst_n`` for ``clk``
and ``lite_rst_n`` for ``lite_clk``. Both are synchronous in assertion and in
release. A two-stage synchronizer without asynchronous clear samples each
reset pin in its own domain, and every register of the domain is reset
synchronously from the synchronizer's output. An asynchronous assertion
would change registers of one domain between clock edges while they feed
running registers of the other domain, which have no synchronizer. While
``scan_en`` is 1 the synchronized resets are held inactive, so a pattern
shifted through the synchronizer stages never clears the chains.

The minimum reset lengths are given in the following table. They cover the
synchronizer, the registered reset of the lanes and the clock-gate enables,
which are forced on while their reset is asserted.

=============== ================================== ==========================
Reset           Minimum length                     Domain reset after assertion
=============== ================================== ==========================
rst_n           8 cycles of clk (4 of lite_clk)    top within 4 cycles, lanes within 5
lite_rst_n      4 cycles of lite_clk (8 of clk)    within 3 cycles of lite_clk
=============== ================================== ==========================

Either reset can be asserted alone, and both can be asserted together.
Asserting ``rst_n`` alone abandons any window that is being rendered or
streamed. ``pix_tvalid`` falls, and ``tri_tready`` and ``win_ready`` stay low
while the core is in reset. After release the window controller clears both
halves of the slice buffer, which takes 512 cycles, and ``win_ready`` stays
low until the clear has finished. The first ``clk`` edge that samples
``win_ready`` at 1 is the 516th after the first edge that samples ``rst_n``
high. The AXI4-Lite registers other than TRIANGLES keep their values, and the
core reset records no event in them.

Asserting ``lite_rst_n`` alone returns the AXI4-Lite registers other than
TRIANGLES to their reset values. The core keeps running, and a window in
progress completes with the filter weight that it sampled at its start.

No port accepts a transfer while the logic behind it is in reset. The
AXI4-Lite channels hold ``awready``, ``wready`` and ``arready`` low and give
no response during a ``lite_clk`` reset. The triangle stream and the window
start hold their ready signals low during a ``clk`` reset.

2.3 Modes
---------

The block has a functional mode ``func`` and a scan shift mode ``shift``. In
``shift``, ``scan_en`` is 1 and both clocks run at 25 MHz (40 ns). Every
flip-flop is a scan flip-flop. The chains are listed in section 11.

3. Interfaces
=============

The interfaces at the top level are listed below. The budgets are the
external input and output delays, counted from the mean clock arrival at the
registers. Every port is described bit by bit in the Sterna-VSR interface
specification.

============================ ======== ========== ======= ===========
Interface                    Prefix   Clock      Edge    Budget
============================ ======== ========== ======= ===========
Triangle stream, slave       tri\_    clk        west    4.2 ns
Window start                 win\_    clk        west    4.2 ns
Pixel stream, master         pix\_    clk        east    3.3 ns
Control, AXI4-Lite slave     axil\_   lite_clk   west    7.5 ns
Scan                         scan\_   both       south   10 ns in shift
============================ ======== ========== ======= ===========

4. Rendering function
=====================

4.1 Coordinates
---------------

Vertex coordinates are signed 12-bit integers in units of 1/16 pixel, with
the same scale on all three axes. The rotation axis is the line x = y = 0.
Slice s (0 to 511) is the half-plane at the angle 2 pi s / 512, measured from
the +x axis toward +y, with radius r >= 0. A point of radius r and height z
lies in radial pixel q = floor(r / 16) and row w = floor(z / 16) + 64. Pixels
with q or w outside 0 to 127 are dropped, so the image spans radii 0 to 2047
and heights -1024 to 1023.

4.2 Triangle beat
-----------------

One triangle arrives in each beat of the triangle stream. The fields of
``tri_tdata`` are given in the following table.

=========== ============ ==============================================
Bits        Field        Meaning
=========== ============ ==============================================
11:0        x0           vertex 0, signed
23:12       y0
35:24       z0
47:36       x1           vertex 1
59:48       y1
71:60       z1
83:72       x2           vertex 2
95:84       y2
107:96      z2
115:108     intensity    unsigned
126:116     reserved     ignored
127         empty        1 = the beat carries no triangle
=========== ============ ==============================================

``tri_tlast`` marks the last beat of a window's scene. A beat with bit 127
set is dropped after its ``tri_tlast`` has been taken, so an empty scene is
a single such beat.

4.3 Window and planes
---------------------

A window is the four slices s0 to s0+3 (modulo 512), where s0 is the
``win_slice`` value taken at the window-start handshake. The lanes test six
planes, p = 0 to 5, at the slices s0-1+p. Plane p belongs to window slice
k = p-1, so planes 0 and 5 lie outside the window and contribute only to
their neighbours through the filter.

4.4 Sine table
--------------

The sine and cosine of every plane come from a quarter-wave table of 129
entries, T[k] = floor(16384 sin(pi k / 256) + 0.5) for k = 0 to 128. The
entry for 90 degrees is included, because 512 slices place 129 sample points
on a quarter wave. With k = s[6:0] and the quadrant s[8:7], the signed sine is
T[k], T[128-k], -T[k] and -T[128-k] in quadrants 0 to 3. The cosine of slice s
is the sine of slice s+128.

4.5 Plane terms and cull
------------------------

For a plane with sine S and cosine C, a vertex (x, y) has the signed distance
d = C y - S x and the radial coordinate rho = C x + S y. Both are exact
integers (28 bits signed are enough). The distributor drops a triangle if all
three vertices have d < 0 for plane 0, or all three have d > 0 for plane 5.
This test is conservative. A triangle that survives it but lies behind the
axis produces only pixels of negative radius, which are dropped. The cull
computes plane 0 in one cycle and plane 5 in the next with six multipliers,
so the distributor takes at most one beat every two cycles. A culled
triangle therefore costs two cycles of the triangle stream.

Beats are taken into a two-entry input skid in the west I/O strip behind a
registered ``tri_tready``. Each beat then crosses the west arm in a cycle of
its own into a two-entry skid at the cull in the centre. The input skid
sends a beat only while it holds a credit for a free cull entry, and a
credit returns two cycles after its entry empties, so the cull's stall never
reaches the west edge within one cycle. The two entries keep the cull busy
at its rate of one beat every two cycles.

The distributor deals the surviving triangles round robin. At each window
start a pointer is set to lane 0. A triangle goes to the first lane at or
after the pointer that can take it, and the pointer moves to the lane after
that one. After the ``tri_tlast`` beat, and after its triangle if it carries
one, every lane receives an end-of-window marker.

4.6 Edge crossings
------------------

A vertex is negative when d < 0. A plane with all three vertices on one side
gives no segment. Otherwise exactly two of the edges e0 = (0, 1),
e1 = (1, 2) and e2 = (2, 0) join a negative vertex to a non-negative one. The
lower-numbered edge gives the segment's start A and the other its end B.

The crossing of edge (i, j) is computed as follows, where >>> is an
arithmetic shift to the right (rounding toward minus infinity).

.. code-block:: text

   D_i   = d_i >>> 10            D_j = d_j >>> 10
   num   = |D_i|                 den = |D_i - D_j|          (1 <= den < 2^17)
   sh    = 16 - floor(log2(den))
   den_n = den << sh                                        (2^16 <= den_n < 2^17)
   recip = floor((2^34 - 1) / den_n)                        (2^17 <= recip < 2^18)
   t     = min(65535, (num * recip) >> (18 - sh))
   R_i   = rho_i >>> 14          R_j = rho_j >>> 14
   r     = R_i + ((t * (R_j - R_i)) >>> 16)
   z     = z_i + ((t * (z_j - z_i)) >>> 16)
   q     = r >>> 4               w = (z >>> 4) + 64

The reciprocal is the only division. It is computed by a pipelined
restoring divider on the normalized denominator.

4.7 Segment walk
----------------

The segment from A = (qa, wa) to B = (qb, wb) is walked one pixel a cycle,
with both ends included, by the all-octant Bresenham form below. A segment
takes max(abs(qb - qa), abs(wb - wa)) + 1 pixel steps. A step whose pixel lies outside
the image is dropped but still takes its cycle.

.. code-block:: text

   dx = qb - qa     sx = (dx >= 0) ? 1 : -1     ax = |dx|
   dy = wb - wa     sy = (dy >= 0) ? 1 : -1     ay = |dy|
   err = ax - ay    (x, y) = (qa, wa)
   loop
       emit (x, y)
       stop if x == qb and y == wb
       e2 = 2 err
       if e2 > -ay then err = err - ay, x = x + sx
       if e2 <  ax then err = err + ax, y = y + sy

4.8 Angular filter and updates
------------------------------

A segment of plane p adds to window slice k = p-1 the full weight
I >> 4 and to slices k-1 and k+1 the fraction (I F) >> 12, where I is the
triangle's intensity and F the filter weight of the FILTER register, taken at
the window start. Slices outside 0 to 3 receive nothing.

Consecutive in-range pixels of one segment that fall into one buffer word
(the same row and the same q >> 2) are merged into one update. An update is
sent when the next pixel lies in another word, lies outside the image, or the
segment ends. The update format is given in the following table.

========= ========= =====================================================
Bits      Field     Meaning
========= ========= =====================================================
6:0       z         row w
11:7      c         word column, q >> 2
15:12     mask      bit j set for radial pixel 4c+j
31:16     inc       increment of window slice s in bits 16+4s+3 to 16+4s
========= ========= =====================================================

5. Slice buffer
===============

5.1 Words, banks and addresses
------------------------------

The buffer has 16 banks, each one ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macro
behind the wrapper ``vsr_sram_512x64``. A word holds radial pixels 4c to 4c+3
of row z for the four slices of the window. Radial pixel j of slice s lies in
bits 16j+4s+3 to 16j+4s. Word (z, c) of half h is placed as follows.

.. code-block:: text

   bank = { z[1:0], c[1:0] ^ { z[3]^z[2], z[3] } }
   addr = { h, z[6:2], c[4:2] }

Consecutive rows and consecutive word columns fall into different banks. A
vertical walk at one radius visits all 16 banks, and so do the 45-degree lines
r = z and r + z = 127 of a cone about the axis. Bank b lies in arm b >> 2
(0 west, 1 north, 2 east, 3 south). Banks 2m and 2m+1 of an arm face each
other across channel m.

5.2 Update path
---------------

Every bank has the same register stages, so an update reaches every bank
with the same latency. The stages are listed in the following table, counted
in clock edges from the lane's port register.

===== ============================================== ===================
Edge  Register                                       Place
===== ============================================== ===================
0     lane port register launches the update         lane, inner corner
1     crossbar input skid, 4 entries a lane          centre, beside the lane
2     arbitration grant                              centre
3     arm transport                                  mouth of the bank's channel
4     bank request, drives A_ADDR, A_MEN, A_REN      channel, at the address pins
5     SRAM captures the read                         macro
6     read data register at A_DOUT                   channel
7     SRAM captures the merged write                 macro
===== ============================================== ===================

An update that meets no contention is therefore written into its macro
exactly 7 cycles after it leaves the lane's port register.

5.3 Slot rule and forwarding
----------------------------

A request held in the bank request register at edge t reads at t+1 and
writes at t+3. A bank is therefore never granted in two cycles that lie two
apart, while grants in consecutive cycles are allowed. A bank sustains 0.5
updates a cycle, and 16 banks give 8 against at most 4 from the lanes.

The six planes of a triangle cut it along nearly the same line, so a lane
updates many words once for each plane, and one bank can take a fifth of
its updates. When the four lanes walk triangles of one bank pattern, every
lane asks that bank for the same share, and the window takes at least twice
as many cycles as its busiest bank has updates, whatever the arbitration.
The bench windows in the following table were built to do so. Each deals
one triangle of at most 55 pixel steps 4,096 times, or, in
``lockstep_rows``, four copies 16 rows apart in turn.

============== ============= =================== ============ ============
Window         Busiest bank  Updates on the bank Bound        Measured
============== ============= =================== ============ ============
lockstep       5             40,960              81,920       81,986
lockstep_rows  5             40,960              81,920       81,986
shape_load     9             53,248              106,496      106,562
shape_mask     12            36,864              73,728       73,806
shape_words    11            32,768              65,536       65,616
============== ============= =================== ============ ============

The bounds come from ``model/bank_load.py`` (run bank-load-1) and the
measured cycles from the bench runs ``lockstep`` and ``lockstep_shapes``
(bench-shapes-1). A store that merges a lane's updates of one word lowers a
bank's accesses only where the lane revisits that word. The triangle of
``shape_words`` has eight distinct words on bank 11, so no merge store
brings its window below 65,536 cycles. A queue of 16 in each lane port that
merged updates of one word and mask closed the ``lockstep`` windows in
56,713 and 56,698 cycles but left ``shape_mask`` and ``shape_words`` at
73,806 and 65,612 (bench-shapes-2). No bank map closes every shape either,
since any map puts two words of a block of 9 rows and 3 word columns in one
bank, and a triangle of 54 steps can revisit both on each of its six
planes. The design merges no updates, so the limit of section 6 holds with
the lanes in step only where no bank takes more than about 29,960 of the
window's updates.

Each lane receives at most one grant a cycle. A lane's first choice is the
oldest entry of its skid that the ordering rules allow and whose bank is
free under the slot rule. Each bank then grants one of the lanes that chose
it, in round-robin order over the lanes. A lane that loses tries its
second-oldest eligible entry in the same cycle, on a bank that no first
choice asked for. Any entry of a lane's skid can be granted, so an update
refused by a busy bank does not hold back that lane's updates to other
banks. Entries of one lane to one bank are granted in their order, and no
entry passes an end-of-window marker in either direction.

The streamer's request is granted on its bank only when no lane's first
choice asks for that bank, and before a lane's second choice. Once it has
waited STREAM_AGE cycles it is granted ahead of the lanes.

Saturating additions of non-negative increments commute, so the order of
updates to one word is free. Grants in consecutive cycles to one address are
the only hazard. The second update then merges with the first update's write
data, held in a forwarding register that every write loads, instead of its
stale read data. A grant three or more cycles later reads the written word
from the macro.

5.4 Streaming and clearing
--------------------------

The streamer sends a finished window as 4,096 words of 64 bits, with c
counting fastest and then z, that is word k = 32 z + c. ``pix_tlast`` is set
on word 4,095. The streamer's read requests use the same slots as the lanes
at the lowest priority, and an aging counter raises a request above the lanes
once it has waited STREAM_AGE cycles. The merge value of a stream read is
zero, so every word is cleared as it is read. The two banks of a channel
never return in the same cycle, so their read data is selected beside the
macros and one 64-bit bus a channel runs to the channel mouth. The data
returns to the centre with a fixed latency through a register at each
channel mouth (8 in all) and a gather register. A read is
written into the output buffer 7 cycles after its grant. The output buffer
holds 10 words, which covers the credit round trip of 10 cycles at one beat
a cycle. The streamer reserves a place in it before each read. A window
streams in 4,104 cycles, counted with its handover edge (section 5.5), when
``pix_tready`` stays 1 and no other window renders meanwhile. Its first beat
is then taken at the 8th edge after the handover and its last beat at the
4,103rd. EVENTS bit 1 is set and STREAMS counts the window at the
``lite_clk`` edge that is the second or third ``clk`` edge after the edge
that takes the last beat. The lanes and the streamer never address the same
word, because they work in different halves.

After ``rst_n`` is released, the window controller clears both halves with
write-only requests, one a cycle in every bank, which takes 512 cycles.

5.5 Window handover
-------------------

The ``tri_tlast`` beat sends an end-of-window marker through the distributor
to every lane. Each lane passes the marker behind its last update, and the
crossbar passes it behind the last grant of that lane. A window is complete
when all four markers have left the bank pipelines. No update passes a
marker. The streamer has finished a half when the half's last beat has been
taken. The finished half is streamed as soon as the streamer has finished
the other half, and the other half then becomes the render half.
``win_ready`` is 1 only while the render half is clear and no window is
rendering. A window's handover to the streamer is the first edge after its
``tri_tlast`` beat that samples ``win_ready`` at 1. A window that has waited
for the streamer is handed over at the fourth edge after the edge that takes
the previous window's last beat.

6. Throughput and latency
=========================

The display shows 8,000 slices a second, which is 2,000 windows a second and
60,000 cycles a window. A lane tests one triangle against six planes in
6 x TEST_INTERVAL cycles. TEST_INTERVAL is 3, the setting that brings the
lane nearest its planned 17,000 cells (section 14). Four lanes then test
4,096 triangles in 18,432 cycles. The walks overlap the tests through a
segment queue in each lane, and they bind first. A lane walks at most one
pixel step a cycle and receives a quarter of the triangles.

The supported load is 4,096 triangles a window with at most 55 pixel steps a
triangle over the six planes, about 225,000 pixel steps a window. A window
at that load closes within 60,000 cycles, counted from the window-start
handshake to the first pixel beat of the window. With the four lanes walking
triangles of one bank pattern, a window takes at least twice its busiest
bank's updates and can miss this (section 5.3). Streaming a window takes at
least 4,096 cycles and overlaps the next window.

7. Timing budgets
=================

The SRAM's clock-to-output time is up to 6.73 ns at the slow corner, or
7.07 ns with the 5% derate. With 0.25 ns of uncertainty and the flip-flop's
setup time, about 0.9 ns remains for the wire and the clock skew. The read
data register must therefore be placed within a few tens of microns of each
``A_DOUT`` pin, with its clock no earlier than the macro's. The merge path
has a full cycle. The SRAM's input hold time is up to 1.05 ns at the slow
corner and 0.41 ns at the fast corner, so the SRAM clock pins arrive ahead
of their channel's registers by a designed offset (section 9), and hold
buffers make up what the offset leaves. The longest wires (I/O strip to centre, centre to arm mouth,
mouth to address pins, far read-data bit to the mouth) are under 900 um each,
and each has its own register stage.

The placed slow-corner timing, with scan flip-flops, clock gates, 5% derates
and the uncertainty, must lie within 5% of the period before routing starts.

Wire capacitance is taken per corner as in sign-off: the kit's extraction
is nominal, and the slow corner scales every capacitance by 1.12 and the
fast corner by 0.88, resistance unchanged. Every stage of the top's flow
uses the same factors, in its wire estimates and on its extraction, and so
do the hand-off views. With the nominal value at both corners the routed
top read -0.11 ns of setup in its own stage where sign-off read -0.669 ns
(run top-signoff-3).

7.1 Lane port budgets
---------------------

Every lane output is driven straight from a flip-flop, and every lane input
goes into flip-flops through a few gates. The cycle is split at every lane
port between the lane and the top, counted from the mean clock arrival at
the lane's registers, and both levels are held to the split. The lane is
constrained with the top's share as its external delay. The top's share is
checked on the top's sign-off timing by ``make lane-budgets``, which takes
each lane pin's slack from the top's run and subtracts the lane's own
slack at that port, that is, it times the top as if every lane port used
its whole share. The split is given in the following table (ns, 0.25 ns of
uncertainty in every cycle). Every port is driven by an ``sg13g2_buf_4``
and every output carries 20 fF.

================== ================================= ================================== ===== ===== ===== =========
Group              Inputs                            Outputs                            Top   Lane  Min   Max shift
================== ================================= ================================== ===== ===== ===== =========
Reset and enable   rst_n, clk_en                                                        4.2   3.883 0.0   4.2
Coefficient bus    coef_valid, coef_index, coef_data                                    4.2   3.883 0.0   4.2
Triangle port      tri_valid, tri_data, tri_marker                                      4.2   3.883 0.0   4.2
Triangle port                                        tri_ready                          7.083 1.0   0.0   7.083
Update port        upd_ready                                                            4.2   3.883 0.0   4.2
Update port                                          upd_valid, upd_data, upd_marker    7.083 1.0   0.0   7.083
Scan enable        scan_en                                                              4.2   3.883 0.0   10.0
Scan               scan_in                                                              6.583 1.5   0.0   10.0
Scan                                                 scan_out                           6.583 1.5   0.0   10.0
================== ================================= ================================== ===== ===== ===== =========

The split follows the wiring. An update output crosses from the lane's
inner corner into the crossbar's skid in the centre, where it is decoded
and compared with the waiting entries, and release 1.3 took about 7.06 ns
for that side (flat-sta-17 and lane-signoff-19). The lane's inputs took
3.65 to 3.9 ns at the top and at most 3.56 ns inside the lane
(``upd_ready``, which passes three levels of fanout buffers). Each scan
chain enters a lane from one of the top's scan inputs, so the top's side
of ``scan_in`` holds that port's 3.0 ns of external delay and a wire across
the die, 5.477 ns into lane 3 on release 1.4's layout (run
lane-budgets-2), while the lane's side is the wire to the chain's first
flip-flop. ``scan_in`` therefore has the split of ``scan_out``. The hold
side stays at 0.0 ns in the lane and is timed at the top against the
lane's own early arcs.

8. Floorplan
============

8.1 Top level
-------------

Four arms of four macros form a cross around a central square, and the four
lanes sit in the corners. Each arm holds two face-to-face pairs of macros,
with a bank channel between the macros of a pair and 15 um between the
pairs. The two bank controllers of a channel sit along the pin edges of
their macros.

The channel width follows from the bank controller's synthesized area. One
``vsr_bank`` has 224 flip-flops and 726 other cells, about 16,500 um2 with
plain flip-flops and 19,700 um2 with scan flip-flops. Two controllers at 60%
density need 65,700 um2, which is 84 um across a channel of 784.48 um. Hold
buffers on the macro inputs and the tie cells of the BIST pins raise this to
the planned 100 um. An arm is then 4 x 191.34 + 2 x 100 + 15 = 980 um wide
and one macro, 784.48 um, long.

The west and east arms use unrotated and mirrored macros, so their channels
run east to west. The north and south arms use rotated macros, so their
channels run north to south. Every channel opens onto the central square,
which holds the crossbar, the distributor, the window controller, the
registers and the streamer's gather. The central square is 50 um wider than
an arm on each side, 1,080 um in all, so each lane meets the centre along a
50 um channel instead of at a point. The west and east arms stand back 80 um
from the die edge, which leaves an I/O strip along each of those edges for
the port buffers and the first and last registers of the streams. Each lane
keeps 50 um from the two arms beside it, so a lane wider than its quadrant
pushes the west and east arms further from the die edge. The lane is
869.76 um wide (section 8.5), which overhangs the 784.48 + 80 um left for it
by 5.28 um, so the west I/O strip is 85.28 um wide. The east I/O strip also
holds the streamer's output FIFO with its pointers, which filled 85% of an
85.28 um strip and overflowed its vertical routing at global route (run
top-groute-11), so it is 120 um wide. The die is then
85.28 + 2 x 784.48 + 1,080.36 + 120 = 2,854.60 um wide and
2 x 784.48 + 1,080.36 = 2,649.32 um high, an aspect of 1.08.

The macros and lanes stand on the die edge, but the core with its rows lies
3.84 um (eight sites) inside the die on the west and east and 3.78 um (one
row) on the south and north. The rails of the outermost rows, 0.44 um wide,
and their stacked vias then lie inside the die and clear of the edge pins,
which reach 0.72 um into the die. With the core on the die edge, the south
row's VSS rail lay half outside the die and was shorted to the pins
``scan_in[4]`` and ``scan_out[5]`` (run top-signoff-2). The grid's stripe
offsets are counted from the core, so they are given less the inset and the
stripes stay where they were.

8.2 Pins and layers
-------------------

``tri_``, ``win_``, ``axil_``, the clocks and the resets are spread along
the west edge beside the west arm, and their first registers sit in the west
I/O strip. ``pix_`` lies on the east edge, with the streamer's output buffer
in the east I/O strip. ``scan_`` lies on the south edge.

The routing and supply layers of each level are given in the following
table.

=========== ================================= ===============================================
Level       Signals                           Supply
=========== ================================= ===============================================
vsr_lane    Metal1 to Metal4                  Metal1 rails, Metal5 and TopMetal1 straps
sterna_vsr  Metal1 to Metal5, Metal5 only     Metal1 rails, TopMetal1 and TopMetal2 grid
            over macros
=========== ================================= ===============================================

The lane's supply pins are on TopMetal1, and the top joins them from
TopMetal2. Inside the lane, TopMetal1 straps 2.2 um wide at a pitch of
75.6 um reach the Metal1 rails through via stacks, and Metal5 straps 2.2 um
wide at a pitch of 37.8 um, VDD and VSS alternating, lie in the middle of
rows and are joined to the TopMetal1 straps. Metal1 and Metal5 both run
horizontally, so the rails reach the Metal5 straps through TopMetal1, and a
Metal5 strap is kept off the rails, where it would block their via stacks. The SRAM supply pins run along Metal4 across each macro. The top's
grid reaches them only from TopMetal1 and TopMetal2, through stacked vias
whose Metal5 pads are the only supply shapes on Metal5 over a macro. Over the
west and east arms TopMetal2 stripes cross the pins, and over the rotated
macros of the north and south arms TopMetal1 stripes cross them. A check of
the project's own lists every supply shape on Metal5 over a macro.

The static drop limit of 3% a rail is shared as 2% at the top level and 1%
in the lane, since the drops of the two levels add.

8.3 Registers at the turned macros' pins
----------------------------------------

The read data register of each bank stands at its ``A_DOUT`` pin and the
forwarding register at its ``A_DIN`` pin (section 5). In the west and east
arms the placer keeps them within 35 um of their pins. In the north and
south arms it did not: they drifted 165 um along the channel on average,
the merge logic went with them, and about 470 nets crossed the middle of a
north channel against 290 in a west one, which overflowed the global route
along the north and south channels. The tie cells of the turned macros'
BIST and mask pins also stood 250 um from their pins. The placement stage
therefore fixes these 1,024 registers and 1,656 tie cells beside their pins
for both global placements and releases them for legalisation. Fixing the
west and east arms' registers as well made the legaliser push the rest of
their channels up to 60 um along them and overflowed those channels, so
only the turned macros get this (runs top-groute-9 to -11).

The address select and the three enables of each turned macro, whose pins
have a slew limit of 0.595 ns at the slow corner, are fixed beside their
pins in the same way (96 cells). Left to the placer, the address select of
bank 4 stood so far from its pin that the pin saw 2.06 ns after routing.

8.4 Macro keep-out
------------------

No cell may stand within 3.84 um of a macro. The kit asks for 3.2 um of
p-well between nBuLay regions of different nets (NBL.c), which is the
widest of the three well rules at a macro's edge (NW.b1 asks for 1.8 um and
NBL.d for 2.2 um). The SRAM's n-well reaches 0.225 um past its outline and
a cell's n-well 0.39 um past its own, so 3.815 um must lie between the
outlines, rounded up to eight sites. The same keep-out applies to the rows
cut around every macro and to the registers and tie cells fixed beside the
turned macros' pins. With 1 um, 1,727 NW.b1, 1,836 NBL.d and 46 NBL.c
markers lay along the SRAM edges (run top-signoff-2).

The wider keep-out costs each bank channel the rows given in the following
table. The cells of a bank controller (about 25,200 um2 with its ties and
repair buffers, placement stage) fill 74% of the half channel that is left
in the west and east arms and 71% in the north and south arms, so every
channel still holds its logic.

================ ======================= ================= ==================
Channel          Rows with 1 um          Rows with 3.84 um Site area (um2)
================ ======================= ================= ==================
west and east    25 rows of 784.5 um     23 rows           74,133 to 68,203
north and south  206 rows of 98.2 um     205 rows of 92.3  75,875 to 71,043
================ ======================= ================= ==================

The core's TopMetal1 stripes keep 3 um from the turned macros, whose own
TopMetal1 stripes end at the macro's edge on another pitch. At 1.13 um the
stripe ends at the south arm's mouth stood 1.23 um apart, against the
1.64 um of TM1.b.

8.5 Lane outline
----------------

The lane's outline is sized for 57% utilization of its cells after scan
replacement and tie insertion, with a core 0.9 times as high as it is wide.
Repair buffers at placement bring the placed lane to 59.7% with its
spare cells, inside the target of 58% +/- 2, and the clock tree raises it
to 64%. The outlines are given in the following table.

=============== ======================= ======== ==========================
Level           Die (um)                Aspect   Utilization
=============== ======================= ======== ==========================
vsr_lane        869.76 x 782.46         1.11     59.7% placed, 64% with tree
sterna_vsr      2,854.60 x 2,649.32     1.08     see the run records
=============== ======================= ======== ==========================

8.6 Spare cells
---------------

Both levels carry groups of spare cells, so that a change of function
after release can be made in the metal layers alone. A group serves a
change of a few gates and up to two registers. Its mix is given in the
following table. The lane's groups hold one register each, because two
would take the placed lane above 59.8%, near the top of its utilization
band.

=========================== ====== ====== ======================================
Cell                        Top    Lane   Inputs
=========================== ====== ====== ======================================
``sg13g2_sdfrbpq_1``        2      1      D, SCD, SCE tied low, RESET_B tied high
``sg13g2_nand2_1``          1      1      tied
``sg13g2_nor2_1``           1      1      tied
``sg13g2_inv_1``            2      2      tied
``sg13g2_mux2_1``           1      1      tied
``sg13g2_xor2_1``           1      1      tied
``sg13g2_a21oi_1``          1      1      tied
``sg13g2_o21ai_1``          1      1      tied
``sg13g2_buf_1``            2      2      tied
``sg13g2_antennanp``        2      2      open
``sg13g2_tiehi``            2      2      one drives the resets and some inputs
``sg13g2_tielo``            4      3      all but one drive the other inputs
=========================== ====== ====== ======================================

Every input is tied through the group's own tie cells, at most 8 pins to
a tie cell (the kit's fanout limit), and every output is open. The
unloaded tie-high and tie-low serve a change that needs a constant. The
diodes are there because a metal-only change cannot add one, and a new
wire to a gate input may need one.

The groups are placed once the placement stage has legalized and repaired
the cells, at sites chosen by a greedy cover of those cells, so that no
standard cell lies more than 150 um (straight line, to the group's box)
from a group. The cover radius is 135 um at both levels, which leaves room
for the clock tree and repair cells that come later. Each group is placed
on two rows beside its site and fixed, the placement is legalized again
around it, and its cells are kept from sizing, buffering and removal
(dont_touch on every cell but the registers, whose clock pins the tree
builder must reach). A cover made on the global placement left cells
258 um from a group after legalization (run top-place-26). The groups are
inserted after the scan chains are stitched, so no chain takes a spare
register, and the scan flush lists them as off the chains. The outline
is computed before the groups go in and stays as frozen.

Each spare register is a sink of the gated clock whose sinks lie nearest:
at the top the distributor's, crossbar's, streamer's or an arm's gate,
and in the lane the lane's gate. It therefore draws no clock power while
its gate is closed, a change needs no new clock branch, and the tree
builder keeps every leaf within 8 sinks. Its scan enable and scan input
are tied low and its reset high.

Every spare instance is named ``spare_gNN_*`` with the group's number,
and carries the group in the database property ``spare_group``. The RTL's
own registers ``spare_data``, ``spare_marker`` and ``spare_valid`` in the
lane are not spare cells. The hand-off views carry the list of every spare
cell of each level with its cell, group, location and, for a register,
its clock gate, group root and leaf buffer (``*_spares.csv``, written by
the flow from the final database).

A metal-only change may connect spare cells, reconnect the inputs of
existing cells and use the free output of a tie cell. It must leave every
cell, filler and diode where it is, because those are on the base layers.
A spare register reaches its clock from the leaf that already drives it;
its reset comes from a tie cell, so a change that needs the reset must
wire the local reset net to RESET_B and free the tie.

9. Clock structure and idle power
=================================

The ``clk`` root buffer sits in the centre. The trunk feeds four bank-group
clock gates, one at each arm mouth, the crossbar's gate, the distributor's
gate, the streamer's gate and the four lanes' clock ports. Each lane has a
clock gate at its own clock root, enabled by its ``clk_en`` port. Every gate
is an ``sg13g2_slgcp_1`` behind the wrapper ``vsr_clock_gate``, with its test
enable driven by ``scan_en``.

The enables are listed in the following table. Each is a register that rises
at the edge where the state that needs the clock is set, so the gate opens
for the next edge. Each is forced on while its domain is in reset and held
on for 3 cycles after the state ends. A lane's enable passes through one more
register at the top before the lane's port.

For the lanes the edges are exact. ``lane_clk_en`` is 1 after every ``clk``
edge at which the core reset is asserted or a window is open, and after each
of the three edges that follow, and 0 otherwise. A window is open from the
edge at which the window controller takes its start, one edge after the port
handshake, to the edge at which it has seen the end-of-window markers of all
four lanes leave the bank pipelines. Each lane's ``clk_en`` port is 1 after
every edge at which the core reset is asserted, and otherwise takes the
value that ``lane_clk_en`` had before the edge. The bench checks both after
every edge.

================= ===================================== ===========================================
Enable            Gated registers                       On while
================= ===================================== ===========================================
lane_clk_en       each lane (4 ports)                   a window is open or draining, reset
bank_clk_en       16 banks (4 gates), crossbar          clearing, rendering, streaming, reset
dist_clk_en       distributor's dealing stages          coefficient load and rendering, reset
stream_clk_en     streamer with its mouth registers     streaming, reset
================= ===================================== ===========================================

The window controller, the distributor's input registers, the reset
synchronizers and the AXI4-Lite registers stay ungated. With no triangles
and no streaming, only those registers and the clock trunk toggle, and the
standard-cell power must stay below 15% of full load. Both figures are
taken at the typical corner (1.20 V, 25 C, nominal extraction), the corner of
the sign-off power check, from the routed and extracted top with its lanes,
and the SRAMs' power is counted apart. Hold between the
gated lanes and the ungated top is closed on the top's clock tree against
the lanes' Liberty latency.

The clock tree stage places each arm's gate at the arm's mouth and gives
each of the arm's two channels a root buffer of its own at the channel's
mouth, driven by the gate, with the channel's registers, and a second one
for the channel's two SRAM clock pins (below). An arm's channels lie on either side of two macros that no wire
crosses, and one tree for the whole arm had branches from one channel to
the other that the global route took round through the centre (run
top-groute-15). The stage builds the trees with leaf clusters of 8 sinks
(the kit's fanout limit), each level sized for its load: ``sg13g2_buf_16``
at each tree's root, ``sg13g2_buf_8`` in the H-trees, ``sg13g2_buf_4`` at
the leaves, and a buffer every 200 um. The tree builder's own latency
balancing is turned off, since it padded the ungated trunk with chains of
up to 29 ``sg13g2_buf_16`` on its own estimates of the gated trees; the
latency trim below balances the groups on the timer's latencies. A buffer
beside each clock pin drives the wires from the pin, and every clock
buffer whose loads see more than 0.11 ns of slew at the slow corner on
placement parasitics is sized up a step. Every SDC sets a clock slew limit
of 0.15 ns at every corner, held at every pin of the clock network of both
levels (``make clock-slew``). Slews at the slow corner run about 1.4 times the typical
ones, so the limit keeps the typical corner near 110 ps, 40 ps inside
sign-off's 150 ps, a margin for the skew that the smaller leaves add
between two leaves. The lane's own tree is sized the
same way, with a buffer beside its clock pin and its gate beside the
tree's root. The lanes' clock pins are balanced with the insertion delay
of their Liberty views. The
top's stages and its sign-off read the lane's hand-off Liberty views, each
timed at its own corner's extraction (section 7), so that the top is
signed off with the views that go out with the lane. Hold is then repaired at the slow and fast corners, in the
functional mode and in shift mode.

The same stage gives a root buffer of its own to the ungated registers of
the west strip (``clk_root_west``, the distributor's input registers and the
window port) and of the centre (``clk_root_centre``), to the streamer's
registers in the east strip (``strip_root_east``) and to the lite registers
(``lite_root_west``). The clock groups are then the sinks below each root,
gate or lane clock pin, as given in the following table.

======================== ====== ==============================================
Group                    Sinks  Root
======================== ====== ==============================================
arm_root_A_P (8)         448    channel P of arm A, below the arm's gate
sram_root_A_P (8)        2      the two SRAM clock pins of channel P of arm
                                A, below the arm's gate, with a designed
                                offset (below)
u_xbar_gate              1,654  crossbar gate in the centre
u_stream_gate            626    streamer gate, registers in the centre
strip_root_east          669    below the streamer gate, east strip
u_dist_gate              530    distributor gate in the centre
clk_root_centre          52     ungated, centre
clk_root_west            253    ungated, west strip, fed from the ``clk`` pin
lite_root_west           75     ``lite_clk``, west strip
lane_root_L (4)          2      ungated, the reset and enable copies beside
                                lane L's ``rst_n`` and ``clk_en`` pins
u_lane0 to u_lane3       1      lane clock pin with its Liberty insertion delay
======================== ====== ==============================================

Each lane's reset and enable copies (``lane_rst_n[L]`` and ``lane_en[L]``)
are registers of their own, kept apart in synthesis by a keep attribute, and
``dist_rst_n`` is a third copy of the same reset. Synthesis had merged equal
registers on one clock, so that in release 1.0 one flip-flop drove the
resets of the distributor and of all four lanes and another all four
lanes' clock enables, with nets across the die. The placement stage fixes
each lane's copies beside the lane's ``rst_n`` and ``clk_en`` pins and the
distributor's copy at its load. Beside the pins they lie outside the boxes
of the ungated roots, and left on the port's net they would launch some
tenths of a nanosecond before the lane's registers, below the lane's
0.0 ns minimum input budget (section 7.1). Each lane's copies therefore
have a root of their own (``lane_root_L``), fed from the net that drives
the lane's clock pin, so that the copies share the lane's clock path up to
the pin, and trimmed like every other group to the lanes' mean arrival.

The SRAM clock pins arrive ahead of their channel's registers by a designed
offset of 0.8 ns at the slow corner. With the pins balanced against the
registers, the short paths into the macros took 3,180 of release 1.0's
3,831 hold delay cells (the project's hold-class record). The offset is
derived from the SRAM's input hold time (section 7): at the slow corner a
path into the macro from a channel register starts with the register's
clock-to-output time, about 0.34 ns, and at least one gate, about 0.10 ns,
against up to 1.05 ns of hold time, 0.05 ns of hold uncertainty, 0.05 ns of
repair margin and about 0.07 ns of derate on the clock path that the two
do not share, which asks for 1.05 + 0.05 + 0.05 + 0.07 - 0.44 = 0.78 ns.
The same buffers give about 0.35 ns at the fast corner, where the same sum
is 0.41 + 0.05 + 0.05 + 0.03 - 0.17 = 0.37 ns; hold repair makes up the
rest. The offset is bounded by the setup of the paths into the macro at
the slow corner: in release 1.0 the tightest, the merge path from
``forward_hit`` to ``A_DIN``, had +0.78 ns with 3.3 ns of hold delay cells
on it, about 4.1 ns without them, and the address and enable pins had more
than 5 ns, so an offset of 0.8 ns leaves each of them more than 3 ns. The
read path from ``A_DOUT`` to the read data register (+0.84 ns in release
1.0) gains the same 0.8 ns. Each channel's SRAM root is fed straight from the
buffer at its arm's gate and drives its two clock pins from the middle of
the channel; the tree builder's balancing buffers ahead of it and below it
are removed, and the latency trim pads it to the target less the offset.

Each clock gate drives an ``sg13g2_buf_16`` beside it, which drives the
gate's tree: the scan clock gate has one drive strength, and the streamer's
gate, driving the wire to its two tree roots itself, saw 376.6 fF against
the 300 fF limit and 2.36 ns of slew (run top-signoff-3).

A clock wire that one driver carries too far is repeated ahead of the
trim. Where a pin reads more than 0.10 ns of slew at the slow corner on
placement parasitics, about 0.15 ns once routed, and lies more than 250 um
from a driver that sizing cannot help, its loads within 200 um move to a
chain of ``sg13g2_buf_16`` placed along the wire, the number from the
slew (the wire's share grows with the square of its length). The trunk
from the ``clk`` pin to the root in the centre, 1,500 um across the west
arm, gets two, and the branches to the far gates and channel roots one
each. Only the pins that miss are repeated, because the trim pads every
group to the latest, and release 1.2's repeaters on every long wire
raised the target above 4 ns. The repeaters on the trunk delay every
group alike, and the target rose from about 3.0 to about 3.2 ns. The ECO
stage sizes the clock buffers whose loads read over 0.13 ns on the
extraction and, in its first round, repeats the far loads of the largest.

Every group but the SRAM roots is built to one insertion delay at the slow
corner, the latest group's mean latency after the tree (about 3.2 ns on
placement parasitics with the slow corner's wire capacitance). A group
that arrives more than 0.1 ns earlier gets a chain of ``sg13g2_buf_4`` at
its root, in up to three passes, with the stage delay measured across the
chains themselves. The stages of a chain are placed along the path from
the source's driver to the root, so that each drives a share of the wire:
placed at the root, the first stage took the whole wire (up to 0.22 ns in
release 1.2). The path is the straight line where that crosses no macro
and no gap of less than 30 um between macros, else an L, else the
shortest path on a 10 um grid, and the clock repeaters are placed on it
the same way. Only horizontal Metal5 crosses the west and east arms'
SRAMs, and the lanes and the north and south SRAMs block every layer, so
cells placed on a straight line across them got routes of up to 3.6 times
its length. For the same reason the clock tree stage moves every buffer
of the ungated trunk that the tree builder leaves inside an arm to the
nearest point 10 um inside the centre square. A register outside every root's box, such as an arm's
reset copy at the arm's gate or the reset synchronizer just outside the
west strip, joins the root of its own clock whose sinks lie nearest, so
that no group of one sink stays untrimmed (release 1.2's synchronizer
came 1.6 ns early). The east strip's registers lie about 950 um east of
the streamer's gate, and as a sink of the gate's tree their root was the
latest group of all, so ``strip_root_east`` is fed straight from the
buffer at the gate. A gate whose buffer also feeds another group's root is
padded below that branch, at its own tree's input. A group whose root
hangs below another group's is padded only in a pass after its parent's,
since the parent's chain delays it too. The west root is fed from the clock pin
beside it through such a chain, since a branch from the centre across the
west arm came 0.8 ns late once routed.
``lite_clk`` is brought to the same latency as ``clk``, so that the two
clocks, which are in phase at the pins, are also in phase at their
registers. The trim is sized on placement parasitics, so the ECO stage
measures ``lite_clk``'s port registers against ``clk``'s on the extraction
and adds or removes whole stages of the lite root's chain. The port registers of every interface then lie within 0.5 ns of
their mean clock arrival, the sign-off bar with macros.

10. Test
========

Every flip-flop is a scan flip-flop. Chains are formed per clock domain, and
the lanes have chains of their own. The chains are stitched at the top to
``scan_in`` and ``scan_out`` as listed in the following table.

============ ==========================================
Chains       Registers
============ ==========================================
0 to 7       lane L owns chains 2L and 2L+1
8 to 10      top level, clk domain
11           top level, lite_clk domain
============ ==========================================

No chain ends on the first stage of a reset synchronizer.

The lane's two chains are stitched by the flow's DFT commands in placement
order, 1,558 flip-flops each. The top's chains are stitched by the flow's
own script after the first global placement, along a serpentine in 40 um
bands, and cut into equal parts. The bands run east to west between the
south and north arms and north to south in those arms, along their
channels, so that no chain crosses a turned macro within a band (2,458, 2,458 and 2,457
flip-flops on ``clk``, 75 on ``lite_clk``). Each chain is flushed on the
placed netlist with patterns that put 0 and 1 through every stage of both
reset synchronizers.

11. Verification
================

The reference model (``model/vsr_model.py``) computes every window image bit
for bit with the arithmetic of section 4 and writes the bench's stimulus and
expected images. The top-level testbench is self-checking and compares every
streamed word with the model's image. Its runs are listed in the following
table.

============== ========================================================================
Run            Content
============== ========================================================================
workload       4,096 triangles at the supported load, image, window_cycles
backpressure   random gaps on both streams, stream rules on the pixel stream
hotword        consecutive grants to one word, saturation
spread         cylinder wall, one column two rows apart, 45-degree cone, update rates
windows        three windows back to back, the middle one empty
culled_tail    a rendered triangle after a long run of culled ones
sweep          windows whose planes include slices 0, 128, 256, 384 and the wrap
axil           registers, access rules, events on both phases of lite_clk
reset_core     rst_n alone in mid-traffic, then an access in the first cycle after
reset_lite     lite_rst_n alone in mid-traffic, then an access in the first cycle after
reset_both     both resets at minimum length from a random state
============== ========================================================================

The bank pipeline and the window handover were model-checked with Murphi
before their RTL was written (``make model``). The design review table
records what the models found and what they leave out.

12. Decisions
=============

The following points were settled while the model and the RTL were written.
A pixel step counts every emitted pixel, including pixels outside the image.
An update is sent even when all of its increments are 0. The image does not
depend on the order in which triangles are dealt, because saturating adds of
non-negative increments commute. The crossing parameter t never exceeds
65,535, since num is at most den, so its clamp costs no logic. Bits 126 to
116 of a triangle beat, and every bit of an empty beat, are ignored.

13. RTL freeze
==============

The RTL is frozen from commit 4b1f042, which declares it in the README,
and so is the lane's outline. A later change of the RTL needs a reason from
a report, a review or a failing test, written in its commit. One such
change was made for release 1.1: the review of release 1.0 found that
synthesis had merged the reset and enable copies of the top module
(``dist_rst_n``, ``lane_rst_n[3:0]``, ``lane_en[3:0]``) into two flip-flops
with nets across the die. The copies now carry a keep attribute and each
lane's are written bit by bit; the function and the cycle timing are
unchanged (section 9). The die's
outline is frozen from the commit that records the top's first detailed
route (run top-route-1): the east I/O strip was widened to 120 um for the
streamer's FIFO (section 8.1), and the global route is free of overflow
with it. The outlines are given in the following table; the top's
utilization counts the SRAMs and lanes with the standard cells, as the
sign-off run reports it.

=============== ======================= ========= =========================================
Level           Outline (um)            Frozen    Utilization
=============== ======================= ========= =========================================
vsr_lane        869.76 x 782.46         yes       sized for 57%, 59% placed, 64% with the
                                                  clock tree
sterna_vsr      2,854.60 x 2,649.32     yes       82.4% of the core with the 16 SRAMs and
                                                  4 lanes, routed (run top-signoff-1)
=============== ======================= ========= =========================================

14. Size
========

The unit counts of the first syntheses are given in the following table.
They were made with Yosys (``synth -flatten``, ``dfflibmap``, ``abc``) on
each unit alone, the lane mapped to the slow-corner library and the top's
units to the typical one, before scan insertion. The counts of the flow's
own synthesis of each level are in section 14.1.

===================== ========== ========== ==========================================
Unit                  Cells      Flip-flops Note
===================== ========== ========== ==========================================
vsr_lane, interval 1  32,296     4,915
vsr_lane, interval 2  19,375     3,336
vsr_lane, interval 3  17,141     3,116      chosen
vsr_bank              726        224        plus the macro
vsr_crossbar          6,774      1,653      one grant per lane a cycle
vsr_streamer          3,749      1,294
vsr_distributor       6,756      542        cull in two cycles
===================== ========== ========== ==========================================

14.1 Flow synthesis
-------------------

The counts of the flow's own synthesis (ORFS with ``read_slang``, mapped to
the slow-corner library) are given in the following table. The top-level
count leaves out the 16 macros and the four lanes, which are black boxes
there.

=============== ========= ======================== ===========================
Level           Cells     Buffers and ties aside   Limit (1.5 x planned cells)
=============== ========= ======================== ===========================
vsr_lane        22,025    20,535                   51,000
sterna_vsr      47,201    43,780                   45,000
=============== ========= ======================== ===========================

The second column is the count that the sign-off's size check compares with
its limit. The top is well above the 15,000 cells that the plan estimated. The
crossbar (12,005 cells), the distributor with its cull multipliers (10,813)
and the streamer (5,076) are the largest units. Every flip-flop of the kit
has a reset pin, so each flip-flop without a reset carries a tie cell, which
adds about 3,100 cells and 22,600 um2 to the lane after placement.
