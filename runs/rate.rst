==========================================
Probe rate
==========================================

1. Workloads
============

The workload run of the bench (``+test=workload``) measured one workload
until this change: two children of eight probes a bundle on a 25% frontier,
which gave 12.85 probes per cycle. It now measures fifteen, each over 800
cycles with a bundle offered in every cycle and one dense flit a cycle of the
next frontier gathered (Hanau-FXU verification plan, section 2.1.1). The
figures before and after the change are given in the following table. Before
is the RTL of commit e10aaff with the new bench, after is the RTL of this
change, both from ``make bench`` on this machine with the default seed. The
split workloads and the small packed children were added to the bench after
the first column was measured, so that column has no figure for them.

=====================  ================================  ======  ======  =========
Workload               Offer                             Before  After   Specified
=====================  ================================  ======  ======  =========
four_children          4 children of 4 probes, 0%        8.00    13.46   yes
three_children         3 children of 5 to 6, 0%          8.00    13.54   yes
two_children           2 children of 8, 0%               13.50   13.52   yes
mixed_1_8              packed, 1 to 8 probes, 5%         7.30    12.40   yes
mixed_1_16             packed, 1 to 16, 25%              12.56   13.34   yes
mixed_1_16_half        packed, 1 to 16, 50%              10.28   13.10   yes
dense_half             packed, 8 to 64, 50%              10.66   13.86   yes
dense_30               packed, 8 to 64, 30%              12.64   13.88   yes
dense_full             packed, 8 to 64, full image       6.92    13.80   yes
five_children          5 children a bundle, 0%           none    8.00    no
six_children           6 children a bundle, 0%           none    8.00    no
eight_children         8 children a bundle, 0%           none    8.00    no
mixed_1_3              packed, 1 to 3 probes, 0%         none    6.14    no
packed_2               packed, 2 probes, 0%              none    8.00    no
single_probe           16 children of 1 probe, 0%        1.46    4.00    not counted
=====================  ================================  ======  ======  =========

The run prints the worst counted figure as ``probes_per_cycle``, 6.14 after
the change, and fails only on a specified workload below 12.

2. Causes
=========

Stall counters in a scratch copy of the bench, read over each window, showed
three causes.

- The hub wrote two child vertices a cycle into the slot table, and a bundle
  with more first lanes held the input skid for a cycle for every two. With
  four children a bundle the skid was held in every other cycle.
- Every child write paused while the packer held a bundle or the pair stage
  read the second half of a wide beat, although only the slots still to be
  read need protection. With four write ports and packed children of 1 to 8
  probes this held the skid in 167 of 800 cycles.
- A slice returns two hits a beat. A slice with three or more hits in a
  bundle sends a beat that is not its last, and the hub takes that beat in a
  cycle of its own in which no bundle retires. On a full image a slice had
  more than two hits in most bundles, and the hub retired a bundle in 344 of
  800 cycles.

3. Changes
==========

- Four child-write ports (``CHILD_PORTS`` = 4).
- A child write waits only when its slot is one of the second half of a wide
  beat, or one of the decided lanes of a bundle that the packer holds.
- The hub marks each lane whose slot equals that of the valid lane before it
  (15 wires broadcast with the lanes, stored with each bundle's descriptor in
  the slice), and a slice returns only the lowest of its hits in each run of
  marked lanes, because a later hit of a run can decide nothing. Each bundle
  of the dense workloads is one or two runs, so a slice rarely has a third
  hit to send.
- The window is cut from W = ``BANK_QUEUE_DEPTH`` + 8 to + 2 (16 to 10
  bundles) to win back part of the cells. Scratch builds of this RTL with
  only the package changed read the same figures, within 0.2 probes per
  cycle, at W = 12 and 16, and 12.06 for packed children of 1 to 8
  probes at W = 8.

The other eleven bench runs pass unchanged, and the reference model checked
every result and kill of the workload run.

4. Queue depth
==============

