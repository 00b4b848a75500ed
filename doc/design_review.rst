==========================================
Hanau-FXU design review
==========================================

1. Scope
========

The implementation plan was reviewed against the requirements from three
sides: ordinary operation, limits with errors and mode changes, and budgets.
Each finding below was worked through a concrete case and holds. The plan was
corrected for each, and the specification (Hanau-FXU frontier exchange unit)
states the corrected design. Findings 11 to 16 were found while the
specification was written and the first synthesis was read.

Findings 17 to 22 come from a second review of the plan. Each was turned into
a test and run on the design as it stood, and the outcome is given with the
test that covers it.

Findings 23 to 27 come from a review of the plan after the probe-rate change
(four child-write ports, write blocks by slot, runs of one slot, window of
10). The reviewer worked from the plan alone, so two of them (23 and 24) are
of statements that the plan lacked or had wrong, where the design already
holds.

Findings 28 to 32 come from a review of the plan after the second rate change
(eight child-write ports across bundles, results carried into the next beat,
four hits a return beat, returns only from slices with a lane). The reviewer
worked from the plan alone, so 28 and 29 are of rules that the plan lacked,
where the design already holds.

2. Findings
===========

The findings, their fixes and the tests or runs that cover them are given in
the following table. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Slice s receives only flit bits 64s + 63 to 64s, so message 0 carrying vertex 320 (v[8:6] = 5) reached slice 0, which cannot write slice 5.
     - High
     - Messages 2s and 2s + 1 carry only vertices with v[8:6] = s. A message that breaks the rule is dropped by the hub and counted in ``MISPLACED_COUNT``.
     - ``+test=sparse``
   * - 2
     - A bundle with five probes for one bank (vertices 0 to 4) was held for ever, so ``probe_ready`` stayed low.
     - High
     - A lane buffer in each slice enqueues the excess at four a bank a cycle, and the hub sends a bundle only with a credit for every slice.
     - ``+test=slots`` (16 probes to one bank), ``+test=workload`` (rate with the split)
   * - 3
     - A child with no parent closed its slot with no bit on the west edge, so after 64 such children every slot was held.
     - High
     - ``kill_closed`` pulses when the slot's result is committed, and the fetcher reuses a slot only after it.
     - ``+test=slots`` (more than 64 children without a parent, reuse right after a kill)
   * - 4
     - Counted from acceptance to output, E0 to E7 put the kill in cycle 8, exactly the limit, and the ring path was three cycles, not two.
     - Medium
     - The broadcast leaves from the input skid and the SRAM's own register is E2, so the kill shows in cycle 7 and the ring flit in cycle 3.
     - ``+test=latency``, goals ``bench_probe_kill_cycles`` and ``bench_ring_latency_cycles``
   * - 5
     - One release count per bank cannot serve two live frontiers, and a duplicate last flit counted twice released a bank early.
     - High
     - Completion is a per-parity source mask. The later revision's counts are kept per bank and parity, ignore sources already in the mask, and clear with it.
     - ``+test=levels`` (frontier n + 2 during probing of n + 1, duplicate last flit), ``+test=protocol`` (duplicate right behind its original), exchange model in both revisions
   * - 6
     - A core reset alone cleared the core's toggle copies, so an APB write during it completed falsely or hung. An APB reset alone made the core perform an unissued write.
     - High
     - Each reset also resets the other domain's half of every crossing, core registers answer ``apb_slverr`` while the core is in reset, and each minimum reset length covers three periods of the other clock.
     - ``+test=reset_core``, ``+test=reset_apb``, ``+test=reset_both``
   * - 7
     - A threshold change in mid-level let one chip send a frontier dense and another sparse, and the sparse flit's clear erased dense words.
     - Medium
     - An image is cleared when the probes that last read it have ended, whatever the next mode, and thresholds are copied only at a level boundary.
     - ``+test=levels`` (mixed dense and sparse sources, threshold write in mid-level)
   * - 8
     - Four 133 um slices, a 25 um hub, channels and an east strip made 608 um against a 590 um die.
     - High
     - Slices of about 128 x 141 um sized with the hold buffers, a 30 um hub and a die of about 593 x 294 um, derived again from the synthesized area.
     - Utilization and channel checks on the placed design
   * - 9
     - The top's cell budget was about 20% low.
     - Medium
     - The top is planned from its storage, and the queue depth is set so that the total comes nearest 176,000 cells.
     - Cell count of the first synthesis, in the synthesis run record
   * - 10
     - Pairs crossed the die in one cycle over 550 um.
     - Medium
     - A register stage for the pairs and the queue credit at the middle of the spine.
     - Placed timing of the pair path
   * - 11
     - After a level with few probes, the image of the frontier two levels back still read as complete, so ``probe_frontier_done`` rose too early.
     - High
     - The hub marks an image stale when its level ends, until every slice has shown it incomplete, and the fetcher ends a level only after seeing the flag for it.
     - ``+test=levels`` (a level ended with an empty bundle)
   * - 12
     - A slice with no probes of a level passed its level-end bundle before the frontier was complete and began the clear, so later flits of that frontier were filed under the next one.
     - High
     - A slice starts a clear only when its mask of that parity is also full.
     - ``+test=levels``, ``+test=protocol`` (probes two levels on during the clear), exchange model
   * - 13
     - With every lane's vertex kept at the hub for the whole window, the first synthesis put the top at 80,079 cells against a planned 32,000.
     - High
     - The bundle FIFO keeps only slots and flags, and each slice returns the in-slice positions of up to four hit lanes a beat, with more beats for more hits.
     - ``+test=slots`` (three or more hits in one slice), cell count of the top
   * - 14
     - A sparse message whose vertex is not owned by the flit's source would be merged into a bank whose sources are already complete.
     - Medium
     - Such a message is dropped by the hub and counted in ``MISPLACED_COUNT``.
     - ``+test=sparse``
   * - 15
     - With a lane buffer of two bundles, a credit that takes three cycles to return let the hub send only two bundles in three cycles.
     - Medium
     - The lane buffer holds three bundles.
     - ``+test=workload``
   * - 16
     - A bundle of 16 single-probe children closes 16 slots, more than one result beat holds.
     - Low
     - Results are packed into beats of eight, and such a bundle takes a second cycle.
     - ``+test=slots``
   * - 17
     - A chip whose vertices are all visited ends level n at once, with no probe, while frontier n + 1 still lacks the flits of one source. A sweep started by the level end alone would erase image n + 1 before those flits arrive.
     - High
     - A slice clears an image only when the level that read it has ended and its mask is full (specification, section 5.3).
     - ``+test=levels``, levels 6 and 8 with source 9 late, dense and sparse, and every bit of the late frontier's words probed. Passes.
   * - 18
     - With injection at will, every chip can fill its outgoing link with its own flits, and no flit can then be forwarded.
     - High
     - The ring link presents a chip's own flit only while no upstream flit waits (specification, section 5.4, rule 3).
     - Exchange model: without the rule it deadlocks after 1,460 states, with it the base revision passes 30,293,760 states (``make model``).
   * - 19
     - Sparse IDs ORed into words that still hold power-up or pre-reset content would return parents that no frontier holds.
     - High
     - Both images are swept after a core reset before any flit is merged (specification, section 5.3).
     - ``+test=reset_core`` (one root vertex after the first reset and after ``rst_n`` with both images full, a probe into every SRAM word), and the bench with random SRAM content for three seeds. Passes. A model that loses the sweep fails.
   * - 20
     - A reset of one clock domain alone clears its toggle. When a synchronizer stage resolves a cycle late, or the crossing paths differ by up to 888 ps, the other domain can see that change before the synchronized reset, and takes it as a request or an acknowledge. RTL simulation with equal delays never shows it.
     - High
     - The crossing is reworked so that each side drops a toggle change taken from the other side's reset.
     - ``make crossing-test``, a register crossing test with late-resolving synchronizers. The crossing before the rework, kept as a bad input, fails every seed with false acknowledges and requests, and the reworked crossing passes every seed.
   * - 21
     - Without flow control on the slice returns, a long ``parent_ready`` stall with hits streaming would overflow the hub's return FIFOs and lose results.
     - High
     - Return credits from the hub's return FIFOs to each slice, so that a stall reaches ``probe_ready``.
     - ``+test=slots``, ``parent_ready`` low for 600 cycles. Passes: ``probe_ready`` low for 564 cycles in a row, 24 bundles taken, no result lost.
   * - 22
     - With lane buffer credits for two bundles, a credit loop of three cycles would limit the hub to 10.7 probes a cycle.
     - Medium
     - The lane buffer holds three bundles (specification, section 9.2), which allows one bundle a cycle.
     - ``+test=spread`` (outside the sign-off runs), bundles without bank conflicts. Passes: 16.00 probes a cycle, every bundle taken. The case itself (10.7 from two credits) does not hold.
   * - 23
     - The plan gave the hub four return entries a slice and no flow control on the return path. A slice ahead of the others, or a bundle that needs more beats than four in one slice (16 lanes in one slice, two children alternating, every probe a hit), would overflow them or deadlock.
     - High
     - None in the design: each slice sends a beat only with one of the hub's return credits, and the hub takes a slice's earlier beats at once. The plan now says so (specification, section 4.1).
     - ``+test=slots``, bundles of 16 lanes to one slice with 16 runs, all hits, ``parent_ready`` high and then low for 300 cycles: four beats a bundle from a slice, no result lost, no hang. Passes.
   * - 24
     - The plan let a bundle commit in the cycle in which a later beat of the bundle before it takes its credit, which would put more than eight results behind the pair register, and a slot reused at once would get its new child before the old result read it.
     - High
     - None in the design, where no bundle commits in the cycle of a later beat. The plan's sentence is corrected (section 9.2).
     - ``+test=slots``, the held-bundle rounds: a bundle held for its second beat or for a credit, its slots reused in the cycle of their ``kill_closed`` and one or two cycles later. Passes, and each of the two surviving mutants of the write blocks fails it.
   * - 25
     - The rate statement "children of four probes or more on average" does not give 12: sizes 1 x 8, 8, 32 repeating (mean 4.8) start nine children in one bundle, geometric sizes of mean 4 start more than four in a third of the bundles, and two children on alternating lanes make every lane a run of its own.
     - Medium
     - Eight child-write ports picked across bundles, four hits a return beat and five return entries, so that the rate holds for any split whose results fit ``parent_*`` (section 4.5).
     - ``+test=workload``: ``rate_uneven_sizes`` 15.24, ``rate_geometric_4`` 15.25, ``rate_alternating_full`` 12.08, each held to 12. Passes.
   * - 26
     - Section 4.3 put the kill in the commit cycle, which with section 9.2 gives four cycles from kill to ``parent_valid``, against the interface's three.
     - Low
     - The kill pulses in the cycle after the commit (section 4.3).
     - ``+test=latency``: kill in cycle 7, first ``parent_valid`` 3 cycles after it. Passes.
   * - 27
     - Interface section 2.3 named only the window and the lane-buffer credit as causes of a full input skid, and section 4.5 a second cycle, where a bundle of n children holds the skid for ceil(n/4) cycles and a held child write holds it too.
     - Low
     - Both causes are stated (interface, section 2.3; specification, section 4.5). The picks now run across bundles, so a bundle holds the skid only while the rest register is not emptied.
     - ``+test=workload``, ``rate_five_children`` to ``rate_eight_children`` at 12.32 to 15.20.
   * - 28
     - The plan held a child write into a slot of a carried result but did not stop the bundle that owns the write from committing. With ``parent_ready`` low and one credit free, a bundle of 12 single-probe children carries four results, a bundle reusing one of their slots is offered in the cycle of its ``kill_closed`` pulse and commits while its write waits, and one beat then reads the old child for both results of the slot.
     - High
     - None in the design, where a bundle does not commit while a child write is pending and it is one of the three newest in the window. The plan now says so and gives the bound of three bundles (section 4.5).
     - ``+test=slots``, the credit rounds: slots of a bundle held for a credit with ``parent_ready`` low, reused on every write port. Passes.
   * - 29
     - The plan carried results into the next beat but gave no rule for sending them when no bundle commits. After the last bundle of a level, carried results would then wait for a bundle that the fetcher may never send.
     - Medium
     - None in the design, which sends carried results alone in any cycle with a credit. The plan now says so (section 4.3).
     - Every bench run, which ends with the fetcher idle and fails while a result is still due. Passes.
   * - 30
     - Interface section 4 still gave 4 cycles from the kill to the results of a beat with more than four, from the second read cycle that the whole-beat read removed, and 3 for every result, where results carried into the next beat come a cycle later.
     - Medium
     - The row gives 3 cycles for the first eight results of a bundle and 4 for the carried ones (interface, section 4).
     - ``+test=latency`` and the bench's check of the earliest ``parent_valid`` after each ``kill_closed`` pulse. Passes.
   * - 31
     - With about 10 cycles of slot occupancy at full rate, the 64 slots carry 6.4 children a cycle, so 12 probes a cycle need children of about 1.9 probes on average, not the 1.5 that the eight lanes of ``parent_*`` allow.
     - Low
     - The limit of about 1.9 probes a child is stated (section 4.5). Packed children of 1 to 3 probes stay a listed miss.
     - ``+test=workload``: ``rate_eight_children`` 12.32, ``rate_packed_2`` 12.44, ``rate_mixed_1_3`` 11.60 (fails).
   * - 32
     - The storage table left out the hits and parents that the hub keeps for a bundle while it takes its earlier beats, and the packer's copy of a held bundle.
     - Low
     - Both rows are added (section 9.2).
     - None, a table of the plan.
