..
   ===========================================================================
   merge_store.rst : word merge store and skewed bank map, study
   ===========================================================================

===================================================
Run record: word merge store and skewed bank map
===================================================

This record follows the run record "bank load with the lanes in step". It
evaluates a store in each lane that merges every update of a word whatever
its mask, with a compact payload, together with a bank map that spreads a
triangle's distinct words. The model figures come from
``model/merge_load.py`` and ``model/map_search.py`` (merge-load-1), the
cycles from the bench on prototype RTL (merge-bench-1), and the areas from
Yosys on each unit alone (merge-synth-1). Each run has a row in the run
table (record: Sterna-VSR runs). The prototype RTL is kept as
``runs/merge_store/prototype.patch`` against commit 84725d7. No target
applies it, and the design is unchanged.

1. Store
========

Within one triangle every update has the same intensity, so a merged word
update is carried as a mask of 24 bits (bit 4p+j set when plane p covers
radial pixel j) with the triangle's full weight and fraction. The bank
gives slice s of a pixel the full weight if plane s+1 covers it and the
fraction once for each of planes s and s+2 that cover it, saturated, and
adds that with saturation as before. The lane's update and the crossbar's
payload are given in the following table.

========= ========= =====================================================
Bits      Field     Meaning
========= ========= =====================================================
6:0       z         row w
11:7      c         word column, q >> 2
35:12     mask      bit 4p+j set when plane p covers radial pixel 4c+j
39:36     full      I >> 4
43:40     frac      (I F) >> 12
========= ========= =====================================================

The store (``rtl/vsr_merge_store.sv``) holds N entries and sits between the
line walker and the lane port. An update merges into an entry of the same
word, full weight and fraction whose mask lacks the update's plane at the
update's pixels. A set bit there means that a later triangle has reached
the word, because one segment never returns to a word. Otherwise the update
takes the next entry in turn, and once the store is full that entry is the
oldest and is sent first. Nothing else is sent until the end-of-window
marker, which flushes the store and then passes.

No flush at the end of a triangle is needed. Each entry keeps its own
weights, so entries of a finished triangle simply age out, and a later
triangle of the same weights may still merge into them where no bit is set
twice. The segment stream carries no triangle boundary today. Tagging
entries by triangle instead, which behaves like a flush at every triangle's
end, needed fewer accesses in no lockstep window and more in several (for
example a bound of 32,768 against 24,584 cycles for ``lockstep`` at N = 8
with the skewed map). Replacement by last use instead of allocation was
better in one case (``shape_load`` at N = 6 with the present map) and worse
in others, such as ``shape_mask`` at N = 12 with either map.

2. Bank map
===========

The skewed map keeps every address and changes only the bank select in the
crossbar and the streamer.

.. code-block:: text

   bank = { c[0], (z[2:0] - 2 c[1:0]) mod 8 }
   addr = { h, z[6:2], c[4:2] }

Its banks repeat on the lattice spanned by (8 rows, 0) and (4 rows, 2 word
columns), so a bank recurs no sooner than 8 pixel steps away in any
direction. No map that repeats on a lattice of 16 cosets can do better. The
present map repeats after 4 rows and one word column at two of the four
boundaries of z[3:2], which is the diagonal of ``shape_words``. The 16 words of
every aligned block of 4 rows and 4 word columns lie in 16 banks, so the
addresses and the clear are unchanged, and words k and k+2 of the stream
never share a bank, so the streamer keeps one read a cycle. Its weakness
is a vertical line at one radius, which visits 8 banks instead of 16 and
doubles the busiest bank of the ``spread`` windows (880 against 448
accesses, bound 1,760 cycles).

The maps were scored on the busiest bank of every shape of ``random55`` and
``workload`` (6,564 shapes of at most 55 steps) and of 6,144 shapes made
from other seeds. The cells give the worst accesses a triangle, how many
shapes reach it, and how many reach 7 (bound 57,344 cycles).

=================== ============== ============== ============== ==============
Map                 Bench, N = 8   Bench, N = 16  Other, N = 8   Other, N = 16
=================== ============== ============== ============== ==============
present             10/2/465       8/3/27         10/1/209       6/13/0
skewed              10/2/129       8/2/16         8/7/77         6/12/0
searched XOR        10/1/251       7/9/9          9/3/128        6/12/0
=================== ============== ============== ============== ==============

