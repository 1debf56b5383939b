..
   ===========================================================================
   latency_xcheck.rst : update latency test and four-state simulation
   ===========================================================================

=================================================
Run record: update latency and four-state checks
=================================================

1. Update latency
=================

The Sterna-VSR specification, section 5.2, gives 7 clock edges from the lane
port register to the macro's write for an update that meets no contention.
The bench ``tb/vsr_latency_tb.sv`` measures this on the top ``sterna_vsr``,
built by Verilator 5.046 from the RTL files of ``design.json`` and the kit's
cell and SRAM models, with the options of the top-level bench (``--binary
--timing``, ``-DFUNCTIONAL``).

Both resets are held for 8 cycles. After the post-reset clear the bench
opens one window at slice 0 and sends it no triangles, so the lane, crossbar
and bank clocks run while the lanes stay empty. Each update is then driven
for one cycle on the nets between a lane and the crossbar (``upd_valid``,
``upd_data``, ``upd_marker``), and every write at the inputs of the 16 SRAM
wrappers is recorded. A test passes when exactly one write occurs in the 16
edges after the launch edge, at edge 7, in the bank and at the address of
section 5.1, with the cleared word plus the update's increments as data.
Each of the four lanes writes a word of its own in each of the 16 banks.

The run was made with ``make -f Makefile -f tb/xcheck.mk latency`` on the
RTL of commit 6ce75c4 (run latency-1). The simulation took 0.02 s, the
Verilator build 12 s. It was repeated with ``make latency
LATENCY_DIR=build/h_latency`` on commit 845080d, which holds the frozen RTL
(run latency-2), with the same 64 passes and LATENCY PASS in 11 s with the
build. The figures measured at the ports are given in the run record of the
latency and throughput figures.

.. code-block:: text

   expected latency 7 clk edges, period 8.333 ns
   clear done, win_ready at cycle 524
   window open at cycle 542, render half 0, 8192 words cleared
   lane 0 bank  0  z   0 c  0 addr 0x000  latency  7  pass
   lane 0 bank  1  z  16 c 13 addr 0x023  latency  7  pass
   ...
   lane 3 bank 15  z  47 c  2 addr 0x058  latency  7  pass
   64 passed, 0 failed
   LATENCY PASS

The check was seen to fail on the inputs listed in the following table. Each
of these runs ended the make target with an error.

================================ ===============================================================
Run                              Lines printed
================================ ===============================================================
``LATENCY_ARGS=+expect=6``       ``lane 0 bank  0 ... latency  7  FAIL (write at edge 7, expected 6)``,
                                 ``0 passed, 64 failed``, ``LATENCY FAIL``
``LATENCY_ARGS=+expect=8``       ``... FAIL (write at edge 7, expected 8)``, ``0 passed, 64 failed``,
                                 ``LATENCY FAIL``
``VERILATOR=verilator-missing``  ``verilator-missing not found``, ``LATENCY FAIL``
================================ ===============================================================

2. Four-state simulation
========================

The bench ``tb/vsr_xcheck_tb.sv`` runs the RTL in Icarus Verilog 13.0
(``-g2012 -DFUNCTIONAL``) with the same kit models, so every register starts
at X. Icarus parses the RTL. It reports 68 specify paths of the cell models
and 292 ``always_comb`` sensitivities as unsupported and still builds, so the
synthesized netlist was not needed.

Both resets are asserted before the first edge, ``rst_n`` for 8 cycles of
``clk`` and ``lite_rst_n`` for 4 cycles of ``lite_clk``. From the release on,
every falling edge of ``clk`` checks that ``tri_tready``, ``win_ready``,
``pix_tvalid``, ``pix_tlast``, the five AXI4-Lite valid and ready outputs and
``scan_out`` are 0 or 1. ``axil_bresp``, ``axil_rresp`` and ``axil_rdata``
are checked while their valid is 1, and ``pix_tdata`` while ``pix_tvalid``
is 1. The run covers 3,000 idle cycles with the clear, reads of ID and
STATUS, and one window at slice 0 with one triangle, streamed in full.

The run was made with ``make -f Makefile -f tb/xcheck.mk xcheck`` on the RTL
of commit 6ce75c4 and took 1.3 s.

.. code-block:: text

   rst_n low for 8 clk cycles
   lite_rst_n low for 4 lite_clk cycles
   resets released at clk cycle 8, checks start
   outputs known from clk cycle 4 of the reset
   read ID     0x56535201 resp 00
   read STATUS 0x00000010 resp 00
   window started, triangle taken at clk cycle 3043
   window streamed, 4096 beats, 30 of them lit, last at clk cycle 7333
   7525 cycles checked, 0 unknown samples
   XCHECK PASS

The check was seen to fail on the inputs listed in the following table. A
run with one reset left out leaves the other domain at X. Each of these runs
ended the make target with an error.

============================== ==================================================================
Run                            Lines printed
============================== ==================================================================
``XCHECK_ARGS=+reset=core``    ``unknown axil_awready   at clk cycle 8``, ``read of 0x000 got no
                               handshake in 16 lite_clk cycles``, ``3075 cycles checked, 15371
                               unknown samples``, ``XCHECK FAIL``
``XCHECK_ARGS=+reset=lite``    ``unknown tri_tready     at clk cycle 8``, ``win_ready is x after
                               3000 idle cycles``, ``3015 cycles checked, 12062 unknown
                               samples``, ``XCHECK FAIL``
``IVERILOG=iverilog-missing``  ``iverilog-missing not found``, ``XCHECK FAIL``
============================== ==================================================================

3. Not checked
==============

The latency was measured in render half 0 only, one update at a time. Grants
under contention, the forwarding register and the streamer's reads are left
to the top-level testbench.

An RTL simulator takes the ``else`` branch of an ``if`` whose condition is
unknown, so a register that an unknown control leaves at X in the netlist can
appear known here. No gate-level four-state run was made, because the top's
synthesized netlist did not exist at the time.
