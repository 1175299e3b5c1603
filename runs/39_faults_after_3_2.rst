Release 3.3: two cases that release 3.2's mends leave, and their cost
=====================================================================

Release 3.2 mended three faults at the pins, but two of its mends left
cases of the same cause on legal input, and the mends broke two targets.
A frame for a window behind a run of short windows far down a full phase
table missed its window and left a whole IRT cycle late, and a waiting
decision completed 9 cycles after the one before it when the frames at
line rate were sync frames. Shift power had risen to 1.01 times full
load, and the routed chip filled 57.555% of the core. Release 3.3 mends
both causes in the RTL, holds the window compares and the context
multiplexer still in shift, and is laid out once, from synthesis, on the
same die, pad ring and floorplan.

Each case has a run of the cases bench, written from the interface
document: ``far_window`` and ``sync_gap``, the second also built for
THREADS 9 (``make cases`` runs it as ``sync_gap,CASES_THREADS=9``). Both
failed on release 3.2's RTL (commit 270c00a) and pass on release 3.3's.
The figures are the runs' own ``CHECK`` and note lines at 7.5 ns.

Causes and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause in release 3.2
     - Mend
   * - A frame for a window behind short windows at the end of a
       128-entry table leaves in the next IRT cycle
     - The scan started at the first entry of the table at every wrap and
       swap and read one entry at most every other free cycle, so an
       entry at index i was found 2i cycles after the first request at
       the earliest, here more than 240 cycles, while the frame ID came
       67 to 160 cycles ahead of the window.
     - A port's target lies at or behind the entry in its slot C, or
       behind its walk while C is empty, since a walk places every entry
       of its port that it passes. Slot C keeps its entry's index, the
       contexts ask per port (``scan_request[3:0]``), and the scan starts
       each table at the lowest index among the asking ports, again
       whenever a thread begins to wait (``scan_renew``) and in the cycle
       after a wrap.
   * - A waiting decision completes 9 cycles after the one before when
       the line-rate frames are sync frames
     - The thread that could post its lookup request shared the
       scheduler's first class with the sync frames, and round robin
       served two or three sync threads' word work before it.
     - Lookup posts have a class of their own, above the sync frames.
       The scheduler keeps four rows of flags and four round-robin
       pointers.

Before and after
----------------

.. list-table:: Cases bench, release 3.2's RTL against release 3.3's, 7.5 ns
   :header-rows: 1

   * - Run
     - Check
     - Release 3.2
     - Release 3.3
   * - ``far_window``
     - 120 windows of ports 1 and 2 ahead in the table, windows 150 and
       151 at timer 8,000 behind three short windows on ports 3 and 4,
       SFD 1.8 and 2.5 us ahead: the frame leaves inside its window in
       its own cycle, ``tx_en`` within 182.5 ns, latency register 1 to 9
     - all four frames left in the next cycle (12 checks fail)
     - all pass, ``tx_en`` 80 ns after timer 8,000, latency register 1
   * - ``far_window``
     - the same with window 150 400 cycles long behind three windows of
       2 cycles
     - ``tx_en`` 180 ns after the start, within the bound, but the
       latency register read 0, since the first word was not staged when
       the window opened (2 checks fail)
     - all pass, ``tx_en`` 80 ns, latency register 1
   * - ``far_window``
     - both tables without the 120 entries
     - all pass
     - all pass
   * - ``sync_gap``
     - ``waiting_gap``'s first part with every frame of class sync,
       ``STAT_DECISION_GAP`` in four RMII clock phases (limit 8), THREADS
       12 and 9
     - 9, 9, 9, 9 at both thread counts
     - 6, 6, 6, 6 at both thread counts

Release 3.2's ``far_window`` failed 14 of its 36 checks. The bench puts
each SFD on the last RMII edge at least the offset ahead of timer 8,000,
which for the 1.8 us case was 1.82 us with the bench's clock phases. Over
all 19 runs of ``make cases`` the largest decision gap read is 8
(``decision_gap``) and every window latency read is 1.

The 9-cycle bound behind a run of short windows still rests on the scan
reaching the target in time: it reads the entries between the port's
third coming window and the target, two free read cycles each, so a
table with many entries of other ports in that span, decided at the
shortest offset, can still miss. No run of the cases bench builds such a
table.

Shift power
-----------

