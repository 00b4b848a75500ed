==========================================
Hanau-FXU frontier exchange unit
==========================================

1. Design
=========

The frontier exchange unit (FXU) sits beside the ring link of one chip in a
sixteen-chip breadth-first search accelerator. At every level the chips share
the next frontier as an all-gather around the ring. The FXU merges every
frontier flit that the ring delivers into its own copy of the image, forwards
the flit to the next chip, and answers the bottom-up probes of the edge-list
fetcher against the current image. A mode controller counts each gathered
frontier and picks the sparse or dense form for the next one.

The unit is built in ASAP7 at 1.125 GHz (an 888 ps clock) as one top level,
``fxu_top``, with eight copies of the hardened partition ``fxu_slice``. Each
slice holds one eighth of both images in eight single-port SRAMs of 256 x 64
bits, so the unit holds 64 SRAMs. The port list and register map are given in
the interface document (Hanau-FXU interface, sections 2 and 3).

1.1 Units
---------

The units and their places are listed in the following table.

===================  =======  ============================================================
Module               Level    Function
===================  =======  ============================================================
``fxu_fwd``          top      ring path of three two-entry stages, striping to slices
``fxu_xbar``         top      probe input skid, lane broadcast, slice credits
``fxu_psearch``      top      bundle FIFO, slot table, return merge, first-hit select,
                              kill, pair stage and pair queue
``fxu_modectl``      top      frontier count, mode decision, level tracking
``fxu_apb``          top      APB slave and the register crossing
``fxu_reset_pipe``   top      reset port register and pipeline
``fxu_lane_decode``  slice    lane buffer of three bundles, bank assignment
``fxu_bank_queue``   slice    request queue of one bank
``fxu_bank_read``    slice    SRAM arbitration, probe enable, 64:1 bit select
``fxu_return``       slice    in-order return of one entry per bundle
``fxu_merge``        slice    flit FIFO, dense write, sparse read-modify-write, clear
                              sweep
``fxu_level``        slice    completion masks, clear start, probe enable terms
===================  =======  ============================================================

The wrappers ``fxu_sram_256x64`` (one ``fakeram_256x64``), ``fxu_clock_gate``
(one ``ICGx1_ASAP7_75t_R``) and ``fxu_sync`` (two flip-flops) hold every
memory, clock gate and synchronizer.

2. Vertex and image layout
==========================

An image holds one bit for each of 524,288 vertices and arrives as 1,024 flits
of 512 bits. Source chip c owns vertices 32,768c to 32,768c + 32,767, which
are image words 64c to 64c + 63. Slice s holds bits 64s + 63 to 64s of every
word in four banks, and each bank is a pair of SRAMs. The frontier of level n
is kept in the SRAM of parity n mod 2 of every pair, so one SRAM of a pair can
be read by probes while the other is written by the merge engine.

The fields of a vertex number v are given in the following table.

=================  ========  ===============================================
Field              Bits      Note
=================  ========  ===============================================
Source chip        v[18:15]  owner of the vertex
Image word         v[18:9]   0 to 1,023
Bank in slice      v[18:17]  bank k holds the words of sources 4k to 4k + 3
SRAM address       v[16:9]
Slice              v[8:6]    slice s holds word bits 64s + 63 to 64s
Bit in word        v[5:0]
=================  ========  ===============================================

3. Flits and forwarding
=======================

3.1 Dense flits
---------------

A dense flit from source c with index i is image word 64c + i, and bit j of
its data is vertex 512(64c + i) + j. Slice s writes data bits 64s + 63 to 64s
whole into bank c[3:2] at address {c[1:0], i} of the flit's parity. The write
replaces the word.

3.2 Sparse flits
----------------

