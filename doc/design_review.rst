=============
Design review
=============

Before design work started, the plan was read against the requirements by reviewers who had
no part in it. Each finding below comes with a concrete failing case, worked by hand from the
plan. The findings fall into ordinary operation (O), limits, errors and mode changes (L) and
budgets (B). A second reading of the plan found six more cases, numbered 1 to 6. Every fix is
now part of the spv_slice specification or the spv_slice interface. The change to vote merging
and six lanes, made after the first synthesis, was reviewed in the same way, and its findings
are numbered M1 to M4. The close command of ECO 1 was reviewed before it was built into the
layout; its findings are numbered R1 to R6, and those that writing its testbench turned up T1
and T2. The changes for the 1.75 GHz grade were reviewed once they were built; their findings
are numbered G1 to G4. Release 4.0's outline, floorplan, pins and grid were reviewed before
the layout, and their findings are numbered H1 to H14. ECO 3, the charge floor on release 4.0's
spare cells, was reviewed once its first layout was built; its findings are numbered J1 to J11.

Bench runs are named by their ``+test`` argument. Physical runs are named by their record in
runs/ (runs/placement_trial.rst, runs/synthesis_trial.rst) or by the sign-off check that
covers them.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - With one register stage each way, a lane learns that bank 9 refused vote a only after
       it has sent vote b. Either a vote is lost or every vote waits two cycles, which gives
       0.57 pair checks per cycle.
     - serious
     - Each lane has a 4-entry vote FIFO, and the crossbar sends to a bank only with a credit
       in hand, so no vote is refused in flight.
     - ``hot_bank`` (every vote of a window to one bank), ``workload``
   * - O2
     - A vote reads word W at edge 0 and writes at 3, and a scrub reads W at 2 and writes zero
       at 5. The vote is lost, or stale entries are written back.
     - serious
     - Scrub words pass the merge pipeline as zero-increment operations and take part in
       forwarding.
     - ``hot_bank`` (twelve windows on the same words, scrub slots between their votes),
       ``soak``
   * - O3, B4
     - While votes of w+1 wait on the interlock, the scrub zeroes entries of w that readout has
       not read yet, and a lookup compared against the voting tag reads 0.
     - serious
     - A lookup carries its own window's tag, and the scrub spares the voting and the readout
       window's tags.
     - ``workload`` (readout of w beside votes of w+1), ``hot_bank`` (more than eight
       windows, tags reused)
   * - O4, B1
     - One V-window index shared by all lanes stalls every lane on one bank collision. At 75 to
       100% voting the rate falls to 0.58 to 0.69.
     - serious
     - Each lane has its own index and stall, there are two V blocks (current and prefetch), and
       the vote FIFO absorbs collisions. The specification budgets the rate.
     - ``workload`` (``FIGURE lane_pair_rate`` 0.765), model/lane_rate.py,
       runs/synthesis_trial.rst
   * - O5
     - With no V hits for 20 windows, no window closes, voting stops and U and C hold ready
       low.
     - serious
     - The hit finders send at least one word per window and plane, markers included. A
       lagging plane is closed by a programmed timeout and counted.
     - ``quiet`` (markers, then V silent and closed by timeout)
   * - L1
     - Tags 1 to 5 survive a core reset at epoch 5, and at power-up one entry in eight carries
       the first tag, so false space points appear.
     - serious
     - After every core reset and every MBIST test the banks write zero to all 256 words with
       the ports closed, and the scrub guard starts clean.
     - ``reset_core`` (reset in mid-traffic, then fresh windows against the model),
       ``random_start``
   * - L2
     - The core's read data and acknowledge are cleared between the two synchronizer stages,
       so the read returns the old value, zero or a mix.
     - serious
     - A domain reset does not clear the crossing's holding registers, and core reset clears
       the acknowledge only while the synchronized request is low.
     - ``reset_sweep`` (each reset in each cycle of a register transfer), ``reset_reg``
   * - L3
     - Hits flow a few cycles after reset, before about 400 cycles of geometry writes, and a
       write during traffic splits a window.
     - serious
     - CONTROL.enable (reset 0) holds every hit ready low. Geometry is copied when voting
       starts and THRESHOLD when readout starts.
     - ``regwrite``
   * - L4
     - A vote write lands in the March pattern (false fail) or is lost, and after the test
       the sequencer reads March data as hits.
     - serious
     - MBIST starts only with enable 0 and the sequencer idle, else it is refused and shown in
       STATUS. The ports stay closed, and the accumulator is cleared afterwards.
     - ``mbist`` (with a refused start), MBIST in the final-netlist simulation
   * - L5
     - A charge of 300 takes the 8-bit sum to 255 on the first vote, so every point reports
       255.
     - serious
     - The added charge is shifted right by CHARGE_SHIFT, and a flag marks a saturated sum.
     - ``regwrite`` and ``limits`` (charges near full scale)
   * - L6
     - A C hit on wire 600 reads the entry of wire 88.
     - minor
     - C hits on wire 512 or more are dropped and counted.
     - ``limits`` (collection wires up to 4095)
   * - B2
     - The kit's macro Liberty gives 1.345 pJ per clock edge, about 4 mW per macro, on top of
       the specified macro power, so IR counts 120 mW instead of 28.8 mW.
     - serious
     - The macro timing views are built from the kit's with the power tables removed, a test
       compares their timing tables, and the IR report also gives the drop with the kit's
       energy.
     - sign-off power and ir, macro view comparison
   * - B3
     - At about 98 um tall the y = 100 bump row lies outside, leaving about 16 sites, and the
       bumps at x = 0 have no strap centred under them.
     - serious
     - The outline stays as 62% utilization gives it. Each bump feeds its own net's M9 straps
       under a landing clipped to the outline, so edge bumps land on inset straps.
     - bump map at the frozen outline, sign-off power grid and ir
   * - B5
     - An 8.6 x 42 um channel would hold about 400 um2 of bank logic (111%), and the readout
       fell in a 4 um gap.
     - serious
     - Channels hold only read-data registers and hold buffers. Controllers and queues sit
       north of the macros, and a wider centre gap carries the sp_* path.
     - runs/placement_trial.rst (density and overflow at the channels), sign-off placement
   * - B6
     - The crossbar was planned on M5 to M7, but M5 and M7 are vertical.
     - minor
     - East-west runs use M4 and M6, and the M6 strap pitch is set against the crossbar's M6
       demand at global route.
     - sign-off routing (congestion on M4 and M6)

