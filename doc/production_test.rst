Production test
===============

The block ``crdsa_sic`` is tested through sixteen scan chains, which hold
every flop of the top and of the four partition instances, and through a
memory BIST of its 18 SRAM macros, which is started and read through the TAP.
The chain structure is given in the architecture specification, section
Test, and the TAP and BIST registers in the interface specification,
sections TAP and Memory BIST. Four pattern sets are written from the final
netlists and replayed on them in simulation: a chain test, random capture
patterns, the memory BIST through the TAP, and the deterministic stuck-at
patterns.

Modes
-----

Every mode is set by static pins. In the two scan modes the three clock
multiplexers put ``test_clk`` on the ``clk``, ``hclk`` and ``tck`` trees, and
the reset synchronizers pass their pins straight to the registers.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``test_clk``
     - ``clk``, ``hclk``, ``tck``
     - ``rst_n``, ``hresetn``, ``trst_n``
   * - func
     - 0
     - 0
     - low
     - running
     - released after a reset
   * - mbist
     - 0
     - 0
     - low
     - ``clk`` and ``tck`` running, ``hclk`` running or low
     - released after a reset
   * - shift
     - 1
     - 1
     - 25 MHz, one pulse a cycle
     - low
     - 1
   * - capture
     - 1
     - 0
     - one pulse
     - low
     - 1

The functional clocks are ignored in the scan modes, but they must be low
whenever ``test_mode`` changes, because the clock multiplexers are plain
multiplexer cells and switch without glitch protection. The resets must be
held at 1 in the scan modes, because a reset pin at 0 clears its whole
domain directly and destroys the chain contents.

.. list-table::
   :header-rows: 1

   * - Step
     - Entering the scan modes
     - Leaving the scan modes
   * - 1
     - stop ``clk``, ``hclk`` and ``tck`` low, ``test_clk`` low
     - stop ``test_clk`` low
   * - 2
     - ``rst_n``, ``hresetn`` and ``trst_n`` at 1
     - ``scan_en`` to 0
   * - 3
     - ``test_mode`` to 1
     - ``rst_n``, ``hresetn`` and ``trst_n`` to 0
   * - 4
     - ``scan_en`` to 1, one cycle without a pulse
     - ``test_mode`` to 0
   * - 5
     - shift
     - start ``clk``, ``hclk`` and ``tck``, then release the resets

The scan contents leave every domain in an arbitrary state, so the block is
reset before functional use. The memory BIST is run in functional mode after
a reset of all three domains, as the mbist pattern set does.

Scan chains
-----------

Chain N enters at ``scan_in[N]``, runs through chain N mod 4 of partition
``u_part(N div 4)``, leaves the partition through its lockup latch, and ends
in a segment of top flops whose last flop drives ``scan_out[N]``. Every
member samples on the rising edge of ``test_clk`` except the TAP's ``tdo``
register at the tail of chain 0, which samples on the falling edge. The
lockup latches are ``sg13g2_dllrq_1`` cells, transparent while ``test_clk`` is
low, so no latch adds a shift cycle. The falling-edge tail of chain 0 adds
none either, which makes chain 0 one cycle shorter in shift than its 1,187
flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Pins
     - Flops
     - Head (rising edge)
     - Tail
     - Lockup latches
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,187 (1,012 + 175)
     - ``u_part0/u_symbols/g_chain[2].link[164]$_DFF_PN0_``
     - ``u_tap/tdo$_DFF_NN0_``, falling edge
     - ``u_part0/scan_lockup_0``
   * - 1 to 5, 7 to 15
     - ``scan_in[N]``, ``scan_out[N]``
     - 1,187 or 1,188 (1,012 or 1,013 + 174 or 175)
     - first member of chain N mod 4 of ``u_part(N div 4)``
     - a core-domain top flop next to ``scan_out[N]``, rising edge
     - ``u_part(N div 4)/scan_lockup_(N mod 4)``
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 1,187 (1,013 + 174)
     - ``u_part1/u_writer/sample_frame[1]$_DFF_PN0_``
     - ``u_replica_scheduler/u_slot_state/stored_count[18]$_DFFE_PN0P_``,
       rising edge
     - ``u_part1/scan_lockup_2``, then ``scan_lockup_top_6_0`` (``hclk`` to
       ``tck`` tree) and ``scan_lockup_top_6_1`` (``tck`` to ``clk`` tree)