A sparse flit carries sixteen messages of 32 bits. Message m occupies data
bits 32m + 31 to 32m. Bit 31 of a message marks it valid, bits 18 to 0 hold
a vertex, and bits 30 to 19 are ignored. Because slice s receives only data
bits 64s + 63 to 64s, messages 2s and 2s + 1 may carry only vertices with
v[8:6] = s. A message may also carry only a vertex that the flit's source
owns (v[18:15] equal to the source), because the per-bank completion of
section 5 relies on it. The sending chip bins its vertices by slice. A valid
message that breaks either rule is dropped by the hub and counted in
``MISPLACED_COUNT``.

The merge engine sets the bit of each kept message in its word by a
read-modify-write, one bank access a cycle. A bypass from the write pipeline
makes back-to-back vertices in one word lose nothing. A full sparse flit takes
four cycles in a slice, so sparse frontiers are gathered at a quarter of the
dense rate. A dense write and a sparse write to one word take effect in the
order of their flits.

3.3 Frontier end
----------------

Every source sends at least one flit per frontier and marks its last flit. An
empty sparse frontier is one flit with no valid message. A source sends all
flits of one frontier in the same parity.

3.4 Forward rule
----------------

Every flit accepted on ``rx_*`` is merged. It is also forwarded on ``tx_*``,
unchanged and in order, unless its source is the downstream chip,
(``CHIP_ID`` + 1) mod 16, which sent it first. The ring link presents the
chip's own flits on ``rx_*`` with the chip's own ID as source, so they are
merged and forwarded like any other. A flit shows on ``tx_*`` three cycles
after it is accepted, which is within the ring's budget of four.

4. Probes, slots and results
============================

4.1 Bundles
-----------

The fetcher offers a bundle of up to 16 probes a cycle, and a bundle is
accepted whole. Each valid lane carries the vertex to test (a candidate
parent), the child slot, the child vertex and the flags first and last. A
bundle is stamped with the probe parity, which is 0 after reset and toggles
after each bundle marked ``probe_level_end`` is accepted. The lanes of a
bundle are in list order, lane 0 first, and bundles are in list order too.

A probe hits when the bit of its vertex is set in the image of the bundle's
parity. The hub broadcasts each bundle to all eight slices, and slice s keeps
the lanes whose vertex has v[8:6] = s. A slice enqueues up to four probes a
cycle in each bank queue, so a bundle with more than four probes for one bank
takes extra cycles. A bank serves its queue in bundle order, one read a cycle.
Each slice returns an entry, in bundle order, for every bundle that holds a
lane for it or is marked ``probe_level_end``, as one or more beats. The hub
keeps with each bundle the set of slices that return it, found from the same
vertex bits. A beat carries up to four hit lanes of the slice, each with its
position in the slice (v[18:17], v[16:9] and v[5:0]). The hub marks each
lane whose slot equals that of the valid lane before it, so that a bundle's
lanes fall into runs of one slot. A slice returns only the lowest hit of
each run among its lanes, because a later hit of the run can decide nothing,
and a bundle takes more beats in a slice only when more than four runs hit
there. A slice sends a beat only with a credit for one of the hub's five
return entries for it. The hub takes a beat that is not the slice's last of
the bundle it retires next as soon as that beat is at the head of its
entries. The hub keeps each lane's slot and flags, and rebuilds the parent
vertex from the position and the number of the slice that returned it. It
retires a bundle once every slice that returns it has returned its last beat
of it.

4.2 Slots
---------

A child occupies one of 64 slots from its first probe to its result. The slot
protocol is as follows.

#. A child's probes are sent in list order. The first is marked first and the
   last is marked last, and a child with one probe has both marks.
#. A slot opens when a bundle holding a lane marked first for it retires.
#. The first hit of an open slot in list order decides it. That is the lowest
   hit lane, in the oldest bundle, among the lanes of the slot. The result
   (child, parent vertex, found) is sent to the pair queue, the slot's bit of
   ``kill_slots`` and of ``kill_closed`` pulse, and the slot closes.
#. A lane marked last of an open slot with no hit among the slot's lanes up to
   it sends the result (child, 0, not found), the slot's bit of
   ``kill_closed`` pulses, and the slot closes.
