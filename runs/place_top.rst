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

The picture of this run was replaced by those of later runs and is not
kept. It showed the parent search along the whole spine and up the east
strip rather than in the hub.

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

5. Denser region against wider hub
==================================

Two more trials ran the scripts of trial B with slice views written from a
routed slice, and changed one thing each.

- Trial C1 kept the 60 um hub and raised the density of the region and of
  the whole placement to 70%, which made the region 57.6 x 138.8 um.
- Trial C2 widened the hub to 90 um (die 661.1 x 301.05 um, aspect 2.20)
  at 60%, which made the region 87.6 x 106.4 um.

Their figures are given in the following table.

=======================================  ==========  ==========  ==========
Step                                     Trial B     Trial C1    Trial C2
=======================================  ==========  ==========  ==========
Worst setup after legalization           -820.9 ps   -835.1 ps   -649.1 ps
Worst setup after final legalization     -391.3 ps   -327.0 ps   -137.8 ps
TNS after final legalization             -480 ns     -380 ns     -171 ns
Legalization                             1,286 s     1,275 s     560 s
=======================================  ==========  ==========  ==========

A squarer region served far better than a denser one, so the hub is now
90 um and the region 60% dense (``mk/pnr.mk``). The worst paths of C2 are
listed in the following table, by start and end register group.

================================================  =========  =========
Path                                              Endpoints  Worst
================================================  =========  =========
return FIFO to first-hit slot state               64         -137.8 ps
return FIFO to kill-closed register               64         -134.6 ps
bundle head slot to result-pack found             11         -133.9 ps
result-pack decide to bundle head slot            96         -133.5 ps
pair read into the pair registers                 68         -126.6 ps
crossbar skid to slot table                       1,277      -119.0 ps
``probe_valid`` to the mode controller's counter  9          -110.9 ps
pair queue to ``parent_child``                    9          -105.3 ps
================================================  =========  =========

These are the three attempts on the top's placement: a compact region at
60 um, a denser region, and a wider hub. The best is -137.8 ps against the
-44 ps target. What limits it is the wire inside the parent search's
one-cycle control (commit, hold and the first-hit select fan out to 64
slots and 16 lanes), whose logic alone has 84 to 229 ps of slack.

The routability-driven placer of C2 estimated 8.8% of the global-route
tiles overflowed, and the top's global route was still in its extra passes
to remove overflow after 15 minutes, when the trial was stopped. The top's
place stage now stops that reading after five passes.

6. The make chain at 90 um
==========================

``make place-top`` at 8 threads, with the views of the routed slice of
``runs/route.rst`` section 3 and the netlist with the guarded invariant
checks (53,767 cells), gave the figures in the following table. The picture
is ``runs/fxu_top_place_run20.png`` (slices dark grey, the parent search in
magenta, the ring path in orange, the crossbar in blue).

=======================================  ===============================
Step                                     Result
=======================================  ===============================
Region                                   31,403 cells, 87.6 x 105.8 um
Timing-driven global placement           891 s
Legalization                             526 s
Worst setup after legalization           -654.9 ps
Worst setup after final legalization     -196.8 ps, TNS -230 ns
Early global route, five passes          overflow 783,589 (M6 274,883),
                                         38.4% of M2 to M7 used
=======================================  ===============================

The worst paths are given in the following table.

================================================  =========  =========
Path                                              Endpoints  Worst
================================================  =========  =========
``rx_source`` to the ring input's stripe state    2          -196.8 ps
result-pack decide to bundle head slot            96         -169.8 ps
bundle head slot to result-pack decide and found  30         -159.8 ps
return FIFO to first-hit slot state               62         -157.3 ps
result-pack decide to hit merge                   16         -157.2 ps
================================================  =========  =========

The chain reads 59 ps worse than trial C2 at the same settings, because the
thread count, the slice views and the netlist differ. The ring input now
binds too: its logic stands outside the region, which fills the middle of
the hub, while ``rx_*`` enter on the west edge. The global route overflows
heavily, on M6 over the slices and on M2 to M5 in the hub and spine, so the
top needs its routing resources planned before it gets a clock tree.

Flat timing (``make flat-timing``) read this placed netlist with its
placement estimate written as SPEF (``flow/estimate.tcl``) and the routed
slice's netlist and SPEF in every slice, with ideal clocks. It reported the
figures in the following table and failed, as it must, on the negative setup
and on 431 drivers that the estimate left without parasitics.

