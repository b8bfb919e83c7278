=======================
spv_slice specification
=======================

Design
======

``spv_slice`` is one slice of the trigger's Hough-space 3D point voter. It takes the hits of
one anode readout region from three wire planes, pairs every induction hit of the U plane
with the V hits near it in time, and lets each pair that crosses inside the active area vote
for the collection wire and tick where the two wires meet. Once a window's votes are in, every
collection-plane (C) hit reads back the votes at its own wire and tick, and a hit with enough
votes leaves the slice as a 128-bit space point.

The slice is built flat in ASAP7 and runs at 1.5 GHz (core_clk period 666.7 ps at SS,
0.63 V, 100 C). The clock rate is set by the hit links, which deliver one 64-bit hit per cycle
and plane. It holds about 80,000 cells and 22 SRAM macros: 16 accumulator banks of 256x64 and
six hit buffers of 128x64.

Work is organised in windows of 32 ticks. For a tick ``t`` the window is ``t[15:5]`` and the
offset within the window is ``t[4:0]``. Windows are numbered modulo 2048.

Data flow
=========

Normal operation runs as follows.

1. The three hit streams enter on the north edge, tick-ordered per plane. Each plane's ingest
   unit writes the hits of its current window into one of its two 128x64 buffers. When a word
   of a later window arrives, the plane closes its current window and opens the next.
2. When all three planes have closed window N, the window sequencer starts voting on N. The
   pair scheduler reads the U and V hits of N and hands out jobs to the lanes, each job being
   one U hit against one block of 16 V hits held in flops.
3. Each lane checks one pair per cycle. A pair that passes the tick test and crosses inside
   the active area becomes a vote for entry (c, offset of the U hit). The vote goes into the
   lane's own 4-entry FIFO.
4. The vote crossbar moves votes from the lane FIFOs to bank ``c[3:0]`` under credit-based
   flow control. Each bank applies its votes as read-modify-writes on its 256x64 SRAM.
5. When the lanes, the crossbar and the banks are empty, voting on N has closed. The U and V
   buffers of N are released, readout of N starts, and voting on N+1 may start at the same
   time.
6. The peak readout reads the C hits of N in buffer order. Each hit looks up its accumulator
   entry, and when the vote count reaches THRESHOLD a space point leaves on the south edge.
   The C buffer is released when the last point has left.

Readout of N runs beside voting on N+1, so lookups and votes share the bank slots. Lookups
take a slot first, and a vote of N+1 waits until readout of N has passed the vote's group of
offsets (see Interlock). A 3-bit epoch tag in every accumulator entry separates the windows,
so the accumulator is never swept between windows.

Traffic starts only after software has written the geometry and threshold and set
CONTROL.enable. Every hit_*_ready is low while enable is 0, while the core is in reset, while
the accumulator is cleared, and while MBIST runs. The register table is in the interface
document (spv_slice interface, section Registers).

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 52 20

   * - module
     - count
     - function
     - cells (6 lanes, estimate)
   * - ``hit_ingest``
     - 3
     - input skid, window tracking, marker and late words, start window, overflow drop,
       timeout, buffer writes
     - 3 x 1.5k
   * - ``hit_buffer``
     - 3
     - two ``sram_128x64`` per plane, ping-pong select, read port
     - 3 x 1k
   * - ``pair_scheduler``
     - 1
     - U-side products, V blocks (current and prefetch) with V-side products, job dispatch
     - 8k
   * - ``pair_lane``
     - N_LANES
     - own index and stall, tick test, crossing, bounds, vote formation, 4-entry vote FIFO
     - N x 5k
   * - ``vote_crossbar``
     - 1
     - per-bank arbitration and credits, register stages at the lane outputs and the bank inputs
     - 10k
   * - ``accumulator_bank``
     - 16
     - queue, RMW pipeline with forwarding, epoch handling, scrub, clear, lookup port,
       ``sram_256x64``
     - 16 x 1k
   * - ``peak_readout``
     - 1
     - C-hit reads, wire range check, lookups, threshold, space-point assembly, output register
     - 4k
   * - ``window_sequencer``
     - 1
     - window order, epoch tags, buffer release, interlock, scrub guard, clear
     - 2k
   * - ``register_port``, ``register_file``
     - 1
     - reg_clk front end, 4-phase crossing, control, geometry, status, counters
     - 5k
   * - ``mbist_controller``
     - 1
     - March C- on all 22 macros, fail map
     - 3k
   * - ``reset_sync``, ``sync_2ff``, ``clock_gate``
     - several
     - wrappers around synchronizer flops and ICG cells
     - small

