=============
Design review
=============

Before design work started, the plan was read against the requirements by reviewers who had
no part in it. Each finding below comes with a concrete failing case, worked by hand from the
plan. The findings fall into ordinary operation (O), limits, errors and mode changes (L) and
budgets (B). A second reading of the plan found six more cases, numbered 1 to 6. Every fix is
now part of the spv_slice specification or the spv_slice interface.

Bench runs are named by their ``+test`` argument. Physical runs are named by their record in
runs/ or by the sign-off check that covers them.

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
     - ``+test=hot_bank`` (three hits on one V wire at consecutive ticks), ``+test=workload``
   * - O2
     - A vote reads word W at edge 0 and writes at 3, and a scrub reads W at 2 and writes zero
       at 5. The vote is lost, or stale entries are written back.
     - serious
     - Scrub words pass the merge pipeline as zero-increment operations and take part in
       forwarding.
     - ``+test=epoch_wrap`` and ``+test=hot_bank`` (scrub slots between votes to the same
       words)
   * - O3, B4
     - While votes of w+1 wait on the interlock, the scrub zeroes entries of w that readout has
       not read yet, and a lookup compared against the voting tag reads 0.
     - serious
     - A lookup carries its own window's tag, and the scrub spares the voting and the readout
       window's tags.
     - ``+test=workload`` (readout of w beside votes of w+1), ``+test=epoch_wrap``
   * - O4, B1
     - One V-window index shared by all lanes stalls every lane on one bank collision. At 75 to
       100% voting the rate falls to 0.58 to 0.69.
     - serious
     - Each lane has its own index and stall, there are two V blocks (current and prefetch), and
       the vote FIFO absorbs collisions. The specification budgets the rate.
     - ``+test=workload`` (``FIGURE lane_pair_rate`` at least 0.7), model/lane_rate.py
   * - O5
     - With no V hits for 20 windows, no window closes, voting stops and U and C hold ready
       low.
     - serious
     - The hit finders send at least one word per window and plane, markers included. A
       lagging plane is closed by a programmed timeout and counted.
     - ``+test=quiet_plane`` (with markers and with timeout)
   * - L1
     - Tags 1 to 5 survive a core reset at epoch 5, and at power-up one entry in eight carries
       the first tag, so false space points appear.
     - serious
     - After every core reset and every MBIST test the banks write zero to all 256 words with
       the ports closed, and the scrub guard starts clean.
     - ``+test=resets`` (reset in mid-traffic, then fresh windows against the model)
   * - L2
     - The core's read data and acknowledge are cleared between the two synchronizer stages,
       so the read returns the old value, zero or a mix.
     - serious
     - A domain reset does not clear the crossing's holding registers, and core reset clears
       the acknowledge only while the synchronized request is low.
     - ``+test=resets`` (each reset in each cycle of a register transfer)
   * - L3
     - Hits flow a few cycles after reset, before about 400 cycles of geometry writes, and a
       write during traffic splits a window.
     - serious
     - CONTROL.enable (reset 0) holds every hit ready low. Geometry is copied when voting
       starts and THRESHOLD when readout starts.
     - ``+test=register_writes``
   * - L4
     - A vote write lands in the March pattern (false fail) or is lost, and after the test
       the sequencer reads March data as hits.
     - serious
     - MBIST starts only with enable 0 and the sequencer idle, else it is refused and shown in
       STATUS. The ports stay closed, and the accumulator is cleared afterwards.
     - ``+test=mbist`` (with a refused start), MBIST in the final-netlist simulation
   * - L5
     - A charge of 300 takes the 8-bit sum to 255 on the first vote, so every point reports
       255.
     - serious
     - The added charge is shifted right by CHARGE_SHIFT, and a flag marks a saturated sum.
     - ``+test=charge_full``
   * - L6
     - A C hit on wire 600 reads the entry of wire 88.
     - minor
     - C hits on wire 512 or more are dropped and counted.
     - ``+test=wire_range``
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
     - bump map at the frozen outline, sign-off ir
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
     - ``+test=epoch_wrap`` (sparse windows whose last vote decides a point)
   * - 2
     - With four V hits per tick and tolerance 3, a U hit at tick 10 needs V entries 28 to 55
       in blocks 1, 2 and 3. Checking two blocks loses up to eight votes, and 96 pairs when all
       V hits share one tick.
     - serious
     - Each U hit is checked against every V block that its range touches, up to all eight. A
       block is replaced only when no remaining job needs it.
     - ``+test=wide_tolerance``
   * - 3
     - With sp_ready low, the C buffers hold the windows in readout and next, so hit_c_ready is
       low and C falls two windows behind. The timeout then closes a C window whose hits are
       waiting at the port, and their points are lost.
     - serious
     - The timeout counter advances only in cycles when the plane's ready is high and its valid
       low.
     - ``+test=backpressure`` (sp_ready low with TIMEOUT set)
   * - 4
     - A core reset catches U in window 41 and V and C in 40. The plan gives no common start
       window, so U 41 may pair with V 40 from then on.
     - serious
     - After a core reset the start window is the latest of the three planes' first windows.
       Earlier words are discarded and counted, and the first window may be partial.
     - ``+test=resets`` (planes restarted in different windows)
   * - 5
     - A U hit at tick 10 with charge 100 and a V hit at tick 12 with charge 60 pass with
       tolerance 2, but the plan fixes neither the vote's offset (10, 12 or 11) nor its charge.
     - serious
     - The vote goes to the U hit's offset with the charge ``(qU + qV) >> CHARGE_SHIFT``,
       saturated at 255.
     - ``+test=charge_full``, ``+test=wide_tolerance``
   * - 6
     - Enable is cleared in mid-window with 60 hits in each of the U and V buffers. The
       sequencer is idle, MBIST runs and overwrites them, and the lanes later read March data
       as hits.
     - serious
     - MBIST is refused while any buffer holds hits. A core reset empties the buffers when a
       partial window has to be dropped.
     - ``+test=mbist`` (start with hits of an open window buffered)
