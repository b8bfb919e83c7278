Static IR drop at 1.25 times the workload power
===============================================

The specification asks for at most 3% static drop on each rail at 1.25 times the dense-shower
power. The sign-off's own IR check solves the grid at the workload's power, and
``make ir-report`` solves it again at 1.25 times that load. The figures below come from the
routed layout of commit 2648af1 and from the sign-off run made on it (``signoff_closure.rst``).

What was run
------------

In the clean clone of the sign-off run, the target was run as::

  make ir-report

It reads the routed DEF, the sign-off's per-instance power table of the workload run
(``build/signoff/spv_slice/power/instances.tsv``) and the bump map's feed points
(``build/pnr/power_sources.toml``). It takes the sign-off's corner, so the cell powers are
those of the typical libraries, the supply is 0.7 V and the layer resistances are the kit's.
Every cell takes its power from the table, and every macro takes its specified power (1.5 mW
for each fakeram_256x64, 0.8 mW for each fakeram7_128x64) on top of its own output switching
from the same table, as the sign-off's IR check does. All of it is multiplied by 1.25. Each
rail is fed at the bump map's points alone (38 for VDD and 37 for VSS, on M9), each a 1.5 um
square, the width of a strap. OpenROAD solves both rails, and a small script writes the report
and draws the maps from the voltage of every pin. The run took 3 minutes.

===================  ===========  ==========
Load                 workload     x 1.25
===================  ===========  ==========
cells (225,456)      63.02 mW     78.77 mW
macros (22)          29.05 mW     36.31 mW
total                92.07 mW     115.08 mW
===================  ===========  ==========

Results
-------

=====  ==========  ========  =================  =================  ================  ===================================
Rail   worst drop  of 0.7 V  sign-off           sign-off x 1.25    worst pin (um)    between
=====  ==========  ========  =================  =================  ================  ===================================
VDD    15.09 mV    2.156%    12.07 mV, 1.72%    15.09 mV, 2.16%    (186.41, 38.07)   g_bank[6] and g_bank[7]
VSS    15.90 mV    2.272%    12.72 mV, 1.82%    15.90 mV, 2.27%    (273.62, 105.30)  the two C hit buffers (g_plane[2])
=====  ==========  ========  =================  =================  ================  ===================================

Both rails stay within 3%, with 0.84 and 0.73 percentage points to spare. Both worst pins lie
at the top level in the 10 um channels between two macros, where the cells between the macros
are far from the M9 feed points. The report (``reports/ir_report_final.txt``) reads::

  rail  worst mV  worst %  limit %  mean mV     x um    y um  feed um  worst pin
  VDD      15.09    2.156     3.00     8.50   186.41   38.07     34.3  FILLER_137_3431
  VSS      15.90    2.272     3.00     7.87   273.62  105.30     18.2  clkbuf_leaf_1044_core_clk

.. image:: ir_drop_vdd.png
   :width: 100%

.. image:: ir_drop_vss.png
   :width: 100%

The maps show each 1 um bin at its worst pin and each macro at its own drop, on a scale from
0 to 21 mV (3%). The squares are the feed points and the cross is the worst pin.

Why the figures equal the scaled sign-off
-----------------------------------------

The solved drop equals the sign-off's times 1.25 to the last digit. This is expected, since the
same solver, resistances and feed points are used and every load, macros included, is scaled by
the same factor, and a static drop is linear in the current. No part of the power is left
unscaled. On the layout of commit 7e9f684 the set-up was first checked at 1.0 times the power,
and it gave the sign-off's 1.97% and 1.92% there, with each of the 224,050 pin voltages within
1 uV of the sign-off's. What the report adds is where the worst pins lie and the two maps.

On that layout the router's own solver, given exactly the same inputs, finds 2.17% on VDD
(15.20 mV, between g_bank[7] and g_bank[8]) and 2.43% on VSS, in 6 s instead of 2 min. Its VDD
drop is lower by up to 3.6 mV, most of all near the row of VDD feed points at the bottom edge,
and its VSS drop is lower near the top edge. With 4 um feed squares OpenROAD's VDD drop falls
to 1.98% and VSS to 2.33%, so the VDD figure depends mainly on how a small feed point is joined
to its M9 strap. A real bump lands over 16 x 16 um, so the 1.5 um point is likely pessimistic.
The target keeps OpenROAD, whose figures are the larger ones and the ones the sign-off reports.

Failures and what went unchecked
--------------------------------

With the power table missing the target stops before any analysis, with exit status 2::

  ir-report: FAIL, no input /tmp/none/instances.tsv
  make: *** [Makefile:74: ir-report] Error 1

It also stops on a table line that is not a number (``instances.tsv:1000 switching_w: 'abc'
is not a number``), on a layout whose instances differ from the table's (``instance
FILLER_0_1374 of the power table is not in the layout``), on a voltage file line it cannot
read, when the solver does not find a rail fully connected, when the solver's total power or
worst node disagree with the loads and pins, and when a rail is over the limit. An older routed
layout (390 x 97.7 um, 136,048 instances) was refused in this way when paired with this power
table, which is why the layout of the sign-off run itself was used.

The solver reports one voltage for each macro, so drop inside a bank's array is not seen.
Dynamic drop and current density were not checked. A run takes 2 to 3 minutes and 2.2 GB,
nearly all of it in OpenROAD on one thread.
