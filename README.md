# Harlequin-SPV slice (`spv_slice`)

One slice of a liquid-argon TPC trigger's Hough-space 3D point voter. Three hit streams (U and
V induction, C collection) arrive at one hit per cycle per plane and are buffered per 32-tick
window. Six pair lanes check every U hit against the V hits near it in time, and each pair that
crosses inside the active area votes for a collection wire and tick in 16 accumulator banks.
Once a window's voting closes, every collection hit reads back its entry and emits a 128-bit
space point when the vote count reaches the threshold. The block is implemented flat in ASAP7
at 1.5 GHz (666.7 ps at SS, 0.63 V, 100 C) with 22 SRAM macros, and its power grid is fed only
from the bump map.

![Routed layout](runs/layout.png)

## Targets and results

Figures from commit 7e9f684, sign-off run recorded in `runs/signoff_final.rst`.

| target | limit | measured | run |
| --- | --- | --- | --- |
| setup at SS with 5% OCV, every mode | slack >= 0 | +13.2 ps func, +342.8 ps shift | sign-off slack |
| hold at SS, TT and FF | slack >= 0 | +7.7 ps worst (func FF) | sign-off slack |
| SLVT share of cells | at most 32% | 7.3% | own check `slvt_share` |
| static IR drop at 1.25 x workload power | at most 3% per rail | 2.46% VDD, 2.40% VSS | sign-off ir, own check `ir_margin` |
| lane pair rate, dense shower | at least 0.7 per lane | 0.765 | bench `+test=workload` |
| readout latency | at most 8 cycles | 8 | bench `+test=latency` |
| scan chain balance | within 10% | 8 chains of 2,928 to 2,929 flops | own check `scan_balance` |
| MBIST on every macro, final netlist | passes | fail map 0, 22 of 22 macros | own check `mbist_netlist` |
| clock-pin slew at typical | at most 60 ps | 38 ps | sign-off clocks |
| DRC, LVS, routing | clean | 0 violations, LVS clean | sign-off drc, lvs, routing |
| macro area | at least 13,402 um2 | 13,402.8 um2 | sign-off goals |
| size (planned about 80,000 cells) | at most 160,000 | 85,779 synthesized | sign-off size |

Outline (frozen at RTL freeze): 445.2 x 111.3 um, 49,521 um2, 62.0% utilization of the core.
Power at the workload is 90.2 mW.

## Status

Not signed off: the whole sign-off run ended SIGNOFF FAIL with 28 checks passed and one
failed (gatesim, the test-mode part of the bench run `reset_reg` on both netlists). The open
items stand in `signoff/pending` with their figures:

- gatesim `reset_reg` on the synthesized and routed netlists (test-mode part only).
- own check `clock_tree` in shift mode, where the timer gives no rising arrival behind the
  clock gates whose test enable is held at 1.

Closed: specification, reference and lane-rate models, full RTL at six lanes with combining
bank queues, the self-checking testbench (twelve runs, 30 of 30 mutants, coverage over 90%),
constraints for both modes, synthesis, floorplan, bump map and power grid, scan, clock tree,
routing, GDS and hand-off views, the project's own checks, and RTL freeze (declared in
`doc/specification.rst`).

## Build and test

| command | what it does |
| --- | --- |
| `make ci` | the test command of every landing: locked limits, macro views, testbench with coverage and mutants, synthesis, the layout through detailed routing, the floorplan check, early sign-off, routed slack and router violations against `signoff/pending`, and equivalence from the RTL to the routed netlist (about 15 minutes) |
| `make` | synthesis and placement with a picture |
| `make finish` | the layout to GDS (`build/pnr/results/asap7/spv_slice/base/6_final.*`) |
| `make handoff` | hand-off views under `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | rebuilds to GDS, runs the sign-off command and then the project's own checks (`scripts/signoff_checks.sh`); about 40 minutes, outside CI |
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