The chains hold 18,997 flops, 1,187 to 1,188 a chain, with 18 lockup
latches. Instance names are those of the final netlists, with the suffix
that synthesis gives each flop. The four chains of a partition start at the
same member in every instance (``u_symbols/g_chain[2].link[164]$_DFF_PN0_``,
``u_symbols/g_chain[2].link[236]$_DFF_PN0_``,
``u_writer/sample_frame[1]$_DFF_PN0_`` and
``u_readout/evt_readout_drop[2]$_DFF_PN0_`` for chains 0 to 3 of the
partition). Chain 6 carries all top flops of the ``hclk`` and
``tck`` trees but the ``tdo`` register.

The flow writes the member order of every chain when it stitches them, the
partition's in its own reports folder and the top's, which includes the
partition members under their instance names, in the top's reports folder
(``reports/ihp-sg13g2/crdsa_sic/base/scan_chains.txt``). Each chain starts
with a line ``chain N scan_in[N]``, lists its flops and lockup latches in
shift order from ``scan_in``, one instance a line, and ends with the line
``scan_out[N]``. The copy for the current databases is
``doc/scan_chains.txt``, written by ``make chain-order``, with a first line
that names its generator and the top netlist. The pattern script checks this
file against the chains traced in the final netlist, member by member.

In an unload, the tail of a chain appears on ``scan_out`` first and the
head last.

Shift and capture
-----------------

Every scan cycle is 40 ns (``test_clk`` at 25 MHz). The port budget of the
scan modes is 16 ns on every input and output (architecture specification,
section Ports).

.. list-table::
   :header-rows: 1

   * - Time in the cycle
     - Event
   * - 0 ns
     - ``test_clk`` is low
   * - 19 ns
     - ``scan_out`` is strobed
   * - 20 ns
     - ``test_clk`` rises when the cycle has a pulse
   * - 25 ns
     - ``scan_in`` and ``scan_en`` change
   * - 40 ns
     - ``test_clk`` falls, and the cycle ends

The strobe of a cycle therefore reads the chain as the previous cycle's
rising edge left it. A load shifts 1,188 cycles with ``scan_en`` at 1, which
fills the longest chain, and the unload of the previous pattern is strobed in
the same cycles. The capture takes three cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``scan_en``
     - ``test_clk``
     - ``scan_out`` at the strobe
   * - 1
     - 0
     - no pulse
     - the tail's loaded value
   * - 2
     - 0
     - one pulse, the capture
     - the tail's loaded value
   * - 3
     - 1
     - no pulse
     - the tail's captured value

The unload then shifts with ``scan_en`` at 1. The strobe of its first cycle
reads the tail again, and that of cycle k + 1 reads the member k flops ahead
of the tail. The next pattern is loaded in the same cycles.

The capture pulse reaches every domain at once. The core domain of the top
and of the four partitions, the ``hclk`` domain and the ``tck`` domain all
capture on its rising edge, and the frame-store and scheduler macros are
clocked by it as well. The ``tdo`` register captures on its falling edge,
after the rising edge has updated the TAP. The two-flop synchronizers
between the domains capture like any other flop, since all three trees
carry the same pulse. Timing of the capture mode is signed off at the 40 ns
period.

Two effects of the structure must be kept in mind when patterns are made for
this block by another tool:

- The macros are not scanned and their contents are unknown, so their data
  outputs are X sources. The 2,231 flops that capture a macro output through
  logic in one cycle, or whose clock gate is enabled by one, are masked in
  every unload. The pattern script lists them by chain and position in
  ``build/patterns/model/masked.txt``.
- The first shift pulse after a capture moves the flop ahead of the ``tdo``
  register of chain 0 (``u_test_clocking/u_core_reset/stage2$_DFF_PN0_``)
  before the falling-edge register takes it, so its captured value is never
  observed.
  The strobe of unload cycle k + 1 reads the member k + 1 flops ahead of the
  tail of chain 0 from k = 1 on.

Memory BIST
-----------

Through the TAP
~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, shifted least
significant bit first. Capture-IR loads 0b0001.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register length
     - Captured value
   * - ``IDCODE`` (selected by Test-Logic-Reset)
     - 0b0001
     - 32
     - 0x1C0D5001
   * - ``MBIST_CTRL``
     - 0b0010
     - 1
     - 1 while a start is pending or the BIST runs, else 0
   * - ``MBIST_STATUS``
     - 0b0011
     - 35
     - {cycles[15:0], fail[17:0], done}
   * - ``BYPASS``
     - 0b1111 and every other code
     - 1
     - 0

