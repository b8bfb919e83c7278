Cell area of release 3.0, and where its hold and repair buffers come from
=========================================================================

Release 4.0 keeps release 3.0's RTL and targets in a 4:1 outline of at most 44,100 um2. With
the same 1.08 um margin, a 420 x 105 um die has about 42,900 um2 of core against release 3.0's
48,324 um2, so we looked for cell area whose cause a report can show. The layout is release
3.0's routed one (commit 2673af0, the layout of the flow settings of 2e2f587), read from the
release run's results folder. The tables come from these commands:

.. code-block:: sh

   rel=/var/cache/spv/rel30/spv/build/pnr/results/asap7/spv_slice/base
   make cell-area cell-area-routed CELL_AREA_LAYOUT=$rel
   make hold-buffers repair-buffers BUFFER_LAYOUT=$rel PNR_THREADS=4

The trials at the end ran ``flow/hold_trial.tcl`` on copies of ``6_final.odb`` and
``5_1_grt.odb`` in the layout tool, at most 4 threads each. No trial ran the full flow.

Cell area by class
------------------

Each instance goes to one class by its name and master (``scripts/cell_areas.py``), and the
sizes are the kit's LEF sizes. The clock gates that synthesis inferred from the RTL's register
enables (``clockgate$_*``, ICGx3) are counted in the clock tree, beside the tree's buffers and
the 22 SRAM clock gates. The scan class holds the scan_en tree that the stitch builds, the scan
port buffers and the scan_out gates, and the lockup latch counts as a register. Buffers that
the repairs leave in rebuilt logic (``remap*`` on a BUF) are repair buffers, and the rest of the
rebuilt logic is logic. The core is the box of the rows, 443.016 x 109.08 um.

==============  =========  ==========  =====  =========  ==========  =====
class           placed     um2         core   routed     um2         core
==============  =========  ==========  =====  =========  ==========  =====
logic           68,262     7,251.6     15.0%  68,002     7,339.8     15.2%
registers       25,929     9,455.7     19.6%  25,929     9,536.8     19.7%
clock tree      1,758      512.0       1.1%   4,281      904.4       1.9%
scan            660        67.5        0.1%   660        72.3        0.2%
repair buffers  8,158      544.0       1.1%   7,150      530.6       1.1%
hold buffers    0          0.0         0.0%   4,430      363.9       0.8%
spares          864        119.0       0.2%   864        119.0       0.2%
taps            8,270      241.2       0.5%   8,270      241.2       0.5%
macros          22         13,402.8    27.7%  22         13,402.8    27.7%
all cells       113,923    31,593.7    65.4%  119,608    32,510.8    67.3%
fill            0          0.0                54,272     1,123.8     2.3%
decap           0          0.0                58,760     10,312.4    21.3%
==============  =========  ==========  =====  =========  ==========  =====

Within the routed clock tree, the 1,736 enable gates of the RTL take 506.2 um2, the 2,523 tree
buffers 382.8 um2 and the SRAM gates 15.4 um2. Of the tree buffers, 789 are the BUFx12f that
the tree builder puts right behind a clock gate (``clkbuf_0__*``), 207.1 um2. The logic is
51,633 synthesized cells (5,464.4 um2) and 16,226 cells of logic that the repairs rebuilt
(1,869.2 um2).

The macros and the scan flops make up almost half of the core and do not move with the layout.
Hold and repair buffers together are 894.5 um2, 1.9% of the core. The same cells in a core of
42,900 um2 would fill 73.7% of it at placement, and holding the 65% that release 3.0 was placed
at would take about 3,700 um2 of cells away. The buffers cannot give that much, as the rest of
this record shows.

Hold buffers
------------

The tree stage's repair put in 2,499 hold buffers and the global-route stage 1,933 more, in
three rounds (1,667, 11 and 255); two went later. ``make hold-buffers`` traces each buffer to
the chain that it belongs to (3,207 chains) and the chain to the worst hold endpoint behind it
(3,163 endpoints). The need of an endpoint is what the repair must add for the flow's 10 ps
margin, that is 10 ps minus the slack at the fast corner without the buffers. It is taken once
with the buffers removed in the session (placement estimates), and once on the routed
extraction with the chain's own delay taken off the path.

