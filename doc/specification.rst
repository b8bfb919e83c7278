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

The slice is built flat in ASAP7 and runs at 1.75 GHz (core_clk period 571.4 ps at SS,
0.63 V, 100 C). The clock rate is set by the hit links, which deliver one 64-bit hit per cycle
and plane: 112 Gb/s links from release 3.0 on, where release 2.1 was the 1.5 GHz part for
96 Gb/s links (666.7 ps). From release 5.0 it has two pair lanes and synthesizes to about
82,500 cells (releases up to 4.0 had six lanes and about 96,000), and it holds 22 SRAM macros:
16 accumulator banks of 256x64 and six hit buffers of 128x64.

Work is organised in windows of 32 ticks. For a tick ``t`` the window is ``t[15:5]`` and the
offset within the window is ``t[4:0]``. Windows are numbered modulo 2048.

RTL freeze
----------

The RTL is frozen at the commit that sets the outline (445.2 x 111.3 um, die area
49,521 um2 once rounded to the placement grid). From then on the outline never grows, and an RTL change needs a reason from a
report, a review or a failing test.

Data flow
=========

Normal operation runs as follows.

1. The three hit streams enter on the north edge, tick-ordered per plane. Each plane's ingest
   unit writes the hits of its current window into one of its two 128x64 buffers. When a word
   of a later window arrives, the plane closes its current window and opens the next.
2. When all three planes have closed window N, the window sequencer starts voting on N. The
   pair scheduler loads the V hits of N into blocks of 16 held in flops and works through
   them block by block. Every U hit whose tick range meets the current block becomes a task,
   and the tasks go to the lanes through a short task queue.
3. Each lane checks one pair per cycle. A pair that passes the tick test and crosses inside
   the active area becomes a vote for entry (c, offset of the U hit). The vote goes into the
   lane's own 4-entry FIFO.
4. The vote crossbar moves votes from the lane FIFOs to bank ``c[3:0]`` under credit-based
   flow control. Each bank keeps a 16-entry queue, in which a vote to an entry that already
   has a vote waiting is merged into it, and applies the queue's entries as read-modify-writes
   on its 256x64 SRAM.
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
     - cells (estimate)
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
     - V block slots with V-side products, U reads and U-side products, task queue, dispatch
     - 8k
   * - ``pair_lane``
     - N_LANES
     - active and queued task, entry select, carries, sums, bounds, vote formation, 4-entry vote FIFO
     - N x 5k
   * - ``vote_crossbar``
     - 1
     - per-bank round-robin arbiters and credit counters, two register stages
     - 10k
   * - ``accumulator_bank``
     - 16
     - 16-entry combining queue, RMW pipeline with forwarding, epoch handling, scrub, clear,
       lookup port, ``sram_256x64``
     - 16 x 3k
   * - ``peak_readout``
     - 1
     - C-hit reads, wire range check, lookups, threshold, space-point assembly, output stage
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

N_LANES is the sizing parameter (legal 2 to 8). It is set to the value whose cell count is
nearest 80,000, as long as the lane rate meets 0.7, and logic is never added or removed to
reach a size. Synthesis of the 1.75 GHz RTL at each count gives the cells below, and the cycle
model of Lane-rate budget gives the lane rates. Every count from two to five meets 0.7 on every
shower, and six does not, so two lanes are built, at 82,538 cells.

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 24 24

   * - N_LANES
     - cells
     - workload run (model)
     - track shower run (model)
     - 200 random showers, lowest (model)
   * - 2
     - 82,538
     - 0.955
     - 0.959
     - 0.954
   * - 3
     - 85,429
     - 0.910
     - 0.902
     - 0.905
   * - 4
     - 89,956
     - 0.875
     - 0.860
     - 0.866
   * - 5
     - 92,598
     - 0.817
     - 0.766
     - 0.769
   * - 6
     - 95,956
     - 0.761
     - 0.690
     - 0.692

A lane costs about 3,300 cells with its share of the crossbar, so two lanes end 2,500 cells
above the planned size of about 80,000, which stands.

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
     - window flag: some plane overflowed, was closed by timeout, or was closed by
       close_windows without having sent a word, in this window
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

A core_clk stage at 1.75 GHz leaves about 390 ps for logic and wire. The table gives the
budget of a register-to-register path at SS, from the trial's routed paths (run record of the
1.75 GHz trial).

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - item
     - ps
     - source
   * - period
     - 571.4
     - 112 Gb/s links, one hit a cycle
   * - setup uncertainty
     - 20
     - specification's limit
   * - clock OCV and skew after pessimism removal
     - about 20
     - 5% on the branches below the common tree, plus local skew
   * - clock to QN of an SDFH flop, LVT
     - 85 to 115
     - with its load
   * - setup of an SDFH flop
     - 15 to 35
     - 20 typical
   * - data path OCV
     - about 20
     - 5% of the logic and wire
   * - left for logic and wire
     - about 390
     - about 11 levels of 35 ps

A stage thus holds about eleven simple levels, or one 8-bit add with its saturation, or an 18-bit
compare, but not a 30-bit add followed by a compare. A wire along half the strip (about 200 um)
costs up to 150 ps after buffering, so every unit output that crosses the strip is registered and
leaves the far register with at most a few levels. A clock gate's enable needs about 50 ps of
setup, so enables stay within two levels of a flop.

The macros' views are typical only, so their figures are estimates. A macro delivers read data
218 ps after its clock, which the 10% derate for typical-only views takes to 240 ps, and the
read data register beside the macro then has about 250 ps. A macro samples its inputs with 50
ps of setup, so it is driven from flops with at most a 2:1 mux in front.

Flops, clock gates and clock buffers are LVT, the Vt that the flow names first. The repairs may
take any gate or flop to SLVT for setup, within 32% of cells, and keep RVT wherever slack allows
for leakage. At 1.5 GHz 7.7% of cells ended in SLVT. The trial at 1.75 GHz with the repairs at
high effort ended at 12.7%, release 3.0's layout at 12.6% (13,982 of 111,316 cells) and release
4.0's at 7.4% (7,889 of 107,202), so the limit leaves room for a fifth of the flops on top. A whole SLVT flop set is not possible: the
25,900 flops alone are 23% of the cells.

Ports keep their delays in picoseconds, because the neighbours' wires do not shorten with the
clock, so the slice's share of each port path shrinks by the full 95 ps:

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - port
     - outside
     - inside
     - first or last register
   * - hit_*_data, hit_*_valid
     - 235 ps
     - 336 ps
     - the plane's two-entry skid, beside the pins
   * - hit_*_ready
     - 300 ps
     - 271 ps
     - the plane's ready flop, beside the pins
   * - sp_data, sp_valid
     - 270 ps
     - 301 ps
     - the sp_data register, beside the pins
   * - sp_ready
     - 330 ps
     - 241 ps
     - sp_valid and the transfer flag, one level (see Lookup)
   * - reg_* (reg_clk)
     - 2.2 ns
     - 1.8 ns
     - the register port's front end

The trial of release 2.1's function at 571.4 ps missed by 66.5 ps after routing (run record of
the 1.75 GHz trial). Every class that missed, or came within the flow's spread of about 30 ps,
was fixed at its cause. None needed a new stage where the cycle counts are fixed: the readout's
8 cycles and the bank's one-cycle forward keep their counts, and their logic was restructured.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - class
     - trial (ps)
     - fix
   * - sequencer
     - -66.5
     - start window picked from a registered one-hot choice; the readiness compares registered
       per plane, which starts voting a cycle later (Window sequencer)
   * - hit ports and ingest
     - -59.0
     - timeout compare a cycle ahead against local copies of TIMEOUT; the input slot loads on
       hit_ready alone; window compares without subtraction (Hit ingest)
   * - crossbar and bank queues
     - -40.8
     - queued charges held as two 4-bit halves with the carry added at issue; one-hot head;
       interlock verdict registered a cycle ahead; credits counted a cycle late (Vote
       crossbar, Accumulator bank)
   * - scheduler
     - -38.0
     - products kept in carry-save form, with a split carry-select add over the last two of the
       same three stages (Pair scheduler and V blocks)
   * - lane arithmetic
     - -33.2
     - a new carry stage ahead of the sums, since a pair per cycle still holds; sums and
       bounds in 6-bit parts (Pair lane)
   * - readout and sp_ready
     - -24.4
     - sp_data takes a point only while sp_valid is low, so sp_ready selects no loads (Lookup)
   * - clock gates
     - -19.4
     - counter carries from a wide AND (Register file); the lane's last-entry flag (Pair lane)
   * - lane entry select
     - -4.4
     - one-hot pick of slot and entry feeding an AND-OR tree (Pair lane)
   * - bank merge and forward loop
     - -2.4
     - an adder for each of the four read entries, and the forwarded entry updated a cycle
       ahead (Accumulator bank)

The repairs run at high effort in the flow (the tool settings), which took the unchanged trial
from -66.5 to -15.7 ps on their own. With every fix above the routed layout met 571.4 ps with
the repairs, and the run records give the figures.

Hit ingest
----------

Each plane decides on its head word in one cycle: it compares the word's window with the
current window and, during the start check, with the start window, and then stores, drops,
ignores or discards the word or closes the window. The head word's window and marker sit in
registers of their own, so the decision starts from flops. Every window compare takes the sign
of the distance from a compare of the low ten bits and the two top bits, never from a
subtraction, and the start window is compared with a copy that the plane takes at the start.

The link's valid arrives 235 ps into the cycle, too late for a clock gate. The free skid slot
therefore loads the port's data in every cycle that hit_ready is high, and the write pointer
moves only on an accepted word. The slot's enable comes from slot_open, a copy of the hit_ready
flop, so that the port's flop drives only the port and the accept. The newest word waiting, whose
window the close command needs, is read from the slot behind the write pointer. The lag compare
(lead 2 to 1023 windows later) takes the next window from a carry mask of the current one rather
than from an incrementer.

