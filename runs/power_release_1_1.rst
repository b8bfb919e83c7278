Power of release 1.1 at the workload
====================================

Release 1.1 draws 92.3 mW at the dense-shower workload (TT, 0.7 V). Release 2.0 must stay at
or below 85 mW, so we need to know where the power goes before we choose the fixes. This record
splits the sign-off power of release 1.1 by unit, by class of cell, by clock gate and through
the clock tree. It uses ``scripts/power_breakdown.py``, which reads one sign-off output folder
and can be run again on release 2.0's.

Every figure below comes from the sign-off run of release 1.1's ECO layout, commit 680d556. Its
design inputs are those of release 1.1 (commit 088b321), and its power_mw is the 92.32 mW of
``release_1_1.rst``. Of that, 63.27 mW is the cells' power in the sign-off's instance table and
29.05 mW is the macros' assumed figure (``macro_power_mw``, from the limits file), which no
change in the logic moves.

How the breakdown is made
-------------------------

The script reads the sign-off's instance power table (``power/instances.tsv``, internal,
switching and leakage of every cell at TT with the workload's activity), the pin activity
(``activity/activity.tcl``), the parasitics (``parasitics/TT.spef``), the routed netlist
(``layout/final.v``) and ``report.json``. The timer books the switching power of a net on the
cell that drives it, so a clock buffer's row holds its own internal power and the power of its
net, wire and clock pins together. Leakage is taken out of every class and shown by threshold
voltage, and the macros come in at ``macro_power_mw``. The classes must add up to power_mw
within 0.1 mW, or the script exits 1.

The clock network is traced from the ports through buffers and clock gates down to the register
clock pins, so a buffer counts as a clock buffer because of where it sits, not because of its
name. A register is gated when a clock gate lies on its clock path. Its clock pin power is the
Liberty internal energy of the CLK pin, each ``when`` group weighted by the duty of its pins,
times the CLK pin's toggle rate. The table's slews are not in the sign-off output, so the script
takes 20 ps. On the 4,535 registers whose data pins never toggle, whose internal power is thus
their clock pin alone, the estimate comes to 0.993 of the table. The rest of a register's power
(its other pins and its output net) is the "register data" class.

Units go by instance name. The prefixes found in the netlist are ``g_plane[*].u_ingest`` and
``g_plane[*].u_buffer`` (ingest and hit buffers), ``u_scheduler`` with the lanes under
``u_scheduler.g_lane[*].u_lane``, ``u_crossbar``, ``g_bank[*].u_bank``, ``u_readout``, and for
control ``u_register_file``, ``u_register_port``, ``u_sequencer``, ``u_mbist``, the reset
synchronizers and the top-level ``reset_*`` and ``close_*`` registers. Synthesis flattened the
logic, so most gates carry no unit name (``_012345_``). Such a gate goes with the unit of the
cells that it feeds, else with those that feed it. A clock buffer or gate goes with the unit of
all the registers and macros below it, or to "clock tree, shared" when they span units. Hold,
repair and port buffers keep their own rows. The "clock mW" column of the unit table holds the
unit's clock buffers and gates and its registers' clock pins.

The tree stage leaves no DEF or Verilog in release 1.0's results, only ``4_cts.odb``, which the
open tools cannot read. We had the router read that database and write its netlist into a
scratch folder (``read_db``, then ``write_verilog 4_cts.v``), and the script traces the clock
network of that netlist in the same way as the routed one.

Commands, in a full build of release 1.1 (the scratch folder is outside the work tree)::

  python3 scripts/power_breakdown.py --signoff build/signoff/spv_slice_eco1 \
      --tree-netlist SCRATCH/4_cts.v --out SCRATCH/release_1_1.rst

