==================================================================
ECO 3: the charge floor on release 4.0's spare cells (not closed)
==================================================================

ECO 3 adds CHARGE_MIN, a floor on a space point's charge sum (spv_slice interface, section Charge
floor), to release 4.0 as a metal-only ECO. The stage starts from release 4.0's routed database,
which ``make finish`` rebuilds byte for byte, finds the patch against the routed netlist, maps it
onto the spare kinds, gives each mapped cell a free spare near its connections, routes only what
it touched and repairs the routed patch with free spares (``make eco ECO_NAME=eco3``). No cell is
added, removed, resized or moved. The layout does not meet 1.75 GHz, and three attempts showed
why no assignment of these spares can (section Attempts). The figures below are those of the
layout that commit a39bb3f builds and of its record run (``signoff run signoff/spv_slice_eco3.toml --record -j 8``, 32 minutes), unless a section names another.

.. image:: eco3_area.png

The picture (``scripts/eco_picture.py``) shows the area between x = 221 and 374 um and y = 49
and 100 um, with 139 of the 149 spares that the ECO took in red, released cells grey and fillers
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
     - 27
     - patch: CHARGE_MIN (8), its held copy (8), the compare halves (3), the read-back (8)
   * - registers with a changed next state
     - 289
     - patch: 280 of the readout's output stage behind one rewired net, the working
       threshold's bit 0, and the register port's read bits 0 to 7
   * - gates of the patch, as copied and as mapped onto spare forms
     - 55 and 110
     - patch, mapping (35 inverters, 4 buffers)
   * - spare buffers of the timing repair
     - 12
     - repair (one round of 12 tries); no hold buffer was kept
   * - spares used
     - 149 in 26 groups
     - assignment and repair, ``make eco-spare-cells`` (667 still free)
   * - start-layout pins left open
     - 8
     - the old drivers of the nine rewired D pins but one (``unloaded_pins.txt``)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - sign-off frozen and goals
   * - nets rerouted
     - 460
     - sign-off frozen and goals (bound 540)
   * - nets touched by the stage
     - 291 (278 before the repair)
     - stage

How the patch enters the layout
===============================

Synthesis of the patched RTL changes the next state of 289 registers. 280 of them are the
readout's output stage (queue, skid register, sp_data, their counts and the enables of their
clock gates), and all follow the threshold compare's output. Copying their cones would have put
the whole output stage's control onto spares. The patch script's new ``--rewire`` search
(``scripts/eco_patch.py``) looks among the 34 start-layout nets that lie in the cones of at least
half of the changed registers for one whose loads, driven by a net of the new netlist, give every
register behind it exactly its new next state in two random simulations of 262,144 patterns. It
found the threshold compare's last input (``net20322``, one load, into ``remap27376``), and then
that the net's own value ANDed with the inverted floor miss serves as well. The patch therefore
takes one AND and the floor's logic, and the old driver keeps its load. The equivalence of the
routed ECO netlist with the patched RTL (``make equiv-eco``) proves the rewiring. The working
threshold's bit 0 and the register port's read bits 0 to 7 take their new data from copies of
the synthesized cones, cut at nets that the layout already has, and their old drivers' outputs
are left open.

The 27 new registers are spare scan flops (SDFHx1), each ahead of a neighbour in its chain on the
neighbour's clock leaf, so none needs a spare mux. The held copies load with the working
threshold, and hang on its gated leaf without an enable mux. The chains hold 3,240 to 3,258 flops
(own check ``scan_balance``).

Attempts
========

Each attempt changed the RTL's way to the floor or the stage, from a cause read in the paths of
the one before. Figures are the stage's after routing, at its own extraction, unless the row says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - attempt
     - spares (groups)
     - worst setup
     - what limited it
   * - 1: the compare on the sum behind the tag compare, in the emit cycle, as the RTL first
       said it (``point.sum >= charge_min_held``)
     - 89 (15)
     - -305.8 ps
     - the tag compare (480 ps) ran on through the masked sum bits into four spare levels
       before the join: the read tag to the output stage's clock-gate enables
   * - 2: the compare on the raw sum, with the working threshold from 1 under a floor, so the
       tag compare stays out of the floor
     - 104 (14)
     - -301.9 ps
     - the read-back, ORed into the read multiplexer's last stage, which had 45 ps, by a spare
       69 um away (209 ps); the emit condition at -284 ps through five levels in four groups
   * - 3: the compare split around the result register (halves registered at edge 7, joined at
       edge 8), the read-back through its own register at the register port
     - 137 (23)
     - -299.3 ps
     - the read-back's enable mux from ``pending`` across groups; the held copies on the
       working threshold's gated leaf, whose slew rose to 146 ps and delayed the threshold's
       launch by 50 ps
   * - 3 with a gated register drawn to its gate, the patch's connection drivers placed first,
       one round of repair with free spares and the hold repair (the committed flow)
     - 149 (26)
     - -264.1 ps; sign-off -224.9 ps
     - the compare halves at edge 7 (-224.9 ps at sign-off), the emit condition's join, CHARGE_MIN's write
       enable and the read-back's paths; see below