The review also checked the following and found them sound: SRAM read data into its register
(over 350 ps of slack), the merge loop (about 300 ps), 200 um crossbar hops (250 to 360 ps),
the port budgets, macro orientation, scan balance, the reading of the IR target as 2.4% at the
workload's power, sp_ready held low, and a register port reset during a write. The lookup meets
8 cycles with no spare stage.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - In a sparse window the last vote is in a crossbar register while lanes, queues and banks
       are idle. Voting closes, and the vote lands after its C hit's lookup or under the next
       window's tag, so a point at the threshold is lost or a false one appears.
     - serious
     - Voting closes only when the lane FIFOs are empty, every credit is home and then the
       banks have drained.
     - ``soak`` and ``regwrite`` (sparse windows), ``latency``
   * - 2
     - With four V hits per tick and tolerance 3, a U hit at tick 10 needs V entries 28 to 55
       in blocks 1, 2 and 3. Checking two blocks loses up to eight votes, and 96 pairs when all
       V hits share one tick.
     - serious
     - Each U hit is checked against every V block that its range touches, up to all eight. A
       block is replaced only when no remaining job needs it.
     - ``limits`` (all V hits on one tick, tolerance up to 31)
   * - 3
     - With sp_ready low, the C buffers hold the windows in readout and next, so hit_c_ready is
       low and C falls two windows behind. The timeout then closes a C window whose hits are
       waiting at the port, and their points are lost.
     - serious
     - The timeout counter advances only in cycles when the plane's ready is high and its valid
       low.
     - ``quiet`` (sp_ready held low for 5,000 cycles with TIMEOUT set)
   * - 4
     - A core reset catches U in window 41 and V and C in 40. The plan gives no common start
       window, so U 41 may pair with V 40 from then on.
     - serious
     - After a core reset the start window is the latest of the three planes' first windows.
       Earlier words are discarded and counted, and the first window may be partial.
     - ``reset_core`` (U one window ahead of V and C at the reset)
   * - 5
     - A U hit at tick 10 with charge 100 and a V hit at tick 12 with charge 60 pass with
       tolerance 2, but the plan fixes neither the vote's offset (10, 12 or 11) nor its charge.
     - serious
     - The vote goes to the U hit's offset with the charge ``(qU + qV) >> CHARGE_SHIFT``,
       saturated at 255.
     - ``limits``, ``regwrite`` (every point against the model)
   * - 6
     - Enable is cleared in mid-window with 60 hits in each of the U and V buffers. The
       sequencer is idle, MBIST runs and overwrites them, and the lanes later read March data
       as hits.
     - serious
     - MBIST is refused while any buffer holds hits. A core reset empties the buffers when a
       partial window has to be dropped.
     - ``mbist`` (start with hits of an open window buffered)

Review of vote merging and six lanes
====================================

After the first synthesis and the workload run, the architecture changed in two ways. The
bank queues grew from 4 to 16 entries, and a vote that meets a waiting vote to the same entry
is merged into it (see the spv_slice specification, section Accumulator bank). The lane count
went from eight back to six. This review read the RTL of the bank, the crossbar and the
sequencer against the specification and worked the cases below through it cycle by cycle. A
unit bench of one bank, separate from the testbench, pushed 640 votes under credit control, 90 of them
onto two entries while the interlock held the queue head, and compared every entry with the
saturated sums. It passed, and it failed on two altered banks, one whose queue increment wraps
at 32 and one that merges into the head in even slots.

The cases worked, in short:

* A vote arrives while its twin at the queue head is issued in an even slot. The head is not
  a merge target then, and no entry behind it matches, so the vote is queued as a new entry
  with increment 1. The issued entry is unoccupied from the next cycle, so a later vote cannot
  merge into it. The two read-modify-writes of the word meet in the pipeline, and the second
  takes the first's merge register by forwarding.
* Two credits in one cycle. In an even slot the head issues and an arriving vote merges into
  the entry behind it, so the bank returns 2 on its credit return. A merge into the head happens
  only in odd slots, when nothing issues, so no cycle returns more than two. The crossbar adds
  the 2-bit value to a 5-bit counter, which cannot pass 16, because every returned credit was
  spent by an earlier grant.
