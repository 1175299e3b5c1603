Mutant runs of the chip bench
=============================

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and runs the eleven bench runs on each. The first draw could not run at
all: with no mutant on, every frame-carrying run failed on the RTL as the
mutant flow reads it, because ``port_rx`` wrote each received byte into
its word with a variable lane select (``rx_word[8*(7-count) +: 8]``). The
mutant flow writes that as a part-select with a negative offset, which
Verilator reads as offset 0, so only two bytes of each word survived. The
lanes are now written by a loop of constant selects (commit eff472c), and
a proof of the old module against the new one found them equal.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, bench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - first draw after the lane fix
     - eff472c, 96685c8
     - 21 of 30
     - 12 of 20
   * - with eight new bench checks
     - eff472c, bf6e209
     - 25 of 30
     - 15 of 20
   * - with every chunk and thread in use at once
     - eff472c, 9e40830
     - 26 of 30
     - 17 of 20
   * - lookup with the protocol models' rules, and the protocol run
     - e4a5fc3, 86abb3d
     - 27 of 30
     - 17 of 20
   * - counters past 255, and a stale window after a chip reset
     - e4a5fc3, 6b415df
     - 27 of 30
     - 19 of 20

The new checks, all inside the existing runs: a time-base load just below
a carry into bit 16 and its read-back (ring run), a read-back of the
shadow phase entry just written (cycle run), a STATUS read timed just
after BIST and the clear (bist run), a VLAN-tagged sync frame through
ports 2 and 3 (forwarding run), two non-IRT frames that must wait in port
1's queue behind its window (forwarding run), and two 1,536-byte frames
per port that take all 256 chunks (reset_port run). The bench took 29.9 s
of Verilator time for the eleven runs.