The IDCODE is 0x1C0D5001: version 1, part number 0xC0D5 and manufacturer
field 0x000, which the chip replaces with its own. Bit 0 is 1 as the
standard requires.

Update-DR of ``MBIST_CTRL`` with a 1 starts the test. ``tms`` and ``tdi``
change while ``tck`` is low and are sampled on its rising edge, and ``tdo``
changes on its falling edge. The mbist pattern set uses 50 ns ``tck`` cycles
with the rising edge at 25 ns and the strobe at 20 ns, and ``clk`` runs free
at 105 MHz.

.. list-table::
   :header-rows: 1

   * - Step
     - ``tck`` cycles
     - ``tms``
     - ``tdi``
     - ``tdo`` expected
   * - resets ``rst_n``, ``hresetn``, ``trst_n`` at 0
     - 4
     - 1
     - 0
     - not compared
   * - Test-Logic-Reset, then Run-Test/Idle
     - 6
     - 1, 1, 1, 1, 1, 0
     - 0
     - not compared
   * - DR scan of ``IDCODE``
     - 37
     - 1, 0, 0, then 31 x 0 and 1, then 1, 0
     - 0
     - 0x1C0D5001, bit 0 first, in the 32 shift cycles
   * - IR scan of ``MBIST_CTRL``
     - 10
     - 1, 1, 0, 0, 0, 0, 0, 1, 1, 0
     - 0, 1, 0, 0 in the four shift cycles
     - not compared
   * - DR scan with 1 (start)
     - 6
     - 1, 0, 0, 1, 1, 0
     - 1 in the shift cycle
     - 0
   * - DR scan with 0 (check)
     - 6
     - 1, 0, 0, 1, 1, 0
     - 0
     - 1
   * - Run-Test/Idle
     - 2,103
     - 0
     - 0
     - not compared
   * - IR scan of ``MBIST_STATUS``
     - 10
     - 1, 1, 0, 0, 0, 0, 0, 1, 1, 0
     - 1, 1, 0, 0 in the four shift cycles
     - not compared
   * - DR scan of ``MBIST_STATUS``
     - 40
     - 1, 0, 0, then 34 x 0 and 1, then 1, 0
     - 0
     - done 1, then 18 fail bits 0, then cycles bit 0 first
   * - Test-Logic-Reset, then Run-Test/Idle
     - 6
     - 1, 1, 1, 1, 1, 0
     - 0
     - not compared

The wait in Run-Test/Idle covers 11,000 core cycles at 105 MHz, plus eight
``tck`` cycles for the synchronizers. The length of the test is fixed by
March C- on the 1,024-word macros and does not depend on the data, so the
wait allows 7% over the nominal 10,300 cycles. A die whose test has not
finished by then reads ``done`` at 0 and fails, although the specification
allows up to 15,000 cycles. A slower ``clk`` needs a proportionally longer
wait. The test itself takes 10,253 core cycles in simulation of the final
netlists, which ``MBIST_STATUS`` reads back as cycles = 0x280D, so the whole
data register reads 0x140680001 when every macro passes.

Through AHB-Lite
~~~~~~~~~~~~~~~~

The test can only be started through the TAP. Its result is also readable
over AHB-Lite with 32-bit reads (``hsize`` = 2), each taking about ten
``hclk`` cycles with ``hreadyout`` at 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Expected
   * - 1
     - start through the TAP (``MBIST_CTRL`` Update-DR with 1)
     -
   * - 2
     - read ``MBIST_STATUS`` (0x10) until bit 0 (done) is 1
     - 0x00000001: done, no fail bit
   * - 3
     - read ``MBIST_CYCLES`` (0x14)
     - 10,253 (0x280D)

``done`` is cleared by a core reset and when the test starts, and bit 8 of
``STATUS`` (0x08) is 1 while it runs. When an earlier test has left ``done``
at 1, the poll must therefore see bit 8 at 1 before it waits for ``done``.

The AHB sequence is not part of the pattern sets and has not been replayed
on the final netlists.

Fail bits
~~~~~~~~~

Fail bit i is bit i + 1 of the ``MBIST_STATUS`` data register and of the
``MBIST_STATUS`` register at 0x10. A fail bit is 1 when any read of its macro
differed from the March C- data.