#. Results of probes whose slot is not open are discarded. These are the
   probes that the fetcher issued before the kill reached it. Retirement is in
   order, so they retire before the next child's first probe.
#. The fetcher reuses a slot only once its ``kill_closed`` bit has pulsed. A
   bundle offered in the cycle in which the slot's ``kill_closed`` bit is high
   may reuse the slot. All lanes of one slot in one bundle belong to one
   child.

4.3 Results
-----------

Results leave on ``parent_*`` in retirement order, and the results of one
bundle in the order of the lanes that decided them. Each beat holds up to
eight results packed from lane 0. A beat may hold results of two bundles,
because the packer carries up to eight results of a bundle into the next
beat. The bits of ``kill_slots`` and ``kill_closed`` for a result pulse in
the cycle after the hub commits its bundle. The packer sends a beat in every
cycle in which it has a result and a pair-queue credit, carried results
alone too when no bundle joins them. It holds a committed bundle while no
credit is free or while more than eight of its results would be left, and
no bundle commits while one is held, so a full queue stalls retirement and
then the probe stream.

4.4 Probe path timing
---------------------

The probe path is pipelined as in the following table. Latency is counted from
the cycle in which a bundle is accepted to the first cycle in which an output
shows it.

=====  =====  =======================================================
Edge   Place  Register
=====  =====  =======================================================
E0     hub    probe input skid, whose output drives the broadcast
E1     slice  lane buffer at the spine edge, up to 520 um from E0
E2     slice  SRAM address register inside the macro, fed from the
              lane buffer through the queue bypass when the bank is
              idle
E3     slice  hit bit after the 64:1 select
E4     slice  return entry
E5     hub    return input register, up to 520 um from E4
E6     hub    first-hit select and kill register, driving
              ``kill_slots``
=====  =====  =======================================================

Without contention the kill shows in cycle 7, against the specification's
limit of 8. The spare cycle is kept for a spine register on one of the two long
paths, should placed timing need it.

4.5 Sustained rate
------------------

The unit sustains at least 12 probes per cycle on uniformly spread vertices
while one dense flit per cycle is gathered, on a frontier of any density and
however the lanes of a bundle are split among children, provided that the
pair queue is drained, the fetcher offers a full bundle in every cycle and
has a free slot for each child that it starts, and the results fit the eight
lanes a cycle of ``parent_*``. At 12 probes per cycle the last condition
needs children of 1.5 probes or more on average, so bundles of single-probe
children are outside it.

The sizes that carry the rate are as follows. The hub picks eight first
lanes a cycle (``CHILD_PORTS``) into a child-write register, which writes
them into the slot table in the next cycle. The picks run across bundles: a
bundle leaves the input skid once it is broadcast and the first lanes of the
bundle before it are picked, and its own first lanes not yet picked wait in
a rest register. The pair register reads the children of a whole beat in one
cycle. A slice returns four hits a beat, one for each run of one slot, and
the hub holds five return entries for each slice. Bank queues of
``BANK_QUEUE_DEPTH`` entries and a window of W = ``BANK_QUEUE_DEPTH`` + 2
bundles in flight absorb the bank conflicts of uniformly spread vertices.

A child holds its slot from the acceptance of its first probe to its
``kill_closed`` pulse, at least 7 cycles and about 10 at full rate, so the 64
slots carry about 6.4 children a cycle, and 12 probes a cycle need children
of about 1.9 probes or more on average. Children near that size reach 12
only while the fetcher fills every bundle.

A child write into a slot whose result is still in the packer, in its held
bundle or among its carried results, waits in the register, which then
takes no new picks and releases no bundle. A bundle does not commit while a
child write is pending and the bundle is one of the three newest in the
window. The pending writes belong to at most three bundles, the one whose
picks fill the register, the one in the rest register and the one at E0,
because the register takes no picks while a write waits, so that no further
bundle leaves E0 and at most one more is broadcast.

5. Levels, completion and clear
===============================

5.1 Completion
--------------

