Morioka-IRT specification
=========================

Morioka-IRT is a stand-alone four-port PROFINET IRT switch in IHP SG13G2,
clocked at 133 MHz (7.5 ns), and from release 2.0 signed off at 166.67 MHz
(6.0 ns), so that one layout serves parts of both grades. Frames arrive on four RMII ports, are written
into a shared 16 KB buffer in 64-byte chunks, and leave cut-through on the
ports that the frame-ID table names, inside the transmit windows that the
phase tables plan for each IRT cycle. Frames of any other kind are stored
whole and sent between the windows. A frame engine with ``THREADS`` = 12
hardware thread contexts carries each frame from its SFD to its last
transmitted word.

The engine keeps the multi-pipeline-register organization of the soft-core
processor paper with a hardware scheduler ("Soft-core processor integration
based on different instruction set architectures and field programmable
gate array custom datapath implementation", its sections on the nMPRA
datapath and the nHSE scheduler), without the processor. Each thread has
its own copy of the pipeline state in flops, and an event scheduler picks
the thread that uses the shared pipeline in each cycle.

The chip is one level, ``morioka_irt``, laid out flat with its pad ring: 73
pads, 12 SRAMs and about 54,000 standard cells before scan. Everything seen
at the pins and registers is specified in "Morioka-IRT interface", and the
units, their instance names, clock groups and signals in "Morioka-IRT units
and their boundaries".

Frame flow
----------

When a port sees an SFD while it is ready, the engine gives the frame a
free thread and a first chunk. If every thread is busy, the start waits
for one until the frame's first word arrives (`Non-IRT frames`_).
Receive words (64 bits, at most one every eight core cycles per port) go
to the thread's current chunk, and a new chunk is linked in its
descriptor each time one fills. Once the EtherType
and frame ID are known, the thread asks the lookup for a decision. The
decision names the egress ports, the window and whether a redundant copy
is to be forwarded, held or discarded.

For an IRT frame the engine reads the first word of the frame and loads it
into the staging register of each egress port, as soon as that port's
register is free and the frame's window is the port's open window, its
next window or the one after it. The register is free once the port has
written the frame before into its transmit FIFO, while that frame still
drains to the wire, so the next first word is already in place when the
wire goes idle. The port moves the staged word into its transmit FIFO
when the window is open and the wire is idle, and a port with frames
waiting sends them 12 byte times apart, as fast as one port receives. A
staged word that can no longer use the register goes back to its thread
(R1). The engine then reads each later word once and writes it
into the word queue of each port that has reached it, so a frame to two
or three ports costs no extra bank reads. When the last copy has been
sent, or the frame is dropped, the thread frees its chain of chunks with
one descriptor write and becomes free.

A non-IRT frame (another EtherType, or an IRT frame without a table entry)
is stored whole and then joins the queue of each of its egress ports in
the order in which frames ended. A queue head is staged only when no
window of the port is open, no decided IRT frame waits for the port's open
or next window, and the frame, with its preamble, FCS and gap, ends
before the port's next window starts.

Rates and the decision budget
-----------------------------

A minimum frame occupies 84 byte times on the wire (64 bytes with FCS, 8
of preamble and SFD, 12 of gap). At 100 Mb/s a byte time is 80 ns, so a
port can deliver one frame every 6.72 us, which is 896 core cycles. With
all four ports at line rate the engine needs one decision every 224 cycles.
The lookup runs one operation at a time and a decision takes four cycles
(slice register, macro access, read register, compare and write-back), so
it can take one every 4 cycles. The engine holds one request for it,
which the next thread fills once the lookup has accepted the one before.
A ring access or a frame end may still take the first free cycle after a
decision, and a decision that waited then completes at most 8 cycles
after the one before (`Lookup`_). Four ports whose frame IDs complete
together are therefore all decided within 28 cycles of the first accept,
the first decision and three gaps of 8. In the workload run the longest
gap between two decisions, while another request waited, was 7 cycles
against the limit of 8, and 7 cycles in the period runs at 6.0 and
8.0 ns as well.

The same byte time fixes the gap rule for non-IRT frames. The engine
counts the rule in core cycles and cannot know its own clock, so the byte
time in core cycles is the ring register ``BYTE_TIME`` ("Morioka-IRT
interface", Byte time). It must be at least 80 ns over the core period,
rounded up: 11 at 7.5 ns (80 / 7.5 = 10.7, the reset value), 14 at 6.0 ns
and 10 at 8.0 ns. A stored frame of B bytes then needs ``BYTE_TIME``
(B + 24) cycles, where the 24 bytes are the preamble, SFD, FCS and gap.
The engine stages a queue head only when the port's ``gap_cycles`` is at
least ``BYTE_TIME`` (B + 24) + 32, and the 32 cycles cover the staging
read, so an IRT frame decided meanwhile is still staged before its window.
A head may also be staged while the frame before it still drains to the
wire, which the port's ``wire_idle`` tells the engine. Up to 20 byte
times of that frame are then still to come: 4 bytes in the transmit FIFO,
1 in the transmitter, the 4 bytes of FCS and 11 bytes of gap, up to four
dibits before the gap ends, where the wire counts as idle again. While
the wire is not idle the rule adds 21 byte times and asks for
``BYTE_TIME`` (B + 45) + 32 cycles.

Core clock period
-----------------

The chip is signed off at a core period of 6.0 ns, the 166.67 MHz grade.
Its function holds at every period from 6.0 ns to 8.0 ns, for boards that
clock it at 125 MHz, and the 133.33 MHz grade (7.5 ns) is the same die.
Wherever the design counts core cycles for a time, that time moves with
the period. Three ring registers carry the period (``TIME_INC``,
``CYCLE_LENGTH`` and ``BYTE_TIME``), and "Morioka-IRT integration notes",
Core clock configuration, gives their values for each clock. Every other
count is fixed, and the tables below give it in time at each period.

A longer core period adds its difference to every setup and recovery
check of the 6.0 ns sign-off, and leaves hold and removal as they are. No
other check of the functional modes moves with it: the crossings are
bounded in ns, and the RMII and ring ports are timed against their own
clocks. A 7.5 ns part therefore keeps at least 1.5 ns more setup slack
than the signed-off figure, and an 8.0 ns one 2.0 ns more. Capture and
shift keep their clocks (``clk_core`` at 40 ns and 10 ns at the pad, and
the group clocks at 40 ns), since the tester sets them for both grades.

Counts in the design
~~~~~~~~~~~~~~~~~~~~

"Function" marks an item whose outcome at the pins changes with the
period. Release 1.2 fixes the gap rule, and documents the others here
and in the integration notes. Each of these has a
row in "Morioka-IRT design review" (P1 to P5), and P6 there is the 6.0 ns
timing itself, which release 2.0 closes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - 7.5 ns
     - 6.0 ns
     - 8.0 ns
     - Kind
   * - Gap rule of non-IRT frames, ``BYTE_TIME`` (B + 24) + 32 cycles,
       or (B + 45) while the port's wire is busy (``ring_regs``,
       ``head_need`` and ``drain_need`` in ``engine_pipeline``)
     - 11, 82.5 ns a byte
     - 14, 84 ns a byte. With the old fixed 11, a stored 1,500-byte
       frame was given 100.6 us for its 121.9 us on the wire.
     - 10, exactly one byte time. The 32 cycles (256 ns) cover the
       staging read, the crossing to the wire and the clocks' tolerance.
     - function, fixed (P1)
   * - Reset value of ``TIME_INC``, 1920 (``ring_regs``)
     - exact
     - 1536 needed. At 1920 the time base, the stamps and each sync
       frame's residence time run 25% fast.
     - 2048 needed. At 1920 they run 6.25% slow.
     - function, documented (P2)
   * - Reset value of ``CYCLE_LENGTH``, 133,333 (``ring_regs``)
     - 1.000 ms
     - 0.800 ms. 1 ms takes 166,667.
     - 1.067 ms. 1 ms takes 125,000.
     - function, documented (P2)
   * - Cycle timer of 18 bits (``timer`` in ``schedule``, cut at
       2\ :sup:`18` counts). The longest ``CYCLE_LENGTH`` is
       262,143 - ``CYCLE_TOLERANCE``, 262,127 at the reset tolerance.
     - 1.966 ms
     - 1.573 ms. A cycle of 1.6 ms (266,667 counts) cannot be set.
     - 2.097 ms. A cycle of 2 ms (250,000 counts) fits.
     - function, documented (P3)
   * - ``CYCLE_TOLERANCE``, reset 16 counts (``ring_regs``,
       ``schedule``)
     - 120 ns
     - 96 ns
     - 128 ns
     - set in counts by the planning side
   * - ``cycle_start_in``, at least four cycles wide, through
       ``u_cycle_start_sync`` and an edge detect. The timer realigns 3
       to 4 cycles after the rising edge.
     - 30 ns, realigned after 22.5 to 30 ns
     - 24 ns, after 18 to 24 ns
     - 32 ns, after 24 to 32 ns
     - function, documented (P4)
   * - ``sync_out``, eight cycles up to release 2.0 (``sync_remaining`` in
       ``schedule``, 3 bits)
     - 60 ns
     - 48 ns
     - 64 ns
     - function, documented (P4)
   * - ``sync_out``, ten cycles from release 2.1 (``sync_remaining`` and
       ``sync_extend``)
     - 75 ns
     - 60 ns
     - 80 ns
     - function, fixed (P4)
   * - Window-open bound of 9 cycles (``STAT_WINDOW_LATENCY``,
       ``latency_count`` in ``port_tx``)
     - 67.5 ns
     - 54 ns
     - 72 ns
     - none, the bound is in cycles
   * - Shortest window offset after the SFD: 16 byte times to the frame
       ID (20 behind a VLAN tag), then at most 64 cycles for four
       lookups and the first-word read ("Morioka-IRT interface",
       Windows)
     - 1.76 us, 2.08 us behind a VLAN tag, given as 1.8 and 2.1 us
     - 1.66 and 1.98 us
     - 1.79 and 2.11 us. A VLAN-tagged frame whose window opens 2.1 us
       after its SFD may have its first word read 12 ns after the window
       opens.
     - function, documented (P5)
   * - Decision budget: a minimum frame every 6.72 us per port, one
       decision every 4 cycles, four ports within 28 cycles, and the
       decision gap limit of 8 cycles
     - a decision needed every 224 cycles, four in 210 ns, limit 60 ns
     - every 280 cycles, 168 ns, 48 ns
     - every 210 cycles, 224 ns, 64 ns
     - none
   * - Receive words, one per port every 640 ns, against the engine's
       one every eight cycles
     - 85 cycles
     - 107 cycles
     - 80 cycles
     - none
   * - A thread taken again after an abort is decided at least 16 byte
       times after its new SFD, against the five cycles of a bank read
       (Aborts and resets)
     - 170 cycles
     - 213 cycles
     - 160 cycles
     - none
   * - Table clear and free-list relink after a reset and after BIST,
       256 cycles each (``clear_index`` in ``schedule``,
       ``buffer_freelist``)
     - 1.9 us
     - 1.5 us
     - 2.0 us
     - none
   * - BIST and the clear after it, about 5,400 cycles, against the 498
       ``clk_ring`` edges (49.8 us) from step 3 to the end of step 4 of
       "BIST on the tester"
     - 40.5 us
     - 32.4 us
     - 43.2 us, about 6 us to spare
     - none
   * - Ring handshake: the request toggle through ``u_sync_request``,
       one access, and the answer toggle back, all within the 8 low
       edges (800 ns) between commands
     - a few cycles of the 800 ns
     - the same
     - the same
     - none
   * - Two-flop synchronizers and reset synchronizers (``sync_2ff``,
       ``reset_sync``)
     - one period to settle, 7.5 ns
     - 6.0 ns, which the crossings' one-period bounds and sign-off's
       crossing check cover in release 2.0
     - 8.0 ns
     - timing
   * - Receive and transmit stamps, taken in a core cycle
       (``time_stamp``)
     - 7.5 ns steps
     - 6.0 ns steps
     - 8.0 ns steps
     - none

