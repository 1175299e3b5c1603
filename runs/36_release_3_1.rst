Release 3.1
===========

Release 3.1 mends nine faults of release 3.0 at the pins in the RTL and
is laid out once, from synthesis, on release 3.0's die, pad ring,
floorplan and flow settings. The faults, their mends, the cases bench and
the area passes are in run record "Release 3.1: faults at the pins
mended in the RTL".

First layouts
-------------

The first layout of the mended RTL (commit 4230191, flow synthesis to
GDS in 11 minutes) met timing at once: sign-off's ``--only
slack,electrical`` read setup +0.191 ns and hold +0.097 ns at 6.0 ns, with
37 of 37 electrical items. It filled 56.870% of the core against 56%
(``make utilization``), 55.3% at placement. After the area passes the
layout at commit 9ca8779 read setup +0.160 ns, hold +0.102 ns and
56.179%. The router's own view at the end of the hold ECO was +0.06 ns
setup and +0.09 ns hold, with 928 hold buffers.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cells after synthesis
     - Registers
     - Routed cells
     - Cell area (um2)
     - Utilization
   * - release 3.0 (fb11acf)
     - 44,214
     - 10,789
     - 58,583 placed
     - 1,123,519
     - 54.434%
   * - mended RTL (4230191)
     - 50,476
     - 11,345
     - 64,917
     - 1,219,892
     - 56.870%
   * - after the area passes (9ca8779)
     - 48,200
     - 11,244
     - 62,994
     - 1,192,571
     - 56.179%

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` at commit 9ea4996 in the
development build, whose layout was built at 9ca8779 (the commits between
change only benches, documents, the hand-off views and the figures
target), took 51 minutes and wrote 23 figures into ``runs/signoff.csv``
(commit 3c40c6b). The sign-off command ended:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 583 s
   PASS  slack        84 of 84 items passed, 624 s
   PASS  power        5 of 5 items passed, 694 s
   PASS  coverage     3 of 3 items passed, 864 s
   PASS  gatesim      24 of 24 items passed, 1041 s
   PASS  ir           2 of 2 items passed, 1094 s
   PASS  drc          3 of 3 items passed, 1388 s
   PASS  rtl          7 of 7 items passed, 1524 s
   FAIL  mutants      2 of 3 items passed, 1572 s
           fail pending/*: nothing fails under the pending row morioka_irt:mutants: remove the row
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
   PASS  lvs          26 of 26 items passed, 2215 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 439 s
   SIGNOFF FAIL morioka_irt (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, record

With the cases bench and the SRAM enable check the benches caught 26 of
the 30 mutants over all modules and 19 of the 20 in control logic, so the
pending row that release 3.0 needed fails for standing over nothing, and
it left ``signoff/pending`` (commit 3c40c6b). The chip bench alone caught
23 of 30. Every project script passed except ``make utilization``
(56.179%, limit 56), which stands in ``signoff/pending``.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
3c40c6b, placed where the lock check compares the locked limits, with an
empty build folder, took 57 minutes from synthesis to the last script
(a CI trial and the extra DRC run shared the machine for part of it).
Its routed DEF, routed netlist and SPEF are byte for byte those of the
development build on which the record was taken, and its GDS differs
from the development build's in 2,364 bytes of header dates. The sign-off
command ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 0 s
   PASS  bench        17 of 17 items passed, 67 s
   PASS  slack        84 of 84 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  power        5 of 5 items passed, 369 s
   PASS  gatesim      24 of 24 items passed, 573 s
   PASS  ir           2 of 2 items passed, 670 s
   PASS  rtl          7 of 7 items passed, 1235 s
   PASS  drc          3 of 3 items passed, 1294 s
   FAIL  mutants      1 of 2 items passed, 1380 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   PASS  lvs          26 of 26 items passed, 1932 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 451 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL morioka_irt (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

A release counts the chip bench alone, which catches 23 of the 30
mutants, so release 3.1 is not signed off on mutants. The project's
scripts on the routed netlist all passed but ``make utilization``: scan
(211,304 bits, 0 mismatches), BIST at 6.0 and 7.5 ns and with the planted
fault, the four-state check on the RTL and its synthesis, shift power
(34.31 against 34.58 mW), IR drop, insertion delay (3.338 ns), hold
buffers (0.985%), core transitions (1.120 and 0.282 ns), gate enables
(+0.354 ns), the pinout and the swapped-pad check. ``make utilization``
read 56.179% against 56% and failed, as listed in ``signoff/pending``.

.. list-table:: Release 3.1's build outputs
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - routed netlist ``morioka_irt.routed.v``
     - 9,815,150
     - d1dc64da0ede21342e0752e1b359109ac0e8269f45b77dc786488182c94d39a9
   * - SPEF ``morioka_irt.spef``
     - 116,149,667
     - c2fe372ea89280c970945475f36cbd432f270d34e6947b6849c8f79977ff8560
   * - GDS ``final.gds``
     - 165,658,690
     - 5e97d276c111ad624830ba3ff8399b85dd72366b2d2f0335d405476d5fe0fa2d

Extra DRC rules
---------------

``signoff run signoff/morioka_irt.toml --only drc -D deck_rules=extra`` on
the development build's GDS, which differs from the release run's only in
its header dates, passed in 64 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3841 s
           note: not counted: 911 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.0
   * - setup and hold slack, 6.0 ns, every mode and corner
     - +0.160 ns, +0.102 ns
     - +0.286 ns, +0.086 ns
   * - core power at the workload, pads aside; idle
     - 31.25 mW; 30.52 mW
     - 29.62 mW; 29.05 mW
   * - shift against full load (``make shift-power``)
     - 34.31 against 34.58 mW
     - 32.34 against 32.52 mW
   * - insertion, hold buffers, utilization
     - 3.338 ns, 0.985%, 56.179%
     - 3.381 ns, 1.274%, 54.434%
   * - ``clk_rmii`` means, delay cells on RMII inputs
     - 1.849 to 1.941 ns, none
     - 1.828 to 1.850 ns, none
   * - static IR drop at 1.25 times the worse mode; sign-off ``ir``
     - VDD 0.483%, VSS 0.338%; 0.117%
     - VDD 0.203%, VSS 0.239%; 0.102%
   * - coverage, lines and branches (chip bench alone)
     - 97.9% and 96.2% (97.1%, 95.3%)
     - 97.7% and 96.0%
   * - mutants, all and control (chip bench alone)
     - 26 of 30 and 19 of 20 (23 of 30)
     - 25 of 30 and 17 of 20 (24 of 30)
   * - scan
     - 211,304 bits, 0 mismatches
     - 195,352 bits, 0 mismatches

The static IR drop at 1.25 times full load more than doubled, from
0.203% to 0.483% on VDD, while the current it is taken at grew by about
6% (28.8 mA at full load against 27.1 mA). The cause was not looked
into; the figure stays a quarter of the 2% limit.