Each slice keeps, for each parity p, a completion mask of the 16 sources whose
last flit of the frontier has been written (not merely received). Image p is
complete in a slice when its mask is full. The merge engine takes the flit at
the head of the slice's flit FIFO, from source c with parity p, as follows.

#. While a clear of image p is pending or running, the flit waits.
#. Else, while the mask of p is full, the flit waits for the clear of p,
   because it belongs to the frontier two levels on.
#. Else, if bit c of the mask is set, the flit is dropped. A dropped flit
   marked last is counted in ``DUPLICATE_COUNT``.
#. Else the flit is merged. If it is marked last, bit c of the mask is set
   once its data is written, and the last-flit-written event with its source
   and parity is passed to ``fxu_level``.

A last flit counts in the mask for rules 2 and 3 from the cycle in which it
leaves the head, not only once it is written. The merge engine does this by
holding the next flit of the same parity while a last flit is still in its
pipeline. Without it, a duplicate right behind its original is merged, and a
flit of the frontier two levels on can be dropped as a duplicate.

A waiting flit blocks the flits behind it, and the hub holds ``rx_ready`` low
once a slice's FIFO is out of credit.

5.2 Probe enable
----------------

A probe of parity p reads bank k of its slice only while the bank's probe
enable term ``probe_enable[k]`` is high for p. In this revision the term is
high when the slice's mask of p is full and no clear of p is pending or
running. Without the second condition, a bundle of the level two on could read
the old frontier between the return of the level end and the start of the
sweep. Each term is one named net beside the
bank's SRAMs, and it gates the chip select of the SRAM of the probe's parity,
so that a later revision can release each bank on its own four sources.
Probes to a bank whose term is low wait in its queue.

5.3 Clear
---------

Image p is cleared by a sweep of 256 cycles that writes zeros to the four
SRAMs of parity p in a slice. A slice starts the clear of p when both of the
following hold.

#. The level that last read p has ended in the slice. The slice has returned
   its entry for the bundle marked ``probe_level_end`` of that level, and since
   each entry waits for all of its reads, no read of p is left. The slice keeps
   this as a flag per parity, set by that return and cleared when the sweep
   starts. The flag is low after reset, so an image is never cleared merely
   because it has become complete.
#. The mask of p is full.

The mask of p is cleared when its sweep starts. After a core reset both images
are swept, with both masks empty, before any flit is merged.

5.4 System rules
----------------

The unit relies on three rules of the system.

#. The fetcher marks the end of level L only after it has seen
   ``probe_frontier_done`` high in a cycle after the acceptance of the bundle
   that ended level L - 1 (for level 0, after reset).
#. A chip sends the last flit of frontier n + 1 only after its level n probes
   have retired, because that frontier is made from their results.
#. The ring link presents the chip's own flit on ``rx_*`` only while no flit
   from the upstream chip is waiting. Without this rule every chip can inject
   at once into full links, and no flit can then be forwarded.

Together they mean that a flit of frontier n + 2 reaches a chip only after the
chip's frontier n is complete. A flit of frontier n + 2 can still reach a chip
before its frontier n + 1 is complete, because a chip may inject before it
forwards. Such a flit has the parity of frontier n and waits under rule 2 of
section 5.1 until image n is cleared.

5.5 Frontier done
-----------------

``probe_frontier_done`` is high while the image of the current probe parity
holds a complete frontier in all eight slices. The hub marks a parity as stale
when a bundle marked ``probe_level_end`` of that parity is accepted, and takes
the mark off once every slice has shown the image incomplete, which it does
from the start of its clear. A stale image never counts as done, and neither
does an image whose clear is pending or running in any slice.

5.6 Known limit
---------------

A last flit that arrives again after its frontier is complete cannot be told
from a flit of the frontier two levels on, because the flit carries only the
parity. It waits for the clear and is merged into the new frontier. The ring
must therefore never repeat a flit once it has delivered it. A frontier number
of two bits in the flit header would remove this limit, at the cost of a
change to the ring's format.

