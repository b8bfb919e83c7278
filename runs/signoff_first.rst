First whole sign-off
====================

The first full sign-off ran on a routed layout of commit 0408727 (six lanes with combining bank
queues, 82,532 synthesized cells) at a trial outline of 440 x 110 um, before the RTL timing
work of commit 3853928 and before the outline was frozen. Command:
``signoff run signoff/spv_slice.toml``, with its own output folder. The RTL changed under the
run, so its ``rtl`` result does not count.

Result: 24 checks passed, among them lvs, drc (0 violations beyond the stock markers), routing,
placement, grid, crossings, equiv, gatesim, power, clocks, sdc, constrained and exceptions. These
failed::

  FAIL  ir           drop/VDD: 4.468 % (at most 2.4), 31.3 mV at (414.747, 28.89)
                     drop/VSS: 4.3633 % (at most 2.4), 30.5 mV at (414.828, 29.16)
  FAIL  slack        setup/func/SS: -0.022808 ns, scan_in[3] to u_register_port.request_data[19]/SI
                     setup/shift/SS: -1.9601 ns, reg_rst_n to u_register_file.held_data[17]/D
                     hold/shift/SS: -0.009518 ns, core_rst_n to u_core_reset.u_sync.stage1/D
  FAIL  electrical   port_buffers: sp_ready meets logic with no buffer
  FAIL  mutants      25 of 30 caught (85% needed)
  FAIL  record       runs/signoff.csv has no row yet

============================  =================
Figure                        Value
============================  =================
power at the workload         86.7 mW
of which macros               29.0 mW
clock power                   26.3 mW
IR drop, VDD / VSS            4.47% / 4.36%
clock skew / insertion        29 ps / 301 ps
port skew                     15 ps
setup slack func SS/TT/FF     -22.8 / +84.8 / +141.4 ps
hold slack func SS/TT/FF      +16.2 / +10.7 / +7.2 ps
utilization                   65.0%
wire length                   745 mm
============================  =================

Causes and fixes:

- IR: the grid had one M9 strap of each net per bump column, 50 um apart, so each bump fed a
  single strap and the current spread through M8 at 12 um pitch. The worst point lay east of the
  last bump column. The grid's M8 and M9, which carry no signals, were made dense so that every
  landing covers several straps of its net.
- Functional setup: the only functional miss was a constraint fault. scan_in of the chain that
  starts with reg_clk flops was budgeted on core_clk, which made the path a crossing bounded by
  one core_clk period.
- Shift: the resets carried the 2 ns shift input delay under the crossing's one-period bound,
  and the reset synchronizers' first stages had no hold exception in shift.
- The logic itself met functional timing at all three corners within 23 ps, which the RTL
  timing work then improved further.

Before this run, the eight-lane design (commit 6e10ede, 87,271 synthesized cells) had been taken
to GDS once: -39.8 ps setup and +4.6 ps hold at the end of the flow, no router violations, and
clock skew of 22 ps. Its lane rate (0.649 with combining queues) missed the 0.7 goal, which is
why the lane count went back to six.
