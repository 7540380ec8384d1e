Top laid out again after the reset repairs: strip and clock tree (T14 to T16)
============================================================================

The repairs of the core reset at the AHB slave and of held bursts for a
disabled carrier change only the top's RTL, so the partition stood as built
(run R15, SIGNOFF PASS with R13's figures) and the top was laid out again
from synthesis. The first two attempts stopped in the flow. Both stops lie in
the floorplan and the clock tree, not in the new logic.

T14: overflow at global routing
-------------------------------

On commit 7c7131c, with about 60 flops more than release 1.1, global
placement spread the top's logic along the strip under the decoder notch,
east of the notch pins (``images/t14_crdsa_sic_placed.png``: 1,017 cells
of ``u_clean_merge``, 206 of ``u_replica_scheduler`` and 126 of
``u_bist_engine`` east of x = 3,412 um). The strip reaches the rest of the
top only through the 30 um channel above ``u_part1``. Their nets to the
spine's west end crossed the partitions, and global routing failed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          461145        130262           28.25%             0 /  3 / 3049
    Metal3          759956        216276           28.46%             3 /  0 / 8375
    Total          2939849        462198           15.72%             6 /  6 / 12000
    [ERROR GRT-0116] Global routing finished with congestion.

11,174 of the 11,422 congested gcells had a capacity of 0, over
``u_part1`` and ``u_part2``. One such net ran from a ``buf_16`` at
(1,772, 1,520) to two gates at (3,701, 1,497). The RTL of 19c71a6 placed on
the same partition views gave 2.10 m of placed half-perimeter wire against
2.71 m, with only a small group of cells by the notch pins, so the views
are not the cause. The placer's response to the small netlist change is.

Fix (commit b2ce8b3): a placement blockage covers the strip from 200 um east
of the notch's west edge to the core's east edge (``TOP_STRIP_POCKET``),
between ``u_part1`` and the notch. The pocket keeps the pins' buffers and
the port registers next to the pins.

T15: clock tree legalization
----------------------------

With the blockage the placement came back to 2.33 m. The clock tree stage
then stopped::

    [INFO DPL-0034] Detailed placement failed on the following 22 instances:
    clkbuf_leaf_321_core_clk_registers sg13g2_buf_16 at 3459.042 2789.64 (8 sinks at y 1,610 to 1,644)
    [ERROR DPL-0036] Detailed placement failed.

The leaf buffers of the registers in the pocket were driven from the top of
the west channel at (1,787, 2,548), and the builder's obstruction handling
had moved them out of the notch onto the die's north edge, 1.1 mm from the
nearest row. Two trials on T15's placement, with ``-obstruction_aware``
named (the builder notes it as obsolete) and with
``-sink_clustering_max_diameter 100``, failed the same way (22 and 12
buffers). With ``-no_obstruction_aware`` (T16) the stage passed, the
pocket's registers are fed along the spine from the register tree's root at
(2,588, 1,383), legalization moved no buffer more than 128 um, and the
balance held:

.. list-table::
   :header-rows: 1

   * - T16, after the tree (ns)
     - Registers
     - Partitions
     - ``hclk``, ``tck`` (test clock)
     - Tables
   * - slow
     - 4.483
     - 4.410 to 4.460
     - 4.540, 4.526
     - 3.425, 3.427
   * - fast
     - 1.987
     - 1.936 to 1.963
     - 1.975, 2.072
     - 1.504, 1.505

Global routing of T16 ended with no overflow (12.08% use, 3.08 m of wire).
T16 was a trial at four threads on a copy of T15's placement. It was not
carried on, because the core reset handshake (commit 5ecef86) changed the
RTL again.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Placed HPWL
     - Stopped at
   * - T14
     - 7c7131c
     - 2.71 m
     - global routing, 12,000 gcells of overflow
   * - T15
     - 7c7131c and the blockage
     - 2.33 m
     - clock tree, 22 buffers not legalized
   * - T16
     - as T15, without obstruction handling
     - 2.33 m
     - global routing passed (trial, not continued)
   * - T17
     - 5ecef86 and b2ce8b3
     - 2.22 m
     - see the release record

Not checked on T14 to T16: detailed routing and sign-off.
