Release 2.1
===========

Release 2.1 is release 2.0's chip with ``sync_out`` stretched from eight
to ten core cycles by a metal-only ECO: one flop and seven gates taken
from the spare cells of group 12, twenty nets routed again on Metal1 to
Metal3, and no cell added, removed, resized or moved. The change and its
tests are in run record "sync_out stretched to ten core cycles", the
layout in run record "The metal ECO of release 2.1". Release 2.0's RTL,
bench, model and scripts are unchanged, and one ``make signoff`` builds
and signs off both.

Record run
----------

The ECO's configuration ran whole with ``--record`` at commit ab1b98e in
the development build, where release 2.0's stages were release 2.0's
layout, took 37 minutes and ended in ``SIGNOFF PASS morioka_irt_eco: 32
passed; not applicable: levels, record``. Its 22 figures went into
``runs/signoff.csv`` (commit 273981e). Release 2.0's rows are those of
its own record run at 9cf19d3.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
390b102, placed where the lock check compares the locked limits, with an
empty build folder, took 90 minutes from synthesis to the last script of
release 2.1. It built release 2.0's layout first: its routed netlist and
SPEF are byte for byte release 2.0's release run's, and its routed DEF
is the development build's. Then came the ECO stage, the ECO's GDS and
hand-off views and the mask comparison. The sign-off command ended, for
release 2.0:

.. code-block:: text

   PASS  rebuilt      12 of 12 items passed, 0 s
   PASS  slack        84 of 84 items passed, 192 s
   PASS  mutants      2 of 2 items passed, 1098 s
   PASS  drc          3 of 3 items passed, 1268 s
   PASS  lvs          26 of 26 items passed, 1703 s
   PASS  faults       7 of 7 items passed, 322 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS morioka_irt: 32 passed; not applicable: frozen, levels

and for release 2.1:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 0 s
   PASS  bench        17 of 17 items passed, 35 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  slack        84 of 84 items passed, 142 s
   PASS  frozen       22 of 22 items passed, 228 s
   PASS  gatesim      24 of 24 items passed, 414 s
   PASS  rtl          6 of 6 items passed, 722 s
   PASS  mutants      2 of 2 items passed, 1077 s
           note: survivor 2 (all): build/eco/src/rtl/port_rmii_tx.sv:61: ...
           note: survivor 19 (all): build/eco/src/rtl/bist_collar.sv:35: u_core.u_buffer.u_bank4.u_collar.read is never reset
           note: survivor 22 (all): build/eco/src/rtl/clock_gate.sv:8: ...
           note: survivor 30 (all): build/eco/src/rtl/sram_256x48.sv:35: ...
           note: survivor 99 (control): build/eco/src/rtl/engine_pipeline.sv:1506: ...
   PASS  drc          3 of 3 items passed, 1277 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 911 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  lvs          26 of 26 items passed, 1554 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       2 of 2 items passed, 134 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS morioka_irt_eco: 33 passed; not applicable: levels

``signoff/pending`` is empty. The mask comparison ended ``MASKS PASS: 5 of
21 masks changed (Metal1 Metal2 Metal3 Via1 Via2), no front-end or frozen
one``, and every project script passed on both layouts:

.. list-table::
   :header-rows: 1

   * - Script
     - Release 2.1
     - Release 2.0, the same run
   * - ``make scan``
     - 199,944 bits, 0 mismatches, 0 slot and 0 pad errors, from release
       2.0's chain description
     - the same
   * - ``make bist``, ``make bist-fault``
     - every answer at 6.0 and 7.5 ns; planted fault 0x008
     - the same
   * - ``make xcheck``
     - 0 of 22 outputs unknown, patched RTL and its synthesis
     - 0 of 22, RTL and synthesis
   * - ``make shift-power``
     - 36.02 mW shift against 100.80 mW full load (core)
     - 36.01 mW against 100.79 mW
   * - ``make ir-drop``
     - VDD 0.467%, VSS 0.470%, pad current 8.79% of the ring's limit
     - VDD 0.467%, VSS 0.470%, 8.78%
   * - ``make figures``
     - insertion 3.386 ns, hold buffers 1.288%, utilization 55.944%,
       core transitions 1.122 ns and 0.281 ns
     - the same
   * - ``make check-pinout``
     - 73 pads and 4 corners match
     - the same, and the swapped case fails

