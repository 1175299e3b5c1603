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

Global route per passage
------------------------

The passages were measured on the global route of the first routed layout
(the run record "First routed layout", same RTL and floorplan), with
``flow/passages.py``, which counts the signal nets whose vertical wires
cross the middle line of each strip's passage, and the gcells there that
the global router reported over its reduced capacity:

.. list-table::
   :header-rows: 1

   * - passage (west / east SRAM)
     - width (um)
     - nets through
     - gcells over capacity
   * - ``u_bank0`` / ``u_bank1``
     - 430.4
     - 8
     - 0
   * - ``u_bank2`` / ``u_bank3``
     - 430.4
     - 193
     - 0
   * - ``u_lookup_table`` / ``u_phase_table0``
     - 618.6
     - 598
     - 0
   * - ``u_phase_table1`` / ``u_descriptors``
     - 986.6
     - 404
     - 0
   * - ``u_bank6`` / ``u_bank7``
     - 430.4
     - 205
     - 0
   * - ``u_bank4`` / ``u_bank5``
     - 430.4
     - 10
     - 0

About 200 nets cross each bank passage toward the middle band, against
the plan's 150 crossbar wires; the rest are BIST, clock and scan nets.
With the 2.0 mm core each passage is 430 um wide, far above the 100 um
that the wire count needs, so no passage is congested. At a 1.70 mm core
the passages would be 130 um wide.

Not measured here: clock trees and hold, which the routing record gives.
