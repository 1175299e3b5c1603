Morioka-IRT units and their boundaries
======================================

This is the contract between the RTL units of ``irt_core``. Every signal
here is on ``clk_core`` unless its name or row says otherwise, every reset
is active low and asynchronous in assertion, and a "pulse" is high for one
core cycle. Words carry frame bytes in network order: byte k of a word is
bits ``[63-8k -: 8]``. ``THREADS`` is the number of thread contexts
(parameter of ``morioka_irt``, ``irt_core`` and every module that carries a thread number, 12 in this chip, which the longest window offset needs; the RTL builds from 6 to 12, but non-IRT frames need at least 9), and
``TW = $clog2(THREADS)``.

Hierarchy and instance names
----------------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``morioka_irt``
     - ``morioka_irt``
     - pads ``u_pad_<pin>``, supply pads, ``u_core``
   * - ``u_core``
     - ``irt_core``
     - every unit below
   * - ``u_clock_control``
     - ``clock_control``
     - ``u_mux_rmii``, ``u_mux_ring`` (``clock_mux``), the twelve group gates
       (``clock_gate``), the shift phase counter
   * - ``u_reset_core``, ``u_reset_ring``, ``u_reset_rmii1`` to ``4``
     - ``reset_sync``
     - reset synchronizers
   * - ``ports[0].u_port`` to ``ports[3].u_port``
     - ``port``
     - ``u_rmii_rx``, ``u_rmii_tx``, ``u_rx_fifo``, ``u_tx_fifo``,
       ``u_rx``, ``u_tx``, ``u_rx_crc``, ``u_tx_crc``, ``u_stamp``,
       ``u_residence``
   * - ``u_engine``
     - ``engine``
     - ``u_scheduler``, ``u_pipeline``, ``u_context<t>``
   * - ``u_lookup``
     - ``lookup``
     - ``u_lookup_table`` (``sram_256x64``) and its collar
   * - ``u_schedule``
     - ``schedule``
     - ``u_phase_table0``, ``u_phase_table1`` (``sram_256x48``) and collars
   * - ``u_buffer``
     - ``buffer``
     - ``u_xbar``, ``u_bank0`` to ``u_bank7`` (``buffer_bank``, each with
       ``u_sram`` and ``u_collar``), ``u_descriptors``
       (``buffer_descriptors`` with its ``sram_256x32``), ``u_freelist``
   * - ``u_time``
     - ``time_base``
     - 64-bit time base
   * - ``u_ring_serial``, ``u_ring_regs``
     - ``ring_serial``, ``ring_regs``
     - register ring
   * - ``u_bist``
     - ``bist_sequencer``
     - March C- sequencer

Every SRAM macro is instance ``u_macro`` inside its wrapper, so its full
name ends in ``u_bank3/u_sram/u_macro`` or ``u_phase_table0/u_macro``.

Clocks, groups and resets
-------------------------

``clock_control`` gives each domain four group clocks. In functional modes
every gate is open. In test mode the rmii and ring domains are muxed to
``clk_core``, and gate g passes only the pulses for which the two-bit
phase counter (on the ungated ``clk_core``, reset by ``rst_n``) equals g, in
capture as in shift, so group g is clocked on every fourth pulse, a
quarter period after group g-1.

.. list-table::
   :header-rows: 1

   * - Group clock
     - Registers
   * - ``clk_core_group[0]``
     - core side of ports 1 to 4 (``port_rx``, ``port_tx``, ``time_stamp``,
       ``time_residence``, core side of both FIFOs)
   * - ``clk_core_group[1]``
     - contexts of even threads, schedule, time base, ring registers and
       the core side of the ring handshake
   * - ``clk_core_group[2]``
     - contexts of odd threads, scheduler and pipeline
   * - ``clk_core_group[3]``
     - lookup, buffer, BIST
   * - ``clk_rmii_group[N-1]``
     - RMII side of port N (receiver, transmitter, CRC, FIFO RMII side)
   * - ``clk_ring_group[g]``
     - bits ``[12g+11:12g]`` of the ring's 48-bit command and response
       shift registers; the ring's control flops are on group 3

Reset synchronizers and the phase counter sit on the ungated clocks and
are not scanned. Each synchronizer asserts asynchronously and releases
after two edges of its clock; in test mode its output is ``rst_n`` from the
pad. Resets inside ``irt_core``:

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Used by
   * - ``rst_core_n``
     - ``u_reset_core``
     - every core-domain register not listed below
   * - ``rst_ring_n``
     - ``u_reset_ring``
     - ``ring_serial``
   * - ``rst_rmii_n[N-1]``
     - ``u_reset_rmiiN`` from ``rst_n & ~port_reset[N-1]``
     - RMII side of port N
   * - ``port_core_reset[N-1]``
     - ``ring_regs`` (synchronous level)
     - core side of port N, as a synchronous clear
   * - ``engine_reset``
     - ``ring_regs`` (synchronous level)
     - engine, free list and the lookup's in-flight registers, as a
       synchronous clear