The depth of 8 was chosen on the old workload, whose rate did not move with
the depth (``queue_depth.rst``). Checked again on the new workloads with a
scratch build of this RTL at ``BANK_QUEUE_DEPTH`` = 16 (W = 18), the
specified workloads read 13.50, 13.54, 13.60, 11.51, 13.40, 12.96, 13.80,
13.80 and 13.74, against 13.54, 13.46, 13.54, 12.52, 13.30, 13.04, 13.84,
13.86 and 13.72 at a depth of 8 in the same build. A deeper queue buys no
rate, so the depth stays at 8.

5. Cost and what is open
========================

The top has 49,140 logic cells after synthesis, against 46,704 before and
the 48,000 that the size check allows, and the slice 20,794 against 20,469,
with 127 more flip-flops (``make synth-top``, ``make synth-slice``). The top
is therefore over its size bar, which stands in ``signoff/pending``.

Bundles that start more than four children are taken at 8 probes per cycle
or less (6.14 for packed children of 1 to 3 probes), because the slot table
takes four child writes a cycle and the pair register reads four children a
cycle. The specification states the rate for children of four probes or more
on average. Carrying smaller children at 12 would take eight write and eight
read ports, about 5,000 more cells at the top, past its size bar. The miss
stands in ``signoff/pending`` as the goal ``probes_per_cycle``.

The slice was laid out and signed off at this RTL (runs 47 and 48, route
record, section 5). At the top, the write-port picks into the slot table did
not fit in a cycle once placed (run 46, top placement record, section 53),
which the next section's register mends.

6. Child-write register
=======================

A register now stands between the picks and the slot table (specification,
section 10.1). It writes the table a cycle after the pick, and while any of
its entries is blocked it takes no new picks, where before only the blocked
port waited. Two figures of the workload run moved, as given in the
following table (``make bench`` with the register and its data select, at
the commit that adds this section). Every other figure is unchanged.

=====================  ===================  ================
Workload               Write ports direct   Write register
=====================  ===================  ================
mixed_1_3              6.14                 6.02
geometric_4            11.26                11.32
=====================  ===================  ================

``probes_per_cycle`` is therefore 6.02. The top synthesizes to 49,491 logic
cells with the register (``make synth-top``).

7. Any split of a bundle
========================

The workload run now holds every workload but single-probe children to 12
probes a cycle, and adds four children of four probes on 50% and full
images and packed children of three probes (verification plan, section
2.1.1). On the RTL of commit 69a6882 it failed on eleven workloads. Stall
counters read in a scratch copy of the bench, with a monitor bound into the
top, showed five causes.

- The hub picked four first lanes a cycle and kept a bundle at E0 until all
  of its first lanes were picked, so a bundle that starts five to eight
  children held the skid for two cycles.
- The pair register read four children a cycle, and each bundle's results
  left in a beat of their own, so a bundle of more than eight results took
  a second commit cycle and a second credit.
- A slice returned two hits a beat. With four children a bundle on a full
  image most bundles needed a second beat in some slice, and the hub takes
  that beat in a cycle of its own.
- The hub's four return entries matched the return credit loop of four
  cycles, so a slice could never run ahead of a hub that waited for another
  slice, and the eight slices ran in step.
- Every slice returned every bundle, also the 12% of full bundles without a
  lane for it. At close to one bundle a cycle the return paths ran near
  their limit of one beat a cycle, and bundles waited about 11 cycles from
  broadcast to their last return, against 4 without load.

The changes are listed in section 10.1 of the specification. The hub picks
eight first lanes a cycle across two bundles through a rest register, the
pair register reads a whole beat, the packer carries up to eight results
into the next beat and takes a credit a beat, a slice returns four hits a
beat, the hub holds five return entries a slice, and a slice returns only
the bundles with a lane for it and the level ends. The credit loop of the
pair queue is now six cycles, so the spread run takes a bundle in every
cycle (16.00, was 13.73).

