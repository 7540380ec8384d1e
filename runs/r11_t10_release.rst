Release 1.0: ``make signoff`` from a clean checkout (R11, T10)
===============================================================

Release 1.0 was first made as ``make signoff FLOW_CORES=8 PARTITION_SIGNOFF_CORES=4
SIGNOFF_CORES=8`` in a fresh clone of commit d8705aa with an empty
``build/``, started at 14:08:48 UTC. The commit holds the post-route stage
that repairs to +0.15 ns at its check (commit 05736f3, trial E2 of the
third attempt's record) and one change to the top's sign-off configuration,
below. The whole run, measurements included, ended after about two and a
half hours; this machine built both levels about twice as fast as the one
of the third attempt.

The top's DRC configuration (commit d8705aa)
--------------------------------------------

The kit's deck has a main part and a part of extra rules. The sign-off
command cuts the extra part into six runs, each a single-threaded flat
KLayout process, and runs four of its nine DRC runs at a time on a large die.
On the top, extra run 4 (the latch-up rules ``LU.c`` and ``LU.c1``) had run
over six and a half hours on T8's layout without ending, and extra run 0
took 4 hours 17 minutes, so the top's DRC had never finished within one
working session (runs T5, T8, T9). The sign-off command's release bar leaves
the extra rules out of every design of over 10,000 cells, and its key
``decks.extra_rules = false`` does the same outside a release, with a note on
every run. The top's configuration now sets that key. The partition runs
the extra rules in full. The top's extra rules are listed as not run in the
README, and a separate run of them on T10's layout is reported below.

Stage times
-----------

From ``make stage-times`` (``flow/scripts/stage_times.py``), minutes at 8
threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``sic_carrier`` (R11)
     - ``crdsa_sic`` (T10)
   * - synthesis
     - 0.4
     - 0.2
   * - floorplan
     - 0.2
     - 0.2
   * - placement
     - 2.9
     - 2.3
   * - clock tree
     - 1.1
     - 9.3
   * - routing
     - 12.5
     - 28.3
   * - finishing
     - 1.6
     - 2.9
   * - total
     - 18.7
     - 43.2

Wall-clock times (UTC): partition GDS and views 14:29; partition sign-off
(4 cores) 14:29 to 15:22:45, beside the top's build; top GDS and views
15:20:47; top sign-off (8 cores) 15:22:45 to 16:02:26, beside the scan,
clock and measurement targets, which ran on to the pattern replay and the
stage times.

Partition (R11)
---------------

The partition's netlist, DEF, LEF and Liberty views are those of runs R8,
R9 and R10. The fast view carries the fast corner's delays (the first
clock-to-output entry of ``job_ready`` reads 1.035 ns fast, 1.510 typical and
2.360 slow), since each view is written in a session with one corner
loaded. Its whole ``signoff run signoff/sic_carrier.toml --record`` ends::

    SIGNOFF PASS sic_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=33462 die_area_um2=2.1999e+06 core_area_um2=2.1747e+06 cell_area_um2=5.6003e+05
             wire_length_um=1.9147e+06 power_mw=28.848 period_ns=9.52 setup_slack_ns=0.0961 hold_slack_ns=0.078876

Top (T10)
---------

The top's routing stage repeated trial E2 line for line::

    top_route_repair.tcl: worst hold slack -0.023 ns, worst setup slack -0.047 ns, 0 slew and 1 capacitance misses after routing
    top_route_repair.tcl: output453 from sg13g2_buf_1 to sg13g2_buf_4, behind a slew or capacitance miss
    top_route_repair.tcl: 19 cells changed or moved, 40 nets changed, 14 of them lose their wires and are routed again
    top_route_repair.tcl: round 1, hold 0.001 setup 0.082 slew 0 capacitance 0
    top_route_repair.tcl: 3 cells changed or moved, 7 nets changed, 1 of them lose their wires and are routed again
    top_route_repair.tcl: round 2, hold 0.001 setup 0.154 slew 0 capacitance 0

