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
the top at the current RTL after its clock stage (run 62, not routed, the
pair queue in the south half of the east strip) in
`runs/fxu_top_cts_run62.png`.

**Status: neither level is signed off at the current RTL.** The current RTL
is that of the second probe-rate change (commits 611c7ed to f8c92e8,
`runs/rate.rst`, section 7), with its reason in `doc/spec.rst`, section
10.1. The RTL and the outline are frozen: the slice at 130.032 x 144.180 um
and the die at 661.128 x 301.050 um (199,032.6 um2, aspect 2.20). A later
RTL change needs a reason from a report, a review or a failing test
(`doc/spec.rst`, section 10).

- Probe rate. 19 of the 21 counted workloads read 12.08 to 15.36 probes a
  cycle. Two are listed misses: packed children of two probes from a
  fetcher that offers a bundle in every cycle (10.72) and packed children
  of 1 to 3 probes (11.60). Because the workload run fails, coverage,
  mutants, gate-level simulation, power and IR are not judged at either
  level.
- Slice. Run 61 rebuilt the slice at this RTL from synthesis, with its
  global-route stage splitting the scan-enable nets (commit 21ff64d,
  `runs/route.rst`, section 7). It routes with no violation, and its whole
  `signoff run --record` passes 21 groups and fails none: setup +10.2 ps
  and hold +0.4 ps at the worst corners, no pin over the slew limit and a
  port-register skew of 43.9 ps. It stays open only on the six groups that
  the workload run blocks.
- Top. Run 62 placed the top at this RTL on run 61's slice views before the
  split (commit 77f0607) at -232.2 ps on placement parasitics, and left the
  clock stage at -303.2 ps and hold -2.5 ps. Its early global route
  overflows by 18,243 on the spine between the rows of slices
  (`runs/place_top.rst`, section 64). It has not been routed in detail, and
  the slice's views have changed since, so `make` lays the top out again
  from its floorplan. The last routed top, run 44, is of the RTL before the
  first rate change.
- Scan enable and SLVT share. The shift constraints of both levels time
  `scan_en`, and `make signoff` measures the SLVT share of the final slice,
  top and unit. No top has been routed since, so mode shift at the top and
  the final SLVT share of the top and the unit are not measured.

The open items are listed below and in `signoff/pending`.

## Targets