* A merged vote whose group is blocked by the interlock. The blocked head holds the whole queue,
  but votes still merge into it in odd slots and into the entries behind it, and their credits
  return. The queue holds up to 16 different entries before the bank runs out of credits. All
  votes in the queue belong to the voting window, because voting on a window starts only after
  every bank queue has drained, so a merged vote can only be applied after readout has passed
  its group.
* Saturation at 31 and 255 across merges. Increments and charges are never negative, so
  ``min(31, c + min(31, n)) = min(31, c + n)`` and the same for the 8-bit sum. With 45 votes
  merged into one entry the queue increment stops at 31, and the word ends at 31 from any
  start. A twin split into two entries gives the same result in two steps.
* VOTES. Each bank counts a vote when it arrives from the crossbar, because a merged vote has
  no write of its own. The count can run ahead of the writes while a window votes, and equals
  the votes applied once voting has closed.
* Clear with votes waiting. The clear follows a core reset, which empties the queues, or the
  end of MBIST, which starts only with the sequencer idle and the buffers empty, so no vote
  waits. Were one waiting, it would stay in the queue, since no vote issues while the clear runs,
  and be applied afterwards with the voting tag.
* Scrub against a merged vote. A scrub word takes an even slot only when the head cannot issue,
  and it goes through the merge pipeline like a vote. A merged entry is one read-modify-write
  with a larger increment, so a scrub before or after it on the same word is met by forwarding,
  and the scrub spares the voting window's entries.
* Voting close. A vote holds a credit from its grant until its queue entry issues, and keeps its
  bank busy from the push until its write. A merged vote returns its credit early, but the entry
  it merged into still holds one, so the crossbar and the bank never both look idle while a vote
  is pending.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - M1
     - In an even slot in which the head does not issue (a lookup takes the slot, or the
       interlock blocks it), a vote that matches only the head is still queued as a second
       entry for the same word and entry, which costs one more bank slot.
     - minor
     - None. The result is exact, and the case needs a lookup or a blocked head in that cycle.
     - ``workload``, ``hot_bank``
   * - M2
     - Head-of-line blocking. At a window start, a head vote to a group that readout has not
       passed holds votes of passed groups behind it.
     - minor
     - None. Readout passes a group in about 32 cycles, and merging keeps repeats from filling
       the queue, so the wait is part of the measured 0.765.
     - ``workload``
   * - M3
     - The lane-rate model (model/lane_rate.py) follows the scheme planned before the RTL and
       does not merge votes. It predicts 0.574 at six lanes and 0.435 at eight, below the goal,
       while the ``workload`` run measures 0.765 at six lanes. The margin thus rests on the RTL
       run alone.
     - minor
     - None in the design. The model now follows the built scheme cycle by cycle: the
       scheduler's block tasks and V block slots, the lanes' stall and vote FIFOs, the
       crossbar's grants and credits, the merging bank queues, the interlock, the readout and
       the sequencer. ``python3 model/lane_rate.py`` predicts 0.765 at six lanes, as the
       ``workload`` run measures, and 0.653 at eight, against 0.649 from the ``workload`` run
       at eight lanes (spv_slice specification, section Units). With ``--check 0.765
       --tolerance 2`` it fails when the two six-lane figures differ by more than 2%, which is
       several times the 0.001 by which the model's own sp_ready draws move its figure.
     - ``workload`` (``FIGURE lane_pair_rate`` 0.765),
       ``python3 model/lane_rate.py --check 0.765 --tolerance 2``
   * - M4
     - V is silent while U and C carry every window. The timeout closes V's windows while U
       and C run two windows ahead, but once U and C stop with window x+1 open, V is one window
       behind in x, the two-window timeout never fires, and window x, complete on U and C, waits
       until a word of x+2 arrives on U or C.
     - serious
     - ECO 1 adds CONTROL.close_windows, which run control writes at the end of a run
       (spv_slice interface, section Closing the windows). It closes every plane's windows up
       to the latest one that a plane holding a word has reached, so x and x+1 are read out
       at once, flagged where V sent nothing. Without the command the wait stays as the
       interface gives it: closing x by timer alone would also close windows that a healthy
       but slow plane is still filling.
     - ``quiet`` (V silent from window 230, U and C ending in 235, TIMEOUT 64): window 234
       waits 1,024 cycles with no space point, and one U word of 236 then times V out in 234.
       ``close_m4`` (ECO 1): U and C stop with x+1 open and V silent in x, then the command;
       every space point of x and x+1 is checked against the model. Both pass.

Review of ECO 1
===============

