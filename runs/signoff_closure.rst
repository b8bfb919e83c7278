Closure to SIGNOFF PASS
=======================

The whole sign-off of commit 7e9f684 (``signoff_final.rst``) ended SIGNOFF FAIL with 28 checks
passed: gatesim failed the bench run ``reset_reg`` on both netlists, and the project's own
clock-tree check measured only a third of the registers in shift. A review of the landed
design then found four faults in the constraints and the checks. This record covers the
causes, the fixes, and the whole sign-off that followed, run as
``make signoff SIGNOFF_ARGS="--record -j 4"`` on a clean clone of commit 2648af1.

Function on the netlists
------------------------

The run's own files settled the cause. gatesim builds the bench from ``flat.sv``, in which
test_mode stays a port, and the run's command line passes only ``+test``, the seed and the
period, so nothing held test_mode against the bench. The sign-off command holds only inputs
that the netlist alone has, and test_mode is a port of the RTL, so the ``[[inserted]]`` hold
was not the cause. It did keep the equivalence jobs, which held test_mode at 0 too, from seeing
the fault. The log of the synthesized netlist read::

  ERROR at 3569.025 ns: KU written in test mode: register 0x04 reads 0x00000000, expected 0x00000123

The fault was in the netlist. Synthesis replaces register enables with clock gates (3,065 of
them), and the step after it joined their test enable to that of the SRAM gates,
``scan_en | test_mode``. With test_mode high and scan_en low, as in a capture, every such gate
stayed open, so its registers loaded on every cycle. KU took the write, then the data field of
the next access, which was 0. The inferred gates now open on scan_en alone (eb4966e), and the
SRAM gates, which the RTL instantiates, keep ``scan_en | test_mode``. Equivalence now holds
only scan_en at 0, and both netlists are proved equal to the RTL with test_mode free. The
``[[inserted]]`` table holds only scan_en.

On the routed netlist the same run also gave 162 errors of another kind::

  ERROR at 3529.335 ns: scan_out 0xf7 in functional mode

The bench checked scan_out for 0 in every cycle, while the interface gives it as 0 only with
test_mode low, and the routed netlist drives the chains out in test mode. The monitor now
checks it only with test_mode low (8cad81d). The test-mode write and its check stay as they
were.

Shift-mode timing of the gated registers
----------------------------------------

The sign-off's shift timing did reach the gated registers. In the run of 7e9f684 it timed
51,593 setup and 51,526 hold endpoints in shift, against 51,624 and 51,551 in func, with the
scan input of all 23,428 scan flops among the hold endpoints. Its worst shift hold path at SS
runs between two gated flops, from ``g_bank[7].u_bank.queue[13][1]`` behind ``clockgate$_1243``
to the scan input of ``g_bank[7].u_bank.queue[15][7]`` behind ``clockgate$_1248``, with
+20.8 ps. The fault was in the own check. Its timer gives only a falling arrival behind a clock
gate whose test enable is a constant 1. On that layout with the old shift constraints it read::

  clocks: core_clk
  arrival_max_rise: -INF
  arrival_max_fall: 2802.098877

at ``g_bank[7].u_bank.queue[13][1]/CLK``. The check now reads arrivals with the test pins free,
since they reach the clock paths only at the gates' enables, and keeps the macro clock pins
apart from the registers (5a83afa).

Constraint findings
-------------------

scan_en was held at 1 in shift, so neither its net nor the switch from shift to capture was
timed. It is now a core_clk input under the shift budget of 2 ns (d936708). The scan stitch
puts the clock gates' test enables into the scan_en tree with the scan flops, so the tree of
1,155 buffers in 3 levels drives all 26,494 pins, and the shift mode times them all for setup
and hold (worst hold +26.1 ps at FF, worst setup +844.2 ps at SS). With scan_en free the capture paths are timed at 200 MHz as well.

Both shift clocks come from the tester and rise together, so the shift mode now times them as
synchronous clocks, with no exception between them. The hold of the chain's crossing from the
reg_clk flops through the lockup latch is checked, and only the first stages of the two
functional synchronizers keep a hold exception. The layout repairs hold on the register port
crossing, which the functional constraints leave to the synchronizers, as the shift mode
checks it.

The clock-tree check reads the slew at every pin of both trees at every corner and mode
against the 70 ps to which the tree is built, and fails over it. Its first run on the new
layout found the 22 SRAM clock gates (x4) at 86.3 ps into the macro clock pins at SS. They are
now x8 gates (e2ec28c), and the worst clock-path slew is 59.0 ps.

``make signoff`` runs the sign-off command and the own checks both, and fails at the end if
either failed.

Each own check was seen to fail once on a planted fault (``make -f scripts/checks.mk
check-selftest``, 9 of 9 caught, ``reports/own_checks_selftest.txt``), the clock-tree check
with a slew limit of 20 ps among them. Its scan plant had to move to the scan-out buffer's
input, since the netlist now joins scan_out to that buffer by an assign.

The whole sign-off
------------------