6. Mode decision
================

The mode controller counts each frontier as its flits are accepted on
``rx_*``. A dense flit adds the number of ones in its data and a sparse flit
adds its number of kept messages. Flits that a slice later drops as duplicates
are counted too. When the image of parity p becomes complete in all eight
slices, the controller decides the mode for the next frontier, loads the count
into ``FRONTIER_COUNT`` and restarts the count of p. In sparse mode it moves to
dense when the count is at least the active ``THRESHOLD_DENSE``, and in dense
mode it moves to sparse when the count is below the active
``THRESHOLD_SPARSE``. The result drives ``probe_mode_dense``. The mode is
sparse after a core reset.

The active thresholds are copied from the registers when a bundle marked
``probe_level_end`` is accepted. A threshold written in mid-level therefore
applies from the first decision after the next level boundary. After a core
reset the active thresholds hold the reset values of ``THRESHOLD_DENSE`` and
``THRESHOLD_SPARSE``.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are given in the following table. Uncertainty is 27 ps for setup
and 8 ps for hold in every mode. Derates are 5% early and late on cells and
nets, and 10% on the SRAMs, whose view is typical only. Timing is signed off
at SS 0.63 V 100 C for setup and hold and at FF for hold.

===========  ===========  ===================================  =========
Clock        Port         Mode func                            Mode shift
===========  ===========  ===================================  =========
``clk``      ``clk``      888 ps                               10 ns
``apb_clk``  ``apb_clk``  10 ns, asynchronous to ``clk``       10 ns
===========  ===========  ===================================  =========

7.2 Modes
---------

The modes are ``func``, with ``scan_en`` held at 0, and ``shift``, with
``scan_en`` held at 1.

7.3 Resets
----------

Both resets are active low and synchronous to their own clock. ASAP7 scan
flip-flops have no asynchronous reset, so no register uses one. ``rst_n`` is
registered at the port and pipelined two more stages, the last inside each
slice, and the top's own logic is released from a third stage of its own, so
that the hub and the slices leave reset in the same cycle. Both resets must be
applied at power-up.

Each reset is also copied into the other domain through a two-flop
synchronizer, and each half of the register crossing (section 7.4) ignores the
handshake while its own reset or the copy of the other is high. The effect of
each reset is given in the following table.

=====================  ==========================================================
Reset                  Effect
=====================  ==========================================================
``rst_n`` alone        Clears every core register: both images (swept after the
                       reset), masks, level and parity, slots, queues, results in
                       flight, counts, ``CHIP_ID``, thresholds, error counts and
                       the acknowledge toggle of the register crossing.
                       ``rx_ready`` and ``probe_ready`` are low and ``tx_valid``,
                       ``parent_valid``, ``kill_slots`` and ``kill_closed`` are
                       0 while it is asserted. APB accesses end with
                       ``apb_slverr`` until the APB side has seen the reset end.
``apb_reset_n`` alone  Clears the APB slave and the request toggle of the
                       register crossing. Core registers keep their values and
                       the core keeps running. An access in flight is abandoned.
Both                   As both rows above.
=====================  ==========================================================

The minimum length of each reset is given in the following table. It covers
the reset pipeline and every skid stage, and lets each toggle change that the
reset leaves in flight settle before the other domain sees the reset end.

=================  ===================================================
Reset              Minimum length
=================  ===================================================
``rst_n``          40 cycles of ``clk`` (35.5 ns)
``apb_reset_n``    4 cycles of ``apb_clk`` (40 ns)
=================  ===================================================

The bounds that the crossing sets are derived in the following table. A path
between the domains takes up to 0.9 ns (one core period), the receiving clock
then needs up to one period to its next edge, and one synchronizer stage on
each path may resolve a cycle late.

=================  ==========================================  ======================  ========
Reset              Bound                                       Derivation              Length
=================  ==========================================  ======================  ========
``rst_n``          A request launched just before the APB      30.9 + 5.3 - 1.8 ns     34.4 ns
                   side sees the reset is dropped by the core
