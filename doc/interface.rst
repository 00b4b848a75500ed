==========================================
Hanau-FXU interface
==========================================

1. Overview
===========

``fxu_top`` has five interfaces on the core clock ``clk``, an APB slave on
``apb_clk``, and scan. Every transfer on ``clk`` uses a valid and ready pair
and takes place at a rising edge of ``clk`` at which both are high. A sender
holds its data stable while valid is high and ready is low, and never lowers
valid before the transfer. Every ready output of the unit is driven from a
register and never depends on the valid input of the same cycle. The
protocols behind these ports are described in the specification (Hanau-FXU
frontier exchange unit, sections 3 to 6).

2. Ports
========

2.1 Ring receive
----------------

The ring receive interface is on the west edge and is given in the following
table.

==============  =====  =====  ==================================================
Port            Dir    Width  Description
==============  =====  =====  ==================================================
``rx_valid``    in     1      flit valid
``rx_ready``    out    1      flit accepted at this edge if ``rx_valid`` is high
``rx_data``     in     512    dense bitmap word, or sixteen sparse messages
``rx_source``   in     4      chip that sent the flit first
``rx_index``    in     6      word index within the source's range (dense)
``rx_parity``   in     1      parity of the frontier (frontier number mod 2)
``rx_sparse``   in     1      1 for a sparse flit
``rx_last``     in     1      last flit of this source for this frontier
==============  =====  =====  ==================================================

``rx_ready`` is low while the first ring stage is full or any slice's flit
FIFO is out of credit. ``rx_index`` is ignored for a sparse flit.

2.2 Ring transmit
-----------------

The ring transmit interface is on the east edge. ``tx_valid``, ``tx_data``,
``tx_source``, ``tx_index``, ``tx_parity``, ``tx_sparse`` and ``tx_last`` are
outputs of the widths of their ``rx_`` counterparts, and ``tx_ready`` is an
input. Every field of a forwarded flit equals the accepted one.

2.3 Fetcher probe stream
------------------------

The fetcher probe stream is on the west edge and is given in the following
table. Lane i of a vector field occupies bits i x w + w - 1 to i x w, where w
is the field's width per lane.

=========================  =====  =====  =======================================
Port                       Dir    Width  Description
=========================  =====  =====  =======================================
``probe_valid``            in     1      bundle valid
``probe_ready``            out    1      bundle accepted at this edge if valid
``probe_lane_valid``       in     16     lane holds a probe
``probe_vertex``           in     304    19 bits a lane: vertex to test
``probe_slot``             in     96     6 bits a lane: child slot
``probe_child``            in     304    19 bits a lane: child vertex
``probe_first``            in     16     lane is the child's first probe
``probe_last``             in     16     lane is the child's last probe
``probe_level_end``        in     1      bundle is the last of its level
``probe_frontier_done``    out    1      image of the current probe parity is
                                         complete in all slices and not stale
``probe_mode_dense``       out    1      mode chosen for the next frontier,
                                         1 for dense
=========================  =====  =====  =======================================

Fields of a lane whose ``probe_lane_valid`` bit is low are ignored. A bundle
with no valid lane is legal, and is the usual way to end a level without a
probe. ``probe_child`` is read only on lanes marked first. ``probe_ready``
falls once the two-entry input skid is full. The skid fills while the window of
W = 10 bundles is full, while a slice's lane buffer is out of credit, and
while the child vertices of the head bundle and of the one before it are
written, eight a cycle, with a write into a slot whose result is still in
the packer held back, so up to W + 2 bundles are in flight. ``probe_frontier_done`` is low in the cycle after
a bundle marked ``probe_level_end`` is accepted.

2.4 Kill
--------

The kill interface is on the west edge and is given in the following table.
Both outputs are registered and each bit is a pulse of one cycle.

=================  =====  =====  ================================================
Port               Dir    Width  Description
=================  =====  =====  ================================================
``kill_slots``     out    64     slot decided by a hit: stop probing its child
``kill_closed``    out    64     slot's result has been committed: slot is free
=================  =====  =====  ================================================

2.5 Parent results
------------------

The parent result interface is on the east edge and is given in the following
table. A beat transfers at an edge where ``parent_ready`` is high and any bit
of ``parent_valid`` is high. Valid results are packed from lane 0, so
``parent_valid`` is a thermometer code. Lane fields of invalid lanes carry no
meaning.

===================  =====  =====  ==============================================
Port                 Dir    Width  Description
===================  =====  =====  ==============================================
``parent_valid``     out    8      result lane valid
``parent_ready``     in     1      beat accepted
``parent_child``     out    152    19 bits a lane: child vertex
``parent_vertex``    out    152    19 bits a lane: parent vertex, 0 if not found
``parent_found``     out    8      1 if a parent was found
===================  =====  =====  ==============================================

2.6 APB
-------