.. image:: images/t10_crdsa_sic_routed.png
   :width: 640

The routed top of T10: the four partitions around the top's logic, the two
256x32 SRAMs in green at the north edge of the band, the notch at the
north-east corner.

The top's whole ``signoff run signoff/crdsa_sic.toml --record`` (8 cores),
in the order in which the checks ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 20 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  placement    3 of 3 items passed, 1095 s
    PASS  antenna      1 of 1 items passed, 1378 s
    PASS  crossings    17 of 17 items passed, 1578 s
    PASS  coverage     3 of 3 items passed, 1580 s
    PASS  power        6 of 6 items passed, 1665 s
    PASS  bench        18 of 18 items passed, 1743 s
    PASS  grid         7 of 7 items passed, 1747 s
    PASS  parasitics   3 of 3 items passed, 1794 s
    PASS  electrical   37 of 37 items passed, 1796 s
    PASS  slack        78 of 78 items passed, 1799 s
    PASS  rtl          6 of 6 items passed, 1802 s
    PASS  corners      18 of 18 items passed, 1804 s
    PASS  gatesim      24 of 24 items passed, 1898 s
    PASS  macros       11 of 11 items passed, 1953 s
    PASS  ir           2 of 2 items passed, 1970 s
    PASS  clocks       32 of 32 items passed, 1975 s
    PASS  constrained  33 of 33 items passed, 1975 s
    PASS  exceptions   3 of 3 items passed, 1976 s
    PASS  sdc          41 of 41 items passed, 1978 s
    PASS  lvs          11 of 11 items passed, 1980 s
    PASS  routing      6 of 6 items passed, 2013 s
    PASS  drc          3 of 3 items passed, 2129 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    OPEN  mutants      1 of 2 items passed, 2376 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN crdsa_sic (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    figures: ... synth_cells=18103 die_area_um2=1.4301e+07 core_area_um2=1.4235e+07 cell_area_um2=3.8517e+05
             wire_length_um=2.327e+06 power_mw=149.76 period_ns=9.52 setup_slack_ns=0.1373 hold_slack_ns=0.008324

Every check of the top passes but mutants, whose miss is listed in
``signoff/pending`` (the same seven survivors as runs T6 and T9). The top's
DRC ran to its end for the first time (main deck, 590 rules, 0 markers; the
partitions and the 256x32 SRAMs are black boxes, the partition's own DRC
passing in R11). Worst paths:

.. list-table::
   :header-rows: 1

   * - Check
     - Worst
     - Path
   * - setup, func and mbist, slow
     - +0.137 ns
     - ``cln_ready`` to ``u_clean_merge/spare_data[45]``
   * - hold, func and mbist, fast
     - +0.008 ns
     - ``tms`` to ``u_tap/state[12]``
   * - setup, shift and capture, slow
     - +2.197 ns
     - ``u_tap/tdo`` to ``tdo``
   * - hold, shift and capture, fast
     - +0.089 ns
     - ``u_core_regs/counter[378]`` to ``u_core_regs/counter[324]`` (scan
       data)
   * - IR drop (five taps a rail)
     - 0.44% VSS (5.29 mV), 0.40% VDD (4.83 mV)
     - at ``u_clean_merge/place8147`` (VSS) and ``clkload334`` (VDD), both
       in the top's logic band
   * - routing
     - 0 router violations, 0 opens, 0 shorts
     - 2,327,015 um of wire, 160,314 vias

Power at the typical corner over the bench's ``workload`` run: 149.8 mW
for the whole block, of which the four partitions 115.4 mW (28.85 mW each,
from R11) and the top's own cells and two SRAMs 34.4 mW (clock tree 20.0
mW, registers 11.7 mW, logic 2.5 mW, SRAMs 0.2 mW).

Measurements
------------