N_LANES is the sizing parameter (default 6, legal 2 to 8). After the first synthesis it is set
to the value whose cell count is nearest 80,000, as long as the lane rate still meets 0.7. If
the count is still off at the end of the range, the planned size is corrected. Logic is never
added or removed to reach a size.

Formats
=======

Hit word
--------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - use
   * - [11:0]
     - wire
     - wire number within the plane
   * - [27:12]
     - tick
     - window ``tick[15:5]``, offset ``tick[4:0]``
   * - [43:28]
     - charge
     - unsigned
   * - [62:44]
     - reserved
     - sent as 0, ignored
   * - [63]
     - marker
     - 1 for a marker word, which carries no hit and only its tick is used

Accumulator entry
-----------------

An entry is 16 bits and a 64-bit bank word holds four of them. For collection wire ``c``
(0 to 511) and offset ``o``, the entry sits in bank ``c[3:0]`` at word address
``{c[8:4], o[4:2]}``, and entry ``e = o[1:0]`` occupies word bits ``[16e+15:16e]``. A word thus
holds the four consecutive offsets of one wire, and ``o[4:2]`` is the entry's group.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - rule
   * - [15:13]
     - epoch tag
     - tag of the window that last voted here
   * - [12:8]
     - count
     - votes, saturating at 31
   * - [7:0]
     - charge sum
     - saturating at 255

Space point
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [10:0]
     - window
   * - [15:11]
     - tick offset of the collection hit
   * - [24:16]
     - collection wire (9 bits)
   * - [40:25]
     - collection-hit charge (16 bits)
   * - [45:41]
     - vote count
   * - [53:46]
     - charge sum
   * - [54]
     - window flag: some plane overflowed or was closed by timeout in this window
   * - [55]
     - count saturated (count = 31)
   * - [56]
     - charge sum saturated (sum = 255)
   * - [127:57]
     - zero

Voting
======

For every U hit ``u`` and V hit ``v`` of window N, with the working copy of the geometry taken
when voting on N started:

.. code-block:: text

   tick test:  |offset(u) - offset(v)| <= TICK_TOLERANCE
   c = (KU*wire(u) + KV*wire(v) + C0 + 2048) >>> 12
   h = (HU*wire(u) + HV*wire(v) + H0 + 2048) >>> 12
   vote when the tick test passes, 0 <= c <= 511 and H_MIN <= h <= H_MAX

The arithmetic is signed and the shift is a floor, so the 2048 rounds to the nearest wire. The
vote goes to entry (c, offset(u)) with increment 1 and charge
``min(255, (charge(u) + charge(v)) >> CHARGE_SHIFT)``. The offset is the U hit's, not the V
hit's or their mean, and the charge is the sum of both hits, so that the lanes, the reference
model and the cluster builder all read count and sum alike. For example, with tolerance 2, a U
hit at tick 10 with charge 100 and a V hit at tick 12 with charge 60 vote at offset 10 with
charge 160 before the shift. CHARGE_SHIFT keeps large charges
from saturating the 8-bit sum on the first vote.

Every pair whose offsets are within tolerance must be checked. Lanes may examine other pairs
and reject them by the tick test, and each examined pair counts as one pair check of its lane.

Pipelines
=========

Stage budget
------------

