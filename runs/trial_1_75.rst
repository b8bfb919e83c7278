Trial of the folded RTL at 1.75 GHz
===================================

Before any RTL change for the faster grade, we took release 2.1's function (release 2.0's RTL
with ECO 2's tick-order flags folded in, commit f6abfbb) through synthesis, placement and the
whole layout with the 571.4 ps constraints. The floorplan, pins, grid and flow settings were
release 2.0's. Slack is the slow corner's (SS, 0.63 V, 100 C) with 5% derates and 20 ps of
setup uncertainty, from the flow's own reports, and the classes come from ``make path-classes``
(placed, ideal clocks) and ``make path-classes-routed`` (built tree, extracted wires).

=========================  ============  ===========  ============
Stage                      WNS (ps)      TNS (ns)     hold (ps)
=========================  ============  ===========  ============
synthesis (estimate)       -13           n/a          n/a
detailed placement         -97.6         -22.56       n/a
clock tree, repaired       -66.8         -5.41        +1.3
global route               -67.5         -4.84        +6.4
routed                     -66.5         -2.67        +6.6
=========================  ============  ===========  ============

Synthesis gave 88,206 cells (23,562 registers), and the routed layout had no router
violations. At 1.5 GHz the same flow had gone from -27.8 ps at placement to +10.9 ps routed, so
the repair after the tree recovers about 30 ps of a miss but not 67.

Paths by class
--------------

============================  ===============  ============  ===============  ============
class                         placed worst     placed < 0    routed worst     routed < 0
============================  ===============  ============  ===============  ============
sequencer                     -51.0            33            -66.5            20
hit ports and ingest          -63.3            101           -59.0            16
crossbar and bank queues      -97.7            209           -40.8            35
scheduler                     -57.8            63            -38.0            20
lane arithmetic               -83.6            133           -33.2            56
readout and sp_ready          -44.6            13            -24.4            3
clock gates                   +8.6             0             -19.4            9
scan ports (flow only)        -70.8            3             -9.6             1
lane entry select             -65.7            295           -4.4             3
bank merge and forward loop   -10.1            15            -2.4             3
register port crossing        -31.5            6             +24.8            0
MBIST and the fail map        -91.4            5             +26.3            0
macro inputs                  -19.1            1             +22.9            0
macro read data               none listed      0             none listed      0
============================  ===============  ============  ===============  ============

Endpoints below -50 ps: 127 placed, 11 routed. No path from a macro's read data came within
50 ps of failing, so the macros' typical-only views do not set the clock here. The scan-port
class exists only in the flow, which leaves scan_en free so that the shift paths get their hold
repair; the sign-off's functional mode holds scan_en at 0, and its shift mode times these paths
at 200 MHz.

The worst routed paths, each with its cause:

- ``u_sequencer.held_window`` to ``start_window`` (-66.5 ps): the start window after reset
  compares the three planes' first windows pairwise, modulo 2048, and selects the latest in the
  same cycle, 15 levels of AO and OA cells after the flop.
- ``g_plane[].u_ingest.idle_count`` into itself (-59.0 ps): the timeout counter's increment,
  its compare with TIMEOUT and the clear in one cycle.
- ``g_bank[].u_bank.queue`` into itself (-40.8 ps): a waiting entry's saturating charge add
  when a vote is merged, which synthesis left as a ripple of six RVT full adders (about 55 ps
  each).
- ``u_scheduler.v_height_selects`` to ``v_height_slice`` (-38.0 ps): the product stage that
  adds three multiples of the coefficient through full-adder carries.
- ``u_scheduler.g_lane[].u_lane.select_v_wire_term`` to ``sum_wire`` (-33.2 ps): the 30-bit
  carry-select sum. At placement the lanes' 32:1 entry select and their bounds compare missed
  too (-66 and -73 ps), which routing recovered only by upsizing.
- ``sp_ready`` to the clock gates of the skid and sp_data registers (-24.4 ps): 241 ps are
  left inside the slice after the 330 ps input delay, and a clock gate's enable needs about 50
  ps of setup.

