==========================================
Placement runs
==========================================

1. Summary
==========

The slice was placed first on a generated stand-in netlist (the RTL port
list with eight SRAMs, 3,000 flip-flops and 22,800 cells of random logic),
then on the synthesized RTL as each synthesis landed. The top was tried on
a stand-in and on the synthesized RTL. Every run used 8 threads, the slow
corner (SS, 0.63 V, 100 C) with ideal clocks, the derates and uncertainty
of the flow SDC, and global routing as an early reading of congestion.
Slack and overflow of the stand-in are no reading of the design. The runs
are listed in the following table.

====  =====  ===========  =========  =======  ===========  ========  ========  =====================
Run   Level  Netlist      Reached    WNS      TNS          Overflow  Time      Outcome
====  =====  ===========  =========  =======  ===========  ========  ========  =====================
1     slice  stand-in     detailed   +66 ps   0            not run   3.5 min   DPL-0033
2     slice  stand-in     detailed   n/a      n/a          not run   3.7 min   PSM-0069
3     slice  RTL 23,286   global     -366 ps  -483,910 ps  0         6.5 min   logic depth
                          route
4     slice  RTL 25,519   global     -3.2 ps  -7.9 ps      0         4.7 min   supply pins on M1, M2
                          route
5     slice  RTL 25,519   global     -2.7 ps  -18.8 ps     0         5.5 min   placed, checked
                          route
6     top    stand-in     global     n/a      n/a          not run   4.5 min   GPL-0305
                          placement
7     top    RTL 80,079   global     n/a      n/a          not run   8.6 min   GPL-0305
                          placement
8     slice  RTL 21,872   global     -0.8 ps  -2.3 ps      0         3.8 min   placed, 45 um hub
                          route
9     top    RTL 58,119   global     n/a      n/a          not run   15 min    GPL-0305, 45 um hub
                          placement
10    slice  RTL 21,872   global     -3.3 ps  -3.3 ps      0         3.4 min   placed, checked
                          route
11    top    RTL 58,119   global     n/a      n/a          not run   7.4 min   GPL-0305
                          placement
====  =====  ===========  =========  =======  ===========  ========  ========  =====================

The netlist column gives the cell count of each synthesis. Times run from
the floorplan to the end of the last stage. Runs 5, 8 and 10 include the
LEF and the three Liberty views of the slice (a session each), and run 10
also the floorplan check. Runs 10 and 11 are the current state of the flow.

2. Partial blockages at the channel mouths (run 1)
==================================================

The first floorplan put partial blockages (40% maximum density) over the
mouths of the two logic channels. Detailed placement then failed its own
check::

    [WARNING DPL-0004] Placed in rows check failed (102).
     PHY_EDGE_ROW_297_2_Left_296
     PHY_EDGE_ROW_297_2_Right_614
    [ERROR DPL-0033] detailed placement checks failed.

The end caps at both ends of every channel row stood inside the blockage,
and the detailed placer treats a partial blockage as a hard one. The
mouths now carry soft blockages, 4 um deep, which keep global placement
out and leave legalization free. The soft hold strips, where end caps also
stand, pass the check.

3. Boundary rails without vias (run 2)
======================================

