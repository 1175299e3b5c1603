First placement at twelve threads
=================================

The first landing run placed the chip from a clean checkout with
``make place`` (commit 9ccf573, ``THREADS`` = 12, 2.0 mm core, four
threads). Synthesis, floorplan, scan swap, power grid, global placement
with the scan stitch, and repair took five minutes together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells
     - 1,121,671 um2 movable (scan flops and repair buffers included)
   * - SRAMs
     - 1,029,813 um2
   * - utilization at placement
     - 54.3% of the 4.00 mm2 core
   * - slow-corner WNS, func, ideal clocks
     - +0.68 ns, TNS 0
   * - scan flops on chains
     - 10,492 of 10,492, chains of 1,392, 1,354, 1,388 and 1,112 per group
   * - routability estimate
     - tightest gcell asks for 99% of the tracks, none over 100%

The placement repair reported 673 capacitance and 46 slew misses before
the clock tree, most on the SRAMs' read data (``A_DOUT``), whose read
registers the global placer pulled toward the middle band. These are left
to the repair after the clock tree, where the read registers are held at
the macro edge.

The scan groups were first unbalanced (7% of the flops in group 1 and 42%
in group 3, on the trial netlist), which set the longest chain at 2,026.
Moving the schedule, time base and ring registers to core group 1 gave
four groups within 20% of each other.

Not yet measured here: global-route congestion per passage, clock trees
and hold. The routing record gives them.