The timeout compare runs a cycle ahead of the count. A 16-bit compare followed by the restart
select does not fit in one cycle, so idle_reached is loaded with the compare for the count that
the same edge loads into idle_count.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - register
     - bits
     - loaded
   * - timeout_held
     - 16 per plane
     - every cycle, with TIMEOUT
   * - timeout_less
     - 16 per plane
     - every cycle, with TIMEOUT - 1
   * - timeout_on
     - 1 per plane
     - every cycle, 1 when timeout_held is not 0
   * - idle_reached
     - 1 per plane
     - every cycle, 1 when the next idle_count is at least timeout_held: ``timeout_held == 0`` on a
       restart, else ``idle_count >= timeout_held``, or ``idle_count == timeout_less`` on a step
   * - lag_seen, window_moved
     - 1 each per plane
     - every cycle, with the lag compare and with the window change

The counter then steps while idle_reached is 0 and the timeout fires when idle_reached and
timeout_on are 1, both from flops. A TIMEOUT write thus reaches the planes two cycles after it
is done in the register file. The register port cannot show that, because the core's
acknowledge still has two reg_clk synchronizer stages ahead of it. The registered lag flag
(lag_held in the timeout rule) is lag_seen and not window_moved, so the flag is still dropped
for the cycle after a window change.

Window sequencer
----------------

The sequencer takes the latest of the three first windows as the start window. The edges are
counted from the edge at which the last plane's first word reaches its head register.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - work
   * - 1
     - all_held set, the three first windows registered in held_window
   * - 2
     - the three pair compares done, the choice of plane registered in start_pick, start_release
       set, held_window stops loading
   * - 3
     - every plane sets started and loads its window, its buffer window and its copy of the
       start window with start_window, picked from held_window by start_pick, and hit_ready
       rises where the plane may take a word

Only the pick crosses the strip behind the flops, and the compare stays beside them, so
hit_ready rises on the same edge as when start_window was itself a register.

The next window runs in four stages, each loaded every cycle. The compares against the next
window are registered per plane before they are joined, and the settle time of seven cycles after
a launch, a voting close or a readout covers the extra cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - work
   * - 1
     - candidate buffer and current window of each plane registered (snapshot)
   * - 2
     - each pair of candidates compared once, the earliest registered in next_window
   * - 3
     - each plane's candidate and current window compared with next_window, contributes, passed
       and overtaken registered per plane (check_contributes, check_passed, check_overtaken)
   * - 4
     - next_ready registered, the launch may follow

A window is therefore launched one cycle later than before, about one cycle in several hundred
of voting.

Pair scheduler and V blocks
---------------------------

The scheduler computes the U-side terms ``KU*u + C0 + 2048`` and ``HU*u + H0 + 2048`` once per
U hit and the V-side terms ``KV*v`` and ``HV*v`` once per V hit as it enters a block. Each
product is built from the three 4-bit digits of the wire number and the multiples 1, 2 and 3 of
the coefficient, which are computed once per window. A digit selects two radix-4 multiples, so a
product is the sum of six shifted multiples. We keep that sum in carry-save form until the last
two stages, which finish it as a carry-select add, so no stage carries over more than 10 bits. The V hits of a window are cut into
blocks of 16 buffer entries (block b holds entries 16b to 16b+15), and two block slots are held
in flops, each entry with its offset, charge and V-side terms.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - digit
     - V: the six multiples of each coefficient selected by the 2-bit halves of the digits
       and registered. U: one-hot selects of the multiples, a copy for each coefficient,
       loaded with the U queue's next head.
   * - product
     - V: the six multiples reduced by three levels of full adders to three vectors. U: the
       multiples selected, then reduced in the same way, the last level taking
       ``C0 + 2048`` or ``H0 + 2048`` as its third input.
   * - partial
     - the three vectors reduced to two, bits 9:0 added, and bits 19:10 added both with and
       without a carry in
   * - term
     - bits 19:10 chosen by the carry out of bits 9:0, and bits 28:20 added with the carry out
       of bits 19:10. The V terms are then written into the entry of their slot.

The work runs block by block. For block b the U hits are read in order from the first one
whose tick range can reach b, and every U hit whose range meets b becomes one task. A task
carries the U hit's terms, offset and charge, the slot of b and the run of entries of b
(first to last) that lie within tolerance. Because the V hits are tick-ordered, that run is
contiguous, and the blocks that a U hit meets are contiguous too. A U hit is thus checked
against every block that its range touches, up to all eight when the tolerance is large or all
V hits share one tick. The U hit that first reaches the end of b is where the pass over b+1
starts.

Tasks wait in a 7-entry task queue, and one task per cycle goes to a lane that has room for it,
preferring a lane with no task at all, then round robin. A slot is freed once its block is
behind the dispatch point and no lane or queued task still reads it, and the next block but one
is then loaded into it (16 V reads and the V-side products). Free lanes take tasks of b+1 as soon
as those are dispatched, so block changes cost no lane cycles as long as the load keeps ahead.

Pair lane
---------

A lane holds an active task and one queued behind it, so a task change costs no cycle. It
checks one pair per cycle with its own entry index and its own stall. The index is also kept
as a one-hot pick of slot and entry, which shifts with every pair, and a flag marks the task's
last entry, so neither the entry select nor the task change waits for a decode or a compare. A
pair takes four stages from its select to the vote FIFO, and a stall holds all four.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - select
     - the active task's U terms and offset, and the entry's V terms and charge picked from
       the 32 entries by a one-hot register of slot and index, registered
   * - carry
     - the lower 12 bits of the c and h term sums added and only their carries kept, the lower
       8 bits of ``charge(u) + charge(v)`` added, and the upper bits registered
   * - sum
     - the upper 18 bits of the c and h sums (the integer parts), each a carry-select add of
       two 9-bit halves with the carry from below, and the upper charge bits
   * - bounds
     - ``0 <= c <= 511``, ``H_MIN <= h <= H_MAX`` (each bound compared in two 9-bit halves),
       charge shift and saturation to 8 bits, vote (bank, word address, entry, charge) pushed
       into the FIFO, pair check counted

The vote FIFO holds four votes: a head register and three entries behind it. The crossbar sees
only the head flops, and a pop reloads the head from the oldest entry, or from a vote pushed in
the same cycle. The stall is a flop, set when the FIFO would be full without a pop, so a full
FIFO can cost one spare cycle after the pop that frees it. With the V hits in tick order, a task
covers only entries within tolerance, so every pair check is a pair within tolerance, and the tick test never rejects one.

Vote crossbar
-------------

Each bank has a round-robin arbiter over the lanes whose FIFO head targets it and a credit
counter that starts at the bank's queue depth of 16. Each cycle the arbiter grants one lane
while the bank has a credit, the grant spends a credit and pops the lane's FIFO head. A vote
therefore can never be refused in flight. The granted vote crosses the strip in two register
stages, one beside the lanes (each bank's pick and every lane's head vote) and one above the
bank pair (the picked vote and the push), each hop up to about 200 um on M4 and M6.

A bank returns up to two credits per cycle on a 2-bit credit return: one for a vote merged on
arrival and one for an entry issued from its queue into the RMW pipeline. The return is
registered in the bank and again in the crossbar before it is added to the counter, so a merged
vote's credit is back six cycles after its grant. The requests come from the lanes across the
strip and reach the arbiters late in the cycle, so the counter takes a grant off a cycle later,
from the lane-side stage's valid flag. The credit flag is registered beside the counter from
the credits left after the return and the previous grant, and the new grant only selects
between its two outcomes. The crossbar reports idle when no bank grants, no grant waits in the
lane-side stage and every counter is full, because every vote in a stage or a queue entry holds
a credit.

Accumulator bank
----------------

Each bank has a 16-entry vote queue in front of a read-modify-write pipeline on its 256x64
macro. A queue entry holds a word address, an entry number, an increment of up to 31 and a
charge of up to 255. An arriving vote is registered once more in the bank, because comparing it
against all 16 entries takes a full cycle. The compare runs in the cycle in which the crossbar
pushes the vote, against every entry as the queue will stand after that edge, with the vote
then arriving standing in for the tail entry, and the matches are registered beside the vote.
In the arrival cycle the matches are masked with the occupied flags. If a waiting entry has the
same word and entry, the vote is merged into it: the increment rises by one, saturating at 31,
and the charge becomes the sum of both charges, saturating at 255. The merged vote takes no
queue slot and no bank slot, and its credit returns at once. Otherwise the vote is written at
the tail with increment 1. The credits keep the queue from overflowing, since every queue entry
and every vote in flight holds one.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - work
   * - p
     - vote and push registered above the bank by the crossbar
   * - p+1
     - vote registered in the bank, its key compared with every entry, matches registered
   * - p+2
     - matches masked with the occupied flags, merge target chosen, charge halves and
       increment added, or the vote written at the tail, with the fill, the occupied flags and
       the credit return registered

A vote can merge into the entry that the vote before it merged into or was written to, so the
merge closes a loop in one cycle, and a saturating 8-bit add does not fit behind the target
choice. A queued charge is therefore held as two 4-bit halves with the carry between them held
back. A merge adds the low halves, and adds the high halves together with the carry held from
the merge before. The new carry out of the low half is held in the entry's carry flag, and a
carry out of the high half sets the entry's saturated flag, which stays set, since the charge
has then passed 255. When the entry is issued, the held carry is added into the high half, and
a saturated entry, or one whose high half is 15 with a carry held, issues 255. For example,
charges 0x3C and 0x25 leave low half 0x1 with a carry held and high half 0x5, and the entry
issues 0x61.

The head may be issuing in an even slot, so a vote merges into the head only in odd slots. In an
even slot, a vote that matches only the head is queued behind it as a new entry. A new entry is
made only when no entry behind the head has the same key, so at most one entry behind the head
carries any key, and a vote never merges into two entries. For example, the head holds word
0x2B, entry 1 with increment 3 and is issued in an even slot, while a fourth vote to that entry
arrives. The vote becomes a new entry with increment 1, and the two reach the macro as two
read-modify-writes. The second reads the first's result, by forwarding when it follows in the
next slot. Each bank counts a vote for VOTES when it arrives, because a merged vote has no write
of its own.

Merging keeps the result exact. Counts and charges are never negative and both saturate at
their top, so ``min(31, c + min(31, n)) = min(31, c + n)``, and the same holds for the 8-bit
sum. For example, 40 votes merged into one entry carry increment 31, and the accumulator entry
ends at 31 whatever it held, as it would after 40 single votes.

