# Hanau-FXU frontier exchange unit

Hanau-FXU is the frontier exchange unit of a sixteen-chip breadth-first search
accelerator. It merges the frontier flits that the ring delivers into its own
copy of the image, forwards each flit to the next chip, and answers 16
bottom-up probes a cycle from the edge-list fetcher against the current
image. It is built in ASAP7 at 1.125 GHz as the top level `fxu_top` with
eight copies of the hardened partition `fxu_slice`, each holding eight
256 x 64 SRAMs. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`.

![Routed slice](runs/fxu_slice_route.png)

The routed slice, north edge (spine side) at the top, with the eight SRAMs
in dark grey. The placed top is in `runs/fxu_top_place.png`.

**Status: not signed off.** The slice is routed with a clock tree and scan
chains, 17 ps short of setup at the slow corner. The top is synthesized
within its size limit and placed, far short of its clock. No level has had a
whole `signoff run`, and none has a `SIGNOFF PASS`. The open items are listed below and in
`signoff/pending`.

## Targets

The targets of the specification are given against the latest measured
results in the following table. Each result names the run that gave it.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained probe rate | at least 12 probes per cycle | 12.85 | `signoff run signoff/fxu_top.toml --only bench`, `+test=workload`, commit "Result beats of eight kept" |
| Ring forward latency | at most 4 cycles | 3 | same run, `+test=latency` |
| Probe to kill | at most 8 cycles | 7 | same run, `+test=latency` |
| Mutants | 26 of 30 and 14 of 20 in control | 30 of 30 and 20 of 20, no survivor | `signoff run signoff/fxu_top.toml --only mutants`, `doc/verification.rst` |
| Coverage, lines and branches | at least 90% | 100% at both levels (top 1,030 lines and 281 branches, slice 444 and 137) | `signoff run --only coverage` at both levels, commit "Routed slice and placed top recorded", also in CI |
| Top logic cells | at most 48,000 (1.5 x 32,000) | 47,680 | `signoff run signoff/fxu_top.toml --only size`, `runs/top_size.rst` |
| Slice logic cells | at most 60,000 (1.5 x 40,000) | 20,469 | `make synth-slice` |
| Cells, eight slices and top | about 176,000 | 229,002 synthesized (over) | `make cell-count` |
| Slow-corner setup, slice | no negative slack | -17.0 ps routed (SRAM address paths) | `flow/final.tcl` on the first routed slice, `runs/route.rst` |
| Fast-corner hold, slice | no negative slack | +8.0 ps routed | same |
| Router violations, slice | 0 | 0 | `make route-slice` |
| Placed setup, top | no worse than -44 ps | -996.5 ps (16,221 endpoints) | `make place-top`, `runs/place_top.rst` |
| Setup and hold, top | no negative slack | not reached: the top is not routed | |
| SLVT share | at most 35% of cells | slice 23.3% synthesized, top 16.3% synthesized | `make cell-count` |
| Slice utilization | 48% | 50% routed (over), core 128.7 x 143.6 um | `make final-slice` |
| Channels between slices | at most 12 um | 12 um by construction | `make floorplan-top` |
| Static IR drop | slice 1.0%, top 2.0% | not run on the routed slice yet | |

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
and `signoff run --early` on the placed slice and the synthesized top. It
took 29 minutes on 8 threads from a fresh clone, over the 20 that CI aims
at, most of it in the Python tests (11 minutes, of which the crossing test's
two Verilator builds are the largest part) and the mutants (7 minutes).
Coverage at both levels has been added since, for about 3.5 minutes more.

Other targets: `make model` (protocol models, outside CI), `make
synth-slice synth-top cell-count`, `make place-slice scan-slice cts-slice
route-slice gds-slice`, `make place-top`, `make flat-timing`, `make
crossing-test`. Make `build/` a link to a folder under `/var/cache` before the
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
| `scripts/` | cell count, floorplan, scan, reset, flat timing and Vt checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, floorplan, flow, checks, verification |
| `runs/` | run records |
| `tests/` | Python tests, and their inputs in `tests/cases/` |

## Open items

- The top placed with every cell legal but 996 ps short of the clock at
  the slow corner, with 16,221 failing endpoints, most on the parent
  search's one-cycle first-hit and result path (`runs/place_top.rst`). It
  has no clock tree, routing or GDS.
- The unit is 229,002 synthesized cells against about 176,000.
- The die is derived from the synthesized slice (599.4 x 301.05 um against
  the planned 593 x 294 um) and is not frozen, because the RTL is not frozen
  while the top is unplaced.
- The slice has not had a whole `signoff run` yet, so its gate-level
  simulation, equivalence, crossing, power, IR drop, DRC and LVS results are
  not known. The flat-timing script has not read routed parasitics.
- Bundles without bank conflicts are taken at 13.86 probes per cycle, not
  the one bundle a cycle that three lane-buffer credits allow (expected
  failure in `tests/test_bench_runs.py`, cause not traced).
- A repeated last flit after its frontier is complete is merged into the
  frontier two levels on (specification, section 5.6).
