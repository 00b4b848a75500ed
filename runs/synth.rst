==========================================
Synthesis runs
==========================================

1. First synthesis of the slice
===============================

The slice was synthesized with ``make synth-slice`` as soon as its units had
landed. The RTL changed between runs, so every figure below names the input
digest that ``build/fxu_slice/1_synth.hash`` held for it (RTL, script and
settings together).

1.1 ABC script
--------------

The first runs mapped with ``strash; dch; map -B 0.9`` followed by buffering
and sizing. Timed at SS with ideal wires and no fanout repair, the worst path
of the slice started at one register with 525 loads and then ran through 26
cells of queue accounting::

    u_lane_decode.hold_valid_reg/QN (DFFHQNx1_ASAP7_75t_L)   fanout 525   1998.2
    g_bank[2].u_bank_queue.waiting_count[1]_reg/D                          3407.9
    slack (VIOLATED)                                                      -2563.0

The script was then replaced by ``&dch; &nf`` with three rounds of
``&syn2; &if -g; &synch2; &nf`` ahead of the same buffering and sizing. Both
scripts were run on the same two states of the RTL, with the results given in
the following table. State 1 is the RTL of the first run (input digest
``fd7033c4`` with the ``map`` script), and state 2 the RTL of the run at
``17f7024b``. Slack is from OpenSTA with the ``func`` constraints, ideal
clocks and no wires.

=====  ========  ======  ========  ======  =========  ===========
RTL    Script    Cells   Area um2  SLVT    WNS        TNS
=====  ========  ======  ========  ======  =========  ===========
1      ``map``   23,286  3,109     27.2%   -3,218 ps  -4,675 ns
1      ``&nf``   22,902  2,997     24.8%   -2,162 ps  -2,465 ns
2      ``map``   23,008  2,908     24.9%   -2,563 ps  -5,050 ns
2      ``&nf``   22,162  2,826     21.2%   -851 ps    -1,345 ns
=====  ========  ======  ========  ======  =========  ===========

The ``&nf`` script gave fewer cells, less area, fewer SLVT cells and less
negative slack on both states, so it was kept. Both figures of slack are
dominated by unbuffered register outputs and say little about the logic
depth, which sections 1.2 and 1.4 estimate after fanout repair.

1.2 Flat mapping
----------------

The first runs mapped each unit on its own and flattened the mapped netlist,
so that cells could be counted per unit. To see what the unit boundaries cost,
one copy of the RTL (digest ``2c7d5369`` over its files) was mapped both
ways, and each netlist was loaded in OpenROAD with every cell at one point, so
that wires have no length, and ``repair_design`` was run with a fanout limit
of 16. The results at SS with the ``func`` constraints are given in the
following table.

==================  ======  ========  ======  =======  =========  ==============
Mapping             Cells   Area um2  SLVT    WNS      TNS        Failing
==================  ======  ========  ======  =======  =========  ==============
unit by unit        20,214  2,653     16.8%   -160 ps  -43.4 ns   1,055 of 4,406
flat                19,366  2,559     16.2%   -134 ps  -11.0 ns   308 of 4,408
==================  ======  ========  ======  =======  =========  ==============

The flat mapping was better in every figure, so ``flow/synth.tcl`` now maps
each level twice: unit by unit for the cell count, and flat for the netlist.
Both mappings kept all 3,649 flip-flops, 119 clock gates and eight macros.

The same runs showed a hazard of counting before flattening. One state of the
RTL, in which the slice's return ports were being renamed, left most of the
slice without loads. The unit count still gave 22,012 cells, while the
flattened netlist held 5,892 cells, 1,040 flip-flops and no SRAM. The cell
count now compares the unit count with its flattened form, and the target
fails when a flip-flop, clock gate or macro is lost.

1.3 Cell counts
---------------

The slice at input digest ``9ab60025`` is counted per unit in the following
table (``build/fxu_slice/cell_count.txt``). Cells include buffers and ties,
and logic excludes them. The unit rows come from the unit-by-unit mapping, and
the last row is the flat netlist.

