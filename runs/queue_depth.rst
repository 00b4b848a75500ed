==========================================
Queue depth and cell count
==========================================

1. Question
===========

``BANK_QUEUE_DEPTH`` sets most of the slice's size and, through the window
W = ``BANK_QUEUE_DEPTH`` + 8, part of the top's. The specification accepts a
depth of 8 to 24 and asks for the depth that brings eight slices and the top
nearest 176,000 cells, provided the workload still reaches 12 probes per cycle.

2. First synthesis
==================

The first synthesis of the whole RTL, at a depth of 16, counted the cells of
the following table (``make cell-count``, flow synthesis at SS). The top kept
the 19-bit vertex of every lane in the bundle FIFO for the whole window.

==========  ======  ============  ========
Level       Copies  Cells         Area um2
==========  ======  ============  ========
fxu_slice   8       22,005        2,808
fxu_top     1       80,079        12,245
all levels          256,119       34,708
==========  ======  ============  ========

The bundle FIFO alone was 27,273 cells, so the return contract was changed:
each slice now returns the in-slice positions of up to two hit lanes a beat,
and the hub keeps only slots and flags (design review, finding 13). At a depth
of 16 this gave a slice of 25,519 cells and a top of 60,240.

3. Depth
========

The workload run of the bench (``+test=workload``, one dense flit a cycle and
16 uniformly spread probes offered a cycle) was built at three depths from a
copy of the RTL with only the package changed. The results are given in the
following table.

=====  ======  ======================  ============  ============
Depth  W       Probes per cycle        Slice cells   Top cells
=====  ======  ======================  ============  ============
16     24      12.91                   25,519        60,240
12     20      12.83                   not built     not built
8      16      12.85                   21,872        58,119
=====  ======  ======================  ============  ============

The rate hardly moves, because the bank queues are short on uniformly spread
vertices and the window is not the limit. The depth is therefore set to 8,
the smallest accepted, which gives the following totals at input digest of
commit "Testbench from the specification; queue depth 8".

==========  ======  ============  ============  ========
Level       Copies  Cells         Logic cells   Area um2
==========  ======  ============  ============  ========
fxu_slice   8       21,872        20,285        2,787
fxu_top     1       58,119        52,375        8,810
all levels          233,095                     31,108
==========  ======  ============  ============  ========

4. Open
=======

The total is 32% over the 176,000 cells of the requirements even at the
smallest depth, and the top's 52,375 logic cells exceed the 48,000 that the
size check allows (1.5 times the planned 32,000). Both stand in
``signoff/pending``. The largest items left at the top are the ring path
(14,024 cells, of which 4,223 flip-flops), the slot table with its four child
reads, the first-hit decode and the per-lane parent registers of the hit
merge. The workload figure of 12.85 is close to its limit of 12.

5. Checked on the rate workloads
================================

The workload run now measures fifteen workloads. On those, a depth of 16
buys no rate over a depth of 8 (``rate.rst``, section 4), so the depth
stays at 8.