The close command was reviewed before it was built into the layout, by a reviewer who had no
part in it and who was given the requirements, the specification and the change. The reviewer
worked the cases below through the RTL by hand and ran most of them on the patched RTL in a
small bench of its own. The cases that came out sound were the M4 case once the planes had
settled, the same across the wrap from window 2047 to 0, a timeout in the cycle of a close,
the start window, the command in the first cycle after a core reset and with either reset
just after it, the command together with counters_clear, both buffers of a plane in use, the
sequencer's snapshot and readiness logic, and the window numbers taken afterwards.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The command acted only where a plane had taken a word of its current window. At the
       end of a run with TIMEOUT 64, V's last word in 229 and U and C sending markers up to
       235, U and C still held the markers of 234 and 235 in their input skids, waiting for
       a buffer, and no plane had taken a word. The command did nothing and the slice stayed
       in the M4 state. With sp_ready low and every buffer full the command was dropped the
       same way, and a word of a later window waiting in a skid did not count towards L.
     - serious
     - A plane holds a word when it has taken one of its current window or one waits at its
       input. Each plane registers that and its reach, the later of its current window and the
       window of the last word accepted, and L is the latest reach of the planes that hold a
       word (spv_slice specification, section Closing the windows).
     - ``close_m4`` (its last sub-case is the reviewer's case), ``close_stall``
   * - R2
     - The interface suggested 0x8, which clears enable in the same write. With sp_ready low
       and 118 hits of window 12 still offered at hit_c, the ports closed, window 12 closed
       with the 2 hits in the skid, and the 118 came later as late words.
     - serious
     - The interface now gives 0x9 as the end-of-run write, to clear enable only once the
       windows are read out, and says what 0x8 does to words still offered.
     - ``close_stall`` (0x9), ``close_m4`` (0x8 closes the ports)
   * - R3
     - A second command while a plane was still taking words of L found another plane already
       in L+1 and took L+1 as its target, so every plane closed an empty, flagged L+1, and a
       next run starting in L+1 lost its words as late words.
     - minor
     - L counts only the planes that hold a word, so the second command finds the same L.
     - ``close_repeat``, ``close_stall``
   * - R4
     - A window that the command closes during MBIST could start voting in the cycle in which
       MBIST ends, while the clear after it runs.
     - minor
     - The sequencer starts no window in that cycle either (``!mbist_finished`` in its launch).
     - ``close_mbist``
   * - R5
     - After the command, a word earlier than the start window counts in START_DISCARDS and
       not in LATE_WORDS for 512 windows after the start, unlike the new text.
     - minor
     - The interface says so, and the model counts such words as start discards.
     - none: no run sends a word before the start window after a command
   * - R6
     - The interface did not say what becomes of a word taken in the cycle in which its
       window is closed by the command. It is a late word.
     - minor
     - The interface says so, under close_windows while hits still flow.
     - ``close_flow``

The reviewer also found that a target taken from the U plane's registered lead, as a later
draft did for timing, is a cycle old and can leave a window open that C entered just before
the command. The built version registers every plane's reach and takes the command a cycle
late against those registers, so L describes the cycle after the write.

Writing the testbench from the specification found two more cases:

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - With sp_ready low and C's link leaving gaps of 30% once sp_ready returns, C closes
       window 442 in the first cycle its head is empty and takes 27 of its 30 waiting hits as
       late words. The interface had said that nothing is lost with 0x9.
     - minor
     - None in the design, since the slice cannot know that more words of a window are still
       to come. The interface now says that the command is for the end of a run and that a
       word reaching a plane after its close is late, as while hits flow.
     - ``close_stall`` (a link without gaps, nothing lost)
   * - T2
     - The reach of a plane counts a word of a later window that waits at its input. The
       first runs never wrote the command while such a word waited, so the mutant that drops
       the term (``reach_ignores_skid``) survived them.
     - minor
     - A better test: the last sub-case of ``close_m4`` ends with U's and C's markers of 234
       and 235 waiting in their skids while V is timed out, and the command lands 11 core
       cycles after the last word. The bench checks from the ports that both skid words still
       wait, then that 232 to 235 are read out and every plane is in 236.
     - ``close_m4``

Review of the register enables for power
========================================

The enables that release 2.0 adds for power (see Power in the specification) were reviewed by
a reviewer with no part in them, given the requirements, the specification and the change. The
review looked for gating hazards in scan shift, enable timing at the clock gates at 1.5 GHz,
enables that lose a load, reset priority and the MBIST path. It found no case where an output
changes, and these findings:

.. list-table::
   :header-rows: 1
   :widths: 7 33 12 28 20

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - P1
     - The bank's tag copies have no reset and loaded only when the tag differed from the
       copy. In a four-state run the compare with X is X, so a copy held X for ever, and a
       bank's lookup result read X (shown on one bank in the simulator). The two-state bench
       and the all-ones start of the netlist run hide it. Each gate also covered only three
       registers against a clock pin of more than their load.
     - lost state (four-state only)
     - The copies load every cycle again.
     - locked bench, ``reset_x`` own checks
   * - P2
     - The interlock copy's enable came from the sequencer across the strip, and its gate
       covered four registers while open in much of the workload.
     - timing risk
     - The copy loads every cycle again.
     - locked bench
   * - P3
     - The crossbar's bank votes take launch_valid from beside the lanes, up to about 200 um
       away, as their enable.
     - timing risk
     - Kept, and read after layout: sign-off slack passes at every corner with every gate's
       enable timed.
     - sign-off slack
   * - P4
     - The credit counters' enable was three gate levels deep, and the lane votes' enable a
       16-input OR. The credit gate covered six registers and opened whenever a lane asked.
     - timing risk
     - Both load every cycle again.
     - locked bench
   * - P5
     - The plane timeout count took the late link valid through its incrementer.
     - timing risk
     - The valid now selects between the count and the count plus one.
     - ``ingest_restart`` in ``tb/power_tb.sv``
   * - P6
     - The specification's power section lacked the enables' table and the rules they rest on.
     - documentation
     - Added (Register enables).
     - none
   * - P7
     - The units' bench and the mutant run were not yet run by make or CI.
     - documentation
     - ``make power-bench`` (also in CI) and ``make power-mutants``.
     - CI

The reviewer checked in full, group by group, the bank arrival and match registers, queue
flags, read pipeline and lookup result, the crossbar stages, the lane geometry copies and data
stages, the event counters (a step of at most 16, clear and reset first, the 2^32 wrap) and the
scrub wrap counts (a tag comes into use only at a window start or just after a clear), and
found each sound. Synthesis and layout timing, power, the mutants, a four-state run of the
whole slice with traffic and scan shift on a netlist were not part of the review; the later
runs cover the last four (run record of the power spin, own checks).

Review of ECO 2
===============

The tick-order flags of ECO 2 (see Tick order and ECO 2 in the specification) were reviewed by a
reviewer with no part in them, given the requirements, the specification, the interface, the
patches and the ECO stage's scripts, with the layout of the third attempt in the run record of
ECO 2. The reviewer traced the order rule at a window's edges, back-to-back takes, the close
command, the timeout, late words, start discards, drops and markers, both resets,
counters_clear and the four-state start through the RTL and the mapped logic, and found each
sound. RTL, specification and interface agree. The reviewer timed that layout with extracted
parasitics at SS in the router's timer (not the sign-off's) and checked hold at FF, and did not
run equivalence, the bench, scan shift or the sign-off. These are the findings:

.. list-table::
   :header-rows: 1
   :widths: 7 33 10 30 20

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - E1
     - The layout misses setup at 1.5 GHz on 9 endpoints, -106.8 ps at worst, on paths from a
       plane's taken and offset registers through the compare to order_error and last_offset.
       x1 spares drive nets of 40 to 120 um between groups at 150 to 220 ps a level.
     - fault
     - Three further attempts (the OA21 scan mux with one inverter a group, a timing-driven
       assignment, and neighbours by their clock leaf buffer) reached -99 to -174 ps at global
       route, and the sign-off's -43.2 ps on 14 endpoints for the last. The ECO stage now
       repairs the routed patch with free spares as buffers and moves cells to nearer spares,
       each try kept only if the extracted timing improves (specification, ECO 2, Timing); the
       sign-off's setup and slew checks then pass.
     - sign-off slack and electrical of ``spv_slice_eco2``
   * - E2
     - The read bits' AND-OR follows the old read multiplexer, so STATUS bits 8 and 9 miss by
       12 to 17 ps. held_address is loaded two cycles before read_data, and no capture
       happens during access or pending, so a two-cycle path from held_address to read_data
       would be valid.
     - fault
     - No exception was added. The repair put the 11 of the 14 sinks of the address decode's
       inverter (rebuffer10635) that had slack to spare behind a spare AND2, which it then
       moved to the group beside the read data registers, and the read bits pass setup at
       sign-off with no multicycle path.
     - sign-off slack
   * - E3
     - The columns around the planes cannot hold the patch with this mix: the scan muxes and
       the logic need nearly every AND-OR spare there, and 32 of the 39 flops. A plane-by-plane
       assignment failed for lack of spares.
     - fault
     - The mix for the next spin (specification, ECO 2).
     - none
   * - E4
     - Each new flop took an AO32 or AO221 as its scan mux and an inverter of its own, 78 of
       219 spares, and an AND-OR level on every data path.
     - risk
     - The scan mux is an OA21 with the data on A2 and an OR of the inverted scan enable and
       the chain on B, and one inverter serves a group.
     - scan trace and ``scan_shift`` own checks on the ECO layout
   * - E5
     - A new flop hangs on its scan neighbour's clock leaf, chosen by distance alone, which cost
       about 40 ps of skew and variation on the worst path.
     - risk
     - The neighbour is a flop whose clock leaf buffer stands near the new flop, of the
       register's own unit where one is within 30 um, with one new flop a leaf. The own clock
       check then passed (65.5 ps of clock-path slew at SS).
     - sign-off slack and clocks
   * - E6
     - Existing paths lost 20 to 30 ps where the patch taps a plane's take, and up to 10 ps in
       the banks. On the last layout the sign-off's worst endpoint is such a path, plane U's
       close target at -43.2 ps, whose start drives a new scan OR as well.
     - risk
     - The repair put the tap on plane U's window reach behind a spare AND2 next to its
       register, with two other sinks that had slack to spare, and did the same for other taps
       of the patch on loaded nets; each try was kept only if the extracted timing of every path
       improved.
     - sign-off slack
   * - E7
     - The stage writes the database with negative slack and reports only paths through spares.
     - remark
     - The repair times every path after extraction and writes the paths under its margin and
       the slew misses (``repair_paths.rpt``) and each try (``repair.log``) beside the database.
     - sign-off slack
   * - E8
     - Proposed mix for the next spin: scan flops, a strong buffer, inverting kinds, a tie-high,
       and a grid over the planes' band.
     - remark
     - Taken into the specification (ECO 2, What the spare mix lacked).
     - none
   * - E9
     - Checking stored hits only, from the buffer write registers, would take 18 flops against
       39.
     - remark
     - Not taken: the order rule compares markers and dropped hits too.
     - none
   * - E10
     - The specification said every flop is cleared by reset in one edge.
     - remark
     - Corrected in Minimum reset lengths.
     - none
   * - E11
     - The scan trace did not check the data half of a spare scan mux.
     - remark
     - The trace requires the OR of the inverted scan enable and the chain.
     - ``scan_balance`` own check
   * - E12
     - The interface's CONTROL row and counter paragraph did not name the order_error bits.
     - remark
     - Added.
     - none
   * - E13
     - The specification had no ECO 2 section, and Spare cells said that spares stay out of
       the chains.
     - remark
     - Added and corrected.
     - none
   * - E14
     - No bench run exercised the new bits.
     - risk
     - The model and bench patches with the order runs, as a third bench of the sign-off.
     - ``spv_slice_eco2`` bench
   * - E15
     - The read bits' patch was inferred from one random-simulation seed.
     - risk
     - Two seeds, and the sign-off's equivalence of the routed netlist with the patched RTL.
     - sign-off equiv and rtl
   * - E16
     - New registers' inputs are picked among equal nets by load count, not distance.
     - remark
     - Open.
     - none
   * - E17
     - The patch script still writes a chain order of its own, which the metal-only stage
       does not use.
     - remark
     - Open; the stage uses the assignment's chain order.
     - none

