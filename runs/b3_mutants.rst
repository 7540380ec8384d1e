Mutants at both levels (B3)
===========================

The partition's sign-off simulated its mutants with the workload run alone,
so every mutant that only memory BIST, a reset or a swap can reach survived
there (23 of 30, run R5). The configuration ``signoff/sic_carrier.toml`` now
adds the bench's other eleven runs over the partition as an extra bench. Four
checks were added to the bench, each seen to fail on a scratch copy of the RTL
with the survivor's change made by hand and to pass on the clean RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Runs
     - Hand-made change that fails it
   * - ``JOB_DONE`` plus ``JOB_DROP`` equals ``DISPATCHED`` for every carrier
       once the engines are idle
     - every run that ends with ``check_end_counters``
     - a job drop counted in every idle cycle of memory BIST (``mbist``,
       ``mbist_trst``: ``JOB_DROP`` 10,254 and 3,061)
   * - every complete memory BIST takes at least the 10,240 accesses of
       March C- and as many cycles as the run's first
     - ``mbist``, ``frame_reuse``
     - the last-address compare inverted (4,115 cycles and all partition
       fail bits), and the drain count kept after an aborted drain (10,251
       against 10,253)
   * - a start request cut by ``trst_n`` two core cycles later, while the
       partitions still drain, before the idle test
     - ``mbist``
     - as above; the exit's table clearing shows that the test was entered
   * - ``smpN_ready`` rises on the third ``clk`` edge after ``rst_n`` rises,
       and not before
     - every run with a core reset in functional mode
     - the first stage of the core's reset synchronizer without reset
       (``smpN_ready`` on the second edge)

The counter reads add about 200 cycles to each run that calls
``check_end_counters``, and the aborted start request another 390 to
``mbist`` (58,048 to 58,636 cycles), at most 1.3% of any run.

The ``test_clocks`` run expected ``hreadyout`` 0 in reset and failed on the
RTL since the slave was changed to hold it at 1; it now expects 1, as the
interface specification states.

``signoff run ... --only lock,design,bench,coverage,mutants -j 4`` at commit
e18e130:

.. list-table::
   :header-rows: 1

   * - Level
     - Over all modules (bar 85%)
     - Control (bar 70%)
     - Before (R5, T4)
   * - ``sic_carrier``
     - 26 of 30, 86.7%
     - 16 of 20, 80%
     - 23 of 30, 15 of 20
   * - ``crdsa_sic``
     - 23 of 30, 76.7%
     - 18 of 20, 90%
     - 23 of 30, 18 of 20

The partition's extra bench also lifts its coverage to 99.2% of lines and
98.6% of branches. Its own bench alone stays at 76.7% of the mutants, and an
extra bench does not count at a release, so a release needs the runs in the
partition's own bench (``designs/sic_carrier.json``), which makes its gate
simulation repeat them.

Survivors
---------

The partition's four survivors of the 30:

- ``evt_slot_abort`` without reset reloads every cycle, and the partition's
  synchronizer holds its reset for two edges, so it is 0 when the reset
  ends. Only a reset pulse shorter than a ``test_clk`` period in test mode,
  placed in the one cycle after an abort word leaves the partition, would show
  it in ``SLOT_ABORT``.
- ``readout_pair == PAIR`` stuck at 1: the readout reads only while its
  stream is open, the stream takes the engine's pair when it starts, and the
  engine's pair changes only in the cycle of the swap event, which closes the
  stream. The two pairs never differ while a read is issued.
- the synchronizer's first stage without reset releases the partition one
  edge before the top's core, in which cycle the partition sees only the reset
  values of the top's registers, so its state after the next edge is the same.
- ``~stop`` stuck at 1 in the job-done event counts a job as done and as
  dropped only when a swap or BIST entry falls in the cycle of its last
  write-back. The accounting check would see it, but no run puts a swap in
  that cycle yet.

At the top, 14.4 s of simulation ran the twelve runs; the draw set aside two
mutants by rule (one in the burst receiver's malformed flag, one in a
frame-store read enable). The scheduler's ``drop_stale`` without reset, which
T4 counted as caught by ``test_clocks``, now survives; why that run failed in
T4 was not traced. The top's seven survivors:

- bit 1 of the TAP's BIST cycle count: every complete test takes 10,253
  cycles (the partitions' March C- sets the length, whatever the drain), the
  TAP loads its shadow only when ``done`` rises, and an aborted test leaves
  ``done`` at 0, so the count with bit 1 set never reaches the TAP.
- saturation of ``SLOT_ABORT`` of carrier 3: 65,536 abort words need a cut
  readout each, at least one job of about 300 cycles, so over 19 million
  cycles against the bench's 40 s. The specification offers no way to preset
  a counter (read-only, a write clears), and the scan chains are not in the
  RTL. ``DROP_LENGTH`` saturates in the registers run.
- ``drop_stale`` of the scheduler without reset: it reloads every cycle, and
  the core's reset lasts two edges, as ``evt_slot_abort`` above.
- ``product_valid`` of a correlator without reset: as ``evt_slot_abort``
  above, and its companions are reset, so even a stale 1 adds nothing.
- a partition's synchronizer releasing one edge early: as above.
- the queue's read enable during writes: the macro then writes through to
  ``A_DOUT``, but the dispatcher takes every fetched word in the cycle after
  its read, since a partition's ``job_ready`` stays 1 for the whole job.
- the end test of the slot-state row clear (``4'hf`` read as ``4'hd``): it
  differs only when a second ``sof`` of one carrier arrives while the first
  row clear is at index 13 or 14. There the RTL drops the second request and
  leaves most of the second frame's row uncleared, against the
  specification's rule that each started frame's 16 entries are cleared; the
  changed RTL clears it. A test of that case would fail on the RTL.
