Byte time in the bench, and runs at 6.0 and 8.0 ns
==================================================

Release 1.2 takes the byte time of the non-IRT gap rule from the ring
register ``BYTE_TIME`` (0x0014) instead of the constant 11, so that the
chip is right at any core period from 6.0 to 8.0 ns. This record covers
the reference model and the chip bench for that change: the register and
the rule in the model, two bench runs at 6.0 and 8.0 ns, directed cases
at the boundary of the rule, and the cases seen to fail on release 1.1's
behaviour.

Model and bench
---------------

The model's register map now has ``BYTE_TIME`` (RW, mask 0xF, reset 11).
Its forwarding state holds the byte time beside the default egress, reset
to 11 and written whenever the bench writes the register, and a queue
head needs ``BYTE_TIME`` (B + 24) + 32 cycles. The model before this
change counted 11 (B + 24) and left out the 32 cycles of the staging
read. Its self-checks now hold the rule at 10, 11 and 14 cycles a byte
for a stored frame of 60 bytes (872, 956 and 1,208 cycles, each found
exactly at the boundary), the planning values at 8.0, 7.5 and 6.0 ns and
the register's access, mask and reset.

The bench derives ``TIME_INC``, the 1 ms ``CYCLE_LENGTH`` and
``BYTE_TIME`` from its period:

.. list-table::
   :header-rows: 1

   * - Period
     - ``TIME_INC``
     - ``CYCLE_LENGTH`` (1 ms)
     - ``BYTE_TIME``
   * - 6.0 ns
     - 1,536
     - 166,667
     - 14
   * - 7.5 ns
     - 1,920
     - 133,333
     - 11
   * - 8.0 ns
     - 2,048
     - 125,000
     - 10

Bring-up writes ``TIME_INC`` and ``BYTE_TIME`` only where the reset
value does not fit, so every run at 7.5 ns sends exactly the commands it
sent before. Runs that need many short cycles keep their own lengths.
Each non-IRT frame on a transmit pin is now also held to the rule itself.
Its start must follow a head test that found enough cycles to the next
window or cycle start, and the largest such gap is at the frame's end or
at a window start after it. Where ``BYTE_TIME`` is below the wire's byte
time, the check that the frame and its gap end before the next window is
skipped, since the interface lets such a frame run into the window.

The ring run reads 11 from 0x0014 after reset, reads back 0xA after a
write of 0xA5A55A5A and 3 after 0xFFFFFFF3, and now takes 0x0015 as its
address without a register. Before the change it failed here::

   BENCH FAIL at 346981.3 ns: ring write 0x0014 answered status 0, expected 2

Release 1.1's twelve runs became ten plus two. One run, ``resets``, runs
the chip, port and engine reset tests one after another, each from its
own bring-up and unchanged inside. ``period_6ns`` and ``period_8ns`` take
their period from their names, ahead of the ``+period_ns=7.5`` that
sign-off appends. Each does the following at its period:

- the workload, with its figures printed as ``decision_cycles_6ns`` and
  ``window_latency_cycles_6ns`` (or ``_8ns``) and held to the same limits
  of 8 and 9 cycles, after which both statistics are cleared by a write
- the cycle run's pulses on ``cycle_start_in`` (on time, missing, early,
  late with frames for the lengthened cycle, and ignored), with
  ``sync_out``'s width checked in core cycles at every cycle start
- a sync frame to ports 2 and 4 and a VLAN-tagged one whose delay field
  wraps, each held to the pin times and to the stamp registers
- a whole cycle at the 1 ms ``CYCLE_LENGTH``, whose ``sync_out`` pulses
  must be 1 ms apart within one core period, with the directed non-IRT
  cases below inside it

The workload's times are now given in ns and turned into counts at the
run's period, so that its frames stay at line rate and its windows keep
their offsets of 1.5 us and 2.28 us after the SFD.

Where the bench assumed 7.5 ns
------------------------------

Lines are those of release 1.1's bench (commit b1b854f), which this
change is the first to touch.

