==========================================
Hanau-FXU verification plan
==========================================

1. Bench
========

The top-level bench ``fxu_tb`` drives every port of ``fxu_top`` (instance
``dut``) and checks every output against a reference model of the
specification (Hanau-FXU frontier exchange unit) written in SystemVerilog in
the bench. It is built by Verilator with ``--binary --timing`` from the RTL,
the two kit cell models and the bench, and each run is selected by plusargs.
``+period_ns`` sets the period of ``clk``. ``apb_clk`` runs at 10 ns with a
random phase to ``clk``.

Outside sign-off the bench is also built with its own models of the two kit
cells. With ``+sram_seed=N`` its SRAM model fills every instance with random
words drawn from N and the instance path, as an array holds after power-up.
In the sign-off runs the kit's SRAM model starts from zeros, and gate
simulation fills it at random.

The bench drives inputs at the falling edge of their clock and samples at the
rising edge. A run passes when its last line is ``BENCH PASS``. Every failed
check prints ``BENCH FAIL`` with the cycle, and a run stops after 24 of them.
A watchdog of 400 us ends a run that hangs, and every wait has its own limit.

1.1 Neighbour models
--------------------

The neighbours follow the rules of the interface (Hanau-FXU interface,
section 6).

==============  ============================================================
Neighbour       Behaviour
==============  ============================================================
Ring            Sends the flits of each frontier from a plan: dense words,
                sparse messages binned by slice, or both from one source,
                one parity per frontier and one last flit per source. The
                flits of frontier n + 2 are held until the bundle that ends
                level n has been accepted. Random gaps on ``rx_valid``;
                fields are random while ``rx_valid`` is low.
Fetcher         Issues the probes of each child in list order, marks first
                and last, reuses a slot only after its ``kill_closed`` bit,
                and stops issuing a child once its ``kill_slots`` bit has
                been seen. It marks a level end only after seeing
                ``probe_frontier_done`` high in a cycle after the previous
                level end. Lanes are filled in order or spread over up to
                four children; fields of invalid lanes and ``probe_child``
                of lanes not marked first are random.
Sinks           ``tx_ready`` and ``parent_ready`` are random at a set rate.
APB bridge      APB3 with a setup phase and a wait for ``apb_ready``;
                address, data and direction are random while idle.
==============  ============================================================

1.2 Reference model
-------------------

The model holds the image of each frontier in flight, indexed by frontier
number, with the completion mask and the frontier count of each. It applies
the merge rules of the specification (section 5.1) in acceptance order:
a flit of a full mask opens the frontier two levels on, a flit of a source
already in the mask is dropped and counted if it is a last flit, a dense flit
replaces its word, and a sparse flit sets the bits of its kept messages.
Misplaced messages (wrong slice or not owned by the source) are dropped and
counted. The mode is decided when a frontier completes, with the thresholds
copied at the latest accepted level end.

Each accepted bundle is stamped with its level and evaluated in order once
the model's frontier of that level is complete, by the slot rules (section
4.2): a lane marked first opens its slot, the first hit in list order decides
it, a last lane without a hit closes it as not found, and lanes of a slot
that is not open are discarded. The result and close of each decision are
queued in commit order.

1.3 Checks in every run
-----------------------

=====================================  =====================================
Check                                  Rule
=====================================  =====================================
Every transmitted flit equals the      Forward rule, section 3.4; ``CHIP_ID``
next accepted flit whose source is     written during traffic allows either
not ``CHIP_ID`` + 1, in order          rule until ``apb_ready``
Every result equals the next           Sections 4.2 and 4.3
expected result, packed from lane 0
``parent_valid`` is a thermometer      Interface, section 2.5
code
Each ``kill_closed`` pulse closes the  Section 4.3; ``kill_slots`` only with
next committed results, as a set per   ``kill_closed``, and only for a found
cycle                                  result
A result shows two or more cycles      Interface, section 4
after its ``kill_closed`` pulse
``tx_*`` and ``parent_*`` held         Interface, section 1
while stalled
``probe_frontier_done`` low in the     Interface, section 2.3; section 5.5
cycle after a level end, and high
only when the frontier of the current
level is complete in the model
While ``rst_n`` is low, after four     Section 7.3
cycles of pipeline: readies, valids,
kills, ``probe_frontier_done`` and
``probe_mode_dense`` low; readies
low for three cycles after it rises
``apb_ready`` only in an access        Interface, section 2.6; section 7.3
phase, and low during
``apb_reset_n``
Read data 0 with ``apb_slverr``        Interface, section 3
=====================================  =====================================

