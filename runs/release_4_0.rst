Release 4.0
===========

Release 4.0 is release 3.0's RTL and targets in the smaller outline of the area-recovery
derivative: 419.958 x 104.760 um (43,995 um2) against 445.176 x 111.240 um (49,521 um2). The
outline, floorplan, pins and grid are derived in the specification (Floorplan, Pins, Power
grid), their review is in the design review (H1 to H14), and the trials that chose the floorplan
and the repair settings are in ``trial_4_0.rst``.

Two runs sign it off:

* ``make signoff SIGNOFF_ARGS="--record -j 8"`` in the working clone, on the layout that the
  committed flow builds at bdef308 (synthesis, then the flow to GDS at 8 threads), with the
  locked files beside it. It wrote release 4.0's figures to ``signoff.csv``: SIGNOFF PASS,
  29 checks passed (frozen, antenna, levels and faults not applicable, the record written, not
  compared), and the own checks passed 9 of 9, in 43 minutes. The commits after bdef308 up to
  49c2479 change documents and records alone, none of which the layout or the sign-off reads.
* ``make signoff SIGNOFF_ARGS="--release -j 8"`` on a clean clone of 49c2479, the commit that
  holds the renewed ``signoff.csv``, with an empty build folder. It synthesized the RTL, built
  the layout to GDS and ran the sign-off and the own checks. The sign-off gave SIGNOFF PASS with
  the release bars and nothing open: 30 checks passed, and the record check 19 of 19, every
  figure equal to the record run's. The own checks passed 9 of 9. The whole run took 42 minutes
  of wall-clock time, and make exited 0. Its routed DEF and its synthesized netlist equal the
  record run's byte for byte (``reports/release_4_0.txt``, ``reports/own_checks_4_0.txt``).

================================  ==========================  ==========================
Figure                            release 3.0 (2673af0)       release 4.0
================================  ==========================  ==========================
die                               445.176 x 111.240 um        419.958 x 104.760 um
core utilization, placed/routed   65.4% / 67.3%               73.7% / 74.8%
verdict                           SIGNOFF PASS                SIGNOFF PASS
own checks                        9 of 9                      9 of 9
power at the workload (TT)        86.87 mW                    84.64 mW (bound 99.0)
setup, func / shift at SS         +10.0 / +920.1 ps           +26.4 / +930.7 ps
hold, worst (FF)                  +1.8 ps                     +1.5 ps
IR drop at 1.25x (own check)      2.45% / 2.29%               2.49% / 2.09%
clock skew, largest (own check)   43.1 ps                     41.1 ps
clock-path slew (own check, SS)   61.9 ps                     62.2 ps
scan chains                       3,240 to 3,241              3,240 to 3,241
SLVT share                        12.56%                      7.36%
hold buffers, repair buffers      4,430, 7,150                1,946, 6,644
synthesized cells                 95,934                      95,934
lane rate, readout latency        0.762, 8                    0.762, 8
abstract                          equal to 2.1's, pin by pin  3.0's pins on the same edges in the same order
================================  ==========================  ==========================

Worst paths
-----------

The five worst setup and hold endpoints of each mode at sign-off (record run,
``scripts/worst_paths.py``):

====  ==========  ==========  ===============================================  ===============================================
mode  check       slack (ps)  start                                            end
====  ==========  ==========  ===============================================  ===============================================
func  setup SS    +26.4       u_scheduler.g_lane[3].u_lane.carry_wire_term[0]  u_scheduler.g_lane[3].u_lane.sum_wire[15]
func  setup SS    +26.9       u_scheduler.g_lane[1].u_lane.carry_wire_term[0]  u_scheduler.g_lane[1].u_lane.sum_wire[16]
func  setup SS    +28.3       u_scheduler.g_lane[1].u_lane.carry_wire_term[0]  u_scheduler.g_lane[1].u_lane.sum_wire[17]
func  setup SS    +31.4       hit_c_valid                                      g_plane[2].u_ingest.head_window[3]
func  setup SS    +32.1       u_scheduler.u_height_selects[4]                  u_scheduler.u_height_product[83]
func  hold FF     +1.5        sp_ready                                         u_readout.point_emitted
func  hold FF     +4.0        hit_v_data[18]                                   g_plane[1].u_ingest.head_window[1]
func  hold FF     +4.5        g_bank[11].u_bank.merged_word[33]                g_bank[11].u_bank.u_sram.u_macro
func  hold FF     +5.2        g_bank[1].u_bank.sram_address[6]                 g_bank[1].u_bank.u_sram.u_macro
func  hold FF     +5.7        g_bank[1].u_bank.sram_address[7]                 g_bank[1].u_bank.u_sram.u_macro
shift setup SS    +930.7      scan_en                                          clockgate$_1639
shift setup SS    +946.3      scan_en                                          clockgate$_1677
shift setup SS    +946.4      scan_en                                          clockgate$_615
shift setup SS    +946.4      scan_en                                          clockgate$_632
shift setup SS    +946.6      scan_en                                          clockgate$_1679
shift hold FF     +1.5        sp_ready                                         u_readout.point_emitted
shift hold FF     +4.0        hit_v_data[18]                                   g_plane[1].u_ingest.head_window[1]
shift hold FF     +4.5        g_bank[11].u_bank.merged_word[33]                g_bank[11].u_bank.u_sram.u_macro
shift hold FF     +5.2        g_bank[1].u_bank.sram_address[6]                 g_bank[1].u_bank.u_sram.u_macro
shift hold FF     +5.7        g_bank[1].u_bank.sram_address[7]                 g_bank[1].u_bank.u_sram.u_macro
====  ==========  ==========  ===============================================  ===============================================

