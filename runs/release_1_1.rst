Release 1.1
===========

Release 1.1 is commit 088b321: release 1.0 with the close command, built as ECO 1 on release
1.0's routed database (run record ECO 1).

Its release run was one ``make signoff SIGNOFF_ARGS="--release -j 5"`` on a clean clone of
088b321, with an empty build folder. In one command and on one checkout it synthesized the
frozen RTL, rebuilt release 1.0 to GDS, applied the ECO, ran the sign-off command with its
release bars on both configurations (``signoff/spv_slice.toml`` and
``signoff/spv_slice_eco1.toml``), and ran the project's own checks on both layouts. It took
1 h 47 min of wall-clock time, with a peak of 14 GB, and make exited 0. The lines of both legs
are in ``reports/release_1_1.txt``.

================================  =====================  =====================
Figure                            release 1.0 leg        ECO 1 leg (release 1.1)
================================  =====================  =====================
verdict                           SIGNOFF PASS           SIGNOFF PASS
checks passed                     30                     31
not applicable                    frozen, antenna,       antenna, levels,
                                  levels, faults         faults
own checks                        9 of 9                 9 of 9
setup, func / shift at SS         +28.1 / +844.2 ps      +14.1 / +836.1 ps
hold, worst (func and shift, FF)  +7.7 ps                +5.7 ps
power at the workload (TT)        92.07 mW               92.32 mW
IR drop VDD / VSS at 1x           1.72% / 1.82%          1.73% / 1.78%
IR drop at 1.25x (own check)      2.16% / 2.27%          2.16% / 2.23%
frozen                            n/a                    7 of 7, 0 changes
                                                         outside the exceptions
cells added / moved               n/a                    1,460 / 0
nets rerouted                     n/a                    2,454
scan chains                       2,928 to 2,929         2,928 to 2,965
clock skew, largest (own check)   37.4 ps                39.6 ps
synthesized cells                 85,779                 86,477
record                            19 of 19               19 of 19
================================  =====================  =====================

The release bars leave nothing open: ``signoff/pending`` is empty, and the record check found
each leg's figures within the tolerance of the rows in ``signoff.csv`` (release 1.0's from the
closure run, the ECO's from its ``--record`` run on 680d556). Every figure equals the one that
those runs gave, since the flow repeats exactly at its fixed thread counts. ``--record`` was not
given, so ``signoff.csv`` is unchanged.

Not applicable, with the command's reasons: frozen on the release 1.0 leg (that configuration
freezes nothing), antenna (the kit has no antenna rules), levels (the slice is one flat level)
and faults (neither configuration plants project faults).

After it, in the same clone of 088b321, ``make ir-report`` on the ECO's layout at 1.25 times
the workload power gave 2.162% on VDD and 2.228% on VSS, as on 680d556; ``make handoff`` and
``make handoff-check`` on the ECO's layout wrote the views and read them back, each read-back
line equal to that of 680d556; and ``make eco-mutants`` caught 19 of 19 mutants of the new
logic. Their lines are in ``reports/release_1_1_after.txt``. CI (``make ci``) passed on a
clean clone of f536eb7, the commit that records this run.