========================  =========  =======  ======  ===========  ===============
endpoint                  endpoints  buffers  um2     need > 0     need > 0 routed
========================  =========  =======  ======  ===========  ===============
scan input (SI)           1,228      1,455    116.4   476          675
macro write data          957        1,364    111.6   307          337
functional D              614        743      59.6    134          154
functional D from a port  237        684      61.3    208          208
macro address             86         105      8.4     11           22
macro chip enable         20         37       3.1     17           15
macro write enable        15         33       2.8     12           10
scan input from a port    5          8        0.7     2            4
scan enable from a port   1          1        0.1     0            1
========================  =========  =======  ======  ===========  ===============

By unit, the accumulator banks take 1,900 buffers, the pair lanes 956, hit ingest 804, the
scheduler 287 and the hit buffers 232. No buffer serves a clock gate enable or an output port.
The register-clock crossing has none with a need, and its 11 endpoints on the register port
come from the reg_* ports with slack in hand.

Only 1,167 of the 3,163 endpoints need any delay once their buffers are gone (1,426 on the
routed extraction), and about 2,200 buffers serve endpoints that need none. Two things leave
them. The repair pads ends that meet the margin narrowly, and the global-route stage adds its
buffers on top of the tree stage's, which then stay even where the new estimates no longer ask
for them. Of the chains that the global-route stage started, 1,044 of 1,367 serve an endpoint
with no need on the routed extraction.

The make-up of the need, as medians over the endpoints that have one (ps, fast corner):

========================  ======  =======  =========  =======  ====  ====  ====
endpoint                  launch  capture  tree skew  derates  hold  data  need
========================  ======  =======  =========  =======  ====  ====  ====
scan input (SI)           152.8   182.6    9.8        10.2     6.5   38.2  4.5
macro write data          156.5   187.5    11.7       8.0      50.0  79.5  7.0
functional D from a port  152.5   181.7    9.8        19.0     5.7   23.9  30.9
functional D              151.1   185.7    15.2       10.6     7.4   45.0  4.4
========================  ======  =======  =========  =======  ====  ====  ====

The tree skew is the delay below the point where the launch and capture clock paths part, taken
back to no derate. The derates column is the rest of capture minus launch, net of the clock
reconvergence credit. Every need also carries the 8 ps uncertainty and the 10 ps margin. The
causes, class by class:

- Scan paths flop to flop. Of the 1,228 SI endpoints with a buffer, two launch and capture on
  the same clock leaf. The stitch orders the chain by place before the tree exists, so
  neighbours sit on different gates and leaves. Without the skew, 3 ps of the 2,667 ps of need
  is left, so the skew between leaves alone makes these buffers.
- Macro inputs. The kit's SRAM views give every input a 50 ps hold time, and the SRAM gate
  branch reaches the macro clock pins later than the gated registers that launch into them
  (187.5 against 156.5 ps). Without either the skew or the hold time, almost no need is left. The
  data paths are long (about 80 ps), so only one endpoint in three needs anything.
- Ports. All 208 endpoints with a need are in hit ingest: 198 slot flops, fed from hit_*_data
  through the input buffer alone, and 10 head flags. The port's minimum input delay of 0 counts from the register whose clock
  arrives nearest the mean, on its early derate, while the slot flop sits behind its enable
  gate on the late derate, with no shared path to credit. About 31 ps each, three buffers a
  slot. The constraints set this, and the one layout change tried on it gained nothing.
- Functional D paths between registers need little (134 endpoints, 4.4 ps median). This is
  mostly tree skew between gate branches.

By branch, 1,789 buffers sit between two RTL gate branches, 1,357 from an RTL gate branch into
an SRAM gate, and 652 from a port into an RTL gate branch. Pairs with an ungated branch on either
side account for 632.

Repair buffers
--------------

``make repair-buffers`` counts the repair buffers by the net that they buffer (the net above
the first repair buffer, with all the repair buffers below it) and by the worst setup path
through each at the slow corner on the routed extraction. A buffer with over 100 ps of setup
slack is counted as one for load, slew or length. The run covered 7,150 buffers (530.6 um2) on
3,541 nets.

