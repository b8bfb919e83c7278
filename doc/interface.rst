===================
spv_slice interface
===================

The slice sits between the hit finders on its north edge and the cluster builder on its south
edge. The chip controller reaches its registers over a 4-phase port on the east edge, and the
tester uses the scan pins on the west edge. Hit and space-point traffic runs on core_clk
(1.75 GHz from release 3.0, 1.5 GHz before), the register port on reg_clk (250 MHz), and the
two clocks are asynchronous. This document gives what is seen at the ports and registers. The internal rules that it refers to
are in the spv_slice specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - budget (func)
   * - ``core_clk``
     - in
     - 1
     -
     - 571.4 ps period, north centre
   * - ``reg_clk``
     - in
     - 1
     -
     - 4 ns period, east
   * - ``core_rst_n``
     - in
     - 1
     - async
     - active low, at least 8 core_clk cycles, reaches its synchronizer within 571.4 ps
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - active low, at least 8 reg_clk cycles, reaches its synchronizer within 571.4 ps
   * - ``hit_u_valid``, ``hit_v_valid``, ``hit_c_valid``
     - in
     - 1
     - core_clk
     - 235 ps input delay
   * - ``hit_u_data``, ``hit_v_data``, ``hit_c_data``
     - in
     - 64
     - core_clk
     - 235 ps input delay
   * - ``hit_u_ready``, ``hit_v_ready``, ``hit_c_ready``
     - out
     - 1
     - core_clk
     - 300 ps output delay, from a flop
   * - ``sp_valid``
     - out
     - 1
     - core_clk
     - 270 ps output delay, from a flop
   * - ``sp_data``
     - out
     - 128
     - core_clk
     - 270 ps output delay, from flops
   * - ``sp_ready``
     - in
     - 1
     - core_clk
     - 330 ps input delay
   * - ``reg_req``, ``reg_we``
     - in
     - 1
     - reg_clk
     - 2.2 ns input delay
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - 2.2 ns input delay, word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - 2.2 ns input delay
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - 2.2 ns output delay, from a flop
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - 2.2 ns output delay, from flops
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - held at 0 in func
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, 0 in func (test_mode 0)

In shift mode both clocks run at 5 ns from the tester and every port has 2.0 ns each way.
Delays count from the mean clock arrival at the port registers. Inputs are driven by
BUFx2_ASAP7_75t_R and every output drives 5 fF.

Streams
=======

The hit and space-point ports are valid/ready streams. A word is transferred at a rising
core_clk edge where valid and ready are both 1. The sender holds valid and data until the
transfer. Ready may fall without a transfer. A plane with a buffer open takes a word every
cycle, except that ready is 0 for one cycle when a word of a later window arrives, and stays 0
while no buffer is free for that window. The one exception is a core reset, at which the
slice withdraws a space point that it is offering (sp_valid falls without a transfer).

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
     - window ``tick[15:5]`` (modulo 2048), offset ``tick[4:0]``
   * - [43:28]
     - charge
     - unsigned
   * - [62:44]
     - reserved
     - sent as 0, ignored
   * - [63]
     - marker
     - 1 for a marker word, which carries no hit and only its tick is used

The hit finders have three duties:

* The words of each plane are sent in tick order.
* Each plane sends at least one word per window, which is a marker word when the window has
  no hits.
* Valid and data are held until the transfer.

A hit that breaks tick order within its window is still stored, but votes and space points of
that window can be missed, and a V hit out of order can vote with U hits beyond TICK_TOLERANCE,
so the window can also carry false votes and space points, because the V blocks and the vote
interlock rely on the order. From
release 2.1 (ECO 2) each plane flags such a word in STATUS, so that run control can see that it
happened (see Tick order). A plane that sends nothing for a window stalls the slice unless
TIMEOUT is set (see Where requests meet). After a core reset the start also waits for every
plane's first word, whatever TIMEOUT holds.

Tick order
----------

