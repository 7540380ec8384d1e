Integration notes
=================

The block ``crdsa_sic`` is the interference canceller of the return-link
demodulator chip. It takes the samples of the four random-access carriers
from the channelizer, takes recovered bursts from the turbo decoder, and
returns cleaned slots to the demodulator. It is delivered as one hardened,
L-shaped block with four instances of the partition ``sic_carrier`` inside.
The ports, formats and registers are defined in the interface specification,
and the design in the architecture specification.

Outline
-------

The block's bounding box is 5,126.40 by 2,789.64 um. The decoder fills the
notch at the northeast corner, which starts at x = 3,417.60 um and
y = 1,674.54 um and runs to the block's north and east edges, so it is
1,708.80 um wide (a third of the width) and 1,115.10 um high (40% of the
height). The block places no cell, wire or supply strap in the notch, and its
routed layout carries a routing obstruction there on every layer.

Over the rest of the L the block uses every layer up to TopMetal2, so chip
routing passes around it. The LEF gives the L twice: as the two rectangles of
its OVERLAP outline, and as obstructions of the same two rectangles on Metal1
to TopMetal2. The notch is free in the LEF on every layer.

Pins
----

Every signal pin is 0.20 um wide and reaches 0.72 um into the block from its
edge.
Samples enter on the west edge at the channel between the lower and upper
rows, on Metal3 and Metal5, with two pins at each position. The burst input
and the cleaned-slot output sit on the south inner edge of the notch, nearest
the inside corner, alternately on Metal2 and Metal4, and point down into the
block. The west inner edge of the notch has no pins. Clock, reset, AHB-Lite,
TAP, test and scan pins are on the south edge under the top region, between
``u_part0`` and ``u_part1``, on Metal2 at a pitch of 11.52 um.

The tables below are generated from the top's LEF by ``make pin-map``, and
the positions are those of the pin centres. They were generated from the
views of run T4; the views of runs T6, T10 and T12 (release 1.0) give the same
tables.

.. include:: pin_map.inc

Supply taps
-----------

Supply enters the block at five TopMetal2 taps per rail, three on the south
edge and two on the north edge. The chip fixes these positions, and the
block's grid and its IR analysis are built for them. Each tap lies on the
outermost TopMetal2 strap of its rail. The north edge of the L is two thirds
of the width long because the notch takes its east third, so the taps are at
the centre of each third of the width (1/6, 1/2 and 5/6). The table is
generated with the pin map from the sign-off configuration's supply sources.

.. include:: supply_taps.inc

The static drop inside the block stays within 2% per rail at 1.25 times the
larger of full-load cancellation and scan shift, which is 1.6% at the
measured load.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Relation
   * - ``clk``
     - 105 MHz
     - the chip's core clock
     - the channelizer, decoder and demodulator interfaces are on it
   * - ``hclk``
     - 50 MHz
     - the chip's fabric clock
     - asynchronous to ``clk``
   * - ``tck``
     - 20 MHz
     - the TAP pin
     - asynchronous to ``clk``
   * - ``test_clk``
     - 25 MHz
     - the chip's test clock
     - replaces the other three while ``test_mode`` is 1

The block needs no relation between ``clk``, ``hclk`` and ``tck``. Inside the
block ``test_clk`` reaches the three trees through multiplexers selected by
``test_mode``. The chip balances its own registers on each clock to the
block's registers, using the insertion delay that the block's Liberty gives
for the clock pin. The views of release 1.0 (run T12, as T10) give these values,
without OCV derates.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Slow corner
     - Typical corner
     - Fast corner
   * - ``clk``
     - 2.50 to 4.65 ns
     - 1.61 to 3.02 ns
     - 1.12 to 2.09 ns
   * - ``hclk``
     - 4.64 to 4.97 ns
     - 2.95 to 3.14 ns
     - 2.02 to 2.12 ns
   * - ``tck``
     - 4.45 to 4.87 ns
     - 2.83 to 3.08 ns
     - 1.95 to 2.09 ns
   * - ``test_clk``
     - 3.11 to 5.33 ns
     - 2.00 to 3.43 ns
     - 1.39 to 2.37 ns

