Release 1.2 by one command (R17, T20, A4)
==========================================

Release 1.2's layouts were first built and signed off step by step (runs
R15 to T19). Runs R17, T20 and A4 are one ``make signoff FLOW_CORES=8
PARTITION_SIGNOFF_CORES=6 SIGNOFF_CORES=8`` in a clean clone of commit
9cecf03 with an empty ``build/``, whose flow inputs are those of 5ecef86 and
b2ce8b3. It started at 03:05:31 UTC, beside the top's sign-off T19 (03:02 to
03:55) and T19's two antenna readings (03:06 to 05:06, one core each), and
ended with status 0 at 07:19:15 UTC, after 4 hours
14 minutes.

Both levels came out as in the step-by-step build. The partition's
``6_final.odb`` has R15's SHA-256 and its views the same digest, and the
top's ``6_final.odb``, ``6_final.def``, ``6_final.v`` and synthesis netlist
are T17's byte for byte, with a GDS that differs only in its dates
(``flow/scripts/gds_digest.py`` gives ``6872f763`` for both). T19's reading
of T17's GDS by ``make measure-antenna``, which this commit's recipe did not
yet hold, therefore stands for T20's GDS too.

.. list-table::
   :header-rows: 1

   * - Step
     - UTC
   * - partition to GDS and its views
     - 03:05 to 03:35
   * - top synthesis to GDS, beside the partition's sign-off R17
     - 03:37 to 05:05
   * - partition's sign-off R17
     - 03:35 to 05:02
   * - top's views and hand-off copy
     - 05:05 to 05:07
   * - top's sign-off T20, beside the measurements
     - 05:07 to 05:59
   * - measurements, pattern replay and stuck-at set A4, then the whole
       block's scan-shift power
     - 05:08 to 07:19

Stage times at eight threads, from ``make stage-times``: the partition 27.1
minutes (routing 17.4), the top 75.0 minutes (clock tree 15.3, routing
50.9), against T17's 63.9 minutes built with less beside it.

The two sign-offs::

    SIGNOFF PASS sic_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN crdsa_sic (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    figures: ... synth_cells=18266 cell_area_um2=3.9932e+05 wire_length_um=2.4627e+06 power_mw=151.85
             setup_slack_ns=0.31394 hold_slack_ns=0.073451

Mutants read 24 of 30 with the six survivors of ``signoff/pending``, and
control passes.

The measurements, from ``build/signoff/measure.log``::

    lengths: max 1013, min 1012, max/min 1.0010, spread 0.10% of the longest (2% allowed)  PASS
    lengths: max 1192, min 1190, max/min 1.0017, spread 0.17% of the longest (2% allowed)  PASS
    MEASURE utilization 53.8% 53.0%+-2.0 PASS
    MEASURE flat_timing_func_slow 0.200ns >=0ns PASS
    MEASURE flat_timing_func_fast 0.079ns >=0ns PASS
    MEASURE flat_timing_shift_slow 0.207ns >=0ns PASS
    MEASURE flat_timing_shift_fast 0.073ns >=0ns PASS
    MEASURE scan_power 22.10mW <31.10mW PASS
    MEASURE ir_flat_VDD 0.78% <=1.6% PASS
    MEASURE ir_flat_VSS 0.88% <=1.6% PASS
    MEASURE hold_buffers 0.38% <10.0% PASS
    MEASURE hold_buffers 0.99% <10.0% PASS
    check_views.py: sic_carrier PASS, 0 checks failed
    check_views.py: crdsa_sic PASS, 0 checks failed
    replay chain: REPLAY cycles 4833 compared 58258 mismatches 0  PASS
    replay capture: REPLAY cycles 5973 compared 67530 mismatches 0  PASS
    replay mbist: REPLAY cycles 2228 compared 69 mismatches 0  PASS
    whole block: 1139178 faults, 1107316 detected, test coverage 97.74%, fault coverage 97.20%
    879 patterns (878 capture, 1 reset) in 17 files, 1070685 vectors, 42.827 ms at 25 MHz
    as one sequence 1051597 vectors, 42.064 ms at 25 MHz
    ATPG REPLAY PASS
    GRADER CHECK PASS
    MEASURE scan_power_block 104.30mW <151.85mW PASS

The stuck-at set A4 is A3's: the netlists' digest is ``591610ee`` in both,
and the pattern list is the same file byte for byte. The whole list
replayed with 0 mismatches in 17 files, and the grader agreed with the
replay on 240 of 240 sampled faults.

CI (run C8): ``bash .ci/run`` on a clean clone of 55ab3f7 with this
commit's ``.ci/run``, an empty HOME and a PATH of the system's folders
alone, passed in 968 s (07:21:40 to 07:37:48 UTC). With no pytest in the
system's Python and pip refused there, the script installed Debian's
``python3-pytest``.

Open: the top's mutants (``signoff/pending``), the top's extra DRC rules and
density, transition faults, as the README lists.