A bank runs one operation per pair of cycles. Reads take even slots and writes odd slots, so
the single-port macro sees at most one access per cycle. An even slot starts a lookup, else the
queue head's vote (unless the interlock blocks it or the clear runs), else a scrub word. A vote
or scrub writes its merged word back in the following odd slot.

The head pointer is one-hot, so the head's fields reach the address register through a single
AND-OR level. The interlock's verdict on the head is registered a cycle ahead. The groups of
the head and of the entry behind it are kept in registers beside the pointers, and the
arriving vote stands in for them when it is written where the head or the entry behind it will
be. Both entries that can be the head after the edge are compared with the readout's progress,
and the issue picks one of the two results. A vote is thus held by the progress of the cycle
before, as it would be with a local copy of the progress.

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
     - read data registered in the macro channel, and a forwarded entry updated from the merge
       register and registered
     - 240 ps with about 90 ps slack, the forwarded update about 400 ps
   * - k+2
     - merge registered: count and charge added with saturation on every read entry,
       stale-epoch zeroing, target taken from the read entry or the forwarded one, word rebuilt
     - about 300 ps
   * - k+3
     - macro samples the merged word and write address (odd slot)
     - 50 ps setup

The next operation reads at k+2, before the write at k+3, so its read data is stale when it
hits the same word. Its merge therefore takes the previous operation's merge register instead
of the read data when the word addresses match. The match is compared a stage early. Merges
come at most every other cycle, so the merge register holds the previous result for the whole
cycle before the next merge, and the forwarded entry is updated in that cycle and registered
at k+1 of the next operation. The next operation still merges the previous result with no
cycle added, and in the merge cycle the forwarded entry passes a single AND-OR level. An
operation two slots later reads after the write and needs no forwarding.

The read data meets the adders only in the merge cycle. Each of its four entries has its own
sum and count, so no entry select lies in front of them. Every sum and count is added as a low
part and both outcomes of the high part, and the low carry selects, because synthesis built
plain adds as ripples of full adders wherever its estimate showed slack, and those missed the
clock once routed.

A lookup reads in an even slot and writes nothing. Its entry comes back exactly four cycles
after the lookup reaches the bank, registered at the bank and zero in cycles without a result,
so the readout only ORs the 16 banks' results. It never needs forwarding, because the votes of its own
window have drained before readout starts, the interlock keeps votes of the next window off its
word, and a scrub never changes an entry that carries the readout window's tag.

The clear writes zero to one word per cycle, once no write-back is left in the pipeline. A
lookup still takes its slot, and the clear word then waits a cycle. Votes are not issued while
the clear runs.

Lookup
------

A space point must leave within 8 cycles of the C-hit buffer read when no backpressure holds
it up. Edges are counted from the edge at which the C buffer macro samples the read address.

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
     - wire range check, bank ``wire[3:0]``, word address and entry decoded, lookup registered
       at the readout
   * - 3
     - bank address register loaded, the request having crossed up to 200 um
   * - 4
     - bank macro samples the address
   * - 5
     - read data registered
   * - 6
     - entry selected and registered at the bank
   * - 7
     - results of the 16 banks ORed, result registered at the readout (in release 4.1, with
       the halves of the charge floor's compare beside it)
   * - 8
     - tag compared with the readout window's tag, threshold compare (and, in release 4.1,
       the join of the charge floor's compare halves), space point registered, sp_valid high

The readout reads one C hit every other cycle and times the reads so that each lookup reaches
the banks just before an even slot, so a lookup never waits for its slot. A lookup takes the
slot ahead of any vote, so votes never delay it either. The count is 8 cycles, exactly the limit, and
the latency run measures 8. The result register at the bank costs the spare cycle, because the
unregistered result crossing up to 220 um of strip missed the clock by 196 ps at placement. READOUT_LATENCY records the largest count over the points
that went straight into sp_data. 128 C hits take about 256 cycles.

The output stage holds six points: a 4-entry queue, a skid register and the sp_data register.
A C hit is read only when the points already in the output stage and the reads not yet
resolved leave room for its point, so sp_ready held low never drops a point. A hit that is
dropped or fails the threshold gives its place back.

The sp_data register takes a point, from the skid register first, only in a cycle in which
sp_valid is low. After each transfer sp_valid is therefore low for one cycle, and the stage
passes at most one point every other cycle, which is the rate at which the readout reads C
hits. sp_ready only clears sp_valid and counts the transfer, so it drives two flops. It arrives
330 ps into the cycle, and the 57 loads of sp_data behind it, or a clock gate's enable, did not
fit in what is left. A point handed to an empty stage is on sp_data one edge later, as before,
so the latency run still measures 8.

Register file
-------------

Each event counter is kept as two 16-bit halves, and the upper half loads a copy of itself plus
one when the lower half carries. The carry opens the upper half's clock gate, so it is not taken
from the 16-bit sum. A step is at most 16, so the lower half carries only when its bits 15 to 4
are all 1 and its bits 3 to 0 plus the step reach 16. That is a 12-input AND and a 5-bit add
after the registered event inputs.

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
Its timeout counter advances only in cycles when TIMEOUT is not 0, the plane lags, its
hit_*_ready is 1 and its hit_*_valid is 0. It restarts at 0 on any accepted word of the plane and when the plane stops
lagging. After at least TIMEOUT such cycles (if TIMEOUT is not 0) the plane's window W is
closed as if a marker of W+1 had arrived, the closed window is flagged and TIMEOUTS counts one.
The lag flag is registered, so the close comes one to three cycles after the TIMEOUT-th cycle.
A TIMEOUT write reaches the planes two cycles after it is done in the core (see Hit ingest).

Backpressure never advances the counter. For example, if the cluster builder holds sp_ready
low, the C buffers stay full with the window in readout and the next one, hit_c_ready is low,
and the C plane falls behind U and V. Its counter stays still, so the waiting C hits are only
delayed.

Closing the windows
-------------------

At the end of a run the hit finders stop, and no later word closes the last window of each
plane. A plane one window behind the others is not timed out either, so a window that is
complete on two planes can wait for a word two windows later. CONTROL.close_windows (ECO 1)
closes them. The write is a pulse: the bit reads 0, and the write sets enable from its bit 0
as any CONTROL write does.

Each plane keeps a flag, has_word, that is set when the plane takes a word (a hit or a marker,
stored or dropped) of its current window and cleared when that window closes. A plane holds a
word when has_word is set or a word waits in its input skid. Each plane registers whether it
holds a word and its reach, the later of its current window and the window of the newest word
waiting. The command is taken a cycle after the write is done in the core, against these
registers, that is against the planes' state in the cycle after the write. If some plane holds
a word, L is the latest reach of the planes that hold one, and the planes start closing.
Otherwise the command does nothing. No plane holds a word before the start window is found, so
the command does nothing then either.

While closing, a plane whose current window W is not later than L, with W open and no word at
its head, closes W as if a marker of W+1 had arrived: the buffer is closed, the plane's
current window becomes W+1, and a free buffer opens for it. A word at the head is handled first
by the rules of Plane windows, and a word of a window later than W closes W in the usual way.
The plane is done once its current window is later than L, normally L+1, and the slice then
takes words of L and earlier as late words. While a plane has no free buffer it waits. Each
plane has two buffers and a lagging plane is at most one window behind when the run stops, so
with sp_ready high the closes take a few cycles.

A window closed this way on a plane whose has_word was clear is flagged, as a timeout flags it,
since the plane sent nothing of that window. A window closed on a plane that had sent a word of
it is not flagged for that reason. Where every plane sent a word of the window, its space points
are therefore bit for bit those that marker words of the next window on every plane would have
given. If the timeout fires on a plane in the same cycle, the close is the timeout's: the window
is flagged and TIMEOUTS counts it. TIMEOUTS does not count the command's own closes, and no
counter counts the command; WINDOWS counts the closed windows as their readouts complete.

A second command finds no word held once the first has closed every plane's windows, so it
does nothing unless words have come in between. Since L counts only the planes that hold a
word, a second command while a plane is still taking words of L finds the same L, and no empty
window is closed. A window that a command closes during MBIST waits until MBIST and the clear
after it are over, because the sequencer starts no window while MBIST runs or ends.

In the M4 case of the design review (spv_slice design review, section Review of vote merging and six lanes), U and C
stop with window x+1 open and V is silent in x. The command takes L = x+1, V closes x and x+1
(both flagged, since V sent nothing of them), U and C close x+1, and the sequencer reads out x
and then x+1.

Tick order
----------

From release 2.1 each plane checks the tick order of the words that it takes into its current
window (ECO 2). The ingest keeps the offset of the last word taken into W, and a word taken into
W with a lower offset than that sets the plane's sticky order_error bit, which STATUS reads at
bits 7 to 9. "Taken into W" is the has_word event of Closing the windows: a hit of W that is
stored, a hit of W dropped on overflow, or a marker of W. The first word of a window finds
has_word clear, so it is compared with nothing, and order across a window's edge is not
checked. Late words and start discards are not taken into W, so they are neither compared nor
kept as the last offset. A window closed by the timeout or the close command clears has_word
as any close does. The interface's section Tick order gives the outcome of each case.

The check runs in two stages, because the head decision that takes a word leaves no room for a
compare in its own cycle (the take arrives about 120 ps before the registers' setup at the slow
corner). The take and the head word's offset are registered first, and the offset is compared with
the window's last offset a cycle later, so the bit is set in the second cycle after the word was
taken.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - register
     - bits
     - loaded
   * - taken
     - 1 per plane
     - every cycle, 1 when a word is taken into W
   * - taken_later
     - 1 per plane
     - every cycle, 1 when a word is taken into W with has_word set
   * - taken_offset
     - 5 per plane
     - every cycle, with the head word's offset
   * - last_offset
     - 5 per plane
     - with taken_offset when taken is 1
   * - order_error
     - 1 per plane
     - set when taken_later is 1 and taken_offset is below last_offset, else cleared by
       counters_clear. Cleared by the plane's core reset

A set wins over a counters_clear in the same cycle, because an order error that is lost is worse
for run control than one that is reported late. The bits sit in the planes and are read across
the strip into the STATUS read multiplexer, whose read data is registered in the register file.
counters_clear comes from its register in the register file. A register port reset does not
reach the core's state, so it leaves the bits alone.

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

In the RTL the sequencer closes voting when the scheduler, the crossbar and every bank report
idle in the same cycle, on two cycles in a row. A vote always shows in one of them: it holds a
credit from its grant until its queue entry is issued, and it keeps its bank busy from the push
until its write is done. A merged vote returns its own credit early, but the entry that it
merged into still holds one and keeps the bank busy.

Readout reads the C hits of N in buffer order. A C hit with wire 512 or more is dropped and
counted in WIRE_DROPS. For any other, count and sum are the entry's when its tag is N's tag and
0 otherwise, and a space point is emitted when the count is at least THRESHOLD (THRESHOLD 0
emits every in-range hit) and, in release 4.1, the sum is at least CHARGE_MIN (section Charge
floor). Space points leave in C-hit order, and sp_ready low stalls the
readout without loss. WINDOWS counts each window whose readout has completed.

Charge floor
------------

The floor is in release 4.1 only (section ECO 3), which is not signed off. Release 5.0's RTL
does not have it, and CHARGE_MIN reads 0 there.

CHARGE_MIN (0x30, 8 bits, reset 0) sets a floor on the charge sum: an entry emits a space point
only when its count is at least THRESHOLD and its sum, as the space point would carry it, is at
least CHARGE_MIN. The sum saturates at 255, so a saturated sum passes every floor, and a sum of
0 from a stale tag passes only a floor of 0. At 0 every entry passes, so release 4.0's space
points, counters and figures are unchanged.

The register is copied into the readout's working register when a window's readout starts,
beside THRESHOLD, and the copy holds for the whole window. A write therefore never splits a
window: one done before the start applies to that window, and one done in the same core cycle
or later applies from the next readout start. A failing entry gives its place in the output
stage back as an entry below THRESHOLD does. It emits nothing, no counter counts it, and it sets
no READOUT_LATENCY figure, so the 8-cycle bound and the read rate of one C hit every other cycle
stay, and the points that pass leave in C-hit order.

The floor came as a metal-only ECO on a fixed layout (section ECO 3), so the RTL keeps it off the
paths that were already tight:

* An entry without votes holds a sum of 0, because every vote adds at least 1 to the count. A
  floor above 0 therefore passes only entries with a count of 1 or more, and with CHARGE_MIN above
  0 the working threshold is loaded as 1 where THRESHOLD is 0. An entry of a stale tag, whose
  count reads as 0, then never emits, and the compare can take the entry's raw sum instead of the
  sum behind the tag compare. THRESHOLD itself reads back as written.
* The compare is split around the result register at edge 7. As the banks' results are ORed,
  each half of the sum is compared with the floor's half (upper half above, upper half equal,
  lower half at or above), and three flops register the outcome beside the result. At edge 8 the
  floor is met when the upper half is above, or equal with the lower half at or above. The held
  floor changes only at a window start, when no result is in flight.
