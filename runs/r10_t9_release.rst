Third release attempt: the post-route stage as an engineering change (E1, R10, T9)
==================================================================================

The post-route stage of the top was changed from a reroute of every signal
net to an engineering change on the routed database (commit 5e2ad64), judged
on a trial from run T8's inputs (E1), and the release was attempted a third
time as ``make signoff FLOW_CORES=8 PARTITION_SIGNOFF_CORES=4
SIGNOFF_CORES=8`` in a fresh clone of commit 5e2ad64 with an empty
``build/`` (started 03:52:59 UTC).

The change (commit 5e2ad64)
---------------------------

Run T8's stage removed every signal wire after each repair and routed the
whole top again. Each such reroute moved the thin ``cln_ready`` paths by
tenths of a nanosecond (setup -0.047 ns at the first check, then +0.086,
-0.079 and -0.793 ns after its three reroutes), so a repair of a few cells
could not converge. The stage now:

- snapshots every cell's master, location and orientation and every signal
  net's pins;
- repairs on the extraction: overloaded drivers are upsized first, then
  ``repair_timing -setup``, ``repair_design`` and ``repair_timing -hold``
  with the flow's margins (0.3 ns setup, 0.05 ns hold, 20% slew, 40%
  capacitance), the nets that they change estimated on incremental global
  routes; ``repair_design`` buffers on Steiner trees, since the guides read
  back from the database do not connect every net it builds a tree for
  (RSZ-0074 on a net of 8 pins in the first trial);
- legalizes only new and resized cells, every other cell locked;
- removes the wires of the nets whose pins changed or moved, and of no other
  net, and has the detailed router route them in the session that routed the
  top.

The last point is a limit of the router: the paths that it draws to off-grid
pins of the partitions, the macros and the ports end with a zero extension
(1,329 of 21,869 nets on T8), and a router in a new session reading such a
wire back from the database stops with DRT-1010 (non-orthogonal wire). A
first trial that reloaded T8's routed database in a new session stopped
there; in the routing stage's own session, as the flow's antenna repair
already shows, the router keeps the wires it wrote and routes only what
changed.

Trial E1
~~~~~~~~

The routing stage of T8 (``do-5_2_route``, 8 threads) was run again with the
changed stage, from T8's global route (``5_1_grt.odb``, identical to the
release's since T7). The flow's detailed route repeated T8's figure for figure
(7,777, 2,341, 2,054, 54 and 0 violations, 13.7 minutes), and so did the
stage's first check::

    top_route_repair.tcl: worst hold slack -0.023 ns, worst setup slack -0.047 ns, 0 slew and 1 capacitance misses after routing

The change then upsized ``output453`` to ``buf_4``, resized 3 cells for setup
(WNS to the 0.3 ns margin on its estimate), inserted 7 buffers for slew,
capacitance and fanout and 3 hold buffers; 19 cells were new or moved, 40
nets changed and 14 of them had wires to remove. The router's incremental
pass began at 1,076 violations and ended at 0 after three iterations, and
two antenna rounds followed. The next check, on a fresh per-corner
extraction, ended the stage::

    top_route_repair.tcl: round 1, hold 0.001 setup 0.082 slew 0 capacitance 0

The stage took 14.3 minutes and the whole routing stage 41.1 minutes (T8:
90.4 and 136.5). Sign-off's own slack and electrical checks on the trial's
routed database (``signoff run --only slack,electrical``, before fill)::

    PASS  electrical   37 of 37 items passed, 181 s
    PASS  slack        78 of 78 items passed, 181 s
    figures: period_ns=9.52 setup_slack_ns=0.065066 hold_slack_ns=0.008324

The worst setup path is ``u_clean_merge/spare_data[45]`` and ``cln_data``
from ``cln_ready`` at the slow corner (func and mbist +0.065 ns); the worst
hold is ``tms`` to ``u_tap/state[12]`` at the fast corner (+0.008 ns), an
input referenced to a TAP register whose clock arrives 0.20 ns before the
capturing one, the path that flat timing had missed by 0.014 ns in run T6.
Both are thin; neither misses.

Partition (R10)
---------------