A core_clk stage leaves about 480 ps for logic and wire. That is the 666.7 ps period less 20 ps
setup uncertainty, 33 ps for 5% OCV, about 100 ps clock to output of an RVT flop at SS and about
30 ps setup. We count about 35 ps per simple gate level at SS, so a stage holds 12 to 14 levels,
or one 8-bit add and a mux level. A wire along half the strip (about 200 um) costs up to 150 ps
after buffering, so every unit output that crosses the strip is registered. The macros deliver
read data 218 ps after the clock in the typical view, which we derate by 10% to 240 ps, and
sample their inputs with 50 ps setup, so they are driven from flops with at most a 2:1 mux in
front.

Pair scheduler and V blocks
---------------------------

The scheduler computes the U-side terms ``KU*u + C0 + 2048`` and ``HU*u + H0 + 2048`` once per
U hit and the V-side terms ``KV*v`` and ``HV*v`` once per V hit as it enters a block. Each
multiply (16 x 12 bits) takes two stages. The V hits of a window are cut into blocks of 16
buffer entries (block b holds entries 16b to 16b+15), and two blocks are held in flops, the
current one and a prefetched one.

The scheduler works through the blocks in order. For block b it dispatches one job for every U
hit whose tolerance range touches b, and a lane runs a job by checking that U hit against the 16
entries of b. A U hit is therefore checked against every block that its range touches, up to all
eight when the tolerance is large or all V hits share one tick. Block b is replaced by b+2 only
when every job of b has finished. Once the last job of b has been dispatched, free lanes take
jobs of b+1 at once, so block changes cost no lane cycles as long as the prefetch keeps ahead.
Because the V hits are tick-ordered, a block's tick span is known from its first and last entry,
and the blocks that a U hit touches are contiguous.

Pair lane
---------

A lane checks one pair per cycle with its own entry index and its own stall, which it raises
only when its vote FIFO is full.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - stage
     - work
     - estimate
   * - 1
     - select the V entry by the lane's index (16:1 mux of V-side terms, offset and charge),
       offset difference
     - 7 levels
   * - 2
     - lower 15 bits of the c and h sums with carry, tick test, ``charge(u) + charge(v)``
     - 15-bit add, 10 levels
   * - 3
     - upper bits of the c and h sums, integer part after the shift
     - 15-bit add, 10 levels
   * - 4
     - ``0 <= c <= 511``, ``H_MIN <= h <= H_MAX``, charge shift and saturation
     - 16-bit compares, 4-level shifter, 12 levels
   * - 5
     - bank, word address, entry and charge written into the vote FIFO, pair check counted
     - 4 levels

The fifth stage costs latency only, not rate.

Vote crossbar
-------------

Each bank has a credit counter in the crossbar, starting at its queue depth of 4. Each cycle
and bank, the crossbar grants at most one lane whose FIFO head targets that bank, round robin,
and only while the bank has a credit. A grant spends a credit, and the bank returns one when
the vote leaves its queue. A vote therefore can never be refused in flight. It passes one
register stage at the lane outputs (middle of the strip) and one above its bank pair, each hop
up to about 200 um on M4 and M6 (250 to 360 ps). The credit round trip is at most about 6
cycles, which 4 credits cover at the bank's rate of one vote per two cycles.

Accumulator bank
----------------

A bank runs one operation per pair of cycles. Reads take even slots and writes odd slots, so
the single-port macro sees at most one access per cycle. Operations are lookups, votes, scrub
words and clear words, in that priority.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - edge
     - work
     - estimate
   * - k-1
     - address register loaded (operation select, 2:1 read or write address)
     - 6 levels
   * - k
     - macro samples the read address (even slot)
     - 50 ps setup
   * - k+1
     - read data registered in the macro channel
     - 240 ps, over 350 ps slack
   * - k+2
     - merge registered: forwarding mux, entry select, stale-epoch zeroing, count +1
       saturating, charge add saturating, word rebuilt
     - about 300 ps
   * - k+3
     - macro samples the merged word and write address (odd slot)
     - 50 ps setup

The next operation reads at k+2, before the write at k+3, so its read data is stale when it
hits the same word. Its merge therefore takes the previous operation's merge register instead
of the read data when the word addresses match. The match is compared a stage early, so only
the mux lies in the loop from the merge register through the adders back into the merge
register. That loop must close in one cycle, and at about 300 ps it does. An operation two
slots later reads after the write and needs no forwarding.

