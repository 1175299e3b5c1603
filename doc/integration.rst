Morioka-IRT integration notes
=============================

Morioka-IRT is handed off as a finished, flat chip: one routed level,
``morioka_irt``, with its pad ring, seal ring and fill, 2,776 um on a
side. These notes are for whoever places it on a board or in a package,
times it against its neighbours, or runs it on the tester. The pins, the
register ring and the BIST sequence themselves are specified in
"Morioka-IRT interface".

Hand-off
--------

``make handoff`` writes every view into ``build/handoff/`` from the routed
layout, after the flow has brought that layout up to date. The views of the
layout come from the router, each corner's timing view from a session of
its own, and the rest are copies of what the flow and sign-off already use.

.. list-table::
   :header-rows: 1

   * - File
     - Written from
     - For
   * - ``morioka_irt.gds``
     - copy of the final GDS (the kit's cells merged, seal ring, Activ,
       GatPoly and metal fill)
     - mask data, and DRC and LVS of the whole chip
   * - ``morioka_irt.lef``
     - abstract of the routed database
     - package and board planning with the chip as one block
   * - ``morioka_irt_slow.lib``, ``morioka_irt_typ.lib``,
       ``morioka_irt_fast.lib``
     - timing model of the routed chip with its extracted parasitics, one
       corner each, functional mode, the pad supplies at the corner's I/O
       voltage
     - timing of the RMII ports, the ring and the cycle pins against the
       parts around the chip
   * - ``morioka_irt.v``
     - netlist of the routed database, without bond pads, corner cells and
       filler cells
     - netlist simulation and static timing of the chip itself
   * - ``morioka_irt.spef``
     - copy of the extracted parasitics of the routed chip
     - static timing with ``morioka_irt.v``
   * - ``morioka_irt_func.sdc``, ``_bist.sdc``, ``_capture.sdc``,
       ``_shift.sdc``
     - the constraints of each mode as the router holds them, with the
       clocks propagated through the built trees
     - static timing with ``morioka_irt.v`` and the SPEF
   * - ``morioka_irt.chains``
     - copy of the chain description read back from the placed database
     - scan patterns and the tester
   * - ``morioka_irt.bist``
     - the table "BIST on the tester" in "Morioka-IRT interface", checked
       and turned into a plain file
     - the tester's BIST run

Every file must exist and be non-empty, or ``make handoff`` fails.

The LEF, the three Liberty views and the four SDC files are also committed
in ``handoff/``. Each begins with a comment line that names the script and
the make target that wrote it, and none holds a date, a path or a tool
version, so two builds of one layout give the same files. ``make signoff``
runs ``make handoff`` first, and sign-off's ``rebuilt`` check then holds
every committed view equal to the built one (Liberty figures within 1% or
0.5 ps). A change that moves a view must therefore commit the new view,
copied from ``build/handoff/``, with it. The netlist, the SPEF and the GDS
stay build outputs.

Timing views
------------

The corners are the kit's own:

.. list-table::
   :header-rows: 1

   * - View
     - Core cells and SRAMs
     - Pads
   * - slow
     - 1.08 V, 125 C
     - 1.08 V core, 3.0 V I/O
   * - typ
     - 1.20 V, 25 C
     - 1.2 V core, 3.3 V I/O
   * - fast
     - 1.32 V, -40 C (SRAMs -55 C)
     - 1.32 V core, 3.6 V I/O

Each view is written from ``constraints/func.sdc`` with the clocks
propagated, so its arcs carry the insertion delay of the chip's own trees
and its checks at the inputs hold the chip's 5% on-chip variation. The
clock-to-output arcs carry no derate. A top that applies the chip's own
derates (late 1.05, early 0.95, on cell and net delays) therefore gets the
chip's flat timing back. On the ports that we compared, the input checks
agreed within 5 ps, and the outputs came out up to 0.09 ns late, on the
early side too, so a hold check on a chip output needs that much margin.

The timing-model writer gives every supply the core voltage and relates
no pin to a supply, so ``flow/handoff_timing.tcl`` corrects the view it has
written. ``IOVDD`` and ``IOVSS`` take the voltages of the corner's pad
library (the I/O column above), and each of the 55 signal pins gets
``related_power_pin`` ``IOVDD`` and ``related_ground_pin`` ``IOVSS``, the
supplies of the pad pin that it is bonded to. ``VDD`` and ``VSS`` keep the
core voltage. The script stops with an error, and writes no view, if a port
is bonded to no pad pin with supplies in that library or if a voltage or a
pin was not found in the written view.

The views keep every arc of functional mode, but some of the chip's
constraints have no place in them. The per-mode SDC files keep all of it,
and a run with the netlist and SPEF is the full check.

.. list-table::
   :header-rows: 1

   * - Left out of the views
     - What a top that uses them sees
     - What it must add
   * - path exceptions with ``-to`` or ``-through``, such as the 15 ns
       bound on ``sync_out`` and ``scan_out``
     - these outputs as ordinary outputs of the clock that launches them
     - the bound of ``constraints/crossings.sdc``
   * - the asynchronous nature of ``rst_n`` and ``cycle_start_in``
     - setup and hold checks against the clocks of their synchronizers
       (``rst_n`` against all three)
     - a false path, or the 7.5 ns bound from the pad of
       ``constraints/crossings.sdc``
   * - the relation between the clocks
     - three unrelated clock pins
     - the three clocks declared asynchronous
   * - the test modes
     - no arcs on ``test_mode`` and ``scan_en``, which are held at 0, and
       ``scan_in`` and ``scan_out`` timed as in functional mode
     - the capture and shift SDC files with the netlist and SPEF (the bist
       mode has the constraints of func, so its view is the func view)
   * - the board loads
     - the pad cells' own limits on the outputs (``max_capacitance`` of 2.1
       to 9.7 pF by corner and pad, ``max_transition`` 1.2 ns), which the
       25 pF and 10 pF loads exceed, while the delay tables reach 30 pF on
       the RMII pads and 15 pF on the others
     - a waiver of those limits, as sign-off has for the pads' board-side
       pins
   * - power
     - no internal or leakage power
     - power from the netlist and SPEF

Layout view
-----------

The LEF gives the die outline, obstructions on every metal from Metal1 to
TopMetal2, and the chip's 59 pins. The 55 signal pins lie on Metal5 inside
their 70 um bond pads, since the flow moves them down to the top routing
layer so that no signal pin sits above it. The four supplies (``VDD``,
``VSS``, ``IOVDD`` and ``IOVSS``) are on TopMetal2, one shape per supply
pad. The bond openings themselves are only in the GDS.

Netlist and parasitics
----------------------

The netlist is the routed netlist that our scan and BIST simulations run,
which leaves out the bond pads. The SPEF comes from the router's own
extraction and still names each bond pad on the net of its port. A timer
warns about those pins (165 warnings in OpenSTA) and drops their small
share of each port net, which lies on the board side of the pad cell.