The XOR map (bank bits {z[1:0], c[1:0]} twisted by z[4:2] and c[4:2]) was the
best of 35,373 stream-safe samples on the bench shapes, and it gains
nothing on the other shapes, so the skewed map is kept. The random search
and the 6,144 shapes of other seeds came from a scratch script that is not
in the repository, so the columns headed "Other" and the XOR row cannot be
made again from it.

3. Model
========

The bound of a window is twice the accesses of its busiest bank, with each
lane's triangles passed through its own store. The lane's walk bound, one
pixel step a cycle, is 56,320 cycles in every lockstep window and in
``random55``, and 56,273 in ``workload``. The test bound is 18,432. The
decoded image equals ``image.hex`` in every window of every case for every
N and both maps. The bounds in cycles are given in the following table
(``lockstep_rows`` equals ``lockstep``).

============= ======= ======= ======= ======= ======= ======= ======= =======
Window        Map     N = 0   N = 2   N = 4   N = 6   N = 8   N = 12  N = 16
============= ======= ======= ======= ======= ======= ======= ======= =======
lockstep      present 81,920  81,920  81,920  65,544  49,160  16,400  16,384
lockstep      skewed  49,152  49,152  49,152  32,776  24,584  8,200   8,192
shape_load    present 106,496 106,496 90,128  81,920  65,552  49,168  24,576
shape_load    skewed  65,536  65,536  57,352  49,152  40,968  32,776  16,384
shape_mask    present 73,728  73,728  73,728  73,728  73,728  49,152  49,152
shape_mask    skewed  49,152  49,152  49,152  49,152  40,960  32,768  32,768
shape_words   present 65,536  65,536  65,536  65,536  65,536  65,536  65,536
shape_words   skewed  40,960  40,960  40,960  40,960  40,960  40,960  40,960
random55      present 23,160  23,026  22,466  21,408  20,112  17,162  15,284
random55      skewed  23,308  23,160  22,520  21,532  20,226  17,118  15,308
workload      present 21,008  20,944  20,870  20,792  20,690  20,478  20,232
workload      skewed  22,030  21,944  21,870  21,776  21,668  21,384  21,092
============= ======= ======= ======= ======= ======= ======= ======= =======

The windows of ``small``, ``hotword``, ``spread``, ``windows``,
``culled_tail``, ``sweep`` and ``filter_edge`` stay below 1,800 cycles of
bank bound at every N.

Each shape of ``random55`` and ``workload`` dealt 4,096 times gives the
following worst accesses a triangle and count of shapes over 60,000 cycles.

========= ======= ======= ======= ======= ======= ======= ======= =======
Case      Map     N = 0   N = 2   N = 4   N = 6   N = 8   N = 12  N = 16
========= ======= ======= ======= ======= ======= ======= ======= =======
random55  present 13/568  13/536  12/448  12/287  10/126  8/8     7/0
random55  skewed  11/267  11/242  11/152  11/53   10/11   8/1     6/0
workload  present 9/8     9/6     8/5     8/5     8/4     8/3     8/3
workload  skewed  9/9     9/9     9/7     9/7     9/7     8/2     8/2
========= ======= ======= ======= ======= ======= ======= ======= =======

No N closes every shape. Two workload shapes keep 8 accesses on one bank
with the skewed map even at N = 16 (65,536 cycles): one has long nearly
vertical segments at one word column, the other has two planes of about
27 steps on the same column that a store of 16 cannot hold.

4. Bench
========

The store and the decode were built into the RTL with the skewed or the
present map and run on the bench. Every run other than ``lockstep`` and
``lockstep_shapes`` passed in every variant, so the image is exact. The
window cycles are given in the following table.

