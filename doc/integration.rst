===========================
spv_slice integration notes
===========================

Each ``spv_slice`` is a hard block of 419.958 x 104.76 um in ASAP7 from release 4.0 on
(445.176 x 111.24 um up to release 3.0), and the chip places ten of them. A slice takes three hit streams from the hit finders on its north edge and sends space
points to the cluster builder on its south edge, both on core_clk at 1.75 GHz (1.5 GHz up to
release 2.1). The chip
controller reaches its registers through a 4-phase port on reg_clk at 250 MHz on the east
edge, and the tester reaches its scan chains on the west edge. The slice has no power ring and
no supply pins of its own at the edge. It is fed only through its bump landings on M9, which
the chip's bumps must meet.

The behaviour at the ports and the register map are given in the spv_slice interface. Release
3.0 is the 1.75 GHz grade, release 4.0 the same part in a smaller outline, and release 5.0 a new
layout of it with two pair lanes; their sections below give what each changes for the chip.
Release 4.1, the charge floor as a metal-only ECO on release 4.0, is not released, and its
section says what it would have changed. The other
figures here are from the whole sign-off of commit 2648af1 (release 1.0), recorded in Closure
to SIGNOFF PASS, unless a table names another source.

Release 5.0
===========

Release 5.0 has two pair lanes in place of six, laid out afresh at release 4.0's outline. Six
lanes checked fewer than 0.7 pairs per cycle each on dense showers whose tracks share collection
wires, and the specification's sizing rule then gives two lanes (spv_slice specification,
sections Units and Lane-rate budget). Its runs are recorded in ``runs/release_5_0.rst``. For the
chip it changes the following:

* LANES reads 2, and LANE_CHECKS[2] to LANE_CHECKS[7] read 0. Software that takes the lane count
  from LANES needs no change.
* Each lane checks at least 0.7 pairs per cycle on any dense shower (0.955 on the workload run,
  0.959 on the track shower run), but the slice checks about 1.9 pairs per cycle in all, against
  4.6 with six lanes. A dense window's voting takes about 1,800 cycles instead of about 740, so
  in a run of dense windows the hit ports hold ready low for longer while the buffers wait to be
  freed. The function is release 4.0's, checked against the same reference model, but timing
  changes: when points leave, the lane and timing registers (LANE_CHECKS, FIRST_CHECK,
  LAST_CHECK, READOUT_LATENCY), and what a set TIMEOUT closes under backpressure.
* The outline, pins, bump map and supply pins are release 4.0's. The hand-off LEF equals release
  4.0's pin by pin (``scripts/compare_abstract.py``, ``runs/reports/abstract_5_0.txt``).
* The clock, the constraints and the port delays are unchanged.
* The timing models change with the new layout, so the top takes release 5.0's Liberty models.
  The tree's mean insertion for core_clk is 291.4, 213.9 and 170.5 ps at SS, TT and FF, with
  35.4 ps of skew at SS and 56.3 ps of worst clock-path slew (own check ``clock_tree``).
* The scan chains hold 2,844 or 2,845 flops each, as stitched. The spare cells are release 4.0's
  mix and count, 48 groups of 17 (``make spare-cells``).
* Power at the dense-shower workload is 72.49 mW (release 4.0: 84.64 mW), so ten slices draw
  about 0.72 W. Static IR drop at 1.25 times it is 1.89% on VDD and 1.90% on VSS (own check
  ``ir_margin``).
* Setup slack at SS is +29.4 ps in func, and hold slack +2.0 ps at worst.
* The charge floor of release 4.1 is not in release 5.0: CHARGE_MIN reads 0.

Release 4.1
===========