Every path starts at an SDFH flop whose clock to QN takes 84 to 117 ps at SS in LVT, and the
clock arrives about 300 ps after the source, so 5% OCV on the two clock paths costs about 30 ps
before any logic.

The same RTL and flow, run twice more with only the spare groups moved (the next spin's mix and
grid, commit 5aa9eef and its fix), gave -54.6 and -34.6 ps routed. A class within about 30 ps of
0 is thus inside the flow's own spread, and the fixes aim every class at +20 ps in a routed
trial. The stage budget and the fix of each class are in the specification (section Pipelines,
Stage budget at 1.75 GHz).

From the trial to a layout that meets 571.4 ps
----------------------------------------------

The flow's repairs had run at their default effort. At high effort (tools settings, commit
0126397), the unchanged RTL went from -66.5 to -15.7 ps routed and from -97.6 to -33.6 ps
placed, with the SLVT share at 12.7% of cells. Only the sp_ready enables still missed. A run
of the sign-off's timing checks on that layout read -16.1 ps on the same three endpoints, and
showed what the high effort had cost:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: hit_u_valid, hit_v_valid
   OPEN  slack        fail setup/func/SS: -0.016143 ns (at least 0), sp_ready to clockgate$_107/ENA; 3 of 50437 endpoints miss
   FAIL  sdc          fail limits/func: set_max_delay: 0.571429 (at most 0.5714)
   figures: setup_slack_ns=-0.016143 hold_slack_ns=0.000672

The repairs keep every port buffer from then on, the crossing bound is 571.4 ps, and hold is
repaired to 10 ps, since the sign-off read 0.7 ps at FF into a macro's write enable where the
flow had 1.6. With these the unchanged RTL routed at -31.2 ps on sp_ready alone (hold +8.0 ps),
and every other class between +1.4 and +38 ps.

The RTL changes of the specification's Stage budget then took every class positive. With all of
them (commit 522bf31, 95,956 cells, 25,928 registers) the flow gave +6.0 ps placed, +1.2 ps after
the tree's repair, +8.0 ps at global route and +11.7 ps routed, hold +9.2 ps, no router
violation, and SLVT at 6.1% of cells. The path classes of that layout:

============================  ============  ============
class                         worst (ps)    below 0
============================  ============  ============
hit ports and ingest          +5.1          0
scan ports (flow only)        +6.9          0
readout and sp_ready          +9.1          0
lane arithmetic               +11.7         0
scheduler                     +12.1         0
clock gates                   +13.4         0
sequencer                     +16.8         0
bank merge and forward loop   +17.4         0
lane entry select             +20.9         0
crossbar and bank queues      +22.3         0
register port crossing        +23.8         0
============================  ============  ============

That layout passed the sign-off's timing (+9.6 ps setup, +9.2 ps hold at SS and FF, 85.44 mW),
but the own clock check found a BUFx3 of the tree driving a BUFx6f with 71.7 ps of slew at SS,
1.7 ps over the specification's 70 ps, on two pins. The same RTL then went through the flow with
other tree and repair settings:

=============================================  ============  ==========  ==============
settings                                       routed WNS    hold        clock slew, SS
=============================================  ============  ==========  ==============
tree to 70 ps, repairs aiming at 0 (above)     +11.7 ps      +9.2 ps     71.7 ps
tree to 65 ps, repairs aiming at 0             -1.4 ps       +8.3 ps     63.3 ps
tree to 65 ps, repairs aiming 15 ps past       +1.2 ps       +6.8 ps     not run
tree to 70 ps, repairs aiming 15 ps past       +11.7 ps      +2.1 ps     61.9 ps
=============================================  ============  ==========  ==============

A tree built to 65 ps was 25 ps longer at SS (314 against 289 ps of mean insertion), which the
5% OCV on both clock paths turned into lost slack. The last row's settings were committed
(2e2f587), and its layout is release 3.0's (release run record, ``release_3_0.rst``). Its
sign-off hold, +1.8 ps, is lower than the first row's.

The floorplan was kept. No class that crosses the strip or reaches a macro set the clock in the
trial, so the macros, the grid and the bump map stayed where release 2.0 had them.
