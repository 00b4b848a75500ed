==========================================
Slice routing runs
==========================================

1. First routed slice
=====================

The slice was routed on the floorplan with the two middle SRAM columns back
to back (``runs/cts.rst``, section 3). Global routing ended without
overflow after 11 extra iterations, at 26.9% of the M2 to M5 resources.
Repair on the global route's parasitics took the slow-corner setup from
-127.9 to +6.0 ps and hold from +1.2 to +14.9 ps with 249 more hold buffers.
Detailed routing took 50 minutes on 8 threads, and its violation count
fell from 12,058 in the first pass to 0.

The final stage filled the rows with the fillers of each Vt, extracted the
parasitics with the kit's rules and timed the result at both corners. Its
figures are given in the following table.

=====================================  ==============================================
Figure                                 Value
=====================================  ==============================================
Setup, slow corner                     -17.0 ps, TNS -57.1 ps
Worst path                             ``u_lane_decode.capture_vertex[84]_reg`` to the
                                       address of ``u_bank_read.g_bank[2].g_parity[1]``
Hold, both corners                     +8.0 ps
Maximum slew                           16 pins over the 320 ps limit, worst 407 ps
                                       (``place6952/A``)
Router violations                      0
Design area                            9,312 um2, 50% of the core
Setup skew                             141 ps (a gated queue entry against a free
                                       return register)
=====================================  ==============================================

The database was routed from the first run of the clock tree stage at the
scripts of commit "Clock tree, routing and final stages; gates at the
leaves; SRAM pair back to back", and finished in a scratch folder
(``/var/cache``) because its stage was started from a database that a
later rebuild of the clock tree stage replaced. The rebuild at the same
scripts and thread count gave the same clock tree figures (678 setup and
2,654 hold endpoints after the tree, 3,828 hold buffers, +11.2 and +11.7 ps),
but a different database, and its global route read -157.6 ps before repair
and +1.2 ps after. Its detailed route was at one violation after 46 passes
when this record was written, so the make chain's own final database, GDS
and views were not ready and ``signoff run`` has not judged the slice.

2. Repair on the routed database
================================

A first ECO stage repaired the routed database of section 1 with its
extracted parasitics: ``repair_design`` and ``repair_timing`` for setup and
hold, legalization of the changed cells only, the wires of the 188 changed
nets destroyed, then ``global_route -end_incremental`` and
``detailed_route``. The repair itself served, as the following lines of its
log show.

::

   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0094] Found 25 endpoints with setup violations.
   final |  0 |  24 |  0 |  0 |  1 | +0.0% |  10.428 |  0.0 |  0.0 |  0 | ...
   [INFO RSZ-0051] Resized 24 instances: 3 up, 0 up match, 0 down, 21 VT
   [INFO RSZ-0032] Inserted 106 hold buffers.
   ECO changed cells: 131, nets rerouted: 188

The route did not. The incremental global route printed nothing, because
the session held no global route, and the detailed router then took every
net of the block from the old guides: thousands of ``pin not visited``
errors, ``checkConnectivity break`` on untouched nets and an exit. A second
attempt with a fresh global route in the session before the repair reached
513,441 violations at 40% of its first pass and was stopped.

Two changes followed, both in the make chain.

#. Repair after global routing now keeps margins for the difference that
   extraction shows: ``repair_design -slew_margin 20 -cap_margin 10`` and a
   setup margin of 40 ps (``ROUTE_SETUP_MARGIN``) over every failing
   endpoint, against 10 ps over half of them before. The routed slice of
   section 1 read 18 ps worse than its global-route estimate.
#. The ECO stage (``flow/eco.tcl``) now changes only the Vt flavour of
   cells on the setup paths within the 10 ps margin, one flavour faster a
   round, and takes a swap back when it brings hold at that cell under its
   15 ps margin and lowers it. The flavours share footprint and pins, so no
   wire changes. On the database of section 1 it took setup from -17.0 to
   +10.9 ps in 119 swaps, with hold unchanged at +8.0 ps.

The detailed router also stalled at one violation from its 30th to its
49th pass, over two hours, in the rebuild of the chain, and now stops
after 30 passes (``-droute_end_iter 30``).

3. Whole sign-off run and the rebuilt chain
===========================================