=====================  =====  ======  ======  =====  ===  ======  ========  ======
Unit                   Inst.  Cells   Logic   Flops  ICG  Macros  Area um2  SLVT %
=====================  =====  ======  ======  =====  ===  ======  ========  ======
``fxu_bank_queue``         4   8,268   7,940  1,452   64       0   1,093.4    20.8
``fxu_bank_read``          1   2,324   2,261     32    0       8     221.4    17.8
``fxu_lane_decode``        1   4,355   3,831    894    4       0     580.2    16.9
``fxu_level``              1     252     203     37    0       0      29.7    25.8
``fxu_merge``              1   2,635   2,432    751   10       0     391.4    15.9
``fxu_return``             1   3,615   3,401    756   57       0     525.9    26.4
``fxu_slice`` own          1      12       3      1    0       0       1.2    16.7
Units together             1  21,461  20,071  3,923  135       8   2,843.2    20.1
Units flattened            1  21,157  19,779  3,923  135       8   2,813.0    19.5
Netlist                    1  20,736  19,698  3,923  135       8   2,743.4    16.2
=====================  =====  ======  ======  =====  ===  ======  ========  ======

The slice holds 5,503.8 um2 of macros (eight ``fakeram_256x64``). Every
register mapped to ``DFFHQNx1_ASAP7_75t_L``. The netlist comes to 20,736
cells against the plan's 20,000, and to 2,743 um2 of cells against 3,050 um2.

1.4 Timing estimate
-------------------

The netlist at ``9ab60025`` was estimated as in section 1.2. The repair
inserted 102 buffers on 75 nets, and the result is given in the following
table.

===================  ==========  ==================
Unit                 Worst       Failing endpoints
===================  ==========  ==================
``fxu_bank_queue``   -229 ps     248 of 1,516
``fxu_bank_read``    -190 ps     56 of 624
``fxu_merge``        -82 ps      80 of 761
``fxu_return``       +45 ps      0 of 813
``fxu_lane_decode``  +61 ps      0 of 898
``fxu_level``        +81 ps      0 of 37
===================  ==========  ==================

The total negative slack is -23.9 ns. The worst path runs from
``u_lane_decode.hold_read_reg`` through the enqueue count into
``u_bank_queue.waiting_count``::

    u_lane_decode.hold_read_reg/QN (DFFHQNx3_ASAP7_75t_L)       fanout 38    115.4
    load_slew41/Y (BUFx16f_ASAP7_75t_R)   eighth buffer in series           551.7
    g_bank[1].u_bank_queue.waiting_count[3]_reg/D

Because every cell stands at one point, the repair built the register's
net of about 320 loads as a chain of eight buffers (about 440 ps), where a placed tree
would take two or three levels. The figure is therefore pessimistic by some
300 ps on that path, and it leaves out wires and the clock tree. It rests on
the typical-only SRAM view and is an estimate.

2. First synthesis of the top
=============================

2.1 Undriven net
----------------

The first ``make synth-top`` stopped at the final check, and no netlist was
written::

    Warning: Wire fxu_top.\u_xbar.child_write_hold is used but has no driver.
    ERROR: Found 1 problems in 'check -assert'.

The port was connected in ``fxu_top`` shortly after, and the next run passed
the check.

2.2 Cell counts
---------------

The top at input digest ``ae74b693`` is counted per unit in the following
table. This run came before the flat mapping of section 1.2, so its netlist
is the flattened unit mapping.