Constraints, flow and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These items belong to timing and leave the function alone. Release 1.2's
figures are those of its released layout at 7.5 ns, and release 2.0's
those of its record run at 6.0 ns (run records "Release 1.2" and
"Release 2.0"). How each class of path was closed is in the run record
"Closing timing at 6.0 ns on the frozen outline".

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Item
     - Release 1.2, 7.5 ns
     - Release 2.0, 6.0 ns
     - Longer periods on the 2.0 layout
   * - ``clk_core`` period of func and bist (``constraints/func.sdc``,
       ``bist.sdc``) and ``target_ns`` in ``design.json``. The limits
       file's ``period_ns`` of 7.5 ns is the longest allowed, and
       ``period_ns`` in ``design.json`` stays 7.5 ns, the period of the
       chip bench's runs
     - 7.5 ns
     - 6.0 ns
     - 7.5 and 8.0 ns are not timed on their own, see Core clock period
   * - Setup uncertainty of 0.225 ns (``constraints/margins.sdc``)
     - 3% of the period
     - 3.75%, kept
     - 3% and 2.8%
   * - Crossing bounds of one core period on the four clock pairs and on
       the pads of ``rst_n``, ``cycle_start_in`` and ``scan_in``
       (``constraints/crossings.sdc``, which gives the reason)
     - 7.5 ns
     - 6.0 ns. The ring crossing into the core keeps +0.38 ns
     - looser than one period
   * - Bound of two core cycles on ``sync_out`` and ``scan_out``
     - 15 ns
     - 12 ns
     - looser than two cycles
   * - Worst setup, every mode and corner
     - +0.682 ns
     - +0.181 ns (record run at 9cf19d3)
     - at least 1.5 ns and 2.0 ns more
   * - SRAM read path: 5.44 ns of access at the slow corner, the wrapper's
       ``test_mode`` gate and the scan flop's setup, with the SRAM clock
       early by ``sram_clock_lead``
     - lead 0.6 ns, reads at +1.30 to +1.63 ns
     - lead 1.0 ns aimed at, 0.52 to 1.09 ns reached by the tree's taps.
       Bank reads +0.67 ns, phase tables +0.37 ns
     - as setup
   * - Core data transition limit, a fifth of the period (Transition
       limits; ``CORE_SLEW_DATA_NS`` in ``tests/tests.mk``,
       ``core_transition_limit`` in ``flow/eco.tcl``)
     - 1.5 ns, 1.404 ns measured, ECO at 1.25 ns
     - 1.2 ns, 1.122 ns measured, ECO at 1.15 ns on sign-off's
       capacitance
     - 1.2 ns is tighter than a fifth of 7.5 or 8.0 ns
   * - Clock insertion, at most 3.5 ns (``make insertion-delay``)
     - 2.997 ns
     - 3.386 ns, with leaves of 90 um
     - unchanged
   * - Utilization, at most 56% (``make utilization``), spare cells apart
     - 55.940%
     - 55.944%
     - unchanged
   * - Synthesis against ``constraints/func.sdc``
     - 7.5 ns, medium effort, 55,346 cells
     - 6.0 ns, high effort, 54,049 cells
     - one netlist
   * - Routed stages' parasitics and the ECO (``flow/setup.tcl``,
       ``flow/eco.tcl``)
     - the extraction as it comes, hold repair in the ECO
     - wire capacitance scaled by 1.12 (slow) and 0.88 (fast) as
       sign-off scales it, setup and hold repair in the ECO
     - as 6.0 ns
   * - Full-load power at the workload (``make shift-power``), static IR
       drop at 1.25 times the worse mode (``make ir-drop``)
     - 83.0 mW by sign-off, VDD 0.501% and VSS 0.328%, largest pad
       21.41 mA (7.00%)
     - 100.79 mW by ``make shift-power`` (102.4 mW by sign-off), VDD 0.467% and VSS 0.470%, largest pad 8.78% of the ring's DC limit, shift 36.01 mW
     - 81.42 mW at 7.5 ns on the 2.0 layout (``WORKLOAD_PERIOD_NS=7.5``, ``POWER_CORE_NS=7.5``), against release 1.2's 81.15 mW
   * - Netlist simulations at the core clock: the workload for power
       (``WORKLOAD_PERIOD_NS`` in the simulation include in ``tools/``),
       and BIST (``+core_ns`` of ``tests/bist/bist_tb.sv``)
     - 7.5 ns
     - workload at 6.0 ns, BIST at 6.0 and 7.5 ns
     - BIST at 7.5 ns as well

Testbench
~~~~~~~~~

The chip testbench takes the period from ``+period_ns`` (7.5 ns when it
is not given). Its clock, cycle tracker, ``cycle_start_in`` pulses (six
cycles), ``sync_out`` check (7.5 to 8.5 cycles) and window check (9
cycles, 2 more and 100 ns for the crossing to the wire) follow it. Its
fixed times (100 ns for that crossing, 1,160 ns of idle wire, 300 ns of
frame order, 600 ns from an SFD to its cycle number and 400 ns for a ring
write to act) are mostly RMII and ring time. The runs ``period_6ns`` and
``period_8ns`` take their period from their names and run the chip at
6.0 and 8.0 ns, with ``TIME_INC``, ``CYCLE_LENGTH`` and ``BYTE_TIME`` set
for it. Release 1.1's bench also assumed 7.5 ns in the places below.
Release 1.2's bench takes each of them from its period, and the run
record "Byte time in the bench, and runs at 6.0 and 8.0 ns" lists every
line with what it does now. The forwarding, nonirt and protocol runs
still place their frames in counts chosen at 7.5 ns and fail when forced
to 6.0 ns, and they run at 7.5 ns only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Place
     - Assumption
   * - ``time_increment`` of 1920 and ``cycle_length`` of 133,333 at
       each reset (``tb/morioka_irt_tb.sv``)
     - the reset values, right at 7.5 ns only
   * - ``workload`` run (``tb/morioka_irt_tests.svh``)
     - IRT cycles of 2,688 counts with frames 896 counts apart, one
       minimum frame at line rate at 7.5 ns. At 6.0 ns 896 counts are
       5.38 us, less than the 6.72 us that a minimum frame holds the
       wire, and at 8.0 ns they are 7.17 us, below line rate.
   * - ``ring`` run
     - writes back ``CYCLE_LENGTH`` 133,333 and ``TIME_INC`` 1920 after
       its read-back
   * - ``windows`` run
     - window offsets in counts: 200 counts from the SFD to the window
       that "opens 1.5 us after the SFD" and 280 counts for the VLAN
       frame at the shortest offset, which are 1.2 and 1.68 us at 6.0 ns
       and 1.6 and 2.24 us at 8.0 ns
   * - full-buffer case of ``reset_engine``
     - windows at 10,780 to 46,000 counts of a 58,000-count cycle,
       against frames sent at fixed times and the free counts read at
       192 us. The stored 1,024-byte frames cannot start before the
       windows, since they need 11,560 counts at ``BYTE_TIME`` 11. At
       8.0 ns (``BYTE_TIME`` 10) they need 10,512 and can.
   * - reference model (``model/irt_model.sv``)
     - 11 cycles a byte in its gap rule (``NONIRT_CYCLES_PER_BYTE``),
       and 0x0014 as an address without a register in its self-test,
       as in the ``ring`` run's list of such addresses
   * - unit benches ``tb/unit/port_tb.sv`` and ``tb/unit/ring_tb.sv``
     - reset values of ``TIME_INC`` and ``CYCLE_LENGTH``, right at every
       period

Closing 6.0 ns
~~~~~~~~~~~~~~

Release 2.0 closes 6.0 ns with release 1.2's RTL, die, pad ring and
floorplan. Every class of path that missed after the first placement at
6.0 ns (the SRAM reads by up to 0.46 ns, then 24 engine and scheduler
endpoints behind the clock tree) closed in the layout, so the RTL, the
chip bench and the unit benches are unchanged. Three changes in the flow
did it. The SRAMs' clock lead went up to 1.0 ns, which their inputs'
+3 ns of setup slack at the slow corner allows, and which only widens
their hold margin. The routed stages read the
extraction with sign-off's corner capacitance, so that the ECO repairs
setup and hold on what sign-off will see, where release 1.2's ECO read
0.39 ns more slack than sign-off. And the area that the repair took came
back from the clock tree's leaves, hold padding only where hold fails,
the transition limit judged on sign-off's capacitance, and synthesis at
high effort. The run record "Closing timing at 6.0 ns on the frozen
outline" gives the runs and figures.

Units
-----

The units and their boundaries are those of "Morioka-IRT units and their
boundaries".

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Contents
   * - port (4 copies)
     - ``port``, ``port_rmii_rx``, ``port_rmii_tx``, ``port_crc32``,
       ``port_fifo``, ``port_rx``, ``port_tx``, ``time_stamp``,
       ``time_residence``
     - RMII receive and transmit, CRC-32, one asynchronous FIFO each way,
       word assembly and header parse, staging register and word queue,
       stamps and residence time
   * - frame engine
     - ``engine``, ``engine_context``, ``engine_scheduler``,
       ``engine_pipeline``
     - thread contexts, event scheduler, four-stage pipeline, non-IRT
       queues and transmit pointers
   * - lookup
     - ``lookup``
     - 256x64 frame-ID table and the decision sequence
   * - schedule
     - ``schedule``
     - cycle timer, two 256x48 phase tables, and the table walk and
       window state of each port
   * - buffer
     - ``buffer``, ``buffer_xbar``, ``buffer_bank``,
       ``buffer_descriptors``, ``buffer_freelist``
     - eight 256x64 banks, crossbar, 256x32 descriptor SRAM, free list
   * - time
     - ``time_base``
     - 64-bit time base in ns with an 8-bit fraction
   * - register ring
     - ``ring_serial``, ``ring_regs``
     - serial shift register, handshake, configuration, table access and
       statistics
   * - memory BIST
     - ``bist_sequencer``, ``bist_collar`` (12 copies)
     - March C- with solid and checkerboard backgrounds
   * - clocks and resets
     - ``clock_control``, ``reset_sync``, ``clock_gate``, ``clock_mux``,
       ``sync_2ff``
     - test clock muxes, twelve group gates, phase counter, reset
       synchronizers
   * - chip top
     - ``morioka_irt``, ``irt_core``
     - pads, then the core

