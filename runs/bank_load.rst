..
   ===========================================================================
   bank_load.rst : bank load with the four lanes in step
   ===========================================================================

==============================================
Run record: bank load with the lanes in step
==============================================

This record follows release 1.4 (commit 4eee950), whose ``lockstep``
windows take 81,986 cycles against the limit of 60,000. It asks which
change of the design can close a window at the supported load when the four
lanes walk triangles of one bank pattern. Each run named here has a row in
the run table (record: Sterna-VSR runs).

1. Bound
========

A bank completes one read-modify-write every two cycles (specification,
section 5.3). When each lane walks triangles with the same bank pattern, the
busiest bank therefore bounds the window from below at twice its updates.
``model/bank_load.py`` counts the updates of each bank in each window of the
bench cases and, for every triangle shape of at most 55 pixel steps, the
accesses of its busiest bank. It counts them without merging, with an ideal
store that merges all of a triangle's updates of one word and mask, and with
one that merges all updates of one word (bank-load-1).

.. code-block:: text

   case random55: 4096 triangle shapes of at most 55 steps, 0 larger left out
     merge          worst   bound over limit
     none              13  106496    568 of 4096
     word and mask      9   73728     95 of 4096
     word               7   57344      0 of 4096
   case workload: 2468 triangle shapes of at most 55 steps, 1628 larger left out
     merge          worst   bound over limit
     none               9   73728      8 of 2468
     word and mask      8   65536      3 of 2468
     word               8   65536      2 of 2468

Dealt 4,096 times, 568 of the 4,096 shapes of ``random55`` would miss the
limit without merging. A store that merges updates of one word and mask
leaves 95 of them over it, and even one that merges every update of a word
leaves two workload shapes, which place eight distinct words on one bank.

2. Bench
========

The new bench run ``lockstep_shapes`` deals three of these shapes 4,096
times each: the ``random55`` shape with the busiest bank (``shape_load``),
the one whose busiest bank keeps the most accesses after merging by word and
mask (``shape_mask``), and the workload shape with eight distinct words on
one bank (``shape_words``). ``lockstep`` now prints the cycles of both its
windows before it judges them. The following table gives the cycles on
release 1.4's RTL (bench-shapes-1) and with the lane port's merge queue of
16 of commit 3aa78a0 (bench-shapes-2), both with the bench of this record.

============== ============ ============== ================
Window         Bound        Release 1.4    Queue of 16
============== ============ ============== ================
lockstep       81,920       81,986         56,713
lockstep_rows  81,920       81,986         56,698
shape_load     106,496      106,562        57,395
shape_mask     73,728       73,806         73,806
shape_words    65,536       65,616         65,612
============== ============ ============== ================

Release 1.4 runs within 90 cycles of the bound in every window, so the
arbitration loses nothing measurable. The queue of 16 closes the windows in
which a lane's repeated updates of a word share a mask (``lockstep`` and
``shape_load``) and gains nothing on the other two. A trial that merged
updates inside the crossbar's four-entry skids, not committed, left the
first ``lockstep`` window at 81,986 cycles (bench-skid-1): a lane's next update
of a word with the same mask comes 11 to 15 updates later, as a trace of
lane 0's beats showed, and a skid holds four.

3. Result
=========

No store that merges a lane's updates can close ``shape_words`` with the
present bank map, since its updates on bank 11 go to eight distinct words.
Nor can a bank map alone close every shape. A block of 9 rows and 3 word
columns holds 27 words, so any map onto 16 banks puts two of them in one
bank, and a segment of at most 9 pixel steps joins them. A triangle of 54
steps whose six planes all cut along that segment, as the ``lockstep``
triangle's planes nearly do, asks that bank for 12 accesses, which bounds
its window at 98,304 cycles. Only a store that merges every update of a word, whatever its
mask, removes those revisits, and it needs each pixel's increments instead
of one mask, a payload of 64 bits where the crossbar and the banks carry
20. Combined with a map that spreads a shape's distinct words, it is not
ruled out by these figures, but it is larger than the stores of the run
record of release 1.4, section 1, which already did not fit, and it was not tried. More
bank capacity would also do it. The kit's two-port macros give one update
a cycle a bank, with two RM_IHPSG13_2P_512x32_c2_bm_bist (685.49 x 219.77
um) in place of each RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34 um),
but the requirements fix 16 single-port macros, and the 32 macros would
take 4.82 mm2, which with the four lanes' 2.72 mm2 leaves 0.02 mm2 of the
locked 7.56 mm2 die.

With the design as it stands, the window time with the lanes in step holds
only where no bank takes more than about 29,960 of the window's updates.
Both ``lockstep`` runs are listed misses of ``make bench``.