On a settled unit, runs read every register and compare it, with
``probe_mode_dense`` and ``probe_frontier_done``, against the model.

The design's own assertions are switched off (``$assertoff``) at the start
of a run and on (``$asserton``) at the first edge at which the bench's reset
checks apply, that is after more than four cycles of ``rst_n`` low once the
random start is over. The registers power up in any state in gate-level
simulation, and the hardened slice is simulated there as its RTL, whose
assertions are guarded only by the block's registered reset: from a random
start they fired at time 0 in every gate-level run of the top (run 40's
whole sign-off run, runs/place_top.rst, section 35).

2. Runs
=======

2.1 Sign-off runs
-----------------

Every run starts with random values on all inputs and both resets at random,
then holds both resets at their minimum length while valid inputs stay
random. The runs are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 36 30 20

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``+test=workload``
     - Frontier 0 dense and empty from all 16 sources (1,024 flits). Then
       the twenty-one rate workloads of section 2.1.1, one level each,
       with the fetcher at full rate and all readies high. A last level of
       random children ends the run.
     - Scoreboard; ``FIGURE rate_NAME`` of each workload, at least 12 on
       every workload but ``rate_single_probe``; at least 0.95 dense flits
       a cycle in each window; ``FIGURE probes_per_cycle``, the lowest rate
       but that of ``rate_single_probe``; ``FIGURE dense_flits_per_cycle``,
       the lowest flit rate.
     - Section 4.5; design review findings 2 and 15
   * - ``+test=latency``
     - One flit alone, sparse then dense. On a complete image, one bundle
       at a time with a single probe that hits, in each slice, then probes
       without a parent.
     - ``FIGURE ring_latency_cycles`` (3), ``FIGURE probe_kill_cycles``
       (7, worst of the slices); ``kill_closed`` of a miss in cycle 7;
       first ``parent_valid`` 2 cycles after the kill.
     - Interface, section 4; sections 4.4 and 9.1; finding 4
   * - ``+test=sparse``
     - Frontiers 0 and 1 sparse from all sources with vertices in every
       slice; two vertices of one word in one flit and across slices;
       three back-to-back flits on one word; dense then sparse and sparse
       then dense on one word; one message in the wrong slice and one of
       another source; for each slice 32 sparse flits back to back whose
       messages all fall in that slice, then 12 full flits, with
       ``tx_ready`` high. Single-probe children on every written vertex,
       its neighbour bit, and every bit of the words hit by the cases
       above.
     - Image bit by bit; ``MISPLACED_COUNT`` and its clear by a write.
     - Sections 3.2, 3.4 and 5.1; interface, section 5; findings 1 and 14
   * - ``+test=levels``
     - Six levels with image reuse. Frontier 1 mixes dense and sparse
       sources and holds back one last flit while frontier 2 flits arrive
       during level 1 probing; a duplicate last flit and a flit after a
       last flit; ``THRESHOLD_DENSE`` written in mid-level 2 and
       ``THRESHOLD_SPARSE`` in mid-level 3; level 4 ended by an empty
       bundle; probes on bits of the frontier two levels back.
       Then levels 6 and 8 are ended by an empty bundle as soon as their
       frontier is complete, while frontier 7 (dense) and frontier 9
       (sparse) lack source 9. Level 6 ends once the other sources' flits
       are merged and level 8 while they still stream. Source 9 sends its
       flits after twice the sweep time.
     - Scoreboard; on settled points ``probe_mode_dense``,
       ``FRONTIER_COUNT``, ``STATUS``, ``LEVEL_COUNT`` and
       ``DUPLICATE_COUNT``: the mid-level write applies only from the next
       decision after the boundary. Every bit of every word of frontiers 7
       and 9, and every vertex of frontiers 5 and 7, probed in levels 7
       and 9.
     - Sections 5 and 6; findings 5, 7, 11, 12 and 17
   * - ``+test=slots``
     - One slot reused right after each ``kill_closed``; children issued
       one at a time on the lowest slot; 100 children without a parent
       over 64 slots; 16 probes to one bank as 16 children and as one
       child; one slot on lanes 1, 4, 9 and 13 beside two other children;
       children across two bundles; a bundle closing 16 slots; bundles
       closing 8 to 13 slots on random lanes; in every bank of every slice,
       a bundle of 16 probes to that bank and one with about half of its
       probes there; in every bank of every slice, a bundle of 12 probes to
       that bank followed by one whose probes go to the other three banks;
       the pair queue held full for 300 cycles; in every bank of every
       slice, hits read while their bundle waits for a return collector
       and then taken two a cycle (section 3); in every slice, bundles of
       two children on alternating lanes whose 16 probes all hit there, so
       that the slice returns four beats for one bundle, with
       ``parent_ready`` high and then
       held low for 300 cycles; ``parent_ready`` held low
       for 600 cycles while packed children of 16 to 40 probes with 85%
       hits are offered. The bank and return order
       bundles are repeated on the image of parity 1 in level 1. Probes of
       these bundles are single-probe children, so every lane gives a
       result. In every slice, bundles in which each kept hit of the slice
       decides a child of its own: 16 kept hits, 5, 9 or 13 with the highest
       on each lane in turn, 6, 8 and 5 to 16 on random lanes beside
       children of other slices, and eight in each of two slices. Four hits
       of each slice in four banks follow, one bundle at a time, with the
       highest on each lane from 3 to 15 in turn. Then 75 rounds in which a
       bundle is held in the result packer when it commits: right behind a
       bundle that closes five to eight slots, with 9 to 16 results of which
       the packer carries the last into the next beat, or with its beat
       waiting for a pair-queue credit while ``parent_ready`` is low. A
       bundle that gives
       up to four of its slots new children is offered in the cycle of
       their ``kill_closed`` pulse or one or two cycles later, over every
       lane of the held bundle and every child-write port. In eight rounds
       the slot reused is that of lane 0 of the held bundle, which either
       decided nothing (a probe issued before the kill of its child) or has
       already been read, and a single hit follows the reusing bundle.
       Then the child-write rounds: 24 rounds of 288 sparse bundles in two
       chains on disjoint banks, each bundle starting 4 children, or 5 to
       16, on the slots that its chain's last bundle closed, offered in the
       cycle of their ``kill_closed`` pulse or the cycle after, so that
       commits meet child writes still pending with one or two bundles in
       the window, and the results of a bundle of more than eight children
       are still in the packer; and 60 rounds behind a held bundle of 16
       results, whose carried results wait for a credit, in which the next
       bundle starts 4 to 16 children, some of them on the held slots in
       each pick group in turn, and one to three bundles with children
       follow it.
     - Results in order, kills and closes per cycle. During the long stall
       ``probe_ready`` low for at least 450 cycles in a row and at most 64
       bundles taken, then every result once and in order. In the reuse
       rounds the held bundle's results carry its own children and the
       reused slots' results the new ones. Outside the credit rounds the
       held bundle, the bundle ahead of it and, where lane 0 is reused, the
       reusing bundle and the hit behind it show the kill in cycle 7, as
       does each bundle of four hits in one slice. Their
       probes meet no other probe in a bank, and a child write waits only
       for a slot whose result is still in the packer (section 4.5).
     - Sections 4.1 to 4.4 and 10.1; interface, sections 4 to 6; findings
       2, 3, 13, 16 and 21
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Twelve levels of random frontiers (dense, sparse, mixed sources,
       misplaced messages, duplicate and extra flits after a last flit)
       and random children of 1 to 20 probes, random gaps and readies on
       every interface, ``CHIP_ID`` written before and during traffic.
     - Scoreboard; every register at the end.
     - Sections 3 to 6
   * - ``+test=apb``
     - Every register: reset values, widths, byte offsets, writes to
       read-only and unmapped offsets, reads of unmapped offsets; counters
       raised by traffic and cleared by any write; ``MISPLACED_COUNT``
       driven past 65,535; ``CHIP_ID`` against the forward rule, also
       written while flits stream.
     - Register values, ``apb_slverr`` and read data 0 with it.
     - Interface, section 3
   * - ``+test=reset_core``
     - ``rst_n`` alone at 40 cycles in mid-traffic, with a flit and a
       bundle offered during reset and an APB read from the first
       ``apb_clk`` cycle after it; APB accesses during a long ``rst_n``;
       ``rst_n`` asserted at each of 48 core cycles from the start of an
       APB write, and every fourth of a read; ``rst_n`` during a write in
       mid-traffic. After the first reset, and after ``rst_n`` with both
       images full of dense frontiers, two frontiers of one root vertex
       each.
     - Nothing accepted in reset; images cleared (probes on bits set
       before the reset); registers at reset values; ``apb_slverr`` only
       for accesses started within three ``apb_clk`` cycles after
       ``rst_n`` rises. With the root frontiers, a probe into every word
       of every SRAM of the level's parity finds no parent but the root.
     - Sections 5.3 and 7.3; interface, sections 5 and 7; findings 6
       and 19
   * - ``+test=reset_apb``
     - ``apb_reset_n`` alone at 4 cycles in mid-traffic, then a read from
       the first cycle after it; ``apb_reset_n`` at each of the first
       seven ``apb_clk`` cycles of a write and of a read;
       an abandoned ``CHIP_ID`` write while flits stream.
     - Core traffic and registers unaffected; an abandoned write leaves
       the old or the new value; the first access after the reset
       completes without error.
     - Section 7.3; interface, section 7; finding 6
   * - ``+test=reset_both``
     - Both resets together at their minimum lengths in mid-traffic,
       twice; both at each of the first six ``apb_clk`` cycles of a
       write.
     - As ``reset_core``; registers at reset values afterwards.
     - Section 7.3; finding 6
   * - ``+test=protocol``
     - Fourteen levels at full rate. Duplicate last flits right behind
       their originals (two sparse, one dense). The empty last flit of
       frontier 4 right behind the last flit that completes frontier 2,
       and that of frontier 5 from the source whose last flit completes
       frontier 3. ``THRESHOLD_DENSE`` 16 and ``THRESHOLD_SPARSE``
       0x2100, with frontier 3 near 4,096 ones. The last flit of source 5
       repeated once frontier 4 is complete, then frontier 6 with the
       flits of source 5 first. Levels 6 and 7 ended back to back, the
       chip's own last flit of frontier 7 sent once level 6 has retired,
       and level 8 probes on set bits of frontier 6. Twice, 256 probes to
       bank 0 of one slice (slice 0, then slice 7) right before a level
       end, with dense flits of the frontier two levels on queued behind
       that slice's clear.
     - ``DUPLICATE_COUNT`` of 3 after frontier 1 and 4 at the end;
       frontiers 4 and 5 complete, so neither early flit was dropped;
       ``probe_mode_dense`` and ``FRONTIER_COUNT`` after frontier 3; the
       repeated flit's vertices set in frontier 6 and the vertices of
       source 5's own frontier 6 flits clear; level 8 results from
       frontier 8 alone; the early dense words bit by bit in the slice
       whose clear was held.
     - Sections 5.1, 5.2, 5.4 to 5.6 and 6; Frontier exchange protocol
       models, section 5

