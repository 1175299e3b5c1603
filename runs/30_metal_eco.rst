The metal ECO of release 2.1
============================

Release 2.1 puts the ``sync_out`` change of run record "sync_out
stretched to ten core cycles" onto release 2.0's routed chip by changing
metal and via masks only. ``flow/metal_eco.tcl`` reads release 2.0's
routed DEF, connects spare cells and moves two pins, routes the changed
nets alone, and ``flow/eco_splice.py`` writes their wiring into a copy of
the DEF. ``flow/metal_eco_views.tcl`` then writes the ECO's database,
netlist and extraction, and ``flow/eco_fill.py`` the GDS with release
2.0's fill. ``make metal-eco``, ``make eco-gds`` and ``make
eco-handoff`` run them into ``build/eco``, after release 2.0's stages,
and never write into release 2.0's build. The figures below come from
the development build of commit 5aa9f62, whose release 2.0 stages are
release 2.0's layout, unless a line names another run.

Mapping onto spares
-------------------

The patched RTL adds one flop, ``sync_extend``, which is set at the wrap
and held while the count is not zero, and one condition: the count is
done at zero only with ``sync_extend`` clear, and at zero with it set the
count reloads 1. In gates, with the count in ``sync_remaining[2:0]`` and
the wrap as ``w``:

- ``sync_count_nonzero`` = NAND(NOR(count[0], count[1]), NOT count[2])
- ``sync_extend`` next = ``w`` OR (``sync_extend`` AND
  ``sync_count_nonzero``)
- ``sync_done`` = NOT ``sync_count_nonzero`` AND NOT ``sync_extend``

``sync_done`` takes the place of the zero-count net on input A2 of the
two O21AI gates that load ``sync_remaining[0]`` and ``sync_out``, so those
registers, and the ``sync_out`` register driving the pad through its
buffer, are release 2.0's. The rise of ``sync_out`` keeps its edge.

Group 12 is the nearest to the ``sync_out`` register, at (1401.6,
1905.1) um; the next, group 11, has its nearest flop 313 um away.

.. list-table::
   :header-rows: 1

   * - Spare
     - Place (um)
     - From the ``sync_out`` register, straight and along x and y (um)
     - Takes the part of
   * - ``spare_12_21_dfrbp_1``
     - 1616.2, 1750.1
     - 265, 370
     - ``sync_extend``, Q and Q_N
   * - ``spare_12_10_nor2_2``
     - 1619.0, 1735.0
     - 276, 388
     - NOR of count bits 0 and 1
   * - ``spare_12_04_nand2_1``
     - 1629.6, 1731.2
     - 287, 402
     - ``sync_count_nonzero``
   * - ``spare_12_13_a21oi_1``
     - 1638.7, 1735.0
     - 292, 407
     - ``sync_extend`` next, inverted
   * - ``spare_12_00_inv_1``
     - 1640.2, 1727.5
     - 297, 416
     - ``sync_extend`` next
   * - ``spare_12_01_inv_1``
     - 1642.1, 1727.5
     - 299, 418
     - zero count
   * - ``spare_12_05_nand2_1``
     - 1634.4, 1731.2
     - 291, 407
     - ``sync_done``, inverted
   * - ``spare_12_03_inv_4``
     - 1625.8, 1731.2
     - 284, 398
     - ``sync_done``, back to the two O21AI gates

The choices that the mapping had to make:

- The count is decoded again at the group from the three count
  registers' outputs (bit 2 through its existing inverter), and not taken
  from release 2.0's decode, a NOR2B_1 and a NOR2_1. Those are
  single-strength NOR gates, whose rising output into the 80 fF of 390 um
  of wire would take about 1.0 ns at the slow corner (the Liberty
  tables), against the ECO's limit of 1.07 ns. The registers' outputs and
  the inverter take 0.55 to 0.65 ns into the same load.
- The wrap comes from ``net6221``, the branch of its buffer tree nearest
  to the group (80 um), whose wiring is on Metal1 to Metal3. The branches
  that feed the sync logic itself also run on Metal4.
