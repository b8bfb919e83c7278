=========================================================
ECO 2: the tick-order flags on release 2.0's spare cells
=========================================================

ECO 2 adds a sticky order_error bit per plane (spv_slice interface, section Tick order) to
release 2.0 as a metal-only ECO. The stage starts from release 2.0's routed database, which
``make finish`` rebuilds, maps the patch onto the spare kinds, gives each mapped cell a free
spare near its connections and routes only what it touched (``make eco ECO_NAME=eco2``). The
figures below are from the commit that this record lands with, on the release 2.0 layout of
this working tree, whose design inputs are those of ecadd21.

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
     - assignment
   * - spares used
     - 256 in 26 groups
     - assignment, ``make eco-spare-cells`` (512 still free)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - sign-off frozen
   * - nets rerouted
     - 431
     - sign-off frozen (bound 450)
   * - nets touched by the stage
     - 407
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
     - 2,029,188
     - 0
     - 0
   * - V1
     - 3,915,900
     - 3,916,137
     - 1,099
     - 862
   * - M2
     - 1,517,411
     - 1,519,895
     - 1,561
     - 908
   * - V2
     - 527,465
     - 528,932
     - 2,603
     - 1,136
   * - M3
     - 1,075,717
     - 1,079,660
     - 1,863
     - 600
   * - V3
     - 206,614
     - 207,730
     - 1,451
     - 335
   * - M4
     - 446,771
     - 450,312
     - 1,245
     - 182
   * - V4
     - 150,386
     - 151,479
     - 1,166
     - 73
   * - M5
     - 235,436
     - 238,788
     - 914
     - 49
   * - V5
     - 35,216
     - 35,883
     - 696
     - 29
   * - M6
     - 71,034
     - 72,973
     - 634
     - 25
   * - V6
     - 38,019
     - 38,615
     - 608
     - 12
   * - M7
     - 22,480
     - 23,383
     - 296
     - 6

M1 gains 237 shapes that lie inside existing M1, so its area does not change. V7, M8, V8 and M9
are equal. The comparison was seen to fail on a copy of release 2.0's GDS with one inverter
moved by a site (12 base layers changed). The hand-off LEF of the ECO layout equals release
2.0's pin by pin, supply pins included (``scripts/compare_abstract.py``), and
``make handoff-check`` read every view back.

Attempts at 1.5 GHz
===================

The flags do not meet timing with these spares. Six attempts were made, each from a cause read
in the paths of the one before. The figures are the ECO stage's at global route unless the row
says otherwise.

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
       assignment from the start layout's arrivals (the committed flow)
     - 256 (26)
     - -127 ps; sign-off -76.3 ps on 18 endpoints
     - see below

Three variations were tried and not kept, because they came out worse: placing every scan mux
and inverter right after its register (-707 ps), the start layout's arrivals as input delays of
the mapping (-151 ps), and a timing model refitted to attempt 6's paths (-210 ps). Before the
scripts ran with a fixed hash seed, attempt 6 gave -65 to -130 ps from run to run, which shows
how much the result depends on the order in which spares are taken.

The sign-off run of attempt 6 (``signoff run signoff/spv_slice_eco2.toml --only
logic,timing,layout,decks,project``) passed 22 checks, equivalence with the patched RTL, the rtl
check, frozen, DRC, LVS, routing, power (70.46 mW) and IR (1.46% at the workload's power) among
them, and failed these:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 12 pins over; worst spare_07_1_02/A 0.5015 ns (at most 0.32),
                g_bank[8].u_bank.sram_address[6]$_DFF_P_/SI 0.4898 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst spare_07_1_02/A 0.327 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.076294 ns (at least 0), spare_03_1_01/QN to spare_06_1_01/D;
                18 of 50397 endpoints miss, by 0.4023 ns in all

Hold passed at +8.2 ps. The design review's own timing of attempt 4 with extracted parasitics
(finding E1) gave -106.8 ps on 9 endpoints, two of them STATUS read bits behind the address
decode (finding E2).

What limits it is the spare mix near the planes. A plane's check needs 13 flops and about 70
other cells, against 2 flops and 14 gates a group, with one AO221, one OR2 and one NOR2. The
cells of one plane therefore spread over six to eight groups, and each level of the compare and
the load multiplexers crosses 30 to 70 um of wire from an x1 driver at 100 to 220 ps. The
review found that no plane-by-plane assignment fits (finding E3). The specification (section
ECO 2) gives the mix that the next spin's spare groups should hold. The misses stand in the
pending list under spv_slice_eco2:slack and spv_slice_eco2:electrical, so release 2.1 is not
signed off.

Not run
=======

The ECO's bench (the patched released runs, the close runs and the order runs) and its mutants
were not part of the sign-off run above, and its record row and own checks are not yet made.
