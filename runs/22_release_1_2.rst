Release 1.2
===========

Release 1.2 makes the chip's function right at every core period from
6.0 to 8.0 ns. The byte time of the non-IRT gap rule is the ring register
``BYTE_TIME`` (reset 11, so a part set up as in release 1.1 behaves as
before), the model and the bench take their planning values from their
period and run at 6.0 and 8.0 ns as well (run record "Byte time in the
bench, and runs at 6.0 and 8.0 ns"), and the layout was made again from
the new RTL with release 1.1's floorplan, port regions and flow, with one
ECO change (run record "The byte-time register in the layout, and the
room left in the outline"). Timing is signed off at 7.5 ns only.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` at commit e948bb1, in the
development build, where every stage was up to date, ended in ``SIGNOFF
PASS morioka_irt: 31 passed; not applicable: frozen, levels, record``,
and every project script passed. It wrote 21 figures to
``runs/signoff.csv``, the bench's figures at 6.0 and 8.0 ns among them,
which commit 731a290 holds.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
731a290, placed where the lock check compares the locked limits, with an
empty build folder, took 38 minutes from synthesis to the last script.
Its routed DEF, routed netlist and SPEF are byte for byte those of the
development build at e948bb1, on which the record was taken. The sign-off
command ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 0 s
   PASS  slack        84 of 84 items passed, 220 s
   PASS  ir           2 of 2 items passed, 550 s
   PASS  mutants      2 of 2 items passed, 991 s
           note: survivor 22 (all): rtl/clock_gate.sv:8: u_core.u_clock_control.u_gate_core2.enable stuck at 1 at pin GATE of u_core.u_clock_control.u_gate_core2.u_cell
   PASS  drc          3 of 3 items passed, 1099 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 911 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  lvs          26 of 26 items passed, 1223 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 284 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS morioka_irt: 32 passed; not applicable: frozen, levels

``signoff/pending`` is empty. Every project script then passed on the
routed netlist:

.. list-table::
   :header-rows: 1

   * - Script
     - Release 1.2
     - Release 1.1
   * - ``make scan``
     - 199,944 bits, 0 mismatches, 0 slot errors, 0 pad errors
     - 199,448 bits, 0 mismatches
   * - ``make bist``, ``make bist-fault``
     - every answer of the BIST file; planted fault 0x008
     - the same
   * - ``make xcheck``
     - 0 of 22 outputs unknown, RTL and synthesized netlist
     - the same
   * - ``make shift-power``
     - 35.82 mW shift against 81.15 mW full load (core)
     - 35.78 mW and 82.29 mW
   * - ``make ir-drop``
     - VDD 0.501%, VSS 0.328% at 1.25 times full load; largest pad
       21.41 mA, 7.00% of the ring's DC limit
     - VDD 0.360%, VSS 0.457%; 21.94 mA, 7.31%
   * - ``make figures``
     - insertion 2.997 ns, hold buffers 1.263%, utilization 55.940%,
       core transitions 1.404 ns data and 0.277 ns clocks
     - 3.171 ns, 1.283%, 55.915%, 1.392 ns and 0.290 ns
   * - ``make check-pinout``, ``make check-pinout-swapped``
     - 73 pads and 4 corners match; the swapped case fails as it must
     - the same

Sign-off's own figures, with release 1.1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - setup slack, every mode and corner
     - +0.682 ns (func); capture +9.825 ns, shift +3.328 ns
     - +0.848 ns; +8.711 ns, +3.521 ns
   * - hold slack, every mode and corner
     - +0.108 ns (capture); func +0.118 ns, shift +0.124 ns
     - +0.121 ns; +0.131 ns, +0.141 ns
   * - power at the workload
     - 83.0 mW
     - 84.9 mW
   * - IR drop at the workload's power
     - 0.240% (2.88 mV)
     - 0.240% (2.88 mV)
   * - ``clk_core`` and ``clk_rmii`` mean arrival, slow corner
     - 2.65 ns and 2.00 ns
     - 2.85 ns and 1.85 ns
   * - cells after synthesis, placed cells, cell area
     - 55,401, 67,184, 1,183,125 um2
     - 54,957, 66,786, 1,182,114 um2
   * - wire length
     - 5.27 m
     - 5.12 m
   * - coverage, mutants
     - 97.5% and 96.2%; 26 of 30 and 19 of 20
     - 97.4% and 96.0%; 27 of 30 and 19 of 20
   * - bench at 6.0 and 8.0 ns
     - decisions 4 and 4, window latency 1 and 1, smallest non-IRT
       margin 402 and 107 ns
     -

The setup and hold losses against release 1.1 are explained at their
cause in run record "The byte-time register in the layout, and the room
left in the outline": the worst setup path is of release 1.1's kind, from
the scheduler's one-hot choice to ``r_profinet``, with two long nets on
small drivers, and both slacks stay above release 1.0's (+0.607 ns and
+0.074 ns).

Mutants
-------

The release run caught 26 of 30 mutants over all modules and 19 of 20 in
control logic, one fewer over all modules than release 1.1. The new
survivor is mutant 19, ``u_core.u_buffer.u_bank4.u_collar.read`` without
its reset. The flag is loaded from ``bist_read`` at every clock, so
without its reset it keeps its value only while ``rst_n`` is low, where
it can hold that SRAM's ``A_BIST_MEN`` high while its ``A_BIST_EN`` is
reset low, so the macro takes no BIST access. The compare behind it
(``check_macro``, ``check_register``) is reset, and ``bist_fail`` is
cleared while the collar is not active, so no pin can show it. Release
1.1's sign-off set this mutant aside by a proof of that kind. In the
bench run of release 1.2 (run record "Byte time in the bench, and runs at
6.0 and 8.0 ns"), in the record run and in the release run the proof
ended at sign-off's CPU limit of 20 s with no answer
(``mutants/proofs/proof19.log`` is empty), so it stays a survivor. The
other four survivors are release 1.1's. The draw contains no mutant of
the byte-time logic; six mutants of it made by hand are each caught by
the bench (run record "Byte time in the bench, and runs at 6.0 and 8.0
ns").

Built files
-----------

The netlist, SPEF and GDS stay build outputs. Those of the release run:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``morioka_irt.v``, routed netlist
     - 10,118,729
     - ``5ec67dcfe17cbdef589b65595e0ef5d93a1a41f74cd5714bdbe1fb0ad322d38d``
   * - ``morioka_irt.spef``
     - 120,538,498
     - ``ccae0bf21507ffd66467b03a37b311152a704d760b7bc8749bc656f0fc0330e0``
   * - ``morioka_irt.gds``
     - 167,271,538
     - ``5c6aece229c49f3b83ddb85f8c6a8abe4d756bc1bc353ad7f0ed193a47edf030``

The GDS carries the date of its streaming in its headers, so another
build of the same commit gives the same size and shapes but another
digest.


Extra DRC rules
---------------

The kit's extra rules ran in a run of their own in the background,
``signoff run signoff/morioka_irt.toml --only drc -D deck_rules=extra -j 2``
on the development build at e948bb1, whose routed DEF is byte for byte
the release run's (the GDS differs only in the dates of its headers). It
took 103 minutes beside the record and release runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6181 s
           note: not counted: 911 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The deck's own report of the extra rules (``drc/extra.lyrdb``) holds 0
markers, and so do those of the front-end, well and density rules. The
911 Pad.fR markers are in the back-end report, as on releases 1.0 and
1.1.