The registers on ``clk`` sit at the upper end of their range. In flat timing
of run T12 the mean clock arrival of the top's core registers is 4.377 ns at
the slow corner and 1.917 ns at the fast corner, and that of each partition's
registers 4.415 to 4.581 ns and 1.890 to 1.925 ns. Each register's arrival
there is the mean of its early and late arrival with the 5% derates.

Port budgets
------------

Each budget is the part of the period that the chip may use outside the
block. It counts from the mean clock arrival at the block's registers, in
both directions, and the block uses the rest less the 0.3 ns setup
uncertainty. The minimum of every budget is 0 ns, so the block accepts an
input that changes right at the mean clock arrival, and holds each output
until then.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget
   * - samples
     - ``smpN_*``
     - ``clk``
     - 3.8 ns
   * - regenerated bursts
     - ``rgn_*``
     - ``clk``
     - 5.2 ns
   * - cleaned slots
     - ``cln_*``
     - ``clk``
     - 4.3 ns
   * - AHB-Lite
     - ``h*`` apart from ``hclk`` and ``hresetn``
     - ``hclk``
     - 9 ns
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 20 ns
   * - scan, outside the scan modes
     - ``scan_in*``, ``scan_out*``
     - ``clk``
     - 3.8 ns
   * - every port in shift and capture
     - every data, AHB-Lite, TAP and scan port
     - ``test_clk``
     - 16 ns

The block's Liberty counts every arc from the clock pin. With the period T,
the budget B, the setup uncertainty U and the mean insertion delay M of the
registers, a view meets its budgets when every input's setup arc is at most
T - U - B - M and every clock-to-output arc is at most T - U - B + M. An arc
of the falling edge (``tdo``, and ``scan_out[0]`` in the scan modes) has T/2
in place of T. ``make check-views`` holds both levels' views to this rule and
to the pin plan. Because the Liberty gives only the least and greatest
insertion delay, it judges inputs at the greatest and outputs at the least,
and reports an arc that is met only within that range as undecided.

``rst_n``, ``hresetn`` and ``trst_n`` are asynchronous and have no budget.
Each is bounded to 9.52 ns from its pin to the first register. ``test_mode``
is static and ``scan_en`` is static within each mode. The AHB-Lite inputs that
the slave does not read have no timing arcs: ``haddr[31:8]``, ``htrans[0]``,
``hburst``, ``hprot``, ``hmastlock`` and ``hwdata[31:4]``.

Resets
------

The three resets are active low. Each may be asserted at any time,
asynchronously, and alone, and they may be released in any order. The block
synchronizes every release inside, so the chip need not. While
``test_mode`` is 1 the reset pins drive the registers directly, so the tester
holds all three inactive during shift and capture.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - What the chip sees
   * - ``rst_n``
     - core
     - ``smpN_ready``, ``rgn_ready`` and ``cln_valid`` are 0 during the
       reset, and ``rgn_ready`` stays 0 for 256 cycles after it while the
       slot-state table is cleared. The writers discard samples until the
       next ``sof``. AHB accesses to core registers end with ERROR, also
       those whose address phase is sampled on the first four rising edges
       of ``hclk`` after the release (five if the release falls within a
       setup time of the first).
   * - ``hresetn``
     - AHB
     - ``hreadyout`` is 1 while the reset is asserted, so the slave never
       stalls the bus. The slave leaves reset on the second rising edge of
       ``hclk`` after the release. An address phase sampled on those two
       edges completes with OKAY and no wait state, a read returns 0 and a
       write has no effect. The first transfer taken is the one whose
       address phase is sampled on the third edge. The core keeps running.
   * - ``trst_n``
     - TAP
     - The core keeps running. A memory BIST in progress is aborted, and the
       block resumes as after a BIST, with ``rgn_ready`` 0 for 256 cycles and
       the writers waiting for the next ``sof``.