======  ==============  =============  ========
Corner  Setup WNS       Setup TNS      Hold WNS
======  ==============  =============  ========
slow    -196.8 ps       -238.6 ns      +12.9 ps
fast    -32.8 ps        -62.8 ps       +0.8 ps
======  ==============  =============  ========

7. Where the overflow lies
==========================

The placed database of section 6 was routed globally again with one
overflow pass, and the usage and capacity of every gcell were read per
layer (``flow/congestion_map.tcl`` writes the same map in 15 um tiles).
The reading gave the following.

- The overflow lies in a band from about 105 to 210 um, over the full
  width of the die, on M6 and on M2 and M4 (which the slices block, so the
  router spills onto them only where it has no choice), and on M3, M5 and
  M7 only in the hub's parent search region.
- Far from the spine, M6 over a slice carries 3 of its 6 usable tracks a
  gcell: the 1,500 or so nets that cross any north-to-south cut through the
  slices (1,496 at x = 300 um) already spread over the whole height.
- The 12 um spine held 17,058 cells (2,899 um2 in about 6,850 um2 of rows)
  against 7% to 10% in the vertical channels and the east strip. All six
  525-bit registers of the ring (stripe, held, and the middle and east
  stages' output and skid registers) were spread along the spine from
  x = 145 to 650 um, and their local wiring and the slice pins' wiring
  shared the band.

The plan puts the ring's stages at the west edge (E0), the middle of the
spine (E1) and the east edge (E2), and keeps only repeaters and spine
registers in the spine and channels (doc/floorplan.rst, section 9.2).

8. Ring stages in regions (run 21)
==================================

The place stage then put each ring stage into an exclusive region of its
own, as the parent search is: E0 in the hub just north of the parent
search, E1 in the central vertical channel and E2 in the east strip, both
centred on the spine, at 50% density. ``rx_*`` were held to the west edge
north of the parent search, ``probe_*`` and ``kill_*`` beside it, and
``tx_*`` to the east edge within 60 um of the spine. Every other setting was
that of section 6. The figures are given in the following table.

=======================================  ===============  ===============
Step                                     Section 6        Run 21
=======================================  ===============  ===============
Cells in the spine                       17,058           11,933
Nets across x = 380 um                   1,488            2,541
Legalization                             526 s            81 s
Worst setup after legalization           -654.9 ps        -1,396.9 ps
Worst setup after final legalization     -196.8 ps        -1,016.9 ps
TNS after final legalization             -230 ns          -241 ns
Early global route, five passes          783,589          656,616
  of which M6                            274,883          492,220
  of which M3, M5 and M7                 280,149          9,104
=======================================  ===============  ===============

Two things were read from it.

- The vertical overflow in the hub was gone, but M6 overflowed more, in the
  same band: the regions of E1 and E2 were centred on the spine, so the
  ring's 525 wires ran in the band that the slice pins' wiring already
  filled.
- The worst paths ran from ``u_fwd.stripe_flit`` through the flit's
  population count to ``u_fwd.group_messages`` (-1,016.9 ps), whose
  registers had been left free and placed 300 um from the stripe register,
  and around the middle stage's ``in_ready`` (-279.1 ps), because cells
  shared by two stages had been voted into one stage's region.

The place stage therefore now counts the flit counts and the credit
counters with E0, leaves a cell whose neighbours belong to more than one
stage free, and stands E1 and E2 against the north edge of the core, with
``tx_*`` on the east edge north of the spine and ``parent_*`` south of it,
so that the ring bus runs over the north half of the north slices and the
pair bus over the south slices.

9. Ring stages north of the spine (run 22)
=========================================

``make place-top`` with the changes that close section 8 labelled 4,919
cells (891.5 um2) into E0, 2,668 (604.5 um2) into E1 and 1,586
(433.1 um2) into E2, and placed E1 at 362.1 to 374.1 um by 199.5 to
300.5 um and E2 at 646.2 to 660.7 um by 240.6 to 300.5 um. The figures
are given in the following table.

=======================================  ===============  ===============
Step                                     Run 21           Run 22
=======================================  ===============  ===============
Timing-driven global placement           1,210 s          1,232 s
Legalization                             81 s             133 s
Worst setup after legalization           -1,396.9 ps      -1,030.3 ps
Worst setup after final legalization     -1,016.9 ps      -587.9 ps
TNS after final legalization             -241 ns          -186 ns
Early global route, five passes          656,616          256,015
  of which M6                            492,220          182,614
  of which M2 and M4                     155,292          68,179
=======================================  ===============  ===============

The overflow fell to 39% of run 21's and 33% of run 20's. The map that the
place stage now writes (``reports/4_place_congestion_map.txt``) puts what
is left of M6 over the two west columns of slices, in both rows, and over
the north row, where the ring bus now runs; the band along the spine in
the east half is nearly clear.

The TNS is the lowest of the make chain's runs (-230 ns in run 20), but the
worst paths still run from ``u_fwd.stripe_flit`` through the population
count to ``u_fwd.group_messages`` (-587.9 ps). Their cells were read with
their positions: the stripe register and the count registers stand in
E0's region (x = 46 to 87 um, y = 204 to 224 um), but one XOR of the count
(``_55278_``) was voted into E1's region at x = 363 um, and the path
crosses the die to it and back through 18 buffers. The vote labels a cell
in the round in which its first neighbours are labelled, so a cell of the
count whose first labelled neighbour was a mid-spine register went to E1
although most of its fan-out stays in E0. The next attempt labels a cell
into a stage only when all of its neighbours, labelled or not, belong to
that stage's registers or cells, and leaves every other cell free.

The placed top of run 22 is ``runs/fxu_top_place.png`` (slices dark grey,
the parent search and pair queue in magenta, the crossbar in blue, the
ring in orange): E0 north of the parent search in the hub, E1 at the north
end of the central channel and E2 at the north end of the east strip.

10. Strict stage labels and the global routers (run 23)
======================================================

Run 23 is ``make place-top`` at 8 threads with the vote of section 9
followed by one more pass. With every label known, a voted cell keeps a
stage's label only if no neighbour on a net of at most 32 pins has another
label, and otherwise it is left free. This withdrew the stage label of
2,210 cells, among them the XOR of section 9, and left 3,787 cells
(769.8 um2) in E0, 2,121 (540.8 um2) in E1 and 1,055 (384.3 um2) in E2.
The figures are given in the following table.

=======================================  ===============  ===============
Step                                     Run 22           Run 23
=======================================  ===============  ===============
Timing-driven global placement           1,232 s          1,301 s
Legalization                             133 s            158 s
Worst setup after legalization           -1,030.3 ps      -636.0 ps
Worst setup after final legalization     -587.9 ps        -139.0 ps
TNS after final legalization             -186 ns          -114 ns
Failing endpoints                        n/a              1,778
Early global route (FastRoute)           256,015          stopped, GRT-0229
=======================================  ===============  ===============

This is the best placement of the make chain (run 20 gave -196.8 ps), and
the ring's stages no longer bind. The failing endpoints were read from the
saved database with its placement parasitics, by register group, as given
in the following table.

================================================  =========  =========
Endpoint group                                    Endpoints  Worst
================================================  =========  =========
first-hit ``slot_open``                           64         -139.0 ps
mode controller ``level_count``                   11         -138.5 ps
first-hit ``kill_closed``                         64         -131.9 ps
result-pack ``found``                             16         -127.4 ps
bundle head slot                                  96         -126.3 ps
slot table entries                                1,185      -124.1 ps
mode controller ``shown_incomplete``              16         -100.8 ps
pair registers                                    50         -73.8 ps
middle stage skid                                 2          -56.9 ps
================================================  =========  =========

The parent search's one-cycle control still binds, as in sections 5 and 6.
The mode controller, which was left free outside the search region,
counts the parent search's returns and ``probe_level_end`` in the same
cycle, and misses by as much.

The early global route did not finish. FastRoute stopped in its first
overflow pass with ``[ERROR GRT-0229] Vertical edge usage exceeds the
maximum allowed. (1019, 368) usage=65535 limit=3400``, after the database
had been written. A second run on the saved database, with the derating of
M6 and M7 at zero and ten passes, stopped in its second pass with the same
error at (390, 261). The usage of 65535 is the largest value of the
router's 16-bit counter.

The same reading showed why M6 overflows over the slices. A global route
counts resources per gcell, and tracks are blocked by supply wires and by
the rules of each layer (*ICCAD 2019 LEF/DEF Based Global Routing
Contest*, "Benchmark Suite Characteristics"), so the capacity and usage of
every gcell were read back after routing. Over a slice, FastRoute counts 4
to 5 of the 8 to 9 M6 tracks in each gcell as used before any net is
routed, against none in the hub. A test block with one slice and 40 nets
across it gave the same with the slice's abstract as it is, and no
reduction when the abstract's M5 obstruction was removed, so FastRoute
halves M6 wherever M5 below is fully obstructed. Without its supply pins
the slice gave the same result as with them. The top routes only M6 and
M7 over the slices (M7 is vertical), so this halves the top's horizontal
resources over 75% of the die. The global router CUGR, which is built into
the same OpenROAD (``global_route -use_cugr``), counts the full M6 over the
slice in the same test.

CUGR routed the placed top of run 23 in 57 s. It reported a total wire
overflow of 150,304 in its own measure, which is not comparable with
FastRoute's, and 42,878 nets with overflow. Its map puts the overflow in
the 12 um spine on M4 and M6 along the whole die, and in the hub, while
M6 over the slices is nearly clear. Between 1,700 and 2,550 nets cross
each vertical cut through the slices, most of them ending at slice pins
on the spine, and the spine holds about 500 tracks of M2, M4 and M6 after
derating, so most of them must climb to M6 over the slices, which CUGR's
single maze pass did not do far enough.

Both readings now use CUGR: the early reading of the place stage, and the
top's global-route stage, whose repair keeps FastRoute's incremental
updates and which ends with a whole CUGR route that the overflow gate
reads. FastRoute's incremental update after CUGR was tried on this
database and ran, but its congestion table counts only the nets that it
reroutes (a demand of 375), so that table is not used as a reading.

11. Mode controller in the search region (run 25)
=================================================

Run 25 is ``make place-top`` at 8 threads after the slice of
``runs/route.rst`` section 4 was rebuilt, so it reads that slice's views
with its pins clear of the straps. It differs from run 23 in two ways: the
mode controller's registers join the parent search region (32,334 cells,
5,694.5 um2), and the early global route is CUGR's. The figures are given
in the following table. The placement log was overwritten by the next run
before its step times were copied, so only those below were kept.