- The clock comes from ``clknet_leaf_405__000992_``, a leaf of the core
  tree behind the same group gate as the ``sync_out`` register, 12 um
  from the flop, which had five sinks and now has six (the fanout limit
  is 8). The reset comes from ``net9436``, a buffer net of the core reset
  tree (the same root as the ``sync_out`` register's reset), 11 um away,
  five loads and now six.
- The group's tie net of its muxes and buffers also runs on Metal4, so a
  first mapping that buffered ``sync_done`` with a ``buf_4`` was dropped
  for the NAND2 and ``inv_4`` above. The A21OI nearest the group's centre
  (``spare_12_12``) left a Metal1 spacing marker against VSS at its pin,
  and its twin ``spare_12_13`` routed clean.

Every spare input left unused stays on its tie net, and the script
stops if one is open. No cell is added, removed, resized or moved, and
the tie cells stay where they are.

Routing the changed nets alone
------------------------------

Twenty nets change their pins: the eight new nets, the four nets that
gain a spare input or the flop (count bits 0 and 1, the bit 2 inverter's
output, ``net6221``), the clock leaf and the reset net, the zero-count net
that loses its two loads, and the four tie nets that lose inputs. They
lose their wires. Every other net's wires and vias become fixed shapes
of that net in a scratch copy of the database, so that the router can
neither move nor reroute them. The router then routed the twenty on
Metal1 to Metal3 (global route with the flow's layer adjustments, then
detailed routing) with no violation:

.. code-block:: text

   ECO nets: 20
   held nets: 67181
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length on LAYER Metal1 = 4 um.
   Total wire length on LAYER Metal2 = 1005 um.
   Total wire length on LAYER Metal3 = 1206 um.
   Total wire length on LAYER Metal4 = 0 um.

The routed wiring of the twenty nets then goes into the edited DEF in
place of their entries, and ``flow/eco_splice.py`` checks that every net
has the same pins in both files. The first attempt wrote the held wiring
back out of the scratch copy and stopped at a router patch of odd width,
which special wiring cannot express (ODB-0465); the held wiring is now
dropped from the scratch copy before it is written, since only the
twenty nets are taken from it. The whole stage takes about a minute.

Antennas: ``check_antennas`` on the ECO's wiring found 0 net and 0 pin
violations, so no repair was needed and no diode was added.

Fill
----

The GDS is merged and sealed as release 2.0's is, and ``flow/eco_fill.py``
then copies release 2.0's fill, every fill cell array and fill piece. On
Metal1 to Metal3, the layers that the new wires are drawn on, a fill
square or piece within the fill spacing (0.42 um) of wiring that release
2.0 does not have is left out, and nothing is filled anew:

.. code-block:: text

   Metal1: 1.1 um2 of new wiring
   Metal2: 182.3 um2 of new wiring
   Metal3: 233.4 um2 of new wiring
   FILL_Metal3: 2 squares left out
   FILL_Metal2: 1 squares left out
   FILL_Metal3: 1 squares left out
   8/22: 0 pieces left out
   10/22: 30 pieces left out
   30/22: 35 pieces left out

Every other layer keeps release 2.0's fill exactly, Activ, GatPoly,
TopMetal1 and TopMetal2 included.

Masks
-----

``make eco-masks`` (``flow/mask_diff.py``) compares the two GDS files
mask by mask. Five masks change, and every front-end and every other
metal mask is release 2.0's:

.. code-block:: text

   Metal1 8/0,8/22 changed 1.633 metal 1406.040 1724.415 1646.065 1900.605
   Metal2 10/0,10/22 changed 424.013 metal 1405.815 1724.375 1650.000 1901.065
   Metal3 30/0,30/22 changed 560.526 metal 1405.775 1723.200 1649.400 1900.600
   Via1 19/0 changed 1.193 metal 1407.265 1724.425 1646.015 1900.595
   Via2 29/0 changed 6.380 metal 1405.825 1725.685 1646.015 1900.595
   MASKS PASS: 5 of 21 masks changed (Metal1 Metal2 Metal3 Via1 Via2), no front-end or frozen one

The changed area counts wires that left as well as wires that came, and
the fill that the new wires displaced. Metal1 changes by the pads of the
vias onto the moved pins and 4 um of wire.

Timing of the new logic
-----------------------

The flow's timing of the ECO's database, with its own extraction scaled
as sign-off scales it (``make metal-eco``, ``build/eco/pnr/10_views.log``):

.. list-table::
   :header-rows: 1

   * - Path
     - Mode, corner
     - Slack (ns)
   * - ``timer[8]`` through the wrap to ``sync_extend`` (the spare flop)
     - func, slow
     - +0.99
   * - ``timer[8]`` through the wrap to ``sync_out``
     - func, slow
     - +1.74
   * - ``sync_extend`` to ``sync_out``
     - func, slow
     - +4.49
   * - ``sync_extend`` to itself, hold
     - every mode, fast
     - +0.17

The clock reaches the spare flop at 2.60 ns and the ``sync_out``
register at 2.57 ns (func, slow corner, the capture edge less the
period). The worst path into the new flop is the wrap, which arrives
through its buffer tree at 7.47 ns of the 8.47 ns required.

The transitions of the changed nets at their loads, with the ECO's
database and the slow-corner SPEF of the record run at ab1b98e, in func
(a short session of the router's timer, worst input pin of each net):

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Transition (ns)
   * - ``sync_remaining[0]``, ``sync_remaining[1]``
     - the count registers (``sdfrbpq_1``)
     - 0.680, 0.669
   * - ``_021121_`` (count bit 2, inverted)
     - ``inv_1``
     - 0.683
   * - ``net6221`` (the wrap)
     - ``buf_1``
     - 0.440
   * - ``sync_done``, back to the two O21AI gates
     - ``inv_4``
     - 0.172
   * - ``sync_count_nonzero``, ``sync_extend``, ``sync_extend_next``
     - spares in the group
     - 0.198, 0.061, 0.090
   * - ``clknet_leaf_405__000992_``, ``net9436``
     - the clock leaf and the reset buffer
     - 0.067, 0.212

All lie under the ECO's 1.07 ns and the specification's 1.2 ns, and
``make core-slew`` on the ECO's layout reads the same worst core
transitions as release 2.0 (1.122 ns data, 0.281 ns clocks).

Sign-off
--------

The ECO's configuration ran whole with ``--record`` at commit ab1b98e in
the development build (37 minutes) and ended in ``SIGNOFF PASS
morioka_irt_eco: 32 passed; not applicable: levels, record``. Frozen
passed 22 of 22 items: ports, netlist (with the ten cells whose pins the
ECO moved excepted), placement, base layers, pins, pin order, outline,
clock tree (the spare flop's clock pin excepted) and every routing layer
from Metal1 to TopMetal2 (with the twenty nets excepted). Every one of
the 84 slack items reads the same slack on the same path as release
2.0's record run at 9cf19d3, since the ECO's paths keep about a
nanosecond or more; the figures that moved are the wire length (+1.8 mm,
5,310,192 um), the vias (+113), the timed endpoints (+7, the new flop)
and the power (102.39 mW against 102.38 mW). Release 2.0's run of the
same figures is that release's record run.

What the trials showed before the final configuration:

- ``[frozen]`` names its changes by cell for the netlist and the clock
  tree and by net for the layers. With the layers of the unchanged masks
  alone, the ECO's nets matched no change and the check failed on the
  unmatched names; keeping every routing layer, with the ECO's nets
  excepted, holds all other wiring on Metal1 to Metal3 too.
- The netlist item showed the two O21AI gates of the sync logic, whose A2
  moved to ``sync_done``, beside the eight spares.

Not run here: the kit's extra DRC rules, which the release record
gives, and sign-off at 7.5 ns or 8.0 ns.
