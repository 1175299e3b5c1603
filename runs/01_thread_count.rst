First synthesis and the thread count
====================================

We synthesized the whole chip at the slow corner with the functional
constraints, at ``THREADS`` = 8 and 12, from the same RTL (commit 4b5f720),
with the project's synthesis script and four worker threads. The counts
below are from the script's cell report; buffers include inverters.

.. list-table::
   :header-rows: 1

   * - ``THREADS``
     - standard cells
     - of which buffers
     - logic cells
     - registers
     - cell area (um2)
     - estimated slack (ns)
   * - 8
     - 48,853
     - 12,131
     - 36,722
     - 9,719
     - 825,103
     - +0.02
   * - 12
     - 53,593
     - 13,673
     - 39,920
     - 10,506
     - 900,054
     - +0.10

One thread context costs 1,185 cells (about 800 logic cells), 197
registers and 18,700 um2. Everything else comes to 39,400 cells, or about
27,200 logic cells: the four ports (828 registers each, mostly the 64-bit
words, stamps, staging register and FIFOs), the schedule's walk and
per-port window state (874 registers), the buffer's slices and free list
(1,624), and the ring registers' 32-bit counters (840). So no thread count
from 6 to 12 comes near the 32,000-cell estimate, and the thread count
does not drive the size as the plan expected.

We set ``THREADS`` = 12. The design review's case R2 limits non-IRT frames
to ``THREADS - 8`` threads, so at 8 threads or fewer every non-IRT frame
would be dropped, and at 9 a single stored frame would hold the whole
non-IRT share. Twelve threads give one non-IRT frame per port. The chip
then has 53,600 cells before scan, within the specification's ceiling of
64,000, and about 0.90 mm2 of cells, which sets the core near 2.0 mm at
56% utilization once scan and repair are added (the first placement will
tell).

Not measured here: timing after placement, and the cell count after scan
and repair.