* CHARGE_MIN reads back through a register of its own, loaded beside the read data, which the
  register port ORs into the word. The read multiplexer is left as it was.

A core reset sets CHARGE_MIN to 0. The working copy is not reset, since every readout start
loads it before it is used. A register port reset, MBIST and counters_clear do not touch either
register, and close_windows does not either: each window that it closes takes the floor at its
own readout start. The interface's section Charge floor and its table Where requests meet give
the same rules for software.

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

A write of 1 to CONTROL.mbist_start starts MBIST only when enable is already 0 and the same
write leaves it 0, the sequencer is idle, every hit buffer is empty, no clear is running and no
MBIST is running. Otherwise the start is
refused and STATUS.mbist_refused is set. A buffer with hits of a window that is still open
counts as not empty, because March C- would overwrite hits that the ingest still counts. A
closed window counts too, with or without hits, until the sequencer releases it, and so does a
word in a plane's input skid. To abandon a partial window, software resets the core, which empties the buffers.

An accepted start clears mbist_refused, mbist_done and MBIST_FAIL. The controller runs March C-
on the 16 accumulator macros in parallel, then on the 6 hit macros in parallel, with the ports
closed and STATUS.mbist_busy set. March C- takes ten operations per word, one per cycle, so the
test lasts at least 10 x (256 + 128) = 3,840 cycles. Each wrapper compares its own read data and
holds its fail flag. When the test ends, mbist_busy falls, mbist_done is set and MBIST_FAIL holds
the fail map. The clear starts in the next cycle and takes about 260 cycles, with clear_busy set
and the ports still closed.

Lane-rate budget
================

Each lane must sustain at least 0.7 pair checks per cycle on a dense shower. Such a run fills
every plane's buffer each window (128 hits), every U hit has at least 16 V hits within tolerance,
every lane votes, every bank takes read-modify-writes and lookups come in between. The figure is
the lowest, over lanes, of pair checks divided by the cycles from the first to the last pair
check of the run, both included. The goal holds for any shower of that kind, not for one
stimulus.

A bank grants one vote per cycle and retires one operation per two cycles. The pairs of one
track cross on the same wire and tick, so a few banks take a large share of a window's votes.
Merging lets repeated votes to one entry share a bank slot, and their credits return six cycles
after the grant, but the grants stay one per cycle. When several lanes' FIFO heads wait on the
same bank, their FIFOs fill and they stall. The rate thus falls with the busiest bank's share of
a window's votes and with the number of lanes that contend for it.

Two runs of the testbench measure the figure. The workload run (``+test=workload``) sends four
slow tracks and puts 30% of its hits on random wires, which spreads its votes over the banks.
The track shower run (``+test=track_shower``) sends four tracks that stay within 13 wires of one
another, with no noise, so in its window 223 bank 1 takes 1,388 of 3,392 votes (41%). At six
lanes the workload run measured 0.762 and the track shower run 0.692, and 1 of the model's 200
random showers of the track shower's kind falls below 0.7. Two lanes, the count that Units
selects, measure 0.955 on the workload run and 0.959 on the track shower run, and the lowest of
the 200 random showers is 0.954 in the model.

The cycle model of the lanes (model/lane_rate.py, a few seconds a run) replays a run's stimulus
through the scheme as built: the scheduler's block-by-block tasks, its two V block slots and its
task queue, the lanes with their four stages, registered stall and 4-vote FIFOs, the crossbar's
grants and credits, the merging bank queues with their slots, the interlock and the scrub, the
readout of the window before, and the sequencer's close of voting, settle time and tag guard. It
leaves out the hit input, which the runs keep ahead of voting, and draws sp_ready from a random
stream of its own. ``python3 model/lane_rate.py`` replays the workload run, ``--stimulus shower``
the track shower run, and ``--stimulus showers`` a survey of 200 random showers of 20 windows
(four tracks within 6 wires of a core wire from 150 to 350, drifting by up to 0.2 wire a tick,
with heights of 20 to 150 that change by up to 0.3 a tick). On the workload run it predicts:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - N_LANES
     - lowest lane rate
     - pair checks per cycle, all lanes
     - lane cycles with the vote FIFO full
     - lane cycles between windows
   * - 2
     - 0.955
     - 1.91
     - 1.6%
     - 2.7%
   * - 3
     - 0.910
     - 2.73
     - 4.4%
     - 3.9%
   * - 4
     - 0.875
     - 3.50
     - 6.7%
     - 5.1%
   * - 5
     - 0.817
     - 4.09
     - 11.1%
     - 6.0%
   * - 6
     - 0.761
     - 4.59
     - 15.0%
     - 6.9%
   * - 7
     - 0.710
     - 5.00
     - 19.2%
     - 7.6%
   * - 8
     - 0.651
     - 5.28
     - 23.6%
     - 8.1%

The model gave 0.761 at six lanes against the workload run's 0.762, 0.690 to 0.692 on the track
shower run against the 0.692 measured, 0.955 and 0.959 at two lanes against the same figures
measured, and 0.651 at eight lanes against 0.649 measured in the
trial synthesis. ``python3 model/lane_rate.py --check RATE --tolerance 2`` exits non-zero when the
model's figure for the built lane count differs from the measured RATE by more than 2%. Other
sp_ready streams move the model's figures by at most 0.003 (``--sp-ready-seed`` 1 to 10).

Two lanes check 1.9 pairs per cycle together, against 4.6 at six, so a dense window takes about
1,800 cycles of voting instead of about 740. The goal is per lane, and nothing in the
requirements asks for more, but the hit ports hold ready low for longer in a run of dense
windows, since the buffers free later.

The scrub guard costs nothing in these runs. A tag's window finishes readout about six windows
(over 10,000 cycles at two lanes) before the tag is used again, and a scrub pass takes about 900
cycles, so two passes take 1,800.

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
     - 571.4 ps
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

In func, scan_en and test_mode are 0. In shift, test_mode is 1, scan_en is 1 while the chains
shift and 0 for a capture, and both clocks run at 200 MHz from the tester, rising together.
Full scan covers every flop except the first stage of each synchronizer and the spare flops,
which join a chain only when an ECO takes them, on 8 chains balanced
within 10%. The reg_clk flops join a core_clk chain behind a lockup latch. The clock gates in
front of the SRAMs open on ``scan_en | test_mode``. The clock gates that synthesis puts in place
of register enables open on ``scan_en`` alone, so that a capture in test mode loads exactly
the registers that the RTL loads. In test_mode the reset synchronizers are bypassed, so the
tester drives reset from the pin.

Core reset
----------

core_rst_n resets the core domain. The pin passes a 2-flop synchronizer, and every unit takes a
registered copy of the synchronized reset: the register file, the MBIST controller, the
sequencer, the scheduler with its lanes, the crossbar and the readout one copy each, and every
plane and every bank a copy of its own. The synchronizer thus drives a few dozen flops, each
copy drives one unit, and every unit sees the reset on the same edge. The reset is applied
synchronously, because the ASAP7 scan flops have no asynchronous reset. Every core flop is
reset from the fourth rising core_clk edge after core_rst_n falls (two synchronizer stages, the
copy, then the flop), and released on the fourth edge after it rises. Either edge may come one
cycle later when core_rst_n changes close to a clock edge. While the reset is applied:

* Every hit_*_ready and sp_valid is 0, and no hit or space point is transferred.
* All registers, counters and control state take their reset values (enable 0, geometry 0,
  THRESHOLD 1, TIMEOUT 0, CHARGE_MIN 0 in release 4.1, counters 0, MBIST status and fail map
  0).
* The buffers are emptied, every plane forgets its windows and first word, FIFOs and queues
  are empty, and all credits are home.
* The macros keep their contents, which are never read before they are written again.

Words accepted in the three or four cycles before the reset reaches the flops are lost with the
rest of the state. A space point on sp_data when the reset acts is withdrawn, which is the one
case where sp_valid falls without a transfer. After the reset the clear runs, and the
start-window rule applies once enable is set.

Register crossing
-----------------

The register port takes a request on reg_clk into holding registers (write flag, address and
data), which no reset touches, and raises a request level towards the core. The request passes
a 2-flop synchronizer in core_clk. In the first cycle after it arrives, the register file copies
the held fields into core flops, so that no core logic decodes a reg_clk flop. The access is
done from the copies in the next cycle, and in the cycle after that the read data is registered
and the acknowledge raised. The acknowledge returns through a 2-flop synchronizer in reg_clk,
and the port then raises reg_ack and samples the core's read data, which is held stable while
the acknowledge is high.

* The core's acknowledge falls only when the synchronized request is low. A core reset does not
  clear it, so a read served just before the reset completes with the value read before it.
* The core takes no access while its acknowledge is high or while it is in reset. An access
  that the reset catches is dropped without an acknowledge, and the request, still high, is
  served after the reset.
* reg_rst_n is also synchronized into core_clk, and the core takes no access while it is low,
  because the port's request flop is undefined until the port's own reset has acted. No access
  is thus taken while the port's domain is in reset.
* The port takes a new request only when reg_ack, its request and the synchronized acknowledge
  are all low, so a new transfer never meets the acknowledge of the one before.

Register port reset
-------------------

reg_rst_n resets the reg_clk front end only. reg_ack goes low and the request to the core
falls. The transfer in flight is abandoned, and its write may or may not have been done. The
holding registers are not reset. The core keeps running, and its traffic, registers and
counters are untouched. A new request is accepted only when both domains are out of reset and
the core has dropped its acknowledge.

Minimum reset lengths
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - reset
     - minimum low time
     - why it suffices
   * - core_rst_n
     - 8 core_clk cycles (4.6 ns at 571.4 ps)
     - The reset reaches every flop from the fourth edge, or the fifth after a late
       synchronizer stage, so every flop sees at least three reset edges. One edge clears a
       flop with a reset. The register file's access stages have none, but their input is
       blocked during reset, so they are empty after two edges.
   * - reg_rst_n
     - 8 reg_clk cycles (32 ns)
     - The reset clears the port's request and reg_ack by the third edge. An access that the
       core had already taken still ends in an acknowledge about 5 core cycles later, which
       falls 3 core cycles after the request does and crosses back in 2 reg_clk cycles, all
       within the 8. The handshake is idle when the reset ends.

Neither length depends on pipeline depth, because every other flop is cleared by the
synchronous reset in one edge. The exceptions are the tick-order check's taken and
taken_later of ECO 2, which have no reset and are 0 from the second edge of the plane's reset,
while order_error is held at 0, so the 8 cycles cover them too. When both resets are applied,
each must meet its own length, and they may end in either order.

Floorplan
=========

The outline is a 4:1 strip between the hit finders (north) and the cluster builder (south),
rounded to the placement grid (0.054 x 0.270 um sites) inside a 1.08 um margin. Release 3.0
and earlier use the outline frozen at RTL freeze, 445.2 x 111.3 um, which was computed from
62% utilization of a trial placement. Release 4.0 is an area-recovery derivative with the same
RTL, and its outline is set from the chip's area goal for the slice (at most 44,100 um2, ten
slices to a chip), not from a utilization. The strip must also be at least 400 um wide and
100 um tall, so that all 27 sites of the 50 um bump grid (x = 0 to 400, y = 0, 50 and 100)
stay inside. 420 x 105 um meets all three, and rounding it down to the grid gives the die
below. The signal pins keep release 3.0's names, layers, sizes, edges and order along each
edge (see Pins). Release 5.0 keeps release 4.0's outline, pins and bump map, so the chip places
it as it places release 4.0, and its two lanes leave the core less full.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 3.0
     - release 4.0
     - release 5.0
   * - die
     - 445.176 x 111.240 um (49,521 um2)
     - 419.958 x 104.760 um (43,995 um2)
     - as release 4.0
   * - core
     - 443.016 x 109.080 um (48,324 um2)
     - 417.798 x 102.600 um (42,866 um2)
     - as release 4.0
   * - cells, taps and macros at placement
     - 31,594 um2
     - 31,603 um2
     - 29,074 um2
   * - utilization of the core at placement
     - 65.4%
     - 73.7%
     - 67.8%
   * - area outside the macro pairs, their channels and halos
     - 28,040 um2
     - 22,584 um2
     - 22,584 um2
   * - cell density there at placement
     - 59.8%
     - 73.0%
     - 62.9%

The release 3.0 figures are from its release layout, the release 4.0 figures from the trial
placement of the plan below (``runs/trial_4_0.rst``), and the release 5.0 figures from its
release layout (``make check-floorplan``). The floorplan check reports both densities, and it
holds the placed design within 3 points of the release's utilization (74% for release 4.0, 68%
for release 5.0). The macros take
13,403 um2 in either outline, so the 11% of area that the derivative gives up comes out of the
standard-cell area, whose density rises from 60% to 73%.

.. code-block:: text

                            hit_u_*    hit_v_*    hit_c_*
                                       core_clk
   +-------------------------------------------------------------------------------------+
   |  MBIST                [U0 U1]    [V0 V1]    [C0 C1]    ingest        register port,  |
   |  scan              scheduler, V blocks, lanes, crossbar lane stages   file, resets   |
   |               bank queues and controllers, crossbar bank stages                      |
   |                                       readout                                        |
   | [A0|A1][A2|A3][A4|A5][A6|A7]                     [A8|A9][A10|A11][A12|A13][A14|A15]  |
   +-------------------------------------------------------------------------------------+
     west: scan_*, test_mode               south: sp_*              east: reg_*, resets

The plan follows the data flow. Hits enter at the north edge over their plane's buffer pair,
pairs are formed and scheduled in the middle band, the crossbar carries each vote east or west
to its bank, and the space points leave from the readout at the south edge's centre. The
bands are:

* South band: the 16 accumulator macros (16.72 x 42.00 um) in 8 mirrored pairs (MY and R0)
  along the south edge. Each pair's pin edges face a 10.0 um channel (6.0 um of rows inside
  the halos) that holds only the read-data registers and the hold buffers of the macro inputs.
  A pair takes 43.44 um, so the eight take 347.5 um of the 417.8 um core and leave 70.3 um,
  25 um less than in release 3.0. Release 3.0 shared the rest evenly (12 um back gaps and a
  24 um gap at the centre). Release 4.0 sets the back gaps to the two halos and 2 um of rows
  (6.0 um), which is enough for the taps and lets the bank controllers sit north of their
  macros, and gives the rest to the gap between pairs 4 and 5 (34.3 um). That gap holds the
  peak readout under the sp_* pins, the bank stages of the crossbar's middle, and room for the
  repairs of the crossbar and bank-queue paths, the densest class.
* Middle band (about 35 um, 6.5 um less than release 3.0): bank controllers and queues just
  north of their macros, the crossbar's bank-side register stages above each pair, and the
  scheduler, V blocks and lanes at the centre. The crossbar fans out east and west on M4 and
  M6, because M5 and M7 are vertical and M4 is blocked over the macros.
* North band: the six hit-buffer macros (16.72 x 21.60 um) in three plane groups of 43.44 um
  with 10 um gaps, centred on the north edge, and the ingest logic under the hit_* pins. The
  west and east ends of the band (about 134 um each) hold the MBIST controller and scan ports
  (west) and the register port, register file and reset synchronizers (east), and are the
  other room for repair buffers.

Each macro has a 2 um halo, and soft blockages 4 um deep sit at the mouths of the 11 macro
channels, because the placer would otherwise fill the openings and leave the macro pins' wires
no way out. The macro pins are on the left edge on M4, and M1 to M4 are blocked over the
macros. Layer directions are vertical on M1, M3, M5, M7 and M9 and horizontal on M2, M4, M6
and M8. Signals route on M2 to M7. M8 and M9 carry power only.

Two plans were judged at placement and global route (``runs/trial_4_0.rst``). Plan A kept
release 3.0's even gaps (8.3 um back gaps, 20.3 um at the centre), and plan B is the one
above. Both placed at about 74% and routed with no violation. Plan B had less overflow at
global route (22 gcell edges against 25, none on M5 and M7), met setup there where A missed by
10.5 ps, and came out of global route with 146 um2 less cell area and 183 fewer hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global route
     - plan A (even gaps)
     - plan B (readout gap)
   * - usage M2 / M3 / M4
     - 28.8% / 30.6% / 41.2%
     - 27.0% / 31.4% / 40.4%
   * - usage M5 / M6 / M7
     - 14.0% / 36.4% / 13.8%
     - 14.8% / 37.1% / 15.1%
   * - overflowing gcell edges M2 / M4 / M6
     - 10 / 14 / 1
     - 4 / 9 / 9
   * - worst setup slack (flow, SS)
     - -10.5 ps
     - 0.0 ps
   * - design area
     - 32,314 um2
     - 32,168 um2
   * - hold buffers
     - 3,717
     - 3,534

Pins
----

The chip keeps release 3.0's pin names, directions, layers (M5 on the north and south edges,
M4 on the east and west edges), sizes, edges and order along each edge.
``flow/spv_slice.pin_order`` lists each pin's edge, rank, layer and size, and is generated by
``scripts/pin_order.py`` from release 3.0's hand-off LEF. The pin step
(``flow/spv_slice_pins.tcl``) finds the ports by query, checks them against that list, and
spreads each edge's groups over the new outline on the layer's tracks, in the listed order:

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - edge
     - pins
     - placement
   * - north
     - hit_u_*, hit_v_* with core_clk, hit_c_*
     - each plane's group centred over its buffer pair's channel, three tracks a pin
   * - south
     - sp_*
     - centred over the readout gap, three tracks a pin
   * - east
     - reg_*, core_rst_n, reg_rst_n
     - spread evenly above the accumulator band, where M4 is free
   * - west
     - scan_*, test_mode
     - spread evenly above the accumulator band