The run takes about 30 seconds. ``--liberty`` names other sequential libraries (by default the
kit's TT SEQ libraries), and ``--instances``, ``--activity``, ``--spef``, ``--netlist`` and
``--report`` replace single inputs. For release 2.0 the same command takes
``--signoff build/signoff/spv_slice``.

Power by unit
-------------

=========================  =======  =========  ===========  ============  ==========  ========  ========  ======
unit                       cells    registers  internal mW  switching mW  leakage mW  clock mW  total mW  %
=========================  =======  =========  ===========  ============  ==========  ========  ========  ======
ingest and hit buffers       4,766      1,185         1.32          0.41        0.01      1.54      1.74    1.89
scheduler and lanes         26,939      7,882        12.14          4.55        0.04     13.96     16.74   18.13
crossbar                     3,142        765         1.64          0.41       0.004      1.31      2.05    2.22
accumulator banks           47,659     11,296        18.61          8.81        0.05     19.80     27.47   29.75
readout                      1,441        518         0.42          0.17       0.002      0.47      0.59    0.64
control and MBIST            6,857      1,877         2.68          0.56       0.009      3.08      3.25    3.52
clock tree, shared             635          0         3.77          4.61       0.002      8.38      8.38    9.08
hold buffers                 5,841          0         0.35          0.11       0.001      0.00      0.46    0.50
repair buffers               5,984          0         0.39          2.11        0.04      0.00      2.54    2.75
port buffers                   326          0         0.03          0.02       0.000      0.00      0.05    0.05
scan and test                  796          1        0.000         0.000       0.000     0.000     0.001   0.001
others                          80          0        0.002         0.000       0.000     0.002     0.002   0.002
fill, decap and tap cells  121,720          0         0.00          0.00        0.00      0.00      0.00    0.00
SRAM macros (assumed)           22          0                                                      29.05   31.47
sum                                                                                                92.32  100.00
=========================  =======  =========  ===========  ============  ==========  ========  ========  ======

Power by class
--------------

================================  =======  =====  ======
class                             cells    mW     %
================================  =======  =====  ======
clock-tree buffers, full rate       1,927  22.18   24.03
clock-tree buffers, behind gates    2,885   4.78    5.18
register clock pins, ungated        7,639  13.45   14.57
register clock pins, gated         15,885   4.49    4.86
clock gates                         3,087   3.63    3.93
register data                      23,524   4.69    5.08
combinational logic                60,892   6.88    7.45
hold buffers                        5,841   0.46    0.50
repair buffers                      5,984   2.50    2.71
port buffers                          326   0.05    0.05
fill, decap and tap cells         121,720   0.00    0.00
leakage, LVT                       53,247   0.03    0.04
leakage, RVT                      155,812   0.01    0.01
leakage, SLVT                      17,127   0.12    0.13
SRAM macros (assumed)                  22  29.05   31.47
sum of the classes                         92.32  100.00
sign-off power_mw                          92.32  100.00
================================  =======  =====  ======

Registers behind clock gates
----------------------------

===================  ======  ============  ===================  ========  ========================
registers            count   clock pin mW  data and leakage mW  total mW  output changes per cycle
===================  ======  ============  ===================  ========  ========================
behind a clock gate  15,885          4.49                 2.29      6.78                      0.03
not gated             7,639         13.45                 2.43     15.87                      0.09
===================  ======  ============  ===================  ========  ========================

Share of cycles each gate is open
---------------------------------

===========  =====  ================  =============
cycles open  gates  registers behind  gates' own mW
===========  =====  ================  =============
never           35               183           0.02
0 to 1%        580             3,361           0.31
1 to 2%      1,237             5,697           0.73
2 to 5%        186             1,005           0.13
5 to 10%       270             1,564           0.22
10 to 20%       63               328           0.08
20 to 50%      391             1,992           0.84
50 to 100%     325             1,755           1.29
===========  =====  ================  =============

Clock gates by the registers they drive
---------------------------------------

================  =====  =============
registers driven  gates  gates' own mW
================  =====  =============
none, a macro        22           0.43
3                    33           0.06
4                   617           0.47
5                 1,172           1.11
6                 1,243           1.56
================  =====  =============

Largest groups of ungated registers
-----------------------------------

===============================================  =========  ========  ============  ========================
ungated group                                    registers  total mW  clock pin mW  output changes per cycle
===============================================  =========  ========  ============  ========================
g_bank[*].u_bank.read_word[*]                        1,024      2.39          1.80                      0.15
g_bank[*].u_bank.arrival_vote[*]                       288      0.72          0.55                      0.14
u_crossbar.bank_vote[*]                                288      0.64          0.51                      0.14
g_bank[*].u_bank.merge_op[*]                           272      0.58          0.48                      0.09
g_bank[*].u_bank.data_op[*]                            272      0.56          0.47                      0.09
g_bank[*].u_bank.read_op[*]                            272      0.55          0.47                      0.09
u_register_file.event_count[*]                         256      0.48          0.45                      0.04
g_bank[*].u_bank.queue_occupied[*]                     256      0.48          0.46                      0.03
g_bank[*].u_bank.lookup_result[*]                      256      0.47          0.47                     0.004
g_bank[*].u_bank.key_match[*]                          256      0.47          0.46                     0.004
u_register_file.upper_next[*]                          256      0.47          0.46                     0.000
u_sequencer.wraps[*]                                   256      0.43          0.43                     0.000
g_bank[*].u_bank.merge_address[*]                      128      0.35          0.21                      0.32
g_bank[*].u_bank.sram_address[*]                       128      0.32          0.21                      0.32
g_bank[*].u_bank.data_address[*]                       128      0.32          0.21                      0.32
u_crossbar.launch_lane_vote[*]                         108      0.24          0.18                      0.17
g_bank[*].u_bank.u_sram.byte_fail[*]                   128      0.23          0.23                      0.00
u_crossbar.launch_pick[*]                               96      0.20          0.17                      0.08
u_scheduler.g_lane[*].u_lane.lane_height_max[*]         96      0.17          0.17                     0.000
u_scheduler.g_lane[*].u_lane.lane_height_min[*]         96      0.17          0.17                     0.000
===============================================  =========  ========  ============  ========================

Clock buffers by level from the port
------------------------------------

========  =====  =================  =====  ============  =====
clock     level  full-rate buffers  mW     behind gates  mW
========  =====  =================  =====  ============  =====
core_clk      1                  1   0.02             0   0.00
core_clk      2                  1   0.01             0   0.00
core_clk      3                  2   0.04             0   0.00
core_clk      4                  4   0.07             0   0.00
core_clk      5                  9   0.15             0   0.00
core_clk      6                 24   0.40             0   0.00
core_clk      7                 62   1.14             0   0.00
core_clk      8                250   4.13             1  0.000
core_clk      9                711   8.16         1,078   1.48
core_clk     10                599   5.72         1,688   2.85
core_clk     11                225   2.22           118   0.47
core_clk     12                  6   0.05             0   0.00
reg_clk       1                  1  0.005             0   0.00
reg_clk       2                  1  0.004             0   0.00
reg_clk       3                  2  0.004             0   0.00
reg_clk       4                  3  0.006             0   0.00
reg_clk       5                  4   0.01             0   0.00
reg_clk       6                  5   0.02             0   0.00
reg_clk       7                  6   0.02             0   0.00
reg_clk       8                 11   0.02             0   0.00
========  =====  =================  =====  ============  =====

Clock buffers by cell
---------------------

===================  =================  =====  ============  ====
cell                 full-rate buffers  mW     behind gates  mW
===================  =================  =====  ============  ====
BUFx12f_ASAP7_75t_L                611  10.57            58  0.26
BUFx24_ASAP7_75t_L                   2   0.02           601  2.40
BUFx4_ASAP7_75t_L                  829   6.27         2,212  2.06
BUFx8_ASAP7_75t_L                  485   5.33            14  0.07
===================  =================  =====  ============  ====

Loads per clock buffer
----------------------

================  =================  ====  ============  ====
loads on its net  full-rate buffers  mW    behind gates  mW
================  =================  ====  ============  ====
1                               138  0.80            35  0.03
2                               327  2.63           448  0.31
3                               227  2.24         1,700  1.69
4                               126  1.70            57  0.12
5 to 8                          538  8.95           645  2.65
9 to 16                         543  5.49             0  0.00
17 to 32                         28  0.38             0  0.00
================  =================  ====  ============  ====

Clock wire capacitance
----------------------

==============  =======  =======  =======  ==========
clock nets      nets     wire pF  mean fF  largest fF
==============  =======  =======  =======  ==========
port                  2    0.001     0.30        0.40
full-rate tree    1,927     3.47     1.80       27.63
behind gates      5,972     4.79     0.80       28.65
all clock nets    7,901     8.26     1.05       28.65
every net       108,183   126.34     1.17
==============  =======  =======  =======  ==========

The SPEF holds wire capacitance alone (PIN_CAP NONE), so its net totals are taken as they are.

Clock nets with the most wire
-----------------------------

======================  ===================  =====  =======  ============
net                     driver               loads  wire fF  switching mW
======================  ===================  =====  =======  ============
clknet_0__027111_       BUFx24_ASAP7_75t_L       4    28.65         0.000
clknet_4_2_0_reg_clk    BUFx12f_ASAP7_75t_L      2    27.63         0.004
clknet_0__027112_       BUFx12f_ASAP7_75t_L      3    24.24         0.000
clknet_leaf_0__027527_  BUFx12f_ASAP7_75t_L      2    23.42         0.001
clknet_0__027557_       BUFx12f_ASAP7_75t_L      3    20.36         0.001
clknet_5_2__f_reg_clk   BUFx12f_ASAP7_75t_L      1    19.07         0.003
clknet_0__027015_       BUFx24_ASAP7_75t_L       2    16.46          0.01
clknet_0__027726_       BUFx12f_ASAP7_75t_L      6    16.18         0.001
clknet_0__027045_       BUFx24_ASAP7_75t_L       6    15.35         0.003
clknet_0__026796_       BUFx24_ASAP7_75t_L       6    15.20          0.01
======================  ===================  =====  =======  ============

Clock cells added after the tree was built
------------------------------------------

===================  ==========  ======  =====  =======  =======
cells on clock nets  tree stage  routed  added  removed  resized
===================  ==========  ======  =====  =======  =======
clock buffers             4,818   4,812      0        6        0
clock gates               3,087   3,087      0        0        0
===================  ==========  ======  =====  =======  =======

=======  =========================  =================  ======
change   instance                   cell               mW now
=======  =========================  =================  ======
removed  clkbuf_leaf_1455_core_clk  BUFx4_ASAP7_75t_L
removed  clkbuf_leaf_1456_core_clk  BUFx4_ASAP7_75t_L
removed  clkbuf_leaf_1605_core_clk  BUFx4_ASAP7_75t_L
removed  clkbuf_leaf_1606_core_clk  BUFx4_ASAP7_75t_L
removed  clkbuf_leaf_1648_core_clk  BUFx4_ASAP7_75t_L
removed  clkbuf_leaf_1649_core_clk  BUFx4_ASAP7_75t_L
=======  =========================  =================  ======

Tree stage: ``4_cts.v``.

Checks
------

==================================  =============================================================  =======
check                               figure                                                         verdict
==================================  =============================================================  =======
netlist instances with a power row  104,488 of 104,488                                             pass
clock ports                         core_clk, reg_clk                                              pass
classes add up to power_mw          92.322 against 92.322 mW (within 0.1 mW)                       pass
units add up to power_mw            92.322 against 92.322 mW (within 0.1 mW)                       pass
clock pin model on idle registers   4,535 registers, model 0.993 of their internal power at 20 ps  pass
==================================  =============================================================  =======

What it shows
-------------

The clock takes most of the logic's power. Clock buffers, clock gates and register clock pins
add up to 48.5 mW, which is 53% of the block and 77% of the 63.3 mW that is not macro power.
The largest single item after the macros is the full-rate tree, 22.2 mW in 1,927 buffers. The
levels 8 to 10 hold 1,560 of them and 18.0 mW, and the 611 BUFx12f alone take 10.6 mW. Next are
the clock pins of the 7,639 ungated registers, 13.5 mW, although those registers change their
output in only 0.09 of the cycles on average. Behind the gates, 15,885 registers cost 4.5 mW at
their clock pins and 4.8 mW in buffers.

By unit, the accumulator banks take 27.5 mW and the scheduler with its lanes 16.7 mW. In both,
the clock is most of it (19.8 and 14.0 mW). The shared upper tree takes 8.4 mW, the repair
buffers 2.5 mW and the hold buffers 0.5 mW.

A few things we did not expect:

- 651 of the 3,087 gates reach their registers through a single buffer, and 601 of those
  buffers are BUFx24, the tree's root cell, each for five or six registers. They take 2.4 mW.
- 138 full-rate buffers drive a single load, 102 of them a single clock gate.
- No gate drives fewer than three registers. 33 drive three, 617 four, 1,172 five and 1,243
  six. The 22 gates in the SRAM wrappers drive only their macro.
- 35 gates never open during the workload (183 registers, in ``u_readout.queue``), and 580 more
  open in under 1% of the cycles. On the other side, 325 gates are open in more than half of
  the cycles, so their 1,755 registers save little for the gate and buffer that they pay for.
- Several large ungated groups hardly ever change during the workload:
  ``u_register_file.upper_next`` (256 registers, 239 of them never), ``u_sequencer.wraps``
  (256, about once in 2,700 cycles), the lanes' ``lane_height_max`` and ``lane_height_min``
  (192) and the MBIST fail bits ``g_bank[*].u_bank.u_sram.byte_fail`` (128, never). Their clock
  pins take about 1.5 mW. The banks' ``read_word`` (1,024 registers, 2.4 mW) changes in 0.15 of
  the cycles.
- The clock nets hold 8.3 pF of the block's 126.3 pF of wire. The nets with the most wire are
  behind gates, such as ``clknet_0__027111_`` with 28.7 fF for four loads, and the reg_clk net
  ``clknet_4_2_0_reg_clk`` with 27.6 fF for two.
- The later repairs added no clock buffer. The tree stage had 4,818, release 1.0's routed
  layout has the same 4,818 with the same cells, and release 1.1's has 4,812, since ECO 1
  removed six leaf buffers (``eco1.rst``). The 5,841 hold buffers and 5,984 repair buffers all
  sit on data paths.

Checks, and what was not checked
--------------------------------

The script's own check was seen to fail on bad inputs. With the row of
``clkbuf_leaf_1_core_clk`` removed from a copy of the instance table, it exited 1 with::

  power_breakdown: 1 netlist instances have no power row, the first clkbuf_leaf_1_core_clk

With that row's internal power raised by 0.5 mW in another copy, it exited 1 with::

  power_breakdown: classes add up to power_mw: 92.822 against 92.322 mW
  power_breakdown: units add up to power_mw: 92.822 against 92.322 mW

A table row cut short and a missing input file gave exit 1 with the line or the file named.

The clock pin split rests on one slew for every register clock pin. It is checked only on the
idle registers (0.993), and the Liberty energies move by about 3% between 5 and 40 ps. The
units of unnamed logic follow connectivity and are a best guess at the borders between units.
The macro power is the limits file's assumed figure, so the breakdown says nothing about how
the macros' real power splits.