The APB slave follows the APB3 protocol with a wait state signal, on the
south edge at the west end, and is given in the following table.

=================  =====  =====  ================================================
Port               Dir    Width  Description
=================  =====  =====  ================================================
``apb_clk``        in     1      APB clock, 100 MHz, asynchronous to ``clk``
``apb_reset_n``    in     1      APB reset, active low, synchronous to apb_clk
``apb_sel``        in     1      select
``apb_enable``     in     1      access phase
``apb_write``      in     1      1 for a write
``apb_addr``       in     12     byte address, bits 1 and 0 ignored
``apb_wdata``      in     32     write data
``apb_rdata``      out    32     read data, valid with ``apb_ready``
``apb_ready``      out    1      access phase ends at this edge
``apb_slverr``     out    1      access failed, valid with ``apb_ready``
=================  =====  =====  ================================================

``apb_ready`` is high only in the last cycle of an access phase, and
``apb_rdata``, ``apb_ready`` and ``apb_slverr`` are driven from registers. With
the core running, an access phase lasts six ``apb_clk`` cycles (five wait
states), or seven when a synchronizer stage resolves a cycle late. The core
executes the request within the first cycle, and the acknowledge then passes
four flip-flops of ``apb_clk`` (specification, section 7.4). While the APB side
sees the core in reset, the access phase lasts one cycle and ends with
``apb_slverr``. The bridge must wait for ``apb_ready`` in every case.

2.7 Clock, reset and scan
-------------------------

The remaining ports are given in the following table.

=================  =====  =====  ================================================
Port               Dir    Width  Description
=================  =====  =====  ================================================
``clk``            in     1      core clock, 1.125 GHz
``rst_n``          in     1      core reset, active low, synchronous to clk
``scan_en``        in     1      0 in mode func, 1 in mode shift
``scan_in``        in     89     chain inputs, eight per slice then 25 of the top
``scan_out``       out    89     chain outputs, in the same order
=================  =====  =====  ================================================

Bits 8s + 7 to 8s of ``scan_in`` and ``scan_out`` belong to slice s. Bits 87
to 64 are the top's chains on ``clk`` and bit 88 the top's chain on
``apb_clk``.

3. Registers
============

The registers are 32 bits wide and are given in the following table. Every
register lives in the core domain and is reached through the crossing of the
specification (section 7.4). Bits not listed read 0 and ignore writes.

=======  ====================  ======  ==========  ==============================
Offset   Name                  Access  Reset       Description
=======  ====================  ======  ==========  ==============================
0x000    ``ID``                RO      0x46580001  unit identifier and revision
0x004    ``CHIP_ID``           RW      0x0         bits 3:0, this chip's ring ID
0x008    ``THRESHOLD_DENSE``   RW      0x08000     bits 19:0, count at or above
                                                   which sparse mode turns dense
0x00C    ``THRESHOLD_SPARSE``  RW      0x01000     bits 19:0, count below which
                                                   dense mode turns sparse
0x010    ``STATUS``            RO      0x0         bit 0 mode dense, bit 1 probe
                                                   parity, bits 3:2 image 1 and 0
                                                   complete in all slices, bit 4
                                                   ``probe_frontier_done``
0x014    ``FRONTIER_COUNT``    RO      0x0         bits 19:0, count of the last
                                                   decided frontier
0x018    ``LEVEL_COUNT``       RO      0x0         bits 15:0, bundles marked
                                                   ``probe_level_end``
                                                   accepted, wrapping
0x01C    ``MISPLACED_COUNT``   RO/WC   0x0         bits 15:0, misplaced sparse
                                                   messages, saturating. A write
                                                   of any value clears it
0x020    ``DUPLICATE_COUNT``   RO/WC   0x0         bits 15:0, duplicate last
                                                   flits, saturating. A write of
                                                   any value clears it
=======  ====================  ======  ==========  ==============================

A read of an unmapped offset, and a write to an unmapped offset or to a read
only register other than the two counters, ends with ``apb_slverr`` high and
has no effect. Read data is 0 with an error. ``CHIP_ID`` applies to the
forward rule from the first flit that the core accepts after the write has
reached the core, which is before ``apb_ready`` of that write.

4. Timing at the ports
======================

The latencies at the ports are given in the following table. Each counts from
the cycle in which the input transfer takes place, cycle 0, to the first cycle
in which the output shows it, with no other traffic and every ready high.

============================  =================  ===============================
From                          Cycles             To
============================  =================  ===============================
``rx_*`` transfer             3                  ``tx_valid`` with the flit
bundle transfer, hit decided  7                  ``kill_slots`` and
                                                 ``kill_closed`` bit of the slot
bundle transfer, no parent    7                  ``kill_closed`` bit of the slot
kill of a result              3 for the first    earliest ``parent_valid`` of it
                              eight results of
                              a bundle, 4 for
                              the results
                              carried into the
                              next beat
