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

======= ===== ================================================ ============================================
Mutant  Draw  Change                                           Outcome
======= ===== ================================================ ============================================
6       top   ``axil_bvalid`` not masked by the lite reset     caught after a bench change (section 2)
15      top   lane clock enables not forced on in reset        no effect at the ports (section 4)
102     top   no hold of the lane clock enable after a window  no effect at the ports (section 4)
25      lane  bit 1 of the start term of the height sum set    caught after a case change (section 3)
======= ===== ================================================ ============================================

The counts after each change are given in the next table. The last two rows
come from these commands, each with its own output folder.

.. code-block:: text

   signoff run signoff/vsr_lane.toml --only mutants -j 4
   signoff run signoff/sterna_vsr.toml --only mutants -j 4

=========================================== ========== ========== ========== ==========
Run                                         Top, all   Top,       Lane, all  Lane,
                                                       control               control
=========================================== ========== ========== ========== ==========
First complete RTL                          28 of 30   19 of 20   not run    not run
Reset window of the lite outputs checked    29 of 30   19 of 20   not run    not run
Present RTL, previous sweep case            30 of 30   19 of 20   29 of 30   20 of 20
Present RTL, rounding triangles in sweep    30 of 30   19 of 20   30 of 30   20 of 20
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

The radial sum of the same stage has the same form. No case has a radial
crossing within two units below a column boundary, so a low-bit mutant of
the radial start term would survive if it were drawn. This is not covered
yet.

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
workload run). The difference is clock power, which the bench cannot see.
Both mutants stay listed as survivors.

The coverage and gate-level checks were not run with the new cases.
