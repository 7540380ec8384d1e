Interface specification
=======================

The block receives the samples of four random-access carriers, stores the
current and the previous frame of each, and removes every burst that the turbo
decoder returns from the stored slots of its replicas. Cleaned slots are
streamed back to the demodulator. This document states everything that can be
seen at the ports and registers of the top level ``crdsa_sic`` and of the
partition ``sic_carrier``. Numbers written as ``0x..`` are hexadecimal. Bit 0
is the least significant bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 9.52 ns
     - core: samples, bursts, cleaned slots, engines, scheduler, memory BIST
   * - ``hclk``
     - 20 ns
     - AHB-Lite slave, asynchronous to ``clk``
   * - ``tck``
     - 50 ns
     - TAP, asynchronous to ``clk``
   * - ``test_clk``
     - 40 ns
     - scan shift and capture, replaces the three clocks above while ``test_mode`` is 1

Each reset is active low and asynchronous at its pin. Inside the block each
reset is asserted asynchronously and released on two edges of its own clock.
While ``test_mode`` is 1 the reset pins pass straight to the registers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves running
   * - ``rst_n``
     - the core domain of the top and of all four partitions: queue, slot-state
       table contents are treated as invalid, frame ownership, frame tags and
       their valid bits, readout bitmaps, counters, memory BIST state
     - the AHB slave and the TAP
   * - ``hresetn``
     - the AHB slave and its side of the register handshake
     - the core and the TAP
   * - ``trst_n``
     - the TAP and its side of the BIST handshake. A memory BIST in progress is
       aborted.
     - the core (apart from the BIST abort) and the AHB slave

While the core is in reset and for the 256 cycles after it, in which the
slot-state table is cleared, ``rgn_ready`` is 0. While the core is in reset
``smpN_ready`` and ``cln_valid`` are 0 and every AHB access to a core register
ends with an ERROR response. The first transfer after a reset is accepted in
the first cycle in which the ready signal of its port is 1.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``smpN_valid``, ``smpN_ready`` (N = 0 to 3)
     - in, out
     - 1
     - ``clk``
     - sample handshake of carrier N
   * - ``smpN_data``
     - in
     - 16
     - ``clk``
     - sample: I in bits 15:8, Q in bits 7:0, each signed two's complement
   * - ``smpN_sof``
     - in
     - 1
     - ``clk``
     - marks symbol 0 of a frame
   * - ``smpN_frame``
     - in
     - 4
     - ``clk``
     - frame number, read together with ``smpN_sof``
   * - ``rgn_valid``, ``rgn_ready``
     - in, out
     - 1
     - ``clk``
     - regenerated-burst handshake
   * - ``rgn_data``
     - in
     - 32
     - ``clk``
     - header or symbol word
   * - ``rgn_last``
     - in
     - 1
     - ``clk``
     - last word of a burst
   * - ``cln_valid``, ``cln_ready``
     - out, in
     - 1
     - ``clk``
     - cleaned-slot handshake
   * - ``cln_data``
     - out
     - 64
     - ``clk``
     - four cleaned samples, sample 0 in bits 15:0
   * - ``cln_tag``
     - out
     - 11
     - ``clk``
     - {abort, carrier[1:0], frame[3:0], slot[3:0]}
   * - ``cln_last``
     - out
     - 1
     - ``clk``
     - last word of a slot
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - AHB clock and reset
   * - ``hsel``, ``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``,
       ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - TAP inputs
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - TAP output, changes on the falling edge of ``tck``
   * - ``test_clk``, ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test clock, test mode, scan enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - ``test_clk``
     - scan chains

Every data port follows the valid/ready rule. A transfer happens in a cycle in
which valid and ready are both 1 at a rising edge of ``clk``. Once valid is 1
it stays 1, with data, tag and last unchanged, until the transfer. Ready may
change in any cycle and never depends on valid combinationally at the top
level.

Samples
-------