A reset of ``hclk`` alone ends an access in flight cleanly, and a write whose
request had reached the core before the reset takes effect. The full behaviour
is in the interface specification, sections Clocks and resets and Registers.

Decoder
-------

The decoder returns each recovered burst on the ``rgn_`` ports as one header
and 32 symbol words, with ``rgn_last`` on the 33rd word. The header's frame
number is the one that the channelizer gave on ``smpN_frame`` for that frame.
A burst of any other length is dropped and counted.

The decoder should return a frame's bursts after the frame's last sample has
reached the block. An earlier burst is held in the queue until its frame is
complete, and the eight queue entries are shared by all four carriers, so
held bursts stop the input for the others until the frame completes or the
carrier is disabled, which drops them. The bursts of frame N must also
arrive, and leave time for their cancellation, before the last sample of frame
N+1 on the same carrier, because at that swap frame N is abandoned and its
remaining bursts are dropped. A replica is cancelled within 320 cycles of its
first correlator read when no other job waits.

Cleaned-slot receiver
---------------------

Each cleaned slot is 128 words, tagged on every word with abort, carrier,
frame and slot on ``cln_tag``. Words of different carriers interleave word by
word, while the words of one carrier's slot stay in order and one carrier's
slots never interleave with each other. The receiver therefore keeps one word
counter per carrier.

A slot may be cut short. Its stream then ends with one extra word that has
abort and ``cln_last`` set and data 0, and the receiver discards the words of
that slot received so far. A slot cut by a later replica is sent again after
that replica. A slot cut by a frame swap or memory BIST is not.

``cln_ready`` may be held low for any time, and the engines do not wait for
it. Slots that wait are sent once, with all the cancellations made by then.
Slots of a frame that is abandoned while they wait are not sent.

Scan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - chains
     - 16, ``scan_in[15:0]`` to ``scan_out[15:0]``, four through each
       partition instance
   * - shift clock
     - ``test_clk`` at 25 MHz
   * - test mode
     - ``test_mode`` at 1 for the whole test
   * - scan enable
     - ``scan_en`` at 1 to shift, 0 for capture
   * - port timing
     - 16 ns input and output delay on every port in shift and capture
   * - resets
     - held inactive by the tester, but for the stuck-at set's reset pattern
   * - functional inputs
     - held at 0 by the chip in the scan modes, since the stuck-at set is
       graded with them at 0
   * - chain order
     - a file delivered with the hand-off, giving each chain's flops in
       shift order and its length

The chains include their lockup latches. ``scan_out[0]`` is driven by the
TAP's ``tdo`` register, which changes on the falling edge of ``test_clk`` and
adds no cycle of shift. Every other ``scan_out`` is driven by a rising-edge
flop of ``test_clk``.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and is reset
to IDCODE. Its data registers are defined in the interface specification,
section TAP.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Use
   * - ``IDCODE``
     - 0b0001
     - 32 bits
     - block identification
   * - ``MBIST_CTRL``
     - 0b0010
     - 1 bit
     - starts the memory BIST
   * - ``MBIST_STATUS``
     - 0b0011
     - 35 bits
     - done bit, 18 fail bits and the cycle count
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1 bit
     - bypass

A memory BIST covers all 18 macros and ends within 15,000 core cycles. It
interrupts traffic, so the chip runs it only while the block carries no
traffic it needs.

Hand-off views
--------------