Ready levels
------------

``ring_regs`` gives ``core_ready`` (clear and relink done, no BIST) and
``port_ready[3:0]`` (``core_ready`` and the engine not in reset or relinking
and port N not in reset). ``port_ready[N-1]`` crosses into the RMII domain
through ``sync_2ff`` inside the port, where it is read once the first byte
after an SFD is complete: a frame that finds it low is skipped whole, and
a port whose RMII side leaves reset with ``crs_dv`` high skips that frame
too ("Morioka-IRT interface", Resets). ``core_ready`` crosses into the ring domain
through ``sync_2ff``.

Port to engine (receive)
------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``rx_start``
     - 1
     - pulse: an SFD arrived (the port was ready)
   * - ``rx_stamp``
     - 64
     - time base in ns when ``rx_start`` pulsed, held until the next start
   * - ``rx_header_valid``
     - 1
     - pulse once the EtherType and frame ID are known (after byte 15, or
       19 behind a VLAN tag, or at the frame's end if it is shorter)
   * - ``rx_ethertype``, ``rx_frame_id``, ``rx_vlan``
     - 16, 16, 1
     - held from ``rx_header_valid`` to the next ``rx_start``
   * - ``rx_word_valid``
     - 1
     - pulse: one word of the frame (at most one every 8 core cycles)
   * - ``rx_word``
     - 64
     - the word; bytes beyond ``rx_word_bytes`` are 0
   * - ``rx_word_bytes``
     - 4
     - valid bytes, 1 to 8 (8 except in the last word)
   * - ``rx_word_last``
     - 1
     - with the last word: the frame ends, FCS removed
   * - ``rx_word_bad``
     - 1
     - with the last word: FCS error, ``rx_er``, runt or giant

The engine takes every word in the cycle it is offered; ports never wait.
A frame's header pulse comes before or with its third word.

Engine to port (transmit)
-------------------------

The engine drives one shared transmit bus and a strobe for each port.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``tx_word``, ``tx_bytes``, ``tx_last``, ``tx_bad``
     - 64, 4, 1, 1
     - a word, its valid bytes, last word, end with inverted FCS
   * - ``tx_thread``
     - ``TW``
     - thread of the word
   * - ``tx_window``
     - 8
     - window ID of a first word, or 0 with ``tx_anytime``
   * - ``tx_anytime``
     - 1
     - first word of a non-IRT frame (no window; the gap rule applies)
   * - ``tx_frame_bytes``
     - 11
     - with a non-IRT first word: the stored frame's length
   * - ``tx_sync``, ``tx_rx_stamp``
     - 1, 32
     - with a first word: sync frame and its receive stamp
   * - ``tx_stage[3:0]``
     - 4
     - pulse per port: load the first word into the port's staging
       register
   * - ``tx_write[3:0]``
     - 4
     - pulse per port: append a later word to the port's word queue
   * - ``tx_abort[3:0]``
     - 4
     - pulse per port: the frame ends now with the inverted FCS
   * - ``tx_return[3:0]``
     - 4
     - per port: give the staged IRT word back unless it moves now
   * - ``tx_hold[3:0]``
     - 4
     - per port: the staged word's thread has reached its time-out, so
       the word must not move
   * - ``stage_coming[3:0]``
     - 4
     - per port: a first word is on its way to the staging register
   * - ``stage_free[3:0]``
     - 4
     - from port: staging register empty and no frame being written into
       the transmit FIFO
   * - ``wire_idle[3:0]``
     - 4
     - from port: no frame being written, transmit FIFO empty and
       transmitter idle, which it is from four dibits before its gap ends
   * - ``tx_returned[3:0]``
     - 4
     - from port: pulse when the staged word was given back
   * - ``tx_started[3:0]``
     - 4
     - from port: pulse when the staged word entered the transmit FIFO
       (the frame has started; ``tx_start_thread`` names its thread)
   * - ``tx_space[3:0]``
     - 4
     - from port: the word queue can take two more words
   * - ``tx_done[3:0]``
     - 4
     - from port: pulse when the last word entered the transmit FIFO

The staging register holds one first word with its thread, window, sync
flag and stamps. It moves into the transmit FIFO when it is valid,
``wire_idle`` is high and either its window is open on the port
(``window_open[N-1]`` and ``open_window[N-1] == tx_window``) or it is a
non-IRT word (``tx_anytime``), which moves at once. A staging register is
loaded only while ``stage_free`` is high, so a later frame never
overwrites an earlier one. ``stage_free`` rises once the byte writer has
written the last byte of the frame before, while that frame still drains
to the wire. The transmitter leaves its gap straight into the next
preamble when a start waits at the FIFO head, so frames that wait leave
48 dibits (12 byte times) apart.

With ``tx_return`` high, the port drops a staged IRT word that does not
move in that cycle and pulses ``tx_returned`` in the next. A move in the
same cycle wins, and a non-IRT word is never given back. The engine
releases the port only on ``tx_returned``, and the word's thread keeps
its chunks, egress bit and wait timer, so ``tx_started``, and with it
``PORTN_TX_FRAMES``, comes only with a move.

The engine decides what to stage. For port N it stages the first word of
an IRT frame whose window is the port's open window, its next window
(``next_window[N-1]``), the one after it (``next2_window[N-1]``) or the
port's target once it starts within 64 cycles (``target_window[N-1]``,
``target_soon[N-1]``), in that order, and among frames for one window
the first decided. It asks for a staged word back when its window is
none of these any more, or when a frame for an earlier one of them
waits. It holds a staged word whose thread has reached its time-out
(``tx_hold``), so that the word never moves, until the time-out drops
it. Only when no decided IRT
frame waits for the open or the next window does it stage the head of
the port's non-IRT queue, and then only if ``gap_cycles[N-1]`` is at
least ``BYTE_TIME * (frame_bytes + 24) + 32``, with ``21 * BYTE_TIME``
more while ``wire_idle[N-1]`` is low. The 32 cycles cover the staging
read and leave the port idle before the window, so an IRT frame decided
meanwhile is staged in time, and the 21 byte times cover the FIFO, FCS
and gap of a frame that still drains. The engine registers ``BYTE_TIME``
and ``wire_idle`` before it uses them.

