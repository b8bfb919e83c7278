=========================================================
ECO 2: the tick-order flags on release 2.0's spare cells
=========================================================

ECO 2 adds a sticky order_error bit per plane (spv_slice interface, section Tick order) to
release 2.0 as a metal-only ECO. The stage starts from release 2.0's routed database, which
``make finish`` rebuilds, maps the patch onto the spare kinds, gives each mapped cell a free
spare near its connections, routes only what it touched, and then repairs the routed patch's
timing with free spares (``make eco ECO_NAME=eco2``). The figures below are those of the layout
that commit d83b008 builds from release 2.0's, whose design inputs are those of ecadd21, and of
its record run, unless a section names another; the later commits rebuild the same layout byte
for byte.

.. image:: eco2_area.png

The picture (``scripts/eco_picture.py``) shows the area between x = 123 and 318 um and y = 42
and 100 um, with 260 of the 273 spares that the ECO took in red, released cells grey and fillers
pale.

The change in cells and nets
============================

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - quantity
     - count
     - source
   * - new registers
     - 39
     - patch (13 a plane)
   * - registers with a changed next state
     - 3
     - patch (read data bits 7 to 9, patched as old data OR decode AND flag)
   * - gates of the patch, mapped onto spare forms
     - 115
     - mapping (52 inverters, 10 buffers)
   * - scan muxes, chain ORs and scan-enable inverters
     - 39, 39, 24
     - assignment (each new flop ahead of a flop whose clock leaf buffer stands near it, one
       new flop a leaf)
   * - spare buffers of the timing repair
     - 17
     - repair (15 AND2x2 with joined inputs, one OR2x2, one AO32x1)
   * - cells of the patch moved to another spare by the repair
     - 3
     - repair (an OA21x2 and a repair buffer swapped with another cell, an inverter moved)
   * - spares used
     - 273 in 27 groups
     - assignment and repair, ``make eco-spare-cells`` (495 still free)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - sign-off frozen and goals
   * - nets rerouted
     - 507
     - sign-off frozen and goals (bound 520)
   * - nets touched by the stage
     - 456 (432 before the repair)
     - stage

The sign-off's frozen check keeps ports, pins, pin order, outline, placement, base layers and
the clock tree, the 39 spare flops that became registers being the tree's only new sinks, and
passed 8 of 8 items. The GDS comparison with release 2.0 (``scripts/compare_gds_layers.py``)
found every base layer equal, and these metal and via layers changed:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - layer
     - shapes in 2.0
     - shapes in ECO 2
     - areas added
     - areas removed
   * - M1
     - 2,028,951
     - 2,029,218
     - 0
     - 0
   * - V1
     - 3,915,900
     - 3,916,167
     - 1,194
     - 927
   * - M2
     - 1,517,411
     - 1,519,982
     - 1,726
     - 1,088
   * - V2
     - 527,465
     - 528,946
     - 2,882
     - 1,401
   * - M3
     - 1,075,717
     - 1,079,828
     - 2,097
     - 766
   * - V3
     - 206,614
     - 207,822
     - 1,690
     - 482
   * - M4
     - 446,771
     - 450,563
     - 1,407
     - 305
   * - V4
     - 150,386
     - 151,538
     - 1,300
     - 148
   * - M5
     - 235,436
     - 238,970
     - 1,017
     - 109
   * - V5
     - 35,216
     - 35,919
     - 780
     - 77
   * - M6
     - 71,034
     - 72,916
     - 639
     - 67
   * - V6
     - 38,019
     - 38,542
     - 567
     - 44
   * - M7
     - 22,480
     - 23,270
     - 277
     - 19

M1 gains 267 shapes that lie inside existing M1, so its area does not change. V7, M8, V8 and M9
are equal. The comparison was seen to fail on a copy of release 2.0's GDS with one inverter
moved by a site (12 base layers changed). The hand-off LEF of the ECO layout equals release
2.0's pin by pin, supply pins included (``scripts/compare_abstract.py``), and
``make handoff-check`` read every view back.

Attempts at 1.5 GHz
===================