Release 4.1 is to be release 4.0 with ECO 3, the charge floor, made as a metal-only ECO on
release 4.0's routed layout. It is not released: the ECO misses setup at SS, so release 4.0
stays the part to integrate (run record of ECO 3, and the README's status). What it would change
for the chip and its software is the following:

* A new register CHARGE_MIN (0x30, read/write, 8 bits, reset 0) sets a floor on a space point's
  charge sum: an entry emits a point only when its count is at least THRESHOLD and its sum at
  least CHARGE_MIN (spv_slice interface, section Charge floor). At 0, its reset value, the slice
  emits exactly release 4.0's points, so software that never writes it sees no change. The
  address reads 0 in release 4.0, and counters_clear does not touch it.
* A write takes effect at the next window's readout start, as THRESHOLD does: the window whose
  readout is under way keeps the floor that it copied at its start. A core reset sets it to 0. A
  register port reset, MBIST, counters_clear and close_windows leave it.
* A suppressed entry emits nothing and is counted by no counter. SPACE_POINTS therefore falls
  with the floor, READOUT_LATENCY keeps its bound of 8, and the lane rate is unchanged.
* The abstract, pins, outline, bump map, clock, constraints and port delays are release 4.0's.
  The hand-off LEF of the ECO layout equals release 4.0's pin by pin, supply pins included
  (``scripts/compare_abstract.py``, ``runs/reports/abstract_eco3.txt``), and the SDC of each mode
  is the same.
* The base layers are the same. The GDS of the ECO layout equals release 4.0's on every layer
  below the metal stack, and only M1 to M7 and V1 to V6 change
  (``scripts/compare_gds_layers.py``, ``runs/reports/gds_layers_eco3.txt``). M8, M9 and their
  vias, which carry the grid, are unchanged.
* The scan chains hold 27 more flops in all, each a spare scan flop ahead of a neighbour in its
  chain (``build/eco3/pnr/scan_chains.tsv``).
* The timing models would change with the new logic, so the top would take the ECO layout's
  Liberty models (``make handoff HANDOFF_LAYOUT=build/eco3/pnr/results/asap7/spv_slice/eco3
  HANDOFF_DIR=build/eco3/handoff`` after ``make eco ECO_NAME=eco3``).

Release 4.0
===========

Release 4.0 is release 3.0 in a smaller outline, for a chip floorplan that takes ten slices in
less area. The RTL, the clock and every target are release 3.0's. The pins keep their names,
directions, layers, sizes, edges and order along each edge, and move to new positions. Its runs
are recorded in ``runs/trial_4_0.rst`` and ``runs/release_4_0.rst``. For the chip it changes the
following:

* The outline is 419.958 x 104.760 um (43,995 um2), against 445.176 x 111.240 um (49,521 um2)
  for release 3.0, 11% less. The core is 417.798 x 102.600 um inside the same 1.08 um margin.
* Every signal pin moves. Each edge keeps release 3.0's pins in the same order
  (``scripts/compare_abstract.py --mode edge-order``, ``runs/reports/abstract_4_0.txt``, which
  lists every pin's old and new centre):

  ======  ==============================  ======================  ======================  ========
  edge    pins                            release 3.0 (um)        release 4.0 (um)        pitch
  ======  ==============================  ======================  ======================  ========
  north   hit_u_*                         x 164.172 to 174.060    x 151.836 to 161.196    0.144 um
  north   hit_v_*, core_clk               x 217.644 to 224.460    x 205.212 to 214.716    0.144 um
  north   hit_c_*                         x 271.020 to 277.644    x 258.732 to 268.092    0.144 um
  south   sp_*                            x 212.460 to 227.244    x 200.700 to 219.276    0.144 um
  east    reg_*, core_rst_n, reg_rst_n    y 46.188 to 110.124     y 47.196 to 102.636     0.720 um
  west    scan_*, test_mode               y 46.188 to 102.348     y 48.012 to 101.868     3.168 um
  ======  ==============================  ======================  ======================  ========

  core_clk is at x = 211.404 um, 1.4 um east of the north edge's centre. Each hit group sits
  over its plane's buffer pair and sp_* over the readout gap between accumulator pairs 4 and 5.
* The bump map follows the block origin by the same rule as before: a bump at every site
  (50i, 50j) um inside the outline, VDD where i + j is even. The new outline holds the same 27
  sites (x = 0 to 400, y = 0, 50 and 100), 14 VDD and 13 VSS, at the same places relative to the
  origin (``flow/spv_slice.bumps``). The landings of the top row are clipped at y = 104.76 um, and
  the block ends 20 um east of the last column (45 um in release 3.0). The supply pins are the
  M9 strap pieces under the landings, 38 VDD and 37 VSS shapes as before. Because the outline is
  not a multiple of 50 um, slices placed side by side at about 420 um do not continue one
  chip-wide 50 um bump grid: the chip must place them at a pitch that keeps its grid (450 um
  keeps the 50 um grid with the nets swapped on every other slice, 500 um keeps the
  checkerboard too) or take each slice's own map (design review, H6).
* The clock, the constraints and the port delays are unchanged: core_clk at 571.4 ps, reg_clk
  at 4 ns, shift at 200 MHz, and the same ``constraints/func.sdc`` and ``constraints/shift.sdc``
  (``spv_slice_func.sdc`` and ``spv_slice_shift.sdc`` among the hand-off views).
* The timing models change with the new layout, so the top takes release 4.0's Liberty models.
  The tree's mean insertion at SS, TT and FF is 287.9, 210.8 and 167.5 ps for core_clk, with
  41.1 ps of skew at SS and 62.2 ps of worst clock-path slew (own check ``clock_tree``).
* The scan chains hold 3,240 or 3,241 flops each, as stitched. The spare cells are release
  3.0's mix and count, 48 groups of 17 over the logic band of the new core (``make
  spare-cells``).
* Power at the dense-shower workload is 84.64 mW (release 3.0: 86.87 mW), so ten slices draw
  about 0.85 W. Static IR drop at 1.25 times it is 2.49% on VDD and 2.09% on VSS (own check
  ``ir_margin``).
* Setup slack at SS is +26.4 ps in func, and hold slack +1.5 ps at worst, on the sp_ready port
  at FF with its minimum input delay of 0, as in release 3.0 (+1.8 ps).

Release 3.0 stays the part at the old outline, buildable from commit 2673af0 with ``make signoff
SIGNOFF_ARGS=--release``.

Release 3.0
===========

Release 3.0 is the grade for 112 Gb/s hit links: core_clk at 1.75 GHz (571.4 ps at SS). It is a
new layout of release 2.1's function, with ECO 2's tick-order flags in the RTL, at release 2.1's
outline, pins, pin order and bump map, so the chip keeps its ten slices in the same strips. Its
release run is recorded in ``runs/release_3_0.rst``. For the chip it changes the following:

* The clock. core_clk runs at 571.4 ps in func, and the functional constraints
  (``constraints/func.sdc``, and ``spv_slice_func.sdc`` among the hand-off views) give that
  period and bound each register-port crossing and each reset path to 571.4 ps. reg_clk stays
  at 4 ns, and shift stays at 200 MHz.
* The port delays are the same in picoseconds: hit inputs 235 ps, ready outputs 300 ps,
  sp_ready 330 ps, space point 270 ps and the register port 2.2 ns, each from the mean clock
  arrival at the port registers. The slice's share of each port path shrinks by 95 ps (hit
  inputs 336 ps inside, ready outputs 271 ps, sp_ready 241 ps).
