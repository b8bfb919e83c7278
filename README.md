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

![Routed layout of release 3.0, the layout of commit 2e2f587's flow settings (made by flow/layout_picture.tcl)](runs/layout_3_0.png)

## Targets and results of release 3.0

The figures are those of the record run, `signoff run signoff/spv_slice.toml --record -j 8` on
the layout that the committed flow builds at 2e2f587 (commit 2673af0 holds its row of
`runs/signoff.csv`), with the own checks and `make ir-report` on the same layout, unless the row
names another run. The release run, `make signoff
SIGNOFF_ARGS="--release -j 8"` on a clean clone of 2673af0, rebuilt the same layout and met the
same figures (`runs/release_3_0.rst`).

| target | limit | measured | run |
| --- | --- | --- | --- |
| core_clk period at SS (0.63 V, 100 C) | 571.4 ps (1.75 GHz) | met | sign-off slack, record run |
| setup at SS with 5% OCV, every mode | slack >= 0 | +10.0 ps func, +920.1 ps shift | sign-off slack, record run |
| hold at SS, TT and FF, every mode | slack >= 0 | +1.8 ps worst (FF, sp_ready to the readout's transfer flag) | sign-off slack, record run |
| workload power (TT, 0.7 V, macros as specified) | at most 99.0 mW | 86.87 mW (release 2.1 at 1.5 GHz: 70.45) | sign-off power, record run |
| static IR drop at 1.25 x workload power | at most 3% per rail | 2.45% VDD, 2.29% VSS (at 108.6 mW) | `make ir-report` on the record run's layout |
| SLVT share of cells | at most 32% | 12.56% | own check `slvt_share` |
| lane pair rate, dense shower | at least 0.7 per lane | 0.762 | bench `+test=workload` at 571.4 ps |
| readout latency | at most 8 cycles | 8 | bench `+test=latency` at 571.4 ps |
| released, close and tick-order runs | pass | 29 of 29 pass | sign-off bench |
| scan chain balance, shift through every chain | within 10%, passes | 8 chains of 3,240 to 3,241 flops (0.03%), passes | own checks `scan_balance`, `scan_shift` |
| MBIST on every macro, final netlist | passes | fail map 0, 22 of 22 macros | own check `mbist_netlist` |
| clock-path slew, every corner and mode | at most 70 ps | 61.9 ps (SS) | own check `clock_tree` |
| DRC, LVS, routing | clean | 0 violations, LVS clean | sign-off drc, lvs, routing |
| abstract (outline, pins, pin order, layers, supply pins) | release 2.1's | the same, pin by pin | `scripts/compare_abstract.py` (`runs/reports/abstract_3_0.txt`) |
| macro area | at least 13,402 um2 | 13,402.8 um2 | sign-off goals |
| die area (frozen outline) | at most 49,552 um2 | 49,521 um2 | sign-off goals |
| size (planned about 80,000 cells) | at most 160,000 | 95,934 synthesized | sign-off size |
| mutants of the 1.75 GHz changes | every one caught | 31 of 31 (one more left out as equivalent) | `make grade-mutants`, CI |

Power by class against release 2.0's, from the sign-off's power tables (`scripts/power_breakdown.py`,
mW; `runs/release_3_0.rst` has the breakdown by unit):

| class | release 2.0 at 1.5 GHz (record run of fcd0428) | release 3.0 at 1.75 GHz (record run) |
| --- | --- | --- |
| clock-tree buffers, full rate | 10.07 | 11.75 |
| clock-tree buffers, behind gates | 3.82 | 5.62 |
| register clock pins, ungated | 4.51 (2,584 registers) | 5.93 (2,874 registers) |
| register clock pins, gated | 7.03 (20,940 registers) | 9.88 (23,055 registers) |
| clock gates | 2.65 (1,707) | 3.17 (1,758) |
| register data | 4.02 | 5.24 |
| combinational logic | 6.20 | 7.76 |
| hold and repair buffers | 2.80 | 3.24 |
| port buffers, spare cells and leakage | 0.16 | 0.29 |
| SRAM macros (specified) | 29.06 | 33.97 |
| total | 70.33 | 86.87 |

At the clock ratio alone release 2.0's 70.33 mW would be 82.05 mW. The rest is the 1.75 GHz
logic: about 2,400 more registers (the lane's carry stage, the one-hot selects, the planes' and
sequencer's early compares), more SLVT cells and the larger clock tree that drives them.

## Status

Release 3.0 is commit 2673af0, signed off at 1.75 GHz. On a clean clone of it, one `make signoff
SIGNOFF_ARGS="--release -j 8"` synthesized the RTL, built the layout to GDS and gave SIGNOFF
PASS with the release bars: 30 checks passed, nothing open, and the record check 19 of 19
against `runs/signoff.csv`, which the record run of the same layout had renewed. The project's
own checks passed 9 of 9 (49 minutes for the whole run, make exited 0). `signoff/pending` is
empty. The hand-off views with the shift models were written and read back, their LEF equals
release 2.1's pin by pin, and `make ir-report` gave 2.45% and 2.29% at 1.25 times the workload
power. The commits after 2673af0 change records, documents, comments, the units' bench and the
mutant lists, CI's order of steps, and the CI floorplan check's utilization target (f23186f),
none of which changes the layout, the sign-off or the own checks. CI passed on clean clones of
f23186f (33 minutes, with the release run beside it) and 1b592f8 (21 minutes, with the mutants
of the 1.75 GHz changes). To rebuild release 3.0, check out 2673af0 (or any later commit) and
run `make signoff SIGNOFF_ARGS=--release`.

What changed for the chip is in `doc/integration.rst` (section Release 3.0): the 571.4 ps
clock and its constraints, the same port delays and abstract, STATUS bits 7 to 9 in the RTL,
sp_valid low for a cycle after each transfer, TIMEOUT a cycle later, the routed scan order, and
the new spare mix. The specification gives the stage budget and the fix of each path class that
the trial missed (section Stage budget), and the design review of the changes is in
`doc/design_review.rst` (G1 to G4).

Known weaknesses of release 3.0:

- The worst hold margin is +1.8 ps at FF, on the sp_ready port into the readout's transfer
  flag with the port's minimum input delay of 0; the chip's own delay on sp_ready adds to it.
- The layout's repairs are sensitive to small changes: the same RTL routed between -1.4 and
  +11.7 ps with different repair margins and tree slew limits (run record of the 1.75 GHz
  trial), so a change of RTL or settings needs a new routed trial before it is trusted.
- The metal-only ECO stages were written for release 2.0's spare mix and have not been run on
  release 3.0's, whose flops are scan flops (`eco/README.rst`).
- One mutant of the bank's interlock (interlock_stale_head) is equivalent and stays out of the
  mutant list, with its reason in `tests/grade_mutants.txt`.
- The sign-off's mutant draw (28 of 30 and 19 of 20 control mutants caught) keeps three
  survivors that the slice bench cannot tell: a lane's task_idle stuck at 1 (from release 2.1),
  a plane's window_moved stuck at 0 in its lag flag, and a bank's merged charge losing bit 0 in
  one queue slot. The units' bench catches each, and the last two are in the mutant list of the
  1.75 GHz changes (`runs/release_3_0.rst`).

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
| `make ci` | the test command of every landing: locked limits, macro views, the abstract comparison's test, the cell area report on a small DEF, the three benches (released runs, close runs, tick-order runs) with coverage and mutants, the units' bench, the lane-rate model against the workload run, the mutants of the 1.75 GHz changes (beside the other steps), synthesis, the layout through detailed routing, the floorplan check, early sign-off, routed slack and router violations against `signoff/pending`, and equivalence from the RTL to the routed netlist (about 20 minutes) |
| `make` | synthesis and placement with a picture |
| `make finish` | the layout to GDS (`build/pnr/results/asap7/spv_slice/base/6_final.*`), about 5 minutes |
| `make path-classes`, `make path-classes-routed` | setup endpoints within 50 ps of failing, by unit and kind of path, placed (ideal clocks) or routed, with the worst register pairs |
| `make cell-area`, `make cell-area-routed` | cell area by class (logic, registers, clock tree with the clock gates, scan, repair buffers, hold buffers, spares, taps, macros, then fill and decap), count, um2 and share of the core, of the placed or routed DEF; fails on an instance that no rule takes; `CELL_AREA_LAYOUT` names another results folder |
| `make hold-buffers` | the hold buffers of the routed layout by the endpoint that each chain serves (macro pin kind, scan input, functional D, clock gate enable, port), by unit and by clock branch, with the make-up of each endpoint's hold check at the fast corner: clock latencies, tree skew and derates, hold time, uncertainty and data path, with the buffers in and taken out; `BUFFER_LAYOUT` names another results folder |
| `make repair-buffers` | the repair buffers of the routed layout by kind, by the driver, loads and span of the net that they buffer, and by the class of the worst setup path through them at the slow corner (over 100 ps of slack counts as load, slew or length); `BUFFER_LAYOUT` names another results folder |
| `make scan-order` | the scan chain order of the routed netlist (`build/pnr/scan_chains_routed.tsv`), for pattern tools and ECOs; each chain must hold the flops that were stitched into it |
| `make spare-cells` | lists the layout's spare cells, group by group with their places, in `build/pnr/reports/asap7/spv_slice/base/spare_cells.tsv`, and fails unless all 816 are free |
| `make power-bench` | the units' bench (`tb/power_tb.sv`): register enables, the bank's merges into every queue slot and its interlock, the timeout's restart, the sequencer's window order and the crossbar's idle, ten runs |
| `make power-mutants` | the mutants of the register enables in `tests/power_mutants.txt` against the released runs, the close runs and the units' bench (about 30 minutes) |
| `make grade-mutants` | the 31 mutants of the 1.75 GHz changes in `tests/grade_mutants.txt` against the three benches and the units' bench (about 15 minutes) |
| `make signoff` | rebuilds the layout to GDS, runs the sign-off command on `signoff/spv_slice.toml` and the project's own checks on the layout, and fails at the end if either failed; `SIGNOFF_ARGS` is passed to the sign-off command (`--release` applies the release bars; `--record` renews `runs/signoff.csv`, in a run of its own, since the sign-off refuses both at once); outside CI |
| `make own-checks` | the project's own checks on the layout, after the sign-off command |
| `make handoff` | hand-off views under `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF and of scan shift at SS and FF, each corner written in a session of its own, netlist, SPEF, the SDC of each mode, and the routed database and DEF, with a manifest; `HANDOFF_LAYOUT` and `HANDOFF_DIR` select another routed layout |
| `make handoff-check` | reads every hand-off view back with an integrator's tools and writes `readback.txt` beside them |
| `make ir-report` | static IR drop at 1.25 times the workload power, with a drop map per rail (after `make signoff`, outside CI); `IR_DEF`, `IR_POWER` and `IR_OUT` select another layout |
| `make eco-rtl`, `make eco`, `make eco-spare-cells`, `make equiv-eco`, `make eco-mutants` | the functional ECO stages, for a change kept as patches in `eco/<name>/` and given as `ECO_NAME=<name>` (`eco/README.rst`); a metal-only ECO (`ECO_METAL_ONLY = 1`) is made from the layout's spare cells alone and repaired with free spares |
| `make test-abstract` | the abstract comparison on small LEF pairs that the test writes itself: a derivative with a new outline and its pins moved along their edges passes, and a pin on another edge, two pins swapped, a changed layer, shape size or direction, a missing or extra pin, a tie, a pin off its edge and a changed supply pin each fail (a few seconds) |
| `python3 scripts/compare_abstract.py REF NEW` | compares two hand-off LEFs shape for shape (the releases up to 3.0); with `--mode edge-order` the outline and pin positions may change, but every signal pin must keep its direction, use, layer, shape size, edge and rank along the edge, and VDD and VSS their use and layers; `--report FILE` keeps the output |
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
- `runs/`: the table of runs and a record of each run that decided something; `runs/trial_1_75.rst` is the 1.75 GHz trial and closure, `runs/area_3_0.rst` release 3.0's cell area by class and the causes of its hold and repair buffers, with the trials toward release 4.0's smaller outline, `runs/release_3_0.rst` release 3.0's release run, `runs/release_2_1.rst` release 2.1's, `runs/eco2.rst` ECO 2's, `runs/release_2_0.rst` release 2.0's
- `tests/`: the mutants of the register enables and of the 1.75 GHz changes, the units' bench configuration that runs with them, a check that every mutant line matches its file once, and the abstract comparison's test