The views below are built from the repository by its Makefile for both the
top and the partition.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - final layout, with the macros
   * - LEF
     - abstract with the L outline, pins, TopMetal2 supply pins and
       obstructions
   * - Liberty
     - timing model per corner, with the clock pins' insertion delay: slow
       (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
   * - netlist
     - final Verilog netlist, with scan
   * - SPEF
     - parasitics of the final layout per corner
   * - SDC
     - constraints per mode: func, mbist, shift and capture
   * - chain order
     - flops of each chain in shift order
   * - results
     - timing and IR results of the final run

The Liberty views are written without OCV derates, one corner a session.

Hand-off analyses
-----------------

Every figure in this section is from release 1.0 (commit 9487156), one
``make signoff`` from a clean checkout that ended with status 0: run R13
for the partition and T12 for the top, and the project's measurements of
the same run. Runs R11 and T10 on commit d8705aa, whose flow inputs are the
same, gave every one of these figures. ``make
check-views`` passes on its views at both levels, with 2,316 arcs of the
partition and 3,630 of the top judged against the port budgets.

Flat timing (``make measure-flat_timing``) reads both levels' netlists with
their antenna diodes, the sign-off command's extraction of each level per
corner and the flow's libraries in one session, at the slow and fast
corners only; the typical corner was not run flat. The top's columns are
the worst slack of each of its sign-off timing reports, with the partitions
as their timing views.

Worst slack per mode and corner, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Partition setup (R13)
     - Partition hold (R13)
     - Top setup (T12)
     - Top hold (T12)
     - Flat setup (T12)
     - Flat hold (T12)
   * - func
     - slow
     - +0.096
     - +0.234
     - +0.137
     - +0.128
     - +0.037
     - +0.128
   * - func
     - typical
     - +0.277
     - +0.135
     - +1.827
     - +0.061
     - not run
     - not run
   * - func
     - fast
     - +0.400
     - +0.079
     - +2.598
     - +0.008
     - +2.605
     - +0.008
   * - mbist
     - slow
     - +0.096
     - +0.234
     - +0.137
     - +0.128
     - +0.037
     - +0.128
   * - mbist
     - typical
     - +0.277
     - +0.135
     - +1.980
     - +0.061
     - not run
     - not run
   * - mbist
     - fast
     - +0.400
     - +0.079
     - +2.736
     - +0.008
     - +2.743
     - +0.008
   * - shift and capture
     - slow
     - +2.261
     - +0.234
     - +2.197
     - +0.166
     - +2.303
     - +0.166
   * - shift and capture
     - typical
     - +3.317
     - +0.135
     - +2.818
     - +0.117
     - not run
     - not run
   * - shift and capture
     - fast
     - +3.440
     - +0.079
     - +3.202
     - +0.089
     - +3.199
     - +0.079

The worst top and flat setup path is ``cln_ready`` to
``u_clean_merge/spare_data[45]``; flat timing reads it 0.100 ns worse than
sign-off, because the budget's reference register (the register nearest the
clock's mean arrival) lies that much later once the partitions' registers are
counted. The worst hold path at the fast corner is ``tms`` to
``u_tap/state[12]`` at both. Both are thin and met.

The partition's clock tree, from the project's clock report on the release's
layout, in ns. Insertion counts from the first loads of the clock pin, and
the skew is that of the registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register insertion
     - Register skew
     - Frame-store lead
   * - slow
     - 1.785
     - 0.244
     - 1.072
   * - typical
     - 1.136
     - 0.159
     - 0.663
   * - fast
     - 0.773
     - 0.114
     - 0.440

The partition's sign-off (R13) counts from the port and reads a mean register
arrival of 1.957, 1.228 and 0.825 ns at the slow, typical and fast corners,
with 0.234 ns of register skew and 0.142 ns of skew at its port registers.

At the top the Liberty range of each clock pin is given under Clocks. The
top's sign-off (T12) reads these mean register arrivals, in ns, with the
partitions as their views:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 4.377
     - 2.783
     - 1.917
   * - ``hclk``
     - 4.777
     - 3.010
     - 2.051
   * - ``tck``
     - 4.641
     - 2.931
     - 1.998
   * - ``test_clk``
     - 5.069
     - 3.205
     - 2.199

and 0.597 ns of register skew over all clocks and 0.281 ns at its port
registers. Flat timing of T12 gives the mean arrival of each group of
registers (the top's core, AHB and TAP registers and each partition
instance), in ns:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean arrival
     - Group means
   * - ``clk``
     - slow
     - 18,869
     - 4.473
     - top core 4.377, partitions 4.415 to 4.581
   * - ``clk``
     - fast
     - 18,869
     - 1.911
     - top core 1.917, partitions 1.890 to 1.925
   * - ``hclk``
     - slow
     - 59
     - 4.772
     - one group
   * - ``hclk``
     - fast
     - 59
     - 2.050
     - one group
   * - ``tck``
     - slow
     - 104
     - 4.636
     - one group
   * - ``tck``
     - fast
     - 104
     - 1.997
     - one group
   * - ``test_clk``
     - slow
     - 19,032
     - 5.170
     - TAP 4.843, AHB 5.131, core 5.075, partitions 5.114 to 5.279
   * - ``test_clk``
     - fast
     - 19,032
     - 2.197
     - TAP 2.083, AHB 2.204, core 2.203, partitions 2.177 to 2.212

The timer's own skew report over the flat hierarchy reads 1.705 ns on
``clk`` at the slow corner: it counts the frame-store macros' clock pins,
which lead the registers by design (1.07 ns inside the partition), among the
sinks. On ``hclk`` and ``tck`` it reads 0.507 and 0.607 ns.

Power and static IR drop are given below. Power is taken at the typical
corner with the activity of the bench's ``workload`` run, and the scan-shift
rows with that of the shift simulations. The block has one supply, so each
figure is the power drawn from VDD and returned on VSS; the IR rows give
each rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - power of one partition at the workload (sign-off)
     - reported
     - 28.85 mW
     - R13
   * - power of the top's own cells and its two SRAMs at the workload
       (sign-off)
     - reported
     - 34.4 mW, of which the clock tree 20.0 mW
     - T12
   * - power of the whole block at the workload (sign-off)
     - reported
     - 149.8 mW (124.8 mA at 1.20 V)
     - T12 with R13
   * - scan-shift power against workload power, ``u_part0``
     - below full load
     - 22.10 against 31.10 mW, over the measurement's own windows
     - R13
   * - scan-shift power of the whole block
     - below full load
     - 103.6 against 149.8 mW: the top's own cells and SRAMs 15.2 mW from
       the top's shift simulation, each partition at 22.10 mW
       (``make measure-scan_power_block`` in ``make signoff``)
     - T12 with R13
   * - static IR drop of the partition (sign-off)
     - at most 0.5%
     - 0.070% (0.84 mV)
     - R13
   * - static IR drop of the top, five taps a rail (sign-off)
     - at most 0.7%
     - 0.44% VSS (5.29 mV), 0.40% VDD (4.83 mV)
     - T12
   * - static IR drop of the whole grid, flat (``make measure-ir_flat``)
     - at most 1.6% per rail
     - 0.65% VDD (7.75 mV), 0.79% VSS (9.46 mV), worst in the top's grid;
       in a partition 0.45% VDD and 0.41% VSS
     - T12 with R13

The flat IR solution draws each partition at its workload's 31.10 mW (the
measurement's window) and the top's cells at 53.6 mW, more than the
sign-off's figures, so it errs high. The power and IR figures rest on the
kit's SRAM Liberty at the typical corner and are estimates.

Open items
----------

The partition is signed off (run R13, and R8 to R11 before it, all
from clean checkouts). The top's whole sign-off reads SIGNOFF OPEN on one
item; the others below are checks that were not run.

.. list-table::
   :header-rows: 1

   * - Item
     - Run
     - Figure
   * - mutants of the top's testbench
     - T12
     - 23 of 30 caught, against 26; the seven survivors and the reasoning for
       each are in ``signoff/pending``.
   * - the kit's extra DRC rules at the top
     - T12, DX1
     - not run in the sign-off (``decks.extra_rules = false``); the
       latch-up part ran over six and a half hours on T8's layout. A
       separate run on T10's layout, whose figures T12 repeats (DX1), ended eight of
       its nine DRC parts with 0 markers; its latch-up part had not ended
       after four hours when the machine was replaced.
   * - the kit's density rules
     - R13, T12
     - not run at either level; the layouts have no metal fill.
   * - stuck-at coverage
     - -
     - not measured: no ATPG tool is on this machine.