Each plane compares every word that it takes into its current window with the word that it
took before it in that window. A word taken into the current window is a word of that window
that the plane handles there: a hit that is stored, a hit dropped because the window is full,
or a marker. If its offset ``tick[4:0]`` is lower than the earlier word's, the plane's
order_error bit in STATUS (bit 7 for U, 8 for V, 9 for C) is set. Equal offsets are in order.
The bit stays set until a core reset or counters_clear clears it, and reading STATUS leaves it
alone. For example, a U plane that takes hits of window 40 with offsets 3, 7 and 5 sets bit 7
at the third hit, and a marker of window 40 with offset 0 after them would set it too.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - word or event
     - outcome for order_error
   * - the first word that a plane takes into a window
     - Compared with nothing, so it never sets the bit, whatever the offsets of the window
       before. Order across a window's edge is not checked. A word of a later window first
       closes the current one and is then the first word of its own window.
   * - marker of the current window
     - Taken into the window like a hit: compared, and the next word is compared with it.
   * - hit dropped because its window already holds 128
     - Taken into the window: compared, and the next word is compared with it.
   * - late word, or a word discarded before the start window
     - Not taken into the current window, so it is not compared and the next word is not
       compared with it.
   * - words after a window closed by the timeout or by close_windows
     - The closed window's words that arrive later are late words. The first word taken into
       the next window is compared with nothing. A word waiting at the plane's head when the
       command acts is handled first, and compared as usual if it belongs to the current
       window.
   * - MBIST
     - The hit ports are closed, so no word is taken. MBIST neither sets nor clears the bits.
   * - counters_clear in the core cycle in which a word sets the bit
     - The word wins and the bit stays set. The register port does not show that cycle, so a
       word taken while a counters_clear write is in flight may or may not leave the bit set,
       as an event may or may not be counted.
   * - core reset
     - Clears the bits.
   * - register port reset
     - Leaves the bits as they are, since they are core state. A STATUS read after it returns
       them.

Space points
------------

sp_data carries the 128-bit space point laid out in the specification, section Formats. Points
of a window leave in the order of its C hits. The cluster builder may hold sp_ready low for as
long as it likes. From release 3.0 sp_valid is low for at least one cycle after each transfer,
so at most one point leaves every other cycle, which is the rate at which the readout reads C
hits. Release 2.1 could send points on consecutive cycles.

Register port
=============

All register port signals are on reg_clk. A transfer has four phases:

1. The controller drives reg_we, reg_addr and reg_wdata and raises reg_req. It holds all four
   until it sees reg_ack = 1.
2. The slice raises reg_ack once the access has been done in the core. For a read, reg_rdata is
   valid while reg_ack is 1.
3. The controller lowers reg_req.
4. The slice lowers reg_ack. A new request may be raised once reg_ack is 0.

reg_addr is a word address. The controller must go by the handshake alone, although with the
two clocks at their nominal rates the timing below does not vary with their phase. The example
reads STATUS with a controller that answers in the cycle after it sees reg_ack. Edges are
reg_clk edges.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - edge
     - controller
     - slice
   * - 0
     - drives reg_we = 0, reg_addr = 0x01, raises reg_req
     -
   * - 1
     -
     - front end takes the request and raises it towards the core
   * - 1 to 2
     -
     - the core synchronizes the request (2 core cycles), copies the fields, does the access,
       then registers STATUS and raises its acknowledge, 4 to 5 core cycles (at most 3.3 ns)
       after edge 1
   * - 2, 3
     -
     - acknowledge passes the reg_clk synchronizer
   * - 4
     -
     - reg_ack = 1, reg_rdata = STATUS, and the request towards the core falls
   * - 5
     - takes reg_rdata, lowers reg_req
     - the core's acknowledge has fallen (3 core cycles after edge 4)
   * - 6
     -
     - reg_ack = 0, and the fallen acknowledge has crossed back
   * - 7
     - may raise the next reg_req, which the front end takes at edge 8
     -

A transfer thus takes 7 reg_clk cycles (28 ns) with this controller. Writes run the same way,
and the register holds its new value from one core cycle before the core raises its
acknowledge. reg_ack falls as soon as reg_req is seen low. A request raised before the core's
acknowledge has crossed back is held at the front end until it has.

Registers
=========

