Spare cells for metal-only changes
==================================

From release 2.0 the chip carries a set of spare cells in its base
layers, so that a late logic fix can be made by changing the metal masks
alone. The cells are ordinary kit cells with every input tied low and
every output left open. A fix rewires the inputs of the spares it needs
away from their tie cell and connects their outputs, and leaves the rest
of the layout where it is.

The spares are made by ``flow/spares.tcl``, which the placement stage
sources right after its timing-driven global placement (3ed21d5). The
layout below was built from synthesis to GDS at that flow, with the
checks of fa8710f and 619f60c, the spare list of 574e3ef and the make
rules of dea61e5, in a build folder of its own.

The set
-------

Half a percent of release 1.2's routed cell area (1,183,125 um2) is about
5,900 um2. We want every unit within a few hundred um of a group, so the
groups stand on a 4 x 3 grid over the middle band and two along each of
the two slice channels, 16 in all. That leaves about 370 um2 for a group,
which holds two of each kind below (four inverters, NAND2 and NOR2 gates
in two sizes each) and the tie cells that its 46 inputs need at the
Liberty fanout limit of 8. The sizes are the "spare cells" settings in
``flow/settings.tcl``.

.. list-table:: One group
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 2 + 2
     - 32.7
   * - ``sg13g2_nand2_1``, ``sg13g2_nand2_2``
     - 2 + 2
     - 36.3
   * - ``sg13g2_nor2_1``, ``sg13g2_nor2_2``
     - 2 + 2
     - 36.3
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 + 2
     - 36.3
   * - ``sg13g2_mux2_1``
     - 2
     - 36.3
   * - ``sg13g2_buf_4``
     - 2
     - 29.0
   * - ``sg13g2_dfrbp_1`` (D, clock and reset tied low)
     - 2
     - 105.2
   * - ``sg13g2_tielo``
     - 6
     - 43.5
   * - Group
     - 28
     - 355.6

The whole set is 448 cells (320 gates, 32 flops, 96 tie cells) and
5,690 um2, of which 697 um2 are tie cells. That is 0.481% of release
1.2's cell area, and 0.499% of the functional cells of this layout after
placement (1,140,975 um2) or 0.480% after routing (1,185,670 um2).

Every spare is named ``spare_GG_...`` with its group number GG, and its
tie cells ``spare_GG_tieN``. The flops are the plain ``sg13g2_dfrbp_1``,
which has no scan input, and are made after scan stitching, so neither
the stitching nor the chain description can pick them up.

Where the groups are
--------------------

The script finds the stretches of core that no SRAM and its halo cover:
the middle band (1,025 um high) and the two slice channels (80 um each).
It spreads the band's groups over a 4 x 3 grid and the channels' groups at
a quarter and three quarters of the core's width, lays each group out in
a block of rows from its grid point, and leaves the legalization to
detailed placement. Each group then covers about 40 by 30 um. On this
grid no logic lies more than 300 um from a group.

The units around each group below are the ones with the most named
registers within 150 um of the group's centre in the routed DEF.

.. list-table:: Groups in the routed layout
   :header-rows: 1

   * - Groups
     - Centre (um)
     - Units nearby
   * - 0, 1
     - (888, 564), (1,883, 565), south slice channel
     - buffer slices and crossbar
   * - 14, 15
     - (888, 2,212), (1,883, 2,212), north slice channel
     - buffer slices and crossbar
   * - 2, 6, 10
     - (640, 1,047), (639, 1,388), (640, 1,732), west end of the band
     - port 2, ports 2 and 1, port 1
   * - 5, 9, 13
     - (2,131, 1,048), (2,132, 1,388), (2,132, 1,731), east end
     - port 4, ports 4 and 3, port 3
   * - 3, 7, 11
     - (1,137, 1,048), (1,136, 1,388), (1,136, 1,733)
     - schedule; ring, schedule, lookup and BIST; ring, lookup and
       time base
   * - 4, 8, 12
     - (1,634, 1,047), (1,634, 1,387), (1,634, 1,733)
     - engine pipeline and scheduler; engine contexts and pipeline;
       engine contexts

How they survive the flow
-------------------------

The gates and tie cells are set dont_touch, so that repair and buffer
removal leave them. The flops are not, because a dont_touch flop stops
the clock tree builder. They came through anyway: their clock pin sits
on a tie net, so they are no clock sinks (clk_core has 10,793 sinks with
and without spares), and nothing removed them. Read back from the ECO's
database, the 416 gates and tie cells are still dont_touch and all 448
cells are placed. Between placement and the routed DEF, 89 of them moved,
by 6.7 um at most, as the later legalizations made room for clock and
hold buffers.

