Design review
=============

The architecture was checked against the requirements one class of failure
at a time (ordinary operation, limits and mode changes, and budgets), by
working concrete cases through the whole design, recomputing its budgets and
checking each finding against the kit's views. Only faults that could be shown
with a failing case are listed, and the architecture was changed as stated
below. A second pass over the changed architecture found R1 to R4. O2 was
found in both the first and the second class and is listed once, so there is
no separate L2. A finding is serious when it gives a wrong result or misses a
target, and minor otherwise. Later changes to the architecture are checked in
the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Four engines clean a slot every 80 cycles and the output carries one
       every 128. With a streaming slot closed to writes, a second burst on
       it waited about 1,000 cycles and a cancellation took about 830.
     - serious
     - The engine never waits. A readout starts only when no job touches its
       slot, a replica reaching a streaming slot ends the stream with an abort
       word, and pending readouts are a bitmap of slots.
     - bench run ``workload`` with all carriers busy, two bursts on one slot
       and ``cln_ready`` throttled, ``cancel_cycles`` at most 320
   * - O2 (also L2)
     - After a core reset at sample 3,000 of frame 9 the writer counted from
       zero, so every slot straddled two air slots and frame tags never
       matched again.
     - serious
     - ``smpN_sof`` and ``smpN_frame[3:0]`` added. The writer discards
       samples until ``sof`` after a reset or memory BIST, and the slot-state
       table is cleared.
     - bench run ``reset_core``, a reset in mid-frame followed by bursts of
       the next frame that must cancel exactly
   * - O3
     - Eight CORDIC de-rotations at one iteration a cycle and two vectorings
       took about 160 cycles, so a replica took about 424.
     - serious
     - De-rotation by one complex multiplier fed from the sine table, and the
       CORDIC only for the two vectorings at two iterations a cycle. The
       schedule is 128 + 48 + 128 + 16 cycles.
     - ``cancel_cycles`` in the bench run ``workload``
   * - O4
     - First-pass bursts return while their frame is still arriving, and
       their replicas may lie in slots not yet written.
     - serious
     - The scheduler holds such a burst and dispatches it at the swap. The
       decoder is asked to return a frame's bursts after its last sample.
     - bench run ``burst_rules``, bursts returned during their own frame
   * - O5
     - ``LANES`` = 3 divides neither the four samples of a word nor the 512
       symbols of a slot.
     - minor
     - ``LANES`` is 2 or 4, checked at elaboration.
     - an elaboration check that fails on ``LANES`` = 3
   * - O6
     - Abort, frame tag and slot make 9 bits at the partition, not 10.
     - minor
     - ``cln_tag[8:0]`` at the partition and ``cln_tag[10:0]`` with the
       carrier at the top.
     - the port tables of the interface specification
   * - L1
     - A write-back issued for frame N five cycles before a swap was enabled
       by the pair's new owner and landed in frame N+1.
     - serious
     - Every access carries its pair bit to the wrapper, a write is enabled
       only for the engine's own pair, and nothing is issued for the old
       frame after the swap.
     - bench run ``swap_rmw``, a swap during read-modify-write after which
       the new frame holds exactly its samples
   * - L3
     - The macros were accessed in the cycles around the change of
       ``A_BIST_EN``, March data reached ``cln_data`` with a valid tag, and
       queue headers outlived the symbol words that the test overwrote.
     - serious
     - Entry lowers the readies, aborts jobs and readouts, drains, and idles
       ``A_MEN`` and ``A_BIST_MEN`` for one cycle. Exit, also on ``trst_n``,
       idles again, clears the headers and the slot state, and waits for
       ``sof``.
     - bench runs ``mbist``, started at full load, and ``mbist_trst``, with
       ``trst_n`` in mid-test, both followed by clean traffic
   * - L4
     - The first 0 shifted into a partition's reset synchronizer reset the
       partition and destroyed the pattern.
     - serious
     - In test mode the synchronizer wrapper passes the reset pin through.
     - scan shift simulation of every chain on the final netlists
   * - L5
     - With ``cln_ready`` low at word 60 across a swap, the stub ran on into
       the next slot as one slot of 189 words without abort.
     - serious
     - The offered word stays until taken, and one extra word then carries
       abort and ``cln_last``.
     - bench run ``swap_backpressure``
   * - B1
     - With top segments at the chain heads, every ``scan_out`` followed a
       lockup latch that opens at mid-cycle, leaving 3.7 ns for about 4.7 ns
       of path.
     - serious
     - Top segments at the chain tails, so a top flop near the pins drives
       each ``scan_out``.
     - shift-mode timing at sign-off
   * - B2
     - With both rows one partition high the notch was 50% of the height,
       and the pins near the inside corner fell on partition edges, leaving
       the top two channel mouths for 113 pins.
     - serious
     - A top strip about 270 um high over ``u_part1``, so the notch is 40%
       of the height and its south inner edge belongs to the top.
     - the floorplan check in CI (outline, pin sides) and the timing of the
       ``rgn_`` and ``cln_`` ports
   * - B3
     - TopMetal2 runs east to west, so north-south current crosses each
       partition on its own TopMetal1, a drop of about 0.4% for ``u_part1``
       that neither level's analysis sees.
     - serious
     - 0.5% inside the partition and 0.7% at the top, each judged at its
       level, and a flat analysis of the whole grid against the 1.6% total.
     - the ``ir`` checks of both levels and the flat IR script
   * - B4
     - A lead of 0.7 ns on the frame-store clock left the data and mask
       inputs 0.14 ns short of hold at the slow corner with OCV.
     - minor
     - A lead of 1.0 ns.
     - hold slack at sign-off and the hold-buffer script
   * - B5
     - The sample pins do not fit the 30 um mouth of the west channel on
       Metal3 alone (72 pins when found, 92 since O2 added ``sof`` and
       ``frame``).
     - minor
     - Pins on Metal3 and Metal5, 124 tracks in all.
     - the floorplan check in CI
   * - R1
     - After memory BIST or a core reset, the remainder of an interrupted
       burst was taken as a new burst, with a symbol word read as its
       header.
     - serious
     - A burst is dispatched only when ``rgn_last`` comes with its 33rd word.
       Bursts of any other length are dropped and counted.
     - bench runs ``reset_core`` and ``burst_rules``
   * - R2
     - A frame destroyed by memory BIST or a core reset was still cancelled
       and streamed as cleaned slots.
     - serious
     - Each engine keeps a frame valid bit, cleared at reset and BIST and set
       at the next swap. Bursts for an invalid frame are dropped and counted.
     - bench runs ``mbist``, ``mbist_trst`` and ``reset_core``: bursts for
       the frame owned before the BIST or reset, and for the reset value of
       the frame number, are dropped as stale
   * - R3
     - A readout must wait while a queued burst names its slot, but the queue
       is in the top and the partition cannot see it. The readout starts and
       is cut by the next replica, which wastes output bandwidth.
     - minor
     - Partition input ``ctl_queued_slots[15:0]``, the slots named by queued
       bursts of the engine's frame.
     - bench run ``frame_reuse``: every burst of a frame is queued before
       the first job ends, and each slot must be read out whole exactly once,
       in its final state
   * - R4
     - The architecture did not say whether cleaned slots of different
       carriers may interleave on the output, which the receiver must know.
     - minor
     - Settled as word-by-word round robin. Each carrier's slots stay whole
       and in order, and the receiver keeps a word count per carrier.
     - bench run ``workload`` with four carriers and ``cln_ready`` throttled