Review of the 1.75 GHz changes
==============================

The changes that took release 2.1's function to 571.4 ps (the new lane stage, the carry-save
products, the bank queue's held carry, one-hot head and early interlock verdict, the merge's
per-entry adders, the crossbar's late credit count, the sequencer's registered choices, the
planes' early timeout compare and the output stage's rule; specification, Stage budget and the
sections it names) were reviewed by a reviewer with no part in them, given the grade's
requirements, the specification and the RTL diff. The reviewer ran the slice bench on the
change, two bank mutants, a changed copy of the lane model, and a bench of its own that drove
two million random cases through the scheduler's carry-save products and triples against the
products they stand for. The close runs and the tick-order runs were not run by the reviewer.
The bank's forward stays one cycle, the queue's held carry and saturation give the saturating
sum, the credit count cannot overflow, the lane's carry stage stalls with the rest of the lane
and is counted in its idle, the window compares equal their subtraction forms (a distance of
1024 included), the timeout compare equals ``count + step >= TIMEOUT``, the readiness stage fits
in the seven-cycle settle time, the readout still measures 8 cycles, and every new register
without a reset is loaded or masked before it is used. No finding was serious:

.. list-table::
   :header-rows: 1
   :widths: 7 33 10 30 20

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - G1
     - The bench does not check the interlock's group registers. A bank that ignores an
       arriving vote when its queue holds two (next_second_group always from the third entry)
       passes every run, and only the workload's lane rate falls, from 0.762 to 0.626. Such a
       bank could also let a vote through before readout has passed its group.
     - risk
     - The units' bench run bank_interlock checks every issue against the readout progress
       that the verdict used, over bursts that put an arrival at every fill in issue and idle
       cycles, and the mutant (interlock_second_ignores_arrival) is in the list of the 1.75 GHz
       mutants, which it fails with 482 errors.
     - units' bench ``bank_interlock``, ``make grade-mutants``
   * - G2
     - The lane-rate model kept release 2.1's output stage.
     - remark
     - The model takes the RTL's rule. Its figures stay 0.761 at six lanes and 0.651 at
       eight.
     - ``python3 model/lane_rate.py --check``
   * - G3
     - sp_valid is low for a cycle after every transfer. After sp_ready was held low, the
       output stage drains at one point every other cycle, the rate of the C reads, so a
       backlog stays until the window's reads end, where release 2.1 caught up. No target is
       missed, since the 8-cycle bound covers points that nothing held up.
     - remark
     - The interface (Space points) and the integration notes (Release 3.0) say so.
     - bench ``+test=latency`` and the workload run
   * - G4
     - A plane's free input slot now loads in every cycle with hit_ready high, whatever the
       link drives while valid is low, so the power figure holds only if the workload run
       drives an idle link as a real one may.
     - remark
     - None needed. The bench's hit driver puts random words on a link whenever it presents no
       hit, so the workload run's activity, and the sign-off's power from it, include the
       slots' loads.
     - sign-off power

Review of release 4.0's outline, floorplan, pins and grid
=========================================================

