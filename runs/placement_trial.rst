First placement at 1.5 GHz
==========================

The 19:25 netlist (six lanes, 56,047 synthesized cells) was taken through the floorplan, the
power grid, the scan swap and stitch, global placement, placement repair and detailed
placement, with the slow and fast corners loaded. Timing is the slow corner (SS) with 5%
derates and 20 ps of setup uncertainty, clocks still ideal.

=====================  ===========  ============  ===========  ===========
Outline                Utilization  Placed cells  WNS          TNS
=====================  ===========  ============  ===========  ===========
390 x 98 um (plan)     65.6%        70,441        -243.5 ps    -106.6 ns
398.2 x 101.2 um       62.3%        70,441        -235.0 ps    -98.6 ns
=====================  ===========  ============  ===========  ===========

The worst paths were in the logic, not in the floorplan::

  u_readout.result[7]/D                    -234.98 (VIOLATED)
  u_scheduler.u_wire_slice[1][18]/D        -224.79 (VIOLATED)
  u_scheduler.g_lane[4].u_lane.fifo_count  -215.23 (VIOLATED)
  u_crossbar.launch_vote[230]/D            -185.44 (VIOLATED)
  u_sequencer.start_window[6]/D            -153.87 (VIOLATED)

The product slices of the pair scheduler added three terms through full-adder chains, the
lane FIFO's head came through a multiplexer into the crossbar's arbitration, and the
sequencer compared the three planes' first windows in one cycle. The register read data
missed its one-period crossing bound by 53 ps because the read multiplexer decoded the
reg_clk address directly.

The RTL was changed for each (lane FIFO head register, registered reset copies per unit,
precomputed coefficient multiples, a registered start-window compare, the register file's
core-side copy of the crossing's fields, the readout's skid), and the lanes went to eight;
synthesis then missed by 25 ps instead of 91 ps. A trial global route of this placement
showed 24 overflowing tracks, with M4 at 39.6% and M6 at 34.6% use, so the grid's M6 strap
pitch was left as it was.