``stage_coming`` is high from the engine's staging operation until the
word is delivered with ``tx_stage``. The port counts the window latency
for ``STAT_WINDOW_LATENCY`` from a ``window_strobe`` at which the wire is
idle and the word for that window is staged, or on its way by
``stage_coming``, to the move. A word for another window or a non-IRT
word, a give-back, the window's end and a new strobe end the count
without a figure.

``engine_reset`` also goes to every ``port_tx``: a frame being sent ends at
once with the inverted FCS, and the staging register and word queue are
emptied.

Engine and lookup
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lookup_request``
     - 1
     - request a decision; held until ``lookup_accept``
   * - ``lookup_thread``, ``lookup_frame_id``, ``lookup_port``,
       ``lookup_cycle``
     - ``TW``, 16, 2, 16
     - the request; ``lookup_cycle`` is the IRT cycle number at the
       frame's ``rx_start``, which the thread took with the frame
   * - ``lookup_accept``
     - 1
     - the request is taken
   * - ``lookup_waiting``
     - 1
     - registered: a thread waits in its lookup phase
   * - ``decision_valid``
     - 1
     - pulse: a decision for ``decision_thread``
   * - ``decision_match``, ``decision_discard``, ``decision_hold``,
       ``decision_first``
     - 1, 1, 1, 1
     - entry found; redundant copy to discard; copy to hold until
       ``first_copy_done``; redundant copy forwarded as the first of its
       cycle, which sends a frame end
   * - ``decision_egress``, ``decision_window``, ``decision_class``
     - 4, 8, 2
     - from the entry (``egress`` not yet masked)
   * - ``frame_end_valid``, ``frame_end_thread``, ``frame_end_id``,
       ``frame_end_bad``
     - 1, ``TW``, 16, 1
     - a first copy has ended and its thread has taken the decision; held
       until ``frame_end_accept``, and the thread is not freed before
   * - ``frame_end_accept``
     - 1
     - the frame end is taken, with the thread's in-flight register; a bad
       or aborted end clears ``forwarded`` if the entry still holds that
       register's cycle
   * - ``first_copy_done``
     - 1
     - pulse when a frame end has been written back; it wakes held threads
       and threads whose decision is on its way
   * - ``stat_duplicate`` (to ``ring_regs``)
     - 1
     - pulse with a delivered discard that ``STAT_DUPLICATES`` counts

The engine holds one request, which the next thread fills after the
accept of the one before. Decisions are
serialized: read, compare and write-back take at most eight cycles, and
``lookup_accept`` is not given while one is in progress, nor while a ring
access or a frame end waits, except in the turn of a decision whose
request waited when the previous one completed. A request waited when
``lookup_request`` or ``lookup_waiting`` was high as that decision
completed. The turn is the four cycles after the first free cycle, which
still goes to a ring access or a frame end, so the waiting decision
completes at most 8 cycles after the one before. While ``engine_reset``
is high the lookup accepts no decision or frame end, and a decision in
progress is not delivered. The lookup counts the decision gap for
``STAT_DECISION_GAP`` after every decision whose request waited.
The rules for redundant copies and frame ends, as the protocol models
settled them, are in "Morioka-IRT specification", Lookup and free-list
protocol.

