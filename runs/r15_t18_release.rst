Release 1.2: the top after the reset repairs (R15, R16, T17, T18)
=================================================================

Release 1.2 repairs two defects of the top seen at its ports, both in the
RTL of the top alone:

- the AHB slave read the AHB domain's copy of the core reset as data, so an
  asynchronous core reset during a core-register access could leave a
  request standing in ``Ready`` and hang the bus (commits 1d44cf2, 7c7131c
  and 5ecef86);
- held bursts of a disabled carrier stayed in the queue until a swap that a
  disabled carrier never reaches, which stopped the burst input of every
  carrier, and the top's frame state did not follow a writer that abandoned
  its frame (commit 1d44cf2).

The machine was new and ``build/`` empty. The flow inputs of the partition
are release 1.0's, and the top's are those of commits 5ecef86 (RTL) and
b2ce8b3 (floorplan and clock tree settings, run record T14 to T16).

Evidence of the repairs
-----------------------

- Bench, run ``reset_core``: the fall of ``rst_n`` swept over every ``hclk``
  cycle of a CTRL read and a CTRL write, at four phases of the cycle, with
  200 ns and 2 ns pulses (80 reads and 80 writes); the ERROR window after
  the release, edges 1 to 4 with ERROR and service from edge 5, for reads and
  writes with both pulses and a release on an edge; ID during and after the
  reset. Run ``burst_rules``: a carrier disabled in mid-frame and eight held
  bursts dropped when their carrier is disabled. On the RTL of 19c71a6 the
  new checks fail 15 times in ``reset_core`` (edges 3 and 4 served) and 6
  times in ``burst_rules`` (STATUS 0x0000001F, the burst of the abandoned
  frame held, DROP_STALE 0, ``rgn_ready`` 0 for carrier 3). On 1d44cf2
  ``reset_core`` failed 19 times: a read that ended OKAY with data 0 (the
  core's read data was cleared by its reset, fixed in 7c7131c) and a CTRL
  write after a 2 ns pulse that ended with ERROR but took effect (fixed by
  the handshake of 5ecef86). All twelve runs pass on 5ecef86 (9.6 s).
- ``make reset-data`` lists every register that reads a signal which a reset
  of another origin clears. On 19c71a6 it fails with 14 findings, among them
  the slave's ``state``, ``request``, ``hresp``, ``hreadyout`` and
  ``hrdata`` reading ``ahb_core_rst_n``. On 5ecef86 it passes with the ten
  synchronizer inputs of its allowed file.
- Sign-off ``crossings`` (T17) finds the new levels as two-flop
  synchronizers (``u_core_regs.alive``, ``u_ahb_regs.reset_seen``) and
  ``rst_n`` reaching only the reset synchronizers. The check judges no reset
  as data; a zero-delay simulation cannot show the mixed capture either.
  The structure is shown by ``make reset-data`` alone.

Partition (R15, R16)
--------------------

``make views-sic_carrier FLOW_CORES=8`` built the partition into the empty
``build/`` (19:18 to 19:49 UTC). Its sign-off R15, beside the first top
attempt, read::

    SIGNOFF PASS sic_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... synth_cells=33462 die_area_um2=2.1999e+06 cell_area_um2=5.6003e+05
             wire_length_um=1.9147e+06 power_mw=28.848 setup_slack_ns=0.0961 hold_slack_ns=0.078876

which are R13's figures one for one. The partition's bench is the top's, so
its report names the top's RTL, and the top's ``levels`` check refused it
once the top's RTL had changed. R16 signed the same partition off again on
the final RTL (00:21 to 01:09 UTC, 8 cores), with the same verdict and
figures as R15::

    SIGNOFF PASS sic_carrier: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top (T17, T18)
--------------

``make final-crdsa_sic FLOW_CORES=8`` from synthesis, 22:13 to 23:17 UTC:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes (8 threads)
   * - synthesis, floorplan, placement
     - 4.1
   * - clock tree
     - 11.7
   * - routing (global, detailed, post-route repair)
     - 44.4
   * - finishing
     - 3.7

Placed half-perimeter wire 2.22 m, global routing 11.51% used with no
overflow and 2.94 m of wire, detailed routing with 0 violations. The
post-route stage's check::

    top_route_repair.tcl: round 1, hold 0.016 setup -0.026 slew 0 capacitance 0
    top_route_repair.tcl: round 2, hold 0.048 setup 0.293 slew 0 capacitance 0

.. image:: images/t17_crdsa_sic_routed.png
   :width: 640
   :alt: routed top, cells coloured by unit, the strip under the notch empty but for the pocket by the pins

The first sign-off of the top (T17, 23:30 to 00:21 UTC, 8 cores) passed
every check but ``levels`` (and the open mutants)::

    FAIL  levels       0 of 1 items passed, 0 s
            fail sic_carrier: build/signoff/sic_carrier/report.json says PASS, but changed since: rtl/ahb_regs.sv, rtl/core_regs.sv, rtl/crdsa_sic.sv
    SIGNOFF FAIL crdsa_sic (not signed off): 28 passed; failed: levels; open: mutants; not applicable: frozen, rebuilt, faults, record
    figures: ... synth_cells=18266 cell_area_um2=3.9932e+05 wire_length_um=2.4627e+06 power_mw=151.85
             setup_slack_ns=0.31394 hold_slack_ns=0.073451

T18 repeated it on the same databases after R16 (from 00:38 UTC, 6 cores,
beside the partition's R16 and the measurements). It ended at 02:33 UTC::

    ERROR lvs          11 of 12 items passed, 2727 s
            error inside/sic_carrier: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    OPEN  mutants      1 of 2 items passed, 5347 s
    FAIL  drc          3 of 4 items passed, 6635 s
            fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: ...' at (3361.33, 2479.58) in crdsa_sic ... and 16381 more
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL crdsa_sic (not signed off): 27 passed; failed: drc, lvs; open: mutants

``levels`` passed on R16. ``lvs`` and ``drc`` started while R16 had emptied
the partition's sign-off folder, so ``lvs`` found no evidence that the
partition is clean, and ``drc`` read the partition's GDS flat inside the top
and marked 16,384 off-grid ``metal1_pin`` shapes inside ``u_part2`` (the
mirrored instance). T17, which read R15's report, had ``lvs`` 11 of 11 and
``drc`` 3 of 3 with 0 markers, and the partition's own DRC has none. Running
the two sign-offs side by side was a mistake of this run. Open: the top's
sign-off again after R16, alone, and the cause of the off-grid markers in the
mirrored partition read flat.

Figures from T17's ``report.json``: setup +0.314 ns (func and mbist, slow,
``rgn_valid`` to ``u_replica_scheduler/u_receiver/memory_data[26]``), hold
+0.073 ns (shift and capture, fast, ``u_core_regs/alive`` to the first stage
of the slave's synchronizer), IR drop 0.476% VSS (5.72 mV) and 0.407% VDD
(4.88 mV), 0 DRC markers in the main deck, 0 router violations, 166,658
vias, 2.46 m of wire, clock power 21.4 mW, whole block 151.8 mW. Mutants 24
of 30 (80%), control passes: the burst receiver's survivor of T13 is now
proved equivalent and redrawn, and the six survivors are those listed in
``signoff/pending``.

Against release 1.0 (T12): setup +0.137 to +0.314 ns, hold +0.008 to
+0.073 ns, cell area 385,170 to 399,322 um2, wire 2.33 to 2.46 m, power
149.8 to 151.8 mW, IR 0.44% to 0.48%.

Measurements
------------

From ``build/signoff/measure.log`` on T17's databases:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Result
   * - scan shift, partition and top
     - 4 of 4 chains and 16 of 16 chains (1,190 to 1,192 flops, 0.17%),
       SCAN PASS
   * - partition utilization
     - 53.8%, PASS
   * - flat timing
     - func and mbist +0.200 ns slow, +0.079 ns fast; shift and capture
       +0.207 ns slow, +0.073 ns fast; every session PASS
   * - scan-shift power of ``u_part0``
     - 22.10 mW against 31.10 mW, PASS
   * - flat IR drop
     - 0.78% VDD (9.30 mV), 0.88% VSS (10.59 mV), both in the top's grid,
       PASS
   * - hold-buffer area
     - partition 0.38%, top 0.99%, PASS
   * - view check
     - partition PASS, top PASS (3,630 arcs)
   * - release sets' replay
     - chain 58,258, capture 67,530 and mbist 69 bits, no mismatch
       (IDCODE 0x1C0D5001, done, no fail bit, 10,253 cycles); 1,377 s
   * - stuck-at patterns (A3)
     - first attempt: 879 patterns, 97.74%, replay failed 2 of 14,942,192
       bits; after commit b8fc366: 879 patterns, test coverage 97.74% (top
       95.00%, partitions 98.14%), fault coverage 97.20%, 17 files replay
       without a mismatch, grader check 240 of 240 agree, both self-checks
       pass
   * - whole-block scan-shift power
     - 104.30 mW against 151.85 mW, PASS

Stuck-at patterns (A3)
----------------------

``make atpg`` in the measurements generated 879 patterns and graded them at
97.74%, but the replay failed two bits::

    atpg_000.pat  53 patterns  FAIL (mismatches)  MISMATCH cycle 59795 output 2 expected 1 observed 0
    atpg_006.pat  53 patterns  FAIL (mismatches)  MISMATCH cycle 16776 output 2 expected 1 observed 0
    17 files, 879 patterns, 1070685 vectors (42.83 ms at 25 MHz), 14942192 bits compared, 2 mismatches

Both bits are ``u_core_regs/enable[2]`` after patterns 49 and 331, which
capture a CTRL write. Its data bit, ``u_core_regs/data[2]``, is now the
flop ahead of ``tdo`` at the end of chain 0, and a probe of the replay
showed it loaded with 1 where the list gave 0, with ``tdo`` at 1. ``tdo``
takes that flop on the falling edge of the last load pulse, so the two
always load one value, but the generator had loaded them apart. Commit
b8fc366 ties them, and the grade refuses a list that loads them apart (the
list before the change failed at its pattern 3). ``make atpg`` again: the
same coverage, 0 mismatches in 14,942,192 bits, the grader check 240 of
240, and the replay's self-check after it read the length of chain 3 from
the list rather than the old layout's 1,188.

Not run
-------

``make signoff`` as one command: its steps ran as described in the
README's Release section. The kit's extra DRC rules at the top and the
density rules, as in release 1.0. Transition faults.
