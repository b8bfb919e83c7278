=====================================================
ECO 1: the close command on release 1.0's layout
=====================================================

ECO 1 adds CONTROL.close_windows (spv_slice interface, section Closing the windows) to the
signed-off slice without a new layout. The stage starts from release 1.0's routed database,
which ``make finish`` rebuilds bit for bit, copies in the logic of the changed registers, and
routes only what it touched. The figures below come from ``make finish eco`` and the ECO's
whole sign-off on a clean clone of commit 680d556 (``signoff run signoff/spv_slice_eco1.toml
--record``), and the figures before the change from the release 1.0 leg of the same
``make signoff`` on a clean clone of 173fbcf, whose release inputs are those of 680d556.

.. image:: eco1_area.png

The picture shows the area between x = 178 and 229 um and y = 69 and 93 um, with 1,379 of the
1,460 new cells in red; the rest lie further out, among them the register file's new flop.
Released cells are grey and fillers pale.

The change in cells and nets
============================

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - quantity
     - count
     - source
   * - registers with a changed next state
     - 244
     - patch (201 of them behind a clock gate whose enable changed)
   * - gates copied from the synthesized patched RTL
     - 754
     - patch
   * - new registers, as scan flops
     - 89
     - patch
   * - selects and inverters in place of the new registers' clock gates
     - 92
     - patch
   * - pins reconnected
     - 233
     - patch (193 data pins, 40 clock gate enables)
   * - repair and hold buffers
     - 525
     - ECO stage
   * - cells added
     - 1,460
     - sign-off frozen (fillers not counted)
   * - cells removed
     - 6
     - sign-off frozen (the six unloaded leaf clock buffers)
   * - cells moved, cells resized
     - 0, 0
     - sign-off frozen
   * - nets rerouted
     - 2,454
     - sign-off frozen
   * - nets touched by the stage
     - 2,180
     - ECO stage
   * - fillers taken out under new cells, filler pieces added
     - 1,460, 736
     - ECO stage
   * - router violations, antenna violations
     - 0, 0
     - ECO stage; global route left 16 gcell edges one track over

The six buffers removed are ``clkbuf_leaf_1455_core_clk``, ``clkbuf_leaf_1456_core_clk``,
``clkbuf_leaf_1605_core_clk``, ``clkbuf_leaf_1606_core_clk``, ``clkbuf_leaf_1648_core_clk``
and ``clkbuf_leaf_1649_core_clk``. The new flops joined the chain ahead of their nearest flop,
whose clock leaf they share, and the chains now hold 2,928 to 2,965 flops (1.25% apart).

The frozen check compared the layout with release 1.0's and passed all seven items: ports,
pins, pin order, outline, placement and the clock tree unchanged but for the exceptions that
the stage writes into ``signoff/spv_slice_eco1.frozen.toml`` (the six buffers and the 89 new
sinks). Its figures against the ECO's own targets (spv_slice specification, section ECO 1):

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - measured
   * - cells_added
     - at most 1,900
     - 1,460
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 2,800
     - 2,454

Timing
======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - setup, worst of each mode at SS
     - +28.1 ps func, +844.2 ps shift
     - +14.1 ps func, +836.1 ps shift
   * - hold, worst of every mode and corner
     - +7.7 ps
     - +5.7 ps (func/FF)
   * - the flow's final report, setup and hold
     - +23.9 ps, +7.0 ps
     - +5.4 ps, +5.6 ps
   * - clock-path slew at SS (own check clock_tree, limit 70 ps)
     - 59.0 ps
     - 66.2 ps, at the clock pin of a new flop (``reach_window[1]`` of U)

