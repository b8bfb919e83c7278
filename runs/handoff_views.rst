Hand-off views and their read-back
==================================

``make handoff`` now writes, besides the GDS, the abstract, the netlist and the SPEF, a Liberty
model at each of SS, TT and FF, the SDC of both modes and copies of the routed database and DEF,
with a manifest that names the source of each. ``make handoff-check`` reads every view back
once with the tool an integrator would use and fails on a missing view or on any error, and
on any object that a constraint names but the netlist lacks. We ran both on copies of two
routed layouts, with the constraints of commit d936708 (scan_en free and both clocks
synchronous in shift):

- the layout of the sign-off run at commit 7e9f684 (outline 445.176 x 111.24 um), recorded in
  Sign-off at the frozen outline,
- an earlier layout from before the outline was frozen (389.988 x 97.74 um), on which the two
  make rules were developed.

The commands were these, with the layout and the SRAM views copied to a scratch folder::

  views="<copy>/views/fakeram_256x64.lib <copy>/views/fakeram7_128x64.lib"
  make handoff HANDOFF_LAYOUT=<copy>/layout HANDOFF_DIR=<copy>/out PNR_THREADS=4 VIEW_LIBS="$views"
  make handoff-check HANDOFF_DIR=<copy>/out VIEW_LIBS="$views"

The views take about 35 seconds to write and about two minutes to read back. Both layouts
passed, and no view failed to load. The check judges the reads, not the slack, so the timing
figures below are for the record.

Views of the 7e9f684 layout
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
     - top cell spv_slice, box 0 0 445.176 111.240 um, 43 layers with shapes, 288 cells,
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
     - area 30,876.4 um2, 675 arc sets (241 setup, 238 hold, 188 clock to output, and
       width, period and clock tree arcs of each clock), clock pins core_clk and reg_clk, 89
       bits without arcs
   * - ``spv_slice.v``
     - the layout flow's final netlist
     -
     - OpenSTA, with the kit's SS Liberty and the SRAM views
     - 102,926 instances, 22 macros, 425 ports
   * - ``spv_slice.spef``
     - the layout flow's extraction
     -
     - OpenSTA, on the netlist
     - 83 unannotated drivers, all of them unused pins (75 adder carry outputs, 8 tie cells)
   * - ``spv_slice_func.sdc``
     - ``write_sdc`` of the functional constraints with the clock tree built
     - SS; func
     - OpenSTA, on the netlist and SPEF
     - core_clk 0.667 ns, reg_clk 4 ns; the two reset inputs have no input delay and their
       three synchronizer first stages are unconstrained; setup +5.8 ps, hold +22.7 ps
   * - ``spv_slice_shift.sdc``
     - ``write_sdc`` of the shift constraints with the clock tree built
     - SS; shift
     - OpenSTA, on the netlist and SPEF
     - both clocks 5 ns; 44,958 unconstrained endpoints; setup +2,141.2 ps, hold -23.4 ps at
       13 endpoints
   * - ``spv_slice.odb``
     - copy of ``6_final.odb``
     -
     - the place-and-route tool
     - die 445.176 x 111.24 um, 224,050 instances (22 macros), 106,884 nets, 427 pins
   * - ``spv_slice.def``
     - copy of ``6_final.def``
     -
     - OpenROAD, with the kit's LEFs and the SRAM LEFs
     - the same as the database

The SDCs are written in a session at SS, which sets the register that each port budget
counts from. The read-back keeps its summary in ``readback.txt`` beside the views::

  readback macro: LEF class BLOCK, 445.176 x 111.24 um, 49521.4 um2
  readback macro: Liberty spv_slice_ff: bits without arcs scan_en 1, test_mode 1, reg_wdata 8, scan_out 8, sp_data 71
  readback macro: ss hit_inputs earliest 236.1 ps, latest 612.8 ps after the edge
  readback macro: ss sp_outputs earliest 414.1 ps, valid 520.4 ps after the edge
  readback timing: func max worst slack 5.8 ps at u_scheduler.g_lane[2].u_lane.sum_wire[17]$_DFFE_PP_/D, 0 endpoints below zero
  readback timing: shift min worst slack -23.4 ps at u_register_file.held_address[7]$_DFFE_PP_/D, 13 endpoints below zero

Both layouts
------------

==============================  ========================  =========================
Read-back                       earlier layout            7e9f684 layout
==============================  ========================  =========================
outline (LEF, GDS, DEF)         389.988 x 97.74 um        445.176 x 111.24 um
netlist instances               100,077                   102,926
unannotated drivers             182                       83
func setup / hold (SS)          -2.7 / +0.9 ps            +5.8 / +22.7 ps
shift setup / hold (SS)         +181.2 / -37.8 ps         +2,141.2 / -23.4 ps
shift unconstrained endpoints   20,530                    44,958
model, SS hit inputs            170.8 to 543.7 ps         236.1 to 612.8 ps
model, SS sp outputs valid      484.1 ps                  520.4 ps
==============================  ========================  =========================

Notes
-----

The timing models are written from the functional constraints, so they hold no arc for
scan_en, test_mode and scan_out, and none for sp_data[127:57] (zero by the format) or
reg_wdata[31:24] (unread). Shift must be timed flat, from the netlist, the SPEF and the shift
SDC. The place-and-route tool warns that the models leave out exceptions with ``-to`` or
``-through``, so they can be tighter than the block.

In the one-instance top both clocks are propagated and every port has a zero budget, so the
slacks give the window at each group of pins against the clock edge at the slice's clock pin.
The models include the slice's own clock tree, so an input must arrive late as well as early
enough (hit inputs between 236.1 and 612.8 ps after the edge at SS, from 153.8 ps at FF), and
sp_valid and sp_data are valid 520.4 ps after the edge at SS. A top that clocks a slice's pin
and the hit finder at the same instant must make up the earliest time in its paths or its
tree.

OpenSTA gives +5.8 ps of setup in func, against +13.2 ps in sign-off and +5.5 ps in the
flow's own final report, and reads SS alone, so hold at FF stays with sign-off. In shift, the
13 hold misses lie on the register port crossing (u_register_port.request_address into
u_register_file.held_address). The constraints of commit d936708 check that crossing's hold in
shift, and the 7e9f684 layout predates them, so the final layout, which repairs it, must be
read back again. The 44,958 unconstrained endpoints in shift are the registers behind the
clock gates that test_mode held open in the 7e9f684 netlist, the open clock-tree item of that
sign-off.

The GDS holds the SRAM cells empty, since the fakeram macros have LEF only. The abstract
blocks every layer in use over the whole outline, the Vt layers included, so a top cannot route
across the slice. The Liberty area is that of the cells and macros, not of the outline.

Unchecked here: the GDS against the LEF pins, DRC and LVS of the views, and timing at TT and
FF from the netlist, which sign-off covers.