The targets of the specification are given against the latest measured
results in the following table. Each result names the run that gave it.
"Slice sign-off" is the whole `signoff run signoff/fxu_slice.toml --record`
of run 61 at commit 21ff64d, whose figures are in `runs/signoff.csv` and
`runs/route.rst`, section 7. The figures of run 48 are of the slice at the
RTL before the second rate change, and those of the top's runs 42 to 45 of
the RTL before the first.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained probe rate | at least 12 probes per cycle | 12.08 to 15.36 on 19 of the 21 workloads whose results fit `parent_*`; 10.72 with packed children of two probes from a fetcher that offers a bundle every cycle (miss), and 11.60 with packed children of 1 to 3 probes (miss after three attempts) | `make bench` at commit 77f0607, `+test=workload`, `runs/rate.rst`, sections 7 to 9 |
| Ring forward latency | at most 4 cycles | 3 | `make bench` at commit f8c92e8, `+test=latency` |
| Probe to kill | at most 8 cycles | 7 | same run |
| Mutants | 26 of 30 and 14 of 20 in control | not judged: with no mutant on, the workload run fails on its listed misses (miss, pending). With `rate_mixed_1_3` not counted in a scratch copy of the bench, before `rate_registered_2` was added, the top's draw caught 30 of 30 and 19 of 20 in control | `signoff run --only mutants` at commit 4dd82ff, and on the scratch copy at f8c92e8 |
| Coverage, lines and branches | at least 90% | not judged, for the same reason (miss, pending) | slice sign-off |
| Top logic cells | at most 48,000 (1.5 x 32,000) | 73,891 (over; 49,491 before the second rate change) | `make synth-top` at commit f8c92e8, `build/fxu_top/cell_count.txt` |
| Slice logic cells | at most 60,000 (1.5 x 40,000) | 21,224 | `make synth-slice` at commit f8c92e8 |
| Cells, eight slices and top | about 176,000 | 263,788 synthesized (over) | `make cell-count` at commit f8c92e8 |
| Setup, slice, slow / typical / fast | no negative slack | +10.2 / +186.1 / +252.4 ps (shift +5,941 / +6,085 / +6,148 ps) | slice sign-off |
| Hold, slice, slow / typical / fast | no negative slack | +6.8 / +5.7 / +0.4 ps in both modes | slice sign-off |
| Clock slew, slice | at most 60 ps (typical) | 52.7 ps | slice sign-off, `clocks` |
| Port-register skew, slice | at most 44.4 ps | 43.9 ps | slice sign-off, `clocks` |
| Clock insertion delay and skew | recorded per level | slice 157.8 to 243.9 ps, skew 86.1 ps (slow, run 48); top 372.0 to 605.2 ps, mean 572.4 ps, skew 233.2 ps (slow, placement estimate), of which the slice clock pins are early by design (`runs/cts.rst`, section 11) | `make clock-report-slice` on run 48, `make clock-report-top` on the clock stage of run 41 (commit 46910a7) |
| Routing and DRC, slice | none | router 0, deck 0; no pin over the slew limit (315.2 ps worst at SS) | slice sign-off, `routing`, `drc`, `electrical` |
| Routing, top | none | not routed at this RTL; router 0 before the rate changes (run 44, `make gds-top` from commit 14c5e0d) | `runs/place_top.rst`, section 51 |
| LVS, slice | clean | 0 shorts, 0 opens (traced, the kit has no deck) | slice sign-off, `lvs` |
| LVS and DRC, top | clean | LVS traced clean, DRC passes on 416 windows, routing check clean (run 44, whole run at commit 1780a8f; run 42 alike) | `runs/place_top.rst`, sections 49 and 52 |
| Static IR drop, slice | at most 1.0% | not judged: the workload run that gives the activity fails on its listed misses (0.16% on run 48) | slice sign-off, `ir` |
| Power, slice | reported | not judged, for the same reason (47.0 mW at the typical corner on run 48) | slice sign-off, `power` |
| Gate-level simulation, slice | every bench run | 11 of 12 runs pass on the synthesized and final netlists; the workload run fails on its listed misses | slice sign-off, `gatesim` |
| Placed setup, top | no worse than -44 ps | -232.2 ps, TNS -117.7 ns at this RTL (miss; run 62, placed at commit 77f0607); -31.7 ps before the rate changes (run 42) | `runs/place_top.rst`, sections 41 and 64 |
| Global-route overflow, top | none | at this RTL, 18,243 in the placement stage's early reading (run 62, every layer at 0.25), the global-route stage not yet read; 0 after the whole route and every repair round before the rate changes (run 44) | `runs/place_top.rst`, sections 51 and 64 |
| Setup and hold, top | no negative slack | run 44, `signoff run --only slack,electrical` at commit 52850b8: func setup -68.7 ps at SS, met at TT and FF and in shift; hold -19.0 ps at SS, -22.4 ps at TT and -24.8 ps at FF (miss; run 42: -108.2 and -37.0 ps) | `runs/place_top.rst`, sections 49 and 51 |
| Port-register skew, top | at most 44.4 ps | clocks group on run 44 (whole run at commit 1780a8f): 66.6 ps at SS, 64.0 ps at TT, 63.4 ps at FF (miss; run 42: 117.2, 96.4 and 82.3 ps); the ECO stage's clock swaps read -32.8 to +39.2 ps at SS and -35.7 to +24.9 ps at FF on run 44's routed database (not judged) | `runs/place_top.rst`, sections 47, 51 and 52 |
| Static IR drop, top | at most 2% | `ir` group 3.72% on VDD, 3.64% on VSS (run 42, and again on run 45 with signoff 1.6d at commit 4b88f66; open as a tool limitation); `make ir-spread` with the slices' current spread along their pins 1.38% and 1.34% (pass) | `runs/place_top.rst`, sections 44 and 45 |
| SLVT share | at most 35% of cells | slice 19.5% final (run 61); top 15.5% after the clock stage (run 62); no final top or unit figure at this RTL | `make slvt-share` on each database; the final figures of the slice, the top and the unit come from `make signoff` (`slvt-share-unit`) |
| Slice utilization | 48% | 52% routed (over, run 61; run 54 51.3%), core 129.2 x 143.6 um | slice sign-off, `runs/route.rst` section 7 |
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