With the core equal to the die, the power grid lost the via stacks of the
outermost rails, and the grid check failed after placement::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (62.1000 um, 0.0040 um) for VSS
    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_4_Left_1272/VSS at location (92.286um, 0.000um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The rails at the south and north core edges were centred on the die edge,
so half of every via stack fell outside the die. The outline is now the
core plus one row above and below, and the SRAM columns start on the first
M4 track above the core edge (0.288 um). The grid then passed its check.

4. Slice timing on the first RTL (run 3)
========================================

The first synthesized slice had 23,286 cells and 3,418 flip-flops. After
timing-driven placement 1,935 endpoints failed, and repair left::

    worst slack max -365.9
    tns max -483909.6
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path ran from ``u_lane_decode.slice_index[0]_reg`` to
``g_bank[2].u_bank_queue.waiting_count[4]_reg`` through about 60 stages of
NAND2 and OAI21 (1,190 ps of logic), so the miss was logic depth and not
wire. Repair swapped 2,401 cells to a faster Vt and gained 114 ps. The
following synthesis (25,519 cells) no longer had that path, and run 4
placed it within 3.2 ps of the 888 ps clock.

5. Supply pins and strap pitch (runs 4 and 5)
=============================================

Run 4 routed globally without overflow, but the floorplan check failed::

    FAIL design.supply_pins: supply pins on M1, M2, M5, target M5

The M1 and M2 rails reached the die's west and east edges and became supply
pins. With the M5 straps extended to the die edge, only their 24 nm ends at
the boundary were pins, which the top's M6 could not land on. The core is
now inset by 0.432 um either side and the straps end at the core, so each
strap is a pin over its full length.

The static drop of run 4, with every strap as a source, 1.5 mW in each SRAM
and an activity of 0.2 at the typical corner, was 0.75% on VDD and 1.40% on
VSS, over the specification's 1.0% for the slice. The worst node lay
between two straps under the lane decode clock gates, and the strap pitch
was reduced from 5.4 to 4.32 um. The results are given in the following
table.

=====================  ===========  ===========  ===========
Figure                 Run 4        Run 5        Run 10
=====================  ===========  ===========  ===========
M5 strap pitch         5.40 um      4.32 um      4.32 um
VDD drop               0.75%        0.55%        0.84%
VSS drop               1.40%        0.94%        0.89%
WNS                    -3.2 ps      -2.7 ps      -3.3 ps
TNS                    -7.9 ps      -18.8 ps     -3.3 ps
Global route usage     26.4%        27.2%        27.6%
Overflow               0            0            0
Design utilization     49%          49%          48%
=====================  ===========  ===========  ===========

Run 10 passed the floorplan check (20 of 20) and the early sign-off run
(lock, placement with taps, exceptions, constrained and sdc). Its one
failing endpoint is the address of ``u_bank_read.g_bank[2].g_parity[0]``,
from ``u_lane_decode.hold_count[1]_reg``. Global routing needed 16 extra
iterations to clear its first overflow, and M3 was the most used layer at
38.3%. The drop figures are estimates, because the activity is not the
workload's and the clock tree is not built.

6. Top global placement (runs 6, 7, 9 and 11)
=============================================

Global placement of the top diverged on the stand-in and on every synthesis
of the top::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

In run 11 the overflow fell to 0.52 by iteration 390 and then rose to 0.99
while the density penalty grew to 1e32. The top's cells take 10,500 um2,
39% of the 28,000 um2 of rows in the hub, the east strip, the spine and the
channels, but they are drawn to the slice pins along the spine. A placement
stopped at an overflow of 0.55 had 2,700 of its 9,700 um2 of cells over the
slices, most of them next to the spine, whose 40 rows hold about 3,900 um2
at the density of 0.6.

The following were tried on the first global placement and did not
converge: no pins (stand-in), target densities of 0.45, 0.7, 0.9 and 1.0,
a bin grid of 128 and of 256, a higher initial density penalty, a smaller
step coefficient, no initial placement, a shorter fanout limit for the
initial placement, and an inclusive region that held the named cells of
``u_psearch``, ``u_xbar``, ``u_apb``, ``u_modectl`` and ``u_reset_pipe`` in
the hub. A hub of 45 or 60 um let the first placement converge on one
synthesis (16,218 flip-flops), but in run 9 with a 45 um hub the
timing-driven placement diverged again. Without timing, it ended at its
iteration limit with an overflow of 0.99 and a worst slack of -354 ns, and
was stopped. The flow keeps the 30 um hub and timing-driven placement, so
the top stops at GPL-0305.

7. Not run
==========

The top has no placement, so its slack, congestion, floorplan check and
static drop were not run. The floorplan check of the top was run on its
power grid database only, where the slices, channels, strips, pins and scan
checks passed. Hold, the fast corner and the clock tree were not run at
either level. The slice flow through timing-driven global placement took
about 2 minutes (floorplan, power grid, pin placement and global
placement), and the whole chain to the views and the check 3.4 minutes.
