First routed layout
===================

We took the placed chip (RTL of commit eff472c, 2.0 mm core, twelve thread
contexts) through the clock trees, timing repair, global and detailed
route, filler cells and the GDS with the kit's seal ring and metal fill.
The whole flow from the netlist takes about eight minutes on four threads,
and the metal fill another fifteen.

Clock trees
-----------

The trees are built through the test muxes and the twelve group gates with
clusters of at most eight sinks, which IHP's fanout limit of 8 asks for.
They hold 2,921 buffers. On the routed chip at the slow corner, in the
functional mode, the latest core register sees its clock 2.84 ns after the
pad, within the 3.5 ns budget.

The SRAM clock pins are taken off the tree while it is built. Each SRAM then
gets its own buffer, fed from the tap of its group's tree that lands its
clock closest to 0.6 ns ahead of its read registers. The taps are chosen in
four measured rounds, and each SRAM keeps its best one:

.. list-table::
   :header-rows: 1

   * - SRAM
     - read registers (ns)
     - SRAM clock (ns)
     - lead (ns)
   * - ``u_bank0`` to ``u_bank7``
     - 2.52 to 2.58
     - 1.82 to 2.09
     - 0.47 to 0.74
   * - ``u_descriptors``
     - 2.59
     - 1.97
     - 0.62
   * - ``u_lookup_table``
     - 2.57
     - 1.99
     - 0.57
   * - ``u_phase_table0``, ``u_phase_table1``
     - 2.53, 2.55
     - 1.90, 1.93
     - 0.63, 0.62

The spread of 0.47 to 0.74 ns comes from the steps between the levels of
the tree. No path, the SRAM read paths included, has less than 1.06 ns of
setup slack on the routed chip.

Repair and routing
------------------

Behind the tree the constraints are read again with propagated clocks, and
setup and hold are repaired at the slow and fast corners with a hold margin
of 0.1 ns. Global route keeps 65% of Metal2, 50% of Metal3 and 15% of
Metal4 and Metal5 for pin access. It ends with no overflow: 74 gcell
edges use more than the reduced capacity, and every one of them still has
free tracks. Five antenna diodes went in at global route. Detailed route
on Metal1 to Metal5 was clean after its second pass, took about a minute,
and bridged 155 nets on a higher layer for antennas.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - router DRC
     - cell area (um2)
   * - clock trees
     - +0.46
     - 0
     - -0.58
     -
     -
     -
   * - repair
     - +1.12
     - 0
     - +0.10
     -
     -
     -
   * - global route
     - +1.05
     - 0
     - +0.03
     - 0
     -
     -
   * - detailed route, extracted
     - +1.06
     - 0
     - +0.03
     - 0
     - 0
     - 1,170,480

Slacks are the worst over the four modes at the slow and fast corners. The
routed chip has 67,172 standard cells (fill aside), 55.0% utilization of the
4.00 mm2 core with the SRAMs, 869 hold buffers (1.08% of the cell area) and
4.49 m of signal wire.

Sign-off
--------

The committed sign-off configuration does not yet name the views of the pad
cells and bond pads, so its layout checks stop while reading the DEF. The
runs below named them in a copy of the configuration. A run of slack,
clocks and electrical on this layout gave:

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  clocks       35 of 35 items passed
   FAIL  electrical   25 of 37 items passed
   figures: period_ns=7.5 setup_slack_ns=1.0198 hold_slack_ns=0.026288

Its figures also give 1.27 ns of clock skew, 0.26 ns of port skew and a
largest clock slew of 59 ps. The electrical items fail only on the pads'
board-side pins, where the 25 pF and 10 pF board loads and the 1 ns input
edges lie outside the pad cells' own limits.

The whole sign-off run on this layout, with 8 cores, gave these results
before its DRC ended (it had run for 70 minutes by then):

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, size, structure, bench, placement, antenna, coverage,
       grid, equiv, parasitics, slack, corners, exceptions, clocks, gatesim,
       constrained, macros, sdc, power, rtl, ir, lvs (27 of 27)
   * - fail
     - crossings (crossings with no entry in the configuration, and the
       shift phase counter on ``rst_n``), electrical (the pad pins above),
       routing (top layer, below), mutants (25 of 30 caught, 85% needed)

The density deck of the DRC had finished by then, with these global
densities against the kit's limits:

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - limits
   * - Activ
     - 30.56%
     - 35 to 55%
   * - GatPoly
     - 11.87%
     - at least 15%
   * - Metal1
     - 40.09%
     - 35 to 60%
   * - Metal2
     - 34.40%
     - 35 to 60%
   * - Metal3 to Metal5
     - 40.85 to 41.84%
     - 35 to 60%
   * - TopMetal1, TopMetal2
     - 48.30%, 40.15%
     - 25 to 70%

Activ and GatPoly miss their global minimum, since only metal is filled, and
Activ also misses its 25% minimum in one 800 um window (800 to 1600 um in
x, 0 to 800 um in y). Metal2 misses its global minimum by 0.6 points. The
rule MFil.h (at least 25% of each metal in every 800 um window) marks 12 to
15 windows inside the core on each of Metal2 to Metal5, although those
layers cover about 41% of the die. We have not found why yet. The
back-end deck marks only Pad.fR where the bond pads meet their pad cells,
which sign-off notes and does not count.

The wells tables of the main deck gave 1,547 markers of NW.b1 (at least
1.8 um of PWell between NWells of different nets). All of them lie inside
the SRAMs of the four inner strips, along the edges where those strips meet
back to back (y from 657.8 to 733.3 um and from 1977.0 to 2052.5 um), and
none in the two strips at the core's edges. Two of the SRAMs abutted in the
same way on their own gave no marker, so the abutment alone is not the
cause. A cut of the chip around one inner SRAM is the next thing to check.

The routing check failed on its top layer alone:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
         fail top_layer: 55 nets above Metal5: clk_core on TopMetal2 at 1387.000 2681.000 um, ...

These were the 55 signal ports, whose pins the pad ring had put on the bond
pads' TopMetal2. A bond pad's pin reaches from Metal2 to TopMetal2, so the
routed stage now moves the signal ports' shapes to Metal5 on the same pad
before it writes the DEF. A rebuild with that change gave the same layout
and slacks, with all 55 signal ports on Metal5 and only the four supply
ports left on the top metals. Sign-off's routing check then passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 882 s
   figures: wire_length_um=4.4936e+06

Not checked here
----------------

The whole run's verdict, and its main and extra DRC decks, had not come
when this record was written. LVS has not been run again on the layout with
the ports on Metal5.

The RMII registers share the core's tree, since the tree builder sees one
network through the test mux. ``clk_rmii`` therefore arrives 2.1 to 2.5 ns
after its pad rather than on a short tree of its own, and the 16 RMII inputs
are padded for hold instead. Activ and poly fill are left out, since the
kit's filler took too long at this die size. A tiled fill of our own, with
the cell outlines kept clear for Activ, is the next step for density.