The derivative's outline, floorplan, pin step and power grid (specification, Floorplan, Pins,
Power grid and Sizes and margins, with ``flow/floorplan_plan.tcl``, ``flow/floorplan.tcl``,
``flow/spv_slice_pins.tcl``, ``flow/spv_slice.pin_order``, ``flow/pdn.tcl``, ``flow/bumps.tcl``
and the layout settings) were reviewed before the layout by a reviewer with no part in them,
given only the requirements, the specification and those scripts. The reviewer replayed the
floorplan and pin scripts, ran the macro placement, taps, grid, bump map and spare cells on an
empty block of the new outline, and modelled the M8 and M9 mesh as resistive sheets. No netlist
was placed in the review, so cell figures came from the specification's trial numbers. Two
findings were major, and both concern how the slice meets the chip rather than a check of the
block:

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - H1
     - Outline, macro area and pin groups fit. The die (419.958 x 104.760 um, 43,995 um2)
       holds every bump site, and each pin group lies on its layer's tracks inside its span
       with no overlap.
     - remark
     - None needed.
     - ``make check-floorplan``, ``scripts/compare_abstract.py --mode edge-order``
   * - H2
     - The channels carry the macro pins. The tightest mouth, plane V's, takes 343 nets
       through 10 um, about 56% of its vertical tracks. Site snapping leaves four channels at
       9.956 um.
     - remark
     - None needed.
     - global-route overflow (``runs/trial_4_0.rst``), ``make check-floorplan``
   * - H3
     - Port budgets hold at the new pin-to-register distances, with about 85 ps left on
       hit_*_ready and sp_ready at worst.
     - remark
     - None needed.
     - sign-off timing
   * - H4
     - The grid should keep release 3.0's IR margin. The paper estimate at 1.25 times the power
       is 2.2 to 2.7% on VDD and 1.8 to 2.5% on VSS, since the inner bumps carry 12.7% more
       current while the worst bump of release 3.0 (VSS at the east end) feeds less.
     - remark
     - Measure it on the routed layout, and tighten the M8 pitch if VDD reads over 2.7%.
     - sign-off IR, ``make ir-report``
   * - H5
     - The eight chains are balanced (3,237 or 3,238 flops), their ports on the west edge are
       in the order of the bands that the chains take, and the lockup latch gives half a shift
       period against the skew of the two trees. A scan_in end may need one hold buffer.
     - remark
     - None needed.
     - ``make check-floorplan`` (scan), shift-mode hold at sign-off
   * - H6
     - The bump map is aligned to the block origin, as required, but the outline is not a
       multiple of 50 um. With slices tiled at about 420 um, neighbouring bump columns stand
       19.96 um apart (landings 3.96 um apart), eight of ten slice origins fall off a
       chip-wide 50 um grid, and the VDD and VSS checkerboard continues only at a pitch that
       is a multiple of 100 um.
     - major
     - The rule stays the block's. The integration notes (Release 4.0) tell the chip to place
       slices at a pitch that keeps its bump grid (450 um keeps the 50 um grid with the nets
       swapped on every other slice, 500 um keeps both) or to take each slice's own map, and
       the README lists it as open for the chip.
     - sign-off ``rebuilt`` (the committed bump map), integration notes
   * - H7
     - The specification's Power section still gave release 2.0's 85.0 mW, which the 1.75 GHz
       workload power (87 mW in release 3.0) exceeds as written.
     - major
     - The section now gives the locked limit of 99.0 mW at 1.75 GHz, as release 3.0 was
       signed off against.
     - sign-off power
   * - H8
     - The files disagreed on the IR limit at the workload power (15 mV of 0.63 V in the
       specification, 16.8 mV of 0.7 V in the grid script), and the grid script's bump
       currents were release 3.0's.
     - minor
     - The limit is stated once against the 0.7 V supply that the IR check uses (2.4%,
       16.8 mV), and the script's figures are release 4.0's.
     - sign-off IR
   * - H9
     - The grid script gives M8 and M9 the kit's extraction values, about 15% less than the
       0.40 ohm/sq that sign-off reads, so the flow's own drop reads low on the top layers.
     - remark
     - The script says so. The flow's own drop decides nothing.
     - sign-off IR
   * - H10
     - Four spare groups moved under the plane macros landed in the U and C channel mouths,
       and overlapped the halo by 0.11 um on rows that tapcell had removed, since the keep-out
       test looked only at the bottom of a row.
     - minor
     - The test takes the whole row height, and the channel mouths are keep-outs too.
     - ``make spare-cells``, the detailed placement log
   * - H11
     - The scan_in buffer of the reg_clk chain was placed at the core chain's first flop, at
       the east end, before the reg flops were put at the head of the chain.
     - minor
     - The buffer is placed once the chain's order is final, at its first reg flop.
     - ``make path-classes`` (scan ports), shift-mode timing at sign-off
   * - H12
     - No check held a pin group to its channel or to the readout gap, and the outline check
       of the gap (16 um) was below the 22.6 um that the sp_* group needs with its halos.
     - minor
     - The pin step stops (FLW 945) when a group leaves its span, which it did on a trial
       with 8 um plane channels. The macro step's row check on the M4 grid stays as a guard,
       though it cannot fire with ASAP7's pitches.
     - the pin step on every layout
   * - H13
     - A placement density of 0.72 sat at the design's own density (0.722 of the free rows at
       placement), so a slightly larger netlist would stop global placement.
     - remark
     - None kept. The placer raises a target below the feasible density by itself (to 0.739
       here), so placement cannot stop on it. A density of 0.75 was tried and overflowed 140
       gcell edges at global route against 8 at 0.72, so the density stays 0.72.
     - the global placement log, ``runs/trial_4_0.rst``
   * - H14
     - Several texts were out of date: the layout settings called the pins release 1.1's, the
       RTL freeze paragraph gave the unrounded die area, and a comment put the macro pins half
       an M4 pitch off the grid where they are a quarter off.
     - minor
     - Corrected, and the integration notes say that every pin moves.
     - the abstract comparison (positions)


Review of ECO 3
===============

