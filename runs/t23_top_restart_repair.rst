The top laid out again for the frame-restart repair, and make signoff (T23, R19, T24)
=====================================================================================

T23 is the top laid out again from synthesis on commit f48c169, whose
scheduler no longer holds the check and dispatch of every carrier on a frame
event of one, with the antenna diodes of commits 788bec1 and b89da88, on the
partition's databases of run R16 (unchanged). It ran as ``make top-views``
and ``make views-crdsa_sic`` with ``FLOW_CORES=8`` from 16:55 UTC.

Cause and fix of the antenna markers
------------------------------------

In the stricter reading of ``make measure-antenna`` on T21's GDS, the four
gate shapes above 220 were an address input of the slot-state table's
macro (``A_ADDR[6]``, driven by a ``buf_8`` 620 um away, 230.1) and three
hold buffers that the routed repair had put on partition outputs
(``u_clean_merge/hold12024`` on ``part_cln_data[215]``, 224.6, and two
more) after the diodes beside the partitions' loads had been placed. The
stage before global routing now puts a diode beside every input of the
top's two memories as well, and the routed repair gives one to each gate
that it adds on a partition's net and to any macro or partition pin that
it moves to a new net (``flow/scripts/antenna_diodes.tcl``).

The first route of T23 (16:55 build) took every partition and macro pin
for unprotected, because the earlier diodes stand where legalization put
them, often more than 20 um from the pin::

    top_route_repair.tcl: 200 diodes for repaired gates
    top_route_repair.tcl: 218 cells changed or moved, 210 nets changed, 190 of them lose their wires and are routed again

Commit b89da88 leaves pins on nets that existed before the repair alone.
The flow's makefile does not see a hook script change, so the route's
results and logs were removed by hand and the route stage ran again from
T23's global route (18:10 to 18:40 UTC)::

    top_partition_antennas.tcl: 1077 diodes at the partitions' edges and the memories' inputs
    [INFO GRT-0012] Found 0 antenna violations.
    top_route_repair.tcl: worst hold slack 0.010 ns, worst setup slack 0.198 ns, 1 slew and 1 capacitance misses after routing
    top_route_repair.tcl: 2 diodes for repaired gates
    top_route_repair.tcl: 20 cells changed or moved, 36 nets changed, 16 of them lose their wires and are routed again
    top_route_repair.tcl: round 1, hold 0.042 setup 0.360 slew 0 capacitance 0
    [INFO DRT-0199]   Number of violations = 0.

Global routing ended with 0 overflow (Metal2 19.8%, Metal3 19.9% used),
detailed routing with 0 violations, and the flow's final report reads
setup +0.50 ns. Synthesis gives 18,219 cells (16,735 without the ABC
buffers and macros). The stages took 49.5 minutes at eight threads
(routing 30.2, the second route).

The stricter antenna reading on T23's GDS (``make measure-antenna``, 18:42
to 19:20 UTC)::

    antenna: 62 markers, 12 gate shapes, 12 above 200, 0 above 220, worst ratio 213.0

The two worst (213.0 and 212.1) stand at (2824.1, 879.4), and 203.8 and
201.5 are the partition's inputs of T19 and T21.

.. image:: images/t23_routed.png
   :width: 600
   :alt: routed top of run T23

make signoff (R19 and T24)
--------------------------

