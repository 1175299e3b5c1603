Release 3.1: faults at the pins mended in the RTL
=================================================

Release 3.0, driven only through its pins and the register ring, broke
the interface's rules in nine places, eight of which lose IRT or non-IRT
frames in plans that a user would build. Release 3.1 mends each cause in
the RTL and lays the chip out once, from synthesis, on release 3.0's die,
pad ring and floorplan. The chip bench from the lock now measures a
port's gaps from a window's end and fails a non-IRT frame that starts
inside an open window of its port.

Each fault has a run of the cases bench (``tb/morioka_irt_cases_tb.sv``,
``make cases``, and sign-off's second extra bench), written from the
interface document and not from the RTL. Every run failed on the RTL of
release 3.0 (commit c21f431) and passes on release 3.1's. The figures
below are the runs' own ``CHECK`` lines, in the simulator at 7.5 ns, on
the RTL of c21f431 with the cases bench copied in, and on release 3.1's
RTL after the area passes (commit 9ea4996).

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause in release 3.0
     - Mend
   * - A non-IRT frame starts inside an open window of its port
     - Once the timer passed slot A's start, the gap was counted to slot
       B's start, so an open window counted as free time.
     - ``gap_cycles`` is zero while a window of the port is open, and
       counts from the window's end.
   * - A staged frame keeps the staging register after its window has
       closed, after an early cycle start, behind a window of no length,
       or ahead of a frame for the open window
     - The register emptied only by its move, a clear or an abort, and
       "open before next" compared only frames that waited at the same
       time.
     - An unmoved IRT word is asked back (``tx_return``) when its window
       is none of the port's open, next and after-next windows, or a
       frame for an earlier one of them waits. The port gives it back
       unless it moves it in that cycle, and the thread waits again with
       its chunks.
   * - A window early in the cycle or right after a short one misses the
       9-cycle bound
     - The next window was offered only from the current cycle's slots,
       and the window after a short one only once that one opened.
     - ``next_window`` includes the next cycle's first windows once the
       port has none left, and ``next2_window`` offers the window after
       the next. ``STAT_WINDOW_LATENCY`` counts every frame staged, or on
       its way, when its window opened on an idle port.
   * - An egress port cannot keep up with line rate
     - The register was offered only with the wire idle and its gap done,
       and the staging read and the crossing added two byte times.
     - The register is free once the frame before is written into the
       FIFO, the transmitter's busy flag falls four dibits before its gap
       ends, and the gap rule asks 21 byte times more while the wire is
       still busy.
   * - The thread and chunk reserve does not cover the longest window
       offset
     - The reserve counted one IRT frame a port, while a frame keeps its
       thread and chunks until its last copy leaves: at 6.7 us a port
       holds three (12 threads, 196 chunks). A frame that found no thread
       at its SFD was lost without a count, and a chunk shortage overran
       the buffer.
     - A start waits for a thread until its first word. When a start
       finds no thread, or a receive no chunk, a stored non-IRT frame
       that no port is sending is dropped and counted in
       ``STAT_NONIRT_DROPS``; a frame that still finds none is dropped and
       counted there too.
   * - Another port's windows hold non-IRT frames
     - One walk filled two slots a port and stopped on a full port, and a
       port without a slot took the walk's floor as its next window.
     - Each port walks the phase table on its own, into three slots, and
       the four walks share the table's read port.
   * - RMII receive ends a frame in a ``crs_dv`` toggle
     - The frame ended at the first byte boundary with ``crs_dv`` low.
     - A low sample on a byte boundary holds the byte for one dibit: low
       again ends the frame, high is the PHY's toggle.
   * - The decision gap reaches 12 cycles, and the register misses pairs
     - The lookup served a ring access, a frame end and a decision in
       turn, and the gap flag read the engine's one request register,
       which the next thread fills only after the accept.
     - The engine flags a thread that waits to ask. After a decision with
       another waiting, at most one ring access or frame end goes first.
   * - ``STAT_TIMEOUT_DROPS`` counts once for several ports
     - One count for each time-out action.
     - One count for each port on which a frame is dropped.
   * - A pulse both early and late at timer ``CYCLE_LENGTH - 1`` is lost
     - The timer's own wrap won over the late pulse.
     - ``wrap = (timer_wrap && !start_late) || start_early``.

Before and after
----------------

.. list-table:: Cases bench, release 3.0's RTL against release 3.1's, 7.5 ns
   :header-rows: 1

   * - Run
     - Check
     - Release 3.0
     - Release 3.1
   * - ``open_window``
     - non-IRT frame for port 2, window 9 open from 2,000 to 12,000
     - starts at timer 3,040
     - starts at 12,021
   * - ``open_window``
     - IRT frame for the open window, ``tx_en`` after its SFD (bound
       1,982 ns)
     - 39,580 ns
     - 1,660 ns
   * - ``staged_closed``
     - Z for window 8 at 5,000, cycles 2 and 3 (bound 5,024)
     - 15,010.7 (a cycle late) and 5,928
     - 5,010.7 in every cycle
   * - ``staged_closed``
     - X in window 6 (100 to 1,000), cycle 3
     - 10,112 (missed)
     - 112
   * - ``staged_closed``
     - B behind a window of no length (bound 3,024)
     - never
     - 3,010.7
   * - ``staged_next``
     - B for the open window 20 while A waits for window 21
     - never in the cycle
     - 1,660 ns after its SFD
   * - ``early_window``
     - four ports, windows at timers 0 to 3, ``tx_en`` after the start
       (bound 182.5 ns)
     - 360.1, 152.6, 225.1 and 277.6 ns; latency register 0
     - 80.1, 92.6, 85.1 and 77.6 ns; latency register 1
   * - ``short_window``
     - frame for a 6-cycle window behind a 4-cycle one
     - never
     - leaves at 4,010.7
   * - ``line_rate``
     - least gap on the wire, frames waiting
     - 1,120 ns (14 byte times)
     - 960 ns (12 byte times)
   * - ``line_rate``
     - IRT frames past their decision bound
     - up to 2,758 ns over
     - 122 ns inside it at least
   * - ``thread_reserve``
     - IRT frames from port 4 to port 2 in their windows
     - 4 of 6
     - 6 of 6
   * - ``other_windows``
     - 100-byte frame for port 1, no window, after its end at 2,669
     - starts at 5,125.3
     - 2,712.0
   * - ``other_windows``
     - 400-byte frame, 6,000 cycles left against 4,652 needed
     - never
     - starts at 2,045.3
   * - ``crs_toggle``
     - frames toggled over the last 4, 8 and 16 dibits
     - none forwarded, ``PORT1_RX_ERRORS`` 3
     - all forwarded, 0
   * - ``timeout_ports``
     - ``STAT_TIMEOUT_DROPS`` for a frame timed out on ports 3 and 4
     - +1 (IRT), +1 (non-IRT)
     - +2, +2
   * - ``late_pulse``
     - cycle with a pulse at timer 999, ``CYCLE_LENGTH`` 1,000,
       tolerance 999
     - 1,000 counts
     - 1,999 counts
   * - ``decision_gap``
     - frame IDs in one RMII cycle; ring access and frame end ahead
     - gap register 0; largest gap 12
     - 6; largest 8

The locked chip bench failed four of its twelve runs on release 3.0's RTL
(forwarding, resets and both period runs, each on a non-IRT frame inside
an open window) and passes all twelve on release 3.1's.

Area
----

The mends added about 4,000 cells and 455 registers to the synthesized
chip (44,244 cells and 10,789 registers at release 3.0, 50,476 and 11,345
after the mends), and the first layout of the mended RTL filled 56.87% of
the core against the specification's 56%. A synthesis that keeps the
module hierarchy put the growth in the schedule (+35,200 um2, the four
walks and the third slot), the engine pipeline (+33,200 um2) and the
twelve contexts (+11,300 um2). Two passes then took area back without a
change at the pins, each proved by the locked chip bench and the cases
bench, and the schedule's by a lockstep bench of the old and new module
on random tables over 200 seeds:

.. list-table::
   :header-rows: 1

   * - Change
     - Area (hierarchy kept)
     - What moved
   * - one write-data register for both phase tables; one index + 1
       register for all walks in the last read stage; one sum per port
       for the gap, the window compares and the strobe; the cycle end's
       difference shared
     - schedule -10,400 um2
     - nothing at the pins
   * - the staging order from the last cycle's wishes, with one age
       network for the three window ranks
     - engine -11,700 um2
     - staging one cycle later after a rank change
   * - the lookup cycle read from the asking thread, the gap rule's byte
       count kept in the queue, one lookup request register again
     - engine -6,300 um2
     - decision gap 7 cycles in the workload and period runs (was 6, 4
       and 5), window latency 5 at 6.0 ns (was 3); limits 8 and 9

Flat synthesis then gave 48,200 cells, 11,244 registers and 2,978,398 um2
with SRAMs and pads (2,923,337 at release 3.0), and the routed chip
56.179%. The next large item found, the start and end fields of the third
window slot (about 9,700 um2), would have to be read again from the table
when the slot moves up, which delays a short window behind it by 3 to 4
cycles, so it was not taken. The 7,100 um2 over 56% stay open in
``signoff/pending``.

What the cases leave out
------------------------

The cases are cut to keep each run near 3 s in Verilator (all twelve
took 24 to 25 s). The line-rate streams are 20 frames long instead of
200, the staging case runs three cycles instead of ten, the other-windows
case has 8 windows on port 2 in an 8,000-count cycle instead of 32 in
16,000, and the window behind a short one is run for P = 1, 2, 3, 4, 6
and 8 (P = 2 passes on release 3.0 too). The chunk case of the reserve
runs at 7.5 ns with 12 threads only, and no frame in it finds no thread.
Two runs were extended for surviving mutants: the ``crs_dv`` toggle now
comes on every receive port, and the other-windows run ends with a BIST
and a frame that must wait for the next cycle, which catches a walk that
reads the BIST's last word during the clear.

What stays open
---------------

With fewer than 12 threads the longest window offset of 6.7 us cannot be
held in this architecture, because a frame keeps its thread until its
last copy leaves. The chip is built with 12. A stored non-IRT frame that
gives its thread back for an arriving frame is lost, and counted.
