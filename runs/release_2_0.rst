Release 2.0
===========

Release 2.0 is commit ecadd21: a new layout of release 1.1's function from the RTL, with the close
command folded in, at release 1.1's outline, pins and bump map, built to cut the workload power
(specification, section Power; trials in ``power_spin.rst``).

Two runs sign it off, both on clean clones with an empty build folder:

* ``make signoff SIGNOFF_ARGS="--record -j 6"`` on a clean clone of fcd0428, whose design inputs
  are release 2.0's (the later commits change documents, the tools' notes and the picture
  script). It synthesized the RTL, built the layout to GDS, ran every check of the sign-off
  command and wrote the figures to ``signoff.csv``, and ran the project's own checks. It took
  52 min of wall-clock time: SIGNOFF PASS, 29 checks passed (frozen, antenna, levels and faults not applicable, and the record written, not compared); own checks 9 of 9.
* ``make signoff SIGNOFF_ARGS="--release -j 6"`` on a clean clone of ecadd21, the commit that
  holds the renewed ``signoff.csv``. It rebuilt everything from the committed files and gave
  SIGNOFF PASS with the release bars, 30 checks passed (frozen, antenna, levels and faults not
  applicable), nothing open, and the record check 19 of 19: every figure equals the record
  run's. The own checks passed 9 of 9, and the whole run took 51 min of wall-clock time.

================================  =====================  =====================
Figure                            release 1.1 (088b321)  release 2.0
================================  =====================  =====================
verdict                           SIGNOFF PASS           SIGNOFF PASS
checks passed                     30                     30 (record 19 of 19)
own checks                        9 of 9                 9 of 9
power at the workload (TT)        92.32 mW               70.33 mW
clock network (power breakdown)   48.5 mW                28.1 mW
setup, func / shift at SS         +14.1 / +836.1 ps      +16.7 / +1,079.1 ps
hold, worst (func and shift, FF)  +5.7 ps                +8.2 ps
IR drop at 1.25x (own check)      2.16% / 2.23%          1.83% / 1.75%
clock skew, largest (own check)   39.6 ps                35.1 ps
clock-path slew (own check, SS)   66.2 ps                65.5 ps
scan chains                       2,928 to 2,965         2,939 to 2,940
SLVT share                        8.98%                  7.66%
synthesized cells                 86,477                 88,676
clock gates                       3,087 (+22 SRAM)       1,685 (+22 SRAM)
spare cells                       none                   768 in 48 groups
abstract                          -                      equal, pin by pin
================================  =====================  =====================

The lines of the release run are in ``reports/release_2_0.txt``.

The abstract
------------

The hand-off LEF of release 2.0 (``make handoff`` on the layout of fcd0428) was compared with
release 1.1's, written by ``make handoff`` on the ECO layout of a clean build of 088b321, by
``scripts/compare_abstract.py``, which was seen to fail on a LEF with one pin moved by 54 nm::

  same     macro spv_slice / spv_slice
  same     size 445.176 x 111.24 um / 445.176 x 111.24 um
  same     pins 427 / 427
  same     signal pins 425, 425 shapes on M4 M5: 0 differ in direction, use, layer or shape
  same     supply pins 2, 75 shapes on M9: 0 differ in direction, use, layer or shape
  compare_abstract: PASS, the abstracts are the same

The signal pins are placed and fixed from ``flow/spv_slice_pins.tcl``, which
``scripts/pin_placement.py`` wrote from release 1.1's LEF. The first full layout of the new RTL
had let the pin placer choose, and 405 of the 425 signal pins had moved. The bump map is the
committed one, which the sign-off's rebuilt check compares with the one the layout writes.

After the sign-off
------------------

In the same clone as the record run, whose routed DEF is byte for byte the release run's
(the same MD5 sum), so that these figures are the release layout's:

* ``make ir-report``: 1.828% on VDD and 1.745% on VSS at 1.25 times the workload power (87.9
  mW), against 3% (``reports/ir_report_2_0.txt``);
* ``make handoff`` and ``make handoff-check``: every view read back, with the shift-mode models
  at SS and FF (scan_in, scan_en and scan_out arcs, test_mode and both resets static), worst
  read-back slack +11.0 ps setup and +19.9 ps hold in func (``reports/handoff_2_0.txt``);
* ``make spare-cells``: 48 groups, 768 cells, all free.

``make power-mutants`` caught 75 of 75 mutants of the enables, on the RTL of f919922, which is
release 2.0's (``reports/power_mutants_2_0.txt``). CI passed on a clean clone of ecadd21 in 16
minutes.

What failed on the way
----------------------

* The first record run (1aeea8b) failed the own clock_tree check, with 110 ps of slew at SS on
  the nets that drive the SRAM clock gates: the gates move one level up the tree after it is
  built, and the tree had sized the buffer there for its own loads, down to an x2. Those
  buffers are now made x12 (c0b64ae), and the worst clock-path slew fell to 62 ps.
* The same run failed the sign-off's port skew by 0.24 ps: one port register,
  ``g_plane[1].u_ingest.head_marker``, was clocked 33.57 ps after the port registers' mean,
  against 33.33 ps allowed. Tree limits of 40 and 50 ps built the same tree as 66 ps, so the
  limit was not the lever; the later layouts, with the SRAM gate buffers and the fixed pins,
  pass it.
* The whole sign-off of c0b64ae failed the electrical check: the repairs had shared sp_ready's
  net with a gate, leaving the port with no buffer. The nets between the signal ports and their
  buffers are now kept from the repairs (7d44207).
* The layout of 7d44207 had let the pin placer move 405 of the 425 signal pins (see The
  abstract). That run's sign-off was stopped, and the pins were fixed (fcd0428).
* The sign-off's mutant check leaves one survivor in the new logic: a lane's ``task_idle``
  stuck at 1 as the enable of its geometry copies. It loads the copies every cycle, as release
  1.1 did, and differs only if the scheduler's copy changes while a lane holds a task, which the
  design never does (a start needs every lane idle). No run could tell it at this release, and
  the project's own mutant of it was listed, not run, in ``tests/power_mutants.txt``. The units'
  bench run ``lane_geometry``, added after the release (aaf96a3), tells it: the copies must hold
  while the lane has a task, and the mutant fails that run alone.
* The sign-off configuration was to name the spare cells in its allowances. No check flags
  them: the structure check passes with them in, and an ``[[allow]]`` of ``constant_output``
  for ``spare_*``, tried on the record run's build with ``--only structure``, failed as an entry
  that matches no finding. So the configuration names them in a comment with their reason, and
  their leakage counts in the power figure as every cell's does (under 0.5 uW).