ECO 3 (specification, Charge floor and ECO 3; interface, Charge floor) was reviewed by a
reviewer with no part in it, given the requirements, the specification, the interface, the RTL,
model and bench patches, the ECO stage's scripts and the stage's first results. The reviewer
timed release 4.0's routed database at the slow corner, ran a unit bench of the readout (400
windows, 24,278 hits) and the floor runs, and tried four mutants by hand. The functional rules
were found right: the write rule at a readout start, the resets, MBIST and counters_clear, the
working threshold from 1 (an entry without votes does hold a sum of 0: every vote adds at least 1
to the count, counts saturate, and scrub and clear write zeros), the split compare, which is
exactly ``sum >= floor`` for every entry that can emit, and the read-back at every address. Three
findings are serious, and all three concern timing with these spares:

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - J1
     - The compare halves registered at edge 7 take the banks' ORed sum, which reaches the result
       register with 83 to 107 ps of slack in release 4.0. Two or three spare levels and the
       wire up to the nearest spare row cost more: the lower half's flop missed by 265 ps at
       the stage.
     - serious
     - None with these spares. Every cycle that the sum passes through between the bank macro
       and sp_valid had 50 to 115 ps of slack, and the 8-cycle bound leaves no spare cycle.
       The miss stands in ``signoff/pending``, and the specification (ECO 3, What the spare mix
       lacked) gives what the next spin needs.
     - sign-off ``slack``, run record of ECO 3
   * - J2
     - The floor joins the emit condition at the threshold compare's last input, which had 56.2
       ps of slack. The join gate stood about 25 um away and cost 96 ps, so the clock-gate
       enables of the output stage missed by 123 ps.
     - serious
     - None with these spares, for the same reason as J1. Other inputs of the same logic have
       more slack, but the floor flops' own path arrives about when they are due.
     - sign-off ``slack``, run record of ECO 3
   * - J3
     - The held copies hang on the working threshold's gated clock leaf, which then drives 13
       flops over 70 um: 168 to 174 ps of clock slew against the 70 ps limit, and the working
       threshold launches 61 ps later. Leaves that took a distant new flop push release 4.0's
       flops over the limit too.
     - serious
     - Not taken, since the ECO cannot close on J1 and J2. The fix would load the held copies
       through spare hold muxes on near ungated leaves and refuse a leaf whose buffer stands
       more than about 15 um from the spare flop. The stage now draws a gated register toward
       its gate.
     - sign-off ``clocks``, own check ``clock_tree``
   * - J4
     - The read-back flops load on the read data's enable (``pending``) but were not put on the
       read data's gated leaf, because the patch pairs gates by their registers, so each took a
       spare hold mux, and ``pending`` -> read-back missed by 195 ps.
     - major
     - Not taken (J1, J2). Pairing gates by their enable net would hang eight distant flops on
       one gated leaf, which is J3 again. ORing the floor into the read data itself, with a
       two-cycle bound from the held address, is the RTL the next spin should use.
     - sign-off ``slack``
   * - J5
     - The read-back is ORed into the register port's capture flops by copies of their D logic
       up to 90 um away, which misses the 571.4 ps crossing bound by 34 ps and leaves slews of
       457 to 470 ps. Two core_clk flops meet in logic in front of a reg_clk flop.
     - major
     - Not taken (J1, J2). Both sources are qualified by the same handshake, and the sign-off's
       crossing check lists the read-back flops by their spare names. The next spin's RTL (J4)
       removes the logic.
     - sign-off ``crossings``, ``slack``, ``electrical``
   * - J6
     - The hold repair compared against the design's worst slack, so with that at -265 ps it
       kept a buffer that raised sp_valid's hold from 7.6 to 38.5 ps and took its setup from
       -108 to -199 ps. It also buffered ends that the ECO does not touch.
     - major
     - Fixed: a hold buffer is kept only if the end's own setup stays at the margin (or its
       figure), and only ends on the patch's paths, or named ones, are tried. Release 4.0's
       worst end, sp_ready into the transfer flag, is named: a spare 41.9 um away raised its
       hold from 2.9 to 42.5 ps and took its setup from +42.4 to -58.6 ps at the stage, so it
       was not kept.
     - ``repair.log`` of the ECO stage, run record of ECO 3
   * - J7
     - CHARGE_MIN's write enable takes six spare levels from the held address and misses by 191
       ps. The shared decode net now has 246 ps of slew. The path must stay within one cycle,
       because the write rule at a readout start depends on it.
     - major
     - Not taken (J1, J2); a two-level enable from the groups next to the register file would
       close it.
     - sign-off ``slack``, ``electrical``
   * - J8
     - The first mutant list was written against an earlier RTL patch: eight strings no longer
       occurred, and no mutant covered the working threshold, the compare halves or the
       read-back register.
     - major
     - Fixed: the bench's 24 mutants are written against the final patch, cover those parts,
       and are all caught.
     - ``make eco-mutants ECO_NAME=eco3``
   * - J9
     - The crossing entry for the read-back named RTL registers, which keep their spare names
       in the layout. Lookup did not say where the compare halves stand.
     - minor
     - Fixed: the entry names the eight spare flops (their crossings would be unlisted if the
       stage assigned others), and Lookup's edges 7 and 8 name the halves and their join.
     - sign-off ``crossings``
   * - J10
     - A synchronizer's second stage, or a flop whose scan input comes from a lockup latch or a
       port, could become a new flop's chain neighbour. The patch script also writes a chain
       order of its own that differs from the spare stage's.
     - minor
     - Fixed: only flops chained from a scan flop, and no synchronizer stage, are neighbours.
       The spare stage's order is the one that the own checks and the hand-off read; the patch
       script's serves ECOs that add cells.
     - own checks ``scan_balance``, ``scan_shift``
   * - J11
     - The specification said that the read-back register loads with the read data.
     - minor
     - Reworded: it loads beside the read data.
     - the specification