From ``build/signoff/measure.log``:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - scan shift, partition and top
     - 4 of 4 chains (1,012 and 1,013 flops, 0.10%) and 16 of 16 chains
       (1,186 to 1,188 flops, 0.17%), SCAN PASS
   * - partition clock report
     - register insertion 1.785 / 1.136 / 0.773 ns, register skew 0.244 /
       0.159 / 0.114 ns, frame-store lead 1.072 / 0.663 / 0.440 ns (slow,
       typical, fast)
   * - partition utilization
     - 53.8%, PASS
   * - flat timing (``make measure-flat_timing``)
     - every session passes: func and mbist +0.037 ns slow (setup), +0.008
       ns fast (hold); shift and capture +0.166 ns slow, +0.079 ns fast
   * - scan-shift power of ``u_part0``
     - 22.10 mW in shift against 31.10 mW at the workload, PASS
   * - flat IR drop
     - 0.65% VDD (7.75 mV), 0.79% VSS (9.46 mV), worst in the top's grid by
       the band; worst in a partition 0.45% and 0.41%, PASS
   * - hold-buffer area
     - partition 0.38%, top 0.80%, PASS
   * - view check (``make check-views``)
     - partition PASS (2,316 arcs), top PASS (3,630 arcs)
   * - pattern replay (``make patterns``)
     - chain test 58,060 bits (4,817 vectors of 40 ns), capture 67,292 bits
       (5,953 vectors), memory BIST through the TAP 69 bits (2,228 vectors of
       50 ns: IDCODE 0x1C0D5001, done, no fail bit, 10,253 cycles), no
       mismatch, PATTERNS PASS; 1,356 s
   * - stage times
     - as above

Flat timing per session (worst setup and hold, ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - func
     - +0.037
     - +0.128
     - +2.605
     - +0.008
   * - mbist
     - +0.037
     - +0.128
     - +2.743
     - +0.008
   * - shift and capture
     - +2.303
     - +0.166
     - +3.199
     - +0.079

The flat setup of ``cln_ready`` is 0.100 ns below sign-off's (+0.037 against
+0.137 ns), the offset of the budget's reference register when the
partitions' registers are timed flat (T9's record); the stage's repair to
+0.15 ns covers it, as trial E2 had shown.

The flat-timing script fails on a data input without input delay
----------------------------------------------------------------------

The script takes the declared clock ports out of its input-delay check,
since a mode that does not define a clock leaves its port without input
delay. To see that a data input without input delay still fails, the func
session at the slow corner was run by hand on T10's flat views with a
scratch copy of the top's constraints in which ``hwdata*`` was taken out of
the AHB-Lite inputs::

    clock port test_clk has no clock in mode func
    Warning: 32 input ports without set_input_delay
      hwdata[0]
      ...
    MEASURE flat_timing_func_slow 0.037ns >=0ns FAIL

The same session with the committed constraints prints the clock port line
only and passes at +0.037 ns. A first scratch copy that appended
``unset_input_delay [get_ports {hwdata[0]}]`` changed nothing: without the
``-clock`` and reference pin of the budget's delay the timer removes none,
and the script passed, as it should on constraints that still hold the
delay.

Closure by class
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - T8
     - T9
     - T10 (release 1.0)
   * - mutants caught, top / partition (bars 26 of 30 / 85%)
     - 23 of 30 / 26 of 30 (R9)
     - not finished / 26 of 30 (R10)
     - 23 of 30 / 26 of 30 (R11)
   * - routing: minimum-area misses
     - 0
     - 0
     - 0
   * - electrical: failed items
     - 4
     - 0
     - 0
   * - crossings: unlisted
     - 0
     - 0
     - 0
   * - DRC markers of the top
     - not finished
     - not finished
     - 0 (main deck; extra rules not run, see above)
   * - setup and hold items below zero
     - 2 (-0.800 ns)
     - 0 (+0.065 / +0.008 ns)
     - 0 (+0.137 / +0.008 ns)
   * - flat timing, worst session
     - -0.906 ns
     - -0.035 ns
     - +0.008 ns

