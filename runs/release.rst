Release 1.0
===========

Release 1.0 is commit 3fe55df. After the closure sign-off (``signoff_closure.rst``) its record
was committed, and ``signoff run signoff/spv_slice.toml --release -j 4`` ran on a clean clone
of 3fe55df, on the layout that ``make signoff`` had built there from 2648af1. The two commits
differ only in documents, run records, ``runs/signoff.csv`` and the floorplan check that CI
runs, and none of these is an input of the sign-off. The run took 49 minutes and gave::

  PASS  gatesim      24 of 24 items passed, 2350 s
  PASS  mutants      2 of 2 items passed, 2924 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS spv_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars leave nothing open: the pending list is empty, and the record check now
compares the run's figures with those that the closure run wrote to ``signoff.csv`` and finds
all 19 within 2%. Every other check gave the same verdict as in the closure run
(``reports/release.txt``). CI (``make ci``) passed on a clean clone of 3fe55df in 11 minutes.

================================  ==========================
Figure                            3fe55df, release run
================================  ==========================
setup, func / shift at SS         +28.1 / +844.2 ps
hold, worst (FF)                  +7.7 ps
IR drop VDD / VSS at 1x           1.72% / 1.82% (limit 2.4%)
power at the workload             92.1 mW
DRC, router violations            0 / 0
mutants                           30 of 30, 20 of 20
================================  ==========================

Not applicable, with the command's reasons: frozen (no ECO freezes anything), antenna (the
kit has no antenna rules), levels (the slice is one flat level) and faults (the configuration
plants no project faults).