* The abstract is the same: the hand-off LEF matches release 2.1's in size, in every pin's
  direction, use, layer and shape, and in the 75 supply pin shapes on M9
  (``scripts/compare_abstract.py``, ``runs/reports/abstract_3_0.txt``). The bump map, grid and
  supply pins are release 2.1's.
* STATUS bits 7 to 9 (order_error_u, _v, _c) are now in the RTL, with the behaviour that ECO 2
  gave them (spv_slice interface, section Tick order).
* sp_valid is low for at least one cycle after each transfer, so at most one space point leaves
  every other cycle, the rate at which the readout reads C hits. After sp_ready has been held
  low, a backlog in the output stage therefore drains at that rate while the window's reads go
  on, where release 2.1 could send on consecutive cycles. A write to TIMEOUT applies from the
  second core cycle after it reaches the core, a cycle later than before (spv_slice interface).
* The timing models change with the new tree and logic, so the top takes release 3.0's Liberty
  models. The tree's mean insertion at SS, TT and FF is 296.5, 217.0 and 172.8 ps for core_clk,
  with 43.1 ps of skew at SS and 61.9 ps of worst clock-path slew (own check ``clock_tree``).
* The scan chains hold 3,240 or 3,241 flops each. The placement steps after the stitch may
  reorder flops within each stitched chain, so the order for pattern tools is the routed one
  that ``make scan-order`` writes (``build/pnr/scan_chains_routed.tsv``); every reg_clk flop
  stays ahead of its chain's lockup latch.
* The spare cells follow the next spin's mix: 48 groups of 17 (three SDFHx1, two INVx1, a BUFx4f,
  NAND2x1 twice, NOR2x1, AOI21x1, OAI21x1, AOI22x1, AO22x1, AO32x1, AND2x2, OA211x2 and a TIEHIx1
  beside each group's tie-low), over the band of the logic above the accumulator macros.
  ``make spare-cells`` lists the 816 cells.
* Power at the dense-shower workload is 86.87 mW (TT, 0.7 V, macros 34.0 mW at their specified
  1.75 and 0.934 mW), against 70.45 mW for release 2.1 at 1.5 GHz, so ten slices draw about
  0.87 W. Static IR drop at 1.25 times it is 2.45% on VDD and 2.29% on VSS, within 3% with the
  same bumps and grid (record run, ``runs/release_3_0.rst``).
* Setup slack at SS is +10.0 ps in func, hold slack +1.8 ps at worst, on the sp_ready port at
  FF with its minimum input delay of 0.

Release 2.1 stays the 1.5 GHz part, buildable from commit 8ecc9db with ``make signoff
SIGNOFF_ARGS=--release``.

Release 2.1
===========

Release 2.1 is commit 8ecc9db. It carries ECO 2, the tick-order flags, on release 2.0's layout as a
metal-only ECO: the flags' logic is made from release 2.0's spare cells, and its timing is
repaired with free spares, so that the layout meets 1.5 GHz with no cell added, removed, resized
or moved (run record of ECO 2; the release run is in ``runs/release_2_1.rst``). For the chip it
changes the following:

* STATUS bits 7, 8 and 9 (order_error_u, _v, _c) read 1 once a plane has taken a word with a
  lower tick offset than the word before it in the same window (spv_slice interface, section
  Tick order). They read 0 in release 2.0. counters_clear and a core reset clear them, and run
  control reads them with STATUS at the end of a run.
* The abstract is the same. The hand-off LEF of the ECO layout matches release 2.0's in size,
  in every pin's direction, use, layer and shape, and in the 75 supply pin shapes on M9
  (``scripts/compare_abstract.py``).
