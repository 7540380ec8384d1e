Partition rebuilt from a clean build (R5)
=========================================

The partition was built again from synthesis at 8 threads (commit 310a69f)
with two changes that R4 called for. R4 measured a frame-store lead of 0.891 ns
at the slow corner against 1.0 ns within 0.1 ns, although the tree had set it
inside that window, and left hold at +0.006 ns (``scan_in[1]`` to a chain
head). The tree now aims at 1.05 ns within 0.05 ns, and hold is repaired to a
margin of 0.08 ns instead of 0.05 ns.

The tree as built gave a lead of 0.953 ns. One ``sg13g2_buf_16`` step on the
register side took it to 1.062 ns, and routing brought it to 0.993 ns::

    clock_lead.tcl: clk_lead_registers_0 before 2 loads
    clock_lead.tcl: lead 1.062 ns at the slow corner
    group         corner  sinks    min_ns   mean_ns    max_ns   skew_ns
    registers     slow     4055     1.266     1.443     1.606     0.341
    registers     fast     4055     0.552     0.628     0.703     0.151
    frame-store lead at slow: 0.993 ns
    frame-store lead at fast: 0.432 ns

The whole ``signoff run signoff/sic_carrier.toml`` (6 cores, 95 minutes)
ended ``SIGNOFF OPEN``: 27 checks passed, DRC and LVS clean, and mutants (23 of
30, bar 85%) stays open in ``signoff/pending``. Metal density was not checked.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - setup slack, slow corner (sign-off)
     - +0.114 ns
     - +0.096 ns
   * - hold slack, fast corner (sign-off)
     - +0.006 ns
     - +0.079 ns
   * - frame-store lead, slow and fast corner
     - 0.891 and 0.387 ns
     - 0.993 and 0.432 ns
   * - routed utilization (``make measure-utilization``)
     - 53.9%
     - 53.8%
   * - standard-cell area
     - 561,183 um2
     - 560,030 um2
   * - hold buffers (``make measure-hold_buffers``)
     - 206
     - 131, 2,139 um2 (0.38% of cell area)
   * - power, typical corner, workload (sign-off)
     - 28.8 mW
     - 28.9 mW
   * - flat timing of the partition alone, worst of setup and hold
     - -
     - +0.070 ns slow, +0.063 ns fast (functional mode)

The flow's own final report reads +0.03 ns of setup, on ``scan_out[1]`` through
the lockup latch, which opens on the falling edge and leaves the output half a
period less the 3.8 ns port budget. Sign-off reads +0.096 ns on its own
extraction.

Stage times at 8 threads (``make stage-times``), with the machine shared by
other runs, so that routing took over three times as long as in R4:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 1.0
   * - floorplan
     - 0.5
   * - placement
     - 6.8
   * - clock tree
     - 3.1
   * - routing
     - 55.8
   * - finishing
     - 6.1
   * - timing views, three sessions
     - 2.0

.. image:: images/r5_sic_carrier_routed.png
   :width: 640

The routed partition, units coloured as in the README's placed picture.
