..
   ===========================================================================
   interface.rst : ports, registers and ordering rules
   ===========================================================================

======================================
Sterna-VSR interface specification
======================================

1. Conventions
==============

Every port of the top level ``sterna_vsr`` is synchronous to ``clk`` unless
the tables say ``lite_clk``. A stream beat or an AXI4-Lite transfer takes
place at a rising clock edge where its valid and ready signals are both 1. A
valid signal never depends combinationally on the matching ready signal, and
once valid is 1 the payload stays stable until the transfer. Multi-bit
fields are unsigned unless marked signed, and signed fields are two's
complement.

2. Ports
========

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed in the following table.

============ ===== ====== ==========================================================
Port         Dir   Width  Description
============ ===== ====== ==========================================================
clk          in    1      core clock, 120 MHz
lite_clk     in    1      register clock, 60 MHz, clk divided by two, rising edges aligned
rst_n        in    1      core reset, active low, at least 8 clk cycles
lite_rst_n   in    1      register reset, active low, at least 4 lite_clk cycles
scan_en      in    1      1 in scan shift mode, 0 in functional mode
scan_in      in    12     scan chain inputs
scan_out     out   12     scan chain outputs
============ ===== ====== ==========================================================

2.2 Triangle stream
-------------------

The triangle stream is an AXI4-Stream slave on ``clk``, listed in the
following table. The beat format is given in the Sterna-VSR specification,
section 4.2.

============ ===== ====== ==========================================================
Port         Dir   Width  Description
============ ===== ====== ==========================================================
tri_tvalid   in    1      beat valid
tri_tready   out   1      beat accepted at this edge when valid is 1
tri_tdata    in    128    three vertices, intensity and the empty flag
tri_tlast    in    1      last beat of the window's scene
============ ===== ====== ==========================================================

``tri_tready`` is 1 only while a window is open for triangles, which is from
the end of the window's coefficient load until the ``tri_tlast`` beat has been
taken. The first ``clk`` edge that samples ``tri_tready`` at 1 is the 18th
edge after the window-start handshake. Beats offered at other times wait.
The block accepts at most one beat a cycle.

2.3 Window start
----------------

The window start is a valid/ready handshake on ``clk``, listed in the
following table.

============ ===== ====== ==========================================================
Port         Dir   Width  Description
============ ===== ====== ==========================================================
win_valid    in    1      window start request
win_ready    out   1      1 when the render half is clear and no window is rendering
win_slice    in    9      first slice s0 of the window
============ ===== ====== ==========================================================

2.4 Pixel stream
----------------

The pixel stream is an AXI4-Stream master on ``clk``, listed in the
following table.

============ ===== ====== ==========================================================
Port         Dir   Width  Description
============ ===== ====== ==========================================================
pix_tvalid   out   1      beat valid
pix_tready   in    1      sink ready
pix_tdata    out   64     buffer word k = 32 z + c of the finished window
pix_tlast    out   1      1 on word 4,095
============ ===== ====== ==========================================================

Radial pixel j (0 to 3) of window slice s (0 to 3) lies in bits 16j+4s+3 to
16j+4s of ``pix_tdata``. Its radial pixel index is 4c+j and its row is z.

2.5 AXI4-Lite slave
-------------------

The register port is an AXI4-Lite slave on ``lite_clk`` with a 12-bit byte
address and 32-bit data, listed in the following table. ``axil_awprot`` and
``axil_arprot`` are not provided.

============== ===== ====== ==========================================================
Port           Dir   Width  Description
============== ===== ====== ==========================================================
axil_awvalid   in    1      write address valid
axil_awready   out   1      write address ready
axil_awaddr    in    12     write byte address
axil_wvalid    in    1      write data valid
axil_wready    out   1      write data ready
axil_wdata     in    32     write data
axil_wstrb     in    4      byte enables
axil_bvalid    out   1      write response valid
axil_bready    in    1      write response ready
axil_bresp     out   2      OKAY (0) or SLVERR (2)
axil_arvalid   in    1      read address valid
axil_arready   out   1      read address ready
axil_araddr    in    12     read byte address
axil_rvalid    out   1      read data valid
axil_rready    in    1      read data ready
axil_rdata     out   32     read data
axil_rresp     out   2      OKAY (0) or SLVERR (2)
============== ===== ====== ==========================================================

The slave serves one transaction at a time. A write is waiting only when
``axil_awvalid`` and ``axil_wvalid`` are both 1. When a ``lite_clk`` edge
samples a waiting write and no response is pending, ``axil_awready`` and
``axil_wready`` are 1 together in the cycle after that edge, and the write is
accepted at the next edge. When an edge samples ``axil_arvalid`` at 1 with no
write waiting and no response pending, ``axil_arready`` is 1 in the cycle
after that edge, and the read is accepted at the next edge. A read presented
beside a write that shows only one of its two valid signals is therefore
accepted first. An edge at which a response is taken counts as one with no
response pending. The response is valid in the cycle after the accepting
edge and is held until taken. Address bits 1 and 0 are ignored.

