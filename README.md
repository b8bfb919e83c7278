# Harlequin-SPV slice (`spv_slice`)

One slice of a liquid-argon TPC trigger's Hough-space 3D point voter. Three hit streams (U and
V induction, C collection) arrive at one hit per cycle per plane and are buffered per 32-tick
window. Six pair lanes check every U hit against the V hits near it in time, and each pair that
crosses inside the active area votes for a collection wire and tick in 16 accumulator banks.
Once a window's voting closes, every collection hit reads back its entry and emits a 128-bit
space point when the vote count reaches the threshold. The block is implemented flat in ASAP7
at 1.5 GHz (666.7 ps at SS, 0.63 V, 100 C) with 22 SRAM macros, and its power grid is fed only
from the bump map.

Release 1.1 adds CONTROL.close_windows, which reads out every window still buffered at the
end of a run. It was built as a functional ECO (ECO 1) on the routed database of release 1.0,
whose RTL, constraints and layout scripts stay frozen.

![Routed layout of release 1.1 (ECO 1 on release 1.0), commit 680d556](runs/layout_eco1.png)

## Targets and results of release 1.1

Release 1.1 is commit 088b321. Figures of the ECO'd layout from its release run, `make signoff
SIGNOFF_ARGS="--release -j 5"` on a clean clone of 088b321, recorded in `runs/release_1_1.rst`,
unless the row names another run. Every figure equals that of the ECO's first whole sign-off
(680d556, `runs/eco1.rst`), whose design inputs are the same.

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup at SS with 5% OCV, every mode | slack >= 0 | +14.1 ps func, +836.1 ps shift | sign-off slack, 088b321 |
| hold at SS, TT and FF, every mode | slack >= 0 | +5.7 ps worst (func FF) | sign-off slack, 088b321 |
| SLVT share of cells | at most 32% | 8.98% | own check `slvt_share`, 088b321 |
| static IR drop at 1.25 x workload power | at most 3% per rail | 2.16% VDD, 2.23% VSS | `make ir-report` on the ECO's layout, 088b321 |
| lane pair rate, dense shower | at least 0.7 per lane | 0.765 | bench `+test=workload`, 088b321 |
| readout latency | at most 8 cycles | 8 | bench `+test=latency`, 088b321 |
| scan chain balance | within 10% | 8 chains of 2,928 to 2,965 flops (1.25%) | own checks `scan_balance`, `scan_shift`, 088b321 |
| MBIST on every macro, final netlist | passes | fail map 0, 22 of 22 macros | own check `mbist_netlist`, 088b321 |
| clock-path slew, every corner and mode | at most 70 ps (tree build limit) | 66.2 ps (SS) | own check `clock_tree`, 088b321 |
| DRC, LVS, routing | clean | 0 violations, LVS clean | sign-off drc, lvs, routing, 088b321 |
| frozen: pins, pin order, outline, placement, clock tree | unchanged but the listed exceptions | 7 of 7 items pass | sign-off frozen, 088b321 |
| cells added by the ECO | at most 1,900 | 1,460 | sign-off frozen, 088b321 |
| released cells moved | 0 | 0 | sign-off frozen, 088b321 |
| nets rerouted by the ECO | at most 2,800 | 2,454 | sign-off frozen, 088b321 |
| macro area | at least 13,402 um2 | 13,402.8 um2 | sign-off goals, 088b321 |
| die area (frozen outline) | at most 49,552 um2 | 49,521 um2 | sign-off goals, 088b321 |
| size (planned about 80,000 cells) | at most 160,000 | 86,477 synthesized | sign-off size, 088b321 |

Outline (frozen at RTL freeze): 445.2 x 111.3 um. Power at the workload is 92.3 mW.

## Status

Release 1.1 (commit 088b321) is signed off. On a clean clone of 088b321, one `make signoff
SIGNOFF_ARGS="--release -j 5"` synthesized the frozen RTL, rebuilt release 1.0 to GDS, applied
the ECO, and ran the sign-off command with its release bars on both configurations and the
project's own checks on both layouts, in 1 h 47 min:

- release 1.0 (`signoff/spv_slice.toml`): SIGNOFF PASS, 30 checks passed (frozen, antenna,
  levels and faults not applicable), own checks 9 of 9, with release 1.0's figures;
- ECO 1 (`signoff/spv_slice_eco1.toml`): SIGNOFF PASS, 31 checks passed (antenna, levels and
  faults not applicable), own checks 9 of 9.

Nothing is open: `signoff/pending` is empty, and each leg's record check found its figures
within tolerance of the rows in `runs/signoff.csv` (they are equal). The record is `runs/release_1_1.rst`; the ECO itself,
its touched area, paths before and after, IR and what failed on the way are in `runs/eco1.rst`.
After it, in the same clone, `make ir-report` on the ECO's layout (2.16% VDD, 2.23% VSS at
1.25 times the workload power), `make handoff` with `make handoff-check` on the ECO's layout,
and `make eco-mutants` (19 of 19 caught) passed as well.

Release 1.0 (commit 3fe55df) stays as it was, and `make finish` still rebuilds its database.
Known limits, with their reasons, are listed in `doc/integration.rst` (section Known
limitations): the SRAM timing views are typical only, so paths through the macros are
estimates, and the macros are empty in the GDS, which has their LEF only.

## Build and test

| command | what it does |
| --- | --- |
| `make ci` | the test command of every landing: locked limits, macro views, testbench with coverage and mutants, the lane-rate model against the workload run, synthesis, the layout through detailed routing, the floorplan check, early sign-off, routed slack and router violations against `signoff/pending`, and equivalence from the RTL to the routed netlist; then for ECO 1 its testbench, coverage and mutants, the ECO stage, its routed slack and router violations, and its equivalence (about 20 minutes) |
| `make` | synthesis and placement with a picture |
| `make finish` | release 1.0's layout to GDS (`build/pnr/results/asap7/spv_slice/base/6_final.*`) |
| `make eco-rtl ECO_NAME=<name>` | applies `eco/<name>/*.patch` to copies of the RTL, model and bench under `build/<name>/src`; every ECO target needs ECO_NAME and stops when `eco/<name>/` or its `design.json` is missing |
| `make eco ECO_NAME=<name>` | synthesizes the patched RTL, finds the patch against the routed netlist that `make finish` builds, and runs the ECO stage on that database, to GDS (`build/<name>/pnr/results/asap7/spv_slice/<name>/6_final.*`), with a picture of the touched area; the new cells, nets and fillers take the ECO's name as prefix, and the stage writes the sign-off's frozen table for the ECO (`build/<name>/pnr/frozen.toml`); about 3 minutes after `make finish` with `ECO_THREADS=4` |
| `make equiv-eco ECO_NAME=<name>` | proves the patched RTL's synthesized netlist and the ECO's routed netlist equal to the patched RTL |
| `make eco-mutants ECO_NAME=<name>` | the mutants of the new logic in `eco/<name>/mutants.txt` against the patched bench, with the runs of `eco/<name>/design.json` and those listed in `eco/<name>/runs.txt` (one plusargs entry a line), or in `ECO_EXTRA_RUNS` on the command line (one shell word each); about 13 minutes |
| `make handoff` | hand-off views under `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF and of scan shift at SS and FF, netlist, SPEF, the SDC of each mode, and the routed database and DEF, with a manifest; `HANDOFF_LAYOUT=build/eco1/pnr/results/asap7/spv_slice/eco1 HANDOFF_DIR=build/eco1/handoff` writes the ECO's |
| `make handoff-check` | reads every hand-off view back with an integrator's tools and writes `readback.txt` beside them |
| `make ir-report` | static IR drop at 1.25 times the workload power, with a drop map per rail (after `make signoff`, outside CI); `IR_DEF`, `IR_POWER` and `IR_OUT` select the ECO's layout |
| `make signoff` | rebuilds the layout to GDS, runs the sign-off command on `signoff/spv_slice.toml` and the project's own checks on the layout, and fails at the end if either failed; `SIGNOFF_ARGS` is passed to the sign-off command (`--record` renews `runs/signoff.csv`); outside CI |
| `python3 model/lane_rate.py` | the cycle model of the lanes, crossbar and banks as built, on the stimulus of the `+test=workload` run: the lowest lane rate at six and eight lanes (0.765 and 0.653); with `--check RATE --tolerance PCT` it fails when its six-lane figure is off the measured RATE by more than PCT percent (a few seconds) |

`build/` holds every result and is never committed; a clean checkout rebuilds everything
from the committed files. Open items stand in `signoff/pending`, one row each with its figure.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, KLayout, Verilator and Python 3. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`, which also gives their
versions and which tool runs each step.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, the derived sizes and ECO 1
- `doc/interface.rst`: ports, registers and protocols, the close command, and the outcome where requests meet
- `doc/design_review.rst`: the review findings and the tests or runs that cover them
- `doc/integration.rst`: placing, connecting, powering and testing the slices, and the hand-off views
- `eco/`: one folder for each functional ECO under way (`eco/<name>/`), with its patches against the RTL, model and bench of the release that it patches, its design file, its mutants and any extra runs (`eco/README.rst`)
- `runs/`: the table of runs and a record of each run that decided something; `runs/eco1.rst` is ECO 1's