Each carrier delivers its samples in air order, one symbol each. A frame is
8,192 samples (16 slots of 512). ``smpN_sof`` is 1 on sample 0 of a frame, and
``smpN_frame`` gives that frame's number (modulo 16).

The frame writer of a carrier discards samples until the first sample with
``sof`` after a core reset or memory BIST. It then writes 8,192 samples and
completes the frame. Samples after a completed frame are discarded until the
next ``sof``. A ``sof`` in the middle of a frame restarts the frame at sample 0
with the new number, and the partial frame is lost without a swap.
``smpN_ready`` is 1 except during core reset, memory BIST and the cycles in
which the writer waits for its frame-store port (at most one cycle in any four
consecutive cycles). While ``CTRL.enable`` of the carrier is 0, samples, ``sof``
included, are accepted and discarded, and no frame starts or completes. The
first sample taken while the carrier is disabled abandons the frame that the
writer is filling, without a swap, and the writer then waits for the next
``sof``. A carrier disabled and enabled again between two of its samples
keeps its frame.

Frame store and ownership
-------------------------

Each partition has two frame buffers (pair 0 and pair 1). The writer fills
one, and the engine and the readout own the other. When the writer completes a
frame, ownership swaps in one cycle: the engine's frame becomes the frame just
completed, its tag becomes that frame's number and its valid bit is set. The
frame that the engine owned before is abandoned. From the swap cycle on
nothing is read from or written to the abandoned frame: a job on it is dropped
(counted in ``JOB_DROP``), pending readouts are dropped (counted in
``READOUT_DROP``), and a stream in progress ends with an abort word.

The engine's valid bit is cleared by a core reset and by memory BIST and set
at the next completed frame.

Regenerated bursts
------------------

A burst is 33 words: one header and 32 symbol words, with ``rgn_last`` on the
33rd. The header is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - carrier
     - carrier 0 to 3
   * - 5:2
     - frame
     - frame number of the replicas
   * - 7:6
     - count
     - number of replicas, 2 or 3
   * - 11:8
     - slot0
     - slot of replica 0
   * - 15:12
     - slot1
     - slot of replica 1
   * - 19:16
     - slot2
     - slot of replica 2, used only when count is 3
   * - 31:20
     - reserved
     - must be 0

Symbol word k (k = 0 to 31) carries symbols 16k to 16k+15 of the burst.
Symbol j of the word is in bits 2j+1:2j. Bit 2j is the sign of I and bit 2j+1
the sign of Q, where 0 stands for +1 and 1 for -1.

The block checks each burst as it ends, in the order of the table. The first
case that applies decides.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Counter
   * - ``rgn_last`` on a word other than the 33rd, or no ``rgn_last`` on the
       33rd (the block then discards words up to and including the next
       ``rgn_last``)
     - dropped. The word after ``rgn_last`` is a header.
     - ``DROP_LENGTH``
   * - count not 2 or 3, two used slot fields equal, or reserved bits not 0
       (the slot2 field is not checked when count is 2)
     - dropped
     - ``DROP_MALFORMED``
   * - ``CTRL.enable`` of the carrier is 0
     - dropped
     - ``DROP_STALE``
   * - frame equals the frame that the carrier's writer is filling
     - held in the queue and dispatched after that frame's swap
     -
   * - frame equals the engine's frame of the carrier and its valid bit is 1
     - queued for dispatch
     -
   * - any other frame, or the engine's valid bit is 0
     - dropped
     - ``DROP_STALE``

The queue holds eight bursts. ``rgn_ready`` is 0 while no queue entry is free,
during core reset, during the clearing of the slot-state table, and during
memory BIST. At a swap of a carrier, its queued bursts of the abandoned frame
are dropped and counted in ``DROP_STALE``. So is a held burst whose frame was
abandoned without a swap (a ``sof`` in mid-frame), at the next swap of its
carrier. A held burst is matched to its frame by number alone, so a ``sof``
that restarts a frame with the same number keeps it held for the restarted
frame. Held bursts of a carrier are dropped and counted in ``DROP_STALE``
when its ``CTRL.enable`` is cleared, and when its writer abandons its frame
because the carrier is disabled.