=======================================  ===============  ===============
Step                                     Run 23           Run 25
=======================================  ===============  ===============
Worst setup after legalization           -636.0 ps        -438.5 ps
Worst setup after final legalization     -139.0 ps        -54.9 ps
TNS after final legalization             -114 ns          -16 ns
Failing endpoints                        1,778            844
Repair                                   156 s            356 s
Early global route                       stopped          CUGR, 201 s
CUGR total wire overflow                 150,304          154,564
=======================================  ===============  ===============

The failing endpoints by group are given in the following table.

================================================  =========  =========
Endpoint group                                    Endpoints  Worst
================================================  =========  =========
bundle head slot, from result-pack decide         96         -54.9 ps
mode controller ``level_count``, from             7          -54.1 ps
``probe_valid``
slice 3 inputs, from the crossbar's skid          9          -51.1 ps
bundle head last                                  15         -50.1 ps
slice 7 inputs                                    8          -49.4 ps
bundle head lane valid and first                  32         -46.7 ps
result-pack ``found``                             15         -44.6 ps
first-hit ``slot_open``                           58         -42.2 ps
================================================  =========  =========

The top is now 10.9 ps beyond the -44 ps that placement must reach. The
slices at the east end (column 3) bind for the first time: the crossbar's
skid registers in the hub drive their lane inputs over about 500 um.
Placement ran timing repair without its last-gasp sizing pass, which was
skipped to save runtime, and the next run keeps it.

