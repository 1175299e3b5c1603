Release 1.0
===========

Release 1.0 is the frozen layout with the power grid's bond pad fix, the
hand-off views committed in ``handoff/``, the project's checks registered
as sign-off faults, and the closure records of this release. It took
three runs from clean checkouts.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
5c5faef (placed where the lock check found no locked copy to compare, so
``lock`` printed N/A there).
The flow, GDS and hand-off views took 15 minutes and stopped at ``make
handoff``, whose recipe checked the phony ``pinout`` prerequisite as a
file. With that fixed (commit 5372fc3) the same build went on, and the
sign-off command and the scripts took 56 minutes:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 0 s
   PASS  lvs          26 of 26 items passed, 2672 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR faults       6 of 7 items passed, 75 s
           error open_supply_pad: the command fails without the fault: make[1]: *** [tests/tests.mk:23: ir-drop] Error 1
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL morioka_irt (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, levels, record

The IR script's fault failed on its clean copy, because ``make signoff``
ran the sign-off command before the simulations that write the
activities which the IR script reads. The activities now come first
(commit 5e9fe46). The record itself came out equal to the committed
``runs/signoff.csv`` figure for figure, since the routed DEF was byte
for byte the freeze run's, so the file did not change. Every project
script passed in that run, with the power now computed with wire
parasitics (82.17 mW full load, 35.03 mW shift, run record "Static IR
drop in both modes, pad currents and DC limits").

A first release run at commit 5e9fe46 was stopped during its DRC, once
the bond pad fix (run record "TopVia2 under the core supply bond pads")
had been validated; its figures are not used.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
41ff836, placed where the lock check compares the locked limits, with an
empty build folder, took 75
minutes from synthesis to the last script. The routed DEF is the one of
the bond pad record, and its cells, pins and signal nets are byte for
byte the freeze run's. The sign-off command ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 0 s
   PASS  slack        84 of 84 items passed, 422 s
   PASS  ir           2 of 2 items passed, 1212 s
   PASS  mutants      2 of 2 items passed, 1764 s
   PASS  drc          3 of 3 items passed, 2211 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 911 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  lvs          26 of 26 items passed, 2614 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 568 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS morioka_irt: 32 passed; not applicable: frozen, levels

Every project script then passed on the routed netlist:

.. list-table::
   :header-rows: 1

   * - Script
     - Figure
   * - ``make scan``
     - 199,448 bits, 0 mismatches, 0 slot errors, 0 pad errors
   * - ``make bist``, ``make bist-fault``
     - every answer of the BIST file; planted fault 0x008
   * - ``make xcheck``
     - 0 of 22 outputs unknown, RTL and synthesized netlist
   * - ``make shift-power``
     - 35.03 mW shift against 82.17 mW full load (core)
   * - ``make ir-drop``
     - VDD 0.392%, VSS 0.323% at 1.25 times full load; largest pad
       22.20 mA, 7.30% of the ring's DC limit
   * - ``make figures``
     - insertion 3.179 ns, hold buffers 1.303%, utilization 55.941%,
       core transitions 1.413 ns data and 0.302 ns clocks
   * - ``make check-pinout``, ``make check-pinout-swapped``
     - 73 pads and 4 corners match; the swapped case fails as it must

Sign-off's own figures: setup +0.607 ns and hold +0.074 ns over every
mode and corner, 84.3 mW at the workload, IR drop 0.239% (2.87 mV),
``clk_core`` arrival 2.67 ns and ``clk_rmii`` 1.69 ns at the slow corner,
coverage 97.4% of lines and 96.0% of branches, mutants 90% and 95%.

Built files
-----------

The netlist, SPEF and GDS stay build outputs. Those of the release run:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``morioka_irt.v``, routed netlist
     - 10,141,685
     - ``ee1402f9f83662dca0437e653857592b7545fb54d4dd8cb40fd4e09911f10278``
   * - ``morioka_irt.spef``
     - 112,180,610
     - ``7d3f86a8a90261e361703d293487d145cdc7620e0616aebe8c2ae1d333c45507``
   * - ``morioka_irt.gds``
     - 166,544,978
     - ``13ff877a08745137cdadd625a0df21d5e78670114aec2952d6831fabeb9d4f1d``

The GDS carries the date of its streaming in its library and cell
headers, so another build of the same commit gives the same size and
shapes but another digest. The SPEF was byte for byte the same in the
freeze, record and release runs.