At twelve threads the first synthesis gave 10,506 registers, of which 828
are in each port, 197 in each thread context, 874 in the schedule, 1,624
in the buffer and 840 in the ring registers. Each SRAM, clock gate, clock
mux and synchronizer stands behind its wrapper (``sram_256x64``, ``sram_256x48``, ``sram_256x32``, ``clock_gate``,
``clock_mux``, ``sync_2ff``).

Frame engine
------------

Each thread context holds its frame's state in flops (phase, receive port,
frame ID, egress ports and which of them have started, chunk pointers,
byte count, receive stamp, wait timer) and asks for one action at a time.
Its action requests, ORed, are its event request. The scheduler keeps the
event flags in four rows by class (threads that can post their lookup
request first, then sync frames, then IRT and undecided frames, then
stored non-IRT frames) and picks one flagged thread each cycle, round
robin within a class. The priority follows the frame, not the thread number.

The choice is registered one-hot, in eight identical copies (``COPIES``).
Each copy drives one slice of the AND-OR context multiplexer directly, so
the choice reaches the multiplexer in the cycle after it is made and each
copy's select fans out to an eighth of the context bits. The pipeline
stages are thread choice, context read, execute (bank, lookup, staging and
free requests, all registered) and write-back to the chosen context. A
chosen thread's flag stays clear until its write-back, so it is never
chosen again while its state is in flight. The ``no_rechoice`` assertion
in the scheduler checks this in all simulations. While ``scan_en`` is
high every copy reads zero, one AND gate behind each register, so that the
multiplexer selects nothing and stays still while the chains shift random
data. The schedule's window IDs and the contexts' own window IDs are held
at zero in shift in the same way, ahead of the window compares.

Contexts of even threads are clocked by core group 1 and those of odd
threads by core group 2, with the scheduler and pipeline, so the thread
flops split evenly over two scan groups.

Thread count
~~~~~~~~~~~~

The first synthesis (run record "First synthesis and the thread count")
put one thread context at 1,185 cells, 197 registers and 18,700 um2, and
the rest of the chip at about 39,400 cells. The thread count therefore
moves the chip's size far less than the plan assumed, and we chose it
from the thread budget instead. At the longest window offset IRT frames
alone can hold 12 threads, one in reception and one waiting for its
window on each receive port and one being sent on each egress port (see
R2 below), so ``THREADS`` is 12, at 53,593 cells before scan (under the
ceiling of 64,000) and 0.90 mm2 of cells. Non-IRT frames may hold up to
``THREADS`` - 8 of them, and give them back when reception needs them
(`Non-IRT frames`_). With 8 threads or fewer every non-IRT frame would be
dropped, and with 9 a single stored frame would fill the share.

Buffer
------

A chunk is 64 bytes, eight 64-bit words, so the 16 KB buffer holds 256
chunks. Each bank is one 256x64 SRAM (2 KB) and holds 32 chunks. A chunk
number gives the bank in bits 7:5, so bit 7 picks the half, and the bank
address is the chunk's bits 4:0 followed by the word's three bits. A frame
of the longest accepted length (1,536 bytes) takes 24 chunks.

The crossbar is built as two halves, banks 0 to 3 and banks 4 to 7. The
engine issues at most one bank request per half in a cycle, so each half
needs one write bus and one read bus:

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
   * - write data
     - 64
   * - address (chunk bits 4:0, word)
     - 8
   * - write, bank selects
     - 1 + 4
   * - read data, the OR of the four banks' read registers
     - 64
   * - per half
     - 141

With the shared BIST bus and the collars' fail flags this is about 160
wires through the passage of each bank strip. A read takes four cycles
from the engine's request to the read bus register: slice register at the
bank, macro access, read register at the macro, then the half's read bus
register. Each bank's read register is zero unless that bank was read,
so the read bus is a plain OR.

The descriptor SRAM holds one 32-bit entry per chunk (next chunk, byte
count, last flag). Frames are freed by their thread once the last copy is
sent, so no reference count is kept.

Lookup and free-list protocol
-----------------------------

Every thread shares the frame-ID table and the free list, and the pipeline
reads their state in one cycle and writes it some cycles later. So we
model-checked this protocol in two Murphi models, kept with their notes
("Protocol models"): one of the messages between ports, threads, lookup
and free list, and one of the lookup and free-list pipelines cycle by
cycle. The rules below are the ones that both models pass with. Writing
the models forced some of them, and the models found faults in the first
rules that the others now avoid (see `What the models found`_).

Lookup
~~~~~~

The lookup runs one operation at a time on the table. A decision or a
frame end reads the entry at ``frame_id[7:0]`` (slice register, macro
access, read register), compares it in its fourth cycle and writes it
back in the same cycle if it changes, so the next operation, started in
the cycle after, reads the written entry. A ring write takes one cycle
and a ring read four. Decisions are thus taken one at a time, in the
order in which they are accepted, and no bypass is needed.

The engine holds one lookup request, which the next thread fills after
the accept of the one before. That thread is then in the scheduler's
first class, of its own, so the request is posted within a few cycles of
the accept and not behind the word and staging work of the other
threads, sync frames included, and a waiting decision finds it posted in
its turn. The engine also tells the lookup whether a thread
waits in its lookup phase with its request not yet posted
(``lookup_waiting``). When the
lookup is idle it starts a pending ring access, then a frame end, then a
decision, with one exception. When a decision completes while another
request waits, posted or in a thread, the first free cycle still goes
to a ring access or a frame end, ring first, and in the four cycles after
that cycle only the waiting decision may start. That decision therefore completes
at most 8 cycles after the one before. A ring access waits at most 7
cycles for its start, and 4 more during an engine reset, when the turn
still holds it back. A frame end waits at most 7 cycles, or 15 when a
ring access takes the free cycle ahead of it. Ring commands come at least
56 ring clocks apart, so a ring access never takes two turns in a row.
The decision gap of ``STAT_DECISION_GAP`` counts every decision whose
request waited, in either place, when the one before it completed.

Redundant copies
~~~~~~~~~~~~~~~~

The entry's hardware fields are ``last_cycle`` (the newest IRT cycle
decided for this frame ID), ``last_valid`` (``last_cycle`` holds such a
cycle) and ``forwarded`` (a copy of that cycle was decided as first copy
and has not ended bad). The lookup also keeps one in-flight register for
each receive port, with the thread and cycle of the first copy that port
is receiving.
Every copy is judged by the IRT cycle number at its own SFD (``c``), which
its thread keeps and sends with its request:

.. list-table::
   :header-rows: 1

   * - Entry and in-flight registers
     - Decision
   * - no valid entry with this frame ID
     - non-IRT frame, to the receive port's default egress ports
   * - not redundant
     - forward
   * - redundant, ``last_valid`` and ``last_cycle`` newer than ``c``
     - discard: a copy of a later cycle has already been decided
   * - redundant, ``last_valid``, ``last_cycle = c``, ``forwarded``, and an
       in-flight register holds cycle ``c``
     - hold until ``first_copy_done``, then ask again
   * - redundant, ``last_valid``, ``last_cycle = c``, ``forwarded``, no
       copy of ``c`` in flight
     - discard, counted in ``STAT_DUPLICATES``
   * - redundant, anything else
     - forward as first copy: ``last_cycle = c``, ``last_valid`` and
       ``forwarded`` set, and the receive port's in-flight register
       loaded. A first copy whose egress set is empty (its entry names
       only its receive port, or only ports in reset) is decided so too
       and then discarded, and the other copy of the cycle is still judged
       as a second copy.

Cycle numbers compare as 16-bit serial numbers: ``last_cycle`` is newer
than ``c`` when ``last_cycle - c``, modulo 2\ :sup:`16`, lies between 1 and
32,767.

A thread decided as first copy sends its frame end once its reception has
ended and it has taken the decision, whichever comes last, and holds
``frame_end_valid`` until the lookup accepts it. The thread is not freed
before that. The lookup takes the thread's in-flight register when it
accepts the frame end, and if the copy ended bad or was aborted while the
entry still holds its cycle, the write-back clears ``forwarded``, leaving
``last_cycle`` as it is. Then ``first_copy_done`` pulses. It sets the wake
flag of every thread that is held and of every thread whose decision has
not yet been taken, so that a hold which reaches its thread after the
pulse is not lost, and a held thread with its wake flag set asks again at
once.

For example, copy A of cycle 12 arrives on port 1 and copy B on port 2 a
microsecond later. A is decided first: ``last_cycle`` becomes 12 and port
1's in-flight register holds A. B is held. If A ends good, B asks again
and is discarded. If A ends with a wrong FCS, ``forwarded`` is cleared, B
asks again and leaves as the first copy of cycle 12. A copy of cycle 11
that turns up after that is discarded, because cycle 12 is newer.

Frames leave an egress port in the order of their decisions: the engine
appends the thread to the queue of each egress port when
``decision_valid`` pulses, not when the thread is next chosen.

A ring write to a frame-ID entry writes the hardware fields as given. If
the controller rewrites a redundant entry in the middle of a cycle with
``last_valid`` clear, the next copy of that cycle is forwarded even if one
has already left. This is the expected result of such a write, and the
tables are meant to be loaded before traffic.

Free list
~~~~~~~~~

The free list links free chunks through the ``next`` field of their
descriptors from a head to a tail pointer, both in flops. The first two
chunks are pulled off the list into a small queue ahead of time, so an
allocation takes the queue's front and never waits for a descriptor read.
A pull hands the head chunk to the queue at once and reads its descriptor
to find the new head. The last chunk of the list moves into the queue
without a read, and not in a cycle in which a chain is freed, so a freed
chain never races with a read of the tail. A freed chain is appended with
one write, of its first chunk into the old tail's ``next`` field, or
becomes the whole list if the list was empty; ``free_length`` gives its
size for ``free_count``. A pull always reads the head while the tail is
another chunk, and appends only write the tail, so a pull and an append
never touch the same descriptor.

The descriptor SRAM's single port goes first to the engine's link and
free writes and its reads, in the cycle they are offered, then to ring
reads, the relink and the free list's pulls. A read returns four cycles
after its request. An egress port reads a chunk's ``next`` only after that
chunk's link was written, which happens when the next chunk is taken.
After ``rst_n``, on the rising edge of ``engine_reset`` and after BIST the
free list is rebuilt as chunks 0, 1, ..., 255 by 256 descriptor writes;
a pull that was on its way is forgotten, and ``relink_busy`` keeps the
ports from taking a frame until the relink ends.

A chain is freed by its thread once the frame's last copy has been sent or
the frame is dropped, so no chunk is freed while a port still reads it,
and the descriptor needs no reference count.

Aborts and resets
~~~~~~~~~~~~~~~~~

An abort (a port reset during reception) ends the frame on all its ports
with the inverted FCS. The engine removes the released ports from every
word still on its way from the banks, and a word that leaves in the same
cycle as ``tx_abort`` is dropped, because the port obeys the abort first.
So no word of the frame reaches a port after its abort. A thread that is
taken again cannot be staged within the five cycles of a bank read,
because its new frame's decision comes at least 170 cycles after its SFD.
If the aborted frame was a first copy, its frame end goes to the lookup as
bad.

An engine reset frees every thread and relinks the free list without
touching the tables. While ``engine_reset`` is high the lookup clears its
in-flight registers and accepts no decision or frame end, and a decision
in progress goes nowhere. The entries keep their hardware fields, so a
copy of the current IRT cycle that arrives after the reset may be
discarded although its first copy was lost with the reset.

