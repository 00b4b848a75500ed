# Hanau-FXU frontier exchange unit

Hanau-FXU is the frontier exchange unit of a sixteen-chip breadth-first search
accelerator. It merges the frontier flits that the ring delivers into its own
copy of the image, forwards each flit to the next chip, and answers 16
bottom-up probes a cycle from the edge-list fetcher against the current
image. It is built in ASAP7 at 1.125 GHz as the top level `fxu_top` with
eight copies of the hardened partition `fxu_slice`, each holding eight
256 x 64 SRAMs. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`.

![Routed top](runs/fxu_top_route_run42.png)

The routed top of run 42 (slices dark grey), with the parent search
(magenta) in its region of the 80 um hub, the crossbar (blue), the mode
controller (green), the ring's three stages (orange) north of the search
region, in the north half of the central channel and at the north end of
the 25 um east strip, and the pair queue (magenta) at the east end of the
spine. The routed slice of run 48 is in `runs/fxu_slice_route.png`, and
the top placed at the current RTL (run 60, not routed, the pair queue in
the south half of the east strip) in `runs/fxu_top_place_run60.png`.

**Status: neither level is signed off at the current RTL.** The second
probe-rate change (commits 611c7ed to f8c92e8, `runs/rate.rst`, section 7)
altered the RTL of both levels after the freeze, with its reason in
`doc/spec.rst`, section 10.1: eight child writes a cycle across bundles,
whole-beat reads, results carried into the next beat, four hits a return
beat, five return entries, and returns only from the slices with a lane of
a bundle. Every rate workload whose results fit `parent_*` now reads 12.08
to 15.36 probes per cycle but one, packed children of 1 to 3 probes at
11.60, a listed miss. Because the workload run fails on it, the groups that
need every bench run to pass (coverage, mutants, gate-level simulation,
power and IR) are not judged at this RTL. The slice was laid out again
(run 54, `runs/route.rst`, section 6): routed with no violation, and
rebuilt from the ECO stage, whose new swaps mended its one slew pin and one
hold endpoint. Its whole `signoff run` fails only on those groups. The top at this RTL synthesizes to 80,884 cells. Its first
placement (run 55, `runs/place_top.rst`, section 59) diverged in the
timing-driven placement's kept repair. With that repair left virtual, run
56 placed and legalized, with the search region at 56.4% of its box, but
its repair after legalization stalled on the scan enable's net of 16,280
pins, which the flow now fans out by location first (section 60). Run 58
placed with that change at -1,633.9 ps (TNS -971.8 ns), because the search
region left the hub no free rows and the pair queue was split along the
spine (section 61). Run 59, with a region for the pair queue, a free column
in the hub and new labelling rules, placed at -892.3 ps (TNS -347.2 ns),
and its early global route overflowed by 99,688, mostly on M6 over slices
0 and 1 (section 62). Run 60, with the causes of both mended, placed at
-243.5 ps (TNS -141.8 ns), and its early global route overflowed by
18,455 (section 63); it has not reached the clock stage.
The last
signed-off slice is run 48, of the RTL before the change, and the top's
last routed databases, runs 44 and 45, are older still. The open items are
listed below and in `signoff/pending`.

The RTL is frozen from this point, and so is the outline: the slice at
130.032 x 144.180 um and the die at 661.128 x 301.050 um (199,032.6 um2,
aspect 2.20). Later RTL changes need a reason from a report, a review or a
failing test (`doc/spec.rst`, section 10).

## Targets

The targets of the specification are given against the latest measured
results in the following table. Each result names the run that gave it.
"Slice sign-off" is the whole `signoff run signoff/fxu_slice.toml --record`
of run 54, rebuilt from its ECO stage, at commit e37637a, whose figures are in `runs/signoff.csv` and
`runs/route.rst`, section 6. The figures of run 48 are of the slice at the
RTL before the second rate change, and those of the top's runs 42 to 45 of
the RTL before the first.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained probe rate | at least 12 probes per cycle | 12.08 to 15.36 on 19 of the 20 workloads whose results fit `parent_*`; 11.60 with packed children of 1 to 3 probes (miss after three attempts, held by the 64 slots) | `make bench` at the RTL of this revision, `+test=workload`, `runs/rate.rst`, sections 7 and 8 |
| Ring forward latency | at most 4 cycles | 3 | `make bench` at commit f8c92e8, `+test=latency` |
| Probe to kill | at most 8 cycles | 7 | same run |
| Mutants | 26 of 30 and 14 of 20 in control | not judged: with no mutant on, the workload run fails on its listed miss (miss, pending). With that one workload not counted in a scratch copy of the bench, the top's draw catches 30 of 30 and 19 of 20 in control; the survivor is the slice's `more` flag of a fifth hit | `signoff run --only mutants` at commit 4dd82ff, and on the scratch copy at f8c92e8 |
| Coverage, lines and branches | at least 90% | not judged, for the same reason (miss, pending) | slice sign-off |
| Top logic cells | at most 48,000 (1.5 x 32,000) | 73,891 (over; 49,491 before the second rate change) | `make synth-top` at commit f8c92e8, `build/fxu_top/cell_count.txt` |
| Slice logic cells | at most 60,000 (1.5 x 40,000) | 21,224 | `make synth-slice` at commit f8c92e8 |
| Cells, eight slices and top | about 176,000 | 263,788 synthesized (over) | `make cell-count` at commit f8c92e8 |
| Setup, slice, slow / typical / fast | no negative slack | +10.6 / +191.7 / +272.5 ps (shift +5,964 / +6,067 / +6,124 ps) | slice sign-off |
| Hold, slice, slow / typical / fast | no negative slack | +2.5 / +6.7 / +2.2 ps in both modes (-0.9 ps at FF before the ECO stage's new flip-flop swap) | slice sign-off |
| Clock slew, slice | at most 60 ps (typical) | 51.4 ps | slice sign-off, `clocks` |
| Port-register skew, slice | at most 44.4 ps | 39.5 ps | slice sign-off, `clocks` |
| Clock insertion delay and skew | recorded per level | slice 157.8 to 243.9 ps, skew 86.1 ps (slow, run 48); top 372.0 to 605.2 ps, mean 572.4 ps, skew 233.2 ps (slow, placement estimate), of which the slice clock pins are early by design (`runs/cts.rst`, section 11) | `make clock-report-slice` on run 48, `make clock-report-top` on the clock stage of run 41 (commit 46910a7) |
| Routing and DRC, slice | none | router 0, deck 0; no pin over the slew limit (313.8 ps worst at SS, 326.3 ps before the ECO stage's new slew swap) | slice sign-off, `routing`, `drc`, `electrical` |
| Routing, top | none | router 0 (run 44, `make gds-top` from commit 14c5e0d) | `runs/place_top.rst`, section 51 |
| LVS, slice | clean | 0 shorts, 0 opens (traced, the kit has no deck) | slice sign-off, `lvs` |
| LVS and DRC, top | clean | LVS traced clean, DRC passes on 416 windows, routing check clean (run 44, whole run at commit 1780a8f; run 42 alike) | `runs/place_top.rst`, sections 49 and 52 |
| Static IR drop, slice | at most 1.0% | not judged: the workload run that gives the activity fails on its listed miss (0.16% on run 48) | slice sign-off, `ir` |
| Power, slice | reported | not judged, for the same reason (47.0 mW at the typical corner on run 48) | slice sign-off, `power` |
| Gate-level simulation, slice | every bench run | 11 of 12 runs pass on the synthesized and final netlists; the workload run fails on its listed miss | slice sign-off, `gatesim` |
| Placed setup, top | no worse than -44 ps | -31.7 ps, TNS -0.30 ns (run 42, placed at commit 39c16b1) | `runs/place_top.rst`, section 41 |
| Global-route overflow, top | none | 0 after the whole route and after every repair round (run 44), M6 and M7 at an adjustment of 0.10 | `runs/place_top.rst`, section 51 |
| Setup and hold, top | no negative slack | run 44, `signoff run --only slack,electrical` at commit 52850b8: func setup -68.7 ps at SS, met at TT and FF and in shift; hold -19.0 ps at SS, -22.4 ps at TT and -24.8 ps at FF (miss; run 42: -108.2 and -37.0 ps) | `runs/place_top.rst`, sections 49 and 51 |
| Port-register skew, top | at most 44.4 ps | clocks group on run 44 (whole run at commit 1780a8f): 66.6 ps at SS, 64.0 ps at TT, 63.4 ps at FF (miss; run 42: 117.2, 96.4 and 82.3 ps); the ECO stage's clock swaps read -32.8 to +39.2 ps at SS and -35.7 to +24.9 ps at FF on run 44's routed database (not judged) | `runs/place_top.rst`, sections 47, 51 and 52 |
| Static IR drop, top | at most 2% | `ir` group 3.72% on VDD, 3.64% on VSS (run 42, and again on run 45 with signoff 1.6d at commit 4b88f66; open as a tool limitation); `make ir-spread` with the slices' current spread along their pins 1.38% and 1.34% (pass) | `runs/place_top.rst`, sections 44 and 45 |
| SLVT share | at most 35% of cells | slice 19.8% final (run 54, before the 13 swaps of its ECO rebuild); top 12.6% placed (run 46), no final top or unit figure at this RTL | `make slvt-share` on each database; the final figures of the slice, the top and the unit come from `make signoff` (`slvt-share-unit`) |
| Slice utilization | 48% | 51.3% routed (over, run 54; run 48 alike), core 129.2 x 143.6 um | slice sign-off, `runs/route.rst` section 6 |
| Channels between slices | at most 12 um | 12 um by construction | `make floorplan-top` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level is signed off. It also uses Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, rumur (for `make model`) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make check

It runs the Python tests (reference model, floorplan and scan checks, the
register crossing test with late-resolving synchronizers, bench runs with
random SRAM content), `signoff run --only lock,design,bench,coverage` at
both levels with mutants at the top, the slice flow through placement and scan with the
floorplan check and a shift through every chain, the four-state reset check,
and `signoff run --early` on the placed slice and the synthesized top. The
parts run side by side under `make -j 8`, each printing its output when it
ends, and the Python tests run on four pytest-xdist workers. From an empty
build `.ci/run` took 8.5 minutes on 8 threads on an otherwise idle machine
at commit "Early checks of the slice and the top as targets of their own",
and 12.1 minutes beside other runs at the commit before, against the 20 that CI aims at. The
longest path is the top's function run, whose mutants take 8.4 minutes, and
the slice flow through scan ends 44 s before it. The Python tests take about
6 minutes, most of it the crossing test's eight runs of 400 trials at about
53 s each.

`make signoff` rebuilds both levels as far as their flows go (the slice to
GDS and views, the top to GDS), runs `signoff run` on each level and
then the project's checks (floorplan, scan chains and shift, four-state
reset, SLVT share, flat timing, IR drop with the slices' current spread),
and keeps its log in `build/signoff.log`.
It fails while any level or check fails, which is the case until the open
items below are closed.

Other targets: `make model` (protocol models, outside CI), `make
synth-slice synth-top cell-count`, `make place-slice scan-slice cts-slice
groute-slice route-slice eco-slice final-slice gds-slice abstract-slice`,
`make place-top cts-top groute-top route-top eco-top final-top gds-top eco-route-top`, `make flat-timing`, `make ir-spread`, `make crossing-test`, `make clock-report-slice clock-report-top`. Make `build/` a link to a folder under `/var/cache` before the
first run. Each stage saves a database and is redone when the content of its
inputs changes, and the thread count is part of every placement stage's
inputs, so use one `THREADS` throughout.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `fxu_pkg` |
| `tb/` | top-level bench and simulation models of the two kit cells |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/`, `mk/` | Yosys and OpenROAD scripts and their make fragments |
| `scripts/` | cell count, floorplan, scan, reset, flat timing, Vt and IR drop checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, floorplan, flow, checks, verification |
| `runs/` | run records |
| `tests/` | Python tests, and their inputs in `tests/cases/` |

