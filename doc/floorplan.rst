==========================================
Hanau-FXU floorplan and clocking
==========================================

1. Design
=========

The unit is built as one top level, ``fxu_top``, holding eight placed copies
of the hardened partition ``fxu_slice``. Each slice holds the eight
``fakeram_256x64`` SRAMs of its four banks and routes on M1 to M5. The top
routes on M1 to M7 in its own area and on M6 and M7 over the slices, where
the ring bus, the probe lanes, the returns and the pair bus run along the
spine. Both outlines follow from the synthesized slice area, and every
object is found by query (SRAMs and slices by master name, ports by name
pattern), so the scripts carry no instance list.

The figures in this document come from the current slice netlist. The
outline is derived afresh from every synthesis until the RTL is frozen,
when it is fixed with ``SLICE_OUTLINE`` and must not grow afterwards.

2. Slice outline
================

2.1 Area
--------

The core is sized so that cells, SRAMs and the hold buffers still to come
fill 48% of it. The hold allowance counts five ``BUFx2_ASAP7_75t_R``
(0.0729 um2) for every SRAM input other than the clock, because each SRAM
input needs about 50 ps of hold at every corner. The cell area is taken
after the scan flip-flops are swapped in (section 8). The terms are given
in the following table.

======================================  ============  ==================================
Term                                    Value         Source
======================================  ============  ==================================
Standard cells, scan flip-flops in      3,027.5 um2   netlist after the scan swap
SRAMs, 8 x 16.72 x 42.0 um              5,617.9 um2   LEF outline
Hold allowance, 592 inputs x 5 buffers  215.8 um2     74 data, address and control inputs
Core at 48%                             18,460.8 um2  sum / 0.48
======================================  ============  ==================================

2.2 Shape
---------

The slice aspect was chosen so that the top came out twice as wide as it
is tall. With slice outline W x H and a hub of 30 um, the top is
30 + 4W + 3 x 12 + 15 um wide and 2H + 12 um tall, so the top is 2:1 when
H = W + 14.25 um. The outline is the core plus one row (0.27 um) above and
below and 0.432 um either side. The margin keeps the outermost rails and
their via stacks inside the die, and keeps the M1 and M2 rails off the die
edge, where they would become supply pins. Widths are rounded up to
0.432 um (eight sites and nine M5 tracks) so that a slice placed on that
grid keeps its M5 pins on the top's tracks, and core heights to 0.54 um
(two rows). The result is given in the following table.

=========================  =====================  ===================
Quantity                   Value                  Note
=========================  =====================  ===================
Derived core               128.78 x 143.35 um     from 2.1 and 2.2
Core                       129.168 x 143.640 um   47.8% utilization
Slice outline              130.032 x 144.180 um   LEF size, frozen
=========================  =====================  ===================

The slice outline is frozen at these values (``SLICE_OUTLINE`` in
``mk/pnr.mk``) and is not grown after this. The hub was widened to 60 um
afterwards (section 9), which no longer changes the slice.

3. SRAM placement
=================

The eight SRAMs stand in four columns of two, one column per bank, against
the south core edge, away from the spine. The natural order of the instance
names gives the bank and then the parity, so column k holds bank k with
parity 0 below parity 1. The lower SRAM stands on the first M4 track above
the core edge (y = 0.288 um), which puts its M4 pins on M4 tracks. The upper
SRAM stands 43.2 um above it, the first multiple of 2.16 um (eight rows and
45 M4 tracks) above the 42.0 um macro height, so its pins are on track
too.

Every SRAM has its 139 signal pins on its west edge (R0). Columns 0 and 2
are mirrored (MY), so that the pin edges of columns 0 and 1 face the west
logic channel and those of columns 2 and 3 face the east one. The outer
columns are flush with the core's west and east edges, and columns 1 and 2
stand back to back with their halos touching (2.16 um apart). A strip
between those two pinless edges would hold cells that reach the channels
only across the SRAMs, whose M1 to M4 are blocked, and the first routed
slice overflowed there (runs/cts.rst). The width left over goes to the two
channels, which are 30.02 um wide against a minimum of 20 um and hold the
read select, queue head, merge port and hold buffers of their two banks.
The columns are given in the following table.