A lookup reads in an even slot and writes nothing. It never needs forwarding, because the votes
of its own window have drained before readout starts, the interlock keeps votes of the next
window off its word, and a scrub never changes an entry that carries the readout window's tag.

Lookup
------

The lookup must deliver a space point within 8 cycles of the C-hit buffer read when no
backpressure and no bank contention hold it up. Edges are counted from the edge at which the C
buffer macro samples the read address.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - work
   * - 0
     - C buffer macro samples the read address
   * - 1
     - hit word registered
   * - 2
     - wire range check, bank ``wire[3:0]``, word address and entry decoded, lookup request
       registered at the readout
   * - 3
     - wait for an odd cycle, so that the bank read falls in an even slot (0 or 1 cycle)
   * - 4
     - bank address register loaded, the request having crossed up to 200 um
   * - 5
     - bank macro samples the address
   * - 6
     - read data registered
   * - 7
     - entry selected, tag compared with the readout window's tag, result registered at the bank
   * - 8
     - result taken from the 16 banks, threshold compare, space point registered, sp_valid high

The list has no spare stage. Without the slot wait the point is out at edge 7. The readout
issues one lookup per two cycles, so 128 C hits take about 256 cycles. A lookup takes the bank
slot ahead of any vote, so votes never delay it. READOUT_LATENCY records the largest value of
this count.

Windows
=======

Plane windows
-------------

Each plane has a current window W, and a word is handled by its window:

* A word of W is stored if it is a hit and ignored if it is a marker.
* A word of a later window closes W and every window in between, opens its own window and is
  then handled as a word of that window.
* A word of an earlier window is late. It is accepted, discarded and counted in LATE_WORDS.

"Later" is modular: window a is later than b when ``(a - b) mod 2048`` is 1 to 1023. Hits are
stored in arrival order, at most 128 per plane and window. Further hits of that window are
accepted and dropped, counted in OVERFLOW_U, _V or _C, and the window is flagged. Opening a
window takes a free buffer even if no hit follows, and while no buffer is free the plane's
ready stays low. A window skipped by a jump takes no buffer and gives no hits.

A quiet plane keeps up through marker words. The hit finders send at least one word per window
and plane, so that every window closes on every plane.

Timeout
-------

A plane lags when some other plane's current window is at least two windows later than its own.
Its timeout counter advances only in cycles when the plane lags, its hit_*_ready is 1 and its
hit_*_valid is 0. It restarts at 0 on any accepted word of the plane and when the plane stops
lagging. When it is at or above TIMEOUT (if not 0), the plane's window W is closed as if a
marker of W+1 had arrived, the closed window is flagged and TIMEOUTS counts one.

Backpressure never advances the counter. For example, if the cluster builder holds sp_ready
low, the C buffers stay full with the window in readout and the next one, hit_c_ready is low,
and the C plane falls behind U and V. Its counter stays still, so the waiting C hits are only
delayed.

Start window after reset
------------------------

After a core reset, once enable is 1 and the clear is done, each plane accepts its first word
and then holds ready low until all three planes have one. The start window S is the latest of
the three first words' windows. From then on each plane discards every word of a window earlier
than S, counting it in START_DISCARDS, and its first window is S. The first window may
therefore be partial.

For example, if reset hits while U has reached window 41 and V and C are in window 40, the
first words after the restart are of 41 for U and of 40 for V and C. S is 41, the V and C
words of 40 are discarded, and voting starts with 41 on all planes. The rule applies only after
a core reset. Clearing enable later closes the ports without losing any state.

Voting and readout
==================

The sequencer processes windows in order. The next window N is the earliest window among the
planes' closed, unprocessed buffers. Voting on N starts when:

* every plane has closed N,
* voting on the previous window has closed,
* readout of the window before that has finished,
* and the scrub guard allows N's tag (see Epoch tags, scrub and clear).

At most one window is voting and one in readout. A plane whose oldest closed buffer is not N
contributes no hits to N.