=====================  =====  ======  ======  ======  ===  ========  ======
Unit                   Inst.  Cells   Logic   Flops   ICG  Area um2  SLVT %
=====================  =====  ======  ======  ======  ===  ========  ======
``fxu_apb``                1     618     538     134    2      85.3    34.6
``fxu_fwd``                1  14,080  13,407   4,223    8   2,095.1    23.0
``fxu_modectl``            1   1,260   1,172     189    0     157.9    30.6
``fxu_psearch``            1  56,495  53,303  16,255  131   8,869.1    21.2
``fxu_reset_pipe``         1       6       6       3    0       1.2    50.0
``fxu_top`` own            1      27       0       0    0       1.9     0.0
``fxu_xbar``               1   7,593   7,228   1,545    2   1,034.2    46.6
Total                      1  80,079  75,654  22,349  143  12,244.7    24.2
=====================  =====  ======  ======  ======  ===  ========  ======

The parent search holds most of the top. Its own parts are given in the
following table.

=====================  ======  ======
Part of fxu_psearch    Cells   Flops
=====================  ======  ======
``u_bundle_fifo``      27,297  10,957
``u_slot_table``       11,113   1,216
``u_first_hit``         7,413     192
``u_pair_queue``        4,897   2,585
``u_result_pack``       3,430     370
returns and own         2,345     935
=====================  ======  ======

With eight slices of the same time (input digest ``c18a9b44``) the unit came
to 256,119 cells, as given in the following table.

==========  ======  ======  ============  ========
Level       Copies  Cells   Placed cells  Area um2
==========  ======  ======  ============  ========
fxu_slice   8       22,005  176,040       22,463.2
fxu_top     1       80,079  80,079        12,244.7
All levels                  256,119       34,708.0
==========  ======  ======  ============  ========

The top is four times the plan's 19,500 cells and above the 48,000 cells
that the locked size of 32,000 allows a synthesized netlist. The bundle FIFO
alone has 10,957 flip-flops against the plan's 3,168. Until the top's RTL is
resized, the size check of the top fails and the unit misses its total of
176,000 cells.

2.3 Later runs
--------------

The top has not been synthesized with the flat mapping. Once the slice's
return ports were renamed, the top's RTL still connected the old ones, and
elaboration stopped::

    rtl/fxu_top.sv:514:6: error: port 'ret_hit' does not exist in 'fxu_slice'

The netlist of ``ae74b693`` stays in place until the top elaborates again.

2.4 Timing estimate
-------------------

The same estimate as for the slice, with the eight slices removed from a
copy of the netlist, gave a worst slack of -576 ps and -302 ns of total
negative slack, with 1,228 of 23,107 endpoints failing. It is not a useful
figure. The skid stage of ``u_xbar`` drives 1,509 loads from one register,
and the repair built that net as a chain of 25 buffers. The crossing paths
are short: the longest, from ``u_apb.request_word[0]_reg`` to
``u_modectl.misplaced_count[11]_reg``, arrives after 654 ps of the 888 ps
bound.

3. Early sign-off
=================

Each level's netlist was checked with ``signoff run --early``, the slice at
``9ab60025`` and the top at ``ae74b693``. The results are given in the
following table.

=========  =====  ===========  ==========  =====  =========
Level      sdc    constrained  exceptions  lock   Verdict
=========  =====  ===========  ==========  =====  =========
slice      pass   pass         pass        pass   PARTIAL
top        pass   pass         pass        pass   PARTIAL
=========  =====  ===========  ==========  =====  =========

The slice was run with a provisional design file, because
``designs/fxu_slice.json`` did not exist yet. With the committed
configuration the slice's early run fails, since it cannot read that file.
The top's run gave these notes::

    note: 64 scan pins have no driver yet, which only an early run allows
    note: there is no Liberty yet for fxu_slice (build/fxu_slice/fxu_slice_slow.lib),
          so its paths, unconstrained endpoints and unclocked registers were not judged
    note: the design's flow.sdc names constraints/fxu_top.shift.sdc, which the main
          [[mode]] does not list

4. Not run
==========

The crossing check was not run, because it needs a layout database of the
top and the slice has no abstract yet, so the ``[[crossing]]`` entries have
been matched against the netlist's register names only. Equivalence,
structure, size and gate simulation were not run. No timing figure in this
record includes wires or a clock tree.
