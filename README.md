# Harlequin-SPV slice (`spv_slice`)

One slice of a liquid-argon TPC trigger's Hough-space 3D point voter. Three hit streams (U and
V induction, C collection) arrive at one hit per cycle per plane and are buffered per 32-tick
window. Two pair lanes check every U hit against the V hits near it in time, and each pair that
crosses inside the active area votes for a collection wire and tick in 16 accumulator banks.
Once a window's voting closes, every collection hit reads back its entry and emits a 128-bit
space point when the vote count reaches the threshold. CONTROL.close_windows reads out every
window still buffered at the end of a run, and STATUS bits 7 to 9 flag a word taken out of tick
order. The block is implemented flat in ASAP7 with 22 SRAM macros, and its power grid is fed only
from the bump map.

Release 5.0 is a new layout of release 4.0's RTL with two pair lanes in place of six, at release
4.0's outline (419.958 x 104.760 um), pins and bump map, and at the same 1.75 GHz grade
(571.4 ps at SS, 0.63 V, 100 C). At six lanes each lane checked only 0.690 to 0.692 pairs per
cycle on a dense shower whose four tracks share collection wires, because one bank then takes up
to 41% of a window's votes and grants one vote per cycle. The workload run, whose noise spreads
the votes, had measured 0.762 and hidden it. The specification's sizing rule takes the lane count
whose cell count is nearest 80,000 while the rate meets 0.7: two to five lanes meet it on every
shower modelled, and two lanes synthesize to 82,538 cells (specification, Units and Lane-rate
budget). Each lane now checks 0.955 pairs per cycle on the workload run and 0.959 on the new
track shower run, but the slice as a whole checks 1.9 pairs per cycle against 4.6 before, so a
dense window takes about 1,800 cycles of voting instead of about 740 (`doc/integration.rst`,
Release 5.0).

Release 4.1, the charge floor CHARGE_MIN as a metal-only ECO on release 4.0 (ECO 3), missed
setup at SS by 224.9 ps and was not signed off. Release 5.0 does not carry the floor.