.. list-table::
   :header-rows: 1

   * - Place
     - What it did
     - Now
   * - ``model/irt_model.sv:76``
     - ``NONIRT_CYCLES_PER_BYTE = 11``, the gap rule without its 32 cycles
     - the model's ``BYTE_TIME``, rule with the 32 cycles
   * - ``model/irt_model.sv:89-90``
     - shortest window offsets 1.8 and 2.1 us, which hold 64 cycles of
       7.5 ns
     - 16 or 20 byte times and 64 cycles at the period, rounded up to
       100 ns (1.7 and 2.1 us at 6.0 ns, 1.8 and 2.2 us at 8.0 ns)
   * - ``model/irt_model.sv:163, 165``
     - reset values 133,333 and 1,920
     - kept, as the chip's reset values; the period's values are written
   * - ``model/irt_model.sv:552, 609``
     - self-checks at 11 cycles a byte, 0x0014 without a register
     - checks at 10, 11 and 14, and 0x0014 as ``BYTE_TIME``
   * - ``tb/morioka_irt_tb.sv:997``
     - frames that no gap holds, at 11 cycles a byte
     - at the model's byte time
   * - ``tb/morioka_irt_tb.sv:1423, 1976, 1979``
     - ``cycle_length`` 133,333 and ``time_increment`` 1,920 as literals
     - reset values from the model's register map
   * - ``tb/morioka_irt_tb.sv:1666``
     - the 1.8 and 2.1 us offsets
     - from the period, as above
   * - ``tb/morioka_irt_tb.sv:1699``
     - gap end at ``tx_en`` falling plus 960 ns, checked at any byte time
     - 12 wire byte times, checked only at a byte time of at least one
       wire byte
   * - ``tb/morioka_irt_tests.svh:34-60``
     - workload cycle of 2,688 counts, windows at 200 to 400 and 1,300 to
       1,500 counts after the frames, frames 896 counts apart
     - 20.16 us, 1.5 to 3.0 us, 9.75 to 11.25 us and 6.72 us, in counts
       at the period
   * - ``tb/morioka_irt_tests.svh:696-697``
     - stale window at 32,000 to 33,000 counts (240 us at 7.5 ns)
     - 240 to 247.5 us in counts
   * - ``tb/morioka_irt_tests.svh:843-884``
     - full buffer: windows at 10,780 to 46,000 counts in a cycle of
       58,000, non-IRT frames ending 50 us (five thirds of a 4,000-count
       cycle) before it
     - 80.85 to 345 us in a cycle of 435 us, in counts; the non-IRT
       frames end five thirds of the short cycle before it, and every
       other time moves later by what that falls short of 50 us
   * - ``tb/morioka_irt_tests.svh:1176-1177, 1232, 1253``
     - ring run restores ``CYCLE_LENGTH`` 133,333 and ``TIME_INC`` 1,920,
       and scales the time base by 1,920
     - the reset value and the bench's own ``TIME_INC``

The other times of the bench follow the period already or come from the
RMII or ring clocks, and 8.0 ns fits inside them: the FIFO allowance
(five RMII clocks), the idle margin (the 12-byte gap and 200 ns), the SFD
latency of 600 ns, the 400 ns for a ring write to act, the 4 us for the
relink of about 260 cycles, the residence allowances, and the BIST and
table-clear times, which are counted in cycles.

One more fault showed only at 8.0 ns. The non-IRT share counted a frame
still being received as surely held even where its own admission was
open, and then expected the next frame to be dropped. It now counts it
as maybe held.

Directed cases
--------------

All cases send non-IRT frames from port 1 to port 3 against short
windows on port 3, placed in the 1 ms cycle. Cases (a) and (c) need a
byte time above 11, so they run at 6.0 ns only. ``+case=a``, ``b`` or
``c`` keeps one case.

(a)
   A frame of 200 stored bytes ends 2,832 cycles before a window start,
   which lies between its need at 11 (2,496) and at 14 (3,168). It must
   wait and leave after the window start.
(b)
   A minimum frame (60 stored bytes) is held just before a window start.
   The next window follows after its need plus 4 cycles, so the frame
   leaves at the first window start and its gap must end before the next.
   A second frame, with 4 cycles less than its need, must wait for the
   next window.
(c)
   With 11 written to ``BYTE_TIME``, a frame like (a) must leave before
   its window. 14 is written back while that frame is on the wire, which
   must not cut it, and the next frame like (a) must wait.

The smallest margin between the end of a sent frame's gap (``tx_en``
falling plus 12 byte times) and the next window start is printed as
``nonirt_margin_ns_6ns`` and ``nonirt_margin_ns_8ns``. Frames sent while
``BYTE_TIME`` is below the wire's byte time are left out. In both runs
the smallest margin is that of case (b).

We also moved case (b)'s second window by hand to find where the chip
stops sending. The frame leaves with 3 or more cycles over its need and
waits with 2 or fewer. With exactly 3 cycles over, the margin is 394 ns
at 6.0 ns and 99 ns at 8.0 ns. At 8.0 ns, where 10 cycles are exactly a
byte time, the wire takes all of the need but the 32 cycles, and
``tx_en`` rises 181 ns after the window start that releases the frame.
The 32 cycles and the 3 over (280 ns) less those 181 ns leave 99 ns,
four times the 25 ns that the longest frame needs with both clocks
100 ppm off.

