Release 1.0: ``make signoff`` from a clean checkout ending with status 0 (R13, T12)
====================================================================================

Release 1.0 was made again as ``make signoff FLOW_CORES=8
PARTITION_SIGNOFF_CORES=4 SIGNOFF_CORES=8`` in a fresh clone of commit
9487156 with an empty ``build/`` and the locked limits beside the clone,
started at 21:32:16 UTC on a newly provided machine. The flow's inputs, the
RTL, the constraints and the sign-off configuration of 9487156 are those of
d8705aa (runs R11 and T10); 2f3eccc changed only how ``make signoff`` marks
a failed target and added the whole block's scan-shift power, and the
commits after it changed records and documents. The run was made so that
the release's ``make signoff`` ends with status 0 (R11/T10 ended with status
2 on the old marker, and the repeat R12/T11 was cut short with its machine;
see the record of runs R11 and T10).

A first start on commit dc6be60 at 20:03 was stopped at 21:32: its clone had
no locked limits beside it, so both levels' ``lock`` check read "not
applicable" (the partition's sign-off had ended SIGNOFF PASS with 28 checks
and ``lock`` not applicable). It is not counted as a run.

Result
------

``make signoff`` ended with status 0 at 00:42:50 UTC.

- Partition ``sic_carrier`` (R13): SIGNOFF PASS, 29 checks, every figure of
  the sign-off line equal to R11's::

    SIGNOFF PASS sic_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=33462 die_area_um2=2.1999e+06 core_area_um2=2.1747e+06 cell_area_um2=5.6003e+05
             wire_length_um=1.9147e+06 power_mw=28.848 period_ns=9.52 setup_slack_ns=0.0961 hold_slack_ns=0.078876

- Top ``crdsa_sic`` (T12): SIGNOFF OPEN, 29 checks pass, mutants open at 23
  of 30 with the same seven survivors; every figure equal to T10's::

    SIGNOFF OPEN crdsa_sic (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    figures: ... synth_cells=18103 die_area_um2=1.4301e+07 core_area_um2=1.4235e+07 cell_area_um2=3.8517e+05
             wire_length_um=2.327e+06 power_mw=149.76 period_ns=9.52 setup_slack_ns=0.1373 hold_slack_ns=0.008324

  From T12's ``report.json``: IR drop 0.441% (5.293 mV), 0 DRC markers
  (main deck), 0 router violations, 160,314 vias, 2,327,015 um of wire,
  clock power 19.96 mW, the four partitions 115.55 mW. The post-route stage
  printed T10's lines, round for round (round 2: hold 0.001, setup 0.154 ns,
  no slew or capacitance miss).

The routed top is T10's layout figure for figure; its picture is T10's
(``images/t10_crdsa_sic_routed.png``).

The top's checks in the order in which they ended (8 cores)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 29 s
    PASS  bench        18 of 18 items passed, 683 s
    PASS  placement    3 of 3 items passed, 691 s
    PASS  antenna      1 of 1 items passed, 1173 s
    PASS  grid         7 of 7 items passed, 1226 s
    PASS  coverage     3 of 3 items passed, 1292 s
    PASS  lvs          11 of 11 items passed, 1527 s
    PASS  crossings    17 of 17 items passed, 1695 s
    PASS  macros       11 of 11 items passed, 1760 s
    PASS  parasitics   3 of 3 items passed, 1787 s
    PASS  electrical   37 of 37 items passed, 1788 s
    PASS  slack        78 of 78 items passed, 1790 s
    PASS  corners      18 of 18 items passed, 1793 s
    PASS  rtl          6 of 6 items passed, 1800 s
    PASS  routing      6 of 6 items passed, 1810 s
    PASS  power        6 of 6 items passed, 1877 s
    PASS  gatesim      24 of 24 items passed, 1882 s
    PASS  clocks       32 of 32 items passed, 1912 s
    PASS  constrained  33 of 33 items passed, 1913 s
    PASS  exceptions   3 of 3 items passed, 1913 s
    PASS  sdc          41 of 41 items passed, 1914 s
    PASS  ir           2 of 2 items passed, 1998 s
    PASS  drc          3 of 3 items passed, 2030 s
    OPEN  mutants      1 of 2 items passed, 2270 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s