* The base layers are the same. The GDS of the ECO layout equals release 2.0's on every layer
  below the metal stack, cells, fill and taps included, and only M1 to M7 and V1 to V6 change
  (``scripts/compare_gds_layers.py``, run record of ECO 2). M8, M9 and their vias, which carry
  the grid, are unchanged, so the bump map, grid and supply pins stay as they are.
* The scan chains hold 2,939 to 2,954 flops each, 39 more in all, in the order of the ECO
  layout's ``scan_chains.tsv``. The ports are unchanged.
* The timing models change: the new logic, its taps of the planes' nets and the repair's
  buffers move some data arrivals, so the top takes the ECO layout's Liberty models, which
  ``make handoff HANDOFF_LAYOUT=build/eco2/pnr/results/asap7/spv_slice/eco2
  HANDOFF_DIR=build/eco2/handoff`` writes after ``make eco ECO_NAME=eco2``. The clock tree is
  release 2.0's, with the 39 new registers on existing leaves.
* Power at the workload is 70.45 mW against 70.3 for release 2.0, and static IR drop at 1.25
  times it is 1.83% on VDD and 1.75% on VSS, as before.

Release 2.0
===========

Release 2.0 is a new layout of the slice from its RTL, made to cut the power, at release 1.1's
outline, pins and bump map. It is commit ecadd21. Its function is release 1.1's, with the
close command now in the RTL, and it passes release 1.1's testbench and reference model
unchanged. For the chip it changes the following:

* Power at the dense-shower workload falls from 92.3 to 70.3 mW (TT, 0.7 V, macros 29.1 mW),
  so ten slices draw about 0.70 W. The clock network draws 28.1 mW in place of 48.5. The
  fixes are clock gates of x3 drive for up to 24 registers, a clock tree built to a skew limit of
  66 ps in place of 30, smaller tree buffers, and enables on about 5,000 registers that loaded
  every cycle (specification, section Power).
* The abstract is the same. The hand-off LEF of release 2.0 matches release 1.1's in size,
  in every pin's direction, use, layer and shape, and in the 75 supply pin shapes on M9 (run
  record Release 2.0). The bump map, power grid and supply pins are unchanged, so the chip's
  floorplan and grid take the new slice as they are.
* Static IR drop at 1.25 times the new workload power is 1.83% on VDD and 1.75% on VSS
  (release 1.1: 2.16% and 2.23%).
* Setup slack at SS is +16.7 ps in func, hold slack +8.2 ps at worst. The clock tree's
  insertion delay and skew change, so the top must take the new Liberty models, whose clock
  arrivals differ from release 1.1's.
* The layout carries 48 groups of 16 spare cells for metal-only ECOs, each on a tie-low cell
  of its own, out of the scan chains. ``make spare-cells`` lists them with their places. They
  draw only leakage, under 1 uW in all.
* The scan chains hold 2,939 or 2,940 flops each, in the order that ``build/pnr/scan_chains.tsv``
  gives. The ports and the shift-mode models are unchanged in kind: test_mode and both resets
  are static at 1 in the shift models.
* The close command (CONTROL bit 3) is in the RTL, with the same behaviour as in release 1.1.
  The ECO's patches and its sign-off configuration have left the tree.

The hand-off views are written by ``make handoff`` and read back by ``make handoff-check``
from the release's routed layout. Release 1.1 stays buildable from its commit: ``git checkout
088b321`` and ``make signoff SIGNOFF_ARGS=--release`` rebuild release 1.0, apply ECO 1 and sign
both off, and ``make handoff HANDOFF_LAYOUT=build/eco1/pnr/results/asap7/spv_slice/eco1
HANDOFF_DIR=build/eco1/handoff`` writes its views.

Release 1.1
===========

Release 1.1 was release 1.0 with the close command (ECO 1), made on release 1.0's routed
database. It is commit 088b321, signed off by one ``make signoff SIGNOFF_ARGS="--release -j 5"``
on a clean clone: SIGNOFF PASS on both configurations with the release bars and nothing open,
and the own checks passed on both layouts (run record Release 1.1). For the chip it changes the
following:

* CONTROL bit 3, close_windows, is new. Run control writes 0x9 at the end of a run, once every
  hit finder has presented its last word, and then waits for STATUS to read sequencer_idle and
  buffers_empty, after which every window has been read out. The spv_slice interface gives the
  rules (section Closing the windows) and the outcome against traffic, backpressure, MBIST and
  resets (Where requests meet).
* The hand-off views are those of the ECO's layout, written by ``make handoff
  HANDOFF_LAYOUT=build/eco1/pnr/results/asap7/spv_slice/eco1 HANDOFF_DIR=build/eco1/handoff``
  and read back by ``make handoff-check`` (run record ECO 1). The set gains the Liberty models
  of scan shift at SS and FF.
* The outline, pins, pin order, bump map, power grid and the clock tree's structure are those
  of release 1.0, as the frozen check shows. The placement of every released cell is
  unchanged; 1,460 new cells stand where fillers were.
