# Harlequin-SPV slice (`spv_slice`)

One slice of a liquid-argon TPC trigger's Hough-space 3D point voter. Three hit streams (U and
V induction, C collection) arrive at one hit per cycle per plane and are buffered per 32-tick
window. Six pair lanes check every U hit against the V hits near it in time, and each pair that
crosses inside the active area votes for a collection wire and tick in 16 accumulator banks.
Once a window's voting closes, every collection hit reads back its entry and emits a 128-bit
space point when the vote count reaches the threshold. CONTROL.close_windows reads out every
window still buffered at the end of a run, and STATUS bits 7 to 9 flag a word taken out of tick
order. The block is implemented flat in ASAP7 with 22 SRAM macros, and its power grid is fed only
from the bump map.

Release 3.0 is the 1.75 GHz grade for 112 Gb/s hit links (571.4 ps at SS, 0.63 V, 100 C): a new
layout of release 2.1's function, with ECO 2's tick-order flags folded into the RTL, at release
2.1's outline, pins, pin order and bump map. Every target counted in cycles is unchanged. The
RTL was restructured where the 1.5 GHz design missed the faster clock (specification, section
Stage budget), the layout's repairs run at high effort, and the layout carries the next spin's
spare cells. Release 2.1 (commit 8ecc9db) stays the signed-off 1.5 GHz part.

RELEASE_3_0_PICTURE

## Targets and results of release 3.0

RELEASE_3_0_TABLE

## Status

RELEASE_3_0_STATUS

## Earlier releases

Release 2.1 (commit 8ecc9db) is the 1.5 GHz part with ECO 2 made from release 2.0's spare cells
and new metal alone. On a clean clone of 8ecc9db, `make signoff SIGNOFF_ARGS="--release -j 8"`
rebuilt release 2.0, applied ECO 2 and gave SIGNOFF PASS on both configurations, with the own
checks 9 of 9 on each layout (`runs/release_2_1.rst`, figures in `runs/eco2.rst`: setup +16.7
ps, hold +8.2 ps, 70.45 mW, IR 1.83% and 1.75% at 1.25 times the workload power). To rebuild
it, check out 8ecc9db and run `make signoff SIGNOFF_ARGS=--release`.

Release 2.0 (commit ecadd21) stays buildable the same way from its commit; its release run gave
SIGNOFF PASS and the own checks 9 of 9 (`runs/release_2_0.rst`, 70.3 mW). Release 1.1 (commit
088b321) rebuilds release 1.0 and applies ECO 1 (`runs/release_1_1.rst`).

Known weaknesses of the earlier releases stay written in their records: release 2.1's repair is
greedy and order-dependent, and its 507 rerouted nets were 2.5% under their bound; release 2.0's
power recovery changed no cell, and its four-state run of the tag copies was made on one bank.
Known limits, with their reasons, are listed in `doc/integration.rst` (section Known
limitations): the SRAM timing views are typical only, so paths through the macros are
estimates, and the macros are empty in the GDS, which has their LEF only.

## Build and test

| command | what it does |
| --- | --- |
| `make ci` | the test command of every landing: locked limits, macro views, the three benches (released runs, close runs, tick-order runs) with coverage and mutants, the units' bench, the lane-rate model against the workload run, the mutants of the 1.75 GHz changes (beside the layout), synthesis, the layout through detailed routing, the floorplan check, early sign-off, routed slack and router violations against `signoff/pending`, and equivalence from the RTL to the routed netlist (about 20 minutes) |
| `make` | synthesis and placement with a picture |
| `make finish` | the layout to GDS (`build/pnr/results/asap7/spv_slice/base/6_final.*`), about 5 minutes |
| `make path-classes`, `make path-classes-routed` | setup endpoints within 50 ps of failing, by unit and kind of path, placed (ideal clocks) or routed, with the worst register pairs |
| `make scan-order` | the scan chain order of the routed netlist (`build/pnr/scan_chains_routed.tsv`), for pattern tools and ECOs; each chain must hold the flops that were stitched into it |
| `make spare-cells` | lists the layout's spare cells, group by group with their places, in `build/pnr/reports/asap7/spv_slice/base/spare_cells.tsv`, and fails unless all 816 are free |
| `make power-bench` | the units' bench (`tb/power_tb.sv`): register enables, the bank's interlock, the sequencer's window order and the crossbar's idle, nine runs |
| `make power-mutants` | the mutants of the register enables in `tests/power_mutants.txt` against the released runs, the close runs and the units' bench (about 30 minutes) |
| `make grade-mutants` | the 28 mutants of the 1.75 GHz changes in `tests/grade_mutants.txt` against the three benches and the units' bench |
| `make signoff` | rebuilds the layout to GDS, runs the sign-off command on `signoff/spv_slice.toml` and the project's own checks on the layout, and fails at the end if either failed; `SIGNOFF_ARGS` is passed to the sign-off command (`--release` applies the release bars; `--record` renews `runs/signoff.csv`, in a run of its own, since the sign-off refuses both at once); outside CI |
| `make own-checks` | the project's own checks on the layout, after the sign-off command |
| `make handoff` | hand-off views under `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF and of scan shift at SS and FF, each corner written in a session of its own, netlist, SPEF, the SDC of each mode, and the routed database and DEF, with a manifest; `HANDOFF_LAYOUT` and `HANDOFF_DIR` select another routed layout |
| `make handoff-check` | reads every hand-off view back with an integrator's tools and writes `readback.txt` beside them |
| `make ir-report` | static IR drop at 1.25 times the workload power, with a drop map per rail (after `make signoff`, outside CI); `IR_DEF`, `IR_POWER` and `IR_OUT` select another layout |
| `make eco-rtl`, `make eco`, `make eco-spare-cells`, `make equiv-eco`, `make eco-mutants` | the functional ECO stages, for a change kept as patches in `eco/<name>/` and given as `ECO_NAME=<name>` (`eco/README.rst`); a metal-only ECO (`ECO_METAL_ONLY = 1`) is made from the layout's spare cells alone and repaired with free spares |
| `python3 model/lane_rate.py` | the cycle model of the lanes, crossbar and banks as built, on the stimulus of the `+test=workload` run: the lowest lane rate at six and eight lanes (0.761 and 0.651); with `--check RATE --tolerance PCT` it fails when its six-lane figure is off the measured RATE by more than PCT percent (a few seconds) |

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
- `eco/`: how a functional ECO is kept and run (`eco/README.rst`); an ECO under way has a folder `eco/<name>/` with its patches against the RTL, model and bench of the release that it patches, its design file, its mutants and any extra runs
- `runs/`: the table of runs and a record of each run that decided something; `runs/trial_1_75.rst` is the 1.75 GHz trial and closure, `runs/release_3_0.rst` release 3.0's release run, `runs/release_2_1.rst` release 2.1's, `runs/eco2.rst` ECO 2's, `runs/release_2_0.rst` release 2.0's
- `tests/`: the mutants of the register enables and of the 1.75 GHz changes, the units' bench configuration that runs with them, and a check that every mutant line matches its file once