The figures of the workload run before and after are given in the following
table, from ``make bench`` with the default seed. After is the RTL of the
commit that adds this section.

=======================  ======  ======
Workload                 Before  After
=======================  ======  ======
four_children            13.46   15.18
three_children           13.54   15.24
two_children             13.52   15.32
mixed_1_8                12.40   15.32
mixed_1_16               13.34   15.36
mixed_1_16_half          13.10   15.22
four_children_half       11.68   15.18
dense_half               13.82   15.34
dense_30                 13.92   15.34
dense_full               13.76   15.16
four_children_full       8.48    15.18
five_children            8.00    15.20
six_children             8.00    14.38
eight_children           8.00    12.32
mixed_1_3                6.20    11.60
packed_3                 8.00    15.12
packed_2                 8.00    12.44
geometric_4              11.22   15.25
alternating_full         6.78    12.08
uneven_sizes             8.00    15.24
single_probe             4.00    5.32
=======================  ======  ======

Seeds 2 to 4 give 11.41 to 11.64 for ``mixed_1_3``, 12.30 to 12.54 for
``eight_children``, 12.40 to 12.50 for ``packed_2`` and 12.00 to 12.26 for
``alternating_full``, and 14.44 or more on every other counted workload.
The run fails on ``mixed_1_3`` alone, which stays a listed miss.

Children of two probes or fewer are held by the 64 slots. A child keeps its
slot from the acceptance of its first probe to its ``kill_closed`` pulse,
9 to 11 cycles at full rate against 7 without load, so eight children a
bundle leave the fetcher short of free slots in 178 to 184 of 800 cycles.
With packed children of 1 to 3 probes the fetcher was short in 687 cycles,
filled 11.9 lanes a bundle and offered a bundle in 783 cycles, so the one
bundle a cycle that the unit takes sets the rate. ``alternating_full`` is
held by the second beats: each slice holds two of the 16 hit lanes on
average, one in 25 has five or more, and the hub takes each such beat in a
cycle of its own. Figures from the scratch monitor are not kept in the tree.

The other eleven sign-off runs of the bench pass, and the kill still shows
in cycle 7 and the flit on ``tx_*`` in cycle 3 (``+test=latency``). The
``protocol`` run, which ``make bench`` had left out until this change,
first failed on this RTL: a bundle pushed into an empty window retired in
the next cycle on the stale head copy of the bundle window, because a
bundle that no slice returns no longer waits for a return, and closed
slots that it did not hold. The head copy now loads the pushed bundle
itself when it becomes the head, and ``make bench`` runs all twelve
sign-off runs.

8. Packed children of 1 to 3 probes
===================================

After section 7, packed children of 1 to 3 probes are the one counted
workload below 12 (11.60 with the default seed, 11.41 to 11.64 on seeds 2
to 4). Three changes aimed at it have missed, as given in the following
table. Each is a scratch build of the RTL of commit e5a009c with only the
package changed, with the bench of that commit and the default seed, so
the first row is this RTL read in the same way.

=============================  ==========  ============  ================
Build                          mixed_1_3   Residency     Other workloads
=============================  ==========  ============  ================
As committed                   11.72       9.87 cycles   12.28 or more
Window W = 8                   11.97       not read      down to 11.74
Window W = 7                   11.62       not read      down to 11.66
Return entries 8 (was 5)       11.65       9.94 cycles   12.14 or more
Lane buffer of 5 (was 3)       11.53       10.07 cycles  12.10 or more
=============================  ==========  ============  ================

The second rate change of section 7 was the first attempt, and it raised the
workload from 6.20 to 11.60. The window sizes were the second, and the
deeper return entries and lane buffers the third. Residency is the mean
number of cycles from the acceptance of a child's first probe to its
``kill_closed`` pulse, read by a scratch monitor over the 800 cycles of the
workload (9 cycles for 1,091 children, 10 for 3,270, 11 for 278, 12 or more
for 68).