3. Registers
============

The registers are listed in the following table. Addresses are byte
addresses, and ``axil_wstrb`` selects the bytes that a write changes. A reset
value is the one that ``lite_rst_n`` sets, or ``rst_n`` where it is named.

======= ============ ====== ================== ================================================
Address Name         Access Reset              Fields
======= ============ ====== ================== ================================================
0x000   ID           RO     0x56535201         block identifier
0x004   FILTER       RW     0x00000040         [7:0] neighbour weight F
0x008   STREAM_AGE   RW     0x00000020         [7:0] cycles a waiting stream read stays below the lanes
0x00C   STATUS       RO     0x00000001 (rst_n) [0] clearing, [1] rendering, [2] streaming, [3] render half, [4] window ready
0x010   WINDOWS      RO     0x00000000         [15:0] windows completed, wrapping
0x014   STREAMS      RO     0x00000000         [15:0] windows streamed, wrapping
0x018   EVENTS       RW1C   0x00000000         [0] window done, [1] stream done
0x01C   TRIANGLES    RO     0x00000000 (rst_n) [15:0] triangles dealt to the lanes in the current or last window, wrapping
======= ============ ====== ================== ================================================

Bits that the table does not name read as 0 and ignore writes. A write to
a read-only register changes nothing and returns OKAY. An address above
0x01F reads as 0 with SLVERR, and a write to it changes nothing and returns
SLVERR. A read returns the register as it stood before the accepting edge,
so an event or a change of the core state at that edge shows in the next
read.

FILTER is taken at the window-start handshake. A write accepted at an
earlier ``lite_clk`` edge applies to that window, and a write accepted at
that edge or later applies to the next. STREAM_AGE applies from the next
cycle. A bit of EVENTS is set by its event and cleared by writing 1 to it.

TRIANGLES is kept in the core, where ``rst_n`` clears it and ``lite_rst_n``
leaves it unchanged. It restarts from 0 at the second ``clk`` edge after the
window-start handshake and wraps as WINDOWS and STREAMS do. During a window
it counts the triangles dealt so far. The count lags the accepted beats that
carry a triangle and survive the cull by at most five, which is the number of
beats that the distributor holds (two in the input skid, two in the cull skid
and one in the output register).

STATUS is sampled at the accepting ``lite_clk`` edge and shows the core state
after the previous ``clk`` edge. It reads 0x00000001 during the core reset
and the buffer clear that follows, with render half 0. Bit 0 shows that
clear alone and not the streamer's clearing of the words that it reads. The
bits lead or lag the port events as given in the following table, where each
entry is the first accepting edge whose read shows the change. The handover
edge is defined in the Sterna-VSR specification, section 5.5.

=================== ======================================================= =======================================================
Bit                 Set from                                                Cleared from
=================== ======================================================= =======================================================
[0] clearing        3rd edge after the first that samples ``rst_n`` low     515th edge after the first that samples ``rst_n`` high, one before ``win_ready`` is first sampled at 1
[1] rendering       2nd edge after the window-start handshake               2 or 3 edges before WINDOWS and EVENTS bit 0 show the window
[2] streaming       edge before the handover, 9 edges before the first beat 2nd edge after the edge that takes the last beat
[3] render half     toggles with the rise of bit 2
[4] window ready    first edge that samples ``win_ready`` at 1               2nd edge after the window-start handshake
=================== ======================================================= =======================================================

Bit 4 therefore still reads 1 at the edge after a window-start handshake,
although ``win_ready`` was already 0 in the cycle before it.

4. Requests that meet
=====================

The outcome of requests that meet on one address or resource is given in the
following table.

========================================================= ==========================================================
Case                                                      Outcome
========================================================= ==========================================================
two lanes update one word                                 both increments are applied, each with saturation. The order is free, since saturating adds of non-negative increments commute
grants in consecutive cycles to one word                  the second update merges with the first update's write data from the forwarding register. The word holds both increments
grants to one bank two cycles apart                       never issued. The second request waits at least one more cycle
the streamer and a lane request one bank                  a lane whose first choice is that bank is granted first, and the streamer goes ahead of a second choice. The streamer is granted first once its request has waited STREAM_AGE cycles
the streamer and a lane address one word                  cannot happen, because they work in different halves
an AXI4-Lite write and read of one register together      the write is accepted first. The read is accepted after the write response has been taken and returns the written value
a write of 1 to an EVENTS bit at the cycle of its event   the bit stays set (the event wins)
window start while the previous window drains             ``win_ready`` is 0 until the previous window is complete and its half has been handed to the streamer. The start waits
window start while the streamer has not finished          ``win_ready`` stays 0 until the streamer has finished and cleared the render half
rst_n asserted during a transfer between the clocks       the core returns to reset and records no event in the ``lite_clk`` registers. A value read at that time may show either the old or the reset state of STATUS or TRIANGLES
lite_rst_n asserted during a transfer between the clocks  the core keeps running. An event that falls inside the register reset is lost, and WINDOWS and STREAMS restart from 0
========================================================= ==========================================================