``make signoff FLOW_CORES=6 PARTITION_SIGNOFF_CORES=12 SIGNOFF_CORES=8`` of
commit 3dd217d, from 18:57:56 UTC, over the ``build/`` of T23 and of the
partition's run R16. Both levels' stage dates held: the partition's inputs
were unchanged (``b43c5e38``), its views and clock report were written
again with the same content, the top's inputs too (``2f18bf2f``), and only
the GDS merges ran again for their dates. The partition's sign-off (R19)
ran alone at twelve jobs and ended at 19:47 UTC::

    PASS  drc          3 of 3 items passed, 2874 s
    SIGNOFF PASS sic_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's (T24) ran beside the measurements and ended at 20:40 UTC::

    PASS  slack        78 of 78 items passed, 2610 s
    PASS  ir           2 of 2 items passed, 2856 s
    OPEN  mutants      1 of 2 items passed, 3182 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN crdsa_sic (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    figures: ... bench_job_done_cycles=1011 bench_restart_every_1_job_done_cycles=1013
             bench_restart_every_16_job_done_cycles=1013 synth_cells=18213 cell_area_um2=3.9873e+05
             wire_length_um=2.4384e+06 power_mw=152.47 setup_slack_ns=0.36466 hold_slack_ns=0.08627

The worst setup path runs from ``u_clean_merge/head_valid[1]`` to
``u_clean_merge/cln_tag[2]`` (func, slow), the worst hold from ``tms`` to
``u_tap/state[14]`` (func and mbist, fast). IR reads 0.43% on VSS (5.11 mV)
and 0.39% on VDD (4.72 mV), DRC 0 markers in the main deck (590 rules),
coverage 98.1% of lines and 96.0% of branches.

Mutants: the command proved the burst receiver's mutant equivalent this
time (its proof had stopped at the CPU limit in T22), and the bench catches
24 of 30. Of the six survivors, the end test of the slot-state row clear
(mutant 14, the pending flag dropped at entry 13 instead of 15) is no
longer equivalent: a lookup now reads the pending flag of its own carrier
and row while a clear runs, so a case with a frame start numbered like the
engine frame modulo 4 and repeat bursts naming slot 15 show it. The lookup
of the first repeat then starts while entry 14 is cleared and is still
dispatched, but the resumed clear wipes its entry on slot 15, so a second
repeat is dispatched instead of dropped. Run ``frame_reuse`` gained that
case after T24, with the frame start swept from 0 to 20 cycles before the
first repeat's last word: all 12 bench runs pass on the release's RTL, and
with the mutant applied by hand the run fails at offsets 0 to 15 (DROP_REPEAT
5 against 21 at its end). No sign-off has counted it yet. The other five
survivors are those of T22.

Measurements of the same ``make signoff`` (``build/signoff/measure.log``),
up to 22:06 UTC:

- scan shift: 16 chains of 1,190 to 1,192 flops all shift; the partition's
  4 chains of 1,012 and 1,013 shift.
- utilization 53.8%; flat timing +0.232 ns slow and +0.079 ns fast in every
  mode; partition scan-shift power 22.10 against 31.20 mW; flat IR 0.72%
  VDD (8.60 mV), 0.86% VSS (10.29 mV); hold buffers 0.38% (partition) and
  1.02% (top, 230 repair buffers and 250 delay cells).
- stricter antenna reading, as on T23's GDS: 0 shapes above 220, worst
  213.0.
- view check: 0 failures at both levels.
- pattern replay: 58,254, 67,526 and 69 bits compared, 0 mismatches.
- stuck-at set: 887 patterns, test coverage 97.74% (top 94.98%, partitions
  98.14%), the whole set replays without mismatch, and the grader agrees
  with the replay on 240 sampled faults.
- the whole block's scan-shift power, the run's last step, was still
  running when this record was written, so the run's exit status is not
  recorded here.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T21 and T22
     - T23 and T24
   * - Routing violations
     - 0
     - 0
   * - Stricter antenna reading, above 220
     - 4 (worst 230.1)
     - 0 (worst 213.0)
   * - Sign-off setup, hold (top)
     - +0.428, +0.089 ns
     - +0.365, +0.086 ns
   * - Synthesis cells (sign-off's figure)
     - 18,228
     - 18,213
   * - Mutants caught (top)
     - 23 of 30
     - 24 of 30
   * - Power at the workload
     - 152.22 mW
     - 152.47 mW

Open
----

- Mutants at the top, 24 of 30 (``signoff/pending``); the case for the
  slot-state row clear's end test awaits the next sign-off run.
- The top's DRC leaves out the kit's extra rules and density, as before.
- The stage dates do not see a change to a hook script alone (README, Using
  it).