The first whole ``signoff run`` of the slice judged the database of the
chain rebuilt with section 2's first changes (commit "Routed-database ECO
by Vt swap, slew repair after timing repair, parent search region at the
top", before its extraction split). Most groups passed, and it found the
following new classes.

- Routing and DRC: 15,045 M2 minimum-area violations, thousands of corner
  spacings and 10,698 V1 enclosures, which the router had not reported.
  That ECO stage wrote its database after extracting in the same session,
  and extraction drops the router's patch wires. Extraction now runs in a
  session of its own (``flow/extract.tcl``).
- Signal slew: 46 pins over 320 ps at the slow corner, worst 423 ps, on
  nets of 160 to 180 um routed around the middle SRAM pair. The global-route
  estimate already read 423 ps on the saved database: timing repair had
  resized drivers after the slew repair. A last ``repair_design`` now
  follows timing repair.
- Clock slew: 292 clock pins over 60 ps at the typical corner, worst 99 ps,
  on leaves of 13 to 20 registers over clusters of 40 um. Gates now drive
  at most 12 registers, and sink clusters are 12 registers over 20 um.
- Gate-level simulation: the invariant checks of the top's forward path
  fired at time 0 in two of three random start states, before a reset had
  reached them. They now start after the first reset.

The chain was rebuilt from the clock tree stage with these changes. Its
figures are given in the following table.

=====================================  ==============================================
Figure                                 Value
=====================================  ==============================================
Clock gates                            95 cloned into 322, at most 12 registers each
Hold buffers after the tree            3,498
After the tree                         setup +10.3 ps, hold +12.7 ps
Global route                           no overflow, 27.2% of M2 to M5
After repair on the global route       setup +34.7 ps, hold +11.1 ps, 430 and 28
                                       slew buffers, 91 hold buffers
Detailed route                         2,645 s, 1 violation after 30 passes
ECO swaps                              none needed
Final setup, slow corner               +25.5 ps
Final hold                             +7.0 ps
Slew, capacitance                      no violation
Design area                            9,377 um2, 51% of the core
=====================================  ==============================================

The remaining router violation is an M5 spacing between the input pin
``lane_vertex[278]`` and a VSS strap at the north edge (x = 89.0 um).

The whole ``signoff run`` of this database (``runs/signoff.csv``) passed
every group but two: ``routing``, with the M5 spacing above, and
``clocks``, where 10 clock pins behind one gate (``g_bank[2]``, queue
entry 4) reach 67.8 ps at the typical corner against 60 ps. Its other
figures are given in the following table.

=====================================  ==============================================
Figure                                 Value
=====================================  ==============================================
Setup, slow / typical / fast           +25.5 / +199.9 / +275.4 ps
Hold, slow / typical / fast            +18.6 / +14.7 / +9.7 ps
Shift mode, setup and hold             +6,188 ps and +9.7 ps
Port-register skew, slow corner        41.5 ps (at most 44.4 ps)
Power, typical corner, workload        44.7 mW, of which SRAMs 37.4 mW
Static IR drop, each rail              0.18% (1.28 mV), ideal supplies on the M5
                                       pins
DRC                                    0 violations on 42 of 210 windows
LVS (traced, no device extraction)     0 shorts, 0 opens of 28,919 nets
Gate-level simulation                  the 12 bench runs pass on the synthesized
                                       and on the final netlist
=====================================  ==============================================

A trial of the ECO stage that gave the next flavour to every clock driver
with a pin over 70 ps at the slow corner swapped three drivers. The worst
clock pin went from 82.9 to 75.9 ps at the slow corner, which is about
62 ps at the typical one, and setup fell from +25.5 to +18.3 ps, so it was
not kept. The gate's registers need a shorter net, which means a new clock
tree stage.

4. Pins clear of the straps and gates beside their registers (run 24)
=====================================================================

Both open groups of section 3 had a cause in the floorplan and the clock
tree, so the slice was rebuilt from its power grid with three changes.

- The power-grid stage places the slice's pins again after the straps
  exist, with every M5 strap's span widened by 0.1 um excluded from the
  north edge (``PIN_STRAP_MARGIN``). The floorplan had placed
  ``lane_vertex[278]`` in line with a VSS strap, 0.16 um from its end. The
  floorplan check now holds every pin at least that far beside a strap.
