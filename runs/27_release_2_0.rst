Release 2.0
===========

Release 2.0 signs the chip off at a 6.0 ns core clock (166.67 MHz) on
release 1.2's RTL, die, pad ring, pinout and floorplan, so that one layout
serves the 166.67 MHz and 133.33 MHz grades. It adds 448 spare cells in
16 groups (run record "Spare cells for metal-only changes"), stitches the
scan chains so that each ends next to its scan-out pad (run record "Scan
chains that end at their scan-out pads"), and catches release 1.2's
mutant 19 with an SRAM enable check in development runs (run record "SRAM
enables in reset, checked at the macro pins"). How 6.0 ns was closed is
in run record "Closing timing at 6.0 ns on the frozen outline".

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` at commit 9cf19d3, in the
development build, where every stage was up to date, took 61 minutes and
ended in ``SIGNOFF FAIL morioka_irt (not signed off): 30 passed; failed:
drc``. Every check but the DRC passed, and every project script passed.
The DRC failed on the fill alone: leftover fill pieces of up to 9.58 um,
taken in to lift the Metal2 density of two middle-band windows, broke the
rule that no filler reaches past a 5 um box (MxFil.a2, 13,952 to 47,281
markers on each of Metal1 to Metal5). Commit 411f8c4 went back to pieces of at
most 4.58 um and gave Metal2 squares of 3.0 um on a 3.5 um pitch instead,
which lifted the lowest window that the deck steps to 27.7%. That change
touches only the GDS, so the record run's 21 figures, which commit
8ec596e holds in ``runs/signoff.csv``, are those of the released layout:
setup +0.181 ns, hold +0.108 ns, power 102.4 mW.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
bcaafec, placed where the lock check compares the locked limits, with an
empty build folder, took 59 minutes from synthesis to the last script.
Its routed DEF, routed netlist and SPEF are byte for byte those of the
development build at 9cf19d3, on which the record was taken. The sign-off
command ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      12 of 12 items passed, 0 s
   PASS  slack        84 of 84 items passed, 309 s
   PASS  power        5 of 5 items passed, 515 s
   PASS  ir           2 of 2 items passed, 810 s
   PASS  mutants      2 of 2 items passed, 1413 s
           note: survivor 19 (all): rtl/bist_collar.sv:35: u_core.u_buffer.u_bank4.u_collar.read is never reset
   PASS  drc          3 of 3 items passed, 1639 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 911 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  lvs          26 of 26 items passed, 1886 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 416 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS morioka_irt: 32 passed; not applicable: frozen, levels

``signoff/pending`` is empty. Every project script then passed on the
routed netlist:

.. list-table::
   :header-rows: 1

   * - Script
     - Release 2.0
     - Release 1.2
   * - ``make scan``
     - 199,944 bits, 0 mismatches, 0 slot errors, 0 pad errors, from the
       release 2.0 chain description
     - 199,944 bits, 0 mismatches
   * - ``make bist``, ``make bist-fault``
     - every answer of the BIST file at 6.0 and at 7.5 ns; planted fault
       0x008 at 6.0 ns
     - every answer at 7.5 ns; 0x008
   * - ``make xcheck``
     - 0 of 22 outputs unknown, RTL and synthesized netlist
     - the same
   * - ``make shift-power``
     - 36.01 mW shift against 100.79 mW full load at 6.0 ns (core)
     - 35.82 mW and 81.15 mW at 7.5 ns
   * - ``make ir-drop``
     - VDD 0.467%, VSS 0.470% at 1.25 times full load; largest pad
       27.34 mA, 8.78% of the ring's DC limit
     - VDD 0.501%, VSS 0.328%; 21.41 mA, 7.00%
   * - ``make figures``
     - insertion 3.386 ns, hold buffers 1.288%, utilization 55.944%
       (spare cells aside), core transitions 1.122 ns data (limit 1.2 ns)
       and 0.281 ns clocks
     - 2.997 ns, 1.263%, 55.940%, 1.404 ns (limit 1.5 ns) and 0.277 ns
   * - ``make check-pinout``, ``make check-pinout-swapped``
     - 73 pads and 4 corners match; the swapped case fails as it must
     - the same

Sign-off's own figures, with release 1.2's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, 6.0 ns
     - Release 1.2, 7.5 ns
   * - setup slack, every mode and corner
     - +0.181 ns (func); capture +10.010 ns, shift +4.088 ns
     - +0.682 ns; +9.825 ns, +3.328 ns
   * - hold slack, every mode and corner
     - +0.108 ns in each mode
     - +0.108 ns (capture); func +0.118 ns, shift +0.124 ns
   * - power at the workload
     - 102.4 mW
     - 83.0 mW
   * - IR drop at the workload's power
     - 0.298% (3.58 mV)
     - 0.240% (2.88 mV)
   * - ``clk_core`` and ``clk_rmii`` mean arrival, slow corner
     - 2.95 ns and 2.08 ns
     - 2.65 ns and 2.00 ns
   * - cells after synthesis, placed cells, cell area
     - 54,019, 66,824, 1,188,971 um2 (spare cells included)
     - 55,401, 67,184, 1,183,125 um2
   * - wire length
     - 5.31 m
     - 5.27 m
   * - coverage, mutants
     - 97.5% and 96.2%; 26 of 30 and 19 of 20
     - 97.5% and 96.2%; 26 of 30 and 19 of 20
   * - bench at 6.0 and 8.0 ns
     - decisions 4 and 4, window latency 1 and 1, smallest non-IRT
       margin 402 and 107 ns
     - the same

Power at 133.33 MHz on the release 2.0 layout, from ``POWER_CORE_NS=7.5
make shift-power WORKLOAD_PERIOD_NS=7.5 TEST_DIR=build/tests133`` on the
development build of 9cf19d3, is 81.42 mW at full load and 36.12 mW in
shift, against release 1.2's 81.15 and 35.82 mW: the faster grade costs
a 133 MHz part 0.3% of its power.

The release counts the chip bench alone, which leaves mutant 19 and
release 1.1's four survivors (26 of 30). The record run, which also
counts the extra bench with the SRAM enable check, caught 27 of 30, with
mutant 19 among the caught.

Built files
-----------

The netlist, SPEF and GDS stay build outputs. Those of the release run:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``morioka_irt.v``, routed netlist
     - 10,064,015
     - ``f25ea9dbb7678f5e4ee17216b2b3fda9476eafa8d0415d3839f92f012a463df6``
   * - ``morioka_irt.spef``
     - 119,598,426
     - ``aca7b29dfbbe5f72c32f37ed80c0e4d5ea9ab563b83d311e3eeef30823e03ac1``
   * - ``morioka_irt.gds``
     - 167,813,830
     - ``3874c1db217cf265a71cf82c72df32be646118c6a8d812ec28db74646bad891d``

The GDS carries the date of its streaming in its headers, so another
build of the same commit gives the same size and shapes but another
digest.

Extra DRC rules
---------------

The kit's extra rules ran in a run of their own in the background,
``signoff run signoff/morioka_irt.toml --only drc -D deck_rules=extra -j 4``
on the development build's GDS with the release's fill (commit 411f8c4
and later), whose routed DEF is byte for byte the release run's (the GDS
differs only in the dates of its headers). It took 70 minutes beside the
release run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4225 s
           note: not counted: 911 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The deck's six reports of the extra rules (``drc/extra0`` to ``extra5``)
hold 0 markers, and so do those of the front-end, well and density
rules. The 911 Pad.fR markers are in the back-end report, as in every
earlier release.
