Top with post-route repair and the new chain order (T4)
=======================================================

Run T4 took the top from global placement to GDS again with the fixes that
run T3 called for (commits ab0c6e7 to 205df51): the TAP's falling-edge ``tdo``
register now ends chain 0 next to ``scan_out[0]`` instead of heading chain 15,
the flow's constraints add the test clock's hold budget on every functional
port, repair keeps slew, capacitance and setup margins of 20%, 40% and
0.3 ns, the top has routing reserves of its own, and a stage after detailed
routing repairs the routed top on extracted parasitics.

Global routing first overflowed two gcells of the spine by one track after
repair (``GRT-0116``). The floorplan's session had stored the partition's
reserves, so the new ones are now read again before global routing. The
post-route stage first stopped on a variable that the flow drops before
routing, then left three resized cells overlapping their neighbours, which
stopped fill placement (``DPL-0033``). It now has margins of its own and keeps
in place only cells whose master is unchanged. The last repair was rerun
alone from the routed database that the stage keeps
(``top_route_repair_rerun.tcl``).

On extracted parasitics the repair found::

    top_route_repair.tcl: worst hold slack -0.128 ns, worst setup slack 0.211 ns after routing
    [INFO RSZ-0038] Inserted 19 buffers in 31 nets.
    [INFO RSZ-0032] Inserted 28 hold buffers.
    top_route_repair.tcl: worst hold slack 0.059 ns, worst setup slack 0.592 ns after the repair

The hold misses before the repair were the AHB registers' inputs under the
test clock (``hreadyout`` -0.13 ns, ``state[2]`` -0.08 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - T3
     - T4
   * - flow's setup and hold slack, extracted
     - +0.24 and -0.04 ns
     - +0.59 and +0.059 ns
   * - standard-cell area (``make measure-hold_buffers``)
     - 386,320 um2
     - 390,076 um2
   * - hold buffers
     - -
     - 345 delay cells, 5,619 um2 (1.44% of cell area)
   * - clock insertion, slow corner: registers, partitions, ``hclk``, ``tck``
     - 5.089, 5.085 to 5.133, 5.065, 5.124 ns
     - 5.082, 4.991 to 5.134, 5.065, 5.124 ns
   * - scan shift of the routed top (``make scan-crdsa_sic``)
     - 16 of 16 chains, 1,186 to 1,189 flops
     - 16 of 16 chains, 1,187 to 1,188 flops (0.08%)

The flow's final report still lists one macro input over its slew limit
(``A_DIN[22]`` of the queue, 0.80 ns against 0.60 ns) and one register over
the fanout limit (14 against 8), both left by the setup repair that follows
the repair of slew and capacitance.

The whole ``signoff run signoff/crdsa_sic.toml --record`` on T4 (10 cores)
passed lock, design, size, structure, equiv, rtl, lvs, ir, placement, antenna, parasitics,
slack (78 of 78 items), corners, coverage, bench (18 of 18 runs), grid, power,
constrained, clocks, exceptions, sdc, gatesim and macros. The chain order
cleared equivalence, the listed crossings, latches and inputs cleared
structure, and the post-route repair cleared every slack item. It failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - crossings
     - 14 of 16 items, ``u_tap.tdo`` to ``scan_out[0]`` unlisted
     - the new chain end; listed since (commit eb6e98d), not yet rerun
   * - electrical
     - 16 of 37 items: ``A_DIN[22]`` of the queue 0.891 ns against
       0.595 ns, two wire buffers at 381 and 358 fF against 300 fF
     - left by the setup repair that followed the repair of slew and
       capacitance; the order is swapped since, not yet rerun
   * - routing
     - 9,871 minimum-area misses (Metal2 8,650, Metal3 880, Metal4 341)
     - the repair stage extracted the rerouted top, which drops the router's
       patches, before the database was written; the last extraction is
       left to the final report since, not yet rerun

LVS passed (11 of 11 items) and mutants stayed open at 23 of 30. DRC had not
finished when this record was written. The run read the bench from a working
tree that held uncommitted changes to the testbench, so its bench, coverage,
gate-level and mutant results are for that bench and not for the committed
one, which the clean-clone run of ``.ci/run`` checks.

Flat timing of the whole hierarchy (``make measure-flat_timing``) on T4:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow corner
     - Fast corner
     - Worst path
   * - func
     - +0.042 ns
     - -0.010 ns
     - hold from the TAP's reset synchronizer to a top lockup latch
   * - shift, capture
     - +0.017 ns
     - -0.025 ns
     - hold from ``htrans[1]`` to ``hreadyout`` under the test clock
   * - mbist
     - +0.114 ns
     - +0.063 ns
     - -

Every mode fails the script's own check besides, on a clock input without an
input delay where its clock is not defined (``test_clk`` in func and mbist,
``clk``, ``hclk`` and ``tck`` in the scan modes). Sign-off passes the
same hold paths on its own extraction, with the partitions as timing views,
while the flat session reads the flow's parasitics of both levels; the two
differ by up to 25 ps on these paths.

The flat IR solution on T4 (``make measure-ir_flat``) reads 0.99% on VDD and
0.98% on VSS against 1.6%, worst on the spine by ``u_part3``'s pins (8.36 mV
in the top's grid, 3.26 mV along the partition's TopMetal1); 1.23% at 1.25
times the load.

Stage times: synthesis 0.8, floorplan 0.5, placement 12.6 and clock tree 12.3
minutes at 8 threads, routing 46.6 minutes at 10 threads (global route with
repair, detailed route and the first post-route repair), then 18 minutes for
the repair's rerun and 6.6 minutes of finishing.

.. image:: images/t4_crdsa_sic_routed.png
   :width: 640

The routed top: the four partitions, the two scheduler tables by the spine
and the notch in the northeast corner.