What the models check
~~~~~~~~~~~~~~~~~~~~~

The message model has two ring ports that receive the two copies of a
redundant frame (three frames, two of them on port 1), a third port that
only transmits, three threads, four chunks, frames of up to two chunks,
two IRT cycles, and one port reset, engine reset or ring write at any
point. The pipeline model has the lookup and free-list pipelines with two
threads, four chunks, two table entries, two frames, one ring access and
one engine reset. Together they check that every chunk is free or in
exactly one frame and none is lost or freed twice, that a port sends only
its own frame's chunks and in order, that at most one copy leaves in each
IRT cycle and in cycle order, that a copy is discarded only after a good
copy of its cycle, that every decision, table write and ring read equals
the same operations applied atomically in request order, that the free
list hands out chunks in list order, and that no state deadlocks.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
   * - messages, one disturbance
     - 13,112,541
     - 134 s
   * - messages, two disturbances
     - 50,587,367
     - 812 s
   * - pipeline
     - 6,876,155
     - 228 s

The times are for four threads on the shared project machine. The notes
with the models say what they leave out; the largest gaps are non-IRT
frames, windows and the timeout of R4. The pipeline model also takes the
lookup's operations in the fixed order ring access, frame end, decision,
without the turn of a waiting decision (`Lookup`_), in which a decision
may go ahead of a waiting frame end. The lookup's unit testbench checks
the turn instead: it fails a decision accepted ahead of a waiting frame
end outside the turn, and a decision gap over 8 cycles in its random
mix.

What the models found
~~~~~~~~~~~~~~~~~~~~~

Each finding was a counterexample, either against the rules of
"Morioka-IRT interface" and "Morioka-IRT units and their boundaries" or
against a rule that we had added for an earlier finding. Each becomes a
bench run.

.. list-table::
   :header-rows: 1
   :widths: 5 55 40

   * - No.
     - Counterexample
     - Rule now
   * - M1
     - Two copies start near the end of a cycle. The first is decided
       before the wrap and the second after it, sees an older
       ``last_cycle`` and is forwarded too.
     - a copy is judged by the cycle number at its SFD
   * - M2
     - A first copy's frame end is still queued when the next cycle's
       first copy is decided, and then clears that copy's in-flight
       state, so its second copy is discarded while the new first copy
       may still fail.
     - in-flight state per receive port with its thread and cycle; a
       frame end acts only on its own copy
   * - M3
     - A word read before an abort reaches the port after ``tx_abort`` and
       would be sent as part of the next frame.
     - no word of an aborted frame reaches a port after its abort
   * - M4
     - A thread is freed and taken again before its frame end is
       processed, and the old frame end clears the new frame's in-flight
       register.
     - the frame end is held until accepted, and the thread is not freed
       before
   * - M5
     - A runt or aborted first copy ends before its decision returns, so
       no frame end is ever sent and the second copy is held for good.
     - the frame end goes out when both the reception has ended and the
       decision is taken
   * - M6
     - ``first_copy_done`` pulses between the hold decision and the
       thread taking it, so the held copy never wakes.
     - ``first_copy_done`` also wakes threads whose decision is on its way
   * - M7
     - A copy of cycle k is decided after a copy of cycle k+1 from the
       other ring port, and is forwarded as a second copy of cycle k.
     - a copy older than ``last_cycle`` is discarded
   * - M8
     - A bad first copy of cycle k+1 clears ``last_valid``, and a late copy
       of cycle k then passes although cycle k's frame has already left.
     - a bad first copy clears only ``forwarded``
   * - M9
     - Two frames for one port are decided in one order and staged in the
       other, because the second thread was chosen first.
     - egress queues are appended at ``decision_valid``
   * - M10
     - An engine reset during a bad frame end's write-back clears the
       in-flight register first, so ``forwarded`` stays set.
     - the frame end takes its in-flight register when it is accepted

M7 and M8 appeared only once copies were judged by their SFD's cycle
(M1), and M4 and M10 only with the in-flight registers and thread-keyed
frame ends of M2.

The ``lookup`` and ``engine`` RTL follow these rules, and with them the
rule of every case from M1 to M10. Each thread takes the IRT cycle number
of its port's ``rx_start``, which the engine keeps for each port
(``start_cycle``) while the start waits for a thread, and sends it with
every request, re-asks included (M1). The lookup compares it
with ``last_cycle`` as a serial number (M7) and keeps the four in-flight
registers beside the table, so a frame end, which names its thread, acts
only on its own copy (M2). The engine has one frame-end register, which
holds the thread, frame ID and bad flag of a first copy from the end of
its reception and its decision until ``frame_end_accept``, and the thread
stays busy until then (M4, M5). The lookup takes that thread's in-flight
register at the accept, and the write-back clears only ``forwarded`` (M8,
M10). A thread's wake flag is
cleared by its decision and set by ``first_copy_done`` (M6), words on their
way to a released port are cancelled (M3), and egress queues are appended
at ``decision_valid`` (M9). The lookup's unit testbench has a case for
each of M1, M2, M4, M8 and M10 at the lookup's ports, and the engine's
checks the cycle that a copy decided after the cycle start of its SFD
carries, and a frame end that the lookup holds off.

Windows and the window-open path
--------------------------------

Each port walks the active phase table in start order on its own and
fills three slots: its current or coming window and the two after it.
Once its walk of the current cycle has ended, it walks the table of the
next cycle ahead, and those slots are tagged as next. The four walks
share the table's read port, one read a cycle through a three-stage read
pipeline, and an entry that lands is taken by every walk that waits at
its table and index. A walk waits only for its own slots, so a port with
many windows never holds up another port's walk. The outputs are
registered from the timer value of the cycle before, so a window opens
and strobes one cycle after the timer reaches its start. The window stays
open as a level until its end.

Each port is offered three windows for staging: the open window
(``window_open``, ``open_window``), the next window (``next_valid``,
``next_window``) and the one after it (``next2_valid``,
``next2_window``). The next window is the first slot after an open
window, and once the port has no later window in the current cycle it is
the next cycle's first. A frame for a window at timer 0 to 3 is therefore
staged before the wrap, and a frame for a window right behind a short one
while the short one is still to come.

For a frame whose window is none of these three a scan looks further
ahead. Each context tells for which ports it waits so (``scan_request``),
and a context that begins to wait starts the scan again
(``scan_renew``). A walk places every entry of its port that it passes,
and slot C is not offered while the port's first window is still to
come, so a port's target lies at the entry in its slot C, whose index is
kept with the slot, or at or behind the entry where its walk stands. In
each table the scan starts at the lowest of these indexes among the
asking ports, and it skips the current cycle's table when every asking
port's slots or walk have already reached the next cycle. The scan
starts again in the cycle after a wrap, from the slots and walks as the
wrap has left them. Between restarts an index that no asking port can
want, between a port's slot C and its walk or passed by the walk
meanwhile, moves the scan on to the nearest one that a port can, in a
cycle that issues no read, and the reads in flight still land.
In every read cycle that the walks leave
free, while such a frame waits, the scan reads the next entry of the
current cycle's table, and after its last entry those of the next
cycle's table, in turn. An entry that lands
is held for a cycle, in which every thread compares it with its window
and egress ports (``scan_window``, ``scan_port``, ``scan_wanted``). A
wanted entry that has not ended becomes its port's target when the port
has none or when it starts before the target. The target is offered for
staging (``target_valid``, ``target_window``, ``target_soon``) once it
starts within 64 cycles, after the three slots in rank, and it opens by
its own timer compare into ``window_open`` and ``open_window``. The
windows of one port never overlap, so an open target is the port's only
open window. The target ends with its window, a target of the next cycle
becomes current at the wrap, and a swap drops it. This serves a window
behind a run of short windows, which the slots would offer only two
windows ahead, and a run of short windows on several ports, where the walks,
at one read a cycle for all four, fall behind the windows. Since the scan
starts at the port's slots and skips what its walk has passed, the
windows earlier in the table and the other ports' entries between the
port's slot C and its walk cost it no reads. A frame behind 120 windows
of other ports and three short windows of its own, or behind three short
windows of its own, 39 or 84 windows of 2 cycles of other ports and three
more of its own, with its SFD 1.8 us (2.5 us with 84) ahead of the
window, has its first word in the transmit FIFO 1 cycle after the window
start (``STAT_WINDOW_LATENCY`` in the cases bench's far_window and
others_between runs). The scan still reads every entry from the port's
walk to the target, two cycles each at best, so a target behind many
such entries is found too late from the shortest offset: with the port's
six short windows ahead of the 39 windows of other ports the frame leaves
an IRT cycle late (the others_ahead run).

``gap_cycles`` is held at zero
while a window of the port is open, and otherwise counts the cycles to
the port's next window start, or to the cycle's end when the port has no
later window, so only the port's own windows limit its non-IRT frames.

The first word is in the port's staging register before the window opens
when the frame was decided in time, so the path from the timer to the
transmit FIFO is short:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Window-open path
   * - before
     - The decision has returned, and the first word has been read and
       loaded into the staging register with its thread and window
       (``tx_stage``).
   * - 0
     - The cycle timer equals the window start.
   * - 1
     - ``window_open``, ``open_window`` and ``window_strobe`` are
       registered. The staged word is valid, its window is open and the
       wire is idle, so its first byte is written into the transmit FIFO.
   * - 2
     - ``tx_started`` goes to the engine. The port's byte writer goes on
       from the staged word, and the engine fills the word queue behind it.

The window latency is thus 1 cycle against the limit of 9. A frame whose
first word is still being read when its window opens is counted too. The
engine tells the port that a first word is on its way (``stage_coming``),
and the port starts the count at the strobe, with the wire idle, when the
word for that window is staged or on its way. The count stops without a
figure if the word turns out to be for another window, and on a
give-back, at the window's end or at a new strobe. The workload run reads
1 from ``STAT_WINDOW_LATENCY`` at 7.5 and 8.0 ns, and 5 at 6.0 ns, where
the first word of frame A, whose window opens 1.5 us after its SFD, is
still on its way at the strobe. At the pins ``tx_en`` rose at most 10.9
core cycles after the window start at 7.5 ns, which includes the crossing
into the RMII domain and the first preamble dibit. The shortest window
offset after the SFD for which the bound holds is given in "Morioka-IRT
interface", Windows.

Non-IRT frames
--------------

Non-IRT frames hold at most ``THREADS`` - 8 threads and 64 chunks
together. The share is checked at the frame's EtherType, for the threads,
and at every new chunk, and a frame that finds it full is dropped and
counted in ``STAT_NONIRT_DROPS``. Each egress port has its own queue of
threads, as deep as the thread share, in the order in which the frames
ended.

The share bounds the stored frames but reserves nothing for IRT frames,
which at the longest window offset can hold all 12 threads and 196 of the
256 chunks (R2). The engine therefore takes threads and chunks back from
stored frames when reception runs short. A shortage is a start that
finds no free thread, or a receive that waits for a chunk while the free
list is empty. After 16 cycles of it, so that a chain on its way back to
the free list is not taken for one, the engine evicts one stored non-IRT
frame that no port is sending. Its thread removes it from every port
queue, wherever it stands, frees its chunks and counts it in
``STAT_NONIRT_DROPS``, and one eviction runs at a time. A start waits for
a thread until its first word arrives, and keeps the IRT cycle number of
its SFD (``start_cycle``). If no stored frame is left to evict, a receive
that waits for a chunk is dropped like an aborted one before its next
word can arrive, and a start that still has no thread at its first word
is dropped. Both are counted in ``STAT_NONIRT_DROPS``, whatever the
frame's class. A word that still arrives while the one before it waits
drops its frame as well, and the ``word_overrun`` assertion fails every
simulation in which that happens.

