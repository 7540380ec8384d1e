Partition sign-off from a fresh clone (R6)
==========================================

Run R6 is the whole ``signoff run signoff/sic_carrier.toml --record`` (5
cores, 118 minutes) made in a fresh clone of commit ab84342, on the routed
partition of run R5, whose inputs have not changed since. It reads the bench
with the checks added in run B3 and the ``[[extra_bench]]`` that runs the
bench's other eleven runs over the partition. The run ended::

    PASS  drc          3 of 3 items passed, 7027 s
    PASS  lvs          10 of 10 items passed, 5810 s
    PASS  slack        78 of 78 items passed, 6247 s
    PASS  mutants      2 of 2 items passed, 7056 s
            note: all: 76.7% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS sic_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R6
   * - verdict
     - SIGNOFF OPEN (mutants 23 of 30)
     - SIGNOFF PASS (mutants 26 of 30)
   * - setup and hold slack
     - +0.096 and +0.079 ns
     - +0.096 and +0.079 ns
   * - power at the workload, typical
     - 28.87 mW
     - 28.85 mW
   * - bench cycles of the workload run
     - 44,071
     - 44,273

The workload run is longer by 202 cycles because of the reads that the new
checks add at its end. The mutant figure holds only with the extra bench: a
``--release`` run counts the design's own bench alone, where the partition
reads 76.7% against 85%. The run's figures are in ``runs/signoff.csv``.
