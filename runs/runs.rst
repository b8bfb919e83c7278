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
   * - trial 2: ICGx3 gates of up to 24, tree at 66 ps skew, x2 to x12 tree buffers, spare cells (whole sign-off: only goals and record fail, on release 1.1's pending row and figures; 77.97 mW)
     - c411f01 + 16b2ace settings
     - sign-off
     - +20.5
     - 0
     - +6.1
     - n/a
     - 0
     - 86,902
     - power_spin.rst
   * - trial 3: trial 2 with the router's power recovery at global route, three settings (no cell changed)
     - c411f01 + 16b2ace settings
     - route
     - +15.1
     - 0
     - +1.2
     - n/a
     - 0
     - 86,902
     - power_spin.rst
   * - trial 4: trial 2 with the register enables after review (power check: 69.11 mW; own checks 9 of 9)
     - f919922
     - route
     - +6.5
     - 0
     - +7.4
     - n/a
     - 0
     - 88,676
     - power_spin.rst
   * - record run 1 (own clock_tree fails: 110 ps slew ahead of the SRAM gates; sign-off clocks fails: one port register 0.24 ps over the port skew limit; 69.11 mW)
     - 1aeea8b
     - sign-off
     - +16.5
     - 0
     - +6.6
     - n/a
     - 0
     - 88,676
     - power_spin.rst
   * - trial 7: x12 buffers ahead of the SRAM gates (own clock-path slew 62.0 ps; sign-off electrical fails: sp_ready met a gate with no buffer)
     - c0b64ae
     - sign-off, stopped
     - +17.6 (flow)
     - 0
     - +6.8 (flow)
     - n/a
     - 0
     - 88,676
     - power_spin.rst
   * - trial 8: port nets kept from the repairs (one load on every port; sign-off stopped once the pins were seen to have moved)
     - 7d44207
     - route
     - +7.7 (flow)
     - 0
     - +3.0 (flow)
     - n/a
     - 0
     - 88,676
     - release_2_0.rst
   * - trial 9: release 1.1's pins fixed (all 425 signal pins in place, abstract equal to release 1.1's; same DEF as the record run)
     - fcd0428
     - route
     - +10.9 (flow)
     - 0
     - +8.3 (flow)
     - n/a
     - 0
     - 88,676
     - release_2_0.rst
   * - record run 2: make signoff with --record on a clean clone (SIGNOFF PASS, 29 checks; own checks 9 of 9; 70.33 mW)
     - fcd0428
     - sign-off
     - +16.7
     - 0
     - +8.2
     - n/a
     - 0
     - 88,676
     - release_2_0.rst
   * - release 2.0, make signoff with --release on a clean clone (SIGNOFF PASS, 30 checks, record 19 of 19; own checks 9 of 9; 70.33 mW)
     - ecadd21
     - sign-off
     - +16.7
     - 0
     - +8.2
     - n/a
     - 0
     - 88,676
     - release_2_0.rst
   * - ECO 2 attempt 1: compare in the take's cycle, area mapping, nearest spares (155 spares)
     - working tree before fa70a97
     - ECO placement estimate
     - -629
     - n/a
     - +7.6
     - n/a
     - n/a
     - 86,696
     - eco2.rst
   * - ECO 2 attempt 2: take and offset registered first (212 spares)
     - fa70a97
     - ECO global route
     - -283
     - -1.59
     - +8.0
     - n/a
     - 0
     - 85,658
     - eco2.rst
   * - ECO 2 attempt 3: depth mapping, half-perimeter moves and swaps (224 spares)
     - 8999b98
     - ECO global route
     - -188
     - -0.82
     - +8.1
     - n/a
     - 0
     - 85,658
     - eco2.rst
   * - ECO 2 attempt 4: data one level to each flop (219 spares); sign-off slack -93.6 ps, 5 endpoints
     - 8999b98 with its AO32 scan mux
     - ECO global route
     - -157
     - -0.94
     - +8.0
     - n/a
     - 0
     - 85,658
     - eco2.rst
   * - ECO 2 attempt 5: OA21 scan mux, own-unit neighbours (258 spares)
     - ce3a73a
     - ECO global route
     - -174
     - -0.75
     - +8.0
     - n/a
     - 0
     - 85,658
     - eco2.rst
   * - ECO 2 attempt 6: fanout three, shared inverters, timing-driven assignment (256 spares)
     - c2cbb18
     - ECO global route
     - -127
     - -1.03
     - +8.1
     - n/a
     - 0
     - 85,658
     - eco2.rst
   * - ECO 2 attempt 6, sign-off without the bench (SIGNOFF FAIL: slack -76.3 ps, 12 slew pins; 22 checks passed)
     - 61ee33a
     - sign-off
     - -76.3
     - -0.40
     - +8.2
     - n/a
     - 0
     - 85,658
     - eco2.rst
   * - ECO 2 attempt 7: the new flop ahead of a flop whose leaf buffer is near, one a leaf (256 spares)
     - 0fffabc
     - ECO global route
     - -99
     - n/a
     - +8.1
     - n/a
     - 0
     - 85,658
     - eco2.rst
   * - ECO 2 record run of attempt 7 (SIGNOFF FAIL: nets rerouted 463 over the first bound of 450; slack -43.2 ps and 13 slew pins open; 27 checks passed; own checks 9 of 9)
     - 0fffabc
     - sign-off
     - -43.2
     - -0.43
     - +8.2
     - n/a
     - 0
     - 85,658
     - eco2.rst
   * - ECO 2 attempt 8, first repair of the routed patch (no margin, no farthest-branch kind, the Liberty slew limit), sign-off slack and electrical only (setup +1.6 ps; 3 slew pins at 321.2 ps at most)
     - 1135c3d and the repair's first version
     - sign-off (slack, electrical)
     - +1.6
     - 0
     - +8.2
     - n/a
     - n/a
     - 85,658
     - eco2.rst
   * - ECO 2 repair at the stage, gain asked 1, 5 and 10 ps with a 10 ps margin (-12.5, +5.9, -30.4 ps; the last with 3 slews over 300 ps)
     - 1135c3d and the repair's draft
     - ECO stage (extracted)
     - +5.9 (gain 5)
     - n/a
     - +8.3
     - n/a
     - n/a
     - 85,658
     - eco2.rst
   * - ECO 2 attempt 8 in the committed flow (17 buffers, 3 moves, 273 spares), sign-off slack, electrical, frozen and goals only (507 nets rerouted)
     - 94ccbe7
     - sign-off (four checks)
     - +16.7
     - 0
     - +8.2
     - n/a
     - n/a
     - 85,658
     - eco2.rst
   * - ECO 2 record run of attempt 8 (SIGNOFF PASS, 30 checks, 70.45 mW)
     - d83b008
     - sign-off
     - +16.7
     - 0
     - +8.2
     - n/a
     - 0
     - 85,658
     - eco2.rst
   * - Release 2.1 run: make signoff with the release bars on a clean clone (SIGNOFF PASS on both configurations, 30 and 31 checks, record 19 of 19 each; own checks 9 of 9 on each layout; 93 min)
     - 8ecc9db
     - sign-off
     - +16.7
     - 0
     - +8.2
     - n/a
     - 0
     - 85,658
     - release_2_1.rst
   * - Trial of the folded RTL at 571.4 ps, release 2.0's flow settings
     - f6abfbb
     - routed
     - -66.5
     - -2.67
     - +6.6
     - 94
     - 0
     - 88,206
     - trial_1_75.rst
   * - Same RTL, the next spin's spare mix (grid rows stacked at 46 um)
     - 5aa9eef
     - routed
     - -54.6
     - -1.68
     - +8.3
     - n/a
     - 0
     - 88,206
     - trial_1_75.rst
   * - Same RTL, spare rows spread over the band
     - 5aa9eef
     - routed
     - -34.6
     - -0.94
     - +2.4
     - n/a
     - 0
     - 88,206
     - trial_1_75.rst
   * - Same RTL, repairs at high effort
     - 1ba6a61
     - routed
     - -15.7
     - -0.04
     - +1.6
     - n/a
     - 0
     - 88,206
     - trial_1_75.rst
   * - Same layout, sign-off slack, electrical, clocks, sdc, constrained and exceptions (sp_ready -16.1; port buffers taken out; hold +0.7 at FF; crossing bound 571.429 over 571.4)
     - 1ba6a61
     - sign-off (six checks)
     - -16.1
     - -0.05
     - +0.7
     - n/a
     - n/a
     - 88,206
     - trial_1_75.rst
   * - Same RTL, port buffers kept, hold repaired to 10 ps, crossing bound 571.4
     - 23bf95a
     - routed
     - -31.2
     - -0.09
     - +8.0
     - n/a
     - 0
     - 88,206
     - trial_1_75.rst
   * - Every 1.75 GHz change of the RTL, the same flow
     - 522bf31
     - routed
     - +11.7
     - 0
     - +9.2
     - 93
     - 0
     - 95,956
     - trial_1_75.rst
   * - Every 1.75 GHz change: tree to 70 ps, repairs aiming at 0; sign-off PASS on timing, own clock check 71.7 ps on two pins
     - 522bf31
     - sign-off
     - +9.6
     - 0
     - +9.2
     - 93
     - 0
     - 95,934
     - trial_1_75.rst
   * - Same RTL, tree built to 65 ps
     - 6a1b298, settings changed
     - routed
     - -1.4
     - -0.004
     - +8.3
     - n/a
     - 0
     - 95,934
     - trial_1_75.rst
   * - Same RTL, tree to 65 ps, repairs aiming 15 ps past the clock
     - 6a1b298, settings changed
     - routed
     - +1.2
     - 0
     - +6.8
     - n/a
     - 0
     - 95,934
     - trial_1_75.rst
   * - Every 1.75 GHz change, repairs aiming 15 ps past the clock (clock-path slew 61.9 ps)
     - 2e2f587
     - routed
     - +11.7
     - 0
     - +2.1
     - n/a
     - 0
     - 95,934
     - release_3_0.rst
   * - Record run of that layout (SIGNOFF PASS, 29 checks, 86.87 mW; own checks 9 of 9)
     - 2e2f587
     - sign-off
     - +10.0
     - 0
     - +1.8
     - n/a
     - 0
     - 95,934
     - release_3_0.rst
   * - Release 3.0 run: make signoff with the release bars on a clean clone (SIGNOFF PASS, 30 checks, record 19 of 19; own checks 9 of 9; 49 min; DEF equal to the record run's)
     - 2673af0
     - sign-off
     - +10.0
     - 0
     - +1.8
     - n/a
     - 0
     - 95,934
     - release_3_0.rst
   * - Release 4.0 plan A: release 3.0's floorplan in the 419.96 x 104.76 um outline, even gaps
     - working tree before 60bbc5b
     - routed
     - +22.7
     - 0
     - n/a
     - 25
     - 0
     - 95,934
     - trial_4_0.rst
   * - Plan B: 6 um back gaps, 34.3 um readout gap
     - 60bbc5b
     - routed
     - +19.1
     - 0
     - +0.6
     - 22
     - 0
     - 95,934
     - trial_4_0.rst
   * - Plan B sign-off in a clone (fails only the old bump map and the record; 85.27 mW, IR 1.70%)
     - 60bbc5b
     - sign-off
     - +22.7
     - 0
     - +3.0
     - n/a
     - 0
     - 95,934
     - trial_4_0.rst
   * - Hold repair pads only the ends that miss (1,839 hold buffers against 3,534)
     - 351ea7f
     - routed
     - +30.4
     - 0
     - n/a
     - 18
     - 0
     - 95,934
     - trial_4_0.rst
   * - And hold repair at global route only (two ends miss hold)
     - 351ea7f, settings changed
     - routed
     - +23.7
     - 0
     - -1.7
     - 13
     - 0
     - 95,934
     - trial_4_0.rst
   * - And setup slack beyond the target spent on area
     - 351ea7f, settings changed
     - routed
     - +18.4
     - 0
     - n/a
     - n/a
     - 0
     - 95,934
     - trial_4_0.rst
   * - Review fixes with placement density 0.75
     - e1b7c0d
     - routed
     - +14.4
     - 0
     - n/a
     - 140
     - 0
     - 95,934
     - trial_4_0.rst
   * - Review fixes with placement density 0.72
     - bdef308
     - routed
     - +21.6
     - 0
     - +2.8
     - 8
     - 0
     - 95,934
     - trial_4_0.rst
   * - And setup slack beyond the target spent on area
     - bdef308, settings changed
     - routed
     - +16.7
     - 0
     - +6.0
     - 5
     - 0
     - 95,934
     - trial_4_0.rst
   * - Record run of that layout (SIGNOFF PASS, 29 checks, 84.64 mW, IR 2.49% and 2.09% at 1.25x; own checks 9 of 9)
     - bdef308
     - sign-off
     - +26.4
     - 0
     - +1.5
     - 8
     - 0
     - 95,934
     - release_4_0.rst
   * - Release 4.0 run: make signoff with the release bars on a clean clone (SIGNOFF PASS, 30 checks, record 19 of 19; own checks 9 of 9; 42 min; DEF equal to the record run's)
     - 49c2479
     - sign-off
     - +26.4
     - 0
     - +1.5
     - 8
     - 0
     - 95,934
     - release_4_0.rst
   * - ECO 3 attempt 1: the floor on the masked sum in the emit cycle, rewired at the threshold compare's last input (89 spares in 15 groups)
     - 4c5fddc, stage scripts as committed at 7f55ca5
     - ECO stage, routed
     - -305.8
     - n/a
     - +2.8
     - n/a
     - 0
     - 95,405
     - eco3.rst
   * - ECO 3 attempt 2: the raw sum with the working threshold from 1, read-back in the read multiplexer (104 spares in 14 groups)
     - as attempt 1, RTL patch changed
     - ECO stage, routed
     - -301.9
     - n/a
     - +2.8
     - n/a
     - 0
     - 95,405
     - eco3.rst
   * - ECO 3 attempt 3: the compare split around the result register, read-back through its own register (137 spares in 23 groups)
     - dde0a12
     - ECO stage, routed
     - -299.3
     - n/a
     - +2.9
     - n/a
     - 0
     - 95,405
     - eco3.rst
   * - ECO 3 attempt 3 with two repair rounds of 20 tries, stopped in round 1
     - dde0a12, settings changed
     - ECO stage, repair
     - -350.0
     - n/a
     - +2.4
     - n/a
     - 0
     - 95,405
     - eco3.rst
   * - First record run of ECO 3 (SIGNOFF FAIL: slack, clocks, electrical, crossings, goals; drc could not read the GDS, which a concurrent rebuild was rewriting)
     - bd8df90
     - sign-off
     - -225.8
     - -4.21
     - +5.2
     - n/a
     - 0
     - 95,405
     - eco3.rst
   * - Record run of ECO 3 after the review's fixes (SIGNOFF FAIL, 27 checks passed; slack, clocks and electrical open)
     - a39bb3f
     - sign-off
     - -224.9
     - -4.03
     - +1.1
     - n/a
     - 0
     - 95,405
     - eco3.rst
   * - make signoff with the release bars on a clean clone, both layouts rebuilt byte for byte (release 4.0: SIGNOFF PASS, 30 checks, own checks 9 of 9; ECO 3: SIGNOFF FAIL, 28 passed, record 19 of 19, own checks open on clock_tree_eco3; 86 min, make exits 1)
     - 15e6b73
     - sign-off
     - -224.9 (ECO 3), +26.4 (4.0)
     - -4.03 (ECO 3)
     - +1.1 (ECO 3), +1.5 (4.0)
     - n/a
     - 0
     - 95,405 (ECO 3), 95,934 (4.0)
     - eco3.rst
   * - track shower at six lanes: cycle model and the new run ``track_shower`` (0.690 to 0.692 in the model, 0.692 in the run, which fails)
     - the bench of 7cf2d5f on release 4.0's RTL
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 95,934
     - release_5_0.rst
   * - trial syntheses at two to six lanes for the sizing rule (82,538 / 85,429 / 89,956 / 92,598 / 95,956 cells; two lanes chosen)
     - 3baa49f with N_LANES changed
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 82,538 (two lanes)
     - release_5_0.rst
   * - layout of the two-lane RTL, flow to GDS (7 minutes at 8 threads); floorplan check failed on utilization (67.8% against 74%), its target then set to 68%
     - 8dbd391
     - routed
     - +29.0
     - 0
     - +2.0
     - 5
     - 0
     - 82,516
     - release_5_0.rst
   * - make signoff on that layout (SIGNOFF FAIL on the record check alone, 29 passed; own checks 9 of 9)
     - 8dbd391
     - sign-off
     - +29.4
     - 0
     - +2.0
     - n/a
     - 0
     - 82,516
     - release_5_0.rst
   * - record run, make signoff with --record on the same layout (SIGNOFF PASS, 29 checks; own checks 9 of 9; 67 min)
     - 8dbd391
     - sign-off
     - +29.4
     - 0
     - +2.0
     - n/a
     - 0
     - 82,516
     - release_5_0.rst
   * - make signoff with the release bars on a clean clone (SIGNOFF PASS, 30 checks, record 19 of 19; own checks 9 of 9; DEF and netlist equal to the record run's)
     - d924201
     - sign-off
     - +29.4
     - 0
     - +2.0
     - n/a
     - 0
     - 82,516
     - release_5_0.rst
   * - CI on a clean clone with the track_shower and counter_carry benches (CI PASS, 36 min; mutants keep 3 survivors, 31 of 31 mutants of the 1.75 GHz changes)
     - 0a6157a
     - routed
     - +29.0
     - 0
     - +2.0
     - 5
     - 0
     - 82,516
     - release_5_0.rst