``rst_n``          The cleared acknowledge toggle is dropped   0.9 + 0.9 + 10 + 20 ns  31.8 ns
                   before the APB side can start an access
``apb_reset_n``    The cleared request toggle is dropped       10 + 5.3 - 0.9 ns       14.4 ns
                   before the core sees the reset end
=================  ==========================================  ======================  ========

The APB side sees ``core_reset`` at most 30.9 ns after it rises (0.9 ns of
path, 10 ns to the edge and two stages, one late). A request launched at that
edge reaches the end of its chain at most 5.3 ns later (0.9 ns of path, 0.9 ns
to the edge and four stages, one late), and the core half drops requests until
two cycles (1.8 ns) after ``core_reset`` falls. The first bound, 39 cycles,
sets the length of ``rst_n`` and leaves one cycle of margin.

The acknowledge toggle is cleared one cycle after ``core_reset`` rises and
enters its synchronizer at most 11.8 ns later. It leaves the chain at most
four ``apb_clk`` cycles after that edge, and ``core_in_reset`` falls no
earlier than one cycle after the first edge that follows the end of
``core_reset``. The change is dropped if ``core_reset`` lasts at least two
``apb_clk`` periods after the edge at which the change entered. The request
toggle is cleared one ``apb_clk`` cycle after ``apb_reset`` rises, and the
core sees ``apb_reset`` fall no earlier than one core cycle after it falls.
``apb_reset_n`` keeps its four cycles, above the two that the crossing needs.

7.4 Crossings
-------------

APB registers reach the core only through a toggle handshake. The APB side
inverts the request toggle to issue a request, and the core inverts the
acknowledge toggle when it has executed the request. Each toggle passes a
two-flop synchronizer (``fxu_sync``) and two more flip-flops of the receiving
clock, and a change between the last of them and the flip-flop that holds the
value last seen is an event. The request holds the address, direction and
write data stable until it is acknowledged, and the response holds the read
data and error stable in the same way. The crossing paths are bounded with
``set_max_delay -ignore_clock_latency`` of one core period and
``set_false_path -hold``.

A side takes no event while it is in reset or sees the other side in reset,
and the APB side takes one only while an access waits. The flip-flop that
holds the last value follows the chain in every cycle, so a change that is not
taken is dropped and never left pending. Each toggle is cleared by the reset
of its own domain alone, and the chains have no reset. A chain is known within
six cycles of its clock after its toggle is cleared.

The order of events for a reset of one domain is given in the following
table, with the path skew and the late stage of section 7.3.

=====================  ==========================================================
Case                   Order
=====================  ==========================================================
``rst_n``, access      ``ack_toggle`` is cleared one core cycle after
waiting                ``core_reset`` rises, so the change enters its
                       synchronizer at the same ``apb_clk`` edge as
                       ``core_reset`` or later. ``core_in_reset`` rises two
                       stages after its edge, three with a late stage, and
                       the change leaves its chain four stages after its own
                       edge. ``core_in_reset`` therefore comes at least one
                       ``apb_clk`` cycle first, and the access ends with
                       ``apb_slverr``.
``rst_n``, request     The request toggle is kept. The core drops every change
in flight              that arrives from the rise of ``core_reset`` to two
                       cycles after its fall, and no request is left pending.
                       A request launched before the APB side sees the reset
                       either arrives in that window or is executed before
                       ``core_reset`` rises, and its write is then cleared. An
                       access that ends with ``apb_slverr`` is never executed
                       after the reset.
``apb_reset_n``        ``apb_reset`` is registered one ``apb_clk`` cycle before
                       the request toggle is cleared, and no request is
                       launched in that cycle. The core sees ``apb_in_reset``
                       at most 3.6 ns after ``apb_reset`` rises and the cleared
                       toggle at least 12.7 ns after, at least ten core cycles
                       later. ``core_in_reset`` stays high for two ``apb_clk``
                       cycles after ``apb_reset`` falls, so acknowledges of
                       abandoned accesses are dropped before the next access
                       starts.