Mapped and assigned, the flags do not meet timing with these spares. Seven attempts at the
mapping and the assignment were made, each from a cause read in the paths of the one before,
and an eighth repaired the routed patch with free spares, which met it. The figures are the ECO
stage's at global route unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - attempt
     - spares (groups)
     - worst setup
     - what limited it
   * - 1: compare in the cycle of the take, mapped for area, nearest spares
     - 155 (26)
     - -629 ps (placement estimate)
     - nine spare levels after the head decision, which leaves about 120 ps
   * - 2: take and offset registered first, compare a cycle later (the RTL of the patch)
     - 212 (25)
     - -283 ps
     - seven levels hopping between groups 37 um apart
   * - 3: mapped for depth, half-perimeter moves and swaps
     - 224 (25)
     - -188 ps
     - x1 flops and gates driving 40 to 70 um nets
   * - 4: data one level to each flop (AO32 scan mux with an inverted scan enable)
     - 219 (27)
     - -157 ps; sign-off -93.6 ps on 5 endpoints
     - scan muxes took the AND-OR spares that the logic needed
   * - 5: OA21 scan mux with the chain ORed on B, neighbours from the register's own unit
     - 258 (27)
     - -174 ps
     - the muxes freed AND-OR spares, but the spread stayed
   * - 6: fanout of three in the mapping, one scan-enable inverter a group, timing-driven
       assignment from the start layout's arrivals
     - 256 (26)
     - -127 ps; sign-off -76.3 ps on 18 endpoints, 12 slew pins
     - the own clock check failed: several new flops on one leaf, or far from its buffer,
       gave 73.5 ps of clock-path slew (limit 70)
   * - 7: the new flop ahead of a flop whose leaf buffer stands near it, one new flop a leaf
     - 256 (26)
     - -99 ps; sign-off -43.2 ps on 14 endpoints, 13 slew pins
     - x1 drivers of long nets, and the ECO's taps on loaded nets of the start layout
   * - 8: attempt 7 routed, then repaired with free spares as buffers and cells moved to nearer
       spares, each try kept only if the extracted timing improves (the committed flow)
     - 273 (27)
     - +5.9 ps at the stage's extraction; sign-off +16.7 ps, no slew over the limit
     - met; see Repair of the routed patch

Four variations were tried and not kept, because they came out worse: placing every scan mux
and inverter right after its register (-707 ps), the start layout's arrivals as input delays of
the mapping (-151 ps), a timing model refitted to attempt 6's paths (-210 ps), and, after
attempt 7, a neighbour chosen also by the distance of the chain flop ahead of it, which drives
the new scan OR (-130 ps). Before the
scripts ran with a fixed hash seed, attempt 6 gave -65 to -130 ps from run to run, which shows
how much the result depends on the order in which spares are taken.

The record run of attempt 7 (``signoff run signoff/spv_slice_eco2.toml --record -j 8`` at
0fffabc) passed 27 checks and gave SIGNOFF FAIL: setup -43.2 ps on 14 endpoints and 13 pins over
the slew limit of 320 ps stood open, and the nets rerouted (463) were over their first bound of
450, which the specification then set at 520. The worst endpoints were existing paths of plane
U's close target, which had +16.7 ps in release 2.0 and lost about 60 ps to the ECO's tap on
the plane's window reach (review finding E6), then paths inside the check, and STATUS read bits
behind the address decode (finding E2). What limited it is the spare mix near the planes: a
plane's check needs 13 flops and about 70 other cells, against 2 flops and 14 gates a group, so
its cells spread over six to eight groups, and each level crosses 30 to 70 um of wire from an x1
driver (finding E3). The specification (section ECO 2) gives the mix that the next spin's spare
groups should hold.

Repair of the routed patch
==========================

