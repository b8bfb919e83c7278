Runs
====

Every run that decided something, newest last. Slack is the slow corner's (SS, 0.63 V,
100 C) with 5% derates, from the flow's own report unless the run was a sign-off run. Overflow
is global-route overflow in tracks; DRC is the router's violations after detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells (synthesized)
     - record
   * - first synthesis, 6 lanes
     - 75c14ae
     - synthesis
     - -38
     - -1.36
     - n/a
     - n/a
     - n/a
     - 56,462
     - synthesis_trial.rst
   * - first placement, 6 lanes
     - 75c14ae
     - placement
     - -235.0
     - -98.6
     - n/a
     - n/a
     - n/a
     - 56,047
     - placement_trial.rst
   * - eight lanes, to GDS
     - 6e10ede
     - final
     - -39.8
     - -0.78
     - +4.6
     - 0
     - 0
     - 87,271
     - signoff_first.rst
   * - combining queues, first whole sign-off
     - 0408727
     - sign-off
     - -22.8
     - n/a
     - +16.2
     - 0
     - 0
     - 82,532
     - signoff_first.rst
   * - RTL timing work, placement
     - 3853928
     - placement
     - -9.9
     - -0.05
     - n/a
     - n/a
     - n/a
     - 85,801
     - placement_trial.rst
   * - dense M8/M9 grid (440 x 110 trial)
     - 9a0d6a0
     - final
     - +3.8
     - 0
     - +7.3
     - 20
     - 0
     - 85,801
     - signoff_final.rst
   * - frozen outline, final
     - 7e9f684
     - sign-off
     - +5.5
     - 0
     - +7.9
     - 3
     - 0
     - 85,801
     - signoff_final.rst
   * - scan_en timed in shift, crossing hold kept
     - d936708
     - sign-off timing
     - +23.4
     - 0
     - +20.0
     - 9
     - 0
     - 85,801
     - signoff_closure.rst
   * - x8 SRAM clock gates
     - e2ec28c
     - sign-off timing
     - +28.1
     - 0
     - +19.0
     - 4
     - 0
     - 85,801
     - signoff_closure.rst
   * - closure, whole sign-off (SIGNOFF PASS)
     - 2648af1
     - sign-off
     - +28.1
     - 0
     - +19.0
     - 4
     - 0
     - 85,779
     - signoff_closure.rst
   * - release 1.0, --release run (SIGNOFF PASS)
     - 3fe55df
     - sign-off
     - +28.1
     - 0
     - +19.0
     - 4
     - 0
     - 85,779
     - release.rst
   * - release 1.0 leg of make signoff (SIGNOFF PASS, own checks 9 of 9)
     - 173fbcf
     - sign-off
     - +28.1
     - 0
     - +19.0
     - 4
     - 0
     - 85,779
     - eco1.rst
   * - ECO 1 stage, the flow's final report
     - 680d556
     - ECO layout
     - +5.4
     - 0
     - +5.6
     - 16 edges of 1 track (incremental)
     - 0
     - 86,477
     - eco1.rst
   * - ECO 1, whole sign-off (SIGNOFF PASS)
     - 680d556
     - sign-off
     - +14.1
     - 0
     - +19.0
     - 16 edges of 1 track (incremental)
     - 0
     - 86,477
     - eco1.rst
   * - release 1.1, make signoff with --release, release 1.0 leg (SIGNOFF PASS, own checks 9 of 9)
     - 088b321
     - sign-off
     - +28.1
     - 0
     - +19.0
     - 4
     - 0
     - 85,779
     - release_1_1.rst
   * - release 1.1, make signoff with --release, ECO 1 leg (SIGNOFF PASS, own checks 9 of 9)
     - 088b321
     - sign-off
     - +14.1
     - 0
     - +19.0
     - 16 edges of 1 track (incremental)
     - 0
     - 86,477
     - release_1_1.rst
