Power spin: the runs that chose the fixes
=========================================

Release 1.1 drew 92.3 mW at the workload, and release 2.0 must draw at most 85.0 mW. The power
record of release 1.1 (``power_release_1_1.rst``) showed that the clock network took 48.5 of the
63.3 mW that are not the macros'. These runs judged the fixes of the specification's section on
power, first on release 1.0's placement and then as whole layouts with the sign-off's power
check. Power figures are the sign-off's workload power at TT unless a row says otherwise.

Clock tree trials on release 1.0's placement
--------------------------------------------

We took release 1.0's placed database, built the tree again with each setting, put the SRAM
clock pins back, and priced the result at TT with placement parasitics and the pin activity of
release 1.1's sign-off run (scratch scripts, not in the tree). The first row reproduces release
1.0's tree: its 27.8 mW of tree buffers is within 1 mW of the sign-off's 27.0.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - tree setting
     - buffers
     - levels
     - skew (ps)
     - tree buffers (mW)
     - cells without macros (mW)
   * - release 1.0: -max_skew 30, x4 to x12, x24 root
     - 4,818
     - 12
     - 23.2
     - 27.8
     - 63.4
   * - -max_skew 66
     - 3,903
     - 9
     - 30.2
     - 22.7
     - 58.3
   * - -max_skew 66, -load_ratio 1.0, x12 root
     - 2,826
     - 9
     - 27.9
     - 22.2
     - 58.0
   * - as above with x2 to x12 buffers
     - 3,836
     - 9
     - 28.9
     - 20.2
     - 55.9
   * - as above with the gates swapped to ICGx3
     - 1,572
     - 9
     - 25.3
     - 17.3
     - 53.8
   * - no tree behind the gates (``-clk_nets`` on the ports only)
     - 1,028
     - 13
     - 93.6
     - 16.6
     - 53.3

At a skew limit of 30 ps the tree builder kept 56 ps back for routing and told us that a limit
of about 66 ps would leave room. With 66 ps the built skew stayed under 31 ps in these trials;
release 2.0's tree was built at 35.1 ps (specification, Fixes). The last row
drops the buffers behind the gates altogether, but an ICGx1 then drove its registers with up to
778 ps of slew, so that setting was not taken. The x3 gate drove its registers without a buffer
behind 3,000 of the 3,087 gates, which is why synthesis now uses it (next section).

Synthesis of the gates
----------------------

Synthesis split every enable into gates of at most six registers, because an ICGx1 cannot
drive more. An ICG's clock pin loads the tree with 2.27 fF, as much as four or five register
clock pins (0.49 fF), so gates that small cost nearly as much tree as they save. With the ICGx3
and up to 24 registers a gate, the release 1.1 RTL took 1,383 inferred gates in place of 3,101,
at the same register count and an estimated miss of 8 ps in place of 4 ps at synthesis. Up to
16 registers a gate gave 1,576 gates.

Whole layouts
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 10 10 10 22

   * - run
     - design
     - power (mW)
     - setup (ps)
     - hold (ps)
     - sign-off
   * - release 1.1
     - 088b321
     - 92.32
     - +14.1
     - +5.7
     - release run, SIGNOFF PASS
   * - trial 2: ICGx3 gates of up to 24, tree at 66 ps, x2 to x12 buffers, spare cells
     - c411f01 RTL, settings of 16b2ace
     - 77.97
     - +20.5
     - +6.1
     - whole run: 27 checks pass, goals and record fail only because the pending row and the
       recorded figures were release 1.1's
   * - trial 3: trial 2 with power recovery at global route
     - as trial 2
     - n/a
     - +15.1 (flow)
     - +1.2 (flow)
     - not run; the recovery changed no cell
   * - trial 4: trial 2 with the register enables after review
     - f919922
     - 69.11
     - +6.5 (flow)
     - +7.4 (flow)
     - power check alone, then own checks 9 of 9

Trial 3 ran the router's power recovery after the global-route repair three times: with a
10 ps setup margin, with none, and with a price on power and slack spent on power as well.
Each time its table shows no cell resized or removed. A swap of every LVT register, gate and
tree buffer of trial 2's routed layout to RVT, priced as above, gave 0.6 mW, most of it in the
tree, whose latency would grow. So no recovery step went into the flow.

Power by class, before and after (mW, sign-off figures):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - class
     - release 1.1
     - trial 2
     - trial 4
   * - clock-tree buffers, full rate
     - 22.18 (1,927)
     - 12.02 (1,726)
     - 9.19 (948)
   * - clock-tree buffers, behind gates
     - 4.78 (2,885)
     - 2.92 (926)
     - 4.24 (1,434)
   * - register clock pins, ungated
     - 13.45 (7,639)
     - 13.26 (7,562)
     - 4.49 (2,584)
   * - register clock pins, gated
     - 4.49 (15,885)
     - 4.54 (15,962)
     - 7.00 (20,940)
   * - clock gates
     - 3.63 (3,087)
     - 1.93 (1,405)
     - 2.64 (1,707)
   * - register data
     - 4.69
     - 4.58
     - 3.95
   * - combinational logic
     - 6.88
     - 6.93
     - 5.94
   * - hold and repair buffers
     - 2.96
     - 2.58
     - 2.45
   * - port buffers, spare cells and leakage
     - 0.21
     - 0.15
     - 0.17
   * - SRAM macros (specified)
     - 29.05
     - 29.04
     - 29.06
   * - total
     - 92.32
     - 77.97
     - 69.11

Counts in parentheses are cells or registers. The enables moved about 5,000 registers behind
gates, so the tree behind the gates grew again by 500 buffers while the full-rate tree lost 780.
The breakdowns come from ``scripts/power_breakdown.py`` on each run's sign-off folder.

What failed or went unchecked
-----------------------------

* The tree trials used placement parasitics and release 1.1's activity, so they rank settings
  but are not sign-off figures.
* Trial 3's recovery was judged by the router's own table and the flow's slack, not by a
  sign-off power run.
* The review of the enables found that the tag copies, having no reset, would hold X for ever
  behind a change compare in a four-state run. The enable was removed before trial 4, together
  with three others that did not pay (design review, findings P1 to P5).
