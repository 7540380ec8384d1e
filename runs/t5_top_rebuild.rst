Top laid out again after the AHB reset change (T5)
==================================================

Run T5 took the top from synthesis to GDS again after the one RTL change made
after freeze (``hreadyout`` 1 in reset, commit 2b10ef4). The partition's
inputs have not changed since run R5, so the top was built on R5's views. The
layout was built in the working tree at the commits named below, each a clean
commit, and the sign-off runs were made from a fresh clone.

Placement
---------

With three cells more in the netlist, global placement spread the top's logic
over the spine where run T4 had gathered it by the scheduler's tables: the
placed wire length (half-perimeter, after the scan stitch) went from 2.16 m
to 3.92 m, and repair after placement added 670 buffers against 39. Placing
without the routability mode, which in both runs had fallen back to its least
congested snapshot without reaching its target, spread the logic as far
(3.90 m), so the spread was not caused by that mode. The inputs were the same
but for the three cells: pins, macros, views and settings were compared
between the runs. The mode stays off, since it only added about 10% of
inflation, and global routing judged the congestion (no overflow, below).

Clock tree
----------

The spread placement exposed three faults in the clock tree stage, each fixed
at its cause:

1. With the partitions' insertion delay in their timing views, the tree
   builder balanced them against the registers by itself. On T4's placement it
   had added 2 delay buffers; here it added 307 and cloned the core clock
   multiplexer, which stopped ``top_clock_tree.tcl``. A trial on the same
   placed database with ``-no_insertion_delay`` added neither. The builder now
   ignores the views' insertion delay, and the script alone balances.
2. Ignoring it, the builder mixed partitions, tables and registers in one tree
   of 2,639 sinks, so a delay for the registers dragged a partition with it.
   The macros and the registers now each get a buffer at the multiplexer
   before the tree is built (``top_clock_muxes.tcl``), and the two trees start
   together: registers 3.92 ns, partitions 3.72 to 4.16 ns at the slow corner.
3. The balance counted each partition's latest register (the view's
   ``max_clock_tree_path``, 1.966 ns slow, 0.882 ns fast) where its mean is
   1.443 and 0.628 ns, and it was fitted at the slow corner only. It now reads
   the mean from the partition's clock report and fits both corners, with the
   slow corner binding, and it compares the AHB and TAP trees with the core
   registers under the test clock, the only clock that runs all three at once.

The balance after the stage, in ns (``clock_balance.txt``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Partitions
     - ``hclk`` (test clock)
     - ``tck`` (test clock)
     - Tables
   * - slow
     - 4.303
     - 4.324 to 4.351
     - 4.373
     - 4.377
     - 3.220, 3.225 (1.08 ns ahead)
   * - fast
     - 2.188
     - 2.056 to 2.114
     - 1.916
     - 2.011
     - 1.552, 1.557

At the fast corner the delay cells that carry the AHB and TAP trees scale
less than the trees they are balanced against, so the AHB tree stays 0.27 ns
and the TAP tree 0.18 ns early. The stage reports it and flat timing judges
the result.

Routing
-------

Global routing first stopped with ``ORD-2018`` on a stale reference pin of an
input delay, because the hook before it read the SDC a second time over the
constraints that the clock tree stage had written. That stage now writes the
tester's hold on the functional ports itself (445 input delays), so the hook
checks for them and reads nothing again. Global routing had no overflow
(Metal2 38%, Metal3 30%), and the repair on its parasitics ended at +0.237 ns
of setup (0.3 ns margin) and +0.103 ns of hold with 7 hold buffers.

Detailed routing ended with no violation. On extracted parasitics the repair
stage after routing found::

    top_route_repair.tcl: worst hold slack -0.328 ns, worst setup slack 0.245 ns after routing
    [INFO RSZ-0038] Inserted 13 buffers in 35 nets.
    top_route_repair.tcl: 22464 nets routed again

Its hold repair reached +0.051 ns before the nets were routed again. The
reroute ended with no violation, and the antenna repair with one net over its
ratio in the flow's own check. The flow's final report gives +0.27 ns of
setup, 8 hold endpoints below zero, 5 drivers over the fanout limit of 8 (the
worst 14) and one over its capacitance limit (0.31 pF against 0.30 pF).

Flat timing
-----------

``make measure-flat_timing`` on T5 fails in every session it has finished, by
more than on T4. The mean clock arrival of each group, which the script now
prints, shows why: after routing, the top's registers arrive 0.5 to 0.7 ns
before the partitions' at the slow corner and 0.2 to 0.26 ns before them at
the fast one, where the balance on placement parasitics had them within
0.1 ns. The likely cause, not yet measured stage by stage, is that the
placement estimate of the clock wires' resistance and capacitance differs
from the routed tree's by more on the register tree of 2,633 sinks than on
the partitions' branch. Port paths count from the mean over every
register, so the top's own registers capture early against their budgets.

.. list-table::
   :header-rows: 1

   * - Session
     - T4
     - T5
     - Mean arrival, top core against partitions
   * - func, slow
     - +0.042 ns
     - -0.475 ns
     - 3.777 against 4.282 to 4.490 ns
   * - func, fast
     - -0.010 ns
     - -0.065 ns
     - 1.725 against 1.933 to 1.989 ns
   * - shift, slow
     - +0.017 ns
     - -0.107 ns
     - 4.247 against 4.751 to 4.959 ns
   * - shift, fast
     - -0.025 ns
     - -0.064 ns
     - 1.931 against 2.139 to 2.195 ns

The fix lies in the balance, not in the ports: it must be made on parasitics
that the routed tree keeps, either by setting the clock wires' resistance and
capacitance to the layers they are routed on before the balance, or by
balancing again after global routing. Neither was run in this session.

Measurements
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T4
     - T5
   * - hold buffers (``make measure-hold_buffers``)
     - 345 delay cells, 1.44% of cell area
     - 144 delay cells, 2,344 um2 of 406,818 um2 (0.58%)
   * - scan shift of the routed top (``make scan-crdsa_sic``)
     - 16 of 16 chains, 1,187 to 1,188 flops
     - 16 of 16 chains, 1,186 to 1,188 flops (0.17%), SCAN PASS
   * - production test patterns (``make patterns``), replay on the whole
       block's final netlists
     - 58,060, 67,272 and 69 bits, no mismatch
     - chain 58,060, capture 67,296, BIST 69 bits compared, no mismatch,
       PATTERNS PASS (2,004 s)
   * - flat IR drop (``make measure-ir_flat``)
     - 0.99% VDD, 0.98% VSS
     - 0.63% VDD, 0.68% VSS
   * - view check (``make check-views``)
     - not run
     - top passes (pins, outline with the notch, supply taps, 3,630 arcs
       judged); the partition's falling-edge ``scan_out`` arcs in func and
       mbist are undecided, so the check fails

Sign-off
--------

The sign-off of T5 was run from a fresh clone of commit c38efbe in two parts,
so that the rest could finish while the DRC decks ran: ``--only`` every check
but ``drc`` (6 cores), and ``--only drc`` (4 cores, four times each tool's
time-out). Neither is a whole recorded run. The first part ended::

    FAIL  crossings    17 of 18 items passed       (only the stale pending row)
    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: u_clean_merge/head_data[69] on Metal2 (ratio 227.01, at most 200.00)
    FAIL  routing      6 of 7 items passed         (only the stale pending row)
    OPEN  electrical   28 of 37 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout11830/X 342.3 fF (at most 300)
            fail port_buffers: 15 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], ...
    FAIL  slack        76 of 78 items passed
            fail setup/func/slow_1p08V_125C: -0.056798 ns (at least 0), cln_ready to u_clean_merge/spare_data[22]$_DFFE_PN0P_/D
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed

Every other check that had finished passed: lock, design, size, structure,
equiv, placement, bench, grid, coverage, power, macros, parasitics, corners,
gatesim, rtl, constrained, clocks, exceptions and sdc.

The 15 ``scan_out`` ports are driven straight by the last flop of their
chain: the stitch after placement joins the chain ends to the ports after
the flow has buffered them, and on T4 the tails lay over 1 mm from their
ports and got repair buffers, which on T5, at 230 to 700 um, they did not.
The setup miss is an input-port path that ends in a weak gate on a long net:
``u_clean_merge/_6518_`` (``sg13g2_a21oi_1``) drives 108 fF with a slew of
1.39 ns into ``spare_data[22]``, after a hold delay cell (0.76 ns) that the
test clock's port hold on ``cln_ready`` called for. The post-route stage
repairs on the database as first routed and then routes every net again, and
nothing judges the rerouted nets before the database is written, so this net
came out longer than the repair saw it. The antenna net is the one that the flow's own check found after the
post-route stage, whose single round of antenna repair left it; the stage now
repairs until the check is clean (not yet run).

Closure by class
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - T4
     - T5
   * - mutants caught, top / partition (bars 26 of 30 / 85%)
     - 23 / 23 of 30
     - 23 / 26 of 30 (run B3, R6)
   * - routing: minimum-area misses
     - 9,871
     - 0
   * - electrical: failed items (pins)
     - 21 (4)
     - 9 (1 pin, and the ``scan_out`` port buffers)
   * - crossings: unlisted
     - 1
     - 0
   * - DRC markers of the top
     - not finished (extra deck with the metal area rules: 19,422 markers)
     - not finished (seven decks of nine, both main decks among them: 0 markers)
   * - antenna nets
     - 0
     - 1
   * - setup and hold items below zero
     - 0
     - 2 (one endpoint, func and mbist)
   * - flat timing, worst session
     - -0.025 ns
     - -0.475 ns

The DRC part (``--only drc -j 4``, started at 00:52) had finished seven of
the kit's nine decks at 02:52, each without a marker: the main front-end and
back-end decks, the well deck and four extra decks, among them the one that
holds the metal minimum-area rules (``M2.d``, ``M3.d``, ``M4.d``), where T4's
GDS had 19,422 markers (17,147 on Metal2). Two extra decks were still running
when the session ended, so the check has no verdict and the top's DRC is not
judged on T5.