The CUGR map is the same as run 23's: the overflow lies in the spine on M4
and M6 over the whole width, and in the hub. A reading with the spine's M2,
M4 and M6 derated to 30% by a region adjustment gave 152,957, so CUGR does
not move the buses off the spine when the spine is made scarce. The buses
of the spine need their own plan before the top is routed.

12. Last-gasp repair (run 26)
=============================

Run 26 repeats run 25 with the last-gasp sizing pass of timing repair. The
global placement and legalization came out as in run 25 (-438.5 ps after
legalization), and the figures after repair are given in the following
table.

=======================================  ===============  ===============
Step                                     Run 25           Run 26
=======================================  ===============  ===============
Timing-driven global placement           not kept         1,435 s
Legalization                             not kept         162 s
Repair                                   356 s            230 s
Worst setup after final legalization     -54.9 ps         -55.0 ps
TNS after final legalization             -16 ns           -14 ns
CUGR total wire overflow                 154,564          153,319
=======================================  ===============  ===============

The pass lowered the TNS and left the worst path where it was, so the
parent search's bundle head and the lanes to the east slices are limited
by wire, not by the size of their cells. These are the three attempts of
this round on the placed top: strict stage labels (run 23, -139.0 ps), the
mode controller in the search region (run 25, -54.9 ps) and the last-gasp
pass (run 26, -55.0 ps). The target of -44 ps stays missed by 11 ps.