The five worst paths of each mode before the change (release 1.0 leg):

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - slack (ps)
     - group
     - startpoint
     - endpoint
   * - func
     - setup SS
     - +28.1
     - core_clk
     - ``u_scheduler.v_low_height[4]$_DFF_P_``
     - ``u_scheduler.v_height_term[27]$_DFF_P_``
   * - func
     - setup SS
     - +28.4
     - core_clk
     - ``sp_ready``
     - ``u_readout.direct$_DFF_P_``
   * - func
     - setup SS
     - +31.1
     - core_clk
     - ``u_scheduler.g_lane[3].u_lane.select_v_height_term[3]$_DFFE_PP_``
     - ``u_scheduler.g_lane[3].u_lane.sum_height[14]$_DFFE_PP_``
   * - func
     - setup SS
     - +31.2
     - core_clk
     - ``g_plane[0].u_ingest.window[0]$_DFFE_PP_``
     - ``g_plane[0].u_ingest.lag_held$_DFF_P_``
   * - func
     - setup SS
     - +31.6
     - core_clk
     - ``u_sequencer.held_window[1]$_DFF_P_``
     - ``u_sequencer.start_window[6]$_DFFE_PP_``
   * - func
     - hold FF
     - +7.7
     - core_clk
     - ``u_scheduler.g_lane[5].u_lane.active_charge[4]$_DFFE_PP_``
     - ``u_scheduler.g_lane[5].u_lane.select_u_charge[7]$_DFFE_PP_``
   * - func
     - hold FF
     - +8.1
     - core_clk
     - ``g_bank[9].u_bank.queue[9][0]$_DFFE_PP_``
     - ``g_bank[9].u_bank.queue[11][7]$_DFFE_PP_``
   * - func
     - hold FF
     - +8.1
     - core_clk
     - ``u_scheduler.g_lane[1].u_lane.active_valid$_DFFE_PP_``
     - ``u_scheduler.v_product_charge[5]$_DFF_P_``
   * - func
     - hold FF
     - +8.6
     - core_clk
     - ``g_bank[7].u_bank.queue[5][0]$_DFFE_PP_``
     - ``g_bank[7].u_bank.queue_increment[5][2]$_DFFE_PP_``
   * - func
     - hold FF
     - +8.7
     - core_clk
     - ``g_bank[8].u_bank.queue[9][1]$_DFFE_PP_``
     - ``g_bank[8].u_bank.queue[8][2]$_DFFE_PP_``
   * - shift
     - setup SS
     - +844.2
     - core_clk
     - ``scan_en``
     - ``clockgate$_801``
   * - shift
     - setup SS
     - +845.5
     - core_clk
     - ``scan_en``
     - ``clockgate$_800``
   * - shift
     - setup SS
     - +864.1
     - core_clk
     - ``scan_en``
     - ``clockgate$_776``
   * - shift
     - setup SS
     - +864.7
     - core_clk
     - ``scan_en``
     - ``clockgate$_813``
   * - shift
     - setup SS
     - +864.7
     - core_clk
     - ``scan_en``
     - ``clockgate$_842``
   * - shift
     - hold FF
     - +7.7
     - core_clk
     - ``u_scheduler.g_lane[5].u_lane.active_charge[4]$_DFFE_PP_``
     - ``u_scheduler.g_lane[5].u_lane.select_u_charge[7]$_DFFE_PP_``
   * - shift
     - hold FF
     - +8.1
     - core_clk
     - ``g_bank[9].u_bank.queue[9][0]$_DFFE_PP_``
     - ``g_bank[9].u_bank.queue[11][7]$_DFFE_PP_``
   * - shift
     - hold FF
     - +8.1
     - core_clk
     - ``u_scheduler.g_lane[1].u_lane.active_valid$_DFFE_PP_``
     - ``u_scheduler.v_product_charge[5]$_DFF_P_``
   * - shift
     - hold FF
     - +8.6
     - core_clk
     - ``g_bank[7].u_bank.queue[5][0]$_DFFE_PP_``
     - ``g_bank[7].u_bank.queue_increment[5][2]$_DFFE_PP_``
   * - shift
     - hold FF
     - +8.7
     - core_clk
     - ``g_bank[8].u_bank.queue[9][1]$_DFFE_PP_``
     - ``g_bank[8].u_bank.queue[8][2]$_DFFE_PP_``