=====================  ==========================================================

7.5 Scan
--------

Every register is on a scan chain. Chains are kept within one clock domain and
one partition, are at most 1,000 flip-flops long, and never end on the first
stage of a synchronizer. Each slice has eight chains, and the top has 24
chains on ``clk`` and one on ``apb_clk``, so the top has 89 chains in all.
Clock gates are ``fxu_clock_gate`` instances with the test enable on
``scan_en``, on each wide register group (skid stages, queue entries, bundle
FIFO entries).

8. Floorplan and clocking
=========================

The floorplan and clock tree are described in the floorplan document
(Hanau-FXU floorplan and clocking), and the constraints in the flow document
(Hanau-FXU constraints and flow). The outline is frozen as given in the
following table, and is not grown after this.

=====================  =========================  ==================
Outline                Width x height             Area
=====================  =========================  ==================
Slice ``fxu_slice``    130.032 x 144.180 um       18,748 um2
Die ``fxu_top``        661.128 x 301.050 um       199,032.6 um2
=====================  =========================  ==================

The slice outline comes from its synthesized area at 48% with the hold
allowance of the floorplan document (section 2). The die holds eight slices,
three 12 um channels, a 25 um east strip and an 80 um hub, which is wider
than the 30 um planned because the parent search must be placed compactly to
meet its one-cycle paths (floorplan document, section 9).

9. Sizes and margins
====================

9.1 Latency
-----------

The ring path registers a flit at the west edge (E0), at the middle of the
spine (E1) and at the east edge (E2), which drives ``tx_*``. Each stage holds
two flits, so ready is registered at every stage and never crosses the die in
one cycle. At E0 these are the stripe register, which takes every accepted
flit for the west slices and the count as well, and a held register for a
flit that E1 has not taken by the next acceptance. E1 and E2 are two-entry
skid buffers. The flit shows on ``tx_*`` in cycle 3, against the limit of 4.
The probe path of section 4.4 shows the kill in cycle 7, against the limit of
8.

9.2 Storage
-----------

The storage that sets the size of each level is derived in the following
table, with ``BANK_QUEUE_DEPTH`` = 8 and W = 10.

==================================  ===========================  ============
Storage                             Derivation                   Flip-flops
==================================  ===========================  ============
Ring stages, with the west stripe   3 x 2 x 525                  3,150
Ring select copies                  3 x 8                        24
Mid-spine stripe register           256 + 13                     269
Probe input skid                    770 + 834                    1,604
Bundle FIFO                         10 x (16 x (6 + 3) + 8)      1,520
Slot table                          64 x 19                      1,216
Child-write register                8 x (1 + 6 + 19)             208
Rest register                       16 x (1 + 6 + 19)            416
Return beats at the hub             8 x 5 x (1 + 4 x 21)         3,400
Carried results                     8 x (6 + 1 + 19)             208
Packer's bundle                     16 x (1 + 1 + 6)             128
Lane hits and parents at the hub    16 x (1 + 19)                320
Pair queue                          6 x 8 x 40                   1,920
Bank queues, per slice              4 x 8 x 19                   608
Lane buffer, per slice              3 x (16 x 19 + 19)           969
Return descriptors, per slice       8 x 22 + 2 x 18              212
Flit FIFO, per slice                8 x 77                       616
==================================  ===========================  ============

The bundle FIFO keeps each lane's slot and flags but not its vertex. The
vertex of a hit lane comes back from its slice as a position, so the hub
stores 16 bits of a hit lane only while its bundle retires, rather than 19
bits of every lane for the whole window.

The lane buffer holds three bundles because its credit takes three cycles to
return to the hub. The hub sends a bundle in cycle t, the slice captures it in
cycle t + 1 and returns the credit in cycle t + 2, and the hub's registered
count can use it in cycle t + 3. With two bundles the hub could send only two
bundles in three cycles.

