Release 3.4: a window behind other ports' short windows, and the core clock tree
================================================================================

Release 3.3's scan of the phase tables still left one case of the cause
that releases 3.2 and 3.3 mended in part, and its layout missed the core
clock insertion delay that release 3.2 met. A frame for a window behind
a run of short windows of its own port, with short windows of the other
ports between them, left a whole IRT cycle late from the shortest window
offset, and the latest core flop sat 3.830 ns behind the ``clk_core`` pad
against the specification's 3.5 ns. Release 3.4 mends the scan in the
RTL and builds the core tree from stronger cells, and is laid out once,
from synthesis, on the same die, pad ring and floorplan.

The case has a run of the cases bench written from the interface
document, ``others_between``. It failed on release 3.3's RTL (commit
2704bbb) and passes on release 3.4's. The figures are the runs' own
``CHECK`` and note lines at 7.5 ns.

The scan of the phase tables
----------------------------

In release 3.3 the scan started at each asking port's third coming
window (slot C) and read every entry from there, one at most every other
free read cycle. The port's walk had already passed every entry up to its
fourth coming window and placed the port's own, but the scan did not
follow it, so each entry of any port between slot C and the target cost
two read cycles or more, and while the walks follow the other ports'
2-cycle windows they take most of the reads. So even in the 84-entry
case, decided about 161 cycles ahead of its window, the frame missed it.

A walk places every entry of its port that it passes, and slot C is not
offered for staging while the port's first window is still to come. A
port's target can therefore only lie at its slot C entry or at or behind
its walk. The scan still starts at the lowest of these among the asking
ports, but an index that no asking port accepts now moves it on, in a
cycle that issues no read, to the nearest index that one does, or out of
the current table when none is left there. The reads in flight still
land.

The first version of the mend started the scan at the walk alone and
dropped slot C. The cases bench's ``short_run`` then failed 46 of its 90
checks, and its frames for the port's third and later windows were not
sent. A trace of the schedule showed the frame for the third window,
which sits in slot C and is not offered while the first window is still
to come, asking for the scan and taking the same window of the next
cycle's table as its target. The scan now reads slot C first, and
``short_run`` passes all 90 checks.

.. list-table:: Cases bench, release 3.3's RTL against release 3.4's, 7.5 ns
   :header-rows: 1

   * - Run
     - Case
     - Release 3.3
     - Release 3.4
   * - ``others_between``
     - port 3's windows 100 to 102 of 1 cycle from 7,966, 39 windows of
       2 cycles of ports 1, 2 and 4 from 7,970 to 7,996, port 3's 103 to
       105 of 1 cycle and window 150 (8,000 to 8,012); frame 0x0D52 from
       port 1 and from port 2, SFD 1.8 us ahead
     - both frames left in the next cycle, ``tx_en`` 67,580 ns after the
       window start, latency register 0 (6 checks fail)
     - both leave in their own cycle, ``tx_en`` 80.1 ns after the start,
       latency register 1
   * - ``others_between``
     - the same with port 3's first three windows at 7,936 and 84
       windows of other ports from 7,940, SFD 2.5 us ahead
     - both frames left in the next cycle (6 checks fail)
     - both leave in their own cycle, ``tx_en`` 80.0 ns, latency
       register 1
   * - ``others_ahead``
     - port 3's six windows of 1 cycle ahead of the 39 windows of other
       ports, then window 150; SFD 1.8 us ahead
     - not run
     - the frame leaves in the next cycle (3 checks fail)

All 20 runs of ``make cases`` and ``sync_gap,CASES_THREADS=9`` pass on
release 3.4's RTL, and every window latency that they read is 1.
``others_ahead`` stays out of sign-off's list as a known miss: with the
port's own short windows all ahead of the other ports' run, the scan
has 42 entries to read from the port's fourth coming window to the
target after the frame's decision, two cycles each at best. The bound
from the shortest offset therefore does not hold for every legal table,
and "Morioka-IRT interface", Windows, now says so.

Slot C keeps its index register. Synthesis gives 53,158 cells and
11,587 registers (release 3.3: 52,980 and 11,591) and 3,036,471 um2 of
cells with the SRAMs (release 3.3: 3,035,760 um2), so the mend costs
about 700 um2.

The reset bypass
~~~~~~~~~~~~~~~~

