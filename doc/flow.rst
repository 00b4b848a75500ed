==========================================
Hanau-FXU constraints and synthesis
==========================================

1. Design
=========

The unit is implemented in two levels, the top ``fxu_top`` and the hardened
partition ``fxu_slice``, of which the top holds eight copies. Each level is
synthesized on its own with Yosys at the slow corner, and the top sees the
slice as a black box. Each level is timed in two modes: ``func``, with
``scan_en`` held at 0, and ``shift``, with ``scan_en`` held at 1. The
place-and-route flow reads a third set of constraints in which ``scan_en``
is left free, so that the shift paths get hold repair together with the
functional ones.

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

Every path between the two clocks is bounded as given in the following table,
in both modes.

=====================  =====================  ============================
From                   To                     Constraint
=====================  =====================  ============================
``apb_clk``            ``clk``                max delay 888 ps, no hold
``clk``                ``apb_clk``            max delay 888 ps, no hold
=====================  =====================  ============================

The bound ignores clock latency and equals one core period, which is the
specification's limit for the longest maximum delay. Hold is not checked
between the clocks because they are asynchronous.

3. Top port budgets
===================

Every budget counts from the mean clock arrival at the level's registers
(``at_mean_arrival`` of the sign-off's ``sdc.tcl``), which is the clock edge
itself before the tree is built. Each input is driven by
``BUFx2_ASAP7_75t_R`` and each output is loaded with 4 fF. The minimum input
and output delay is 0 on every port.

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