========================================  =======  =====  ====
reason                                    buffers  um2    nets
========================================  =======  =====  ====
load, slew or length                      4,180    299.6  2,507
no timed path (the scan_en tree)          931      73.8   62
setup: crossbar and bank queues           856      62.7   466
setup: lane entry select                  368      29.4   182
setup: hit ports and ingest               277      23.7   253
setup: clock gates                        128      8.7    109
setup: macro inputs                       95       8.2    43
setup: readout and sp_ready               89       7.1    79
setup: other classes                      226      17.4   148
========================================  =======  =====  ====

Rebuffering makes up 6,417 of them (466.1 um2), the port buffers that every signal port keeps
324 (27.4 um2), buffers of rebuilt logic 313 and slew and load buffers 96. Registers drive the
nets of 3,967 of them, logic 2,002, the scan_en tree 914 and input ports 267. High fanout and
long wires dominate: 1,706 buffers sit on 197 nets of over 64 loads, and 3,076 on nets that
span over 100 um.

The scan_en tree is the largest single case. The stitch builds it from 1,138 BUFx4, at most 24
loads each. The placement repair takes it apart once its hold is lifted, keeping 636 of them,
and builds it again with 914 repair buffers (72.5 um2), 583 of them under the two top-level
nets of 5,444 and 3,062 loads. scan_en is timed only in the shift mode, so these buffers are
there for slew and load alone.

Trials on copies of the routed layout
-------------------------------------

``flow/hold_trial.tcl`` takes the hold buffers out (the 5 beside dont_touch cells stay), makes
one change, and runs the hold repair with the flow's 10 ps margin at both corners. On
``5_1_grt.odb`` the estimates come from the global routes, rerouting the nets that changed,
which is the stage of the flow's last hold repair. On ``6_final.odb`` they come from the
placement. The trial settings are environment variables (``TRIAL_*``, listed in the script).
Slacks are the flow's view with scan_en free, so the scan inputs carry setup checks at the full
clock that sign-off does not make.

=======================================  =========  =====  =========  =====  ===============
change                                   global     um2    placement  um2    setup after
=======================================  =========  =====  =========  =====  ===============
none (release settings)                  3,966      327.4  2,498      199.3  macro in. +11.8
no padding past the margin               1,703      137.2  1,806      146.4  macro in. +39.1
SRAM gates two levels up                 3,456      280.9  1,789      141.4  macro in. +18.1
scan order by clock leaf                 3,450      287.1  2,284      183.6  SI -396.1
BUFx6f behind clock gates                4,007      329.9  2,501      199.2  worst -14.9
the first three together                 1,213      98.3                     macro in. -8.6
gates of the port flops one level up                       2,485      196.2
HB delay cells allowed                                     1,931      126.6  macro in. -1.2 (p.)
=======================================  =========  =====  =========  =====  ===============

The columns give the hold buffers that the new repair added and their area. The last column
gives the setup slack after the repair at the slow corner where the change moves it, on global
routes unless marked (p.) for placement. Without
changes the worst setup is -18.5 ps (global) and -37.5 ps (placement), both on the scan_in[5]
path of the flow's view. A single repair on global routes needs 3,966 buffers, against the
4,430 that the release built in two stages.

On the same netlist, global-route estimates and the routed extraction agree closely on hold.
Over 29,097 endpoints, the routed slack minus the estimated one has a median of +0.1 ps, 5% of
the endpoints are below -2.2 ps, 1% below -4.6 ps, and the worst is -19.9 ps.

Proposals
---------

The estimates below are against the global-route trial with the release settings. They do not
add up, since the first and the last three overlap.

============================================  =========  ======  ====================================
change                                        buffers    um2     setting
============================================  =========  ======  ====================================
no padding of ends that meet the hold margin  -2,263     -190    an option of the repair (tools/)
hold repair at global route alone             -464       -37     ``flow/cts_repair.tcl``
smaller buffers behind clock gates            +41        -85     ``flow/cts_repair.tcl``
SRAM clock gates two levels up                -510       -47     ``SRAM_CLOCK_TAP_LEVELS = 2``
scan order by clock leaf                      -516       -40     ``flow/scan_reorder.tcl``
============================================  =========  ======  ====================================