And after it (ECO 1):

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - slack (ps)
     - group
     - startpoint
     - endpoint
   * - func
     - setup SS
     - +14.1
     - core_clk
     - ``hit_v_valid``
     - ``g_plane[1].u_ingest.newest_window[9]$_DFFE_PP_``
   * - func
     - setup SS
     - +15.3
     - core_clk
     - ``hit_c_valid``
     - ``g_plane[2].u_ingest.newest_window[7]$_DFFE_PP_``
   * - func
     - setup SS
     - +16.4
     - core_clk
     - ``u_register_file.timeout[2]$_DFFE_PP_``
     - ``g_plane[0].u_ingest.buffer_window[9]$_DFFE_PP_``
   * - func
     - setup SS
     - +17.3
     - core_clk
     - ``g_plane[2].u_ingest.window[1]$_DFFE_PP_``
     - ``g_plane[2].u_ingest.head_window[8]$_DFF_P_``
   * - func
     - setup SS
     - +17.6
     - core_clk
     - ``g_plane[1].u_ingest.window[1]$_DFFE_PP_``
     - ``g_plane[1].u_ingest.buffer_window[10]$_DFFE_PP_``
   * - func
     - hold FF
     - +5.7
     - core_clk
     - ``g_plane[2].u_ingest.buffer_window[5]$_DFFE_PP_``
     - ``u_sequencer.candidate_window[27]$_DFF_P_``
   * - func
     - hold FF
     - +5.9
     - core_clk
     - ``u_sequencer.v_count[7]$_DFFE_PP_``
     - ``u_scheduler.partial_charge[3]$_DFF_P_``
   * - func
     - hold FF
     - +7.5
     - core_clk
     - ``u_scheduler.v_tag_entry[3]$_DFFE_PP_``
     - ``u_scheduler.v_flight_entry[3]$_DFF_P_``
   * - func
     - hold FF
     - +7.7
     - core_clk
     - ``u_scheduler.g_lane[5].u_lane.active_charge[4]$_DFFE_PP_``
     - ``u_scheduler.g_lane[5].u_lane.select_u_charge[7]$_DFFE_PP_``
   * - func
     - hold FF
     - +8.1
     - core_clk
     - ``g_bank[9].u_bank.queue[9][0]$_DFFE_PP_``
     - ``g_bank[9].u_bank.queue[11][7]$_DFFE_PP_``
   * - shift
     - setup SS
     - +836.1
     - core_clk
     - ``scan_en``
     - ``clockgate$_801``
   * - shift
     - setup SS
     - +837.4
     - core_clk
     - ``scan_en``
     - ``clockgate$_800``
   * - shift
     - setup SS
     - +856.0
     - core_clk
     - ``scan_en``
     - ``clockgate$_776``
   * - shift
     - setup SS
     - +856.5
     - core_clk
     - ``scan_en``
     - ``clockgate$_813``
   * - shift
     - setup SS
     - +856.6
     - core_clk
     - ``scan_en``
     - ``clockgate$_842``
   * - shift
     - hold FF
     - +5.7
     - core_clk
     - ``g_plane[2].u_ingest.buffer_window[5]$_DFFE_PP_``
     - ``u_sequencer.candidate_window[27]$_DFF_P_``
   * - shift
     - hold FF
     - +5.9
     - core_clk
     - ``u_sequencer.v_count[7]$_DFFE_PP_``
     - ``u_scheduler.partial_charge[3]$_DFF_P_``
   * - shift
     - hold FF
     - +7.5
     - core_clk
     - ``u_scheduler.v_tag_entry[3]$_DFFE_PP_``
     - ``u_scheduler.v_flight_entry[3]$_DFF_P_``
   * - shift
     - hold FF
     - +7.7
     - core_clk
     - ``u_scheduler.g_lane[5].u_lane.active_charge[4]$_DFFE_PP_``
     - ``u_scheduler.g_lane[5].u_lane.select_u_charge[7]$_DFFE_PP_``
   * - shift
     - hold FF
     - +8.1
     - core_clk
     - ``g_bank[9].u_bank.queue[9][0]$_DFFE_PP_``
     - ``g_bank[9].u_bank.queue[11][7]$_DFFE_PP_``

