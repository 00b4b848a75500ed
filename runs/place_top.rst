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

4. Parent search region in a wider hub
======================================

Two trials in scratch folders took the kept netlist with the slice views
of its clock-tree database, a hub of 60 um (die 631.1 x 301.05 um, aspect
2.10) and the slice outline frozen at 130.032 x 144.180 um. The top's own
script (``flow/place_top.tcl``) labels each cell by unit: registers by
name, and every unnamed cell by the side that most of its neighbours on nets
of at most 32 pins already have. The labelled cells of the parent search go
into an exclusive region of the hub centred on the spine, sized from their
area at a set density.

Trial A put the parent search without its pair queue and pair registers
(26,560 cells, 4,614 um2) into a region of 57.6 x 160.4 um at 50%. Its
legalization took 1,192 s against 5,163 s before, and the worst setup after
repair and final legalization was -629.1 ps. Two causes were read from the
paths, with the position of every cell.

- The pair registers were placed at x = 616 um, beside the pair queue in
  the east strip, so the slot-table read crossed the die in the cycle that
  loads them.
- The buffers that timing-driven placement and repair added belong to no
  group, so legalization pushed them out of the exclusive region into the
  spine and channels, and the critical paths left the region and came
  back several times.

The flow constraints also timed ``scan_en`` against the core clock with an
input delay of 444 ps, which made 14,000 scan-enable endpoints of the top
fail and took repair's effort. Scan enable is constant in functional mode and
is timed by the shift mode against the 10 ns test clock, so the flow
constraints now drop its setup check when no mode is set. The sign-off modes
keep every check.

Trial B added the crossbar and the pair registers to the region (31,341
cells, 5,572 um2, 57.6 x 176.0 um at 55%) and put every cell that lies inside
the region after global placement and after repair into its group. Its
figures are given in the following table, beside those of the run of
section 3.

=======================================  ==================  ==================
Step                                     Section 3           Trial B
=======================================  ==================  ==================
Legalization                             5,163 s             1,286 s
Worst setup after legalization           -1,509.5 ps         -820.9 ps
Worst setup after final legalization     -996.5 ps           -391.3 ps
TNS after final legalization             -5,401 ns           -480 ns
=======================================  ==================  ==================

Every failing path of trial B lies inside the parent search and crossbar:
return registers to the bundle head and the first-hit select (-384 ps),
result packing to the hit merge (-391 ps) and the slot-table read into the
pair registers (-361 ps). Timed with no wire parasitics on the database of
trial A, the worst paths to the same endpoints have +84 to +229 ps of slack,
and the whole top -35.6 ps (a mode counter fed from ``probe_level_end``), so
the logic fits the clock and about 500 ps of each failing path is wire in a
region 176 um tall and 58 um wide.

5. Not run
==========

The top has no clock tree, routing or GDS, so no sign-off figure of the top
beyond the synthesized netlist (size, lock, bench, mutants, coverage) exists.
