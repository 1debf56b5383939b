..
   ===========================================================================
   scan_flush.rst : scan chain flush of the placed lane
   ===========================================================================

==============================
Run record: scan chain flush
==============================

1. Test
=======

The sign-off command does not trace scan chains, so every chain is flushed
on the gate-level netlist by ``tb/scan_flush.py``. The script first follows
each chain backwards from ``scan_out[i]`` through buffers, inverters, delay
cells and lockup latches, and from each scan flip-flop's ``Q`` or ``Q_N``
to its ``SCD``, until it reaches ``scan_in[i]``. The flip-flops found are
the chain's expected length, and the inversions on the way give its
polarity. Every ``sg13g2_sdf*`` cell must lie on exactly one chain, and a
flip-flop without scan fails the test.

The netlist is then simulated in shift mode, with the inputs held as given
in the following table.

=================== ==================================================
Port                Value in shift
=================== ==================================================
``scan_en``         1
``clk``, ``*_clk``  one 25 MHz clock (40 ns), both domains in phase
``*rst_n``          1, inactive
``scan_in``         the patterns, changed while the clock is low
every other input   0, including ``clk_en``
=================== ==================================================

``clk_en`` is held at 0 because at the top the lane's enable comes from a
register that is itself on a chain and toggles during shift. The lane's
clock gate must therefore open from its test enable alone.

Each chain receives the patterns of the following table, each as long as
the longest chain (at least 32 bits), followed by zeros to flush the last
one out. ``scan_out`` is sampled before every rising edge. A pattern passes
when every bit returns, with the chain's polarity, exactly as many cycles
later as the chain has flip-flops. The random pattern is also searched for
in the output, which gives the measured length.

=============== ==========================================================
Pattern         Bits
=============== ==========================================================
zeros           all 0
ones            all 1
alternating     1, 0, 1, 0 and so on
walking one     a single 1, at bit i for chain i
random          Python ``random`` with seed 1000 + i for chain i
=============== ==========================================================

The random bits and the position of the single 1 differ between chains, so
two chains that are swapped or joined return the wrong bits. Flip-flops
whose names contain ``reset_sync``, ``u_core_reset`` or ``u_lite_reset``
are reset synchronizer stages. Each of them is probed in every cycle once
the chains are full and must hold both a 0 and a 1. The closing line gives
the number of checks passed and failed, and the command fails unless none
failed.

2. Simulator and models
=======================

Verilator 5.046 builds the bench with 4 jobs. The cell models are written
at run time by Yosys ``read_liberty`` from the kit's typical Liberty
(``sg13g2_stdcell_typ_1p20V_25C.lib``). Yosys leaves out ``sg13g2_lgcp_1``
and ``sg13g2_slgcp_1``, whose latch is a statetable, so the script adds a
model of each, a latch open while the clock is low followed by an AND.
The kit's SRAM models are read as well for the top, which instantiates
them.

The kit's own Verilog models were tried on a scratch netlist of three scan
flip-flops, one of them behind three clock buffers. Under Verilator every
flip-flop stayed at 0. Under Icarus one bit was lost behind the buffers,
because the flip-flops' primitives update in the same delta cycle as the
clock. With the models from Liberty, both simulators returned the pattern
after exactly three edges.

3. Lane result
==============

The netlist was written with ``openroad`` (``read_db``, ``write_verilog``)
from the placed lane database ``build/vsr_lane/3_place.odb`` into
``build/scan/vsr_lane_3_place.v``. That placement has 25,605 cells, a worst
setup slack of +0.86 ns in its log and no clock tree yet. The command was
``make scan-flush``, run as ``make -f Makefile -f tb/scan.mk scan-flush``
before the Makefile included ``tb/scan.mk``.

.. code-block:: text

   PASS  chain 0 traced from scan_out[0] to scan_in[0], 1558 flip-flops
   PASS  chain 1 traced from scan_out[1] to scan_in[1], 1558 flip-flops
   PASS  3116 scan flip-flops, each on exactly one chain
   PASS  no flip-flop without scan
         Verilator build 20 s, 9350 shift cycles in 0.0 s
   PASS  chain 0 random       1558 bits through 1558 flip-flops, measured length 1558
         no reset synchronizer flip-flops in the netlist
   14 passed, 0 failed