Dispatch
--------

Bursts of one carrier are dispatched to its partition in the order in which
they arrived. A held burst does not delay later bursts of the engine's frame. A held burst goes ahead of bursts that arrived after its frame's
swap. The four carriers are served round robin, one burst at a time, over the
job links of the partitions. A partition accepts a job when its engine is
idle.

The slot-state table has one entry per carrier, frame modulo 4 and slot. An
entry records the frame number and the union of the slot masks (16 bits, one
bit per slot) of the bursts dispatched on that slot, and counts them. An entry
whose frame number differs from the burst's is empty. When a carrier's writer
starts a frame, the 16 entries of that carrier and that frame modulo 4 are
cleared. Just before a burst is dispatched, the entries of its slots are
looked up. If every one of them already holds the burst's whole slot mask, the
burst is a repeat of a burst dispatched before it: it is dropped and counted
in ``DROP_REPEAT``. Otherwise it is dispatched and its mask is added to the
entries of its slots. Two different bursts with exactly the same slots are
therefore taken as one, and a repeat is recognised only while no other burst
has been added to the entries of all its slots in a way that hides it. Both
limits are accepted, because a false cancellation costs more than a missed
one.

Engine
------

The engine of a partition processes one job at a time. For each replica, in
the order slot0, slot1, slot2, it correlates the stored slot with the burst's
symbols, estimates amplitude, phase and frequency offset, regenerates the
replica and subtracts it, writing the result back to the same slot. The
arithmetic is specified in the document Cancellation arithmetic. A replica takes at most 320 cycles from its first correlation read
to its last write-back (the register ``MAX_CANCEL``). The engine never waits
for the output.

When the last replica of a job is written back, every slot of the job is
marked pending in the readout bitmap of the partition. A slot that is already
pending stays pending once.

Cleaned slots
-------------

A cleaned slot is 128 words. Word w carries samples 4w to 4w+3 of the slot,
sample 4w+i in bits 16i+15:16i in the sample format. Every word carries
``cln_tag`` = {abort, carrier, frame, slot} with abort 0, and the 128th word
has ``cln_last``.

A partition starts the readout of a pending slot only when its frame is valid,
no replica of the active job and no queued burst of the engine's frame (the
burst on the job link included) names the slot, and no other readout of the
partition is in progress. Of the pending slots that may start, the lowest
number goes first. The slot's pending bit is cleared
when its readout starts.

A readout is cut short when a replica of a job begins correlation on the slot
being streamed, when the frame swaps, and when memory BIST starts. A word
already offered on ``cln_valid`` stays until taken. The stream then ends with
one extra word with abort 1, ``cln_last`` 1, the slot's tag and data 0. At the
top level the merge holds up to four words of each carrier that the partition
has already handed over, so up to four more words of a cut slot may follow the
word on offer at the top port before its abort word. A slot
cut by a replica is pending again. A readout whose 128th word has already been
offered is not cut.

Words of different carriers may interleave on the output. The merge picks a
word of each carrier that has one in turn (round robin, carrier 0 first after
reset), so the words of one carrier's slot stay in order and one carrier's
slots never interleave with each other. It picks one word ahead of the port,
so after a stall the carrier whose word was on offer may send the next word
too. A receiver therefore keeps a word
count per carrier. ``cln_ready`` may be 0 for any length of time. The engines
do not wait for it. Slots become pending faster than the port can carry them,
so pending slots wait in the bitmaps, and a slot cleaned again before its
readout goes out once.

Registers
---------