Utilization
-----------

The specification's utilization counts functional cells and SRAMs over
the core. Spare cells do nothing until a fix uses them, so the floorplan
check, ``make utilization`` and ``make layout-figures`` now leave out
every cell named ``spare_*`` and report the spares apart:

::

   FIGURE spare_cells 448
   FIGURE spare_area_um2 5690.0
   FIGURE utilization_pct 56.005
   FAIL: utilization_pct 56.005, limit 56

The routed utilization is over the limit in this build with or without
the spares, as the table shows. To compare, we ran the same flow from the
same power-grid database without the spare line in the placement script,
to GDS as well.

.. list-table:: With and without spares, same netlist (clk_core at 6.0 ns)
   :header-rows: 1

   * - Figure
     - Without spares
     - With spares
   * - Placed, functional cells (spares aside)
     - 64,164, 1,140,975 um2
     - 64,164, 1,140,975 um2
   * - Placed utilization (spares aside)
     - 54.875%
     - 54.875%
   * - Clock tree buffers
     - 3,046
     - 3,169
   * - ECO hold buffers
     - 230
     - 199
   * - Routed, functional cells (spares aside)
     - 68,525, 1,197,985 um2
     - 67,893, 1,185,670 um2
   * - Routed utilization (spares aside)
     - 56.316%
     - 56.005%
   * - The flow's setup and hold slack after the ECO
     - +0.13 ns, +0.15 ns
     - +0.22 ns, +0.15 ns
   * - Lowest Metal2 cover of an 800 um window
     - 24.601% at (800, 800)
     - 24.972% at (1,200, 800)

Up to placement the two runs are the same, cell for cell. From the clock
tree on, the spares' few um of displacement give another tree and other
repairs, and the routed area differs by 12,000 um2, in favour of the run
with spares. That spread is of the same size as the repairs' run-to-run
spread noted in run record "The byte-time register in the layout, and
the room left in the outline", so neither run says that the spares cost
or save functional area. Counted in, the spares would add 0.144 points.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make place``, legality in each stage after it
     - legal; 16 groups of 22 cells and 6 tie cells, 5,690 um2
   * - ``make chains``
     - 10,769 scan flops on 8 chains, no ``spare_`` name in
       ``morioka_irt.chains``
   * - ``make check-floorplan``, placed DEF
     - 0 misses; 448 spare cells in 16 groups, every spare input on a
       spare tie cell, no spare a scan flop or on a chain
   * - ``flow/check_floorplan.py`` on the routed DEF
     - the three spare lines pass; utilization 56.0% misses, as above
   * - ``make utilization``, placed and routed
     - 54.875% passes, 56.005% fails, 448 spares and 5,690 um2 in both
   * - ``make early``
     - SIGNOFF PARTIAL, 3 passed (exceptions, sdc, constrained)
   * - ``make equivalence``, placed netlist with the spares
     - EQUIVALENT
   * - ``make eco``, ``make gds``
     - no violation left by detailed routing, no antenna violation,
       GDS written
   * - ``make spares-list``
     - 448 spare cells in 16 groups to ``build/handoff/morioka_irt.spares``
   * - ``signoff run signoff/morioka_irt.toml --only drc,lvs -j 4``
     - lvs passes (26 of 26 items, 2,712 s); drc fails on one density
       window (2,148 s)

Each new check was seen to fail on a bad input. The floorplan check
reported ``spare_03_12_a21oi_1/A2`` once that pin was taken off its tie
net in a copy of the placed DEF, group 07 as incomplete with one of its
NAND2 gates removed, and 0 spare cells on a placed DEF from before the
spares. The spare list stopped with exit 1 on a missing file, on a DEF
without spares and on a DEF cut off inside its components.

The DRC failure is the kit's Metal2 density rule over 800 um windows:

::

   FAIL  drc          3 of 4 items passed, 2148 s
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
           coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1200.00)

The window from (1,200, 800) to (2,000, 1,600) holds 159,823 um2 of
Metal2 and fill, 24.972% against 25%, which is 178 um2 short. It covers
the south half of the band in the middle of the core, with spare groups 4
and 8. We measured every window of the deck's 400 um grid in both GDS
files, with the deck's layers and the figure above reproduced exactly:
the run without spares misses in two windows, 24.601% at (800, 800) and
24.998% at (1,200, 800). So the shortfall comes with this layout's
routing at 6.0 ns and our fill, not with the spares, and release 1.2's
layout passed the same rule. It has to be mended in the fill.

Not run here: the whole sign-off, among it structure, electrical and
slack with the spares in, and the project's netlist simulations on the
routed netlist. The routed utilization over 56% and the density window
are open, and both are there without spares as well.