Findings on the first full pass
-------------------------------

The reports of the first routed pass of both levels (runs R5, T3 and T4) and
the documents written from them were read against the AHB-Lite protocol and
the rules of this project. These findings came out of it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``hreadyout`` was 0 while ``hresetn`` was asserted, and AHB-Lite
       requires HIGH in reset. A chip whose HREADY multiplexer selects this
       slave, or which resets ``hresetn`` alone while the bus is busy, stalls
       the whole bus.
     - serious
     - ``hreadyout`` resets to 1. The interface specification (Registers)
       states that an address phase on the two ``hclk`` edges in which the
       release is synchronized completes with OKAY and no wait state and has
       no effect. This is an RTL change after freeze, recorded in the README.
     - bench run ``reset_ahb``: ``hreadyout`` and ``hresp`` in every cycle of
       reset, a write on the first and a read on the second edge after the
       release, and the first access that is taken; the top laid out again
       from synthesis (run T5)
   * - P2
     - The sign-off run of T4 read a testbench with uncommitted edits, so its
       bench, coverage, gate-level and mutant results belong to no commit.
     - minor
     - Every sign-off run recorded from then on is made from a clean checkout
       of the commit that it names (``make signoff``, or its steps, on a fresh
       clone).
     - the run records in ``runs/``
   * - P3
     - The README's row for the top's IR drop said "passes" with no figure.
     - minor
     - Every row of the targets table gives its figure and the run that made
       it.
     - the README's targets table
   * - P4
     - Power figures disagreed across the README (28.9 mW at sign-off, 31.1 mW
       and 36.4 mW at the workload).
     - minor
     - One set of power figures, from the final run, with its corner and
       activity.
     - the README's targets table
   * - P5
     - A second ``smpN_sof`` of one carrier within the 16 cycles of that
       carrier's first slot-state row clear, which the interface allows (a
       ``sof`` in mid-frame restarts the frame), moves the clear to the new
       row part-way, so the new frame's row keeps stale bits in the entries
       cleared before the move. Found while writing a test for a surviving
       mutant.
     - serious
     - Fixed. A frame start of the carrier whose row is being cleared
       restarts the clear at the first entry of the new row, so all 16 of
       its entries are cleared. This is an RTL change after freeze, recorded
       in the README.
     - bench run ``frame_reuse``: each carrier starts another frame and,
       two entries into that frame's row clear, restarts with the number
       played in the round before, and no burst of the restarted frame is
       dropped as a repeat (the run fails on the RTL before the fix)