Release 1.1's behaviour
-----------------------

The cases were run on two copies of the RTL outside the repository,
with Verilator as sign-off builds the bench. In the first,
``rtl/engine_pipeline.sv`` uses ``4'd11`` in place of ``head_byte_time``
on the ``head_need`` line, which fixes the byte time at 11 as release
1.1 did while keeping the register. The second is release 1.1's RTL as
committed at b1b854f.

On the first copy every other run passes, and each case fails when run
alone (``+test=period_6ns +case=a``, ``b`` and ``c``)::

   case a:
   BENCH FAIL at 1361623.1 ns: port 3: non-IRT frame 77 (200 bytes) started with at most 2835 cycles to the next window, its rule needs 3168 at byte time 14
   BENCH FAIL at 1361623.1 ns: port 3: non-IRT frame 77 (200 bytes) runs into the window or cycle start at 1361403.0 ns
   BENCH FAIL at 2283513.1 ns: case a: frame 77 left port 3 at 1344653.1 ns, before 1361403.0 ns

   case b:
   BENCH FAIL at 1420363.1 ns: port 3: non-IRT frame 77 (60 bytes) started with at most 1182 cycles to the next window, its rule needs 1208 at byte time 14
   BENCH FAIL at 1480363.1 ns: port 3: non-IRT frame 78 (60 bytes) started with at most 1182 cycles to the next window, its rule needs 1208 at byte time 14
   BENCH FAIL at 2283513.1 ns: case b: frame 77 left port 3 at 1414593.1 ns, before 1421403.0 ns
   BENCH FAIL at 2283513.1 ns: case b: frame 78 left port 3 at 1474593.1 ns, before 1488627.0 ns

   case c:
   BENCH FAIL at 1631623.1 ns: port 3: non-IRT frame 78 (200 bytes) started with at most 2835 cycles to the next window, its rule needs 3168 at byte time 14
   BENCH FAIL at 1631623.1 ns: port 3: non-IRT frame 78 (200 bytes) runs into the window or cycle start at 1631403.0 ns
   BENCH FAIL at 2283513.1 ns: case c: frame 78 left port 3 at 1614653.1 ns, before 1631403.0 ns

In case (c) the frame sent with 11 written passes, as it should, and the
one after the write of 14 fails. The whole ``period_6ns`` run prints
``nonirt_margin_ns_6ns -1170`` there. At 8.0 ns the fixed 11 is too
cautious instead, and case (b) fails because its frame waits for the
next window::

   BENCH FAIL at 2399953.1 ns: case b: frame 77 ended its gap on port 3 at 1551713.1 ns, after 1544820.0 ns

On release 1.1's RTL the same lines appear in both period runs, and
every access to 0x0014 answers status 2. The ring run fails at the
register's reset value, its read-back and its four-bit write (nine
lines, the first two below), and the other nine runs pass::

   BENCH FAIL at 122981.3 ns: ring  read 0x0014 answered status 2, expected 0
   BENCH FAIL at 178981.3 ns: register 0x0014 reads 0x00000000 after reset, expected 0x0000000b

Runs and times
--------------

Every run passes at commit 044f088 in ``signoff run
signoff/morioka_irt.toml --only design,bench -j 4 --out build/signoff/b3``
and in the same command with ``coverage,mutants`` added (``--out
build/signoff/b2``). The times below are Verilator's wall times from the
two. Other engineers' jobs ran on the machine throughout, and in b2 the
runs also shared the cores with sign-off's coverage build.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Bench alone (s)
     - With coverage and mutants (s)
   * - workload
     - 0.58 ms
     - 0.63
     - 1.36
   * - forwarding
     - 0.78 ms
     - 0.85
     - 1.88
   * - windows
     - 0.55 ms
     - 0.59
     - 1.28
   * - nonirt
     - 0.87 ms
     - 0.95
     - 2.02
   * - redundancy
     - 0.57 ms
     - 0.62
     - 1.44
   * - protocol
     - 0.65 ms
     - 0.71
     - 1.75
   * - resets
     - 2.65 ms
     - 2.92
     - 6.53
   * - cycle
     - 0.74 ms
     - 0.79
     - 1.58
   * - bist
     - 0.52 ms
     - 0.55
     - 1.40
   * - ring
     - 2.71 ms
     - 3.00
     - 7.34
   * - period_6ns
     - 2.41 ms
     - 3.21
     - 8.05
   * - period_8ns
     - 2.52 ms
     - 2.60
     - 6.37
   * - all
     -
     - 17.4
     - 41.0