======  ====  ===========  ===========  ============================
Column  Bank  x (um)       Orientation  Pin edge faces
======  ====  ===========  ===========  ============================
0       0     0.432        MY           west channel (east edge)
1       1     47.176       R0           west channel (west edge)
2       2     66.056       MY           east channel (east edge)
3       3     112.860      R0           east channel (west edge)
======  ====  ===========  ===========  ============================

The band between the top of the columns (85.49 um) and the spine edge,
58.42 um deep, holds the queues, the lane decode and the return logic.

4. Keep-outs and blockages
==========================

The keep-outs around the SRAMs are given in the following table.

================  ==================  ==============================================
Item              Size                Purpose
================  ==================  ==============================================
Halo              1.08 um x, 0.54 um  rows cut around every SRAM (hard keep-out)
Hold strip        1.35 um             soft blockage along every pin edge, beyond the
                                      halo
Channel mouth     20 x 4 um           soft blockage over the top of each channel
================  ==================  ==============================================

The hold strip holds the hold buffers of one SRAM: 74 inputs x 5 x
0.0729 um2 over the 42 um pin edge at 48% gives 1.34 um, rounded up to 25
sites. A soft blockage keeps global placement out, while repair and
legalization may still use it. A partial blockage (maximum density) was
tried at the channel mouths first and failed, because the detailed placer
treats it as hard and the end caps of the channel rows then stand inside it.

5. Slice pins
=============

Every slice pin is on M5 on the north edge, which faces the spine in both
rows of the top. The clock pin is fixed at the middle of the north edge on
an M5 track. The other pins are assigned by the pin placer after a first
global placement, so that each lands above the logic that it serves.

6. Rows and taps
================

Rows are cut around every SRAM with the halo of section 4, and every row
segment starts and ends in a ``TAPCELL_ASAP7_75t_R`` end cap. Tap cells
stand every 25 um along the rows, inside the kit's rule that every cell lies
within 30 um of a tap along each well. The early sign-off run judged every
placed cell of the slice against that rule.

7. Power grid
=============

7.1 Slice
---------

The slice grid is given in the following table.

=====  ==========  =========  =========  ===================================
Layer  Direction   Width      Pitch      Use
=====  ==========  =========  =========  ===================================
M1     horizontal  0.018 um   0.54 um    rails along the rows
M2     horizontal  0.018 um   0.54 um    rails along the rows
M5     vertical    0.12 um    4.32 um    VDD and VSS straps 0.072 um apart,
                                         over the SRAMs too
=====  ==========  =========  =========  ===================================

The straps cross the SRAMs, whose M1 to M4 are obstructed, and meet the
SRAM supply pins (horizontal M4 bars every 0.768 um) through M4 to M5 vias.
The full length of every M5 strap is a supply pin of the slice.

The strap pitch is set by the static drop. With every strap taken as a
source, 1.5 mW in each SRAM and a global switching activity of 0.2 at the
typical corner, the worst drop was as given in the following table. These
are estimates from a placed database before the clock tree, and the
specification's limit for the slice is 1.0%.

============  ===============  ==========  ===============  ===============
Strap pitch   Netlist (cells)  Power       VDD drop         VSS drop
============  ===============  ==========  ===============  ===============
5.40 um       25,519           25.4 mW     5.2 mV (0.75%)   9.8 mV (1.40%)
4.32 um       25,519           25.3 mW     3.8 mV (0.55%)   6.6 mV (0.94%)
4.32 um       21,872           23.1 mW     5.9 mV (0.84%)   6.3 mV (0.89%)
============  ===============  ==========  ===============  ===============

The worst nodes lay under the lane decode clock gates, which drive their
whole gated clock net until the tree is built, so the drop must be read
again after the clock tree. On one outline of the same netlist those two
gates reached 1.07%. At 4.32 um the straps and their spacing take about 8%
of the M5 tracks.

7.2 Top
-------

The top grid is given in the following table.

=====  ==========  =========  =========  =============================================
Layer  Direction   Width      Pitch      Use
=====  ==========  =========  =========  =============================================
M1     horizontal  0.018 um   0.54 um    rails along the top's own rows
M2     horizontal  0.018 um   0.54 um    rails along the top's own rows
M5     vertical    0.12 um    5.4 um     straps in the hub, strips and channels
M6     horizontal  0.288 um   10.8 um    across the die, landing on the slices' M5
M7     vertical    0.544 um   10.8 um    across the die, supply pins of the top
=====  ==========  =========  =========  =============================================

