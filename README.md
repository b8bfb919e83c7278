# Harlequin-SPV slice (`spv_slice`)

One slice of a liquid-argon TPC trigger's Hough-space 3D point voter. Three hit streams (U and
V induction, C collection) arrive at one hit per cycle per plane and are buffered per 32-tick
window. Six pair lanes check every U hit against the V hits near it in time, and each pair that
crosses inside the active area votes for a collection wire and tick in 16 accumulator banks.
Once a window's voting closes, every collection hit reads back its entry and emits a 128-bit
space point when the vote count reaches the threshold. CONTROL.close_windows reads out every
window still buffered at the end of a run. The block is implemented flat in ASAP7 at 1.5 GHz
(666.7 ps at SS, 0.63 V, 100 C) with 22 SRAM macros, and its power grid is fed only from the
bump map.

Release 2.0 is a new layout of release 1.1's function, with the close command folded into the
RTL, at release 1.1's outline, pins and bump map. It cuts the workload power from 92.3 to
70.3 mW with clock gates that serve more registers, a shallower clock tree and register
enables, and carries spare cells for metal-only ECOs. Release 2.1 (commit 8ecc9db) adds a sticky
tick-order error flag per plane as a metal-only ECO on those spares (ECO 2): the same base
layers, pins and abstract as release 2.0, with 273 spare cells and new metal on M1 to M7.

![Routed layout of release 2.0, commit ecadd21 (made by flow/layout_picture.tcl)](runs/layout_2_0.png)

## Targets and results of release 2.0

Release 2.0 is commit ecadd21. The figures are those of its release run, `make signoff
SIGNOFF_ARGS="--release -j 6"` on a clean clone of ecadd21 (`runs/release_2_0.rst`), unless the
row names another run; the record run of fcd0428, whose design inputs are the same, gave the
same figures.

| target | limit | measured | run |
| --- | --- | --- | --- |
| workload power (TT, 0.7 V, macros as specified) | at most 85.0 mW | 70.3 mW (release 1.1: 92.3) | sign-off power, ecadd21 |
| setup at SS with 5% OCV, every mode | slack >= 0 | +16.7 ps func, +1,079.1 ps shift | sign-off slack, ecadd21 |
| hold at SS, TT and FF, every mode | slack >= 0 | +8.2 ps worst | sign-off slack, ecadd21 |
| SLVT share of cells | at most 32% | 7.66% | own check `slvt_share`, ecadd21 |
| static IR drop at 1.25 x workload power | at most 3% per rail | 1.83% VDD, 1.75% VSS | `make ir-report` on the record run's layout, fcd0428 |
| lane pair rate, dense shower | at least 0.7 per lane | 0.765 | bench `+test=workload`, ecadd21 |
| readout latency | at most 8 cycles | 8 | bench `+test=latency`, ecadd21 |
| scan chain balance | within 10% | 8 chains of 2,939 to 2,940 flops (0.03%) | own checks `scan_balance`, `scan_shift`, ecadd21 |
| MBIST on every macro, final netlist | passes | fail map 0, 22 of 22 macros | own check `mbist_netlist`, ecadd21 |
| clock-path slew, every corner and mode | at most 70 ps (tree build limit) | 65.5 ps (SS) | own check `clock_tree`, ecadd21 |
| DRC, LVS, routing | clean | 0 violations, LVS clean | sign-off drc, lvs, routing, ecadd21 |
| abstract (outline, pins, pin layers, supply pins) | release 1.1's | the same, pin by pin | `scripts/compare_abstract.py` on the hand-off LEFs, `runs/release_2_0.rst` |
| macro area | at least 13,402 um2 | 13,402.8 um2 | sign-off goals, ecadd21 |
| die area (frozen outline) | at most 49,552 um2 | 49,521 um2 | sign-off goals, ecadd21 |
| size (planned about 80,000 cells) | at most 160,000 | 88,676 synthesized | sign-off size, ecadd21 |

Power by class before and after, from the sign-off's power tables (`scripts/power_breakdown.py`):

