Sign-off at the frozen outline
==============================

``make synth finish`` and then ``signoff run signoff/spv_slice.toml --record -j 4`` ran on a
clean clone of commit 7e9f684 (RTL frozen, outline 445.2 x 111.3 um, dense M8/M9 grid),
followed by ``scripts/signoff_checks.sh``. The verdict was SIGNOFF FAIL with 28 checks
passed and one failed; the full list is in ``reports/signoff_final.txt``::

  FAIL  gatesim      22 of 24 items passed
        fail synth/test=reset_reg: fails from seed1, seed2, seed3, ones
        fail final/test=reset_reg: fails from seed1, seed2, seed3, ones

Both failures are the test-mode part of ``reset_reg``, added to catch a mutant in the reset
synchronizer's test bypass: on the netlists a register written with test_mode = 1 reads 0.
The functional parts of the run, and every other run, pass on both netlists from every start.
The suspected cause is that the scan configuration holds test_mode at 0 on netlists while
the bench drives it; this is not confirmed, and the two items stand in ``signoff/pending``.

==============================  ===================================
Figure                          Value
==============================  ===================================
setup slack, func SS            +13.2 ps (TT and FF positive)
setup slack, shift SS           +342.8 ps
hold slack, worst (func FF)     +7.7 ps
clock skew / insertion (SS)     29 ps / 324 ps
clock-pin slew at typical       38 ps (limit 60)
port skew                       10.6 ps
power at the workload           90.2 mW (macros 29.0, clock 28.7)
static IR drop, VDD / VSS       1.97% / 1.92% (limit 2.4%)
at 1.25 times the power         2.46% / 2.40% (limit 3%)
router and DRC violations       0 / 0 (beyond the stock markers)
synthesized / placed cells      85,779 / 102,904
utilization (sign-off figure)   65.1%
wire length                     771 mm
lane pair rate / readout        0.765 / 8 cycles
mutants                         30 of 30, control 20 of 20
==============================  ===================================

The project's own checks (``reports/own_checks_final.txt``) passed: SLVT share 7.3%, the
four-state reset run on RTL and netlist, MBIST on RTL and netlist (fail map 0, 22 macros),
scan balance (8 chains of 2,928 to 2,929) and the shift through every chain, and IR at 1.25
times the power. The clock-tree check measures every register in functional mode
(``reports/clock_tree_final.txt``) but in shift mode the timer gives no rising arrival behind
the clock gates whose test enable is held at 1; that item stays open. The checks' summary line
at the time still named two rows of the pending list that had passed; those rows were then
removed. The sign-off command's utilization figure (65.1%) counts differently from the
floorplan check's 62.0% of the core, which set the outline.
