Top on the rebuilt partition and its first whole sign-off run (T3)
==================================================================

The top ``crdsa_sic`` was built from synthesis to GDS at 8 threads on the
views of the rebuilt partition (run R5), with 18 um TopMetal2 and 10 um
TopMetal1 straps and a hold margin of 0.1 ns (commit 45afebb). The clock
balancing loop, which now fits each delay stage to its gap, put every group
within 0.05 ns of the registers at the slow corner in 594 s:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers
     - Partition registers
     - ``hclk``
     - ``tck``
     - Scheduler tables
   * - slow
     - 5.089
     - 5.085 to 5.133
     - 5.065
     - 5.124
     - 4.059
   * - fast
     - 2.479
     - 2.518 to 2.603
     - 2.266
     - 2.484
     - 1.973

The flow's final report read setup +0.24 ns and hold -0.04 ns, on the first
stage of the AHB acknowledge synchronizer with the test clock. At global
route the estimate had given that endpoint +0.25 ns of hold: the extracted
routing made the launching flop's clock-to-output 0.2 ns shorter and the
capturing flop's hold time 0.3 ns longer with the sharper slews.

The whole ``signoff run signoff/crdsa_sic.toml`` was the first on the top.
It started before the GDS had been written, so DRC and LVS stopped for want
of the file and were not run on this layout. It ended ``SIGNOFF FAIL`` with
17 checks passed (grid, ir, power, clocks, constrained, exceptions, sdc,
routing, placement, macros, parasitics, corners, antenna, goals and the
three input checks) and these misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - structure
     - 2 lockup latches and 61 unread inputs not listed
     - the configuration listed neither (``haddr[31:8]``, ``hwdata[31:4]``,
       ``hburst``, ``hprot``, ``hmastlock``, ``htrans[0]``)
   * - crossings
     - 84 crossings with no entry in the functional mode
     - the configuration listed none of the top's crossings
   * - equiv, rtl
     - ``u_part3/scan_in[3]`` differs from the netlist and the RTL
     - the TAP's falling-edge ``tdo`` flop headed chain 15, between the chip's
       ``scan_in[15]`` and the partition
   * - slack
     - setup -0.251 ns (functional, slow), hold -0.119 ns (shift, fast)
     - setup from ``u_part2/job_ready`` across the spine to the slot-state
       mask, 0.49 ns below the flow's figure; hold on ``hsel`` and other
       functional inputs in the scan modes, which the flow timed only on
       their own clocks
   * - electrical
     - 14 pins over slew, 13 over capacitance (slow corner)
     - the output buffers of ``smp1_ready`` and ``smp3_ready`` stand 1.6 mm
       from their pins (506 fF against 300 fF), and the reset's buffers drive
       400 fF
   * - bench, coverage, gatesim, mutants
     - ``test_clocks`` hit its watchdog
     - the bench was being changed in the working tree while the run read it
   * - levels, record
     - the partition's report is OPEN, no row in ``runs/signoff.csv``
     - the partition's open mutants, and the run was made without
       ``--record``

Figures: 386,320 um2 of cells, 149.3 mW at the typical corner, static IR within
the top's 0.7% on both rails with the five taps a rail. The flat IR solution of
both levels together (``make measure-ir_flat``) reads 0.79% on VDD and 0.99% on
VSS against 1.6%.

The scan shift simulation of the routed top (``make scan-crdsa_sic``) passes
all sixteen chains (1,186 to 1,189 flops, spread 0.25%), chain 15 included,
since the shift check now counts the falling-edge head flop as no cycle of
delay.

Flat timing of the whole hierarchy (``make measure-flat_timing``, both
levels' netlists and parasitics in one session) failed in the functional and
shift modes: hold -0.160 ns at the fast corner from ``scan_in[15]`` into the
TAP's ``tdo`` flop at chain 15's head, and -0.447 ns in shift at the slow
corner from that flop to the ``tdo`` port. The first path is gone with the
new chain order.

Stage times at 8 threads: synthesis 0.6, floorplan 0.6, placement 12.9, clock
tree 11.5, routing 32.0 and finishing 7.2 minutes.
