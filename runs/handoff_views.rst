Hand-off views and their read-back
==================================

``make handoff`` writes, besides the GDS, the abstract, the netlist and the SPEF, a Liberty
model at each of SS, TT and FF, the SDC of both modes and copies of the routed database and DEF,
with a manifest that names the source of each. ``make handoff-check`` reads every view back
once with the tool an integrator would use and fails on a missing view or on any error, and
on any object that a constraint names but the netlist lacks. Both ran in the clean clone of
the whole sign-off of commit 2648af1 (``signoff_closure.rst``), right after it::

  make handoff PNR_THREADS=4
  make handoff-check

The manifest names checkout ``2648af1-dirty``, because the sign-off run had just renewed
``runs/signoff.csv`` there. The views took about a minute to write and three minutes to read
back. Every view loaded and the check passed. It judges the reads, not the slack, so the
timing figures below are for the record. The two make rules were first developed on copies of
the layout of 7e9f684 and of an earlier one from before the outline was frozen.

Views of the 2648af1 layout
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 17 25 10 15 33

   * - file
     - made by
     - corner, mode
     - read back in
     - read-back reports
   * - ``spv_slice.gds``
     - the layout flow's GDS merge
     -
     - KLayout
     - top cell spv_slice, box 0 0 445.176 111.240 um, 43 layers with shapes, 296 cells,
       fakeram_256x64 and fakeram7_128x64 empty
   * - ``spv_slice.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     -
     - OpenROAD, with the kit's tech and cell LEFs
     - CLASS BLOCK, 445.176 x 111.24 um (49,521.4 um2), 252 inputs, 173 outputs, VDD and VSS,
       signal pins on M4 and M5, obstructions on M1 to M9 and the six Vt layers
   * - ``spv_slice_ss.lib``, ``_tt``, ``_ff``
     - ``write_timing_model``, one corner a session, from the functional constraints without
       ``set_driving_cell``
     - SS, TT, FF; func
     - OpenROAD, a scene per corner, in a one-instance top
     - area 30,789.1 um2, 675 arc sets (241 setup, 238 hold, 188 clock to output, and
       width, period and clock tree arcs of each clock), clock pins core_clk and reg_clk, 89
       bits without arcs
   * - ``spv_slice.v``
     - the layout flow's final netlist
     -
     - OpenSTA, with the kit's SS Liberty and the SRAM views
     - 103,034 instances, 22 macros, 425 ports
   * - ``spv_slice.spef``
     - the layout flow's extraction
     -
     - OpenSTA, on the netlist
     - 91 unannotated drivers, all of them unused pins (77 adder carry outputs, 8 tie cells,
       6 clock buffers with no load)
   * - ``spv_slice_func.sdc``
     - ``write_sdc`` of the functional constraints with the clock tree built
     - SS; func
     - OpenSTA, on the netlist and SPEF
     - core_clk 0.667 ns, reg_clk 4 ns; the two reset inputs have no input delay and their
       three synchronizer first stages are unconstrained; setup +24.3 ps, hold +19.2 ps
   * - ``spv_slice_shift.sdc``
     - ``write_sdc`` of the shift constraints with the clock tree built
     - SS; shift
     - OpenSTA, on the netlist and SPEF
     - both clocks 5 ns; 1,024 unconstrained endpoints; setup +787.5 ps, hold +19.2 ps
   * - ``spv_slice.odb``
     - copy of ``6_final.odb``
     -
     - the place-and-route tool
     - die 445.176 x 111.24 um, 225,478 instances (22 macros), 106,990 nets, 427 pins
   * - ``spv_slice.def``
     - copy of ``6_final.def``
     -
     - OpenROAD, with the kit's LEFs and the SRAM LEFs
     - the same as the database

The SDCs are written in a session at SS, which sets the register that each port budget
counts from. The read-back keeps its summary in ``readback.txt`` beside the views::

  readback macro: LEF class BLOCK, 445.176 x 111.24 um, 49521.4 um2
  readback macro: Liberty spv_slice_ff: bits without arcs scan_en 1, test_mode 1, reg_wdata 8, scan_out 8, sp_data 71
  readback macro: ss hit_inputs earliest 241.7 ps, latest 627.6 ps after the edge
  readback macro: ss sp_outputs earliest 409.1 ps, valid 514.8 ps after the edge
  readback timing: func max worst slack 24.3 ps at u_scheduler.g_lane[3].u_lane.sum_height[14]$_DFFE_PP_/D, 0 endpoints below zero
  readback timing: shift check_setup: 1024 unconstrained endpoints
  readback timing: shift min worst slack 19.2 ps at g_bank[1].u_bank.queue[5][5]$_DFFE_PP_/SI, 0 endpoints below zero

Before and after
----------------

==============================  ========================  =========================
Read-back                       7e9f684 layout            2648af1 layout
==============================  ========================  =========================
netlist instances               102,926                   103,034
unannotated drivers             83                        91
func setup / hold (SS)          +5.8 / +22.7 ps           +24.3 / +19.2 ps
shift setup / hold (SS)         +2,141.2 / -23.4 ps       +787.5 / +19.2 ps
shift unconstrained endpoints   44,958                    1,024
model, SS hit inputs            236.1 to 612.8 ps         241.7 to 627.6 ps
model, SS sp outputs valid      520.4 ps                  514.8 ps
==============================  ========================  =========================

The 7e9f684 layout predates the constraints that check the register port crossing for hold in
shift, so its 13 hold misses on that crossing were expected; the 2648af1 layout repairs it.

Notes
-----

The timing models are written from the functional constraints, so they hold no arc for
scan_en, test_mode and scan_out, and none for sp_data[127:57] (zero by the format) or
reg_wdata[31:24] (unread). Shift must be timed flat, from the netlist, the SPEF and the shift
SDC. The place-and-route tool warns that the models leave out exceptions with ``-to`` or
``-through``, so they can be tighter than the block.

In shift, OpenSTA leaves the data inputs of the 16 banks' ``read_word`` registers (1,024)
unconstrained. With test_mode held at 1 the SRAM clock gates' test enable is a constant 1, and
the timer as installed then gives no rising edge behind those gates, so the SRAM outputs have
no launching clock. The sign-off's timer times those endpoints (+4.67 ns at SS in shift). The
other 44,958 of the 7e9f684 layout were registers behind the gates that synthesis puts in
place of register enables, which now open on scan_en alone.

In the one-instance top both clocks are propagated and every port has a zero budget, so the
slacks give the window at each group of pins against the clock edge at the slice's clock pin.
The models include the slice's own clock tree, so an input must arrive late as well as early
enough (hit inputs between 241.7 and 627.6 ps after the edge at SS, from 152.4 ps at FF), and
sp_valid and sp_data are valid 514.8 ps after the edge at SS. A top that clocks a slice's pin
and the hit finder at the same instant must make up the earliest time in its paths or its
tree.

OpenSTA gives +24.3 ps of setup in func, against +28.1 ps in sign-off, and reads SS alone, so
hold at FF stays with sign-off. The GDS holds the SRAM cells empty, since the fakeram macros
have LEF only. The abstract blocks every layer in use over the whole outline, the Vt layers
included, so a top cannot route across the slice. The Liberty area is that of the cells and
macros, not of the outline.

Unchecked here: the GDS against the LEF pins, DRC and LVS of the views, and timing at TT and
FF from the netlist, which sign-off covers.
