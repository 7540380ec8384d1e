Partition sign-off with its own bench (R7)
==========================================

Run R7 is the whole ``signoff run signoff/sic_carrier.toml --record`` (5
cores, 105 minutes) made in a fresh clone of commit b79f9d8, the commit of
the top's sign-off run T6, on the routed partition of run R5. Since run B4
the partition's own bench holds all twelve bench runs and there is no extra
bench, so every figure below is what a release counts. The views were
written again from constraints without driving cells (run T6), and the
partition's layout is unchanged. The run ended::

    PASS  lvs          10 of 10 items passed, 1470 s
    PASS  bench        15 of 15 items passed, 4208 s
    PASS  slack        78 of 78 items passed, 4274 s
    PASS  gatesim      24 of 24 items passed, 4972 s
    PASS  mutants      2 of 2 items passed, 5576 s
    PASS  drc          3 of 3 items passed, 6310 s
    SIGNOFF PASS sic_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - mutants, all and control
     - 26 of 30 with the extra bench (76.7% by the own bench)
     - 26 of 30 (86.7%) and 16 of 20 (80%), own bench
   * - coverage, lines and branches
     - not recorded
     - 99.2% and 98.6%
   * - setup and hold slack
     - +0.096 and +0.079 ns
     - +0.096 and +0.079 ns
   * - clock latency and skew (sign-off's figures)
     - -
     - 1.957 and 0.234 ns
   * - power at the workload, typical
     - 28.85 mW
     - 28.85 mW
   * - IR drop
     - 0.070%
     - 0.070%

The survivors over all modules are the readout's slot-abort event and its
pair compare, the first stage of the reset synchronizer and the job-done
event's ``~stop`` term (run B4 gives the reasons). In run B4 a CORDIC carry
took the fourth place, left undecided on a loaded machine, so the draw's
fourth survivor depends on the time its proof gets.
The mutant figure stands exactly at the bar. The run's figures are in
``runs/signoff.csv``.