* The scan chains hold 89 more flops, 2,928 to 2,965 a chain, in the order that
  ``build/eco1/pnr/scan_chains.tsv`` gives.
* Timing, power and IR figures change as the run record ECO 1 gives: setup +14.1 ps func, +836.1 ps shift (release 1.0: +28.1 ps func, +844.2 ps shift), hold +5.7 ps (func/FF) (+7.7 ps), power 92.3 mW (92.1 mW), IR drop at 1.25x 2.16% VDD, 2.23% VSS (2.16% and 2.27%).

The figures in the other sections are release 1.0's, from the whole sign-off of commit 2648af1,
unless they say otherwise. Release 1.0's layout still signs off unchanged (run record ECO 1).

Placement
=========

The slice is a rectangle of 445.176 x 111.24 um (49,521 um2) with its origin at the lower left.
Its abstract blocks every layer in use over the whole outline, M1 to M9 and the Vt layers, so
the top cannot route across a slice and must keep its own cells and wires outside it. Inside,
signals use M1 to M7, and M8 and M9 carry power only.

The bump map is aligned to the slice's origin (see Power), and the outline is not a multiple of
the 50 um bump pitch, so a mirrored or rotated slice would have its landings off the chip's
bump grid. Each slice must therefore be placed in R0 with its origin on a VDD bump site of the
chip. On a chip bump array that alternates the same way, two slices must be an even number of
bump pitches apart in x and y together. For example, slices side by side fit at a pitch of
500 um, or at 450 um with every other slice 50 um higher.

Ports
=====

Every port but the supplies is a pin on the edge, on M5 on the north and south edges and on M4
on the east and west edges. The positions below are the placement points of the pins in the routed DEF of 2648af1. The exact
shapes are in the abstract.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 14 40

   * - port
     - dir
     - width
     - edge, layer
     - position (um)
   * - ``hit_u_valid``, ``hit_u_data``, ``hit_u_ready``
     - in, in, out
     - 1, 64, 1
     - north, M5
     - x 164.2 to 174.1
   * - ``hit_v_valid``, ``hit_v_data``, ``hit_v_ready``
     - in, in, out
     - 1, 64, 1
     - north, M5
     - x 217.6 to 224.5
   * - ``core_clk``
     - in
     - 1
     - north, M5
     - x 221.9
   * - ``hit_c_valid``, ``hit_c_data``, ``hit_c_ready``
     - in, in, out
     - 1, 64, 1
     - north, M5
     - x 271.0 to 277.6
   * - ``sp_valid``, ``sp_data``, ``sp_ready``
     - out, out, in
     - 1, 128, 1
     - south, M5
     - x 212.5 to 227.2
   * - ``reg_clk``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - in, in, in, in, in, out, out
     - 1, 1, 1, 8, 32, 1, 32
     - east, M4
     - y 46.2 to 110.1
   * - ``core_rst_n``, ``reg_rst_n``
     - in
     - 1 each
     - east, M4
     - y 81.1 and 80.8
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - west, M4
     - y 46.2 to 102.3

sp_data[127:57] are held at zero by the space-point format and reg_wdata[31:24] are not
read, so the timing models have no arc for them.

Budgets
-------

Each budget is an external delay that counts from the mean clock arrival at the slice's own
registers, not from the clock pin. Every input is driven by a BUFx2_ASAP7_75t_R and every
output drives 5 fF. Every output comes straight from a flop, and every input goes to a flop
through at most a short mux. The minimum delay is 0 on every port, against the same
reference.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - ports
     - clock
     - func (max input / output delay)
     - shift (max input / output delay)
   * - ``hit_*_valid``, ``hit_*_data``
     - core_clk
     - 235 ps input
     - 2.0 ns input
   * - ``hit_*_ready``
     - core_clk
     - 300 ps output
     - 2.0 ns output
   * - ``sp_ready``
     - core_clk
     - 330 ps input
     - 2.0 ns input
   * - ``sp_valid``, ``sp_data``
     - core_clk
     - 270 ps output
     - 2.0 ns output
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - reg_clk
     - 2.2 ns input
     - 2.0 ns input
   * - ``reg_ack``, ``reg_rdata``
     - reg_clk
     - 2.2 ns output
     - 2.0 ns output
   * - ``core_rst_n``, ``reg_rst_n``
     - none
     - asynchronous, at most 571.4 ps from the pin to its synchronizer, hold not checked
     - held at 1
   * - ``scan_en``
     - core_clk
     - held at 0
     - 2.0 ns input
   * - ``test_mode``
     - none
     - held at 0
     - held at 1
   * - ``scan_in[k]``, ``scan_out[k]``
     - clock of the chain's end flop
     - 300 ps input or output
     - 2.0 ns input or output