13. Bundle count and level count off the hold path (run 27)
==========================================================

The RTL is frozen, and the two changes below take their reason from the
placed timing report of run 26 (``reports/4_place_setup.rpt``). Of its 215
endpoints worse than -20 ps, 205 started at ``u_result_pack.decide`` or at
the ``probe_valid`` port. The worst path read as follows.

::

    u_psearch.u_result_pack.decide[0]_reg/QN        42.1   42.1
    _49510_/Y (XNOR2x2, popcount)                   ...   238.9
    _53101_/Y (OR5x1, count above 8)                 ...   413.7
    place12916/Y (BUFx16f, hold to 96 loads)         ...   556.9
    u_psearch.u_bundle_fifo.head_slot[30]_reg/D     ...   869.5
    slack (VIOLATED)                                      -55.0

The packer counts its decided lanes to learn whether a bundle needs a second
beat, and that count fed the hold, the commit and the bundle head's load
select in one cycle. The count now comes from the first-hit select's
candidates (its decided lanes without the commit term), which equal the
decided lanes in every commit cycle, and is registered with them. The level
counter took the level end from the ``probe_valid`` port (445 ps of input
delay) into its 16-bit incrementer, so its next value was registered apart
from it. The flow constraints also stopped timing the scan data pins for
setup against the core clock (doc/flow.rst, section 1).

Run 27 is ``make place-top`` at 8 threads with these changes. It gave
-91.5 ps and a TNS of -514 ps, with three groups of paths left.

- ``u_reset_pipe.core_reset`` to ``u_pair_queue.credit`` (-91.5 ps). The
  credit register had been placed in the hub at x = 128 um, beside the
  search region's ``spine_credit``, while its logic stood with the pair
  queue at x = 493 um. The search region had taken ``spine_credit`` by its
  name, although it is the spine stage of the credit's return.
- ``probe_valid`` to ``level_count_next`` (-67.6 ps). Synthesis folded the
  level end into the carry input of the separate incrementer, so the port
  still ran through the carry chain.
- ``head_slot`` to ``two_beats`` (-57.0 ps): a 16-lane count after the
  candidates.

Run 28 registers the level end once and counts it in the next cycle, which
moves ``LEVEL_COUNT`` one cycle later and changes nothing else, registers
the candidates' count as two 8-lane halves that the hold path adds, and
leaves ``spine_credit`` out of the search region. The bench gives the same
figures as before (12.85 probes per cycle, ring latency 3, probe to kill 7).
The figures of the three runs are given in the following table.

=======================================  ===============  ===============  ===============
Step                                     Run 26           Run 27           Run 28
=======================================  ===============  ===============  ===============
Timing-driven global placement           1,435 s          1,455 s          1,429 s
Legalization                             162 s            177 s            192 s
Worst setup after legalization           -438.5 ps        -464.9 ps        -437.7 ps
Repair                                   230 s            295 s            422 s
Worst setup after final legalization     -55.0 ps         -91.5 ps         -14.6 ps
TNS after final legalization             -14 ns           -0.51 ns         -0.03 ns
CUGR total wire overflow                 153,319          153,458          150,341
=======================================  ===============  ===============  ===============

Run 28 meets the -44 ps that placement must reach. Its five failing
endpoints are two ``parent_child`` outputs from the pair queue's occupancy
(-14.6 and -5.0 ps) and three bits of the candidates' count (-4.4 ps and
better). The figures are estimates, because the slices' views rest on the
typical-only SRAM model.

14. Global routers on the placed top
====================================

CUGR's overflow stays near 150,000 whatever the placement, so the reason
was looked for in the routers. With every buffer removed from run 27's
placement, CUGR still gave 146,999, so the repeaters in the spine are not
its cause.

