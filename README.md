# Harlequin-SPV slice (`spv_slice`)

One slice of a liquid-argon TPC trigger's Hough-space 3D point voter. Three hit streams (U and
V induction, C collection) arrive at one hit per cycle per plane and are buffered per 32-tick
window. Six pair lanes check every U hit against the V hits near it in time, and each pair that
crosses inside the active area votes for a collection wire and tick in 16 accumulator banks.
Once a window's voting closes, every collection hit reads back its entry and emits a 128-bit
space point when the vote count reaches the threshold. The block is implemented flat in ASAP7
at 1.5 GHz (666.7 ps at SS, 0.63 V, 100 C) with 22 SRAM macros, and its power grid is fed only
from the bump map.

![Routed layout of commit 2648af1](runs/layout.png)

## Targets and results

Figures from the whole sign-off of commit 2648af1 (`make signoff` on a clean checkout),
recorded in `runs/signoff_closure.rst`, unless the row names another run.

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup at SS with 5% OCV, every mode | slack >= 0 | +28.1 ps func, +844.2 ps shift | sign-off slack |
| hold at SS, TT and FF, every mode | slack >= 0 | +7.7 ps worst (FF) | sign-off slack |
| SLVT share of cells | at most 32% | 8.2% | own check `slvt_share` |
| static IR drop at 1.25 x workload power | at most 3% per rail | 2.16% VDD, 2.27% VSS | `make ir-report` (`runs/ir_report.rst`); sign-off ir 1.72% and 1.82% at 1x |
| lane pair rate, dense shower | at least 0.7 per lane | 0.765 | bench `+test=workload` |
| readout latency | at most 8 cycles | 8 | bench `+test=latency` |
| scan chain balance | within 10% | 8 chains of 2,928 to 2,929 flops | own checks `scan_balance`, `scan_shift` |
| MBIST on every macro, final netlist | passes | fail map 0, 22 of 22 macros | own check `mbist_netlist` (`runs/mbist_netlist.rst`) |
| clock-path slew, every corner and mode | at most 70 ps (tree build limit) | 59.0 ps (SS) | own check `clock_tree` |
| clock-pin slew at typical | at most 60 ps | 36 ps | sign-off clocks |
| DRC, LVS, routing | clean | 0 violations, LVS clean | sign-off drc, lvs, routing |
| macro area | at least 13,402 um2 | 13,402.8 um2 | sign-off goals |
| die area (frozen outline) | at most 49,552 um2 | 49,521 um2 | sign-off goals |
| size (planned about 80,000 cells) | at most 160,000 | 85,779 synthesized | sign-off size |

Outline (frozen at RTL freeze): 445.2 x 111.3 um, 62.0% utilization of the core. Power at the
workload is 92.1 mW.

## Status

Signed off. The whole sign-off of commit 2648af1 gave SIGNOFF PASS (29 checks passed, frozen,
antenna, levels, faults and record not applicable) and the project's own checks passed, all
nine. `signoff/pending` is empty.

Release 1.0 is commit 3fe55df. It differs from 2648af1 only in documents, run records,
`runs/signoff.csv` and the floorplan check that CI runs, none of which the sign-off reads. On
it, `signoff run signoff/spv_slice.toml --release` gave SIGNOFF PASS with 30 checks passed and
nothing open (`runs/release.rst`), and CI passed on a clean clone.

Known limits, with their reasons, are listed in `doc/integration.rst` (section Known
limitations): the SRAM timing views are typical only, so paths through the macros are
estimates, and the macros are empty in the GDS, which has their LEF only.

## Build and test

| command | what it does |
| --- | --- |
| `make ci` | the test command of every landing: locked limits, macro views, testbench with coverage and mutants, the lane-rate model against the workload run, synthesis, the layout through detailed routing, the floorplan check, early sign-off, routed slack and router violations against `signoff/pending`, and equivalence from the RTL to the routed netlist (about 15 minutes) |
| `make` | synthesis and placement with a picture |
| `make finish` | the layout to GDS (`build/pnr/results/asap7/spv_slice/base/6_final.*`) |
| `make handoff` | hand-off views under `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, and the routed database and DEF, with a manifest |
| `make handoff-check` | reads every hand-off view back with an integrator's tools and writes `build/handoff/readback.txt` |
| `make ir-report` | static IR drop at 1.25 times the workload power, with a drop map per rail (after `make signoff`, outside CI) |
| `make signoff` | rebuilds to GDS, runs the sign-off command and then the project's own checks (`scripts/signoff_checks.sh`); and fails at the end if either failed; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; about an hour, outside CI |
| `python3 model/lane_rate.py` | the cycle model of the lanes, crossbar and banks as built, on the stimulus of the `+test=workload` run: the lowest lane rate at six and eight lanes (0.765 and 0.653); with `--check RATE --tolerance PCT` it fails when its six-lane figure is off the measured RATE by more than PCT percent (a few seconds) |

`build/` holds every result and is never committed; a clean checkout rebuilds everything
from the committed files. Open items stand in `signoff/pending`, one row each with its figure.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, KLayout, Verilator and Python 3. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`, which also gives their
versions and which tool runs each step.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and the derived sizes
- `doc/interface.rst`: ports, registers and protocols, and the outcome where requests meet
- `doc/design_review.rst`: the review findings and the tests or runs that cover them
- `doc/integration.rst`: placing, connecting, powering and testing the slices, and the hand-off views
- `runs/`: the table of runs and a record of each run that decided something