The AHB-Lite slave decodes ``haddr[7:0]`` and accepts 32-bit single
transfers (``hsize`` = 2, word-aligned). ``hburst``, ``hprot`` and
``hmastlock`` are ignored. Any other size, or an unaligned address, ends with
an ERROR response. An address with no register reads 0 and ignores writes
with an OKAY response.

The ``ID`` register and unmapped addresses live in the ``hclk`` domain and
answer with one wait state. Every other register lives in the core domain and is reached through a
four-phase handshake with two-flop synchronizers, so an access takes about ten
``hclk`` cycles with ``hreadyout`` 0. While the core is in reset, the access
ends with the two-cycle ERROR response. If the core enters reset during an
access, the access ends with ERROR, unless the core had already served it and
its acknowledge reached the slave first, in which case it ends with OKAY and a
read returns the value before the reset. The core serves no access after its
reset that was requested before it, so a write either took effect before the
reset, which clears it, or not at all. After its reset the core waits until
the slave has seen the reset, through a handshake of two synchronized levels,
before it serves a request. A write whose request reached the core
before a reset of ``hclk`` takes effect. After ``hresetn``
the slave does not start a new request until the core has dropped the
acknowledge of the old one. ``hreadyout`` is 1 while ``hresetn`` is asserted,
as AHB-Lite requires, so a slave in reset never stalls the bus. The release of
``hresetn`` is synchronized to ``hclk``, and the slave stays in reset until
the second rising edge of ``hclk`` after it (the third if the release falls
within a setup time of an edge). An address phase sampled on those edges is
not seen: the transfer completes with OKAY and no wait state, a read returns 0
and a write has no effect. The first address phase that the slave takes is the
one sampled on the third edge after the release, and a core-register access
then waits up to two more cycles before its request is raised. The core's
reset reaches the slave through the AHB domain's reset synchronizer and a
two-flop synchronizer after it. Counting from the first rising edge of
``hclk`` after ``rst_n`` rises (the second if the release falls within a setup
time of the first), a core-register access whose address phase is sampled on
edges 1 to 4 ends with ERROR, and one sampled on edge 5 or later is served,
the first of them with a few more wait states while the handshake ends.
``CTRL.enable`` is applied to bursts as they arrive. Bursts already queued for
the engine's frame when a carrier is disabled are still dispatched, and held
bursts are dropped (section Regenerated bursts).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x43524453
     - block identifier
   * - 0x04
     - ``CTRL``
     - RW
     - 0x0000000F
     - bits 3:0 enable of carrier 0 to 3
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - bits 3:0 engine frame valid, bits 7:4 writer filling a frame, bit 8
       memory BIST active, bit 9 slot-state table clearing, bits 13:10 partition
       engine busy, bits 17:14 queue entries in use (0 to 8)
   * - 0x0C
     - ``MAX_CANCEL``
     - RO, write clears
     - 0
     - bits 9:0 longest replica cancellation in cycles since reset or clear
   * - 0x10
     - ``MBIST_STATUS``
     - RO
     - 0
     - bit 0 done, bits 18:1 fail of memory 0 to 17
   * - 0x14
     - ``MBIST_CYCLES``
     - RO
     - 0
     - bits 15:0 core cycles of the last memory BIST from start to done
   * - 0x18
     - ``DROP_LENGTH``
     - RO, write clears
     - 0
     - bits 15:0 bursts of wrong length
   * - 0x1C
     - ``DROP_MALFORMED``
     - RO, write clears
     - 0
     - bits 15:0 malformed headers
   * - 0x20 + 0x20 N + 4 k
     - per carrier N, counter k
     - RO, write clears
     - 0
     - bits 15:0, k = 0 ``DISPATCHED``, 1 ``DROP_STALE``, 2 ``DROP_REPEAT``,
       3 ``JOB_DONE``, 4 ``JOB_DROP``, 5 ``SLOT_SENT``, 6 ``SLOT_ABORT``,
       7 ``READOUT_DROP``