On the first layout of the mended RTL sign-off's ``crossings`` failed one
item: the pad reset reached 114 clock-gate enable pins in the bist,
capture and functional modes, where release 3.3 listed 24 crossings of
``rst_n`` and passed. Synthesis had built each reset synchronizer's
test-mode bypass from an ``a21o`` and inverters instead of a mux, and the
check could no longer see the pad reset stop at the select. The bypass
is now an instance of the kit's ``mux2``, which the synthesis script
keeps, as it keeps the clock muxes.

Core clock tree
---------------

Release 3.3's run record ("Release 3.3", Clock tree) gives two attempts:
the core group gates moved to their loads' centre (3.82 ns at the tree
stage, not taken) and 240 um between the tree's buffers, which met the
delay at 2.79 ns but left shift power at 1.00 times full load. For the
third we traced the rising edge to the latest flop,
``u_core.u_engine.g_thread[8].u_context.window[3]``, on the routed
development layout of commit 2704bbb (release 3.3's RTL and clock tree,
with the mended power grid), with the flow's extraction (3.673 ns):

.. list-table:: The latest core flop at commit 2704bbb, slow corner, flow's extraction
   :header-rows: 1

   * - Segment
     - Delay
     - Cells
   * - pad cell
     - 0.146 ns
     - 1
   * - pad to group gate 1
     - 0.984 ns
     - 14
   * - group gate
     - 0.176 ns
     - 1
   * - group gate to the decision gate, about 620 um
     - 1.334 ns
     - 12
   * - functional gate
     - 0.152 ns
     - 1
   * - behind the functional gate
     - 0.882 ns
     - 6

Between the group gate and the functional gate the edge ran through
``inv_2``, ``inv_1``, ``buf_1`` and ``buf_2`` stages, and behind the
gate through ``inv_1`` and ``inv_2`` alone, at 0.10 to 0.23 ns a stage
where sizes 4 to 16 take 0.04 to 0.10 ns. 1,895 of the tree's 4,402 cells
were of size 1 or 2. The tree builder had used its whole cell list. The
third attempt gives it sizes 4 to 16 for the tree and sizes 2 and 4 for
the leaf buffers (``flow/settings.tcl``), and keeps 160 um between
buffers and the gates where they were. On that layout's placed database,
routed again each time:

.. list-table:: Tree cells on the placement of commit 2704bbb, flow's extraction
   :header-rows: 1

   * - Cells
     - Insertion
     - Utilization
     - Clock power, full load
     - Shift against full load
   * - whole list (release 3.3's tree)
     - 3.673 ns
     - 58.690%
     - 14.66 mW
     - 35.63 / 35.98 mW, 0.99
   * - size 2 and up
     - 3.336 ns
     - 58.564%
     - 16.28 mW
     - 36.01 / 37.58 mW, 0.96
   * - size 4 and up
     - 3.061 ns
     - 58.951%
     - 17.24 mW
     - 36.52 / 38.52 mW, 0.95
   * - size 4 and up, 2 at the leaves (taken)
     - 3.010 ns
     - 58.766%
     - 16.67 mW
     - 36.08 / 38.02 mW, 0.95

The stronger tree draws about 2 mW more clock power at full load and
hardly more in shift, where the clock runs at 25 MHz a group, so the
shift ratio falls. The four ports' RMII trees keep their own cell list,
and their mean arrivals lay 1.784 to 1.831 ns (the specification allows
0.15 ns between them).

On release 3.4's RTL the same placement (commit 9c7f2e0, layout before
the tree change) read 3.291 ns with the whole list, 58.799% and shift
35.77 mW against 36.45 mW (0.98), and with the new list (commit 37fabde)
2.923 ns and 58.801%. Run record "Release 3.4" gives the release's own
figures with sign-off's extraction.

Utilization
-----------

Release 3.4's routed chip fills 58.801% of the core, against release
3.3's listed 58.690% and the specification's 56%. The mend adds about
700 um2 of synthesized cells and the stronger tree 0.002 points on the
same placement. The rest comes from the placement's rebuffering and
repair, whose spread from one layout to the next is larger than the
difference: the first layout of the first version of the mend, with
fewer cells, read 58.155%, and release 3.3's attempts at that
rebuffering ("Release 3.3: two cases that release 3.2's mends leave, and
their cost", Area) moved it by as much. No attempt at the area was made
in this release, so the figure stands as a new miss in
``signoff/pending``.
