Release 3.4
===========

Release 3.4 is the RTL of run record "Release 3.4: a window behind other
ports' short windows, and the core clock tree", with the core clock tree
built from cells of size 4 and up and the power grid that keeps its
TopVia2 clear of the supply pad cells' own, laid out once from synthesis
on the die, pad ring and floorplan of the releases before it (the layout
of commit b3493f5).

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` in the development build, on the
layout of commit b3493f5 with its hand-off views committed, took 86
minutes beside a bench run and wrote ``runs/signoff.csv`` (commit
e3cf9ab). The sign-off command ended ``SIGNOFF PASS morioka_irt: 31
passed``, a development run in which the cases bench counts for the
mutants (26 of 30, 18 of 20). The record run left ``make kit-cells-drc``
out, which the release run ran. Of the project's scripts two failed:

.. code-block:: text

   FIGURE utilization_pct 58.801
   FAIL: utilization_pct 58.801, limit 56
   shift: 237529 data pins, worst 1.296 ns at rebuffer4394/A
   FAIL: core data slew in shift 1.296 ns, limit 1.2

The worst core data pin is the input of ``rebuffer4394`` in every mode.
Its net, from ``rebuffer4389`` (``inv_4``) to two ``inv_2`` on the path
from the pipeline's ``bank_data[30]`` to bank 0's ``sram_write_data[30]``,
carries 0.52 pF, and the routed-chip ECO, which holds the core's data nets
to 1.07 ns on the flow's own extraction, read 0.93 ns at its far end. The
ECO's margin, taken as about 9% for sign-off's extraction, is 39% on this
net. Release 3.3 read 1.127 ns at its worst pin. The script reports the
worst pin only, so how many pins exceed 1.2 ns was not counted. The
layout was not changed for it, since a new layout would have needed a
new release run, and the item stands in ``signoff/pending``.

``make insertion-delay`` read 3.096 ns with sign-off's slow-corner
extraction (release 3.3: 3.830 ns), ``make shift-power`` 35.96 mW against
37.29 mW at full load (0.96), and ``make ir-drop`` VDD 0.299% and VSS
0.223%. ``make rmii-trees`` gave the four ports' RMII registers mean
arrivals of 1.839, 1.814, 1.852 and 1.836 ns, ``make rmii-paths`` no
delay cell on an RMII input, ``make idle-power`` 33.24 mW and ``make
gate-shares`` 8,773 of 11,587 registers behind 241 gates, all on the
record run's layout.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
20e8d6f with an empty build folder rebuilt the same layout (synthesized
netlist, routed netlist, DEF and SPEF byte for byte the development
build's; the GDS files differ in their bytes, at the same size) and took
101 minutes beside a CI trial. It ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1326 s
   FAIL  mutants      1 of 2 items passed, 1487 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
   PASS  lvs          26 of 26 items passed, 1988 s
   PASS  faults       7 of 7 items passed, 498 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL morioka_irt (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

The chip bench alone caught 20 of the 30 mutants drawn over all modules
and 17 of the 20 in control logic; a release counts it alone. Of the
project's scripts ``make utilization`` (58.801%) and ``make core-slew``
(1.296 ns) failed, as in the record run, and every other one passed:
``make scan`` (237,360 bits, 0 mismatches), ``make bist`` at 6.0 and
7.5 ns, ``make bist-fault`` (0x008), ``make xcheck``, ``make shift-power``
(35.96 mW against 37.29 mW, 0.96), ``make ir-drop``, ``make
insertion-delay`` (3.096 ns), the pinout checks and ``make
kit-cells-drc``:

.. code-block:: text

   design: 12961 markers; kit's cells alone: 12905 markers; 431 kit cells, top-cell markers counted within 5.0 um of one
   set aside  pSD.k                    46 (top cell, farther from every kit cell)
   PASS: no marker beyond the kit's cells' own

The kit's extra rules on the design's cut took 37 minutes of the run.
Sign-off's drc note lists the kit's pads, bond pads and SRAMs as black
boxes again, so the ``kit-cells-drc`` row of ``signoff/pending`` stays.

.. list-table:: Release 3.4's build outputs
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - routed netlist ``morioka_irt.routed.v``
     - 10,741,040
     - 22880e5a2b00e72ac8ff55207a6e69122c56e055f0f624697cd3d9be943923ff
   * - SPEF ``morioka_irt.spef``
     - 139,334,312
     - 2d2f81ce6185b289314c1a8c8c3d91294183c1ecc17de9b735150b49838896ea
   * - GDS ``morioka_irt.gds``
     - 178,610,464
     - 064756953ae30219bb0ace35732e2fa82721ce39f1ba5989507af54755d5488a

``bash .ci/run`` on a clean clone of commit 20e8d6f with an empty home
folder, beside the release run, passed 7 checks and failed none in 49
minutes 37 seconds.