Bits that no field names read 0. A write to a read-only register is ignored
with an OKAY response. Counters saturate at 0xFFFF. A write of any value
clears a counter.
``SLOT_SENT`` counts readouts that ended with ``cln_last`` and abort 0,
``SLOT_ABORT`` those that ended with an abort word. Memory numbers are
partition N macros 0 to 3 as 4N to 4N+3 (pair 0 even and odd, pair 1 even and
odd), the queue macro as 16 and the slot-state macro as 17.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0b0001. ``trst_n`` and five cycles of ``tms`` at 1 reach Test-Logic-Reset,
which selects IDCODE.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0b0001
     - 32 bits, 0x1C0D5001 (version 1, part 0xC0D5, manufacturer field 0x000 until the chip assigns one)
   * - ``MBIST_CTRL``
     - 0b0010
     - 1 bit. Update-DR with 1 requests a memory BIST start. Capture-DR loads
       1 while a start is pending or the BIST runs.
   * - ``MBIST_STATUS``
     - 0b0011
     - 35 bits, {cycles[15:0], fail[17:0], done}, done in bit 0 (shifted out
       first). cycles and fail are those of the last completed test, taken
       when done rises. A core reset clears done and leaves them.
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1 bit, Capture-DR loads 0

Memory BIST
-----------

A start request from the TAP crosses to the core by a four-phase handshake.
On entry the core clears ``done`` and the fail bits, lowers ``smpN_ready`` and
``rgn_ready``, discards the samples taken after the start was accepted, stops dispatch, ends the job in each engine (counted in
``JOB_DROP``) and every readout in progress with an abort word, waits for the
pipelines to empty, and holds every memory's functional and BIST enables low
for one cycle before the memories are switched to their BIST ports. A
partition discards every sample taken from the first clock edge at which its
``bist_start`` is 1, so a frame whose last sample falls there completes no
swap. All 18
memories then run March C- at the same time:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with all-zero
and all-one words. A memory fails if any read differs. ``done`` rises when all
memories have finished, about 10,300 cycles after the start, and always within
15,000.

The exit, at the end of the test or when ``trst_n`` falls during it, passes
through the same idle cycle, clears the queue without counting its bursts, clears the slot-state table in
256 cycles with ``rgn_ready`` 0, clears every engine's frame valid bit and
readout bitmap, and makes every writer wait for the next ``sof``. An aborted
BIST leaves ``done`` and the fail bits at 0, and ``MBIST_CYCLES`` holds the
cycles counted until the abort. A start request while the BIST runs is ignored.
``MBIST_CYCLES`` counts core cycles from the cycle after the start was
accepted to the cycle in which ``done`` rises.

Contention and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - engine and readout on one frame-store macro in one cycle
     - the engine goes first; the readout waits
   * - writer and engine on one macro
     - impossible: they own different pairs
   * - a write-back in flight at a frame swap
     - dropped; it never lands in the new frame
   * - two bursts naming one slot
     - cancelled in arrival order; the slot is read out once after both if
       the second was queued before the first ended, else possibly twice
   * - a readout and a queued or active job on one slot
     - the readout does not start; a replica reaching a streaming slot cuts it
   * - burst input and dispatch on the queue memory in one cycle
     - they alternate; ``rgn_ready`` is 0 in the cycles that dispatch holds the
       memory
   * - slot-state update and lookup in one cycle
     - the update goes first, so a burst is checked against every burst
       dispatched before it
   * - slot-state row clear at a frame start and the lookup of a burst in
       dispatch
     - a lookup already started finishes first, and every later lookup sees
       the cleared row. A frame start whose number equals the engine's frame
       modulo 4 therefore clears the engine frame's entries
   * - AHB write and a counter increment on one counter in one cycle
     - the clear wins; the increment is lost
   * - AHB access and memory BIST
     - independent; registers stay readable during BIST
   * - BIST start and core reset
     - a start request pending across a core reset is served after it, once
       the slot-state table is cleared
   * - cleaned words of several carriers
     - interleaved word by word, round robin