``scripts/compare_abstract.py --mode edge-order`` compares a hand-off LEF with release 3.0's
pin by pin (name, direction, use, layer, size, edge and order) and lists the outlines, the new
positions and the supply pins.

Power grid
==========

VDD and VSS bumps sit on a 50 um grid aligned to the block origin, at the sites (50i, 50j) um
that fall inside the outline, edges included. The net is VDD where i + j is even and VSS where
it is odd. Each bump has a 16 x 16 um landing centred on its site and clipped to the outline,
and it feeds the M9 straps of its own net that pass under the landing, at one point each. The
bump map is written by ``flow/bumps.tcl`` from the outline, and the grid is fed from those
bumps only. Release 4.0's outline (419.958 x 104.760 um) holds the same 27 sites as release
3.0's, x = 0 to 400 and y = 0, 50 and 100, which gives 14 VDD and 13 VSS bumps. The east end
beyond x = 400 is 20 um wide in release 4.0 (45 um in release 3.0), so the last column now
feeds less area. Because the nets alternate between the rows, every column needs one vertical
M9 strap of each net within its 16 um landing width. The landings of the x = 0 column are
clipped to 8 um wide, so the straps there are inset into that width.

M1 and M2 carry the follow-pin rails. M5, M6 and M7 carry straps, and M8 (horizontal) and M9
(vertical) carry power only. Macros connect from their M4 pins through an M5 macro grid at
2.16 um. The strap plan for the smaller core is set against the signal demand that global
route measured on the trial (plan B):

.. list-table::
   :header-rows: 1
   :widths: 10 30 20 20 20

   * - layer
     - straps (pair of VDD and VSS)
     - tracks taken
     - signal usage
     - overflowing edges
   * - M5
     - 0.12 um, 0.072 um apart, every 5.4 um
     - about 7%
     - 14.8%
     - 0
   * - M6
     - 0.288 um, 0.096 um apart, every 10.8 um
     - about 7%
     - 37.1%
     - 9
   * - M7
     - 0.544 um, 0.5 um apart, every 10.8 um
     - about 15%
     - 15.1%
     - 0

M6 is the crossbar's east-west layer and the busiest above M4, so its straps stay sparse. The
maps of guide demand by layer (``make congestion-maps``, ``runs/trial_4_0.rst``) show the routes
keeping beside the straps: under the M5, M6 and M7 straps the guides take 3.2%, 11.4% and 4.5%
of the tracks left, against 16.6%, 38.3% and 15.5% elsewhere. A
wider M6 pitch would free at most 3.5% of its tracks for the 9 edges that overflow there, and
the smaller core carries the same power on 11% less area. M5 and M7 are vertical and lightly
used, so their straps keep release 3.0's pitch and width, which gives the M6 straps a via to
each every 5.4 and 10.8 um. M8 runs pairs of 1.8 um straps 1.0 um apart, spread evenly between
a pair at the bottom and one at the top of the core (17 pitches of 5.76 um over the 102.6 um
core, 18 of 5.80 um in release 3.0), and M9 runs 1.5 um straps on 2.5 um centres, placed so that
every bump site lies midway between a VDD strap and the VSS strap east of it. The M7-M8 and
M8-M9 vias stop on M7, so the via stacks from the bumps take no M5 or M6 tracks. The M5-M6 and
M6-M7 vias sit at the strap crossings (cut pitch 0.078 um between M6 and M7 for the deck's
spacing). In release 3.0 this grid dropped 2.45% (VDD) and 2.29% (VSS) at 1.25 times the
workload power.

Static IR drop may be at most 3% per rail at 1.25 times the dense-shower power. Drop is linear
in current, so the limit is 2.4% of the 0.7 V supply (16.8 mV) at the dense-shower power itself. That power
is the workload run's activity on the routed netlist plus the specified macro power of 1.75 mW
per 256x64 and 0.934 mW per 128x64, 33.6 mW in all (the access energy of release 2.1's 1.5 and
0.8 mW at 1.5 GHz, with every macro accessed every cycle). The kit's macro Liberty carries a
placeholder clock-pin energy of 1.345 pJ per edge (about 4.7 mW per macro at 1.75 GHz), which
would count about three to five times the specified macro power. The project's macro timing views are therefore built from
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
     - about 390 ps
     - Stage budget
   * - macro area
     - 13,403 um2
     - 16 x 702.24 + 6 x 361.15
   * - outline (release 3.0, frozen)
     - 445.2 x 111.3 um
     - 4:1 from 62% of a trial placement, plus a 1.08 um margin
   * - outline (release 4.0)
     - 419.958 x 104.760 um
     - 4:1 strip of at most 44,100 um2 holding the bump grid, on the placement grid
   * - core area (release 4.0)
     - 42,866 um2
     - 7,737 sites x 380 rows
   * - cell density outside the macro pairs
     - 73% (release 3.0: 60%)
     - Floorplan
   * - bumps
     - 27 (14 VDD, 13 VSS)
     - 9 columns x 3 rows (y = 0, 50, 100) inside the outline
   * - IR limit at workload power
     - 2.4%
     - 3% / 1.25
   * - macro power for IR
     - 33.6 mW
     - 16 x 1.75 + 6 x 0.934, the access energy of 1.5 and 0.8 mW at 1.5 GHz
   * - vote rate on the workload
     - about 4.4 of 8 per cycle
     - Lane-rate budget
   * - lookup
     - 8 of 8 cycles
     - Lookup
   * - hit input path
     - 316 ps
     - 571.4 - 235 input delay - 20
   * - hit ready output path
     - 251 ps
     - 571.4 - 300 output delay - 20
   * - sp output path
     - 281 ps
     - 571.4 - 270 output delay - 20
   * - sp_ready input path
     - 221 ps
     - 571.4 - 330 input delay - 20
   * - register port paths
     - 1.68 ns
     - 4 ns - 2.2 ns - 120 ps, each way

Port budgets count from the mean clock arrival at the port registers. Drivers are
BUFx2_ASAP7_75t_R and loads 5 fF. Every hit_*_ready, sp_valid, sp_data, reg_ack and reg_rdata
comes straight from a flop, and every input goes to a flop through at most a short mux.

Power
=====

The figure that the specification bounds is the workload power: the dense-shower run
(``+test=workload``) on the routed netlist at TT (0.7 V, 25 C), with the routed parasitics, plus
the macros' specified power (see Power grid). From release 2.0 on it was at most 85.0 mW at
1.5 GHz, and from release 3.0 on it must be at most 99.0 mW at 1.75 GHz (85 mW scaled by the
clock, rounded down).
Release 1.1 drew 92.3 mW, of which the macros take 29.0 mW that no change in the logic moves, so
the goal asks for 7.3 of the other 63.3 mW.

Where it went in release 1.1
----------------------------

The clock network took three quarters of what the logic draws. The breakdown is recorded with its
method in the run record of release 1.1's power; the main classes are these:

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - class
     - mW
     - what sets it
   * - tree buffers at the full clock rate (1,927)
     - 22.2
     - 12 levels, most buffers driving 2 to 6 loads
   * - register clock pins, ungated (7,639 registers)
     - 13.5
     - registers with no enable, loaded every cycle
   * - tree buffers behind clock gates (2,885)
     - 4.8
     - one buffer, mostly an x24, behind nearly every gate
   * - register clock pins, gated (15,885 registers)
     - 4.5
     - gates open in 10% of the cycles on average
   * - clock gates (3,087)
     - 3.6
     - one gate for every 1 to 6 registers
   * - logic, register data, hold and repair buffers
     - 14.6
     - the function
   * - leakage
     - 0.2
     - at TT, four fifths of it in SLVT cells

Three causes stand out. First, the tree builder was given a skew limit of 30 ps. It kept 56 ps of
that back for routing, so it balanced with short, deep branches (levels 8 to 10 hold 1,560
buffers and 18 mW). Second, an ICGx1 clock pin loads the tree with 2.27 fF, as much as four or
five register clock pins (0.49 fF), and each gate served at most six registers. An ICGx1 cannot
drive six registers within the slew limit, so the tree put a buffer behind it, the root buffer
size in most cases. Third, about 7,600 registers load every cycle although their value is used
only under a condition known a cycle ahead, or changes seldom. The largest groups are the
accumulator read pipeline (read_word, the read, data and merge operation registers and their
addresses: 2,200 registers, 4.9 mW), the vote arrival registers in the crossbar and the banks
(576, 1.3 mW), the bank queue flags and match registers (800, 1.6 mW), and the event counters
and window wrap counters (768, 1.4 mW).

Fixes
-----

Each fix acts on one of these causes. The savings in the table were estimated on release 1.0's
placement with the workload's activity, one fix after the other, except where noted.

.. list-table::
   :header-rows: 1
   :widths: 24 22 14 40

   * - fix
     - acts on
     - estimate
     - function and timing
   * - clock tree skew limit 66 ps in place of 30, leaves aimed at the slew limit, x12 root
     - tree buffers at the full rate, every unit
     - 5.5 mW
     - layout only. The built skew is at most 35.1 ps (core_clk at SS, see below) and the slew
       limit of 70 ps at SS is kept. Hold is repaired as before. The buffer ahead of each SRAM
       clock gate is made an x12, since a small one put the gate's clock pin over the slew limit
   * - x2 to x6 tree buffers allowed
     - tree buffers behind gates and at the leaves
     - 2.0 mW
     - layout only, within the same slew limit
   * - clock gates of x3 drive, up to 24 registers each
     - clock gates and the buffers behind them, every unit
     - 2.9 mW for the drive alone
     - each register keeps its enable. The x3 gate has the x1 gate's clock pin load and enable
       setup, and a capture in test mode opens it on scan_en alone, as before
   * - register enables in the RTL (see below)
     - register clock pins, ungated, in the banks, crossbar, control and scheduler
     - 8.9 mW, measured
     - outputs are those of release 1.1 cycle for cycle, shown by the locked testbench. Each
       enable comes from flops through at most two gates, and sign-off times every gate's
       enable
   * - spare cells (see below)
     - leakage
     - under 0.01 mW more
     - not connected to any function, and out of the scan chains

