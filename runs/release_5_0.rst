Release 5.0
===========

Release 5.0 is release 4.0's RTL with two pair lanes in place of six, laid out afresh at release
4.0's outline, pins, bump map and flow settings. The runs below found the lane-rate miss, chose
the lane count and signed off the new layout.

The miss
--------

At six lanes the workload run measured 0.762, but a dense shower whose four tracks stay within
a few collection wires of one another gave less. The track shower (windows 221 to 240, the table
in the stimulus package) sends 128 hits a window on every plane with no noise, so the pairs of
each track cross on or next to its own collection wire, and in window 223 bank 1 takes 1,388 of
the 3,392 votes (counted from the stimulus by the cycle model's vote rule). A bank grants one vote per cycle, so the lanes whose FIFO heads wait on it fill their
FIFOs and stall. The cycle model (``python3 model/lane_rate.py --stimulus shower``) gives 0.690
to 0.692 over sp_ready seeds 1 to 10, and the new run ``+test=track_shower`` measured 0.692 and
failed at six lanes (1.3 s). Over 200 random showers of the same kind the model gives 0.692 to
0.765 at six lanes, with 1 below 0.7. The workload run hides it because 30% of its hits fall on
random wires, which spreads its votes.

The lane count
--------------

The specification's sizing rule takes the lane count whose cell count is nearest 80,000 while the
lane rate meets 0.7. Synthesis of this RTL at each count (trial syntheses at 4 threads, the
synthesis's own cell count) and the cycle model gave:

=======  ======  ==============  ===================  =====================  ==========
lanes    cells   workload run    track shower run     200 random showers     bench
=======  ======  ==============  ===================  =====================  ==========
2        82,538  0.955           0.959                0.954 to 0.969         0.955 / 0.959
3        85,429  0.910           0.902                0.905 lowest
4        89,956  0.875           0.860                0.866 lowest
5        92,598  0.817           0.766                0.769 to 0.828         0.766 (shower)
6        95,956  0.761           0.690 to 0.692       0.692 to 0.765         0.762 / 0.692
=======  ======  ==============  ===================  =====================  ==========

Two to five lanes meet 0.7 on every shower modelled, and two lanes are nearest 80,000, so
``N_LANES`` is 2. The bench column gives the workload and track shower runs' figures where they
were run; the five-lane figure comes from a scratch copy of the RTL. A lane costs about 3,300
cells with its share of the crossbar. The slice then checks 1.9 pairs per cycle in all, against
4.6 at six lanes, and the workload run takes 21,025 ns against 9,217 ns.

Layout
------

The committed flow at 8dbd391 built the layout to GDS in 7 minutes at 8 threads (synthesis
included), with the placement density, repair settings and floorplan of release 4.0. The flow's
own report gave setup +29.0 ps and hold +2.0 ps at its corners, and global route left 5 tracks of
overflow on 5 gcell edges (release 4.0: 8), with 0 violations after detailed routing.

The floorplan check then failed on utilization: 29,074 um2 of cells, taps and macros fill 67.8%
of the core, against the 74% within 3 points that release 4.0's plan set. The outline is kept for
the chip, so the check's target became 68% (``PLACED_UTILIZATION``), and every other item passed
as before. The change moved the placement's inputs, and the flow built the same routed DEF byte
for byte from the new settings.

Sign-off
--------

``make signoff SIGNOFF_ARGS="-j 8"`` on this layout gave SIGNOFF FAIL with 29 checks passed and
only the record check failed, since ``signoff.csv`` still held release 4.0's figures. The record
run, ``make signoff SIGNOFF_ARGS="--record -j 8"`` on the same layout, renewed ``signoff.csv`` and
gave SIGNOFF PASS (29 checks, the record written), and the own checks passed 9 of 9, in 67
minutes beside the testbench work (``reports/record_5_0.txt``). ``make ir-report``, ``make
handoff`` and ``make handoff-check`` ran on the same layout (``reports/ir_report_5_0.txt``,
``reports/handoff_5_0.txt``), and ``scripts/compare_abstract.py`` found the hand-off LEF equal to
release 4.0's, rebuilt at 49c2479, pin by pin (``reports/abstract_5_0.txt``).

The release run, ``make signoff SIGNOFF_ARGS="--release -j 8"`` on a clean clone of d924201 (the
commit after the one that holds the renewed ``signoff.csv``, changing only the name of a CI step)
with an empty build folder, synthesized the RTL, built the layout to GDS and ran the sign-off and
the own checks. It gave SIGNOFF PASS with the release bars and nothing open: 30 checks passed, and
the record check 19 of 19, every figure equal to the record run's. The own checks passed 9 of 9.
It took 67 minutes beside CI, and make exited 0. Its routed DEF and its synthesized
netlist equal the record run's byte for byte (``reports/release_5_0.txt``). CI passed on a clean
clone of 0a6157a, which adds the ``counter_carry`` run, in 36 minutes beside it.

================================  ==========================  ==========================
Figure                            release 4.0 (49c2479)       release 5.0
================================  ==========================  ==========================
lanes, synthesized cells          6, 95,934                   2, 82,516
core utilization, placed/routed   73.7% / 74.8%               67.8% / 69.0%
verdict                           SIGNOFF PASS                SIGNOFF PASS
own checks                        9 of 9                      9 of 9
power at the workload (TT)        84.64 mW                    72.49 mW (bound 99.0)
setup, func / shift at SS         +26.4 / +930.7 ps           +29.4 / +1,134.8 ps
hold, worst (FF)                  +1.5 ps                     +2.0 ps
IR drop at 1.25x (own check)      2.49% / 2.09%               1.89% / 1.90%
clock skew, largest (own check)   41.1 ps                     35.4 ps
clock-path slew (own check, SS)   62.2 ps                     56.3 ps
scan chains                       3,240 to 3,241              2,844 to 2,845
SLVT share                        7.36%                       9.10%
hold buffers                      1,946                       1,989
signal wire                       823,694 um                  667,935 um
lane rate, readout latency        0.762, 8                    0.955, 8
lane rate, track shower run       0.692 (fails)               0.959
================================  ==========================  ==========================

The five worst setup and hold endpoints in func at sign-off (record run,
``scripts/worst_paths.py``); shift has the same hold ends, and its setup is over 1.1 ns:

====  ==========  ==========  ===============================================  ===============================================
mode  check       slack (ps)  start                                            end
====  ==========  ==========  ===============================================  ===============================================
func  setup SS    +29.4       g_bank[3].u_bank.read_word[13]                   g_bank[3].u_bank.merged_word[2]
func  setup SS    +32.8       g_bank[3].u_bank.read_word[13]                   g_bank[3].u_bank.merged_word[0]
func  setup SS    +34.0       g_bank[3].u_bank.read_word[13]                   g_bank[3].u_bank.merged_word[5]
func  setup SS    +35.5       g_bank[3].u_bank.read_word[13]                   g_bank[3].u_bank.merged_word[1]
func  setup SS    +36.1       g_plane[1].u_ingest.start_held[8]                clockgate$_237
func  hold FF     +2.0        scan_in[3]                                       g_bank[4].u_bank.read_op[15]
func  hold FF     +3.4        hit_u_data[25]                                   g_plane[0].u_ingest.slot[89]
func  hold FF     +3.7        hit_u_data[18]                                   g_plane[0].u_ingest.slot[18]
func  hold FF     +3.7        hit_v_data[17]                                   g_plane[1].u_ingest.slot[81]
func  hold FF     +3.8        hit_u_data[25]                                   g_plane[0].u_ingest.slot[25]
====  ==========  ==========  ===============================================  ===============================================

With four lanes fewer, the lanes' carry-save sums are no longer the worst setup ends. The worst
is a bank's read-modify-write merge, from the registered read data into the merged word, at
+29.4 ps. The worst hold end moves from sp_ready to a scan input port, whose minimum input delay
of 0 counts from the mean clock arrival, into a bank register's scan input at +2.0 ps; sp_ready
into the readout's transfer flag is no longer among the five worst.

Power
-----

From the sign-off's power tables of the record run (``scripts/power_breakdown.py``), mW:

================================  ============  ============
class                             release 4.0   release 5.0
================================  ============  ============
clock-tree buffers, full rate     11.29         10.32
clock-tree buffers, behind gates  5.05          3.49
register clock pins, ungated      5.79          5.73
register clock pins, gated        9.72          6.87
clock gates                       3.19          2.54
register data                     5.14          3.13
combinational logic               7.56          5.04
hold buffers                      0.27          0.23
repair buffers                    2.44          1.05
port buffers                      0.05          0.04
leakage, LVT, RVT and SLVT        0.13          0.11
SRAM macros (specified)           34.00         33.92
total                             84.64         72.49
================================  ============  ============

The power is the mean over the workload run, which now takes 2.3 times as many cycles for the
same votes. Most of the 12.2 mW saved is therefore lower activity per cycle in the lanes and banks
(gated clock pins, data and logic), and the rest is four lanes' registers and the shorter wires.
A run that kept the slice as busy per cycle as before would not exist at two lanes, since the
lanes now set the pace.

Not run
-------

The trial syntheses at three to six lanes were not laid out. The track shower run was not run
on a netlist, since the sign-off's gate runs take the main bench only. The record run's mutant
check kept four survivors (``reports/record_5_0.txt``): the three of releases 3.0 and 4.0 that
only the units' bench catches, and one new draw in the register file's counters, whose upper
half is wrong only from a counter's second carry, past 131,072 events. No run had taken a
counter that far, so the run ``counter_carry`` was added after the record run: it takes
LATE_WORDS to 132,000, and CI's mutant check on 0a6157a, which takes the added benches, no
longer keeps that survivor. It fails on a copy of the RTL with that inversion (LATE_WORDS reads
66,464). The same inversion on the upper half of another counter would still survive: only
VOTES (163,020 in ``limits``) and LATE_WORDS pass a second carry in any run.

At a release the sign-off's mutant score counts the main bench alone, which catches 90.0% of
the "all" draw (27 of 30, against a bar of 85%) and 95.0% of the control draw (bar 70%).