In b3 the runs took 17.4 s in all (sign-off's ``rtl_simulation_s``), of
which the period runs took 5.8 s. Release 1.1's bench took 20.8 s in b0
(``--only design,bench`` before any change, at an hour when its runs took
24.3 s one after another). In b2 sign-off noted "the runs took 41 s in
all; over 40 s makes gatesim and mutants slow". Each period run spends
1 ms of its simulated time in the long cycle, which the whole 1 ms cycle
needs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 6.0 ns
     - 7.5 ns
     - 8.0 ns
   * - ``decision_cycles`` (limit 8)
     - 4
     - 4
     - 4
   * - ``window_latency_cycles`` (limit 9)
     - 1
     - 1
     - 1
   * - ``nonirt_margin_ns``
     - 402
     -
     - 107
   * - ``sync_out`` over the 1 ms cycle
     - 1,000,002 ns
     -
     - 1,000,000 ns

The 1 ms cycle at 6.0 ns is 166,667 counts of 6.0 ns, 2 ns over. The
margins, with case (b) at 4 cycles over its need, are 402 and 107 ns,
against 394 and 99 ns at exactly the boundary.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Branches
     - Mutants, all (bar 27 of 30)
     - Mutants, control (bar 19 of 20)
   * - release 1.1 (run record "Mutant runs of the chip bench")
     - 97.4% (2,356 of 2,420)
     - 96.0% (835 of 870)
     - 27 of 30
     - 19 of 20
   * - b1, commit 14c2fe6
     - 97.36% (2,361 of 2,425)
     - 95.99% (837 of 872)
     - 26 of 30
     - 19 of 20
   * - b2, commit 044f088
     - 97.53% (2,365 of 2,425)
     - 96.22% (839 of 872)
     - 26 of 30
     - 19 of 20

The RTL change added lines, and b1 fell just short of release 1.1's
coverage. The two branches it left are the clears of
``STAT_DECISION_GAP`` and ``STAT_WINDOW_LATENCY`` on a write, which the
period runs now make after reading the figures, with both checked for
their value before and after.

The survivors in both draws are mutants 2, 22 and 30 of the table in
"Mutant runs of the chip bench", which no pin shows, 99 in control logic,
and 19, a BIST collar's read flag that loses its reset. The runs of that
record set 19 aside as a change seen only in BIST. Here its proof ended
without an answer (``proofs/proof19.log`` is empty), so it stays a
survivor and the first draw is one short of 27. No test can catch it,
since the flag is loaded at the first clock in reset.

Neither draw has a mutant in the new logic, and neither had seeds 1 and
2 (``signoff run signoff/morioka_irt.toml --only mutants --seed N -j 2
--out build/signoff/seedN``, 17.5 minutes each, two at a time). Those
draws are for review and have survivors of their own (23 and 22 of 30,
13 and 15 of 20), none in the new logic. Searching more seeds at that
cost did not fit the time, so we built six mutants of the new logic by
hand, each from an edited copy of the RTL outside the repository, in the
forms that sign-off draws, and ran the ring, nonirt, forwarding and both
period runs on each. Every one fails at least one run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - First failing line
   * - ``ring_regs``: ``byte_time`` reset to 10
     - ring: ``register 0x0014 reads 0x0000000a after reset, expected
       0x0000000b``; nonirt: frame 2 runs into the window
   * - ``ring_regs``: bit 3 of the written ``byte_time`` stuck at 0
     - ring: ``register 0x0014 reads 0x00000002 after writing
       0xA5A55A5A``; both period runs: ``BYTE_TIME reads 6, written 14``
       (2 and 10 at 8.0 ns)
   * - ``engine_pipeline``: bit 0 of ``head_byte_time`` stuck at 0
     - nonirt: ``port 3: non-IRT frame 2 (76 bytes) runs into the window
       or cycle start at 297401.2 ns``
   * - ``engine_pipeline``: bit 2 of ``head_byte_time`` stuck at 0
     - period_6ns: frame 77 started with at most 2,835 cycles, its rule
       needs 3,168 at byte time 14
   * - ``engine_pipeline``: ``head_need`` without its 32 cycles
     - period_6ns: frame 79 started with at most 1,204 cycles, needs
       1,208; period_8ns: frame 78 with 868, needs 872
   * - ``engine_pipeline``: 8 bytes in place of 24 in ``head_need``
     - both period runs, nonirt and forwarding

Not run
-------

The gate-level simulation of the new netlists, which the lead runs later.
A sign-off draw with a mutant in the new logic: seeds 1 and 2 have none,
and no other seed was tried.
The older runs at 6.0 and 8.0 ns are not sign-off runs. Forced there with
``+period_ns``, all pass at 8.0 ns, but at 6.0 ns the forwarding, nonirt
and protocol runs fail, because their frames are placed in counts that
were chosen for 7.5 ns against wire times that do not scale.