The chains are listed in the following table. The placement log's
``report_dft_plan`` gives the same 1,558 cells for each chain.

======= ========================== =========== ========= ========= ========
Chain   Ports                      Flip-flops  Inverted  Measured  Patterns
======= ========================== =========== ========= ========= ========
0       scan_in[0] to scan_out[0]  1,558       no        1,558     5 of 5
1       scan_in[1] to scan_out[1]  1,558       no        1,558     5 of 5
======= ========================== =========== ========= ========= ========

The whole run took 22 s of wall time, of which 20 s was the Verilator
build. The lane has no reset synchronizer, so that check was not exercised
on it.

4. Failing inputs
=================

``make scan-flush-broken`` copies the netlist into ``build/scan``, ties the
scan input of one flip-flop to 0, and flushes the copy. With
``SCAN_BREAK=swap`` it exchanges the scan inputs of two flip-flops on
different chains instead. The target passes only when the copy fails. The
results on the lane are given in the following table.

=============================================== ===================== ====================
Copy                                            Flush                 Target
=============================================== ===================== ====================
intact netlist                                  14 passed, 0 failed
``SCD`` of flip-flop 780 of chain 0 tied to 0   8 passed, 6 failed    1 passed, 0 failed
``SCD`` of two middle flip-flops swapped        8 passed, 6 failed    1 passed, 0 failed
=============================================== ===================== ====================

With the cut, the trace of chain 0 stops at the constant after 779
flip-flops and 779 flip-flops are on no chain. The shift returns zeros on
chain 0, so every pattern but zeros fails.

.. code-block:: text

   FAIL  chain 0 traced from scan_out[0]: reaches a constant 0 after 779 flip-flops
   FAIL  3116 scan flip-flops, each on exactly one chain: 779 on no chain, 0 on two (...)
   FAIL  chain 0 ones         1558 bits through 779 flip-flops: 1558 wrong, first at bit 0
   FAIL  chain 0 random       1558 bits through 779 flip-flops, measured length none: 786 wrong, first at bit 0

With the swap, each chain runs from the other chain's ``scan_in``. Both
still hold 1,558 flip-flops, so zeros, ones and alternating pass, and the
walking one and the random pattern fail on both chains.

A scratch copy with the ``SCE`` of one chain-0 flip-flop tied to 0, which
the trace cannot see, passed all four structural checks and failed all five
patterns of chain 0 (9 passed, 5 failed). The synthesized netlist
(``build/vsr_lane/1_synth.v``), which has no chain, failed with
0 passed, 5 failed: both ``scan_out`` bits reach a tie cell and all 3,116
flip-flops are without scan. With ``VERILATOR=verilator-missing`` the run
failed with 0 passed, 1 failed.

5. Two-clock case
=================

The top has no scan netlist yet. The features that the lane lacks are
exercised by ``tests/cases/scan_top/scan_top.v``, a netlist of 10 scan
flip-flops in 3 chains. It holds a sub-module behind a ``sg13g2_slgcp_1``
whose enable is tied low, an inverter and a ``Q_N`` in chains, flip-flops
behind two levels of clock buffers, a delay cell, a lockup latch between
``lite_clk`` and ``clk``, and two reset synchronizers named as at the top.
``make scan-flush-case`` flushes it and then a copy with the first
synchronizer stage cut.

.. code-block:: text

   PASS  reset synchronizer u_core_reset.sync1$_DFF_P_ shifted 0 and 1
   24 passed, 0 failed

   broken copy: scan input of u_core_reset.sync1$_DFF_P_ (chain 1, flip-flop 1 of 3) tied to 0
   FAIL  reset synchronizer u_core_reset.sync1$_DFF_P_ shifted 0
   FAIL  reset synchronizer u_core_reset.sync2$_DFF_P_ shifted 0
   broken copy: 17 passed, 7 failed
   1 passed, 0 failed

6. Not covered
==============

The flush of ``sterna_vsr`` with the lanes' netlists was not run, because
no top netlist with chains exists. It is run as
``make scan-flush SCAN_NETLIST="<top.v> <lane.v>" SCAN_TOP=sterna_vsr``.
The lane netlist has no clock tree, so the clock-buffer hazard of section 2
was checked only on the two-clock case. The simulation has zero delay and
two states, so shift timing at 25 MHz, hold on the shift paths and unknown
values are not checked by this test.
