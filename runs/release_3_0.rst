Release 3.0
===========

Release 3.0 is the 1.75 GHz grade of the slice (571.4 ps at SS): a new layout of release 2.1's
function, with ECO 2's tick-order flags in the RTL, at release 2.1's outline, pins, pin order and
bump map. The RTL changes and the flow settings that took it from the trial's -66.5 ps to a
layout that meets the clock are in the run record of the 1.75 GHz trial (``trial_1_75.rst``)
and the specification (section Stage budget).

Two runs sign it off:

* ``signoff run signoff/spv_slice.toml --record -j 8`` on the layout that the committed flow
  builds at 2e2f587 (synthesis, then the flow to GDS with its default threads), in a clone with
  the locked files beside it. It wrote release 3.0's figures to ``signoff.csv``: SIGNOFF PASS,
  29 checks passed (frozen, antenna, levels and faults not applicable, the record written, not
  compared), in 35 minutes. The commits after 2e2f587 up to 2673af0 change the units' bench, the
  mutant lists, the read-back's clock and documents, none of which the layout or the sign-off
  reads.
* ``make signoff SIGNOFF_ARGS="--release -j 8"`` on a clean clone of 2673af0, the commit that
  holds the renewed ``signoff.csv``, with an empty build folder. It synthesized the RTL, built
  the layout to GDS and ran the sign-off and the own checks. The sign-off gave SIGNOFF PASS with
  the release bars and nothing open: 30 checks passed, and the record check 19 of 19, every
  figure equal to the record run's. The own checks passed 9 of 9. The whole run took
  49 minutes of wall-clock time, and make exited 0. Its routed DEF and its synthesized
  netlist equal the record run's byte for byte.

================================  ==========================  ==========================
Figure                            release 2.1 (8ecc9db)       release 3.0
================================  ==========================  ==========================
core_clk period                   666.7 ps                    571.4 ps
verdict                           SIGNOFF PASS                SIGNOFF PASS
own checks                        9 of 9                      9 of 9
power at the workload (TT)        70.45 mW                    86.87 mW (bound 99.0)
setup, func / shift at SS         +16.7 / +1,077.6 ps         +10.0 / +920.1 ps
hold, worst (FF)                  +8.2 ps                     +1.8 ps
IR drop at 1.25x (own check)      1.83% / 1.75%               2.45% / 2.29%
clock skew, largest (own check)   35.3 ps                     43.1 ps
clock-path slew (own check, SS)   65.5 ps                     61.9 ps
scan chains                       2,939 to 2,954              3,240 to 3,241
SLVT share                        7.66%                       12.56%
synthesized cells                 85,658 (patched RTL)        95,934
registers                         23,562 (folded RTL)         25,928
lane rate, readout latency        0.765, 8                    0.762, 8
abstract                          equal to 2.0's              equal to 2.1's, pin by pin
================================  ==========================  ==========================

Worst paths
-----------

The five worst setup and hold endpoints of each mode at sign-off (record run,
``scripts/worst_paths.py``):

====  ==========  ==========  ===========================  ===============================================
mode  check       slack (ps)  start                        end
====  ==========  ==========  ===========================  ===============================================
func  setup SS    +10.0       scan_in[5]                   u_register_file.upper_next[178]
func  setup SS    +18.2       hit_u_valid                  g_plane[0].u_ingest.head_window[9]
func  setup SS    +24.1       hit_c_valid                  g_plane[2].u_ingest.idle_count[15]
func  setup SS    +24.1       hit_v_valid                  g_plane[1].u_ingest.idle_count[15]
func  setup SS    +25.1       hit_u_valid                  g_plane[0].u_ingest.head_window[5]
func  hold FF     +1.8        sp_ready                     u_readout.point_emitted
func  hold FF     +8.6        reg_wdata[1]                 u_register_port.request_data[1]
func  hold FF     +8.9        u_crossbar.bank_vote[35]     u_crossbar.bank_vote[36]
func  hold FF     +8.9        reg_wdata[7]                 u_register_port.request_data[7]
func  hold FF     +9.2        g_bank[6].u_bank.voting_tag  g_bank[6].u_bank.written_tag[0]
shift setup SS    +920.1      scan_en                      u_register_file.cycle_count[18]
shift setup SS    +920.6      scan_en                      u_register_file.cycle_count[16]
shift hold FF     +1.8        sp_ready                     u_readout.point_emitted
shift hold FF     +8.6        reg_wdata[1]                 u_register_port.request_data[1]
====  ==========  ==========  ===========================  ===============================================

In func the worst setup endpoint is a scan flop's scan input from its port: with scan_en held
at 0 the sign-off still times the scan input against its setup, from the 300 ps input delay of
scan_in. The first functional path is a plane's link valid into its head window (+18.2 ps). The
worst hold is the sp_ready port into the readout's transfer flag at FF, +1.8 ps with the port's
minimum input delay of 0; the flow's own report had +2.1 ps as its worst hold, against the
10 ps that its repairs aim for at global route. It is the first endpoint to watch if the chip's
sp_ready arrives with no delay of its own.

