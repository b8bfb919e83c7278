Release 2.1
===========

Release 2.1 is commit 8ecc9db: release 2.0's layout with ECO 2, the sticky tick-order flags of
the three planes (spv_slice interface, section Tick order), made as a metal-only ECO from
release 2.0's spare cells and new metal, and its timing repaired with free spares (run record
of ECO 2, ``eco2.rst``; specification, section ECO 2).

Two runs sign it off, both on clean clones with an empty build folder:

* ``signoff run signoff/spv_slice_eco2.toml --record -j 8`` on a clean clone of d83b008, after
  ``make signoff`` had built release 2.0's layout and ECO 2 there. It wrote ECO 2's figures to
  ``signoff.csv``: SIGNOFF PASS, 30 checks passed (antenna, levels, faults not applicable, the
  record written, not compared), in 38 minutes. The later commits up to 8ecc9db change the
  repair's way of passing the extraction to the timer, which gave the same database byte for
  byte, and records, documents and the tools' notes. Release 2.0's row of ``signoff.csv`` is
  its record run's, since its inputs have not changed.
* ``make signoff SIGNOFF_ARGS="--release -j 8"`` on a clean clone of 8ecc9db, the commit that
  holds the renewed ``signoff.csv``. It synthesized the RTL, built release 2.0's layout to GDS,
  synthesized the patched RTL, found and mapped the patch, assigned the spares, ran the ECO
  stage with its repair, and ran the sign-off and the own checks on both layouts. Both
  configurations gave SIGNOFF PASS with the release bars and nothing open, and the record
  check passed 19 of 19 on each: every figure equals its record run's. The own checks passed 9
  of 9 on each layout. The whole run took 93 minutes of wall-clock time, and make exited 0.

================================  =====================  ==========================
Figure                            release 2.0 (ecadd21)  release 2.1 (8ecc9db)
================================  =====================  ==========================
verdict                           SIGNOFF PASS           SIGNOFF PASS (both)
checks passed                     30 (record 19 of 19)   30 and 31 (record 19 of 19
                                                         each)
own checks                        9 of 9                 9 of 9 on each layout
power at the workload (TT)        70.33 mW               70.45 mW
setup, func / shift at SS         +16.7 / +1,079.1 ps    +16.7 / +1,077.6 ps
hold, worst (func and shift, FF)  +8.2 ps                +8.2 ps
cells added, removed, resized,    -                      0, 0, 0, 0
moved
nets rerouted                     -                      507 (at most 520)
spare cells used                  none of 768            273 in 27 groups
IR drop at 1.25x (own check)      1.83% / 1.75%          1.83% / 1.75%
clock skew, largest (own check)   35.1 ps                35.3 ps
clock-path slew (own check, SS)   65.5 ps                65.5 ps
scan chains                       2,939 to 2,940         2,939 to 2,954
SLVT share                        7.66%                  7.66%
synthesized cells                 88,676                 85,658 (patched RTL)
abstract                          equal to 1.1's         equal to 2.0's, pin by pin
base layers of the GDS            -                      equal to 2.0's
================================  =====================  ==========================

The synthesized cell count of ECO 2 is that of the patched RTL's synthesis, which the sign-off
compares with the routed netlist; the layout itself is release 2.0's placement with no cell
added. The lines of the release run are in ``reports/release_2_1.txt``, and the ECO layout's own
checks in ``reports/own_checks_eco2.txt``.

On the same layout, outside the release run: ``make ir-report`` at 1.25 times the workload power
(88.06 mW) gave 1.83% on VDD and 1.75% on VSS (``reports/ir_report_eco2.txt``); the hand-off
views with the shift models were written and read back (``reports/handoff_eco2.txt``), and
their LEF equals release 2.0's pin by pin (``reports/abstract_eco2.txt``); the GDS's base layers
equal release 2.0's (``reports/gds_layers_eco2.txt``); ``make equiv-eco ECO_NAME=eco2`` proved
both steps equivalent; and CI passed on clean clones of d3ea886 (15 minutes) and of the landing
commit.

Known weaknesses, from the run record of ECO 2: the repair is greedy and its result depends on
the order of its tries; the 507 rerouted nets leave 2.5% under the bound of 520, which was set
before the repair; and the sign-off's mutant draw keeps one survivor in its control group (a
lane's task_idle stuck at 1 as its geometry copies' enable), which the sign-off's bench cannot
tell and the units' bench run ``lane_geometry`` catches (``make power-mutants``).

To rebuild release 2.1, check out 8ecc9db and run ``make signoff SIGNOFF_ARGS=--release``.
Release 2.0 stays buildable from ecadd21 in the same way (``release_2_0.rst``).