Test mode
---------

With ``test_mode`` at 1, ``test_clk`` replaces ``clk``, ``hclk`` and ``tck``,
and reset synchronizers pass their pins through. ``scan_en`` at 1 shifts the
16 chains from ``scan_in`` to ``scan_out``, one bit a cycle. In the RTL the
scan outputs are 0, because the chains are stitched after placement.

Partition ports
---------------

The partition ``sic_carrier`` serves one carrier. The top connects carrier N
to ``u_partN``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, asynchronous reset (synchronized inside)
   * - ``smp_valid``, ``smp_ready``, ``smp_data``, ``smp_sof``, ``smp_frame``
     - in, out, in, in, in
     - 1, 1, 16, 1, 4
     - samples of this carrier, as at the top
   * - ``job_valid``, ``job_ready``
     - in, out
     - 1
     - job link handshake. The active job starts in the cycle after the
       partition takes the job's header.
   * - ``job_data``
     - in
     - 32
     - burst header, then 32 symbol words, as on ``rgn_data``
   * - ``job_last``
     - in
     - 1
     - last word of the job
   * - ``cln_valid``, ``cln_ready``
     - out, in
     - 1
     - cleaned-slot handshake
   * - ``cln_data``
     - out
     - 64
     - cleaned samples
   * - ``cln_tag``
     - out
     - 9
     - {abort, frame[3:0], slot[3:0]}
   * - ``cln_last``
     - out
     - 1
     - last word of a slot
   * - ``ctl_enable``
     - in
     - 1
     - carrier enable (``CTRL``)
   * - ``ctl_queued_slots``
     - in
     - 16
     - slots named by queued bursts of the engine's frame, the burst on the
       job link included
   * - ``evt_sof``
     - out
     - 1
     - a frame started, number on ``evt_frame``
   * - ``evt_swap``
     - out
     - 1
     - a frame completed and is now the engine's, number on ``evt_frame``
   * - ``evt_frame``
     - out
     - 4
     - frame number with ``evt_sof`` or ``evt_swap``
   * - ``evt_job_done``, ``evt_job_drop``
     - out
     - 1
     - a job ended, or was dropped
   * - ``evt_replica_done``
     - out
     - 1
     - a replica was written back, its cycles on ``evt_cancel_cycles``
   * - ``evt_cancel_cycles``
     - out
     - 10
     - cycles from the replica's first correlation read to its last write-back
   * - ``evt_slot_sent``, ``evt_slot_abort``
     - out
     - 1
     - a readout ended with ``cln_last``, or with an abort word
   * - ``evt_readout_drop``
     - out
     - 5
     - pending readouts dropped in this cycle (at a swap or BIST)
   * - ``evt_busy``
     - out
     - 1
     - the engine holds a job (level, not a pulse)
   * - ``bist_start``
     - in
     - 1
     - memory BIST request, held for the whole test
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 4
     - March C- finished, fail bit of each macro
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test mode and scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains

The events are one-cycle pulses (``evt_readout_drop`` a count and ``evt_busy``
a level). The top keeps the counters and the per-carrier frame state.

Job link. The top sends a job as the header followed by the 32 symbol words,
``job_last`` on the 33rd word. ``job_ready`` is 1 only while the engine is
idle, so a job is accepted whole. The partition drops a job whose frame is not
the engine's valid frame, or whose frame is abandoned while it runs, and
signals ``evt_job_drop``. On ``bist_start`` both sides abandon a job link
transfer in progress.

Memory BIST at the partition. ``bist_start`` rises to start and falls to exit.
The partition aborts its job and readout, drains, idles its macros for one
cycle, runs March C- on its four macros and raises ``bist_done`` with
``bist_fail``. When ``bist_start`` falls, before or after ``done``, it idles
one cycle, clears its frame valid bit and readout bitmap, lowers ``bist_done``
and waits for ``sof``.
