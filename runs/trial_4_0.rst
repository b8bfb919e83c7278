Release 4.0: trials at the smaller outline
==========================================

Release 4.0 takes release 3.0's RTL and targets into a 4:1 outline of at most 44,100 um2. The
outline is 419.958 x 104.760 um (43,995 um2), with a core of 417.798 x 102.600 um (42,866 um2),
11% below release 3.0's 48,324 um2. The synthesized netlist is release 3.0's (95,934 cells).
Every run below is the whole layout to routing at 8 threads, or 6 where two ran side by side.
Slack is the flow's own at SS with 5% derates and 20 ps of setup uncertainty, unless the run
is a sign-off run, and hold is the flow's count of endpoints that miss. Areas come from the
floorplan check (placed) and ``make cell-area``, ``make cell-area-routed``; the classes of
paths from ``make path-classes`` and ``make path-classes-routed``.

Floorplan plans
---------------

The first trial kept release 3.0's floorplan and only gave it the new outline: the macro rows,
the pin groups over their channels and the grid scale with the core, and the width left beside
the accumulator pairs is shared evenly (8.3 um back gaps and 20.3 um at the centre). That is
plan A. Plan B sets the back gaps to the two halos and 2 um of rows and gives the rest of the
width to the readout gap between pairs 4 and 5 (34.3 um), where the readout, the crossbar's
middle stages and their repairs sit (specification, Floorplan). Plan B was committed as
60bbc5b.

========================================  ==================  ==================
figure                                    plan A              plan B (60bbc5b)
========================================  ==================  ==================
placed cells, taps and macros             31,524 um2 (73.5%)  31,603 um2 (73.7%)
cell density outside the macro pairs      72.7%               73.0%
global route usage M2 / M3 / M4           28.8 / 30.6 / 41.2  27.0 / 31.4 / 40.4
global route usage M5 / M6 / M7           14.0 / 36.4 / 13.8  14.8 / 37.1 / 15.1
overflowing gcell edges M2 / M4 / M6      10 / 14 / 1         4 / 9 / 9
worst setup at global route               -10.5 ps            0.0 ps
worst setup routed                        +22.7 ps            +19.1 ps
cell area routed                          32,314 um2          32,168 um2
hold buffers                              3,717               3,534
router violations                         0                   0
========================================  ==================  ==================

The tightest gcells at global route lie in the middle band just under the plane macros'
channel mouths (about 106 to 109% of what detailed routing fills, 0.1 to 0.2% of the die).
M5 and M7 never overflowed, so the straps there take tracks that global route did not need
(specification, Power grid). Plan B was kept. A full sign-off of its layout, run in a clone of
60bbc5b, passed every check of the design but two: the committed bump map and feed points were
still release 3.0's, and the record check compared the new figures with release 3.0's row.
It gave setup +22.7 ps, hold +3.0 ps at FF, 85.27 mW and an IR drop of 1.70% at the workload
power.

Cell area
---------

``runs/area_3_0.rst`` traces release 3.0's 4,430 hold buffers and 7,150 repair buffers to their
endpoints and nets. About half of the hold buffers served ends that met the 10 ps margin
without them: the router's hold repair also pads ends that already meet it. Hold and repair
buffers together were 894 um2 (1.9% of the core), so they could not pay for the smaller outline
alone, and the trials above show that the logic fits at 74% anyway. The runs below remove the
cause that the report showed, and try the two other repair changes that it suggested.

=================================  ========  =========  ==========  ======  ========  =========
run                                commit    setup      hold ends   hold    cell      overflow
                                             routed     missed      bufs    area      (edges)
=================================  ========  =========  ==========  ======  ========  =========
plan B                             60bbc5b   +19.1      0           3,534   32,168    22
pad only ends that miss (t2)       351ea7f   +30.4      0           1,839   32,174    18
and hold repair at global route    351ea7f+  +23.7      2           1,549   32,015    13
only (t3)
and setup slack spent on area (t4) 351ea7f+  +18.4      0           n/a     32,058    n/a
review fixes, density 0.75 (t5)    e1b7c0d   +14.4      1           1,820   32,159    140
review fixes, density 0.72 (t6)    bdef308   +21.6      0           1,948   32,084    8
and setup slack spent on area (t7) bdef308+  +16.7      0           2,176   32,077    5
=================================  ========  =========  ==========  ======  ========  =========

