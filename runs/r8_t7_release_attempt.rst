Release attempt: partition signed off, the top stopped in its post-route stage (R8, T7)
=======================================================================================

The release was attempted as ``make signoff FLOW_CORES=8 SIGNOFF_CORES=8``
in a fresh clone of commit b095f1b with an empty ``build/`` (started
11:03:34 UTC). The partition was built and signed off (run R8). The top's
build stopped in its post-route stage, so ``make signoff`` ended at
13:25:49 with exit status 2 after it had waited for the partition's sign-off,
and release 1.0 was not made. The top was then taken on from its global
route with the stage corrected (run T7, below).

Partition (R8)
--------------

Stage times of the partition at 8 threads (``make stage-times``): synthesis
0.8, floorplan 0.4, placement 5.8, clock tree 2.2, routing 23.4 and finishing
2.4 minutes, 35.0 in all; its views followed, and its whole
``signoff run signoff/sic_carrier.toml --record`` (6 cores) ran from 11:42 to
13:25 beside the top's build::

    PASS  slack        78 of 78 items passed, 2292 s
    PASS  lvs          10 of 10 items passed, 2355 s
    PASS  bench        15 of 15 items passed, 3565 s
    PASS  gatesim      24 of 24 items passed, 4123 s
    PASS  mutants      2 of 2 items passed, 4783 s
    PASS  drc          3 of 3 items passed, 6166 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS sic_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clean build reproduces run R7 figure for figure: the 18 figures that
``--record`` wrote to ``runs/signoff.csv`` are those of R7 (setup +0.0961 ns,
hold +0.0789 ns, 560,033 um2 of cells, 28.85 mW, 33,462 cells after
synthesis), mutants 26 of 30 (86.7%) and 16 of 20 in control with the same
eight survivors, lines 99.2% and branches 98.6%, IR drop 0.070%, DRC 0.

Flat timing of the partition alone by the corrected method (netlist with its
71 antenna diodes, sign-off's extraction per corner; ``make
measure-flat_timing-sic_carrier`` on R8's database) first read setup 0.04 ns
below sign-off's on the same extraction. The script read the kit's own
standard-cell library, revision 0.1.4, where the flow and sign-off time with
the flow platform's copy, revision 0.1.3, whose delays are about 3% shorter.
With the platform's libraries (commit 3bbd233) the two agree:

.. list-table::
   :header-rows: 1

   * - Session on R8's partition
     - kit's library (0.1.4)
     - platform's library (0.1.3)
     - sign-off (R8)
   * - func, slow (worst of setup and hold)
     - +0.056 ns
     - +0.095 ns
     - +0.096 ns
   * - func, fast (worst of setup and hold)
     - +0.054 ns
     - +0.079 ns
     - +0.079 ns
   * - shift and capture, slow and fast
     - +0.203 and +0.054 ns
     - not run again
     - +0.234 and +0.079 ns (hold; setup +2.261 ns)

Top: where the release stopped
------------------------------

The top's stages through the clock tree took 23.6 minutes at 8 threads
(synthesis 0.4, floorplan 0.3, placement 4.4, clock tree 18.5) and global
routing with its repair 21.3 minutes. The routing
stage ran 38.8 minutes until it stopped: the flow's detailed route (18.1
minutes), three antenna rounds (37 diodes) and the post-route stage's first
repair and reroute. The post-route stage judged the routed top on
per-corner extractions with sign-off's capacitance factors for the first
time (T6's stage, on the nominal extraction, had read +0.001 ns of hold and
+0.282 ns of setup on its first detailed route)::

    top_route_repair.tcl: worst hold slack -0.023 ns, worst setup slack -0.047 ns, 0 slew and 1 capacitance misses after routing
    top_route_repair.tcl: output453 from sg13g2_buf_1 to sg13g2_buf_4, over its capacitance limit
    top_route_repair.tcl: 21656 nets routed again
    Error: smp0_valid 1 pin not visited #guides = 17
    ...
    Error: checkConnectivity break, net smp0_valid
    Command terminated by signal 11

Repair resized three cells for setup, inserted five buffers for slew and
capacitance and three for hold, and detailed placement legalized the new and
resized cells. The reroute of every signal net then found 11 nets with a pin
not visited, each a net of a resized or
moved cell (the smp0_valid input buffer ``input269`` and its load, the nand
``u_sample_stage/_1201_`` on three nets, the a21oi ``_1547_`` on three,
``_1290_``, and ``u_clean_merge/_6063_``), and the router crashed.

