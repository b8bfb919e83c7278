First synthesis and lane count
==============================

The whole slice was synthesized at the slow corner (SS, 0.63 V, 100 C) with the LVT, RVT and
SLVT libraries and the 666.7 ps clock, first at the planned six lanes, to set the lane count
and to find the long paths. Commit 75c14ae plus the register-file crossing change.

============================  ===========  ===========  ==============================
Run                           Cells        Registers    Worst slack, unplaced
============================  ===========  ===========  ==============================
6 lanes, no clock gating      69,125       15,205       -63 ps (synthesis estimate)
6 lanes, clock gating         56,462       15,695       -38 ps (slow corner, ideal clocks)
8 lanes, clock gating         61,908       about 16,700 not timed
============================  ===========  ===========  ==============================

Clock gating turns the register enables into 1,645 ICG cells beside the 22 of the SRAM
wrappers, which removes about 12,000 enable multiplexers. The SLVT share was 4.7% of cells.

Lane count
----------

The plan sets the lane count to the value whose cell count is nearest the planned 80,000,
provided the lane rate is met. Eight lanes, the top of the range, gives 61,908 cells and is
the nearest, and the unit simulation of the lanes gave 0.84 pair checks per cycle on the
lowest lane at eight lanes (0.91 at six), above the 0.7 goal. The slice therefore uses eight
lanes, and the planned size is corrected to about 62,000 synthesized cells rather than padded.

Long paths
----------

The worst endpoints before placement were:

- ``sp_ready`` into the readout's output queue (-38 ps): the ready fanned out into the queue's
  shift logic.
- The crossbar's pop loop (-31 ps): the lane FIFO head came through a 4:1 multiplexer, then
  the bank decode, the round-robin arbiter with its credit check and back to the FIFO pointers.
- The register read multiplexer was driven straight from the reg_clk address holding register,
  so the crossing's one-period bound covered the multiplexer too.

The RTL was changed for each of them; see the placement trial.