Each early flit of the ``protocol`` run is an empty sparse flit marked last.
It adds nothing to the count of either frontier, wherever the hub restarts
the count, and a slice that drops it leaves the frontier two levels on
incomplete, so that the run times out.

The ring model holds back the chip's own last flit of a frontier until the
probes of the level before it have retired (section 5.4, rule 2). A stimulus
that sends frontier n + 1 complete before the last probes of level n, and
then ends levels n and n + 1 back to back, makes level n + 2 probes return
hits from frontier n. That stimulus breaks rule 2, so the bench does not use
it.

The twelve runs simulate 149,693 cycles, about 35 s on this machine with
one run at a time (41.6 s and 178,916 cycles before the waits below were
cut). Registers are read on a settled unit. The bench waits 320 quiet
cycles only while a clear sweep may still hold flits back, which is within
320 cycles of ``rst_n`` rising, or after a level end once flits of the
frontier two levels on have arrived, and otherwise 64, in which the flit
FIFOs drain. The reads of the register check follow each other back to
back, as APB3 allows. The saturation of ``MISPLACED_COUNT`` sends its 4,100
flits after one flit marked last, so that the merge drops each of them in
one cycle while the port still counts every message.

The ``latency`` run fails with seeds 11 and 17 (no vertex of the requested
state in the random image). This is a weakness of its stimulus, which the
sign-off runs with their own seeds do not meet.

