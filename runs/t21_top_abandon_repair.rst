The top laid out again for the abandon repair, and its first sign-off (T21)
==========================================================================

T21 is the top laid out again from synthesis on commit d930f6f, whose RTL
takes a writer's abandon as a frame event once for each abandoned frame, on
the partition's databases of run R16 (unchanged). The step-by-step build ran
the top half of ``make signoff`` (top views, the top to GDS and its views,
the hand-off copy, then the top's recorded sign-off beside the scan shift,
clock report, measurements, view check, pattern replay, stuck-at patterns
and stage times) with ``FLOW_CORES=8``, from 08:14 UTC. The top's stages
took 56.6 minutes at eight threads (routing 38.5). The detailed router left
0 violations, and the flow's final report reads setup +0.58 ns.

The first sign-off run of the top was stopped by hand in its first minutes:
the bench then had 13 runs against the 12 that the design description
allows (a function-only run had read ``bench/runs: 13 runs (at most 12)``),
and the new case was moved into run ``burst_rules`` (commit of the bench
change). The second, ``signoff run signoff/crdsa_sic.toml --record --out
build/signoff/crdsa_sic -j 10`` from 10:22 UTC on the unchanged layout,
reads::

    PASS  lvs          11 of 11 items passed, 1325 s
    PASS  bench        18 of 18 items passed, 1385 s
    PASS  slack        78 of 78 items passed, 1578 s
    PASS  drc          3 of 3 items passed, 1879 s
    PASS  ir           2 of 2 items passed, 1924 s
    OPEN  mutants      1 of 2 items passed, 2676 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
    FAIL  levels       0 of 1 items passed, 0 s
            fail sic_carrier: build/signoff/sic_carrier/report.json says PASS, but changed since: rtl/replica_scheduler.sv, rtl/crdsa_sic.sv
    SIGNOFF FAIL crdsa_sic (not signed off): 28 passed; failed: levels; open: mutants; ...
    figures: ... synth_cells=18228 cell_area_um2=4.1161e+05 wire_length_um=2.5265e+06 power_mw=152.22
             setup_slack_ns=0.42763 hold_slack_ns=0.089142

``levels`` fails because the partition's report (R16) was made before the
top's RTL change, as in T17: the partition's sign-off has to run again on
the unchanged partition, and the top's after it. Neither was run before the
session's landing time.

Mutants: the draw follows the RTL, and on this RTL it again holds the burst
receiver's mutant 16 (``malformed`` set to 1 while words are discarded). Its
proof by the command ran into the command's CPU limit of 20 s with an empty
log, so it counts as a survivor, where T19 read it as proved equivalent.
Every symbol word follows a header word, which loads ``malformed``, so the
mutant changes no port (see ``signoff/pending``). The new case caught mutant
1 of the draw (``u_part3.u_job.header`` stuck at 1). The other six
survivors are those of T19.

Measurements (``build/signoff/measure.log``), every one on T21's databases
and R16's partition:

- scan shift: 16 chains of 1,190 to 1,192 flops all shift; the partition's
  4 chains shift.
- utilization 53.8%; flat timing +0.232 ns slow and +0.079 ns fast in every
  mode; flat IR 0.73% VDD, 0.76% VSS; hold buffers 0.38% (partition) and
  1.67% (top); scan-shift power 22.10 against 31.10 mW (partition) and
  104.60 against 152.22 mW (block).
- view check 0 failures at both levels; pattern replay 58,258, 67,530 and
  69 bits, no mismatch; stuck-at 884 patterns, test coverage 97.73% (top
  95.00%, partitions 98.14%), replay passes.
- ``make measure-antenna`` FAILS: in the stricter reading 12 gate shapes
  stand above 200 and 4 above 220, worst 230.1 at (3266.8, 1287.9) and
  224.6 at (1629.3, 2240.5), both inputs at the top; 203.8 and 201.5 are the
  partition's inputs of T19. The make target therefore reported ``make
  target failed: measure``.

.. image:: images/t21_routed.png
   :width: 600
   :alt: routed top of run T21

The partition's sign-off again (R18)
------------------------------------

``signoff run signoff/sic_carrier.toml --record --out
build/signoff/sic_carrier -j 14`` on R16's unchanged partition and the
current RTL, 14:21 to 15:07 UTC, alone: ``SIGNOFF PASS sic_carrier: 29
passed``, as R16. The top's sign-off on T21's layout ran after it (T22, ``signoff run
signoff/crdsa_sic.toml --record --out build/signoff/crdsa_sic -j 14``,
15:07 to 15:46 UTC, alone)::

    OPEN  mutants      1 of 2 items passed, 1953 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF OPEN crdsa_sic (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

``levels`` passes now, and every other figure is that of T21's sign-off.

Open
----

- Mutants at the top, 23 of 30 (``signoff/pending``).
- Antennas in the stricter reading: two top-level inputs above 220.
- The top's DRC leaves out the kit's extra rules and density, as before.