The DRC check notes that the kit's extra rules were not run
(``decks.extra_rules`` is false in a design of over 10,000 cells) and that
density was not checked, as in T10.

Measurements
------------

From ``build/signoff/measure.log``, each as in T10:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - scan shift, partition and top
     - 4 of 4 chains (1,012 and 1,013 flops, 0.10%) and 16 of 16 chains
       (1,186 to 1,188 flops, 0.17%), SCAN PASS
   * - partition clock report
     - register insertion 1.785 / 1.136 / 0.773 ns, frame-store lead 1.072 /
       0.663 / 0.440 ns (slow, typical, fast)
   * - partition utilization
     - 53.8%, PASS
   * - flat timing
     - func and mbist +0.037 ns slow, +0.008 ns fast; shift and capture
       +0.166 ns slow, +0.079 ns fast; every session PASS
   * - scan-shift power of ``u_part0``
     - 22.10 mW against 31.10 mW at the workload, PASS
   * - flat IR drop
     - 0.65% VDD, 0.79% VSS, PASS
   * - hold-buffer area
     - partition 0.38%, top 0.80%, PASS
   * - view check
     - partition PASS, top PASS (3,630 arcs)
   * - pattern replay
     - chain test 58,060 bits, capture 67,292 bits, memory BIST through the
       TAP 69 bits (IDCODE 0x1C0D5001, done, no fail bit, 10,253 cycles), no
       mismatch, PATTERNS PASS; written and replayed in 1,094 s
   * - whole-block scan-shift power
     - the top's own cells and SRAMs 15.20 mW in shift and four partitions
       at 22.10 mW: 103.60 mW against 149.76 mW at the workload, PASS

Stage times
-----------

From ``make stage-times``, minutes at 8 threads; the partition's build ran
beside a test-suite run on three cores, and the top's beside the
partition's sign-off:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``sic_carrier`` (R13)
     - ``crdsa_sic`` (T12)
   * - synthesis
     - 0.4
     - 0.3
   * - floorplan
     - 0.2
     - 0.3
   * - placement
     - 3.3
     - 2.8
   * - clock tree
     - 1.3
     - 10.9
   * - routing
     - 11.9
     - 29.8
   * - finishing
     - 2.2
     - 3.1
   * - total
     - 19.4
     - 47.3

Wall-clock times (UTC): partition GDS 21:53:01 and views 21:53:45; its
sign-off (4 cores) 21:54 to 23:11:44, beside the top's build; top GDS
22:52:55 and views 22:54:32; the top's sign-off (8 cores), which waits for
the partition's, 23:11:44 to about 23:50, beside the scan shift, clock
report and measurements, then the pattern replay, the stage times and the
whole block's scan-shift power; end 00:42:50 UTC (3 hours 11 minutes).

Closure by class
----------------

The table of the R11/T10 record, taken on to this run:

.. list-table::
   :header-rows: 1

   * - Class
     - T10
     - T12 (release 1.0)
   * - mutants caught, top / partition (bars 26 of 30 / 85%)
     - 23 of 30 / 26 of 30 (R11)
     - 23 of 30 / 26 of 30 (R13)
   * - routing: minimum-area misses
     - 0
     - 0
   * - electrical: failed items
     - 0
     - 0
   * - crossings: unlisted
     - 0
     - 0
   * - DRC markers of the top
     - 0 (main deck)
     - 0 (main deck; extra rules not run, DX1 on T10's layout: 8 of 9
       parts 0, latch-up not ended)
   * - setup and hold items below zero
     - 0 (+0.137 / +0.008 ns)
     - 0 (+0.137 / +0.008 ns)
   * - flat timing, worst session
     - +0.008 ns
     - +0.008 ns