Stage times of the partition at 8 threads: synthesis 1.1, floorplan 0.7,
placement 7.2, clock tree 2.6, routing 24.8 and finishing 2.6 minutes, 39.1
in all. The routed netlist, the DEF, the LEF and the slow Liberty view are
those of runs R8 and R9 byte for byte. Its whole ``signoff run
signoff/sic_carrier.toml --record`` (4 cores, beside the top's build) ended at
06:17 after 6,117 s::

    PASS  slack        78 of 78 items passed, 5092 s
    PASS  lvs          10 of 10 items passed, 2713 s
    PASS  drc          3 of 3 items passed, 5586 s
    PASS  mutants      2 of 2 items passed, 6117 s
    SIGNOFF PASS sic_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures that ``--record`` wrote to ``runs/signoff.csv`` are those
already committed (setup +0.0961 ns, hold +0.0789 ns, 560,033 um2 of cells,
28.848 mW, 33,462 synthesized cells).

Top (T9)
--------

The top's placement, clock tree and global route are those of T7 and T8
(``3_place.odb`` identical), and its routing stage repeated trial E1 line for
line: the flow's detailed route (7,777 to 0 violations, 12.3 minutes), three
antenna rounds, the first check (hold -0.023, setup -0.047 ns, one
capacitance miss), one change of 19 cells and 14 rerouted nets, and::

    top_route_repair.tcl: round 1, hold 0.001 setup 0.082 slew 0 capacitance 0

The routed database is E1's (the same hash of ``5_2_route.odb``). Stage
times at 8 threads: synthesis 0.5, floorplan 0.3, placement 4.0, clock tree
19.3, routing 53.8 (global 19.1, detailed with the post-route stage 34.7)
and finishing 6.0 minutes, 84.0 in all (T8: 171.9).

.. image:: images/t9_crdsa_sic_routed.png
   :width: 640

The routed top of T9: the four partitions around the top's logic, the two
256x32 SRAMs in green at the north edge of the band, the notch at the
north-east corner.

Sign-off of T9
~~~~~~~~~~~~~~

The top's whole ``signoff run signoff/crdsa_sic.toml --record`` (8 cores)
began at 06:22. The checks that had finished when this was written (09:15)::

    PASS  lock, design, size, equiv, structure (first minute)
    PASS  bench        18 of 18 items passed, 1703 s
    PASS  placement    3 of 3 items passed, 1708 s
    PASS  crossings    17 of 17 items passed, 1740 s
    PASS  grid         7 of 7 items passed, 1890 s
    PASS  coverage     3 of 3 items passed, 1914 s
    PASS  parasitics   3 of 3 items passed, 2559 s
    PASS  electrical   37 of 37 items passed, 2561 s
    PASS  slack        78 of 78 items passed, 2563 s
    PASS  corners      18 of 18 items passed, 2571 s
    PASS  power        6 of 6 items passed, 2620 s
    PASS  rtl          6 of 6 items passed, 2707 s
    PASS  antenna      1 of 1 items passed, 2737 s
    PASS  macros       11 of 11 items passed, 2880 s
    PASS  ir           2 of 2 items passed, 3061 s
    PASS  clocks       32 of 32 items passed, 3101 s
    PASS  constrained  33 of 33 items passed, 3101 s
    PASS  exceptions   3 of 3 items passed, 3101 s
    PASS  sdc          41 of 41 items passed, 3103 s
    PASS  routing      6 of 6 items passed, 3127 s
    PASS  gatesim      24 of 24 items passed, 3150 s
    PASS  lvs          11 of 11 items passed, 3486 s

Slack and electrical, which failed in T8, pass: worst setup +0.065 ns (func
and mbist, slow, ``cln_ready`` to ``u_clean_merge/spare_data[45]``), worst
hold +0.008 ns (func and mbist, fast, ``tms`` to ``u_tap/state[12]``); shift
and capture +2.197 ns setup and +0.089 ns hold. Mutants and DRC were still
running at 09:15. Of the DRC decks, the back-end deck and extra decks 2 and 5
had finished with 0 markers; the session ends before extra decks 0 and 4 can
(on T8's layout deck 0 took 4 hours 17 minutes and deck 4 over six hours, see below), so T9's sign-off has
no verdict and no report.

Measurements on T9
~~~~~~~~~~~~~~~~~~

From ``build/signoff/measure.log``:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - scan shift, partition and top
     - 4 of 4 chains (1,012 and 1,013 flops) and 16 of 16 chains (1,186 to
       1,188 flops, 0.17%), SCAN PASS
   * - partition utilization
     - 53.8%, PASS
   * - flat timing (``make measure-flat_timing``)
     - func and mbist: -0.035 ns slow (FAIL), +0.008 ns fast; shift and
       capture +0.166 ns slow, +0.079 ns fast
   * - scan-shift power of ``u_part0``
     - 22.10 mW in shift against 31.10 mW at the workload, PASS
   * - flat IR drop
     - 0.65% VDD, 0.79% VSS (at most 1.6%), PASS
   * - hold-buffer area
     - partition 0.38%, top 0.80%, PASS
   * - view check (``make check-views``)
     - partition PASS, top PASS (T8's ``cln_ready`` arc now within budget)

The flat miss is the path that sign-off passes at +0.065 ns. The budget of
``cln_ready`` is referenced, by the sign-off command's constraint helper, to
the register whose clock arrives nearest the mean arrival of the clock's
registers. Timed with the partitions' views, that register is
``u_core_regs/counter[407]`` (4.596 ns at the slow corner); timed flat, the
partitions' own registers move the mean, and the reference becomes
``u_part0/u_store/read_register[192]`` at 4.699 ns. The input's data thus
arrives 0.103 ns later flat, which is the difference between +0.065 and
-0.035 ns (T8 read 0.106 ns).

Fix and trial E2 (commit 05736f3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The post-route stage now repairs again until its check reads 0.15 ns of
setup (``ECO_CHECK_SETUP``), which covers that offset. Trial E2 ran the
routing stage again from T9's global route at 8 threads, beside T9's
sign-off. Its first change and check are E1's and T9's; the second change
took 3 cells and rerouted 1 net::

    top_route_repair.tcl: round 1, hold 0.001 setup 0.082 slew 0 capacitance 0
    top_route_repair.tcl: 3 cells changed or moved, 7 nets changed, 1 of them lose their wires and are routed again
    top_route_repair.tcl: round 2, hold 0.001 setup 0.154 slew 0 capacitance 0

On E2's routed database (before fill), sign-off's own slack and electrical
checks (``signoff run --only slack,electrical``, 3 cores)::

    PASS  slack        78 of 78 items passed, 126 s
    PASS  electrical   37 of 37 items passed, 126 s
    figures: period_ns=9.52 setup_slack_ns=0.1373 hold_slack_ns=0.008324

and the steps of ``make measure-flat_timing`` run by hand on the same
database with T9's partition views, for func and mbist (the sessions that
missed)::

    MEASURE flat_timing_func_slow 0.037ns >=0ns PASS
    MEASURE flat_timing_func_fast 0.008ns >=0ns PASS
    MEASURE flat_timing_mbist_slow 0.037ns >=0ns PASS
    MEASURE flat_timing_mbist_fast 0.008ns >=0ns PASS

Shift and capture were not run on E2; they passed on T9 by +0.166 and
+0.079 ns. The flat offset on E2 is 0.100 ns (+0.137 against +0.037 ns). The
next release run judges the whole.

DRC of the top, on T8's layout
------------------------------

To have the top's DRC run to its end once, ``signoff run
signoff/crdsa_sic.toml --only drc -j 5`` was started at 02:52 on T8's final
GDS, in T8's clone. By 09:15 the front-end, back-end and well decks and
extra decks 0, 1, 2, 3 and 5 had ended with 0 markers, extra deck 0 after
4 hours 17 minutes; extra deck 4, a single-threaded flat KLayout process of
2 GB, was still running after six hours. T9 shares T8's layout except for the post-route stage's cells and
nets, so the same two decks bound its sign-off time.

Closure by class
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - T8
     - T9 (release attempt, sign-off unfinished)
   * - mutants caught, top / partition (bars 26 of 30 / 85%)
     - 23 of 30 / 26 of 30 (R9)
     - running / 26 of 30 (R10)
   * - routing: minimum-area misses
     - 0
     - 0 (routing passes)
   * - electrical: failed items
     - 4 (``input207/X``)
     - 0
   * - crossings: unlisted
     - 0
     - 0
   * - DRC markers of the top
     - not finished (T8's layout, run again: eight of nine decks 0)
     - not finished (three decks of nine 0 at 09:15)
   * - setup and hold items below zero
     - 2 (-0.800 ns)
     - 0 (+0.065 / +0.008 ns)
   * - flat timing, worst session
     - -0.906 ns
     - -0.035 ns (func and mbist slow); corrected in 05736f3, trial E2
       +0.037 ns flat (func and mbist), sign-off setup +0.137 ns