A global route leaves every net that has wires as it is, measured on the
release attempt's routed top (``5_2_route_unrepaired.odb``): on the routed
database it routed 0 nets; once the signal wires were removed it routed all
21,869 with no overflow.

Top: taken on from global routing (T7)
--------------------------------------

Run T7 is the release attempt's top from its global route on (its
``5_1_grt.odb``, unchanged inputs), in a second clone, at 8 threads, to try
corrections of the post-route stage:

1. A full global route after the incremental one, with the wires still in
   place (and the stage's own removal of the wires after it), routed only
   the 226 nets without wires and stopped on one overflowed gcell of
   Metal2 (GRT-0116).
2. The wires removed, then the full global route, after the incremental
   route and before the reroute: all 21,882 nets routed globally, and the
   reroute stopped on the same 11 nets with a pin not visited after its
   first iteration. So the guides were not the cause.
3. The wires removed and every signal net routed globally before the
   repair, so that the repair and the incremental route after it work on
   fresh global routes of every net, and the repaired database written
   before the reroute (commit 42ad248). Started from the same routed
   database after the flow's detailed route (``5_2_route_unrepaired.odb``),
   the repair inserted 6 buffers for slew and capacitance and 9 for hold,
   resized 3 cells for setup and upsized ``output453``, and the reroute went
   past its first iteration with no pin left unvisited.

Why the in-session reroute lost those 11 pins after an incremental route on
the routes restored from the routed database was not traced further.

The stage of commit 42ad248, started from the routed database after the
flow's detailed route, then went through its three rounds in 82.6 minutes at
8 threads (figures from the stage's own checks, each on per-corner
extractions with sign-off's capacitance factors):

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
     - ``output453`` to ``buf_4``; 3 cells resized, 6 buffers for slew and
       capacitance, 9 hold buffers; 231 diodes in the antenna rounds
   * - after the first reroute (round 1)
     - -0.012 ns
     - +0.135 ns
     - 0, 1
     - ``wire11156`` to ``buf_4``; 4 resized, 19 buffers, 6 hold buffers;
       57 diodes
   * - after the second (round 2)
     - +0.013 ns
     - -0.057 ns
     - 1, 0
     - 7 resized, 1 buffer, 4 hold buffers; 45 diodes
   * - after the third (round 3)
     - 0.000 ns
     - +0.171 ns
     - 0, 0
     - none (clean)

The rounds do not converge on their own: each reroute of every signal net
moves the slack of the thin paths by tenths of a nanosecond. In round 2 the
setup miss was ``cln_ready`` to ``u_clean_merge/cln_data[24]``, through
the buf_1 ``fanout11173`` (8 loads, 0.111 pF, 0.70 ns slew) that the stage's
``repair_design`` had added after the setup repair, and the slew miss was
the queue macro's ``A_DIN[8]`` at 0.608 ns against 0.595 ns behind the buf_1
``wire11155`` (0.072 pF), which ``repair_design`` does not take up on its own
estimate. The hold misses of rounds 1 and 3 are the sample inputs'
``u_sample_stage/skid_data`` flops under ``test_clk`` at the fast corner.
The upsizing of an overloaded buffer now also takes the driver of a pin
over its slew limit (commit 3fcdabb). The stage of that commit, started again
from the same routed database after the flow's detailed route (a trial, 110
minutes at 8 threads beside other runs), went through the same first two
rounds, took ``wire11155`` from ``buf_1`` to ``buf_4`` in its third repair
and ended clean at its third check: hold 0.000 ns, setup +0.195 ns, no slew
or capacitance miss. The trial also held a second setup repair after
``repair_design``, which found no endpoint within its 0.3 ns margin in any
round, so the
``cln_ready`` path lost its slack in the reroute and not in the repair's
estimate; that change was dropped. The path from ``cln_ready`` runs through
a buffer tree of ``buf_1`` and ``buf_2`` cells with slews up to 0.70 ns, and
its capture flop's clock arrives 0.35 ns before the reference register of
the port's input delay, so any reroute moves it by tenths of a nanosecond.

Finishing took 14.5 minutes at 6 threads (fill, final report with the
flow's IR figure of 0.44%, GDS merge).

.. image:: images/t7_crdsa_sic_routed.png
   :width: 640

The routed top of T7, like T6's: the scheduler's logic between the
partitions by the tables.

Sign-off of T7 (partial)
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/crdsa_sic.toml`` with every check that reads the
layout but DRC, in the second clone at commit 42ad248 (6 cores; the
partition's report of run R8 for ``levels``; the clone has no lock beside
it, so ``lock`` was not compared). Bench, coverage, mutants, gate-level
simulation, RTL and power read the RTL and bench of run T6 and were not run
again; DRC was not run, because its decks take over two hours on the top.
So T7 is not signed off::

    PASS  antenna      1 of 1 items passed, 300 s
    PASS  crossings    17 of 17 items passed, 463 s
    PASS  parasitics   3 of 3 items passed, 642 s
    PASS  electrical   37 of 37 items passed, 643 s
    PASS  slack        78 of 78 items passed, 649 s
    PASS  routing      6 of 6 items passed, 1221 s
    PASS  ir           2 of 2 items passed, 1593 s
    PASS  lvs          11 of 11 items passed, 2175 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PARTIAL crdsa_sic (not signed off): 21 passed; not applicable: lock; not run: bench, coverage, mutants, gatesim, rtl, frozen, power, drc, rebuilt, goals, faults, record

Sign-off's figures: setup +0.171 ns (func, slow), hold +0.075 ns (capture,
fast), 0 router violations, IR drop 0.44% (5.33 mV), 387,220 um2 of cells in
23,053 placed instances, register clock latency 5.069 ns and skew 0.595 ns
(the top's own registers, slow corner). Electrical passes all 37 items, where
T6 kept two port buffers over 300 fF.

Flat timing of T7 by the corrected method
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The steps of ``make measure-flat_timing`` run by hand on T7's final
database (top netlist with its 1,470 antenna cells from
``flat_timing_views.tcl``, T7's sign-off SPEFs with the divider copied as
``/``, R8's partition netlist and SPEFs, the flow's libraries). Every
session passes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow
     - Fast
     - Worst path at the fast corner
   * - func and mbist
     - +0.171 ns
     - +0.079 ns
     - ``u_part1/u_store/port_data[61]`` to ``u_part1/u_symbols/g_chain[3].link[149]``
   * - shift and capture
     - +0.232 ns
     - +0.066 ns
     - ``smp0_data[2]`` to ``u_sample_stage/skid_data[2]``

At the slow corner the worst func path is inside the top,
``u_clean_merge/head_valid[0]`` to ``u_clean_merge/cln_data[1]``. T6's two
fast-corner misses by the earlier method (``tms`` to ``u_tap/state[12]``,
``smp2_data[1]`` to ``u_sample_stage/skid_data[33]``) are on a different
layout and were not traced here; on T7 the worst TAP input path in func
reads +0.087 ns (``tdi`` to ``u_tap/data_shift[34]``) and the sample inputs'
worst is the +0.066 ns above.

Measurements on T7
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - T6
     - T7 (and R8 for the partition)
   * - top hold buffers (``make measure-hold_buffers MEASURE_LEVEL=crdsa_sic``)
     - 0.81%
     - 0.85%
   * - partition hold buffers and utilization (``make measure-hold_buffers``,
       ``make measure-utilization``)
     - 0.38%, 53.8% (R5)
     - 0.38%, 53.8% (R8)
   * - scan shift of the routed top (``make scan-crdsa_sic``)
     - 16 of 16 chains, 1,186 to 1,188 flops
     - 16 of 16 chains, 1,186 to 1,188 flops (0.17%), SCAN PASS
   * - top IR drop (sign-off ``ir``)
     - 0.40% VDD, 0.44% VSS
     - 0.44% (5.33 mV)
   * - flat IR drop (``make measure-ir_flat``, R8's partition)
     - 0.64% VDD, 0.79% VSS
     - 0.65% VDD, 0.80% VSS (0.99% at 1.25 times the load)

Not run on T7: the pattern replay, the view check, the clock report and the
scan-shift power.

Closure by class
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - T5
     - T6
     - T7 (partial sign-off)
   * - mutants caught, top / partition (bars 26 of 30 / 85%)
     - 23 / 23 of 30 (26 with the extra bench)
     - 23 / 26 of 30
     - not run / 26 of 30 (R8)
   * - routing: minimum-area misses
     - 0
     - 0
     - 0 (routing passes)
   * - electrical: failed items (pins)
     - 9
     - 8 (2 pins)
     - 0
   * - crossings: unlisted
     - 0
     - 0
     - 0
   * - DRC markers of the top
     - not finished
     - not finished
     - not run
   * - antenna nets
     - 1
     - 0
     - 0
   * - setup and hold items below zero
     - 2
     - 0
     - 0
   * - flat timing, worst session
     - -0.475 ns
     - -0.017 ns (earlier method)
     - +0.066 ns (corrected method)
