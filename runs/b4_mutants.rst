Mutants at a release (B4)
=========================

The partition's design file ``designs/sic_carrier.json`` now lists the
bench's twelve runs, the same as the top's, and the extra bench of
``signoff/sic_carrier.toml`` is gone. A ``--release`` run counts the design's
own bench alone, so the partition's mutant and coverage figures no longer
depend on a bench that a release leaves out, and its gate-level simulation
now repeats all twelve runs on both netlists.

One check was added to the ``test_clocks`` run. It was seen to fail on a
scratch copy of the RTL with the survivor's change made by hand, and to pass
on the clean RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Hand-made change that fails it
   * - in test mode, a core reset pulsed while ``test_clk`` is stopped, at
       each of the six edges after a stale burst's last word and for each
       carrier, leaves every counter of the carrier and both global drop
       counters at 0
     - the scheduler's ``drop_stale`` without reset: ``DROP_STALE`` of the
       carrier reads 1 when the clock stops three edges after the last word,
       because the register keeps the drop through a reset that has no edge

In test mode the reset pins pass straight to the registers (interface
specification, Clocks and resets), and production test pulses the resets with
the test clock stopped, so a register without reset keeps its value there,
where the two edges of a functional reset would have flushed it. The bench
holds ``test_clk`` low for 40 ns around each pulse.

The check of commit 323a771 stepped carrier 1 alone and took the run from 306
to 3,743 ``test_clk`` cycles (0.2 s). It passes on the partition's final
netlist from the three random starts and from all ones. The sign-off run on
that commit showed that the drawn mutant is the ``drop_stale`` register of
another carrier, which survived, so commit b755d70 steps all four carriers.

Partition
---------

``signoff run signoff/sic_carrier.toml --only
lock,design,bench,gatesim,coverage,mutants -j 3`` on commit 7a9c0a9, in a
working tree rather than a fresh clone:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Before (B3, own bench alone)
   * - bench, twelve runs
     - pass, 13.7 s of simulation
     - one run
   * - gate-level simulation
     - 24 of 24 items, 96 runs on the two netlists, 664 s in all, the longest
       24.5 s
     - 2 items, the workload alone
   * - coverage
     - 99.2% of lines, 98.6% of branches
     - 94.9%, 90.4%
   * - mutants over all modules (bar 85%)
     - 26 of 30, 86.7%
     - 23 of 30, 76.7%
   * - mutants in control logic (bar 70%)
     - 16 of 20, 80%
     - 15 of 20, 75%

The partition's survivors of the 30:

- ``evt_slot_abort`` without reset, as in run B3. The test-mode reset above
  would show it only after an abort word, and no run makes one in test mode.
- ``readout_pair == PAIR`` stuck at 1, and the first stage of the reset
  synchronizer without reset, as in run B3.
- the late-bit carry of the CORDIC stage with the ``step[k]`` arm stuck at 0
  (``rtl/cordic_vectoring.sv`` line 118). Runs B3 and R6 proved it
  equivalent and drew another in its place. Here the proof was undecided
  within its minute on a loaded machine, so it counts as a survivor, and the
  figure sits exactly at the bar.

Top
---

``signoff run signoff/crdsa_sic.toml --only lock,design,bench,coverage,mutants
-j 4`` on commit 323a771, in a clean working tree:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Before (B3)
   * - bench, twelve runs
     - pass, 14.7 s of simulation
     - pass, 14.4 s
   * - coverage
     - 98.1% of lines, 95.8% of branches
     - -
   * - mutants over all modules (bar 85%)
     - 22 of 30, 73.3%
     - 23 of 30, 76.7%
   * - mutants in control logic (bar 70%)
     - 18 of 20, 90%
     - 18 of 20, 90%

The drawn ``drop_stale`` mutant takes the reset from one carrier's register
and is not carrier 1's, so it survived the check of 323a771. The burst
receiver's ``malformed`` flag set while discarding, which run B3 set aside by
rule, was left undecided here and counts as a survivor, hence one fewer than
before. The sign-off's own mutated bench of this run, built again with the
bench of commit b755d70, fails ``test_clocks`` with that mutant on
(``DROP_STALE[2]`` reads 1 after the stop three edges after the last word)
and passes it with none, from all ones and from two random starts. The
run then takes 10,463 ``test_clk`` cycles. The next sign-off run is expected
to count 23 of 30; it was not made here.

The top's other survivors, none of which a run that keeps to the interface
specification can show at a port within the bench's 40 s:

- bit 1 of the TAP's BIST cycle count. Every complete test takes 10,253
  cycles, whose bit 1 is 0, because the partitions' March C- sets its length
  whatever the drain. The TAP loads its shadow only when ``done`` rises, an
  aborted test leaves ``done`` at 0, and ``trst_n``, the only way to abort
  through the TAP, also clears the shadow.
- the burst receiver's ``malformed`` flag set to 1 while a burst is
  discarded. Every header loads the flag again before a symbol word reads it,
  so it changes nothing.
- saturation of ``SLOT_ABORT`` of carrier 3. 65,536 abort words need a cut
  readout each, so over 19 million cycles. No register presets a counter.
- ``product_valid`` of a correlator without reset. It keeps a stale 1 only
  through a test-mode reset with the clock stopped, and the product, first
  and last flags beside it are reset, so it adds 0 to a sum that is 0 and
  raises no segment.
- a partition's reset synchronizer that releases one edge before the top's
  core. In that edge the partition sees every input at its reset value and
  only raises its own ``smp_ready`` and ``job_ready``, which the top reads
  only with a sample or a queued burst, and neither exists before the core's
  release. No top-level ready depends on a partition: ``smpN_ready`` rises on
  the third ``clk`` edge after ``rst_n`` and ``rgn_ready`` after the 256-cycle
  table clear, both from the top's own core, and the bench checks both after
  every core reset. In test mode the synchronizer is bypassed.
- the queue's read enable during writes. A fetched word waits in the macro's
  output only while a partition's ``job_ready`` is 0, and that falls during a
  job only at BIST entry, one edge after the same request has halted and
  emptied the dispatcher. So every fetched word is taken in the cycle after
  its read, before a write can reach the output.
- the end test of the slot-state row clear, which differs only where the RTL
  leaves a second row clear of one carrier unfinished (design review, P5).
  It is left to the RTL change that P5 calls for.

The draw is fixed, so these come back on every run until the bench or the
RTL changes. The pending row of ``signoff/pending`` states the figure and
these reasons.