Two repair settings were tried on attempt 3 and not kept: two rounds of 20 tries, stopped at
-350 ps in its first round, and a hold repair that judged a buffer by the design's worst slack,
which the review found to trade an end's setup for its hold (design review, J6).

What limits it
--------------

Release 4.0's slack on the floor's way leaves no room for a spare level. Timed at SS on release
4.0's routed database:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - where the sum or the floor passes
     - slack in 4.0
     - what a spare level costs
   * - bank macro read data to the bank's registers
     - about 90 ps
     - 
   * - the bank's selected entry (edge 6)
     - 55 to 116 ps
     - 
   * - the 16 banks' OR into the result register (edge 7)
     - 83 to 107 ps
     - two or three levels of a 4-bit compare, 150 ps and more
   * - the threshold compare's last input, where the floor joins (edge 8)
     - 56.2 ps
     - one AND 12 to 25 um away and back, 55 to 96 ps
   * - the read multiplexer into read_data
     - about 45 ps
     - one AND-OR 10 um away, 40 to 60 ps

The nearest spare groups stand 12 to 15 um from the readout's emit logic and 8 to 15 um from the
register file, on a 34.8 by 14.4 um grid, and every inverting spare is x1. An 8-bit compare takes
four or five levels, so it cannot sit in any one of these cycles, and the 8-cycle bound leaves no
spare cycle to split it further. A better assignment would move the figures, but not past zero
on the first two rows.


The record run
==============

The record run gave SIGNOFF FAIL with 27 checks passed and three failed, each now in
``signoff/pending``:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.22495 ns (at least 0), g_bank[8].u_bank.lookup_result[1]$_DFFE_PP_/QN
         to spare_05_1_02/D; 48 of 55225 endpoints miss, by 4.032 ns in all
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 107.3 ps (at most 60), spare_06_3_02/CLK; 14 of 25956 pins over
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 47 pins over; worst spare_10_2_13/A3 0.44 ns (at most 0.32)
   SIGNOFF FAIL spv_slice_eco3 (not signed off): 27 passed; failed: slack, clocks, electrical