================ ======= ======= ======= ======= ======= ======== ========
Variant          lock    rows    load    mask    words   random55 workload
================ ======= ======= ======= ======= ======= ======== ========
release          81,986  81,986  106,562 73,806  65,616  57,041   56,770
skewed map only  61,509  61,509  66,639  58,227  56,398  56,889   56,829
skewed, N = 2    61,511  61,511  66,641  58,229  56,400  56,869   56,761
skewed, N = 4    61,513  61,513  59,479  58,231  56,402  56,701   56,701
skewed, N = 6    56,399  56,399  59,457  61,518  56,404  56,581   56,656
skewed, N = 8    56,401  56,401  56,406  56,832  56,411  56,506   56,685
skewed, N = 12   56,405  56,405  56,410  56,408  56,414  56,417   56,660
skewed, N = 16   56,409  56,409  56,414  56,413  56,418  56,413   56,756
present, N = 4   81,990  81,990  90,198  73,810  65,617  56,817   56,753
present, N = 8   57,448  57,448  65,632  73,814  65,621  56,551   56,819
present, N = 12  56,407  56,407  57,438  56,412  65,624  56,435   56,771
present, N = 16  56,412  56,412  56,418  57,448  65,630  56,419   56,736
================ ======= ======= ======= ======= ======= ======== ========

A window stays within 520 cycles of its walk bound when its bank bound is
at most about 41,000 cycles. At bounds of 49,000 to 57,400 the walk and the
banks stall each other, and those windows took 57,400 to 61,500 cycles. The skewed
map with N = 8 is therefore the smallest store that closes every bench
window, with 3,168 cycles to spare in ``shape_mask``. The flush adds one
cycle to an empty window (66 against 65).

5. Area
=======

The store alone synthesizes to the following areas (Yosys ``synth``,
``dfflibmap`` and ``abc`` on the typical library, before scan).

===== ============ ============ ====== ======================
N     Area (um2)   Flip-flops   Cells  With scan, + 1/5 (um2)
===== ============ ============ ====== ======================
2     8,967        92           568    10,760
4     17,130       183          1,016  20,556
6     25,402       274          1,558  30,482
8     33,498       364          2,070  40,198
12    55,243       545          3,558  66,292
16    65,726       725          4,054  78,871
===== ============ ============ ====== ======================

The whole lane was synthesized the same way with and without the store,
which also counts the wider port and the smaller walker. The projection
adds the difference to the flow's 324,790 um2 and a fifth for scan, against
a core of 860.16 x 774.90 um whose 60% is 399,923 um2.

===== ============ ============ ================== ==============
N     Lane (um2)   Difference   Placed, projected  Utilization
===== ============ ============ ================== ==============
--    302,548      --           389,748            58.5%
4     320,777      +18,229      411,623            61.8%
6     331,356      +28,808      424,318            63.7%
8     336,742      +34,194      430,781            64.6%
16    368,592      +66,045      469,002            70.4%
===== ============ ============ ================== ==============

The top level grows as given in the following table.

=============== ============ ============ =========== ===========
Unit            Before (um2) After (um2)  Cells added Count
=============== ============ ============ =========== ===========
vsr_bank        16,451       21,923       438         16
vsr_crossbar    148,038      181,408      961         1
=============== ============ ============ =========== ===========

That is 120,922 um2 and 7,969 cells before scan. The bank decode shares
the six possible sums of a word and selects one for each pixel and slice,
which is 2,600 um2 smaller than three adders for each. A bank controller
then fills 99% of its half channel in the west and east arms and 95% in
the north and south arms, against 74% and 71% now. Added to the top's
43,780 cells of flow synthesis, the 7,969 cells counted here would pass its
size limit of 45,000.

An unsized netlist of the store at N = 8 on the slow library misses
8.333 ns by 1.65 ns with 2.5 ns of input and 2.0 ns of output budget. The
path runs from ``in_plane`` through the mask compare to the allocate enable
of every entry, and 3.7 ns of it lies in two gates that drive that enable
unbuffered.

6. Result
=========

The store with N = 8 and the skewed map closes every bench window, within
56,832 cycles, and keeps every image exact. It does not fit. The lane would
reach about 64.6% of its locked core against the band of 58% +/- 2, the bank
channels would be nearly full, and the top would pass its cell limit. The
skewed map alone costs no area but leaves ``lockstep`` at 61,509 and
``shape_load`` at 66,639 cycles.

The following were not checked: timing of the lane, the crossbar or the
banks with the wider payload, the lane's 12 added output pins, the latency,
x-check, scan and formal benches, and ``model/test_model.py``, whose
``bank_of`` still gives the present map.

7. Stores that keep the present update
======================================

