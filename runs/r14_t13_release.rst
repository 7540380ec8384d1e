Release 1.1: ``make signoff`` with the stuck-at patterns (R14, T13, A2)
=======================================================================

Release 1.1 was made as ``make signoff FLOW_CORES=8
PARTITION_SIGNOFF_CORES=8 SIGNOFF_CORES=8`` in a clean clone of commit
2e253ca, started at 07:58:49 UTC. It adds ``make atpg`` to the
measurements of ``make signoff`` and changes no flow input: the RTL,
constraints, flow settings and sign-off configuration are those of release
1.0 (commit 9487156).

The clone's ``build/`` held both levels from ``make handoff FLOW_CORES=8``
of commit 7352f7f (flow inputs equal to 9487156's) into an empty
``build/``, 05:54:25 to 07:22:41 UTC on the same machine, after which the
clone was moved to 2e253ca with ``git pull``. The stuck-at engine's digest
of those netlists, ``f2fcb69e``, is the one it gave the netlists of a build
of 9487156 on an earlier machine.

Result
------

``make signoff`` ended with status 0 at 10:29:52 UTC (2 hours 31 minutes).

- Partition ``sic_carrier`` (R14): SIGNOFF PASS, 29 checks, every figure
  equal to R13's (setup +0.0961 ns, hold +0.0789 ns, 28.848 mW)::

    SIGNOFF PASS sic_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- Top ``crdsa_sic`` (T13): SIGNOFF OPEN, 29 checks pass, mutants open at 23
  of 30 with the same seven survivors; every figure equal to T12's (setup
  +0.1373 ns, hold +0.0083 ns, 149.76 mW, 2.327e+06 um of wire)::

    SIGNOFF OPEN crdsa_sic (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

``signoff run --record`` wrote ``runs/signoff.csv`` of both levels, and it
is unchanged against release 1.0's. The sign-off command is version 1.6d.

The top laid out again
----------------------

The partition stood as built, but the top was laid out again from its
synthesis::

    partition views changed, the top is laid out again

The flow's finishing step merges the GDS on every run (its klayout check is
a phony target), and KLayout writes the time of writing into the library
and structure headers. The digest of the partition's views by which the top
decides to keep its layout took the whole GDS, so the re-merged partition
GDS, 1,224 bytes apart from the morning's and all of them in dates, read as
a changed view. Commit 6fc754a digests the GDS with those dates zeroed
(``flow/scripts/gds_digest.py``); both GDS files give the same digest
there, a file with one byte changed gives another and a cut file fails.

The second layout of the top is the first's. Against the ``make handoff``
build:

.. list-table::
   :header-rows: 1

   * - File of the top
     - Compared
   * - ``6_final.v``, ``6_final.odb``, ``6_final.def``
     - equal byte for byte
   * - ``6_final.spef``
     - equal but the ``*DATE`` line
   * - ``6_final.gds``
     - equal but the header dates (same date-free digest ``90caa4c2``)

So the databases of release 1.1 are release 1.0's, and the layout picture
is T10's (``images/t10_crdsa_sic_routed.png``).

Measurements
------------

From ``build/signoff/measure.log``, each as in T12 unless stated:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - scan shift, partition and top
     - 4 of 4 chains (0.10%) and 16 of 16 chains (0.17%), SCAN PASS
   * - partition clock report
     - register insertion 1.785 / 1.136 / 0.773 ns, frame-store lead 1.072 /
       0.663 / 0.440 ns
   * - partition utilization
     - 53.8%, PASS
   * - flat timing
     - func and mbist +0.037 ns slow, +0.008 ns fast; shift and capture
       +0.166 ns slow, +0.079 ns fast; every session PASS
   * - scan-shift power of ``u_part0``
     - 22.10 mW against 31.10 mW, PASS
   * - flat IR drop
     - 0.65% VDD, 0.79% VSS, PASS
   * - hold-buffer area
     - partition 0.38%, top 0.80%, PASS
   * - view check
     - partition PASS, top PASS (3,630 arcs)
   * - release sets' replay
     - chain 58,060, capture 67,292 and mbist 69 bits, no mismatch
       (IDCODE 0x1C0D5001, done, no fail bit, 10,253 cycles); 1,142 s
   * - stuck-at patterns (A2), new
     - 878 patterns, test coverage 97.73% (top 94.91%, partitions 98.14%),
       fault coverage 97.21%; 17 files replay without a mismatch; grader
       check 120 of 120 detected and 120 of 120 undetected agree; the
       replay's self-check fails each bad input; ATPG GRADE PASS, ATPG
       REPLAY PASS, GRADER CHECK PASS, ATPG REPLAY SELF-CHECK PASS
   * - whole-block scan-shift power
     - 103.60 mW against 149.76 mW, PASS

Stuck-at patterns (A2)
----------------------

``make atpg`` ran from 10:01 to about 10:21 UTC, beside nothing but its own
steps. Every figure is run A1's: the same pattern file (878 patterns,
41.875 ms at 25 MHz), the same coverage table and the same sample
(seed 20261223)::

    generation ended: 878 patterns, 97.509% of the simulated faults, 24571 untestable in the test view (49 s)
    redundancy claims: 1383, contradicted by 64 blocks of random patterns with every input free: 0
    undetected: 4312 possibly detected, 0 testable, 19057 untestable in the test view, 1277 redundant, 2135 aborted, 0 not classified (37 s)
    whole block: 1136258 faults, 1104609 detected, test coverage 97.73%, fault coverage 97.21%
    17 files, 878 patterns, 1065910 vectors (42.64 ms at 25 MHz), 14870005 bits compared, 0 mismatches
    machine time 339.6 s CPU, 339.7 s wall summed over the files, 65.0 s elapsed at 6 jobs, 3138 vectors/s a job
    detected: 120 agree, 0 disagree
    undetected: 120 agree, 0 disagree
    155 patterns fault-free and 240 faults replayed in 98.0 s at 6 jobs, 525.1 s CPU

The replay's simulation took 102 s to build, and the grader check's, with
its 240 selectable sites, 167 s.

Stage times
-----------

From ``make stage-times``, minutes at 8 threads. The partition's are from
the ``make handoff`` build, with nothing beside it; the top's are from its
second layout in this run, beside the partition's sign-off:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``sic_carrier``
     - ``crdsa_sic`` (T13)
   * - synthesis
     - 0.5
     - 0.3
   * - floorplan
     - 0.3
     - 0.2
   * - placement
     - 3.7
     - 2.4
   * - clock tree
     - 1.4
     - 9.6
   * - routing
     - 14.0
     - 25.8
   * - finishing
     - 1.9
     - 2.9
   * - total
     - 21.8
     - 41.1

Wall-clock times (UTC): partition views 07:59:52 and its sign-off (8
cores) to 08:34:55, beside the top's second layout; top GDS 08:51:20; the
top's sign-off (8 cores) to 09:24, beside the scan shift, clock
report and measurements; release sets' replay to about 10:01; ``make atpg``
to about 10:21; stage times and the whole block's scan-shift power to
10:29:52.

Not run
-------

The top's DRC leaves out the kit's extra rules and both levels leave out
density, as in release 1.0. Transition faults were not graded.
