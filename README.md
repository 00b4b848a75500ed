# Hanau-FXU frontier exchange unit

Hanau-FXU is the frontier exchange unit of a sixteen-chip breadth-first search
accelerator. It merges the frontier flits that the ring delivers into its own
copy of the image, forwards each flit to the next chip, and answers 16
bottom-up probes a cycle from the edge-list fetcher against the current
image. It is built in ASAP7 at 1.125 GHz as the top level `fxu_top` with
eight copies of the hardened partition `fxu_slice`, each holding eight
256 x 64 SRAMs. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`.

![Placed slice](runs/fxu_slice_place.png)

**Status: not signed off.** The RTL, the bench and the flow through
placement of the slice are in place. The top is not placed yet, and no level
has been routed. The open items are listed below and in `signoff/pending`.

## Targets

The targets of the specification are given against the latest measured
results in the following table. Each result names the run that gave it.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained probe rate | at least 12 probes per cycle | 12.85 | `signoff run signoff/fxu_top.toml --only bench`, run `+test=workload`, commit "Testbench from the specification; queue depth 8" |
| Ring forward latency | at most 4 cycles | 3 | same run, `+test=latency` |
| Probe to kill | at most 8 cycles | 7 | same run, `+test=latency` |
| Cells, eight slices and top | about 176,000 | 233,095 (over) | `make cell-count`, `runs/queue_depth.rst` |
| Top logic cells | at most 48,000 (1.5 x 32,000) | 52,375 (over) | same |
| Slice logic cells | at most 60,000 (1.5 x 40,000) | 20,285 | same |
| Placed slow-corner slack, slice | no worse than -44 ps | -3.3 ps, no global-route overflow | `make place-slice`, `runs/place.rst` |
| Placed slow-corner slack, top | no worse than -44 ps | not reached: global placement diverges | `make place-top`, `runs/place.rst` |
| Setup and hold at SS and FF, both modes | no negative slack | not run | needs routing |
| SLVT share | at most 35% of cells | slice 23.7%, top 18.9% (synthesized) | `make cell-count` |
| Slice utilization | 48% | 47.9% (core 128.7 x 143.6 um) | `make place-slice` |
| Channels between slices | at most 12 um | 12 um by construction, not yet checked on a placed top | |
| Static IR drop | slice 1.0%, top 2.0% | slice 0.89% estimated before the clock tree, top not run | `runs/place.rst` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level is signed off. It also uses Yosys (with
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, rumur (for `make model`) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make check

It runs the Python tests, `signoff run --only lock,design,bench` at both
levels, the slice flow through placement with the floorplan and scan check,
and `signoff run --early` on the placed slice and the synthesized top.

Other targets: `make model` (protocol models, outside CI), `make bench`
(the bench in Verilator), `make synth-slice synth-top cell-count`,
`make place-slice abstract-slice place-top`. Make `build/` a link to a folder
under `/var/cache` before the first run. Each stage saves a database and is
redone when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `fxu_pkg` |
| `tb/` | top-level bench and simulation models of the two kit cells |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/`, `mk/` | Yosys and OpenROAD scripts and their make fragments |
| `scripts/` | cell count and floorplan checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, floorplan, flow, verification |
| `runs/` | run records |
| `tests/` | Python tests, and their inputs in `tests/cases/` |

## Open items

- The top is 52,375 logic cells against 48,000, and the unit is 233,095
  cells against about 176,000 (`runs/queue_depth.rst`).
- Global placement of the top diverges: about 9,700 um2 of top cells are
  pulled into a spine that holds about 3,900 um2. The top's placed slack,
  the channel check on placed cells and a picture of the placed top are
  missing, so the picture above is of the placed slice.
- The die is derived from the synthesized slice as 599.4 x 301.05 um
  against the planned 593 x 294 um, and is not frozen yet.
- Scan chains are not stitched, and nothing is routed, so the timing,
  layout, decks and power checks have not run.
- Coverage and gate-level simulation have not been run.
- The mutant run passes its bars, and three survivors in the slice's lane
  decode and return still need better tests (`doc/verification.rst`).
- A repeated last flit after its frontier is complete is merged into the
  frontier two levels on (specification, section 5.6).
