Architecture
============

The block ``crdsa_sic`` removes recovered bursts from the stored frames of the
four random-access carriers of a DVB-RCS2 return link. Terminals send every
burst two or three times, in different slots of a frame of 16 slots of 512
symbols. When the turbo decoder recovers a burst, it returns the re-encoded
QPSK symbols and the slots of all replicas. For each replica the block
correlates the stored slot with those symbols, estimates the replica's
amplitude, phase and frequency offset, regenerates the replica and subtracts
it. The cleaned slots are streamed back to the demodulator for another pass.
The core clock is 105 MHz (9.52 ns) in IHP SG13G2.

Samples of carrier N enter on the ``smpN_`` ports and are written into one
half of a ping-pong frame store in partition ``u_partN``. When a frame is
complete the halves swap, and the partition's engine works on the frame just
received while the next one arrives. Bursts enter on the ``rgn_`` ports and
wait in the job queue of the replica scheduler, which checks each burst
against the slot-state table and dispatches it to the partition of its
carrier. The engine cancels the replicas one after the other, in place in the
frame store, and marks their slots for readout. The four readouts are merged
onto the ``cln_`` output. What is seen at the ports and registers is defined
in the interface specification, and the arithmetic of a cancellation in the
datapath specification.

Levels and units
----------------

The design has two levels. The partition ``sic_carrier`` serves one carrier.
It is hardened once and placed four times as ``u_part0`` to ``u_part3``, where
the suffix is the carrier. The top ``crdsa_sic`` holds the four partitions and
logic of its own. The cell counts below are estimates at ``LANES`` = 4 and
are replaced by the trial synthesis.

.. list-table::
   :header-rows: 1
   :widths: 18 10 56 16

   * - Unit
     - Level
     - Function
     - Cells
   * - ``frame_writer``
     - partition
     - packs four samples a word, writes the frame it owns, counts slots and
       frames
     - 600
   * - ``frame_store``
     - partition
     - four SRAM wrappers, port arbitration, read registers at the pins,
       write-back registers
     - 2,000
   * - ``symbol_buffer``
     - partition
     - 1,024-bit circular shift register holding the burst's 512 symbols,
       ``LANES`` symbols a cycle
     - 1,300
   * - ``correlator``
     - partition
     - ``LANES`` lanes, eight segment sums of 64 symbols per replica
     - 1,800
   * - ``solver``
     - partition
     - frequency from the phase step between segments, then phase and
       amplitude, with one shared CORDIC
     - 4,000
   * - ``regenerator``
     - partition
     - NCO with a 24-bit phase, quarter-wave sine table, amplitude
       multipliers, QPSK mapping
     - 4,500
   * - ``subtract_readout``
     - partition
     - subtracts and saturates to 8 bits, writes back, streams cleaned slots
       with their tag
     - 1,600
   * - ``job_control``
     - partition
     - job link, replica sequencing, frame swap, events
     - 700
   * - ``bist_engine``
     - partition
     - March C- on the four frame-store macros
     - 500
   * - partition total
     -
     -
     - 17,000
   * - ``sample_stage``
     - top
     - registers the four sample buses where the west channel enters the top
     - 300
   * - ``replica_scheduler``
     - top
     - burst input, job queue, slot state, dispatch per carrier, stale-frame
       drops
     - 4,500
   * - ``clean_merge``
     - top
     - round-robin merge of the four cleaned-slot streams onto one output
     - 2,500
   * - ``ahb_regs``
     - top
     - AHB-Lite slave on ``hclk``, handshake into the core domain, registers
     - 2,500
   * - ``mbist_ctrl``, ``tap``
     - top
     - TAP on ``tck``, memory BIST start and status, BIST engine for the two
       top macros
     - 1,800
   * - ``test_clocking``
     - top
     - clock multiplexers for test, reset synchronizers
     - 100
   * - top total
     -
     -
     - 11,700

``LANES`` is the number of samples that the engine processes per cycle. It
sizes the symbol buffer, the correlator and the regenerator. It must divide
the four samples of a memory word and the 512 symbols of a slot, so only 2
and 4 are allowed, and elaboration fails on any other value. The value is
confirmed after the first synthesis as the one that brings the partition
nearest 17,000 cells. Note that only 4 meets the 320-cycle limit on a
replica (see the next section).