The limit is the 64 slots of the kill interface. A child holds its slot for
the 7 cycles of the probe path without load, plus about 2.9 cycles that
its bundle waits for bank reads behind other probes, for the in-order
return of its slices and for in-order retirement. The fetcher captures
``kill_closed`` in a register, since the kill's output delay and the probe
stream's input delay each take half of the cycle, so it can offer the slot
again one cycle after the pulse at the earliest, as the bench does. A slot
thus serves a child every 10.9 cycles, and 64 slots about 5.9 children a
cycle, which at 2.0 probes a child is 11.8 probes a cycle. Queue space
does not change the residency, because the wait comes from the conflicts of
uniformly spread probes on the 32 banks, which read one word a cycle. The
window sizes trade this workload against the others, and W stays 10.

A further gain needs a shorter probe path, for example the hit select and
the return entry in one slice stage, which changes the pipeline of the
plan (specification, section 4.4). It was not tried, and the workload stays
a listed miss at 11.60 (seeds 1 to 4: 11.41 to 11.64).

9. A fetcher that offers a bundle every cycle
=============================================

The workloads above offer a bundle only when it holds a valid lane. A
fetcher that registers ``kill_closed`` and offers a bundle in every cycle
leaves invalid the lanes for which it has no free slot, and sends a bundle
with no valid lane when it has none. The workload run now includes that
fetcher as ``rate_registered_2``: packed children of two probes on an image
of 5%, with each freed slot offered in the cycle after its pulse. The
bench already frees a slot at the edge that ends its pulse, so only the
bundles without a valid lane are new. Its figures are given in the
following table (``+test=workload`` on the bench of this revision).

====  ============  ================  ===========  ==============
Seed  Probes a      Cycles short of   Flits a      Cycles with no
      cycle         free slots        cycle        bundle offered
====  ============  ================  ===========  ==============
1     10.72         262               1.000        0
2     10.68         266               1.000        0
3     10.68         264               1.000        0
====  ============  ================  ===========  ==============

Every kill, result and flit check passes, and the other workloads'
figures are unchanged. The same workload read 12.48 in a scratch copy of
the bench that offers no bundle without a valid lane, 13.42 with a slot
also taken in the cycle of its pulse, and 11.62 with both bundles without
lanes and reuse in the pulse cycle.

A bundle without a valid lane is accepted and broadcast like any other.
It takes a window entry and the slices' lane-buffer credits, and the hub
retires it in a cycle of its own, while the hub takes at most one bundle a
cycle. With a bundle offered in every cycle the probe path never empties,
so each bank conflict delays every later bundle, until the slots run out.
This reading comes from the figures above and the RTL of the crossbar, and
no monitor has measured the residency under this fetcher.

A trial in a scratch copy of the RTL of commit d63d3b4 accepted a bundle
with no valid lane and no level end at the input skid without making it
valid there, so that it takes no broadcast, window entry, credit or
retirement cycle. The parity and the level ends are unchanged, and the
empty-bundle term reaches only the skid's valid registers, not its clock
gate enables. Its figures with the bench of this revision are given in the
following table.

====  ========================  ========================  =========
Seed  ``rate_registered_2``     ``rate_mixed_1_3``        Other
      before, after             before, after             workloads
====  ========================  ========================  =========
1     10.72, 12.48              11.60, 11.60              unchanged
2     10.68, 12.46              11.58, 11.58              unchanged
3     10.68, 12.42              11.41, 11.41              unchanged
====  ========================  ========================  =========

The other eleven bench runs pass with it, and no assertion fired. It
mends this workload but not ``rate_mixed_1_3``, whose fetcher offers no
bundle while it is short of slots (687 of 800 cycles), so it has no empty
bundle to drop. The trial was not synthesized with the top, placed or
timed, and it is not in the RTL.

The workload is a listed miss, as is ``rate_mixed_1_3``, and
``probes_per_cycle`` now comes from it. Neither the RTL nor the
specification's conditions of section 4.5 have been changed for it.
