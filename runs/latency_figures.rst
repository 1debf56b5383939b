..
   ===========================================================================
   latency_figures.rst : latency and throughput figures at the ports
   ===========================================================================

==============================================
Run record: latency and throughput figures
==============================================

1. Figures
==========

The latency and throughput of the top ``sterna_vsr`` were measured on the
RTL with the kit's cell and SRAM models, in Verilator 5.046 at the clock
period of 8.333 ns. Every figure except the update latency is taken at the
ports by the top-level testbench, with ``pix_tready`` held at 1 and a beat
offered on the triangle stream in every cycle. A cycle count between two
events is the difference of the ``clk`` edges at which they take place,
and a handshake counts at the edge where valid and ready are both 1.

The figures are listed in the following table. The limits are those of the
Sterna-VSR specification, in the section given.

========================== ================== ========================== ================ ================================================
Figure                     Value              Limit or target            Run              Measured as
========================== ================== ========================== ================ ================================================
Update into its macro      7 cycles for all   7 cycles at every bank     latency-2        edge of the SRAM write after the lane port
                           64 lane and bank   (section 5.2)                               register launches, each lane to each bank
                           pairs
Window latency, workload   56,770 cycles      60,000 cycles (section 6)  bench-figures-1, window-start handshake to the first pixel beat,
                                                                         top-ci-1         workload run (``bench_window_cycles``)
Window latency, empty      65 cycles          none                       bench-figures-1, the same for a scene of one empty beat with
scene                                                                    top-ci-1         ``tri_tlast``, axil run
                                                                                          (``bench_empty_window_cycles``)
Stream, first to last      4,096 cycles       at least 4,096 cycles      bench-figures-1, window 0 of the windows run, while the empty
beat                                          (section 6)                top-ci-1         window 1 waits (``bench_stream_cycles``)
Stream period, back to     4,107 cycles       4,104 cycles (section 5.4) bench-figures-1  first beat of window 0 to the first beat of
back                                                                                      window 1, windows run
Stream beside a render     4,213 cycles       none                       bench-figures-1  first to last beat of window 1 while window 2
                                                                                          (48 triangles) renders, windows run
Stream after the next      4,221 cycles       overlaps the next window   bench-figures-1, last beat of window 1 less the start handshake
start                                         (section 6)                top-ci-1         of window 2, plus 1 (``bench_stream_overlap_cycles``)
Triangle acceptance        0.0728 a cycle     at most 0.5 a cycle        bench-figures-1, 4,096 beats over the 56,241 cycles from the
                           (4,096 in 56,241)  (section 4.5)              top-ci-1         first to the last beat taken, workload run
                                                                                          (``bench_tri_accept_cycles``)
========================== ================== ========================== ================ ================================================

2. Reading the figures
======================

The workload window takes its first triangle 18 cycles after the start
handshake, once the coefficient load has ended, and its last one 56,258
cycles after it. The rate of 0.0728 a cycle is the walk rate of the lanes
and not that of the cull. The window holds 225,071 pixel steps, which four
lanes walking one step a cycle need 56,268 cycles for, and the triangle
stream is held back by the lanes' queues for almost exactly that time. The
first pixel beat follows the last triangle by 512 cycles.

An empty scene reaches its first pixel beat 65 cycles after the start. This
is the fixed cost of a window: the coefficient load, the empty beat and the
end-of-window markers through the distributor, the lanes and the bank
pipelines, the handover and the first read of the stream. The figure was
the same with the start on either phase of ``lite_clk``.

A window alone streams its 4,096 words in 4,096 cycles, one beat a cycle
with no gap. In the windows run the empty window 1 starts 8 cycles before
the first beat of window 0, completes at once and waits for the streamer.
Its first beat follows the last beat of window 0 by 12 cycles, so the
second stream begins 4,107 cycles after the first. Window 2 starts 4 cycles
after the last beat of window 0 and renders while window 1 streams. The
stream's reads then yield to the lanes' first choices, which stretches it
to 4,213 cycles. The first beat of window 2 again follows the last beat of
window 1 by 12 cycles, so its render had ended inside that stream.

The lines printed by the windows and axil runs are given below.

.. code-block:: text

   stream window 0: start 532, first beat 925, last beat 5020, window_cycles 393, stream 4096 cycles
   stream window 0: 4104 cycles of the stream after window 1 started
   stream window 1: start 917, first beat 5032, last beat 9244, window_cycles 4115, stream 4213 cycles
   stream window 1: 4221 cycles of the stream after window 2 started
   stream window 2: start 5024, first beat 9256, last beat 13351, window_cycles 4232, stream 4096 cycles
   empty window on lite_clk phase 0: window_cycles 65, stream 4096 cycles
   empty window on lite_clk phase 1: window_cycles 65, stream 4096 cycles

3. Runs
=======

The runs are listed in the following table. Each ran on the commit given
with the uncommitted bench, case and test changes that this record comes
with. The two commits hold the same RTL, bench and cases.

================ ========= ================================================================ ===========
Run              Commit    Command                                                          Result
================ ========= ================================================================ ===========
bench-figures-1  b5e439f   ``make bench BENCH_DIR=build/h_bench``                           11 of 11 pass
top-ci-1         b5e439f   ``signoff run signoff/sterna_vsr.toml --only lock,design,bench,  PARTIAL, 5 passed
                           coverage,mutants -j 4 --out build/so_ci_top``
latency-2        845080d   ``make latency LATENCY_DIR=build/h_latency``                     LATENCY PASS
================ ========= ================================================================ ===========

The figures of top-ci-1 are those that the sign-off command reads from the
bench's FIGURE lines. It gave the same values as bench-figures-1.

4. Not measured
===============

The stream time of 4,104 cycles in section 5.4 of the specification is
counted from an event inside the design, so the bench compares only the
period between streams (4,107 cycles) with it. The stream was measured with
``pix_tready`` at 1 and with the reset value of STREAM_AGE, and the latency
of a window was not measured with a stream of the previous window still
running. None of these figures is checked against a bound by the bench
except the workload's window latency, which fails the run above 60,000
cycles.