Every chain begins and ends on core_clk flops except chain 6, which begins on the reg_clk flops,
so scan_in[6] is timed on reg_clk. For example, a hit finder whose flops see core_clk at the
same time as the slice's registers must deliver hit_u_data to the pin within 235 ps of that
edge, clock to output and wire included. The slice then has 412 ps of the period for its own
path from the pin.

Pin timing in the models
------------------------

The Liberty models hold the slice's own clock tree, so they give times at the pins against the
clock edge at the slice's clock pin. The table gives them for the layout of 2648af1, from a
one-instance top with propagated clocks (run record Hand-off views and their read-back). An
input must arrive between the earliest and the latest time after the edge, and an output
changes between its earliest time and its valid time.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports, after the edge at the pin (ps)
     - SS
     - TT
     - FF
   * - ``hit_*_valid``, ``hit_*_data``, earliest / latest
     - 241.7 / 627.6
     - 185.1 / 655.6
     - 152.4 / 667.4
   * - ``sp_ready``, earliest / latest
     - 195.3 / 713.1
     - 155.8 / 721.2
     - 133.0 / 722.9
   * - ``hit_*_ready``, earliest / valid
     - 452.9 / 494.4
     - 327.1 / 352.4
     - 256.0 / 275.8
   * - ``sp_valid``, ``sp_data``, earliest / valid
     - 409.1 / 514.8
     - 297.8 / 368.4
     - 234.4 / 286.1
   * - ``reg_*`` inputs, earliest / latest
     - 160.7 / 3,422.6
     - 137.7 / 3,614.5
     - 121.3 / 3,728.0
   * - ``reg_ack``, ``reg_rdata``, earliest / valid
     - 342.1 / 381.8
     - 253.8 / 278.3
     - 201.7 / 220.7

The two views agree once the insertion is counted. At SS the registers see core_clk 340.5 ps
after the pin on average, so a hit input with 235 ps of budget may reach the pin 576 ps after
the edge, and the model allows 627.6 ps. A top that clocks a slice's pin and its hit finder at
the same instant must delay the hit inputs by at least 241.7 ps at SS and 152.4 ps at FF. The
top's tree should rather reach each slice's clock pin earlier than the flops around it, by
about the slice's insertion.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 14 14 28

   * - clock
     - pin
     - func
     - shift
     - uncertainty (setup / hold)
     - insertion at SS / TT / FF, skew at SS
   * - core_clk
     - north, x 221.9
     - 571.4 ps
     - 5 ns
     - 20 / 8 ps
     - 296.5 / 217.0 / 172.8 ps, 43.1 ps
   * - reg_clk
     - east, y 87.2
     - 4 ns
     - 5 ns
     - 120 / 8 ps
     - 252.3 / 193.5 / 159.7 ps, 10.3 ps

