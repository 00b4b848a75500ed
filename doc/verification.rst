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

2. Runs
=======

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
     - Frontier 0 dense from all 16 sources (1,024 flits). Then a bundle of
       16 uniformly spread probes a cycle, two children of eight probes
       each, while frontier 1 is gathered dense at one flit a cycle, all
       readies high. Both levels are then ended.
     - Scoreboard; ``FIGURE probes_per_cycle`` over 1,000 cycles after the
       first 50, at least 12; ``FIGURE dense_flits_per_cycle`` over the
       first 700 cycles of that window, at least 0.95.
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
     - Scoreboard; on settled points ``probe_mode_dense``,
       ``FRONTIER_COUNT``, ``STATUS``, ``LEVEL_COUNT`` and
       ``DUPLICATE_COUNT``: the mid-level write applies only from the next
       decision after the boundary.
     - Sections 5 and 6; findings 5, 7, 11 and 12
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
       the pair queue held full for 300 cycles. The bank and return order
       bundles are repeated on the image of parity 1 in level 1. Probes of
       these bundles are single-probe children, so every lane gives a
       result.
     - Results in order, kills and closes per cycle.
     - Sections 4.2 and 4.3; interface, section 5; findings 2, 3, 13
       and 16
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
       mid-traffic.
     - Nothing accepted in reset; images cleared (probes on bits set
       before the reset); registers at reset values; ``apb_slverr`` only
       for accesses started within three ``apb_clk`` cycles after
       ``rst_n`` rises.
     - Section 7.3; interface, sections 5 and 7; finding 6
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

3. Mutant survivors
===================

The sign-off mutant run left seven survivors. Each was repeated with its own
command on the bench as it now stands, and the outcome is given in the
following table.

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
     - ``slots``: 16 and about 8 probes to each bank of each slice, on
       both parities
     - Survives. The mutant widens the select of port 2 to every lane
       with fewer than three of the bank's probes below it. No test has yet
       made that wider select change a result, which fits a port selector
       that lets the highest selected lane win. The difference would then
       lie only in a port that carries no valid probe.
   * - ``fxu_return``, line 305: ``collector_take`` stuck at 1 in
       ``taken_hit`` (slice 6, collector 1)
     - ``slots``: pairs of bundles in which the later bundle's hits in
       three banks are read while the earlier bundle's twelve probes to
       one bank are still queued, in every slice and on both parities
     - Survives
   * - ``fxu_return``, line 304: ``collector_take`` stuck at 0 in
       ``write`` (slice 4, collector 0)
     - As above
     - Survives