.. list-table::
   :header-rows: 1

   * - Fail bit
     - Memory
     - Macro instance
   * - 4N + 0 (N = 0 to 3)
     - frame store pair 0, even words
     - ``u_partN/u_store/g_macro[0].u_sram/u_macro``
   * - 4N + 1
     - frame store pair 0, odd words
     - ``u_partN/u_store/g_macro[1].u_sram/u_macro``
   * - 4N + 2
     - frame store pair 1, even words
     - ``u_partN/u_store/g_macro[2].u_sram/u_macro``
   * - 4N + 3
     - frame store pair 1, odd words
     - ``u_partN/u_store/g_macro[3].u_sram/u_macro``
   * - 16
     - job queue
     - ``u_replica_scheduler/u_queue/u_macro``
   * - 17
     - slot-state table
     - ``u_replica_scheduler/u_slot_state/u_table/u_macro``

Pattern files
-------------

``make patterns`` (``tests/patterns/run_patterns.sh``) reads the final
netlists of the top and the partition from the build folders, traces the
chains, writes the three pattern sets, simulates them on the whole block with
the partitions in Verilator to obtain the expected values, and replays the
finished files in a further simulation, which must compare every expected
bit without a mismatch. The files are written to ``build/patterns`` as
``chain.pat``, ``capture.pat`` and ``mbist.pat``. Building the simulation
takes about 11 minutes on three threads, and the build is kept while the
netlists and the testbench stay the same. The three sets then run side by
side, and the longest, the capture set, takes about 21 minutes for its
simulation and its replay.

A pattern file is text. Lines that start with ``#`` are comments, and a
comment among the vectors labels the vector that follows it (a pattern's
load, capture and unload, or a TAP step). The header lines come first:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``set NAME``
     - name of the pattern set
   * - ``timing period P rise R fall F input I strobe S``
     - in ns from the start of each vector: its length, the rising and
       falling edge of a pulsed clock, the time at which inputs change, and
       the strobe of the outputs. The four times are distinct, above 0 and
       at most P.
   * - ``free clk T``
     - a clock that runs free with period T ns from the start of the set,
       starting low
   * - ``hold PIN=V ...``
     - inputs held for the whole set. Every input that is neither held nor in
       a group is 0.
   * - ``group NAME PIN ...``
     - one column of the vectors, with its pins in order
   * - ``vectors N``
     - the number of vector lines that follow

Each vector line has one word for each group, separated by spaces, with one
character for each pin of the group:

.. list-table::
   :header-rows: 1

   * - Character
     - Pin
     - Meaning
   * - ``0``, ``1``
     - input
     - driven from the input time on
   * - ``P``
     - ``test_clk`` or ``tck``
     - one pulse, high from the rising to the falling edge time
   * - ``0``
     - ``test_clk`` or ``tck``
     - no pulse, held low
   * - ``L``, ``H``
     - output
     - expected low or high at the strobe
   * - ``X``
     - output
     - not compared

The scan sets have the groups ``control`` (``test_clk``, ``scan_en``),
``scan_in`` (``scan_in[0]`` to ``scan_in[15]``) and ``scan_out``
(``scan_out[0]`` to ``scan_out[15]``). The mbist set has ``control``
(``tck``, ``rst_n``, ``hresetn``, ``trst_n``, ``tms``, ``tdi``) and
``output`` (``tdo``). The capture of the first pattern of the capture set
reads, for example::

   # pattern 0 capture
   00 0000000000000000 LHHHHLLLLHLLHLLL
   P0 0000000000000000 LHHHHLLLLHLLHLLL
   01 0000000000000000 LHHHHLXXXXXXXXXX

The captured values of the tails of chains 6 to 15 are masked there,
because those flops take data from the slot-state macro.

Pattern sets
------------

.. list-table::
   :header-rows: 1

   * - Set
     - Contents
     - Vectors
     - Clock
     - Test time
   * - chain
     - on every ``scan_in``, 1,204 cycles each of 0, of 1 and of 0011, then
       1,204 more cycles of 0011 while the last is unloaded
     - 4,817
     - ``test_clk`` 25 MHz
     - 192.7 us
   * - capture
     - 4 patterns, each a random load, a capture and an unload
     - 5,953
     - ``test_clk`` 25 MHz
     - 238.1 us
   * - mbist
     - the TAP sequence above
     - 2,228
     - ``tck`` 20 MHz, ``clk`` 105 MHz
     - 111.4 us
   * - stuck-at
     - 879 patterns (a reset pattern and 878 capture patterns), each load
       overlapped with the previous unload, then the last unload
     - 1,051,597
     - ``test_clk`` 25 MHz
     - 42.064 ms
   * - all
     -
     - 1,059,884
     -
     - 42.418 ms