## Open items

- Probe rate with the smallest children. Packed children of 1 to 3
  probes are taken at 11.41 to 11.64 probes per cycle over four seeds, a
  listed miss after three attempts: the second rate change, window sizes
  of 8 and 7, and deeper return entries and lane buffers (`runs/rate.rst`,
  section 8). The 64 slots of the kill interface limit it. A child holds
  its slot for about 9.9 cycles at full rate (7 without load) and the
  fetcher reuses it a cycle after its `kill_closed` pulse, so the slots
  carry about 5.9 children, or 11.8 probes, a cycle. A shorter probe path
  would be needed, and was not tried. Eight children of two probes a
  bundle and packed children of two probes read 12.30 to 12.54 for the
  same reason, and two children on alternating lanes of a full image
  12.00 to 12.26, where a slice with five or more hits sends a second
  beat. Single-probe children (5.32) give more results a cycle than the
  eight lanes of `parent_*` carry and are not counted. The sign-off goal
  `probes_per_cycle` stands in `signoff/pending`. Because the workload run
  fails on this miss, coverage, mutants, gate-level simulation, power and
  IR are not judged at this RTL at either level; with the miss left out in
  a scratch copy of the bench, the top's mutant draw caught 30 of 30 and
  19 of 20 in control, and the one survivor (a slice's flag for a fifth
  kept hit) is now met by directed cases of the `slots` run.
