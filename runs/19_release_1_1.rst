Release 1.1
===========

Release 1.1 is release 1.0's RTL, outline, pad ring, pinout and targets
with each port's logic placed at its own pads (run record "Port regions:
each port's logic at its own pads"), the IR script's race fixed (run
record "The IR script's race on its extracted parasitics"), and the
hand-off views, chain description and documents renewed for the new
layout.

Record runs
-----------

Three runs renewed ``runs/signoff.csv`` before the release. Each ran in
the development build, where every stage was up to date.

.. list-table::
   :header-rows: 1

   * - Command and commit
     - Sign-off
     - Project scripts
     - What followed
   * - ``make signoff SIGNOFF_FLAGS=--record`` at 5eeac14
     - ``SIGNOFF PASS``, 31 passed
     - ``make figures`` failed: utilization 56.063%
     - setup repair at global route held to the paths under its margin
       (d4dc4b0)
   * - ``make signoff SIGNOFF_FLAGS=--record`` at d3e7adb
     - ``SIGNOFF PASS``, 31 passed
     - ``make figures`` failed: core data transition 1.801 ns
     - the ECO's transition repair (bd1fbc4)
   * - ``signoff run ... --only slack,placement --record`` at bd1fbc4
     - both checks passed, setup +0.848 ns, hold +0.121 ns
     - ``make figures`` with its slow-corner SPEF passed (utilization
       55.915%, core transitions 1.392 ns and 0.290 ns)
     - the release run

The ECO's repair changed 12 cells and the slack, so the last record run
renewed the figures of the two checks that it touches. The others
(bench, cell counts, wire length, power, constrained and excepted
endpoints) are those of the run at d3e7adb, and the release run's record
check held all of them.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
acfae0a, placed where the lock check compares the locked limits and the
locked bench, with an empty build folder, took 72 minutes from synthesis
to the last script. Its routed DEF, routed netlist and SPEF are byte for
byte those of the development build at bd1fbc4, on which the record's
slack and placement figures were taken. The sign-off command ended:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        84 of 84 items passed, 333 s
   PASS  ir           2 of 2 items passed, 986 s
   PASS  mutants      2 of 2 items passed, 1640 s
   PASS  drc          3 of 3 items passed, 2153 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 911 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  lvs          26 of 26 items passed, 2488 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 545 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS morioka_irt: 32 passed; not applicable: frozen, levels

``signoff/pending`` is empty. Every project script then passed on the
routed netlist:

.. list-table::
   :header-rows: 1

   * - Script
     - Release 1.1
     - Release 1.0
   * - ``make scan``
     - 199,448 bits, 0 mismatches, 0 slot errors, 0 pad errors
     - the same
   * - ``make bist``, ``make bist-fault``
     - every answer of the BIST file; planted fault 0x008
     - the same
   * - ``make xcheck``
     - 0 of 22 outputs unknown, RTL and synthesized netlist
     - the same
   * - ``make shift-power``
     - 35.78 mW shift against 82.29 mW full load (core)
     - 35.03 mW and 82.17 mW
   * - ``make ir-drop``
     - VDD 0.360%, VSS 0.457% at 1.25 times full load; largest pad
       21.94 mA, 7.31% of the ring's DC limit
     - VDD 0.392%, VSS 0.323%; 22.20 mA, 7.30%
   * - ``make figures``
     - insertion 3.171 ns, hold buffers 1.283%, utilization 55.915%,
       core transitions 1.392 ns data and 0.290 ns clocks
     - 3.179 ns, 1.303%, 55.941%, 1.413 ns and 0.302 ns
   * - ``make check-pinout``, ``make check-pinout-swapped``
     - 73 pads and 4 corners match; the swapped case fails as it must
     - the same

Sign-off's own figures, with release 1.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - setup slack, every mode and corner
     - +0.848 ns (func); capture +8.711 ns, shift +3.521 ns
     - +0.607 ns; +9.517 ns, +3.326 ns
   * - hold slack, every mode and corner
     - +0.121 ns (capture); func +0.131 ns, shift +0.141 ns
     - +0.074 ns; +0.092 ns, +0.099 ns
   * - power at the workload
     - 84.9 mW
     - 84.3 mW
   * - IR drop at the workload's power
     - 0.240% (2.88 mV)
     - 0.239% (2.87 mV)
   * - ``clk_core`` and ``clk_rmii`` mean arrival, slow corner
     - 2.85 ns and 1.85 ns
     - 2.67 ns and 1.69 ns
   * - placed cells, cell area
     - 66,786, 1,182,114 um2
     - 67,049, 1,183,141 um2
   * - wire length
     - 5.12 m
     - 4.68 m
   * - coverage, mutants
     - 97.4% and 96.0%; 90% and 95%
     - the same

``make ir-drop`` passed here with each mode extracting into a SPEF of its
own. Before the fix, a user's clean run on commit b38a530 had failed in
it when one mode read the shared SPEF while the other wrote it. Six
retries of the fixed script on the release 1.0 layout all passed with
identical figures, and the old script failed every time that one mode
was started 5 to 15 s after the other (run record "The IR script's race
on its extracted parasitics").

The mean clock arrivals rose by 0.18 and 0.16 ns. The core's latest flop
still sees its clock 3.171 ns after the pad, against the 3.5 ns limit.

Built files
-----------

The netlist, SPEF and GDS stay build outputs. Those of the release run:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``morioka_irt.v``, routed netlist
     - 10,092,316
     - ``188bd3364023a6e13c7cf18012f0915ae8328f6a62ee63a14c2776fb95929cf6``
   * - ``morioka_irt.spef``
     - 117,769,122
     - ``2c8f9af37d4aa2ff2d8178203f0147b6bcc4ae57276b7ff27fcd3be7de847405``
   * - ``morioka_irt.gds``
     - 166,807,954
     - ``8ab27ad6b8a42d00868be22539d0bfee115bfd78f468919ad98b20f90ca11fec``

The GDS carries the date of its streaming in its headers, so another
build of the same commit gives the same size and shapes but another
digest.

Extra DRC rules
---------------

The kit's extra rules ran in a run of their own in the background,
``signoff run signoff/morioka_irt.toml --only drc -D deck_rules=extra -j 6``
on the development build at bd1fbc4, whose routed DEF is byte for byte
the release run's (the GDS differs only in the dates of its headers). It
took 92 minutes beside the release run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5523 s
           note: not counted: 911 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The deck's own reports of its six extra rule sets hold 0 markers, as on
release 1.0's layout (run record "TopVia2 under the core supply bond
pads"). Two earlier runs of the extra rules, on the GDS of the layouts at
acede76 and d3e7adb, were stopped once those layouts were superseded.