Replica schedule
----------------

The engine works on one replica at a time. It correlates the whole slot,
solves for the replica's parameters, and then regenerates and subtracts in one
read-modify-write pass over the slot. Correlation and read-modify-write each
take 512 / ``LANES`` cycles, so at four lanes they use 256 of the 320 cycles
allowed, and the solver and the pipeline fill share the remaining 64.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles at ``LANES`` = 4
     - Cycles at ``LANES`` = 2
   * - correlation
     - 128
     - 256
   * - correlator drain and solver
     - at most 48
     - at most 48
   * - read-modify-write
     - 128
     - 256
   * - pipeline fill
     - at most 16
     - at most 16
   * - replica
     - at most 320
     - about 580

To fit in 48 cycles the solver uses its CORDIC only for the two vectorings,
first on the phase step between segments and then on the de-rotated sum, at
two iterations a cycle. Each vectoring of 16 iterations takes 8 cycles. The
eight segment sums are de-rotated by one complex multiplier fed from the
regenerator's sine table, one sum a cycle. That leaves 24 cycles for the
correlator drain, the phase-step sum and the registers between the steps.

The engine has priority over the readout on the frame-store ports and never
waits for the output. With bursts of three replicas arriving steadily, an
engine ends a job every 991 cycles: three replicas of at most 305 cycles,
and about 75 cycles for the selection, the slot-state lookup and the 33-word
job transfer, which shares the queue memory with the burst input. That is a
slot every 330 cycles for one engine and about 83 cycles for four, so the
320-cycle bound on a replica is met, while the output carries one slot of
128 words every 128 cycles and stays the bottleneck. The backlog is held in
the readout bitmaps described below.

Memories
--------

Frame store
~~~~~~~~~~~

Samples are 8-bit I and 8-bit Q, four to a 64-bit word. A frame of 8,192
samples fills 2,048 words, interleaved word by word over the two
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros of a pair, with the address in
the macro equal to the word number divided by 2, rounded down. Slot s takes
words 128s to 128s + 127, which are addresses 64s to 64s + 63 in both macros
of its pair. Two pairs form the ping-pong store. The memory numbers are those
of the interface specification, section Registers.

.. list-table::
   :header-rows: 1

   * - Macro
     - Pair
     - Words
     - Position in the partition
   * - 0
     - 0
     - even
     - west column, north of the band, R0
   * - 1
     - 0
     - odd
     - west column, south of the band, MX
   * - 2
     - 1
     - even
     - east column, north of the band, R0
   * - 3
     - 1
     - odd
     - east column, south of the band, MX

The writer owns one pair, and the engine and the readout own the other. When
the writer completes a frame, ownership swaps in one cycle. Every engine and
readout access carries its pair bit from issue to the write-back and to the
read-data multiplexer, and the SRAM wrapper enables a write only when that
bit names the pair that the engine owns. Nothing is issued for the old frame
from the swap cycle on, so a write-back still in flight is dropped and never
lands in the new frame. Jobs and readouts of the abandoned frame are counted
as dropped. The engine's frame carries a valid bit, which is set at the swap
and cleared by a core reset and by memory BIST. A burst for a frame that is
not valid is dropped, so a frame destroyed by either is never cancelled or
streamed.

At four lanes the engine takes one word a cycle, alternately from each macro
of its pair. During correlation each macro is therefore read every other
cycle, and the readout uses the free cycles. During read-modify-write each
macro alternates a read cycle with a write cycle, so the delay from the read
of a word to its write-back is an odd number of cycles, and the readout
waits.

Readout
~~~~~~~

Each partition keeps a readout bitmap of its 16 slots. When the last replica
of a job has been written back, the slots of the job are marked pending, and
a slot already pending stays pending once. A slot cleaned twice therefore
goes out once, and the backlog is bounded by 16 slots a partition. The
readout of a pending slot starts only when no active replica and no queued
burst of the engine's frame names the slot. The partition learns the queued
slots from the top on ``ctl_queued_slots[15:0]``. A replica that reaches a
slot being streamed ends the stream with an abort word and marks the slot
pending again. The complete rule, with the order among pending slots, is in
the interface specification, section Cleaned slots.