2.1.1 Rate workloads
~~~~~~~~~~~~~~~~~~~~

The ``workload`` run measures the sustained rate of section 4.5 on the
workloads given in the following table. Probe vertices are drawn uniformly
over all 524,288 vertices. Each workload probes the frontier that was
gathered during the level before it, and gathers the next one on ``rx_*``
at one dense flit a cycle, sources in turn. Because the chip's own last flit
of that frontier waits for the level to retire, flits arrive through the
whole window. The rate is counted over 800 cycles, after 64 flits of the
next frontier have been accepted and 50 more cycles have passed.

The rate of section 4.5 holds at any frontier density and however the
lanes of a bundle are split among children, as long as the results fit the
eight lanes of ``parent_*``. At 12 probes a cycle that is a mean of 1.5
probes a child or more, so every workload but ``rate_single_probe`` is
specified. The workloads are given in run order in the following table. The
last column gives the rate that the run measures on the current RTL with the
default seed (probe rate record, sections 7 and 9).

============================  ==========================================================  ======  =======  =======
Figure                        Bundles                                                     Image   Mean     Rate
                                                                                                  probes
============================  ==========================================================  ======  =======  =======
``rate_four_children``        four children of 4 probes, child k on lanes 4k to 4k + 3    0%      4        15.18
``rate_three_children``       three children of 5, 5 and 6 probes                         0%      5.33     15.24
``rate_two_children``         two children of 8 probes                                    0%      8        15.32
``rate_mixed_1_8``            children of 1 to 8 probes, packed                           5%      4.5      15.32
``rate_mixed_1_16``           children of 1 to 16 probes, packed                          25%     8.5      15.36
``rate_mixed_1_16_half``      children of 1 to 16 probes, packed                          50%     8.5      15.22
``rate_four_children_half``   four children of 4 probes, child k on lanes 4k to 4k + 3    50%     4        15.18
``rate_dense_half``           children of 8 to 64 probes, packed                          50%     36       15.34
``rate_dense_30``             children of 8 to 64 probes, packed                          30%     36       15.34
``rate_dense_full``           children of 8 to 64 probes, packed                          100%    36       15.16
``rate_four_children_full``   four children of 4 probes, child k on lanes 4k to 4k + 3    100%    4        15.18
``rate_five_children``        five children of 3, 3, 3, 3 and 4 probes                    0%      3.2      15.20
``rate_six_children``         six children of 2, 3, 3, 2, 3 and 3 probes                  0%      2.67     14.38
``rate_eight_children``       eight children of 2 probes                                  0%      2        12.32
``rate_mixed_1_3``            children of 1 to 3 probes, packed                           0%      2        11.60
``rate_packed_3``             children of 3 probes, packed                                0%      3        15.12
``rate_packed_2``             children of 2 probes, packed                                0%      2        12.44
``rate_geometric_4``          children of geometric size, at least 1 and mean 4 probes,   25%     4        15.25
                              packed