- The clock gates of the failing leaf stood 20 to 41 um from their
  registers, because placement had put them near their enable logic. Each
  gate's registers are now also cut into groups whose bounding box spans at
  most the tree's cluster diameter of 20 um (width plus height), and every
  gate and clone is placed at the centre of its group. The slice's 95 gates
  became 336 copies, against 322 before.
- The routed database missed hold by 0.4 ps at the fast corner, on a scan
  input through three hold buffers, so the ECO stage also swaps cells on
  hold paths one flavour slower while setup keeps its margin. One swap
  brought hold to +1.8 ps in the flow's reading.

The figures of the rebuilt chain are given in the following table.

=====================================  ==============================================
Figure                                 Value
=====================================  ==============================================
Placed setup, slow corner              -3.7 ps (was +10.3 ps)
After the tree                         setup +5.1 ps, hold +14.1 ps, 3,871 hold
                                       buffers
Global route                           no overflow, 26.7% of M2 to M5
After repair on the global route       setup -0.2 ps, hold +15.0 ps
Detailed route                         1,721 s, 0 violations
ECO swaps                              39 for setup, 1 for hold
Final, flow reading                    setup +11.0 ps, hold +1.8 ps
Design area                            9,406 um2, 51% of the core
=====================================  ==============================================

The placed setup moved because the pins moved. It stays within the 44 ps
that placement may miss by.

The whole ``signoff run`` of this database passed every group. Its first
run failed ``clocks`` and ``routing`` only because their pending rows no
longer had a miss to cover, and the rows were removed. Its figures are
given in the following table.

=====================================  ==============================================
Figure                                 Value
=====================================  ==============================================
Setup, slow / typical / fast           +11.0 / +152.2 / +225.4 ps
Hold, slow / typical / fast            +15.0 / +16.1 / +4.1 ps
Shift mode, setup and hold             +6,162 ps and +4.1 ps
Clock slew, worst pin                  48.8 ps (at most 60 ps)
Clock latency and skew, slow corner    202.3 ps and 77.8 ps
Port-register skew, slow corner        36.8 ps (at most 44.4 ps)
Router violations, DRC                 0 and 0
Power, typical corner, workload        44.6 mW, of which SRAMs 37.4 mW
Static IR drop                         0.22% (1.57 mV)
Utilization                            50.7% of the core
=====================================  ==============================================

5. The rate RTL (runs 47 and 48)
================================

``make gds-slice abstract-slice THREADS=8`` built the slice of the rate
change (``rate.rst``) from synthesis at commit 40d7c52 (run 47). Its whole
``signoff run`` (signoff 1.6d, at commit db74132) ended in ``SIGNOFF FAIL``
with 26 groups passed, slack in both modes among them, and only the clock
slew failed:

::

    fail slew/func/TT: 69.65 ps (at most 60), u_bank_read.read_bit[1]_reg/CLK; 2 of 3303 pins over

Both pins hang on ``clknet_leaf_275_clk``, a BUFx8 leaf that the clock
stage had also given the clock pins of two SRAMs, 39.4 and 28.8 um from
the driver. The clock stage now gives each SRAM the nearest leaf that no
other SRAM took, and run 48 rebuilt the slice from the clock stage with
it, the second SRAM moving to ``clknet_leaf_274_clk`` (31.9 um). The
figures of both runs are given in the following table, on the flow's
readings.

=====================================  ==================  ==================
Figure                                 Run 47              Run 48
=====================================  ==================  ==================
Setup after the tree                   +12.4 ps            +11.5 ps
Global route, before and after repair  -96.8, +11.9 ps     -214.6, +1.0 ps
Overflow                               0                   0
Detailed route                         27 min, 0           27 min, 0
Final setup, hold                      +22.8, +6.6 ps      +20.5, +7.3 ps
Design area                            9,510 um2, 51%      9,520 um2, 51%
=====================================  ==================  ==================

Run 48's whole ``signoff run signoff/fxu_slice.toml --record`` (signoff
1.6d, at commit 55ebe97, 10 minutes at 10 jobs) ends in ``SIGNOFF PASS``
with 27 groups passed. Its main figures are given in the following table,
beside run 24's at the RTL before the rate change.