The insertion is the mean arrival at the registers from the clock pin, and the skew includes
the SRAM clock pins (own check ``clock_tree`` on release 3.0's layout, both modes alike). The
worst clock-path slew is 61.9 ps at SS, against the 70 ps to which the tree is built. The
sign-off's own clock check gives 275 ps of insertion and 42 ps of skew at SS, 38 ps of
clock-pin slew at TT (limit 60 ps) and at most 24.4 ps of skew among the port registers
(record run of release 3.0). Both trees are built
inside the slice, so the chip delivers one clock net to each pin.

In functional mode core_clk runs at 1.75 GHz and reg_clk at 250 MHz, and the two are
asynchronous. The only crossing is the register port's 4-phase handshake, in which the request
and the acknowledge pass 2-flop synchronizers and the address, data and read data are held
while the other side samples them. Each direction is bounded to one core_clk period (571.4 ps)
without clock latency, and its hold is not checked. The chip may therefore derive the two
clocks from any sources.

In shift mode both clocks come from the tester at 200 MHz, from one timebase and rising
together, and the slice is timed with the two as synchronous clocks. The scan chain passes from
the reg_clk flops to the core_clk flops through a lockup latch, and its hold is checked on the
shared edge. Only the first stages of the two handshake synchronizers take any arrival. The
constraints take the two edges as aligned at the slice's pins, with only the clock uncertainty
between them, so the chip must deliver them aligned in shift.

Resets
======

Both resets are active low and asynchronous at the pin. Each passes a 2-flop synchronizer and is
applied synchronously, because the scan flops have no asynchronous reset. reg_rst_n passes one
synchronizer into reg_clk and another into core_clk.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - reset
     - minimum low time
     - alone
   * - core_rst_n
     - 8 core_clk cycles (4.6 ns at 571.4 ps)
     - Resets the core from the fourth rising core_clk edge after the pin falls, and releases
       it on the fourth edge after it rises. Every hit_*_ready and sp_valid is 0, a space point
       on offer is withdrawn, registers and counters take their reset values, the buffers and
       queues empty and the accumulator is cleared afterwards. The SRAMs keep their contents.
       A register access caught by the reset is dropped and served after it, and a read
       already served completes with its value.
   * - reg_rst_n
     - 8 reg_clk cycles (32 ns)
     - Resets the register port's front end only. reg_ack falls, the transfer in flight is
       abandoned and its write may or may not have been done. The core keeps running, with its
       traffic, registers and counters untouched, and takes no access while the port is in
       reset.

When both are applied, each must meet its own length, and they may end in either order. The
reasons for the lengths are in the spv_slice specification, section Minimum reset lengths, and
the outcome of a reset during a transfer in the spv_slice interface, section Where requests
meet. The constraints give the reset pins no input delay and bound each pin to its
synchronizer by 571.4 ps, so the chip times its reset tree up to the pins by its own rules.
In test mode the synchronizers are bypassed and the pins act directly, and the tester holds
both at 1 while it shifts.

Power
=====

The slice is fed only from its bump map. The layout writes the map for the outline with
``flow/bumps.tcl`` to ``build/pnr/spv_slice.bumps``, and the feed points under the landings to
``build/pnr/power_sources.toml``. The map of the frozen outline is committed as
``flow/spv_slice.bumps``. Bumps sit on a 50 um grid aligned to the slice's origin, at the sites
(50i, 50j) um that fall inside the outline, edges included. The net is VDD where i + j is even
and VSS where it is odd, which gives 27 bumps, 14 VDD and 13 VSS.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 10 10 10 10 10 10

   * - y / x (um)
     - 0
     - 50
     - 100
     - 150
     - 200
     - 250
     - 300
     - 350
     - 400
   * - 100
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 50
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 0
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

Each bump has a 16 x 16 um landing centred on its site and clipped to the outline, so the
landings of the x = 0 column are 8 um wide and those of the y = 0 row 8 um tall. The supply
pins are the pieces of the slice's own M9 straps under the landings, 1.5 um wide, one under
each edge landing of the x = 0 column and three under every other. That gives 38 VDD and 37
VSS pins, and the chip's bump must cover them.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - value
     - source
   * - power at the dense-shower workload (TT, 0.7 V)
     - 92.1 mW (macros 29.0, clock 30.5)
     - sign-off power, 2648af1
   * - static IR drop at the workload, VDD / VSS
     - 1.72% / 1.82% (limit 2.4%)
     - sign-off ir, 2648af1
   * - the same at 1.25 times the power
     - 2.16% / 2.27% (limit 3%)
     - own check ``ir_margin``, 2648af1
   * - the drop solved at 1.25 times the power, VDD / VSS
     - 15.09 mV, 2.156% / 15.90 mV, 2.272% of 0.7 V
     - run record Static IR drop at 1.25 times the workload power, 2648af1
   * - macro power assumed
     - 1.5 mW per 256x64, 0.8 mW per 128x64, 28.8 mW in all
     - specification

The specification allows 3% of static drop on each rail at 1.25 times the workload power, and
the drop is linear in the current, so the limit at the workload itself is 2.4%. The slice uses
2.16% of VDD and 2.27% of VSS of that 3% at 1.25 times the load, measured from its landings to
its cells, and the grid solved at that load gives the same. The worst pins lie in the channels
between two macros. The bumps, the package and the chip's own grid are not included. The macro power
assumes that every macro is accessed in every cycle. The kit's
macro Liberty carries a placeholder clock-pin energy of about four times that, so the slice's
SRAM timing views are built without power tables, and the chip's power analysis must take the
same assumption. Ten slices of release 1.0 drew about 0.9 W at the workload, and ten of
release 2.0 draw about 0.70 W (section Release 2.0).

Test and scan
=============

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - pin
     - dir
     - use
   * - ``test_mode``
     - in
     - 0 in functional mode. At 1 it bypasses the reset synchronizers, so that the tester
       drives the resets from the pins, opens the clock gates in front of the SRAMs and lets
       scan_out through.
   * - ``scan_en``
     - in
     - 1 while the chains shift and 0 for a capture. It also opens every clock gate, those that
       synthesis puts in place of register enables included.
   * - ``scan_in[7:0]``
     - in
     - serial input of each chain
   * - ``scan_out[7:0]``
     - out
     - serial output of each chain, through an AND with test_mode, so it reads 0 in
       functional mode

Full scan covers every flop except the first stage of each synchronizer, 23,429 flops on 8
chains of 2,928 to 2,929 (own check ``scan_balance``, 2648af1). Every flop passes its inverted
output to the next scan input, and the layout's repair may add inverters on the way, so the
inversion of each chain from scan_in to scan_out is traced in the netlist. The table gives it
for the netlist of 2648af1.

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 24

   * - chain
     - flops
     - order from scan_in
     - inverts
   * - 0 to 4
     - 2,929 each
     - core_clk flops only
     - yes
   * - 5, 7
     - 2,928 each
     - core_clk flops only
     - no
   * - 6
     - 2,928
     - 69 reg_clk flops of the register port, the lockup latch ``scan_lockup_6`` (DLLx1,
       transparent while reg_clk is low), then 2,859 core_clk flops
     - no

The layout writes the order of every chain to ``build/pnr/scan_chains.tsv``, one flop a line
with its chain, position, instance, cell and clock, and the lockup latch with position ``-``. A
pattern tool takes the chains from there and from the netlist.

A test runs as follows:

1. Hold test_mode at 1 and both resets at 1 for the whole test.
2. Set scan_en to 1 and clock both clocks together at up to 200 MHz, 2,929 cycles to load and
   unload every chain.
3. Set scan_en to 0 and apply the capture edges, then set scan_en to 1 again for the next
   shift.
4. Before functional use, set test_mode to 0 and apply both resets for their minimum lengths,
   since the shift leaves pattern data in every register.

scan_en is timed as a core_clk input with 2.0 ns of budget in shift, and the layout buffers it
to every scan flop and clock gate.

Hand-off views
==============

``make handoff`` writes the views under ``build/handoff/`` from the routed layout in
``build/pnr/results/asap7/spv_slice/base/``, with a manifest that names the layout and the
checkout. ``make handoff-check`` reads each back and writes ``readback.txt`` beside them. The
views behind the figures here were made from the routed layout of the sign-off run of commit
2648af1, and their read-back is in the run record Hand-off views and their read-back.

.. list-table::
   :header-rows: 1
   :widths: 22 40 16 22

   * - file
     - made by
     - corner, mode
     - for
   * - ``spv_slice.gds``
     - the layout flow's GDS merge, the SRAM cells empty
     -
     - the chip's GDS merge
   * - ``spv_slice.lef``
     - abstract of the routed layout, every used layer blocked
     -
     - floorplan and routing of the top
   * - ``spv_slice_ss.lib``, ``spv_slice_tt.lib``, ``spv_slice_ff.lib``
     - timing model of the routed layout with its extracted parasitics, one corner a session,
       from the functional constraints without the driving cell
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C); func
     - timing of the top with the slice as a macro
   * - ``spv_slice_shift_ss.lib``, ``spv_slice_shift_ff.lib``
     - the same from the shift constraints
     - SS, FF; shift
     - timing the top's scan paths to the slices
   * - ``spv_slice.v``
     - the layout flow's final netlist, with scan and clock trees
     -
     - flat timing and simulation
   * - ``spv_slice.spef``
     - the layout flow's extraction of the routed layout
     -
     - flat timing
   * - ``spv_slice_func.sdc``, ``spv_slice_shift.sdc``
     - the timer's copy of each mode's constraints from the routed layout with the clock tree
       built, the budgets tied to a register of the slice
     - SS; func or shift
     - timing the slice alone, flat
   * - ``spv_slice.odb``, ``spv_slice.def``
     - copies of the routed database and DEF
     -
     - ECOs in the place-and-route tool (database) or in OpenROAD (DEF)