``rate_alternating_full``     two children of 8 probes, child 0 on the even lanes and     100%    8        12.08
                              child 1 on the odd lanes
``rate_uneven_sizes``         children of 1, 1, 1, 1, 1, 1, 1, 1, 8 and 32 probes in      5%      4.8      15.24
                              turn, packed
``rate_single_probe``         sixteen children of one probe                               0%      1        5.32
``rate_registered_2``         children of 2 probes, packed, a bundle every cycle          5%      2        10.72
============================  ==========================================================  ======  =======  =======

The workloads of five, six and eight children and the packed children of
2 and 3 probes start five to eight children in every bundle, and
``rate_mixed_1_3`` starts up to 16. One bundle in three of
``rate_uneven_sizes`` starts nine children, and geometric sizes put many
small children in one bundle. In ``rate_alternating_full`` every lane is a
run of its own, so a slice returns every hit of a full image. The
four-children bundles are repeated on images of 50% and 100% density, where
most of their children are decided by a hit.

Children of two probes or fewer on average are held by the 64 slots. Each
child keeps its slot for about 10 cycles at full rate, so eight children a
bundle are taken at about 12.4 probes a cycle, with the fetcher short of
free slots in 178 to 184 of 800 cycles. Packed children of 1 to 3 probes
fall below 12, because the fetcher then leaves lanes empty, about 12 of 16
a bundle, and the unit takes at most one bundle a cycle.

In ``rate_registered_2`` the fetcher offers a bundle in every cycle, as one
that registers ``kill_closed`` and fills what lanes it can. A lane for which
no slot is free stays invalid, and a bundle with no valid lane is offered
too. Every other workload offers a bundle only when it holds a valid lane.
In every workload a slot freed by a ``kill_closed`` pulse is taken again in
the cycle after the pulse at the earliest.