IRT cycle
---------

The cycle timer runs free from 0 to ``CYCLE_LENGTH`` - 1, and each wrap
starts a new IRT cycle. At a cycle start the cycle number advances,
``sync_out`` pulses, each waiting frame's timer counts one, and the phase
tables swap if the ring has armed a swap. The pulse lasts ten cycles
from release 2.1 and eight before it. A wrap loads ``sync_remaining``
with 7 and sets ``sync_extend``, the count runs down to 0, and at 0 with
``sync_extend`` set it loads 1 once more and clears ``sync_extend``, so
``sync_out`` falls on the tenth edge after the wrap. A wrap within the
pulse starts the count again, so pulses closer than eleven cycles merge,
as the interface document gives (IRT cycle).
``cycle_start_in`` passes a two-flop synchronizer and an edge detect, and
its rising edge only realigns the timer within ``CYCLE_TOLERANCE`` of the
expected start, as R5 below gives. A late pulse loads its timer value into
``extension``, which the cycle's end adds, so a second late pulse in the
same cycle replaces the first one's lengthening. The cycle is cut at
2\ :sup:`18` counts, so ``CYCLE_LENGTH`` plus the lateness must stay below
that.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_lookup_table``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - frame-ID table
   * - ``u_phase_table0``, ``u_phase_table1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - phase tables, active and shadow
   * - ``u_bank0`` to ``u_bank7``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - frame buffer, 32 chunks each
   * - ``u_descriptors``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - chunk descriptors and free list

The twelve macros take 1,029,813 um2. Each read port is registered at the
macro edge with no logic between ``A_DOUT`` and the read register. Every
write is a whole word, so ``A_BM`` and ``A_BIST_BM`` are tied high, and
``A_DLY`` is tied high as the datasheet asks.

The read budget is what the clock period leaves after the macro:

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - clock period
     - 7.5
   * - access time, clock to ``A_DOUT`` at the slow corner
     - -5.15
   * - setup uncertainty
     - -0.225
   * - 5% late derate on the access
     - -0.26
   * - read register setup for a slow data edge
     - about -0.25
   * - left for the wire to the read register
     - about 1.6
   * - with the SRAM clock 1.0 ns ahead of its registers
     - about 2.6

At 6.0 ns the same budget leaves about 0.1 ns of wire without the early
clock. Release 2.0 therefore aims each SRAM's clock 1.0 ns ahead of its
read registers (``sram_clock_lead``). The inputs allow it: with a lead of
0.6 ns every SRAM input pin had at least +3.08 ns of setup slack at
6.0 ns. The taps of the standing tree give 0.52 to 1.09 ns, and the reads
keep +0.37 ns (phase tables) and +0.67 ns (banks) at sign-off.

The early SRAM clock also serves the inputs. ``A_DIN`` needs 1.05 ns of
hold at 8 ps slew and 0.52 ns at 0.6 ns at the slow corner, while the
input setup is negative, so moving the macro's clock 1.0 ns ahead of its
registers covers most of the hold and costs the inputs nothing. The clock
tree takes the SRAM clock pins off the tree and gives each SRAM a buffer
of its own on the tap that comes closest to the 1.0 ns lead. Each
collar drives ``A_BIST_DIN`` from two pattern bits (even and odd columns),
so one hold fix serves 32 pins.

In test mode the wrappers force ``A_MEN``, ``A_BIST_EN`` and
``A_BIST_MEN`` to 0 and return zero read data, so scanned collar flops
can't reach an array and no unknown value reaches a scan flop. BIST runs
only while all ports and the engine are held in reset, both memory
enables stay low for a cycle on each side of an ``A_BIST_EN`` edge, and
the clear after BIST leaves the tables empty.

While the core reset is asserted, every SRAM has ``A_MEN``, ``A_BIST_EN``
and ``A_BIST_MEN`` low, so no macro is read or written in reset. The core
reset is asserted when ``rst_n`` falls and released by ``u_reset_core`` at
the second rising edge of ``clk_core`` after ``rst_n`` rises.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk_core``
     - pad
     - 6.0 ns (7.5 ns for the 133.33 MHz grade)
     - engine, lookup, schedule, buffer, time, core side of the ports
       and ring
   * - ``clk_rmii``
     - pad, through ``u_mux_rmii``
     - 20 ns
     - RMII side of the four ports
   * - ``clk_ring``
     - pad, through ``u_mux_ring``
     - 100 ns
     - ring shift registers and their control

The three clocks are asynchronous to each other. The crossings are the
port FIFOs (Gray pointers through ``sync_2ff``), the ring handshake (a
toggle with the command held), the ready levels, ``cycle_start_in`` and
the resets. Each crossing is bounded to one core period in the
constraints and has no hold check. Each domain is split under four group
gates, which are open in the functional modes, and from release 3.0 most
registers sit behind a functional gate inside their group (Functional
clock gates).

``rst_n`` is asserted asynchronously and released through a synchronizer
in each domain. The RMII side of port N is also reset by its
``port_reset`` bit, and the core side of a port and the engine take
their ring reset bits as synchronous clears. In test mode each
synchronizer passes ``rst_n`` from the pad.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - the three functional clocks
   * - bist
     - 0
     - 0
     - as func, BIST started through the ring
   * - capture
     - 1
     - 0
     - every domain on ``clk_core``, 40 ns at the pad, one group per pulse
   * - shift
     - 1
     - 1
     - ``clk_core`` 10 ns at the pad, each group at 40 ns

In test mode ``u_mux_rmii`` and ``u_mux_ring`` put the RMII and ring
domains on ``clk_core``, and a two-bit phase counter on the ungated
``clk_core`` steps on every pulse. Group gate g of each domain (twelve
gates in all) passes only the pulse that follows the counter's step to g,
so group g is clocked on every fourth pulse, a quarter period after group
g-1. The gating is the same in capture as in shift, so no two groups are
ever clocked together, which the few core supply pads could not carry.

A pattern therefore has four capture pulses, one per group in the order
0 to 3, and the counter is back at group 0 for the next load. Note that a
group captures after the groups ahead of it have captured, and pattern
generation must model the four pulses in that order.