Top memories
~~~~~~~~~~~~

The replica scheduler has two ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros.
The job queue macro holds the 32 symbol words of each of eight bursts, which
fills its 256 words, and the eight headers stay in registers. The slot-state
macro holds one word for each carrier, frame modulo 4 and slot, which is
again 256 words. It is cleared after a core reset and after memory BIST, with
``rgn_ready`` low for those 256 cycles. A burst tagged with the frame that
the writer is still filling is held in the queue and dispatched at the swap,
because its replicas may lie in slots not yet received. A burst for an older
frame is dropped and counted. The scheduler dispatches a burst only when
``rgn_last`` came with its 33rd word, so the remainder of a burst cut by a
reset or memory BIST is dropped and counted instead of being read as a new
header.

Memory wrappers
~~~~~~~~~~~~~~~

Every macro sits behind a wrapper that ties ``A_DLY`` to 1, drives the
functional port and gives the built-in BIST port to the BIST engine.
``A_BIST_CLK`` shares the functional clock net.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - port, the chip's core clock
     - 9.52 ns
     - func, mbist
   * - ``hclk``
     - port, asynchronous to ``clk``
     - 20 ns
     - func, mbist
   * - ``tck``
     - port, asynchronous to ``clk``
     - 50 ns
     - func, mbist
   * - ``test_clk``
     - port, the chip's test clock
     - 40 ns
     - shift, capture

Uncertainty is 0.3 ns for setup and 50 ps for hold on every clock, with 5% OCV
at the slow corner (1.08 V, 125 C) and at the fast corner. In test mode three
multiplexers in ``test_clocking`` put ``test_clk`` on the ``clk``, ``hclk``
and ``tck`` trees, so every flop is scanned. The select is the static
``test_mode`` pin, so a plain multiplexer cell serves. At the partition the
test clock arrives on ``clk`` and is named ``test_clk`` in the two scan
modes. The modes are set by case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Notes
   * - func
     - 0
     - 0
     - ``clk``, ``hclk``, ``tck``
     - normal operation
   * - mbist
     - 0
     - 0
     - ``clk``, ``hclk``, ``tck``
     - MBIST-active register at 1, macros on their BIST ports
   * - shift
     - 1
     - 1
     - ``test_clk`` on all trees
     - chains shift from ``scan_in`` to ``scan_out``
   * - capture
     - 1
     - 0
     - ``test_clk`` on all trees
     - one capture cycle

Each level synchronizes every reset into each of its clock domains through
the ``reset_sync`` wrapper, which asserts asynchronously and releases on the
second edge of the domain's clock. In test mode the wrapper passes the reset
pin straight through. The synchronizer flops shift with their chains, and a
0 shifted through them would otherwise reset the domain in mid-pattern. The
tester holds the reset pins inactive instead. What a reset of each domain
alone does at the ports is stated in the interface specification, section
Clocks and resets.

AHB and TAP reach the core domain by four-phase handshakes through two-flop
synchronizers behind the ``sync_2ff`` wrapper. The AHB slave reads the core's
reset state only through such a synchronizer, never a reset as data, and after
a core reset the core registers serve nothing until the slave has answered
the reset on a second pair of synchronized levels. Data that crosses with a
handshake (the read data, the BIST result for the TAP) is held in registers
that a reset does not clear. ``make reset-data`` lists every register that
reads a signal which a reset of another origin clears, and allows only the
synchronizers' first stages. There is no other crossing,
since the partitions and the top's datapath are all on ``clk``. Every
crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one core
period (9.52 ns) with ``set_false_path -hold``.

Timing budgets
--------------

Frame-store read
~~~~~~~~~~~~~~~~

The frame-store read is the longest path in the design. At the slow corner
the macro's clock-to-output is 7.4 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - clock-to-output at the slow corner
     - 7.40
   * - 5% derate
     - 0.37
   * - register setup, about
     - 0.10
   * - setup uncertainty
     - 0.30
   * - used
     - 8.17
   * - left of the 9.52 ns period
     - 1.35

