..
   ===========================================================================
   mutants.rst : surviving mutants and the tests added for them
   ===========================================================================

===============================
Run record: surviving mutants
===============================

1. Survivors
============

The mutation check of the sign-off command runs on the top and on the lane.
The lane's mutants are placed in ``u_lane0`` of the top-level testbench. Every
survivor seen so far is listed in the following table with what was done
about it.

======= ===== ================================================ ================================================
Mutant  Draw  Change                                           Outcome
======= ===== ================================================ ================================================
6       top   ``axil_bvalid`` not masked by the lite reset     caught after a bench change (section 2)
15      top   lane clock enables not forced on in reset        no effect at the ports, caught by the lane
                                                               enable check of ``make bench`` (section 4)
102     top   no hold of the lane clock enable after a window  no effect at the ports, caught by the lane
                                                               enable check of ``make bench`` (section 4)
25      lane  bit 1 of the start term of the height sum set    caught after a case change (section 3)
--      lane  bit 0 or 1 of the start term of the radial sum   not drawn, caught by hand after a case change
                set                                            (section 3)
======= ===== ================================================ ================================================

The counts after each change are given in the next table. The last row
comes from the runs top-mutants-1 and lane-mutants-1, made with these
commands on commit 845080d with the uncommitted bench and case changes of
sections 3 and 4. The runs top-ci-1 and lane-ci-1 (section 5) give the same
counts.

.. code-block:: text

   signoff run signoff/sterna_vsr.toml --only mutants -j 4 --out build/so_mut_top
   signoff run signoff/vsr_lane.toml --only mutants -j 4 --out build/so_mut_lane

=========================================== ========== ========== ========== ==========
Run                                         Top, all   Top,       Lane, all  Lane,
                                                       control               control
=========================================== ========== ========== ========== ==========
First complete RTL                          28 of 30   19 of 20   not run    not run
Reset window of the lite outputs checked    29 of 30   19 of 20   not run    not run
Present RTL, previous sweep case            30 of 30   19 of 20   29 of 30   20 of 20
Present RTL, rounding triangles in sweep    30 of 30   19 of 20   30 of 30   20 of 20
Present RTL, column triangles in sweep      30 of 30   19 of 20   30 of 30   20 of 20
=========================================== ========== ========== ========== ==========

On the present RTL the only survivor of the top is mutant 102. The number 15
now names a caught mutant in the read return of a bank channel, and the
lane-enable mutant of the earlier draw is no longer drawn. In the lane draw
mutant 25 is now caught by the sweep run.