The worst setup endpoint in func is a lane's carry-save sum, with 26.4 ps to spare, where
release 3.0's worst was a scan input from its port (+10.0 ps). No miss was left after routing,
so no post-route repair stage was needed or run on this layout.

The worst hold endpoint is the one of release 3.0: the sp_ready port into the readout's
transfer flag at FF, now +1.5 ps against +1.8 ps. The port's minimum input delay of 0 counts from
the mean clock arrival at the port registers (145.3 ps at FF on this path), while the flag's
clock arrives 26.5 ps later (171.8 ps). The input buffer, one hold buffer (BUFx4, 17.8 ps) and
the AND in front of the flag give 41.2 ps of data delay, against that skew, 8 ps of uncertainty
and 5.2 ps of hold time. In release 3.0 the same path had 25.8 ps of skew, 43.5 ps of data delay
(a repair inverter pair in place of the hold buffer) and 7.9 ps of hold time at an SDFHx3, so
the two margins differ by the sum of those small changes. The flow's own report had this end as
its worst hold too (+2.8 ps), below the 10 ps that its repair aims for. As in release 3.0, the
chip's own delay on sp_ready adds to the margin.

Cell area and power by class
----------------------------

Cell area from ``make cell-area-routed``, in um2 (``trial_4_0.rst`` also has the placed areas):

================  ============  ============
class             release 3.0   release 4.0
================  ============  ============
logic             7,339.8       7,288.4
registers         9,536.8       9,475.9
clock tree        904.4         853.8
scan              72.3          71.8
repair buffers    530.6         480.8
hold buffers      363.9         157.0
spares            119.0         119.0
taps              241.2         234.4
macros            13,402.8      13,402.8
all cells         32,510.8      32,083.8
share of core     67.3%         74.8%
================  ============  ============

Power from the sign-off's power tables of the record runs (``scripts/power_breakdown.py``), mW:

================================  ============  ============
class                             release 3.0   release 4.0
================================  ============  ============
clock-tree buffers, full rate     11.75         11.29
clock-tree buffers, behind gates  5.62          5.05
register clock pins, ungated      5.93          5.79
register clock pins, gated        9.88          9.72
clock gates                       3.17          3.19
register data                     5.24          5.14
combinational logic               7.76          7.56
hold buffers                      0.52          0.27
repair buffers                    2.72          2.44
port buffers                      0.08          0.05
leakage, LVT, RVT and SLVT        0.21          0.13
SRAM macros (specified)           33.97         34.00
total                             86.87         84.64
================================  ============  ============

The 2.2 mW that release 4.0 saves comes from the shorter wires of the smaller core (823,694 um
of signal wire against 898,253 um) and the tree's shorter nets, and from the hold and repair
buffers that it no longer carries.

On the same layout
------------------

* ``make ir-report`` at 1.25 times the workload power: 105.8 mW (cells 50.6 mW, macros 34.0 mW,
  both at 1.25 times), fed from the bump map's 38 VDD and 37 VSS points, gave 17.45 mV (2.49%)
  on VDD, between accumulator macros 4 and 5, and 14.61 mV (2.09%) on VSS, between the U and
  V buffer macros (``reports/ir_report_4_0.txt``, maps ``ir_4_0_vdd.png`` and
  ``ir_4_0_vss.png``). The design review had estimated 2.2 to 2.7% on VDD (H4).
* The hand-off views, with the shift models at SS and FF, each corner's Liberty in a session of
  its own, were written by ``make handoff`` and read back by ``make handoff-check``
  (``reports/handoff_4_0.txt``).
* ``scripts/compare_abstract.py --mode edge-order`` found the hand-off LEF's 425 signal pins
  with the same names, directions, uses, layers and sizes as release 3.0's, each on its edge in
  the same order, and VDD and VSS with their use and layer, 38 and 37 shapes
  (``reports/abstract_4_0.txt``). The reference is release 3.0's hand-off LEF, made by ``make
  handoff`` on a build of 2673af0. The same comparison failed, as it must, on a copy of the new
  LEF with reg_wdata[24] moved to the north edge (``FAIL (2 differences)``: its edge, and its
  shape, which then lay across the edge).
* ``make spare-cells`` listed 816 free spare cells in 48 groups, and the floorplan check passed
  on the placed design (73.7% of the core against its 74%, density 72.9% outside the macro
  pairs).

What was not run
----------------

The metal-only ECO stages were not run on this layout, as on release 3.0's. The demand by layer
at global route is mapped in ``trial_4_0.rst`` (``congestion_4_0.png``).
