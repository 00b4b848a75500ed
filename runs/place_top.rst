==========================================
Top placement runs
==========================================

1. Placement stopped before divergence
======================================

Global placement of the top diverged (GPL-0305) on every netlist when it was
asked for the default overflow of 0.1 (``runs/place.rst``, section 6). It
converges when it stops at an overflow of 0.3, before the density penalty
runs away, and legalization then moves the remaining overlap into the rows
of the hub, the spine, the channels and the east strip. ``flow/place.tcl``
does this when ``PLACE_OVERFLOW`` is above 0.1, which the top's make rule
sets to 0.3 (the slice keeps 0.1), and legalizes with a window of
2,000 x 400 sites both after global placement and after repair.

2. Trial on the beats-of-two netlist
====================================

A trial in a scratch folder, with the 40,481-logic-cell netlist of beats of
two (``runs/top_size.rst``), the slice views of its clock-tree database and
4 threads, gave the figures in the following table. It is recorded because
it located the next problems, and its netlist is not the one kept.

=======================================  ==========================
Step                                     Result
=======================================  ==========================
Timing-driven global placement, 0.3      converged at iteration 310, 431 s
Legalization                             931 s, largest move 65 um,
                                         HPWL +42%
Worst setup after legalization           -784.6 ps, TNS -4,562 ns
Repair                                   388 s, worst -457.2 ps, 12,939
                                         endpoints failing
Final legalization (default window)      55 cells not placed (DPL-0036)
=======================================  ==========================

The worst endpoint before repair was a register of the result packer
(``u_psearch.u_result_pack.decide[15]``), and after it a ring credit
counter and the slices' ``scan_en``. The netlist's buffers were removed
before placement, and global placement stopped with about a quarter of the
cells over the slices, so legalization moved many of them tens of microns
and stretched the nets by 42%. The paths of the parent search, which is
fixed to one cycle from return to kill, span the 301 um height of the hub.
The final legalization now uses the wide window as well.

3. Run on the kept netlist
==========================

The kept netlist (53,722 cells, 47,680 logic) with the slice views of its
clock-tree database, on 8 threads, gave the figures in the following table.

=======================================  ==========================
Step                                     Result
=======================================  ==========================
Timing-driven global placement, 0.3      converged, 741 s
Legalization                             5,163 s, largest move 90 um,
                                         HPWL +64%
Worst setup after legalization           -1,509.5 ps, TNS -6,283 ns
Repair                                   1,628 buffers for slew, 282 s
                                         of timing repair, worst
                                         -715.0 ps, 16,221 endpoints
                                         failing
Final legalization (wide window)         placed every cell, largest move
                                         72 um, 369 s
Worst setup after final legalization     -996.5 ps, TNS -5,401 ns
=======================================  ==========================

The placed top is shown in ``runs/fxu_top_place.png`` (slices dark grey,
the parent search in magenta, the ring path in orange). The parent search
lies along the whole spine and up the east strip rather than in the hub.

The worst endpoints are registers of the result packer
(``u_psearch.u_result_pack.decide`` and ``found``), whose inputs come from
the first-hit select of the whole bundle in the same cycle. With the hub 30 um
wide and the parent search spread over its whole height and into the
spine, these paths carry a few hundred microns of wire on top of their
logic. Legalization alone took 86 minutes, because global placement leaves
a quarter of the cells over the slices. The placement is therefore not a
basis for the clock tree, and the next attempt has to give the parent search
a compact region of its own (a wider and shorter hub, or the middle of the
spine) and place the top's cells into their strips by region instead of by
legalization.

4. Not run
==========

The top has no clock tree, routing or GDS, so no sign-off figure of the top
beyond the synthesized netlist (size, lock, bench, mutants, coverage) exists.
