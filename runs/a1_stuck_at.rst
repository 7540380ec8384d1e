Stuck-at patterns of the release netlists (A1)
==============================================

Run A1 made and graded the stuck-at set on the final netlists of both
levels, replayed it and held the grader to the gate-level simulation. The
netlists come from ``make handoff FLOW_CORES=8`` in a fresh clone of commit
7352f7f with an empty ``build/`` (05:54 to 07:22 UTC). The flow inputs of
7352f7f are those of release 1.0 (commit 9487156). Their digest,
``f2fcb69ecdcd580dd17e0011ead5896faefe174d``, is the one the engine gave the
release 1.0 netlists in an earlier build, so the two builds made the same
netlists. The engine is that of commit 2e253ca, at eight threads.

Generation
----------

From ``build/atpg/stuck_at.pat.log``::

    model: 145064 gates, 50 levels, 18997 flops, 1075192 simulated faults, read in 1.1 s
    chain test states: 11.63% of the simulated faults detected (0 s)
    reset patterns: 1 kept, 13.98%
    random block 0: 739635 faults, 64 patterns kept, 65 patterns, 82.770% (1 s)
    batch 0: 8192 targets, 30661 faults aimed at, 593 patterns kept, 157759 faults detected, 6953 untestable, 551 aborted, 658 patterns, 97.443% (18 s)
    batch 1: 8192 targets, 272 faults aimed at, 149 patterns kept, 449 faults detected, 7041 untestable, 884 aborted, 807 patterns, 97.484% (13 s)
    batch 2: 8192 targets, 155 faults aimed at, 88 patterns kept, 268 faults detected, 7180 untestable, 859 aborted, 895 patterns, 97.509% (11 s)
    batch 3: 3479 targets, 0 faults aimed at, 0 patterns kept, 0 faults detected, 3397 untestable, 82 aborted, 895 patterns, 97.509% (4 s)
    reverse-order compaction: 878 of 895 patterns kept, 26781 faults left (was 26781)
    generation ended: 878 patterns, 97.509% of the simulated faults, 24571 untestable in the test view (49 s)

The model of the whole block (145,064 gates, 1,136,258 faults) is written
in 20 s. Two more generations on the same model at eight threads wrote the
same file (sha1 ``c1a97058``), their batch times within 2 s of these.
A generation at two threads on the same model, beside the release run's
sign-off, also wrote that file, in 133 s with a peak resident size of
264 MB, so the set does not depend on the thread count.

Grader check
------------

The sample of ``make atpg-grade``, seed 20261223, holds 120 faults that the
grader calls detected by a capture or reset pattern and 120 that it calls
undetected. The grader check failed on the first two grades and passed on
the third:

.. list-table::
   :header-rows: 1

   * - Grade
     - Undetected faults that mismatched
     - Cause
     - Change to the grader
   * - 1
     - 20 of 120 (19 a flop's ``SCE`` stuck at 0, one the input of
       ``u_part2/place12718``, a buffer of the scan-enable tree), 375 to
       641 mismatches each
     - the fault makes a chain flop take its functional input in every
       shift, which the one-pulse chain test grade saw as an unknown and
       called undetected
     - an unknown value where the fault-free one is known is possibly
       detected, with no credit and outside the sample
   * - 2
     - 12 of 120, all a flop's ``SCE`` stuck at 0, 447 to 1,051 mismatches
     - the flop's functional input and its scan predecessor carry the same
       value in each one-pulse state of the chain test (mostly the symbol
       delay lines ``u_symbols/g_chain``), while the random loads and
       unloads of the capture patterns tell them apart
     - every fault that reaches a scan input, scan enable or clock-gate
       enable of a chain flop in a shift state is possibly detected
   * - 3
     - 0 of 120; 120 of 120 detected faults mismatch
     - -
     - -

The third grade called 106 of the 1,383 faults that the free search proves
redundant possibly detected, since they act on the shift path, which the
capture-frame proof does not see. They went back into the denominator, and
the test coverage fell from 97.74% to 97.73%. From the check's log::

    155 patterns fault-free and 240 faults replayed in 89.0 s at 6 jobs, 478.0 s CPU
    detected: 120 agree, 0 disagree
    undetected: 120 agree, 0 disagree
    GRADER CHECK PASS

The sample's faults are listed in ``build/atpg/sample.txt``; its first lines
are::

    # grader sample, seed 20261223, netlists f2fcb69ecdcd580dd17e0011ead5896faefe174d
    u_part3/u_readout/_3817_ A 1 115 detected
    u_part2/u_solver/_3829_ A2 1 4 detected
    u_part2/u_regenerator/_12127_ B 1 3 detected

The replay's self-check (``make atpg-replay-self-check``) failed each bad
input as it must: a load line one member short, a list without its end line,
one inverted unload value (one mismatch reported), and a sample that claims a
tied pin (``u_part2/scan_lockup_tie_0``) and a wrong stuck value detected (2
of 124 replays disagree). It took 343 s.

Coverage
--------

From ``build/atpg/grade/coverage.txt`` of the third grade::

    whole block: 1136258 faults, 1104609 detected, test coverage 97.73%, fault coverage 97.21%
    top: 144314 faults, 136033 detected, test coverage 94.91%, fault coverage 94.26%
    partitions: 991944 faults, 968576 detected, test coverage 98.14%, fault coverage 97.64%

The table by class is in the production test description, section
Stuck-at patterns. The target of 95% is met and the aim of 98% is not: the
top's own logic stands at 94.91%, held back by the logic in front of the two
SRAMs (2,533 faults seen only at macro inputs) and by paths blocked by
macro data (1,902).

Replay
------

``make atpg-replay`` wrote the list of the third grade (sha1
``08f01e3d``) as 17 pattern files within the bench's 65,536 vectors and ran
them at six jobs on the final netlists, with cell models that have no
clock-to-output delay (simulation built in 113 s)::

    878 patterns (877 capture, 1 reset) in 17 files, 1065910 vectors, 42.636 ms at 25 MHz
    as one sequence 1046886 vectors, 41.875 ms at 25 MHz
    14870005 strobes compared, 1861351 not compared where the list gives X
    17 files, 878 patterns, 1065910 vectors (42.64 ms at 25 MHz), 14870005 bits compared, 0 mismatches
    machine time 338.3 s CPU, 338.5 s wall summed over the files, 64.5 s elapsed at 6 jobs, 3149 vectors/s a job
    ATPG REPLAY PASS

The list gives known unload values for 99,368 strobes of flops that the
bench's own trace marks as capturing macro data; the engine's simulation
shows them independent of that data in those patterns, and they were
compared as given and matched. The set is 41.875 ms of test time on a
tester, as one sequence with every load overlapped with the previous unload.

Not run
-------

The delayed cell models of the release sets' replay were not used for the
stuck-at set, whose replay checks values only. Transition faults were not
graded.