Release 2.1 beside release 2.0
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0
     - Why it moved
   * - ``sync_out`` pulse
     - 10 cycles
     - 8 cycles
     - the change
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - not applicable
     -
   * - masks changed
     - 5 of 21
     - not applicable
     -
   * - setup, hold
     - +0.181 ns, +0.108 ns
     - the same
     - did not move: the worst paths are elsewhere, and every one of the
       84 slack items reads the same path and slack
   * - power (sign-off)
     - 102.39 mW
     - 102.38 mW
     - mostly the new flop's clock pin, which switches every cycle (clock
       power +0.002 mW, cells' internal power +0.009 mW); the new logic
       itself switches only at cycle starts
   * - wire length, vias
     - 5,310,192 um, 553,505
     - 5,308,398 um, 553,392
     - the twenty nets' new wiring against their old
   * - timed endpoints
     - 120,667
     - 120,660
     - the new flop's pins
   * - cells after synthesis
     - 53,623
     - 54,019
     - synthesis of the patched RTL, mapped afresh; the layout's cells are
       release 2.0's
   * - line and branch coverage
     - 97.531%, 96.220%
     - 97.526%, 96.216%
     - five new lines and one new branch, all covered
   * - mutants (release count)
     - 26 of 30, 19 of 20
     - the same
     - the same draw and survivors
   * - faults
     - 2 of 2
     - 7 of 7
     - the ECO's configuration holds the mask comparison's faults; the
       others stay in release 2.0's
   * - IR drop at the workload (sign-off)
     - VDD 0.298%, VSS 0.283%
     - VDD 0.298%, VSS 0.283%
     - did not move

Built files
-----------

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - release 2.1 routed netlist (``build/eco/pnr/morioka_irt.routed.v``)
     - 10,065,010
     - 16409041473fdd934e19e7df16b58e33a00a468c1051ca4670faad1ecb69ce09
   * - release 2.1 SPEF (``build/eco/pnr/morioka_irt.spef``)
     - 121,061,271
     - 4d1923c55a1a8f639ac901c658cd09da081aa2fa4342265e155290842a37b2ff
   * - release 2.1 GDS (``build/eco/pnr/final.gds``)
     - 167,831,202
     - 2b9879777d2fcce913b0c2fc1db69039d07d1bae6154e846d1774192b4b8248f
   * - release 2.0 routed netlist, the same run
     - 10,064,015
     - f25ea9dbb7678f5e4ee17216b2b3fda9476eafa8d0415d3839f92f012a463df6
   * - release 2.0 SPEF, the same run
     - 119,598,426
     - aca7b29dfbbe5f72c32f37ed80c0e4d5ea9ab563b83d311e3eeef30823e03ac1
   * - release 2.0 GDS, the same run
     - 167,813,830
     - 5ed1f8a81a7badb1a2f52dea3e17a6641ec14b9e3693281c8f1eedb868fbd0e3

Release 2.0's GDS differs from its release run's in the dates of its
headers only: its size is the same, and the netlist and SPEF digests are
those of run record "Release 2.0".

The kit's extra DRC rules
-------------------------

A release run leaves the kit's extra rules out above 10,000 cells, so
they ran once on release 2.1's GDS in a run of their own, ``signoff run
signoff/morioka_irt_eco.toml -D deck_rules=extra --only drc`` on the
development build's GDS (SHA-256 39f2b2a6...), which took 121 minutes and
passed (``drc 3 of 3``). The deck's reports hold no marker of the extra
rules, of the density or of the front-end and well rules, and the 911
Pad.fR markers where the bond pads meet their pad cells, as in release
2.0. That GDS differs from the release run's in its header dates:
``flow/mask_diff.py`` between the two found 0 of 21 masks changed.

Not run or open
---------------

- Sign-off at 7.5 ns or 8.0 ns; the slower grades rest on the 6.0 ns
  sign-off as in release 2.0.
- No ATPG was run: the cost to scan of the new flop, which is on no
  chain, is stated from the netlist ("Morioka-IRT integration notes",
  Changes since release 2.0).
- Sign-off's mutant draws placed no mutant on the new lines; they were
  tested with mutants made by hand (run record "sync_out stretched to ten
  core cycles").