Bits above a listed field are ignored on write and read as 0. Unlisted addresses read 0, and
writes to them or to read-only registers are ignored. Every access is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 9 18 10 15 10 38

   * - addr
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x00
     - CONTROL
     - rw
     - [0] enable
     - 0
     - opens the hit ports
   * -
     -
     - w
     - [1] mbist_start
     -
     - write 1 to request MBIST, reads 0
   * -
     -
     - w
     - [2] counters_clear
     -
     - write 1 to clear every counter at 0x10 to 0x2F and the order_error bits of STATUS,
       reads 0
   * -
     -
     - w
     - [3] close_windows
     -
     - write 1 to close every open window, up to the latest window that any plane has reached,
       so that the windows of a run's end are read out (see Closing the windows), reads 0
   * - 0x01
     - STATUS
     - ro
     - [9:0]
     -
     - see STATUS bits
   * - 0x02
     - MBIST_FAIL
     - ro
     - [21:0]
     - 0
     - bit b (0 to 15) accumulator bank b, 16 and 17 U buffers 0 and 1, 18 and 19 V, 20 and 21 C
   * - 0x03
     - LANES
     - ro
     - [3:0]
     - N_LANES
     - number of pair lanes
   * - 0x04
     - KU
     - rw
     - [15:0]
     - 0
     - signed, 12 fraction bits
   * - 0x05
     - KV
     - rw
     - [15:0]
     - 0
     - signed, 12 fraction bits
   * - 0x06
     - C0
     - rw
     - [23:0]
     - 0
     - signed, 12 fraction bits
   * - 0x07
     - HU
     - rw
     - [15:0]
     - 0
     - signed, 12 fraction bits
   * - 0x08
     - HV
     - rw
     - [15:0]
     - 0
     - signed, 12 fraction bits
   * - 0x09
     - H0
     - rw
     - [23:0]
     - 0
     - signed, 12 fraction bits
   * - 0x0A
     - H_MIN
     - rw
     - [15:0]
     - 0
     - signed, lowest height that votes
   * - 0x0B
     - H_MAX
     - rw
     - [15:0]
     - 0
     - signed, highest height that votes
   * - 0x0C
     - TICK_TOLERANCE
     - rw
     - [4:0]
     - 0
     - largest offset difference of a voting pair
   * - 0x0D
     - CHARGE_SHIFT
     - rw
     - [3:0]
     - 0
     - right shift of the pair's charge sum
   * - 0x0E
     - THRESHOLD
     - rw
     - [4:0]
     - 1
     - smallest count that emits a space point
   * - 0x0F
     - TIMEOUT
     - rw
     - [15:0]
     - 0
     - cycles, 0 turns the timeout off
   * - 0x10
     - OVERFLOW_U
     - ro counter
     - [31:0]
     - 0
     - U hits dropped because their window already held 128
   * - 0x11
     - OVERFLOW_V
     - ro counter
     - [31:0]
     - 0
     - the same for V
   * - 0x12
     - OVERFLOW_C
     - ro counter
     - [31:0]
     - 0
     - the same for C
   * - 0x13
     - TIMEOUTS
     - ro counter
     - [31:0]
     - 0
     - windows closed by timeout, all planes
   * - 0x14
     - WIRE_DROPS
     - ro counter
     - [31:0]
     - 0
     - collection hits with wire 512 or more
   * - 0x15
     - LATE_WORDS
     - ro counter
     - [31:0]
     - 0
     - words of a window that their plane had already closed, discarded
   * - 0x16
     - START_DISCARDS
     - ro counter
     - [31:0]
     - 0
     - words before the start window after a reset, discarded
   * - 0x17
     - WINDOWS
     - ro counter
     - [31:0]
     - 0
     - windows whose readout completed
   * - 0x18
     - SPACE_POINTS
     - ro counter
     - [31:0]
     - 0
     - space points transferred
   * - 0x19
     - VOTES
     - ro counter
     - [31:0]
     - 0
     - votes received by the banks, merged votes included. Every vote received is applied,
       so once voting has closed this equals the votes applied
   * - 0x1A
     - READOUT_LATENCY
     - ro
     - [3:0]
     - 0
     - largest cycle count from a C-hit buffer read to sp_valid, over the points that went
       straight into sp_data (8 without backpressure)
   * - 0x1B
     - FIRST_CHECK
     - ro
     - [31:0]
     - 0
     - cycle count at the first pair check since reset or counters_clear
   * - 0x1C
     - LAST_CHECK
     - ro
     - [31:0]
     - 0
     - cycle count at the latest pair check
   * - 0x20 + l
     - LANE_CHECKS[l]
     - ro counter
     - [31:0]
     - 0
     - pair checks of lane l, for l below N_LANES (the others read 0)
   * - 0x30
     - CHARGE_MIN
     - rw
     - [7:0]
     - 0
     - smallest charge sum that emits a space point (see Charge floor). Release 4.1 only, and
       reads 0 in every other release