Voting on N has closed when every U hit has been dispatched, every lane and lane FIFO is empty,
every crossbar credit has come home, and then every bank queue and pipeline is empty. The
order matters. A sparse window can end with its last vote in a crossbar register while lanes,
queues and banks look idle, and closing then would apply that vote after its C hit's lookup,
or under the next window's tag. Readout of N starts at that point and the U and V buffers of N
are released.

Readout reads the C hits of N in buffer order. A C hit with wire 512 or more is dropped and
counted in WIRE_DROPS. For any other, count and sum are the entry's when its tag is N's tag and
0 otherwise, and a space point is emitted when the count is at least THRESHOLD (THRESHOLD 0
emits every in-range hit). Space points leave in C-hit order, and sp_ready low stalls the
readout without loss. WINDOWS counts each window whose readout has completed.

Interlock
---------

A vote of window N+1 to group ``g = offset[4:2]`` waits until readout of N has passed group g,
which means every lookup of a C hit of N in group g has read its bank word. Groups are separate
words, so the vote can then only overwrite entries that no lookup of N still needs. The rule
relies on the C hits being tick-ordered. Readout passes a group in about 32 cycles (16 hits at
one lookup per two cycles), while voting spends several hundred cycles per window, so the wait
falls at the window start only.

Epoch tags, scrub and clear
===========================

Each processed window takes the next 3-bit tag, counting from 0 after a clear. A vote reads an
entry whose tag is not the voting window's tag as zero and writes it back with that tag. A
lookup reads an entry whose tag is not the readout window's tag as count 0 and sum 0. The
lookup carries its own window's tag because two windows are live at once.

The scrub sweeps every bank's 256 words in slot pairs that no lookup or vote uses. A scrub word
is a zero-increment operation through the merge pipeline, so it takes part in forwarding and
can never race a vote on the same word. It zeroes every entry whose tag is neither the voting
window's nor the readout window's. Each bank reports when its scrub pointer wraps.

A tag comes round again after eight windows. The sequencer holds the start of a window whose
tag would be reused until two full scrub passes of all 16 banks have completed since the window
that last used the tag finished readout. The first wrap after that point may close a pass that
started earlier, so only the second proves a whole pass over every word since then.

The clear writes zero to all 256 words of every bank, one word per cycle, in about 260 cycles.
It runs after every core reset and after every MBIST test, while the ports are closed and no
window is voting or in readout, so no other bank operation is in flight. STATUS.clear_busy is 1
meanwhile. The tag counter and the scrub guard restart clean after it. Cleared entries carry tag
0, which is also the first window's tag, but with count and sum 0 they read the same as a stale
entry. Without the clear, entries left from before a reset, or random at power-up, could carry
the first window's tag and give false space points.

MBIST
=====

A write of 1 to CONTROL.mbist_start starts MBIST only when enable is 0, the sequencer is idle,
every hit buffer is empty, no clear is running and no MBIST is running. Otherwise the start is
refused and STATUS.mbist_refused is set. A buffer with hits of a window that is still open
counts as not empty, because March C- would overwrite hits that the ingest still counts. To
abandon a partial window, software resets the core, which empties the buffers.

An accepted start clears mbist_refused, mbist_done and MBIST_FAIL. The controller runs March C-
on the 16 accumulator macros in parallel, then on the 6 hit macros in parallel, with the ports
closed and STATUS.mbist_busy set. Each wrapper compares its own read data and holds its fail
flag. The accumulator is then cleared, mbist_done is set and MBIST_FAIL holds the fail map.

Lane-rate budget
================

Each lane must sustain at least 0.7 pair checks per cycle on the dense-shower workload. That
workload fills every plane's buffer each window (128 hits), and every U hit has at least 16 V
hits within tolerance. The figure is the lowest, over lanes, of pair checks divided by the
cycles from the first to the last pair check of the run.

Demand. With 128 V hits spread over 32 ticks there are 4 per tick, so 16 V hits within
tolerance span at least four ticks and the range of a U hit usually touches two blocks. For
example, tolerance 2 gives 20 V hits in range over two blocks, so each U hit costs two jobs of
16 checks. That is about 128 x 32 = 4096 checks per window, or 683 per lane with 6 lanes.