![Routed layout of release 5.0, the layout of commit 8dbd391's flow (made by flow/layout_picture.tcl)](runs/layout_5_0.png)

## Targets and results of release 5.0

The figures are those of the record run, `make signoff SIGNOFF_ARGS="--record -j 8"` on the
layout that the committed flow builds at 8dbd391 (commit e12412d holds its row of
`runs/signoff.csv`), with the own checks and `make ir-report` on the same layout, unless the row
names another run. The release run, `make signoff SIGNOFF_ARGS="--release -j 8"` on a clean
clone of d924201, rebuilt the same layout and met the same figures (`runs/release_5_0.rst`).

| target | limit | measured | run |
| --- | --- | --- | --- |
| die area, 4:1 outline holding the 27 bump sites | at most 44,100 um2, at least 400 x 100 um | 43,995 um2 (419.958 x 104.760 um, release 4.0's) | sign-off goals, floorplan check |
| core_clk period at SS (0.63 V, 100 C) | 571.4 ps (1.75 GHz) | met | sign-off slack, record run |
| setup at SS with 5% OCV, every mode | slack >= 0 | +29.4 ps func, +1,134.8 ps shift | sign-off slack, record run |
| hold at SS, TT and FF, every mode | slack >= 0 | +2.0 ps worst (FF, scan_in[3] into a bank register's scan input; release 4.0: +1.5 ps at sp_ready) | sign-off slack, record run |
| workload power (TT, 0.7 V, macros as specified) | at most 99.0 mW | 72.49 mW (release 4.0: 84.64) | sign-off power, record run |
| static IR drop at 1.25 x workload power | at most 3% per rail | 1.89% VDD, 1.90% VSS (at 90.6 mW) | `make ir-report` on the record run's layout, own check `ir_margin` |
| SLVT share of cells | at most 32% | 9.10% | own check `slvt_share` |
| lane pair rate, dense shower | at least 0.7 per lane | 0.955 (workload run), 0.959 (track shower run) | bench `+test=workload`, run `+test=track_shower`, at 571.4 ps |
| readout latency | at most 8 cycles | 8 | bench `+test=latency` at 571.4 ps |
| released, close, tick-order and added runs | pass | 31 of 31 pass (12 released, 6 close, 11 tick-order, `track_shower`, `counter_carry`) | sign-off bench (the 12 released runs), and CI's mutant check on 0a6157a (every run of the five benches with no mutant on) |
| scan chain balance, shift through every chain | within 10%, passes | 8 chains of 2,844 to 2,845 flops (0.04%), passes | own checks `scan_balance`, `scan_shift` |
| MBIST on every macro, final netlist | passes | fail map 0, 22 of 22 macros | own check `mbist_netlist` |
| clock-path slew, every corner and mode | at most 70 ps | 56.3 ps (SS) | own check `clock_tree` |
| DRC, LVS, routing | clean | 0 violations, LVS clean | sign-off drc, lvs, routing |
| floorplan (utilization, keep-outs, pin sides, macro orientation, chains, routing layers) | passes | 67.8% of the core at placement (release 5.0's 68% within 3 points), every item passes | `make check-floorplan` |
| abstract against release 4.0's | equal pin by pin | equal: 425 signal pins and 75 supply shapes, the same outline | `scripts/compare_abstract.py` (`runs/reports/abstract_5_0.txt`) |
| macro area | at least 13,402 um2 | 13,402.8 um2 | sign-off goals |
| size (planned about 80,000 cells) | at most 160,000 | 82,516 synthesized (sign-off's count; synthesis reports 82,538) | sign-off size |
| mutants of the 1.75 GHz changes | every one caught | 31 of 31 (one more left out as equivalent) | `make grade-mutants`, CI |

## Status

Release 5.0 is commit d924201, signed off at 1.75 GHz with two lanes. On a clean clone of it, one
`make signoff SIGNOFF_ARGS="--release -j 8"` synthesized the RTL, built the layout to GDS and
gave SIGNOFF PASS with the release bars: 30 checks passed, nothing open, and the record check 19
of 19. The project's own checks passed 9 of 9, and its routed DEF and synthesized netlist equal
the record run's byte for byte (`runs/reports/release_5_0.txt`). The record run on the same
layout had renewed `runs/signoff.csv` (SIGNOFF PASS, 29 checks, own checks 9 of 9).
`signoff/pending` holds no row. The hand-off views were written and read back
(`runs/reports/handoff_5_0.txt`), their LEF equals release 4.0's pin by pin
(`runs/reports/abstract_5_0.txt`), and `make ir-report` gave 1.89% and 1.90% at 1.25 times the
workload power. CI passed on a clean clone of 0a6157a in 36 minutes, beside the release run, with
the five benches, coverage, the mutants and the 31 mutants of the 1.75 GHz changes, and again on
a clean clone of bcecdc2 in 30 minutes alone, and on a clean clone of 2c850fc in 26 minutes. The
commit after 2c850fc changes only this README. The commits
after d924201 add the `counter_carry` run (a fifth bench, which the sign-off at a release does
not take) and change records, documents and this README, none of which changes the layout or
the figures of the release run. To rebuild release 5.0, check out d924201 and run `make signoff
SIGNOFF_ARGS=--release`.

What changes for the chip is in `doc/integration.rst` (section Release 5.0): LANES reads 2, the
slice checks fewer pairs per cycle in all, the timing models are new, and the outline, pins,
bump map, clock, SDC and port delays are release 4.0's. The specification derives the lane
count (Units) and the lane rate on both showers (Lane-rate budget), and `runs/release_5_0.rst`
holds the runs.

Known weaknesses and open items of release 5.0:

- The slice checks 1.9 pairs per cycle in all, against 4.6 with six lanes, so a run of dense
  windows holds the hit ports' ready low for longer. The requirements ask for the rate per lane
  only, and the specification's sizing rule gives two lanes.
- The lane rate rests on two stimuli and a modelled survey: the bench measures the workload run
  and the track shower run, and the cycle model gives 0.954 at worst over 200 random showers of
  the track shower's kind. A shower of another kind that piles still more votes on one bank can
  give less, though the model at two lanes stays 0.25 above the goal on every shower tried.
- The worst hold margin is +2.0 ps at FF, on the scan_in[3] port into a bank register's scan
  input with the port's minimum input delay of 0 (release 4.0: +1.5 ps at sp_ready); the
  tester's own delay on scan_in adds to it.
- Open for the chip, as for release 4.0: the outline is not a multiple of 50 um, so slices side by
  side at about 420 um do not continue one chip-wide bump grid (design review H6, integration
  notes).
- The layout's repairs are sensitive to small changes of settings (release 4.0: a placement
  density of 0.75 instead of 0.72 turned 8 overflowing gcell edges into 140), so a change of
  settings needs a new routed trial before it is trusted.
- The sign-off's mutant draw keeps the three survivors of releases 3.0 and 4.0 that the slice
  bench cannot tell: a lane's task_idle stuck at 1, a plane's window_moved stuck at 0 in its lag
  flag, and a bank's merged charge losing bit 0 in one queue slot. The units' bench catches each,
  and the last two are in the mutant list of the 1.75 GHz changes. Only VOTES and LATE_WORDS pass
  the second carry of their lower half in any run (`limits`, `counter_carry`), so the same fault
  in another counter's upper half would not be seen.
- One mutant of the bank's interlock (interlock_stale_head) is equivalent and stays out of the
  mutant list, with its reason in `tests/grade_mutants.txt`.
- The track shower run's six-lane figure (0.692) was only 0.008 below the goal, and its tracks are
  fixed; only charges and sp_ready are random.

## ECO 3 and release 4.1

ECO 3 added CHARGE_MIN, a floor on a space point's charge sum (interface, Charge floor), to
release 4.0 as a metal-only ECO made from its spare cells. It passed its benches, its
equivalence with the patched RTL, the frozen check (no cell added, removed, resized or moved),
DRC and LVS, but missed setup at SS by 224.9 ps and the clock and data slew limits, because
release 4.0 left less slack on the floor's way through the readout than one spare level costs.
Release 4.1 was therefore not signed off, and its figures stand in `runs/eco3.rst` and
`runs/signoff.csv` (rows `spv_slice_eco3`), and its four open rows in `signoff/pending` at
3baa49f. Its stages, patches (`eco/eco3/`), configuration
(`signoff/spv_slice_eco3.toml`) and `make own-checks-eco` stay in the tree but outside the build
and CI, since they start from release 4.0's six-lane layout and RTL: they run at commit 3baa49f,
where `make signoff` builds release 4.0 and ECO 3 on it. Release 5.0 does not carry the floor.

## Earlier releases

Release 4.0 (commit 49c2479) is the six-lane part in release 5.0's outline. On a clean clone of
49c2479, `make signoff SIGNOFF_ARGS="--release -j 8"` gave SIGNOFF PASS with 30 checks and the
record check 19 of 19, and the own checks 9 of 9 (`runs/release_4_0.rst`: setup +26.4 ps, hold
+1.5 ps, 84.64 mW, IR 2.49% and 2.09% at 1.25 times the workload power). To rebuild it, check
out 49c2479 and run `make signoff SIGNOFF_ARGS=--release`; `make handoff` there writes the
hand-off LEF that release 5.0's abstract is compared with. Its six lanes miss the lane rate on
the track shower run (0.692).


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
| `make ci` | the test command of every landing: locked limits, macro views, the abstract comparison's test, the cell area report on a small DEF, the benches (released runs, close runs, tick-order runs and the added runs) with coverage and mutants, the units' bench, the lane-rate model against the workload run, the mutants of the 1.75 GHz changes (beside the other steps), synthesis, the layout through detailed routing, the floorplan check, early sign-off, routed slack and router violations against `signoff/pending`, and equivalence from the RTL to the routed netlist (about 30 minutes) |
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
| `make grade-mutants` | the 31 mutants of the 1.75 GHz changes in `tests/grade_mutants.txt` against the slice's benches and the units' bench (about 15 minutes) |
| `make signoff` | rebuilds the layout to GDS, runs the sign-off command on `signoff/spv_slice.toml` and the project's own checks, and fails at the end if either failed; `SIGNOFF_ARGS` is passed to the sign-off command (`--release` applies the release bars; `--record` renews `runs/signoff.csv`, in a run of its own, since the sign-off refuses both at once); outside CI |
| `make own-checks` | the project's own checks on the layout, after the sign-off command |
| `make own-checks-eco` | the same on ECO 3's layout, at commit 3baa49f (outside the build and CI at this commit) |
| `make handoff` | hand-off views under `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF and of scan shift at SS and FF, each corner written in a session of its own, netlist, SPEF, the SDC of each mode, and the routed database and DEF, with a manifest; `HANDOFF_LAYOUT` and `HANDOFF_DIR` select another routed layout |
| `make handoff-check` | reads every hand-off view back with an integrator's tools and writes `readback.txt` beside them |
| `make ir-report` | static IR drop at 1.25 times the workload power, with a drop map per rail (after `make signoff`, outside CI); `IR_DEF`, `IR_POWER` and `IR_OUT` select another layout |
| `make eco-rtl`, `make eco`, `make eco-spare-cells`, `make equiv-eco`, `make eco-mutants` | the functional ECO stages, for a change kept as patches in `eco/<name>/` and given as `ECO_NAME=<name>` (`eco/README.rst`); a metal-only ECO (`ECO_METAL_ONLY = 1`) is made from the layout's spare cells alone and repaired with free spares |
| `make test-abstract` | the abstract comparison on small LEF pairs that the test writes itself: a derivative with a new outline and its pins moved along their edges passes, and a pin on another edge, two pins swapped, a changed layer, shape size or direction, a missing or extra pin, a tie, a pin off its edge and a changed supply pin each fail (a few seconds) |
| `python3 scripts/compare_abstract.py REF NEW` | compares two hand-off LEFs shape for shape (the releases up to 3.0); with `--mode edge-order` the outline and pin positions may change, but every signal pin must keep its direction, use, layer, shape size, edge and rank along the edge, and VDD and VSS their use and layers; `--report FILE` keeps the output |
| `python3 model/lane_rate.py` | the cycle model of the lanes, crossbar and banks as built, on the stimulus of the `+test=workload` run (`--stimulus shower` the `+test=track_shower` run, `--stimulus showers` 200 random showers of its kind): the lowest lane rate at two and six lanes (0.955 and 0.761 on the workload run); with `--check RATE --tolerance PCT` it fails when its figure at the built lane count is off the measured RATE by more than PCT percent (a few seconds a run) |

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
- `runs/`: the table of runs and a record of each run that decided something; `runs/release_5_0.rst` holds release 5.0's lane count, layout and sign-off, `runs/trial_4_0.rst` holds release 4.0's floorplan plans and repair trials, `runs/release_4_0.rst` its release run, `runs/eco3.rst` ECO 3's attempts and record run, `runs/trial_1_75.rst` is the 1.75 GHz trial and closure, `runs/area_3_0.rst` release 3.0's cell area by class and the causes of its hold and repair buffers, with the trials toward release 4.0's smaller outline, `runs/release_3_0.rst` release 3.0's release run, `runs/release_2_1.rst` release 2.1's, `runs/eco2.rst` ECO 2's, `runs/release_2_0.rst` release 2.0's
- `tests/`: the mutants of the register enables and of the 1.75 GHz changes, the units' bench configuration that runs with them, a check that every mutant line matches its file once, and the abstract comparison's test
