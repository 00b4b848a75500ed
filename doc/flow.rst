==========================================
Hanau-FXU constraints and synthesis
==========================================

1. Design
=========

The unit is implemented in two levels, the top ``fxu_top`` and the hardened
partition ``fxu_slice``, of which the top holds eight copies. Each level is
synthesized on its own with Yosys at the slow corner, and the top sees the
slice as a black box. Each level is timed in two modes: ``func``, with
``scan_en`` held at 0, and ``shift``, in which ``scan_en`` is free and every
clock has a period of 10 ns. The place-and-route flow reads a third set of
constraints in which ``scan_en`` is also left free, so that the shift paths
get hold repair together with the functional ones.

The constraint files are listed in the following table.

=====================================  =======  =======  ========================
File                                   Level    Mode     Read by
=====================================  =======  =======  ========================
``constraints/fxu_slice.flow.sdc``     slice    both     floorplan to routing
``constraints/fxu_slice.func.sdc``     slice    func     sign-off
``constraints/fxu_slice.shift.sdc``    slice    shift    sign-off
``constraints/fxu_top.flow.sdc``       top      both     floorplan to routing
``constraints/fxu_top.func.sdc``       top      func     sign-off
``constraints/fxu_top.shift.sdc``      top      shift    sign-off
=====================================  =======  =======  ========================

The ``func`` file of each level sets the case analysis on ``scan_en`` and then
reads the ``flow`` file of the same level, so the two cannot drift apart. Every
file sets the command units to ps and fF, because the SRAM Liberty is in ns
and pF and would otherwise set the units if it were read first.

In mode ``shift``, ``scan_en`` has the same input budget as the other inputs
of its level (sections 3 and 4.3). Setup and hold from ``scan_en`` are
therefore checked against the 10 ns clocks at the SE pin of every scan
flip-flop and at the test enable (SE) of every clock gate. The functional
paths are timed against the 10 ns clocks as well.

At the top, ``scan_en`` is timed against ``clk``, and it also drives the
flip-flops of chain 88 and the request clock gate of ``fxu_apb``, which run on
``apb_clk``. A crossing bound of one core period would be shorter than the
3 ns input budget on those paths. In mode ``shift`` the bounds of section 2.3
therefore start at the crossing registers instead of at the clocks, and the
paths from ``scan_en`` to ``apb_clk`` are timed for setup and hold.

With ``scan_en`` free, the top's ``flow`` file would time it for setup
against the 888 ps core clock. It therefore drops the setup check from
``scan_en`` and keeps its hold checks. The drop is safe because ``scan_en``
is held at 0 in mode ``func``, and mode ``shift`` times the same paths against
its 10 ns clocks. The scan inputs keep their setup checks in the flow. Hold
from ``scan_en`` to chain 88 and the APB request gate crosses to ``apb_clk``
in the flow, which checks no hold between the clocks, so it is not repaired.

2. Clocks and variation
=======================

2.1 Clocks
----------

The clocks are given in the following table. The clock uncertainty is the
same in both modes.

===========  ===========  ==========  ===========  =============  =============
Clock        Port         ``func``    ``shift``    Setup uncert.  Hold uncert.
===========  ===========  ==========  ===========  =============  =============
``clk``      ``clk``      888 ps      10 ns        27 ps          8 ps
``apb_clk``  ``apb_clk``  10 ns       10 ns        27 ps          8 ps
===========  ===========  ==========  ===========  =============  =============

``apb_clk`` exists at the top only and is asynchronous to ``clk`` in both
modes. Timing is signed off at SS (0.63 V, 100 C) for setup and hold and at FF
for hold.

2.2 Derates
-----------

Cell and net delays are derated by 5% early and late on every path, clocks
included. The ``fakeram_256x64`` macro has a typical view only, so its cell
delays carry 10% early and late instead, and every figure that rests on the
macro's timing is an estimate.

2.3 Crossings
-------------

APB registers reach the core only through the toggle handshake of
``fxu_apb``, and status returns the same way. The request toggle is taken
into ``clk`` by ``u_apb.u_request_sync``, the acknowledge toggle back into
``apb_clk`` by ``u_apb.u_ack_sync``, and each reset is copied into the other
domain by ``u_apb.u_apb_reset_sync`` and ``u_apb.u_core_reset_sync``. The
request and response registers are held stable while the toggle travels and
are read only once the synchronized toggle has changed.