``rx_*`` transfer of the      8 (dense flit),    ``probe_frontier_done`` high
flit that completes a         11 (sparse flit)
frontier of the current
probe parity
============================  =================  ===============================

Probes of a bundle wait for the image of their parity, so the kill latency
holds once the image is complete.

5. Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is given
in the following table.

========================================  ======================================
Case                                      Outcome
========================================  ======================================
Two probes to one word in one bundle      Each lane gets the bit of its own
                                          vertex. The bank reads the word once
                                          for each probe.
Probes of one slot in one bundle          The lowest hit lane of the slot
                                          decides it. Later lanes of the slot
                                          in the bundle are discarded, and so
                                          are all of them if the slot is not
                                          open.
More than four probes for one bank        The excess is enqueued over the
                                          next cycles. Results and order are
                                          unchanged, and the rate drops.
A probe and a merge on one bank pair      They use the two SRAMs of the pair,
                                          which never hold the same parity, and
                                          proceed in the same cycle. A merge
                                          into the SRAM that probes read cannot
                                          happen, because flits of a complete
                                          image wait for its clear (rule 2 of
                                          the specification, section 5.1).
Two sparse vertices in one word back to   Both bits are set. The bypass feeds
back                                      the first write to the second read.
A dense and a sparse write to one word    They take effect in flit order. The
                                          dense write replaces the word and a
                                          later sparse write adds its bit.
A kill and a close in one cycle           For one slot a found result pulses
                                          both bits in the same cycle. Bits of
                                          different slots are independent.
Misplaced sparse vertex                   Dropped by the hub, counted in
                                          ``MISPLACED_COUNT``. The other
                                          messages of the flit are merged and
                                          the flit is forwarded unchanged.
Duplicate last flit                       Before the image is complete, the
                                          flit is dropped whole and counted in
                                          ``DUPLICATE_COUNT``. Once the image is
                                          complete it is taken for a flit of the
                                          frontier two levels on.
Flit of a source after its last flit      Dropped whole before the image is
                                          complete. A flit marked last is
                                          counted.
APB access while the core is in reset     Ends with ``apb_slverr`` and no
                                          effect.
APB access when ``rst_n`` falls           Completes or ends with
                                          ``apb_slverr``. A write it made is
                                          cleared by the reset, and the core
                                          never executes it after the reset.
APB access just after a reset ends        An access whose setup phase is
                                          sampled at one of the first three
                                          ``apb_clk`` edges after
                                          ``apb_reset_n`` rises, or one of the
                                          first four after ``rst_n`` rises,
                                          may end with ``apb_slverr``, because
                                          the APB side has not yet seen the
                                          core out of reset. After ``rst_n``
                                          the fourth fails only when a
                                          synchronizer stage resolves late
                                          (specification, section 7.3). A
                                          later access completes normally.
Register write and a level boundary in    The thresholds in use are copied at
one cycle                                 the boundary. A write that reaches the
                                          core in the cycle of the boundary
                                          takes effect at the next one.
========================================  ======================================

6. Requirements on the neighbours
=================================

The unit relies on the rules of the following table. A breach has no
specified outcome beyond the error counts above.

===================  ==========================================================
Neighbour            Rule
===================  ==========================================================
Fetcher              A child's probes come in list order, the first marked
                     first and the last marked last.
Fetcher              A slot is reused only after its ``kill_closed`` bit has
                     pulsed, and all lanes of one slot in a bundle belong to
                     one child. A bundle offered in the cycle in which the
                     slot's ``kill_closed`` bit is high may reuse the slot.
Fetcher              The end of level L is marked only after
                     ``probe_frontier_done`` has been seen high in a cycle
                     after the acceptance of the bundle that ended level L - 1.
Ring                 Each source sends at least one flit per frontier, marks
                     its last, and sends a frontier in one parity.
Chip                 The last flit of frontier n + 1 is sent only after the
                     chip's level n probes have retired.
Ring link            The chip's own flit is presented on ``rx_*`` only while
                     no flit from the upstream chip is waiting, and no flit is
                     delivered twice.
===================  ==========================================================

7. Resets
=========

The effect and minimum length of each reset are given in the specification
(section 7.3). After ``rst_n`` rises, the unit sweeps both images for 256
cycles. Flits accepted meanwhile wait in the slices' FIFOs, so ``rx_ready``
may rise before the sweep ends. No port accepts a transfer while the logic
behind it is in reset, and a transfer offered in the first cycle after a reset
ends is accepted once ready rises. Because ``rst_n`` is pipelined, the ready
and valid outputs of the core fall at the fourth ``clk`` edge after ``rst_n``
falls and stay low until the fourth edge after it rises. A transfer offered in
the three cycles after ``rst_n`` falls may still be accepted, and is then lost
with the rest of the core state.