The M6 straps cross every slice and meet its M5 supply pins through
M5 to M6 vias. The M6 to M7 vias are placed at a cut pitch of 0.078 um,
because the default arrays stand 34 nm apart and the kit's rule for V6
spacing is 45 nm. The static drop at the top has not been analysed yet. Its
share of the specification's limit is 2.0%.

8. Scan flip-flops
==================

The floorplan replaces every ``DFFHQN`` and ``DFFLQN`` of the netlist with
the ``SDFH`` or ``SDFL`` of the same drive and Vt, so that placement sees
the scan area from the start. D, CLK and QN keep their nets, and SE is
connected to ``scan_en``. Until the chains are stitched, SI is connected to
the flip-flop's own QN, which loads QN as a chain will, adds no cells and
holds the state in shift mode. A register with no scan twin (for example
``DFFHQx4``) stops the floorplan.

9. Top outline
==============

The top outline follows from the slice outline and the strips between the
slices, as given in the following table. It is frozen with the slice
outline and is not grown after this.

=====================  ===============================  =============
Quantity               Derivation                       Value
=====================  ===============================  =============
Hub strip (west)       fixed                            80 um
Vertical channels      three, fixed                     12 um each
East strip             fixed                            25 um
Die width              80 + 4 x 130.032 + 36 + 25       661.128 um
Spine channel          fixed                            12 um
Die height             2 x 144.180 + 12, rounded up to  301.050 um
                       rows, plus 0.54 um of margin
Die area               661.128 x 301.050                199,032.6 um2
Aspect                 width / height                   2.20
=====================  ===============================  =============

The hub was planned at 30 um. The parent search alone needs about
9,300 um2 of rows at 60% density, which a 30 um hub holds only as a strip
along its whole height, and its one-cycle paths then missed the clock by
up to 1 ns. A hub of 60 um left them 391 ps short and one of 90 um 138 ps
short (runs/place_top.rst, section 4), so the hub was set at 90 um and the
die 2.20 times as wide as it is tall. With a 15 um east strip, the ring's
east stage (525 bits) overflowed the vertical layers at the strip's north
end (runs/place_top.rst, sections 18 to 21). The outline is unchanged, and
10 um of the hub went to the east strip: a hub of 80 um and an east strip
of 25 um read an overflow of 371 in a scratch trial, against 6,275.

Slice s stands in column s mod 4 and row s div 4, north row first. The
north row is mirrored (MX), so that the pins and clock pin of every slice
face the spine. The slice index is read from the instance name. The
positions are given in the following table.

=======  ======  ===  ===========  ============  ===========
Slices   Column  Row  x (um)       y (um)        Orientation
=======  ======  ===  ===========  ============  ===========
0 and 4  0       0/1  90.000       156.45/0.27   MX/R0
1 and 5  1       0/1  232.032      156.45/0.27   MX/R0
2 and 6  2       0/1  374.064      156.45/0.27   MX/R0
3 and 7  3       0/1  516.096      156.45/0.27   MX/R0
=======  ======  ===  ===========  ============  ===========

Rows are cut around every slice with the halo of section 4, so the top's
own cells can stand only in the hub, the east strip, the spine and the
channels. Repeaters and spine registers therefore land only in the spine
and channels. These strips hold about 48,000 um2 of rows.

9.1 Parent search region
------------------------

The parent search (without its pair queue), its pair registers, the
crossbar and the mode controller are placed in an exclusive region of the
hub, centred on the spine. The region is as wide as the hub less an 8 um
column (``TOP_HUB_FREE_WIDTH``) against slice 0, in which the hub's free
cells and the first buffers of its outgoing wires stand. The mode
controller counts the parent search's probes and returns in the same
cycle. The region's height follows from the area of its cells at 50%
(``SEARCH_REGION_DENSITY``). Where that exceeds the hub below the west
stage, as with the eight child-write and read ports of the second rate
change (9,578 um2), the region takes the hub from the core's south edge
up to the west stage and its density rises to fit (50.9%).

Registers are assigned by name. The other cells carry no unit name after
synthesis, so each takes the side that most of its neighbours on nets of
at most 32 pins already have, over up to twelve rounds. A load of a wider
net counts the net's driver alone. Buffers that placement and repair add
inside the region join it before each legalization.