The counters wrap at 2^32. They, READOUT_LATENCY, FIRST_CHECK, LAST_CHECK and the order_error
bits of STATUS clear on a core reset and on counters_clear. The cycle count behind FIRST_CHECK and LAST_CHECK is a 32-bit
free-running count of core_clk cycles from the end of the core reset. It wraps too, so the
difference of the two is taken modulo 2^32. The lane rate of lane l is
LANE_CHECKS[l] / (LAST_CHECK - FIRST_CHECK + 1).

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - name
     - meaning
   * - 0
     - clear_busy
     - the accumulator is being cleared. It reads 1 at the first access after a core reset
   * - 1
     - mbist_busy
     - MBIST is running
   * - 2
     - mbist_done
     - MBIST has finished. The clear after it follows with clear_busy set, so software waits for
       clear_busy 0 as well
   * - 3
     - mbist_fail
     - some bit of MBIST_FAIL is set
   * - 4
     - mbist_refused
     - the latest MBIST start was refused
   * - 5
     - sequencer_idle
     - no window is voting or in readout
   * - 6
     - buffers_empty
     - no hit buffer holds hits or a closed window not yet released, and no word waits in a
       plane's input skid
   * - 7
     - order_error_u
     - the U plane took a word out of tick order within a window (see Tick order). Cleared by
       a core reset and by counters_clear. Reads 0 before release 2.1
   * - 8
     - order_error_v
     - the same for V
   * - 9
     - order_error_c
     - the same for C

Charge floor
------------

The charge floor belongs to release 4.1, a metal-only ECO on release 4.0 that has not been
signed off. Release 5.0 was laid out from the RTL of release 4.0 with two lanes, without the
floor, so CHARGE_MIN reads 0 there and every rule below applies to release 4.1 alone.

In release 4.1 a space point needs two things of its accumulator entry: a count at or above
THRESHOLD and a charge sum at or above CHARGE_MIN. The sum is the one that the space point would
carry in bits [53:46], 0 where the entry's tag is not the window's. A sum of 255, which may be
saturated, passes every floor. At CHARGE_MIN 0, its reset value, every entry that emits in
release 4.0 emits, with the same space point in the same order. An entry below the floor is
suppressed: it emits nothing, no counter counts it (SPACE_POINTS counts transfers, and WIRE_DROPS
only wires of 512 or more), READOUT_LATENCY records nothing for it, and its place in the output
stage is given back as for an entry below THRESHOLD. The points that pass leave in C-hit order,
as before, and the readout bound of 8 cycles and the read rate of one C hit every other cycle
stay.

Like THRESHOLD, CHARGE_MIN is copied into a working register when a window's readout starts, so
a write never splits a window (see Where requests meet). A core reset sets it to 0. A register
port reset, MBIST, counters_clear and close_windows leave it as it is; the windows that
close_windows closes are read out with the floor copied at their readout start.

Closing the windows
-------------------

A plane closes its current window only when a word of a later window arrives, or by the
timeout when it lags two windows behind another plane. When the hit finders stop at the end of
a run, the last window of every plane therefore stays open, and a window that is complete on
two planes can wait for the third. A write of 1 to CONTROL.close_windows reads out everything
that is buffered. It is a CONTROL write like any other, so bit 0 sets enable. Write 0x9 at the
end of a run, which keeps the hit ports open, and clear enable only once the windows have been
read out. A write of 0x8 closes the ports within two cycles, so words that a hit finder still
offers are not taken: their windows close without them, and they count as late words when the
ports open again. The rules are in the specification, section Closing the windows:

* A plane holds a word when it has taken a word (a hit or a marker) of its current window, or
  has one in its input skid. In the cycle after the write is done in the core, if some plane
  holds a word, the slice takes L, the latest window that such a plane has reached or holds a
  word of, and every plane closes each of its windows up to L as if a marker of the next window
  had arrived. If no plane holds a word, or no start window has been found since the core reset,
  the command does nothing.
* A closed window holds what its plane had received. A window that the command closes on a plane
  that sent no word of it is flagged, as the timeout flags it. Where every plane sent a word of
  the window, its space points are bit for bit those that marker words of the next window on
  every plane would have given.
* No counter counts the command. WINDOWS counts each window once its readout has completed, as
  for any window, and TIMEOUTS does not count the command's closes.
* Afterwards the current window of every plane is L+1. A word of L or an earlier window is a
  late word, discarded and counted in LATE_WORDS, or in START_DISCARDS if it is also earlier
  than the start window S while the start check lasts (each plane's own, which ends one cycle
  after its current window reaches S + 512). A word of L+1
  is stored in L+1. A word of a later window closes L+1, which holds nothing, and opens its own
  window, as usual.