FastRoute takes half of the M6 tracks over a slice as used because of a
rule of its own. It halves a layer's capacity wherever a macro obstructs
the layer below, if the layer's default via is wider than 0.8 of its track
pitch, to leave room for those vias over macros (OpenROAD,
``src/grt/src/GlobalRouter.cpp``, ``adjustTransitionLayers``). VIA67's M6
enclosure is 54 nm on a 64 nm pitch. The default vias are those marked
``OR_DEFAULT`` when any are, so marking every other default via leaves M6
without one and with its full capacity. The stop with GRT-0229 came from
the unbuffered ``clk`` net of 1,270 pins before the tree. On run 23's
placement, with M6 at full capacity, ``clk`` left out, the derating of M2
to M5 at 0.25 and of M6 and M7 at zero, and ten overflow passes at 2
threads, FastRoute finished in 410 s with a total overflow of
4,055 (M3 1,271, M5 1,181, M7 1,095, M6 388) and M6 29% used. The top's
global-route stage therefore uses FastRoute with those marks
(``flow/top_route.tcl``), set only while it runs.

The same reading of run 28's placement, with the flow's derating of 0.25 on
every layer and ten overflow passes, took 1,154 s at 2 threads and ended
as given in the following table. A second reading with 50 passes was still
running after 40 minutes, with its later passes taking about 4 minutes
each, so the top's whole routes now stop after ten passes
(``TOP_ROUTE_ITERATIONS``).

=====  ==========  ===========  ======  ==============
Layer  Resource    Demand       Usage   Overflow
=====  ==========  ===========  ======  ==============
M2     1,308,884   376,949      28.8%   306
M3     1,718,370   553,650      32.2%   3,890
M4     1,316,034   390,378      29.7%   976
M5     1,261,506   383,257      30.4%   4,203
M6     3,451,681   1,366,833    39.6%   2,238
M7     3,270,035   292,462      8.9%    3,052
Total  12,326,510  3,363,529    27.3%   14,665
=====  ==========  ===========  ======  ==============

Its map puts nearly all of the overflow in one spot, in the east strip
from about 225 to 260 um, at the south end of the east stage's region
(53 um tall against the core's north edge), where the ``tx_*`` wires leave
the region southwards to pins spread over the strip's north half. The
spine and the hub overflow only in single tiles.

Run 29 gave the east stage's region the whole north half of the strip
(14.5 x 143.5 um, from the spine to the core's north edge), so that its
cells would stand beside their pins. Repair reached -26.6 ps, but the
final legalization took 270 s against 106 s, moved cells by up to
143.9 um (66.0 um in run 28), and left -844.1 ps (TNS -6.8 ns). The worst path lies inside
the east stage, where a NAND2x1 of the output mux drove 51.5 fF with an
812 ps slew to its register after legalization. The cause was not traced
further.
The run was stopped before its reading, and the region went back to its
size of run 28. The east strip's congestion stays open. The place stage's
early reading is now FastRoute's, without the clock net, which it runs
after the database is written.

15. Run 30 and flat timing
==========================

Run 30 is ``make place-top`` at 8 threads with run 28's regions and the
FastRoute reading. Its placement repeats run 28's step for step (-437.7 ps
after legalization, -14.6 ps and a TNS of -26.3 ps after the final
legalization), as the stage's changes act only after the database is
written. Its early reading took 1,398 s and ended at a total overflow of
14,581 (M3 4,231, M5 3,718, M7 3,191, M6 2,053, M4 961, M2 427), with the
same spot in the east strip as the scratch reading of section 14.

Flat timing (``make flat-timing``) read run 30's placed netlist with its
placement estimate and the routed slice of run 24 with its extracted
parasitics, ideal clocks, in both corners. It fails as given in the
following table.

======  ==========  ===========  ========  ==========================
Corner  Setup WNS   Setup TNS    Hold WNS  Drivers without parasitics
======  ==========  ===========  ========  ==========================
slow    -298.7 ps   -97,178 ps   +12.0 ps  359
fast    -50.2 ps    -349 ps      +0.1 ps   359
======  ==========  ===========  ========  ==========================

::

    -298.74  u_xbar.u_skid.out_data[604]_reg/QN -> u_slice_7/u_lane_decode.capture_vertex[300]_reg/D
    -297.55  u_xbar.u_skid.out_data[604]_reg/QN -> u_slice_3/u_lane_decode.capture_vertex[300]_reg/D
    -212.21  u_xbar.u_skid.out_data[606]_reg/QN -> u_slice_2/u_lane_decode.capture_vertex[302]_reg/D

Every failing path runs from the crossbar's skid registers in the hub to
the lane registers of the slices, worst in the east column (slices 3 and
7) and next in column 2. On the worst path, 758.3 ps of the 1,136.8 ps
lie in one stage, from the top's last repeater (``place17091``, a
BUFx12f) to the first of the slice's hold buffers behind its pin, and the
slice's four hold buffers and input buffer add another 190 ps. The top's own timing, which reads the slice
through its slow view, passed the same lanes (+70.6 ps on ``lane_mask``
of slice 3 in run 26), and the cause of the difference has not been
traced. The plan leaves one cycle of the probe-to-kill limit (7 cycles
against 8) for a spine register on the broadcast, which is the next
change for these lanes.