Power and IR drop
=================

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - power at the workload
     - 92.1 mW
     - 92.3 mW
   * - sign-off IR drop at 1x, VDD and VSS
     - 1.72%, 1.82%
     - 1.73%, 1.78%
   * - ``make ir-report`` at 1.25x, VDD and VSS
     - 2.16%, 2.27%
     - 2.16% VDD, 2.23% VSS

The drop maps of ``make ir-report`` on the ECO's layout, VDD and then VSS:

.. image:: ir_eco1_vdd.png

.. image:: ir_eco1_vss.png

What failed on the way
======================

* The first draft took the target as the latest of the three planes' windows through the
  released lead logic. Copied into the layout, that path missed setup by 313 ps. The target
  now comes from registers of each plane's reach.
* The design review found two serious and four minor faults before the layout took the change
  (spv_slice design review, section Review of ECO 1). Their fixes grew the patch from 514 to
  935 cells.
* With 4,096 random patterns the patch missed five registers whose change needs many inputs
  at once, and the equivalence of the ECO's netlist with the patched RTL came out
  inconclusive. With 262,144 patterns it finds 244, the same as with 131,072 under another
  seed, and the netlists are proved equal.
* A partial sign-off found 15 hit data ports wired straight to new logic and a scan path from
  a new flop 0.7 ps short of hold at FF. The patch now takes a port's buffered copy, and a new
  flop shares the clock leaf of the flop that it precedes in the chain.
* A hold margin of 15 ps in the stage's repair slowed the hit input paths through the touched
  nets to -7.7 ps in the flow's report. It is back at the release's 5 ps.
* The frozen check counts no fillers, so it failed on a list of the fillers taken out. They are
  now listed in ``removed_fillers.txt`` beside the layout.
* The sign-off takes at most twelve bench runs, which the released runs fill. The close runs
  stand as a second bench of the same top.
* The own scan_balance check failed on the first chain order file, which numbered the lockup
  latch as a flop.
* The first ECO sign-off stopped when the disk filled with scratch builds. Run again, it failed
  its parasitics, power and IR checks: the new registers had plain brackets in their names,
  where the released ones keep the netlist's escaped brackets, so the DEF named them
  differently from the extraction. They are now named alike (680d556), which left the layout
  otherwise as it was.

Checks of the ECO's own
=======================

``make equiv-eco`` proved the synthesized patched RTL equal to that RTL and the ECO's routed
netlist equal to the synthesized one (tools/equiv_eco1.txt). ``make eco-mutants`` caught 19 of the
19 mutants of the new logic with the released runs and the close runs, and it failed with a
bench of close_m4 alone, where 7 survived (runs/reports/eco_mutants_selftest.txt). The own
checks on the ECO's layout: PASS, 9 of 9.

Hand-off views
==============

``make handoff HANDOFF_LAYOUT=build/eco1/pnr/results/asap7/spv_slice/eco1
HANDOFF_DIR=build/eco1/handoff`` wrote the views of the ECO's layout, the shift models at SS and
FF among them, and ``make handoff-check`` read them all back
(runs/reports/handoff_eco1.txt). Some lines of it:

.. code-block:: text

   readback database: spv_slice, die 445.176 x 111.24 um, 226208 instances (22 macros), 108448 nets, 427 pins
   readback shift: spv_slice_shift_ss scan_in: 8 of 8 bits with setup and hold (core_clk 7, reg_clk 1), 16 arc sets
   readback shift: spv_slice_shift_ss scan_en: setup and hold against core_clk, reg_clk, 4 arc sets
   readback shift: spv_slice_shift_ss scan_out: 8 of 8 bits with clock to output (core_clk 8), 16 arc sets
   readback timing: shift min worst slack 19.2 ps at g_bank[1].u_bank.queue[5][5]$_DFFE_PP_/SI, 0 endpoints below zero