The misses of attempt 7 had two causes that spares can mend without moving a cell: x1 spares
and flops driving nets of 40 to 150 um (a spare flop's QN drove 27.6 fF to a cell 150 um away,
with 441 ps of slew), and the patch's taps on loaded nets of the start layout (plane U's window
reach drove a new scan OR 58 um away besides its own loads, and slowed the close target's paths
by 40 ps). ``flow/eco_repair.tcl`` runs in the ECO stage after the patch is routed. Each round
extracts the layout with the kit's rules and times it at both corners. It lists the loaded nets
(slew over 120 ps or 6 fF) of the paths under a 10 ps margin, and the nets that the ECO touched
with a slew over 260 ps. For each, slew misses first, then the paths from the worst, it tries a
free spare wired as a buffer within 25 um of the driver (an AND2x2 with joined inputs or an
OR2x2 first, then the x1 AND-OR forms with the rest of their inputs on the tie), in front of the
sinks with slack to spare, of the far sinks, or of the farthest branch. Then each cell of the
patch on a path still under the margin may move to a spare of its own form where its nets are
shorter, swapping with the cell of the patch there. Each try is routed by incremental global and
detailed routing, extracted and timed, and kept only if a cost falls by at least 5 ps: twenty
times the worst shortfall under the margin, plus the shortfall summed over endpoints, plus 50
ps for each pin of a touched net over 300 ps of slew and five times the worst excess; hold must
stay at its figure or 2 ps. A try that is not kept is undone and its nets routed again.

The stage's own extraction read setup 24 ps worse than the sign-off's on attempt 7 (-67.5
against -43.2 ps): the stage's timing with the sign-off's parasitics gave -49.2 ps, so 18 ps come
from the extraction (the sign-off sets the cut resistances itself) and 6 ps from the rest of the
timing setup. The stage's margin and slew limit therefore sit inside the sign-off's. The rounds on ECO 2 (``repair.log``
beside the database):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - round
     - tries
     - buffers kept
     - moves kept
     - setup (stage)
     - slews over 300 ps
   * - routed patch
     - 
     - 
     - 
     - -67.5 ps
     - 27 (worst 469 ps)
   * - 1
     - 38
     - 13
     - 2
     - -46.8 ps
     - 4 (worst 473 ps)
   * - 2
     - 14
     - 2
     - 1
     - -1.7 ps
     - 0 (worst 271 ps)
   * - 3
     - 7
     - 2
     - 0
     - +5.1 ps
     - 0
   * - 4
     - 2
     - 0
     - 0
     - +5.9 ps
     - 0 (worst 270 ps)

The buffers that decided it: the tap on plane U's window reach behind an AND2 next to its
register (with that try the worst setup at the stage went from -68.1 to -41.8 ps), the long QN nets of
spare flops behind an AND2 or OR2 beside the flop, five slew nets of the patch, and 11 of the 14
sinks of the address decode's inverter, those with slack to spare, behind an AND2 that a later
swap moved into the group beside the read data registers. Forty-one tries were undone.

The settings came from three comparisons at the stage, each read from its cause, not swept:

* A first repair without the farthest-branch kind, without the stage's own slew limit and with
  no margin ended at -10.7 ps at the stage. Its sign-off slack and electrical checks (``--only
  slack,electrical``, on a working tree of 1135c3d with the repair's first version) gave setup
  +1.6 ps and hold +8.2 ps, and 3 pins at 321.0 to 321.2 ps of slew against 320. A net that fans
  out two ways (a spare flop's QN to sinks 83 and 66 um off in opposite directions) could not
  be mended by one buffer, hence the farthest-branch kind; and the stage's slews ran a few ps
  under the sign-off's, hence its own limit of 300 ps and the 10 ps margin.
* The spares near the register file are few, and tries that gained under a ps took them first:
  with a gain of 1 ps asked, the read bits ended at -12.5 ps at the stage, since no AND2 was left
  within reach of the decode's inverter; with 5 ps, at +5.9 ps; with 10 ps, too few tries were
  kept and the slew misses stayed (-30.4 ps, 3 slews over 300 ps).
* A reach of 15 um left several nets with no buffer; 25 um served them.

The committed flow (94ccbe7, with the settings in ``eco/eco2/settings.mk``) gave the same
database at 4 and 8 threads, and the change to read the extraction through a SPEF file
(2ae8926) gave the same 17 buffers, 3 moves and database byte for byte. Its sign-off slack,
electrical, frozen and goals checks (``--only``, on the working tree of 94ccbe7) passed at setup
+16.7 ps and hold +8.2 ps with no slew over 320 ps and 507 nets rerouted.

Weaknesses of the repair, found in its runs: it is greedy, and its result depends on the order
of the tries (putting the slew nets first moved the first repair's end figure by 22 ps); an
undone try's nets are routed again and do not always get their old routes back, which moved the
worst setup by up to 12 ps; each try extracts the whole layout, so the stage takes about 11
minutes; and the rerouted nets, 507, leave 2.5% under the bound of 520, which was set before the
repair.

Record run
==========

``signoff run signoff/spv_slice_eco2.toml --record -j 8`` on a clean clone of d83b008 (38
minutes) gave SIGNOFF PASS with 30 checks passed and antenna, levels, faults and record not
applicable, and wrote ECO 2's row of ``runs/signoff.csv`` (``runs/reports/signoff_eco2_record.txt``):

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        10 of 10 items passed
   figures: bench_lane_pair_rate=0.765 bench_readout_latency=8 synth_cells=85658 die_area_um2=49521
            power_mw=70.446 period_ns=0.66667 setup_slack_ns=0.01669 hold_slack_ns=0.008213
   SIGNOFF PASS spv_slice_eco2: 30 passed; not applicable: antenna, levels, faults, record

Setup is +16.7 ps at SS in func and hold +8.2 ps, the same worst figures as release 2.0; the
bench ran the released runs, the close runs and the order runs; equivalence and the rtl check
compared the routed netlist with the patched RTL. The mutants check passed with one survivor in
its draw of the control group (a lane's task_idle stuck at 1 as its geometry copies' enable),
which the sign-off's bench cannot tell and the units' bench run ``lane_geometry`` catches (``make
power-mutants``, 76 of 76); the sign-off's benches do not include the units' bench.

``make ir-report`` on this layout at 1.25 times its workload power (88.06 mW) gave 1.83% on VDD
and 1.75% on VSS (``runs/reports/ir_report_eco2.txt``). The hand-off views of the ECO layout,
with the shift models, were written and read back (``runs/reports/handoff_eco2.txt``), and their
LEF equals release 2.0's pin by pin (``runs/reports/abstract_eco2.txt``). ``make equiv-eco
ECO_NAME=eco2`` proved the synthesized patched netlist equal to the patched RTL and the ECO's
routed netlist equal to that netlist (EQUIVALENT in both steps). ``make eco-spare-cells`` lists
273 spares used and 495 free.

Rebuilt from a clean checkout
=============================

``make signoff SIGNOFF_ARGS="--release -j 8"`` on a clean clone of 8ecc9db rebuilt release 2.0's
layout and ECO 2 with its repair from the committed files, and the sign-off of ECO 2 then met
every figure of the record run of d83b008 (record check 19 of 19) and passed 31 checks with the
release bars, nothing open; the own checks on the ECO layout passed 9 of 9 (``release_2_1.rst``).
Before the repair, a clean clone of 1e6c2dc had rebuilt attempt 7's routed DEF and frozen table
byte for byte.

Checks written for this ECO
===========================

``scripts/compare_gds_layers.py`` was seen to fail on a copy of release 2.0's GDS with one
inverter moved by a site. The scan trace's new branch was seen to fail on a copy of the ECO
netlist in which one chain OR's scan-enable input was moved to another net ("chain 4: the scan
mux of spare_04_2_00 has no OR of the inverted scan enable and the chain"); it had also failed
on the first ECO layout, whose NOR2 inverters it did not yet know. For the repair's buffers the
trace evaluates a spare's function with its inputs on one signal and the rest on the tie, and
follows it as a buffer or an inverter; the own checks' self-test plants a spare AND2 with one
input on its tie between two flops of a chain and sees the trace fail ("passes through
AND2x2"); ``make -f scripts/checks.mk check-selftest`` caught 10 of 10 planted faults
(``runs/reports/own_checks_selftest_repair.txt``).

Not run
=======

The design review of ECO 2 was not repeated for the repair. The repair adds buffers and moves
cells of the patch and is meant to change no function: the sign-off's equivalence proved the
repaired routed netlist equal to the patched RTL, and gate simulation, the bench, the four-state
reset runs and the scan shift ran on it and passed. Its effect on hold was judged by the
sign-off (+8.2 ps, as before).