Power by class
--------------

From the sign-off's power tables of the record run (``scripts/power_breakdown.py``):

================================  =======  =====  ======
class                             cells    mW     %
================================  =======  =====  ======
clock-tree buffers, full rate       1,444  11.75   13.53
clock-tree buffers, behind gates    1,079   5.62    6.47
register clock pins, ungated        2,874   5.93    6.83
register clock pins, gated         23,055   9.88   11.37
clock gates                         1,758   3.17    3.65
register data                      25,929   5.24    6.04
combinational logic                68,975   7.76    8.93
hold buffers                        4,430   0.52    0.60
repair buffers                      6,513   2.72    3.13
port buffers                          324   0.08    0.09
spare cells                           864   0.00    0.00
leakage, LVT, RVT and SLVT                 0.21    0.25
SRAM macros (specified)                22  33.97   39.10
sum                                        86.87  100.00
================================  =======  =====  ======

By unit (the scheduler and lanes hold the lanes' new carry stage and one-hot selects, the banks
the queue's per-entry adders and early verdict):

=========================  =======  =========  ===========  ============  ==========  ========  ========  ======
unit                       cells    registers  internal mW  switching mW  leakage mW  clock mW  total mW  %
=========================  =======  =========  ===========  ============  ==========  ========  ========  ======
ingest and hit buffers       5,096      1,332         1.59          0.55        0.01      1.75      2.15    2.48
scheduler and lanes         27,142      8,954         9.93          3.90        0.05     10.61     13.88   15.98
crossbar                     3,167        765         1.50          0.60       0.006      1.30      2.10    2.42
accumulator banks           54,708     12,480        15.98          9.27        0.09     17.03     25.34   29.17
readout                      1,398        518         0.32          0.09       0.004      0.26      0.42    0.48
control and MBIST            6,683      1,879         1.51          0.43        0.01      1.73      1.96    2.25
clock tree, shared             249          0         1.26          2.43       0.000      3.69      3.69    4.24
hold buffers                 4,430          0         0.39          0.13       0.001      0.00      0.52    0.60
repair buffers               6,513          0         0.37          2.35        0.03      0.00      2.75    3.17
port buffers                   324          0         0.03          0.05       0.001      0.00      0.08    0.09
scan and test                  661          1        0.000         0.000       0.000     0.000     0.000   0.001
spare cells                    864          0         0.00          0.00       0.000      0.00     0.000   0.000
others                          81          0        0.002         0.001       0.000     0.002     0.002   0.003
fill, decap and tap cells  121,302          0         0.00          0.00        0.00      0.00      0.00    0.00
SRAM macros (assumed)           22          0                                                      33.97   39.10
sum                                                                                                86.87  100.00
=========================  =======  =========  ===========  ============  ==========  ========  ========  ======

The README compares the classes with release 2.0's. The macros' share rises with their
specified power (1.75 and 0.934 mW each), and the clock network's with the clock: the tree, the
clock gates and the registers' clock pins draw 36.4 mW in all, against 28.1 mW at release 2.0.

On the same layout
------------------

* ``make ir-report`` at 1.25 times the workload power: 108.6 mW (cells 52.9 mW, macros 34.0 mW, both
  at 1.25 times), fed from the bump map's 38 VDD and 37 VSS points, gave 17.1 mV (2.45%) on VDD
  and 16.0 mV (2.29%) on VSS at worst, both between a pair of accumulator macros
  (``reports/ir_report_3_0.txt``, maps ``ir_3_0_vdd.png`` and ``ir_3_0_vss.png``).
* The hand-off views, with the shift models at SS and FF, each corner's Liberty in a session of
  its own, were written by ``make handoff`` and read back by ``make handoff-check``
  (``reports/handoff_3_0.txt``): every view reads, and the top's timing over the models has no
  endpoint below zero.
* The hand-off LEF equals release 2.1's in size, in every pin's direction, use, layer and shape,
  and in the 75 supply pin shapes (``reports/abstract_3_0.txt``). Release 2.1's LEF was made by
  ``make handoff`` on ECO 2's layout, rebuilt from a clone of 8ecc9db.
* ``make spare-cells`` lists 816 free spare cells in 48 groups.

The sign-off's mutant draw caught 28 of 30 (one more proved equivalent) and 19 of 20 of the
control mutants. Its survivors: a lane's task_idle stuck at 1 as its geometry copies' enable,
known from release 2.1 and caught only by the units' bench run ``lane_geometry``; a plane's
window_moved stuck at 0 in its lag flag, and a bank's merged charge losing bit 0 in one queue
slot, both in logic changed for 1.75 GHz. The last two get checks in the units' bench and lines
in ``tests/grade_mutants.txt`` (``lag_held_ignores_window_move``, ``merge_charge_bit0_lost``).

Not run, or open
----------------

* The metal-only ECO stages were not run on release 3.0's spare mix (``eco/README.rst``).
* The worst hold margin is +1.8 ps at sign-off, on the sp_ready port (above).