The third run adds a stage to the reset_engine run that fills the buffer:
each port receives a 1,028-byte non-IRT frame and two long IRT frames
that wait for a window, so all 256 chunks and all 12 threads are in use
at once and both free counts must read 0; a short IRT frame per port then
needs chunks freed after the first IRT frames leave. It catches mutants
14 (freed chains lost once the free list has emptied), 107 (the last chunk
never handed out) and 101 (thread 8's busy flag). The bench then took 36.1
s of Verilator time in the mutant run on a loaded machine, against the
40 s budget.

Survivors of the second run and why no short test reaches them (14, 101
and 107 were caught in the third run):

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reason
   * - 2
     - port 1 transmitter ignores the end of its shift
     - needs the next frame in the transmit FIFO during the last byte,
       which the port never allows
   * - 14, 107
     - free list never valid again after emptying, last chunk never taken
     - need at least 253 chunks in use at once
   * - 19
     - a BIST collar's read flag loses its reset
     - reloaded at the first clock in reset; matters only in BIST
   * - 22
     - core group 2 clock gate enable stuck at 1
     - differs only in test mode, where the RTL has no scan chains
   * - 30
     - phase table 1 BIST read enable stuck at 1
     - changes read data only on a BIST write cycle, which is never
       compared
   * - 90
     - bit 8 of a frame counter (``PORT3_TX_FRAMES`` in the netlist)
     - needs 256 frames sent on port 3, about 1.5 ms of traffic
   * - 99
     - a staged word bit of port 4 forced at release
     - overwritten when the next frame is staged, before any read
   * - 101
     - thread 8's busy flag
     - thread 8 is taken only with nine frames in flight
   * - 103
     - table walk not stopped during the clear
     - lets stale entries into the walk for two cycles after the clear

The fourth run draws from the RTL with the new lookup rules (run record
"Lookup redundancy rules"). Its survivors are 2, 22, 30, 90, 99 and 103
from the table above; 19 was set aside by the command's rule for changes
seen only in BIST or test mode, and one mutant was proved equivalent. The
twelve runs took 21.5 s of Verilator time on a lightly loaded machine.

Not run: the draw with another seed.

The fifth run answers the six survivors of the fourth. It adds two checks
inside existing runs, so the bench still has twelve runs, and it draws
from the frozen RTL with the same seed. Mutants 90 and 103 are now caught,
and for the other four we found no pin in any mode that can show them.

The ring run now ends with 260 non-IRT frames of 64 bytes from port 1 to
ports 2, 3 and 4, and then holds ``PORT1_RX_FRAMES`` and the three
transmit counters to the frames seen on the pins. No register loads a
counter, and a write only clears it, so the frames themselves must carry
each counter past 255. They come every 7 us, a little below line rate,
because a non-IRT frame may not start within 968 core cycles of the cycle
end, and a frame held there must be made up before the next cycle end.
Mutant 90 fails the run at the read::

   BENCH FAIL at 2667981.3 ns: PORT3_TX_FRAMES 4, 260 seen on the pins (0 cut)

The reset_chip run now loads a valid shadow phase entry (port 3, window
0x52, timer 32,000 to 33,000) and reads it back just before the chip
reset. The read leaves that entry in the phase table's read register,
which the macro keeps through ``rst_n``, and the clear after the reset
only writes. The tables are empty after the reset, so an IRT frame for
window 0x52, sent once its frame-ID entry is loaded again, has no window
and must wait. Its frame ID is in at about timer 27,900, and the run fails
if the bench has not seen it 5 us before the old window's start, since
the check would then prove nothing. After timer 33,100 the cycle is cut
to 4,000 counts and the frame times out, which ``STAT_TIMEOUT_DROPS`` must
show.
Mutant 103 lets the walk run during the clear, so it places the stale
read register as entry 0 and opens the old window in the first cycle::

   BENCH FAIL at 468563.1 ns: port 3: frame 62 sent, though its window does not exist

Both checks were first seen to fail on hand-made copies of mutants 90 and
103, built from an edited copy of the RTL outside the repository. The
bench before these checks passes its reset_chip run on the 103 copy.

The four mutants that still survive are masked by the signals below. Each
argument comes from reading the RTL. Sign-off's proof ended without an
answer for each, so they stay survivors, which the bars allow for.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Masked by
   * - 2
     - port 1 transmitter takes the FIFO head during the last byte
     - ``idle`` in ``port_tx`` (``!sending && write_empty && !busy``). The
       next frame's first entry is written only when the FIFO is empty
       and the transmitter's synchronized ``busy`` has fallen, which is
       after the gap. So ``read_empty`` is high whenever ``shift_end`` is,
       and ``take`` is 0 with or without the mutant.
   * - 22
     - core group 2 clock gate enable stuck at 1
     - ``test_mode``. In func and bist every group gate is open anyway. In
       capture and shift, group 2 (odd thread contexts, scheduler,
       pipeline) gets every pulse instead of every fourth, but the
       interface defines what test mode shows only on ``scan_out``, which
       the RTL ties low until the chains are stitched. The clock unit
       bench, which sign-off does not run, fails on a copy of this mutant
       (32 failed checks, the first "core group 2 at pulse 0"). The netlist
       scan simulation of "Morioka-IRT specification", R6, counts the
       pulses at all twelve gates (not run here).
   * - 30
     - phase table 1 BIST read enable stuck at 1
     - ``table_entry``, the read register at the macro. A BIST write then
       also loads ``A_DOUT``, but the read register took the preceding
       read's word at that same edge, and the collar compares it only in
       the cycle after a read. The walk and the ring use the read
       register only after a read of their own, and ``walk_stop`` holds
       the walk through BIST and the clear after it.
   * - 99
     - bit 0 of port 4's word pointer forced to 1 at release
     - ``port_busy``. The word pointer is read only for a port that is
       ready or needs a descriptor, both of which need ``port_busy``, and
       staging sets the pointer to 1 in the cycle that ``port_busy`` rises.

The figures above come from ``signoff run signoff/morioka_irt.toml --only
lock,design,bench,mutants -j 2`` at commit 6b415df. There the twelve runs
took 27.0 s of Verilator time, against 23.1 s for the bench of commit
b5ac409 (``--only design,bench``) on the same machine and the 40 s budget.
The ring run takes 6.7 s of it, with 2.67 ms simulated, and the whole
mutant check took 962 s. A coverage run of the same commit (``--only
design,bench,coverage``) measured 28.1 s of Verilator time and left the
coverage where the freeze run had it: 97.4% of lines (2,356 of 2,420) and
96.0% of branches (835 of 870).

The ring and reset_chip runs also pass on the freeze run's synthesized
and routed netlists, from three random starts and from all ones. These
were built by hand from the netlists that the freeze run's gate-level
check had flattened, so sign-off's ``gatesim`` check itself has not run
on this bench.

Not run: the draw with another seed, sign-off's ``gatesim`` check, and a
chip-level run in capture mode, where the interface gives no pin an
outcome to check.