The functional models time the slice in its application. The shift models time the tester's
paths to the slices: setup and hold of scan_in and scan_en, and clock to output of scan_out,
692 arc sets each. test_mode and both resets are held at 1 through a test, so the shift
constraints give them no arc, and the top must hold them there while it shifts. The two SDCs
name pins inside the slice, so they serve flat timing of one slice and not the top's own
constraints.

The layout flow reads constraints/func.sdc with the variable FLOW_SCAN_EN_FREE set, which
leaves scan_en free so that the flow sees the shift paths and repairs their hold, and keeps a
hold check on the register-port crossing. The sign-off, the hand-off SDCs and every timing
model are made without it: scan_en is then held at 0 by case analysis, and the crossing's hold
is a false path. The ECO stage repairs against the flow's own copy of the constraints, the same
variant as the layout, and adds no switch of its own.

Known limitations
=================

- The SRAM timing views are typical only, at every corner, and their delays are derated by 10%
  each way in place of a slow and a fast view. Every figure that rests on an SRAM path,
  inside the slice and in its models, is an estimate.
- The fakeram macros have LEF views only, so the GDS holds the 22 SRAM cells empty. The chip's
  GDS needs real macro layouts in their place before it can be checked.
- The timing models leave out the exceptions that end on a pin (``-to`` or ``-through``), so
  they can be tighter than the slice. The functional models hold no arc for scan_en,
  test_mode and scan_out, which the shift models time, and no model has an arc for test_mode
  or the resets in shift, where they are static.
- The static IR figures cover the slice from its landings to its cells. The macro power is an
  assumption, not a model of the SRAMs.
- A plane that sends nothing while the other two have stopped leaves a complete window
  waiting until run control writes close_windows (release 1.1). Release 1.0 has no such
  command, so there the hit finders must send at least one word per window and plane up to
  the end of a run.
- With test_mode held at 1, the timer as installed gives no rising clock edge behind the SRAM
  clock gates, whose test enable is then a constant 1. A plain OpenSTA session with the shift
  constraints therefore leaves the 1,024 data inputs of the banks' ``read_word`` registers
  unconstrained. The sign-off's timer times them (+4.67 ns at SS in shift).
