Top balanced on the partitions' extracted insertion (T6)
=======================================================

Run T6 took the top from synthesis to GDS after the second RTL change made
after freeze (design review P5, commit 807aec3), with the clock balance, the
views and the post-route stage corrected at their causes. The partition's
layout is R5's. Its views were written again (below), so the top was built on
them. The layout was built in the working tree at commit dc70226 and later
commits that touch no input of the top's stages.

Clock balance
-------------

Flat timing of T5 had the top's registers 0.5 to 0.7 ns before the
partitions' at the slow corner. Two errors added up, each measured on the
routed databases of R5 and T5:

1. The partition's clock report extracted the routed partition in a session
   with both corners loaded, which read its registers' mean insertion as
   1.443 ns (slow) and 0.628 ns (fast). The same partition read from the
   flow's SPEF gives 1.906 and 0.825 ns, and from sign-off's own extraction
   1.957 and 0.825 ns. The report also took the clock port's arrival at the
   port itself, which is 0, where the first loads see the driving cell's
   0.12 ns. The report now reads the SPEF and counts from the first loads:
   1.785, 1.136 and 0.773 ns from the clock pin at slow, typical and fast.
   The frame-store lead of R5, read the same way, is 1.072 ns at the slow
   corner (0.993 ns before), within the 0.1 ns of its target.
2. The balance estimated the top's clock wires with the platform's clock
   resistance (2.5 ohm/um), which put the top's registers 1.39 ns after the
   partitions' clock pins at the slow corner, where T5's routed tree gave
   1.24 ns. Metal4's resistance and capacitance gave 1.26 ns on the same
   database, and 0.59 against 0.57 ns at the fast corner, so the balance now
   estimates clock wires on Metal4.

.. list-table:: T5's routed top, registers and partition clock pins (ns)
   :header-rows: 1

   * - Parasitics
     - Registers, slow
     - Pins, slow
     - Registers, fast
     - Pins, fast
   * - placement, platform clock wire
     - 4.296
     - 2.894 to 2.920
     - 2.188
     - 1.435 to 1.487
   * - placement, Metal4
     - 3.959
     - 2.660 to 2.722
     - 1.789
     - 1.190 to 1.209
   * - routed (SPEF)
     - 3.833
     - 2.545 to 2.636
     - 1.715
     - 1.130 to 1.162

Views
-----

Both levels' timing views are written by ``write_views.tcl``, one corner a
session, from the stage's constraints without the inputs' driving cells.
The timing model otherwise counts the clock port's driver into every arc,
which the tree above replaces, and the level above reads hold from the view
better than flat timing does. On the partition's fast view the input
constraint of ``cln_ready`` fell from 0.256 to 0.194 ns.

Post-route stage
----------------

The stage repairs the routed top from its extraction and routes every
signal net again. On T5 the reroute left one setup miss and one buffer over
its capacitance limit that only sign-off saw. The rerouted top is now
extracted in a session of its own, so that the database stays as routed, and
repaired and routed again while setup, hold, slew or capacitance misses,
twice at most. A trial of the stage on T5's globally routed database with
the new views found, after the first reroute, hold at -0.111 ns (the TAP
state under the test clock) and one capacitance miss, which the second round
repaired.

The balance after the stage (``clock_balance.txt``), in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Partitions
     - ``hclk`` (test clock)
     - ``tck`` (test clock)
     - Tables
   * - slow
     - 4.472
     - 4.407 to 4.458
     - 4.487
     - 4.387
     - 3.422 and 3.424
   * - fast
     - 1.984
     - 1.935 to 1.962
     - 1.949
     - 2.016
     - 1.502 and 1.504

Routing
-------

Global routing ended without overflow and with +0.38 ns of setup. The
post-route stage went through all three rounds:

.. list-table::
   :header-rows: 1

   * - Judged on
     - Hold
     - Setup
     - Capacitance misses
   * - first detailed route
     - +0.001 ns
     - +0.282 ns
     - 1
   * - after the first repair and reroute (round 1)
     - +0.017 ns
     - +0.423 ns
     - 1
   * - after the second (round 2)
     - +0.014 ns
     - +0.423 ns
     - 1

The one capacitance miss is ``output453``, a ``sg13g2_buf_1`` 1.6 mm from its
port ``smp1_ready``, at 0.31 pF against 0.30 pF in every round:
``repair_design`` judges its own estimate of the net and never took it up.
The stage now gives such a buffer the next stronger one (commit 811a1ab,
after this run); on T6's second-round database that leaves no capacitance
miss. The flow's final report reads +0.41 ns of setup, no negative slack,
the same ``output453`` miss, and no antenna violation.

Stage times at 8 threads: synthesis 0.7, floorplan 0.5, placement 8.0,
clock tree 28.4, routing 138.0 and finishing 6.2 minutes. Routing holds
global route with its repair (about 25 minutes) and four detailed routes of
the whole top, one from the flow and three in the post-route stage.

.. image:: images/t6_crdsa_sic_routed.png
   :width: 640

The routed top. The scheduler's logic now stays between the partitions by
the tables, where T5 had spread it down the spine.

Flat timing
-----------

``make measure-flat_timing`` on T6 (``flat_top_t6.log``). The groups' mean
clock arrival now agrees at both corners, and the slow corner passes in
every mode:

.. list-table::
   :header-rows: 1

   * - Session
     - T5
     - T6
     - Mean arrival, top core against partitions
   * - func, slow
     - -0.475 ns
     - +0.050 ns
     - 4.330 against 4.318 to 4.435 ns
   * - func, fast
     - -0.065 ns
     - -0.014 ns
     - 1.937 against 1.929 to 1.961 ns
   * - shift, slow
     - -0.107 ns
     - +0.185 ns
     - 5.000 against 4.988 to 5.105 ns (test clock)
   * - shift, fast
     - -0.064 ns
     - -0.017 ns
     - 2.230 against 2.221 to 2.254 ns (test clock)
   * - capture, slow and fast
     - -0.106 and -0.064 ns
     - +0.185 and -0.017 ns
     - as shift
   * - mbist, slow and fast
     - -0.475 and -0.065 ns
     - +0.050 and -0.014 ns
     - as func

The two fast-corner misses are hold on input ports whose minimum delay is 0
from the register nearest the mean over the whole hierarchy, which flat
timing takes inside a partition: ``tms`` to ``u_tap/state[12]`` (func and
mbist, -0.014 ns), whose capture flop sits 0.23 ns down the TAP tree from that
reference, and ``smp2_data[1]`` to ``u_sample_stage/skid_data[33]`` (shift and
capture, -0.017 ns). The flow times the top alone, with the partitions as
views, so its reference register is another one. Its last check read
+0.014 ns of hold over the whole top before the second repair (0.05 ns margin)
and the last reroute, after which nothing in the flow judges hold. Whether
the two paths were seen there was not traced in this run. They stay open.

Measurements
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T6
   * - hold buffers (``make measure-hold_buffers``)
     - 0.58% of cell area
     - 191 delay cells, 3,114 um2 of 385,255 um2 (0.81%)
   * - scan shift of the routed top (``make scan-crdsa_sic``)
     - 16 of 16 chains, 1,186 to 1,188 flops
     - 16 of 16 chains, 1,186 to 1,188 flops (0.17%), SCAN PASS
   * - production test patterns (``make patterns``)
     - 58,060, 67,296 and 69 bits, no mismatch
     - chain 58,060, capture 67,292, BIST 69 bits compared, no mismatch,
       PATTERNS PASS (1,973 s)
   * - view check (``make check-views``)
     - the partition's ``scan_out`` arcs undecided
     - both levels pass (2,316 and 3,630 arcs judged), with the partition's
       mean insertion from its clock report
   * - top IR drop (sign-off ``ir``)
     - 0.48%
     - 0.40% VDD, 0.44% VSS
   * - flat IR drop (``make measure-ir_flat``)
     - 0.63% VDD, 0.68% VSS
     - 0.64% VDD, 0.79% VSS

Sign-off
--------

The top's whole ``signoff run signoff/crdsa_sic.toml --record`` (8 cores)
was made from a fresh clone of commit b79f9d8, the commit of the partition's
run R7, on T6's databases. Its ``levels`` check reads R7's report. The checks
that had finished at the time of writing:

.. code-block:: text

    PASS  crossings    17 of 17 items passed, 1057 s
    FAIL  antenna      1 of 2 items passed, 1805 s
            fail pending/*: nothing fails under the pending row crdsa_sic:antenna: remove the row
    OPEN  electrical   29 of 37 items passed, 2538 s
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst output453/X 341.9 fF (at most 300), input207/X 334.1 fF (at most 300)
    FAIL  slack        78 of 79 items passed, 2552 s
            fail pending/*: nothing fails under the pending row crdsa_sic:slack: remove the row
    PASS  lvs          11 of 11 items passed, 2602 s

Later in the run::

    PASS  gatesim      24 of 24 items passed, 3590 s
    PASS  ir           2 of 2 items passed, 3636 s
    OPEN  mutants      1 of 2 items passed, 4450 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)

The seven survivors are those of run B4 but the scheduler's ``drop_stale``,
which the test-mode reset check over all four carriers now catches.

Antenna and slack now pass on every item and fail only on their pending
rows, which the commit under sign-off still held and which are removed
since. The worst slacks read from the timing reports are +0.074 ns of setup
(func and mbist, slow) and +0.009 ns of hold (func and mbist, fast), +0.099 ns
of hold in shift and capture. Electrical keeps two pins over the 300 fF
limit: ``output453`` and ``input207``, both port buffers on long wires. Sign-off
reads the extraction rules' capacitance 1.12 times at the slow corner, where
the flow's nominal extraction gave 310 fF and under 300 fF. The post-route
stage now judges each corner with sign-off's factors, and its check on T6's
final database then reads 0.34 and 0.33 pF on the same two pins, which its
upsizing takes (commits 811a1ab and 23970ed, after this run).

Closure by class
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - T4
     - T5
     - T6
   * - mutants caught, top / partition by its own bench (bars 26 of 30 /
       85%)
     - 23 / 23 of 30
     - 23 / 23 of 30 (26 with the extra bench)
     - 23 / 26 of 30 (runs T6 and R7, commit b79f9d8)
   * - routing: minimum-area misses
     - 9,871
     - 0
     - 0
   * - electrical: failed items (pins)
     - 21 (4)
     - 9 (1 pin, and the ``scan_out`` port buffers)
     - 8 (2 pins, port buffers on long wires)
   * - crossings: unlisted
     - 1
     - 0
     - 0
   * - DRC markers of the top
     - not finished
     - not finished (seven decks of nine: 0)
     - running at the time of writing
   * - antenna nets
     - 0
     - 1
     - 0
   * - setup and hold items below zero
     - 0
     - 2
     - 0
   * - flat timing, worst session
     - -0.025 ns
     - -0.475 ns
     - -0.017 ns