.. code-block:: text

   25,all,caught,test=sweep,"rtl/vsr_edge_cross.sv:233: bit 1 of a constant inverted in
      't_signed * signed'(xm_data.dz) + (32'(signed'(xm_data.z_i)) <<< 16)', in the logic of
      u_edge_cross.g_path[0].height_sum (Yosys's $add, pin B, bit 1 of 28)"
   102,control,survived,,"rtl/vsr_window_ctrl.sv:165: 'lane_hold != 2'd0' stuck at 0, in the
      logic of u_winctl.lane_clk_en"

2. Reset window of the AXI4-Lite outputs
========================================

The lite reset passes a two-stage synchronizer, so the register domain is in
reset from the second ``lite_clk`` edge after ``lite_rst_n`` falls. The
bench now checks the ready and response outputs from the cycle after that
edge instead of the third, and the reset_lite run fails unless a write
response is pending when the reset starts. With mutant 6 applied by hand,
reset_lite fails at cycle 669 and reset_both in the repetition with the
reset four cycles into a write.

3. Rounding of the crossing height
==================================

The edge crossing forms the height of a segment end as ``t * dz + (z_i <<
16)`` in units of 2^-20 row and takes the row from bits 28 to 20. The 16 low
bits of the start term are zero, so mutant 25 adds 2 to the sum. The row
changes only when the sum lies one or two units below a row boundary, which
needs the low 16 bits of ``t * dz`` at 0xFFFE or 0xFFFF and the next four
bits all ones. A random crossing meets this with a chance of 2^-19. The
model was run with the mutated sum on the triangles that lane 0 takes when
every lane is ready, and no window of any case changed by a single word.

The crossing parameter is rounded down (32767 for a crossing at mid-edge),
so a small rise ``dz`` often brings ``t * dz`` just under a multiple of
2^16. The case generator now makes rounding triangles from random wedge
triangles. For an edge that crosses one of the planes, it takes the
smallest rise (at most 1024) that leaves ``t * dz`` one or two units below a
multiple of 2^16. Both vertices of the edge are then raised by up to 15
sixteenths of a row, so that the crossing lies in the top sixteenth of its
row. The end pixel and the pixel above it must lie in the image. Four rounding
triangles lead each of the five sweep windows, so that the first is dealt to
lane 0 at the window start. A model test requires such a crossing in every
sweep window. It fails on the previous sweep case, where no window has one.

With the mutation made by hand in a copy of the RTL (the start term ORed
with 2), the sweep and reset_both runs fail.

.. code-block:: text

   BENCH FAIL: window 0 of case sweep: 13 of 4096 words differ from the image
      (test sweep, cycle 4965, sweep windows)
   BENCH FAIL: window 0 of case sweep: 13 of 4096 words differ from the image
      (test reset_both, cycle 7888, after both resets 0)

The effect of the change on the sweep case and the bench is shown in the
following table. The workload case was not changed.

=============================== ============== ===============
Figure                          Before         After
=============================== ============== ===============
Triangles per sweep window      32             36
Pixel steps, sweep window 0     445            510
Sweep run time                  0.13 s         0.14 s
Workload ``window_cycles``      56,770         56,770
All 11 runs (sign-off bench)    not measured   2.1 s
=============================== ============== ===============

The radial sum of the same stage, ``t * dr + (r_i << 16)``, has the same
form, with the column taken from bits 28 to 20. The previous sweep case had
no radial crossing within two units below a column boundary, so a low-bit
mutant of the radial start term would have survived if it had been drawn.

The radius of a vertex can be moved without moving ``t`` only on a plane at
slice 0, 128, 256 or 384, where the radius is one coordinate of the vertex
and the plane distance depends on the other alone. Every sweep window has
such a plane. The generator now makes column triangles from random wedge
triangles. For an edge that crosses the quarter plane, it takes the smallest
radial rise (at most 1024) that leaves ``t * dr`` exactly one unit below a
multiple of 2^16, so that an error of 1 or 2 in the low bits shows. Both
ends of the edge are then moved out so that the crossing lies in the last
sixteenth of its column, and the end pixel and the pixel beyond it must lie
in the image. Four column triangles follow the four rounding triangles of
each sweep window, so that the first of them is dealt to lane 0. The
existing triangles of the case are unchanged.

Two model tests cover this. The first requires, in every sweep window, a
triangle of lane 0 with such a radial crossing. The second renders each
sweep window with 1 or 2 added to the radial sum, or 2 to the height sum, in
the triangles of lane 0 only, and requires every image to change. On the
previous sweep case the first test fails in all five windows and the
second fails for both radial faults.

The fault was then made by hand in a copy of the RTL, in ``u_lane0`` only:
the radial start term ORed with 1 (run radial-hand-1) or with 2
(radial-hand-2). In both, the sweep and reset_both runs fail and the nine
others pass.

.. code-block:: text

   sweep          FAIL    0.10 s  BENCH FAIL: window 0 of case sweep: 2 of 4096 words differ from
                                  the image (test sweep, cycle 4999, sweep windows)
   reset_both     FAIL    0.14 s  BENCH FAIL: window 0 of case sweep: 2 of 4096 words differ from
                                  the image (test reset_both, cycle 7918, after both resets 0)

The model gives the words that change in each of the five sweep windows
with the fault in lane 0, as listed in the following table.

=============================== ==================
Fault in lane 0                 Words changed
=============================== ==================
radial sum + 1                  2, 1, 1, 1, 3
radial sum + 2                  2, 1, 1, 1, 3
height sum + 1                  0, 0, 0, 4, 0
height sum + 2                  2, 1, 2, 4, 1
=============================== ==================

Bit 0 of the height start term is therefore caught in the fourth window
alone. The effect of the change on the sweep case and the bench is shown in
the following table (run bench-figures-1 after the change).

=============================== ============== ===============
Figure                          Before         After
=============================== ============== ===============
Triangles per sweep window      36             40
Pixel steps, sweep window 0     510            565
Sweep run time                  0.22 s         0.20 s
Workload ``window_cycles``      56,770         56,770
=============================== ============== ===============

4. Survivors without an effect at the ports
===========================================

The window controller already forces ``lane_clk_en`` on while the core is in
reset, so the top's own forcing of the lane enable registers is a second copy
of the same path. With mutant 15 a gated lane sees its first reset edge one
cycle later, which still lies inside the minimum reset length. Outside reset
the mutant only keeps the lanes' clocks running while they are empty.

Mutant 102 stops the lane clock three edges earlier after a window. By then
every lane has sent its marker and taken no new input, so the extra edges
change no register.

Both were checked on the present RTL and cases with a scratch bench that
hashed every top-level output at both edges of ``clk`` and ``lite_clk`` in
all eleven runs. Mutant 15 was applied as the reset branch of ``lane_en``
loading ``lane_clk_en`` instead of all ones, and mutant 102 as the hold term
of ``lane_clk_en`` tied to zero. Every run passed, and each hash equals that
of the unmutated design over the same number of samples (184,310 in the
workload run). The difference is clock power, which no port shows.

The enable is therefore checked inside the design, against the Sterna-VSR
specification, section 9. The sign-off bench may not reach inside the
design (its design check lists ``bench/inside``), so the check is a module of
its own, ``tb/vsr_lane_enable_check.sv``, bound into ``sterna_vsr`` by the
local build of ``make bench`` alone. It follows the window controller's
inputs and expects the following after every ``clk`` edge.

* ``lane_clk_en`` is 1 after every edge at which the core is in reset or a
  window is open, and after each of the 3 edges that follow, and 0
  otherwise. A window opens at the edge that takes its start pulse
  (``win_taken``) and closes at the edge where the end-of-window markers of
  all four lanes have left the bank pipelines (``marker_done``).
* Each lane's ``clk_en`` port is 1 while the core reset is asserted at that
  edge, and otherwise the value of ``lane_clk_en`` before the edge.

A mismatch ends the run with BENCH FAIL, and a run whose log lacks the
check's opening line fails too. The check was seen to fail on the copies of
the RTL listed in the following table, each made by hand outside the
repository. Every one of the eleven runs failed in each case, with the
first line shown.

================ ============================================ =====================================================
Run              Change                                       First failure
================ ============================================ =====================================================
m102-hand        mutant 102, hold term of ``lane_clk_en``     ``lane_clk_en 0 after edge 11, expected 1 (1 edges
                 tied to 0                                    after the window or reset ended, hold of 3)``
m102w-hand       hold counter loaded with 0 instead of 3      ``lane_clk_en 0 after edge 914, expected 1`` in the
                 while a window is open                       windows run, at the end of its first window
m15-hand         mutant 15, ``lane_en`` loads ``lane_clk_en`` ``lane clk_en ports 0000 after edge 1, expected
                 in reset                                     1111``
no-arm           the bench built without the check            ``lane enable check not armed``
================ ============================================ =====================================================

Mutant 102 also stops the clock early after the first core reset, which is
where m102-hand fails. Mutant 15 is caught only because ``lane_clk_en`` is
still 0 when the first reset arrives in Verilator's zero start. A core reset
that arrives while a window is open, as in the reset runs, does not show it.

The sign-off runs do not include the check, so mutant 102 stays a survivor
of the sign-off draw, where the control bar of 70% is met with 19 of 20.
CI does not run ``make bench`` at this commit, so the check runs only when
the bench is built locally.

5. Coverage and run time
========================

The sign-off lines of CI were run with coverage added, each with its own
output folder (runs top-ci-1 and lane-ci-1, on commit b5e439f with the
changes of sections 3 and 4). Both reach 100% of lines and branches, 894
and 369 at the top and 363 and 147 in the lane. Their times, with other
jobs on the machine, are given in the following table.

============== ============================================ ========== ==========
Run            Checks                                       Time       Verdict
============== ============================================ ========== ==========
top-ci-1       lock, design, bench, coverage, mutants       416 s      PARTIAL
lane-ci-1      lock, design, bench, coverage, mutants       100 s      PARTIAL
top-mutants-1  mutants                                      330 s      PARTIAL
lane-mutants-1 mutants                                      52 s       PARTIAL
============== ============================================ ========== ==========

The gate-level check was not run with the new cases.