A bundle of whole children is offered only when the fetcher has a free slot
for each of them, and it fills all 16 lanes. Packed children fill all 16
lanes in list order, a child may continue into the next bundle, and the
fetcher stops issuing a child once its ``kill_slots`` bit has been seen.
Densities are set to the nearest 1/256, so 50% sets each bit with a
probability of exactly one half and 100% sets every bit. Each workload
prints the density of its image, its probes, bundles and children started,
the cycles with no bundle offered, the cycles in which the fetcher was short
of free slots and its flit rate beside its figure, so that a rate set by the
fetcher rather than by the unit can be told apart. At one bundle a cycle,
single-probe children give 16 results a cycle, twice the eight lanes of
``parent_*``, so ``rate_single_probe`` is printed but neither specified nor
counted in ``probes_per_cycle``.

The run fails when any workload but ``rate_single_probe`` is below 12
probes a cycle, and the failure lists every such workload.
``FIGURE probes_per_cycle``, the figure of the sign-off goal, is the lowest
rate over the same workloads.

The current RTL fails the run on ``rate_mixed_1_3`` and
``rate_registered_2``, which are listed misses. Every window gathers 1.000 dense flits a cycle, and in
``rate_single_probe`` the fetcher offers no bundle in about 530 of 800
cycles, for want of free slots.

2.2 Other tests
---------------

Some checks cannot stand in the twelve sign-off runs, because they need a
model that sign-off does not take, a run that would fail the sign-off bench
and with it the mutant check, or a model of the protocol rather than of the
RTL. They are given in the following table. The bench and crossing tests
run from ``make check`` through the Python tests.

.. list-table::
   :header-rows: 1
   :widths: 18 34 30 18

   * - Test
     - Drives
     - Checks
     - Seen failing on
   * - Bench with random SRAM content (Python test ``test_bench_runs``)
     - The bench built with its own SRAM model, run ``+test=reset_core``
       with ``+sram_seed`` 1, 2 and 3.
     - Every check of the run, and with it the root frontiers after the
       first reset.
     - An SRAM model that drops every all-zero write, so that no sweep
       reaches the array. It gives false parents.
   * - Spread rate (same Python test, ``+test=spread``)
     - Frontier 0 dense from all sources, then 700 bundles of one child of
       16 misses each. Lanes 0 to 7 go to slices 0 to 7 in banks 0 or 2 and
       lanes 8 to 15 in banks 1 or 3, alternating by bundle, so that every
       bank gets one probe in two bundles. ``parent_ready`` high.
     - ``FIGURE spread_probes_per_cycle`` over 500 cycles after the first
       50, at least 15. Three lane buffer credits allow 16, and two would
       allow 10.7.
     - The design as it stands (16.00).
   * - Register crossing (``make crossing-test``)
     - ``fxu_top`` with its core inputs idle and a model of ``fxu_sync``
       in place of the RTL one. Each change of a synchronizer input
       arrives after its own delay of 0 to 888 ps, and the first stage
       takes it one cycle late at random. ``apb_clk`` starts at a random
       phase and drifts against ``clk``. 400 trials a seed for seeds 1 to
       4. A trial makes up to two settled accesses, then one access with
       ``rst_n``, ``apb_reset_n`` or both at their minimum lengths (30% of
       trials longer) asserted at a chosen point: half near the launch of
       the request, the others spread over the phases of the access. Then
       one access up to seven cycles after the last release, and a read of
       every register.
     - No access hangs (64 cycles). An access that completes without
       ``apb_slverr`` returns the right data, and one to a read-only or
       unmapped word ends with it. An access started 40 ns or more into
       ``rst_n`` ends with ``apb_slverr``, and one after the error window
       of section 5 of the interface ends without it. No register changes
       but by a write that completed without ``apb_slverr``. A write
       launched before ``rst_n`` is cleared by it, an abandoned write
       leaves the old or the new value. ``apb_ready`` only in an access
       phase. Every reset and phase of the access reached at least three
       times.
     - The crossing before the fix, kept as a test case, must fail every
       seed.
   * - Protocol models (``make model``)
     - The Murphi models of the frontier exchange, each variant generated
       from its switches.
     - Passing variants pass, and each counterexample variant reports its
       own fault.
     - The counterexample variants.

The register crossing test follows the interface, not the RTL, so it runs
on any revision of ``fxu_apb`` that keeps the ports of ``fxu_top``.
``make crossing-design CROSSING_ROOT=TREE`` runs it on the RTL of another
tree.

2.3 Second review cases
-----------------------