Banks. In that example 20 of 32 checks are within tolerance and most of those cross, so about
60% of checks vote. Six lanes at full rate then offer about 3.4 votes per cycle, and the 16
banks at one vote per two cycles take 8. Even if every check voted, 6 votes per cycle would
load the banks to 75%.

Losses, per window and lane:

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - cause
     - cycles
     - reason
   * - first block at window start
     - about 20
     - 16 V reads and the V-side products before the first job
   * - interlock on group 0
     - about 15
     - readout of the previous window passes group 0 after about 40 cycles, and the lane FIFO
       and bank queue absorb the first votes
   * - uneven end of the last block
     - up to 16
     - one job
   * - drain before voting closes
     - about 10
     - FIFO, two crossbar stages, queue and RMW pipeline
   * - bank collisions
     - a few percent
     - votes of neighbouring wires go to neighbouring banks, and the lane FIFO and the bank
       queue absorb short bursts
   * - block changes
     - 0
     - a block keeps the lanes busy for about 85 cycles (32 jobs of 16 checks over 6 lanes)
       and loads in 20

About 60 cycles of loss against 683 busy cycles gives 0.92, and collisions take it to roughly
0.85 to 0.9, well above 0.7. The estimate assumes the next window is closed in its buffers
before voting on the current one ends, which holds because hits arrive at one per cycle and
plane while a window takes about 750 cycles to vote. A lane whose votes all go to one bank (for
example hits of one V wire at consecutive ticks) runs at one pair per two cycles for as long as
that lasts.

The model's predicted figure, with collisions, block changes and the window-start wait, is
given by model/lane_rate.py: **[predicted lane rate from model/lane_rate.py, to be inserted]**.

The scrub guard costs nothing in this workload. A tag's window finishes readout about six
windows (about 4,500 cycles) before the tag is used again. With about 60% of slot pairs free, a
scrub pass takes about 900 cycles, so two passes take 1,800.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 15 35

   * - clock
     - port
     - func
     - shift
     - uncertainty (setup / hold)
   * - core_clk
     - ``core_clk``, north centre
     - 666.7 ps
     - 5 ns
     - 20 / 8 ps
   * - reg_clk
     - ``reg_clk``, east
     - 4 ns
     - 5 ns
     - 120 / 8 ps

core_clk and reg_clk are asynchronous in func. The only crossing is the register port's
4-phase handshake: request and acknowledge pass through 2-flop synchronizers, and address,
write data and read data are held stable while they are used. Every register except the
front end's sits in core_clk.

Modes
-----

In func, scan_en and test_mode are 0. In shift, scan_en and test_mode are 1 and both clocks run
at 200 MHz from the tester. Full scan covers every flop except the first stage of each
synchronizer, on 8 chains balanced within 10%. The reg_clk flops join a core_clk chain behind a
lockup latch. Clock gates are ICG cells whose test enable is ``scan_en | test_mode``. In
test_mode the reset synchronizers are bypassed, so the tester drives reset from the pin.

Core reset
----------

core_rst_n resets the core domain. The pin passes through a 2-flop synchronizer and the
synchronized reset is applied synchronously, because the ASAP7 scan flops have no asynchronous
reset. While it is asserted:

* Every hit_*_ready and sp_valid is 0, and no hit or space point is transferred.
* All registers, counters and control state take their reset values (enable 0, geometry 0,
  THRESHOLD 1, TIMEOUT 0, counters 0, MBIST status and fail map 0).
* The buffers are emptied, every plane forgets its windows and first word, FIFOs and queues
  are empty, and all credits are home.
* Clock gates are held open, so that the flops behind them take the reset.
* The macros keep their contents, which are never read before they are written again.

Words accepted in the two or three cycles before the synchronized reset asserts are lost with
the rest of the state. A space point on sp_data when the reset asserts is withdrawn, which is
the one case where sp_valid falls without a transfer. After the reset the clear runs, and the
start-window rule applies once enable is set.

