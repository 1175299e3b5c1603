TopVia2 under the core supply bond pads
=======================================

The kit's extra DRC rules, run on the frozen GDS, left 12,290 markers of
two recommended rules, all of them inside the bond pads of the ten core
supply pads (five VDD, five VSS). Neither rule is counted by sign-off, and
the frozen run passed with 0 counted markers. The fix below was made on
a copy of the frozen build and then taken into release 1.0 (run record
"Release 1.0"), whose own sign-off covers what this record did not run.

.. list-table:: Frozen extra-rule report (``extra0.lyrdb``)
   :header-rows: 1

   * - Rule
     - Text
     - Markers
   * - Pad.kR
     - TopVia2 under Pad not allowed (TopVia2 may be damaged during
       packaging process)
     - 10,890
   * - Pad.gR
     - Min. recommended TopMetal1 (within dfpad) enclosure of TopVia2 = 1.40
     - 1,400

Cause
-----

Each VDD and VSS bond pad held a 35 by 35 TopVia2 array
(``via6_7_70000_70000_35_35_1960_1960``) as big as the pad. The bond pad
cell's pin covers every layer from Metal2 to TopMetal2, and the bond pads
are on VDD and VSS, so a grid pass that joins TopMetal1 to TopMetal2
wherever both carry the net finds a 70 um overlap there. We counted the
TopVia2 vias inside a bond pad after each ``pdngen`` call of
``flow/power.tcl``, in a copy of the power stage. The first pass (core
ring, straps and SRAM grids, with ``-connect_to_pads``) makes none. The
second pass, which has ``define_pdn_grid -existing`` and
``add_pdn_connect -layers {TopMetal1 TopMetal2}`` and is meant to put
vias where the pad straps cross the ring, makes all ten.

Fix
---

The bond pads' pins are taken off VDD and VSS for the second pass and put
back right after it (commit d1a546a). The pad cells keep their straps to
the ring, and the vias at the crossings are made as before. At the power
stage the VDD and VSS wires went from 91,592 boxes to 91,582, and a sorted
comparison of the two lists showed exactly the ten arrays gone.

The copy of the frozen build was rebuilt from the power stage with
``make -o build/synth/morioka_irt.v -o build/pnr/1_floorplan.odb
-o build/pnr/2_scan.odb eco gds`` (13 minutes). The ``-o`` options are
needed because the comment change to ``constraints/margins.sdc`` in commit
2f9fd24 alters that file's digest, and a plain ``make eco gds`` on the
frozen build reruns synthesis and every stage after it. The rebuilt
``final.def`` differs from the frozen one in 27 lines, all of them the ten
arrays, their via definition and the order of the connections in the
VDD and VSS statements. The routed netlist and ``morioka_irt.spef`` are
byte for byte the frozen ones, so timing is unchanged and was not run
again.

Results
-------

TopVia2 shapes inside the passivation openings of ``final.gds`` were
counted with KLayout (a script of our own, not in the repository), by
the cell that draws them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (e3232ef)
     - Rebuilt (d1a546a)
   * - TopVia2 of the grid inside a passivation opening (Passiv)
     - 10,890 in 10 openings
     - 0
   * - TopVia2 of the grid inside a pad marker (dfpad)
     - 12,250 in 10 pads
     - 0
   * - TopVia2 of the kit's bond pad cell inside an opening
     - 10,512 (144 in each of the 73)
     - 10,512
   * - sign-off ``grid``
     - pass
     - pass, 11 of 11 items
   * - sign-off ``ir``, VDD
     - 2.86 mV, 0.238%
     - 2.87 mV, 0.239%
   * - sign-off ``ir``, VSS
     - 2.65 mV, 0.221%
     - 2.66 mV, 0.222%
   * - sign-off ``lvs``
     - pass
     - pass, 26 of 26 items, 0 opens and 0 shorts
   * - sign-off ``drc``, main deck
     - 0 counted markers, 911 Pad.fR noted
     - 0 counted markers, 911 Pad.fR noted
   * - extra rules, Pad.kR and Pad.gR
     - 10,890 and 1,400
     - not finished (see below)

The 10,890 grid vias inside the openings are the Pad.kR markers one for
one, and the 35 by 35 arrays lie whole inside the pad markers. The kit's own
bond pad cell has TopVia2 under every opening, signal pads included, but
sign-off checks it as a black box. The frozen figures are those of the
freeze run's sign-off and extra-rule reports. The rebuilt ones come from
``signoff run signoff/morioka_irt.toml --only grid,ir,lvs -j 2 --out
build/signoff/bondvia`` at commit d1a546a and from the DRC runs below.
LVS took 40 minutes at ``-j 2``.

.. code-block:: text

   PASS  grid         11 of 11 items passed, 134 s
   PASS  ir           2 of 2 items passed, 863 s
   PASS  lvs          26 of 26 items passed, 2372 s

The main deck ran with ``signoff run signoff/morioka_irt.toml --only drc
-j 2 --out build/signoff/bondvia_drc_main`` and, as on the frozen layout,
noted the 911 Pad.fR markers where the bond pads meet their pad cells.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2281 s
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

IR analysis
-----------

The IR script puts its sources on the bond pads, and we expected it to
lose them with the arrays. It does not. Without the array the bond pad still
joins the grid on every layer from Metal2 to TopMetal2, where it abuts the
pad cell's own supply pin, and the analysis joins a cell's pin shapes
inside the cell. The source placement is therefore kept. For
``u_pad_vdd_east0`` at full load the current leaving the bond pad shifts
from TopMetal2 and TopMetal1 to the lower layers, and the total stays the
same.