``make signoff SIGNOFF_ARGS="--record -j 4"`` rebuilt the slice from a clean clone of 2648af1
(synthesis, layout to GDS) and ran the sign-off command and the own checks, in 61 minutes. The
verdict was SIGNOFF PASS with 29 checks passed and frozen, antenna, levels, faults and record
not applicable, and the own checks passed, all 9 (``reports/signoff_closure.txt``,
``reports/own_checks_closure.txt``)::

  PASS  gatesim      24 of 24 items passed, 2500 s
  PASS  slack        36 of 36 items passed, 999 s
  PASS  clocks       16 of 16 items passed, 2479 s
  SIGNOFF PASS spv_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
  clock_tree: PASS, 6 mode and corner runs, largest skew 37.4 ps for core_clk shift slow
  OWN CHECKS PASS: 9 passed

The pending list is empty. The run wrote its figures to ``signoff.csv``.

================================  ==========================  ==========================
Class                             7e9f684                     2648af1
================================  ==========================  ==========================
verdict                           FAIL, 28 passed             PASS, 29 passed
gatesim                           22 of 24 (reset_reg x 2)    24 of 24
own checks                        8 of 9 (clock_tree open)    9 of 9
setup, func SS                    +13.2 ps                    +28.1 ps
setup, shift SS                   +342.8 ps                   +844.2 ps
hold, worst (FF, both modes)      +7.7 ps                     +7.7 ps
shift endpoints, setup / hold     51,593 / 51,526             78,022 / 78,021 (SS)
timed endpoints (all modes)       103,285                     129,779
exceptions                        15                          11
registers measured, shift         7,478 of 23,435             23,435 of 23,435
clock skew (own check, func SS)   56.7 ps                     37.4 ps
clock-path slew, SS               not reported                59.0 ps (limit 70)
clock-pin slew, TT (sign-off)     38 ps                       36 ps (limit 60)
port skew, worst                  10.6 ps                     19.5 ps (shift SS)
IR drop VDD / VSS                 1.97% / 1.92%               1.72% / 1.82% (limit 2.4%)
at 1.25 times the power           2.46% / 2.40%               2.16% / 2.27% (limit 3%)
power at the workload             90.2 mW                     92.1 mW
placed cells                      102,904                     103,012
SLVT share                        7.3%                        8.2%
lane pair rate / readout          0.765 / 8                   0.765 / 8
mutants                           30 of 30, 20 of 20          30 of 30, 20 of 20
DRC, router violations            0 / 0                       0 / 0
================================  ==========================  ==========================

Worst paths
-----------

The five worst endpoints of each mode, setup at SS and hold at FF, from the sign-off's timing
tables (slack, endpoint, startpoint):

func, setup at SS::

  +28.1 ps  u_scheduler.v_height_term[27]/D  <- u_scheduler.v_low_height[4]
  +28.4 ps  u_readout.direct/D  <- sp_ready
  +31.1 ps  u_scheduler.g_lane[3].u_lane.sum_height[14]/D  <- u_scheduler.g_lane[3].u_lane.select_v_height_term[3]
  +31.2 ps  g_plane[0].u_ingest.lag_held/D  <- g_plane[0].u_ingest.window[0]
  +31.6 ps  u_sequencer.start_window[6]/D  <- u_sequencer.held_window[1]

func and shift, hold at FF (the same five in both modes)::

  +7.7 ps  u_scheduler.g_lane[5].u_lane.select_u_charge[7]/SI  <- u_scheduler.g_lane[5].u_lane.active_charge[4]
  +8.1 ps  g_bank[9].u_bank.queue[11][7]/SI  <- g_bank[9].u_bank.queue[9][0]
  +8.1 ps  u_scheduler.v_product_charge[5]/SI  <- u_scheduler.g_lane[1].u_lane.active_valid
  +8.6 ps  g_bank[7].u_bank.queue_increment[5][2]/SI  <- g_bank[7].u_bank.queue[5][0]
  +8.7 ps  g_bank[8].u_bank.queue[8][2]/SI  <- g_bank[8].u_bank.queue[9][1]

shift, setup at SS::

  +844.2 ps  clockgate$_801/SE  <- scan_en
  +845.5 ps  clockgate$_800/SE  <- scan_en
  +864.1 ps  clockgate$_776/SE  <- scan_en
  +864.7 ps  clockgate$_813/SE  <- scan_en
  +864.7 ps  clockgate$_842/SE  <- scan_en

The worst shift setup paths are now the scan_en tree into the clock gates' test enables, with
2 ns of input delay at 200 MHz. In shift at FF, the chain's crossing from the lockup latch
into ``u_register_file.held_data[5]`` holds with +2,519 ps, half a period, and the held words
of the register port crossing hold with +19.1 ps. The worst hold in both modes is a scan input
with +7.7 ps, against the layout's 5 ps hold margin.

What was not checked
--------------------

Figures of paths through the SRAMs rest on typical-only timing views and are estimates, as the
sign-off notes. The sign-off's DRC ran on 108 of the die's 540 windows. The timer as installed
gives no rising edge behind the SRAM clock gates while test_mode is held at 1, so a plain
OpenSTA session with the shift constraints leaves the 1,024 data inputs of the banks'
``read_word`` registers unconstrained; the sign-off times them (+4.67 ns at SS).
The read-back of the hand-off SPEF finds six leaf clock buffers whose nets have no load,
left by the tree's repair. They cost area and clock power but change no timing, and were not
removed.
