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

2. Open
=======

The setup misses are SRAM address paths from the lane buffer and need the
planned ECO stage of timing repair on the routed database. The slew misses
are long nets that repair after global routing left, and need
``repair_design`` in the same stage. The utilization of 50% is over the 48%
for which the outline was sized, because the hold buffers (3,828 after the
tree) exceed the floorplan's allowance of 2,960.