The six cases of the second review of the plan (Hanau-FXU design review,
findings 17 to 22) are covered as given in the following table, with their
outcome on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 38 36 20

   * - No.
     - Case
     - Test
     - Outcome
   * - 17
     - Level end with no probe while one source of the next frontier is
       late
     - ``+test=levels``, levels 6 and 8
     - Pass
   * - 18
     - Ring deadlock from unlimited injection
     - ``make model``: ``exchange_base_ring`` must deadlock and
       ``exchange_base_fixed`` pass. A single-chip bench cannot show it.
     - Pass, figures below
   * - 19
     - Sparse IDs ORed into SRAMs that were not cleared after a reset
     - ``+test=reset_core`` root frontiers, and the bench with random SRAM
       content
     - Pass
   * - 20
     - A reset of one clock domain alone making a false request or
       acknowledge
     - ``make crossing-test``
     - Fail on the crossing as it stands, pass on the reworked one, see
       below
   * - 21
     - Slice returns without flow control
     - ``+test=slots``, parent stall
     - Pass
   * - 22
     - Lane buffer credits limiting the rate
     - ``+test=spread``
     - Pass, 16.00 probes a cycle

The protocol models gave the results in the following table with
``make model`` limited to four threads. Times are about three times those of
the recorded run on 15 threads, and the ECO variant came within 29 s of the
300 s limit.

==================================  ==============  ============  =======
Variant                             Result          States        Time
==================================  ==============  ============  =======
``merge``                           pass            6,788         0.1 s
``exchange_base_fixed``             pass            30,293,760    215.6 s
``exchange_eco_fixed``              pass            33,258,680    271.0 s
``exchange_base_fixed_duplicate``   pass            26,179,836    196.8 s
``exchange_eco_fixed_duplicate``    pass            26,179,836    198.6 s
``exchange_base``                   F3, duplicate   330           0.0 s
``exchange_eco``                    F3, duplicate   437           0.0 s
``exchange_base_ring``              F1, deadlock    1,460         0.0 s
``exchange_base_clear``             F2              1,277,983     8.7 s
``exchange_base_inflight``          F3              133,006       0.8 s
``exchange_base_tag``               F4              3,425         0.0 s
==================================  ==============  ============  =======

The deadlock of case 18 is shown for three chips with links, FIFOs and
merge pipelines of one flit. The sixteen-chip ring at the RTL's depths is
not modelled. The rule binds the ring link outside the unit, so a bench of
one chip cannot break it or show the deadlock.

The register crossing test gave the results in the following table, with
400 trials for each of seeds 1 to 4. The crossing before the fix fails every
seed, with 24 failed checks in 22 trials, all of them with ``rst_n`` alone.
In 18 of them a false acknowledge completed an access that the core never
executed: the cleared acknowledge toggle reached the APB side ahead of the
synchronized reset, so that a read returned the previous response, a write
to a read-only word ended without ``apb_slverr``, or a write that ended
without it was lost. In the other 6 a false request changed a register: the
request toggle was still set when the core left reset, and a write that had
ended with ``apb_slverr``, or had been cleared by the reset, was executed
again. The reworked crossing, run from its own tree, passes every seed.

=================================  ==================  ===================
Crossing                           Seeds that fail     Failed checks
=================================  ==================  ===================
Before the fix (test case)         4 of 4              24
Reworked                           0 of 4              0
=================================  ==================  ===================

Over the 1,600 trials of the reworked crossing, every reset and every phase
of the access was reached at least 4 times in each seed. With seed 1, for
example, ``rst_n`` alone was asserted 54 times before the access, 22 times
in its setup cycle, 11, 11, 11 and 9 times in access cycles 1 to 4 and
later, and 5 times after it.

In the spread run the fetcher offers a bundle in every cycle of the window,
and the unit takes every one of them. Each bundle is one child of 16 probes
without a parent and sends a result beat, and the pair queue's six credits
cover its credit loop of six cycles (specification, section 9.2).

Bundles of 16 single-probe children are also slow. In the root frontiers of
``+test=reset_core`` such bundles were taken once in 11 cycles, 22 cycles
passed from a bundle's acceptance to the ``kill_closed`` of its slots, and
``probe_ready`` was low in 5,107 of 5,620 cycles. Bundles that close 8 and 4
slots took 5 and 2 cycles each. The unit thus commits about two results a
cycle, against the eight that a result beat holds. The specification sets
no rate for children of one probe, so no run fails on it, and the root
frontiers now check clear bits in children of 16 probes. The ``workload``
run prints their rate as ``rate_single_probe``.