The core reset does not touch the register crossing's holding registers. The core's
acknowledge is cleared only while the synchronized request is low. A register request that
arrives while the core is in reset is served after the reset ends. A request that was served
before the reset keeps its acknowledge until the request falls, so it completes with the value
read before the reset.

Register port reset
-------------------

reg_rst_n resets the reg_clk front end only. reg_ack goes low and the request to the core
falls. The transfer in flight is abandoned, and its write may or may not have been done. The
address and data holding registers are not reset. The core keeps running, and its traffic,
registers and counters are untouched. A new request is accepted only when both domains are out
of reset and the core has dropped its acknowledge.

Minimum reset lengths
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - reset
     - minimum low time
     - what it must cover
   * - core_rst_n
     - 8 core_clk cycles (5.3 ns)
     - up to 3 cycles for the reset synchronizer to assert, 1 for the clock gates to open,
       2 to flush the request synchronizer, which has no reset, and 1 to apply the reset
   * - reg_rst_n
     - 8 reg_clk cycles (32 ns)
     - up to 3 cycles for the reset synchronizer, 1 for the request to the core to fall and
       cross (2 core cycles), and 3 for the core's falling acknowledge to cross back, so the
       handshake is idle before the reset ends

Every other flop is cleared by the synchronous reset in one cycle, so neither length depends on
pipeline depth. When both resets are applied, each must meet its own length, and they may end in
either order.

Floorplan
=========

The outline is a 4:1 strip between the hit finders (north) and the cluster builder (south). It
is set so that cells, taps and macros fill 62% of the core, and rounded to the placement grid
(0.054 x 0.270 um sites). Until RTL freeze the outline below is an estimate. At freeze it is
computed from the placed design, and from then on it never grows. The sketch is not to scale.

.. code-block:: text

                           hit_u_*    hit_v_*    hit_c_*    core_clk
   +------------------------------------------------------------------------------------+
   |                       [U0 U1]    [V0 V1]    [C0 C1]    ingest                      |
   | MBIST         scheduler, V blocks, lanes, crossbar lane stages         register    |
   | scan          bank queues and controllers, crossbar bank stages      port, file    |
   |                                      readout                                       |
   | [A0|A1] [A2|A3] [A4|A5] [A6|A7]               [A8|A9] [A10|A11] [A12|A13] [A14|A15]|
   +------------------------------------------------------------------------------------+
     west: scan_*, test_mode           south: sp_*               east: reg_*, resets

The bands are:

* South band: the 16 accumulator macros (16.72 x 42.00 um) in 8 mirrored pairs (MY and R0)
  along the south edge, pin edges facing a shared 8.6 um channel. The channels hold only the
  read-data registers and the hold buffers of the macro inputs. The eight pairs take 336 um of
  the width, which leaves about 54 um for the gaps and the ends. The gap between pairs 4 and 5
  is the widest and carries the sp_* path, with the peak readout north of it.
* Middle band (about 34 um): bank controllers and queues just north of their macros, the
  crossbar's bank-side register stages above each pair, and the scheduler, V blocks and lanes
  at the centre. The crossbar fans out east and west on M4 and M6, because M5 and M7 are
  vertical and M4 is blocked over the macros.
* North band: the six hit-buffer macros (16.72 x 21.60 um) in three plane groups near the
  north-edge centre, with the ingest logic under the hit_* pins.
* East end: register port, register file and reset synchronizers. West end: scan ports and
  the MBIST controller.

Each macro has a halo, and soft blockages sit at the mouths of the macro channels. The macro
pins are on the left edge on M4, and M1 to M4 are blocked over the macros. Layer directions
are vertical on M1, M3, M5, M7 and M9 and horizontal on M2, M4, M6 and M8. Signals route on M1
to M7. M8 and M9 carry power only.

Power grid
==========

VDD and VSS bumps sit on a 50 um grid aligned to the block origin, at the sites (50i, 50j) um
that fall inside the outline, edges included. The net is VDD where i + j is even and VSS where
it is odd. Each bump has a 16 x 16 um landing centred on its site and clipped to the outline,
and it feeds the M9 straps of its own net that pass under the landing, at one point each. The
bump map is written by a script from the outline, and the grid is fed from those bumps only.