.. list-table:: Current across the outline of ``IO_BOND_u_pad_vdd_east0``, full load (mA)
   :header-rows: 1

   * - Layer
     - Frozen
     - Rebuilt
   * - TopMetal2
     - 9.85
     - 9.65
   * - TopMetal1
     - 2.98
     - 2.62
   * - Metal5
     - 0.27
     - 0.46
   * - Metal4
     - 0.29
     - 0.50
   * - Metal3
     - 0.12
     - 0.21
   * - Metal2
     - 0.07
     - 0.13
   * - sum
     - 13.59
     - 13.57

Both runs below use the same activity files, those of the frozen build
(82.2 mW at full load and 34.9 mW in shift). The record "Static IR drop
in both modes, pad currents and DC limits" used other activities (75.5 mW
at full load), so its figures are not comparable with these. The frozen
column is ``tests/power/ir_drop.py`` at e3232ef on the frozen
``final.def``, and the rebuilt one is ``make ir-drop -o build/pnr/final.def
-o build/tests/power/shift.tcl -o build/tests/power/workload.tcl`` at
c7b1a9b, whose IR scripts are unchanged from e3232ef.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - Rebuilt
   * - VDD drop, full load
     - 3.74 mV
     - 3.76 mV
   * - VSS drop, full load
     - 3.09 mV
     - 3.10 mV
   * - VDD at 1.25 times full load
     - 4.68 mV, 0.390%
     - 4.70 mV, 0.392%
   * - VSS at 1.25 times full load
     - 3.86 mV, 0.322%
     - 3.88 mV, 0.323%
   * - VDD drop, shift
     - 1.84 mV
     - 1.84 mV
   * - VSS drop, shift
     - 1.28 mV
     - 1.29 mV
   * - largest pad current, at 1.25 times
     - 22.22 mA (``u_pad_vdd_south0``)
     - 22.20 mA (``u_pad_vdd_south0``)
   * - pads against the load, each rail and mode
     - 68.49 of 68.50 mA, 29.07 of 29.08 mA
     - 68.49 of 68.50 mA, 29.07 of 29.08 mA
   * - largest pad current against the ring's limit
     - 7.29%
     - 7.30%

Every pad current moved by 0.05 mA or less, and the worst pins are the
same in all four cases.

A supply pad cut off the grid
-----------------------------

The fault ``open_supply_pad`` stopped working on the rebuilt layout,
because its builder demanded a grid shape on the bond pad::

   no grid shape or port of VDD lies on IO_BOND_u_pad_vdd_east0

The builder now takes the bond pad's pin and the chip port's shape off the
rail and removes grid shapes there only where it finds them (commit
c7b1a9b). It also reads the bond pad's connection from a continuation
line, since the rebuilt DEF lists the VDD and VSS connections over two
lines. We ran the builder and then ``tests/power/ir_drop.py`` on a copy
of the rebuilt ``final.def``, as the fault's command does.

.. code-block:: text

   build/before/open_pad/final.def: bond pad IO_BOND_u_pad_vdd_east0 taken off VDD, and the shapes of VDD on it (0 of the grid, 1 of the port)
   WARNING: bond pad IO_BOND_u_pad_vdd_east0 of u_pad_vdd_east0 is on none, not on VDD
   FAIL: the VDD pad currents in full load add up to 54.78 mA, not the load's 68.50 mA
   FAIL: supply pad u_pad_vdd_east0 carries no current on VDD in full load (0.00 mA)
   FAIL: the VDD pad currents in shift add up to 23.22 mA, not the load's 29.08 mA
   FAIL: supply pad u_pad_vdd_east0 carries no current on VDD in shift (0.00 mA)

On the frozen DEF the new builder takes off one grid shape and one port
shape, as the old one did. As before, the drop alone does not show the
fault (4.69 mV on VDD at 1.25 times), because the analysis moves a source
that lands on no shape to the nearest node.

Not run
-------

The kit's extra rules did not finish on the rebuilt GDS. We started
``signoff run signoff/morioka_irt.toml --only drc -D deck_rules=extra -j 2
--out build/signoff/bondvia_drc``, and at ``-j 2`` sign-off ran the whole
extra deck as one single-threaded job, where the frozen extra-rule run had
it in six parts. Those parts took 87 minutes for the largest and about
3.3 hours together, so we stopped the job after 45 minutes.
Pad.kR and Pad.gR were therefore not run again by the deck, and the
KLayout count above stands in for them.

The sign-off ``faults`` group was not run, so ``open_supply_pad`` was
checked by hand as above and not by sign-off. Timing, antenna and the
other sign-off groups were not run on the rebuilt layout, whose routed
netlist and parasitics are unchanged.

Extra rules on the release layout
---------------------------------

The extra rules then ran whole on the rebuilt GDS of this record, whose
routed DEF is byte for byte that of the release run (the two GDS files
differ only in the dates of their library and cell headers):

.. code-block:: text

   signoff run signoff/morioka_irt.toml --only drc -D deck_rules=extra -j 4

   PASS  drc          3 of 3 items passed, 6242 s
           note: not counted: 911 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

   extra0.log: Number of DRC errors for maximum rule set: 0

The maximum rule set took 4,967 s and found no marker, so Pad.kR and
Pad.gR are gone. The five other parts of the extra rules, the front-end,
wells and density decks found none either, and the main back-end deck
only the 911 Pad.fR markers that sign-off notes.
