Second release attempt: partition signed off, the top misses setup after its post-route stage (R9, T8)
=====================================================================================================

The release was attempted again as ``make signoff FLOW_CORES=8
SIGNOFF_CORES=8`` in a fresh clone of commit c042ae1 with an empty
``build/`` (started 18:47:15 UTC). The partition was built and signed off
again (run R9, figure for figure run R8). The top was built through the
corrected post-route stage without a crash, but the stage's three rounds
ended with a setup miss of -0.793 ns on the cleaned-slot inputs and one
capacitance miss (run T8), so the top is not signed off and release 1.0 is
not made.

Partition (R9)
--------------

Stage times of the partition at 8 threads: synthesis 1.0, floorplan 0.4,
placement 7.2, clock tree 2.5, routing 32.3 and finishing 3.3 minutes, 46.6
in all (35.0 in run R8; a DRC run of the top's earlier layout shared the
machine during the partition's routing, see below). Its views followed, and
its whole ``signoff run signoff/sic_carrier.toml --record`` (6 cores) ran
from 19:38 to 21:06 beside the top's build::

    PASS  slack        78 of 78 items passed, 4157 s
    PASS  lvs          10 of 10 items passed, 4540 s
    PASS  ir           2 of 2 items passed, 4756 s
    PASS  gatesim      24 of 24 items passed, 4907 s
    PASS  drc          3 of 3 items passed, 5259 s
    PASS  mutants      2 of 2 items passed, 5288 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS sic_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The build is that of run R8 bit for bit: the routed netlist, the DEF, the
LEF and the Liberty views are identical files (the SPEF differs only in its
header). The figures that ``--record`` wrote to ``runs/signoff.csv`` are
those already committed: setup +0.0961 ns, hold +0.0789 ns, 560,033 um2 of
cells, 28.85 mW at the workload, mutants 26 of 30 (86.7%) and 16 of 20 in
control, lines 99.2% and branches 98.6%, IR drop 0.070% (VDD) and 0.061%
(VSS), DRC 0 (862 KLayout rules).

Top (T8)
--------

The top's stages through global routing are those of the first attempt
bit for bit (``3_place.odb``, ``4_cts.odb`` and ``5_1_grt.odb`` identical),
and the flow's detailed route gave the same first check as in T7. The
routing stage took 136.5 minutes at 8 threads: detailed route 14.8 minutes,
three antenna rounds, and the post-route stage, 90.4 minutes for three
rounds. Its checks, each on per-corner extractions with sign-off's
capacitance factors:

.. list-table::
   :header-rows: 1

   * - Judged on
     - Hold
     - Setup
     - Slew, capacitance misses
     - Repair that followed
   * - the flow's detailed route
     - -0.023 ns
     - -0.047 ns
     - 0, 1
     - ``output453`` to ``buf_4``; 3 cells resized for setup, 6 buffers for
       slew, capacitance and fanout, 9 hold buffers
   * - after the first reroute (round 1)
     - -0.005 ns
     - +0.086 ns
     - 0, 1
     - ``wire11156`` to ``buf_4``; 4 resized, 18 buffers, 2 hold buffers
   * - after the second (round 2)
     - -0.015 ns
     - -0.079 ns
     - 1, 0
     - ``place9997`` to ``buf_4``; 3 resized, 3 buffers, 4 hold buffers
   * - after the third (round 3)
     - +0.004 ns
     - -0.793 ns
     - 0, 1
     - none: the stage ends after three checks

The first check is that of T7 and of the trial of commit 3fcdabb, which
started from the same routed database; from the first reroute on, the
rounds differ from both (T7's trial read -0.012 and +0.135 ns after its
first reroute, here -0.005 and +0.086 ns), so the reroute of every signal
net does not repeat from run to run at 8 threads.

The setup miss of round 3 is the input ``cln_ready`` at the slow corner,
to ``u_clean_merge/cln_data[18]`` and ``cln_tag[8]`` (-0.79 ns), and to
three more ``cln_data`` flops (-0.64 to -0.69 ns)::

    Fanout  Cap    Slew   Delay  Time
                                  8.889 v input external delay
     1      0.010  0.066  0.128   9.026 v input175/X (sg13g2_buf_1)
     2      0.044  0.300  0.274   9.301 ^ u_clean_merge/_5423_/Y (sg13g2_nor2b_2)
     4      0.018  0.066  0.278   9.581 ^ u_clean_merge/place9898/X (sg13g2_buf_4)
     8      0.249  1.568  1.190  10.772 ^ fanout11189/X (sg13g2_buf_1)
     2      0.058  0.215  0.610  11.400 ^ u_clean_merge/place9887/X (sg13g2_buf_2)
     8      0.105  0.341  0.413  11.822 ^ u_clean_merge/fanout11172/X (sg13g2_buf_2)
     6      0.107  0.348  0.474  12.301 ^ u_clean_merge/place9885/X (sg13g2_buf_2)
     1      0.126  0.689  0.464  12.787 v u_clean_merge/_6049_/Y (sg13g2_a21oi_2)
     1      0.066  0.355  0.501  13.324 ^ u_clean_merge/_6050_/Y (sg13g2_nand2_2)
     1      0.077  0.154  0.370  13.705 ^ u_clean_merge/place8166/X (sg13g2_buf_4)
     1      0.007  0.099  0.140  13.864 v u_clean_merge/_6052_/Y (sg13g2_nand2_1)
                                 13.071   data required time
                                 -0.793   slack (VIOLATED)

``fanout11189`` is a ``buf_1`` that the stage's ``repair_design`` inserted
in round 2 to split the fanout of ``place9898`` (11 loads against the
library's 8); routed, it drives 0.249 pF of wire and pins with a 1.57 ns
slew, 1.19 ns of delay where a buffer of that fanout should take about 0.3
ns. The capacitance miss is ``input207/X`` at 0.31 pF against 0.30 pF.

Cause
~~~~~

Every repair in the stage printed ``EST-0027 no estimated parasitics.
Using wire load models``: after the stage removes the signal wires and
routes every net globally, nothing estimates parasitics from that global
route, so ``repair_timing`` and ``repair_design`` judged each net without
its wire. ``repair_design`` then found 36 to 39 capacitance misses a round
that the extraction did not have, and split fanouts with ``buf_1`` cells
blind to the wire they would drive; the reroute then showed what those
buffers cost. The non-convergence noted on T7 (rounds moving the thin paths
by tenths of a nanosecond) has the same cause.

The correction is one command, ``estimate_parasitics -global_routing``
after the stage's global route, as the flow's own global-route stage does
before its repairs. A trial of it from T8's routed database (before the
stage's first repair), at 4 threads beside the top's sign-off, is recorded
below.

Sign-off of T8
~~~~~~~~~~~~~~

The top's whole ``signoff run signoff/crdsa_sic.toml --record`` (8 cores)
began at 22:52, beside the project's measurements. The checks that had
finished when this was written::

    PASS  bench        18 of 18 items passed, 1787 s
    PASS  antenna      1 of 1 items passed, 1846 s
    PASS  placement    3 of 3 items passed, 1985 s
    PASS  crossings    17 of 17 items passed, 2016 s
    PASS  grid         7 of 7 items passed, 2772 s
    PASS  coverage     3 of 3 items passed, 2789 s
    PASS  power        6 of 6 items passed, 2940 s
    PASS  parasitics   3 of 3 items passed, 2961 s
    FAIL  electrical   33 of 37 items passed, 2961 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input207/X 312.7 fF (at most 300)
            (the same pin in shift, capture and mbist)
    FAIL  slack        76 of 78 items passed, 2966 s
            fail setup/func/slow_1p08V_125C: -0.80019 ns (at least 0), cln_ready to u_clean_merge/cln_data[18]$_DFFE_PN0P_/D; 54 of 6085 endpoints miss, by 20.85 ns in all
            fail setup/mbist/slow_1p08V_125C: -0.80019 ns (at least 0), (the same path)
    PASS  corners      18 of 18 items passed, 2974 s
    PASS  macros       11 of 11 items passed, 2986 s
    PASS  gatesim      24 of 24 items passed, 3087 s
    PASS  routing      6 of 6 items passed, 3168 s
    PASS  ir           2 of 2 items passed, 3266 s
    PASS  rtl          6 of 6 items passed, 3286 s
    PASS  constrained  33 of 33 items passed, 3296 s
    PASS  clocks       32 of 32 items passed, 3296 s
    PASS  exceptions   3 of 3 items passed, 3297 s
    PASS  sdc          41 of 41 items passed, 3299 s
    PASS  lvs          11 of 11 items passed, 3454 s

Lock, design, size, structure and equiv passed in the first minute. Mutants
and DRC were still running at 02:02, when the session's time ran out and
the run was left unfinished, so T8's sign-off has no verdict and no report.
The DRC check's decks that had finished each report 0 markers: the main
front-end and back-end decks, the well deck and the extra decks 1, 2, 3 and
5 (seven of nine); extra decks 0 and 4 had run 2 hours 27 minutes, each in
its own KLayout process of 2 to 4 GB; on T5 too two extra decks did not
finish. The mutants check's table had its draw over all modules
complete: 23 of 30 caught, one set aside, and the seven survivors of run T6
(``u_tap.shadow_cycles[1]``, the slot-state row clear's end test, the
counter saturation, the burst receiver's ``malformed``, the correlator's
``product_valid`` reset, a partition's reset synchronizer first stage and
the queue's read enable); its control draw was still running.

Worst slack of each timing session, from sign-off's own tables, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Typical setup
     - Typical hold
     - Fast setup
     - Fast hold
   * - func
     - -0.800
     - +0.248
     - +1.538
     - +0.164
     - +2.594
     - +0.085
   * - mbist
     - -0.800
     - +0.248
     - +1.538
     - +0.164
     - +2.708
     - +0.085
   * - shift
     - +2.183
     - +0.248
     - +2.811
     - +0.159
     - +3.198
     - +0.078
   * - capture
     - +2.183
     - +0.248
     - +2.811
     - +0.159
     - +3.198
     - +0.078

IR drop 0.40% on VDD (4.83 mV) and 0.44% on VSS (5.25 mV), as on T6 and
T7.

.. image:: images/t8_crdsa_sic_routed.png
   :width: 640

The routed top of T8: the placement of T7, since the two share every stage
through global routing.

Measurements on T8
~~~~~~~~~~~~~~~~~~

From ``build/signoff/measure.log`` of the run (the measurements that
``make signoff`` runs beside the top's sign-off), all finished by 01:37:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - scan shift of the routed partition (``make scan-sic_carrier``)
     - 4 of 4 chains shift, 1,012 and 1,013 flops (0.10%), SCAN PASS
   * - scan shift of the routed top (``make scan-crdsa_sic``)
     - 16 of 16 chains shift, 1,186 to 1,188 flops (0.17%), SCAN PASS
   * - partition utilization (``make measure-utilization``)
     - 53.8% (53% within 2 points), PASS
   * - flat timing (``make measure-flat_timing``)
     - func and mbist: -0.906 ns slow (FAIL), +0.079 ns fast; shift and
       capture: +0.232 ns slow, +0.078 ns fast. The slow misses are the
       ``cln_ready`` paths of sign-off's setup miss, which read 0.106 ns
       worse flat; that difference was not traced
   * - scan-shift power of ``u_part0`` (``make measure-scan_power``)
     - 22.10 mW in shift against 31.10 mW at the workload, over the
       script's own windows, PASS (as run R5)
   * - whole-grid IR drop, flat (``make measure-ir_flat``)
     - 0.65% VDD, 0.78% VSS (at most 1.6%), PASS
   * - hold-buffer area (``make measure-hold_buffers``)
     - partition 0.38%, top 0.83% (under 10%), PASS
   * - view check (``make check-views``)
     - partition PASS; top FAIL on one item of 3,630 arcs: the top's
       Liberty setup arc of ``cln_ready`` (0.372 ns in func and mbist at the
       slow corner) cannot be held to its budget, since the port's internal
       insertion spans 2.503 to 4.636 ns. It is the input whose setup
       sign-off fails; on T6's views the check passed, and the arc was not
       traced further
   * - pattern replay of the routed netlists (``make patterns``)
     - chain test 58,060 bits, capture 67,292 bits and memory BIST through
       the TAP 69 bits compared, no mismatch; BIST done, fail bits 0x00000,
       10,253 cycles; IDCODE 0x1C0D5001; PATTERNS PASS
   * - partition clock report (``make clocks-sic_carrier``)
     - mean register insertion 1.785, 1.136 and 0.773 ns at the slow,
       typical and fast corners, as run R5
   * - stage times (``make stage-times``)
     - partition 46.6 minutes, top 171.9 minutes at 8 threads

Trial of the corrected stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage with ``estimate_parasitics -global_routing`` after its global
route (the upsizing still after the global route, as in c042ae1) was
started at 23:12 from T8's database as the flow's detailed route left it
(``5_2_route_unrepaired.odb``), in a second clone at 4 threads beside the
top's sign-off. Its first repair printed no ``EST-0027`` and, on the
estimates from the global route, found 1 setup endpoint, 2 slew, 2 fanout
and 3 capacitance misses (T8's first repair, on wire-load models: 3, 7, 2
and 36), and inserted 4 buffers in 7 nets (T8: 6 in 45). Its check after the
first reroute still missed::

    top_route_repair.tcl: round 1, hold -0.027 setup -0.268 slew 1 capacitance 1

The setup misses are the same ``cln_ready`` paths (``cln_data[18]``
-0.27 ns, ``cln_data[24]`` -0.24 ns, ``cln_tag[8]`` -0.03 ns), the hold
misses three AHB-Lite registers (``u_ahb_regs/state[0]`` -0.03 ns), and the
slew and capacitance miss is ``output453/X`` (0.50 pF, 3.18 ns). On the
global route's estimate ``output453`` was under its limit, so the upsizing,
which in this trial still read the estimate, left it at ``buf_1``; the
extraction of the unrepaired database had it over (the stage's first
check, one capacitance miss). So the estimate alone does not make the
rounds converge: the global route's estimate of the long nets runs well
below their extraction after the reroute. The trial was stopped after that
check.

Commit 4ae9197 holds the estimate and also moves the upsizing of overloaded
drivers ahead of the removal of the wires, so that it reads the extraction.
A second trial with that commit's stage, from the same database at 4
threads, was started at 00:10. Its upsizing, now on the extraction, took
``output453`` from ``buf_1`` to ``buf_4`` as T8's had, and its check after
the first reroute read::

    top_route_repair.tcl: round 1, hold -0.025 setup -0.225 slew 0 capacitance 0

with the same ``cln_ready`` paths short (``cln_data[18]`` -0.23 ns,
``cln_data[24]`` -0.12 ns) and the same AHB-Lite registers' hold
(``u_ahb_regs/state[0]`` -0.03 ns at the fast corner). Two attempts at the
stage's convergence (the estimate, then the estimate with the upsizing on
the extraction) have so far missed after one reroute. What the rounds keep
missing is one input path whose slack moves by tenths of a nanosecond with
each full reroute of every signal net; the usual ECO on a routed block
keeps the wires of untouched nets and reroutes
only the nets whose pins changed, which the stage gave up after the
router stopped on wires it could not read back (DRT-1010) and, in the first
release attempt, on pins not visited.

Closure by class
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - T6
     - T7 (partial sign-off)
     - T8 (release attempt)
   * - mutants caught, top / partition (bars 26 of 30 / 85%)
     - 23 / 26 of 30
     - not run / 26 of 30 (R8)
     - 23 of 30 (the draw over all modules) / 26 of 30 (R9)
   * - routing: minimum-area misses
     - 0
     - 0 (routing passes)
     - 0 (routing passes)
   * - electrical: failed items (pins)
     - 8 (2 pins)
     - 0
     - 4 (1 pin, ``input207/X``, 312.7 fF)
   * - crossings: unlisted
     - 0
     - 0
     - 0
   * - DRC markers of the top
     - not finished
     - not run
     - not finished (seven decks of nine: 0 markers)
   * - antenna nets
     - 0
     - 0
     - 0
   * - setup and hold items below zero
     - 0
     - 0
     - 2 (setup, func and mbist, -0.800 ns)
   * - flat timing, worst session
     - -0.017 ns (earlier method)
     - +0.066 ns (corrected method, by hand)
     - -0.906 ns (``make measure-flat_timing``)

The rise in electrical, slack and flat timing from T7 to T8 is the
post-route stage alone: both runs share every stage through global
routing, and the stage's repairs, blind to wires, landed differently in
each. Release 1.0 waits on a run of the corrected stage.