- Top size. The top synthesizes to 80,884 cells, 73,891 of them logic,
  against the 48,000 of the size check (49,491 before the second rate
  change). The eight-port slot table (19,446 cells), the hit merge of 32
  return hits (9,643), the packer with its carried results (8,574) and the
  crossbar's picks across two bundles (8,632) make most of it. The parent
  search and crossbar need 10,576 um2, so their placement region now fills
  the hub below the west stage.
- Top layout at the current RTL. The parent search and crossbar need
  9,638 um2 after buffer removal, 53.6% of the hub below the west stage.
  Run 55's timing-driven placement kept a repair made at an overflow of
  0.63 and diverged (`runs/place_top.rst`, section 59). Run 56, with that
  repair left virtual, converged and legalized, the search region at
  56.4% of its box and the routability rounds at a weighted congestion of
  1.37, above their target, and its later repair stalled on the scan
  enable's net, which is now fanned out by location before it; run 57
  stopped on a dont-touch in that fan-out (section 60). Run 58 placed at
  -1,633.9 ps (TNS -971.8 ns, 3,038 endpoints) on placement parasitics,
  with the hub's unlabelled cells on the spine, the pair queue split along
  it and the west stage's count of ones outside its region (section 61).
  Run 59 placed at -892.3 ps (TNS -347.2 ns, 2,021 endpoints): the pair
  queue and parent results met, and the worst paths ran through the west
  stage's QN inverters, left free at x = 497 um, and through the moves of
  9,764 repair buffers off the slices; the west stage's output
  multiplexers had joined the middle stage, and the early global route
  overflowed by 99,688, mostly on M6 over slices 0 and 1 (section 62).
  Run 60, with those causes mended, placed at -243.5 ps (TNS -141.8 ns,
  1,572 endpoints), the worst spread over the parent search and crossbar
  (section 63). No routed or signed-off top exists at this RTL. At the RTL before the
  second rate change, run 53 reached the global-route stage at -246.0 ps
  (TNS -32.2 ns), with the input skid's lanes to slices 3 and 7 worst,
  which the broadcast copy of the skid's lane fields now addresses
  (sections 54 to 58).