The paths between the two clocks are bounded as given in the following
table. In mode ``func`` the bounds cover every path from one clock to the
other. In mode ``shift`` they cover the paths from the registers of the
handshake and the resets (``request_toggle``, ``ack_toggle``, the registered
resets and the held request and response registers), and the paths from
``scan_en`` are timed instead (section 1).

=====================  =====================  ============================
From                   To                     Constraint
=====================  =====================  ============================
``apb_clk``            ``clk``                max delay 888 ps, no hold
``clk``                ``apb_clk``            max delay 888 ps, no hold
=====================  =====================  ============================

The bound ignores clock latency and equals one core period, which is the
specification's limit for the longest maximum delay. Hold is not checked on
the bounded paths because the clocks are asynchronous.

3. Top port budgets
===================

Every budget counts from the mean clock arrival at the level's registers
(``at_mean_arrival`` of the sign-off's ``sdc.tcl``), which is the clock edge
itself before the tree is built. Each input is driven by
``BUFx2_ASAP7_75t_R`` and each output is loaded with 4 fF. The minimum input
and output delay is 0 on every port.

The top's constraints also set the kit's own slew limit of 320 ps (the
Liberty's ``default_max_transition``) on the whole design. The slice's timing
views give its pins no limit, and without one the placed top drove a lane
broadcast to six slices from one repeater, with 1.5 ns of slew at the slice
pins. The views' setup tables end well below that slew, so the top's own
timing passed those lanes while flat timing failed them by 298.7 ps
(``runs/place_top.rst``, section 17).

The functional budgets of the top are given in the following table. A ready or
status signal that goes back on an interface shares its budget.

========================  =============================================  ===========  ========
Interface                 Ports                                          Clock        Budget
========================  =============================================  ===========  ========
Ring receive              ``rx_*`` in, ``rx_ready`` out                  ``clk``      355 ps
Ring transmit             ``tx_*`` out, ``tx_ready`` in                  ``clk``      355 ps
Fetcher probe stream      ``probe_*`` in, ``probe_ready``,               ``clk``      445 ps
                          ``probe_frontier_done``, ``probe_mode_dense``
                          out
Kill                      ``kill_*`` out                                 ``clk``      445 ps
Parent results            ``parent_*`` out, ``parent_ready`` in          ``clk``      400 ps
Reset and scan            ``rst_n``, ``scan_en``, ``scan_in`` in,        ``clk``      444 ps
                          ``scan_out`` out
APB                       ``apb_*`` in and out                           ``apb_clk``  5 ns
========================  =============================================  ===========  ========

In mode ``shift`` every port has 3 ns of the 10 ns period. Scan chain 88, the
top's chain of APB registers, and every ``apb_*`` port are timed against
``apb_clk`` there, and every other port against ``clk``. The chain stitching
must keep chain 88 on ``apb_clk``.

4. Slice port budgets
=====================

4.1 Distances on the top floorplan
----------------------------------

The slice budgets follow from the wire lengths on the top floorplan. The die
is about 593 x 294 um. Slice column c spans x = 30 + 140c to 158 + 140c, and
the rows span y = 0 to 141 (south) and 153 to 294 (north), with every slice's
pins on its spine edge. The hub takes x = 0 to 30 and the east strip x = 578
to 593. The longest distance from each top register to the farthest slice pin
is given in the following table.

=====================  ====================================================  ==========
Slice pins             Top register and place                                Distance
=====================  ====================================================  ==========
``lane_*`` in          probe input skid (E0), hub                            520 um
``ret_credit`` in      return logic, hub                                     520 um
``flit_*`` in          west-edge ring stage for columns 0 and 1, mid-spine   300 um
                       ring stage for columns 2 and 3
``rst_n`` in           last reset stage, middle of the spine                 300 um
``ret_*`` out          return input register (E5), hub                       520 um
``lane_credit`` out    slice credit count, hub                               520 um
``flit_credit`` out    flit FIFO credit count, hub                           520 um
``lvl_*`` out          mode controller, south end of the hub                 680 um
=====================  ====================================================  ==========

The top must place its last reset stage (``u_reset_pipe.slice_rst_n``) near
the middle of the spine for the ``rst_n`` budget to hold.

4.2 Repeated wire delay
-----------------------

A spine wire was timed in OpenSTA at the slow corner as a register
(``DFFHQNx1_ASAP7_75t_L``) driving ``BUFx12f_ASAP7_75t_L`` repeaters about
130 um apart into a receiving register. The wire has the mean resistance and
capacitance of M6 and M7 from the kit's estimate (12.2 ohm/um and 0.16 fF/um),
and cell and net delays carry the 5% late derate. The arrivals at the receiving
register are given in the following table.

========  ========  ==================  ===============  ============
Length    Stages    Arrival at D        Clock to Q       Setup
========  ========  ==================  ===============  ============
300 um    3         183 ps              64 ps            22 ps
520 um    4         256 ps              64 ps            23 ps
680 um    5         323 ps              63 ps            16 ps
========  ========  ==================  ===============  ============

4.3 Budgets
-----------

The top's share of an input path is its register's clock to Q and the wire,
which is the arrival in the table above. The top's share of an output path is
the wire and its register's setup. Each share is raised by 25% and rounded up
to 10 ps. The margin covers the branch loads of the broadcast to eight slices,
detours around the slice pin rows and the gap between the estimated and the
extracted wire parasitics.

The slice's functional budgets are given in the following table, with the part
of the 888 ps period that is left inside the slice after the 27 ps setup
margin.

=======================================================  ======  ===========  ==========
Slice pins                                               Input   Output       In slice
=======================================================  ======  ===========  ==========
``lane_*``, ``ret_credit`` in                            320 ps               541 ps
``flit_*``, ``rst_n``, ``scan_en``, ``scan_in`` in       230 ps               631 ps
``ret_*``, ``lane_credit``, ``flit_credit``,                     270 ps       591 ps
``scan_out`` out
``lvl_*`` out                                                    350 ps       511 ps
=======================================================  ======  ===========  ==========

The scan pins carry no functional traffic and take the shortest budgets. In
mode ``shift`` every slice port has 3.5 ns of the 10 ns period, which is the
top's 3 ns and up to 0.5 ns across the top's own wiring and buffers. The
slice's inputs are driven by ``BUFx2_ASAP7_75t_R`` and its outputs loaded with
4 fF, as at the top.

4.4 Timing views
----------------

The slice's Liberty views are written from the ``flow`` constraints with the
Tcl variable ``timing_view`` set to 1, which leaves out the driving cells.
``write_timing_model`` would otherwise count the clock port's driver into
every arc (about 25 ps), and the top would read hold from the views as better
than it is. Each view is written in a session with one corner loaded.

5. Synthesis
============

5.1 Settings
------------

Both levels run ``flow/synth.tcl``, which takes the level from the environment
variable ``DESIGN``. The settings are given in the following table.

=========================  ==================================================
Setting                    Value
=========================  ==================================================
Frontend                   Yosys-slang, ``rtl/fxu_pkg.sv`` first
Hierarchy                  units mapped one by one for the cell count, then
                           the whole level mapped flat for the netlist
Corner                     SS, 0.63 V, 100 C
Flavours                   LVT, RVT and SLVT (the first gives the registers,
                           ties and port buffers)
Flip-flops                 ``DFFHQNx1_ASAP7_75t_L`` family
Not used                   fractional drives (``*xp*``, ``*x1p*``), scan
                           flops, clock gates, latches, ``DFFHQx4``,
                           ``DFFLQ*``, ``DFFASRHQN*``
Adder map                  none (carry chains are mapped from plain gates)
ABC                        ``&dch; &nf``, three rounds of ``&syn2; &if -g;
                           &synch2; &nf``, then buffering and sizing at a
                           delay target of 888 ps
ABC load and driver        3.9 fF, ``BUFx2_ASAP7_75t_L``
Kept                       ``ICGx1_ASAP7_75t_R`` in ``fxu_clock_gate``,
                           ``fakeram_256x64`` (black box with its Liberty),
                           ``fxu_slice`` at the top (black box)
Register names             ``<unit path>.<register>[<bit>]_reg``
Output                     flat netlist ``build/<level>/1_synth.v``
=========================  ==================================================

Registers must map to ``DFFHQNx1`` to ``DFFHQNx3`` only, because the
floorplan swaps each of them for its scan twin (``SDFHx1`` to ``SDFHx3``).
``DFFHQx4``, which Yosys picks by default, has no such twin. The SLVT share
must not exceed 35% of the cells of either level.

The level is mapped twice. The first mapping keeps each unit apart so that
its cells can be counted, and is then flattened and counted again, because
flattening removes logic whose loads were all in another unit. The second
mapping works on the flattened level and gives the netlist, since it can
optimize across unit boundaries. ``scripts/cell_count.py`` compares the three
counts after every synthesis. The make target fails when the netlist's SLVT
share is above its limit, when flattening has removed a flip-flop, clock gate
or macro (which then drove nothing), or when the netlist lacks a clock gate or
macro of the unit mapping.

Yosys-slang copies the genvars of a black box's body onto its instances as
parameters. The script removes every parameter of a black-box instance,
because the hardened slice takes none.

5.2 Running
-----------

The make fragment ``mk/synth.mk`` provides the targets in the following
table. A stage is run again when the content of its inputs or settings
changes, since it depends on a hash of the RTL files, the script and the
settings rather than on their dates.

===============  ==========================================================
Target           Result
===============  ==========================================================
``synth-slice``  ``build/fxu_slice/1_synth.v`` and ``cell_count.txt``
``synth-top``    ``build/fxu_top/1_synth.v`` and ``cell_count.txt``
``cell-count``   cells of both levels, with each slice copy counted
===============  ==========================================================

Each level takes its RTL list from its design file (``design.json`` for the
top, ``designs/fxu_slice.json`` for the slice) once that exists, and until
then every file under ``rtl/``, with the package first. ABC writes its
temporary files under ``/tmp``.

6. Sign-off configuration
=========================

``signoff/fxu_slice.toml`` and ``signoff/fxu_top.toml`` include the locked
limits of their level and name the two modes with their constraint files,
the SRAM macro at both levels and the slice's views at the top. The slice's
configuration holds the budgets of section 4.3 as its port limits. The top's
configuration lists the four synchronizers and the two held register groups
of section 2.3 as crossings. Scan is listed as logic that the layout adds,
compared with ``scan_en`` held at 0.

7. Scan chains
==============

7.1 Stitching
-------------

The chains are stitched on the placed database of each level by
``flow/scan.py``, which runs under ``openroad -python``. It reads
``build/<level>/4_place.odb`` and writes ``build/<level>/4_scan.odb`` and the
chain report ``build/<level>/reports/scan_chains.rpt``.

The scan flip-flops are found by their masters (``SDFH`` and ``SDFL``). The
clock pin of each one is traced back through clock gates, buffers and
inverters to a clock port, and the flip-flops are grouped by that port. Each
clock is given the scan port indices of the settings in section 7.2. The
flip-flops of one clock are cut into as many regions as the clock has chains.
Every cut runs across the longer side of the group, at the count that keeps
the chain lengths of the clock within one flip-flop of each other. Each
region is paired with the nearest free pair of ``scan_in`` and ``scan_out``
pins, and its flip-flops are ordered along a short path from the
``scan_in`` pin to the ``scan_out`` pin, built by nearest neighbour and
improved by 2-opt moves. A chain that would end on the first stage of a
synchronizer has its tail reversed, so that it ends on the last other
flip-flop of the path.

At the top, the pins of its own chains (64 to 88) are moved before the
pairing (``--ports-at-chains``). The pin placer had put these still
unconnected ports anywhere in the channels and the east strip, up to
1,275 um from the chain, and each chain's last flip-flop must reach its
``scan_out`` pin within the functional clock's port budget. Each region
gets the point of the south edge nearest to any of its flip-flops, outside
the slices' width and 1 um clear of them, and both pins of one chain take
the free vertical tracks nearest to that point, two tracks from any other
pin on the edge.

Each chain is then connected as follows.

* ``scan_in[i]`` drives a port buffer, which drives SI of the first
  flip-flop.
* SI of every other flip-flop is taken from QN of the one before it.
* QN of the last flip-flop drives a port buffer, which drives
  ``scan_out[i]``. The tie cell that held the port low is removed, together
  with any buffers between it and the port.

The SDFH cells of the kit have QN only, so every stage inverts. A chain of
odd length returns its ``scan_in`` bits inverted at ``scan_out``. The port
buffers are placed at their pins and legalized by ``detailed_placement``,
and ``check_placement`` must then pass.

At the top, ``scan_in[0]`` to ``scan_in[63]`` and the ``scan_out`` ports of
the same indices pass straight through to the slices. The stage checks that
``scan_in[k]`` and ``scan_out[k]`` reach the same slice, at pins of the same
slice chain, and takes that chain's length from the slice's chain report.

The stage stops with an error on any of the following.

* A register that is not a scan flip-flop, or a falling-edge scan flip-flop,
  for which no chain is planned.
* A clock pin that does not trace back to a port, a clock with flip-flops
  but no chains in the settings, or a clock with chains but no flip-flops.
* A chain above 1,000 flip-flops, or chains that together do not hold every
  scan flip-flop exactly once.
* A ``scan_in`` port of a chain that already drives logic, or a ``scan_out``
  port driven by anything other than a tie.
* A top scan port pair that neither has a setting nor passes through one
  slice chain.
* A failed ``detailed_placement`` or ``check_placement``.

``tests/test_scan_stage.py`` runs the stage on a small placed design
(``tests/cases/scan_stage_small.v``) whose synchronizer stage sits next to a
``scan_out`` pin, and shifts the result. It also expects the stage to stop on
three wrong settings and on a ``scan_out`` driven by logic
(``tests/cases/scan_stage_driven.v``).

7.2 Settings
------------

The settings of ``mk/scan.mk`` are given in the following table. The
``apb_clk`` chain must be chain 88, because the ``shift`` constraints time
``scan_in[88]`` and ``scan_out[88]`` against ``apb_clk``.

=========================  ========================  ==========================================
Setting                    Value                     Use
=========================  ========================  ==========================================
``SCAN_CHAINS_SLICE``      ``clk:0-7``               scan port indices of each clock, slice
``SCAN_CHAINS_TOP``        ``clk:64-87 apb_clk:88``  scan port indices of each clock, top
``SCAN_SYNC_FIRST_STAGE``  ``*.first_stage_reg``     name pattern of the first stages of the
                                                     ``fxu_sync`` instances
``SCAN_BUFFER``            ``BUFx2_ASAP7_75t_L``     port buffer, as placed by ``buffer_ports``
=========================  ========================  ==========================================

7.3 Place in the flow
---------------------

The targets of ``mk/scan.mk`` are given in the following table. The
stitching stage is redone when the content of the placed database, the
scripts or the settings changes, in the same way as the stages of the
placement flow.

=======================  ==============================================================
Target                   Result
=======================  ==============================================================
``scan-slice``           ``build/fxu_slice/4_scan.odb`` and its chain report
``scan-top``             ``build/fxu_top/4_scan.odb`` and its chain report, after
                         ``scan-slice``
``scan-shift-slice``     netlist ``build/fxu_slice/4_scan.v`` and its shift check
``scan-shift-top``       netlist ``build/fxu_top/4_scan.v`` and the shift check of
                         the top with the slice netlist
``scan-faults-slice``    shift check on faulty copies of the slice netlist
``scan-faults-top``      shift check on faulty copies of the top netlist
``check-scan-slice``     floorplan check of the stitched slice, chains required
``check-scan-top``       floorplan check of the stitched top, chains required
=======================  ==============================================================

The stages after placement (clock tree, routing and the slice's timing views
and abstract) must read ``4_scan.odb`` rather than ``4_place.odb``. A slice
view written from ``4_place.odb`` shows ``scan_out`` as a constant and has no
arcs to it.

7.4 Shift check
---------------

``scripts/scan_shift.py`` simulates the stitched netlist of a level in Icarus
Verilog. The netlist is written by ``write_verilog`` from ``4_scan.odb``. The
kit cells are modelled from the functions of the kit's typical Liberty files
(Yosys ``read_liberty -ignore_miss_func``), the clock gate and the SRAM by
the models under ``tb/models``, and cells without signal pins (taps) by
empty modules. The top is simulated with the slice netlist in place of each
slice.

The testbench holds ``scan_en`` at 1, drives every clock of the chain report
from one clock, and ties every other input to 0. Each ``scan_in[i]`` carries
its own pseudo-random stream, seeded by the chain index, for the length of
the longest chain plus 100 cycles. From cycle L on, where L is the chain's
length in the report, ``scan_out[i]`` must equal the bit that entered
``scan_in[i]`` L cycles earlier, inverted when L is odd. A single wrong or
unknown bit fails the chain. For a failing chain the check searches every
stream for the last 64 bits seen, and names the ``scan_in`` and the delay
that they came from.

The check also fails when a file cannot be read, a tool or a cell model is
missing, the report and the netlist disagree on the scan ports, the report's
lengths do not add up to the scan flip-flops of the netlist, or the
simulation does not finish.

``tests/scan_corrupt.py`` writes a faulty copy of a stitched netlist with one
of the faults given in the following table, and ``tests/test_scan_shift.py``
expects the check to fail on each with the stated finding. The tests run on a
small committed netlist (``tests/cases/scan_shift_small.v``) in ``make
check``, and on the built netlist of a level with ``scan-faults-<level>``.

=========  ===============================================  ===============================
Fault      Change                                           Finding
=========  ===============================================  ===============================
swap       ``scan_out`` of two chains exchanged             swapped or shorted chains
break      SI of a middle flip-flop from its own QN         broken chain
short      SI of a middle flip-flop from another chain      swapped or shorted chains
skip       one flip-flop bypassed                           short chain
move       last flip-flop of one chain moved to another     short chain and long chain
=========  ===============================================  ===============================

7.5 Chain lengths
-----------------

The chains of each level are given in the following table. The wire is the
Manhattan length along each chain through the cell centres, from the
``scan_in`` pin to the ``scan_out`` pin, and the last column is the part of
it between the pins and the chain's end cells.

=========  ===========  ======  ==========  ========  =========  ==========
Level      Clock        Chains  Flip-flops  Length    Wire       At pins
=========  ===========  ======  ==========  ========  =========  ==========
slice      ``clk``      8       3,176       397       4,582 um   1,077 um
top        ``clk``      24      14,988      624, 625  31,638 um  15,312 um
top        ``apb_clk``  1       62          62        510 um     430 um
top        ``clk``      64      25,408      397       in slices
=========  ===========  ======  ==========  ========  =========  ==========

The slice figures come from ``make scan-slice scan-shift-slice THREADS=3`` on
the placed slice of ``make place-slice THREADS=3`` (slow-corner slack
-3.3 ps). The shift check passed on all eight chains in 497 cycles and failed
as expected on each fault of section 7.4 (``make scan-faults-slice``). Some
lines of the fault runs follow.

.. code-block:: text

   FAIL chain 0 (clk): expected 397 flip-flops, 49 of 100 bits wrong, scan_out[0] carries the pattern of scan_in[1] after 397 cycles, inverted (swapped or shorted chains)
   FAIL chain 0 (clk): expected 397 flip-flops, 100 of 100 bits wrong, scan_out[0] is unknown or floating at the end of the shift (broken chain)
   FAIL chain 1 (clk): expected 397 flip-flops, 54 of 100 bits wrong, scan_out[1] follows scan_in[1] after 398 cycles, true (long chain)

The top has no placement in the flow yet (Hanau-FXU floorplan and clocking,
section 13). Its figures come from a trial placement made outside the flow
for this run, in which global placement of ``3_pdn.odb`` was stopped at an
overflow of 0.3, before it diverges, and detailed placement moved cells by up
to 63 um. The stage and ``scripts/scan_shift.py`` were run on it by hand with
the settings of section 7.2. The shift check of all 89 chains with the slice
netlist passed in 725 cycles. The top's wire lengths will change with a real
placement.

The run times of each step on the slice are given in the following table,
measured with other jobs sharing the machine.

=================================================  ========
Step                                               Time
=================================================  ========
Stitching stage (``scan-slice``)                   3.3 s
Netlist (``build/fxu_slice/4_scan.v``)             0.8 s
Shift check (``scan-shift-slice``)                 22 s
Fault runs (``scan-faults-slice``)                 101 s
Floorplan check (``check-scan-slice``)             2.5 s
=================================================  ========

At the top, the stage took 14 s and the shift check 379 s, most of it in the
simulation of about 240,000 cells. On run 35's scanned netlist the check
passed all 89 chains (39,311 flip-flops, 304 s). Placement's repair had
swapped one clock gate to the SLVT flavour, so the clock gate's model is
given for the R, L and SL flavours (``tb/models``). The move fault of section 7.4 on the trial
top failed as expected on chains 64 and 65 (623 and 626 cycles).

7.6 Open points
---------------

The ``scan_in`` pins of the slice are placed while they still have no loads,
so the pin placer puts all eight at the north-east corner, and the
``scan_out`` pins stand together near x = 48 um. A quarter of the slice's
chain wire (1,077 um of 4,582 um) therefore runs between the pins and the
chains. At the top, the scan pins stand in three groups on the south edge,
and about half of the wire runs to the pins. Placing the scan pins after
stitching, or spreading them along their edges before placement, would
shorten these links.

Only the rising-edge scan flip-flop (``SDFH``) is handled. The stage stops on
an ``SDFL``, of which the netlists have none.

8. Clock tree, routing and final stages
=======================================

After scan stitching each level goes through the stages given in the
following table. Every stage reads the database of the one before and
writes its own, and its make rule reruns it when the content of its inputs
or settings changes.

==================  =========================  ===================================================
Stage               Script                     Work
==================  =========================  ===================================================
``5_cts.odb``       ``flow/cts.tcl``           clock gates cloned and put on the leaves, SRAM
                                               clock pins on the nearest leaf, port budgets
                                               against the built tree, setup and hold repair
``6_groute.odb``    ``flow/groute.tcl``        global route, scan-enable nets split to 48 pins,
                                               slew, setup and hold repair on its parasitics,
                                               a last slew repair, incremental global route
``6_groute.odb``    ``flow/groute_top.tcl``    the top's global route with M6 and M7 at 0.10
(top)                                          and the edge strips blocked on M2 and M4, taps
                                               and port registers balanced on its parasitics,
                                               its timing and overflow reports, rounds of slew
                                               repair and hold repair, each with an incremental
                                               global route
``6_route.odb``     ``flow/droute.tcl``        detailed route on the saved guides, at most 30
                                               passes
``6_eco.odb``       ``flow/extract.tcl``,      extraction in a session of its own, then (top
                    ``flow/eco_clock.tcl``,    only) the taps and port registers balanced by Vt
                    ``flow/eco.tcl``           swaps of the clock tree, then Vt swaps on the
                                               setup paths within the margin; every swap keeps
                                               every wire
``6_final.odb``     ``flow/final.tcl``         fillers, DEF and netlists, extraction with the
                                               kit's rules, SPEF, timing reports at both corners
``6_final.gds``     ``mk/pnr.mk``              DEF merged with the kit's cell layouts in KLayout
==================  =========================  ===================================================

Extraction drops the router's patch wires from the database that it runs
on, so no stage writes a database after extracting in the same session. An
ECO stage that wrote its database after extraction lost them, and the
sign-off routing check then found 15,045 M2 minimum-area violations
(``runs/route.rst``, section 3). The ECO stage makes no change that needs
new wires, because an incremental detailed route on the routed slice took
every net up again (``runs/route.rst``, section 2).

The settings of these stages are given in the following table. Margins are
in ps, the unit that the constraints set.

========================  ===========================  ==============================================
Setting                   Value                        Reason
========================  ===========================  ==============================================
Clock buffers             BUFx4, x8, x12 (LVT), root   the tree on M4 and M5, with the platform's
                          BUFx12                       clock wire resistance replaced by that of M5
Clock gate cell           ``ICGx4_ASAP7_75t_L``        drives its registers without a tree
Registers per gate        12                           clock slew within 60 ps at the typical corner
Sink clusters             12 registers, 20 um          as above; 20 registers over 40 um gave 99 ps
Setup margin, tree        10 ps over half of the       keeps repair after the tree to minutes
                          failing endpoints
Setup margin, global      40 ps over every failing     the routed slice read 18 ps worse than its
route                     endpoint                     global-route estimate
Slew and capacitance      20% and 10% below the        extraction reads long nets around the SRAMs
margins                   limits                       slower than the estimate
Scan-enable fanout        at most 48 pins a net        a net of 103 pins read 359 ps routed, against
(slice)                                                320, within the margin of its estimate
Hold margin               15 ps                        flat timing reads hold inside a block 4 to 6 ps
                                                       worse than the block alone
Layer adjustment          0.25 on M2 to the top layer  the same as placement
Detailed-route passes     30                           one violation stalled the router for two hours
========================  ===========================  ==============================================

The top takes the same stages through its own make rules (``cts-top`` to
``gds-top`` in ``mk/pnr.mk``), with the slice's views at every corner. The
clock tree stage runs the shared script and the global-route stage the
top's own (``flow/groute_top.tcl``), both through ``flow/top_stage.tcl``,
which gives every legalization of the top the wide window of its placement
and stops global route's overflow passes after ten (30 in the top's
global-route stage). The top's global-route stage sets M6 and M7, which
hold no cell pins over the slices, at an adjustment of 0.10, blocks M2
and M4 in the strips between the slices and the die's north and south
edges, and routes once. Run 44's two worst slews ran 280 um on M4 in the
north strip; blocked there, such a net takes M6 or M7, whose resistance is
42% below M4's, or a channel. On the route's parasitics the stage then
reads the clock taps' latencies and the port registers' clock arrivals
(``flow/clock_rebalance.tcl``). The same file can balance the taps there
with root-buffer cells behind the early ones and move single port
registers, but neither is in use (``TOP_TAP_ROUNDS`` and
``TOP_PORT_REGISTER_ROUNDS`` are 0): in run 45's trials the first
incremental route moved taps that had not been changed by up to 69 ps,
so the global route's estimate of the clock does not hold from one route
to the next (``runs/place_top.rst``, section 52). The stage then reports
timing and repairs slew and load in up to four rounds. Each round takes only the nets with a pin over the
capacitance limit or over 80% of the slew limit, holds every other net,
and routes the changed nets incrementally, because legalization moves
repair's buffers from over the slices into the channels and leaves some
nets over the limit again (run 42 ended with 134 pins over it after one
round). Hold repair with the clock stage's 5 ps margin follows, with
20 ps more on the scan inputs (their input delay's minimum lowered for
this repair only), since run 44's routed scan inputs missed hold by up to
24.8 ps at the fast corner after this repair had met its margin. The
overflow map of every layer (``flow/congestion_map.tcl``) is written before
and after repair. The database after the slew rounds is kept as
``6_groute_slew.odb``. Setup repair on global-route parasitics is left
out: in a scratch session it took 95 minutes more (``runs/place_top.rst``,
sections 27 and 50).

The top's ECO stage balances the clock on the routed database, where no
wire moves any more (``flow/eco_clock.tcl``). Each tap's own buffers (its
delay chain, the tap, then its tree level by level) are swapped one
flavour slower or faster until the tap is within 5 ps of the middle of
the earliest and latest tap at both corners, or no step brings it
nearer. Then each port register whose clock arrives more than 20 ps from
the mean arrival of all registers (the mean that sign-off's port skew
reads) has the buffers on its clock path swapped, from its leaf upwards
while a buffer's tree holds at most 500 registers, with a swap kept only
where it brings the register nearer without taking either corner beyond
the window or beyond where it was. Run 44's taps were 89 ps apart once
routed, and its port registers up to 66.6 ps from the mean against
sign-off's 44.4 ps (``runs/place_top.rst``, sections 51 and 52).

The top's clock stage holds the tree's buffers from repair once the taps
are balanced. Its setup repair had otherwise swapped the middle tap's
buffers for faster cells, and that tap's registers arrived about 100 ps
before the others once routed (``runs/place_top.rst``, section 50).

Detailed routing of the top starts only when ``scripts/groute_overflow.py``
finds no overflow in the last congestion table of the global-route log,
and ``scripts/cell_density.py`` finds no bin of 10 x 10 um whose cells
fill more than 90% of its rows. The first check fails on a log without
such a table (``tests/test_groute_overflow.py``), the second on an input
without rows or cells and on a dense bin (``tests/test_cell_density.py``).
The density check failed on run 36's global-route database (16 bins over
90%), whose detailed route had not converged, and passes on the routed
slice (densest bin 84.8%). The top has not been routed in detail to the
end (``runs/place_top.rst``, section 28).

The clock tree is described in the floorplan document (Hanau-FXU floorplan
and clocking, section 11), and its runs in ``runs/cts.rst``. The slice's
views are written from the final database and its SPEF, one corner to a
session, with ``set_driving_cell`` left out of the constraints.