Findings on release 1.0
-----------------------

Release 1.0 and its records (runs R13 and T12) were read against what a
production test and a hand-off need. These findings came out of it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The production test was a chain test, four random capture patterns and
       memory BIST, and no stuck-at coverage was measured. A tester program
       built from those sets screens out an unknown share of the defects in
       141,000 cells, so the block could not be accepted for production test.
     - serious
     - Release 1.1 adds deterministic stuck-at patterns from the project's own
       generator and their flat grade over the whole block, with a target of
       95% test coverage and an aim of 98% (production test description,
       section Stuck-at patterns).
     - run A1 (97.73% test coverage of the whole block with 878 patterns),
       and ``make atpg`` in release 1.1's ``make signoff`` (run A2)
   * - G2
     - The kit's latch-up rules have no verdict at the top. The sign-off
       command leaves the extra rules out above 10,000 cells, and the separate
       run of them on the top's layout (run DX1) did not end.
     - minor
     - Kept in the README's list of checks not run. The partitions run the
       extra rules clean.
     - the README, section Release
   * - G3
     - The top's bench catches 23 of 30 mutants against 85%, after three
       rounds of added checks.
     - minor
     - Kept as a listed miss in ``signoff/pending``, with the reason for each
       of the seven survivors.
     - ``signoff/pending``

Findings on the stuck-at test plan
----------------------------------

The plan for release 1.1's stuck-at test was read against the size of the
block, the registry's SAT-based generator and the replay bench. These
findings came out of it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A generator that keeps a table of every pattern against every fault,
       copies the network for each target, has no time limit and writes
       nothing until it ends cannot take the whole block. At about 64 MB a
       target, a million faults exhaust 48 GB after some 700 targets and
       nothing is kept.
     - serious
     - The project's own generator works in batches of 8,192 target faults,
       each with a time limit, under a memory limit for the whole run. A
       block of random patterns is graded first, the simulator drops the
       faults that every 64 patterns detect, and each finished batch writes
       its patterns. The registry's generator is not used.
     - run A1's table of batches (production test description, section
       Stuck-at patterns): four batches, 49 s in all at eight threads
   * - T2
     - A generator whose view exposes every flop's enable and reset as an
       observed output, and which takes no constraint or mask, counts faults
       seen only at masked flops, at clock-gate enables, at resets held at 1
       or at the flop ahead of the falling-edge ``tdo`` register as detected,
       where the test does not.
     - serious
     - The generator and the grader share one view, which is the test's:
       test-mode pins, resets and functional inputs are constants, masked
       flops, ``tdo`` and the flop ahead of it are not observed, and a gated
       flop is a hold multiplexer.
     - run A1: the detected share rises with every batch that keeps
       patterns, and the grader check agrees on all 240 sampled faults
   * - T3
     - A count that takes the reset pins and the logic in front of the macros
       out of the denominator, and gives no credit for the scan path, hides
       some 19,000 reset-pin faults and the macros' input logic while a tenth
       of the list (scan inputs, enables, clock pins, clock and scan-enable
       trees) goes uncredited.
     - serious
     - Only unused, tied and proved redundant faults leave the denominator.
       The chain test is credited for the shift path, and a reset pattern
       tests the reset pins.
     - run A1's coverage table by class and level
   * - T4
     - The replay bench takes 65,536 vectors (54 patterns) a file and runs
       about 9 vectors a second on the routed netlists, and a forced fault
       needs a rebuild and cannot model a branch pin. A thousand patterns
       need about 70 core-hours, and checking one undetected fault means
       replaying the whole set.
     - serious
     - The expected values come from the project's simulator. The whole set
       is replayed fault-free in files within the limit, side by side, on
       cell models without clock-to-output delay, and the grader is checked on
       sampled fault and pattern pairs in one build whose fault sites are
       selected at run time, each pin on its own.
     - run A1: 17 files, 14,870,005 bits compared without a mismatch, and
       the grader check on 120 detected and 120 undetected faults
   * - T5
     - Patterns made per level clash at the partition boundary. A partition
       view takes its inputs as free and the top view takes the partitions'
       outputs as free, so a merged load that sets the flops driving
       ``job_*``, ``smp_*``, ``ctl_*`` or ``cln_ready`` for one level's test
       breaks the other's.
     - serious
     - The generator works on one flat view of the whole block, so a pattern
       for a partition fault sets the partition's inputs through the top's
       flops, and the figure is the flat grade of the whole set.
     - the flat grade of run A1 (top 94.91%, partitions 98.14%)