The expected values come from a simulation of the final netlists from a
random initial state, with the macros on the kit's behavioural models. A
model of each chain, built from the traced members and their clock edges,
marks the strobes that carry an unknown value (the initial contents and the
masked flops) as not compared, and it must agree with the simulation on
every bit that a load determines. The replay starts from another random
initial state, so it also fails on any compared bit that depends on state
which the patterns do not set. The mbist set must read the IDCODE above,
``MBIST_CTRL`` at 1 during the test, and ``done`` at 1 with no fail bit within
15,000 cycles, or no file is written.

The replay is checked on a bad input by ``make patterns-self-check``, which
inverts the first compared bit of the chain set and must see exactly that
bit reported as a mismatch. ``tests/patterns/run_patterns.sh --replay`` runs
the written files on other netlists. On a copy of the top netlist in which
the scan input of one top flop of chain 5
(``u_replica_scheduler/u_slot_state/stored_union[12]$_DFFE_PN0P_``) was tied
to 0, the chain set failed with 1,814 mismatches, all on ``scan_out[5]``, the
capture set with 2,198, and the mbist set passed.

Stuck-at patterns
-----------------

The stuck-at set is made by the project's own fault simulator and generator
(``tests/atpg``) on the final netlists of both levels, flattened into one
capture view of the whole block. ``make atpg`` builds the view, generates the
patterns, grades them, writes the pattern files and replays them, and checks
the grader against the replay. ``make signoff`` runs it on the netlists that
it has just built.

Fault list
~~~~~~~~~~

Every input and output pin of every standard cell carries a stuck-at-0 and a
stuck-at-1 fault, and each of the four partition instances is counted on its
own. The netlists hold no fill, decap, antenna or tap cell. Faults are not
collapsed, so every figure below counts pin faults, and the simulator grades
each one by itself.

Test view
~~~~~~~~~

The view applies the test as the tester does. ``test_mode`` is 1, the resets
are 1 outside the reset pattern, and every functional input is 0, as the
integration notes require in the scan modes (section Scan). The functional
outputs are not observed. Each flop's loaded value is an input of the view and
its next state, the value it takes on the one capture pulse, is an output. A
flop behind a clock gate takes its own value when the gate's enable
(``GATE`` or ``SCE``) is 0, because the gate's latch holds the enable that
the loaded state gives. The macros' read data is simulated as unknown, so a
flop whose next state depends on it is masked in that pattern. The ``tdo`` register, which captures on the
falling edge, and the flop ahead of it, whose captured value the first unload
pulse overwrites, are not observed. The ``tdo`` register also takes the flop
ahead of it on the falling edge of the last load pulse, so every pattern loads
both with the same value, and the grade refuses a pattern list that does not.
The lockup latches are transparent while
``test_clk`` is low and pass their data input.

A reset pattern loads every flop with 1, pulses ``rst_n``, ``hresetn`` and
``trst_n`` with ``test_clk`` low, and unloads. It detects a reset pin that does
not clear its flop, since the reset synchronizers pass the pins straight to
the registers in test mode.

The chain test is graded by one shift pulse from each of the six states that
it passes through (all 0, all 1 and the four phases of 0011), with
``scan_en`` at 1 and every flop observed. This covers the scan inputs, the
scan enables and the scan path between the flops. A fault on the clock path
of a chain flop stops the shift, so the clock pins of the flops and of the
clock gates, the cells of the ``test_clk`` trees up to them, the test inputs
of the clock multiplexers and the lockup latches' gates held opaque are
credited to the chain test. The select of a clock multiplexer must be at its
test value in the shift. A fault that reaches the shift path in one of the
six states without changing a next state is possibly detected (see
Coverage).

Generation
~~~~~~~~~~

The generator first grades one block of 64 random patterns, then makes the
rest by PODEM on the faults that are still undetected. It works in batches
of 8,192 target faults, each with a time limit of 600 seconds, and under a
memory limit of 16 GB. Each pattern is aimed at one primary fault and at as
many secondary faults as its free inputs allow, and is then filled at
random. The simulator grades every 64 patterns and drops the faults that
they detect before the next ones are made, and the patterns of every
finished batch are written out. Because the search and the simulation work
on the flat view, a pattern for a partition fault sets the partition's inputs
through the top's flops and observes its outputs at the top's flops. At the
end the set is graded again in reverse order and every pattern that then
detects nothing new is dropped. The results do not depend on the thread
count.