Each of the eight chains stays in one group (chains 2g and 2g+1 in group
g), with a lockup latch where a chain passes from one domain's tree to
another. In release 2.0 the 10,769 scan flops form chains of 1,390,
1,407, 1,460 and 1,127 or 1,128 flops in groups 0 to 3. Each chain takes
its other clock domains first and ends on its domain nearest its
scan-out pad, so that its last flop lies 344 to 1,108 um from that pad on
the placed chip (run record "Scan chains that end at their scan-out
pads"). The phase counter and the reset synchronizers are not scanned.

Functional clock gates
~~~~~~~~~~~~~~~~~~~~~~

From release 3.0 a register that holds its value is not clocked. Each
group of at least eight registers that loads on one condition sits behind
a functional gate, ``clock_gate_test`` around the kit's ``sg13g2_slgcp_1``,
whose enable is that condition or a registered superset of it, and whose
test enable is ``scan_en``. The 241 gates clock 8,773 of the 11,591
registers (75.7%), among them every thread context's fields, the
pipeline's wide registers, the ring registers, the phase table slices and
slots, the buffer slices, descriptors and free list, the port FIFOs' core
side and the time base's upper 96 bits. Counters and stages that load
every cycle, synchronizers, the clock control and the BIST collars stay
on the group clocks, and so does the RMII side of the ports, whose short
trees would take a gate as a whole level. A gate drives a leaf of up to 8
registers itself, so a group of 8 takes the place of a leaf buffer; with
its own clock pin drawing about what one flop's does, a group of 8 open a
quarter of the time saves about five flops' clock power.

The gates sit inside the group gates. In the functional modes a gate
opens for a cycle in which one of its registers loads, and while the
registers' reset is asserted, so that a reset held from the first instant
reaches them in simulation too. In shift ``scan_en`` opens every gate, and
the group gates still clock one group at a time. In capture the
functional enable decides. Every enable comes from registered strobes
with little logic, because a gate's clock pin leads its registers by the
tree behind it.

Shift toggles every flop while the gates keep full load quiet, so three
things keep shift power below full-load power: in test mode the SRAM
wrappers hold each macro's write data and strobes low, and while
``scan_en`` is high the bank write data, the transmit word and the banks'
read data are held at zero. Run record "Release 3.0: functional clock
gates" gives the gates by unit, their open shares and the figures.

Transition limits
~~~~~~~~~~~~~~~~~

The core's nets must meet 1.2 ns on data, a fifth of the 6.0 ns core
period (1.5 ns in release 1.2 at 7.5 ns), and 0.4 ns on the clock trees,
at the slow corner in every mode. A pin that
carries a clock of the mode counts as a clock pin. The views add their own
limits on top, 2.5 ns at the standard cells and 0.6 ns at most SRAM
inputs. The board-side nets, from an input port to its pad and from an
output pad to its bond pad, are left to the pads' own tables, since their
25 pF and 10 pF board loads give edges of 3.7 to 5.1 ns.

``make core-slew`` checks the two core limits on the routed layout with
sign-off's slow-corner extraction, one timing session per mode, and
``make signoff`` runs it. The limits are not in the constraints, because
any limit on the design or on a clock's data paths also reaches the
board-side output nets. Sign-off leaves the pads' own pins on those nets
unjudged, as they face the board, but holds the bond pads to the limit
and can't list them. A limit on the clock paths alone is no way round
either. Sign-off's timer counts the pins of a propagated clock as data and
never applies it, while the router takes it as the slew that its tree's
leaves aim at, and 0.4 ns loosened that aim from 84 to 167 ps.

The ECO holds the core's data nets to 1.07 ns on sign-off's slow-corner
capacitance (``flow/eco.tcl``), since sign-off's timing of the same wires
reads about 9% more. That margin does not hold on every net. In release
3.4's record run the largest data transition was 1.296 ns, at the input
of ``rebuffer4394``, on a 0.52 pF net that the ECO read at 0.93 ns at its
far end, so release 3.4 misses the 1.2 ns limit; its largest clock
transition was 0.270 ns. In release 2.0's record run the largest data
transition was 1.122 ns, at ``_076192_/A1``, and the largest clock
transition 0.281 ns, at the core-side output of the ``clk_rmii`` pad. The
largest transitions of release 1.0's frozen layout at the slow corner, in
sign-off's timing of its own extraction (run record "Core transition
limits"), were:

.. list-table::
   :header-rows: 1

   * - Nets
     - Largest
     - Limit
     - Where
   * - core data
     - 1.41 ns
     - 1.5 ns
     - ``u_core.u_buffer.u_bank0.read_register[31]``, a read register's
       output to four loads 800 um away (224 fF)
   * - core clock trees
     - 0.30 ns
     - 0.4 ns
     - the ``clk_rmii`` pad's core-side output into the root of its tree
   * - SRAM clock pins
     - 0.23 ns
     - 0.4 ns
     - ``A_CLK`` and ``A_BIST_CLK`` of ``u_phase_table1``
   * - register, gate and mux clock pins
     - 0.09 ns
     - 0.4 ns
     -

Data transitions are the same in every mode, and the clock figures are
those of func and bist. In capture and shift the test muxes take
``clk_rmii`` and ``clk_ring`` off their trees, and the SRAM clock pins are
the largest. The data limit is met with 0.09 ns to spare. A layout rebuilt
with 1.5 ns in the router's constraints reached 1.47 ns in sign-off's
timing, because sign-off's slow corner has 12% more wire capacitance than
the router's own extraction, so a router limit must aim that much lower to
gain anything.

Floorplan and power
-------------------

.. image:: morioka_irt_layout.png
   :width: 400

Core and die
~~~~~~~~~~~~

Utilization counts the functional standard cells of the routed layout
(fill, decap, tap and spare cells aside) and the SRAMs, over the core area,
and must stay at or below 56%. The plan's 0.85 mm2 of cells would have given
(0.85 + 1.03) / 0.56 = 3.36 mm2, a core of 1.83 mm. As built, synthesis
gave 0.90 mm2 and the first placement, with scan flops and repair,
1.12 mm2, so (1.12 + 1.03) / 0.56 = 3.84 mm2 asks for a 1.96 mm core. The
first full pass used a 2.0 mm core.

The outline was fixed at RTL freeze from the routed cell area of the
first full pass with the final RTL: 1,182,156 um2 of functional cells and
1,029,813 um2 of SRAMs need 3,949,945 um2 of core at 56%. A
``core_size`` of 1,990 um gives 1,989.60 by 1,988.28 um on the site grid
(3,955,862 um2, 55.9%).

Each side of the core is followed by 70 um for the core ring, the 180 um
pad cells, the 70 um bond pads and 70 um to the seal ring. These 390 um,
rounded up to the 3.36 um grid, give 393.12 um, so the die is the core
plus 786 um, rounded up to 2,776 um square (7,706,176 um2). The same
floorplan must still fit a core of 1.70 mm. With ``make floorplan CORE_SIZE=1700`` it gives a 2,486 um die
with all 73 pads, passages of 130.4 um and a middle band of 754 um.

Spare cells
~~~~~~~~~~~

From release 2.0 the base layers hold spare cells for metal-only changes.
They are placed after the first global placement (``flow/spares.tcl``) in
16 groups: a grid of 4 by 3 over the middle band and two along each slice
channel, so that no logic lies more than about 300 um from a group. Each
group holds two each of ``inv_1``, ``inv_4``, ``nand2_1``, ``nand2_2``,
``nor2_1``, ``nor2_2``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``buf_4``
and ``dfrbp_1``, and six ``tielo`` cells, so that no tie net has more than
the fanout limit of 8 (355.6 um2 a group). Half a percent of release 1.2's
cell area is about 5,900 um2, or about 370 um2 for each of 16 groups,
which this content comes closest to.

Every input is tied low and every output is open. The gates and the tie
cells are ``dont_touch``, so that repair leaves them. The flops are not,
because a ``dont_touch`` flop stops the clock tree builder, and they keep
their clock pin tied low and stay off the scan chains. The 448 cells
(320 gates, 32 flops and 96 tie cells, 5,690 um2, 0.48% of the cell area)
are counted apart from utilization, and would add 0.144 points to it.
``make handoff`` writes their list, with cell, place, group and whether
each is used, as ``morioka_irt.spares``, and the floorplan check holds
each group to its content, every input to its tie net and every spare
off the chains.

The sync_out change of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 stretched ``sync_out`` from eight to ten cycles by a change
of Metal1 to Metal3, Via1 and Via2 alone on release 2.0's routed chip, with
the new ``sync_extend`` flop and seven gates on spare cells of group 12
(run record "The metal ECO of release 2.1"). From release 3.0 the change
is in the RTL of ``schedule``, ``sync_extend`` is an ordinary scan flop
and the spare cells are all unused again.

Pads
~~~~

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Signals
     - Supplies
   * - west
     - 18
     - port 2 (south) and port 1 (north)
     - VDD, VSS, IOVDD, IOVSS
   * - east
     - 18
     - port 4 (south) and port 3 (north)
     - VDD, VSS, IOVDD, IOVSS
   * - north
     - 17
     - ``test_mode``, ``scan_en``, ``ring_in``, ``ring_frame``,
       ``ring_out``, ``clk_core``, ``clk_ring``, ``clk_rmii``, ``rst_n``,
       ``cycle_start_in``, ``sync_out``
     - two VDD and VSS pairs, IOVDD, IOVSS
   * - south
     - 20
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - VDD, VSS, IOVDD, IOVSS

A pad row starts 140 um inside the die edge, behind the seal ring space and
the bond pads, and runs between the 180 um corner cells, so it offers the
die size less 640 um. That is 2,136 um at the frozen core and 1,846 um at
1.70 mm. The
longest side, south, needs 20 pads of 80 um, 1,600 um, and fits both.

SRAM strips
~~~~~~~~~~~

The SRAMs lie in horizontal strips in orientations R0 and MX only, with
their pins (on the macro's bottom edge) facing logic. Each strip puts its
west macro against the west core edge and its east macro against the east
edge, and leaves a passage in the middle.

.. list-table::
   :header-rows: 1

   * - From the north edge
     - Orientation
     - Pins face
     - Passage at the frozen core (um)
   * - ``u_bank0``, ``u_bank1``
     - R0
     - south, the slice channel
     - 420.3
   * - slice channel, 100 um
     -
     -
     -
   * - ``u_bank2``, ``u_bank3``
     - MX
     - north, the slice channel
     - 420.3
   * - gap, 10 um
     -
     -
     -
   * - ``u_lookup_table``, ``u_phase_table0``
     - R0
     - south, the middle band
     - 608.5
   * - middle band, 1,045 um
     -
     -
     -
   * - ``u_phase_table1``, ``u_descriptors``
     - MX
     - north, the middle band
     - 976.5
   * - gap, 10 um
     -
     -
     -
   * - ``u_bank6``, ``u_bank7``
     - R0
     - south, the slice channel
     - 420.3
   * - slice channel, 100 um
     -
     -
     -
   * - ``u_bank4``, ``u_bank5``
     - MX
     - north, the slice channel
     - 420.3

Each half stacks 3 x 118.78 um of macros, a 100 um channel and a 10 um
gap between the strips that lie back to back, 466 um,
which leaves the middle band for the engine, the ports, the ring, the
time base and the clock control. The bank slices and their collars sit in
the channels. The widest strip leaves a passage of the core less
2 x 784.48 um, 420 um at the frozen core and 130 um at 1.70 mm. The macros block
Metal1 to Metal4, so the roughly 160 wires of a half cross its strips on
Metal2 and Metal4 in the passage. With the capacity kept back for pin
access on those layers there are about 2.5 usable vertical tracks per um,
so 100 um (``passage_min``) gives about 250 tracks, and the floorplan stops
with an error below it. The passages carry a partial placement blockage
of 50% density to keep room for the buses.

Where the units landed
~~~~~~~~~~~~~~~~~~~~~~

.. image:: morioka_irt_units.png
   :width: 600

The picture shows the routed chip of release 2.0 with each standard cell
coloured by its unit. It is drawn from the routed DEF by
``flow/units_picture.py`` (``make units-picture``), and each pixel, about
3.7 um square, takes the colour of the kind with the most cell area in it.
Registers carry their unit in their instance names, but synthesis leaves
the logic gates between them unnamed. Each of these gates, and each repair
buffer, therefore takes the unit of the registers it connects to, found in
rounds outward over the nets of up to 40 pins (51,500 cells on this
layout). The 448 spare cells are drawn apart, black while unused and red
once a metal change has connected them, by the spare list's rule, so the
committed picture of release 2.1 shows the eight that its ECO took in
group 12. The clock tree and the repair and hold buffers are spread
thinly, so they seldom hold a pixel of their own.

Release 1.2 is laid out with release 1.1's floorplan, port regions and
flow, and its units landed where release 1.1's did. The port centres are
at x = 696 to 728 um (ports 1 and 2) and 2,070 to 2,077 um (ports 3 and
4), and the RMII input wires run 171 to 422 um. The four ``clk_rmii``
group trees reach their registers at 1.93 to 2.05 ns, their means 0.10 ns
apart, the RMII reset synchronizers lead them by 0.68 to 0.76 ns, with
removal slack of at least +0.51 ns at the slow corner and +0.15 ns at the
fast, and no delay cell sits on an RMII input (``make rmii-paths`` and
``make units-picture`` on the release 1.2 development build at commit
e948bb1). The rest of this section gives release 1.1's figures, which
were taken on its own layout.

Release 2.0 keeps that floorplan and those port regions, and adds the
spare groups. Its ``clk_rmii`` group trees came out less even: they reach
their registers at 1.84 to 2.48 ns, means 1.84, 2.09, 2.44 and 1.91 ns for
ports 1 to 4, and the reset synchronizers lead by 0.64 to 1.24 ns, with
removal slack of at least +0.63 ns at the slow corner and +0.18 ns at the
fast. Port 3's registers, clocked latest, need a delay cell on each of its
four inputs for hold (0.57 ns each, slack -0.02 to -0.10 ns without
them). Port 1 keeps three buffers from the hold repair ahead of routing
that the routed layout would not need (+0.24 to +0.30 ns without them).
Leaves of 60 um for the ``clk_rmii`` trees alone made the spread larger,
not smaller (1.82 to 2.49 ns), so it does not come from the core tree's
90 um leaves (``make rmii-paths`` on the development build of commit
9cf19d3 and on that trial). The cause lies in the scan stitch. The first
flops of chains 0 and 5 sit in ports 1 and 3, and the timing-driven
placement drew each of them 1.3 to 1.5 mm out of its port to its scan-in
pad in the south slice channel, so the tree builder delayed every
register of the two ports to match the far one. Taking the scan-in links
out of the timing-driven placement brought the four trees within 0.06 ns
of each other in a trial, with no delay cell on an RMII input, and is
the fix for the next full-layer release (run record "The spread of the
clk_rmii trees in release 2.0"). The RMII I/O timing still keeps its
board budget ("Morioka-IRT integration notes", Changes since release
1.2).

The outer 100 um of the middle band still holds only fill. In release
2.0's routed layout the band's rows carry 1.9 and 2.0% of logic in the
first two 50 um columns from the west core edge, 11.9% from 100 to 150 um
and over 37% from 150 um on, and the same from the east edge (1.0, 2.0,
9.2 and 34%). The reason is the placement density: at the target of 0.62
the band's cells need about three quarters of its rows, and the
timing-driven placement draws the ports' cells towards the units that
they talk to, so the quarter that stays free ends up at the band's ends.
Moving the ports outwards would lengthen the paths from the ports to the
engine, which have the least slack after the engine's own.

Left to itself, the placer keeps each unit together and places it by its
SRAMs and its wires to the other units rather than by its pads. In release
1.0 it pulled ports 1 and 2 to the north centre of the band, and the
receive registers of port 1 ended up at x = 2,020 um, in the east half.
Release 1.1 therefore gives each port a region at its own end of the
middle band for the first global placement. Ports 1 and 2 take the west
end and ports 3 and 4 the east end, the odd port in the north half as its
pads are. A port's logic is its registers (``u_core.ports[n]``), its RMII
reset synchronizer and the unnamed gates that join them by connectivity,
found as for the picture. Each region is about 300 by 515 um, sized from
the port's netlist cell area times 1.19 (the growth from scan and repair
in release 1.0) over 0.55 (the band's logic share in release 1.0).

The regions bind the first placement only. With them kept, the
timing-driven pass could place no resized cell inside them, so that pass
runs without them, and the placement ends with +0.51 ns of setup slack.
The pass draws each port somewhat inward. About half of a port's cells lie
in its region and 67 to 76% within 100 um of it. The rest spread up to
about 300 um further towards the centre, and 38 to 257 cells of a port lie
farther still, among the units they connect to. The port centres are at
x = 710 to 717 um (ports 1 and 2) and 2,034 to 2,050 um (ports 3 and 4),
each in its half of the band.

The rest of the logic keeps the middle of the band. The engine's contexts
and pipeline fill the middle and south between x = 1,000 and 1,700 um,
with the scheduler at the south edge above the south passage. The lookup
lies under the east half of ``u_lookup_table`` in the north-west, beside
port 1, and the schedule in the north centre next to it. The ring takes
the north-east, between the schedule and port 3 and under the west end of
``u_phase_table0``, with the time base inside it and the clock control
to its west. The free list and descriptor logic sits just north-west of
``u_descriptors``, and the BIST sequencer east of the centre, against
port 4. The buffer slices fill the two slice channels, and the crossbar
runs north to south through the passages, between x = 1,490 and 1,600 um.
Against release 1.0, the schedule has left the west end for the centre
and the ring has moved from the north-west to the north-east. The engine,
the crossbar and the free list stay about where they were.

The grey areas at the west and east ends of the middle band in the picture
are rows that hold only fill cells. No blockage covers them (the four
partial placement blockages are in the passages), and the power grid there
is the same as in the rest of the band. The placer spreads the cells to
its target density of 0.62, at which the 1.18 mm2 of cells need 1.91 mm2
of rows, while the rows, cells and fill together, come to 2.56 mm2. The
spare quarter again ends up at the ends of the band. The ports lie there
now, but they fill the inner part of their regions and leave the outer 100
um almost empty. The table gives the logic share of the band's rows by 50
um column from the west core edge.

.. list-table::
   :header-rows: 1

   * - From the west core edge (um)
     - Release 1.1
     - Release 1.0
   * - 0 to 100
     - 1 to 2%
     - 1 to 4%
   * - 100 to 250
     - 16 to 57%
     - 26 to 45%
   * - 250 to 1,750
     - 42 to 63%
     - 45 to 62%
   * - 1,750 to 1,900
     - 15 to 55%
     - 1 to 40%
   * - 1,900 to 1,990 (east edge)
     - 1 to 3%
     - 1%

Each RMII pin has one register behind its pad: ``rxd_q``, ``crs_dv_q``
and ``rx_er_q`` in ``u_rmii_rx``, and ``txd`` and ``tx_en`` in
``u_rmii_tx``. The table gives the routed wire between the pad cell and
that register, the delay of the pad cell and of the link between the two,
and the worst slack of each port's pins, as ranges over its four inputs
or three outputs. An input link runs from the pad cell's output to the
register's D pin, and an output link from the register's clock pin, clock
to output included, to the pad cell's input. The figures come from
``flow/rmii_paths.tcl`` (``make rmii-paths``), which times the routed
database with its SPEF in functional mode at the slow corner, and at the
fast corner for hold. Release 1.1's were taken on the release 1.1
development build at commit d3e7adb, and release 1.0's with the same
script on that release's routed database.

.. list-table::
   :header-rows: 1

   * - Port
     - Pins
     - Release
     - Wire (um)
     - Pad cell (ns)
     - Link (ns)
     - Setup slack (ns)
     - Hold slack, slow and fast (ns)
   * - 1
     - inputs
     - 1.1
     - 258 to 451
     - 1.33 to 1.36
     - 0.00 to 0.15
     - 9.52
     - 0.58, 1.33
   * -
     -
     - 1.0
     - 1,863 to 2,204
     - 1.41 to 1.51
     - 0.47 to 0.71
     - 8.49
     - 1.43, 1.69
   * - 1
     - outputs
     - 1.1
     - 557 to 821
     - 5.98 to 5.99
     - 0.56 to 0.62
     - 3.41
     - 7.10, 2.87
   * -
     -
     - 1.0
     - 1,087 to 1,384
     - 6.07 to 6.28
     - 0.74 to 0.82
     - 3.12
     - 7.04, 2.85
   * - 2
     - inputs
     - 1.1
     - 268 to 370
     - 1.34 to 1.36
     - 0.00 to 0.10
     - 9.69
     - 0.46, 1.26
   * -
     -
     - 1.0
     - 953 to 1,739
     - 1.42 to 1.50
     - 0.30 to 0.51
     - 8.93
     - 1.01, 1.53
   * - 2
     - outputs
     - 1.1
     - 515 to 750
     - 5.98 to 5.99
     - 0.55 to 0.64
     - 3.26
     - 7.21, 2.93
   * -
     -
     - 1.0
     - 990 to 2,338
     - 6.01 to 6.28
     - 0.81 to 0.90
     - 2.95
     - 7.29, 2.95
   * - 3
     - inputs
     - 1.1
     - 199 to 430
     - 1.32 to 1.37
     - 0.00 to 0.10
     - 9.68
     - 0.47, 1.28
   * -
     -
     - 1.0
     - 127 to 812
     - 1.30 to 1.40
     - 0.51 to 0.80
     - 8.87
     - 0.99, 1.52
   * - 3
     - outputs
     - 1.1
     - 528 to 789
     - 5.98 to 5.99
     - 0.55 to 0.63
     - 3.30
     - 7.18, 2.91
   * -
     -
     - 1.0
     - 357 to 879
     - 6.11 to 6.21
     - 0.57 to 0.71
     - 3.10
     - 7.09, 2.87
   * - 4
     - inputs
     - 1.1
     - 189 to 430
     - 1.32 to 1.36
     - 0.00 to 0.10
     - 9.63
     - 0.53, 1.29
   * -
     -
     - 1.0
     - 325 to 436
     - 1.34 to 1.36
     - 0.41 to 0.71
     - 8.87
     - 1.01, 1.51
   * - 4
     - outputs
     - 1.1
     - 512 to 768
     - 5.98 to 5.99
     - 0.54 to 0.63
     - 3.35
     - 7.13, 2.90
   * -
     -
     - 1.0
     - 250 to 723
     - 6.08 to 6.26
     - 0.52 to 0.74
     - 3.09
     - 6.98, 2.83

The distance costs little either way. On the inputs the data arrive 10 ns
before the capturing edge, so the setup slack is large however far the
register is. In release 1.0 port 1's inputs ran 1.9 to 2.2 mm through one
buffer or inverter, while ports 2 to 4 had delay cells on 11 of their 12
inputs, so every input link took 0.3 to 0.8 ns. In release 1.1 every
input register lies 0.19 to 0.45 mm of wire from its pad, the only cell on
a link is the inverter on ``crs_dv``, and the links take 0.15 ns or less.
Hold slack therefore fell to 0.46 to 0.68 ns at the slow corner and 1.26
to 1.37 ns at the fast corner, also because the ``clk_rmii`` trees are
about 0.1 to 0.2 ns later than before. Both stay well above the ECO's 0.15 ns
hold margin (see "Budgets").

On the outputs the pad cell takes about 6 ns into the 25 pF load, more
than the 5.5 ns first assumed under Budgets. The output wires are now 0.5
to 0.8 mm on every port, each driven through two to four inverters of the
repair, and the pad cell takes 5.98 to 5.99 ns. The worst output setup
slack went from 2.95 ns (port 2) to 3.26 ns, and the outputs of all four
ports now keep 3.26 to 3.46 ns. The sign-off timing of release 1.1 (the
record run at commit d3e7adb), with its own extraction, gives slacks
within 0.15 ns of these. Its worst input hold at the slow corner is
0.32 ns (``port2_rxd[1]``), which is also the worst hold end of func mode
at that corner, and 1.20 ns at the fast corner.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has a core ring on TopMetal1 and TopMetal2 fed by each core
supply pad, TopMetal1 straps north to south and TopMetal2 straps east to
west (6 um wide at a 60 um pitch), Metal1 rails on the rows, and Metal5
straps across the SRAMs' Metal4 supply stripes. Five VDD and five VSS pads
feed the core, one pair on each side and two on the north. Each core
supply pad is joined to its ring by straps of its own. The pad cells
join their own TopMetal1 and TopMetal2 rails with TopVia2 that their
abstracts do not show, and the grid's TopVia2 keep clear of them
(``make kit-cells-drc``).

The requirement is a static drop of at most 2% per rail at 1.25 times the
larger of the full-load and the random-fill shift current. Static drop is
linear in the current, so that is 2% / 1.25 = 1.6% at the full-load
current, the limit that sign-off checks, as long as shift power stays
below full-load power.

Full load is the worse mode on both rails. On release 1.2 its worst pins
lie at (1188, 2037) um for VDD, in the north of the core, and at
(1468, 1156) um for VSS, in the centre of the core (the drop is under
Results). At 1.25 times that current each supply pad carries 13.2 to
21.4 mA, at most 7.0% of
what the 20 um ring can carry within the kit's DC limits (15 mA/um on TopMetal1 and 16 mA/um on TopMetal2, SG13G2 Process
Specification, section 2.15). The kit gives no current limit for the
supply pad cells themselves. The drop per rail and mode, each pad's
current and the drop maps are in the run record "Static IR drop in both
modes, pad currents and DC limits".

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Where it comes from
   * - SRAM read path
     - about 1.6 ns of wire, 2.2 ns with the early SRAM clock
     - Memories, above
   * - context multiplexer
     - choice register to context read register in one cycle
     - eight copies of the choice, one per slice
   * - clock insertion
     - at most 3.5 ns from the pad
     - through the pad, test mux, group gate and tree
   * - hold buffers
     - under 8% of cell area
     - see below
   * - RMII output
     - 12 ns clock-to-out at the pad
     - 20 ns less the board's 8 ns output delay
   * - IR drop
     - 1.6% at full-load current
     - Power grid and IR drop, above

The insertion limit is felt most at the RMII outputs. ``txd`` and
``tx_en`` must reach their pads 12 ns after ``clk_rmii`` reaches its pad.
The 30 mA pad was expected to take about 5.5 ns of that into 25 pF, so
3.5 ns of tree would leave about 3 ns for the transmit flop and its wire
to the pad. On the release 1.1 layout the pad takes 5.98 to 5.99 ns, and
the outputs keep 3.26 to 3.46 ns of setup slack on the short ``clk_rmii``
tree (release 1.0: 6.0 to 6.3 ns and 2.95 to 3.5 ns). On the
inputs a late clock helps setup (the data come 10 ns before the next
edge) and costs hold.

On the core's own tree the limit is met by the cells that the tree
builder may use: sizes 4 to 16 in the tree and 2 and 4 at the leaves
(``flow/settings.tcl``). With every size it reached the latest flops
through runs of size 1 and 2 cells, at 0.1 to 0.23 ns a stage, and
release 3.3 read 3.830 ns; release 3.4 reads 3.096 ns, for about 2 mW
more clock power at full load (run record "Release 3.4: a window behind
other ports' short windows, and the core clock tree").

The hold-buffer budget has two parts. The SRAM inputs would need two
delay cells per pin at strong slews, 3.2% of cell area or 6.5% with the
BIST pins, and the early SRAM clocks, two BIST pattern bits per collar and
the tied masks bring them down to a small share. The 16 RMII inputs have a
2 ns minimum input delay at the pin, which meets the insertion delay of
``clk_rmii`` at the receive flops. On the core's tree that insertion was
2.4 to 3.1 ns, and the inputs took 18 hold cells. ``clk_rmii`` therefore
has a short tree of its own, built from its pad after the core tree
(``rmii_buffer_distance`` of 700 um between its buffers), and the RMII
outputs gain about 1.2 ns of setup from it. Each group gate is placed at
the centre of the registers that it clocks, so its tree stays inside its
port, and the mux at the centre of the four reset synchronizers. On
release 1.1 the RMII registers see the clock 1.76 to 1.89 ns after the pad
at the slow corner, within 10 ps in each port's tree (1.56 to 1.77 ns on
release 1.0).

The RMII inputs need no delay cells. Release 1.0 had 16 behind 11 of the
12 input pads of ports 2 to 4 and none on port 1, but no check needed
them. They were padding that the router's hold repair in the ECO adds at
ends that already meet its margin. Timed just before the ECO, every RMII
input met hold in every mode and corner, with 0.60 ns or more at the slow
corner (run record "RMII clock trees and inputs, release 1.0 and 1.1").
The ECO now repairs only ends that miss its 0.15 ns margin
(``eco_hold_margin``). The RMII inputs have none, so release 1.1 has no
delay cell behind them, and they keep 0.46 ns or more of hold slack at the
slow corner and 1.26 ns at the fast corner (see "Where the units
landed"). In the test modes the mux's test input takes the core clock
from the tap at which the RMII registers land with the core registers, so
the crossings between them need no hold cells in capture. The release 1.1
layout has 1,181 hold cells, 1.28% of the cell area.

The four RMII reset synchronizers (``u_reset_rmii1`` to ``u_reset_rmii4``)
see the clock ahead of the registers that they release. The RTL clocks
them from the ungated mux output so that they run in every mode, while
the registers sit behind the group gates and their trees. Aligning the
two would take delay cells in a clock branch, so the synchronizers keep
their lead. On release 1.1 they see the clock at 1.14 ns (ports 1 and 2)
and 1.22 ns (ports 3 and 4), 0.59 to 0.75 ns before the mean of their
registers (0.71 to 0.92 ns on release 1.0). The lead costs removal slack,
which stays positive. ``make rmii-paths`` gives at least 0.516 ns at the
slow corner and 0.161 ns at the fast corner, and the sign-off timing of
release 1.1 gives 0.514 ns and 0.134 ns in func mode.

Second review of the plan
-------------------------

A second review of the plan found six cases, which the design settles as
follows. "Morioka-IRT design review" lists them with the tests that cover
them.

R1. Staging a first word
~~~~~~~~~~~~~~~~~~~~~~~~

A second waiting frame must never overwrite the staged first word of the
frame ahead of it, and a window that opens while the first word is being
read must not be missed. The staging register of each port holds one
first word with its thread, window, sync flag and stamps, and is loaded
only while ``stage_free`` is high (assertion in ``port_tx``). That means
empty and with no frame being written into the transmit FIFO, since the
sync flag and receive stamp are read until the last byte is written. The
frame before may still drain to the wire. The engine stages only a frame
whose window is the port's open window, its next window, the one after
it or its target, in that order, and in decision order among frames for
one window.
The staged word moves when it is valid, its window is open and the wire
is idle (``wire_idle``). Because the open state is a level, a word that
lands after the window has opened moves at once.

A staged IRT word that has not moved is asked back (``tx_return``) when
its window is none of those four any more, or when a frame for an
earlier one of them waits. A staged word whose thread has reached its
time-out is held (``tx_hold``) until the time-out drops it, since the
time-out reaches execute some cycles after the cycle start at which a
window may open. The port gives it back with a ``tx_returned``
pulse unless it moves it in that cycle, and only then does the engine
release the port. The thread keeps its chunks, egress bit and wait
timer, and waits to be staged again, and ``PORTN_TX_FRAMES`` counts a
frame only at its move. A window that has closed, was cut off by an early
cycle start or has no length therefore never holds the register, and a
frame for the open window takes the register from one staged for a later
window.

R2. Threads for reception
~~~~~~~~~~~~~~~~~~~~~~~~~

IRT frames waiting for their windows must not use up the threads and
chunks that reception needs. A frame keeps its thread and chunks from its
SFD until its last copy has been sent. The planner starts each IRT frame
no later than the longest window offset, 6.7 us after its end
("Morioka-IRT interface", Windows), so each receive port can have one
frame in reception and one waiting for its window, and each egress port
one being sent. That is 12 frames, and 196 chunks: 4 x 24 for the frames
being sent, and 4 x 25 for those waiting and the start of the next. We
built ``THREADS`` = 12. With fewer threads the IRT frames would have to
fit in 8, one receiving and one being sent on each port, so every frame
would have to start on its egress ports before the next frame's SFD, 20
byte times (1.6 us) after its end, and the longest offset would be
1.5 us with margin.

No static reserve works at 12 threads, because IRT frames may need all
of them. Non-IRT frames are limited to ``THREADS`` - 8 threads and 64
chunks, and ``THREADS`` must be at least 9 for any non-IRT traffic. When
reception runs short, stored frames give their threads and chunks back,
and a frame that still finds none is dropped and counted
(`Non-IRT frames`_).

R3. A bad first copy
~~~~~~~~~~~~~~~~~~~~

A damaged or aborted first copy must not cause the good redundant copy to
be discarded. The lookup keeps the first copy in flight in its receive
port's in-flight register and holds a copy of the same cycle decided
meanwhile. When the first copy ends bad or is aborted, its frame end
clears ``forwarded`` for that cycle, and the held or later copy is
forwarded. When it ends good, the held copy is discarded. The full rules
are in `Redundant copies`_.

R4. A frame that can never start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame whose window has gone, or a non-IRT frame that no gap can hold,
must not keep its thread forever. Each waiting thread, and each non-IRT
queue head, counts IRT cycle starts while it waits. At the third, so after
two whole IRT cycles, the frame is dropped on each port it still waits
for: the unstarted egress ports of an IRT frame, the egress ports of a
held copy, or the ports whose queue head it is. ``STAT_TIMEOUT_DROPS``
counts one for each of these ports, and steps by up to 4 in a cycle.
This also ends a wait for a window that a table swap has removed.

R5. Realigning the cycle timer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Realigning the timer must not skip a cycle number or open a window twice.
A pulse with the timer at ``CYCLE_LENGTH - CYCLE_TOLERANCE`` or above is
early and acts as a wrap, with the cycle number, ``sync_out`` and a swap.
A pulse with the timer from 1 to ``CYCLE_TOLERANCE`` is late and
lengthens the cycle that has just begun by the timer value, without
moving the timer back. A pulse that is both early and late is taken as
late, also at timer ``CYCLE_LENGTH`` - 1, where the late pulse holds back
the timer's own wrap in the same cycle (``wrap = (timer_wrap &&
!start_late) || start_early``). A pulse at timer 0 changes nothing, and
any other is ignored and counted.

R6. Scan capture
~~~~~~~~~~~~~~~~

Scan capture must not clock all four groups together nor shift the phase
of the next load. The gates open by phase in capture as in shift, a
pattern has four capture pulses, and the phase counter comes back to
group 0 after them. The netlist scan simulation (``make scan``) loads,
captures and unloads two consecutive patterns, counts the pulses at each
of the twelve group gates at each edge, and compares the ``scan_out`` of
all eight chains at each edge.

Results
-------

The release 3.4 figures come from its record run on the layout of commit
b3493f5 and its release run (run record "Release 3.4"), which built the
same layout, and the release 3.3 figures from that release's record and
release runs (run record "Release 3.3"). Both are timed at 6.0 ns. The
decision gap and window latency are the worst over the chip bench's runs
and every run of the cases bench that sign-off lists.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 3.4
     - Release 3.3
     - Source
   * - core power at the workload, 6.0 ns, pads left out
     - at most 84.526 mW, 0.85 of release 2.1's
     - 33.97 mW (36.74 mW with the pads)
     - 32.54 mW (35.43 mW)
     - sign-off ``power``, goal ``core_power_mw``
   * - decision gap
     - 8 cycles
     - 8 at most over the cases bench; 6 with sync frames at line rate
       on three ports at THREADS 12 and 9; 7 in the workload and at 6.0
       and 8.0 ns
     - the same
     - cases bench ``decision_gap``, ``waiting_gap`` and ``sync_gap``,
       workload and period runs, ``STAT_DECISION_GAP``
   * - window-open latency
     - 9 cycles
     - 5 at most (workload at 6.0 ns); 1 at 7.5 and 8.0 ns and in every
       listed case, a window behind other ports' short windows included;
       the others_ahead table misses
     - 5 in the workload; a window behind other ports' short windows
       missed
     - workload and period runs, cases bench, ``STAT_WINDOW_LATENCY``
   * - standard cells
     - 64,000
     - 53,128 after synthesis, 72,399 placed
     - 52,950, 71,991
     - sign-off ``size``
   * - setup and hold slack, every mode and corner
     - not negative, hold at least +0.074 ns
     - +0.108 ns and +0.106 ns
     - +0.175 ns and +0.089 ns
     - sign-off ``slack``
   * - utilization, spare cells aside, clock gates counted
     - 56%
     - 58.801%, over
     - 58.690%, over
     - ``make utilization``, routed
   * - core clock insertion, to the latest flop
     - 3.5 ns
     - 3.096 ns
     - 3.830 ns, over
     - ``make insertion-delay`` with sign-off's slow-corner SPEF
   * - ``clk_rmii`` means at the RMII registers
     - within 0.15 ns, no delay cell on an RMII input
     - 1.814 to 1.852 ns, none
     - 1.782 to 1.824 ns, none
     - ``make rmii-trees``, ``make rmii-paths``
   * - core transitions, data and clocks
     - a fifth of the period and 0.4 ns
     - 1.296 ns (limit 1.2 ns), over, and 0.270 ns
     - 1.127 ns and 0.297 ns
     - ``make core-slew``
   * - hold buffers
     - 8% of cell area
     - 0.859%
     - 0.994%
     - ``make hold-buffers``, routed
   * - static IR drop at 1.25 times the worse mode
     - 2% per rail
     - VDD 0.299%, VSS 0.223%
     - VDD 0.254%, VSS 0.243%
     - ``make ir-drop``
   * - static IR drop at the workload's power
     - 1.6%
     - 0.133%
     - 0.112%
     - sign-off ``ir``
   * - shift power
     - below full-load power
     - 35.96 mW against 37.29 mW, 0.96 times
     - 35.63 mW against 35.98 mW, 0.99 times
     - ``make shift-power``