The 48 setup misses at SS fall into five groups (``timing/func/SS/sta.tsv`` of the run):

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - ends
     - count
     - worst
     - start
   * - the compare halves' flops at edge 7
     - 3
     - -224.9 ps
     - the banks' results, through the OR and two or three spare levels
   * - CHARGE_MIN's read-back flops
     - 8
     - -188.7 ps
     - ``pending``, through each flop's enable mux across groups
   * - CHARGE_MIN's register flops
     - 8
     - -137.0 ps
     - the held address, through six levels of the write enable
   * - the output stage (13 clock-gate enables, the queue's counts, sp_valid, direct)
     - 20
     - -106.6 ps
     - the working threshold, launched late from its loaded gated leaf, through the join
   * - release 4.0's read data and the register port's read bits 0 and 2
     - 9
     - -34.9 ps
     - the held address, behind the read decode that now also drives the patch, and the
       read-back's crossing (-23.9 ps against the 571.4 ps bound)

Everything else passed: frozen (8 of 8, with the 27 spare flops as the clock tree's only new
sinks), crossings (the read-back named by its spare flops), LVS, DRC, routing, the design bench
(lane rate 0.762, latency 8), equivalence with the patched RTL, gate-level simulation, coverage,
mutants, power (84.76 mW against release 4.0's 84.64) and the goals: cells added, removed,
resized and moved 0, and 460 nets rerouted against the bound of 540. A first record run of an
earlier layout (before the review's fixes) had counted 483 against a first bound of 400, which
the specification then set at 540. Hold is +1.1 ps at FF, on sp_ready into the readout's
transfer flag (release 4.0: +1.5 ps). The routing of that end's net moved by the hold try that
was undone.

Own checks and IR
=================

``make own-checks-eco`` ran the project's own checks on the ECO layout, with their rows in
``signoff/pending`` under keys ending in ``_eco3``. Eight passed and one failed:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - result
   * - slvt_share, reset_x_rtl, reset_x_netlist
     - pass
   * - mbist_rtl, mbist_netlist
     - pass, MBIST_FAIL 0, 22 of 22 macros exercised on the patched RTL and on the ECO netlist
   * - scan_balance, scan_shift
     - pass, 8 chains of 3,240 to 3,258 flops (0.55%), each shifted through with the new flops in it
   * - clock_tree
     - fail: core_clk's clock-path slew is 175.2 ps at SS (74 pins over 70 ps), 117.0 ps at TT
       and 88.4 ps at FF, and its skew at SS 87.7 ps (release 4.0: 62.2 and 41.1 ps). The
       held copies on the working threshold's gated leaf and the leaves that took a distant new
       flop cause it (design review, J3). It stands in ``signoff/pending`` as
       ``clock_tree_eco3``; the first run, before the row, failed as unlisted.
   * - ir_margin
     - pass, 2.494% on VDD and 2.088% on VSS at 1.25 times the workload power
       (``make ir-report`` on the ECO layout at 105.9 mW, ``runs/reports/ir_report_eco3.txt``)

Hold at sp_ready
================

Release 4.0's worst hold end, sp_ready into ``u_readout.point_emitted``, stands 13 um above the
south edge, and the nearest free spare buffer is 41.9 um away, in the band above the accumulator
macros. The stage tried it (``ECO_HOLD_ENDS``): the buffer raised the end's hold from 2.9 to
42.5 ps at the stage, but took its setup from +42.4 to -58.6 ps, so the try was undone. The
sign-off read +130.7 ps of setup on that end in release 4.0, against the stage's +42.4, so the
buffer might fit at sign-off, but the stage judges by its own timing and keeps its margin. The
end stays at +1.1 ps.

GDS, abstract and spares
========================

The GDS comparison with release 4.0 (``scripts/compare_gds_layers.py``,
``runs/reports/gds_layers_eco3.txt``) found every base layer equal and these metal and via
layers changed:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - layer
     - shapes in 4.0
     - shapes in ECO 3
     - areas added
     - areas removed
   * - M1
     - 2,007,425
     - 2,007,595
     - 0
     - 0
   * - V1
     - 3,411,962
     - 3,412,132
     - 820
     - 650
   * - M2
     - 1,602,258
     - 1,604,161
     - 1,363
     - 815
   * - V2
     - 549,487
     - 550,586
     - 2,329
     - 1,230
   * - M3
     - 1,139,857
     - 1,143,118
     - 1,757
     - 728
   * - V3
     - 215,427
     - 216,456
     - 1,536
     - 507
   * - M4
     - 472,991
     - 476,689
     - 1,404
     - 388
   * - V4
     - 149,771
     - 151,057
     - 1,484
     - 198
   * - M5
     - 250,495
     - 254,144
     - 1,090
     - 142
   * - V5
     - 38,883
     - 39,552
     - 754
     - 85
   * - M6
     - 79,515
     - 81,401
     - 649
     - 69
   * - V6
     - 36,135
     - 36,701
     - 598
     - 32
   * - M7
     - 24,487
     - 25,340
     - 297
     - 11

M1 gains 170 shapes inside existing M1 (the spares' pin taps), so its area does not change. V7,
M8, V8 and M9 are equal. The hand-off views of the ECO layout were written and read back
(``runs/reports/handoff_eco3.txt``), and their LEF equals release 4.0's pin by pin, supply pins
included (``scripts/compare_abstract.py``, ``runs/reports/abstract_eco3.txt``). ``make
eco-spare-cells`` lists 149 spares used and 667 free, in the 48 groups:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - kind
     - used
     - of
     - as
   * - SDFHx1
     - 27
     - 144
     - the new registers
   * - AO32x1, AO22x1
     - 24, 15
     - 48 each
     - AND-OR terms, the write and hold muxes, AND2 and OR2 forms
   * - NAND2x1, INVx1
     - 16, 14
     - 96 each
     - compares, decodes and inversions
   * - OA211x2, NOR2x1, AOI21x1, AOI22x1, OAI21x1
     - 11, 11, 4, 5, 5
     - 48 each
     - the compare and its join
   * - AND2x2, BUFx4f
     - 3, 2
     - 48 each
     - AND2 and buffers, and 12 more spares of these and the AND-OR kinds as the repair's
       buffers
   * - TIEHIx1
     - 0
     - 48
     - 

ECO 3 against ECO 2
===================

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - 
     - ECO 2 (release 2.0's mix)
     - ECO 3 (release 4.0's mix)
   * - new registers
     - 39, each with an OA21 scan mux, a chain OR and a share of a scan-enable inverter
     - 27 scan flops, no scan spares; the held copies without an enable mux
   * - patch cells on spares
     - 256 in 26 groups
     - 137 in 26 groups
   * - repair buffers
     - 17, and 3 moves
     - 12, no move kept
   * - distance
     - levels hopping between groups up to 120 um apart
     - a longest mean connection of 93 um (a read-back OR), groups 12 to 15 um from the readout
   * - nets rerouted (bound)
     - 507 (520)
     - 460 (540)
   * - setup before repair
     - -67.5 ps at the stage, -43.2 ps at sign-off (attempt 7)
     - -269.4 ps at the stage
   * - setup after repair
     - +5.9 ps at the stage, +16.7 ps at sign-off
     - -264.1 ps at the stage, -224.9 ps at sign-off
   * - slack where the change joins release logic
     - 16.7 ps on plane U's close target
     - 56.2 ps at the emit condition, 83 to 107 ps at edge 7

ECO 2's flags were registers of their own, a cycle after the take, and its misses were levels and
wires that free spares could buffer. ECO 3's floor has to land inside the readout's tightest
cycles, where release 4.0 left less slack than a single spare level costs, so buffering and
moving spares cannot close it. The specification (ECO 3, What the spare mix lacked) gives what
the next spin needs.

Bench and mutants
=================

The patched model and bench pass every run on the patched RTL: the reference of ``make
eco-mutants ECO_NAME=eco3`` with the sign-off configuration's benches added (``--config
signoff/spv_slice_eco3.toml``) ran the 12 released runs, the 6 close runs, the 11 tick-order runs
and the 6 floor runs, 35 of 35 passing. The sign-off's own bench check runs the 12 released
runs; the other benches run in its coverage and mutants checks. ``make eco-mutants
ECO_NAME=eco3`` caught all 24 mutants of the floor's logic (``eco/eco3/mutants.txt``); that run
was made in a clone holding the same RTL, model and bench patches. The floor runs, with their
figures:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it checks
   * - ``floor_zero``
     - the floor at its reset value and written 0, THRESHOLD 0 and 1, zero sums, stale tags and
       random traffic; every window checked equal to the readout without the floor
   * - ``floor_edge``
     - nine floors, each with sums at, one below and one above it and across its halves; a
       window whose every entry fails gives no point and no READOUT_LATENCY; stale tags under a
       floor of 1 with THRESHOLD 0
   * - ``floor_saturated``
     - saturated sums under a floor of 255 emit, 254 and below do not
   * - ``floor_write``
     - read-back and address decode; writes during a readout (the window under way keeps its
       copy); a write swept over 120 readout starts, sharp to one core cycle
   * - ``floor_reset``
     - register port reset, counters_clear and MBIST leave the floor; close_windows at floors 60
       and 100; a core reset returns it to 0
   * - ``floor_shower``
     - the dense shower at a floor of 60 drops 623 of 1,133 points; lane rate 0.762, READOUT_LATENCY
       8; no figure printed

A second bench, written from the same specification, swept the write across a readout start
against THRESHOLD's own rule at each delay, which the committed bench does not. It passed the 35
runs too, but let one mutant survive (the lower half of the compare against the unheld floor),
which the committed bench's ``floor_write`` catches, so it was not kept.

Weaknesses and what was not run
===============================

* The timing-driven assignment models wires and levels roughly and does not know the required
  time of each reconnected pin; a better one would lower the figures but not past zero on the
  compare and the join (What limits it).
* The held copies load the working threshold's gated leaf (design review, J3), and the read-back
  takes enable muxes instead of the read data's gated leaf (J4). Both would be mended by the
  RTL and spare placement that the specification gives for the next spin.
* The committed bench cannot tell a write in the very cycle of a readout start from one a cycle
  later; it accepts either near that boundary. The second bench's sweep against THRESHOLD would
  close that, and the two should be merged.
* The floor's mutant catches are thin in places: three mutants fall to one run each, and the
  stale-tag check works only while the scrub has not yet cleared the old entries.
* ECO 3's own mutants take about 20 minutes and run outside CI.
* Release 4.1 is not signed off. On a clean clone of 15e6b73, ``make signoff
  SIGNOFF_ARGS="--release -j 6"`` rebuilt release 4.0's layout and ECO 3's byte for byte (86
  minutes). Release 4.0 passed (SIGNOFF PASS, 30 checks; own checks 9 of 9). ECO 3 gave SIGNOFF
  FAIL with the same figures as the record run (28 passed, record 19 of 19; slack, clocks and
  electrical open) and its own checks open on ``clock_tree_eco3``, so make exited 1.