With the estimated outline the sites are x = 0 to 350 and y = 0 and 50, which gives 16 bumps
(8 VDD, 8 VSS). There is no row at y = 100 while the core is under 100 um tall, and no column at
x = 400 while it is under 400 um wide. Both would appear at about 88,000 cells, so the grid must
close with whatever sites fall inside the frozen outline. Because the nets alternate between
the two rows, every column needs one vertical M9 strap of each net within its 16 um landing
width. The landings of the x = 0 column are clipped to 8 um wide, so the straps there are inset
into that width. The y = 0 row is clipped to 8 um tall, which the vertical straps cross anyway.

M1 and M2 carry the follow-pin rails. M5, M6 and M7 carry straps, and M8 (horizontal) and M9
(vertical) carry power only. Macros connect from their M4 pins through an M5 macro grid. The M6
strap pitch and width are set against the crossbar's M6 track demand at global route, and the
M8 and M9 via stacks against the M5 to M7 demand.

Static IR drop may be at most 3% per rail at 1.25 times the dense-shower power. Drop is linear
in current, so the limit is 2.4% (15 mV at 0.63 V) at the dense-shower power itself. That power
is the workload run's activity on the routed netlist plus the specified macro power of 1.5 mW
per 256x64 and 0.8 mW per 128x64, 28.8 mW in all. The kit's macro Liberty carries a placeholder
clock-pin energy of 1.345 pJ per edge (about 4 mW per macro at 1.5 GHz), which would count about
four times the specified macro power. The project's macro timing views are therefore built from
the kit's with the power tables removed and every timing table unchanged, and a test compares
the two. The IR report also gives the drop with the kit's macro energy, for information.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - quantity
     - value
     - derivation
   * - logic per stage
     - about 480 ps
     - 666.7 - 20 uncertainty - 33 OCV - 100 clock to output - 30 setup
   * - macro area
     - 13,403 um2
     - 16 x 702.24 + 6 x 361.15
   * - core area (estimate)
     - about 38,400 um2
     - (13,403 + 80,000 x 0.13) / 0.62, with 0.13 um2 per cell including taps until
       synthesis gives the figure
   * - outline (estimate)
     - about 390 x 98 um
     - 4:1 from the core area, 363 rows of 0.27 um
   * - cell density outside macros
     - about 42%
     - 10,400 um2 of cells in 38,220 - 13,403 um2
   * - bumps
     - 16
     - 8 columns x 2 rows inside 390 x 98 um
   * - IR limit at workload power
     - 2.4%
     - 3% / 1.25
   * - macro power for IR
     - 28.8 mW
     - 16 x 1.5 + 6 x 0.8
   * - vote demand
     - about 3.4 of 8 per cycle
     - Lane-rate budget
   * - lookup
     - 8 of 8 cycles
     - Lookup, with one cycle of slot wait
   * - hit input path
     - 412 ps
     - 666.7 - 235 input delay - 20
   * - hit ready output path
     - 347 ps
     - 666.7 - 300 output delay - 20
   * - sp output path
     - 377 ps
     - 666.7 - 270 output delay - 20
   * - sp_ready input path
     - 317 ps
     - 666.7 - 330 input delay - 20
   * - register port paths
     - 1.68 ns
     - 4 ns - 2.2 ns - 120 ps, each way

Port budgets count from the mean clock arrival at the port registers. Drivers are
BUFx2_ASAP7_75t_R and loads 5 fF. Every hit_*_ready, sp_valid, sp_data, reg_ack and reg_rdata
comes straight from a flop, and every input goes to a flop through at most a short mux.

Verification figures
====================

The testbench run ``+test=workload`` is the dense-shower run and prints
``FIGURE lane_pair_rate X``, the figure defined in Lane-rate budget, which must be at least
0.7. Its activity also gives the power for the IR analysis. The run ``+test=latency`` carries
no votes and prints ``FIGURE readout_latency N``, the largest lookup count defined in Lookup,
which must be at most 8. No other run prints it. Every run checks every space point and the
counters against the reference model.