A ``+`` marks a change tried on top of the commit and not kept. Padding only the ends that miss
(the router's repair settings in ``tools/``) halved the hold buffers, from 3,534 to 1,839, and
their area from 286 to 149 um2. The repairs spent the room on setup, so the total moved little
and the routed slack rose from +19.1 to +30.4 ps. Holding hold repair back to global route
saved 290 more buffers but left two ends missing hold at the flow, and handing setup slack
beyond the target back for area saved 7 to 116 um2 for 5 to 12 ps of setup. Neither was kept.
The review's fixes (design review, H10 to H13) moved the spare groups and a scan buffer; their
density of 0.75 packed the logic so that 140 gcell edges overflowed, and 0.72 went back in. The
placer raises a target below the feasible density by itself (to 0.739 here).

Run t6 is the release candidate. Its layout repeats exactly: a second ``make finish`` from the
same placement gave a DEF equal byte for byte.

================  ==================  ===================  ==================  ===================
class             release 3.0 placed  release 4.0 placed   release 3.0 routed  release 4.0 routed
================  ==================  ===================  ==================  ===================
logic             7,251.6             7,234.6              7,339.8             7,288.4
registers         9,455.7             9,555.6              9,536.8             9,475.9
clock tree        512.0               512.0                904.4               853.8
scan              67.5                68.2                 72.3                71.8
repair buffers    544.0               461.4                530.6               480.8
hold buffers      0                   0.2                  363.9               157.0
spares            119.0               119.0                119.0               119.0
taps              241.2               234.4                241.2               234.4
macros            13,402.8            13,402.8             13,402.8            13,402.8
all cells         31,593.7 (65.4%)    31,588.2 (73.7%)     32,510.8 (67.3%)    32,083.8 (74.8%)
================  ==================  ===================  ==================  ===================

Areas are in um2, and the shares are of each release's core. Release 4.0 routes with 427 um2
less of cells than release 3.0: 207 um2 of hold buffers (1,946 against 4,430), 50 um2 of repair
buffers and 51 um2 of clock tree (3,451 tree cells and gates against 4,281).

Paths by class
--------------

Worst slack in ps by class, placed (ideal clocks) and routed (built tree, extracted wires): release
3.0's release layout, the plan B trial (60bbc5b) and the release candidate (t6, bdef308).

============================  =======  =======  =======  =======  =======  =======
class                         3.0      plan B   t6       3.0      plan B   t6
                              placed   placed   placed   routed   routed   routed
============================  =======  =======  =======  =======  =======  =======
macro inputs                  +49.7    +40.5    +36.4    none     none     none
MBIST and the fail map        -19.3    +47.9    none     none     +49.5    none
scan ports (flow only)        -28.5    +38.4    -13.3    +12.0    +36.2    +41.7
hit ports and ingest          -4.5     +11.0    -23.5    +21.3    +23.6    +21.6
readout and sp_ready          +22.2    +19.0    +22.5    +46.6    +31.3    +38.8
bank merge and forward loop   +0.3     +10.2    +11.2    +45.8    +25.4    +26.7
crossbar and bank queues      -11.7    +3.1     -2.1     +42.5    +24.2    +31.5
lane entry select             +7.1     +20.4    +29.0    +24.1    +28.7    +36.2
lane arithmetic               +0.7     +4.0     +5.0     +33.5    +21.5    +23.8
scheduler                     -0.1     +15.7    -23.6    none     +17.9    +27.2
register port crossing        +12.4    +14.5    +17.3    none     +29.2    +35.1
sequencer                     -5.4     +12.7    +9.4     +46.3    +23.0    +26.3
clock gates                   +36.3    +46.6    +37.8    +36.1    +27.3    +24.9
all                           -28.5    +3.1     -23.6    +12.0    +17.9    +21.6
============================  =======  =======  =======  =======  =======  =======

"None" means that no endpoint of the class came within 50 ps of failing. The placed figures
move by 20 ps or more between layouts that differ only in a few cells (at placement plan B and t6
differ only in the spare groups and one scan buffer), so they rank the classes only roughly.
No class missed after the tree's repair in either layout, and routed, the worst class of the
release candidate is the hit ingest at +21.6 ps, where release 3.0's was the scan ports.

Demand by layer
---------------

``make congestion-maps`` reads the route guides of the global route and the straps of the placed
DEF, and maps for each signal layer the tracks that the guides take on the gcell edges of the
layer's direction, over the tracks that the straps and the global-route adjustments leave
(``congestion_4_0.png``, M2 to M7 from top to bottom). For the release candidate (t6) and
plan B:

=====  ==========  ==========  ==============  ================  ==================
layer  usage t6    usage B     edges > 100%    usage under       usage elsewhere
                               (t6)            straps (t6)       (t6)
=====  ==========  ==========  ==============  ================  ==================
M2     11.3%       10.9%       0               no straps         11.3%
M3     21.2%       21.6%       9               no straps         21.2%
M4     28.3%       27.9%       215             no straps         28.3%
M5     14.3%       14.8%       2               3.2%              16.6%
M6     37.2%       36.9%       2,688           11.4%             38.3%
M7     14.5%       15.0%       23              4.5%              15.5%
=====  ==========  ==========  ==============  ================  ==================

The guides are wider than the routes that global route counts, so the edges over 100% here
exceed its own overflow (8 edges on t6), which stays the figure of record; the maps show where
the demand gathers. M4 and M6, the crossbar's east-west layers, are busiest along the middle
band under the plane macros and in the MBIST and scan corner at the west end. Under the M5 to
M7 straps the guides take a third or less of what they take elsewhere, so the straps and their
via stacks do not pinch the routes: the router keeps the routes beside them. Only 4 of the
2,688 M6 edges over 100% lie in gcells that a strap crosses.

What was not run
----------------

Plan A and runs t3, t4, t5 and t7 had no sign-off run, and their figures are the flow's. The
plans were judged from global route's per-layer table and tightest area, and the maps above
were made afterwards from the guides of plan B and the release candidate; plan A's guides were
not kept.