* The command is meant for the end of a run, once every hit finder has presented its last
  word. A word that reaches a plane after the plane has closed its window is a late word.
* A plane closes one window a cycle while it has a free buffer, so with sp_ready high the
  command has closed every window within a few cycles. Once STATUS reads sequencer_idle 1 and
  buffers_empty 1 after the write has been acknowledged, every window up to L has been read out;
  the last space point may still wait in sp_data while sp_ready is low.

Windows are numbered modulo 2048. A run whose ticks start again from an earlier window than L+1
needs a core reset first, or its words are late words until its windows are later than L.

KU to CHARGE_SHIFT are copied into working registers when voting on a window starts, and
THRESHOLD and CHARGE_MIN when its readout starts, so a write never splits a window. The vote and lookup rules
that use them are in the specification, sections Voting and Voting and readout.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - register write to KU to CHARGE_SHIFT during voting
     - The window that is voting keeps its values. The write applies from the next window whose
       voting starts after the write is done in the core. A write done in the same core cycle
       as a window's start applies from the window after. A series of writes can straddle a
       window start, and that window then uses the new values of the registers already written.
       With enable 0, sequencer_idle 1 and buffers_empty 1 no window can start, so writes made
       then apply together.
   * - register write to THRESHOLD or CHARGE_MIN during readout
     - The same rule at the start of readout: the window whose readout is under way keeps the
       values copied at its start, and the write applies from the next window whose readout
       starts after the write is done in the core. A write done in the same core cycle as a
       readout start applies from the window after.
   * - register write to TIMEOUT
     - Applies from the second core cycle after the write reaches the core (the next cycle in
       release 2.1). A plane whose counter is already at or above the new value is closed then.
       While TIMEOUT is 0 the counter stands still, so after a write from 0 a lagging plane is
       closed once its count, going on from where it stood, reaches the new value.
   * - CHARGE_MIN after a core reset, a register port reset, MBIST or counters_clear
     - A core reset sets it to 0, and the first readout after the reset copies 0. A register
       port reset, an MBIST run and counters_clear leave it and its working copy as they are.
   * - close_windows with CHARGE_MIN above 0
     - The command leaves CHARGE_MIN alone. Each window that it closes takes the floor at its
       own readout start, as any window does.
   * - enable cleared during traffic
     - The hit ports close within two cycles. A word waiting at a port stays there. Windows
       already closed on every plane go on through voting and readout, and space points keep
       leaving. No state is lost.
   * - enable set during MBIST or the clear
     - Stored. The ports open when MBIST and the clear are over.
   * - counters_clear while a counter counts
     - The order is free. An event in the cycle of the clear may or may not be counted.
   * - counter read while it counts
     - One consistent 32-bit value from the core cycle of the access. Two registers read one
       after the other (FIRST_CHECK, LAST_CHECK) come from different cycles.
   * - MBIST start during traffic or with hits buffered
     - Refused, and mbist_refused is set. A start is accepted only with enable 0, sequencer_idle
       1, buffers_empty 1, no clear and no MBIST running. Enable must already be 0 before the
       write, and the write must leave it 0: 0x3 is refused, and so is 0x2 while enable is 1,
       so enable is cleared by an earlier write. Hits of an open window count as buffered. A
       closed window counts too, with or without hits, until the sequencer releases it, and so
       does a word in a plane's input skid. To drop them, reset the core. An accepted test lasts at least 10 x (256 + 128) core
       cycles, and the clear about 260 more.
   * - MBIST start during MBIST or the clear after it
     - Refused, and mbist_refused is set. The running test goes on.
   * - register access during MBIST or the clear
     - Served as usual.
   * - lookups against votes in a bank
     - Lookups take the bank slot first. A vote of the next window to a group of offsets waits
       until readout of the current window has passed that group. Votes of a window never meet
       its own lookups, because readout starts when voting has closed.
   * - scrub against votes on one word
     - Both pass the bank's merge pipeline in slot order, and each sees the other's result by
       forwarding. The scrub spares entries of the voting and readout windows, so the order is
       free and the result the same.
   * - several votes on one entry
     - All are applied in any order, counting to 31 and summing to 255 at most. Votes that
       meet in a bank queue are merged first, with the same result.
   * - two C hits on one entry
     - Both read the same count and sum, since a lookup changes nothing. Each emits its own
       space point with its own charge, in C-hit order.
   * - sp_ready held low
     - sp_valid and sp_data hold, and readout stalls. Voting on the next window goes on, but the
       window after it cannot start, so the buffers fill and the hit ports close. The timeout
       does not advance while a port is closed. Nothing is lost, and traffic resumes when
       sp_ready returns.
   * - a plane silent or lagging
     - Marker words keep its windows closing. Without them and with TIMEOUT 0, the slice waits,
       and the other planes stop once their buffers are full. With TIMEOUT set, a plane that
       lags by two windows, with ready 1 and valid 0, has its window closed after TIMEOUT such
       cycles. The window is flagged and TIMEOUTS counts it. Later words of that window are
       late words. A plane one window behind is not timed out, so when the other planes stop
       with window x+1 open and the plane silent in x, window x waits until they send a word of
       x+2, or until CONTROL.close_windows is written, which closes x and x+1 on every plane.
   * - close_windows while hits still flow
     - L is taken from the planes' state in the cycle after the write is done in the core, words
       in their input skids included. A word that a hit finder still offers while ready is 0
       does not count. A plane closes a window only with no word waiting at
       its head: a waiting word is handled first, and a word of a later window closes the window
       as usual. Words of windows up to L that a plane takes before it has closed that window
       are stored. Those taken later, or in the cycle of the close, are late words. The windows
       closed are read out with the flag rule above. The command is meant for the end of a run.
   * - close_windows while sp_ready is low
     - A plane needs a free buffer for each window that it opens on the way to L+1, so a plane
       whose two buffers are taken waits until readout frees one. Words in its input skid count
       for L. The command is kept until every plane has passed L, and the space points
       leave when sp_ready returns. With 0x9 and the hit finders holding their last words at
       the ports, nothing is lost. A plane closes its window in the first cycle in which no
       word waits at its head, so a hit finder that leaves gaps while it still sends words of
       that window loses the rest to late words, as while hits still flow.
   * - close_windows during MBIST
     - An MBIST start is accepted only with every buffer empty, so the open windows hold no hits.
       If a plane holds a marker of its current window, the command closes the windows up to L;
       they wait until MBIST and the clear after it are over and are then read out with no
       space point, and WINDOWS counts them. Otherwise the command does nothing. MBIST goes on.
   * - close_windows with counters_clear
     - Written in the same write, the counters clear first, and WINDOWS counts the closed
       windows from 0 as their readouts complete. During the accumulator clear after a core
       reset no start window has been found, so the command does nothing.
   * - close_windows twice in a row
     - Once the first command has closed a plane's windows, that plane holds no word. The second
       command does nothing if no plane holds a word. Otherwise L counts only the planes that
       hold a word, so while the first is still closing the second finds the same L, and after
       new words it closes up to their window as the first did. A repeated write therefore closes
       no window that holds nothing.
   * - close_windows in the first cycle after a core reset
     - No start window has been found, so the command does nothing. The access itself is served
       as after any reset.
   * - core reset just after close_windows
     - The reset empties the buffers and ends the command, as it ends any window. Space points
       not yet read out are lost, as with any core reset.
   * - register port reset just after close_windows
     - The write may or may not have been done. If reg_req is still high when both domains are
       out of reset, the write is served as a new transfer, and a repeated command does nothing
       more, as above.
   * - core reset during a register transfer
     - A request that arrives during the reset is served after it ends. A request served
       before the reset keeps reg_ack until reg_req falls and returns the value read before the
       reset. A write served just before the reset is then undone by the reset.
   * - register port reset during a transfer
     - reg_ack falls and the transfer is abandoned. Its write may or may not have been done. If
       reg_req is still high when both domains are out of reset and the core has dropped its
       acknowledge, it is served as a new transfer. Repeating a write is harmless, except that a
       repeated mbist_start is refused while MBIST runs and a repeated counters_clear clears
       again.
   * - both resets together
     - Each must meet its own length. When both are over, no transfer is in flight, and a
       request that is high is served as a new transfer.
   * - access in the first cycle after a reset
     - After a core reset, a register request is served at once, also during the clear, while
       the hit ports stay closed until enable is set and the clear is done. After a register
       port reset, a request is taken as soon as the core's acknowledge is low.
   * - hit with reserved bits set
     - The reserved bits are ignored.
   * - C hit with wire 512 or more
     - Dropped and counted in WIRE_DROPS. U and V wires are used as sent.