The read register must therefore stand at the macro's pins, with no logic in
front of it.

The macros' data and mask inputs need 1.05 ns of hold at the slow corner
(0.41 ns at the fast corner), against about 0.4 ns of clock-to-output of the
registers that drive them. On a balanced tree that would take about a
thousand delay cells per partition. Both are solved by clocking the
frame-store macros from their own branch of the tree, about 1.0 ns ahead of
the registers at the slow corner. With a lead L the hold slack at the macro
inputs is about 0.4 - (1.05 - L) - 0.05 ns before the derate, and the 5%
derate on the two branches takes about another 0.14 ns. A lead of 0.7 ns
therefore misses hold by about 0.14 ns, while 1.0 ns leaves about 0.16 ns.
The lead adds 1.0 ns to the read path, which then has about 2.3 ns of slack,
and the enable, address and write-data paths into the macros keep over 7 ns.
At the fast corner the lead shrinks to about 0.4 ns against the 0.41 ns of
hold, which the registers' clock-to-output covers.

NCO and other paths
~~~~~~~~~~~~~~~~~~~

The NCO's phase recursion is a 24-bit add and a load multiplexer in one
cycle, and it cannot be pipelined without changing the arithmetic, so it uses
a parallel-prefix adder. Every other long path is pipelined in the RTL until
placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty, is within 5% of the period (a worst slack of -0.48 ns or better).

Ports
~~~~~

The external budgets are set by the neighbours of the block. The time left
inside the block is the period less the budget and the 0.3 ns setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget
     - Left inside
   * - samples
     - ``smpN_*``
     - ``clk``
     - 3.8 ns (adjacent channelizer)
     - 5.4 ns, through the west channel to ``sample_stage``
   * - regenerated bursts
     - ``rgn_*``
     - ``clk``
     - 5.2 ns (decoder logic behind the notch)
     - 4.0 ns, to input registers in the strip
   * - cleaned slots
     - ``cln_*``
     - ``clk``
     - 4.3 ns
     - 4.9 ns, from output registers in the strip
   * - AHB-Lite
     - ``h*``
     - ``hclk``
     - 9 ns
     - 10.7 ns
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 20 ns (pad path)
     - 29.7 ns for inputs, 4.7 ns for ``tdo``, which leaves on the falling
       edge
   * - test
     - every port, in shift and capture
     - ``test_clk``
     - 16 ns
     - 23.7 ns

The scan budget takes the TAP's share of its period, 40%, because both are
pad paths.

Floorplan
---------

Partition
~~~~~~~~~

The four frame-store macros, 784.48 by 336.46 um each with their pins along
one long edge, stand in two columns. The north pair is placed R0 and the
south pair MX, so every pin edge faces a horizontal logic band in the middle.
The two macros of one pair form a column and face each other across the band.
The read and write-back registers stand at the pins, and the engine's
datapath sits in the middle of the band. The partition's pins lie at the
band's east end. In the mirrored instances (MY) that end faces west.

The outline is estimated from the macros, their halos and the band. The
width is two macros, 1,569 um, plus a halo of 20 um on each side of each
column, 80 um in all, which gives about 1,650 um. The height is two macros,
673 um, their halos, 80 um, and the band. With an average cell of about
25 um², 17,000 cells take about 425,000 um², which at 53% needs about
800,000 um², a band of about 490 um across the full width. The height is
then about 1,240 um, which is rounded to 1,250 um. The partition is
therefore about 1,650 by 1,250 um until trial placement. Its 196 pins take
94 um of the band's east end at one pin per 0.48 um track on one layer.

Utilization is the standard-cell area, fill and decap excluded, over the core
area less the macros and their halos. For the estimated outline that area is
1,650 x 1,250 - 4 x 824.48 x 376.46, about 821,000 um². The target is 53%,
within 2 points, on the routed partition. The outline is adjusted after trial
placement to meet it and fixed at RTL freeze.

Top
~~~