The skew that the tree reached is given below by clock, mode and corner. It comes from the
project's own clock check (``clock_tree``) in the release run of release 2.0, that is ``make signoff`` with
the release bars on a clean clone of commit ecadd21, whose report is
``build/checks/clock/clock_tree.rpt``. The skew is the spread of the clock arrivals at the
registers. The two modes give the same figures, because the check reads the arrivals with the
test pins free.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - clock
     - mode
     - skew at SS (ps)
     - skew at TT (ps)
     - skew at FF (ps)
   * - core_clk
     - func
     - 35.1
     - 26.4
     - 25.0
   * - core_clk
     - shift
     - 35.1
     - 26.4
     - 25.0
   * - reg_clk
     - func
     - 10.5
     - 7.0
     - 5.9
   * - reg_clk
     - shift
     - 10.5
     - 7.0
     - 5.9

The first three fixes together took a trial of the release 1.1 RTL from 92.3 to 78.0 mW at
sign-off, with setup slack of +20.5 ps and hold slack of +6.1 ps. The enables then took the
trial from 78.0 to 69.1 mW.

Power recovery after closure, that is smaller sizes and higher thresholds for cells with setup
slack to spare, has little to work on here. Leakage is 0.1 mW at TT, and the logic and repair
buffers together draw about 9 mW. The router's power recovery after the global-route repair
changed no cell in three trials (a 10 ps margin, none, and with a price on power). Swapping
every LVT register, gate and tree buffer of the routed trial to RVT was estimated at 0.6 mW,
most of it in the tree, whose insertion delay it would lengthen. No recovery step is therefore
in the flow. Synthesis keeps SLVT to the cells that need it (see the SLVT share in the run
records), well under the 32% limit.

Register enables
~~~~~~~~~~~~~~~~

Registers that loaded every cycle now load only when their value can change or will be read.
Each enable is a flop, or one or two gates after flops, so that the clock gate gets it well
ahead of its 50 ps setup at SS. The share of cycles open is measured on the workload run.

.. list-table::
   :header-rows: 1
   :widths: 30 8 34 8 20

   * - registers
     - bits
     - enable
     - open
     - rests on
   * - bank read_word, read_op, data_op, merge_op, data_address, merge_address,
       target_from_read, target_from_merged
     - 2,224
     - the stage's valid (select_phase, read_valid, data_valid)
     - 49%
     - every reader of a stage checks its valid, forwarding included
   * - bank arrival_vote, key_match
     - 544
     - push
     - 24%
     - both are read only in the cycle after the push
   * - bank queue_count, queue_occupied
     - 336
     - arrival_valid or select_phase
     - 62%
     - they change only with an arrival or in a read slot
   * - bank lookup_result
     - 256
     - lookup_returned or lookup_result_valid
     - 2%
     - it is zero except in the cycle after a lookup returns
   * - crossbar launch_pick, bank_vote
     - 96 + 288
     - the bank has a request; launch_valid
     - 24%
     - a grant needs a request, and a bank reads its vote only behind launch_valid
   * - register file event_count, lower halves
     - 256
     - the counter's event input
     - 30%
     - a step of zero leaves the count
   * - register file upper_next
     - 256
     - lower half in 4,096 to 8,191
     - 12%
     - a step is at most 16, so the lower half passes that range between any two carries
   * - sequencer wraps
     - 256
     - the bank's pass, vote_start, readout_start or scrub_enable low
     - 3%
     - a tag comes into use only in those cycles
   * - scheduler V and U products
     - 252
     - v_digit_valid; the U head waiting for a ready block
     - 15%, 70%
     - each stage is read behind its valid
   * - plane idle_count
     - 48
     - the plane lags or the count is not zero
     - 0%
     - a zero count that does not lag stays zero
   * - lane geometry copies
     - 216
     - the lane has no task
     - 22%
     - the scheduler's copy changes only at a start, which needs every lane idle
   * - lane select, sum and check stages (gated before)
     - 1,392
     - emit, select_valid and not stall, sum_valid and not stall
     - 65% (was 87%)
     - each stage is read behind its valid

In all about 5,000 registers moved behind clock gates. The tag copies, the interlock copy, the
lanes' head votes and the crossbar credits were tried and left to load every cycle. The tag
copies have no reset, so an enable from their change compare would hold X for ever in a
four-state run, and the others' gates would cover too few registers or open too often to pay
for their own clock pin. The bank's SRAM address changes in nearly every cycle, since scrubs fill
the free slots, and keeps no enable either.

Six rules of the design hold these enables, and ``tb/power_tb.sv`` tests each on its unit:
the counter step of at most 16 (``counters``), merging and scrubbing in one bank
(``bank_merge``, ``bank_scrub``), the timeout count across a close (``ingest_restart``), the
sequencer's scrub guard after a clear (``sequencer_guard``), and a lane's geometry copies
holding while it has a task (``lane_geometry``). The mutants of every enable are in
``tests/power_mutants.txt``, and ``make power-mutants`` runs them against the released runs, the
close runs and that bench.

Spare cells
~~~~~~~~~~~

The layout carries spare cells for metal-only ECOs. Releases 2.0 and 2.1 held 16 cells a group
in ECO 1's shares of flops, inverters, AND-OR, OR-AND and simple gates. ECO 2 showed what a
metal-only change lacks with that mix (section ECO 2, What the spare mix lacked), so from
release 3.0 a group holds 17 cells:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - cell
     - count
     - use
   * - SDFHx1
     - 3
     - new registers, with their own scan mux
   * - INVx1
     - 2
     - the flops' QN and polarity
   * - BUFx4f
     - 1
     - a net with many loads
   * - NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1
     - 2, 1, 1, 1, 1
     - inverting logic and compares
   * - AO22x1, AO32x1, AND2x2, OA211x2
     - 1 each
     - load multiplexers and AND-OR terms
   * - TIEHIx1
     - 1
     - a constant 1

The 48 groups stand on a 12 by 4 grid over the band of the logic above the accumulator macros.
In release 4.0's core they are 34.8 um apart across and 14.4 um apart up the band (rows near 53,
68, 82 and 96 um; release 3.0 had 37 and 16 um). A point that falls on a macro moves by whole
rows toward the band's centre until the whole row clears the macro, its halo, the channel
mouths and the groups placed before it, so no two groups share a spot; in the middle columns the top
row stands beside the third, under the hit macros. The 816 cells are a little over ECO 1's
count.

Each group has its own tie-low cell, which holds every input and the flops' clock pins at 0, and
the outputs stay open. The cells are RVT for their leakage and kept out of the scan chains and
the repairs until an ECO takes them, as ECO 2 did with its flops, which joined the chains. The sign-off configuration needs no
allowance for them, since none of its checks flags them, and names them in a comment.
``make spare-cells`` lists them, with their places, for the next ECO.

Verification figures
====================

The testbench run ``+test=workload`` is the dense-shower run and prints
``FIGURE lane_pair_rate X``, the figure defined in Lane-rate budget, which must be at least
0.7. Its activity also gives the power for the IR analysis. The run ``+test=latency`` carries
no votes and prints ``FIGURE readout_latency N``, the largest lookup count defined in Lookup,
which must be at most 8. No other run prints it. The other runs are ``reset_core``,
``reset_reg``, ``reset_sweep``, ``random_start``, ``hot_bank``, ``quiet``, ``regwrite``,
``mbist``, ``limits`` and ``soak``, and every run checks every space point and the counters
against the reference model.

Six more runs cover the close command: ``close_m4`` (the M4 case of the design review),
``close_flow`` (words still flowing), ``close_stall`` (sp_ready low), ``close_mbist``,
``close_repeat`` (twice in a row, after new words and with counters_clear) and ``close_reset``
(the first cycle after a core reset, and either reset just after the write). ``close_windows``
runs all six with a core reset between them. The sign-off takes at most twelve runs in a bench,
which the other runs fill, so the six stand as a second bench of the same top.

The tick-order runs form a third bench. The track shower run ``+test=track_shower`` forms a
fourth: the shower of Lane-rate budget, whose tracks share collection wires, over windows 221 to
240 with no gaps and sp_ready at 90%, closed by close_windows. It prints
``FIGURE track_shower_lane_pair_rate X``, fails when X is below 0.7, and checks that space points
show votes in all 16 banks. The run ``+test=counter_carry``
forms a fifth: every plane stands in window 861 and takes 44,000 hits of window 860 without
gaps, so LATE_WORDS counts three a cycle and must read 132,000, past the second carry of its
lower half.

ECO 3 adds six runs of the charge floor on its patched model and bench, a further bench of the
same top in its sign-off configuration: ``floor_zero`` (the floor at 0, against release 4.0's
readout rule), ``floor_edge`` (sums at, below and above a range of floors, and stale tags under a
floor of 1 with THRESHOLD 0), ``floor_saturated`` (a saturated sum under a floor of 255),
``floor_write`` (read-back, writes during a readout, and a write swept one core cycle at a time
across 120 readout starts), ``floor_reset`` (core and register port resets, counters_clear, MBIST and
close_windows) and ``floor_shower`` (the dense shower at a floor of 60, with the lane rate and the
readout latency checked). None of them prints a figure.

ECO 1
=====

Release 1.1 carried the close command (see Closing the windows) as a functional ECO on release
1.0's routed database, because release 1.0 had been handed off. The patch added 754 gates and 89
registers, 1,460 cells in all with its repairs, moved no cell and rerouted 2,454 nets. Its run
record keeps the figures. From release 2.0 the close command is part of the RTL, and the ECO's
patches and sign-off configuration have left the tree. The ECO stage stays, for the next ECO on
release 2.0's database, and ``eco/README.rst`` says how to run it.


ECO 2
=====

Release 2.1 adds the tick-order flags of Tick order as a metal-only ECO on release 2.0's routed
database, since release 2.0 has been handed off and its base layers are fixed. The logic is made
from the spare cells of Spare cells and connected by new metal, and no cell is added, removed,
resized or moved, fill and tap cells included. From release 3.0 the flags are part of the RTL,
and the ECO's patches and sign-off configuration have left the tree (release 2.1 keeps them). The
sections below record how the ECO was made, and the spare mix of its last subsection is the one
that release 3.0's layout carries.