A fault that the search cannot detect with its inputs free (every flop, port
and macro output a free input, every flop, output and macro input observed)
is proved redundant. Random simulation with every input free must not detect
any fault so proved, or the grade fails. A fault that no search under the
test's constraints can detect is listed as untestable in the test view and
stays in the denominator.

Run A1 made the set in 49 s at eight threads. The percentages are of the
1,075,192 simulated faults, without the chain test's clock credit:

.. list-table::
   :header-rows: 1

   * - Step
     - Targets
     - Patterns kept
     - Newly detected
     - Untestable
     - Aborted
     - Detected
     - Time
   * - chain test and reset pattern
     - -
     - 1
     - -
     - -
     - -
     - 13.98%
     - 0 s
   * - random block
     - -
     - 64
     - -
     - -
     - -
     - 82.770%
     - 1 s
   * - batch 0
     - 8,192
     - 593
     - 157,759
     - 6,953
     - 551
     - 97.443%
     - 18 s
   * - batch 1
     - 8,192
     - 149
     - 449
     - 7,041
     - 884
     - 97.484%
     - 13 s
   * - batch 2
     - 8,192
     - 88
     - 268
     - 7,180
     - 859
     - 97.509%
     - 11 s
   * - batch 3
     - 3,479
     - 0
     - 0
     - 3,397
     - 82
     - 97.509%
     - 4 s

Reverse-order compaction then kept 878 of the 895 patterns. Grading the
set, with the proofs of the undetected faults, takes under a minute at
eight threads.

Pattern files and replay
~~~~~~~~~~~~~~~~~~~~~~~~

The grade writes the set as a list of patterns with the load and expected
unload of every chain member (``build/atpg/patterns.txt``). Each capture
pattern is a load, a cycle with ``scan_en`` at 0 and no pulse, the capture
pulse, a cycle with ``scan_en`` back at 1, and the unload overlapped with
the next load. In the reset pattern ``scan_en`` stays at 1, and
``rst_n``, ``hresetn`` and ``trst_n`` are low for one cycle without a pulse
and high again in the next, in place of the capture. On a tester the set of
run A3 is one sequence of 1,051,597 vectors, 42.064 ms at 25 MHz.

For the replay the list is written as pattern files of the format above,
each within the bench's limit of 65,536 vectors, and the files run side by
side on the final netlists with cell models that have no clock-to-output
delay. In run A3 the 17 files (1,070,685 vectors) compared 14,942,192 bits
without a mismatch, in 81 s at six jobs and 421 s of CPU.

Coverage
~~~~~~~~

Test coverage is the detected faults over all faults less the tied, unused
and proved redundant ones. Fault coverage is the detected faults over all
faults. The faults that the test-mode pin values or the macros' unknown
data make untestable stay in the denominator.

The figures are those of run A3, on the netlists of release 1.2 (netlists
digest ``591610ee``), with the 879 patterns that it generated:

.. list-table::
   :header-rows: 1

   * - Level
     - Faults
     - Detected
     - Test coverage
     - Fault coverage
   * - top ``crdsa_sic`` without partitions
     - 147,234
     - 138,719
     - 95.00%
     - 94.22%
   * - four partition instances
     - 991,944
     - 968,597
     - 98.14%
     - 97.65%
   * - whole block
     - 1,139,178
     - 1,107,316
     - 97.74%
     - 97.20%

The faults by class, as ``make atpg-grade`` writes them to
``build/atpg/grade/coverage.txt``:

.. list-table::
   :header-rows: 1

   * - Class
     - Top
     - Partitions
     - Block
   * - detected by the capture patterns
     - 105,267
     - 794,647
     - 899,914
   * - detected by the reset pattern
     - 3,731
     - 21,552
     - 25,283
   * - detected by the chain test, simulated
     - 19,343
     - 106,142
     - 125,485
   * - detected by the chain test, clock path credited
     - 10,378
     - 46,256
     - 56,634
   * - excluded, tied
     - 300
     - 2,388
     - 2,688
   * - excluded, unused (outputs without load)
     - 828
     - 1,440
     - 2,268
   * - excluded, proved redundant
     - 90
     - 1,192
     - 1,282
   * - undetected, possibly detected on the shift path
     - 129
     - 3,982
     - 4,111
   * - undetected, possibly detected in capture or reset
     - 169
     - 0
     - 169
   * - undetected, held by the scan-mode pin values
     - 1,481
     - 32
     - 1,513
   * - undetected, seen only at macro inputs
     - 2,487
     - 6,016
     - 8,503
   * - undetected, seen only at functional outputs
     - 560
     - 0
     - 560
   * - undetected, no observation point
     - 20
     - 0
     - 20
   * - undetected, blocked by macro data or pin values
     - 2,029
     - 6,500
     - 8,529
   * - undetected, aborted by the search
     - 368
     - 1,709
     - 2,077
   * - undetected, clock pins off the shift path
     - 54
     - 88
     - 142

A possibly detected fault gives an unknown value where the fault-free value
is known. On the shift path this is a fault that reaches a scan input, scan
enable or clock-gate enable of a chain flop in a shift state (a flop's
``SCE`` stuck at 0, for instance, which makes it shift its functional input).
It acts on every shift of the loads and unloads, whose states the one-pulse
grade of the chain test does not model, and the tester will usually see it.
It gets no credit. The faults untestable in the test view that a search with
every input free detects are sorted by where the free search sees them: at
the macros' inputs, at the functional outputs, nowhere observable, or at a
flop that the test view reaches only through macro data or pin values. The
aborted faults lie in the solver, the replica scheduler and the regenerator.
A search with 4,096 backtracks instead of 256 detected 419 more of them for
222 more patterns, which was not kept.

The aim of 98% is missed at the top, where the logic in front of the two
SRAMs and the read and compare paths of the memory BIST and the frame
stores make up most of the undetected faults. The target of 95% for the
whole block is met, so no observation points were added.

Grader check
~~~~~~~~~~~~

The grader is held to the gate-level simulation on a sample of faults:
120 that it calls detected by a capture or reset pattern and 120 that it
calls undetected (possibly detected faults are not sampled), drawn by
``make atpg-grade`` with seed 20261223 into ``build/atpg/sample.txt``. The
sampled sites are built into one copy of the final netlists, each on its own
pin, with the fault selected at run time (``+fault=K``). Every detected
fault is replayed on the pattern that first detects it and every undetected
one on a pattern drawn by the same seed, and each pattern is also replayed
without a fault. A detected fault must mismatch and an undetected one must
not.

In run A1 the 155 patterns replayed without a fault and all 240 faults agree
with the grader (120 and 120), in 89 s at six jobs (478 s of CPU). The two
samples before it failed the check. In the first, 20 faults that the grader
called undetected mismatched in hundreds of unload bits: 19 were a flop's
scan enable stuck at 0 and one the input of a buffer of the scan-enable tree
(``u_part2/place12718``). In the second, after unknown values at
observed points were classed as possibly detected, 12 such faults still
mismatched on flops whose functional input and scan predecessor carry the
same value in each one-pulse state of the chain test. The grader now classes
every fault that reaches the shift path in a shift state as possibly
detected, which lowered the test coverage from 97.74% to 97.73%, because
106 faults that the free search had called redundant act on the shift path.

On the netlists of release 1.2 (run A3) the 156 patterns replayed without a
fault and all 240 faults of the same seed agree with the grader, in 115 s at
six jobs.

``make atpg-replay-self-check`` runs the converter on a load line one member
short and on a list without its end line, replays a list with one unload
value inverted, and checks a sample that claims a tied pin and a wrong stuck
value detected. Each must fail, and in runs A1 and A3 each did.

Not covered
-----------

The stuck-at set, the chain test and the memory BIST leave these untested:

- transition and path-delay faults. Every capture is one pulse of
  ``test_clk`` at 25 MHz, so no at-speed test is included.
- the undetected classes in the table above, 25,624 faults in all, and the
  possibly detected faults get no credit.
- the SRAM macros' own arrays and decoders beyond March C-. There is no
  retention or diagnosis mode, and a failing macro is reported by its fail
  bit alone.
- bridging, open and IDDQ faults, which were not modelled.
- the AHB-Lite reading of the BIST result, which is given above but is not
  part of the pattern sets.

The replay of the stuck-at set uses cell models without clock-to-output
delay, so it checks the expected values and not the timing. The timing of
the shift and capture modes at 25 MHz is the sign-off's static timing.