17. Run 31: slew limit at the slice pins, transmit pins
======================================================

The difference between the top's own timing and flat timing in section 15
was traced on run 30's placement. The top's timing of the worst lane gave
the same wire as flat timing: ``place17091``, a BUFx12f, drove
``lane_vertex[300]`` to six slices over 91 fF, with 505 ps of wire delay
and 1,518 ps of slew at the pins of slices 3 and 7. The slice's timing
view gives its pins no slew limit, so the top's design repair never saw
that slew, and the view's setup table, which ends far below it, gave the
path +5.4 ps. With ``set_max_transition 320`` on the design, the same
session listed 1,538 slew violations at slice pins, every one on a lane.
The top's constraints now set that limit, the kit's own
``default_max_transition`` (doc/flow.rst, section 3).

Run 31 is ``make place-top`` at 8 threads with that limit, and with the
``tx_*`` pins moved from the strip's north half to the span of the east
stage's region. Design repair inserted 659 buffers on 394 nets, against
the 1,538 slew violations. The worst placed path is now the pair queue's
credit from ``parent_ready`` (-64.5 ps, TNS -94.2 ps, against the -44 ps
target), whose last wire still carries 588 ps of slew after the final
legalization. The placement target is missed in this run.

Flat timing (``make flat-timing``) of run 31's placement estimate with the
routed slice of run 24, ideal clocks, gave the figures in the following
table. The 359 drivers without parasitics all drive no load: 320 are clock
tree leaf buffers of the slice whose registers moved behind clock gates (40
in each slice), and 39 are top inputs without a sink. The check now counts
such drivers apart and fails only on drivers with loads.

======  ==========  ===========  ========  ==============================
Corner  Setup WNS   Setup TNS    Hold WNS  Drivers without parasitics
======  ==========  ===========  ========  ==============================
slow    -114.0 ps   -11,549 ps   +11.7 ps  359, none with a load
fast    +50.1 ps    0            +0.1 ps   359, none with a load
======  ==========  ===========  ========  ==============================

The worst path is still a lane to slice 7: seven repeaters of BUFx6f to
BUFx2 in the top bring the lane to the slice pin at 664 ps, and the slice's
input buffer and four hold buffers add 282 ps. The top's timing through
the view does not see the last 100 to 150 ps of that, so its repair left
the chain as it was.

