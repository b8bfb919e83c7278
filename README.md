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

Release 4.0 is the area-recovery derivative of release 3.0: the same RTL, the same 1.75 GHz
grade (571.4 ps at SS, 0.63 V, 100 C) and every target of release 3.0, in a 4:1 outline of
419.958 x 104.760 um (43,995 um2), 11% smaller, so that the chip's ten slices take less area.
The pins keep their names, layers, sizes, edges and order along each edge at new positions, and
the bump map and grid are derived again for the new outline by the same rule (specification,
Floorplan and Power grid). The floorplan widens the readout gap between the accumulator pairs,
and the layout's hold repair now pads only the ends that miss its margin, which halved the hold
buffers. Release 3.0 (commit 2673af0) stays the part at the old outline.

Release 4.1 was to add CHARGE_MIN, a floor on a space point's charge sum (interface, Charge floor),
to release 4.0 as a metal-only ECO made from its spare cells (ECO 3). The ECO is built and passes
its benches, its equivalence with the patched RTL, the frozen check (no cell added, removed,
resized or moved), DRC and LVS, but it misses setup at SS by 224.9 ps and the clock and data slew
limits, because release 4.0 left less slack on the floor's way through the readout than one spare
level costs. Release 4.1 is not signed off, and release 4.0 stays the
signed-off release (section ECO 3 and release 4.1).

![Routed layout of release 4.0, the layout of commit bdef308's flow settings (made by flow/layout_picture.tcl)](runs/layout_4_0.png)

## ECO 3 and release 4.1

ECO 3 is built by `make eco ECO_NAME=eco3` on release 4.0's routed database (`eco/README.rst`,
`runs/eco3.rst`). Its figures come from the record run `signoff run signoff/spv_slice_eco3.toml
--record -j 8` on the layout of commit a39bb3f (SIGNOFF FAIL, 27 checks passed; its rows are in
`runs/signoff.csv`), with the own checks (`make own-checks-eco`) and `make ir-report` on the
same layout. The sign-off's three misses and the own check's one stand in `signoff/pending`.

| target of release 4.1 | limit | measured | run |
| --- | --- | --- | --- |
| cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 | sign-off goals, frozen |
| base layers, placement, pins, pin order, outline, ports, clock tree | release 4.0's | kept; the 27 new registers are the tree's only new sinks | sign-off frozen, `runs/reports/gds_layers_eco3.txt` (M1 to M7 and V1 to V6 change) |
| nets rerouted | at most 540 (specification, ECO 3) | 460 | sign-off goals |
| setup at SS with 5% OCV, every mode | slack >= 0 | **-224.9 ps** on 48 endpoints (open) | sign-off slack |
| hold at SS, TT and FF | slack >= 0 | +1.1 ps (FF, sp_ready to the transfer flag) | sign-off slack |
| clock-path slew | at most 60 ps at TT (sign-off), 70 ps at every corner (own check) | **107.3 ps** at TT on 14 pins; **175.2 ps** at SS on 74 pins (open) | sign-off clocks, own check `clock_tree` |
| slew | at most 320 ps at SS | **47 pins over**, worst 440 ps (open) | sign-off electrical |
| workload power | at most 99.0 mW | 84.76 mW | sign-off power |
| static IR drop at 1.25 x workload power | at most 3% per rail | 2.49% VDD, 2.09% VSS (at 105.9 mW) | `make ir-report` on the ECO layout |
| lane pair rate, readout latency | at least 0.7, at most 8 | 0.762, 8 (and 0.762, 8 at a floor of 60 in `floor_shower`) | sign-off bench, ECO bench |
| released, close, tick-order and floor runs on the patched model and bench | pass | 35 of 35 pass (12 released, 6 close, 11 tick-order, 6 floor) | `make eco-mutants ECO_NAME=eco3` reference runs |
| equivalence of the routed ECO netlist with the patched RTL | proved | equivalent, both steps | `make equiv-eco ECO_NAME=eco3`, sign-off equiv |
| mutants of the floor's logic | every one caught | 24 of 24 | `make eco-mutants ECO_NAME=eco3` |
| scan: balance and shift through every chain | within 10%, passes | 8 chains of 3,240 to 3,258 flops (0.55%), passes | own checks `scan_balance`, `scan_shift` |
| MBIST on the ECO netlist | passes | fail map 0, 22 of 22 macros | own check `mbist_netlist` |
| abstract against release 4.0's hand-off LEF | equal pin by pin | equal, supply pins included | `scripts/compare_abstract.py` (`runs/reports/abstract_eco3.txt`) |