| class | release 1.1 (088b321) | release 2.0 (record run of fcd0428) |
| --- | --- | --- |
| clock-tree buffers, full rate | 22.18 | 10.07 |
| clock-tree buffers, behind gates | 4.78 | 3.82 |
| register clock pins, ungated | 13.45 (7,639 registers) | 4.51 (2,584 registers) |
| register clock pins, gated | 4.49 (15,885 registers) | 7.03 (20,940 registers) |
| clock gates | 3.63 (3,087) | 2.65 (1,707) |
| register data | 4.69 | 4.02 |
| combinational logic | 6.88 | 6.20 |
| hold and repair buffers | 2.96 | 2.80 |
| port buffers, spare cells and leakage | 0.21 | 0.16 |
| SRAM macros (specified) | 29.05 | 29.06 |
| total | 92.32 | 70.33 |

The trials that chose the fixes are in `runs/power_spin.rst`, the plan in the specification's
section Power, and release 1.1's breakdown in `runs/power_release_1_1.rst`.

## Targets and results of release 2.1 (ECO 2)

Release 2.1 is commit 8ecc9db. The figures are those of ECO 2's record run, `signoff run
signoff/spv_slice_eco2.toml --record -j 8` on a clean clone of d83b008, and of its release run,
`make signoff SIGNOFF_ARGS="--release -j 8"` on a clean clone of 8ecc9db, which rebuilt the same
layout and met the same figures (`runs/eco2.rst`, `runs/release_2_1.rst`). `make ir-report`,
the hand-off views and `make equiv-eco` ran on the same layout.

![ECO 2's spare cells in red, on the area of the planes and the register file (made by scripts/eco_picture.py)](runs/eco2_area.png)

| target | limit | measured | run |
| --- | --- | --- | --- |
| workload power | at most 85.0 mW | 70.45 mW | sign-off power, record run of d83b008 and release run of 8ecc9db |
| setup at SS with 5% OCV, every mode | slack >= 0 | +16.7 ps func, +1,077.6 ps shift | sign-off slack, release run of 8ecc9db |
| hold at SS, TT and FF, every mode | slack >= 0 | +8.2 ps worst | sign-off slack, release run of 8ecc9db |
| slew and capacitance | Liberty and SDC limits | none over | sign-off electrical, release run of 8ecc9db |
| cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | sign-off frozen and goals, release run of 8ecc9db |
| nets rerouted | at most 520 | 507 | sign-off frozen and goals, release run of 8ecc9db |
| base layers, placement, pins, pin order, outline, clock tree | as release 2.0 | kept (frozen 8 of 8) | sign-off frozen, release run of 8ecc9db |
| base layers of the GDS | equal to release 2.0's | equal; M1 to M7 and V1 to V6 changed | `scripts/compare_gds_layers.py` (`runs/reports/gds_layers_eco2.txt`) |
| abstract | release 2.0's | the same, pin by pin | `scripts/compare_abstract.py` (`runs/reports/abstract_eco2.txt`) |
| equivalence with the patched RTL | proved | proved | sign-off equiv and rtl, release run of 8ecc9db; `make equiv-eco` |
| lane pair rate, readout latency | at least 0.7, at most 8 | 0.765, 8 | bench, release run of 8ecc9db |
| order runs, close runs, released runs | pass | pass | bench, release run of 8ecc9db |
| static IR drop at 1.25 x workload power | at most 3% per rail | 1.83% VDD, 1.75% VSS | `make ir-report` on the layout of the record run of d83b008 |
| scan chain balance, shift through every chain | within 10%, passes | 2,939 to 2,954 flops (0.51%), passes | own checks `scan_balance`, `scan_shift`, release run of 8ecc9db |
| MBIST on the ECO netlist | passes | fail map 0, 22 of 22 | own check `mbist_netlist`, release run of 8ecc9db |
| clock-path slew | at most 70 ps | 65.5 ps (SS) | own check `clock_tree`, release run of 8ecc9db |
| SLVT share | at most 32% | 7.66% | own check `slvt_share`, release run of 8ecc9db |
| DRC, LVS, routing | clean | clean | sign-off drc, lvs, routing, release run of 8ecc9db |
| spare cells | 768 in 48 groups | 273 used in 27 groups, 495 free | `make eco-spare-cells ECO_NAME=eco2` |

## Status

Release 2.1 (commit 8ecc9db) is the signed-off release. On a clean clone of 8ecc9db, one `make
signoff SIGNOFF_ARGS="--release -j 8"` synthesized the RTL, built release 2.0's layout to GDS,
synthesized the patched RTL, mapped ECO 2 onto the spare cells, repaired its timing with free
spares, and gave SIGNOFF PASS on both configurations with the release bars and the record check
against `runs/signoff.csv`: 30 checks on `signoff/spv_slice.toml` and 31 on
`signoff/spv_slice_eco2.toml`, nothing open. The project's own checks passed on both layouts, 9
of 9 each (93 minutes, make exited 0). `signoff/pending` is empty. The record is
`runs/release_2_1.rst`. The commits after 8ecc9db change only records and documents. CI passed
on clean clones of d3ea886 (15 minutes) and of the landing commit. To rebuild release 2.1, check
out 8ecc9db and run `make signoff SIGNOFF_ARGS=--release`.

ECO 2 adds a sticky tick-order error bit per plane (STATUS bits 7 to 9, interface section Tick
order). It is made from release 2.0's spare cells and new metal alone: no cell added, removed,
resized or moved, the base layers of the GDS equal to release 2.0's, and the hand-off LEF equal to
release 2.0's pin by pin. Mapped and assigned, the flags missed 1.5 GHz by 43.2 ps at best over
seven attempts, because the spares near the planes are few and weak; the ECO stage now repairs
the routed patch with free spares as buffers and moves cells to nearer spares, keeping only the
tries that improve the extracted timing (specification, section ECO 2; run record of ECO 2,
`runs/eco2.rst`). Known weaknesses of release 2.1, each in that record: the repair is greedy and
its result depends on the order of its tries; the 507 rerouted nets leave 2.5% under the bound
of 520, which was set before the repair; and the sign-off's mutant draw keeps one survivor (a
lane's task_idle stuck at 1 as its geometry copies' enable), which only the units' bench tells.
The specification (section ECO 2) gives the spare mix that the next spin needs.

Release 2.0 (commit ecadd21) stays buildable from its commit: check it out and run `make
signoff SIGNOFF_ARGS=--release`. On a clean clone of ecadd21, that run gave SIGNOFF PASS, 30
checks passed, and the own checks 9 of 9 (`runs/release_2_0.rst`); the hand-off views of its
layout were read back, `make ir-report` gave 1.83% and 1.75% at 1.25 times the workload power,
and all 768 spare cells were free.

Known weaknesses of release 2.0, each written down in its record: the router's power recovery
changed no cell, so the flow has no recovery step (`runs/power_spin.rst`); and the four-state
run that showed the tag copies' X (review finding P1) was made on one bank, not on the whole
slice with traffic. The enable mutant that no run could tell at release 2.0 (a lane's geometry
copies loading every cycle) is now caught by the units' bench run `lane_geometry`; `make
power-mutants` catches 76 of 76.

Release 1.1 (commit 088b321) stays buildable from its commit: check it out and run `make
signoff SIGNOFF_ARGS=--release`, which rebuilds release 1.0, applies ECO 1 and signs both off
(`runs/release_1_1.rst`). Known limits, with their reasons, are listed in `doc/integration.rst`
(section Known limitations): the SRAM timing views are typical only, so paths through the
macros are estimates, and the macros are empty in the GDS, which has their LEF only.

## Build and test

| command | what it does |
| --- | --- |
| `make ci` | the test command of every landing: locked limits, macro views, testbench with coverage and mutants (the close runs as a second bench), the units' bench of the register enables, ECO 2's bench (the patched released runs, the close runs and the order runs), the lane-rate model against the workload run, synthesis, the layout through detailed routing, the floorplan check, early sign-off, routed slack and router violations against `signoff/pending`, and equivalence from the RTL to the routed netlist (about 18 minutes) |
| `make` | synthesis and placement with a picture |
| `make finish` | the layout to GDS (`build/pnr/results/asap7/spv_slice/base/6_final.*`), about 5 minutes |
| `make spare-cells` | lists the layout's spare cells, group by group with their places, in `build/pnr/reports/asap7/spv_slice/base/spare_cells.tsv`, and fails unless all 768 are free |
| `make power-bench` | the units' bench of the register enables (`tb/power_tb.sv`), six runs |
| `make power-mutants` | the 76 mutants of the register enables in `tests/power_mutants.txt` against the released runs, the close runs and the units' bench (about 30 minutes) |
| `make eco-rtl ECO_NAME=<name>` | applies `eco/<name>/*.patch` to copies of the RTL, model and bench under `build/<name>/src`; every ECO target needs ECO_NAME and stops when `eco/<name>/` or its `design.json` is missing |
| `make eco ECO_NAME=<name>` | synthesizes the patched RTL, finds the patch against the routed netlist that `make finish` builds, and runs the ECO stage on that database, to GDS (`build/<name>/pnr/results/asap7/spv_slice/<name>/6_final.*`), with a picture of the touched area; the new cells, nets and fillers take the ECO's name as prefix, and the stage writes the sign-off's frozen table for the ECO (`build/<name>/pnr/frozen.toml`); an ECO whose `eco/<name>/settings.mk` sets `ECO_METAL_ONLY = 1` (ECO 2) is made from the layout's spare cells alone, with no cell added, removed, resized or moved, and with `ECO_REPAIR_ROUNDS` its routed patch is repaired with free spares (`repair.log` beside the database); ECO 2 takes about 15 minutes after `make finish` |
| `make eco-spare-cells ECO_NAME=<name>` | lists the spare cells of the ECO layout, those the ECO took and those still free, in `build/<name>/pnr/reports/asap7/spv_slice/<name>/spare_cells.tsv` |
| `make equiv-eco ECO_NAME=<name>` | proves the patched RTL's synthesized netlist and the ECO's routed netlist equal to the patched RTL |
| `make eco-mutants ECO_NAME=<name>` | the mutants of the new logic in `eco/<name>/mutants.txt` against the patched bench, with the runs of `eco/<name>/design.json` and those listed in `eco/<name>/runs.txt` (one plusargs entry a line), or in `ECO_EXTRA_RUNS` on the command line (one shell word each); about 13 minutes |
| `make handoff` | hand-off views under `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF and of scan shift at SS and FF, netlist, SPEF, the SDC of each mode, and the routed database and DEF, with a manifest; `HANDOFF_LAYOUT` and `HANDOFF_DIR` select another routed layout, such as an ECO's |
| `make handoff-check` | reads every hand-off view back with an integrator's tools and writes `readback.txt` beside them |
| `make ir-report` | static IR drop at 1.25 times the workload power, with a drop map per rail (after `make signoff`, outside CI); `IR_DEF`, `IR_POWER` and `IR_OUT` select another layout |
| `make signoff` | rebuilds release 2.0's layout to GDS, runs the sign-off command on `signoff/spv_slice.toml` and the project's own checks on the layout, then builds ECO 2 on it and does the same with `signoff/spv_slice_eco2.toml` on the ECO layout (`make own-checks-eco` runs the own checks alone), and fails at the end if any failed; `SIGNOFF_ARGS` is passed to the sign-off command (`--release` applies the release bars; `--record` renews `runs/signoff.csv`, in a run of its own, since the sign-off refuses both at once); release 2.1's sign-off; outside CI |
| `python3 model/lane_rate.py` | the cycle model of the lanes, crossbar and banks as built, on the stimulus of the `+test=workload` run: the lowest lane rate at six and eight lanes (0.765 and 0.653); with `--check RATE --tolerance PCT` it fails when its six-lane figure is off the measured RATE by more than PCT percent (a few seconds) |

`build/` holds every result and is never committed; a clean checkout rebuilds everything
from the committed files. Open items stand in `signoff/pending`, one row each with its figure.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the
ASAP7 platform, OpenROAD, KLayout, Verilator and Python 3. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/README.rst`, which also gives their
versions and which tool runs each step.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, the derived sizes, and the power plan with its spare cells
- `doc/interface.rst`: ports, registers and protocols, the close command, and the outcome where requests meet
- `doc/design_review.rst`: the review findings and the tests or runs that cover them
- `doc/integration.rst`: placing, connecting, powering and testing the slices, and the hand-off views
- `eco/`: one folder for each functional ECO under way (`eco/<name>/`), with its patches against the RTL, model and bench of the release that it patches, its design file, its mutants and any extra runs (`eco/README.rst`)
- `runs/`: the table of runs and a record of each run that decided something; `runs/release_2_1.rst` is release 2.1's, `runs/eco2.rst` ECO 2's, `runs/release_2_0.rst` release 2.0's, `runs/power_spin.rst` the power trials
- `tests/`: the mutants of the register enables and the units' bench that runs with them