- Probe rate, two listed misses (`runs/rate.rst`, sections 8 and 9).
  Packed children of two probes from a fetcher that registers
  `kill_closed` and offers a bundle in every cycle read 10.68 to 10.72
  probes a cycle on seeds 1 to 3. Such a fetcher sends bundles without a
  valid lane while it has no free slot, and each takes a window entry and
  a retirement cycle, while the hub takes at most one bundle a cycle. The
  same workload without those bundles reads 12.48, and a scratch trial of
  the RTL that drops them at the input skid read 12.42 to 12.48 on seeds 1
  to 3, with no other workload changed; it is not in the RTL. Packed
  children of 1 to 3 probes read 11.41 to 11.64 on seeds 1 to 4, after
  three attempts (the
  second rate change, window sizes of 8 and 7, deeper return entries and
  lane buffers). A child holds one of the 64 slots of the kill interface
  for about 9.9 cycles at full rate (7 without load), and the fetcher
  reuses it a cycle after its `kill_closed` pulse, so the slots carry
  about 5.9 children a cycle. A mend needs a shorter probe path under load
  or more than one bundle retired a cycle. Single-probe children (5.32)
  give more results a cycle than the eight lanes of `parent_*` carry and
  are not counted.
- Top size. The top synthesizes to 80,884 cells, 73,891 of them logic,
  against the 48,000 of the size check, and the unit to 263,788 cells
  against about 176,000. The eight-port slot table (19,446 cells), the hit
  merge of 32 return hits (9,643), the packer with its carried results
  (8,574) and the crossbar's picks across two bundles (8,632) make most of
  it.
- Top layout at the current RTL. The five worst paths of run 62 after
  placement start at the core reset register, which drives every register
  of the hub and of the ring's stages (134 endpoints, -232.2 ps). The other
  1,396 failing endpoints are the parent search's own paths in the hub,
  worst -193.0 ps at the crossbar's `write_valid`, so a copy of the reset
  register for each unit would gain about 40 ps. The early global route
  overflows on M5 to M7 on the spine from the hub's east edge to the middle
  channel, with peaks where the wires turn into slice column 0 and into the
  middle stage's region. Run 53, at the RTL before the second rate change,
  overflowed by 170 in all (`runs/place_top.rst`, sections 58 and 64).
- Top sign-off. The last routed top is run 44 (commits 971aca4 to
  14c5e0d), of the RTL before the first rate change. Its whole `signoff
  run` (commit 1780a8f) ended in `SIGNOFF FAIL` with 24 groups passed:
  func setup -68.7 ps at SS, hold -24.8 ps at FF from the scan inputs, 174
  slew pins at SS (worst 591.3 ps) and a port-register skew of 66.6 ps at
  SS against 44.4 ps (`runs/place_top.rst`, sections 51 and 52).
- Top IR drop, a limitation of the sign-off command. Its `ir` group puts
  each slice's whole current on the midpoint of each of the slice's M5
  supply pins, 143.7 um straps that the slice's rows feed along their
  length, and reads 3.72% on VDD and 3.64% on VSS against 2% (runs 42 and
  45). The project's `make ir-spread` (`scripts/ir_spread.tcl`) stands in
  for the group: it runs the same solver with each of those pins cut into
  16 pieces and adds the slice's own drop, and gives 1.38% on VDD and
  1.34% on VSS on run 42 (`runs/place_top.rst`, sections 45 and 52). The
  row stays in `signoff/pending` with a reason that starts with `tool:`,
  so the top cannot reach `SIGNOFF PASS` while it stands. It can be tried
  again only on a routed top at this RTL.
- The routed ECO stage (`flow/eco_route.tcl`, `make eco-route-top`) is out
  of the chain. Its one run (run 43) read -239.1 ps once extracted,
  against -220.3 ps before it, and its present form, which repairs on the
  global route's parasitics without buffer removal, has not been run
  (`runs/place_top.rst`, sections 46 and 48).
- The slice fills 52% of its core against 48%, from hold and slew
  buffers beyond the floorplan's allowance.
- Flat timing has been read only on run 44's routed top with the routed
  slice of run 24 (`make flat-timing` at commit 5e9f35d): setup -40.8 ps
  at the slow corner and hold +7.3 ps at the fast corner.
- The slice's clock stage leaves 40 tree leaf buffers without a load,
  because their registers all moved behind clock gates. They cost area and
  clock power.
- The slice's port budgets were derived with the planned 30 um hub. The
  80 um hub lengthens the longest hub-to-slice path by about 50 um.
- The slice RTL's invariant checks are guarded only by the block's
  registered reset, so the bench switches the design's assertions off
  until its own reset checks begin (`doc/verification.rst`, section 1.3).
- A repeated last flit after its frontier is complete is merged into the
  frontier two levels on (specification, section 5.6).