- No padding of ends that meet the margin. The repair in use pads ends that meet the 10 ps
  margin narrowly, which is what leaves most of the buffers that serve endpoints without need.
  Padding only the ends that miss the margin keeps the margin itself, and the estimate error
  above stays within it except at the tail. The setup slack at the macro inputs improves
  (+39.1 against +11.8 ps), because fewer buffers go there. The setting is an option of the
  repair, so it belongs with the repair settings in ``tools/``, which this change leaves as
  they are.
- Hold repair at global route alone. The tree stage would repair setup only
  (``repair_timing_helper -setup``), and the global-route stage repairs hold once on its own
  estimates. A single repair there needed 3,966 buffers against the release's 4,430. Untried in
  the flow: the global-route repair then starts further from hold closure.
- Smaller buffers behind clock gates. After the tree, each ``clkbuf_0__*`` would take BUFx6f
  where its net still meets the 70 ps clock slew. That held for 747 of 789 on global routes and
  782 on placement, at 0.117 um2 each. Hold moved by +3 to +41 buffers and the worst setup by
  +3 ps.
- SRAM clock gates two levels up. The macro write data ends under the margin fall from 331 to
  113 on placement estimates, and macro read paths gain 21 ps of setup. The cost is 25 ps of setup at
  the macro inputs before the repair (54.9 to 29.4 ps). The nets that then drive the gates
  broke the 70 ps clock slew at 19 to 20 more pins (ICG clock pins and tree buffer inputs), so the change needs a buffer of its own per gate or a stronger driver there. That
  was not tried, and a buffer gives back part of the gain.
- Scan order by clock leaf. Run after the tree and before the repair, the reorder keeps each
  chain's flops and ends and links the flops of one leaf net. It takes the leaf groups in a
  walk from the head, nearest first. On placement estimates the ends under the margin fell
  from 1,379 to 1,216. An earlier version that took the groups in order of first reach got
  them to 1,042 (SI ends from 483 to 172), with chains 7% longer. The walk shortens the
  chains from 108.8 to 61.3 mm, but the few groups left at its end join by long wires. These
  gave -396 ps on SI setup in the flow's view and 45 data slew faults, which the repairs would
  then buffer. With a setup repair run first on placement estimates, hold took 2,202 buffers
  against 2,518 and the worst setup went from -37.5 to -48.4 ps. The order needs a bound on
  each jump before it can go into the flow. Nothing was checked by ``make scan-order``, by
  equivalence or by a shift run.

Tried without gain: moving the 19 enable gates of the port-fed slot flops one level up (2,485
buffers against 2,498), and the kit's HB delay cells, which saved 73 um2 but cost 29 ps of setup
at the macro inputs (-1.2 ps).

Taken together, the proposals that keep sign-off as it is come to roughly 300 um2 (about 0.7%
of the new core): no padding, smaller buffers behind gates, and either the SRAM or the scan
change once their costs are met. Release 4.0's outline therefore rests on placing the same
cells more densely, about 74% at placement, much more than on fewer buffers.

Not done
--------

- No trial ran the flow or routed the result, so every count is an estimate on placement or
  global routes. The trials keep the release's placement, while release 4.0 will be placed
  anew in a smaller core.
- The repair option for padding was run only in the trials, and ``tools/`` is unchanged.
- The slew fix that the SRAM gate move needs was not tried.
- The scan reorder was not checked for shift, equivalence or the routed chain order.
- The scan_en tree rebuilt by the placement repair was counted but not tried otherwise.
- Some checks of the new scripts were seen to fail on real data before the fix that they
  called for. The hold report refused an endpoint with no unit (``g_plane[2].reset_plane``,
  a flop of the top), the removal check stopped on a buffer that ``remove_buffers`` kept beside
  a dont_touch port buffer, and the chain trace stopped at an inverter of a master that it did
  not know (CKINVDCx20). ``make test-cell-areas`` fails when the cell area report lets an
  unknown name pass.
