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
