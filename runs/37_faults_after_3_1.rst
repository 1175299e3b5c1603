Release 3.2: three faults that release 3.1 leaves at the pins
=============================================================

Release 3.1, driven through its pins and the register ring, still broke
three rules of the interface document on legal input. A frame whose
time-out fell at the cycle start at which its window opened could leave
whole or as a cut fragment. A frame for a window behind a run of two or
more short windows missed it in every cycle until the time-out. And a
waiting decision could complete 10 cycles after the one before it.
Release 3.2 mends each cause in the RTL and lays the chip out once, from
synthesis, on the same die, pad ring and floorplan.

Each fault has a run of the cases bench (``make cases``, and sign-off's
second extra bench), written from the interface document: ``timeout_window``,
``short_run`` and ``waiting_gap``. Each failed on the RTL of release 3.1
(commit c2225e8) and passes on release 3.2's. The figures below are the
runs' own ``CHECK`` lines in the simulator at 7.5 ns.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause in release 3.1
     - Mend
   * - A frame whose time-out falls at the cycle start of its window
       leaves whole (window at timer 0) or as a fragment of 5 to 7 bytes
       with an inverted FCS (timer 1 to 3)
     - The next cycle's first windows are offered before the wrap, so the
       frame was staged. The port moved the staged word as soon as the
       window opened, while the time-out took some cycles to reach
       execute, where it either left the started port alone or aborted
       it.
     - A staged word whose thread has reached its time-out is held at the
       port (``tx_hold``), so it never moves, and the time-out drops it
       before any byte has left.
   * - A frame for a window behind two or more short windows misses it
     - A first word was staged only for the open window or one of the
       next two, so a frame behind two short windows was staged once the
       first of them opened, 2L cycles ahead, which the staging read does
       not meet for L up to 5. On four ports the walks, at one read a
       cycle for all four, also fell behind the windows.
     - A scan of the phase tables, in read cycles that the walks leave
       free, keeps for each port a target: the earliest window that a
       waiting frame wants and that is in no slot. The target is offered
       for staging once it starts within 64 cycles, after the slots in
       rank, and opens on its own timer compare.
   * - A waiting decision completes 10 cycles after the one before
     - A thread may post its lookup request only once the request
       register is empty, and then waited its turn among the IRT threads
       busy with words and staging at line rate. The lookup's turn for a
       waiting decision was over before the request came.
     - A thread that can post its request is scheduled in the first
       class, with the sync frames, so the request follows the accept of
       the one before within a few cycles.

Before and after
----------------

.. list-table:: Cases bench, release 3.1's RTL against release 3.2's, 7.5 ns
   :header-rows: 1

   * - Run
     - Check
     - Release 3.1
     - Release 3.2
   * - ``timeout_window``
     - window 1 at S = 0 to 5 of the third cycle start: nothing leaves
       port 3 and ``STAT_TIMEOUT_DROPS`` rises by 1
     - S = 0: 64 bytes sent whole, no count; S = 1, 2, 3: 7, 6 and 5
       bytes sent, counted; S = 4, 5 pass (5 of 12 checks fail)
     - every S: nothing sent, counted once (12 of 12)
   * - ``short_run``
     - port 3 alone, runs of windows of L = 1, 2, 3, 5, 8 cycles, frame
       for window i = 1, 2, 3, 7, 11 of the run: whole, inside its
       window, ``tx_en`` within the bound, latency register 1 to 9
     - L = 1, 2, 3: every window behind two or more short ones missed;
       L = 5: i = 3 missed; L = 8: all pass
     - all pass, ``tx_en`` 75 to 93 ns after the window start (bound
       182.5 ns), latency register 1
   * - ``short_run``
     - four ports at once, runs of L = 1 and 3, eight windows a port
     - all 32 frames missed
     - all pass
   * - ``waiting_gap``
     - ``STAT_DECISION_GAP`` in four RMII clock phases (limit 8)
     - 10, 6, 6, 6
     - 6, 6, 6, 6

Over all 15 runs of the cases bench at 7.5 ns the largest decision gap
read is 8 (``decision_gap``, a ring access and a frame end ahead of a
waiting decision) and every window latency read is 1.

The case of the waiting decision failed only when the windows opened
about 1.35 to 1.385 us after the frames' ends; with the 1.4 us of the
case as given the RTL of release 3.1 read 6 to 8. The run therefore ends
each frame on the first RMII edge 1.4 us before its window, and it read
10 in one of the four phases, not two, at each of the eight starting
alignments tried. The runs of short windows hold 12 windows on port 3 and
8 on each port in the four-port part, not 40, since the ring writes about
45 phase entries a millisecond; a first version with 40 windows and
i = 0, 1, 2, 3, 7, 20, 39 gave the same failures and took 37 s.

Area and timing
---------------

The scan adds 294 registers to the schedule (four targets with start
and end, the entry found, the scan's index and tags) and the contexts a
target compare each. Flat synthesis gave 51,381 cells, 11,511 registers
and 3,022,226 um2 with SRAMs and pads (release 3.1: 48,200 cells, 11,244
registers, 2,978,398 um2). The first layout of the mends had the scan
read every cycle and answered each entry in the same cycle: the path from
the entry found through the twelve contexts back to the target registers
closed at +0.04 ns in the router's view after the hold ECO. A read every
other cycle lets that answer be registered, and the target window is read
from the target register itself; that layout read setup +0.106 ns and
hold +0.101 ns at 6.0 ns in sign-off's ``--only slack,electrical`` with
37 of 37 electrical items, and fills 57.555% of the core
(``make utilization``) against the specification's 56%.

Mutants
-------

On the mended RTL with the three new runs, sign-off's mutant check caught
25 of its 30 mutants over all modules, one short of the 26 that
development needs. Among the survivors was the class compare of one
thread's context: thread 1 asking for the first class in its header
phase instead of its lookup phase, which leaves that thread's request in
the second class as in release 3.1. With the compare wrong in every
thread, ``waiting_gap`` at 1.37 us reads 10; with thread 1 alone it read
6 or 7 at every lead from 1.2 to 1.6 us, with or without the stored
frames. ``waiting_gap`` therefore ends with a part on all four ports:
three minimum IRT frames a port at line rate, ports 2 to 4 one RMII
period behind port 1, one window on each egress port from 1.5 us after
port 1's first frame, in eight core clock phases 2.5 ns apart. Each round
of frames takes threads 0 to 3 and the next 4 to 7, and the requests of
ports 2 to 4 wait behind port 1's, so thread 1 posts last in the third
round. In two of the phases that post meets the word reads of the four
frames ahead:

.. list-table:: ``waiting_gap``, four-port part, ``STAT_DECISION_GAP`` by phase
   :header-rows: 1

   * - RTL
     - Readings
   * - release 3.2
     - 6 6 6 6 6 6 6 6
   * - release 3.2 with thread 1's compare mutated
     - 6 6 9 6 6 6 6 9
   * - release 3.1
     - 10 8 10 10 8 7 7 10

The catch rests on two 2.5 ns bands of the core clock against the RMII
clock, so a change of timing in the engine can let this mutant through
again.