A store that leaves the crossbar and the banks as they are needs only the
skewed map at the top. Two such stores were modelled (merge-load-2,
``model/merge_load.py --payload mask`` and ``--payload split``). The first
merges updates of one word and pixel mask by adding their slice increments,
saturated at 15, which is exact because saturating adds of non-negative
increments commute. The second is the store of section 1, whose entries
leave as one present-format update for each distinct set of planes that
covers a pixel of the word. The decoded image equals ``image.hex`` in every
window for every N and both payloads. The bounds with the skewed map are
given in the following table, in cycles.

============= ============ ======= ======= ======= ======= =======
Window        Payload      N = 0   N = 4   N = 8   N = 12  N = 16
============= ============ ======= ======= ======= ======= =======
lockstep      mask         49,152  49,152  49,152  32,768  24,576
lockstep      split        49,152  49,152  40,968  24,584  24,576
shape_load    mask         65,536  57,352  49,160  36,864  24,576
shape_load    split        65,536  57,352  49,160  40,968  24,576
shape_mask    either       49,152  49,152  49,152  49,152  49,152
shape_words   either       40,960  40,960  40,960  40,960  40,960
============= ============ ======= ======= ======= ======= =======

Neither payload brings ``shape_mask`` below 49,152 cycles, the bound at
which ``lockstep`` took 61,509 cycles with the skewed map alone (section 4).
Its busiest bank takes six accesses from every triangle at any N, one for
each distinct pair of word and pixel set. The smallest store that brings the other windows to about 41,000
cycles or less holds 12 entries of 33 bits (mask) or 37 bits (split).

8. Room in the lane
===================

The lane of release 1.6's RTL was placed again on this machine
(lane-place-7, ``make place-lane THREADS=4``). It repeats the release's
placement, with worst slack +0.23 ns and a design area of 397,931 um2,
59.7% of the 666,538 um2 core with the spare groups. The band's 60% leaves
1,992 um2. The twelve entries of section 7 hold 396 or 444 flip-flops, and
at the 49 um2 of the lane's ``sg13g2_dfrbpq_1`` their flip-flops alone take
19,400 um2 or more, about ten times that room.

Flip-flops are half of the lane's synthesized area (152,649 of 302,548 um2,
3,116 cells), so a saving would have to come from them. None was found that
keeps the function and the timing. The plane test's two multiply-add units
are busy in every cycle at ``TEST_INTERVAL`` 3. The reciprocal's nine
stages of two quotient bits hold 450 flip-flops and the delay that matches
them another 747, and fewer stages would need three bits a stage. The
worst reciprocal stage at placement already takes 6.61 ns of its 7.72 ns,
about 3 ns a quotient bit, as the following line of the report shows.

.. code-block:: text

   u_edge_cross.g_path[0].u_reciprocal.remainder[0][89]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.72    6.61    1.11 (MET)

The same stores at the top, one for each lane at the crossbar's inputs,
would add 1,584 flip-flops or more, against the 1,220 cells left between
the top's 43,780 cells of flow synthesis and its limit of 45,000.

The prototype itself was taken through the flow in a worktree of commit
84725d7 with ``runs/merge_store/prototype.patch`` applied and the store's
file added to the lane's file list, with ``make place-lane abstract-lane
synth-top THREADS=4 LANE_ABSTRACT_SOURCE=3_place`` (merge-place-1). The
flow's figures, against the same command on release 1.6's RTL
(lane-place-7 and its top synthesis), are given in the following table.

=============================== ============ ============ ============
Figure                          Release 1.6  Prototype    Change
=============================== ============ ============ ============
Lane synthesized area (um2)     324,790      361,846      +37,056
Lane placed area (um2)          397,931      447,095      +49,164
Lane placed share of the core   59.7%        67.1%        +7.4 points
Lane worst slack at placement   +0.23 ns     +0.18 ns     --
Top synthesized cells           45,889       56,636       +10,747
Top cells without buffers, ties 42,571       52,493       +9,922
=============================== ============ ============ ============

The flow's figures are larger than the projection of section 5 (64.6%
and 7,969 cells).

9. Result of the follow-up
==========================

No store that closes the five windows fits the lane's locked outline
within the band, whichever payload it sends, and the one payload that
closes ``shape_mask`` also passes the top's cell limit (section 5). The
design is therefore unchanged. Closing the window time with the lanes in
step needs a larger lane outline or a higher lane utilization, and for the
mask of planes also a higher cell limit at the top. Those are limits of the
specification and stay as they are.