The attempts, the causes and what the next spin's spare mix needs are in `runs/eco3.rst` and the
specification (ECO 3); the design review of the change is in `doc/design_review.rst` (J1 to J11),
and what release 4.1 would change for the chip in `doc/integration.rst` (Release 4.1).

## Targets and results of release 4.0

The figures are those of the record run, `make signoff SIGNOFF_ARGS="--record -j 8"` on the
layout that the committed flow builds at bdef308 (commit 49c2479 holds its row of
`runs/signoff.csv`), with the own checks and `make ir-report` on the same layout, unless the row
names another run. The release run, `make signoff SIGNOFF_ARGS="--release -j 8"` on a clean clone
of 49c2479, rebuilt the same layout and met the same figures (`runs/release_4_0.rst`).

| target | limit | measured | run |
| --- | --- | --- | --- |
| die area, 4:1 outline holding the 27 bump sites | at most 44,100 um2, at least 400 x 100 um | 43,995 um2 (419.958 x 104.760 um, aspect 4.009) | sign-off goals, floorplan check |
| core_clk period at SS (0.63 V, 100 C) | 571.4 ps (1.75 GHz) | met | sign-off slack, record run |
| setup at SS with 5% OCV, every mode | slack >= 0 | +26.4 ps func, +930.7 ps shift | sign-off slack, record run |
| hold at SS, TT and FF, every mode | slack >= 0 | +1.5 ps worst (FF, sp_ready to the readout's transfer flag; release 3.0 +1.8 ps) | sign-off slack, record run |
| workload power (TT, 0.7 V, macros as specified) | at most 99.0 mW | 84.64 mW (release 3.0: 86.87) | sign-off power, record run |
| static IR drop at 1.25 x workload power | at most 3% per rail | 2.49% VDD, 2.09% VSS (at 105.8 mW) | `make ir-report` on the record run's layout, own check `ir_margin` |
| SLVT share of cells | at most 32% | 7.36% | own check `slvt_share` |
| lane pair rate, dense shower | at least 0.7 per lane | 0.762 | bench `+test=workload` at 571.4 ps |
| readout latency | at most 8 cycles | 8 | bench `+test=latency` at 571.4 ps |
| released, close and tick-order runs | pass | 29 of 29 pass | sign-off bench (the 12 released runs) and mutants (every run of the three benches with no mutant on) |
| scan chain balance, shift through every chain | within 10%, passes | 8 chains of 3,240 to 3,241 flops (0.03%), passes | own checks `scan_balance`, `scan_shift` |
| MBIST on every macro, final netlist | passes | fail map 0, 22 of 22 macros | own check `mbist_netlist` |
| clock-path slew, every corner and mode | at most 70 ps | 62.2 ps (SS) | own check `clock_tree` |
| DRC, LVS, routing | clean | 0 violations, LVS clean | sign-off drc, lvs, routing |
| floorplan (utilization, keep-outs, pin sides, macro orientation, chains, routing layers) | passes | 73.7% of the core at placement (target 74% within 3 points), every item passes | `make check-floorplan` |
| abstract against release 3.0's | same pins, directions, uses, layers and sizes, on the same edges in the same order | 425 of 425 pins, new outline and positions, 38 VDD and 37 VSS shapes on M9 | `scripts/compare_abstract.py --mode edge-order` (`runs/reports/abstract_4_0.txt`) |
| macro area | at least 13,402 um2 | 13,402.8 um2 | sign-off goals |
| size (planned about 80,000 cells) | at most 160,000 | 95,934 synthesized | sign-off size |
| mutants of the 1.75 GHz changes | every one caught | 31 of 31 (one more left out as equivalent) | `make grade-mutants`, CI |

Cell area and power by class against release 3.0's, from `make cell-area-routed` and the
sign-off's power tables (`scripts/power_breakdown.py`) of each release's record run
(`runs/release_4_0.rst` has the power by unit):

| class | area 3.0 (um2) | area 4.0 (um2) | power 3.0 (mW) | power 4.0 (mW) |
| --- | --- | --- | --- | --- |
| logic | 7,339.8 | 7,288.4 | 7.76 | 7.56 |
| registers (clock pins, data) | 9,536.8 | 9,475.9 | 21.05 | 20.65 |
| clock tree and clock gates | 904.4 | 853.8 | 20.54 | 19.53 |
| repair buffers | 530.6 | 480.8 | 2.72 | 2.44 |
| hold buffers (4,430 and 1,946) | 363.9 | 157.0 | 0.52 | 0.27 |
| scan, spares and taps (area); port buffers and leakage (power) | 432.5 | 425.2 | 0.29 | 0.18 |
| SRAM macros | 13,402.8 | 13,402.8 | 33.97 | 34.00 |
| total | 32,510.8 (67.3% of its core) | 32,083.8 (74.8%) | 86.87 | 84.64 |

The smaller core shortens the signal wire from 898,253 to 823,694 um and the clock tree's nets,
and the hold repair's new rule removes 2,484 hold buffers, so release 4.0 draws 2.2 mW less.

## Status

Release 4.0 is commit 49c2479, signed off at 1.75 GHz in the new outline. On a clean clone of
it, one `make signoff SIGNOFF_ARGS="--release -j 8"` synthesized the RTL, built the layout to
GDS and gave SIGNOFF PASS with the release bars: 30 checks passed, nothing open, and the record
check 19 of 19. The project's own checks passed 9 of 9 (42 minutes for the whole run, make
exited 0), and the routed DEF equals the record run's byte for byte. The record run of the same
layout had renewed `runs/signoff.csv` (SIGNOFF PASS, 29 checks, own checks 9 of 9).
`signoff/pending` holds only ECO 3's rows. The hand-off views with the shift models were written and read back
(`runs/reports/handoff_4_0.txt`), their LEF keeps release 3.0's pins on the same edges in the
same order (`runs/reports/abstract_4_0.txt`), and `make ir-report` gave 2.49% and 2.09% at 1.25
times the workload power. The commits after 49c2479 change records, documents, the tool notes,
the IR report's reading of the power table and the new congestion maps, and add ECO 3, none of
which changes release 4.0's layout, its sign-off configuration or its own checks. To rebuild
release 4.0, check out 49c2479 and run `make signoff SIGNOFF_ARGS=--release`. From the commits of
ECO 3 on, `make signoff` also builds ECO 3 and runs its sign-off and own checks, which fail on
ECO 3's open items; `make finish` followed by `signoff run signoff/spv_slice.toml
--release` and `make own-checks` signs off release 4.0 alone. On a clean clone of 15e6b73, `make
signoff SIGNOFF_ARGS="--release -j 6"` rebuilt both layouts byte for byte in 86 minutes: release
4.0's sign-off gave SIGNOFF PASS (30 checks) and its own checks 9 of 9, and ECO 3's gave SIGNOFF
FAIL (28 passed, record 19 of 19; slack, clocks and electrical open) with its own checks open on
clock_tree_eco3, so make exited 1. CI passed on a clean clone of 15e6b73 in 25 minutes, with
ECO 3's benches, while that sign-off ran beside it, and on a clean clone of 6848bb4 in 24
minutes alone. The commits after 15e6b73 change only records and this README.

What changes for the chip is in `doc/integration.rst` (section Release 4.0): the outline, every
pin's new position on its old edge in its old order, the same 27 bump sites (14 VDD, 13 VSS)
relative to the block's origin, and the new timing models; the clock, the SDC and the port
delays are unchanged. The specification derives the outline from the area goal and gives the
floorplan's reasons and the grid plan (sections Floorplan, Pins and Power grid). The design
review of the outline, floorplan, pins and grid is in `doc/design_review.rst` (H1 to H14), and
the trials that chose the floorplan and the repair settings are in `runs/trial_4_0.rst`, with
the causes of release 3.0's hold and repair buffers in `runs/area_3_0.rst`.

Known weaknesses and open items of release 4.0:

- Open for the chip: the bump map follows the block's origin, as the specification requires, and
  the outline is not a multiple of 50 um, so slices side by side at about 420 um do not continue
  one chip-wide bump grid. The chip must choose the slice pitch (450 um keeps the 50 um grid with
  the nets swapped on every other slice, 500 um keeps the checkerboard) or take each slice's own
  map (design review H6, integration notes).
- The worst hold margin is +1.5 ps at FF, on the sp_ready port into the readout's transfer
  flag with the port's minimum input delay of 0, against +1.8 ps in release 3.0; the chip's own
  delay on sp_ready adds to it.
- Two floorplans were judged (`runs/trial_4_0.rst`), from global route's per-layer table and its
  tightest area. The maps of demand by layer (`make congestion-maps`, `runs/congestion_4_0.png`)
  were made afterwards from the route guides, which are wider than the routes, so they show
  where demand gathers but overstate the edges over capacity.
- The layout's repairs are sensitive to small changes: a placement density of 0.75 instead of
  0.72 turned 8 overflowing gcell edges into 140 and lost 7 ps, so a change of settings needs a
  new routed trial before it is trusted.
- ECO 3 (release 4.1) is open: setup at SS misses by 224.9 ps, 14 clock pins and 47 data pins
  miss their slew limits, and the stage's assignment of spares is rough (`runs/eco3.rst`,
  `signoff/pending`). The stages now run on the scan-flop spare mix of releases 3.0 and 4.0
  (`eco/README.rst`).
- One mutant of the bank's interlock (interlock_stale_head) is equivalent and stays out of the
  mutant list, with its reason in `tests/grade_mutants.txt`.
- The sign-off's mutant draw keeps the three survivors of release 3.0 that the slice bench
  cannot tell: a lane's task_idle stuck at 1, a plane's window_moved stuck at 0 in its lag flag,
  and a bank's merged charge losing bit 0 in one queue slot. The units' bench catches each, and
  the last two are in the mutant list of the 1.75 GHz changes.

## Earlier releases

Release 3.0 (commit 2673af0) is the same 1.75 GHz part at release 2.1's outline (445.2 x
111.3 um). On a clean clone of 2673af0, `make signoff SIGNOFF_ARGS="--release -j 8"` gave
SIGNOFF PASS with 30 checks and the record check 19 of 19, and the own checks 9 of 9
(`runs/release_3_0.rst`: setup +10.0 ps, hold +1.8 ps, 86.87 mW, IR 2.45% and 2.29% at 1.25 times
the workload power). To rebuild it, check out 2673af0 and run `make signoff
SIGNOFF_ARGS=--release`; `make handoff` there writes the hand-off LEF that release 4.0's
abstract is compared with.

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
| `make ci` | the test command of every landing: locked limits, macro views, the abstract comparison's test, the cell area report on a small DEF, the three benches (released runs, close runs, tick-order runs) with coverage and mutants, ECO 3's benches on the patched model and bench (released runs, and through coverage and mutants the close, tick-order and floor runs), the units' bench, the lane-rate model against the workload run, the mutants of the 1.75 GHz changes (beside the other steps), synthesis, the layout through detailed routing, the floorplan check, early sign-off, routed slack and router violations against `signoff/pending`, and equivalence from the RTL to the routed netlist (about 25 minutes; ECO 3's own 24 mutants, about 20 minutes more, run outside it) |
| `make` | synthesis and placement with a picture |
| `make finish` | the layout to GDS (`build/pnr/results/asap7/spv_slice/base/6_final.*`), about 5 minutes |
| `make path-classes`, `make path-classes-routed` | setup endpoints within 50 ps of failing, by unit and kind of path, placed (ideal clocks) or routed, with the worst register pairs |
| `make cell-area`, `make cell-area-routed` | cell area by class (logic, registers, clock tree with the clock gates, scan, repair buffers, hold buffers, spares, taps, macros, then fill and decap), count, um2 and share of the core, of the placed or routed DEF; fails on an instance that no rule takes; `CELL_AREA_LAYOUT` names another results folder |
| `make hold-buffers` | the hold buffers of the routed layout by the endpoint that each chain serves (macro pin kind, scan input, functional D, clock gate enable, port), by unit and by clock branch, with the make-up of each endpoint's hold check at the fast corner: clock latencies, tree skew and derates, hold time, uncertainty and data path, with the buffers in and taken out; `BUFFER_LAYOUT` names another results folder |
| `make repair-buffers` | the repair buffers of the routed layout by kind, by the driver, loads and span of the net that they buffer, and by the class of the worst setup path through them at the slow corner (over 100 ps of slack counts as load, slew or length); `BUFFER_LAYOUT` names another results folder |
| `make scan-order` | the scan chain order of the routed netlist (`build/pnr/scan_chains_routed.tsv`), for pattern tools and ECOs; each chain must hold the flops that were stitched into it |
| `make congestion-maps` | the routing demand of each signal layer at global route, mapped from the route guides over the tracks that the straps and the global-route adjustments leave, with the demand under the M5 to M7 straps against the rest (`build/pnr/reports/asap7/spv_slice/base/congestion_maps.md` and `.png`) |
| `make spare-cells` | lists the layout's spare cells, group by group with their places, in `build/pnr/reports/asap7/spv_slice/base/spare_cells.tsv`, and fails unless all 816 are free |
| `make power-bench` | the units' bench (`tb/power_tb.sv`): register enables, the bank's merges into every queue slot and its interlock, the timeout's restart, the sequencer's window order and the crossbar's idle, ten runs |
| `make power-mutants` | the mutants of the register enables in `tests/power_mutants.txt` against the released runs, the close runs and the units' bench (about 30 minutes) |
| `make grade-mutants` | the 31 mutants of the 1.75 GHz changes in `tests/grade_mutants.txt` against the three benches and the units' bench (about 15 minutes) |
| `make signoff` | rebuilds the layout to GDS and ECO 3 on it, runs the sign-off command on `signoff/spv_slice.toml` and `signoff/spv_slice_eco3.toml` and the project's own checks on each layout, and fails at the end if any failed; `SIGNOFF_ARGS` is passed to the sign-off command (`--release` applies the release bars; `--record` renews `runs/signoff.csv`, in a run of its own, since the sign-off refuses both at once); outside CI |
| `make own-checks` | the project's own checks on the layout, after the sign-off command |
| `make own-checks-eco` | the same on ECO 3's layout (their rows in `signoff/pending` end in `_eco3`) |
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
- `runs/`: the table of runs and a record of each run that decided something; `runs/trial_4_0.rst` holds release 4.0's floorplan plans and repair trials, `runs/release_4_0.rst` its release run, `runs/eco3.rst` ECO 3's attempts and record run, `runs/trial_1_75.rst` is the 1.75 GHz trial and closure, `runs/area_3_0.rst` release 3.0's cell area by class and the causes of its hold and repair buffers, with the trials toward release 4.0's smaller outline, `runs/release_3_0.rst` release 3.0's release run, `runs/release_2_1.rst` release 2.1's, `runs/eco2.rst` ECO 2's, `runs/release_2_0.rst` release 2.0's
- `tests/`: the mutants of the register enables and of the 1.75 GHz changes, the units' bench configuration that runs with them, a check that every mutant line matches its file once, and the abstract comparison's test