The early reading of run 31 ended at a total overflow of 20,090, against
14,581 for run 30, in the same spot. A count of the nets whose pins span
the spot (x from 615 um to the die's east edge, y from 211 to 256 um)
gave 446 nets of the east stage's skid registers, 317 of its output
registers and 324 of the ``tx_data`` output buffers. The output buffers
had been labelled free, so they could not stand in the east stage's
exclusive region, which covers the strip's whole width in front of the
pins, and stood south of it. Each transmit bit thus ran from the region
down to its buffer and back up to its pin.

18. Run 32: port buffers in their stages' regions
=================================================

The buffers of the ports that face a region (``probe_*`` and ``kill_*``
beside the parent search, ``rx_*`` beside the west stage, ``tx_*`` beside
the east stage) now take their unit from their neighbours, as
combinational cells do (``flow/place_top.tcl``), so they join the region's
group and stand inside it, between its registers and the pins. The east
stage's cells came to 445.7 um2, and its region grew to 14.5 x 61.6 um
(from 239.0 um to the core's north edge).

Run 32 is ``make place-top`` at 8 threads. Design repair inserted 1,082
buffers on 680 nets, and after the final legalization the worst setup slack
is -3.7 ps with a TNS of -5.2 ps at the slow corner, within the -44 ps
target. The worst paths are a lane to slice 7 through the view (-3.7 ps)
and two pair-queue outputs (-0.8 and -0.7 ps). 95 slew violations remain,
the worst on lanes to slices 3 and 7 (1,488 ps at ``lane_vertex[292]``),
which the clock stage's design repair takes next.

Its early reading ended at a total overflow of 4,092, against 20,090 for
run 31, as given in the following table. What remains lies in two spots:
the north end of the east stage's region (y from about 270 to 300 um) and
the middle stage's region in the central channel (y from about 240 to 270
um), both on the vertical layers, where the ring's 525-bit stages stand in
strips 14.5 and 12 um wide.

=====  ===========  ==========
Layer  Usage        Overflow
=====  ===========  ==========
M2     28.2%        72
M3     32.0%        1,373
M4     28.8%        353
M5     28.1%        1,129
M6     38.9%        420
M7     8.3%         745
Total  26.5%        4,092
=====  ===========  ==========

19. Run 33: the pair queue's credit registers held apart
========================================================

After the clock stage of run 32 the pair queue's credit was the worst path
of setup repair (-101.6 ps without CRPR). Both of its registers stood
beside the hub (x of 128 and 93 um) while the pair queue's cells centred at
x = 580 um, so the queue's pop, timed from the ``parent_ready`` port,
crossed the die in one cycle. During timing-driven placement the queue's
register is now held at the queue's centre after the first placement, and
the spine register midway between it and the parent search's region; both
are free again for legalization (``flow/place_top.tcl``).

Run 33 is ``make place-top`` at 8 threads with that change. The registers
were held at x = 541.9 and 314.9 um. After the final legalization the
credit's paths read +77.2 ps into the queue's register and +463.3 ps into
the spine register. The worst setup slack is -35.8 ps with a TNS of
-1.1 ns, within the -44 ps target, on paths from the return FIFO's read
pointer to the bundle FIFO's head inside the parent search's region, and
11 slew violations remain (the worst 329.5 ps against 320 ps).

Flat timing of run 33's placement estimate with the routed slice of run
24, ideal clocks, gave setup -101.9 ps (TNS -14.1 ns) at the slow corner
and +91.1 ps at the fast corner, and hold +11.9 and +0.2 ps.

Its early reading ended at a total overflow of 6,275 (M3 2,070, M5 1,527,
M7 1,154, M6 714, M4 613, M2 132), against 4,092 for run 32, in the same
two spots: the north end of the east stage's region and the middle stage's
region, where it grew. Both stages stand in strips 14.5 and 12 um wide,
and the ring's 525-bit buses enter and leave them from the side, so their
vertical layers carry every bit's way to its register. The central
channel cannot grow beyond the 12 um limit of the specification, while the
east strip can.

20. Trial: a 25 um east strip (not kept)
========================================

To test whether the width of the east strip causes the remaining overflow,
the floorplan, grid and place stages of run 33's code ran in a scratch
folder at 6 threads with ``TOP_EAST_WIDTH=25`` in place of 15, which makes
the die 671.128 um wide. The east stage's region came to 24.5 x 36.7 um.
The early reading ended at a total overflow of 166 (M2 21, M3 5, M4 49,
M5 10, M6 74, M7 7), against 6,275 for run 33, and the middle stage's
region no longer overflowed either. Placed setup was -82.2 ps (TNS
-0.23 ns), inside the east stage from its input ready register to its
output valid register, against the -44 ps target.

The outline is frozen (doc/floorplan.rst, section 9), so the strip cannot
grow by widening the die, and the trial is not kept. The width it needs
must come from within the outline, from the hub (90 um) or from a region
shape that gives the east stage's buses more vertical tracks.

21. Trial: hub 80 um and east strip 25 um (same outline)
========================================================

The same scratch trial with ``TOP_HUB_WIDTH=80`` and ``TOP_EAST_WIDTH=25``
keeps the frozen die of 661.128 x 301.050 um. The parent search's region
came to 77.6 x 124.2 um and the east stage's to 24.5 x 36.7 um. The early
reading ended at a total overflow of 371 (M2 15, M3 61, M4 47, M5 43,
M6 156, M7 49), and placed setup was -52.9 ps (TNS -1.09 ns), on the
ring's hop from the west stage's held valid register to the middle stage's
output registers, 8.9 ps beyond the -44 ps target. It ran at 6 threads in
a scratch folder, so the make chain has not repeated it.

22. Not run
===========

The top has no kept clock tree, routing or GDS, so no sign-off figure of
the top beyond the synthesized netlist (size, lock, bench, mutants,
coverage) exists. The clock stage's trials are in ``runs/cts.rst``,
sections 4 to 6.