=====================================  ==================  ==================
Figure                                 Run 24              Run 48
=====================================  ==================  ==================
Setup, func, SS / TT / FF              +11.0 / +152.2 /    +20.5 / +198.0 /
                                       +225.4 ps           +269.4 ps
Hold, both modes, SS / TT / FF         +15.0 / +16.1 /     +31.6 / +20.8 /
                                       +4.1 ps             +7.3 ps
Clock slew at TT                       48.8 ps             57.9 ps
Port-register skew, func, SS           36.8 ps             44.1 ps
Static IR drop                         0.22%               0.16%
Power at TT                            44.6 mW             47.0 mW
Utilization                            50.7%               51.3%
Synthesized cells                      22,035              22,433
=====================================  ==================  ==================

The shift mode now times ``scan_en`` to every SE pin and clock-gate test
enable (18,896 timed endpoints against 14,674), and passes at SS with
+5,882 ps. The port-register skew is 0.3 ps inside its limit. The bench's
``probes_per_cycle`` is recorded but has no bar at this level.

The whole run was repeated on run 48's database with ``--record`` at commit
34e4400 (signoff 1.6d, 25 minutes at 6 jobs beside the top's placement),
once the top's child-write register had changed the bench that the slice's
sign-off runs. It ends in ``SIGNOFF PASS`` with 27 groups passed and the
figures above. Of the recorded figures, power moved by 0.003 mW and the
bench's by more: ``mixed_1_3`` and ``probes_per_cycle`` 6.02 (6.14) and
``geometric_4`` 11.32 (11.26).

6. The second rate RTL (run 54)
===============================

``make gds-slice abstract-slice THREADS=8`` built the slice of the second
rate change (``rate.rst``, section 7) from synthesis at commit f8c92e8
(run 54). A return beat carries four hits, and a slice returns only the
bundles with a lane for it and the level ends. The flow's figures are given
in the following table beside run 48's.

=====================================  ==================  ==================
Figure                                 Run 48              Run 54
=====================================  ==================  ==================
Synthesized cells                      22,433              22,863
Setup after the tree                   +11.5 ps            +10.2 ps
Global route, before and after repair  -214.6, +1.0 ps     -94.3, +23.3 ps
Overflow                               0                   0
Detailed route                         27 min, 0           35 min, 0
ECO stage, setup and hold              +20.5, +7.3 ps      +10.6, -3.2 ps
Design area                            9,520 um2, 51%      9,523 um2, 51%
=====================================  ==================  ==================

Its whole ``signoff run signoff/fxu_slice.toml --record`` (signoff 1.6d,
-j 6, 28 minutes beside the top's placement) ends in ``SIGNOFF FAIL`` with
19 groups passed. Two misses are the layout's own, and each is one pin:

::

    fail slew/func/SS: 1 pins over; worst _31707_/C 0.3263 ns (at most 0.32)
    fail hold/func/FF: -0.000925 ns (at least 0), scan_in[0] to u_merge.g_entry[2].stored[23]_reg/SI; 1 of 7661 endpoints miss

The slow pin is the end of a 45 um wire from an OA211x2 of the slowest
flavour, and the hold path is the port's buffer alone, already of the
slowest flavour, so the ECO stage's swaps had nothing left to move. The
stage now moves the drivers of pins over the slew limit one flavour faster,
and the flip-flops at the ends of the paths that still miss hold one
flavour slower, whose hold time is 3.3 ps shorter, each while the other
check keeps its margin. Run on run 54's routed database in a scratch
folder, it makes one swap of each kind, leaves no pin over the limit, and
reads hold at -0.8 ps on the stage's own extraction, against -3.2 ps before
(sign-off read -0.9 ps where the stage read -3.2 ps). Run 54 was rebuilt
from its ECO stage with it (``make gds-slice abstract-slice THREADS=8`` at
commit 90040ae, in a second checkout while the top's run 55 placed on the
views from before), and its whole ``signoff run --record`` (commit e37637a,
-j 8, 21 minutes) passes slack and electrical at every corner and in both
modes: setup +10.6 ps at SS, hold +2.5, +6.7 and +2.2 ps at SS, TT and FF,
and no pin over the slew limit (worst 313.8 ps). Its verdict is
``SIGNOFF FAIL`` only because the pending rows of those two groups still
stood, which the next commit removed. Every other group that failed is one
that the workload run's listed miss leaves open.

The workload run of the bench fails on its listed miss (``rate.rst``,
section 7), and every group that needs all runs to pass reports it: the
bench itself and the mutants (both pending), and coverage, gate-level
simulation, power and IR, which therefore were not judged at this RTL.
Equivalence, LVS, DRC, routing, the grid, clocks, crossings and the
constraint groups pass.

7. The slice rebuilt, and its scan-enable net (run 61)
======================================================

``make abstract-slice THREADS=8`` rebuilt the slice from synthesis on a new
machine at commit 77f0607 (run 61), with the RTL of run 54 and the flow of
that commit. Its whole ``signoff run signoff/fxu_slice.toml --record``
(signoff 1.6d, -j 6) passed slack at every corner and in both modes (setup
+12.1 ps, hold +3.7 ps), but electrical failed on one net:

::

    fail slew/func/SS: 31 pins over; worst clock_gate_clone_289/SE 0.3515 ns (at most 0.32)
    fail slew/func/FF: 31 pins over; worst clock_gate_clone_289/SE 0.3589 ns (at most 0.32)

The 31 pins are loads of one scan-enable net of 103 pins, driven by a
BUFx10 of the fastest flavour that the placement's repair had put there.
The global-route stage's estimate left the net within its 20% slew margin,
and the ECO stage's swaps had no faster flavour to give its driver. The
run had no GDS, because only the views had been built, so its DRC and LVS
groups could not run.

The global-route stage now splits every scan-enable net of more than
``SLICE_MAX_FANOUT`` pins (48) ahead of its repair, with every other net
held (commit 21ff64d). The same limit on every net was tried first and
buffered 248 nets, which took the setup slack ahead of the stage's timing
repair from -90.6 to -220.5 ps, so that trial was stopped. The stage was
run from run 61's clock-stage database on to the final stage in a scratch
folder with the commands of the flow, and the result was taken into the
build folder with its stamps. The figures are given in the following
table beside run 54's.

=====================================  ==================  ==================
Figure                                 Run 54, first       Run 61, split
=====================================  ==================  ==================
Setup after the tree                   +10.2 ps            +10.2 ps
Scan-enable nets split                 none                24, 49 buffers
Global route, before and after repair  -94.3, +23.3 ps     -65.0, +7.3 ps
Detailed route                         35 min, 0           31 min, 0
ECO stage, setup and hold              +10.6, -3.2 ps      +10.2, +2.4 ps
Pins over the slew limit, final        1                   0
Design area                            9,523 um2, 51%      9,557 um2, 52%
=====================================  ==================  ==================

``make gds-slice`` then wrote the GDS, and the whole ``signoff run
signoff/fxu_slice.toml --record`` on this database (commit 21ff64d,
signoff 1.6d, -j 6, 22 minutes beside the top's clock and global-route
stages) ends in ``SIGNOFF OPEN`` with 21 groups passed and none failed.
Slack passes at every corner and in both modes: func setup +10.2, +186.1
and +252.4 ps at SS, TT and FF, hold +6.8, +5.7 and +0.4 ps, and shift
setup +5,941 ps at SS. Electrical passes with no pin over the slew limit
(worst 315.2 ps at SS), clocks with a clock slew of 52.7 ps at TT and a
port-register skew of 43.9 ps at SS against 44.4 ps, and DRC, LVS,
routing, equivalence and the grid pass. The six open groups are those
that need every bench run to pass (bench, coverage, mutants, gate-level
simulation, power and IR), since the workload run fails on its two listed
misses (``rate.rst``, sections 8 and 9). ``make slvt-share`` on the final
database reads 19.5% SLVT. The hold margin at FF (+0.4 ps) and the port
skew (0.5 ps under its limit) are thin.

8. Open
=======

The utilization of 51% is over the 48% for which the outline was sized,
because the hold buffers (3,871 after the tree in run 24) exceed the
floorplan's allowance of 2,960, and slew repair adds more.