- Top sign-off. Run 44 (commits 971aca4 to 14c5e0d) is the top's last
  routed database: no overflow, the router at 0, and a GDS. Its whole
  `signoff run` (commit 1780a8f, signoff 1.6d) ends in `SIGNOFF FAIL`
  with 24 groups passed; slack, electrical and clocks stay open (func
  setup -68.7 ps at SS, hold -24.8 ps at FF from the scan inputs, 174
  slew pins at SS, worst 591.3 ps, port-register skew 66.6 ps at SS),
  grid failed on 2,690 supply pins of the tree buffers that the clock
  stage holds from repair, and IR could not be computed for the same
  reason (`runs/place_top.rst`, section 52).
- Top IR drop, a limitation of the sign-off command. Its `ir` group puts
  each slice's whole current on the midpoint of each of the slice's M5
  supply pins, 143.7 um straps that the slice's rows feed along their
  length, and 4.3 um of M5 from that point to the next M6 strap makes 22
  of the 26.1 mV (3.72%). The project's `make ir-spread`
  (`scripts/ir_spread.tcl`) stands in for the group: it runs the same
  solver with each of those pins cut into 16 pieces and adds the slice's
  own drop, and gives 1.38% on VDD and 1.34% on VSS against 2% on run 42
  (`runs/place_top.rst`, section 45). Tried again with signoff 1.6d on
  run 45's final database, the group reads the same 3.72% and 3.64%
  (section 52). The row stays in `signoff/pending`
  with a reason that starts with `tool:`, so the top cannot reach `SIGNOFF
  PASS` while it stands.
- Top timing. Run 42 spread the ring's stage regions at a target density
  of 0.45, so the middle stage's region no longer fills after the clock
  stage (densest bin 53% placed, against 72% in run 41), and went through
  global route with its densest bin at 88.0% (on the spine) to a final
  -108.2 ps (TNS -5.11 ns) and hold -31.2 ps on extracted parasitics with
  the flow's constraints (run 40: -209.2 ps, -97.8 ns, -43.9 ps). Its worst
  paths are the crossbar's lanes to slices 3 and 7, whose long wires
  behind repair's buffers also carry the worst slews (`runs/place_top.rst`,
  sections 41 and 43). A routed ECO stage (`flow/eco_route.tcl`, `make
  eco-route-top`) repairs slew, hold and setup and routes the whole top
  again. In the chain on run 42's routed database (run 43) its repairs read
  -25.4 ps, but they had timed every net that they made or changed without
  parasitics, and the routed result read -239.1 ps and hold -34.2 ps once
  extracted, against -220.3 ps before it; its detailed route ended at 5
  violations after 30 passes and 131 minutes (section 46). The stage is out
  of the chain. On the global route's parasitics, its trial stopped in the
  first setup pass with `GRT-0013` when repair removed a buffer, and that
  estimate reads only 134 of the 507 extracted slew misses (section 48).
  The stage now repairs on those parasitics without buffer removal, a form
  that has not been run.
