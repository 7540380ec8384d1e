Runs
====

One row per run that decided something. WNS and TNS are setup at the slow
corner (1.08 V, 125 C) with 5% derates and 0.3 ns uncertainty, hold is the
worst hold slack at the fast corner, both in ns. Placement runs use ideal
clocks. Area is the standard-cell area in um2 without fill. A dash means that
the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - P1
     - 14093e7
     - sic_carrier
     - detailed placement
     - +0.16
     - 0
     - -
     - -
     - -
     - -
     - :doc:`p1_p3_partition_trial_placement`
   * - P2
     - 005856f
     - sic_carrier
     - detailed placement
     - +0.14
     - 0
     - -
     - -
     - -
     - -
     - :doc:`p1_p3_partition_trial_placement`
   * - P3
     - b1ca963
     - sic_carrier
     - detailed placement (``make ci-place``, clean clone)
     - +0.13
     - 0
     - -0.27
     - -
     - -
     - 556,017
     - :doc:`p1_p3_partition_trial_placement`
   * - T1
     - 111a1e6
     - crdsa_sic
     - floorplan
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`t1_top_floorplan`
   * - B1
     - 6c958d4
     - crdsa_sic
     - ``signoff run --only lock,design,bench``
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`b1_bench`
   * - R1
     - 6760a05
     - sic_carrier
     - GDS
     - +0.037
     - 0
     - +0.067
     - 0
     - 0
     - -
     - :doc:`r1_r3_partition_routing`
   * - R2
     - d624f80
     - sic_carrier
     - GDS
     - +0.097
     - 0
     - +0.085
     - 0
     - 0
     - 574,376
     - :doc:`r1_r3_partition_routing`
   * - R3
     - d624f80
     - sic_carrier
     - GDS, views, whole sign-off (DRC unfinished)
     - +0.092
     - 0
     - +0.078
     - 0
     - 0
     - 574,867
     - :doc:`r1_r3_partition_routing`
   * - B2
     - bc50807
     - crdsa_sic
     - bench and mutants, twelve runs
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`b2_mutants`
   * - T2
     - 9bf1521
     - crdsa_sic
     - GDS (flow's own timing, views of R3)
     - +0.51
     - 0
     - -0.054
     - 0
     - 0
     - 384,081
     - :doc:`t2_top_routing`
   * - C1
     - 9bf1521
     - both
     - ``.ci/run`` on a clean clone, empty HOME
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c1_ci`
   * - R4
     - 0aa654d
     - sic_carrier
     - GDS, whole sign-off: all checks pass but mutants
     - +0.114
     - 0
     - +0.006
     - 0
     - 0
     - 561,183
     - :doc:`r4_partition_signoff`
   * - R5
     - 310a69f
     - sic_carrier
     - GDS from a clean build, whole sign-off: all checks pass but mutants
     - +0.096
     - 0
     - +0.079
     - 0
     - 0
     - 560,030
     - :doc:`r5_partition_rebuild`
   * - T3
     - 45afebb
     - crdsa_sic
     - GDS on the R5 views, first whole sign-off run: fails
     - -0.251
     - -0.295
     - -0.119
     - 0
     - not run
     - 386,320
     - :doc:`t3_top_first_signoff`
   * - T4
     - 205df51
     - crdsa_sic
     - GDS with post-route repair, whole sign-off run: slack passes, fails
       crossings, electrical, routing
     - +0.59 (flow)
     - 0
     - +0.059 (flow)
     - 0
     - 9,871 minimum-area
     - 390,076
     - :doc:`t4_top_route_repair`
   * - C2
     - b331109
     - both
     - ``.ci/run`` on a clean clone, empty HOME: passes (34 minutes, with a
       sign-off run sharing the machine)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c1_ci`
   * - B3
     - e18e130
     - both
     - bench, coverage and mutants; the partition with the bench's other runs
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`b3_mutants`
   * - T5
     - 7eb5ad5
     - crdsa_sic
     - GDS after the AHB reset change, clock tree balanced on the partitions'
       mean at both corners; sign-off in two parts from a fresh clone
     - +0.27 (flow)
     - 0
     - 8 endpoints below 0 (flow)
     - 0
     - 0 (router)
     - 406,818
     - :doc:`t5_top_rebuild`
   * - C3
     - 7eb5ad5
     - both
     - ``.ci/run`` on a clean clone, empty HOME, 3 cores for each half:
       passes (61 minutes, with a top flow and a sign-off run sharing the
       machine)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c1_ci`
   * - R6
     - ab84342
     - sic_carrier
     - whole sign-off from a fresh clone on the R5 layout: SIGNOFF PASS
     - +0.096
     - 0
     - +0.079
     - 0
     - 0
     - 560,033
     - :doc:`r6_partition_signoff`
   * - B4
     - 7a9c0a9, 323a771
     - both
     - bench, coverage and mutants; the partition's twelve runs in its own
       bench, with gate-level simulation; a test-mode reset check
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`b4_mutants`
   * - R7
     - b79f9d8
     - sic_carrier
     - whole sign-off from a fresh clone, own bench with all twelve runs:
       SIGNOFF PASS
     - +0.096
     - 0
     - +0.079
     - 0
     - 0
     - 560,033
     - :doc:`r7_partition_signoff`
   * - T6
     - dc70226 (flow), b79f9d8 (sign-off)
     - crdsa_sic
     - GDS after design review P5, balance on the partitions' extracted
       insertion, post-route rounds; whole sign-off from a fresh clone
     - +0.41 (flow)
     - 0
     - +0.014 (flow)
     - 0
     - 0 (router)
     - 385,255
     - :doc:`t6_top_balance`
   * - C4
     - ccfdfee
     - both
     - ``.ci/run`` on a clean clone, empty HOME, 3 cores for each half:
       passes (65 minutes, beside the top's sign-off run and measurements)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c1_ci`
   * - R8
     - b095f1b
     - sic_carrier
     - release attempt, ``make signoff`` from a clean checkout with an empty
       ``build/``: built and signed off, SIGNOFF PASS (as R7)
     - +0.096
     - 0
     - +0.079
     - 0
     - 0
     - 560,033
     - :doc:`r8_t7_release_attempt`
   * - T7
     - b095f1b, 42ad248 (post-route stage)
     - crdsa_sic
     - release attempt's top: stopped in the post-route stage's reroute;
       taken on from global routing with the stage corrected, GDS; partial
       sign-off (21 checks pass, no DRC); flat timing passes
     - +0.171 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 0
     - not run (router 0)
     - 387,220
     - :doc:`r8_t7_release_attempt`
   * - R9
     - c042ae1
     - sic_carrier
     - second release attempt, ``make signoff`` from a clean checkout with an
       empty ``build/``: built and signed off, SIGNOFF PASS (as R8, bit for
       bit)
     - +0.096
     - 0
     - +0.079
     - 0
     - 0
     - 560,033
     - :doc:`r9_t8_release_attempt`
   * - T8
     - c042ae1
     - crdsa_sic
     - second release attempt's top: GDS through the post-route stage, whose
       third check still misses setup; whole sign-off fails on slack and
       electrical
     - -0.800 (sign-off)
     - -20.85
     - +0.078 (sign-off)
     - 0
     - not finished, 7 of 9 decks 0 (router 0)
     - see record
     - :doc:`r9_t8_release_attempt`
   * - E1
     - 5e2ad64
     - crdsa_sic
     - trial of the engineering-change post-route stage on T8's global route:
       routing stage in 41 minutes, one change of 19 cells; sign-off's slack
       and electrical checks pass on its routed database
     - +0.065 (sign-off)
     - 0
     - +0.008 (sign-off)
     - 0
     - not run (router 0)
     - see record
     - :doc:`r10_t9_release`
   * - R10
     - 5e2ad64
     - sic_carrier
     - third release attempt, ``make signoff`` from a clean checkout with an
       empty ``build/``: SIGNOFF PASS (as R8 and R9, byte for byte)
     - +0.096
     - 0
     - +0.079
     - 0
     - 0
     - 560,033
     - :doc:`r10_t9_release`
   * - T9
     - 5e2ad64
     - crdsa_sic
     - third release attempt's top: built in 84 minutes; sign-off passes slack,
       electrical and every finished check, mutants and two DRC decks
       unfinished at the session's end; flat timing -0.035 ns
     - +0.065 (sign-off)
     - 0
     - +0.008 (sign-off)
     - 0
     - not finished, 3 of 9 decks 0 (router 0)
     - see record
     - :doc:`r10_t9_release`
   * - E2
     - 05736f3
     - crdsa_sic
     - trial of the post-route stage that repairs to +0.15 ns, from T9's
       global route: two changes, sign-off's slack and electrical pass on its
       routed database; flat timing of func and mbist +0.037 / +0.008 ns
     - +0.137 (sign-off)
     - 0
     - +0.008 (sign-off)
     - 0
     - not run (router 0)
     - see record
     - :doc:`r10_t9_release`
   * - R11
     - d8705aa
     - sic_carrier
     - release 1.0, ``make signoff`` from a clean checkout with an empty
       ``build/``: SIGNOFF PASS (as R8 to R10)
     - +0.096
     - 0
     - +0.079
     - 0
     - 0 (extra rules included)
     - 560,033
     - :doc:`r11_t10_release`
   * - T10
     - d8705aa
     - crdsa_sic
     - release 1.0's top: built in 43 minutes, whole sign-off SIGNOFF OPEN
       (29 checks pass, mutants 23 of 30 open); every measurement passes,
       flat timing +0.008 ns
     - +0.137 (sign-off)
     - 0
     - +0.008 (sign-off)
     - 0
     - 0 (main deck; extra rules not run)
     - 385,170
     - :doc:`r11_t10_release`
   * - DX1
     - f4366b8
     - crdsa_sic
     - the DRC check alone with the kit's extra rules on T10's GDS: eight of
       nine parts ended with 0 markers, the latch-up part not ended after 4
       hours when the machine was replaced; no verdict
     - -
     - -
     - -
     - -
     - 8 of 9 parts 0, latch-up not ended
     - -
     - :doc:`r11_t10_release`
   * - R12
     - 2f3eccc
     - sic_carrier
     - repeat of release 1.0's ``make signoff``: SIGNOFF PASS with R11's
       figures, database identical to R11's; the run was cut short in its
       last step with its machine
     - +0.096
     - 0
     - +0.079
     - 0
     - 0 (extra rules included)
     - 560,033
     - :doc:`r11_t10_release`
   * - T11
     - 2f3eccc
     - crdsa_sic
     - the repeat's top: SIGNOFF OPEN with T10's figures (mutants 23 of 30),
       database identical to T10's; no exit status
     - +0.137 (sign-off)
     - 0
     - +0.008 (sign-off)
     - 0
     - 0 (main deck; extra rules not run)
     - 385,170
     - :doc:`r11_t10_release`
   * - R13
     - 9487156
     - sic_carrier
     - release 1.0, ``make signoff`` from a clean checkout with an empty
       ``build/``, ended with status 0: SIGNOFF PASS, every figure as R11
     - +0.096
     - 0
     - +0.079
     - 0
     - 0 (extra rules included)
     - 560,033
     - :doc:`r13_t12_release`
   * - T12
     - 9487156
     - crdsa_sic
     - release 1.0's top: SIGNOFF OPEN (29 checks pass, mutants 23 of 30
       open), every figure as T10; every measurement passes, whole-block
       scan-shift power 103.60 against 149.76 mW
     - +0.137 (sign-off)
     - 0
     - +0.008 (sign-off)
     - 0
     - 0 (main deck; extra rules not run)
     - 385,170
     - :doc:`r13_t12_release`
   * - C4
     - 7605771
     - both
     - ``bash .ci/run`` on a clean clone, no HOME, defaults (function half
       at 12 cores): passes in 801 s beside release 1.0's last measurements
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c1_ci`
   * - C5
     - afeedb4
     - both
     - ``bash .ci/run`` on a clean clone, no HOME, defaults, idle machine:
       passes in 801 s
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c1_ci`
   * - A1
     - 2e253ca
     - both
     - stuck-at patterns on the release netlists: 878 patterns, test
       coverage 97.73% of the whole block, replay without mismatch, grader
       check 240 of 240 after two failed samples
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`a1_stuck_at`
   * - R14
     - 2e253ca
     - sic_carrier
     - release 1.1, ``make signoff`` from a clean checkout on the build of
       7352f7f (same flow inputs), ended with status 0: SIGNOFF PASS, every
       figure as R13
     - +0.096
     - 0
     - +0.079
     - 0
     - 0 (extra rules included)
     - 560,033
     - :doc:`r14_t13_release`
   * - T13
     - 2e253ca
     - crdsa_sic
     - release 1.1's top, laid out again and equal to T12's byte for byte
       but dates: SIGNOFF OPEN (mutants 23 of 30), every figure as T12;
       every measurement passes; stuck-at run A2 as A1
     - +0.137 (sign-off)
     - 0
     - +0.008 (sign-off)
     - 0
     - 0 (main deck; extra rules not run)
     - 385,170
     - :doc:`r14_t13_release`
   * - C6
     - 6fc754a
     - both
     - ``bash .ci/run`` on a clean clone, empty environment but PATH and the
       kit and flow variables, idle machine: passes in 684 s, the stuck-at
       engine's self-check included
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`c1_ci`
   * - R15
     - 31c0717
     - sic_carrier
     - partition built into an empty ``build/`` on this machine and signed
       off: SIGNOFF PASS, 29 checks, every figure as R13
     - +0.096 (sign-off)
     - 0
     - +0.079 (sign-off)
     - 0
     - 0 (extra rules included)
     - 560,033
     - :doc:`r15_t18_release`
   * - T14
     - 7c7131c
     - crdsa_sic
     - top after the reset repairs: logic spread along the strip under the
       notch, global routing stopped with 12,000 gcells of overflow
     - -
     - -
     - -
     - 12,000
     - -
     - -
     - :doc:`t14_t16_top_placement`
   * - T15
     - 7c7131c
     - crdsa_sic
     - strip blocked beyond a 200 um pocket: placed HPWL 2.33 m; clock tree
       stage stopped, 22 leaf buffers not legalized (DPL-0036)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`t14_t16_top_placement`
   * - T16
     - 7c7131c
     - crdsa_sic
     - trial on T15's placement without the tree builder's obstruction
       handling: tree balanced within 0.1 ns, global routing without overflow
     - -
     - -
     - -
     - 0
     - -
     - -
     - :doc:`t14_t16_top_placement`
   * - C7
     - 6cd4b91
     - both
     - ``bash .ci/run`` on a clean clone, empty environment but PATH and the
       kit and flow variables, beside the top's routing: passes in 1,067 s,
       the reset-as-data check included
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r15_t18_release`
   * - T17
     - 5ecef86, b2ce8b3
     - crdsa_sic
     - release 1.2's top from synthesis: routed without overflow or router
       violation; first sign-off failed only ``levels`` (partition report
       older than the top's RTL); every measurement passes
     - +0.314 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (main deck; extra rules not run)
     - 399,322
     - :doc:`r15_t18_release`
   * - R16
     - 5ecef86
     - sic_carrier
     - the unchanged partition signed off again on the final RTL, which its
       bench reads: SIGNOFF PASS, 29 checks, every figure as R13
     - +0.096 (sign-off)
     - 0
     - +0.079 (sign-off)
     - 0
     - 0 (extra rules included)
     - 560,033
     - :doc:`r15_t18_release`
   * - A3
     - b8fc366
     - both
     - stuck-at set of T17's netlists: 879 patterns, 97.74% test coverage;
       the first replay failed 2 bits (tdo and the flop ahead of it loaded
       apart), after the fix 0 mismatches and the grader check 240 of 240
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r15_t18_release`
   * - T18
     - 5ecef86, b2ce8b3
     - crdsa_sic
     - T17's sign-off repeated while R16 rewrote the partition's report:
       levels passes, but lvs and drc ran without it (16,384 metal1_pin
       off-grid markers inside u_part2 read flat); SIGNOFF FAIL, to be run
       again alone
     - +0.314 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 16,384 (partition read flat)
     - 399,322
     - :doc:`r15_t18_release`
   * - T19
     - 5ecef86, b2ce8b3
     - crdsa_sic
     - T17's sign-off alone after R16: SIGNOFF OPEN, 29 checks pass, mutants
       24 of 30 open; T18's off-grid markers traced to the kit's frame-store
       macro read flat; stricter antenna reading of the GDS, 3 inputs up to
       203.8 against 200, none above 220
     - +0.314 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (main deck; extra rules not run)
     - 399,322
     - :doc:`t19_top_signoff`
   * - R17
     - 9cecf03
     - sic_carrier
     - release 1.2 by one ``make signoff`` from an empty ``build/``: the
       partition byte for byte R15's, SIGNOFF PASS, 29 checks
     - +0.096 (sign-off)
     - 0
     - +0.079 (sign-off)
     - 0
     - 0 (extra rules included)
     - 560,033
     - :doc:`r17_t20_release`
   * - T20
     - 9cecf03
     - crdsa_sic
     - the same run's top, byte for byte T17's (GDS but its dates):
       SIGNOFF OPEN, 29 checks pass, mutants 24 of 30; every measurement
       passes; the run ended with status 0 after 4 hours 14 minutes
     - +0.314 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (main deck; extra rules not run)
     - 399,322
     - :doc:`r17_t20_release`
   * - A4
     - 9cecf03
     - both
     - the same run's stuck-at set: A3's 879 patterns and 97.74% test
       coverage, replay 0 mismatches, grader check 240 of 240
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r17_t20_release`
   * - C8
     - 55ab3f7
     - both
     - ``bash .ci/run`` on a clean clone with its Debian-install fallback for
       pytest, empty HOME and a PATH without the user's Python, so the
       system's Python 3.13 ran the tests: passes in 968 s
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`r17_t20_release`
   * - T21, T22
     - d930f6f and its bench change
     - crdsa_sic
     - the top laid out again for the abandon repair on R16's partition:
       sign-off FAIL on levels (the partition's report predates the RTL
       change); after R18, T22 reads SIGNOFF OPEN, 29 pass, mutants 23 of 30; flat
       timing +0.232/+0.079; stricter antenna reading fails, 4 shapes above
       220 (worst 230.1)
     - +0.428 (sign-off)
     - 0
     - +0.089 (sign-off)
     - 0
     - 0 (main deck; extra rules not run)
     - 411,610
     - :doc:`t21_top_abandon_repair`
   * - R18
     - 558a827
     - sic_carrier
     - R16's partition signed off again on the current RTL, alone: SIGNOFF
       PASS, 29 checks
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`t21_top_abandon_repair`
   * - T23
     - f48c169 to 3dd217d
     - crdsa_sic
     - the top laid out again for the frame-restart repair, with diodes at
       the top memories' inputs and at gates that the routed repair adds on
       partition nets; route stage run twice (the first added 200 needless
       diodes); 0 overflow; stricter antenna reading 0 shapes above 220
       (worst 213.0)
     - +0.50 (flow)
     - 0
     - +0.042 (route check)
     - 0
     - 0
     - -
     - :doc:`t23_top_restart_repair`
   * - R19
     - 3dd217d
     - sic_carrier
     - R16's partition signed off in ``make signoff``: SIGNOFF PASS, 29 checks
     - +0.096 (sign-off)
     - 0
     - -
     - -
     - 0
     - -
     - :doc:`t23_top_restart_repair`
   * - T24
     - 3dd217d
     - crdsa_sic
     - T23's layout signed off in ``make signoff``: SIGNOFF OPEN, 29 checks
       pass, mutants 24 of 30
     - +0.365 (sign-off)
     - 0
     - +0.086 (sign-off)
     - 0
     - 0 (main deck; extra rules not run)
     - 398,729
     - :doc:`t23_top_restart_repair`