Engine and buffer
-----------------

The buffer has two halves (banks 0 to 3 and 4 to 7). The engine issues at
most one bank request per half per cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bank_request[1:0]``
     - 2
     - per half: a request this cycle
   * - ``bank_write[1:0]``
     - 2
     - per half: write (else read)
   * - ``bank_chunk[h]``, ``bank_word[h]``
     - 8, 3
     - per half: chunk (bits 7:5 give the bank) and word in it
   * - ``bank_wdata[h]``
     - 64
     - per half: write data
   * - ``bank_tag[h]``
     - ``TW`` + 4
     - per half: returned with the read data
   * - ``bank_rvalid[1:0]``, ``bank_rdata[h]``, ``bank_rtag[h]``
     - 
     - per half: read data four cycles after the request
   * - ``chunk_alloc``
     - 1
     - pulse: take the head chunk (``chunk_free_id`` is valid while
       ``chunk_available``)
   * - ``chunk_link``
     - 1
     - pulse: write descriptor ``link_chunk`` with next, byte count, last
   * - ``chain_free``
     - 1
     - pulse: append the chain ``free_first`` to ``free_last``
       (``free_length`` chunks, 9 bits, for ``free_count``) to the free
       list in one descriptor write
   * - ``descriptor_read``, ``descriptor_data``
     -
     - read a chunk's descriptor; data four cycles later with its tag
   * - ``free_count``
     - 9
     - chunks on the free list
   * - ``relink_busy``
     - 1
     - clearing or relinking (after ``rst_n``, ``engine_reset`` or BIST)

A chain is freed by its thread once the frame's last copy is sent or the
frame is dropped, so no chunk is freed while a port still reads it.

Engine and schedule
-------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``window_open[3:0]``, ``open_window[N-1]``
     - 4, 8 each
     - per port: a window is open, and its ID. The window IDs on this
       interface read 0 while ``scan_en`` is high, so that the
       contexts' compares do not toggle in shift
   * - ``window_strobe[3:0]``
     - 4
     - per port: pulse in cycle 1 of a window
   * - ``next_window[N-1]``, ``next_valid[3:0]``
     - 8 each, 4
     - per port: the ID of the port's next window, the first after an
       open one, and the next cycle's first once the port has no later
       window in this cycle
   * - ``next2_window[N-1]``, ``next2_valid[3:0]``
     - 8 each, 4
     - per port: the ID of the window after the next
   * - ``target_window[N-1]``, ``target_valid[3:0]``, ``target_soon[3:0]``
     - 8 each, 4, 4
     - per port: the earliest later window that a waiting frame wants
       and that is in no slot, and whether it starts within 64 cycles;
       an open target also drives ``window_open`` and ``open_window``
   * - ``scan_request[3:0]``
     - 4
     - from the engine, per port: a frame waits for a window of that
       port that no slot offers and that is not the port's target
   * - ``scan_renew``
     - 1
     - from the engine: a thread began to wait so in the cycle before,
       and the scan starts again
   * - ``scan_window``, ``scan_port``, ``scan_wanted``
     - 8, 2, 1
     - the entry that the scan of the phase tables has found, and the
       engine's answer whether a waiting frame wants it on that port
   * - ``gap_cycles[N-1]``
     - 18 each
     - per port: 0 while a window of the port is open, and otherwise
       cycles until the port's next window start, or the cycle's end when
       it has no later window
   * - ``cycle_start``
     - 1
     - pulse at each IRT cycle start
   * - ``cycle_number``
     - 16
     - current IRT cycle number

Ring registers
--------------

``ring_serial`` hands a command to ``ring_regs`` with a toggle that crosses
through ``sync_2ff``, the command word held stable until the answer's
toggle returns. ``ring_regs`` holds the registers of the interface
document, reaches the tables through each unit's ring port (request,
write, table, index, 64-bit data, done), and collects statistics from the
units as pulses or values. The engine's ``nonirt_drop`` and
``timeout_drop`` are 3-bit counts of the frames and of the ports that one
cycle drops, and their counters step by that count and saturate.

BIST
----

``bist_sequencer`` drives one shared bus to the twelve ``bist_collar``
instances: ``bist_active``, ``bist_read``, ``bist_write``, ``bist_address[7:0]``,
``bist_pattern[1:0]`` (data bits of even and odd columns) and
``bist_expect[1:0]``. Each collar registers the bus, drives its SRAM's BIST
port, compares the registered read data and returns a sticky
``bist_fail``. The enables stay low for one cycle either side of an
``A_BIST_EN`` edge.