- Top clock and global route, run 44 (commits 971aca4 to 14c5e0d). Run
  42's clock-stage setup repair had swapped the middle tap's entry, root,
  delay and tree buffers for SL cells, and once routed that tap's registers
  arrived about 100 ps before the other taps' (the four early port
  registers). The tree's buffers are now held from repair. The
  global-route stage repairs slew in up to four rounds on the nets still
  near or over a limit, then hold at 5 ps. It ended with 12 pins over the
  slew limit and hold at +5.0 ps on its own estimate (run 42: 134 pins and
  -27.4 ps), but with setup at -242.6 ps, because repair's buffers over the
  slices are legalized into the channels and the ring's path from the
  middle stage to the east stage runs through them (`runs/place_top.rst`,
  sections 50 and 51). It routed in detail with no violation. The slack
  and electrical groups on its final database read func setup -68.7 ps at
  SS (85 endpoints, TNS -1.13 ns; run 42: -108.2 ps, 208 endpoints), hold
  -19.0, -22.4 and -24.8 ps at SS, TT and FF (run 42: -35.3, -35.4 and
  -37.0 ps), all of it at SS and TT from the `scan_in` ports into the
  first register of their chains, and 174 slew pins at SS (run 42: 428).
  From the same run's clock arrivals, the port-register skew is 76.5 ps
  at SS against 44.4 ps: routed, the middle tap still arrives 43 ps before
  the hub tap and the east spine tap 46 ps after it.
- Top clock balance, run 45 (commits da7ff83 to c6ac9e5, not judged).
  Balancing the taps on the global route's parasitics failed: taps that
  had not been changed moved by up to 69 ps after one incremental route.
  The ECO stage now swaps the clock tree's buffers one flavour slower or
  faster on the routed database (`flow/eco_clock.tcl`); on run 44's
  routed database this took the port registers to -32.8 to +39.2 ps (SS)
  and -35.7 to +24.9 ps (FF) from the mean of all registers, but left the
  taps 31.5 ps apart at SS and 52.5 ps at FF, since the corners do not
  move alike (`runs/place_top.rst`, section 52).
- The unit is 233,213 synthesized cells against about 176,000.
- The slice fills 51.3% of its core against 48% (run 48), from hold and slew
  buffers beyond the floorplan's allowance.
- Flat timing of the routed top of run 44 with the routed slice of run 24
  (`make flat-timing` on both final netlists and SPEF files, ideal
  clocks, at commit 5e9f35d): setup -40.8 ps at the slow corner (TNS
  -1.97 ns) and +123.4 ps at the fast corner, hold +22.6 and +7.3 ps (run
  42: -101.8 ps slow). The worst paths through the slice pins are
  `scan_in[6]` into slice 0's chain (-34.8 ps) and the crossbar's lanes to
  slices 3 and 7 (-30.5 ps). The top still reads the lanes through the
  views' setup tables, and the plan keeps one spare cycle of the
  probe-to-kill limit for a spine register on them (probe to kill is 7
  cycles against 8).
- The slice's clock stage leaves 40 tree leaf buffers without a load:
  their registers all moved behind clock gates, whose inputs took other
  leaves. They cost area and clock power, and are not removed, because a
  change of the shared clock stage reruns the signed-off slice.
- The slice's port budgets were derived with the planned 30 um hub; the
  80 um hub lengthens the longest hub-to-slice path by about 50 um, and
  the lanes to the east column are the worst paths of the flat timing.
- The slice RTL's invariant checks are guarded only by the block's
  registered reset, so the bench switches the design's assertions off until
  its own reset checks begin (doc/verification.rst, section 1.3). A guard in
  the slice RTL itself, as in the top's, was tried in two forms and changed
  the synthesized slice netlist each time (21,997 and 22,416 cells against
  22,035, with the functional logic unchanged), which would rerun the
  signed-off slice; the unchanged RTL synthesizes to the same netlist byte
  for byte.
- A repeated last flit after its frontier is complete is merged into the
  frontier two levels on (specification, section 5.6).