3. Mutant survivors
===================

The first sign-off mutant runs left seven survivors. Each was answered with
a test from the specification and repeated with its own command, and the
outcome is given in the following table. The mutant run on the bench as it
now stands catches 30 of the 30 mutants drawn over all modules and 20 of the
20 in control logic, and leaves no survivor. One more mutant was set aside by
the rule for RAM pins and scan mode, and redrawn.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Mutant
     - Test
     - Outcome
   * - ``fxu_modectl``, line 129: ``active_sparse[13]`` stuck at 0
     - ``protocol``: frontier 3 has near 4,096 ones against a
       ``THRESHOLD_SPARSE`` of 0x2100, which is above it only with bit 13
     - Caught: ``probe_mode_dense`` stays dense
   * - ``fxu_merge``, line 187: ``operation_last`` stuck at 1 in
       ``head_blocked``
     - ``workload``: dense flit rate beside probes. The mutant holds every
       flit behind the one before it, which changes only the rate
     - Caught: 0.50 flits per cycle against at least 0.95
   * - ``fxu_result_pack``, line 74: bit 2 of the constant inverted, so
       that two beats start above 12 results
     - ``slots``: bundles closing 8 to 13 slots
     - Caught: results lost and out of order
   * - ``fxu_fwd``, line 174: ``credit_ok`` term stuck at 1
     - ``protocol``: a slice's clear held back by its probe backlog while
       flits of its parity queue behind it. A sparse flit takes four
       cycles in every slice, whatever its messages, so the sparse flits
       of the ``sparse`` run fill all slices alike and cannot show a
       credit check that ignores some of them.
     - Caught: flits lost in the slice whose FIFO is out of credit
   * - ``fxu_lane_decode``, line 358: ``remaining[lane] &
       below[lane][port]`` stuck at 1 (slice 1, bank 2, port 2)
     - ``levels``: levels 7 and 9 probe every bit of the late frontier's
       words, so that many probes of one bundle meet in one bank with
       set and clear bits beside each other
     - Caught: a found parent lost and a wrong parent vertex
   * - ``fxu_return``, line 305: ``collector_take[15]`` (collector 1,
       bank 3, second take port) stuck at 1 in ``taken_hit`` for lane 1
       (slice 6)
     - ``slots``: a bank two bundles ahead. In every slice and bank, the
       hits of one bundle are read while it waits for a return collector
       and are then taken two a cycle, with every lane but 0 second in a
       pair in either collector. A child of misses stands in each bundle
       that a hit of the wrong bundle would reach. The earlier tests took
       a bank's probes one a cycle as they were read, so the second take
       port saw few hits.
     - Caught: ``kill_slots`` and a found result for a child of misses
   * - ``fxu_return``, line 304: ``collector_take[5]`` (collector 0,
       bank 2, second take port) stuck at 0 in ``write`` for lane 3
       (slice 4)
     - As above. The position of a hit taken on the second port is not
       stored, so the parent comes from an older probe of the lane.
     - Caught: wrong parent vertex

Four mutants of the child-write register were run by hand on the ``slots``
run and on the whole bench. A commit that ignores pending child writes
fails the child-write rounds behind a held bundle (wrong child vertex), and
a register that drops its blocked entries fails the first reuse case. Two
mutants survive every run: the commit wait limited to a head that is the
newest bundle, and pending child writes counted only while the skid holds
a broadcast bundle. Both let a bundle commit earlier than the design does.
Worked through cycle by cycle, the earlier commit still comes late enough
for its results to read its own children, because the pair register reads
them two cycles after the commit, so no result check can tell either mutant
from the design. This is reasoning, not a proof, and the bench does not
show that the wider wait is needed.

4. Coverage
===========

Coverage is measured by the sign-off coverage check over the twelve runs,
with line and branch coverage of every module and each module's instances
counted as one. The results are given in the following table, against a
target of 90% for each.

==========  =========================  =========================
Level       Lines                      Branches
==========  =========================  =========================
fxu_top     1,015 of 1,015 (100%)      277 of 277 (100%)
fxu_slice   444 of 444 (100%)          137 of 137 (100%)
==========  =========================  =========================

No line or branch is left uncovered, so no exclusion is made. The slice is
measured through the top's bench, as ``dut.u_slice_0``. Coverage says only
that each line and arm ran, not that its effect was checked, which the
mutant run covers.