The pair queue is placed in an exclusive region of its own in the east
strip, from the spine's centre line southwards, beside the ``parent_*``
pins, at the density of the ring stages. Its credit register and the
spine's credit register stay free, so that the credit takes a cycle on
each half of its way back to the parent search.

9.2 Ring stages
---------------

The ring's three stages (doc/spec.rst) are placed in exclusive regions of
their own, each sized from the area of its cells at 50%
(``STAGE_REGION_DENSITY``), as given in the following table. Registers are
assigned by name and the other cells by the vote of section 9.1, except
that a cell whose labelled neighbours belong to more than one unit stays
free, so that logic shared by two stages lies on the wire between them.
Once every label is known, a voted cell keeps a stage's label only if no
neighbour has another label, because a vote counts only the neighbours
labelled so far. A free cell whose loads all belong to one stage then
joins it, and this is repeated until no cell joins, so that a tree of
logic ahead of a stage's registers (the count of ones, for example) joins
the stage.

=====  ===========================================  ==============================================
Stage  Cells                                        Region
=====  ===========================================  ==============================================
E0     stripe and held registers, the flit counts,  the hub's width, just north of the parent
       the slices' credit counters                  search
E1     middle stage, mid-spine stripe register      central vertical channel, against the core's
                                                    north edge
E2     east stage                                   east strip, against the core's north edge
=====  ===========================================  ==============================================

E1 and E2 stand north of the spine, not on it, so that the 525-bit ring bus
runs on M6 over the north half of the north slices, away from the band
along the spine where the wiring of every slice pin lies. The ring's pins
follow its stages: ``rx_*`` on the west edge north of the parent search and
``tx_*`` on the east edge north of the spine. The parent results leave on
the east edge south of the spine, so that the pair bus runs over the south
slices.

10. Top pins
============

The top's pins are placed on the edges given in the following table, on M4
and M6 on the west and east edges and on M5 and M7 on the south edge. No
pin stands on the north edge, and no south pin stands in front of a slice.

=====================  ===========================  =====================================
Ports                  Edge                         Position
=====================  ===========================  =====================================
``rx_*``               west                         north of the parent search region
``probe_*``            west                         beside the parent search region
``kill_*``             west                         beside the parent search region
``tx_*``               east                         north of the spine's centre line
``parent_*``           east                         south of the spine's centre line
``apb_*``              south                        within the hub (x below 80 um)
``clk``, ``rst_n``     south                        fixed in the central channel
``scan_*``             south                        channels and east strip, then the
                                                    pins of the top's own chains move
                                                    beside them, in the hub too
=====================  ===========================  =====================================

11. Clocking
============

The clock enters the top on the south edge in the central vertical channel
(x = 368.076 um), rises in that channel to a root at the middle of the
spine, and is balanced east and west to the top's registers and the eight
slice clock pins. Every slice clock pin sits at the middle of the slice edge
that faces the spine, so the eight pins lie on two lines 12 um apart, and
the spine taps need no detour. Inside a slice the SRAM clock pins hang on
the register tree rather than on a macro tree of their own. The trees are
built in the clock tree stage (``flow/cts.tcl``) as follows.

#. Every clock gate becomes an ``ICGx4_ASAP7_75t_L`` and is cloned until
   each copy drives at most 12 registers, in groups cut by location. A copy
   stands at the centre of its registers, and no gate needs a tree of its
   own.
#. The SRAM clock pins and the clock pins of the gates are taken off the
   clock net, and the gated registers are joined to it directly, so that the
   tree builder clusters and balances every register of the level in one
   tree.
#. After the tree is built, each gate takes the leaf that drives most of
   its registers, and the registers go back behind their gate. Each SRAM
   takes the leaf whose driver is nearest to its clock pin.

A gated register therefore lags a free one by the delay of its gate and its
short net (about 60 ps at the slow corner), and a gate's enable is timed
against a clock pin at the same depth as the registers that launch it. The
first trees were built with the tool's own handling of gates, which gives
each gate a tree of its own and puts the gate early by that tree's delay.
The gates' enables then lost up to 180 ps, and 1,306 endpoints of the slice
failed after the tree, against 175 with the arrangement above (runs/cts.rst).