The block is an L with two rows. The lower row holds ``u_part0`` (R0) at the
west, the top region in the middle and ``u_part1`` (MY) at the east. The
upper row holds ``u_part3`` (R0) at the west, a top spine about 150 um wide,
and ``u_part2`` (MY). A top strip about 270 um high lies over ``u_part1``.
The decoder's notch east of ``u_part2`` is therefore a third of the width and
40% of the height, and its whole south inner edge belongs to the top.
``u_part0`` and ``u_part1`` open onto the top region, and ``u_part3`` and
``u_part2`` onto the spine. The only plain channel between partitions lies
between ``u_part0`` and ``u_part3``. Plain channels are at most 30 um wide.

The bounding box follows from the partitions. The upper row is 1,650 + 150 +
1,650 = 3,450 um wide, which is two thirds of the width when the notch takes
one third, so the block is about 5,200 um wide. Two rows of 1,250 um with a
30 um channel give 2,530 um of height. The notch is then 2,530 - 1,250 - 270
= 1,010 um high, which is 40% of the height, and about 1,750 um wide. The
estimated bounding box is 5,200 by 2,530 um, and the L covers about 11.4 mm².
The top region in the lower row is about 1,900 um wide, a size set by the
notch rather than by the top's own logic.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layers
   * - ``smpN_*``
     - 92
     - west, at the mouth of the channel between ``u_part0`` and ``u_part3``
     - Metal3, Metal5
   * - ``rgn_*``, ``cln_*``
     - 113
     - south inner edge of the notch, nearest the inside corner
     - Metal2, Metal4
   * - ``clk``, ``rst_n``, AHB, TAP, test and scan
     - 158
     - south, under the top region
     - Metal2, Metal4

The sample buses reach ``sample_stage`` through the west channel. A 30 um
mouth offers about 62 tracks per horizontal layer at the 0.48 um track pitch,
which is too few for 92 pins on Metal3 alone, so Metal5 is used as well. The
burst input and cleaned-slot output registers of ``replica_scheduler`` and
``clean_merge`` sit in the strip, next to their pins.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Role
   * - partition
     - Metal1
     - rails along the rows
   * - partition
     - Metal5
     - straps, also across the macros' Metal4 supply pins
   * - partition
     - TopMetal1
     - straps, which are the partition's supply pins
   * - top
     - Metal1, Metal5, TopMetal1
     - the same grid in the top's own regions
   * - top
     - TopMetal2
     - mesh over the whole block, joined to the partitions' TopMetal1

Supply enters at five TopMetal2 taps per rail, three on the south edge and
two on the north edge, at the positions given in the integration notes,
section Supply taps. TopMetal2 runs east to west, so over a partition the
current from the north and south taps flows through the partition's own
TopMetal1, which is therefore sized as part of the block's grid.

The limit is a static drop of 2% per rail at 1.25 times the larger of
full-load cancellation on all carriers and scan shift. At the measured load
that is 2% / 1.25 = 1.6%. The drops of the levels add, so the 1.6% is shared
out as follows.

.. list-table::
   :header-rows: 1

   * - Share
     - Drop
     - Judged by
   * - inside the partition
     - 0.5%
     - the partition's sign-off
   * - top grid
     - 0.7%
     - the top's sign-off
   * - along the partitions' TopMetal1
     - 0.4%
     - a flat analysis of the whole grid, against the 1.6% total

Neither level's run sees the drop along the partitions' TopMetal1, which is
why the flat analysis judges the total. Scan-shift power is estimated from
the shift simulation and must stay below full-load power, or the drop is
computed at the scan-shift load.

Test
----

There are sixteen scan chains, four through each partition, matching the
chip's tester channels. Chain 4N + k starts at ``scan_in[4N+k]``, runs
through chain k of ``u_partN`` and ends in top segment 4N + k, whose last
flop drives ``scan_out[4N+k]``. A partition's four chains are of equal length
and ordered by placement. The top's flops are split by placement into sixteen
equal segments, so chain lengths agree within a few flops, well inside the 2%
allowed.