Exit status of the run
----------------------

``make signoff`` exited with status 2 at 16:52, although every check above
passed or is the listed mutant miss and every measurement passed. The
recipe marked a failed target with a line ending in " failed" and then
searched the measurement log for such lines; the view check prints "0
checks failed", which matched. Commit 2f3eccc marks a failed target with a
line of its own (``make target failed: NAME``), seen to set the status on a
log that holds such a line and to leave it on a log that holds only the
view check's line.

Whole-block scan-shift power (commit 2f3eccc)
---------------------------------------------

The same commit adds ``make measure-scan_power_block``, run last in ``make
signoff`` since it reads the top's sign-off report: the top's own cells and
SRAMs under the activity of the top's own shift simulation (all 16 chains
through the partitions' netlists, 2,408 cycles of 40 ns), plus each partition
instance at the partition's shift figure, against the sign-off command's
workload power of the whole block. By hand on T10's databases::

    top_shift: 15.20 mW in mode shift, 100.0% of pins annotated from build/measure/block_shift.saif
    whole block in shift: the top's own cells and SRAMs 15.20 mW and 4 partitions at 22.10 mW; at the workload 149.76 mW (sign-off's power check)
    MEASURE scan_power_block 103.60mW <149.76mW PASS

It fails with no usable partition figure (``0 shift figures of the
partition``) and on a copy of the report whose workload power was set to
100 mW (``103.60mW <100.00mW FAIL``). The top's shift simulation took 601 s
to build and 295 s to run on 4 threads.

The kit's extra rules on T10's layout (run DX1)
-----------------------------------------------

Beside the repeat below, the DRC check alone (``signoff run
signoff/crdsa_sic.toml --only drc -j 4``) was run on T10's GDS from a
checkout of f4366b8, whose top configuration does not yet set
``decks.extra_rules``, so that the kit's extra rules ran at the top. It
started at 15:28 UTC. What had ended when the machine was stopped, read from
the run's progress during it:

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - main deck: front end, back end, wells
     - ended, 0 markers
   * - extra rules, parts 0, 1, 2, 3 and 5
     - ended, 0 markers (part 0 at 18:17, the longest)
   * - extra rules, part 4 (latch-up, ``LU.c`` and ``LU.c1``)
     - started 15:40, still running at 19:48 (over 4 hours), not ended

The machine was then replaced and the run's folder was lost with it, so DX1
has no verdict and no report; its figures are those read while it ran. The
latch-up rules of the top stay not run to their end, as listed in the
README.

Repeat on commit 2f3eccc (R12, T11), not ended
----------------------------------------------

The whole ``make signoff FLOW_CORES=8 PARTITION_SIGNOFF_CORES=4
SIGNOFF_CORES=8`` was repeated in a fresh clone of 2f3eccc with an empty
``build/`` from 16:53:43 UTC, beside DX1, so that the release's run would end
with status 0. Read while it ran:

- partition views at 17:20:44; its sign-off (R12) SIGNOFF PASS with R11's
  figures, 17:20 to 18:31:09;
- top views at 18:28:31; its sign-off (T11) SIGNOFF OPEN with T10's figures
  (29 checks pass, mutants 23 of 30), 18:31 to 19:09:50;
- both levels' ``6_final.odb`` byte for byte those of R11 and T10;
- stage times under DX1's load: partition 25.0 minutes (routing 16.5), top
  56.8 minutes (clock tree 12.6, routing 37.7);
- scan shift, utilization, flat timing and the partition's scan-shift power
  with T10's figures.

At 19:48 the run was in its last step, the top's shift simulation for the
whole block's scan-shift power. The machine was replaced before the run
ended; the run has no exit status, and its folder and log were lost. The
release's run was made again on commit 9487156 (runs R13 and T12, with
their own record), and ended with status 0.