At the top, the clock tree stage builds the trunk of the plan before the
tree builder runs (``flow/top_clock.tcl``). An entry buffer stands at the
``clk`` pin, and a root buffer at the middle of the spine in the central
channel. The root drives a repeater at the west and at the east channel
crossing of the spine, and taps are fed from these three points as given in
the following table. Each register tap takes the registers of its band of
the die, and each column tap drives the two slice clock pins that face each
other across the spine.

=============  ==========================  ==========  ==========================
Tap            Place                       Fed from    Sinks
=============  ==========================  ==========  ==========================
hub            east edge of the hub        west        registers west of x = 80 um
west           west channel crossing       west        registers up to the middle
                                                       of column 1
middle         root                        root        registers between the
                                                       middles of columns 1 and 2
east_spine     east channel crossing       east        registers from the middle
                                                       of column 2 to the east
                                                       strip
east           east strip                  east        registers of the east strip
column 0 to 3  middle of the column        nearest     the column's two slice
                                                       clock pins
=============  ==========================  ==========  ==========================

The tree builder builds one tree below each register tap. The taps are then
balanced by ``BUFx4_ASAP7_75t_L`` delay buffers ahead of the early ones, at
the slow corner, until the mean arrival of every register tap and the mean
arrival at each column's slice registers (the clock pin's arrival plus the
mean of the slow view's shortest and longest clock path, 163.2 ps) agree
within one buffer. The slice thus sees the clock at its pin early by its own
insertion delay.

12. Routing layers and checks
=============================

Placement sets the routing layers to M2 to M5 in the slice and M2 to M7 at
the top, with clocks on M4 upwards, and records the top layer in the
database. The supply pins are on M5 in the slice and on M7 at the top.

The floorplan check holds the placed database and the flow's settings to
the targets given in the following table. It fails on any miss, on an
unreadable input and on a missing object.

=====================  ============================================================
Item                   Target
=====================  ============================================================
Slice utilization      48% +/- 2 points, counting cells, taps, SRAMs and the hold
                       allowance over the core
SRAMs                  eight, inside the core, apart, the lowest on the south edge
SRAM orientation       every pin edge faces at least one logic channel width
Keep-outs              no cell inside an SRAM halo, a hold strip before every pin
                       edge
Slice pins             all on the north edge, clock within 1 um of its middle
Top slices             positions, orientations, channels at most 12 um, hub and
                       east strip widths, no top cell over a slice
Top pins               edges as in section 10
Routing layers         M5 for the slice and M7 for the top, in the settings, the
                       database, every pin and the supply pins
Scan                   every register a scan flip-flop with SE driven from
                       ``scan_en``, chains at most 1,000 flip-flops from a
                       ``scan_in`` once stitched
=====================  ============================================================

13. Open points
===============

Global placement of the top diverges (GPL-0305) when it is asked for an
overflow of 0.1, so it stops at 0.3 and legalization follows. With the
regions of section 9, the make chain places the top at -52.9 ps at the slow
corner (run 34), against the -44 ps that placement must reach
(``runs/place_top.rst``, section 22).

The top's buses must run on M6 over the slices. Between 1,700 and 2,550
nets cross each vertical cut through the slices, and the 12 um spine holds
about 500 tracks of M2, M4 and M6 after derating. FastRoute halves M6 over
the slices by a rule of its own unless the default vias are marked, and
CUGR keeps the buses in the spine (a total wire overflow of about 150,000),
so the top's global route uses FastRoute with the marks
(``runs/place_top.rst``, section 14). After the clock stage of run 34 it
ends ten overflow passes at a total overflow of 775, at the north end of
the central channel around the middle stage's region and along the north
edge over slices 0 and 1, and the clock root's net leaves the spine
(``runs/place_top.rst``, section 23).

The slice's port budgets (doc/flow.rst, section 4) were derived with the
30 um hub. The 80 um hub moves every slice 50 um east, which lengthens the
longest hub-to-slice path from about 520 to 570 um. Flat timing of run 30
(90 um hub) failed on these lanes by 298.7 ps at the slow corner, and the spare cycle
of the probe-to-kill limit is kept for a spine register on them.

The static drop of the top has not been analysed, and that of the slice
rests on an assumed activity before the clock tree. The SRAM timing rests
on its typical-only view with the 10% derate, so placed slacks of the
slice are estimates.
