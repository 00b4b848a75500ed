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

3. Open
=======

The setup misses are SRAM address paths from the lane buffer and need the
planned ECO stage of timing repair on the routed database. The slew misses
are long nets that repair after global routing left, and need
``repair_design`` in the same stage. The utilization of 50% is over the 48%
for which the outline was sized, because the hold buffers (3,828 after the
tree) exceed the floorplan's allowance of 2,960.