The pair queue holds six beats against a credit loop of six cycles. The
packer takes a credit for a beat in the cycle t in which it packs it, and the
beat enters the queue at the east edge at the end of t + 2 and leaves it in
cycle t + 3. The pop returns the credit through a register at the east edge
and one at the middle of the spine, so that the hub's registered count can
use it again in cycle t + 6. Six credits therefore carry a beat in every
cycle, and bundles that each send a beat can retire one a cycle.

The hub's return entries serve a credit loop of four cycles. A slice sends
a beat in cycle t, the hub holds it from t + 2 and pops it in that cycle at
the earliest, and the credit returns through a register at each end, so
that the slice can use it again in t + 4. The fifth entry lets a slice run
a bundle ahead of a hub that waits for another slice.

The window of W = 10 bundles covers the seven cycles from acceptance to the
kill with three to spare, and each slice keeps the descriptors of W - 2
bundles behind its two return collectors.

10. RTL freeze
==============

The RTL is frozen at the commit that adds this section. The design, its
ports, registers and protocol are as this document and the interface
document give them. A later change to the RTL needs a reason from a timing,
sign-off or simulation report, from a review finding, or from a failing
test, and that reason is given in its commit and in the run record that
follows it.

10.1 Changes after the freeze
-----------------------------

The changes made since the freeze are listed in the following table.

=========================  ===============================================  ==========================
Change                     Reason                                           Report
=========================  ===============================================  ==========================
Packer's bundle count      Placed setup of -55.0 ps (run 26): 205 of the    Top placement record,
from the first-hit         215 endpoints worse than -20 ps started at the   section 13
candidates, in two         packer's decided lanes or at ``probe_valid``
registered halves, and
the level end registered
before it is counted
Eight copies of each       Placed setup of -160.3 ps and -82.8 ps on the    Top placement record,
ring stage's select        selects of the middle stage (``skid_valid``)     section 29
register (``held_valid``   and the west stage (``held_valid``), each
at E0, ``skid_valid`` at   driving 525 multiplexers through a tree of six
E1 and E2), each copy      buffers, and -198.6 ps after the clock stage
selecting 66 of the 525    on ``held_valid`` into the middle stage
bits
Four child-write ports     Rate runs below 12 probes per cycle: 8.00 with    Rate record, section 1
(``CHILD_PORTS``), child   four children a bundle, 7.30 with packed
writes held only for the   children of 1 to 8 probes, 10.66 on a 50%
slots still to be read,    frontier and 6.92 on a full image, from the
runs of one slot marked    slot-table writes, the blanket write pause and
on the lanes with one hit  the extra return beat of a slice with three or
returned a run, window     more hits
W = ``BANK_QUEUE_DEPTH``
+ 2
Child-write register       Placed setup of -326.6 ps and TNS of -344.5 ns   Top placement record,
between the input skid's   (run 46): 1,280 of the 2,155 failing endpoints   sections 53 and 54
picks and the slot table,  were slot-table entries behind the four
the write blocks applied   chained picks, the 16-to-1 select and the
to it, and the entries'    entry's 4-to-1 select; then -53.2 ps (run 49),
data selected by its       223 of 277 failing endpoints the entries' data
loaded ports               behind the write block
Eight child-write ports    Rate runs below 12 probes per cycle: 8.00 with    Rate record, section 7
picked across bundles      five to eight children a bundle and with packed
through a rest register,   children of two or three probes, 6.20 with
whole-beat reads at the    packed children of 1 to 3 probes, 8.48 with
pair register, results     four children of four probes on a full image
carried into the next      and 6.78 on alternating lanes of one, from the
beat, four hits a return   picks held at E0, the second read cycle, the
beat, five return entries  beat of each bundle, the extra return beats and
and returns only from the  the return credits
slices with a lane
=========================  ===============================================  ==========================

The copies load the same next value as the register that they copy and are
reset with it, so the stage's behaviour is unchanged. An assertion in each
stage checks that every copy equals the register, and synthesis keeps the
copies apart by a keep attribute.