On the first layout of the mended RTL (``make shift-power``) shift power
read 36.74 mW against 36.55 mW at full load. A breakdown of release 3.2's
shift power by instance (the power script's instance table) gave 22.1 mW
to the 11,096 scan flops of the first drive strength, about 2.0 uW each,
7.3 mW to the clock tree and 5.2 mW to logic. A flop costs 2.0 uW in shift
and about 1.6 uW on average at full load, so area alone does not close the gap. The logic
toggles in shift because every flop shifts random data into it, and at
full load most of it stands still. Release 3.0 already holds the banks'
read data at zero while ``scan_en`` is high, and release 3.3 does the same
ahead of the widest compares and multiplexers: the schedule's window IDs,
target and entry found, the contexts' own window IDs, and the scheduler's
eight choice copies, 330 AND terms in the RTL.

.. list-table:: make shift-power, core power, typical corner
   :header-rows: 1

   * - Layout
     - Shift
     - Full load
     - Ratio
   * - release 3.2 (commit 270c00a, rebuilt here)
     - 36.16 mW
     - 35.89 mW
     - 1.01
   * - the mends alone (commit 2b99f75)
     - 36.74 mW, logic 5.46 mW
     - 36.55 mW
     - 1.01
   * - window IDs, target and entry held in shift
     - 36.02 mW, logic 4.83 mW
     - 35.92 mW
     - 1.00
   * - and the choice copies held too
     - 35.72 mW, logic 4.68 mW
     - 36.46 mW
     - 0.98
   * - release 3.3 (record run on the layout of commit 6e3f3ae)
     - 35.63 mW
     - 35.98 mW
     - 0.99

The middle two rows are layouts of trial RTL between commits 2b99f75 and
c4f7bd8, whose layout differs from the last of them only in the scan's
restart.

Area
----

Synthesis counts 80 more registers (the index of each port's slot C, the scan's
asked ports, a thread's last request, the fourth class) and, with the
AND gates of the shift hold, 13,500 um2 of synthesized cells: 52,980
cells, 11,591 registers and 954,747 um2 of standard cells, against
release 3.2's 51,381, 11,511 and 941,213 um2. In release 3.2's routed
chip the standard cells are 58% scan flops (11,497 of them, 730,000 um2), 27% synthesized
logic and 14% cells that the layout adds: about 10,000 buffers of the
timing-driven placement's rebuffering (70,500 um2), the
clock tree (52,500 um2), hold buffers (14,800 um2) and a tie cell for
every tied SRAM pin (10,400 um2). Three attempts at the flow were made,
each on a whole layout or its placement:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Why
     - Result
   * - the tool's own option to give slack beyond the margin back for
       area in timing-driven placement and setup repair (``tools/``
       hook, kept)
     - the placement's rebuffering is the largest area that the layout
       adds
     - 57.917% against 58.589% for the same RTL without it, setup at the
       router's last view -0.28 against -0.17 ns (both the scan index
       path that the RTL then mended); on the final RTL 58.690% with it
       against 58.090% without it on the RTL one step earlier, so its
       effect lies within the spread of one layout to the next
   * - the synthesized buffers taken out before placement
     - the tool reports 2,711 buffers chosen before the cells had places
     - placed area 1,504 um2 larger and placement slack -1.00 ns against
       -0.51 ns; not kept
   * - area priced at half the tool's default against period, with the
       first attempt
     - the same rebuffering
     - 57.951%, no better than the first attempt alone; not kept

The best routed figure is 57.917%; release 3.3's own layout fills
58.690%. What stays over 56% is the area of the mends of releases 3.1 to
3.3, about 4,000, 3,200 and 1,600 cells, on a die fixed at RTL freeze,
and the buffering that timing at 6.0 ns takes on that netlist.

Timing
------

The first layout of the mends met setup only to -0.32 ns in the router's
view at the ECO, on ``scan_index``: the wrap, from the cycle end's adder,
selected the scan's new start through the four-port minimum. A two-level
minimum and a restart in the cycle after a wrap took the wrap off that
path, and the layout of commit c4f7bd8 read setup +0.175 ns and hold
+0.089 ns at 6.0 ns in sign-off's ``--only slack`` (84 of 84 items).

Mutants
-------

Sign-off draws its mutants from the RTL, so release 3.3's RTL draws
another set than release 3.2's. In the record run and in a CI trial at
commit b8a25f9 the benches caught 25 of the 30 mutants drawn over all
modules (one more proved equivalent), where 26 are needed. Four of the
survivors are of the kinds that release 3.2 lists (a functional gate's
reset term, the group gate's enable, a gate's test enable, and
``port_rmii_tx``'s take with ``shift_end`` stuck at 0). The fifth was new:
thread 8's compare of its window with port 2's next window, stuck at 1.
The cases bench's ``ninth_thread`` run (item 14) was written for it, with
eight frames holding threads 0 to 7 and the ninth thread holding a frame
for the egress port's third window, decided before the frame for the
port's next window. It ran the case on port 3 only, and the mutant's
compare is port 2's, so the mutant survived it. The run now repeats the
case on every egress port. With the mutant put into a copy of the RTL
(thread 8, port 2's compare held at 1) the port 2 case fails: the frame
for the next window starts 180 ns after the window opens, where the RTL
gives 80 ns, and ``STAT_WINDOW_LATENCY`` reads 0, since the first word was
not staged when the window opened. On the RTL the run passes all 16 of
its checks. The release counts the locked chip bench alone, which caught
20 of the 30 in the release run at commit b8a25f9.