Size
----

Synthesis of the patched RTL gives 39 new registers (13 a plane) and changes the next state of
three, the read data bits 7 to 9 of STATUS. Each read bit is patched as its old data ORed with
the plane's flag gated by the decode of address 0x01 from the eight address registers, so the
read multiplexer is not copied. The rest of the patch is mapped onto the kinds that the spare
groups stand for, with wider kinds serving as narrower ones through joined or tied inputs (an
AO32 as an AO22, an AND2 with joined inputs as a buffer). Each new register takes a spare flop,
an OA21 scan mux, an OR of the inverted scan enable and the chain, and a share of one
scan-enable inverter a group.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - part
     - spares
     - kinds
   * - registers
     - 39
     - DFFHQNx1
   * - scan muxes and chain ORs
     - 78
     - OA21x2, OA211x2 and OR2 forms (OR2x2, AO21x1, AO32x1, AO221x1)
   * - scan-enable inverters
     - 24
     - INVx1, NOR2x1
   * - logic of the flags and the read bits
     - 115
     - every kind, 52 of them inverters
   * - buffers of the timing repair (see Timing)
     - 17
     - AND2x2 with joined inputs (15), OR2x2 and AO32x1 with the other inputs on the tie
   * - total
     - 273
     - in 27 of the 48 groups; 495 spares stay free

The patch reroutes about 460 nets: the new nets between spares, the start layout's nets that
the patch reads or whose pins it moves, the clock leaves that take a new flop, and the tie nets
of the 26 groups used. The sign-off bounds cells added, removed, resized and moved at 0, and the
nets rerouted at 520, the count of 463 on the patch alone with about 12% for a changed
assignment. The timing repair then reroutes the nets of its buffers and moves, and those of the
tries that it undid, so the ECO layout has 507 rerouted nets, 2.5% under the bound.

What the spare mix lacked
-------------------------

The mix of Spare cells was taken from ECO 1, which added scan flops of its own. A metal-only ECO
with plain spare flops pays for scan with spares: 141 of the 256 cells are the new registers, their
scan muxes and the scan-enable inverters. The flops give QN only, so 31 inverters turn them back.
Every group holds one AO221, one OR2 and one NOR2, and the AND-OR kinds near the planes run out,
so the patch spreads over 26 groups up to 120 um apart. Every spare drives x1 or x2, and a net of
40 um from an x1 cell costs 150 to 220 ps at SS. Rows 0 and 1 of the grid fall on the same points
south of the planes, so 24 groups stand on 12 spots.

The next spin's group should hold three scan flops (SDFHx1), which need no mux, a strong buffer
for fanout, inverting kinds for the flops' QN and for compares, and a tie-high beside the
tie-low, with the grid spread over the band where the planes and the register file sit:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - cell
     - count
     - reason from ECO 2
   * - SDFHx1
     - 3
     - no spare mux or inverter for scan, one level less on every new register's data
   * - INVx1
     - 2
     -
   * - BUFx4f
     - 1
     - nets such as a plane's take fan out to seven loads
   * - NAND2x1, NOR2x1
     - 2, 1
     - inverting kinds absorb QN and are faster a level than AND-OR kinds
   * - AOI21x1, OAI21x1, AOI22x1
     - 1 each
     - as above, and for compares
   * - AO22x1
     - 1
     - the 15 load multiplexers of ECO 2
   * - AO32x1, AND2x2, OA211x2
     - 1 each
     -
   * - TIEHIx1
     - 1
     - a constant 1 needs a spare of its own

Timing
------

Mapped and assigned, the flags do not meet 1.5 GHz with these spares: the paths from a plane's
taken and offset registers through the compare and the load multiplexers to the next register,
and the STATUS read bits behind the address decode, miss at SS by tens of picoseconds, because
consecutive levels stand in different groups and x1 spares drive their wires. The seven
attempts at the mapping and the assignment, each with its figures, are in the run record of
ECO 2; the best gave -43.2 ps at sign-off, on 14 endpoints, with 13 pins over the slew limit.

The ECO stage therefore repairs the routed patch with free spares, as a chip team does with the
spares of a fixed base (``flow/eco_repair.tcl``). Each round extracts the layout and times it,
and for each loaded net that a path under a 10 ps margin crosses, and each net of the patch with
a slew over 260 ps, it tries a free spare wired as a buffer next to the driver: in front of the
sinks with slack to spare, which leave a critical net (the ECO's tap on plane U's window reach,
for one), in front of the far sinks of a weak driver, or in front of its farthest branch. Then
each cell of the patch on a path still under the margin may move to another spare of its form,
swapping with the cell there. A try is routed and extracted at once and kept only if the setup
shortfall and the slew misses over 300 ps fall by the equivalent of 5 ps, with hold no worse; the
others are undone. The stage's extraction reads 13 to 24 ps worse than the sign-off's, which
adds to the margin. On ECO 2, 17 buffers and 3 moves took the stage's setup from -67.5 to
+5.9 ps and its slews over 300 ps from 27 to none, in four rounds; the sign-off's figures are in
the run record of ECO 2 and in the README.


ECO 3
=====

Release 4.1 is to add the charge floor of Charge floor as a metal-only ECO on release 4.0's
routed database, whose base layers are fixed once the slice is integrated. The logic is made from
the spare cells of Spare cells and connected by new metal, and no cell is added, removed, resized
or moved, fill and tap cells included. The sections below derive the ECO's size before the run,
say where its timing stands, and what the spare mix lacked. The run record of ECO 3 has every
attempt with its figures.

Size
----

Synthesis of the patched RTL gives 27 new registers and changes the next state of 289. Of these,
280 are the readout's output stage (queue, skid register, sp_data, their counts and clock-gate
enables), which all follow one condition, the threshold compare's output. The patch therefore
drives that condition's last input from a new net, the old input ANDed with the inverted floor
miss, and copies none of their cones. The other nine are the working threshold's bit 0 and the
register port's read bits 0 to 7, whose new data are copied from the synthesized netlist, cut at
nets that the layout already has. Eight of their old drivers fed nothing else and are left with
open outputs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - part
     - spares
     - kinds
   * - registers: CHARGE_MIN, its held copy, the three compare flops and the read-back
     - 27
     - SDFHx1, each with its own scan mux, so no spare mux or OR is needed
   * - CHARGE_MIN's write enable and reset, the read decode and the read-back's OR
     - about 60
     - AO22, AO32, NAND2, INVx1 and their joined forms
   * - the floor's two compare halves, its join and the threshold's bit 0
     - about 50
     - every kind
   * - total, as mapped and assigned
     - 137
     - in 26 of the 48 groups, and 12 more as buffers of the timing repair; 667 spares stay
       free

The held copy loads with the working threshold and takes its gated clock leaf, and so needs no
enable mux. The patch reroutes about 275 nets: the new nets between spares, the start layout's
nets that the patch reads or whose loads it moves, the clock leaves that take a new flop, and the
tie nets of the groups used. The timing repair adds the nets of its buffers and of the tries that
it undid, 291 in all at the stage. The sign-off bounds cells added, removed, resized and moved at
0, and the nets rerouted at 540. A first bound of 400, a quarter over the stage's count, failed
at 483: the sign-off counts every net whose wires differ from release 4.0's, and the router also
moved the wires of untouched neighbours where the patch's nets cross the busy band of the
readout and the register file (ECO 2's sign-off counted 11% more nets than its stage). The bound
is that count with about 12% for a changed assignment, and the final layout's record run counted
460.

Timing
------

The floor enters the emit condition, which has 56.2 ps of setup slack at SS in release 4.0 at the
point where the patch joins it (the last input of the threshold compare, arriving at 530 ps).
The nearest spare groups stand 12 to 15 um from that point, so the AND of the floor takes a spare
level and a detour of about 30 um, 55 to 65 ps at SS with a x1 or x2 driver, before anything of
the compare itself. The compare of an 8-bit sum with the floor takes four or five levels of
spares, which in the emit cycle come after the result register's clock-to-output. The floor
therefore cannot be met in the emit cycle with these spares, however they are assigned, and the
RTL moves as much as it can off that path: the working threshold from 1 keeps the tag compare out
of the floor, and the compare's halves are registered with the result at edge 7, so the emit
cycle only joins them. The read-back of CHARGE_MIN goes through its own register and the register
port, because the read multiplexer's bits 0 to 7 had 45 ps of slack.

Three attempts were run, each with another mapping or another stage for the compare. The best
left setup at -264 ps at the stage's extraction after one round of repair, and at -224.9 ps at
sign-off. The worst paths are
those into the compare flops from the banks' results (edge 7 had 75 to 107 ps of slack), the
emit condition (the AND and its detour, and the held copies, which load the working threshold's
gated leaf), and CHARGE_MIN's write and read-back across groups up to 90 um apart. ECO 3 is
therefore not signed off, and release 4.1 is not released. The figures of each attempt and of the
sign-off run are in the run record of ECO 3.

What the spare mix lacked
-------------------------

Release 3.0's mix took ECO 2's lessons, and ECO 3 used it as intended: the scan flops needed no
spare mux, the held copy needed no enable mux, and the inverting kinds served the compare. What
it lacked is spares where the change lands and strong enough to cross to them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - need
     - reason from ECO 3
   * - a spare group inside the readout's emit logic and beside the register file's read
       multiplexer, within 5 um of their last stages
     - the nearest groups stand 12 to 15 um away, and one spare level with its detour costs more
       than the 56 ps that the emit condition had
   * - x2 and x4 forms of NAND2, NOR2 and AOI21
     - every inverting spare is x1, and a x1 net of 20 um costs 60 to 120 ps at SS
   * - two AO22 or AO32 a group
     - the compare, the write mux and the read-back ran out of AND-OR kinds near the register
       file and spread over 26 groups

It carried in excess 117 of the 144 scan flops and all 48 tie-high cells, of which ECO 3 used
none. For a change on a path as tight as the emit condition, the next spin needs the change in
its RTL, or a spare group placed with the logic that such a change would reach.