The TAP's ``tdo`` register, the only falling-edge flop, ends the chain whose
``scan_out`` pin lies nearest it. It takes its bit half a cycle after the
flop ahead of it and adds no cycle of shift, and it leaves every partition's
scan inputs on the chip's ``scan_in`` pins, as the RTL joins them. Every other
``scan_out`` is driven by a rising-edge top flop. A lockup latch at a chain's
end would open at mid-cycle and leave 40 - 20 - 16 - 0.3 = 3.7 ns for a path
of about 4.7 ns from a flop across the block, while the ``tdo`` register
needs only its clock-to-output and the wire to the nearest ``scan_out`` pin
in those 3.7 ns.
A lockup latch (``sg13g2_dllrq_1`` with its reset tied off) stands at every
partition exit and at every change of clock domain within a top segment,
because the three functional trees reach the flops at different depths in
shift.

Memory BIST runs March C- (10N) on all 18 macros at once through their BIST
ports. The 1,024-word macros take 10,240 cycles and set the length, so with
entry and exit the test ends in about 10,300 core cycles of the 15,000
allowed. Each partition's ``bist_engine`` tests its four macros, and
``mbist_ctrl`` tests the two top macros and collects a done bit and 18 fail
bits, readable through the TAP and over AHB. On entry the block lowers its
input readies, ends jobs and readouts with abort words, waits for the
pipelines to empty and holds ``A_MEN`` and ``A_BIST_MEN`` low for one cycle
before ``A_BIST_EN`` rises. The exit, at the end of the test or on
``trst_n``, passes through the same idle cycle, clears the queue headers and
the slot-state table, and waits for the next ``sof``. The sequence is
specified in the interface specification, section Memory BIST.

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions BYPASS, IDCODE, MBIST_CTRL and MBIST_STATUS, as given in the
interface specification, section TAP.

Sign-off
--------

Each level has its own sign-off configuration, which includes the level's
locked limits. The partition passes a full run of its own before the top,
which times the partitions by their Liberty views.

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Design description
     - Locked limits
     - IR share
   * - ``crdsa_sic``
     - ``signoff/crdsa_sic.toml``
     - ``design.json``
     - ``signoff/crdsa_sic.limits.toml``
     - 0.7%
   * - ``sic_carrier``
     - ``signoff/sic_carrier.toml``
     - ``designs/sic_carrier.json``
     - ``signoff/sic_carrier.limits.toml``
     - 0.5%

Both levels are timed in the modes func, shift, capture and mbist, at the
slow and fast corners with parasitics extracted from the final layout. Signal
routing stays on Metal1 to Metal5 at both levels. The workload run of the
testbench prints ``FIGURE cancel_cycles N``, the longest replica cancellation
from its first correlation read to its last write-back. The memory BIST run
prints ``FIGURE mbist_cycles N``.

The targets that sign-off does not measure itself are checked by the
project's own scripts. The measured values stand in the README's table of
results.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
   * - longest replica cancellation
     - 320 cycles
     - sign-off goal on ``cancel_cycles``
   * - memory BIST length
     - 15,000 cycles
     - sign-off goal on ``mbist_cycles``
   * - setup and hold slack, every mode and corner
     - not negative
     - sign-off timing at each level
   * - flat timing across the hierarchy
     - not negative
     - flat timing script on the final netlists and parasitics
   * - static IR drop per rail
     - 0.5% partition, 0.7% top
     - sign-off ``ir`` check at each level
   * - static IR drop per rail, whole grid
     - 1.6% at the measured load
     - flat IR script
   * - partition utilization
     - 53%, within 2 points
     - floorplan check
   * - plain channels between partitions
     - at most 30 um
     - floorplan check
   * - scan chain lengths
     - within 2% of each other
     - chain script
   * - hold buffers
     - under 10% of cell area
     - hold-buffer script
   * - scan-shift power
     - below full-load power
     - shift simulation
   * - scan shift and memory BIST on the final netlists
     - pass
     - scan shift simulation and the ``mbist`` runs
   * - control outputs after reset
     - none unknown
     - four-state simulation

On every change, CI runs the lock, design and bench checks, the early checks
of both levels, the flow of the partition through global placement and the
floorplan check, which holds the placed design to the utilization, keep-outs,
pin sides, macro orientation, chains and routing layers above. A full
sign-off rebuilds both levels from a clean checkout to GDS and runs outside
CI.
